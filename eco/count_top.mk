# make -f eco/count_top.mk COUNT_TOP=FOLDER COUNT_TOP_DEF=DEF SLICE_VIEWS=... SLICE_GDS=... count-top-gds
# a released top, unchanged, streamed with the slice of release 1.3's ECO

include flow/top.mk

COUNT_TOP ?= build/count/bmu
COUNT_TOP_DEF ?= build/eco/bmu/final/bmu.def

.PHONY: count-top-gds
count-top-gds: $(COUNT_TOP)/bmu.gds

$(eval $(call content_stamp,$(COUNT_TOP)/stamps/gds.sha,$(COUNT_TOP_DEF) scripts/top_gds.py $(SLICE_LEF) $(SLICE_GDS),$(GDS_SETTINGS)))
$(COUNT_TOP)/bmu.gds: $(COUNT_TOP)/stamps/gds.sha
	python3 scripts/top_gds.py --def $(COUNT_TOP_DEF) --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	  --gds $(CELL_GDS) $(SLICE_GDS) --out $@ > $(COUNT_TOP)/gds.log 2>&1 \
	  || { tail -20 $(COUNT_TOP)/gds.log; exit 1; }
	cat $(COUNT_TOP)/gds.log

# timing views of the released top with the new slice's views, for the hand-off; the
# layout is named old to make, so that the top flow never rebuilds it
.PHONY: count-top-views
count-top-views: $(TOP_VIEWS)/bmu_slow.lib $(TOP_VIEWS)/bmu_fast.lib

# make -f eco/eco.mk TARGET, from the repository's root
# release 1.1: the patched RTL and bench in a copy under build/eco, and the top's
# functional ECO on the routed database of release 1.0

include flow/top.mk

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_TOP := $(ECO_BUILD)/bmu
RELEASED_ODB := $(FINAL_DIR)/bmu.odb
RELEASED_SYNTH := $(TOP_BUILD)/synth/bmu.v
ECO_STAMPS := $(ECO_TOP)/stamps

.PHONY: eco-src eco-synth eco-edits eco-place eco-route eco-final eco-layout

# patched copies of the RTL and the bench
# a copy is replaced, and its stamp renewed, only when its content changes, so that a
# new bench patch does not start synthesis and layout again
eco-src: $(ECO_SRC)/rtl.stamp $(ECO_SRC)/tb.stamp

$(ECO_SRC)/%.stamp: eco/%.patch $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)/new-$*
	mkdir -p $(ECO_SRC)/new-$*
	cp -r $* $(ECO_SRC)/new-$*/
	cd $(ECO_SRC)/new-$* && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$<
	if diff -r -q $(ECO_SRC)/new-$*/$* $(ECO_SRC)/$* > /dev/null 2>&1; then \
	  rm -rf $(ECO_SRC)/new-$*; test -f $@ || touch $@; \
	else \
	  rm -rf $(ECO_SRC)/$*; mv $(ECO_SRC)/new-$*/$* $(ECO_SRC)/$*; rm -rf $(ECO_SRC)/new-$*; touch $@; \
	fi

# the patched RTL synthesized as the release was
# The top flow is called on every run, and its stamp decides whether synthesis is redone.
ECO_RTL = $(ECO_SRC)/rtl/bmu_pkg.sv $(filter-out $(ECO_SRC)/rtl/bmu_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

eco-synth: $(ECO_TOP)/synth/bmu.v

$(ECO_TOP)/synth/bmu.v: $(ECO_SRC)/rtl.stamp FORCE
	@$(MAKE) --no-print-directory -f flow/top.mk top-synth TOP_BUILD=$(ECO_TOP) TOP_RTL="$(ECO_RTL)"

# registers whose next state changed, and the patched logic behind them
ECO_LIBS := $(foreach kind,INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120, \
  $(foreach vt,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(kind)).lib.gz))

eco-edits: $(ECO_TOP)/edits.tcl

# The release's netlist and database are hashed as they stand and are never prerequisites,
# since the top flow would otherwise redo the release at the ECO's thread count.
$(eval $(call content_stamp,$(ECO_STAMPS)/edits.sha,eco/eco_cones.py $(ECO_TOP)/synth/bmu.v $(SLICE_LEF),\
  $(SC_LEF) $(ECO_LIBS) $(SCAN_FLOPS),$(RELEASED_SYNTH)))
$(ECO_TOP)/edits.tcl: $(ECO_STAMPS)/edits.sha
	python3 eco/eco_cones.py --released $(RELEASED_SYNTH) --patched $(ECO_TOP)/synth/bmu.v \
	  --lef $(SC_LEF) $(SLICE_LEF) --lib $(ECO_LIBS) --scan-flops "$(SCAN_FLOPS)" \
	  --edits $@.new --report $(ECO_TOP)/cones.txt
	mv $@.new $@

# stages on the routed database of the release, each saved
# the fanout limit of the constraints, which new clock and scan enable loads must keep
eco-place: $(ECO_TOP)/eco_place.odb
export MAX_FANOUT := 32

$(eval $(call content_stamp,$(ECO_STAMPS)/eco_place.sha,eco/eco_place.tcl $(ECO_TOP)/edits.tcl $(CORNER_FILES),\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) $(ROUTING_ADJUSTMENT) $(MAX_FANOUT) $(SETUP_MARGIN) \
  $(HOLD_MARGIN) $(CORNER_SETTINGS),$(RELEASED_ODB)))
$(ECO_TOP)/eco_place.odb: $(ECO_STAMPS)/eco_place.sha
	RESULTS_DIR=$(ECO_TOP) INPUT_ODB=$(RELEASED_ODB) ECO_EDITS=$(ECO_TOP)/edits.tcl CORNERS="$(TIMING_CORNERS)" \
	  $(call PNR_RUN,eco/eco_place.tcl,$(ECO_TOP)/eco_place.log)
	cat $(ECO_TOP)/eco_place_first_summary.txt $(ECO_TOP)/eco_place_summary.txt

eco-route: $(ECO_TOP)/eco_route.odb

$(eval $(call content_stamp,$(ECO_STAMPS)/eco_route.sha,eco/eco_route.tcl $(CORNER_FILES) $(ECO_TOP)/eco_place.odb,\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) $(DRC_ITERATIONS) $(RCX_RULES) $(CORNER_SETTINGS)))
$(ECO_TOP)/eco_route.odb: $(ECO_STAMPS)/eco_route.sha
	RESULTS_DIR=$(ECO_TOP) INPUT_ODB=$(ECO_TOP)/eco_place.odb CORNERS="$(TIMING_CORNERS)" \
	  $(call PNR_RUN,eco/eco_route.tcl,$(ECO_TOP)/eco_route.log)
	cat $(ECO_TOP)/eco_route_summary.txt

eco-final: $(ECO_TOP)/final/bmu.gds

# fill, the final DEF and parasitics by the released final stage
$(eval $(call content_stamp,$(ECO_STAMPS)/eco_final.sha,flow/top_final.tcl $(CORNER_FILES) $(ECO_TOP)/eco_route.odb,\
  $(FINAL_SETTINGS)))
$(ECO_TOP)/final/bmu.def: $(ECO_STAMPS)/eco_final.sha
	mkdir -p $(ECO_TOP)/final
	RESULTS_DIR=$(ECO_TOP)/final INPUT_ODB=$(ECO_TOP)/eco_route.odb CORNERS="$(TIMING_CORNERS)" \
	  $(call PNR_RUN,flow/top_final.tcl,$(ECO_TOP)/final/final.log)
	cat $(ECO_TOP)/final/final_summary.txt

$(eval $(call content_stamp,$(ECO_STAMPS)/eco_gds.sha,$(ECO_TOP)/final/bmu.def scripts/top_gds.py $(SLICE_LEF) $(SLICE_GDS),\
  $(GDS_SETTINGS)))
$(ECO_TOP)/final/bmu.gds: $(ECO_STAMPS)/eco_gds.sha
	python3 scripts/top_gds.py --def $(ECO_TOP)/final/bmu.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	  --gds $(CELL_GDS) $(SLICE_GDS) --out $@ > $(ECO_TOP)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/final/gds.log; exit 1; }
	cat $(ECO_TOP)/final/gds.log

eco-layout: $(ECO_TOP)/final/bmu.gds

# views and hand-off constraints of the patched top, by the release's own rules on the
# ECO's final layout, which make takes as it stands
ECO_TOP_FLOW = $(MAKE) -f flow/top.mk TOP_BUILD=$(ECO_TOP) -o $(ECO_TOP)/final/bmu.def -o $(ECO_TOP)/final/bmu.gds

.PHONY: eco-views eco-handoff-sdc eco-handoff-sdc-check
eco-views: $(ECO_TOP)/final/bmu.gds
	$(ECO_TOP_FLOW) top-views

eco-handoff-sdc: $(ECO_TOP)/final/bmu.gds
	$(ECO_TOP_FLOW) top-handoff-sdc

eco-handoff-sdc-check: $(ECO_TOP)/final/bmu.gds
	$(ECO_TOP_FLOW) top-handoff-sdc-check

# picture of the patched top at the documents' size
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/final/small/bmu.png

$(ECO_TOP)/final/small/bmu.png: $(ECO_TOP)/final/bmu.def scripts/top_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  $(call OPENROAD_RUN,scripts/top_picture.tcl,$(@D)/picture.log)

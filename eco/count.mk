# make -f eco/count.mk TARGET, from the repository's root
# release 1.3: the slice patch eco/count.patch and its bench cases on release 1.1's copies,
# laid out as a functional ECO on the routed slice of each grade, whose tops stay as
# released and are streamed with the new slice

include grade/grade.mk

COUNT_BUILD := build/count
COUNT_SRC := $(COUNT_BUILD)/src
COUNT_GRADE_SRC := $(COUNT_BUILD)/1ghz/src
COUNT_SLICE := $(COUNT_BUILD)/bmu_slice
COUNT_GRADE_SLICE := $(COUNT_BUILD)/1ghz/bmu_slice

COUNT_SLICE_RTL = $(COUNT_SRC)/rtl/bmu_pkg.sv $(filter-out $(COUNT_SRC)/rtl/bmu_pkg.sv $(COUNT_SRC)/rtl/bmu.sv \
  $(COUNT_SRC)/rtl/bmu_clock_mux.sv $(COUNT_SRC)/rtl/bmu_top%,$(sort $(wildcard $(COUNT_SRC)/rtl/*.sv)))

.PHONY: count-src count-copies count-slice count-slice-1ghz count-layout count-views

# sources
# the patches apply after release 1.1's, and the grade's bench patch after the cases
count-src:
	$(MAKE) -f grade/grade.mk grade-src
	$(MAKE) -f eco/count.mk count-copies

count-copies: $(COUNT_SRC)/rtl.stamp $(COUNT_SRC)/tb.stamp $(COUNT_GRADE_SRC)/rtl.stamp $(COUNT_GRADE_SRC)/tb.stamp

# a copy is replaced, and its stamp renewed, only when its content changes; the grade's
# RTL is the 800 MHz copy as it stands, for the benches that take a release's sources
# from one folder
define count_copy
$(2)/$(1).stamp: $(3)/$(1).stamp $(4)
	rm -rf $(2)/new-$(1)
	mkdir -p $(2)/new-$(1)
	cp -r $(3)/$(1) $(2)/new-$(1)/
	$(if $(4),cd $(2)/new-$(1) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$(4))
	if diff -r -q $(2)/new-$(1)/$(1) $(2)/$(1) > /dev/null 2>&1; then \
	  rm -rf $(2)/new-$(1); test -f $$@ || touch $$@; \
	else \
	  rm -rf $(2)/$(1); mv $(2)/new-$(1)/$(1) $(2)/$(1); rm -rf $(2)/new-$(1); touch $$@; \
	fi
endef
$(eval $(call count_copy,rtl,$(COUNT_SRC),$(ECO_SRC),eco/count.patch))
$(eval $(call count_copy,tb,$(COUNT_SRC),$(ECO_SRC),eco/count_tb.patch))
$(eval $(call count_copy,rtl,$(COUNT_GRADE_SRC),$(COUNT_SRC)))
$(eval $(call count_copy,tb,$(COUNT_GRADE_SRC),$(COUNT_SRC),grade/tb.patch))

# slices
# the released slice of each grade is made first, at its own settings, and the ECO then
# runs on its routed database
count-slice: count-src
	$(MAKE) -f flow/flow.mk slice-all PNR_THREADS=8 SYNTH_THREADS=8
	$(MAKE) -f eco/count_slice.mk B=$(COUNT_SLICE) RELEASED=build/bmu_slice SLICE_RTL="$(COUNT_SLICE_RTL)" \
	  PNR_THREADS=8 SYNTH_THREADS=8 count-slice

count-slice-1ghz: count-src
	$(MAKE) -f grade/grade.mk grade-slice
	$(MAKE) -f eco/count_slice.mk $(SLICE_SETTINGS) B=$(COUNT_GRADE_SLICE) RELEASED=$(GRADE_SLICE) \
	  SLICE_RTL="$(COUNT_SLICE_RTL)" count-slice

# tops
# the routed tops of release 1.1 and of the 1 GHz grade, streamed with the new slices
count-layout: count-slice count-slice-1ghz
	$(MAKE) eco-layout grade-layout
	$(MAKE) -f eco/count_top.mk COUNT_TOP=$(COUNT_BUILD)/bmu COUNT_TOP_DEF=build/eco/bmu/final/bmu.def \
	  SLICE_VIEWS=$(COUNT_SLICE)/views SLICE_GDS=$(COUNT_SLICE)/final.gds count-top-gds
	$(MAKE) -f eco/count_top.mk COUNT_TOP=$(COUNT_BUILD)/1ghz/bmu COUNT_TOP_DEF=$(GRADE_TOP)/final/bmu.def \
	  SLICE_VIEWS=$(COUNT_GRADE_SLICE)/views SLICE_GDS=$(COUNT_GRADE_SLICE)/final.gds count-top-gds

# timing views of both tops with the new slices, for the hand-off
COUNT_TOP_VIEWS = $(MAKE) -f eco/count_top.mk TOP_BUILD=$(1) TOP_VIEWS=$(2)/views STAMPS=$(2)/stamps \
  SLICE_VIEWS=$(3)/views -o $(1)/final/bmu.def -o $(1)/final/bmu.odb -o $(1)/final/bmu.spef count-top-views

count-views: count-layout
	$(call COUNT_TOP_VIEWS,build/eco/bmu,$(COUNT_BUILD)/bmu,$(COUNT_SLICE))
	$(call COUNT_TOP_VIEWS,$(GRADE_TOP),$(COUNT_BUILD)/1ghz/bmu,$(COUNT_GRADE_SLICE)) $(filter-out TOP_BUILD=% SLICE_VIEWS=%,$(TOP_SETTINGS))

# pictures of both grades' slices with the cells that the ECO added, for the documents
PYTHON_EXE ?= python3
COUNT_PICTURE_LEFS = $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

.PHONY: count-pictures
count-pictures: count-slice count-slice-1ghz
	$(PYTHON_EXE) scripts/eco_picture.py --gds $(COUNT_SLICE)/final.gds --def $(COUNT_SLICE)/final.def \
	  --lef $(COUNT_PICTURE_LEFS) --prefix count_ --width 360 --out doc/images/bmu_slice_count.png
	$(PYTHON_EXE) scripts/eco_picture.py --gds $(COUNT_GRADE_SLICE)/final.gds --def $(COUNT_GRADE_SLICE)/final.def \
	  --lef $(COUNT_PICTURE_LEFS) --prefix count_ --width 360 --out doc/images/bmu_slice_1ghz_count.png

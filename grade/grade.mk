# make -f grade/grade.mk TARGET, from the repository's root
# the 1 GHz grade: release 1.1's function with both levels laid out anew at a 1.0 ns core
# clock, in the outline, pins and bumps of the 800 MHz grade

include tools/tools.mk

GRADE_BUILD := build/1ghz
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_SLICE := $(GRADE_BUILD)/bmu_slice
GRADE_TOP := $(GRADE_BUILD)/bmu
ECO_SRC := build/eco/src

# thread counts are pinned, since a layout repeats exactly only at the same count
GRADE_SLICE_THREADS := 8
GRADE_TOP_THREADS := 8

# the slice keeps the released core width, which fixes its outline and pins
RELEASED_CORE_WIDTH := 97.2

GRADE_RTL = $(GRADE_SRC)/rtl/bmu_pkg.sv $(filter-out $(GRADE_SRC)/rtl/bmu_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))

# clock trees of SLVT buffers, for less insertion delay and so less of it under the derates
SLICE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
SLICE_CLOCK_ROOT := BUFx12f_ASAP7_75t_SL
TOP_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
TOP_CLOCK_ROOT := BUFx12_ASAP7_75t_SL

# the router's repair prices of the grade
LAYOUT_HOOK := tools/grade_layout.tcl

# wider M8 straps at the top for the grade's higher power, under the same bumps: 1.7 um,
# the widest that their 1 um spacing leaves at a 5.4 um pitch; M9 keeps three straps of
# 3.2 um a pad, since the deck takes no M9 wider than 4 um
M8_STRAP_WIDTH := 1.7

# setup in capture is repaired as well, for the reset bypass's paths to the outputs
TEST_SETUP_MARGIN := 0

# M7 straps down the middle of each slice, where the sign-off command's drop analysis draws
# the slice's current: one of VDD, and one of VSS on either side where the grid leaves room
GRID_ECO := grade/grid_eco.tcl
SLICE_STRAP_WIDTH := 0.544
SLICE_STRAPS := VDD 0 VSS -0.9 VSS 0.9

# no chain leaves the top for a slice from a slice's reset register, whose copies drive
# that slice's rst_n
CHAIN_ECO := grade/chain_eco.tcl
CHAIN_END_AVOID := u_control.slice_rst_n_q*

# the last misses are repaired on the routed database, on extracted wires, with 25 ps of
# setup margin in the functional mode, and every input gets back a buffer of its own
ROUTE_ECO := grade/eco_timing.tcl
ECO_SETUP_MARGIN := 25
PORT_BUFFER := BUFx4f_ASAP7_75t_SL

# the slice's M5 straps at half the released pitch, and no cells where a row's rails rise
# to the straps only more than 8 um away
M5_STRAP_PITCH := 5.4
CUT_OFF_ROWS := block
RAIL_REACH := 8

# the registers behind the ingress and release inputs are clocked one buffer earlier in the tree,
# which keeps shift group 0 within its skew limit of 100 ps
PORT_CLOCK_LEVELS := 2

SLICE_SETTINGS = B=$(GRADE_SLICE) SDC_FILE=constraints/bmu_slice_1ghz.sdc CORE_WIDTH=$(RELEASED_CORE_WIDTH) \
  M5_STRAP_PITCH=$(M5_STRAP_PITCH) CUT_OFF_ROWS=$(CUT_OFF_ROWS) RAIL_REACH=$(RAIL_REACH) \
  "CTS_BUFFERS=$(SLICE_CLOCK_BUFFERS)" CTS_ROOT_BUFFER=$(SLICE_CLOCK_ROOT) \
  PNR_THREADS=$(GRADE_SLICE_THREADS) SYNTH_THREADS=$(GRADE_SLICE_THREADS)
TOP_SETTINGS = TOP_BUILD=$(GRADE_TOP) SDC_FILE=constraints/bmu_1ghz.sdc TOP_RTL="$(GRADE_RTL)" \
  SLICE_VIEWS=$(GRADE_SLICE)/views SLICE_CHAINS=$(GRADE_SLICE)/scan_chains.txt \
  SLICE_GDS=$(GRADE_SLICE)/final.gds SLICE_RECORD=$(GRADE_SLICE)/floorplan.txt \
  "CTS_BUFFERS=$(TOP_CLOCK_BUFFERS)" CTS_ROOT_BUFFER=$(TOP_CLOCK_ROOT) LAYOUT_HOOK=$(LAYOUT_HOOK) \
  M8_STRAP_WIDTH=$(M8_STRAP_WIDTH) \
  PORT_CLOCK_LEVELS=$(PORT_CLOCK_LEVELS) TEST_SETUP_MARGIN=$(TEST_SETUP_MARGIN) \
  GRID_ECO=$(GRID_ECO) SLICE_STRAP_WIDTH=$(SLICE_STRAP_WIDTH) "SLICE_STRAPS=$(SLICE_STRAPS)" \
  CHAIN_ECO=$(CHAIN_ECO) 'CHAIN_END_AVOID=$(CHAIN_END_AVOID)' \
  ROUTE_ECO=$(ROUTE_ECO) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) PORT_BUFFER=$(PORT_BUFFER) \
  PNR_THREADS=$(GRADE_TOP_THREADS) SYNTH_THREADS=$(GRADE_TOP_THREADS)

.PHONY: grade-src grade-copies grade-slice grade-slice-place grade-slice-views grade-top grade-layout

# sources
# release 1.1's patched copies, with the grade's own patch applied after release 1.1's
grade-src:
	$(MAKE) -f eco/eco.mk eco-src
	$(MAKE) -f grade/grade.mk grade-copies

grade-copies: $(GRADE_SRC)/rtl.stamp $(GRADE_SRC)/tb.stamp

# a copy is replaced, and its stamp renewed, only when its content changes
define grade_copy
$(GRADE_SRC)/$(1).stamp: $(ECO_SRC)/$(1).stamp $(wildcard grade/$(1).patch)
	rm -rf $(GRADE_SRC)/new-$(1)
	mkdir -p $(GRADE_SRC)/new-$(1)
	cp -r $(ECO_SRC)/$(1) $(GRADE_SRC)/new-$(1)/
	$(if $(wildcard grade/$(1).patch),cd $(GRADE_SRC)/new-$(1) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/grade/$(1).patch)
	if diff -r -q $(GRADE_SRC)/new-$(1)/$(1) $(GRADE_SRC)/$(1) > /dev/null 2>&1; then \
	  rm -rf $(GRADE_SRC)/new-$(1); test -f $$@ || touch $$@; \
	else \
	  rm -rf $(GRADE_SRC)/$(1); mv $(GRADE_SRC)/new-$(1)/$(1) $(GRADE_SRC)/$(1); rm -rf $(GRADE_SRC)/new-$(1); touch $$@; \
	fi
endef
$(eval $(call grade_copy,rtl))
$(eval $(call grade_copy,tb))

# slice
grade-slice-place:
	$(MAKE) -f flow/flow.mk $(SLICE_SETTINGS) slice-place

grade-slice:
	$(MAKE) -f flow/flow.mk $(SLICE_SETTINGS) slice-all

grade-slice-views:
	$(MAKE) -f flow/flow.mk $(SLICE_SETTINGS) slice-views

# top, on the grade's slice views
grade-top: grade-src grade-slice
	$(MAKE) -f flow/top.mk $(TOP_SETTINGS) top-final top-views

grade-layout: grade-top

# any stage of the top on its own, as grade-top-place or grade-top-global-route
grade-top-%: grade-src grade-slice-views
	$(MAKE) -f flow/top.mk $(TOP_SETTINGS) top-$*

# maps of the drop at the floorplan, with each slice at the sign-off configuration's
# macro_mw, on the released grid and with the straps of GRID_ECO
DROP_MAP := $(GRADE_BUILD)/drop_map
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
DROP_MAP_SLICE_MW := 24.9
DROP_MAP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(GRADE_SLICE)/views/bmu_slice.lef
DROP_MAP_CASES := released with_straps
drop_map_def = $(GRADE_TOP)/floorplan/$(if $(filter released,$(1)),bmu_floorplan.def,bmu_floorplan_grid.def)

.PHONY: grade-drop-map
grade-drop-map: $(foreach case,$(DROP_MAP_CASES),$(DROP_MAP)/$(case).txt)
	@for case in $(DROP_MAP_CASES); do cat $(DROP_MAP)/$$case.txt; done

$(DROP_MAP)/power.tsv:
	mkdir -p $(@D)
	{ printf 'instance\tcell\tworkload\n'; for slice in 0 1 2 3 4 5 6 7; do \
	  printf 'u_slice%s\tbmu_slice\t%s\n' $$slice $$(awk 'BEGIN { print $(DROP_MAP_SLICE_MW) / 1000 }'); done; } > $@

$(GRADE_TOP)/floorplan/bmu_floorplan_grid.def: grade-src grade-slice-views
	$(MAKE) -f flow/top.mk $(TOP_SETTINGS) top-floorplan-grid

# The heat maps come from the GUI's session, run without a display. The released grid
# fails the drop limit, so its run ends in error with a full report, which is kept, and
# each case must end with its expected verdict.
DROP_MAP_VERDICT_released := FAIL
DROP_MAP_VERDICT_with_straps := PASS

$(DROP_MAP)/%.txt: $(DROP_MAP)/power.tsv scripts/ir_drop.tcl scripts/ir_map.py $(GRADE_TOP)/floorplan/bmu_floorplan_grid.def
	rm -rf $(DROP_MAP)/$* $(DROP_MAP)/$*_drop.txt
	mkdir -p $(DROP_MAP)/$*
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IR_CASE=workload IR_LEVEL=$* \
	IR_LEF_FILES="$(DROP_MAP_LEFS)" IR_DEF=$(call drop_map_def,$*) IR_LIMIT=1.6 IR_SOURCES=signoff/bmu_1ghz.toml \
	IR_POWER=$< IR_VOLTS=0.70 IR_OUT=$(DROP_MAP)/$* IR_REPORT=$(DROP_MAP)/$*_drop.txt \
	IR_MAP_DIR=$(DROP_MAP)/$* IR_MAP_LAYERS="M6 M7 M8" IR_MAP_GRID=2 \
	  $(OPENROAD) -gui -exit -no_init -no_splash -threads 1 -log $(DROP_MAP)/$*.log scripts/ir_drop.tcl > /dev/null; \
	  grep -q '^ir workload $* $(DROP_MAP_VERDICT_$*):' $(DROP_MAP)/$*_drop.txt || { tail -5 $(DROP_MAP)/$*.log; exit 1; }
	cp $(DROP_MAP)/$*_drop.txt $@.new
	for rail in VDD VSS; do \
	  python3 scripts/ir_map.py $(foreach layer,M6 M7 M8,$(DROP_MAP)/$*/workload_$*_workload_$${rail}_$(layer).csv) \
	    --def $(call drop_map_def,$*) --lef $(GRADE_SLICE)/views/bmu_slice.lef --limit-mv 11.2 --spread-um 2 \
	    --png $(DROP_MAP)/$*_$$rail.png >> $@.new || exit 1; done
	mv $@.new $@


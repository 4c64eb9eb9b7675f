# make -f flow/top.mk TARGET, from the repository's root

PNR_THREADS ?= 4
SYNTH_THREADS ?= 4
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export SIGNOFF_MODE ?= func

TOP_BUILD := build/bmu
FLOORPLAN_DIR := $(TOP_BUILD)/floorplan
SCAN_DIR := $(TOP_BUILD)/scan
PLACE_DIR := $(TOP_BUILD)/place
CTS_DIR := $(TOP_BUILD)/cts
ROUTE_DIR := $(TOP_BUILD)/route
FINAL_DIR := $(TOP_BUILD)/final
ABSTRACT_DIR := $(TOP_BUILD)/abstract

# libraries
# slow and fast corners, RVT first for the units, LVT and SLVT for the long link wires
VT_NAMES := RVT LVT SLVT
VT_TAGS := R L SL
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
export PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# slice views
# the slice flow's abstract and views once they exist, the stand-in until then, whose
# budget view serves both corners
SLICE_VIEWS := build/bmu_slice/views
SLICE_LEF := $(if $(wildcard $(SLICE_VIEWS)/bmu_slice.lef),$(SLICE_VIEWS)/bmu_slice.lef,$(ABSTRACT_DIR)/bmu_slice.lef)
SLICE_LIB := $(if $(wildcard $(SLICE_VIEWS)/bmu_slice_slow.lib),$(SLICE_VIEWS)/bmu_slice_slow.lib,$(ABSTRACT_DIR)/bmu_slice.lib)
SLICE_FAST_LIB := $(if $(wildcard $(SLICE_VIEWS)/bmu_slice_fast.lib),$(SLICE_VIEWS)/bmu_slice_fast.lib,$(ABSTRACT_DIR)/bmu_slice.lib)
SLICE_RECORD := $(firstword $(wildcard build/bmu_slice/floorplan.txt build/bmu_slice/*/floorplan.txt))
SLICE_CHAINS := build/bmu_slice/scan_chains.txt
SLICE_GDS := $(firstword $(wildcard build/bmu_slice/final.gds build/bmu_slice/final/bmu_slice.gds))

export LEF_FILES := $(TECH_LEF) $(SC_LEF) $(SLICE_LEF)
export LIB_FILES := $(SLOW_LIBS) $(SLICE_LIB)
export SLOW_LIB_FILES := $(LIB_FILES)
export FAST_LIB_FILES := $(FAST_LIBS) $(SLICE_FAST_LIB)

# synthesis
# the top's own modules and every module the slice's RTL names, the slice itself kept as a box
TOP_RTL := rtl/bmu_pkg.sv $(filter-out rtl/bmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* FAx1*
SYNTH_EFFORT := medium
SIGNOFF_HOME := /opt/signoff

# floorplan settings
export TOP_NETLIST ?= $(TOP_BUILD)/synth/bmu.v
export PLACE_SITE := asap7sc7p5t
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export MACRO_HALO := 1.0
export CHANNEL_WIDTH := 12.0
export BUMP_PITCH := 50.0
export BUMP_PAD := 16.0

# scan settings
# the top's flops, all of scan group 0, take their scan twins
export SCAN_CHAINS := 16
export SCAN_FLOPS := $(foreach t,$(VT_TAGS),$(foreach x,1 2 3,DFFHQNx$(x)_ASAP7_75t_$(t):SDFHx$(x)_ASAP7_75t_$(t)))
export LOCKUP_LATCH := DLLx1_ASAP7_75t_R
export SLICE_CHAINS
export SCAN_HANDOFF := $(SCAN_DIR)/scan_chains.txt

# placement settings
export SDC_FILE := constraints/bmu.sdc
export PLACE_DENSITY := 0.55
export SETUP_WNS_LIMIT := -62

# clock tree settings
# the two corners from the tree on, for hold at the fast one
TIMING_CORNERS := slow fast
export CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_R
export CTS_MAX_SKEW := 40
export CTS_MAX_SLEW := 120
export SETUP_MARGIN := 10
export HOLD_MARGIN := 10
# the test modes get their hold only here, before the routes, which took up to 13 ps of it
export TEST_HOLD_MARGIN := 25

# routing settings
export ROUTING_ADJUSTMENT := 0.25
export CLOCK_MIN_LAYER := M4
export DRC_ITERATIONS := 64

# final settings
export FILL_CELLS := $(foreach t,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(t) FILLER_ASAP7_75t_$(t) \
  DECAPx1_ASAP7_75t_$(t) DECAPx2_ASAP7_75t_$(t) DECAPx4_ASAP7_75t_$(t) DECAPx6_ASAP7_75t_$(t) DECAPx10_ASAP7_75t_$(t))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)

# A stage depends on a stamp that holds the hashes of its input files and its settings.
# The stamp is rewritten only when these change, so a stage is redone on a change of
# content, and never for a new date alone. The fourth argument lists files that are hashed
# but never made, such as the database that a stage writes beside its DEF.
STAMPS := $(TOP_BUILD)/stamps

define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(4) && echo '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

# what the layout stages read
LOAD_FILES = flow/top_load.tcl $(SLICE_LEF) $(SLICE_LIB)
TIMING_FILES = flow/timing.tcl $(SDC_FILE) $(LAYOUT_HOOK)
LOAD_SETTINGS = $(LEF_FILES) $(LIB_FILES) $(PNR_DONT_USE) $(SIGNOFF_MODE) $(PNR_THREADS)
CORNER_FILES = $(LOAD_FILES) $(SLICE_FAST_LIB) $(TIMING_FILES) flow/top_report.tcl
CORNER_SETTINGS = $(TIMING_CORNERS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(LEF_FILES) $(PNR_DONT_USE) $(SIGNOFF_MODE) \
  $(PNR_THREADS)

.DELETE_ON_ERROR:
.PHONY: top-synth top-abstract top-floorplan top-picture top-power-sources top-channels top-scan top-place \
  top-cts top-global-route top-route top-final top-final-picture top-scan-check top-early top-clean FORCE

top-synth: $(TOP_BUILD)/synth/bmu.v

$(eval $(call content_stamp,$(STAMPS)/synth.sha,tools/top_synth.tcl $(TOP_RTL) $(SDC_FILE) $(SLICE_LIB) $(SLICE_LEF),\
  $(SYNTH_THREADS) $(SYNTH_EFFORT) $(SIGNOFF_HOME) $(SLOW_LIBS) $(TECH_LEF) $(SC_LEF) $(SYNTH_DONT_USE)))
$(TOP_BUILD)/synth/bmu.v: $(STAMPS)/synth.sha
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SDC=$(SDC_FILE) SIGNOFF_HOME=$(SIGNOFF_HOME) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SLICE_LIB)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(SLICE_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(TOP_RTL)" \
	  $(TOP_SYNTH_RUN) > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@$(call SYNTH_LOG_CHECK,$(TOP_BUILD)/synth/synth.log)
	mv $(TOP_BUILD)/synth/synth.v $@

top-abstract: $(ABSTRACT_DIR)/bmu_slice.lef

$(eval $(call content_stamp,$(STAMPS)/abstract.sha,scripts/top_slice_abstract.py rtl/bmu_slice.sv rtl/bmu_pkg.sv $(SLICE_RECORD)))
$(ABSTRACT_DIR)/bmu_slice.lef $(ABSTRACT_DIR)/bmu_slice.lib: $(STAMPS)/abstract.sha
	mkdir -p $(ABSTRACT_DIR)
	python3 scripts/top_slice_abstract.py $(if $(SLICE_RECORD),--record $(SLICE_RECORD)) \
	  --lef $(ABSTRACT_DIR)/bmu_slice.lef --lib $(ABSTRACT_DIR)/bmu_slice.lib

top-floorplan: $(FLOORPLAN_DIR)/bmu_floorplan.def

$(eval $(call content_stamp,$(STAMPS)/floorplan.sha,flow/top_floorplan.tcl flow/load.tcl $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB),\
  $(PLACE_SITE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO) $(CHANNEL_WIDTH) \
  $(BUMP_PITCH) $(M8_STRAP_WIDTH) $(M9_STRAP_WIDTH) $(M9_STRAP_SHIFTS) $(PLATFORM_DIR) $(LOAD_SETTINGS)))
$(FLOORPLAN_DIR)/bmu_floorplan.def: $(STAMPS)/floorplan.sha
	mkdir -p $(FLOORPLAN_DIR)
	RESULTS_DIR=$(FLOORPLAN_DIR) $(call PNR_RUN,flow/top_floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

top-picture: $(FLOORPLAN_DIR)/bmu_floorplan.png

$(FLOORPLAN_DIR)/bmu_floorplan.png: $(FLOORPLAN_DIR)/bmu_floorplan.def scripts/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(call OPENROAD_RUN,scripts/top_picture.tcl,$(FLOORPLAN_DIR)/picture.log)

top-power-sources: $(FLOORPLAN_DIR)/power_sources.toml

$(FLOORPLAN_DIR)/power_sources.toml: $(FLOORPLAN_DIR)/bmu_floorplan.def scripts/top_power_sources.py
	python3 scripts/top_power_sources.py --def $< --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) > $@

top-channels: build/top_floorplan_notes.txt

build/top_floorplan_notes.txt: $(FLOORPLAN_DIR)/bmu_floorplan.def scripts/top_channels.tcl
	RESULTS_DIR=$(FLOORPLAN_DIR) CHANNEL_DEF=$< CHANNEL_NOTES=$@ \
	  $(call OPENROAD_RUN,scripts/top_channels.tcl,$(FLOORPLAN_DIR)/channels.log)

# scan flops, a first placement and the chains by location
top-scan: $(SCAN_DIR)/bmu_scan_stitch.odb

TOP_SCAN_SWAP ?= flow/top_scan_swap.tcl

$(eval $(call content_stamp,$(STAMPS)/scan_swap.sha,$(TOP_SCAN_SWAP) $(LOAD_FILES) $(FLOORPLAN_DIR)/bmu_floorplan.def,\
  $(SCAN_FLOPS) $(LOAD_SETTINGS),$(FLOORPLAN_DIR)/bmu_floorplan.odb))
$(SCAN_DIR)/bmu_scan_swap.odb: $(STAMPS)/scan_swap.sha
	mkdir -p $(SCAN_DIR)
	RESULTS_DIR=$(SCAN_DIR) INPUT_ODB=$(FLOORPLAN_DIR)/bmu_floorplan.odb \
	  $(call PNR_RUN,$(TOP_SCAN_SWAP),$(SCAN_DIR)/scan_swap.log)

$(eval $(call content_stamp,$(STAMPS)/global_place.sha,flow/top_global_place.tcl $(LOAD_FILES) $(TIMING_FILES) \
  $(SCAN_DIR)/bmu_scan_swap.odb,$(PLACE_DENSITY) $(LOAD_SETTINGS)))
$(SCAN_DIR)/bmu_global_place.odb: $(STAMPS)/global_place.sha
	RESULTS_DIR=$(SCAN_DIR) INPUT_ODB=$(SCAN_DIR)/bmu_scan_swap.odb \
	  $(call PNR_RUN,flow/top_global_place.tcl,$(SCAN_DIR)/global_place.log)

$(eval $(call content_stamp,$(STAMPS)/scan_stitch.sha,flow/top_scan_stitch.tcl $(LOAD_FILES) $(SCAN_DIR)/bmu_global_place.odb \
  $(SLICE_CHAINS),$(SCAN_CHAINS) $(LOCKUP_LATCH) $(LOAD_SETTINGS)))
$(SCAN_DIR)/bmu_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	RESULTS_DIR=$(SCAN_DIR) INPUT_ODB=$(SCAN_DIR)/bmu_global_place.odb \
	  $(call PNR_RUN,flow/top_scan_stitch.tcl,$(SCAN_DIR)/scan_stitch.log)

$(SCAN_HANDOFF): $(SCAN_DIR)/bmu_scan_stitch.odb
	test -f $@

top-place: $(PLACE_DIR)/bmu_place.def

$(eval $(call content_stamp,$(STAMPS)/place.sha,flow/top_place.tcl $(LOAD_FILES) $(TIMING_FILES) $(SCAN_DIR)/bmu_scan_stitch.odb,\
  $(PLACE_DENSITY) $(SETUP_WNS_LIMIT) $(LOAD_SETTINGS)))
$(PLACE_DIR)/bmu_place.def: $(STAMPS)/place.sha
	mkdir -p $(PLACE_DIR)
	RESULTS_DIR=$(PLACE_DIR) INPUT_ODB=$(SCAN_DIR)/bmu_scan_stitch.odb \
	  $(call PNR_RUN,flow/top_place.tcl,$(PLACE_DIR)/place.log)
	cat $(PLACE_DIR)/place_summary.txt

# clock tree and repair at both corners
top-cts: $(CTS_DIR)/bmu_cts.def

$(eval $(call content_stamp,$(STAMPS)/cts.sha,flow/top_cts.tcl flow/clock_buffers.tcl flow/top_test_hold.tcl $(CORNER_FILES) \
  $(PLACE_DIR)/bmu_place.def,$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_DELAY_BUFFER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) \
  $(SETUP_MARGIN) $(HOLD_MARGIN) $(TEST_HOLD_MARGIN) $(TEST_SETUP_MARGIN) $(PORT_CLOCK_LEVELS) $(CORNER_SETTINGS),$(PLACE_DIR)/bmu_place.odb))
$(CTS_DIR)/bmu_cts.def: $(STAMPS)/cts.sha
	mkdir -p $(CTS_DIR)
	RESULTS_DIR=$(CTS_DIR) INPUT_ODB=$(PLACE_DIR)/bmu_place.odb CORNERS="$(TIMING_CORNERS)" \
	  $(call PNR_RUN,flow/top_cts.tcl,$(CTS_DIR)/cts.log)
	RESULTS_DIR=$(CTS_DIR) INPUT_ODB=$(CTS_DIR)/bmu_cts_func.odb CORNERS="$(TIMING_CORNERS)" \
	  $(call PNR_RUN,flow/top_test_hold.tcl,$(CTS_DIR)/test_hold.log)
	cat $(CTS_DIR)/cts_summary.txt $(CTS_DIR)/test_hold_summary.txt

# global route and the channels' share of its overflow
top-global-route: $(ROUTE_DIR)/bmu_global_route.def $(ROUTE_DIR)/channel_overflow.txt

$(eval $(call content_stamp,$(STAMPS)/global_route.sha,flow/top_global_route.tcl $(CORNER_FILES) $(CTS_DIR)/bmu_cts.def,\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) \
  $(CORNER_SETTINGS),$(CTS_DIR)/bmu_cts.odb))
$(ROUTE_DIR)/bmu_global_route.def: $(STAMPS)/global_route.sha
	mkdir -p $(ROUTE_DIR)
	RESULTS_DIR=$(ROUTE_DIR) INPUT_ODB=$(CTS_DIR)/bmu_cts.odb CORNERS="$(TIMING_CORNERS)" \
	  $(call PNR_RUN,flow/top_global_route.tcl,$(ROUTE_DIR)/global_route.log)
	@$(call ROUTE_CONGESTION,$(ROUTE_DIR)/global_route.log) | tail -13
	cat $(ROUTE_DIR)/global_route_first_summary.txt $(ROUTE_DIR)/global_route_summary.txt

$(ROUTE_DIR)/channel_overflow.txt: $(ROUTE_DIR)/bmu_global_route.def scripts/top_channels.tcl
	CHANNEL_DEF=$< CHANNEL_CONGESTION=$(ROUTE_DIR)/congestion.rpt CHANNEL_NOTES=$@ \
	  $(call OPENROAD_RUN,scripts/top_channels.tcl,$(ROUTE_DIR)/channel_overflow.log) > /dev/null
	cat $@

top-route: $(ROUTE_DIR)/bmu_route.def

$(eval $(call content_stamp,$(STAMPS)/route.sha,flow/top_detail_route.tcl $(CORNER_FILES) $(ROUTE_DIR)/bmu_global_route.def,\
  $(DRC_ITERATIONS) $(RCX_RULES) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CORNER_SETTINGS),$(ROUTE_DIR)/bmu_global_route.odb))
$(ROUTE_DIR)/bmu_route.def: $(STAMPS)/route.sha
	RESULTS_DIR=$(ROUTE_DIR) INPUT_ODB=$(ROUTE_DIR)/bmu_global_route.odb CORNERS="$(TIMING_CORNERS)" \
	  $(call PNR_RUN,flow/top_detail_route.tcl,$(ROUTE_DIR)/detail_route.log)
	cat $(ROUTE_DIR)/route_summary.txt

# ECOs on the routed database, each where a grade names its script: the power grid
# (GRID_ECO), the scan chains (CHAIN_ECO), then timing (ROUTE_ECO)
ROUTED := $(ROUTE_DIR)/bmu_route
TOP_CHAINS := $(SCAN_HANDOFF)
ifneq ($(GRID_ECO),)
GRID_INPUT := $(ROUTED)
ROUTED := $(ROUTE_DIR)/bmu_grid

.PHONY: top-grid-eco
top-grid-eco: $(ROUTED).def

$(eval $(call content_stamp,$(STAMPS)/grid_eco.sha,$(GRID_ECO) $(LOAD_FILES) $(GRID_INPUT).def,\
  $(SLICE_STRAP_WIDTH) $(SLICE_STRAPS) $(LOAD_SETTINGS),$(GRID_INPUT).odb))
$(ROUTED).def: $(STAMPS)/grid_eco.sha
	RESULTS_DIR=$(ROUTE_DIR) INPUT_ODB=$(GRID_INPUT).odb OUTPUT_NAME=bmu_grid SLICE_STRAP_WIDTH=$(SLICE_STRAP_WIDTH) \
	SLICE_STRAPS="$(SLICE_STRAPS)" $(call PNR_RUN,$(GRID_ECO),$(ROUTE_DIR)/grid_eco.log)
	cat $(ROUTE_DIR)/grid_eco.txt

# the same straps on the floorplan, for the drop analysis of the grid alone
.PHONY: top-floorplan-grid
top-floorplan-grid: $(FLOORPLAN_DIR)/bmu_floorplan_grid.def

$(eval $(call content_stamp,$(STAMPS)/floorplan_grid.sha,$(GRID_ECO) $(LOAD_FILES) $(FLOORPLAN_DIR)/bmu_floorplan.def,\
  $(SLICE_STRAP_WIDTH) $(SLICE_STRAPS) $(LOAD_SETTINGS),$(FLOORPLAN_DIR)/bmu_floorplan.odb))
$(FLOORPLAN_DIR)/bmu_floorplan_grid.def: $(STAMPS)/floorplan_grid.sha
	RESULTS_DIR=$(FLOORPLAN_DIR) INPUT_ODB=$(FLOORPLAN_DIR)/bmu_floorplan.odb OUTPUT_NAME=bmu_floorplan_grid \
	SLICE_STRAP_WIDTH=$(SLICE_STRAP_WIDTH) SLICE_STRAPS="$(SLICE_STRAPS)" \
	  $(call PNR_RUN,$(GRID_ECO),$(FLOORPLAN_DIR)/grid_eco.log) > /dev/null
	cat $(FLOORPLAN_DIR)/grid_eco.txt
endif

ifneq ($(CHAIN_ECO),)
CHAIN_INPUT := $(ROUTED)
ROUTED := $(ROUTE_DIR)/bmu_chain
TOP_CHAINS := $(ROUTE_DIR)/scan_chains.txt

.PHONY: top-chain-eco
top-chain-eco: $(ROUTED).def

$(eval $(call content_stamp,$(STAMPS)/chain_eco.sha,$(CHAIN_ECO) $(LOAD_FILES) $(CHAIN_INPUT).def $(SCAN_HANDOFF),\
  $(CHAIN_END_AVOID) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) $(DRC_ITERATIONS) $(LOAD_SETTINGS),\
  $(CHAIN_INPUT).odb))
$(ROUTED).def $(TOP_CHAINS) &: $(STAMPS)/chain_eco.sha
	RESULTS_DIR=$(ROUTE_DIR) INPUT_ODB=$(CHAIN_INPUT).odb OUTPUT_NAME=bmu_chain \
	CHAIN_FILE=$(SCAN_HANDOFF) CHAIN_END_AVOID='$(CHAIN_END_AVOID)' $(call PNR_RUN,$(CHAIN_ECO),$(ROUTE_DIR)/chain_eco.log)
	cat $(ROUTE_DIR)/chain_eco.txt
endif

ifneq ($(ROUTE_ECO),)
ECO_INPUT := $(ROUTED)
ROUTED := $(ROUTE_DIR)/bmu_eco

.PHONY: top-route-eco
top-route-eco: $(ROUTED).def

$(eval $(call content_stamp,$(STAMPS)/route_eco.sha,$(ROUTE_ECO) $(CORNER_FILES) $(ECO_INPUT).def,\
  $(ECO_SETUP_MARGIN) $(PORT_BUFFER) $(HOLD_MARGIN) $(DRC_ITERATIONS) $(RCX_RULES) $(CORNER_SETTINGS),$(ECO_INPUT).odb))
$(ROUTED).def: $(STAMPS)/route_eco.sha
	rm -f $(ROUTE_DIR)/eco_summary.txt
	RESULTS_DIR=$(ROUTE_DIR) INPUT_ODB=$(ECO_INPUT).odb CORNERS="$(TIMING_CORNERS)" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) PORT_BUFFER=$(PORT_BUFFER) $(call PNR_RUN,$(ROUTE_ECO),$(ROUTE_DIR)/eco.log)
	cat $(ROUTE_DIR)/eco_summary.txt
endif

# fill, the final DEF and parasitics, then the GDS with the cells' and the slice's layouts
top-final: $(FINAL_DIR)/bmu.gds

FINAL_SETTINGS = $(FILL_CELLS) $(TAP_CELL) $(RCX_RULES) $(SETUP_MARGIN) $(CORNER_SETTINGS)
$(eval $(call content_stamp,$(STAMPS)/final.sha,flow/top_final.tcl $(CORNER_FILES) $(ROUTED).def,\
  $(FINAL_SETTINGS),$(ROUTED).odb))
$(FINAL_DIR)/bmu.def: $(STAMPS)/final.sha
	mkdir -p $(FINAL_DIR)
	RESULTS_DIR=$(FINAL_DIR) INPUT_ODB=$(ROUTED).odb CORNERS="$(TIMING_CORNERS)" \
	  $(call PNR_RUN,flow/top_final.tcl,$(FINAL_DIR)/final.log)
	cat $(FINAL_DIR)/final_summary.txt

# without the slice's layout the top is streamed alone, the slices as empty cells
GDS_SETTINGS = $(KLAYOUT_TECH) $(LEF_FILES) $(CELL_GDS)
$(eval $(call content_stamp,$(STAMPS)/gds.sha,$(FINAL_DIR)/bmu.def scripts/top_gds.py $(SLICE_LEF) $(SLICE_GDS),$(GDS_SETTINGS)))
$(FINAL_DIR)/bmu.gds: $(STAMPS)/gds.sha
	python3 scripts/top_gds.py --def $(FINAL_DIR)/bmu.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	  --gds $(CELL_GDS) $(SLICE_GDS) $(if $(SLICE_GDS),,--empty bmu_slice) --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	cat $(FINAL_DIR)/gds.log

top-final-picture: $(FINAL_DIR)/bmu.png $(FINAL_DIR)/small/bmu.png

$(FINAL_DIR)/bmu.png: $(FINAL_DIR)/bmu.def scripts/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(call OPENROAD_RUN,scripts/top_picture.tcl,$(FINAL_DIR)/picture.log)

# the same at the documents' size
$(FINAL_DIR)/small/bmu.png: $(FINAL_DIR)/bmu.def scripts/top_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  $(call OPENROAD_RUN,scripts/top_picture.tcl,$(@D)/picture.log)

# the chains of the final layout against the hand-off
top-scan-check: $(FINAL_DIR)/scan_check.txt

$(FINAL_DIR)/scan_check.txt: scripts/top_scan_check.tcl $(FINAL_DIR)/bmu.def $(TOP_CHAINS)
	CHECK_DEF=$(FINAL_DIR)/bmu.def CHECK_CHAINS=$(TOP_CHAINS) CHECK_REPORT=$@.new \
	  $(call OPENROAD_RUN,scripts/top_scan_check.tcl,$(FINAL_DIR)/scan_check.log) > /dev/null
	mv $@.new $@
	cat $@

# the netlist by default, EARLY_INPUT=$(PLACE_DIR)/bmu_place.def for the taps as well
SIGNOFF_CONFIG ?= signoff/bmu.toml
EARLY_INPUT ?= $(TOP_NETLIST)

top-early: $(EARLY_INPUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

top-clean:
	rm -rf $(FLOORPLAN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(ABSTRACT_DIR)

# views for chip integration
# One corner a session, since a session with several gives every view the slow
# clock-to-output, and from an SDC without the driving cells, which the timing model
# would count into every arc.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/bmu_views.sdc

.PHONY: top-views
top-views: $(TOP_VIEWS)/bmu.lef $(TOP_VIEWS)/bmu_slow.lib $(TOP_VIEWS)/bmu_fast.lib

$(eval $(call content_stamp,$(STAMPS)/view_sdc.sha,$(SDC_FILE)))
$(TOP_VIEW_SDC): $(STAMPS)/view_sdc.sha
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $@

VIEW_FILES = flow/top_views.tcl flow/top_load.tcl flow/timing.tcl $(TOP_VIEW_SDC) $(SLICE_LEF) $(FINAL_DIR)/bmu.def
VIEW_SETTINGS = $(LEF_FILES) $(PNR_DONT_USE) $(SIGNOFF_MODE) $(PNR_THREADS)
$(eval $(call content_stamp,$(STAMPS)/view_slow.sha,$(VIEW_FILES) $(SLICE_LIB),slow $(SLOW_LIB_FILES) $(VIEW_SETTINGS),\
  $(FINAL_DIR)/bmu.odb $(FINAL_DIR)/bmu.spef))
$(eval $(call content_stamp,$(STAMPS)/view_fast.sha,$(VIEW_FILES) $(SLICE_FAST_LIB),fast $(FAST_LIB_FILES) $(VIEW_SETTINGS),\
  $(FINAL_DIR)/bmu.odb $(FINAL_DIR)/bmu.spef))
$(TOP_VIEWS)/bmu_%.lib: $(STAMPS)/view_%.sha
	CORNERS=$* SDC_FILE=$(TOP_VIEW_SDC) INPUT_ODB=$(FINAL_DIR)/bmu.odb INPUT_SPEF=$(FINAL_DIR)/bmu.spef VIEW_LIB=$@ \
	  $(call PNR_RUN,flow/top_views.tcl,$(TOP_VIEWS)/view_$*.log) > /dev/null

$(eval $(call content_stamp,$(STAMPS)/view_lef.sha,flow/top_abstract.tcl $(LOAD_FILES) $(FINAL_DIR)/bmu.def,$(LOAD_SETTINGS),\
  $(FINAL_DIR)/bmu.odb))
$(TOP_VIEWS)/bmu.lef: $(STAMPS)/view_lef.sha
	@mkdir -p $(@D)
	INPUT_ODB=$(FINAL_DIR)/bmu.odb VIEW_LEF=$@ $(call PNR_RUN,flow/top_abstract.tcl,$(TOP_VIEWS)/abstract.log) > /dev/null

# threshold voltage share of the routed top
.PHONY: top-vt-share
top-vt-share: $(FINAL_DIR)/vt_share.txt

$(FINAL_DIR)/vt_share.txt: $(FINAL_DIR)/bmu.def scripts/vt_share.py
	python3 scripts/vt_share.py --limit 32 $< > $@.new
	mv $@.new $@
	cat $@

# hand-off constraints of the routed top, one file for each mode, timed with the slices' views
HANDOFF_LEVEL := bmu
HANDOFF_LOAD := top_load.tcl
HANDOFF_DB := $(FINAL_DIR)/bmu.odb
HANDOFF_DEF := $(FINAL_DIR)/bmu.def
HANDOFF_SPEF := $(FINAL_DIR)/bmu.spef
HANDOFF_DIR := $(TOP_BUILD)/handoff
HANDOFF_CORNERS := $(TIMING_CORNERS)
HANDOFF_MODES := func bist shift capture
include flow/handoff.mk

.PHONY: top-handoff-sdc top-handoff-sdc-check top-handoff-sdc-test
top-handoff-sdc: $(HANDOFF_SDCS)

top-handoff-sdc-check: $(HANDOFF_RESULTS)
	$(handoff_compare)

top-handoff-sdc-test: PNR_THREADS := $(HANDOFF_THREADS)
top-handoff-sdc-test: $(HANDOFF_TEST_SDC) $(HANDOFF_TEST_PROJECT) tests/alter_sdc.py
	$(handoff_failure_test)

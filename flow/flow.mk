include tools/tools.mk

DESIGN := bmu_slice
B := build/$(DESIGN)
FLOW_DIR := flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# sources
SLICE_RTL ?= rtl/bmu_pkg.sv $(filter-out rtl/bmu_pkg.sv rtl/bmu.sv rtl/bmu_clock_mux.sv rtl/bmu_top%,$(sort $(wildcard rtl/*.sv)))

# libraries
# every threshold voltage at each corner, with RVT first, which gives the units
VT_NAMES := RVT LVT SLVT
VT_TAGS := R L SL
corner_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS := $(call corner_libs,SS)
MEMORIES := fakeram7_256x34 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MEMORIES),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
CELL_GDS := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
# the kit has no layouts of the memories, which stay empty cells in the GDS
GDS_ALLOW_EMPTY := fakeram* fakeregfile*
KLAYOUT ?= klayout

# synthesis
# flops only where a scan twin exists (DFFHQN to SDFH), no ripple adder cells, and the
# platform's small cells that crowd pin access
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* FAx1*
SYNTH_EFFORT := medium

# floorplan
# The utilization is sign-off's, cells, taps and macros over the core of the routed slice.
# Scan, repair, the clock tree and hold buffers grow the synthesized cells by 1.23 until then.
CORE_UTILIZATION := 53
CELL_GROWTH := 1.23
MACRO_HALO := 2
MACRO_STACK_GAP := 2.16
MACRO_SPINE_GAP := 1.08
MIN_AISLE := 10
NORTH_CHANNEL := 27
CORE_MARGIN := 2.16
PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 24
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# scan
SCAN_CHAINS := 16
SCAN_FLOPS := DFFHQNx1_ASAP7_75t_R:SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R:SDFHx2_ASAP7_75t_R \
  DFFHQNx3_ASAP7_75t_R:SDFHx3_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
  DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L \
  DFFHQNx1_ASAP7_75t_SL:SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL:SDFHx2_ASAP7_75t_SL \
  DFFHQNx3_ASAP7_75t_SL:SDFHx3_ASAP7_75t_SL

# placement
# the platform's smallest cells crowd pin access, and no repair may add flops
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
PLACE_DENSITY := 0.60
SETUP_WNS_LIMIT := -62
SLVT_SHARE_LIMIT := 32

# clock tree and repair
# repair after the tree times both corners, the slow one for setup and the fast one for hold
CORNERS := slow fast
CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_R
CTS_MAX_SKEW := 30
# sign-off's limit of clock slew at typical, kept at the slow corner
CTS_MAX_SLEW := 60
SETUP_MARGIN := 0
HOLD_MARGIN := 5

# routing and fill
# each threshold voltage's implant needs fill of its own
FILL_CELLS := $(foreach tag,$(VT_TAGS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
  $(cell)_ASAP7_75t_$(tag)))
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
ROUTE_PASSES := 3

# timing mode of the flow
SIGNOFF_MODE := func
SDC_MODES := func bist shift capture
SDC_FILE := constraints/bmu_slice.sdc
SIGNOFF_HOME := /opt/signoff

export DESIGN FLOW_DIR PLATFORM_DIR SDC_FILE SIGNOFF_MODE LAYOUT_HOOK
export LIB_FILES = $(CELL_LIBS) $(MACRO_LIBS)
# the memories have a typical view only, which serves every corner under the SDC's derates
export SLOW_LIB_FILES = $(CELL_LIBS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call corner_libs,FF) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(call corner_libs,TT) $(MACRO_LIBS)
export LEF_FILES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export CUT_OFF_ROWS RAIL_REACH M5_STRAP_PITCH CORE_WIDTH CORE_UTILIZATION CELL_GROWTH MACRO_HALO MACRO_STACK_GAP MACRO_SPINE_GAP MIN_AISLE NORTH_CHANNEL CORE_MARGIN
export PLACE_SITE TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PNR_DONT_USE SCAN_CHAINS SCAN_FLOPS PLACE_DENSITY SETUP_WNS_LIMIT SLVT_SHARE_LIMIT
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN HOLD_MARGIN FILL_CELLS RC_RULES ROUTE_PASSES
export RESULTS_DIR := $(B)
export REPORTS_DIR := $(B)/reports

LOGS := $(B)/logs
STAMPS := $(B)/stamps
VIEWS := $(B)/views
VIEW_CORNERS := slow fast typical
EQUIV := $(B)/equivalence
LAYOUT_SCRIPTS := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/timing.tcl $(SDC_FILE) $(LAYOUT_HOOK)
LAYOUT_SETTINGS = $(LIB_FILES) $(LEF_FILES) $(PNR_DONT_USE) $(SIGNOFF_MODE) $(PNR_THREADS)

# a stage's command, with its wall time kept beside its log
timed = @mkdir -p $(LOGS); echo "stage $(1): $(LOGS)/$(1).log"; start=$$(date +%s); \
  $(2) || { tail -5 $(LOGS)/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time

.DELETE_ON_ERROR:
.PHONY: slice-synth slice-floorplan slice-place slice-check slice-check-test slice-clean FORCE
.PHONY: slice-cts slice-global-route slice-route slice-final slice-gds slice-views slice-times
.PHONY: slice-equiv slice-equiv-final slice-equiv-test slice-signoff-timing slice-all slice-picture
slice-all: slice-place slice-final slice-gds slice-views slice-equiv slice-equiv-final
slice-synth: $(B)/1_synth.v
slice-floorplan: $(B)/2_floorplan.odb
slice-place: $(B)/placed.def $(REPORTS_DIR)/check_floorplan.txt $(REPORTS_DIR)/vt_share.txt
slice-cts: $(B)/7_cts.odb
slice-global-route: $(B)/8_global_route.odb
slice-route: $(B)/9_route.odb
slice-final: $(B)/final.def $(REPORTS_DIR)/check_final.txt
slice-gds: $(B)/final.gds
slice-views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
slice-equiv: $(EQUIV)/placed.pass
slice-equiv-final: $(EQUIV)/final.pass
slice-picture: $(B)/final.png
slice-times:
	@cat $(wildcard $(LOGS)/*.time)
slice-check: $(REPORTS_DIR)/check_floorplan.txt $(REPORTS_DIR)/vt_share.txt

# A stage depends on a stamp that holds the hashes of its input files and its settings.
# The stamp is rewritten only when these change, so a stage is redone on a change of
# content, and never for a new date alone.
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

# synthesis
$(eval $(call content_stamp,synth,$(SLICE_RTL) $(SYNTH_SCRIPT) $(SDC_FILE),\
  $(CELL_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_THREADS)))
$(B)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(B) $(LOGS) $(REPORTS_DIR)
	@{ $(TOOL_VERSIONS); } > $(REPORTS_DIR)/tool_versions.txt 2>&1
	@rm -rf $(B)/synth_stages
	$(call timed,1_synth,SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(REPORTS_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_STAGES=$(B)/synth_stages SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC=$(SDC_FILE) SIGNOFF_HOME=$(SIGNOFF_HOME) \
	  SYNTH_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_FILES="$(SLICE_RTL)" $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1)
	@$(call SYNTH_LOG_CHECK,$(LOGS)/1_synth.log)
	mv $(REPORTS_DIR)/synth.v $@

# constraints, read in every mode, since the flow itself times only one
$(eval $(call content_stamp,constraints,$(B)/1_synth.v $(FLOW_DIR)/constraints.tcl $(LAYOUT_SCRIPTS),\
  $(SDC_MODES) $(LAYOUT_SETTINGS)))
$(REPORTS_DIR)/constraints.txt: $(STAMPS)/constraints.sha
	for mode in $(SDC_MODES); do \
	  SIGNOFF_MODE=$$mode SYNTH_NETLIST=$(B)/1_synth.v \
	  $(call PNR_RUN,$(FLOW_DIR)/constraints.tcl,$(LOGS)/constraints_$$mode.log) > /dev/null || exit 1; \
	done
	grep -h '^constraints:' $(LOGS)/constraints_*.log > $@

# floorplan, power grid and pins
$(eval $(call content_stamp,floorplan,$(B)/1_synth.v $(REPORTS_DIR)/constraints.txt $(FLOW_DIR)/floorplan.tcl $(LAYOUT_SCRIPTS),\
  $(CORE_UTILIZATION) $(CELL_GROWTH) $(MACRO_HALO) $(MACRO_STACK_GAP) $(MACRO_SPINE_GAP) $(MIN_AISLE) $(NORTH_CHANNEL) \
  $(CORE_MARGIN) $(TAP_DISTANCE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CORE_WIDTH) $(CUT_OFF_ROWS) $(RAIL_REACH) $(M5_STRAP_PITCH) $(LAYOUT_SETTINGS)))
$(B)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call timed,2_floorplan,SYNTH_NETLIST=$(B)/1_synth.v $(call PNR_RUN,$(FLOW_DIR)/floorplan.tcl,$(LOGS)/2_floorplan.log) > /dev/null)

# scan flops
$(eval $(call content_stamp,scan_swap,$(B)/2_floorplan.odb $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_SCRIPTS),\
  $(SCAN_FLOPS) $(LAYOUT_SETTINGS)))
$(B)/3_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call timed,3_scan_swap,$(call PNR_RUN,$(FLOW_DIR)/scan_swap.tcl,$(LOGS)/3_scan_swap.log) > /dev/null)

# first placement, for the chains
$(eval $(call content_stamp,global_place,$(B)/3_scan_swap.odb $(FLOW_DIR)/global_place.tcl $(LAYOUT_SCRIPTS),\
  $(PLACE_DENSITY) $(LAYOUT_SETTINGS)))
$(B)/4_global_place.odb: $(STAMPS)/global_place.sha
	$(call timed,4_global_place,$(call PNR_RUN,$(FLOW_DIR)/global_place.tcl,$(LOGS)/4_global_place.log) > /dev/null)

# scan chains by location
$(eval $(call content_stamp,scan_stitch,$(B)/4_global_place.odb $(FLOW_DIR)/scan_stitch.tcl $(LAYOUT_SCRIPTS),\
  $(SCAN_CHAINS) $(LAYOUT_SETTINGS)))
$(B)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call timed,5_scan_stitch,$(call PNR_RUN,$(FLOW_DIR)/scan_stitch.tcl,$(LOGS)/5_scan_stitch.log) > /dev/null)

# timing-driven placement and repair
$(eval $(call content_stamp,place,$(B)/5_scan_stitch.odb $(FLOW_DIR)/place.tcl $(LAYOUT_SCRIPTS),\
  $(PLACE_DENSITY) $(SETUP_WNS_LIMIT) $(LAYOUT_SETTINGS)))
$(B)/6_place.odb: $(STAMPS)/place.sha
	$(call timed,6_place,$(call PNR_RUN,$(FLOW_DIR)/place.tcl,$(LOGS)/6_place.log) > /dev/null)
$(B)/placed.def: $(B)/6_place.odb
	@test -f $@
$(B)/scan_chains.txt: $(B)/5_scan_stitch.odb
	@test -f $@

# clock tree, routes and fill, timed at both corners
CORNER_SETTINGS = $(CORNERS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(LEF_FILES) $(PNR_DONT_USE) $(SIGNOFF_MODE) $(PNR_THREADS)
ROUTE_SCRIPTS := $(LAYOUT_SCRIPTS) $(FLOW_DIR)/report.tcl

$(eval $(call content_stamp,cts,$(B)/6_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_buffers.tcl $(ROUTE_SCRIPTS),\
  $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CORNER_SETTINGS)))
$(B)/7_cts.odb: $(STAMPS)/cts.sha
	$(call timed,7_cts,CORNERS="$(CORNERS)" $(call PNR_RUN,$(FLOW_DIR)/cts.tcl,$(LOGS)/7_cts.log) > /dev/null)

$(eval $(call content_stamp,global_route,$(B)/7_cts.odb $(FLOW_DIR)/global_route.tcl $(ROUTE_SCRIPTS),\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CORNER_SETTINGS)))
$(B)/8_global_route.odb: $(STAMPS)/global_route.sha
	$(call timed,8_global_route,CORNERS="$(CORNERS)" $(call PNR_RUN,$(FLOW_DIR)/global_route.tcl,$(LOGS)/8_global_route.log) > /dev/null)
	@$(call ROUTE_CONGESTION,$(LOGS)/8_global_route.log) > $(REPORTS_DIR)/congestion.txt

$(eval $(call content_stamp,route,$(B)/8_global_route.odb $(FLOW_DIR)/route.tcl $(LAYOUT_SCRIPTS),\
  $(ROUTE_PASSES) $(SETUP_MARGIN) $(HOLD_MARGIN) $(RC_RULES) $(CORNER_SETTINGS)))
$(B)/9_route.odb: $(STAMPS)/route.sha
	$(call timed,9_route,CORNERS="$(CORNERS)" $(call PNR_RUN,$(FLOW_DIR)/route.tcl,$(LOGS)/9_route.log) > /dev/null)

$(eval $(call content_stamp,final,$(B)/9_route.odb $(FLOW_DIR)/final.tcl $(ROUTE_SCRIPTS),\
  $(FILL_CELLS) $(TAP_CELL) $(RC_RULES) $(CORNER_SETTINGS)))
$(B)/final.odb: $(STAMPS)/final.sha
	@rm -f $(REPORTS_DIR)/final_corners.txt
	$(call timed,10_final,CORNERS="$(CORNERS)" $(call PNR_RUN,$(FLOW_DIR)/final.tcl,$(LOGS)/10_final.log) > /dev/null)
$(B)/final.def $(B)/final.v: $(B)/final.odb
	@test -f $@

$(B)/final.gds: $(B)/final.def scripts/stream_gds.py
	$(call timed,11_gds,$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(B)/final.def -rd out_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(LEF_FILES)" -rd gds_files="$(CELL_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(LOGS)/11_gds.log 2>&1)
	@tail -1 $(LOGS)/11_gds.log

# views for the top
# Each corner's timing is written in a session of its own, since a session with several
# gives every view the slow clock-to-output. The views' SDC leaves out the driving cells,
# which write_timing_model would count into every arc.
VIEW_SDC := $(VIEWS)/$(DESIGN)_views.sdc

$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(B)/final.odb $(VIEW_SDC) $(FLOW_DIR)/views.tcl
	$(call timed,12_view_$*,CORNERS=$* SDC_FILE=$(VIEW_SDC) VIEW_LIB=$@ \
	  $(call PNR_RUN,$(FLOW_DIR)/views.tcl,$(LOGS)/12_view_$*.log) > /dev/null)

$(VIEWS)/$(DESIGN).lef: $(B)/final.odb $(FLOW_DIR)/abstract.tcl
	@mkdir -p $(@D)
	$(call timed,12_abstract,VIEW_LEF=$@ $(call PNR_RUN,$(FLOW_DIR)/abstract.tcl,$(LOGS)/12_abstract.log) > /dev/null)

# equivalence with the RTL
# The RTL ties the scan outputs low and the chains drive them in the netlist, so they leave
# the reference and a copy of the netlist. scan_en holds the flops in their functional mode.
EQUIV_CLOCKS := clk
EQUIV_CONSTANTS := scan_en=0
EQUIV_WALL := 1800
SCAN_OUTPUTS := scan_out

$(EQUIV)/reference.v: $(SLICE_RTL) $(B)/1_synth.v
	@mkdir -p $(@D) $(LOGS)
	$(call EQUIV_REFERENCE,$(DESIGN),$(SLOW_LIB_FILES),$(SCAN_OUTPUTS),$@,$(SLICE_RTL)) \
	  > $(LOGS)/equivalence_reference.log 2>&1 || { tail -5 $(LOGS)/equivalence_reference.log; exit 1; }

$(B)/6_place.v: $(B)/6_place.odb $(FLOW_DIR)/netlist.tcl
	NETLIST_DB=$< NETLIST=$@ $(call PNR_RUN,$(FLOW_DIR)/netlist.tcl,$(LOGS)/6_place_netlist.log) > /dev/null

# inputs and job of one check, $(call equivalence_job,folder,netlist)
define equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQUIV)/reference.v $(EQUIV)/reference.v.boxes $(1)/in/
	cp -r $(B)/synth_stages $(1)/in/stages
	python3 scripts/remove_ports.py $(2) $(1)/in/netlist.v --top $(DESIGN) $(SCAN_OUTPUTS)
	$(EQUIV_JOB) $(DESIGN) "$(EQUIV_CLOCKS)" "$(EQUIV_CONSTANTS)" $(EQUIV_WALL) $(PNR_THREADS) $(SLOW_LIB_FILES) > $(1)/job.yaml
endef

# Only a proof passes. The checker ends with 1 on a difference, and with 2 where it finds no answer.
define equivalence_check
	$(call equivalence_job,$(EQUIV)/$(1),$(2))
	@$(call EQUIV_RUN,$(EQUIV)/$(1)); status=$$?; $(call EQUIV_VERDICT,$(EQUIV)/$(1)); \
	if [ $$status -ne 0 ]; then echo "equivalence of $(2): the checker ended with $$status"; exit 1; fi
	touch $@
endef

$(EQUIV)/placed.pass: $(B)/6_place.v $(EQUIV)/reference.v
	$(call equivalence_check,placed,$(B)/6_place.v)

$(EQUIV)/final.pass: $(B)/final.v $(EQUIV)/reference.v
	$(call equivalence_check,final,$(B)/final.v)

# the check must fail on a netlist with one gate swapped for another
slice-equiv-test: $(B)/6_place.v $(EQUIV)/reference.v
	$(call equivalence_job,$(EQUIV)/swapped,$(B)/6_place.v)
	python3 tests/swap_gate.py $(EQUIV)/swapped/in/netlist.v
	@$(call EQUIV_RUN,$(EQUIV)/swapped); status=$$?; $(call EQUIV_VERDICT,$(EQUIV)/swapped); \
	if [ $$status -ne 1 ]; then echo "the equivalence checker ended with $$status on a swapped gate, not with 1"; exit 1; fi
	@echo "the equivalence check fails on a swapped gate, as it should"

# a mutant that changes no output
# The sign-off command allows the proof of a surviving mutant 20 s of processor time. Slice
# mutant 95 (bit 2 of the send count's decrement inverted) needs 14 to 20 s, so it is replaced
# as equivalent in some runs and counted as a survivor in others. These checks prove it from a
# reset on the send module alone, at the slice's and the top's widths. The test inverts bit 0,
# which halves each frame, and must see a difference.
MUTANTS := $(B)/mutants
MUTANT_WRAPPERS := tests/equiv/ctl_send_widths.sv
MUTANT_WALL := 120
mutant_flip = $(word 1,$(subst -, ,$(1)))
mutant_top = $(word 2,$(subst -, ,$(1)))

# a run is the flipped bits of the decrement and the wrapper, as 100-ctl_send_slice; its
# status file holds the checker's exit code
$(MUTANTS)/%/status: rtl/bmu_ctl_link_send.sv $(MUTANT_WRAPPERS) tools/tools.mk $(EQUIV_RESET_JOB)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	sed 's/remaining <= remaining - 1.b1;/remaining <= (remaining - 1'"'"'b1) ^ 3'"'"'b$(call mutant_flip,$*);/' $< > $(@D)/mutant.sv
	@! cmp -s $< $(@D)/mutant.sv || { echo "no mutant was planted in $(@D)/mutant.sv"; exit 1; }
	$(call EQUIV_REFERENCE,$(call mutant_top,$*),$(CELL_LIBS),,$(@D)/in/reference.v,$< $(MUTANT_WRAPPERS)) \
	  > $(@D)/reference.log 2>&1 || { tail -5 $(@D)/reference.log; exit 1; }
	$(call SYNTH_MODULE,$(call mutant_top,$*),$(CELL_LIBS),$(@D)/in/netlist.v,$(@D)/mutant.sv $(MUTANT_WRAPPERS)) \
	  > $(@D)/synthesis.log 2>&1 || { tail -5 $(@D)/synthesis.log; exit 1; }
	$(EQUIV_RESET_JOB) $(call mutant_top,$*) clk rst=1 $(MUTANT_WALL) $(CELL_LIBS) > $(@D)/job.yaml
	@$(call EQUIV_RUN,$(@D)); echo $$? > $@.new; $(call EQUIV_VERDICT,$(@D))
	mv $@.new $@

.PHONY: mutant-equiv mutant-equiv-test
mutant-equiv: $(MUTANTS)/100-ctl_send_slice/status $(MUTANTS)/100-ctl_send_top/status
	@for status in $^; do \
	  code=$$(cat $$status); \
	  if [ "$$code" != 0 ]; then echo "$$status: the checker ended with $$code, not with 0"; failed=1; fi; \
	done; \
	test -z "$$failed"
	@echo "bit 2 of the send count's decrement changes no output at either width"

mutant-equiv-test: $(MUTANTS)/001-ctl_send_slice/status
	@code=$$(cat $<); \
	if [ "$$code" != 1 ]; then echo "the checker ended with $$code on bit 0 of the decrement, not with 1"; exit 1; fi
	@echo "the check finds bit 0 of the decrement different, as it should"

# sign-off of timing and limits on the routed slice
slice-signoff-timing: $(B)/final.def $(B)/final.gds
	$(SIGNOFF) run signoff/bmu_slice.toml --only slack,electrical --out build/signoff/slice_timing

# checks
# the placed slice still lacks its clock tree and hold buffers, so it stands below the target
PLACED_UTILIZATION_WINDOW := -4 1
$(eval $(call content_stamp,check,$(B)/placed.def $(B)/scan_chains.txt scripts/check_floorplan.tcl,\
  $(CORE_UTILIZATION) $(PLACED_UTILIZATION_WINDOW) $(MACRO_HALO) $(MIN_AISLE) $(SCAN_CHAINS) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(LEF_FILES)))
$(REPORTS_DIR)/check_floorplan.txt: $(STAMPS)/check.sha
	CHECK_DEF=$(B)/placed.def CHECK_CHAINS=$(B)/scan_chains.txt CHECK_REPORT=$@.new \
	UTILIZATION_WINDOW="$(PLACED_UTILIZATION_WINDOW)" \
	$(call OPENROAD_RUN,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log) > /dev/null
	mv $@.new $@
	cat $@

# the routed slice, with its tree and hold buffers, lands on the target
FINAL_UTILIZATION_WINDOW := -3 3
$(REPORTS_DIR)/check_final.txt: $(B)/final.def $(B)/scan_chains.txt scripts/check_floorplan.tcl
	CHECK_DEF=$(B)/final.def CHECK_CHAINS=$(B)/scan_chains.txt CHECK_REPORT=$@.new \
	UTILIZATION_WINDOW="$(FINAL_UTILIZATION_WINDOW)" \
	$(call OPENROAD_RUN,scripts/check_floorplan.tcl,$(LOGS)/check_final.log) > /dev/null
	mv $@.new $@
	cat $@

$(REPORTS_DIR)/vt_share.txt: $(B)/placed.def scripts/vt_share.py
	python3 scripts/vt_share.py --limit $(SLVT_SHARE_LIMIT) $(B)/placed.def > $@.new
	mv $@.new $@
	cat $@

# the floorplan check must fail on a layout with a turned macro
slice-check-test: $(B)/placed.def $(B)/scan_chains.txt $(B)/1_synth.v
	@mkdir -p $(B)/tests
	python3 tests/turn_macro.py $(B)/placed.def $(B)/tests/turned.def
	@if CHECK_DEF=$(B)/tests/turned.def CHECK_CHAINS=$(B)/scan_chains.txt CHECK_REPORT=$(B)/tests/turned.txt \
	  UTILIZATION_WINDOW="$(PLACED_UTILIZATION_WINDOW)" \
	  $(call OPENROAD_RUN,scripts/check_floorplan.tcl,$(B)/tests/turned.log) > /dev/null; then \
	  echo "check_floorplan passed a turned macro"; exit 1; fi
	@grep '^FAIL orientation' $(B)/tests/turned.txt
	@echo "check_floorplan fails on a turned macro, as it should"
	sed 's/u_bist\.bist_sel_q\$$[A-Z_]*/u_bist.bist_select_renamed/g' $(B)/1_synth.v > $(B)/tests/renamed_select.v
	@if SIGNOFF_MODE=bist SYNTH_NETLIST=$(B)/tests/renamed_select.v \
	  $(call PNR_RUN,$(FLOW_DIR)/constraints.tcl,$(B)/tests/renamed_select.log) > /dev/null; then \
	  echo "the bist constraints passed a netlist without the BIST select register"; exit 1; fi
	@grep -m1 'pins match the BIST select' $(B)/tests/renamed_select.log
	@echo "the bist constraints stop on a netlist without the BIST select register, as they should"

slice-clean:
	rm -rf $(B)

# picture of the routed slice, for the documents
$(B)/final.png: $(B)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.3 \
	  $(call OPENROAD_RUN,scripts/layout_image.tcl,$(LOGS)/picture.log) > /dev/null

# hand-off constraints of the routed slice, one file for each mode
HANDOFF_LEVEL := $(DESIGN)
HANDOFF_LOAD := load.tcl
HANDOFF_DB := $(B)/final.odb
HANDOFF_DEF := $(B)/final.def
HANDOFF_SPEF := $(B)/final.spef
HANDOFF_DIR := $(B)/handoff
HANDOFF_CORNERS := $(CORNERS)
HANDOFF_MODES := $(SDC_MODES)
include flow/handoff.mk

.PHONY: slice-handoff-sdc slice-handoff-sdc-check slice-handoff-sdc-test
slice-handoff-sdc: $(HANDOFF_SDCS)

slice-handoff-sdc-check: $(HANDOFF_RESULTS)
	$(handoff_compare)

slice-handoff-sdc-test: PNR_THREADS := $(HANDOFF_THREADS)
slice-handoff-sdc-test: $(HANDOFF_TEST_SDC) $(HANDOFF_TEST_PROJECT) tests/alter_sdc.py
	$(handoff_failure_test)

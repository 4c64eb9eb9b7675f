# make -f flow/analysis.mk TARGET, from the repository's root

PNR_THREADS ?= 4
include tools/tools.mk

ANALYSIS := build/analysis
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MEMORIES := fakeram7_256x34 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MEMORIES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach t,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLICE := build/bmu_slice
SLICE_VIEWS := $(SLICE)/views
TOP := build/bmu
SLICE_SDC := constraints/bmu_slice.sdc
TOP_SDC := constraints/bmu.sdc

.DELETE_ON_ERROR:
.PHONY: sram-activity sram-activity-sim ir-shift-slice ir-bist-slice ir-shift-top ir-bist-top ir-slice ir-top \
  ir-limit-test

sram-activity: $(ANALYSIS)/sram_power.txt
sram-activity-sim: $(ANALYSIS)/sram_power_sim.txt

include tb/tb.mk

# probes
# the bench itself, with modules bound into the SRAM models and the BIST engines that count
PROBES := tests/power/sram_activity_probe.sv tests/power/bist_activity_probe.sv
PROBE_BUILD := $(ANALYSIS)/probe

$(PROBE_BUILD)/bmu_tb: $(BENCH_FILES) $(PROBES) tb/tb.mk
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -Mdir $(@D) -o bmu_tb -j 4 $(BENCH_FILES) $(PROBES) \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

# a run must pass the bench, and each kept figure comes from the bench's own test
BENCH_PERIOD_NS := 1.25

$(PROBE_BUILD)/%.log: $(PROBE_BUILD)/bmu_tb
	$< +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	@grep -qx 'BENCH PASS' $@ || { echo "the $* run did not pass, see $@"; exit 1; }

# sram activity on the workload
SLICE_SIGNOFF_REPORT ?= $(wildcard build/signoff/bmu_slice/report.json)

$(ANALYSIS)/sram_power.txt: $(PROBE_BUILD)/workload.log scripts/sram_activity.py
	python3 scripts/sram_activity.py $< --liberty $(MACRO_LIBS) \
	  $(if $(SLICE_SIGNOFF_REPORT),--slice-report $(SLICE_SIGNOFF_REPORT)) > $@.new
	mv $@.new $@
	cat $@

# the BIST engine's toggle rates
$(ANALYSIS)/bist_activity.txt: $(PROBE_BUILD)/bist.log scripts/ir_bist_activity.py
	python3 scripts/ir_bist_activity.py $< > $@.new
	mv $@.new $@

# the same probes in the event-driven simulator, as a second count
$(PROBE_BUILD)_sim/bench.f: $(BENCH_FILES) $(PROBES) tb/tb.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_DEFINES) $(BENCH_FILES) $(PROBES) > $@

$(PROBE_BUILD)_sim/%.log: $(PROBE_BUILD)_sim/bench.f
	$(SIM) -f $< --top bmu_tb --seed 1 --timescale 1ns/1ps +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	@grep -qx 'BENCH PASS' $@ || { echo "the $* run did not pass, see $@"; exit 1; }

$(ANALYSIS)/sram_power_sim.txt: $(PROBE_BUILD)_sim/workload.log scripts/sram_activity.py
	python3 scripts/sram_activity.py $< --liberty $(MACRO_LIBS) > $@.new
	mv $@.new $@
	cat $@

# static ir drop in shift and bist
# Power comes from the typical corner at its 0.7 V, the corner that the sign-off command's ir
# check takes, and each drop is a share of that supply. IR_CORNER=SS IR_VOLTS=0.63 gives the slow one.
IR := $(ANALYSIS)/ir
IR_CORNER ?= TT
IR_VOLTS ?= 0.70
IR_TOGGLE := 0.5
IR_IDLE_MW := 0.2
IR_MEMORY_MW := fakeram7_256x34 3 fakeregfile_128x64 4 fakeram_256x64 5
IR_SHIFT_SLICE_LIMIT ?= 1.0
IR_BIST_SLICE_LIMIT ?= 0.8
IR_SHIFT_TOP_LIMIT ?= 2.0
IR_BIST_TOP_LIMIT ?= 1.6
IR_SCAN_CELLS := SDF* DLL*
IR_BIST_SCOPE := u_bist

# bist batches, each accessed at once and one after another
IR_BATCHES := \
  page_state_low {g_ps[0].u_sram.u_ram g_ps[1].u_sram.u_ram g_ps[2].u_sram.u_ram g_ps[3].u_sram.u_ram} \
  page_state_high {g_ps[4].u_sram.u_ram g_ps[5].u_sram.u_ram g_ps[6].u_sram.u_ram g_ps[7].u_sram.u_ram} \
  table_low {g_table[0].u_rf.u_ram g_table[1].u_rf.u_ram} \
  table_high {g_table[2].u_rf.u_ram g_table[3].u_rf.u_ram} \
  ring {g_ring[0].u_sram.u_ram g_ring[1].u_sram.u_ram}

SLICE_IR_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SLICE_IR_LIBS := $(call corner_libs,$(IR_CORNER)) $(MACRO_LIBS)
TOP_IR_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SLICE_VIEWS)/bmu_slice.lef
TOP_IR_LIBS := $(call corner_libs,$(IR_CORNER)) $(SLICE_VIEWS)/bmu_slice_typical.lib
TOP_DEF := $(TOP)/final/bmu.def
TOP_SPEF := $(TOP)/final/bmu.spef
# the top flow's list of bumps, or one made the same way from the routed top
TOP_SOURCES ?= $(firstword $(wildcard $(TOP)/floorplan/power_sources.toml) $(IR)/power_sources.toml)
BUMP_PITCH := 50
BUMP_PAD := 16

ir-slice: ir-shift-slice ir-bist-slice
ir-top: ir-shift-top ir-bist-top
ir-shift-slice: $(IR)/shift_slice.txt
ir-bist-slice: $(IR)/bist_slice.txt
ir-shift-top: $(IR)/shift_top.txt
ir-bist-top: $(IR)/bist_top.txt

# power of each instance in each batch, in the layout tool
# $(call ir_power,case,lefs,libs,def,spef,sdc,engine rates,block power)
define ir_power
	@mkdir -p $(IR)
	@echo "ir power, $(1): $(IR)/$(notdir $(basename $@))_power.log"
	@IR_CASE=$(1) IR_LEF_FILES="$(2)" IR_LIB_FILES="$(3)" IR_DEF=$(4) IR_SPEF=$(5) IR_SDC=$(6) IR_ACTIVITY=$(7) \
	IR_BLOCK_MW="$(8)" IR_TOGGLE=$(IR_TOGGLE) IR_SCAN_CELLS="$(IR_SCAN_CELLS)" IR_BIST_SCOPE=$(IR_BIST_SCOPE) \
	IR_MEMORIES="$(MEMORIES)" IR_MEMORY_MW="$(IR_MEMORY_MW)" IR_IDLE_MW=$(IR_IDLE_MW) IR_BATCHES='$(IR_BATCHES)' \
	IR_POWER=$@ \
	  $(call PNR_RUN,scripts/ir_power.tcl,$(IR)/$(notdir $(basename $@))_power.log) > /dev/null \
	  || { tail -5 $(IR)/$(notdir $(basename $@))_power.log; exit 1; }
	@grep '^ir_power:' $(IR)/$(notdir $(basename $@))_power.log
endef

# The drop is solved in OpenROAD. The layout tool's solver gave 1.81% where OpenROAD and the
# sign-off command gave 0.75% for the same powers of the slice in func.
# $(call ir_drop,case,level,lefs,def,limit,sources)
define ir_drop
	@echo "ir drop, $(1), $(2): $(IR)/$(1)_$(2).log"
	@PLATFORM_DIR=$(PLATFORM_DIR) IR_CASE=$(1) IR_LEVEL=$(2) IR_LEF_FILES="$(3)" IR_DEF=$(4) IR_LIMIT=$(5) \
	IR_SOURCES=$(6) IR_POWER=$< IR_VOLTS=$(IR_VOLTS) IR_OUT=$(IR)/$(1)_$(2) IR_REPORT=$@ \
	  $(call OPENROAD_RUN,scripts/ir_drop.tcl,$(IR)/$(1)_$(2).log) > /dev/null; status=$$?; \
	  if [ -f $@ ]; then cat $@; fi; \
	  if [ $$status -ne 0 ]; then \
	    test -f $@ && cp $@ $@.failed || tail -5 $(IR)/$(1)_$(2).log; exit 1; \
	  fi
	@grep -q '^ir $(1) $(2) PASS' $@
endef

# slice, fed at its M6 pins
$(IR)/shift_slice.tsv: $(SLICE)/final.def $(SLICE)/final.spef $(SLICE_SDC) scripts/ir_power.tcl
	$(call ir_power,shift,$(SLICE_IR_LEFS),$(SLICE_IR_LIBS),$(SLICE)/final.def,$(SLICE)/final.spef,$(SLICE_SDC))

# the slice's engine toggles at the rates of the bench's bist run, the top's at the common rate
$(IR)/bist_slice.tsv: $(SLICE)/final.def $(SLICE)/final.spef $(SLICE_SDC) scripts/ir_power.tcl \
  $(ANALYSIS)/bist_activity.txt
	$(call ir_power,bist,$(SLICE_IR_LEFS),$(SLICE_IR_LIBS),$(SLICE)/final.def,$(SLICE)/final.spef,$(SLICE_SDC),$(ANALYSIS)/bist_activity.txt)

$(IR)/shift_slice.txt: $(IR)/shift_slice.tsv scripts/ir_drop.tcl
	$(call ir_drop,shift,slice,$(SLICE_IR_LEFS),$(SLICE)/final.def,$(IR_SHIFT_SLICE_LIMIT),)

$(IR)/bist_slice.txt: $(IR)/bist_slice.tsv scripts/ir_drop.tcl
	$(call ir_drop,bist,slice,$(SLICE_IR_LEFS),$(SLICE)/final.def,$(IR_BIST_SLICE_LIMIT),)

# top, fed at its bumps, each slice copy drawing the slice's power in the case, its worst batch in bist
$(IR)/power_sources.toml: $(TOP_DEF) scripts/top_power_sources.py
	@mkdir -p $(@D)
	python3 scripts/top_power_sources.py --def $< --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) > $@

slice_mw = bmu_slice $$(awk -F'\t' 'NR > 1 { for (i = 3; i <= NF; i++) sum[i] += $$i } \
  END { for (i in sum) if (sum[i] > most) most = sum[i]; print most * 1e3 }' $(1))

$(IR)/shift_top.tsv: $(TOP_DEF) $(TOP_SPEF) $(TOP_SDC) scripts/ir_power.tcl $(IR)/shift_slice.tsv
	$(call ir_power,shift,$(TOP_IR_LEFS),$(TOP_IR_LIBS),$(TOP_DEF),$(TOP_SPEF),$(TOP_SDC),,$(call slice_mw,$(IR)/shift_slice.tsv))

$(IR)/bist_top.tsv: $(TOP_DEF) $(TOP_SPEF) $(TOP_SDC) scripts/ir_power.tcl $(IR)/bist_slice.tsv
	$(call ir_power,bist,$(TOP_IR_LEFS),$(TOP_IR_LIBS),$(TOP_DEF),$(TOP_SPEF),$(TOP_SDC),,$(call slice_mw,$(IR)/bist_slice.tsv))

$(IR)/shift_top.txt: $(IR)/shift_top.tsv $(TOP_SOURCES) scripts/ir_drop.tcl
	$(call ir_drop,shift,top,$(TOP_IR_LEFS),$(TOP_DEF),$(IR_SHIFT_TOP_LIMIT),$(TOP_SOURCES))

$(IR)/bist_top.txt: $(IR)/bist_top.tsv $(TOP_SOURCES) scripts/ir_drop.tcl
	$(call ir_drop,bist,top,$(TOP_IR_LEFS),$(TOP_DEF),$(IR_BIST_TOP_LIMIT),$(TOP_SOURCES))

# the check must fail on a limit that no layout meets
ir-limit-test:
	@mkdir -p $(IR)/limit_test
	@if $(MAKE) -f flow/analysis.mk --no-print-directory IR=$(IR)/limit_test IR_SHIFT_SLICE_LIMIT=0.01 \
	  $(IR)/limit_test/shift_slice.txt > $(IR)/limit_test/make.log 2>&1; then \
	  cat $(IR)/limit_test/make.log; echo "ir-shift-slice passed a limit of 0.01%"; exit 1; fi
	@grep -h 'FAIL' $(IR)/limit_test/shift_slice.txt.failed
	@echo "ir-shift-slice fails at a limit of 0.01%, as it should"

# flat timing across the hierarchy
# The top's netlist and parasitics with each slice copy's own, timed in every mode at the slow
# and the fast corner, one corner and one mode a session.
FLAT := $(ANALYSIS)/flat
FLAT_CORNERS := slow fast
FLAT_MODES := func bist shift capture
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
FLAT_BIST_SELECT := u_bist.bist_sel_q$$*/QN
FLAT_CORNER_LIB_slow := SS
FLAT_CORNER_LIB_fast := FF
TOP_NETLIST := $(TOP)/final/bmu.v
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))

.PHONY: flat-timing flat-timing-slice

flat-timing: $(FLAT)/summary.txt

# the slice alone, through the same script, for a layout without the top
flat-timing-slice: $(FLAT)/slice/summary.txt

flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))

# $(call flat_run,run,top,netlists,spef,slices,sdc,report)
define flat_run
	@mkdir -p $(dir $(7))
	@echo "flat timing, $(call flat_corner,$(1)) $(call flat_mode,$(1)): $(basename $(7)).log"
	@FLAT_CORNER=$(call flat_corner,$(1)) FLAT_MODE=$(call flat_mode,$(1)) \
	FLAT_LIB_FILES="$(call corner_libs,$(FLAT_CORNER_LIB_$(call flat_corner,$(1)))) $(MACRO_LIBS)" \
	FLAT_TOP=$(2) FLAT_NETLISTS="$(3)" FLAT_SPEF=$(4) FLAT_INSTANCES="$(5)" FLAT_BLOCK_SPEF=$(SLICE)/final.spef \
	FLAT_SDC=$(6) FLAT_MEMORIES="$(MEMORIES)" FLAT_BIST_SELECT='$(FLAT_BIST_SELECT)' FLAT_REPORT=$(7) \
	  $(call PNR_RUN,scripts/flat_timing.tcl,$(basename $(7)).log) > /dev/null \
	  || { tail -5 $(basename $(7)).log; exit 1; }
endef

$(FLAT)/%.txt: $(TOP_NETLIST) $(TOP_SPEF) $(SLICE)/final.v $(SLICE)/final.spef $(TOP_SDC) scripts/flat_timing.tcl
	$(call flat_run,$*,bmu,$(SLICE)/final.v $(TOP_NETLIST),$(TOP_SPEF),$(FLAT_SLICES),$(TOP_SDC),$@)

$(FLAT)/slice/%.txt: $(SLICE)/final.v $(SLICE)/final.spef $(SLICE_SDC) scripts/flat_timing.tcl
	$(call flat_run,$*,bmu_slice,$(SLICE)/final.v,$(SLICE)/final.spef,,$(SLICE_SDC),$@)

# every run's slacks in ps, and a miss of setup or hold between registers fails the target
define flat_summary
	@for run in $(FLAT_RUNS); do head -n 3 $(1)/$$run.txt; done > $@.new
	@test $$(grep -c '^flat [a-z]* [a-z]* between registers setup [-0-9.]* hold [-0-9.]*,' $@.new) \
	  -eq $(words $(FLAT_RUNS)) || { echo "flat timing: a run gave no slack line"; exit 1; }
	@mv $@.new $@
	@cat $@
	@awk '/^flat / && ($$7 + 0 < 0 || $$9 + 0 < 0) { missed = 1 } END { exit missed }' $@ \
	  || { echo "flat timing: setup or hold missed between registers"; exit 1; }
endef

$(FLAT)/summary.txt: $(addprefix $(FLAT)/,$(addsuffix .txt,$(FLAT_RUNS)))
	$(call flat_summary,$(FLAT))

$(FLAT)/slice/summary.txt: $(addprefix $(FLAT)/slice/,$(addsuffix .txt,$(FLAT_RUNS)))
	$(call flat_summary,$(FLAT)/slice)

# skew within each scan group in shift mode
# every flop and lockup latch of a group, the slices' own included, timed flat at the slow
# corner with each copy's parasitics
SHIFT_SKEW := $(ANALYSIS)/shift_skew
SHIFT_SKEW_LIMIT := 100

.PHONY: shift-skew shift-skew-test
shift-skew: $(SHIFT_SKEW)/slow.txt

# $(call skew_run,report,limit), one shell command
skew_run = FLAT_CORNER=slow FLAT_MODE=shift FLAT_LIB_FILES="$(call corner_libs,SS) $(MACRO_LIBS)" \
  FLAT_TOP=bmu FLAT_NETLISTS="$(SLICE)/final.v $(TOP_NETLIST)" FLAT_SPEF=$(TOP_SPEF) FLAT_INSTANCES="$(FLAT_SLICES)" \
  FLAT_BLOCK_SPEF=$(SLICE)/final.spef FLAT_SDC=$(TOP_SDC) FLAT_MEMORIES="$(MEMORIES)" \
  SKEW_REPORT=$(1) SKEW_LIMIT=$(2) $(call PNR_RUN,scripts/shift_skew.tcl,$(basename $(1)).log) > /dev/null

$(SHIFT_SKEW)/slow.txt: $(TOP_NETLIST) $(TOP_SPEF) $(SLICE)/final.v $(SLICE)/final.spef $(TOP_SDC) \
  scripts/flat_load.tcl scripts/shift_skew.tcl
	@mkdir -p $(@D)
	@echo "shift skew: $(basename $@).log"
	@$(call skew_run,$@,$(SHIFT_SKEW_LIMIT)) || { tail -5 $(basename $@).log; exit 1; }
	@cat $@

# the check must fail on a limit below the measured skew
shift-skew-test: $(SHIFT_SKEW)/slow.txt
	@mkdir -p $(SHIFT_SKEW)/limit_test
	@if $(call skew_run,$(SHIFT_SKEW)/limit_test/slow.txt,10); then \
	  echo "shift-skew passed a limit of 10 ps"; exit 1; fi
	@grep -h '^FAIL' $(SHIFT_SKEW)/limit_test/slow.txt
	@echo "shift-skew fails at a limit of 10 ps, as it should"

# size against the plan
.PHONY: cell-counts
cell-counts: $(ANALYSIS)/cell_counts.txt

$(ANALYSIS)/cell_counts.txt: $(SLICE)/final.def $(TOP)/final/bmu.def scripts/cell_counts.py
	@mkdir -p $(@D)
	python3 scripts/cell_counts.py --slice $(SLICE)/final.def --top $(TOP)/final/bmu.def > $@.new
	@mv $@.new $@
	@cat $@

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
S := build/sim

# netlists
SLICE_NETLIST := build/bmu_slice/final.v
TOP_NETLIST := build/bmu/final/bmu.v
TOP_DEF := build/bmu/final/bmu.def
SCAN_CHAINS := 16

# chain definitions for the hand-off, traced from the routed netlists
SCAN_FILES := build/scan
SLICE_DEFINITIONS := $(SCAN_FILES)/bmu_slice_scan_chains.txt
TOP_DEFINITIONS := $(SCAN_FILES)/bmu_scan_chains.txt

# cell models
# the models take only the cells' functions, so one corner serves every threshold voltage
MODEL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
CELL_MODELS := $(S)/cells/asap7_cells.v
MACRO_MODELS := $(sort $(wildcard sim/macros/*.v))
MODELS := $(CELL_MODELS) $(MACRO_MODELS)

# the top's RTL less the slice, whose netlist takes its place
TOP_RTL := $(filter-out rtl/bmu_slice%,$(shell python3 -c 'import glob, json; \
  files = json.load(open("designs/bmu.json"))["files"]; \
  print(" ".join(path for pattern in files for path in sorted(glob.glob(pattern))))'))

# benches
SIM_TESTS := tests/sim
SCAN_SLICE_FILES := $(MODELS) $(SLICE_NETLIST) $(SIM_TESTS)/scan_shift_checker.sv $(SIM_TESTS)/scan_shift_slice.sv
SCAN_TOP_FILES := $(MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) $(SIM_TESTS)/scan_shift_checker.sv $(SIM_TESTS)/scan_shift_top.sv
XCHECK_SLICE_FILES := $(MODELS) $(SLICE_NETLIST) $(SIM_TESTS)/xcheck_slice.sv
XCHECK_TOP_FILES := $(MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) $(SIM_TESTS)/xcheck_top.sv

# Without the routed top, the BIST run takes the top's RTL, and its result says so.
BIST_TOP := $(if $(wildcard $(TOP_NETLIST)),netlist,rtl)
BIST_BENCH := $(SIM_TESTS)/bist_top.sv
BIST_FILES_netlist := $(MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) $(BIST_BENCH)
BIST_FILES_rtl := $(MODELS) $(TOP_RTL) $(SLICE_NETLIST) $(BIST_BENCH)
BIST_FILES := $(BIST_FILES_$(BIST_TOP))
BIST_SEED := 1
BIST_RESULTS := $(S)/bist_results.txt

# the same run with memory models that can hold one cell stuck
FAULT_MODELS := $(SIM_TESTS)/fault_ram_256x34.sv $(SIM_TESTS)/fault_ram_256x64.sv $(SIM_TESTS)/fault_regfile_128x64.sv
BIST_PLANT_FILES := $(SIM_TESTS)/memory_fault.sv $(CELL_MODELS) $(FAULT_MODELS) $(filter-out $(MODELS),$(BIST_FILES))

# a stuck cell in one memory of each kind, each in a slice of its own, and the slice and
# BIST_RESULT bit that must report it
PLANTS := page_state ring table
FAULT_page_state := '+fault_memory=dut.u_slice2.g_ps[5].u_sram.u_ram' +fault_word=90 +fault_bit=17 +fault_value=1
EXPECT_page_state := +expect_slice=2 +expect_memory=5
FAULT_ring := '+fault_memory=dut.u_slice4.g_ring[1].u_sram.u_ram' +fault_word=200 +fault_bit=40 +fault_value=0
EXPECT_ring := +expect_slice=4 +expect_memory=9
FAULT_table := '+fault_memory=dut.u_slice6.g_table[2].u_rf.u_ram' +fault_word=100 +fault_bit=20 +fault_value=1
EXPECT_table := +expect_slice=6 +expect_memory=12

# failure tests
BROKEN_CHAIN := 3
BROKEN_ELEMENT := 40
SWAP_SLICE_CHAIN := 5
SWAP_SLICE_POSITIONS := 20 21
SWAP_TOP_CHAIN := 0
SWAP_TOP_POSITIONS := 10 11
UNRESET_PORT := sweep_busy
UNRESET_TOP_PORT := alloc_rsp_valid[0]
SCAN_SLICE_TEST_FILES := $(subst $(SLICE_NETLIST),$(S)/scan_slice_test/final.v,$(SCAN_SLICE_FILES))
SCAN_TOP_TEST_FILES := $(subst $(TOP_NETLIST),$(S)/scan_top_test/final.v,$(SCAN_TOP_FILES))
XCHECK_SLICE_TEST_FILES := $(subst $(SLICE_NETLIST),$(S)/xcheck_slice_test/final.v,$(XCHECK_SLICE_FILES))
XCHECK_TOP_TEST_FILES := $(subst $(TOP_NETLIST),$(S)/xcheck_top_test/final.v,$(XCHECK_TOP_FILES))
BIST_TEST_FILES := $(subst sim/macros/fakeram7_256x34.v,$(SIM_TESTS)/stuck_ram_256x34.sv,$(BIST_FILES))

# what each failure test must find in its log
SCAN_SLICE_FAULT := ^FAIL  chain $(BROKEN_CHAIN): .* after [0-9]+ shifts
SCAN_TOP_FAULT := ^FAIL  chain 0: .* after [0-9]+ shifts
SCAN_SLICE_ORDER_FAULT := ^FAIL  element .*: position ($(subst $() ,|,$(SWAP_SLICE_POSITIONS))) of chain $(SWAP_SLICE_CHAIN) shows
SCAN_TOP_ORDER_FAULT := ^FAIL  element .*: position ($(subst $() ,|,$(SWAP_TOP_POSITIONS))) of chain $(SWAP_TOP_CHAIN) shows
DEFINITIONS_SLICE_FAULT := ^FAIL  chain $(BROKEN_CHAIN): .* drives 2 scan loads
DEFINITIONS_TOP_FAULT := ^FAIL  chain [0-9]+: .* without a lockup latch
XCHECK_SLICE_FAULT := ^FAIL  $(subst [,\[,$(UNRESET_PORT)) is x
XCHECK_TOP_FAULT := ^FAIL  $(subst [,\[,$(UNRESET_TOP_PORT)) is x
BIST_FAULT := ^bist FAIL .* fail bits 11111111
PLANT_UNEXPECTED := ^bist FAIL .* slice 2 BIST_RESULT 00000020 in the March, expected 00000000
PLANT_MISSING := ^bist FAIL .* slice 4 BIST_RESULT 00000000 in the March, expected 00000200
PLANT_ELSEWHERE := ^bist FAIL .* slice 6 BIST_RESULT 00001000 in the March, expected 00002000
RESULTS_REFUSED := ^  problem +the bench found: .* slice 2 BIST_RESULT 00000020 in the March

SIM_TIMEOUT := 600

# A run passes on exit 0 with its pass line. A crash, a time-out, a failed check or a
# missing line fails, and the log's verdict lines are shown either way.
define sim_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); status=0; timeout $(SIM_TIMEOUT) $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^(FAIL|[a-z ]+: (PASS|FAIL))' $(2) || true; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "run: exit $$status after $$seconds s" >> $(2); \
	if [ $$status -eq 0 ] && grep -q '$(3)' $(2); then echo "$(4): pass in $$seconds s ($(2))"; \
	else echo "$(4): FAIL, exit $$status after $$seconds s ($(2))"; tail -n 5 $(2); exit 1; fi
endef

# A failure test passes when the run fails and its log names the expected fault.
define sim_run_must_fail
	@mkdir -p $(dir $(2))
	@status=0; timeout $(SIM_TIMEOUT) $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^(bist )?FAIL' $(2) || true; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$(4): the run ended with $$status, not with a failure ($(2))"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(2); then echo "$(4): the run failed, but not on the fault ($(2))"; tail -n 5 $(2); exit 1; fi; \
	echo "$(4): the check fails on $(5), as it should"
endef

# a bench's file list, written anew only when it changes, and its two-state program;
# the fourth argument holds options for the list that are not files
define bench
$(S)/$(1)/files.f: $(3) FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(4) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(S)/$(1)/obj/run: $(S)/$(1)/files.f $(3)
	$$(call SIM_COMPILE,$(2),$$<,$$(@D)) > $(S)/$(1)/build.log 2>&1 || { tail -n 20 $(S)/$(1)/build.log; exit 1; }
endef

.DELETE_ON_ERROR:
.PHONY: sim-cells scan-definitions scan-definitions-slice-test scan-definitions-top-test sim-scan-slice \
  sim-scan-slice-test sim-scan-slice-order-test sim-scan-top sim-scan-top-test sim-scan-top-order-test \
  sim-xcheck-slice sim-xcheck-slice-test sim-xcheck-top sim-xcheck-top-test sim-bist-netlist \
  sim-bist-netlist-test sim-bist-planted sim-bist-planted-test sim-bist-results sim-bist-results-test \
  sim-slice sim-top sim-all sim-clean FORCE

sim-slice: scan-definitions-slice-test sim-scan-slice sim-scan-slice-test sim-scan-slice-order-test \
  sim-xcheck-slice sim-xcheck-slice-test
sim-top: scan-definitions-top-test sim-scan-top sim-scan-top-test sim-scan-top-order-test sim-xcheck-top \
  sim-xcheck-top-test sim-bist-netlist sim-bist-netlist-test sim-bist-planted sim-bist-planted-test \
  sim-bist-results sim-bist-results-test
sim-all: sim-slice sim-top

sim-cells: $(CELL_MODELS)

$(CELL_MODELS): scripts/sim_cells.py $(MODEL_LIBS)
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py --lib $(MODEL_LIBS) -o $@

$(eval $(call bench,scan_slice,scan_shift_slice,$(SCAN_SLICE_FILES),+incdir+$(S)/scan_slice/include))
$(eval $(call bench,scan_slice_test,scan_shift_slice,$(SCAN_SLICE_TEST_FILES),+incdir+$(S)/scan_slice/include))
$(eval $(call bench,scan_top,scan_shift_top,$(SCAN_TOP_FILES),+incdir+$(S)/scan_top/include))
$(eval $(call bench,scan_top_test,scan_shift_top,$(SCAN_TOP_TEST_FILES),+incdir+$(S)/scan_top_test/include))
$(eval $(call bench,xcheck_slice,xcheck_slice,$(XCHECK_SLICE_FILES)))
$(eval $(call bench,xcheck_slice_test,xcheck_slice,$(XCHECK_SLICE_TEST_FILES)))
$(eval $(call bench,xcheck_top,xcheck_top,$(XCHECK_TOP_FILES)))
$(eval $(call bench,xcheck_top_test,xcheck_top,$(XCHECK_TOP_TEST_FILES)))
$(eval $(call bench,bist,bist_top,$(BIST_FILES)))
$(eval $(call bench,bist_test,bist_top,$(BIST_TEST_FILES)))
$(eval $(call bench,bist_plant,bist_top,$(BIST_PLANT_FILES)))

# chain definitions
# Every chain is traced from its scan input through buffers and inverters, and the clock of
# every element back to its port with test_mode and scan_en at 1.
SCAN_DEFINITIONS_RUN := python3 scripts/scan_definitions.py --lib $(MODEL_LIBS) --blocks $(MACRO_MODELS) \
  --chains $(SCAN_CHAINS)

scan-definitions: $(SLICE_DEFINITIONS) $(TOP_DEFINITIONS)

$(SLICE_DEFINITIONS): $(SLICE_NETLIST) $(MACRO_MODELS) scripts/scan_definitions.py scripts/sim_cells.py
	@mkdir -p $(@D)
	$(SCAN_DEFINITIONS_RUN) $(SLICE_NETLIST) --top bmu_slice -o $@

$(TOP_DEFINITIONS): $(TOP_NETLIST) $(TOP_DEF) $(SLICE_NETLIST) $(SLICE_DEFINITIONS) scripts/scan_definitions.py \
  scripts/sim_cells.py
	@mkdir -p $(@D)
	$(SCAN_DEFINITIONS_RUN) $(TOP_NETLIST) --top bmu --slice-netlist $(SLICE_NETLIST) \
	  --slice-definitions $(SLICE_DEFINITIONS) --def $(TOP_DEF) -o $@

# the tracing refuses a chain that forks and a group crossing without its lockup latch
scan-definitions-slice-test: $(S)/scan_slice_test/final.v
	$(call sim_run_must_fail,$(SCAN_DEFINITIONS_RUN) $< --top bmu_slice -o $(S)/scan_slice_test/definitions.txt,$(S)/scan_slice_test/definitions.log,$(DEFINITIONS_SLICE_FAULT),$@,a chain element that is bypassed)

scan-definitions-top-test: $(S)/scan_top_test/final.v $(SLICE_DEFINITIONS)
	$(call sim_run_must_fail,$(SCAN_DEFINITIONS_RUN) $< --top bmu --slice-netlist $(SLICE_NETLIST) --slice-definitions $(SLICE_DEFINITIONS) -o $(S)/scan_top_test/definitions.txt,$(S)/scan_top_test/definitions.log,$(DEFINITIONS_TOP_FAULT),$@,buffers in place of the lockup latches)

# a bench's chain lengths and element table from chain definitions, and its references to
# the elements: $(call scan_inputs,folder,definitions,options,prerequisites)
define scan_inputs
$(S)/$(1)/chains.txt $(S)/$(1)/elements.txt $(S)/$(1)/include/scan_elements.svh &: $(2) $(4) \
  scripts/sim_scan_chains.py scripts/scan_definitions.py
	@mkdir -p $(S)/$(1)/include
	python3 scripts/sim_scan_chains.py $(2) --count $(SCAN_CHAINS) --chains $(S)/$(1)/chains.txt \
	  --elements $(S)/$(1)/elements.txt --include $(S)/$(1)/include/scan_elements.svh $(3)
endef

$(eval $(call scan_inputs,scan_slice,$(SLICE_DEFINITIONS)))
$(eval $(call scan_inputs,scan_slice_order_test,$(S)/scan_slice_order_test/definitions.txt))
$(eval $(call scan_inputs,scan_top,$(TOP_DEFINITIONS),--slice-definitions $(SLICE_DEFINITIONS),$(SLICE_DEFINITIONS)))
$(eval $(call scan_inputs,scan_top_test,$(TOP_DEFINITIONS),--slice-definitions $(SLICE_DEFINITIONS) --without-latches,$(SLICE_DEFINITIONS)))
$(eval $(call scan_inputs,scan_top_order_test,$(S)/scan_top_order_test/definitions.txt,--slice-definitions $(SLICE_DEFINITIONS),$(SLICE_DEFINITIONS)))

$(S)/scan_slice/obj/run $(S)/scan_slice_test/obj/run: $(S)/scan_slice/include/scan_elements.svh
$(S)/scan_top/obj/run: $(S)/scan_top/include/scan_elements.svh
$(S)/scan_top_test/obj/run: $(S)/scan_top_test/include/scan_elements.svh

# a run of a bench's program on the inputs of a folder: $(call scan_run,inputs,program)
# The references stand in the order of the elements' sorted names, so that a copy of the
# definitions in another order runs on the same program.
scan_run = $(S)/$(2)/obj/run +chains=$(S)/$(1)/chains.txt +elements=$(S)/$(1)/elements.txt

# scan shift of the slice
sim-scan-slice: $(S)/scan_slice/obj/run $(S)/scan_slice/elements.txt
	$(call sim_run,$(call scan_run,scan_slice,scan_slice),$(S)/scan_slice/run.log,scan shift: PASS,$@)

$(S)/scan_slice_test/final.v: $(SLICE_NETLIST) $(SLICE_DEFINITIONS) scripts/sim_break_chain.py
	@mkdir -p $(@D)
	python3 scripts/sim_break_chain.py $(SLICE_NETLIST) $(SLICE_DEFINITIONS) $@ \
	  --chain $(BROKEN_CHAIN) --element $(BROKEN_ELEMENT)

sim-scan-slice-test: $(S)/scan_slice_test/obj/run $(S)/scan_slice/elements.txt
	$(call sim_run_must_fail,$(call scan_run,scan_slice,scan_slice_test),$(S)/scan_slice_test/run.log,$(SCAN_SLICE_FAULT),$@,a chain element that is bypassed)

# the routed slice against a copy of its definitions with two neighbours swapped
$(S)/scan_slice_order_test/definitions.txt: $(SLICE_DEFINITIONS) scripts/sim_swap_elements.py
	@mkdir -p $(@D)
	python3 scripts/sim_swap_elements.py $< $@ --chain $(SWAP_SLICE_CHAIN) --positions $(SWAP_SLICE_POSITIONS)

sim-scan-slice-order-test: $(S)/scan_slice/obj/run $(S)/scan_slice_order_test/elements.txt
	$(call sim_run_must_fail,$(call scan_run,scan_slice_order_test,scan_slice),$(S)/scan_slice_order_test/run.log,$(SCAN_SLICE_ORDER_FAULT),$@,two elements swapped in the chain definitions)

# scan shift of the top, through its segments, the eight slices and the lockup latches
sim-scan-top: $(S)/scan_top/obj/run $(S)/scan_top/elements.txt
	$(call sim_run,$(call scan_run,scan_top,scan_top),$(S)/scan_top/run.log,scan shift: PASS,$@)

# without the lockup latches each chain loses a bit at each of its three group crossings
$(S)/scan_top_test/final.v: $(TOP_NETLIST) scripts/sim_drop_lockups.py
	@mkdir -p $(@D)
	python3 scripts/sim_drop_lockups.py $< $@

sim-scan-top-test: $(S)/scan_top_test/obj/run $(S)/scan_top_test/elements.txt
	$(call sim_run_must_fail,$(call scan_run,scan_top_test,scan_top_test),$(S)/scan_top_test/run.log,$(SCAN_TOP_FAULT),$@,buffers in place of the lockup latches)

$(S)/scan_top_order_test/definitions.txt: $(TOP_DEFINITIONS) scripts/sim_swap_elements.py
	@mkdir -p $(@D)
	python3 scripts/sim_swap_elements.py $< $@ --chain $(SWAP_TOP_CHAIN) --positions $(SWAP_TOP_POSITIONS)

sim-scan-top-order-test: $(S)/scan_top/obj/run $(S)/scan_top_order_test/elements.txt
	$(call sim_run_must_fail,$(call scan_run,scan_top_order_test,scan_top),$(S)/scan_top_order_test/run.log,$(SCAN_TOP_ORDER_FAULT),$@,two elements swapped in the chain definitions)

# reset from X, in four states
sim-xcheck-slice: $(S)/xcheck_slice/files.f
	$(call sim_run,$(call SIM_FOUR_STATE,xcheck_slice,$<),$(S)/xcheck_slice/run.log,x check: PASS,$@)

$(S)/xcheck_slice_test/final.v: $(SLICE_NETLIST) scripts/sim_drop_reset.py
	@mkdir -p $(@D)
	python3 scripts/sim_drop_reset.py $< $@ --port '$(UNRESET_PORT)'

sim-xcheck-slice-test: $(S)/xcheck_slice_test/files.f
	$(call sim_run_must_fail,$(call SIM_FOUR_STATE,xcheck_slice,$<),$(S)/xcheck_slice_test/run.log,$(XCHECK_SLICE_FAULT),$@,a register without its reset)

sim-xcheck-top: $(S)/xcheck_top/files.f
	$(call sim_run,$(call SIM_FOUR_STATE,xcheck_top,$<),$(S)/xcheck_top/run.log,x check: PASS,$@)

$(S)/xcheck_top_test/final.v: $(TOP_NETLIST) scripts/sim_drop_reset.py
	@mkdir -p $(@D)
	python3 scripts/sim_drop_reset.py $< $@ --port '$(UNRESET_TOP_PORT)'

sim-xcheck-top-test: $(S)/xcheck_top_test/files.f
	$(call sim_run_must_fail,$(call SIM_FOUR_STATE,xcheck_top,$<),$(S)/xcheck_top_test/run.log,$(XCHECK_TOP_FAULT),$@,a register without its reset)

# BIST over APB, from X in four states and from random values in two
sim-bist-netlist: $(S)/bist/files.f $(S)/bist/obj/run
	$(call sim_run,$(call SIM_FOUR_STATE,bist_top,$<),$(S)/bist/four_state.log,bist: PASS,$@ four-state)
	$(call sim_run,$(S)/bist/obj/run $(call SIM_RANDOM_START,$(BIST_SEED)),$(S)/bist/two_state.log,bist: PASS,$@ two-state)

# a stuck bit in every page-state SRAM must show in the fail bits of all eight slices
sim-bist-netlist-test: $(S)/bist_test/obj/run
	$(call sim_run_must_fail,$< $(call SIM_RANDOM_START,$(BIST_SEED)),$(S)/bist_test/run.log,$(BIST_FAULT),$@,a stuck bit in the page-state SRAMs)

# one planted fault a run, in two states only, because a four-state run takes over a minute
define plant_run
	$(call sim_run,$(S)/bist_plant/obj/run $(call SIM_RANDOM_START,$(BIST_SEED)) $(FAULT_$(1)) $(EXPECT_$(1)),$(S)/bist_plant/$(1).log,bist: PASS,sim-bist-planted $(1))
	@test "$$(grep -c '^fault: planted' $(S)/bist_plant/$(1).log)" = 1 || \
	  { echo "sim-bist-planted $(1): the fault must be planted in exactly one memory"; exit 1; }

endef

sim-bist-planted: $(S)/bist_plant/obj/run
	$(foreach plant,$(PLANTS),$(call plant_run,$(plant)))

# a planted fault where a clean run is expected, a clean run where a fault is expected, and
# a fault in the neighbouring memory of the one expected
sim-bist-planted-test: $(S)/bist_plant/obj/run $(S)/bist/obj/run
	$(call sim_run_must_fail,$< $(call SIM_RANDOM_START,$(BIST_SEED)) $(FAULT_page_state),$(S)/bist_plant_test/unexpected.log,$(PLANT_UNEXPECTED),$@,a fault where none is expected)
	$(call sim_run_must_fail,$(S)/bist/obj/run $(call SIM_RANDOM_START,$(BIST_SEED)) $(EXPECT_ring),$(S)/bist_plant_test/missing.log,$(PLANT_MISSING),$@,a clean run where a fault is expected)
	$(call sim_run_must_fail,$< $(call SIM_RANDOM_START,$(BIST_SEED)) $(FAULT_table) +expect_slice=6 +expect_memory=13,$(S)/bist_plant_test/elsewhere.log,$(PLANT_ELSEWHERE),$@,a fault in another table than the one expected)

# the clean and planted runs in one file for the hand-off
sim-bist-results: sim-bist-netlist sim-bist-planted
	python3 scripts/sim_bist_results.py $(if $(filter netlist,$(BIST_TOP)),--netlist $(TOP_NETLIST),--top-rtl) \
	  --netlist $(SLICE_NETLIST) --bench $(BIST_BENCH) --seed $(BIST_SEED) \
	  --run clean four-state $(S)/bist/four_state.log $(S)/bist/files.f \
	  --run clean two-state $(S)/bist/two_state.log $(S)/bist/files.f \
	  $(foreach plant,$(PLANTS),--run $(plant) two-state $(S)/bist_plant/$(plant).log $(S)/bist_plant/files.f) \
	  -o $(BIST_RESULTS)
	@cat $(BIST_RESULTS)

# the gathering refuses a run whose bench found a fault it did not expect
sim-bist-results-test: sim-bist-planted-test
	@status=0; python3 scripts/sim_bist_results.py --netlist $(SLICE_NETLIST) --bench $(BIST_BENCH) \
	  --seed $(BIST_SEED) --run unexpected two-state $(S)/bist_plant_test/unexpected.log $(S)/bist_plant/files.f \
	  -o $(S)/bist_plant_test/results.txt > $(S)/bist_plant_test/results.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q -E '$(RESULTS_REFUSED)' $(S)/bist_plant_test/results.log \
	  && grep -q '^bist results: 1 of 1 runs did not pass' $(S)/bist_plant_test/results.log \
	  && [ ! -e $(S)/bist_plant_test/results.txt ]; then \
	  echo "$@: the results refuse a run with an unexpected fault, as they should"; \
	else echo "$@: the results took a failed run, exit $$status"; cat $(S)/bist_plant_test/results.log; exit 1; fi

FORCE:

sim-clean:
	rm -rf $(S)

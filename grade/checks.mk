# make -f grade/checks.mk grade-own-checks, from the repository's root
# the project's own checks of the 1 GHz grade, both levels on their own layouts

PNR_THREADS ?= 4
SIM_THREADS ?= 4
include tools/tools.mk
export PNR_THREADS SIM_THREADS

GRADE_BUILD := build/1ghz
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_SLICE := $(GRADE_BUILD)/bmu_slice
GRADE_TOP := $(GRADE_BUILD)/bmu
GRADE_FINAL := $(GRADE_TOP)/final
GRADE_HANDOFF := $(GRADE_TOP)/route/scan_chains.txt

CHECKS := $(GRADE_BUILD)/checks
CHECKS_SRC := $(CHECKS)/src
CHECKS_SIM := $(CHECKS)/sim
CHECKS_SCAN := $(CHECKS)/scan
CHECKS_ANALYSIS := $(CHECKS)/analysis
CHECKS_LAYOUT := $(CHECKS)/layout
CHECKS_HANDOFF := $(CHECKS)/handoff

SLICE_SDC := constraints/bmu_slice_1ghz.sdc
TOP_SDC := constraints/bmu_1ghz.sdc
PERIOD_NS := 1.0

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(GRADE_SLICE)/views/bmu_slice.lef

SLICE_LAYOUT := $(GRADE_SLICE)/final.v $(GRADE_SLICE)/final.def $(GRADE_SLICE)/final.spef $(GRADE_SLICE)/final.odb
SLICE_INPUTS := $(SLICE_LAYOUT) $(GRADE_SLICE)/placed.def $(GRADE_SLICE)/scan_chains.txt \
  $(GRADE_SLICE)/views/bmu_slice.lef $(foreach corner,slow fast typical,$(GRADE_SLICE)/views/bmu_slice_$(corner).lib)
TOP_LAYOUT := $(GRADE_FINAL)/bmu.v $(GRADE_FINAL)/bmu.def $(GRADE_FINAL)/bmu.spef $(GRADE_FINAL)/bmu.odb
TOP_INPUTS := $(TOP_LAYOUT) $(GRADE_TOP)/place/bmu_place.def $(GRADE_TOP)/route/congestion.rpt $(GRADE_HANDOFF) \
  $(GRADE_TOP)/views/bmu.lef $(GRADE_TOP)/views/bmu_slow.lib $(GRADE_TOP)/views/bmu_fast.lib
SOURCE_INPUTS := $(GRADE_SRC)/rtl.stamp $(GRADE_SRC)/tb.stamp

.DELETE_ON_ERROR:
.PHONY: grade-own-checks grade-slice-checks grade-top-checks grade-slice-inputs grade-top-inputs \
  grade-slice-layout grade-slice-check-test grade-sim-common grade-slice-sim grade-slice-power grade-slice-analysis \
  grade-slice-handoff grade-top-layout grade-top-scan-check-test grade-top-sim grade-top-analysis grade-top-handoff \
  grade-batch-power grade-batch-power-test

# Digests of both levels are taken before the first check and compared after the last, so a
# level that is rebuilt during the run fails the checks instead of mixing two layouts in one set
# of results.
SLICE_DIGESTS := $(CHECKS)/slice_layout.sha256
TOP_DIGESTS := $(CHECKS)/top_layout.sha256

define digests_held
	@sha256sum --check --quiet $(1) || { echo "grade checks: the layout changed during the run"; exit 1; }
	@cat $(1)
endef

grade-own-checks: grade-slice-checks grade-top-checks grade-batch-power grade-batch-power-test
	$(call digests_held,$(SLICE_DIGESTS) $(TOP_DIGESTS))
	@echo "grade checks: pass"

grade-slice-checks: grade-slice-inputs grade-slice-layout grade-slice-check-test grade-slice-sim grade-slice-analysis \
  grade-slice-handoff
	$(call digests_held,$(SLICE_DIGESTS))
	@echo "grade checks of the slice: pass"

grade-top-checks: grade-top-inputs grade-top-layout grade-top-scan-check-test grade-top-sim grade-top-analysis \
  grade-top-handoff
	$(call digests_held,$(TOP_DIGESTS))
	@echo "grade checks of the top: pass"

# a missing input fails the checks, so that none is skipped
grade-slice-inputs:
	@for file in $(SLICE_INPUTS) $(SOURCE_INPUTS); do test -e $$file || { echo "grade checks: no $$file"; exit 1; }; done
	@mkdir -p $(CHECKS)
	@sha256sum $(SLICE_INPUTS) > $(SLICE_DIGESTS)

grade-top-inputs: grade-slice-inputs
	@for file in $(TOP_INPUTS); do test -e $$file || { echo "grade checks: no $$file"; exit 1; }; done
	@sha256sum $(TOP_INPUTS) > $(TOP_DIGESTS)

# benches
# release 1.1's benches, which read BIST_MEMORIES after the run, with the core clock of the
# grade; the period is set in a copy because the benches hold it as a local parameter
GRADE_TESTS := $(CHECKS_SRC)/tests/sim
CLOCKED_BENCHES := $(addprefix $(GRADE_TESTS)/,bist_top.sv xcheck_top.sv xcheck_slice.sv)

$(CHECKS_SRC)/tests.stamp: eco/tests.patch $(wildcard tests/sim/*)
	rm -rf $(CHECKS_SRC)/tests
	mkdir -p $(CHECKS_SRC)
	cp -r tests $(CHECKS_SRC)/
	cd $(CHECKS_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/tests.patch
	sed -i -E 's/^(  localparam real (CLK_)?PERIOD = )1\.25;/\1$(PERIOD_NS);/' $(CLOCKED_BENCHES)
	@for bench in $(CLOCKED_BENCHES); do \
	  grep -q -E '^  localparam real (CLK_)?PERIOD = $(PERIOD_NS);' $$bench \
	    || { echo "grade checks: no clock period of $(PERIOD_NS) ns in $$bench"; exit 1; }; \
	done
	touch $@

# simulation
SIM_MAKE = $(MAKE) -f flow/sim.mk S=$(CHECKS_SIM) SLICE_NETLIST=$(GRADE_SLICE)/final.v \
  TOP_NETLIST=$(GRADE_FINAL)/bmu.v TOP_DEF=$(GRADE_FINAL)/bmu.def SCAN_FILES=$(CHECKS_SCAN) SIM_TESTS=$(GRADE_TESTS) \
  'PLANT_UNEXPECTED=^bist FAIL .* slice 2 BIST_MEMORIES 00000020 at done, expected 00000000' \
  'PLANT_MISSING=^bist FAIL .* slice 4 BIST_MEMORIES 00000000 at done, expected 00000200' \
  'PLANT_ELSEWHERE=^bist FAIL .* slice 6 BIST_MEMORIES 00001000 at done, expected 00002000' \
  'RESULTS_REFUSED=^  problem +the bench found: .* slice 2 BIST_MEMORIES 00000020 at done'

# cell models and the slice's chain definitions, which both levels' simulations read
grade-sim-common: grade-slice-inputs $(CHECKS_SRC)/tests.stamp
	+$(SIM_MAKE) sim-cells $(CHECKS_SCAN)/bmu_slice_scan_chains.txt

grade-slice-sim: grade-sim-common
	+$(SIM_MAKE) sim-slice

grade-top-sim: grade-top-inputs grade-sim-common
	+$(SIM_MAKE) sim-top

# timing, skew, ir drop and size
# The slice is the grade's own, so its power in shift and BIST is computed here, the BIST
# engine's rates from the grade's bench at its own period. An accessed SRAM draws 1.25 times
# its figure at 800 MHz (Specification of PAHRUMP-BMU, section Static IR drop of the 1 GHz grade).
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/bmu.json"))["files"]))')
GRADE_BENCH := $(addprefix $(GRADE_SRC)/tb/,bmu_tb_pkg.sv bmu_ref_model.sv bmu_tb.sv)
GRADE_MEMORY_MW := fakeram7_256x34 3.75 fakeregfile_128x64 5 fakeram_256x64 6.25

ANALYSIS_MAKE = $(MAKE) -f flow/analysis.mk SLICE=$(GRADE_SLICE) TOP=$(GRADE_TOP) ANALYSIS=$(CHECKS_ANALYSIS) \
  SLICE_SDC=$(SLICE_SDC) TOP_SDC=$(TOP_SDC) BENCH_PERIOD_NS=$(PERIOD_NS) 'IR_MEMORY_MW=$(GRADE_MEMORY_MW)' \
  'BENCH_RTL=$(GRADE_RTL)' 'BENCH_TB=$(GRADE_BENCH)'

# the slice's power in each case, which the top's copies of it draw
grade-slice-power: grade-slice-inputs
	+$(ANALYSIS_MAKE) $(CHECKS_ANALYSIS)/ir/shift_slice.tsv $(CHECKS_ANALYSIS)/ir/bist_slice.tsv

grade-slice-analysis: grade-slice-power
	+$(ANALYSIS_MAKE) flat-timing-slice ir-shift-slice ir-bist-slice ir-limit-test

grade-top-analysis: grade-top-inputs grade-slice-power
	+$(ANALYSIS_MAKE) flat-timing shift-skew shift-skew-test ir-shift-top ir-bist-top cell-counts

# sram power of the sweep and bist batches
# The grade keeps the 800 MHz grade's batches, and at the SRAM power above, with which the
# BIST drop analysis passes at both levels, a batch may draw 15 mW. Held to 14 mW the run must fail.
BATCH := $(CHECKS)/batch_power
BATCH_LIMIT_MW := 15
BATCH_TEST_LIMIT_MW := 14
BATCH_FILES = $(GRADE_RTL) sim/macros/bmu_sram_batch.sv $(sort $(wildcard sim/macros/*.v)) sim/cells/asap7_cells.v \
  $(GRADE_BENCH) tests/checks/sram_batch_power.sv
memory_uw = $(shell echo '$(GRADE_MEMORY_MW)' | awk -v name=$(1) '{ for (i = 1; i < NF; i += 2) if ($$i == name) print $$(i + 1) * 1000 }')
BATCH_PAGE_STATE_UW := $(call memory_uw,fakeram7_256x34)
BATCH_RING_UW := $(call memory_uw,fakeram_256x64)
BATCH_TABLE_UW := $(call memory_uw,fakeregfile_128x64)

grade-batch-power: $(BATCH)/$(BATCH_LIMIT_MW)/bench
	$< +test=bist +period_ns=$(PERIOD_NS) > $(BATCH)/$(BATCH_LIMIT_MW)/bist.log 2>&1 \
	  || { tail -5 $(BATCH)/$(BATCH_LIMIT_MW)/bist.log; exit 1; }
	@grep '^BATCH POWER ' $(BATCH)/$(BATCH_LIMIT_MW)/bist.log
	@test $$(grep -c '^BATCH POWER .*: peak .*, limit $(BATCH_LIMIT_MW) mW' $(BATCH)/$(BATCH_LIMIT_MW)/bist.log) -eq 8 \
	  || { echo "grade checks: no batch power from every slice"; exit 1; }
	@grep -qx 'BENCH PASS' $(BATCH)/$(BATCH_LIMIT_MW)/bist.log && ! grep -q 'BENCH FAIL' $(BATCH)/$(BATCH_LIMIT_MW)/bist.log \
	  || { echo "grade checks: the bist run did not pass, see $(BATCH)/$(BATCH_LIMIT_MW)/bist.log"; exit 1; }

grade-batch-power-test: $(BATCH)/$(BATCH_TEST_LIMIT_MW)/bench
	@if $< +test=bist +period_ns=$(PERIOD_NS) > $(BATCH)/$(BATCH_TEST_LIMIT_MW)/bist.log 2>&1; then \
	  echo "the batch power check passed a limit of $(BATCH_TEST_LIMIT_MW) mW"; exit 1; fi
	@grep -m1 '^BATCH POWER FAIL .*, limit $(BATCH_TEST_LIMIT_MW) mW' $(BATCH)/$(BATCH_TEST_LIMIT_MW)/bist.log \
	  || { echo "the bist run failed, but not on batch power"; tail -5 $(BATCH)/$(BATCH_TEST_LIMIT_MW)/bist.log; exit 1; }
	@echo "the batch power check fails at a limit of $(BATCH_TEST_LIMIT_MW) mW, as it should"

# A figure missing from the list fails the build, since the probe would take the 800 MHz one.
$(BATCH)/%/bench: $(BATCH_FILES) $(SOURCE_INPUTS) grade/checks.mk
	@test -n "$(BATCH_PAGE_STATE_UW)" -a -n "$(BATCH_RING_UW)" -a -n "$(BATCH_TABLE_UW)" \
	  || { echo "grade checks: no SRAM figure for the batch power in GRADE_MEMORY_MW"; exit 1; }
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DBMU_SRAM_BATCH -DBATCH_LIMIT_MW=$* \
	  -DBATCH_PAGE_STATE_UW=$(BATCH_PAGE_STATE_UW) -DBATCH_RING_UW=$(BATCH_RING_UW) -DBATCH_TABLE_UW=$(BATCH_TABLE_UW) \
	  --top-module bmu_tb -Mdir $(@D)/obj -o ../bench -j $(SIM_THREADS) $(BATCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# floorplan, scan and threshold voltage share of the slice
# The slice flow's own rule checks the final DEF against its targets, with the layout marked
# as up to date so that the flow never rebuilds it. The report is made again on every run.
SLVT_SHARE_LIMIT := 32
vt_share = python3 scripts/vt_share.py --limit $(SLVT_SHARE_LIMIT) $(1) > $(2); status=$$?; cat $(2); exit $$status
SLICE_CHECK = $(MAKE) --no-print-directory -f flow/flow.mk -o $(1)/final.def -o $(1)/scan_chains.txt \
  B=$(1) REPORTS_DIR=$(2) LOGS=$(2) $(2)/check_final.txt

grade-slice-layout: grade-slice-inputs
	@mkdir -p $(CHECKS_LAYOUT)
	rm -f $(CHECKS_LAYOUT)/check_final.txt
	+$(call SLICE_CHECK,$(GRADE_SLICE),$(CHECKS_LAYOUT))
	$(call vt_share,$(GRADE_SLICE)/placed.def,$(CHECKS_LAYOUT)/vt_share_slice_placed.txt)
	$(call vt_share,$(GRADE_SLICE)/final.def,$(CHECKS_LAYOUT)/vt_share_slice.txt)

# the same check must fail on the final DEF with a turned macro
grade-slice-check-test: grade-slice-inputs
	rm -rf $(CHECKS_LAYOUT)/turned
	mkdir -p $(CHECKS_LAYOUT)/turned
	python3 tests/turn_macro.py $(GRADE_SLICE)/final.def $(CHECKS_LAYOUT)/turned/final.def
	cp $(GRADE_SLICE)/scan_chains.txt $(CHECKS_LAYOUT)/turned/
	@if $(call SLICE_CHECK,$(CHECKS_LAYOUT)/turned,$(CHECKS_LAYOUT)/turned) > $(CHECKS_LAYOUT)/turned/make.log 2>&1; then \
	  echo "the floorplan check passed a turned macro"; exit 1; fi
	@grep '^FAIL orientation' $(CHECKS_LAYOUT)/turned/check_final.txt.new
	@echo "the floorplan check fails on a turned macro in the final DEF, as it should"

# scan, channels and threshold voltage share of the top
# Two neighbouring flops of chain 0 are swapped in a copy of the hand-off for the failure test.
SWAP_CHAIN := 0
SWAP_POSITION := 10
TOP_SCAN_CHECK = LEF_FILES="$(TOP_LEFS)" SCAN_CHAINS=16 CHECK_DEF=$(GRADE_FINAL)/bmu.def CHECK_CHAINS=$(1) \
  CHECK_REPORT=$(2) $(call OPENROAD_RUN,scripts/top_scan_check.tcl,$(basename $(2)).log) > /dev/null
CHANNEL_WIDTH := 12.0

grade-top-layout: grade-top-inputs
	@mkdir -p $(CHECKS_LAYOUT)
	rm -f $(CHECKS_LAYOUT)/scan_check.txt
	@$(call TOP_SCAN_CHECK,$(GRADE_HANDOFF),$(CHECKS_LAYOUT)/scan_check.txt) || { tail -5 $(CHECKS_LAYOUT)/scan_check.log; exit 1; }
	@cat $(CHECKS_LAYOUT)/scan_check.txt
	$(call vt_share,$(GRADE_TOP)/place/bmu_place.def,$(CHECKS_LAYOUT)/vt_share_top_placed.txt)
	$(call vt_share,$(GRADE_FINAL)/bmu.def,$(CHECKS_LAYOUT)/vt_share_top.txt)
	LEF_FILES="$(TOP_LEFS)" CHANNEL_WIDTH=$(CHANNEL_WIDTH) CHANNEL_DEF=$(GRADE_FINAL)/bmu.def \
	CHANNEL_CONGESTION=$(GRADE_TOP)/route/congestion.rpt CHANNEL_NOTES=$(CHECKS_LAYOUT)/channels.txt \
	  $(call OPENROAD_RUN,scripts/top_channels.tcl,$(CHECKS_LAYOUT)/channels.log) > /dev/null \
	  || { tail -5 $(CHECKS_LAYOUT)/channels.log; exit 1; }
	@cat $(CHECKS_LAYOUT)/channels.txt

# the scan check must fail on the hand-off with two neighbouring flops swapped
grade-top-scan-check-test: grade-top-inputs
	@mkdir -p $(CHECKS_LAYOUT)
	awk -v chain="chain $(SWAP_CHAIN):" -v first=$(SWAP_POSITION) ' \
	  /^chain / { inside = ($$1 " " $$2 == chain); position = 0 } \
	  inside && $$1 == "flop" { position++; \
	    if (position == first + 1) { held = $$0; next } \
	    if (position == first + 2) { print; print held; next } } \
	  { print }' $(GRADE_HANDOFF) > $(CHECKS_LAYOUT)/swapped_chains.txt
	@! cmp -s $(GRADE_HANDOFF) $(CHECKS_LAYOUT)/swapped_chains.txt || { echo "no flops were swapped"; exit 1; }
	@if $(call TOP_SCAN_CHECK,$(CHECKS_LAYOUT)/swapped_chains.txt,$(CHECKS_LAYOUT)/scan_check_test.txt); then \
	  echo "the top's scan check passed two swapped flops"; exit 1; fi
	@grep -q '^FAIL: .*chain $(SWAP_CHAIN) departs from the hand-off at element $(SWAP_POSITION):' \
	  $(CHECKS_LAYOUT)/scan_check_test.txt \
	  || { echo "the top's scan check failed, but not on the swap"; tail -5 $(CHECKS_LAYOUT)/scan_check_test.log; exit 1; }
	@echo "the top's scan check fails on two swapped flops of chain $(SWAP_CHAIN), as it should"

# hand-off constraints of both levels, read back against the grade's own, into this folder
# The layout is named old to make, so that the check never rebuilds it, and the results
# are therefore made afresh on every run.
grade-slice-handoff: grade-slice-inputs
	rm -rf $(CHECKS_HANDOFF)/bmu_slice
	$(MAKE) -f flow/flow.mk B=$(GRADE_SLICE) SDC_FILE=$(SLICE_SDC) HANDOFF_DIR=$(CHECKS_HANDOFF)/bmu_slice \
	  -o $(GRADE_SLICE)/final.def -o $(GRADE_SLICE)/final.odb -o $(GRADE_SLICE)/final.spef \
	  slice-handoff-sdc-check slice-handoff-sdc-test

grade-top-handoff: grade-top-inputs
	rm -rf $(CHECKS_HANDOFF)/bmu
	$(MAKE) -f flow/top.mk TOP_BUILD=$(GRADE_TOP) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE)/views \
	  HANDOFF_DIR=$(CHECKS_HANDOFF)/bmu -o $(GRADE_FINAL)/bmu.def -o $(GRADE_FINAL)/bmu.odb -o $(GRADE_FINAL)/bmu.spef \
	  top-handoff-sdc-check top-handoff-sdc-test

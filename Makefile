# PAHRUMP-BMU build and checks
# the team's tools are reached only through tools/tools.mk

include tools/tools.mk

SIGNOFF_CORES ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: ci function function-1ghz early-slice-1ghz early-1ghz bench bench-sim bench-batch-test bench-test-mode bench-test-mode-test model early early-slice early-top signoff \
  slice-place slice-check slice-check-test slice-equiv slice-equiv-test slice-views top-synth top-place \
  mutant-equiv mutant-equiv-test early-eco checks checks-test drain-stall drain-stall-ci voq-ci voq-fault-test

# checks of every landing
ci: function checks checks-test drain-stall-ci voq-ci mutant-equiv mutant-equiv-test slice-place slice-check-test slice-equiv slice-equiv-test early

# RTL, bench, coverage and mutants, judged by the sign-off command: release 1.3's patched
# copy in full, and the lock and design of releases 1.0 and 1.1, whose other function
# checks ran at their releases
function:
	$(SIGNOFF) run signoff/bmu.toml --only lock,design --out $(SIGNOFF_OUT)/function-release -j $(SIGNOFF_CORES)
	$(MAKE) -f eco/count.mk count-src
	$(SIGNOFF) run signoff/bmu_eco.toml --only lock,design --out $(SIGNOFF_OUT)/function-eco -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/bmu_count.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_CORES)
	$(MAKE) function-1ghz

# the 1 GHz grade's sources of release 1.3 are the 800 MHz ones with the grade's bench patch,
# and its bench runs at 1.0 ns; the slice's configuration runs the same bench, so CI runs it
# once, and the grade's coverage and mutants run in its whole sign-off
function-1ghz:
	$(SIGNOFF) run signoff/bmu_slice_1ghz_count.toml --only lock,design --out $(SIGNOFF_OUT)/function-slice-1ghz -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/bmu_1ghz_count.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function-1ghz -j $(SIGNOFF_CORES)

# the RTL's internal checks, bound into the bench of release 1.3's copies, and their failure
# test; tests/checks/checks.mk gives the other releases' runs
CHECKS_RELEASE := bmu_count

checks checks-test:
	$(MAKE) -f tests/checks/checks.mk $@-$(CHECKS_RELEASE)

# the bench's drain-stall run from 200 starts on the same builds: release 1.3 at both grades,
# whose misses signoff/pending lists, and release 2.0; CI runs release 1.3 at 800 MHz
drain-stall:
	$(MAKE) -f tests/checks/checks.mk drain-stall-bmu_count drain-stall-bmu_1ghz_count drain-stall-bmu_voq

drain-stall-ci:
	$(MAKE) -f tests/checks/checks.mk drain-stall-$(CHECKS_RELEASE)

# release 2.0: the lint of its RTL, and its bench with the internal checks that apply to it
# bound in, whose contention run is the miss that signoff/pending lists; voq-fault-test,
# outside CI, is their failure test
voq-ci:
	$(MAKE) -f voq/voq.mk voq-lint voq-checks

voq-fault-test:
	$(MAKE) -f voq/voq.mk voq-fault-test

# bench runs of our own, in Verilator and in the event-driven simulator, the test-mode
# bench, and the failure tests of the SRAM batch check and the test-mode bench
bench bench-sim bench-batch-test bench-test-mode bench-test-mode-test:
	$(MAKE) -f tb/tb.mk $@ SIM="$(SIM)"

# protocol models, outside CI
model:
	$(MAKE) -C model model model-mutants

# slice flow
slice-place slice-check slice-check-test slice-equiv slice-equiv-test slice-views:
	$(MAKE) -f flow/flow.mk $@

# the mutant that the sign-off command's prover clears only in some runs, proved alone
mutant-equiv mutant-equiv-test:
	$(MAKE) -f flow/flow.mk $@

# top flow
top-synth top-place:
	$(MAKE) -f flow/top.mk $@

# constraints and taps before routing, on each level
early: early-slice early-top early-eco early-slice-1ghz early-1ghz

early-slice: slice-place
	$(SIGNOFF) run signoff/bmu_slice.toml --early build/bmu_slice/placed.def --out $(SIGNOFF_OUT)/early-bmu_slice -j $(SIGNOFF_CORES)

# the top's early run times the paths into the slices on the routed slice's views
early-top: slice-views top-synth
	$(SIGNOFF) run signoff/bmu.toml --early build/bmu/synth/bmu.v --out $(SIGNOFF_OUT)/early-bmu -j $(SIGNOFF_CORES)

# release 1.1's top, on the synthesis of its patched RTL
early-eco: slice-views
	$(MAKE) -f eco/eco.mk eco-synth
	$(SIGNOFF) run signoff/bmu_eco.toml --early build/eco/bmu/synth/bmu.v --out $(SIGNOFF_OUT)/early-bmu_eco -j $(SIGNOFF_CORES)

# the 1 GHz grade: the slice on its placed database, the top on its synthesis with the
# grade slice's views
early-slice-1ghz:
	$(MAKE) -f grade/grade.mk grade-slice-place
	$(SIGNOFF) run signoff/bmu_slice_1ghz.toml --early build/1ghz/bmu_slice/placed.def --out $(SIGNOFF_OUT)/early-bmu_slice_1ghz -j $(SIGNOFF_CORES)

early-1ghz:
	$(MAKE) -f grade/grade.mk grade-top-synth
	$(SIGNOFF) run signoff/bmu_1ghz.toml --early build/1ghz/bmu/synth/bmu.v --out $(SIGNOFF_OUT)/early-bmu_1ghz -j $(SIGNOFF_CORES)

# whole sign-off of every level of release 1.3 in both grades, with the project's own
# checks: make -k signoff runs every part and reports each failure. The plan fits the
# machine's 15 cores and 47 GB alone (README, Build and test): the layouts at eight threads,
# both slices' sign-offs at four beside the own checks, and then the two tops' sign-offs one
# after the other at fourteen threads, since one top's run holds up to 31 GB at fourteen
# threads and two at once do not fit at any count that keeps the cores busy. make -k
# signoff-releases does the same for releases 1.0, 1.1 and 1.2, whose layouts release 1.3
# starts from.
SIGNOFF_FIRST_PARTS := 5
SIGNOFF_SLICE_CORES := 4
SIGNOFF_TOP_CORES := 14
part_start = @echo "PART $@ start $$(date -u +%FT%TZ)"
part_end = @echo "PART $@ end $$(date -u +%FT%TZ)"

.PHONY: layout eco-layout grade-layout signoff signoff-first signoff-tops signoff-slice signoff-top signoff-eco \
  signoff-slice-1ghz signoff-1ghz signoff-top-run signoff-eco-run signoff-1ghz-run own-checks eco-own-checks \
  grade-own-checks handoff

# the signed-off GDS of release 1.0 comes from eight threads at both levels
layout:
	$(part_start)
	$(MAKE) -f flow/flow.mk slice-all PNR_THREADS=8 SYNTH_THREADS=8
	$(MAKE) -f flow/top.mk top-final top-views PNR_THREADS=8 SYNTH_THREADS=8
	$(part_end)

# release 1.1's patched copies, made once before both layouts that read them, since two
# makes writing them at once would clash
.PHONY: eco-copies
eco-copies:
	$(MAKE) -f eco/eco.mk eco-src

eco-layout: layout eco-copies
	$(part_start)
	$(MAKE) -f eco/eco.mk eco-src eco-layout
	$(part_end)

grade-layout: eco-copies
	$(part_start)
	$(MAKE) -f grade/grade.mk grade-src grade-layout
	$(part_end)

# release 1.3: the slice ECO of each grade on its released slice, and the released tops
# streamed with the new slices
.PHONY: count-layout count-own-checks signoff-count-first signoff-count-tops signoff-slice-count \
  signoff-slice-1ghz-count signoff-count-run signoff-1ghz-count-run signoff-releases

count-layout: layout eco-copies
	$(part_start)
	$(MAKE) -f eco/count.mk count-layout
	$(part_end)

# the tops run even when a part before them failed, so that every failure is reported
signoff:
	status=0; \
	$(MAKE) -j $(SIGNOFF_FIRST_PARTS) signoff-count-first || status=1; \
	$(MAKE) -j 1 signoff-count-tops || status=1; \
	exit $$status

signoff-count-first: signoff-slice-count signoff-slice-1ghz-count count-own-checks

signoff-count-tops: signoff-count-run signoff-1ghz-count-run

signoff-slice-count: count-layout
	$(part_start)
	$(SIGNOFF) run signoff/bmu_slice_count.toml -j $(SIGNOFF_SLICE_CORES)
	$(part_end)

signoff-slice-1ghz-count: count-layout
	$(part_start)
	$(SIGNOFF) run signoff/bmu_slice_1ghz_count.toml -j $(SIGNOFF_SLICE_CORES)
	$(part_end)

signoff-count-run:
	$(part_start)
	$(SIGNOFF) run signoff/bmu_count.toml -j $(SIGNOFF_TOP_CORES)
	$(part_end)

signoff-1ghz-count-run:
	$(part_start)
	$(SIGNOFF) run signoff/bmu_1ghz_count.toml -j $(SIGNOFF_TOP_CORES)
	$(part_end)

# the own checks of release 1.3 at both grades; the layouts' thread count is part of their
# stages' inputs, so the checks run on the layouts as count-layout made them
count-own-checks: count-layout
	$(part_start)
	$(MAKE) -f eco/count_checks.mk count-own-checks count-own-checks-1ghz
	$(MAKE) -f tests/checks/checks.mk checks-bmu_count checks-bmu_1ghz_count drain-stall-bmu_count drain-stall-bmu_1ghz_count
	$(part_end)

# releases 1.0, 1.1 and 1.2 as they were signed off
signoff-releases:
	status=0; \
	$(MAKE) -j $(SIGNOFF_FIRST_PARTS) signoff-first || status=1; \
	$(MAKE) -j 1 signoff-tops || status=1; \
	exit $$status

signoff-first: signoff-slice signoff-slice-1ghz own-checks eco-own-checks grade-own-checks

signoff-tops: signoff-top-run signoff-1ghz-run signoff-eco-run

signoff-slice: layout
	$(part_start)
	$(SIGNOFF) run signoff/bmu_slice.toml -j $(SIGNOFF_SLICE_CORES)
	$(part_end)

signoff-slice-1ghz: grade-layout
	$(part_start)
	$(SIGNOFF) run signoff/bmu_slice_1ghz.toml -j $(SIGNOFF_SLICE_CORES)
	$(part_end)

# the tops on their own, with their slices and layouts made before
signoff-top: signoff-slice
	$(MAKE) signoff-top-run

signoff-eco: signoff-slice eco-layout
	$(MAKE) signoff-eco-run

signoff-1ghz: signoff-slice-1ghz
	$(MAKE) signoff-1ghz-run

signoff-top-run:
	$(part_start)
	$(SIGNOFF) run signoff/bmu.toml -j $(SIGNOFF_TOP_CORES)
	$(part_end)

signoff-1ghz-run:
	$(part_start)
	$(SIGNOFF) run signoff/bmu_1ghz.toml -j $(SIGNOFF_TOP_CORES)
	$(part_end)

signoff-eco-run:
	$(part_start)
	$(SIGNOFF) run signoff/bmu_eco.toml -j $(SIGNOFF_TOP_CORES)
	$(part_end)

# the layouts' thread count is part of their stages' inputs, so the checks name the same
# eight threads as make layout, or the top would be laid out again
own-checks: layout
	$(part_start)
	$(MAKE) -f flow/flow.mk slice-check slice-equiv-final PNR_THREADS=8 SYNTH_THREADS=8
	$(MAKE) -f flow/top.mk top-channels top-scan-check top-vt-share PNR_THREADS=8 SYNTH_THREADS=8
	$(MAKE) -f flow/sim.mk sim-all
	$(MAKE) -f flow/analysis.mk sram-activity ir-shift-slice ir-bist-slice ir-shift-top ir-bist-top ir-limit-test flat-timing \
	  shift-skew shift-skew-test cell-counts
	$(MAKE) batch-power batch-power-test
	$(MAKE) handoff-sdc-check handoff-sdc-check-test
	$(MAKE) -f tests/checks/checks.mk checks-bmu
	$(part_end)

# the same checks of the top on the ECO's layout of release 1.1, with the released slice,
# whose power in shift and BIST comes from the release's analysis of it
eco-own-checks: eco-layout
	$(part_start)
	$(MAKE) -f flow/analysis.mk ir-shift-slice ir-bist-slice
	$(MAKE) -f eco/checks.mk eco-own-checks
	$(MAKE) -f tests/checks/checks.mk checks-bmu_eco
	$(part_end)

# the same checks on both levels of the 1 GHz grade
grade-own-checks: grade-layout
	$(part_start)
	$(MAKE) -f grade/checks.mk grade-own-checks
	$(MAKE) -f tests/checks/checks.mk checks-bmu_1ghz
	$(part_end)

# pictures of both routed levels for the documents, the top's of release 1.1, and the
# routed top of the 1 GHz grade
.PHONY: pictures
pictures: eco-layout
	$(MAKE) -f flow/flow.mk slice-picture
	$(MAKE) -f flow/top.mk top-final-picture
	$(MAKE) -f eco/eco.mk eco-picture
	cp build/bmu_slice/final.png doc/images/bmu_slice.png
	cp build/eco/bmu/final/small/bmu.png doc/images/bmu.png
	$(MAKE) -f grade/grade.mk grade-top-final-picture
	cp build/1ghz/bmu/final/small/bmu.png doc/images/bmu_1ghz.png

# hand-off views of release 1.3: in build/handoff the 800 MHz grade (the slice of the ECO
# and release 1.1's top) and in build/handoff/1ghz the 1 GHz grade, each with its chain
# definitions and the BIST results of its own checks, which pass only after the shift
# simulations have read the chain files; the tops' timing views are written again with the
# new slice's views, and the tops' cells, wires and constraints are the released ones
HANDOFF := build/handoff
GRADE_HANDOFF := $(HANDOFF)/1ghz
COUNT := build/count
COUNT_SLICE := $(COUNT)/bmu_slice
COUNT_CHECKS := $(COUNT)/checks
ECO_TOP_BUILD := build/eco/bmu
GRADE_COUNT_SLICE := $(COUNT)/1ghz/bmu_slice
GRADE_COUNT_CHECKS := $(COUNT)/1ghz/checks
GRADE_TOP := build/1ghz/bmu
SLICE_VIEW_FILES := bmu_slice.lef bmu_slice_slow.lib bmu_slice_fast.lib bmu_slice_typical.lib
HANDOFF_MODES := func bist shift capture

handoff: count-own-checks
	$(MAKE) -f eco/count.mk count-views
	$(MAKE) -f eco/eco.mk eco-views eco-handoff-sdc-check
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(GRADE_HANDOFF)
	cp $(COUNT_SLICE)/final.gds $(HANDOFF)/bmu_slice.gds
	cp $(COUNT_SLICE)/final.v $(HANDOFF)/bmu_slice.v
	cp $(COUNT_SLICE)/final.spef $(HANDOFF)/bmu_slice.spef
	cp $(addprefix $(COUNT_SLICE)/views/,$(SLICE_VIEW_FILES)) $(HANDOFF)/
	cp $(foreach mode,$(HANDOFF_MODES),$(COUNT_CHECKS)/handoff/bmu_slice/bmu_slice_$(mode).sdc $(ECO_TOP_BUILD)/handoff/bmu_$(mode).sdc) $(HANDOFF)/
	cp $(COUNT)/bmu/bmu.gds $(ECO_TOP_BUILD)/final/bmu.v $(ECO_TOP_BUILD)/final/bmu.spef $(HANDOFF)/
	cp $(ECO_TOP_BUILD)/views/bmu.lef $(COUNT)/bmu/views/bmu_slow.lib $(COUNT)/bmu/views/bmu_fast.lib $(HANDOFF)/
	cp $(COUNT_CHECKS)/top/scan/bmu_slice_scan_chains.txt $(COUNT_CHECKS)/top/scan/bmu_scan_chains.txt $(HANDOFF)/
	cp $(COUNT_CHECKS)/top/sim/bist_results.txt $(HANDOFF)/bist_results.txt
	cp $(GRADE_COUNT_SLICE)/final.gds $(GRADE_HANDOFF)/bmu_slice.gds
	cp $(GRADE_COUNT_SLICE)/final.v $(GRADE_HANDOFF)/bmu_slice.v
	cp $(GRADE_COUNT_SLICE)/final.spef $(GRADE_HANDOFF)/bmu_slice.spef
	cp $(addprefix $(GRADE_COUNT_SLICE)/views/,$(SLICE_VIEW_FILES)) $(GRADE_HANDOFF)/
	cp $(foreach mode,$(HANDOFF_MODES),$(GRADE_COUNT_CHECKS)/handoff/bmu_slice/bmu_slice_$(mode).sdc $(GRADE_COUNT_CHECKS)/handoff/bmu/bmu_$(mode).sdc) $(GRADE_HANDOFF)/
	cp $(COUNT)/1ghz/bmu/bmu.gds $(GRADE_TOP)/final/bmu.v $(GRADE_TOP)/final/bmu.spef $(GRADE_HANDOFF)/
	cp $(GRADE_TOP)/views/bmu.lef $(COUNT)/1ghz/bmu/views/bmu_slow.lib $(COUNT)/1ghz/bmu/views/bmu_fast.lib $(GRADE_HANDOFF)/
	cp $(GRADE_COUNT_CHECKS)/scan/bmu_slice_scan_chains.txt $(GRADE_COUNT_CHECKS)/scan/bmu_scan_chains.txt $(GRADE_HANDOFF)/
	cp $(GRADE_COUNT_CHECKS)/sim/bist_results.txt $(GRADE_HANDOFF)/bist_results.txt
	find $(HANDOFF) -maxdepth 1 -type f | wc -l
	ls $(GRADE_HANDOFF) | wc -l

# hand-off constraints of both levels in every mode, read back against the project's own
.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-test
handoff-sdc:
	$(MAKE) -f flow/flow.mk slice-handoff-sdc
	$(MAKE) -f flow/top.mk top-handoff-sdc

handoff-sdc-check:
	$(MAKE) -f flow/flow.mk slice-handoff-sdc-check
	$(MAKE) -f flow/top.mk top-handoff-sdc-check

# the read-back check must fail on the slice's functional file with a port renamed or a budget raised
handoff-sdc-check-test:
	$(MAKE) -f flow/flow.mk slice-handoff-sdc-test

# SRAM power of the sweep and BIST batches, checked by a probe bound into every slice
# over the bench's bist run, which also sweeps after each reset; the test run holds the
# probe to 11 mW and must fail
BATCH_DIR := build/batch_power
BATCH_JOBS ?= 8
BATCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bmu.json"))["files"]))') \
  sim/macros/bmu_sram_batch.sv sim/macros/fakeram7_256x34.v sim/macros/fakeram_256x64.v sim/macros/fakeregfile_128x64.v \
  sim/cells/asap7_cells.v tb/bmu_tb_pkg.sv tb/bmu_ref_model.sv tb/bmu_tb.sv tests/checks/sram_batch_power.sv

.PHONY: batch-power batch-power-test
batch-power: $(BATCH_DIR)/12/bench
	$< +test=bist +period_ns=1.25 > $(BATCH_DIR)/12/bist.log 2>&1 || { tail -5 $(BATCH_DIR)/12/bist.log; exit 1; }
	grep "BATCH POWER" $(BATCH_DIR)/12/bist.log | head -3
	grep -q "^BENCH PASS" $(BATCH_DIR)/12/bist.log && ! grep -q "BENCH FAIL" $(BATCH_DIR)/12/bist.log

batch-power-test: $(BATCH_DIR)/11/bench
	! $< +test=bist +period_ns=1.25 > $(BATCH_DIR)/11/bist.log 2>&1
	grep -m1 "BATCH POWER FAIL" $(BATCH_DIR)/11/bist.log

$(BATCH_DIR)/%/bench: $(BATCH_FILES)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DBATCH_LIMIT_MW=$* -DBMU_SRAM_BATCH \
	  --top-module bmu_tb -Mdir $(@D)/obj -o ../bench -j $(BATCH_JOBS) $(BATCH_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# power, IR drop and flat timing of the routed levels, outside CI
.PHONY: sram-activity ir-shift-slice ir-bist-slice ir-shift-top ir-bist-top ir-limit-test flat-timing shift-skew shift-skew-test cell-counts
sram-activity ir-shift-slice ir-bist-slice ir-shift-top ir-bist-top ir-limit-test flat-timing shift-skew shift-skew-test cell-counts:
	$(MAKE) -f flow/analysis.mk $@

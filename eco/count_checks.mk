# make -f eco/count_checks.mk count-own-checks count-own-checks-1ghz, from the repository's root
# the project's own checks of release 1.3 in both grades: the slice of the ECO on its own, and
# the released top with that slice in each of its eight places

include eco/count.mk

COUNT_CHECKS := $(COUNT_BUILD)/checks
COUNT_GRADE_CHECKS := $(COUNT_BUILD)/1ghz/checks
COUNT_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: count-own-checks count-own-checks-1ghz count-slice-checks count-top-checks

# 800 MHz
# The slice's checks are those of the 1 GHz grade's slice, at the 800 MHz constraints, clock,
# SRAM figures and batch limits. The top's are release 1.1's, with the new slice's netlist in
# the simulations and its power in the drop analysis; the top's own layout checks are release
# 1.1's, since its cells, wires and chains are unchanged.
COUNT_SLICE_SETTINGS = GRADE_SLICE=$(COUNT_SLICE) CHECKS=$(COUNT_CHECKS) \
  SLICE_SDC=constraints/bmu_slice.sdc TOP_SDC=constraints/bmu.sdc PERIOD_NS=1.25 \
  'GRADE_MEMORY_MW=fakeram7_256x34 3 fakeregfile_128x64 4 fakeram_256x64 5' BATCH_LIMIT_MW=12 BATCH_TEST_LIMIT_MW=11 \
  'SOURCE_INPUTS=$(COUNT_SRC)/rtl.stamp $(COUNT_SRC)/tb.stamp' \
  'GRADE_RTL=$(call COUNT_RTL_FILES,eco/count.json)' \
  'GRADE_BENCH=$(addprefix $(COUNT_SRC)/tb/,bmu_tb_pkg.sv bmu_ref_model.sv bmu_tb.sv)'

COUNT_TOP_SETTINGS = ECO_BUILD=$(COUNT_CHECKS)/top ECO_TOP=build/eco/bmu ECO_SRC=$(COUNT_SRC) SLICE=$(COUNT_SLICE) \
  RELEASED_IR=$(COUNT_CHECKS)/analysis/ir

count-own-checks: count-slice-checks count-top-checks
	@echo "release 1.3 checks at 800 MHz: pass"

count-slice-checks:
	$(MAKE) -f grade/checks.mk $(COUNT_SLICE_SETTINGS) grade-slice-checks grade-batch-power grade-batch-power-test

count-top-checks: count-slice-checks
	$(MAKE) -f eco/checks.mk $(COUNT_TOP_SETTINGS) eco-inputs eco-sim eco-analysis
	@sha256sum --check --quiet $(COUNT_CHECKS)/top/layout.sha256 \
	  || { echo "release 1.3 checks: the layout changed during the run"; exit 1; }
	@cat $(COUNT_CHECKS)/top/layout.sha256

# 1 GHz
# the grade's own checks of both levels, with the new slice and release 1.3's sources
COUNT_GRADE_SETTINGS = GRADE_SLICE=$(COUNT_GRADE_SLICE) CHECKS=$(COUNT_GRADE_CHECKS) \
  'SOURCE_INPUTS=$(COUNT_SRC)/rtl.stamp $(COUNT_GRADE_SRC)/tb.stamp' \
  'GRADE_RTL=$(call COUNT_RTL_FILES,eco/count_1ghz.json)' \
  'GRADE_BENCH=$(addprefix $(COUNT_GRADE_SRC)/tb/,bmu_tb_pkg.sv bmu_ref_model.sv bmu_tb.sv)'

count-own-checks-1ghz:
	$(MAKE) -f grade/checks.mk $(COUNT_GRADE_SETTINGS) grade-own-checks
	@echo "release 1.3 checks at 1 GHz: pass"

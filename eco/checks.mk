# make -f eco/checks.mk eco-own-checks, from the repository's root
# the project's own checks of the top on the layout of release 1.1, with the released slice

PNR_THREADS ?= 4
include tools/tools.mk

ECO_BUILD := build/eco
ECO_TOP := $(ECO_BUILD)/bmu
ECO_FINAL := $(ECO_TOP)/final
ECO_SRC := $(ECO_BUILD)/src
ECO_SIM := $(ECO_BUILD)/sim
ECO_SCAN := $(ECO_BUILD)/scan
ECO_ANALYSIS := $(ECO_BUILD)/analysis
ECO_IR := $(ECO_ANALYSIS)/ir
SLICE := build/bmu_slice

# the release's chains, and what the ECO adds to them
RELEASED_HANDOFF := build/bmu/scan/scan_chains.txt
ECO_HANDOFF := $(ECO_TOP)/scan/scan_chains.txt
ECO_ADDED_FLOPS := 122

# the slice's power in shift and BIST, from the release's analysis
RELEASED_IR := build/analysis/ir

ECO_INPUTS := $(ECO_FINAL)/bmu.v $(ECO_FINAL)/bmu.def $(ECO_FINAL)/bmu.spef $(SLICE)/final.v $(SLICE)/final.def \
  $(SLICE)/final.spef $(SLICE)/views/bmu_slice.lef $(SLICE)/views/bmu_slice_typical.lib $(RELEASED_HANDOFF) \
  $(RELEASED_IR)/shift_slice.tsv $(RELEASED_IR)/bist_slice.tsv

.DELETE_ON_ERROR:
.PHONY: eco-own-checks eco-inputs eco-sim eco-top eco-scan-check-test eco-analysis

# The layout's digests are taken at the start and held at the end, so that a layout that is
# rebuilt during the run fails the checks rather than mixing two layouts in one set of results.
ECO_DIGESTS := $(ECO_BUILD)/layout.sha256

eco-own-checks: eco-inputs eco-top eco-scan-check-test eco-sim eco-analysis
	@sha256sum --check --quiet $(ECO_DIGESTS) || { echo "eco checks: the layout changed during the run"; exit 1; }
	@cat $(ECO_DIGESTS)
	@echo "eco checks: pass"

# a missing input fails the checks, so that none is skipped
eco-inputs:
	@for file in $(ECO_INPUTS); do test -e $$file || { echo "eco checks: no $$file"; exit 1; }; done
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_FINAL)/bmu.v $(ECO_FINAL)/bmu.def $(ECO_FINAL)/bmu.spef $(SLICE)/final.v > $(ECO_DIGESTS)

# bench of release 1.1
ECO_BENCH := $(ECO_SRC)/tests/sim/bist_top.sv

$(ECO_BENCH): eco/tests.patch $(wildcard tests/sim/*)
	rm -rf $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)
	cp -r tests $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/tests.patch
	touch $@

# simulation
# The bench reads BIST_MEMORIES after the run, so the failure tests of the planted runs look
# for its messages on those reads.
ECO_SIM_MAKE = $(MAKE) -f flow/sim.mk S=$(ECO_SIM) TOP_NETLIST=$(ECO_FINAL)/bmu.v TOP_DEF=$(ECO_FINAL)/bmu.def \
  SLICE_NETLIST=$(SLICE)/final.v SCAN_FILES=$(ECO_SCAN) BIST_BENCH=$(ECO_BENCH) \
  'PLANT_UNEXPECTED=^bist FAIL .* slice 2 BIST_MEMORIES 00000020 at done, expected 00000000' \
  'PLANT_MISSING=^bist FAIL .* slice 4 BIST_MEMORIES 00000000 at done, expected 00000200' \
  'PLANT_ELSEWHERE=^bist FAIL .* slice 6 BIST_MEMORIES 00001000 at done, expected 00002000' \
  'RESULTS_REFUSED=^  problem +the bench found: .* slice 2 BIST_MEMORIES 00000020 at done'

eco-sim: eco-inputs $(ECO_BENCH)
	$(ECO_SIM_MAKE) sim-top

# chains of the layout
# The hand-off of the ECO is written from the chains traced in its netlist, and must hold the
# released chains in their order with the added flops between them.
$(ECO_SCAN)/bmu_scan_chains.txt $(ECO_SCAN)/bmu_slice_scan_chains.txt &: $(ECO_FINAL)/bmu.v $(SLICE)/final.v \
  scripts/scan_definitions.py
	$(ECO_SIM_MAKE) scan-definitions

$(ECO_HANDOFF): eco/scan_handoff.py $(ECO_SCAN)/bmu_scan_chains.txt $(ECO_SCAN)/bmu_slice_scan_chains.txt \
  $(RELEASED_HANDOFF)
	@mkdir -p $(@D)
	python3 eco/scan_handoff.py --definitions $(ECO_SCAN)/bmu_scan_chains.txt \
	  --slice-definitions $(ECO_SCAN)/bmu_slice_scan_chains.txt --released $(RELEASED_HANDOFF) \
	  --expect-added $(ECO_ADDED_FLOPS) -o $@.new --report $(@D)/against_release.txt
	mv $@.new $@

# scan check, threshold voltage share and hand-off constraints of the routed top
# The top flow would synthesize, place and stitch the top anew for its final DEF and hand-off,
# so both are marked as up to date. The DEF then no longer dates the reports made from it, so
# these are removed and made again on every run.
eco-top: eco-inputs $(ECO_HANDOFF)
	rm -f $(ECO_FINAL)/scan_check.txt $(ECO_FINAL)/vt_share.txt
	$(MAKE) -f flow/top.mk TOP_BUILD=$(ECO_TOP) -o $(ECO_FINAL)/bmu.def -o $(ECO_HANDOFF) \
	  top-scan-check top-vt-share top-handoff-sdc-check top-handoff-sdc-test

# the scan check must fail on the released hand-off, which lacks the added flops
SCAN_CHECK_TEST := $(ECO_TOP)/scan_check_test
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
SCAN_CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(SLICE)/views/bmu_slice.lef

eco-scan-check-test: eco-inputs
	@mkdir -p $(SCAN_CHECK_TEST)
	@if LEF_FILES="$(SCAN_CHECK_LEFS)" SCAN_CHAINS=16 CHECK_DEF=$(ECO_FINAL)/bmu.def CHECK_CHAINS=$(RELEASED_HANDOFF) \
	  CHECK_REPORT=$(SCAN_CHECK_TEST)/scan_check.txt \
	  $(call OPENROAD_RUN,scripts/top_scan_check.tcl,$(SCAN_CHECK_TEST)/scan_check.log) > /dev/null; then \
	  echo "top-scan-check passed the released hand-off on the ECO's layout"; exit 1; fi
	@grep -q '^FAIL: .*departs from the hand-off' $(SCAN_CHECK_TEST)/scan_check.txt \
	  || { echo "top-scan-check failed, but not on the chains' order"; tail -5 $(SCAN_CHECK_TEST)/scan_check.log; exit 1; }
	@echo "$@: the scan check fails on the released hand-off, as it should"

# timing, skew, ir drop and size
# The slice is the released one, so its power in each case is copied from the release's
# analysis rather than computed again, and marked as up to date.
$(ECO_IR)/%_slice.tsv: $(RELEASED_IR)/%_slice.tsv
	@mkdir -p $(@D)
	cp $< $@

eco-analysis: eco-inputs $(ECO_IR)/shift_slice.tsv $(ECO_IR)/bist_slice.tsv
	$(MAKE) -f flow/analysis.mk TOP=$(ECO_TOP) SLICE=$(SLICE) ANALYSIS=$(ECO_ANALYSIS) \
	  -o $(ECO_IR)/shift_slice.tsv -o $(ECO_IR)/bist_slice.tsv \
	  flat-timing shift-skew shift-skew-test ir-shift-top ir-bist-top cell-counts

# make -f voq/voq.mk TARGET, from the repository's root
# release 2.0, the queued crossbar: release 1.3's patched RTL with the modules of voq/rtl
# laid over it, and release 1.3's patched bench with the bench patch of release 2.0

VERILATOR ?= verilator

VOQ_BUILD := build/voq
VOQ_SRC := $(VOQ_BUILD)/src
RELEASE_SRC := build/count/src
VOQ_DESIGN := voq/bmu.json

.PHONY: voq-src voq-copies voq-lint FORCE

# sources
# release 1.3's copies first, then the layers of release 2.0
voq-src:
	$(MAKE) -f eco/count.mk count-src
	$(MAKE) -f voq/voq.mk voq-copies

voq-copies: $(VOQ_SRC)/rtl.stamp $(VOQ_SRC)/tb.stamp

# Each copy is built in a folder of its own and replaced, with its stamp renewed, only
# when its content changes. The rules run every time, so that a file taken out of voq/rtl
# or a bench patch taken away also reaches the copy.
VOQ_LAYER_rtl = cp voq/rtl/*.sv $(VOQ_SRC)/new-rtl/rtl/
VOQ_LAYER_tb = $(if $(wildcard voq/tb.patch),cd $(VOQ_SRC)/new-tb && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/voq/tb.patch)

define voq_copy
$(VOQ_SRC)/$(1).stamp: FORCE
	test -f $(RELEASE_SRC)/$(1).stamp
	rm -rf $(VOQ_SRC)/new-$(1)
	mkdir -p $(VOQ_SRC)/new-$(1)
	cp -r $(RELEASE_SRC)/$(1) $(VOQ_SRC)/new-$(1)/
	$(VOQ_LAYER_$(1))
	if diff -r -q $(VOQ_SRC)/new-$(1)/$(1) $(VOQ_SRC)/$(1) > /dev/null 2>&1; then \
	  rm -rf $(VOQ_SRC)/new-$(1); test -f $$@ || touch $$@; \
	else \
	  rm -rf $(VOQ_SRC)/$(1); mv $(VOQ_SRC)/new-$(1)/$(1) $(VOQ_SRC)/$(1); rm -rf $(VOQ_SRC)/new-$(1); touch $$@; \
	fi
endef
$(eval $(call voq_copy,rtl))
$(eval $(call voq_copy,tb))

# lint
# the design's files as the description lists them, with the models of the macros and cells
# that it instantiates; the waivers in voq/lint.vlt cover those models and the package
VOQ_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(VOQ_DESIGN)"))["files"]))')
VOQ_LINT_MODELS = $(sort $(wildcard sim/macros/*.v)) sim/cells/asap7_cells.v

voq-lint: voq-src
	$(VERILATOR) --lint-only -Wall --top-module bmu voq/lint.vlt $(VOQ_RTL) $(VOQ_LINT_MODELS)

# layout of the top
# release 1.3's slice of the 800 MHz grade by its signed-off views, chains and GDS (its
# floorplan record is the released slice's, which release 1.3's ECO keeps), the top
# synthesized and laid out anew in build/voq/bmu at the eight threads of the released
# layouts; its clock gates stay out of the scan swap, with their test enables on scan_en
VOQ_TOP := $(VOQ_BUILD)/bmu
VOQ_SLICE := build/count/bmu_slice
VOQ_THREADS := 8
VOQ_TOP_SETTINGS = TOP_BUILD=$(VOQ_TOP) "TOP_RTL=$(VOQ_RTL)" TOP_SCAN_SWAP=voq/top_scan_swap.tcl \
  SLICE_VIEWS=$(VOQ_SLICE)/views SLICE_CHAINS=$(VOQ_SLICE)/scan_chains.txt SLICE_GDS=$(VOQ_SLICE)/final.gds \
  PNR_THREADS=$(VOQ_THREADS) SYNTH_THREADS=$(VOQ_THREADS)

.PHONY: voq-slice voq-synth voq-trial

voq-slice:
	$(MAKE) -f eco/count.mk count-slice

voq-synth: voq-src voq-slice
	$(MAKE) -f flow/top.mk $(VOQ_TOP_SETTINGS) top-synth

# the trial: placement and global route, judged before detailed routing
voq-trial: voq-synth
	$(MAKE) -f flow/top.mk $(VOQ_TOP_SETTINGS) top-global-route

# the RTL's internal checks that apply to release 2.0, bound into its bench
.PHONY: voq-checks
voq-checks:
	$(MAKE) -f tests/checks/checks.mk checks-bmu_voq

# failure test of release 2.0's checks in CI
# The response store without the line that drives its free entries stores no response that
# must wait: the lint must name the undriven net, and the bench's workload run must fail on
# the responses that follow. Outside CI, since it takes a bench build of its own.
include tb/tb.mk

VOQ_FAULT := $(VOQ_BUILD)/fault
VOQ_FAULT_FILE := bmu_top_response_store.sv
VOQ_FAULT_LINE := assign free = ~valid_q | removed;
VOQ_FAULT_RTL = $(subst $(VOQ_SRC)/,$(VOQ_FAULT)/,$(VOQ_RTL))
VOQ_FAULT_TB = $(addprefix $(VOQ_FAULT)/tb/,bmu_tb_pkg.sv bmu_ref_model.sv bmu_tb.sv)

.PHONY: voq-fault-test
voq-fault-test: voq-src
	rm -rf $(VOQ_FAULT)
	mkdir -p $(VOQ_FAULT)
	cp -r $(VOQ_SRC)/rtl $(VOQ_SRC)/tb $(VOQ_FAULT)/
	test "$$(grep -c -x -F '  $(VOQ_FAULT_LINE)' $(VOQ_FAULT)/rtl/$(VOQ_FAULT_FILE))" = 1
	grep -v -x -F '  $(VOQ_FAULT_LINE)' $(VOQ_FAULT)/rtl/$(VOQ_FAULT_FILE) > $(VOQ_FAULT)/planted.sv
	mv $(VOQ_FAULT)/planted.sv $(VOQ_FAULT)/rtl/$(VOQ_FAULT_FILE)
	! $(VERILATOR) --lint-only -Wall --top-module bmu voq/lint.vlt $(VOQ_FAULT_RTL) $(VOQ_LINT_MODELS) \
	  > $(VOQ_FAULT)/lint.log 2>&1
	grep -m1 "UNDRIVEN.*Signal is not driven: 'free'" $(VOQ_FAULT)/lint.log
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -Mdir $(VOQ_FAULT)/obj -o ../bmu_tb -j $(BENCH_JOBS) \
	  $(VOQ_FAULT_RTL) $(BENCH_MODELS) $(VOQ_FAULT_TB) > $(VOQ_FAULT)/build.log 2>&1 \
	  || { tail -n 40 $(VOQ_FAULT)/build.log; exit 1; }
	! $(VOQ_FAULT)/bmu_tb +test=workload +period_ns=1.25 > $(VOQ_FAULT)/workload.log 2>&1
	grep -m1 'BENCH FAIL' $(VOQ_FAULT)/workload.log

VERILATOR ?= verilator

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 8

# the design's own file list, globs expanded in order
BENCH_RTL ?= $(shell python3 -c 'import glob, json; \
  files = json.load(open("designs/bmu.json"))["files"]; \
  print(" ".join(path for pattern in files for path in sorted(glob.glob(pattern))))')
BENCH_MODELS = sim/macros/bmu_sram_batch.sv $(sort $(wildcard sim/macros/*.v)) sim/cells/asap7_cells.v
BENCH_TB = tb/bmu_tb_pkg.sv tb/bmu_ref_model.sv tb/bmu_tb.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

# a run is a test name and an optional seed after a dash
BENCH_RUNS = workload random-1 random-2 partial_close contention exhaust ecc bist \
  core_reset apb_reset cases irq

bench_test = $(firstword $(subst -, ,$(1)))
bench_seed = $(or $(word 2,$(subst -, ,$(1))),1)
bench_args = +test=$(call bench_test,$(1))$(if $(word 2,$(subst -, ,$(1))), \
  +seed=$(call bench_seed,$(1)))

# the SRAM models take the bench's batch probe only with this define
BENCH_DEFINES = +define+BMU_SRAM_BATCH

BENCH_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module bmu_tb $(BENCH_DEFINES)

# a log passes when its last line from the bench says BENCH PASS and nothing failed
define bench_verdict
for run in $(BENCH_RUNS); do \
  log=$(1)/$$run.log; \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && \
     ! grep -q -E 'BENCH FAIL|%Error|%Fatal|FATAL|ERROR|Assertion failed' $$log; then \
    echo "pass  $$run"; \
  else \
    echo "FAIL  $$run ($$log)"; failed=1; \
  fi; \
done; \
test -z "$$failed"
endef

.PHONY: bench bench-sim bench-build

bench-build: $(BENCH_DIR)/verilator/bmu_tb

$(BENCH_DIR)/verilator/bmu_tb: $(BENCH_FILES) tb/tb.mk
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator -o bmu_tb \
	  -j $(BENCH_JOBS) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/verilator/build.log; exit 1; }

$(BENCH_DIR)/verilator/%.log: $(BENCH_DIR)/verilator/bmu_tb
	-$< $(call bench_args,$*) +period_ns=1.25 > $@ 2>&1

bench: $(BENCH_RUNS:%=$(BENCH_DIR)/verilator/%.log)
	@$(call bench_verdict,$(BENCH_DIR)/verilator)

# SIM comes from tools/tools.mk and takes -f, --top, --seed and plusargs
$(BENCH_DIR)/sim/bench.f: $(BENCH_FILES) tb/tb.mk
	@mkdir -p $(BENCH_DIR)/sim
	@printf '%s\n' $(BENCH_DEFINES) $(BENCH_FILES) > $@

$(BENCH_DIR)/sim/%.log: $(BENCH_DIR)/sim/bench.f
	@test -n "$(SIM)" || { echo "SIM is not set, see tools/tools.mk"; exit 1; }
	-$(SIM) -f $< --top bmu_tb --seed $(call bench_seed,$*) $(call bench_args,$*) \
	  +period_ns=1.25 > $@ 2>&1

bench-sim: $(BENCH_RUNS:%=$(BENCH_DIR)/sim/%.log)
	@$(call bench_verdict,$(BENCH_DIR)/sim)

# The batch check must fail on a page-state SRAM wrapper that takes every BIST batch.
BATCH_TEST_DIR = $(BENCH_DIR)/batch_test
BATCH_TEST_RAM = $(BATCH_TEST_DIR)/bmu_sram_256x34.sv

.PHONY: bench-batch-test

$(BATCH_TEST_RAM): rtl/bmu_sram_256x34.sv
	@mkdir -p $(@D)
	sed 's/bist_sel ? bist_ce : ce/bist_sel ? 1'"'"'b1 : ce/' $< > $@
	@! cmp -s $< $@ || { echo "the enable was not planted in $@"; rm -f $@; exit 1; }

$(BATCH_TEST_DIR)/bmu_tb: $(BATCH_TEST_RAM) $(BENCH_FILES) tb/tb.mk
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -Mdir $(BATCH_TEST_DIR)/obj -o ../bmu_tb -j $(BENCH_JOBS) \
	  $(subst rtl/bmu_sram_256x34.sv,$(BATCH_TEST_RAM),$(BENCH_FILES)) > $(BATCH_TEST_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BATCH_TEST_DIR)/build.log; exit 1; }

bench-batch-test: $(BATCH_TEST_DIR)/bmu_tb
	! $< +test=bist +period_ns=1.25 > $(BATCH_TEST_DIR)/bist.log 2>&1
	grep -m1 'outside every batch' $(BATCH_TEST_DIR)/bist.log

# test mode, in a bench of its own
TEST_MODE_DIR = $(BENCH_DIR)/test_mode
TEST_MODE_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/bmu_tb_pkg.sv tb/bmu_test_mode_tb.sv
TEST_MODE_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module bmu_test_mode_tb

.PHONY: bench-test-mode bench-test-mode-test

$(TEST_MODE_DIR)/%/bmu_test_mode_tb:
	@mkdir -p $(@D)
	$(VERILATOR) $(TEST_MODE_FLAGS) -Mdir $(@D)/obj -o ../bmu_test_mode_tb -j $(BENCH_JOBS) \
	  $(TEST_MODE_SOURCES) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

$(TEST_MODE_DIR)/design/bmu_test_mode_tb: TEST_MODE_SOURCES = $(TEST_MODE_FILES)
$(TEST_MODE_DIR)/design/bmu_test_mode_tb: $(TEST_MODE_FILES) tb/tb.mk

bench-test-mode: $(TEST_MODE_DIR)/design/bmu_test_mode_tb
	$< +test=capture +period_ns=1.25 > $(TEST_MODE_DIR)/capture.log 2>&1 \
	  || { tail -n 5 $(TEST_MODE_DIR)/capture.log; exit 1; }
	grep -x 'BENCH PASS' $(TEST_MODE_DIR)/capture.log

# With every clock multiplexer's select held on its functional clock, the bench must fail.
TEST_MODE_MUX = $(TEST_MODE_DIR)/planted/bmu_clock_mux.sv

$(TEST_MODE_MUX): rtl/bmu_clock_mux.sv
	@mkdir -p $(@D)
	sed 's/\.A (test_mode),/.A (1'"'"'b0),/' $< > $@
	@! cmp -s $< $@ || { echo "the select was not planted in $@"; rm -f $@; exit 1; }

$(TEST_MODE_DIR)/planted/bmu_test_mode_tb: TEST_MODE_SOURCES = \
  $(subst rtl/bmu_clock_mux.sv,$(TEST_MODE_MUX),$(TEST_MODE_FILES))
$(TEST_MODE_DIR)/planted/bmu_test_mode_tb: $(TEST_MODE_MUX) $(TEST_MODE_FILES) tb/tb.mk

bench-test-mode-test: $(TEST_MODE_DIR)/planted/bmu_test_mode_tb
	! $< +test=capture +period_ns=1.25 > $(TEST_MODE_DIR)/planted.log 2>&1
	grep -m1 'BENCH FAIL' $(TEST_MODE_DIR)/planted.log

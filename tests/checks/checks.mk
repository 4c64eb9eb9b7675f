# make -f tests/checks/checks.mk TARGET, from the repository's root
# the RTL's internal checks, bound into the locked bench of a release's sources

include tb/tb.mk

.NOTPARALLEL:

CHECKS_BUILD := build/checks
CHECKS_ALL := $(addprefix tests/checks/,link_in_checks.sv port_buffer_checks.sv tag_fifo_checks.sv \
  alloc_slice_checks.sv slice_bank_checks.sv slice_ring_checks.sv)

# Release 2.0 has no port buffers, and its responses enter a store that pops the tag FIFO
# itself, so the FIFO's check of a pop while empty stands for the response check there.
CHECKS_VOQ := $(filter-out %/port_buffer_checks.sv %/alloc_slice_checks.sv,$(CHECKS_ALL))

# releases
# $(call checks_release,NAME,SOURCES,PERIOD_NS,MAKE ARGUMENTS FOR THE SOURCES,CHECKS) gives
# checks-NAME, the twelve runs with the checks bound, checks-test-NAME, the failure test, and
# drain-stall-NAME, the bench's drain-stall run from many starts on the same build. NAME is
# the release's sign-off configuration, whose bench rows in signoff/pending are misses here
# as well.
define checks_release
.PHONY: checks-$(1) checks-test-$(1) drain-stall-$(1)
checks-$(1) checks-test-$(1) drain-stall-$(1):
	$(if $(strip $(4)),$$(MAKE) $(4))
	$$(MAKE) -f tests/checks/checks.mk $$(patsubst %-$(1),%-run,$$@) CHECKS_NAME=$(1) \
	  CHECKS_SRC=$(2) CHECKS_PERIOD=$(3) "CHECKS_FILES=$(or $(strip $(5)),$(CHECKS_ALL))"
endef

$(eval $(call checks_release,bmu,.,1.25))
$(eval $(call checks_release,bmu_eco,build/eco/src,1.25,-f eco/eco.mk eco-src))
$(eval $(call checks_release,bmu_1ghz,build/1ghz/src,1.0,-f grade/grade.mk grade-src))
$(eval $(call checks_release,bmu_count,build/count/src,1.25,-f eco/count.mk count-src))
$(eval $(call checks_release,bmu_1ghz_count,build/count/1ghz/src,1.0,-f eco/count.mk count-src))
$(eval $(call checks_release,bmu_voq,build/voq/src,1.25,-f voq/voq.mk voq-src,$(CHECKS_VOQ)))

# one release's build and runs, with the variables set by its line above
CHECKS_NAME ?= bmu
CHECKS_SRC ?= .
CHECKS_PERIOD ?= 1.25
CHECKS_FILES ?= $(CHECKS_ALL)
CHECKS_DIR = $(CHECKS_BUILD)/$(CHECKS_NAME)

checks_rtl = $(1)/rtl/bmu_pkg.sv $(filter-out $(1)/rtl/bmu_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
CHECKS_TB = $(addprefix $(CHECKS_SRC)/tb/,bmu_tb_pkg.sv bmu_ref_model.sv bmu_tb.sv)
CHECKS_SOURCES = $(call checks_rtl,$(CHECKS_SRC)) $(BENCH_MODELS) $(CHECKS_TB) $(CHECKS_FILES)

# the file list is kept in a file that changes only with it, so that a release's build
# follows its list of checks
.PHONY: FORCE
$(CHECKS_DIR)/%/sources.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS_DIR)/bench/sources.txt: SOURCES = $(CHECKS_SOURCES)

$(CHECKS_DIR)/bench/bmu_tb: $(CHECKS_DIR)/bench/sources.txt $(CHECKS_SOURCES) tb/tb.mk tests/checks/checks.mk
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../bmu_tb -j $(BENCH_JOBS) \
	  $(CHECKS_SOURCES) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

# A run takes the release's period, and the pass rule is the bench's own. The runs go side
# by side, BENCH_JOBS at a time, since the file is not parallel, and each is made again on
# every call.
CHECKS_RUN_ARGS := $(foreach run,$(BENCH_RUNS),$(run):$(subst $(eval) ,:,$(strip $(call bench_args,$(run)))))

define checks_runs
printf '%s\n' $(CHECKS_RUN_ARGS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
  'run=$${1%%:*}; args=$$(echo "$${1#*:}" | tr : " "); $(CHECKS_DIR)/bench/bmu_tb $$args +period_ns=$(CHECKS_PERIOD) > $(CHECKS_DIR)/bench/$$run.log 2>&1 || true' sh {}
endef

comma := ,
pending_key = run/test=$(call bench_test,$(1))$(if $(word 2,$(subst -, ,$(1))),$(comma)seed=$(call bench_seed,$(1)))
CHECKS_PENDING := $(shell awk '$$1 ~ /^$(CHECKS_NAME):bench:/ { sub(/^[^:]*:bench:/, "", $$1); print $$1 }' signoff/pending)
CHECKS_MISSES := $(foreach run,$(BENCH_RUNS),$(if $(filter $(call pending_key,$(run)),$(CHECKS_PENDING)),$(run)))
CHECKS_LOGS := $(BENCH_RUNS:%=$(CHECKS_DIR)/bench/%.log)

# A listed miss still fails the target when a bound check fires in it, or when it passes
# and its row is out of date.
.PHONY: checks-run checks-test-run
checks-run: BENCH_RUNS := $(filter-out $(CHECKS_MISSES),$(BENCH_RUNS))
checks-run: $(CHECKS_DIR)/bench/bmu_tb
	rm -f $(CHECKS_LOGS)
	$(checks_runs)
	@status=0; \
	$(call bench_verdict,$(CHECKS_DIR)/bench) || status=1; \
	for run in $(CHECKS_MISSES); do \
	  log=$(CHECKS_DIR)/bench/$$run.log; \
	  if grep -q 'Assertion failed in [^:]*_checks:' $$log; then \
	    echo "FAIL  $$run, a bound check fired ($$log)"; status=1; \
	  elif [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "FAIL  $$run passes, and its row in signoff/pending is out of date"; status=1; \
	  else \
	    echo "miss  $$run, listed in signoff/pending ($$log)"; \
	  fi; \
	done; \
	grep -h 'Assertion failed in [^:]*_checks:' $(CHECKS_LOGS) | head -n 5; \
	exit $$status

# failure test
# the bank's update queue reports full never, so that dispatch overflows it; the run must
# fail on the check's message
PLANTED_FILE := bmu_slice_bank.sv
PLANTED_RUN := workload
PLANTED_MESSAGE := update queue overflow
PLANTED_DIR = $(CHECKS_DIR)/planted
PLANTED_SOURCES = $(subst $(CHECKS_SRC)/rtl/$(PLANTED_FILE),$(PLANTED_DIR)/$(PLANTED_FILE),$(CHECKS_SOURCES))

$(PLANTED_DIR)/$(PLANTED_FILE): $(CHECKS_SRC)/rtl/$(PLANTED_FILE)
	@mkdir -p $(@D)
	sed 's/assign queue_full = .*;/assign queue_full = 1'"'"'b0;/' $< > $@
	@! cmp -s $< $@ || { echo "the fault was not planted in $@"; rm -f $@; exit 1; }

$(PLANTED_DIR)/sources.txt: SOURCES = $(PLANTED_SOURCES)

$(PLANTED_DIR)/bmu_tb: $(PLANTED_DIR)/sources.txt $(PLANTED_SOURCES) tb/tb.mk tests/checks/checks.mk
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../bmu_tb -j $(BENCH_JOBS) \
	  $(PLANTED_SOURCES) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

checks-test-run: $(PLANTED_DIR)/bmu_tb
	! $< $(call bench_args,$(PLANTED_RUN)) +period_ns=$(CHECKS_PERIOD) > $(PLANTED_DIR)/$(PLANTED_RUN).log 2>&1
	grep -m1 'Assertion failed.*$(PLANTED_MESSAGE)' $(PLANTED_DIR)/$(PLANTED_RUN).log

# drain-stall run
# Starts 1 to 200 run side by side, since the file is not parallel. A release's row
# own:drain_stall:NAME in signoff/pending lists its misses of the window after the drain.
DRAIN_STALL_STARTS := 200
DRAIN_STALL_DIR = $(CHECKS_DIR)/drain_stall
DRAIN_STALL_LISTED := $(shell awk '$$1 == "own:drain_stall:$(CHECKS_NAME)"' signoff/pending)

.PHONY: drain-stall-run
drain-stall-run: $(CHECKS_DIR)/bench/bmu_tb
	rm -rf $(DRAIN_STALL_DIR)
	mkdir -p $(DRAIN_STALL_DIR)
	seq 1 $(DRAIN_STALL_STARTS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  '$< +test=drain_stall +seed={} +period_ns=$(CHECKS_PERIOD) > $(DRAIN_STALL_DIR)/{}.log 2>&1 || true'
	python3 tests/checks/drain_stall.py --dir $(DRAIN_STALL_DIR) --seeds $(DRAIN_STALL_STARTS) \
	  --name $(CHECKS_NAME) $(if $(DRAIN_STALL_LISTED),--listed)

# hand-off constraints of one level, whose makefile sets the other HANDOFF_ names and SDC_FILE

# setup is signed off at the slow corner and hold at the fast one
HANDOFF_SETUP_CORNER := slow
HANDOFF_HOLD_CORNER := fast
HANDOFF_TOLERANCE_PS := 0.1
HANDOFF_THREADS := 4

HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(mode).sdc)
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_RESULTS := $(foreach mode,$(HANDOFF_MODES),$(foreach set,project handoff, \
  $(HANDOFF_CHECK)/$(HANDOFF_LEVEL)_$(mode)_$(set).txt))
HANDOFF_LOAD_SCRIPTS := $(FLOW_DIR)/$(HANDOFF_LOAD) $(FLOW_DIR)/timing.tcl

# The rules name the parasitics, which no rule makes, and not the routed database or its DEF,
# so the layout is read as it stands and never rebuilt, also where the flow runs at another
# thread count.
$(HANDOFF_DIR)/%: PNR_THREADS := $(HANDOFF_THREADS)

HANDOFF_SESSION = SDC_FILE=$(SDC_FILE) CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LOAD=$(HANDOFF_LOAD) \
  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_SETUP_CORNER=$(HANDOFF_SETUP_CORNER) HANDOFF_HOLD_CORNER=$(HANDOFF_HOLD_CORNER)

# one file for each mode
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.sdc: $(HANDOFF_SPEF) $(SDC_FILE) scripts/handoff_sdc.tcl $(HANDOFF_LOAD_SCRIPTS)
	@mkdir -p $(@D)
	layout=$$(sha256sum < $(HANDOFF_DEF)) && constraints=$$(sha256sum < $(SDC_FILE)) && \
	SIGNOFF_MODE=$* HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_SDC=$@ $(HANDOFF_SESSION) \
	HANDOFF_LAYOUT="$(HANDOFF_DEF), sha256 $${layout%% *}" HANDOFF_SOURCE="$(SDC_FILE), sha256 $${constraints%% *}" \
	  $(call PNR_RUN,scripts/handoff_sdc.tcl,$(@:.sdc=.log)) > /dev/null || { tail -5 $(@:.sdc=.log); exit 1; }

# read-back
# each set of constraints in a session of its own, set up alike
$(HANDOFF_CHECK)/$(HANDOFF_LEVEL)_%_project.txt: $(HANDOFF_SPEF) $(SDC_FILE) scripts/handoff_sdc_slack.tcl $(HANDOFF_LOAD_SCRIPTS)
	@mkdir -p $(@D)
	SIGNOFF_MODE=$* CHECK_CONSTRAINTS=project CHECK_RESULT=$@ $(HANDOFF_SESSION) \
	  $(call PNR_RUN,scripts/handoff_sdc_slack.tcl,$(@:.txt=.log)) > /dev/null || { tail -5 $(@:.txt=.log); exit 1; }

$(HANDOFF_CHECK)/$(HANDOFF_LEVEL)_%_handoff.txt: $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.sdc $(HANDOFF_SPEF) \
  scripts/handoff_sdc_slack.tcl $(HANDOFF_LOAD_SCRIPTS)
	@mkdir -p $(@D)
	SIGNOFF_MODE=$* CHECK_CONSTRAINTS=handoff CHECK_SDC=$< CHECK_RESULT=$@ $(HANDOFF_SESSION) \
	  $(call PNR_RUN,scripts/handoff_sdc_slack.tcl,$(@:.txt=.log)) > /dev/null || { tail -5 $(@:.txt=.log); exit 1; }

# the table of both sets, judged
define handoff_compare
	python3 scripts/handoff_sdc_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
	  $(foreach mode,$(HANDOFF_MODES),--run $(HANDOFF_LEVEL) $(mode) \
	    $(HANDOFF_CHECK)/$(HANDOFF_LEVEL)_$(mode)_project.txt $(HANDOFF_CHECK)/$(HANDOFF_LEVEL)_$(mode)_handoff.txt)
endef

# The check must fail on a copy of the functional file with one port renamed, and on one with
# one output budget raised by 10 ps.
HANDOFF_TEST := $(HANDOFF_DIR)/test
HANDOFF_TEST_SDC := $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_func.sdc
HANDOFF_TEST_PROJECT := $(HANDOFF_CHECK)/$(HANDOFF_LEVEL)_func_project.txt

define handoff_failure_test
	@mkdir -p $(HANDOFF_TEST)
	python3 tests/alter_sdc.py rename-port $(HANDOFF_TEST_SDC) $(HANDOFF_TEST)/renamed.sdc
	python3 tests/alter_sdc.py raise-budget $(HANDOFF_TEST_SDC) $(HANDOFF_TEST)/raised.sdc
	@for case in renamed raised; do \
	  SIGNOFF_MODE=func CHECK_CONSTRAINTS=handoff CHECK_SDC=$(HANDOFF_TEST)/$$case.sdc \
	  CHECK_RESULT=$(HANDOFF_TEST)/$$case.txt $(HANDOFF_SESSION) \
	    $(call PNR_RUN,scripts/handoff_sdc_slack.tcl,$(HANDOFF_TEST)/$$case.log) > /dev/null || exit 1; \
	  if python3 scripts/handoff_sdc_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
	    --run $(HANDOFF_LEVEL) func $(HANDOFF_TEST_PROJECT) $(HANDOFF_TEST)/$$case.txt > $(HANDOFF_TEST)/$$case.out; then \
	    cat $(HANDOFF_TEST)/$$case.out; echo "the read-back check passed the $$case file"; exit 1; \
	  fi; \
	  grep '^FAIL' $(HANDOFF_TEST)/$$case.out; \
	done
	@echo "the read-back check fails on a renamed port and on a raised budget, as it should"
endef

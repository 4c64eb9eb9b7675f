# hand-off constraints of one level, whose makefile sets the other HANDOFF_ names and SDC_FILE

HANDOFF_THREADS := 4

HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(mode).sdc)
HANDOFF_LOAD_SCRIPTS := $(FLOW_DIR)/$(HANDOFF_LOAD) $(FLOW_DIR)/timing.tcl

# The rules name the parasitics, which no rule makes, and not the routed database or its DEF,
# so the layout is read as it stands and never rebuilt, also where the flow runs at another
# thread count.
$(HANDOFF_DIR)/%: PNR_THREADS := $(HANDOFF_THREADS)

HANDOFF_SESSION = SDC_FILE=$(SDC_FILE) CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LOAD=$(HANDOFF_LOAD) \
  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF)

# one file for each mode
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.sdc: $(HANDOFF_SPEF) $(SDC_FILE) scripts/handoff_sdc.tcl $(HANDOFF_LOAD_SCRIPTS)
	@mkdir -p $(@D)
	layout=$$(sha256sum < $(HANDOFF_DEF)) && constraints=$$(sha256sum < $(SDC_FILE)) && \
	SIGNOFF_MODE=$* HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_SDC=$@ $(HANDOFF_SESSION) \
	HANDOFF_LAYOUT="$(HANDOFF_DEF), sha256 $${layout%% *}" HANDOFF_SOURCE="$(SDC_FILE), sha256 $${constraints%% *}" \
	  $(call PNR_RUN,scripts/handoff_sdc.tcl,$(@:.sdc=.log)) > /dev/null || { tail -5 $(@:.sdc=.log); exit 1; }

# tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SIM ?= $(POPPY) sim
OPENROAD ?= openroad
SIGNOFF ?= signoff

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# synthesis takes its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) $(SYNTH_SCRIPT)
TOP_SYNTH_RUN = $(GATESYN) tools/top_synth.tcl

# a synthesis log: a constraint that did not run stops the flow, and the size and slack note is shown
SYNTH_LOG_CHECK = ! grep -E 'SDC-002' $(1) || { echo "synthesis: the constraints did not run whole"; exit 1; }; \
  grep -E 'FLOW-04[0-2]' $(1) || true

# one layout stage: $(call PNR_RUN,script,log)
PNR_RUN = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# a check script in plain OpenROAD, for stage results written as DEF
OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# the congestion table of a global route, from its log
ROUTE_CONGESTION = grep -A12 'GRT-0096' $(1)

# versions, recorded with each synthesis
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(OPENROAD) -version

# equivalence
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each
# job runs in the real folder with its inputs in in/
EQUIV_REFERENCE = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  -o $(4) --findings $(4).findings $(5)
EQUIV_JOB = tools/eqcheck_job.sh
EQUIV_RUN = ( cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 )
EQUIV_VERDICT = grep -h 'Verdict' $(1)/eqcheck.out

# one module from a reset, with registers free: a reference of the RTL against a netlist of a changed copy
# $(call SYNTH_MODULE,top,libraries,netlist,sources) keeps each register's polarity, with no constraints
SYNTH_MODULE = $(GATESYN) --top $(1) $(addprefix --lib ,$(2)) --threads 1 --same-polarity -o $(3) $(4)
EQUIV_RESET_JOB = tools/eqcheck_reset_job.sh

# netlist simulation
# $(call SIM_COMPILE,top,file list,folder) builds folder/run, a two-state program
# $(call SIM_FOUR_STATE,top,file list) runs from X
SIM_THREADS ?= 4
SIM_COMPILE = $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module $(1) -f $(2) -Mdir $(3) -o run -j $(SIM_THREADS)
SIM_RANDOM_START = +verilator+rand+reset+2 +verilator+seed+$(1)
SIM_FOUR_STATE = $(SIM) -f $(2) --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

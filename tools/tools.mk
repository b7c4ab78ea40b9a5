# CPUS
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

# SYNTHESIS
SYNTH := $(PIN) gatesyn tools/synth.tcl
SYNTH_SCRIPT := tools/synth.tcl
# the line of the synthesis log that gives cells, registers and the estimated slack
SYNTH_SUMMARY := grep -h "FLOW-040"

# LAYOUT
PNR := $(PIN) laypnr -threads $(THREADS) -exit

# A new version of either tool runs every stage again.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null) $(shell laypnr -version 2>/dev/null)

# HOOKS
export POST_READ_TCL := $(CURDIR)/tools/hooks/post_read.tcl
export POST_PLACE_TCL := $(CURDIR)/tools/hooks/post_place.tcl
export PRE_VIEWS_TCL := $(CURDIR)/tools/hooks/pre_views.tcl

# The router's timer against sign-off's on the same parasitics (make timer-agreement):
# the hook under test, and the session's command.
AGREEMENT_HOOK ?= $(CURDIR)/tools/hooks/post_read_separate_inputs.tcl
FLOW_TIMER := $(PIN) laypnr -threads $(THREADS) -exit

# A new build may time the inputs of a gate one by one, as sign-off does. The released
# base takes the default.
TIMER_INPUTS ?= joint
ifeq ($(TIMER_INPUTS),separate)
export POST_READ_TCL := $(CURDIR)/tools/hooks/post_read_separate_inputs.tcl
endif

# EQUIVALENCE
EQUIV := $(PIN) python3 tools/equiv.py

# FOUR-STATE SIMULATION
FOUR_STATE_SIM := poppy sim --threads 1

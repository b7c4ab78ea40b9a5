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

# EQUIVALENCE
EQUIV := $(PIN) python3 tools/equiv.py

# FOUR-STATE SIMULATION
FOUR_STATE_SIM := poppy sim --threads 1

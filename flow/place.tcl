source $::env(FLOW_DIR)/common.tcl

read_views
read_db $results/scan.odb
read_timing_setup
run_hook POST_READ_TCL

# Signals stay on M7 and below, and M8 and M9 carry power alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/stitch.tcl
global_connect

# PORTS AND DESIGN RULES
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# TIMING REPAIR
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
global_connect
estimate_parasitics -placement

report_stage placed
run_hook POST_PLACE_TCL
save_stage placed

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_views $::env(CORNERS)
read_db $results/grouted.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
detailed_route -output_drc $reports/routed.drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# TIMING REPAIR
# Setup and hold are repaired on extracted wires, and each round is routed again.
set_extraction_rules_file $platform/rcx_patterns.rules
read_timing_propagated {extract_parasitics -for_timing}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin $::env(HOLD_MARGIN)

# CHECKS
detailed_route -check_only -output_drc $reports/routed.drc.rpt
set violations [count_violations $reports/routed.drc.rpt]
set antennas [check_antennas -report_file $reports/routed.antenna.txt]

# The database is written before extraction, which drops the router's patches.
save_stage routed

# TIMING
read_timing_propagated {extract_parasitics -for_timing}
report_stage routed [dict create router_violations $violations antenna_violations $antennas]
report_clocks routed

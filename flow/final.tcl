source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_views $::env(CORNERS)
read_db $results/routed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILL
# Every row is filled, decaps first, as the kit's rule deck expects.
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
detailed_route -check_only -output_drc $reports/final.drc.rpt
set violations [count_violations $reports/final.drc.rpt]
set antennas [check_antennas -report_file $reports/final.antenna.txt]

# The database is written before extraction, which drops the router's patches.
save_stage final

# TIMING
set_extraction_rules_file $platform/rcx_patterns.rules
read_timing_propagated {extract_parasitics -for_timing}
report_stage final [dict create router_violations $violations antenna_violations $antennas]
report_clocks final

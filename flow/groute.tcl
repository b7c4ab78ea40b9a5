source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_views $::env(CORNERS)
read_db $results/cts.odb
read_timing_propagated {estimate_parasitics -placement}

# GLOBAL ROUTE
# Signals route on M2 to M7 and clocks from M4, and M8 and M9 carry power alone. A route
# that ends with overflow is kept for its report, and the detailed route refuses it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion -congestion_report_file $reports/grouted.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(GROUTE_HOLD_MARGIN)] && $::env(GROUTE_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(GROUTE_HOLD_MARGIN)
}
repair_hold groute $hold_margin
detailed_placement
global_connect

# The router's last word on overflow counts gcell edges that are short of real tracks.
# Edges over the adjusted capacity alone, in the congestion report, still route.
with_output_to_variable route_log {
  global_route -end_incremental -congestion_report_file $reports/grouted.congestion.rpt
}
puts $route_log
set overflow -1
if {[regexp {exceed the adjusted capacity[^\n]*all have free tracks} $route_log]} {
  set overflow 0
} else {
  foreach {match edges} [regexp -all -inline {(\d+) edges short of tracks} $route_log] {
    set overflow $edges
  }
}
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is expected to find
# nothing; any finding stops the detailed route.
set antennas [check_antennas -report_file $reports/grouted.antenna.txt]

set congested [count_violations $reports/grouted.congestion.rpt]
report_stage grouted [dict create overflow_edges $overflow congested_gcells $congested \
  antenna_violations $antennas]
report_clocks grouted
save_stage grouted

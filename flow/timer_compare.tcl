source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/signoff_session.tcl

# DESIGN AND CONSTRAINTS
# The hook under test comes after the constraints, as the flow's own sessions take it.
set process [read_signoff_timing $::env(AGREEMENT_CORNER) $::env(AGREEMENT_DEF) $::env(AGREEMENT_SPEF_DIR)]
run_hook AGREEMENT_TCL

# ENDPOINTS AND ARCS
# The worst path to each of the worst endpoints, and every point of those paths with its
# arrival, the clock path included, so that two readings can be set side by side.
set out $::env(AGREEMENT_OUT)
file mkdir $out
set count $::env(AGREEMENT_ENDPOINTS)
foreach {check side} {setup max hold min} {
  set name ${check}_$process
  set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set endpoints [open $out/$name.endpoints.tsv w]
  set arcs [open $out/$name.arcs.tsv w]
  puts $endpoints [join {endpoint startpoint slack_ps} "\t"]
  puts $arcs [join {endpoint index pin arrival_ps} "\t"]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    puts $endpoints [join [list $end [get_full_name [get_property $path startpoint]] \
      [format %.3f [get_property $path slack]]] "\t"]
    set index 0
    foreach point [get_property $path points] {
      puts $arcs [join [list $end $index [get_full_name [get_property $point pin]] \
        [format %.3f [get_property $point arrival]]] "\t"]
      incr index
    }
  }
  close $endpoints
  close $arcs
  set summary [open $out/$name.summary.txt w]
  puts $summary "wns_ps [format %.3f [sta::worst_slack -$side]]"
  close $summary
}

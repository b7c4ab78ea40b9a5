source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/signoff_session.tcl

# DESIGN AND CONSTRAINTS
set corner slow
if {[info exists ::env(EXPLORE_CORNER)]} { set corner $::env(EXPLORE_CORNER) }
set process [read_signoff_timing $corner $::env(EXPLORE_DEF) $::env(EXPLORE_SPEF_DIR)]

# SUMMARY
set check setup
if {[info exists ::env(EXPLORE_CHECK)]} { set check $::env(EXPLORE_CHECK) }
set side [dict get {setup max hold min} $check]
set period [get_property [get_clocks clk] period]
set name [format %s_%s_%.1f $check $process $period]
set out $::env(EXPLORE_OUT)
file mkdir $out
set summary [open $out/$name.summary.txt w]
puts $summary "period_ps [format %.1f $period]"
puts $summary "wns_ps [format %.2f [sta::worst_slack -$side]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -$side]]"

# ENDPOINTS
# One path per endpoint, the worst. Its data path runs from the startpoint (a port, or the
# clock pin of the launching register or RAM) to the endpoint, the clock tree left out.
proc clock_name {clock} {
  if {$clock eq ""} { return none }
  return [get_name $clock]
}

# The RAMs' Liberty does not mark them as macros, so they are known by their LEF class.
set ::ram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend ::ram_masters [$master getName] }
  }
}

proc on_ram {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::ram_masters}]
}

proc kind {pin} {
  if {[get_property $pin is_port]} { return port }
  if {[on_ram $pin]} { return ram }
  return register
}

set threshold 0.0
if {[info exists ::env(EXPLORE_SLACK_PS)]} { set threshold $::env(EXPLORE_SLACK_PS) }
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
set table [open $out/$name.endpoints.tsv w]
puts $table [join {endpoint end_kind end_clock startpoint start_kind start_clock slack_ps instances} "\t"]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set instances {}
  set on_data 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start_name} { set on_data 1 }
    if {!$on_data || [get_property $pin is_port]} continue
    if {[on_ram $pin]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {$instance ni $instances} { lappend instances $instance }
  }
  puts $table [join [list [get_full_name $end] [kind $end] [clock_name [get_property $path endpoint_clock]] \
    $start_name [kind $start] [clock_name [get_property $path startpoint_clock]] \
    [format %.2f [get_property $path slack]] [join $instances " "]] "\t"]
}
close $table
puts $summary "endpoints_below_[format %g $threshold]_ps [llength $paths]"
close $summary

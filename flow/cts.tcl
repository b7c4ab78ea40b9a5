source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_views $::env(CORNERS)
read_db $results/placed.odb
read_timing_setup
run_hook POST_READ_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRES
# Clock wires are estimated as M5, where the trunks run. The platform's average for all
# wires has three times the resistance and would overbuild the trees.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# RAM CLOCK OFFSET
# The RAMs ask 50 ps of hold at every corner. Their clocks are to lead the registers
# that drive them by the hold that nearly all RAM inputs miss at the fast corner under
# ideal clocks, as far as the setup slack at those inputs allows. A lead delays the
# rest of the tree, since the RAM pins cannot be reached sooner.
set block [ord::get_db_block]
set ram_clocks {}
set ram_inputs {}
set hold_slacks {}
set setup_slacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$iterm getMTerm] getName] eq $::env(RAM_CLOCK_PIN)} {
      lappend ram_clocks $pin
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ram_inputs $pin
      lappend hold_slacks [get_property $pin slack_min]
      lappend setup_slacks [get_property $pin slack_max]
    }
  }
}
set hold_slacks [lsort -real $hold_slacks]
set covered [lindex $hold_slacks [expr {int((1.0 - $::env(RAM_HOLD_COVER)) * [llength $hold_slacks])}]]
set setup_room [expr {[tcl::mathfunc::min {*}$setup_slacks] - $::env(RAM_SETUP_KEEP)}]
set ram_offset [expr {max(0.0, min(ceil(-$covered), floor($setup_room)))}]
puts [format "cts: RAM clocks to lead by %.0f ps, for the hold that %.1f%% of %d RAM inputs miss by up to %.1f ps at the fast corner, within %.1f ps of setup room" \
  $ram_offset [expr {100.0 * $::env(RAM_HOLD_COVER)}] [llength $hold_slacks] [expr {-$covered}] $setup_room]

set ram_drivers {}
foreach pin [get_fanin -to $ram_inputs -startpoints_only] {
  if {[register_pin $pin]} { lappend ram_drivers $pin }
}

# INPUT PORT REGISTERS
# Input ports are timed from the register nearest the mean arrival, with no common clock
# path, so their hold pays the early and late derates on the whole insertion delay. The
# registers that take clk inputs can be built early to pay part of it, within the window
# that sign-off allows port registers about the mean.
set data_inputs [lmap port [all_inputs -no_clocks] {
  if {[string match {scan_*} [get_full_name $port]] || [get_full_name $port] in {test_mode rst_n hresetn}} continue
  set port
}]
set input_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {![register_pin $pin]} continue
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  if {"clk" in [lmap clock [get_property $clock_pin clocks] { get_name $clock }]} {
    dict set input_registers [get_full_name $clock_pin] $clock_pin
  }
}
set input_registers [dict values $input_registers]
puts "cts: [llength $input_registers] registers take clk inputs and lead by $::env(INPUT_REGISTER_LEAD) ps"

# TREES
# Leaf clusters span the mid channel's height, the widest band of logic, and a trunk
# buffer reaches from the south edge to the mid channel. The RAM and input register
# leads are built into the tree at the slow corner, so the RAM request is scaled by a
# ratio of slow to fast insertion delay, and the tree is built once more with the
# measured ratio when the lead at the fast corner misses its aim.
set plan [exec python3 -c {
import json, sys
plan = json.load(open(sys.argv[1]))
low, high = plan["mid_channel"]
print(round(high - low), round(plan["die"][3] / 2))
} $results/floorplan_plan.json]
lassign $plan cluster_span buffer_distance
puts "cts: leaf clusters up to $cluster_span um across, trunk buffers up to $buffer_distance um apart"

proc mean_arrival {pins corner} {
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set ram_request [expr {$ram_offset * $::env(CTS_SLOW_OVER_FAST)}]
foreach build {first second} {
  set_clock_latency -$::env(INPUT_REGISTER_LEAD) $input_registers
  set_clock_latency -[format %.1f $ram_request] $ram_clocks
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $cluster_span \
    -distance_between_buffers $buffer_distance -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW) -latency_as_skew
  estimate_parasitics -placement
  set lead [expr {[mean_arrival $ram_drivers fast] - [mean_arrival $ram_clocks fast]}]
  puts [format "cts: %s tree, RAM clocks asked %.1f ps early at the slow corner lead by %.1f ps at the fast corner" \
    $build $ram_request $lead]
  if {$build eq "second" || abs($lead - $ram_offset) <= $::env(CTS_LEAD_TOLERANCE)} break
  set ram_request [expr {$ram_request * $ram_offset / max($lead, 1.0)}]
}

# PORT BUDGETS
# Port delays now count from the register nearest the mean arrival of its clock, which
# the constraints find on the propagated tree, so its wires are estimated first.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_timing_setup
run_hook POST_READ_TCL
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# SCAN CHAINS
source $::env(FLOW_DIR)/restitch.tcl
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts.skew_tree.txt

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold cts $::env(HOLD_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement

report_stage cts
report_clocks cts
run_hook POST_CTS_TCL
save_stage cts

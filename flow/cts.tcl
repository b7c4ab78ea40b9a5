source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_views $::env(CORNERS)
read_db $results/placed.odb
read_timing_setup
run_hook POST_READ_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRES
# Clock trunks run on M5 and above, whose resistance is a third of the platform's
# average for all wires, which would overbuild the trees.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# RAM CLOCK OFFSET
# The RAMs ask 50 ps of hold at every corner, which the registers that drive them give
# at the slow corner but not at the fast one. Their clocks are to lead those registers'
# by the hold that nearly all RAM inputs miss at the fast corner under ideal clocks, as
# far as the setup slack at those inputs allows, so that few of them need hold buffers.
set block [ord::get_db_block]
set rams {}
set hold_slacks {}
set setup_slacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend rams $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq $::env(RAM_CLOCK_PIN)} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend hold_slacks [get_property $pin slack_min]
    lappend setup_slacks [get_property $pin slack_max]
  }
}
set hold_slacks [lsort -real $hold_slacks]
set covered [lindex $hold_slacks [expr {int((1.0 - $::env(RAM_HOLD_COVER)) * [llength $hold_slacks])}]]
set setup_room [expr {[tcl::mathfunc::min {*}$setup_slacks] - $::env(RAM_SETUP_KEEP)}]
set ram_offset [expr {max(0.0, min(ceil(-$covered), floor($setup_room)))}]
puts [format "cts: RAM clocks to lead by %.0f ps, for the hold that %.1f%% of %d RAM inputs miss by up to %.1f ps at the fast corner, within %.1f ps of setup room" \
  $ram_offset [expr {100.0 * $::env(RAM_HOLD_COVER)}] [llength $hold_slacks] [expr {-$covered}] $setup_room]

# The RAMs leave the clock net while the tree is built, since the tree builder would
# balance them with the registers, and join it afterwards at the offset.
set clock_net [[$block findBTerm clk] getNet]
foreach ram $rams {
  [$ram findITerm $::env(RAM_CLOCK_PIN)] disconnect
}

# TREES
# Leaf clusters span the mid channel's height, the widest band of logic, and a trunk
# buffer reaches from the south edge to the mid channel.
set plan [exec python3 -c {
import json, sys
plan = json.load(open(sys.argv[1]))
low, high = plan["mid_channel"]
print(round(high - low), round(plan["die"][3] / 2))
} $results/floorplan_plan.json]
lassign $plan cluster_span buffer_distance
puts "cts: leaf clusters up to $cluster_span um across, trunk buffers up to $buffer_distance um apart"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $cluster_span \
  -distance_between_buffers $buffer_distance -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# PORT BUDGETS
# Port delays now count from the mean arrival of each clock's registers.
set ::clock_tree_built 1
read_timing_setup
run_hook POST_READ_TCL
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# RAM CLOCK TAPS
# Each RAM hangs, through a buffer at its clock pin, on the tree net within reach whose
# arrival at the fast corner, with that buffer's branch, comes closest to the mean
# arrival of the registers that drive the RAM, less the offset. The branch is first
# guessed, then measured, and the taps are chosen again with the measured branches.
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set source [get_ports clk]
  } else {
    set source [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  }
  lappend taps [list $net [clock_arrival $source fast]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::env(CTS_BUFFERS)} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

set targets {}
set branches {}
foreach ram $rams {
  set clock_pin [$ram findITerm $::env(RAM_CLOCK_PIN)]
  set inputs [lmap iterm [$ram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock_pin} continue
    get_pins "[$ram getName]/[[$iterm getMTerm] getName]"
  }]
  set times {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[register_pin $pin]} { lappend times [clock_arrival $pin fast] }
  }
  dict set targets $ram [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $ram_offset}]
  dict set branches $ram $::env(RAM_TAP_DELAY)
}

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(RAM_TAP_REACH) * $dbu}]
foreach round {guessed measured} {
  foreach ram $rams {
    set clock_pin [$ram findITerm $::env(RAM_CLOCK_PIN)]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set target [expr {[dict get $targets $ram] - [dict get $branches $ram]}]
    set best ""
    foreach tap $taps {
      lassign $tap net time
      set distance Inf
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {$distance > $reach} continue
      set miss [expr {abs($time - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss $time $distance] }
    }
    if {$best eq ""} {
      error "cts: no clock net within $::env(RAM_TAP_REACH) um of [$ram getName]"
    }
    lassign $best tap_net miss tap_time distance
    dict set tap_times $ram $tap_time

    set name "[$ram getName].clock_tap"
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [$db findMaster $::env(RAM_CLOCK_BUFFER)] $name]
      $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
      $buffer setPlacementStatus PLACED
      set branch_net [odb::dbNet_create $block $name]
      $branch_net setSigType CLOCK
      [$buffer findITerm Y] connect $branch_net
      $clock_pin connect $branch_net
    } else {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $tap_net
    puts [format "cts: %s %s on %s, %.1f ps at the fast corner for %.1f, %.1f um away" $round \
      [$ram getName] [$tap_net getName] $tap_time $target [expr {$distance / $dbu}]]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  foreach ram $rams {
    set arrival [clock_arrival [get_pins "[$ram getName]/$::env(RAM_CLOCK_PIN)"] fast]
    dict set branches $ram [expr {$arrival - [dict get $tap_times $ram]}]
  }
}

# SCAN CHAINS
source $::env(FLOW_DIR)/restitch.tcl
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts.skew_tree.txt

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement

report_stage cts
report_clocks cts
run_hook POST_CTS_TCL
save_stage cts

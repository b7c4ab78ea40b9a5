source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_views $::env(CORNERS)
read_db $results/spares.odb
read_timing_setup
run_hook POST_READ_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
# Most gates clock registers spread over much of the die. Each one goes to the centroid
# of its registers, so that its own branch starts amid them, and takes the SLVT cell of
# its size, since a gate adds its delay to every register behind it.
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL fast
  $inst swapMaster [[ord::get_db] findMaster $fast]
  incr gates
}
puts "cts: $gates clock gates at the centroids of their registers, in SLVT"

# TRUNK
# The clk pin stands on the south edge, and the tree builder would start from the centre
# of the sinks with buffers of its own every few tens of microns. The trunk instead runs
# from a root at the pin up the logic channel between the pin and the middle to a hub at the middle of
# the mid channel, in long stages of the largest buffer, and the builder starts there.
set plan [exec python3 -c {
import json, sys
plan = json.load(open(sys.argv[1]))
low, high = plan["mid_channel"]
centre = (plan["die"][0] + plan["die"][2]) / 2
channels = [(a + b) / 2 for a, b in plan["channels"]]
print(centre, (low + high) / 2, " ".join(str(x) for x in channels))
} $results/floorplan_plan.json]
set hub_x [lindex $plan 0]
set hub_y [lindex $plan 1]
set channels [lrange $plan 2 end]

set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set middle_x [expr {($pin_x + $hub_x) / 2}]
set trunk_x [lindex $channels 0]
foreach x $channels {
  if {abs($x - $middle_x) < abs($trunk_x - $middle_x)} { set trunk_x $x }
}

set sinks [lmap iterm [$clk_net getITerms] { set iterm }]
set stops [list [list $::env(CTS_ROOT_BUFFER) $pin_x $core_y]]
for {set stage 1} {$stage <= $::env(CTS_TRUNK_STAGES)} {incr stage} {
  set fraction [expr {double($stage) / ($::env(CTS_TRUNK_STAGES) + 1)}]
  lappend stops [list $::env(CTS_TRUNK_BUFFER) $trunk_x [expr {$core_y + $fraction * ($hub_y - $core_y)}]]
}
lappend stops [list $::env(CTS_TRUNK_BUFFER) $hub_x $hub_y]

set driver $clk_net
set trunk {}
foreach stop $stops {
  lassign $stop master x y
  set index [llength $trunk]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_trunk_$index]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_trunk_${index}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver
  [$inst findITerm Y] connect $net
  lappend trunk $inst
  set driver $net
  puts [format "cts: trunk %d %s at %.1f %.1f um" $index $master $x $y]
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver
}
detailed_placement
set_dont_touch [lmap inst $trunk { get_cells [$inst getName] }]

# Trunk wires are twice as wide and twice as spaced on the upper layers, where the
# tree's inner nets route, for a third of the resistance of a plain M5 wire.
create_ndr -name clk_trunk -width "$::env(CTS_TRUNK_LAYERS) *2" -spacing "$::env(CTS_TRUNK_LAYERS) *2"
foreach inst $trunk {
  assign_ndr -ndr clk_trunk -net [[[$inst findITerm Y] getNet] getName]
}
estimate_parasitics -placement

# TREE
# Buffers and gates of the tree are SLVT alone while it is built, and its leaf clusters
# are as large as the builder takes, to keep the levels below the hub few.
set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -latency_as_skew
unset_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}

# PORT BUDGETS
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_timing_setup
run_hook POST_READ_TCL
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# SCAN CHAINS
source $::env(FLOW_DIR)/restitch_b0.tcl
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts.skew_tree.txt

# PORT BUFFERS
# Placement's own buffers can leave a port driving up to 75 um of wire to the logic. A
# timing view carries such a wire as the pin's capacitance, without its resistance, so
# the chip would time the port slower than the block does. Each input port whose nearest
# cell stands beyond the reach gets a buffer at its pin, and no output port may be driven
# from beyond it. Setup repair would take the new buffers out again, so they and their
# port nets are kept from it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(PORT_BUFFER_REACH_UM) * $dbu}]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest {}
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    lappend nearest [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
  }
  if {![llength $nearest] || [tcl::mathfunc::min {*}$nearest] <= $reach} continue
  if {[get_property $port direction] ne "input"} {
    error "[get_full_name $port] is driven from [expr {[tcl::mathfunc::min {*}$nearest] / $dbu}] um"
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set net [get_nets -of_objects $port]
  insert_buffer -net [get_full_name $net] -buffer_cell $::env(PORT_BUFFER_CELL) -location [list $x $y] \
    -buffer_name port_buffer
  set_dont_touch $net
  set_dont_touch [get_cells -of_objects $net]
  puts "port buffer: [get_full_name $port], nearest cell [expr {[tcl::mathfunc::min {*}$nearest] / $dbu}] um away"
}

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold cts $::env(HOLD_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement

report_stage cts
report_clocks cts
save_stage cts

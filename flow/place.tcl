source $::env(FLOW_DIR)/common.tcl

read_views
read_db $results/scan.odb
read_timing_setup
run_hook POST_READ_TCL

# Signals stay on M7 and below, and M8 and M9 carry power alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# INGRESS FENCES
# Each selector's ingress registers are fenced at the west edge beside its own pins.
# The input budget leaves them about a third of the period once the tree's derates are
# paid, while their paths on to the compares and RAMs have most of a cycle to cross the
# band. Left free, the placer drew them up to 90 um toward the RAM address pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(ing_[a-z]+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend buses $bus [list $bit $bterm]
  }
}
set selectors [llength [dict get $buses ing_valid]]
set slots {}
dict for {bus bits} $buses {
  set width [expr {[llength $bits] / $selectors}]
  foreach entry $bits {
    lassign $entry bit bterm
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict lappend slots [expr {$bit / $width}] [$box yMin] [$box yMax]
  }
}
set fence_width [expr {int($::env(INGRESS_FENCE_WIDTH) * $dbu)}]
dict for {selector ys} $slots {
  set region [odb::dbRegion_create $block "ingress_$selector"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [tcl::mathfunc::min {*}$ys] \
    [expr {[$core xMin] + $fence_width}] [tcl::mathfunc::max {*}$ys]
  set group [odb::dbGroup_create $region "ingress_$selector"]
  foreach inst [$block getInsts] {
    if {[string first "g_selector\\\[$selector\\\].u_ingress." [$inst getName]] == 0} {
      $group addInst $inst
    }
  }
  puts "fence: selector $selector, [llength [$group getInsts]] ingress cells"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/stitch.tcl
global_connect

# PORTS AND DESIGN RULES
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# DETAILED PLACEMENT
detailed_placement
global_connect
estimate_parasitics -placement

report_stage placed
run_hook POST_PLACE_TCL
save_stage placed

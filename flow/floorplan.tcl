source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
read_timing_setup
run_hook POST_READ_TCL

# FACTS FOR THE FLOORPLAN
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    lappend macros [format {{"name": %s, "master": "%s", "width": %.4f, "height": %.4f}} \
      [json_string [$inst getName]] [$master getName] $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
  }
}
set ports {}
set directions {}
foreach bterm [$block getBTerms] {
  lappend ports [json_string [$bterm getName]]
  lappend directions "[json_string [$bterm getName]]: \"[$bterm getIoType]\""
}
set facts [open $results/floorplan_facts.json w]
puts $facts "{"
puts $facts "\"cell_area\": $cell_area,"
puts $facts [format {"site": {"name": "%s", "width": %.4f, "height": %.4f},} [$site getName] \
  [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
puts $facts "\"macros\": \[[join $macros ",\n"]\],"
puts $facts "\"ports\": \[[join $ports ", "]\],"
puts $facts "\"directions\": {[join $directions ", "]}"
puts $facts "}"
close $facts

# OUTLINE AND MACROS
puts [exec python3 $::env(FLOW_DIR)/floorplan.py $results/floorplan_facts.json $::env(FLOORPLAN_SETTINGS) \
  $results/floorplan_macros.tcl $results/floorplan_plan.json]
source $results/floorplan_macros.tcl
source $platform/openRoad/make_tracks.tcl

# PINS
puts [exec python3 $::env(FLOW_DIR)/pins.py $results/floorplan_facts.json $results/floorplan_plan.json \
  $::env(FLOORPLAN_SETTINGS) $results/floorplan_pins.tcl]
source $results/floorplan_pins.tcl

# ROWS AND TAPS
# Rows are cut round every macro, which keeps cells off its pins and edges.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook POST_FLOORPLAN_TCL
save_stage floorplan

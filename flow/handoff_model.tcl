source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_slack.tcl

# TOP AROUND THE VIEW
# The block's ports as the hand-off netlist declares them, each wired straight to the
# same pin of one instance of the timing view.
set netlist [open $::env(HANDOFF_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|endmodule)\b} $line]} {
    break
  }
}
close $netlist

set top ${design}_model
set names [lmap declaration $declarations { lindex $declaration 2 }]
set wrapper [open $::env(HANDOFF_MODEL_TOP) w]
puts $wrapper "// Written by flow/handoff_model.tcl with the ports of $::env(HANDOFF_NETLIST)"
puts $wrapper "module $top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $wrapper "  [join [concat $direction $range $name]];"
}
puts $wrapper "  $design u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# LIBRARIES AND VIEWS
set corner $::env(HANDOFF_CORNER)
read_views $corner
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_MODEL_TOP)
link_design $top

# CONSTRAINTS
# The view's delay arcs are nominal, so the derates of the constraints apply to them as
# they do to the block's own cells. Its setup and hold tables already hold the derated
# paths inside, and checks take no derate.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

write_port_slack $::env(HANDOFF_SLACK)

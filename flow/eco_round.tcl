source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_views $::env(CORNERS)
read_db $::env(ECO_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

# EDITS
# Each line names an instance and its new master. Threshold flavours of a cell share its
# footprint and pins, so the cell keeps its place and its wires.
set edits 0
set file [open $::env(ECO_EDITS)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map [list {[} {\[} {]} {\]}] $name]] }
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $master_name does not fit the place of $name ([$old getName])"
  }
  $inst swapMaster $master
  incr edits
}
close $file
puts "eco: $edits cells swapped"

# CHECKS
detailed_route -check_only -output_drc $reports/eco.drc.rpt
set violations [count_violations $reports/eco.drc.rpt]
save_stage final

# TIMING
# The round's own figures on the router's extraction, at the ECO clock.
set_extraction_rules_file $platform/rcx_patterns.rules
read_timing_propagated {extract_parasitics -for_timing}
report_stage final [dict create router_violations $violations eco_edits $edits]
report_clocks final

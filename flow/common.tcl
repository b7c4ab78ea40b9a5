set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    source $::env($name)
  }
}

# LIBRARIES
# Placement times the slow corner alone. From the clock tree on, the fast corner joins it
# for hold, and the RAMs' typical view serves every corner.
proc read_views {{corners slow}} {
  set ::corners $corners
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set cells $platform/lib/NLDM
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $::env(ASAP7_USE_VT) {
      read_liberty {*}$scene $cells/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty {*}$scene $cells/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$scene $cells/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$scene $cells/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$scene $cells/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
      read_liberty {*}$scene $cells/$macro.lib
    }
  }
}

proc read_timing_setup {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {![delay_cells_for_hold_only]} {
    unset_dont_use $::env(HOLD_CELLS)
  }
}

# HOLD REPAIR
# Where DELAY_CELLS_FOR_HOLD is set, the delay cells are freed for hold repair alone,
# since design and setup repair would otherwise take them as small buffers. Where
# HOLD_REPAIR_STAGES is set, only the stages that it names repair hold.
proc delay_cells_for_hold_only {} {
  return [expr {[info exists ::env(DELAY_CELLS_FOR_HOLD)] && $::env(DELAY_CELLS_FOR_HOLD) ne ""}]
}

proc repair_hold {stage margin} {
  if {[info exists ::env(HOLD_REPAIR_STAGES)] && $::env(HOLD_REPAIR_STAGES) ne ""
      && $stage ni $::env(HOLD_REPAIR_STAGES)} {
    puts "$stage: no hold repair, left to $::env(HOLD_REPAIR_STAGES)"
    return
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin
  if {[delay_cells_for_hold_only]} {
    set_dont_use $::env(HOLD_CELLS)
  }
}

# After the tree, port delays count from the register nearest the mean arrival of its
# clock, which the constraints find on the propagated tree. They are read again once the
# wires are estimated or extracted, by the command given.
proc read_timing_propagated {parasitics} {
  set ::clock_tree_built 1
  read_timing_setup
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  eval $parasitics
  read_timing_setup
  run_hook POST_READ_TCL
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  eval $parasitics
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS_DIR)/$name.v
}

# REPORTS
# Each stage leaves NAME.figures.txt, one figure a line, which the slack check reads.
proc report_stage {name {figures {}}} {
  set reports $::env(REPORTS_DIR)
  set hold [expr {"fast" in $::corners}]
  report_worst_slack -max -digits 1 > $reports/$name.slack.txt
  report_tns -digits 1 >> $reports/$name.slack.txt
  if {$hold} {
    report_worst_slack -min -digits 1 >> $reports/$name.slack.txt
    report_tns -min -digits 1 >> $reports/$name.slack.txt
    report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $reports/$name.hold_paths.txt
  }
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/$name.paths.txt
  report_design_area > $reports/$name.area.txt
  report_cell_usage -verbose > $reports/$name.cells.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv.txt

  # THRESHOLD SHARES
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares [open $reports/$name.vt.txt w]
  dict for {vt count} $counts {
    puts $shares [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $shares

  # FIGURES
  dict set figures cells $total
  dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]
  dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
  dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
  if {$hold} {
    dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
    dict set figures hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
  }
  check_setup -unconstrained_endpoints > $reports/$name.unconstrained.txt
  set unconstrained 0
  set file [open $reports/$name.unconstrained.txt]
  regexp {There are (\d+) unconstrained endpoints} [read $file] -> unconstrained
  close $file
  dict set figures unconstrained_endpoints $unconstrained
  set figures [dict merge $figures [layout_checks $name]]

  set out [open $reports/$name.figures.txt w]
  dict for {figure value} $figures {
    puts $out "$figure $value"
  }
  close $out
}

# Markers in a report of the router's checker, which writes an empty one for a clean
# design. A missing report counts as -1, which fails the slack check.
proc count_violations {path} {
  if {![file exists $path]} { return -1 }
  set report [open $path]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}

# LAYOUT CHECKS
# Counts of what makes a layout unusable: cells off their sites, macros loose, outside
# the core, off the grid or overlapping, and supply pins or grids that are not joined.
proc layout_checks {name} {
  set block [ord::get_db_block]
  set placement_errors [catch {check_placement -verbose \
    -report_file_name $::env(REPORTS_DIR)/$name.placement.txt}]

  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $bounds x0 y0 x1 y1
    set outside [expr {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]}]
    set off_grid [expr {$x0 % $grid || $y0 % $grid}]
    set overlaps 0
    foreach other $macros {
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { incr overlaps }
    }
    if {![$inst isFixed] || $outside || $off_grid || $overlaps} { incr illegal }
    lappend macros $bounds
  }

  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} { incr loose }
  }
  return [dict create placement_errors $placement_errors illegal_macros $illegal unconnected_supplies $loose]
}

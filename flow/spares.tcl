source $::env(FLOW_DIR)/common.tcl

read_views
read_db $results/placed.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set design_instances [llength [$block getInsts]]

# REGISTERS
# The timer counts the RAMs among its registers, and they are left out.
set registers {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GROUP MIX
set members {}
foreach name [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH) {*}$::env(SPARE_GROUP)] {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spares: $name is a dont-use cell ($pattern)"
    }
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: $name is in none of the libraries"
  }
  lappend members $master
}
lassign $members tie_low tie_high

# GROUP FOOTPRINT
# A group fills two rows, each cell taking the shorter one.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_widths {0 0}
set layout {}
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members] {
  set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
  lappend layout [list $master [lindex $row_widths $row] $row]
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# FREE ROWS
# Rows are cut round the macros and their halos at the floorplan. The fenced parts of
# the rows hold their own region's cells alone, so they are cut off as well.
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set segments [list [list [$box xMin] [$box xMax]]]
  foreach fence $fences {
    lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
    if {$fence_y0 >= [$box yMax] || $fence_y1 <= [$box yMin]} continue
    set kept {}
    foreach segment $segments {
      lassign $segment x0 x1
      if {$x0 < $fence_x0} { lappend kept [list $x0 [expr {min($x1, $fence_x0)}]] }
      if {$x1 > $fence_x1} { lappend kept [list [expr {max($x0, $fence_x1)}] $x1] }
    }
    set segments $kept
  }
  foreach segment $segments {
    dict lappend free [$box yMin] [list {*}$segment [$row getOrient]]
  }
}
set row_ys [lsort -integer [dict keys $free]]

# Lower left corner and row orientations of the nearest place where a group's two rows
# are free, for a group centred at x y.
proc free_place {x y} {
  global free row_ys row_height site_width group_width
  set best {}
  set best_distance Inf
  foreach bottom [lrange $row_ys 0 end-1] {
    set top [expr {$bottom + $row_height}]
    set dy [expr {double($top - $y)}]
    if {$dy * $dy >= $best_distance || ![dict exists $free $top]} continue
    foreach segment [dict get $free $bottom] {
      lassign $segment x0 x1 orient
      if {$x1 - $x0 < $group_width} continue
      set left [expr {min(max($x - $group_width / 2, $x0), $x1 - $group_width)}]
      set left [expr {$x0 + ($left - $x0) / $site_width * $site_width}]
      set above ""
      foreach upper [dict get $free $top] {
        lassign $upper u0 u1 upper_orient
        if {$u0 <= $left && $left + $group_width <= $u1} { set above $upper_orient }
      }
      if {$above eq ""} continue
      set dx [expr {double($left + $group_width / 2 - $x)}]
      set distance [expr {$dx * $dx + $dy * $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $bottom $orient $above]
      }
    }
  }
  return $best
}

proc nearest_distance {x y points} {
  set nearest Inf
  foreach point $points {
    lassign $point px py
    set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
  }
  return $nearest
}

# LATTICE
# A square lattice whose cells are no more than the reach times the square root of two
# across leaves no point of a cell further than the reach from its centre. Points on a
# macro or a fence move to the nearest free rows.
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($reach * sqrt(2))))}]
set lattice_rows [expr {int(ceil($core_height / ($reach * sqrt(2))))}]
set places {}
for {set j 0} {$j < $lattice_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + int(($i + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + int(($j + 0.5) * $core_height / $lattice_rows)}]
    set place [free_place $x $y]
    if {$place eq ""} {
      error "spares: no free rows for the group at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    lassign $place left bottom
    set centre [list [expr {$left + $group_width / 2}] [expr {$bottom + $row_height}]]
    if {[nearest_distance {*}$centre $registers] <= $reach} {
      lappend places $place
    }
  }
}

# GROUPS
# Inputs of the NAND gates rest on the high tie and all others on the low one, so that a
# NAND or NOR gate serves as an inverter once the tie of one input is cut. Gates and
# ties are kept from repair and fill. The flops are not, since the tree builder leaves a
# dont-touch register off the tree, and their clock pins join clk.
set clock_net [[$block findBTerm clk] getNet]
set spares {}
set group 0
foreach place $places {
  lassign $place left bottom orient upper_orient
  set low [odb::dbNet_create $block "spare_g${group}_low"]
  set high [odb::dbNet_create $block "spare_g${group}_high"]
  set counts {}
  foreach member $layout {
    lassign $member master offset row
    set function [string tolower [regsub {x[0-9].*$} [$master getName] ""]]
    set index [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    dict set counts $function [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master "spare_g${group}_${function}_$index"]
    $inst setOrient [expr {$row ? $upper_orient : $orient}]
    $inst setLocation [expr {$left + $offset}] [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[$term getIoType] eq "OUTPUT"} {
        if {$master eq $tie_low} { $iterm connect $low }
        if {$master eq $tie_high} { $iterm connect $high }
      } elseif {[$term getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {[string match NAND* [$master getName]]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    dict lappend spares $group $inst
  }
  incr group
}

# LEGALIZE
detailed_placement
check_placement
global_connect

# REACH
set centres {}
dict for {group insts} $spares {
  set xs [lmap inst $insts { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0} }]
  set ys [lmap inst $insts { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0} }]
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set farthest 0
set beyond 0
foreach register $registers {
  set distance [nearest_distance {*}$register $centres]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $reach} { incr beyond }
}
set cells [tcl::mathop::+ {*}[lmap {group insts} $spares { llength $insts }]]
puts [format "spares: %d groups from %d lattice points, %d cells (%.2f%% of %d instances), the farthest of %d registers %.1f um from a group, %d beyond the reach of %s um" \
  [dict size $spares] [expr {$columns * $lattice_rows}] $cells [expr {100.0 * $cells / $design_instances}] \
  $design_instances [llength $registers] [expr {$farthest / $dbu}] $beyond $::env(SPARE_REACH_UM)]

save_stage spares

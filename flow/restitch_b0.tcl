# SCAN CHAINS BY CLOCK AND LEAF
# Once the tree stands, the chains of each clock are ordered together so that a shift
# mostly stays within one leaf of the tree, where it needs no hold buffer.
set block [ord::get_db_block]
set first_stage $::env(SYNC_FIRST_STAGE)
array unset scan_clock_roots

# Nets reached from a net through buffers and inverters, repair's clock inverters among them.
proc scan_path_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $found} { lappend found $out }
      }
    }
  }
  return $found
}

# Port at the root of a clock net, through the tree's buffers and the clock gates.
proc scan_clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_roots($name)]} { return $::scan_clock_roots($name) }
  set root ""
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
  } else {
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [scan_clock_root [$input getNet]]
    }
  }
  set ::scan_clock_roots($name) $root
  return $root
}

# Flops of a chain from scan_in to scan_out, the net at the first SI and the pin that
# the last QN drives. That pin is the input of the port's own output buffer, which
# placement may have sized to a hold-delay cell, or else the port itself.
proc trace_scan_chain {block chain taken_array} {
  upvar 1 $taken_array taken
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"
      || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    error "restitch: the scan ports of chain $chain are missing or open"
  }
  set port_net [$out_port getNet]
  set exit $out_port
  set exit_net $port_net
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [llength [$port_net getITerms]] == 1
      && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set exit [[$driver getInst] findITerm A]
    set exit_net [$exit getNet]
  }

  set flops {}
  set entry ""
  set net [$in_port getNet]
  while {1} {
    set reached [scan_path_nets $net]
    set following {}
    foreach reached_net $reached {
      foreach iterm [$reached_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend following $iterm }
      }
    }
    set ends [expr {$exit_net in $reached}]
    if {![llength $following] && $ends} break
    if {[llength $following] != 1 || $ends} {
      error "restitch: chain $chain cannot be traced past its [llength $flops] flops"
    }
    set flop [[lindex $following 0] getInst]
    set name [$flop getName]
    if {[info exists taken($name)]} {
      error "restitch: chain $chain meets $name, which chain $taken($name) holds"
    }
    if {[string match spare_* $name]} {
      error "restitch: chain $chain holds the spare $name"
    }
    set taken($name) $chain
    if {$entry eq ""} { set entry [[lindex $following 0] getNet] }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "restitch: chain $chain stops at $name, whose QN is open"
    }
  }
  if {![llength $flops]} {
    error "restitch: chain $chain holds no flops"
  }
  return [dict create flops $flops entry $entry exit $exit]
}

proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "restitch: [$flop getName] has no clock"
  }
  return $net
}

# Nearest-neighbour path over {flop x y} points, from the given position.
proc nearest_path {points position} {
  set path {}
  lassign $position x y
  while {[llength $points]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] flop px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $points $best] flop x y
    lappend path $flop
    set points [lreplace $points $best $best]
  }
  return [list $path [list $x $y]]
}

proc drop_scan_net {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set cell [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} return
  set input [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  if {$input ne "NULL"} { drop_scan_net $input }
}

proc box_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TRACE
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr chain_count }
}
array unset taken
set traced {}
set domains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set found [trace_scan_chain $block $chain taken]
  set roots [lsort -unique [lmap flop [dict get $found flops] { scan_clock_root [scan_leaf $flop] }]]
  if {[llength $roots] != 1 || [lindex $roots 0] eq ""} {
    error "restitch: chain $chain mixes the clocks '[join $roots {', '}]'"
  }
  dict set traced $chain $found
  dict lappend domains [lindex $roots 0] $chain
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* $name]
      && ![info exists taken($name)]} {
    error "restitch: the scan flop $name is on no chain"
  }
}

# ORDER
# Leaves follow a serpentine of upright lanes, two to each chain of the clock, up the west
# lane and down the east one, so that each chain's stretch starts and ends near the south
# edge, where the scan ports are. A leaf takes the lane that holds its middle flop.
set ordered {}
dict for {domain members} $domains {
  set flops [concat {*}[lmap chain $members { dict get $traced $chain flops }]]
  set total [llength $flops]

  set lengths {}
  set bounds {}
  set sum 0
  for {set i 0} {$i < [llength $members]} {incr i} {
    set length [expr {$total / [llength $members] + ($i < $total % [llength $members])}]
    lappend lengths $length
    lappend bounds [incr sum $length]
  }

  set points {}
  foreach flop $flops {
    dict lappend points [scan_leaf $flop] [list $flop {*}[box_center $flop]]
  }
  set leaves {}
  dict for {leaf group} $points {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    lappend leaves [list $group [llength $group] \
      [expr {double([tcl::mathop::+ {*}$xs]) / [llength $group]}] \
      [expr {double([tcl::mathop::+ {*}$ys]) / [llength $group]}]]
  }

  set strips {}
  set start 0
  foreach leaf [lsort -real -index 2 $leaves] {
    set middle [expr {$start + [lindex $leaf 1] / 2.0}]
    set strip 0
    while {$middle >= [lindex $bounds $strip]} { incr strip }
    dict lappend strips $strip $leaf
    incr start [lindex $leaf 1]
  }

  set sequence {}
  set position [box_center [$block findBTerm "scan_in\[[lindex $members 0]\]"]]
  for {set strip 0} {$strip < [llength $members]} {incr strip} {
    if {![dict exists $strips $strip]} continue
    set strip_leaves [dict get $strips $strip]
    set size [tcl::mathop::+ {*}[lmap leaf $strip_leaves { lindex $leaf 1 }]]
    set west {}
    set east {}
    set start 0
    foreach leaf $strip_leaves {
      if {$start + [lindex $leaf 1] / 2.0 < $size / 2.0} {
        lappend west $leaf
      } else {
        lappend east $leaf
      }
      incr start [lindex $leaf 1]
    }
    foreach leaf [concat [lsort -real -index 3 $west] [lsort -real -decreasing -index 3 $east]] {
      lassign [nearest_path [lindex $leaf 0] $position] path position
      lappend sequence {*}$path
    }
  }

  # No chain may end on a synchronizer's first stage, whose value is not settled when
  # scan_out is sampled: the last flop that is none goes to the end.
  set first 0
  foreach chain $members length $lengths {
    set stretch [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length
    set last [expr {$length - 1}]
    while {$last >= 0 && [string match $first_stage [[lindex $stretch $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "restitch: chain $chain would hold only synchronizer first stages"
    }
    dict set ordered $chain [concat [lreplace $stretch $last $last] [list [lindex $stretch $last]]]
  }
}

# STITCH
# A scan input that its new neighbour already drives, through buffers or not, stays as
# it is. Nets are dropped only once every chain is stitched, since a QN net that loses
# its SI load here may drive a chain stitched later.
set moved 0
set dropped {}
dict for {chain flops} $ordered {
  set previous [dict get $traced $chain entry]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ni [scan_path_nets $previous]} {
      lappend dropped [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set exit [dict get $traced $chain exit]
  if {[$exit getNet] ni [scan_path_nets $previous]} {
    lappend dropped [[$exit getNet] getName]
    $exit disconnect
    $exit connect $previous
  }
}
foreach name [lsort -unique $dropped] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { drop_scan_net $net }
}

# CHECK
array unset taken
set changes 0
dict for {chain flops} $ordered {
  set found [dict get [trace_scan_chain $block $chain taken] flops]
  if {$found ne $flops} {
    error "restitch: chain $chain traces [llength $found] flops where [llength $flops] were stitched"
  }
  set leaf [scan_leaf [lindex $found 0]]
  foreach flop [lrange $found 1 end] {
    if {[scan_leaf $flop] ne $leaf} { incr changes }
    set leaf [scan_leaf $flop]
  }
}
puts "restitch: $chain_count chains, $moved scan inputs moved, $changes leaf changes"

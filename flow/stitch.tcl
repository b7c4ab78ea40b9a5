# SCAN CHAINS
# Chains keep to one clock: the last chain takes the hclk flops, the others share the clk
# flops in upright strips across the die. Each chain climbs the west half of its strip
# and comes back down the east half, so it starts and ends at the south edge next to
# its scan ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return ""
  }
  set cell [$driver getInst]
  set clock_in [$cell findITerm CLK]
  if {$clock_in eq "NULL"} { return "" }
  return [clock_root [$clock_in getNet]]
}

set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc order_lane {flops upward} {
  set sorted [lsort -real -index 2 $flops]
  if {!$upward} { set sorted [lreverse $sorted] }
  return $sorted
}

proc order_strip {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [order_lane [lrange $by_x 0 [expr {$half - 1}]] 1] \
    [order_lane [lrange $by_x $half end] 0]]
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr ports }
}
set chains {}
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set strips [expr {$ports - 1}]
set per_strip [expr {int(ceil([llength $clk_flops] / double($strips)))}]
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * $per_strip}]
  lappend chains [order_strip [lrange $clk_flops $first [expr {$first + $per_strip - 1}]]]
}
lappend chains [order_strip [dict get $domains hclk]]

# A chain must not end on the first stage of a synchronizer, whose value is not settled
# when scan_out is sampled.
set first_stage $::env(SYNC_FIRST_STAGE)

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc drop_dangling {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set cell [$driver getInst]
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $cell
  foreach input $inputs { drop_dangling $input }
}

set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lmap entry [lindex $chains $chain] { lindex $entry 0 }]
  if {![llength $flops]} {
    error "stitch: chain $chain has no flops"
  }
  if {[string match $first_stage [[lindex $flops end] getName]]} {
    set last [expr {[llength $flops] - 2}]
    while {$last >= 0 && [string match $first_stage [[lindex $flops $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "stitch: chain $chain holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName].scan"]
    }
    set previous [$output getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied ne "NULL"} { drop_dangling $tied }
  lappend lengths [llength $flops]
}
puts "stitch: [llength $chains] chains of [join $lengths { }] flops"

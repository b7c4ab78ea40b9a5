# SCAN CHAINS BY CLOCK LEAF
# Once the tree stands, each chain is ordered anew so that neighbours in it mostly share
# a leaf of the tree, where a shift needs no hold buffer. A chain keeps its flops, its
# ports and, as far as the leaves allow, the path that it took across the die.
set block [ord::get_db_block]

# Nets reached from a net through buffers and inverters.
proc buffered_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $found} { lappend found $out }
      }
    }
  }
  return $found
}

proc drop_unread {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set cell [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} return
  set input [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  if {$input ne "NULL"} { drop_unread $input }
}

set chains 0
set reordered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]

  # TRACE
  set flops {}
  set net [$bterm getNet]
  set entry ""
  while {1} {
    set next ""
    foreach reached [buffered_nets $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ni $flops} {
          set next $iterm
        }
      }
      if {$next ne ""} break
    }
    if {$next eq ""} break
    if {$entry eq ""} { set entry [$next getNet] }
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
  }
  if {![llength $flops]} {
    error "restitch: chain $chain has no flops"
  }

  # The chain ends on the port's own output buffer, or on the port. Placement may have
  # sized that buffer to a hold-delay cell. Buffers between the last flop and that one
  # may also drive the flop's other loads, so they stay, and those that served the
  # chain alone are dropped once it has moved.
  set port_net [$out_bterm getNet]
  set exit_pin ""
  set port_driver [$port_net getFirstOutput]
  if {$port_driver ne "NULL" && [llength [$port_net getITerms]] == 1
      && [regexp {^(BUF|HB)} [[[$port_driver getInst] getMaster] getName]]} {
    set exit_pin [[$port_driver getInst] findITerm A]
  }

  # ORDER
  # Leaves in the order in which the chain first met them, flops of a leaf in chain order.
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  # No chain may end on a synchronizer's first stage: the last flop that is none goes
  # to the end.
  set ordered [concat {*}[dict values $leaves]]
  set last [expr {[llength $ordered] - 1}]
  while {$last >= 0 && [string match $::env(SYNC_FIRST_STAGE) [[lindex $ordered $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "restitch: chain $chain holds only synchronizer first stages"
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

  # STITCH
  set previous $entry
  set dropped {}
  foreach flop $ordered {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend dropped [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      incr reordered
    }
    set previous [[$flop findITerm QN] getNet]
  }
  if {$exit_pin eq ""} {
    lappend dropped [$port_net getName]
    $out_bterm disconnect
    $out_bterm connect $previous
  } elseif {[$exit_pin getNet] ne $previous} {
    lappend dropped [[$exit_pin getNet] getName]
    $exit_pin disconnect
    $exit_pin connect $previous
  }
  foreach name [lsort -unique $dropped] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_unread $net }
  }
  incr chains
}
puts "restitch: $chains chains, $reordered scan inputs moved"

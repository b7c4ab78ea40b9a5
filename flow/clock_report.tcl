# CLOCK REPORT
# Insertion delay and skew by group of sinks and by corner: the RAMs, the registers that
# drive the RAMs, the registers on port paths, the registers behind clock gates and the
# rest. Arrivals are midway between early and late, as the port budgets count them.

# Clock and arrival of the rising edge at a pin or port, midway between early and late.
proc edge_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc clock_arrival {pin corner} {
  return [lindex [edge_arrival $pin $corner] 1]
}

proc clock_arrivals {pin corners} {
  set clock ""
  set found {}
  foreach corner $corners {
    set arrival [edge_arrival $pin $corner]
    if {[llength $arrival]} {
      lassign $arrival clock time
      dict set found $corner $time
    }
  }
  return [list $clock $found]
}

proc register_pin {pin} {
  if {[get_property $pin is_port]} { return 0 }
  set cell [get_cells -of_objects $pin]
  return [expr {[get_property $cell is_sequential] && ![get_property $cell is_macro]
    && ![get_property $cell is_clock_gate]}]
}

proc behind_gate {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} { return 0 }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {[string match ICG* [get_property $cell ref_name]]} { return 1 }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} { return 0 }
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
}

proc report_clocks {name} {
  set corners $::corners
  set block [ord::get_db_block]

  # GROUPS
  set rams {}
  set ram_inputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getName] eq $::env(RAM_CLOCK_PIN)} {
        lappend rams [get_pins $pin]
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ram_inputs [get_pins $pin]
      }
    }
  }
  set ram_drivers {}
  foreach pin [get_fanin -to $ram_inputs -startpoints_only] {
    if {[register_pin $pin]} {
      dict set ram_drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  # Scan ports reach every register and are left out.
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[string match {scan_*} [get_full_name $port]] || [get_full_name $port] eq "test_mode"} continue
    set port
  }]
  set outputs [lmap port [all_outputs] {
    if {[string match {scan_*} [get_full_name $port]]} continue
    set port
  }]
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[register_pin $pin]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  set groups {}
  foreach pin $rams {
    lassign [clock_arrivals $pin $corners] clock times
    dict lappend groups [list $clock RAMs] $times
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![register_pin $pin]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    lassign [clock_arrivals $pin $corners] clock times
    if {![dict size $times]} continue
    dict lappend groups [list $clock all] $times
    if {[dict exists $ram_drivers $cell]} { dict lappend groups [list $clock "RAM drivers"] $times }
    if {[dict exists $port_registers $cell]} { dict lappend groups [list $clock "port registers"] $times }
    if {[behind_gate $pin]} {
      dict lappend groups [list $clock gated] $times
    } else {
      dict lappend groups [list $clock ungated] $times
    }
  }

  # TABLE
  set out [open $::env(REPORTS_DIR)/$name.clock.txt w]
  puts $out [format "%-6s %-15s %-6s %6s %8s %8s %8s %7s" clock group corner sinks first mean last skew]
  set means {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key clock group
    foreach corner $corners {
      set times [lmap entry [dict get $groups $key] { dict get $entry $corner }]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock $group $corner $mean
      puts $out [format "%-6s %-15s %-6s %6d %8.1f %8.1f %8.1f %7.1f" $clock $group $corner \
        [llength $times] $first $mean $last [expr {$last - $first}]]
    }
  }
  foreach corner $corners {
    if {[dict exists $means clk RAMs $corner] && [dict exists $means clk "RAM drivers" $corner]} {
      puts $out [format "RAM clocks lead their drivers by %.1f ps at %s" \
        [expr {[dict get $means clk "RAM drivers" $corner] - [dict get $means clk RAMs $corner]}] $corner]
    }
  }
  close $out
}

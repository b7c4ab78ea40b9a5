source $::env(FLOW_DIR)/common.tcl
read_views {slow fast}
read_def $::env(CENSUS_DEF)
read_timing_setup
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(CENSUS_SPEF) {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# CHAINS
# A hold chain is a tree of hold buffers behind one net; its head is the net that feeds it.
proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
set heads {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [hold_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  dict lappend heads [$net getName] [$inst getName]
}

# CLASSES
set inputs {}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] 1
}
set out [open $::env(CENSUS_FILE) w]
puts $out "head\tbuffers\tarea\tclass\tendpoint\tstartpoint\tnames"
foreach {head buffers} $heads {
  set area 0.0
  set tails {}
  foreach name $buffers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![hold_buffer [$iterm getInst]]} {
        lappend tails [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      lappend tails [get_ports [$bterm getName]]
    }
  }
  set endpoints [get_fanout -from $tails -endpoints_only]
  set head_net [get_nets $head]
  set head_drivers [get_pins -quiet -of_objects $head_net -filter "direction == output"]
  set starts [get_ports -quiet -of_objects $head_net]
  if {[llength $head_drivers]} {
    set starts [concat $starts [get_fanin -to $head_drivers -startpoints_only]]
  }

  set end_names [lmap pin $endpoints { get_full_name $pin }]
  set start_names [lmap pin $starts { get_full_name $pin }]
  set input_starts [lmap name $start_names {
    if {![dict exists $inputs $name]} continue
    set name
  }]
  if {[lsearch -glob $end_names */SI] >= 0} {
    set class "scan SI"
  } elseif {[llength [get_cells -quiet -of_objects $endpoints -filter "ref_name =~ fakeram*"]]} {
    set class "RAM inputs"
  } elseif {[lsearch -glob $input_starts ing_*] >= 0} {
    set class "ingress inputs"
  } elseif {[llength $input_starts]} {
    set class "other inputs"
  } elseif {[llength [get_ports -quiet $end_names]]} {
    set class "output ports"
  } else {
    set class "register to register"
  }

  puts $out [join [list $head [llength $buffers] [format %.3f $area] $class [join $end_names ,] \
    [lindex $start_names 0] [join $buffers ,]] "\t"]
}
close $out

# HOLD SLACK
# Every endpoint within reach of a hold fix, at each corner, for the binding corner.
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 100 -digits 1 > $::env(CENSUS_FILE).$corner
}

source $::env(FLOW_DIR)/common.tcl

# DESIGN AND PARASITICS
# Sign-off's constraints measure the tree's arrivals while they are read, so the
# parasitics are read before them and again after the port loads are set.
set spef $::env(REMOVAL_SPEF)
set ::env(SIGNOFF_MODE) $::env(REMOVAL_MODE)
read_views [dict get {FF fast SS slow TT typical} $::env(REMOVAL_CORNER)]
read_def $::env(REMOVAL_DEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REMOVAL_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
suppress_message STA 1010
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  return [get_full_name $net]
}

proc driver_of {net} {
  set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $pins]} { return [pin_name [lindex $pins 0]] }
  return [get_full_name [lindex [get_ports -of_objects [get_nets $net]] 0]]
}

proc kind_of {name} {
  if {[is_port $name]} { return port }
  set cell [get_cells -of_objects [get_pins $name]]
  if {[string match fakeram* [get_property $cell ref_name]]} { return ram }
  return register
}

# Pin timing is read from the timer's own slacks and arrivals, which one full update gives
# for every pin. A path search through each buffer would take seconds a buffer.
proc value {object property} {
  set number [get_property $object $property]
  if {$number eq "" || abs($number) > 1e6} { return inf }
  return $number
}

# The transition of the worse slack at a pin, and that slack.
proc worse_edge {pin side} {
  set rise [value $pin slack_${side}_rise]
  set fall [value $pin slack_${side}_fall]
  if {$rise eq "inf" && $fall eq "inf"} { return [list rise inf] }
  if {$fall eq "inf" || ($rise ne "inf" && $rise <= $fall)} { return [list rise $rise] }
  return [list fall $fall]
}

proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports $name] }
  return $object
}

proc clock_pin {cell} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} { return $pin }
  }
  return ""
}

proc is_port {name} {
  return [expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]]}]
}

# The worst hold path through a pin is followed by its slack: forward over the loads to
# its endpoint, and back over the inputs of each gate to its startpoint. Both walk by
# name, since ports and pins answer to different properties.
proc worst_endpoint {name} {
  set slack [value [pin_or_port $name] slack_min]
  while {1} {
    if {[is_port $name]} { return $name }
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      if {[clock_pin $cell] ne ""} { return $name }
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set outputs [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    set next ""
    foreach object $outputs {
      if {$next eq "" && [value $object slack_min] <= $slack + 1e-3} { set next [get_full_name $object] }
    }
    if {$next eq ""} { return $name }
    set name $next
  }
}

proc worst_startpoint {name} {
  set slack [value [pin_or_port $name] slack_min]
  while {1} {
    if {[is_port $name]} { return $name }
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      set inputs [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    } else {
      set clock [clock_pin $cell]
      if {$clock ne ""} { return [get_full_name $clock] }
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    set next ""
    foreach object $inputs {
      if {$next eq "" && [value $object slack_min] <= $slack + 1e-3} { set next [get_full_name $object] }
    }
    if {$next eq ""} { return $name }
    set name $next
  }
}

# Figures of a run, one a line, each written as it is known.
set out $::env(REMOVAL_OUT)
set summary $out.[expr {[info exists ::env(REMOVAL_EXACT)] ? "exact" : "estimate"}].txt
close [open $summary w]
proc note {figure value} {
  set file [open $::summary a]
  puts $file "$figure $value"
  close $file
}

set started [clock seconds]
if {![info exists ::env(REMOVAL_EXACT)]} {
  note hold_wns_ps [format %.3f [sta::worst_slack -min]]
  note setup_wns_ps [format %.3f [sta::worst_slack -max]]

  # BUFFERS
  # Every hold buffer and delay cell that hold repair added, by the name it gives them.
  set buffers {}
  foreach cell [get_cells hold*] {
    if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      lappend buffers [get_full_name $cell]
    }
  }

  # FIRST-ORDER ESTIMATE
  # Without the buffer, the worst hold path through it loses the buffer's early delay and
  # the wire behind it. Setup can only suffer at the driver, which takes on the buffer's
  # load, and is taken to lose at most the buffer's own late delay.
  set table [open $out.estimate.tsv w]
  puts $table [join {buffer master input_net output_net driver loads hold_slack_ps buffer_delay_ps wire_delay_ps
    estimate_ps setup_slack_ps buffer_late_ps setup_estimate_ps startpoint start_kind start_leaf endpoint end_kind
    end_leaf} "\t"]
  foreach name $buffers {
    set cell [get_cells $name]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set input_net [net_of $input]
    set output_net [net_of $output]
    set driver [driver_of $input_net]
    set loads [lmap pin [get_pins -quiet -of_objects [get_nets $output_net] -filter "direction == input"] {
      pin_name $pin
    }]
    set loads [concat $loads [lmap port [get_ports -quiet -of_objects [get_nets $output_net]] {
      get_full_name $port
    }]]

    set row [list $name [get_property $cell ref_name] $input_net $output_net $driver [join $loads " "]]
    lassign [worse_edge $output min] edge slack
    if {$slack eq "inf"} {
      lappend row inf 0 0 inf
      set ends [list "" "" "" "" "" ""]
    } else {
      set buffer_delay [expr {[value $output arrival_min_$edge] - [value $input arrival_min_$edge]}]
      set wire_delay 0.0
      set worst_load ""
      foreach load [get_pins -quiet -of_objects [get_nets $output_net] -filter "direction == input"] {
        if {$worst_load eq "" || [value $load slack_min] < [value $worst_load slack_min]} { set worst_load $load }
      }
      if {$worst_load ne ""} {
        set wire_delay [expr {[value $worst_load arrival_min_$edge] - [value $output arrival_min_$edge]}]
      }
      lappend row [format %.3f $slack] [format %.3f $buffer_delay] [format %.3f $wire_delay] \
        [format %.3f [expr {$slack - $buffer_delay - $wire_delay}]]

      # The path's ends and the clock leaf of each: the net on the clock pin of the
      # register or RAM.
      set ends {}
      foreach point [list [worst_startpoint $name/A] [worst_endpoint $name/Y]] {
        set leaf ""
        if {![is_port $point]} {
          set clock [clock_pin [get_cells -of_objects [get_pins $point]]]
          if {$clock ne ""} { set leaf [net_of $clock] }
        }
        lappend ends $point [kind_of $point] $leaf
      }
    }

    set driver_slack [value [pin_or_port $driver] slack_max]
    lassign [worse_edge $output max] edge late_slack
    set late_delay 0.0
    if {$late_slack ne "inf"} {
      set late_delay [expr {[value $output arrival_max_$edge] - [value $input arrival_max_$edge]}]
    }
    set setup_estimate inf
    if {$driver_slack ne "inf"} {
      set setup_estimate [format %.3f [expr {$driver_slack - $late_delay}]]
      set driver_slack [format %.3f $driver_slack]
    }
    lappend row $driver_slack [format %.3f $late_delay] $setup_estimate

    lappend row {*}$ends
    puts $table [join $row "\t"]
  }
  close $table
  note buffers [llength $buffers]
  note estimate_s [expr {[clock seconds] - $started}]
  exit
}

# EXACT RE-TIME
# Each buffer in the list is taken out: its loads move to the net that drives it, and
# that net gets the two extracted networks joined where the buffer stood. Buffers whose
# drivers reach no common endpoint are taken out together and timed in one pass, since
# none of them can change the others' endpoints.
set pieces $::env(REMOVAL_PIECES)
set candidates {}
set file [open $::env(REMOVAL_EXACT)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name input_net output_net driver loads
  dict set candidates $name [list $input_net $output_net $driver $loads]
}
close $file

# BATCHES
set endpoint_batch {}
set batches {}
set reach {}
foreach name [dict keys $candidates] {
  lassign [dict get $candidates $name] input_net output_net driver
  set ends [lmap pin [get_fanout -from [pin_or_port $driver] -endpoints_only -flat] { pin_name $pin }]
  dict set reach $name $ends
  set taken {}
  lappend ends net:$input_net net:$output_net
  foreach end $ends {
    if {[dict exists $endpoint_batch $end]} {
      foreach batch [dict get $endpoint_batch $end] { dict set taken $batch 1 }
    }
  }
  set batch 0
  while {[dict exists $taken $batch]} { incr batch }
  foreach end $ends { dict lappend endpoint_batch $end $batch }
  dict lappend batches $batch $name
}
note exact_buffers [dict size $candidates]
note exact_batches [dict size $batches]

proc take_out {name} {
  lassign [dict get $::candidates $name] input_net output_net driver loads
  disconnect_pin $output_net [get_pins $name/Y]
  foreach load $loads {
    disconnect_pin $output_net [pin_or_port $load]
    connect_pin $input_net [pin_or_port $load]
  }
  disconnect_pin $input_net [get_pins $name/A]
}

proc put_back {name} {
  lassign [dict get $::candidates $name] input_net output_net driver loads
  foreach load $loads {
    disconnect_pin $input_net [pin_or_port $load]
    connect_pin $output_net [pin_or_port $load]
  }
  connect_pin $input_net [get_pins $name/A]
  connect_pin $output_net [get_pins $name/Y]
}

# One parasitics file a batch: the merged nets of the batch, and the original nets of the
# batch before it, whose buffers are back in place by then.
proc write_batch {path names restored} {
  set touched {}
  foreach name $names {
    lassign [dict get $::candidates $name] input_net output_net
    dict set touched $input_net 1
    dict set touched $output_net 1
  }
  set files {}
  foreach name $restored {
    lassign [dict get $::candidates $name] input_net output_net
    if {![dict exists $touched $input_net]} { lappend files $name.input.spef }
    if {![dict exists $touched $output_net]} { lappend files $name.output.spef }
  }
  foreach name $names { lappend files $name.merged.spef }
  set map {}
  foreach name [concat $restored $names] {
    set file [open $::pieces/$name.map]
    foreach line [split [read $file] \n] { if {$line ne ""} { dict set map $line 1 } }
    close $file
  }
  set file [open $::pieces/header.spef]
  set text [read $file]
  close $file
  append text "*NAME_MAP\n" [join [dict keys $map] \n] "\n\n"
  foreach part $files {
    set file [open $::pieces/$part]
    append text [read $file] \n
    close $file
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

set table [open $out.exact.tsv w]
puts $table [join {buffer batch endpoints hold_slack_ps hold_endpoint setup_slack_ps setup_endpoint} "\t"]
set previous {}
dict for {batch names} $batches {
  foreach name $previous { put_back $name }
  foreach name $names { take_out $name }
  write_batch $out.batch.spef $names $previous
  read_spef $out.batch.spef
  foreach name $names {
    set worst {min inf max inf}
    foreach end [dict get $reach $name] {
      foreach side {min max} {
        set slack [value [pin_or_port $end] slack_$side]
        if {$slack ne "inf" && ([dict get $worst $side] eq "inf" || $slack < [dict get $worst $side])} {
          dict set worst $side $slack
          dict set worst $side.end $end
        }
      }
    }
    set row [list $name $batch [llength [dict get $reach $name]]]
    foreach side {min max} {
      set slack [dict get $worst $side]
      if {$slack ne "inf"} { set slack [format %.3f $slack] }
      lappend row $slack [expr {[dict exists $worst $side.end] ? [dict get $worst $side.end] : ""}]
    }
    puts $table [join $row "\t"]
  }
  flush $table
  set previous $names
}
close $table
note exact_s [expr {[clock seconds] - $started}]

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
  if {[is_port $name]} {
    if {[dict exists $::ingress_ports $name]} { return ingress }
    return port
  }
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

# HOLD BARS
# Every endpoint that an ingress port reaches must keep the ingress bar, and every other
# endpoint zero. The estimate takes the bar of a cell as the highest bar among the
# endpoints that it reaches, which can only send more cells to the exact re-time.
set ingress_bar $::env(REMOVAL_INGRESS_BAR_PS)
set ingress_ports {}
set ingress_objects {}
foreach pattern $::env(REMOVAL_INGRESS_PORTS) {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} { error "no port matches the ingress pattern $pattern" }
  foreach port $ports { dict set ingress_ports [get_full_name $port] 1 }
  lappend ingress_objects {*}$ports
}
set ingress_ends {}
foreach pin [get_fanout -from $ingress_objects -endpoints_only -flat] {
  dict set ingress_ends [get_full_name $pin] 1
}
if {![dict size $ingress_ends]} { error "the ingress ports reach no endpoint" }

proc bar_of {end} {
  if {[dict exists $::ingress_ends $end]} { return $::ingress_bar }
  return 0.0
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

# CELLS
# The hold buffers and delay cells of the revision's netlist, which must be exactly those
# of the layout.
set cells {}
set file [open $::env(REMOVAL_CELLS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name kind master change
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { error "$name of the cell list is not in the layout" }
  if {[get_property $cell ref_name] ne $master} {
    error "$name is [get_property $cell ref_name] in the layout and $master in the netlist"
  }
  dict set cells $name [list $kind $master $change]
}
close $file
set layout_cells 0
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} { incr layout_cells }
}
foreach cell [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *] {
  if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} { incr layout_cells }
}
if {$layout_cells != [dict size $cells]} {
  error "the layout has $layout_cells hold buffers and delay cells, the cell list [dict size $cells]"
}

set started [clock seconds]
if {![info exists ::env(REMOVAL_EXACT)]} {
  note hold_wns_ps [format %.3f [sta::worst_slack -min]]
  note setup_wns_ps [format %.3f [sta::worst_slack -max]]

  set ingress_reach {}
  if {$ingress_bar > 0} {
    foreach pin [get_fanin -to [lmap end [dict keys $ingress_ends] { pin_or_port $end }] -flat] {
      dict set ingress_reach [get_full_name $pin] 1
    }
  }

  # FIRST-ORDER ESTIMATE
  # Without a hold buffer, the worst hold path through it loses the buffer's early delay
  # and the wire behind it. Setup can only suffer at the driver, which takes on the
  # buffer's load, and is taken to lose at most the buffer's own late delay. A delay cell
  # keeps its wires and gets a plain buffer, whose delay the estimate takes as zero, and
  # setup is taken as it stands at the driver.
  set table [open $out.estimate.tsv w]
  puts $table [join {cell kind master change input_net output_net driver loads bar_ps hold_slack_ps cell_delay_ps
    wire_delay_ps estimate_ps setup_slack_ps cell_late_ps setup_estimate_ps startpoint start_kind start_leaf
    endpoint end_kind end_leaf} "\t"]
  dict for {name properties} $cells {
    lassign $properties kind master change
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
    set bar [expr {[dict exists $ingress_reach $name/Y] ? $ingress_bar : 0.0}]

    set row [list $name $kind $master $change $input_net $output_net $driver [join $loads " "] $bar]
    lassign [worse_edge $output min] edge slack
    if {$slack eq "inf"} {
      lappend row inf 0 0 inf
      set ends [list "" "" "" "" "" ""]
    } else {
      set cell_delay [expr {[value $output arrival_min_$edge] - [value $input arrival_min_$edge]}]
      set wire_delay 0.0
      set worst_load ""
      foreach load [get_pins -quiet -of_objects [get_nets $output_net] -filter "direction == input"] {
        if {$worst_load eq "" || [value $load slack_min] < [value $worst_load slack_min]} { set worst_load $load }
      }
      if {$change eq "remove" && $worst_load ne ""} {
        set wire_delay [expr {[value $worst_load arrival_min_$edge] - [value $output arrival_min_$edge]}]
      }
      lappend row [format %.3f $slack] [format %.3f $cell_delay] [format %.3f $wire_delay] \
        [format %.3f [expr {$slack - $cell_delay - $wire_delay}]]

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
    if {$late_slack ne "inf" && $change eq "remove"} {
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
  note cells [dict size $cells]
  note ingress_endpoints [dict size $ingress_ends]
  note ingress_fanin_pins [dict size $ingress_reach]
  note estimate_s [expr {[clock seconds] - $started}]
  exit
}

# EXACT RE-TIME
# Each hold buffer in the list is taken out: its loads move to the net that drives it, and
# that net gets the two extracted networks joined where the buffer stood. Each delay cell
# gets its plain buffer on the same wires. Cells whose drivers reach no common endpoint
# are changed together and timed in one pass, since none of them can change the others'
# endpoints.
set pieces $::env(REMOVAL_PIECES)
set candidates {}
set file [open $::env(REMOVAL_EXACT)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name change master input_net output_net driver loads
  dict set candidates $name [list $input_net $output_net $driver $loads $change $master]
}
close $file

# BATCHES
set reach {}
proc batches_of {names} {
  set endpoint_batch {}
  set batches {}
  foreach name $names {
    lassign [dict get $::candidates $name] input_net output_net driver
    set ends [lmap pin [get_fanout -from [pin_or_port $driver] -endpoints_only -flat] { pin_name $pin }]
    dict set ::reach $name $ends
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
  return $batches
}

set removals {}
set swaps {}
dict for {name properties} $candidates {
  if {[lindex $properties 4] eq "remove"} { lappend removals $name } else { lappend swaps $name }
}
set removal_batches [batches_of $removals]
set swap_batches [batches_of $swaps]
note exact_removals [llength $removals]
note exact_swaps [llength $swaps]
note exact_batches [expr {[dict size $removal_batches] + [dict size $swap_batches]}]

# The slack at every driver before any change, to show that each change was undone.
set untouched {}
dict for {name properties} $candidates {
  dict set untouched $name [value [pin_or_port [lindex $properties 2]] slack_min]
}
note baseline_s [expr {[clock seconds] - $started}]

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

proc swap_to {name master} {
  replace_cell [get_cells $name] $master
  if {[get_property [get_cells $name] ref_name] ne $master} { error "$name did not become $master" }
}

# The endpoint furthest below its bar, or least above it, and the worst setup endpoint.
proc measure {table name batch} {
  set hold {margin inf}
  set setup {slack inf}
  foreach end [dict get $::reach $name] {
    set object [pin_or_port $end]
    set slack [value $object slack_min]
    if {$slack ne "inf"} {
      set bar [bar_of $end]
      if {[dict get $hold margin] eq "inf" || $slack - $bar < [dict get $hold margin]} {
        set hold [list margin [expr {$slack - $bar}] slack [format %.3f $slack] bar $bar end $end]
      }
    }
    set slack [value $object slack_max]
    if {$slack ne "inf" && ([dict get $setup slack] eq "inf" || $slack < [dict get $setup slack])} {
      set setup [list slack $slack end $end]
    }
  }

  # The worst path where the cell stands, or stood, which the estimate is compared with.
  lassign [dict get $::candidates $name] input_net output_net driver loads change
  set objects [get_pins $name/Y]
  if {$change eq "remove"} { set objects [lmap load $loads { pin_or_port $load }] }
  set path inf
  foreach object $objects {
    set slack [value $object slack_min]
    if {$slack ne "inf" && ($path eq "inf" || $slack < $path)} { set path $slack }
  }
  set row [list $name $batch [llength [dict get $::reach $name]]]
  if {[dict get $hold margin] eq "inf"} {
    lappend row inf 0 ""
  } else {
    lappend row [dict get $hold slack] [dict get $hold bar] [dict get $hold end]
  }
  lappend row [expr {$path eq "inf" ? "inf" : [format %.3f $path]}]
  if {[dict get $setup slack] eq "inf"} {
    lappend row inf ""
  } else {
    lappend row [format %.3f [dict get $setup slack]] [dict get $setup end]
  }
  puts $table [join $row "\t"]
}

set table [open $out.exact.tsv w]
puts $table [join {cell batch endpoints hold_slack_ps hold_bar_ps hold_endpoint path_slack_ps setup_slack_ps
  setup_endpoint} "\t"]

# REMOVALS
set previous {}
dict for {batch names} $removal_batches {
  foreach name $previous { put_back $name }
  foreach name $names { take_out $name }
  write_batch $out.batch.spef $names $previous
  read_spef $out.batch.spef
  foreach name $names { measure $table $name removal$batch }
  flush $table
  set previous $names
}
if {[llength $previous]} {
  foreach name $previous { put_back $name }
  write_batch $out.batch.spef {} $previous
  read_spef $out.batch.spef
}
note removals_s [expr {[clock seconds] - $started}]

# SWAPS
dict for {batch names} $swap_batches {
  foreach name $names { swap_to $name [lindex [dict get $candidates $name] 4] }
  foreach name $names { measure $table $name swap$batch }
  foreach name $names { swap_to $name [lindex [dict get $cells $name] 1] }
  flush $table
}
close $table
note swaps_s [expr {[clock seconds] - $started}]

set changed 0
dict for {name slack} $untouched {
  set now [value [pin_or_port [lindex [dict get $candidates $name] 2]] slack_min]
  if {$now ne $slack && ($now eq "inf" || $slack eq "inf" || abs($now - $slack) > 1e-3)} { incr changed }
}
if {$changed} { error "$changed drivers did not return to their slack once every change was undone" }
note exact_s [expr {[clock seconds] - $started}]

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_slack.tcl

# DESIGN
set corner $::env(HANDOFF_CORNER)
read_views $corner
read_def $::env(HANDOFF_DEF)

# CONSTRAINTS
# Sign-off's constraints measure the tree's arrivals while they are read, so the
# parasitics come first and are read again afterwards, since the port loads set in
# between do not reach the nets' reduced models. The hand-off constraints hold numbers
# only and are read ahead of the parasitics.
set signoff_sdc [info exists ::env(HANDOFF_RAW_SDC)]
if {$signoff_sdc} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS CHECK
# Parasitics of another layout leave nets without values, which the timer would take
# for ideal wires. Drivers that load nothing, such as an unread input, need none.
set annotation $::env(HANDOFF_SLACK).annotation
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set unannotated {}
foreach line [split [read $file] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
close $file
if {[llength $unannotated]} {
  error "[llength $unannotated] nets with loads have no parasitics, such as [lrange $unannotated 0 2]"
}

# PORT SLACK
write_port_slack $::env(HANDOFF_SLACK)
if {!$signoff_sdc} {
  exit
}

# CONSTRAINTS AS READ
# Every port delay of sign-off's constraints counts from a reference register. Its clock
# arrivals are listed beside the constraints as written, early and late, for the
# rising edge.
write_sdc -no_timestamp $::env(HANDOFF_RAW_SDC)
set file [open $::env(HANDOFF_RAW_SDC)]
set text [read $file]
close $file
set references {}
foreach {line clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $pin $clock
}

set table [open $::env(HANDOFF_REFERENCES) w]
puts $table [join {clock pin early_ps late_ps clock_mean_ps} "\t"]
dict for {pin clock} $references {
  set object [get_pins $pin]
  puts $table [join [list $clock $pin [format %.4f [get_property $object arrival_min_rise]] \
    [format %.4f [get_property $object arrival_max_rise]] [format %.4f [mean_clock_arrival $clock]]] "\t"]
}
close $table

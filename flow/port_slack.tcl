# Worst setup and hold slack at every port that is not a clock source, one port a line.
# A port that no constrained path reaches reads INF, as do the ports held by case
# analysis.
proc path_slack {port side} {
  set point [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst INF
  foreach path [find_timing_paths $point $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The slack of the port's own timing node serves, since a search of the paths takes a
# fifth of a second a port. That node of a port that is constant or drives nothing reads
# minus its arrival for setup, so a negative or missing slack is looked up path by path.
proc port_slack {port} {
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  foreach slack $slacks {
    if {![string is double -strict $slack] || $slack < 0} {
      set slacks [list [path_slack $port max] [path_slack $port min]]
      break
    }
  }
  return [lmap slack $slacks { if {$slack eq "INF"} { string cat INF } else { format %.4f $slack } }]
}

proc write_port_slack {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] ni {input output}} continue
    lappend rows [list $name [get_property $port direction] {*}[port_slack $port]]
  }

  set table [open $path w]
  puts $table [join {port direction setup_ps hold_ps} "\t"]
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $table [join $row "\t"]
  }
  close $table
}

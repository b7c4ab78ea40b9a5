source $::env(FLOW_DIR)/common.tcl

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

# LIBRARIES
# One corner a session. With several loaded, the fast view takes the slow corner's clock
# to output.
read_views $corner

read_db $results/final.odb

# TIMING VIEW
# The view is timed on sign-off's parasitics, as the hand-off constraints are.
read_timing_propagated [list read_spef $::env(HANDOFF_SPEF)]
run_hook PRE_VIEWS_TCL
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib

# VIEWS COMMON TO EVERY CORNER
if {$corner ne "slow"} {
  exit
}
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $handoff/$design.v

# ABSTRACT
# Every layer in use is blocked over the whole block, the supply pin layer too. That layer
# holds nothing but the supply pins, so its blockage is dropped again to leave the pins
# open to the chip's grid.
set block [ord::get_db_block]
set supply_pin [lindex [[$block findBTerm VDD] getBPins] 0]
set supply_layer [[[lindex [$supply_pin getBoxes] 0] getTechLayer] getName]
write_abstract_lef -bloat_occupied_layers $handoff/work/$design.occupied.lef

set full [open $handoff/work/$design.occupied.lef]
set abstract [open $handoff/$design.lef w]
set obstruction 0
set skip 0
foreach line [split [string trimright [read $full] \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq $supply_layer}]
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
    set skip 0
  }
  if {!$skip} {
    puts $abstract $line
  }
}
close $full
close $abstract

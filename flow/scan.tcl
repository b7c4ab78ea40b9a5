source $::env(FLOW_DIR)/common.tcl

read_db $results/pdn.odb

# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, whose scan enable joins
# scan_en. The scan inputs are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    lappend unscanned $name
    continue
  }
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    [$flop findITerm $term] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, [llength $unscanned] left unscanned"
set listing [open $reports/scan_unscanned.txt w]
puts $listing [join $unscanned \n]
close $listing

run_hook POST_SCAN_TCL
save_stage scan

source $::env(FLOW_DIR)/common.tcl

read_views slow
read_db $results/final.odb

# The kit has one set of extraction rules, so the one SPEF serves every corner.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
set out $::env(PARASITICS_DIR)
file mkdir $out
write_spef $out/SS.spef
foreach process {TT FF} {
  file copy -force $out/SS.spef $out/$process.spef
}

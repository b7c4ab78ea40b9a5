# The functional mode as sign-off times it, one corner a session: scan held off, clocks
# propagated through the built tree, port delays from the mean arrival of the tree.
proc read_signoff_timing {corner def spef_dir} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  read_views $corner
  read_def $def
  read_spef $spef_dir/$process.spef

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  return $process
}

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner, all three thresholds. The first file sets the time unit (ps).
set cells $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cells/fakeram_256x128.lib
read_liberty $cells/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Thin cells crowd the pins, and DFFHQx4 has no scan twin. The layout swaps the
# remaining flops for their SDFH equivalents, so scan flops stay out here. FAx1 is
# barred because its inverted outputs drive weakly: one placed as a counter's event
# adder took 470 ps into a long wire that repair left alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* FAx1_*}

# REGISTERS
# Registers stay one to one with the RTL, so that the RTL checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A run for the size of each unit keeps the units apart.
if {[info exists ::env(KEEP_UNITS)]} {
  set_keep_hierarchy {*}$::env(KEEP_UNITS)
}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Paths are timed 5% slower than the layout will time them, which leaves room for the
# wires and repairs that the estimate does not foresee.
set_timing_derate -late 1.10 -cell_delay -net_delay

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$::env(TOP).v

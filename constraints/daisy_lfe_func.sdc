set_units -time ps -capacitance fF

# The second stepping runs the same constraints at 892.9 ps.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 925.9
}
set hclk_period 2500.0

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 27.8 [get_clocks clk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The RAMs have a typical view only, so their arcs carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# TEST MODE
# Functional sign-off holds the scan controls off. The flow leaves them free, so that
# the shift paths get their hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# INGRESS
set ingress_inputs [get_ports {ing_valid[*] ing_key[*] ing_tag[*]}]
set_input_delay {*}$at_clk -max [expr {0.65 * $clk_period}] $ingress_inputs
set_input_delay {*}$at_clk -min 0.0 $ingress_inputs
set_output_delay {*}$at_clk -max [expr {0.65 * $clk_period}] [get_ports {ing_ready[*]}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {ing_ready[*]}]

# PARTITION REQUESTS AND RESULTS
set request_outputs [get_ports {preq_valid[*] preq_key[*] preq_tag[*]}]
set_output_delay {*}$at_clk -max [expr {0.45 * $clk_period}] $request_outputs
set_output_delay {*}$at_clk -min 0.0 $request_outputs
set result_inputs [get_ports {pres_valid[*] pres_next_hop[*]}]
set_input_delay {*}$at_clk -max [expr {0.45 * $clk_period}] $result_inputs
set_input_delay {*}$at_clk -min 0.0 $result_inputs

# RESULTS
set result_outputs [get_ports {res_valid[*] res_tag[*] res_next_hop[*]}]
set_output_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $result_outputs
set_output_delay {*}$at_clk -min 0.0 $result_outputs

# CORE RESET AND TEST
set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0 [get_ports rst_n]

# The tester holds scan_en and test_mode steady for several cycles round every capture,
# so they arrive with the clock edge and leave their buffer trees the whole period.
set_input_delay {*}$at_clk -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {scan_en test_mode}]

# Chains 0 to 14 hold the clk flops.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_scan_inputs
set_output_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_scan_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$at_hclk -max [expr {0.50 * $hclk_period}] $ahb_inputs
set_input_delay {*}$at_hclk -min 0.0 $ahb_inputs
set_output_delay {*}$at_hclk -max [expr {0.50 * $hclk_period}] $ahb_outputs
set_output_delay {*}$at_hclk -min 0.0 $ahb_outputs

# AHB RESET AND TEST
# Chain 15 holds the hclk flops.
set_input_delay {*}$at_hclk -max [expr {0.50 * $hclk_period}] [get_ports {hresetn scan_in[15]}]
set_input_delay {*}$at_hclk -min 0.0 [get_ports {hresetn scan_in[15]}]
set_output_delay {*}$at_hclk -max [expr {0.50 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$at_hclk -min 0.0 [get_ports {scan_out[15]}]

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every crossing goes through a toggle or two-flop
# synchronizer with its data held stable, so its wires need only arrive within one
# core clock period and carry no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

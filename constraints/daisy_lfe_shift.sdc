set_units -time ps -capacitance fF

set shift_period 10000.0

# CLOCKS
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The RAMs have a typical view only, so their arcs carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# TEST MODE
# Shifting holds every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# CORE DOMAIN PORTS
# Chain 15 holds the hclk flops, the other chains the clk flops.
set clk_inputs [get_ports {rst_n ing_valid[*] ing_key[*] ing_tag[*] pres_valid[*] pres_next_hop[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {ing_ready[*] preq_valid[*] preq_key[*] preq_tag[*] res_valid[*]
  res_tag[*] res_next_hop[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$at_clk -max [expr {0.50 * $shift_period}] $clk_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_inputs
set_output_delay {*}$at_clk -max [expr {0.50 * $shift_period}] $clk_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_outputs

# AHB DOMAIN PORTS
set hclk_inputs [get_ports {hresetn scan_in[15] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set hclk_outputs [get_ports {scan_out[15] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$at_hclk -max [expr {0.50 * $shift_period}] $hclk_inputs
set_input_delay {*}$at_hclk -min 0.0 $hclk_inputs
set_output_delay {*}$at_hclk -max [expr {0.50 * $shift_period}] $hclk_outputs
set_output_delay {*}$at_hclk -min 0.0 $hclk_outputs

# CLOCK DOMAIN CROSSINGS
# The chains keep to one clock each. Functional crossings go through synchronizers
# and need only arrive within one shift period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

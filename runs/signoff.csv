name,figure,value
daisy_lfe,bench_fill_latency_cycles,4
daisy_lfe,bench_lookups_per_cycle,7.55
daisy_lfe,bench_request_latency_cycles,5
daisy_lfe,cell_area_um2,14917.7
daisy_lfe,core_area_um2,63260.1
daisy_lfe,die_area_um2,64374.1
daisy_lfe,excepted_endpoints,1984
daisy_lfe,exceptions,10
daisy_lfe,hold_slack_ns,0.007211
daisy_lfe,max_delays_ns,10.9259
daisy_lfe,period_ns,0.9259
daisy_lfe,power_mw,229.03
daisy_lfe,setup_slack_ns,0.031344
daisy_lfe,synth_cells,71471
daisy_lfe,timed_endpoints,92420
daisy_lfe,wire_length_um,1.33531e+06
daisy_lfe_b0,bench_fill_latency_cycles,4
daisy_lfe_b0,bench_lookups_per_cycle,7.55
daisy_lfe_b0,bench_request_latency_cycles,5
daisy_lfe_b0,cell_area_um2,14844.3
daisy_lfe_b0,core_area_um2,63260.1
daisy_lfe_b0,die_area_um2,64374.1
daisy_lfe_b0,excepted_endpoints,1984
daisy_lfe_b0,exceptions,10
daisy_lfe_b0,hold_slack_ns,0.00062
daisy_lfe_b0,max_delays_ns,10.8929
daisy_lfe_b0,period_ns,0.8929
daisy_lfe_b0,power_mw,234.695
daisy_lfe_b0,setup_slack_ns,0.027102
daisy_lfe_b0,synth_cells,71471
daisy_lfe_b0,timed_endpoints,92420
daisy_lfe_b0,wire_length_um,1.31799e+06
daisy_lfe_eco,bench_fill_latency_cycles,4
daisy_lfe_eco,bench_lookups_per_cycle,7.55
daisy_lfe_eco,bench_request_latency_cycles,5
daisy_lfe_eco,cell_area_um2,14917.7
daisy_lfe_eco,core_area_um2,63260.1
daisy_lfe_eco,die_area_um2,64374.1
daisy_lfe_eco,excepted_endpoints,1984
daisy_lfe_eco,exceptions,10
daisy_lfe_eco,hold_slack_ns,0.007211
daisy_lfe_eco,max_delays_ns,10.8929
daisy_lfe_eco,period_ns,0.8929
daisy_lfe_eco,power_mw,233.897
daisy_lfe_eco,setup_slack_ns,0.011197
daisy_lfe_eco,synth_cells,71471
daisy_lfe_eco,timed_endpoints,92420
daisy_lfe_eco,wire_length_um,1.33531e+06

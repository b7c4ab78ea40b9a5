kind = "block"
kit = "asap7"
cells = 164000                     # twice the planned 82,000 instances

[limits]
ir_drop_pct = 3.0                  # per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0 }   # estimates at 1.12 GHz

# CLOCKS
# setup uncertainty 3% of the period, hold 8 ps

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9259                 # 1.08 GHz
uncertainty_ns = [0.008, 0.0278]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# PORTS
# percentages of the period of the port's own clock

[[timing.port]]
name = ["ing_valid", "ing_key", "ing_tag"]
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["ing_ready"]
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["preq_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["pres_*"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS

[[goal]]
figure = "bench_lookups_per_cycle"         # FIGURE lookups_per_cycle, sustained biased workload
min = 5.0

[[goal]]
figure = "bench_request_latency_cycles"    # FIGURE request_latency_cycles, key to partition request without contention
max = 6

[[goal]]
figure = "bench_fill_latency_cycles"       # FIGURE fill_latency_cycles, partition result to fill written in every cache
max = 5

# OUTLINE
# Fixed at RTL freeze: 58% starting utilization of the frozen RTL's synthesized cells and
# the 24 RAMs, height 1.5 times the width.

[[goal]]
figure = "die_width_um"
min = 207.10
max = 207.19

[[goal]]
figure = "die_height_um"
min = 310.72
max = 310.82

[[goal]]
figure = "die_area_um2"
min = 64360
max = 64390

# Rangitoto-FMB top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                    # twice the top level's own estimate of 13,000 cells

[limits]
ir_drop_pct = 0.5                # top share of 2 % at 1.25 x full load (1.6 % at 1.0 x), the site taking 1.1 %

[routing]
top_layer = "TopMetal1"          # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Clocks. Scan shift runs every clock at 25 MHz, so its entry comes first.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "up_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Fail streams from the compare block
[[timing.port]]
name = ["fail*_data", "fail*_valid"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Upload stream to the host interface
[[timing.port]]
name = ["up_data", "up_tag", "up_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# TAP: 40 % of the TCK period in every mode
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "bist"]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, from the sustained workload run of the testbench
[[goal]]
figure = "bench_fails_per_cycle"         # four sites together: 2.0 is 230 M fails/s at 115 MHz
min = 2.0

[[goal]]
figure = "bench_collapse_cycles_per_level"
max = 1.0

# Power and IR drop are judged at the slow corner, as every target is
[power]
corner = "slow_1p08V_125C"

# Outline fixed at RTL freeze from the partitions' 52 % utilization: 6,118.08 x 1,243.62 um
[[goal]]
figure = "die_area_um2"
min = 7570000
max = 7647000

# Rangitoto-FMB site partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                    # twice the partition's estimate of 16,000 cells

[limits]
ir_drop_pct = 1.1                # site share of 2 % at 1.25 x full load (1.6 % at 1.0 x), fed at the south ends of its stripes

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.25]

# Power and IR drop are judged at the slow corner, as every target is
[power]
corner = "slow_1p08V_125C"

# Outline fixed at RTL freeze from 52 % utilization: 1,464.48 x 1,099.98 um
[[goal]]
figure = "die_area_um2"
min = 1603000
max = 1619000

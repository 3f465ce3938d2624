kind = "block"
kit = "asap7"
cells = 48000                       # twice the 24,000-cell estimate

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5                   # the tile's share of 3%; the top has 2.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 109.728 x 56.160 um, 58% utilization
max = 6170.0

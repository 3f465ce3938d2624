kind = "block"
kit = "asap7"
cells = 36000                       # ceiling on the top's own synthesized cells

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["seg_valid", "seg_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["seg_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]             # the segment source is as far away as for its data

[[timing.port]]
name = ["pix_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["pix_valid", "pix_data*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]             # tester budget, half the shift period
output_pct = [0.0, 50.0]

[limits]
ir_drop_pct = 2.5                   # the top's share of 3%; the tile has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[[goal]]
figure = "bench_piece_rate_pct"     # FIGURE piece_rate_pct of the sustained workload
min = 100.0

[[goal]]
figure = "bench_step_rate_pct"      # FIGURE step_rate_pct of the sustained workload
min = 100.0

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: about 607.9 x 205.7 um, 52% utilization
max = 125200.0

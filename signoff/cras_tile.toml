include = "signoff/cras_tile.limits.toml"
design = "designs/cras_tile.json"

# -D database=3_place judges the placed database while the tile is not routed.
[vars]
database = "6_final"

[files]
synth = "build/cras_tile/results/1_2_yosys.v"
odb = "build/cras_tile/results/$database.odb"
gds = "build/cras_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cras_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cras_tile_shift.sdc"]

# PORT BUDGETS
# The tile's share of each interface, as the SDC derives it. Every budget counts
# from the mean clock arrival at the tile's registers.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["bc_*", "dr_*", "rst_n", "tile_id*"]
input_ns = [0.0, 0.5]               # from the spine centre to the farthest tile

[[timing.port]]
name = ["stall"]
input_ns = [0.0, 0.67]              # leaves 0.30 ns to the gate enables

[[timing.port]]
name = ["hazard"]
output_ns = [0.0, 0.82]             # clock-to-output, then 0.08 ns to the pin

# The hazard flag flop takes its clock beside its nearest clock gate, so that
# the stall loop starts at the depth of the tree where it ends
# (flow/scripts/early_flags.tcl). The specification states that depth at each
# corner: 77.2 ps before the registers' mean at SS and 44.4 ps at FF.
[[timing.offset]]
name = ["u_drain.hazard$_SDFF_PN0_"]
reason = "flag flop of the stall loop, clocked at the clock gates' depth of the tree on purpose"

[[timing.port]]
name = ["acc_rdata*"]
input_ns = [0.0, 0.4]               # macro clock-to-output and the channel

[[timing.port]]
name = ["acc_raddr*", "acc_ren", "acc_waddr*", "acc_wen", "acc_wdata*"]
output_ns = [0.0, 0.4]              # macro setup, hold buffers and the channel

[[timing.port]]
name = ["gray_*"]
output_ns = [0.0, 0.5]              # back to the spine like the broadcast

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]             # tester or neighbouring chain, half the shift period
output_pct = [0.0, 50.0]

# The accumulator and edge-list macros sit in the top, which the bench runs
# around this tile. The kit's register-file model has other ports than its
# LEF, so both take the project's models.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# rst_n comes from a core register in the top and is registered again here. Both
# modes time it as a synchronous input, so it needs no [[crossing]].

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and are stitched into eight chains by location after global placement"

# UNIT BENCH
# The top's bench reaches the tile's multipliers only with the operands that
# real geometry gives; the unit bench drives pieces over the whole port range,
# stalls at every offset from a read, and resets in mid-traffic.
[[extra_bench]]
top = "cras_tile_tb"
files = ["rtl/cras_sram_rf_128x64.sv", "tests/tile/cras_tile_tb.sv"]
plusargs = ["+case=tests/cases/tile_random.hex", "+case=tests/cases/tile_edges0.hex", "+case=tests/cases/tile_edges7.hex", "+case=tests/cases/tile_bypass_stall.hex", "+case=tests/cases/tile_stall.hex", "+case=tests/cases/tile_drain.hex", "+case=tests/cases/tile_reset.hex", "+test=boundary_steps", "+test=reset_pending"]

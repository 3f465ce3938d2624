include = ["signoff/cras_top.limits.toml", "signoff/cras_top.sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# The tile's views and GDS from its final layout. The whole run of make
# signoff points both at the tile's hand-off folder, so that the set it judges
# is the set handed over. An early run of the top may point the views at those
# of the placed tile instead (-D tile_views=build/cras_top/tile).
[vars]
tile_views = "build/cras_tile/views"
tile_gds = "build/cras_tile/results/6_final.gds"

[files]
synth = "build/cras_top/results/1_2_yosys.v"
odb = "build/cras_top/results/6_final.odb"
gds = "build/cras_top/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cras_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cras_top_shift.sdc"]

# PORT BUDGETS
# The specification budgets the scan ports in shift mode and the functional
# ports in functional mode. The constraints keep the other mode's ports timed
# too, with the same budgets, so that no stitched path is left unconstrained.
# In the functional mode the core chains' ports get 200 ps, since a chain's
# first link can be a tile across the die whose own scan ports take 500 ps.
# The stall's two flag flops in the top take their clock beside the nearest
# stage clock gate, early on purpose, so that the loop starts at the depth of
# the tree where it ends (flow/scripts/early_flags.tcl).
[[timing.offset]]
name = ["u_bcast.input_empty$_SDFF_PN0_", "u_head.u_subdiv.drain_full$_SDFF_PN0_"]
reason = "flag flops of the stall loop, clocked at the clock gates' depth of the tree on purpose"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["seg_valid", "seg_data*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["seg_ready"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pix_ready"]
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["pix_valid", "pix_data*"]
modes = ["shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# MACROS
# The kit's register-file model has other ports, and the kit's RAM model ORs
# its writes, so both are replaced by the project's models.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "cras_tile"
lef = "$tile_views/cras_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/cras_tile_slow.lib", typical = "$tile_views/cras_tile_typ.lib", fast = "$tile_views/cras_tile_fast.lib" }
report = "build/cras_tile/signoff/report.json"        # the tile's own full run (make tile-signoff)

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, taken through its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous AXI reset pin, taken through its own two-flop synchronizer on axi_clk"


# SCAN
# The flow takes the RTL's joins of the tiles' chains apart and stitches every
# chain along the spine, with top flops and lockup latches between the tiles,
# so the tiles' scan inputs are rewired as well. A tile reads them only while
# scan_en is high.
[[inserted]]
hold = { scan_en = 0, "cras_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains through the top's flops and the tiles are stitched by the flow after global placement, with lockup latches between clock regions"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches on the scan links that leave a tile or a clock region, open while their clock is low; in functional mode scan_en is 0 and the flops behind them ignore SI"

# UNUSED PORT BITS
# The ports follow the AXI4-Lite and segment record formats, whose spare bits
# the block does not read or drive by design.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word-addressed and at most 18 bits wide, so the byte offset, the top 14 data bits and the top byte lane are not read"

[[allow]]
what = "unread_input"
names = ["seg_data[105]", "seg_data[106]", "seg_data[107]", "seg_data[108]", "seg_data[109]", "seg_data[110]", "seg_data[111]", "seg_data[112]", "seg_data[113]", "seg_data[114]", "seg_data[115]", "seg_data[116]", "seg_data[117]", "seg_data[118]", "seg_data[119]", "seg_data[120]", "seg_data[121]", "seg_data[122]", "seg_data[123]", "seg_data[124]", "seg_data[125]", "seg_data[126]", "seg_data[127]"]
reason = "bits 127:105 of a segment record are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with OKAY"

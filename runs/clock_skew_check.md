# Clock skew across the hierarchy on the final netlists

`scripts/clock_skew.tcl` loads the top and the tile netlists flat through `scripts/flat_load.tcl`, with the top's SPEF and the tile's SPEF on each of the eight copies, one corner per session. It reads the rising clock arrival at every register clock pin of both levels and at every SRAM clock pin (`clk`, `rclk`, `wclk`), with the constraints' OCV derates removed. Each pin is held to its intended arrival, which is the mean of the registers of both levels outside the offset groups, less the group's offset. Both functional clocks are in the one population, since the specification times `clk` and `axi_clk` as one domain.

The offsets come from a table in the script that quotes the specification (Timing budgets). The stall's flag flops are clocked about 100 ps before the registers' mean. The specification states no offset for the SRAM clock pins, so they are held to the mean. A group that matches no pin fails the check.

| group | instances | offset | pins |
|---|---|---|---|
| hazard | `*/u_drain.hazard$_*` | 100 ps | 8 |
| drain_full | `u_head.u_subdiv.drain_full$_*` | 100 ps | 1 |
| input_empty | `u_bcast.input_empty$_*` | 100 ps | 1 |
| SRAM clock pins | `clk`, `rclk`, `wclk` of `fake*` | none | 38 |

## Run

The run used the cached final results (top `build/cras_top/results/6_final.{v,spef}`, tile `build/cras_tile/results/6_final.{v,spef}`), with outputs in `build/skew_try/`:

```
FLAT_OUT=build/skew_try FLAT_TOP_SPEF=build/cras_top/results/6_final.spef \
  FLAT_TILE_SPEF=build/cras_tile/results/6_final.spef scripts/flat_timing.sh skew
```

Both sessions took 1 min 47 s together. Every driver with a load was annotated (`FIGURE flat_unannotated_drivers_ss 0`), and 27,521 clock pins had an arrival. Lines from the SS session:

```
insertion top registers                            8003 pins  min  584.4  mean  700.0  max  848.4 ps
insertion tile registers from the top clock port  19480 pins  min  588.2  mean  679.8  max  710.5 ps
insertion tile registers from the tile clock pin  19480 pins  min  116.5  mean  193.7  max  208.4 ps
insertion tile clock pins                             8 pins  min  471.6  mean  486.2  max  502.2 ps
insertion SRAM clock pins                            38 pins  min  594.8  mean  687.3  max  749.9 ps
worst early   -94.6 ps  arrival  591.2 ps  register    u_head.u_split.u_divider.payload[0][403]$_DFF_P_/CLK
worst late    162.7 ps  arrival  848.4 ps  register    u_head.u_edge_list.u_queue.entry[1][67]$_DFFE_PP_/CLK
FIGURE skew_hierarchy_ss_ps 257.2
FIGURE skew_tile_clock_pin_spread_ss_ps 30.6
FAIL clock skew SS: skew 257.2 ps over 100.0 ps; tile clock pins spread 30.6 ps over 20.0 ps
```

## Figures

| figure | SS | FF | target |
|---|---|---|---|
| registers' mean arrival | 685.7 ps | 415.5 ps | |
| top registers (min / mean / max) | 584.4 / 700.0 / 848.4 ps | 356.0 / 421.3 / 555.4 ps | |
| tile registers from the top clock port | 588.2 / 679.8 / 710.5 ps | 356.5 / 413.2 / 442.9 ps | |
| tile registers from the tile clock pin | 116.5 / 193.7 / 208.4 ps | 68.3 / 112.7 / 122.0 ps | |
| tile clock pins | 471.6 / 486.2 / 502.2 ps | 288.1 / 300.5 / 320.9 ps | |
| SRAM clock pins | 594.8 / 687.3 / 749.9 ps | 376.6 / 411.9 / 449.1 ps | |
| flag flops (drain_full, input_empty, hazard) | 584.4, 587.6, 588.2 to 618.8 ps | 356.0, 359.1, 356.5 to 389.3 ps | |
| worst early against intended | -94.6 ps | -59.3 ps | |
| worst late against intended | +162.7 ps | +139.8 ps | |
| skew across the hierarchy | 257.2 ps | 199.1 ps | 100 ps |
| tile clock pin spread | 30.6 ps | 32.8 ps | 20 ps |

The check fails at both corners. The earlier form of the check reported 263 ps at SS and 199 ps at FF, with the flag flops counted as plain registers and the derates averaged. At SS the worst early pins are the splitter's divider payload registers (591 ps), and the worst late are four registers of the edge list's queue (`entry[0][37]`, `entry[0][67]`, `entry[0][69]`, `entry[1][67]`, 848 ps). The next latest pin is 94 ps above its intended arrival, so these four alone add about 69 ps to the figure. The hazard flops arrive only 26 to 83 ps before the mean at FF, against the stated 100 ps.

Buffer counts are taken from each level's netlist, the same at both corners. Hold buffers are the instances that `repair_timing -hold` names `hold<N>`. Clock buffers are the buffers and inverters reached by tracing from the clock ports through buffers, inverters and clock gates (`GCLK`).

| level | hold buffers | clock buffers | clock buffers by name |
|---|---|---|---|
| top | 12,915 (12,907 BUFx2_ASAP7_75t_R) | 1,283 | 833 clkbuf, 257 clkbuf_leaf, 141 delaybuf, 24 axi_clk_delay, 13 g_tile, 11 wire, 3 max_length, 1 clkbuf_regs |
| tile | 2,947 (all BUFx2_ASAP7_75t_L) | 345 (all BUFx8_ASAP7_75t_L) | 293 clkbuf, 46 clkbuf_leaf, 5 delaybuf, 1 clkbuf_regs |

## Bad inputs

The tile's SPEF cut to its first 20,000,000 bytes (`build/skew_try/truncated_tile.spef`) fails at the first copy:

```
FAIL build/skew_try/truncated_tile.spef -path {g_tile[0].u_tile}: Error: 1670 build/skew_try/truncated_tile.spef line 775630, syntax error
flat skew: 1 of 1 corners failed
```

A missing tile netlist fails before any file is read:

```
FAIL no file build/skew_try/missing.v
flat skew: 1 of 1 corners failed
```

Both were run at SS only (`FLAT_CORNERS=SS`). The netlist reader that counts the buffers stops on any line it does not recognise. That path was not run on a bad netlist.

## Not covered

The top's `6_final.odb` is not read, because every figure comes from the netlists and parasitics. The entry point still defaults to the sign-off run's SPEFs (`build/*/signoff/parasitics/CORNER.spef`). This run pointed it at `results/6_final.spef` through `FLAT_TOP_SPEF` and `FLAT_TILE_SPEF`. The toml's `[[timing.offset]]` names only the tile's hazard flop. The offsets of the top's two flag flops rest on the specification alone.

## Per-corner flag offsets

The specification (Timing budgets, Early groups) states the flag flops' offset at each corner: 77.2 ps before the registers' mean at SS and 44.4 ps at FF. `scripts/clock_skew.tcl` now takes those figures in place of a single 100 ps, and stops at a corner for which none is stated. Run on the release run's netlists and sign-off SPEFs (`/var/cache` build of commit 1070b58, `scripts/flat_timing.sh skew`), with the changed script:

```
FIGURE skew_hierarchy_ss_ps 246.8
FIGURE skew_tile_clock_pin_spread_ss_ps 31.5
FAIL clock skew SS: skew 246.8 ps over 100.0 ps; tile clock pins spread 31.5 ps over 20.0 ps
FIGURE skew_hierarchy_ff_ps 187.7
FIGURE skew_tile_clock_pin_spread_ff_ps 37.3
FAIL clock skew FF: skew 187.7 ps over 100.0 ps; tile clock pins spread 37.3 ps over 20.0 ps
```

The figures equal the release run's, since the worst pins are plain registers, not flag flops. The same inputs at a corner without a stated offset (`FLAT_CORNERS=TT`) fail before any measurement:

```
FAIL clock skew TT: the specification states no flag flop offset at this corner
flat skew: 1 of 1 corners failed
```

# Global-route parasitics against extraction on the stall and broadcast nets

The stall loop runs from the ten flags (the tiles' `hazard` pins, `u_bcast.input_empty` and `u_head.u_subdiv.drain_full`) through the OR in the spine to the `stall` pin of every tile. The broadcast nets carry the `bc_*` bus from `u_bcast` to the tiles. Both groups are long wires across the core. At global route the flow times them with `estimate_parasitics -global_routing` and the platform's layer RC (`setRC.tcl`). The final report times them with the OpenRCX SPEF. On route 3 the stall loop read -146.4 ps at global route and +67.1 ps in the final report (route 1: -73.9 against +63.6 ps), so the make floors were lowered to -200 and -60 ps, and the repair at global route worked on parasitics that were far too slow.

We compared the two on route 3's cached databases and found that the estimate's layer resistance and M2 capacitance are the cause. The layer assignment, the derates and the tile pins are not.

## What was run

Every session used at most 4 threads and read the route 3 results (`build/cras_top/results/5_1_grt.odb`, `5_1_grt.sdc`, `6_final.odb`, `6_final.def`, `6_final.spef`) read-only. It also read the SS libraries of the three thresholds, the SRAM views and `build/cras_tile/views/cras_tile_slow.lib`. Outputs are in `build/rc_h/`.

- `scripts/rc_correlation.tcl` loads `5_1_grt.odb` and runs the estimate with a given layer RC file. It collects the nets on the stall paths and on the worst path to every tile `bc_*` pin, and then reads `6_final.spef` onto the same netlist. Detailed routing changes no net, so the extracted worst stall slack comes out at +67.1 ps on `g_tile[4]` to `g_tile[6]`, the same as the flow's final report. Per net it prints the summed resistance and total capacitance from both SPEFs (coupling included, pins not), and the worst driver-to-load wire delay from STA without derates.
- `report_wire_length -global_route -verbose` (after the estimate on `5_1_grt.odb`) and `-detailed_route -verbose` (on `6_final.odb`) on the same 460 nets (`build/rc_h/layers_grt.log`, `layers_final.log`).
- A least-squares fit of the extracted R and C of 9,272 nets of 10 µm or more against their routed length by layer, taken from `6_final.def` (`build/rc_h/fit2.py`).
- Setup at slow and hold at fast for the whole design, in one session with both corners (`build/rc_h/floors.tcl`).

The estimate alone reproduces the flow's global-route figures: stall slack -147.4 ps, setup WNS -147.4 ps, TNS -1209.6 ps and hold -3.2 ps, against the log's -146.4, -146.4, -1201.9 and -3.2 ps. We did not look into the 1 ps difference.

## Findings

**Layers.** The global route and the detailed route agree layer by layer within 3% on both groups, so the estimate assumes the layers that the router used. The stall wires are long single runs on M2, often 110 to 140 µm (`hazard[7]`, `net7885`, `net7884`, `stall`). The record of route 1 said that these wires went to the upper layers. On route 3 they did not.

| group | source | M2 | M3 | M4 | M5 | M6 | M7 |
|---|---|---:|---:|---:|---:|---:|---:|
| stall (33 nets) | global route, µm | 960 | 254 | 259 | 189 | 0 | 0 |
| stall | detailed route, µm | 942 | 237 | 254 | 187 | 0 | 0 |
| broadcast (427 nets) | global route, µm | 7,175 | 12,356 | 17,548 | 13,910 | 5,292 | 121 |
| broadcast | detailed route, µm | 6,872 | 12,071 | 17,417 | 13,569 | 5,220 | 142 |

**Resistance.** The extraction rules give M2 a resistance of 29.7 Ω/µm (`RESOVER`). The platform's `setRC.tcl` gives it 46.2 Ω/µm, 1.56 times as much, and M3 1.16 times as much. The fit of the extracted nets returns the rules' values to within 4% on M2 to M6, and 17.6 Ω per via against the platform's 17.2 Ω. Via resistance is not a cause.

| layer | rules R (Ω/µm) | fitted R | platform R | fitted C, design (fF/µm) | fitted C, stall and broadcast | platform C |
|---|---:|---:|---:|---:|---:|---:|
| M2 | 29.71 | 29.72 | 46.23 | 0.138 | 0.130 | 0.185 |
| M3 | 31.29 | 31.28 | 36.33 | 0.154 | 0.138 | 0.154 |
| M4 | 18.04 | 17.88 | 20.31 | 0.154 | 0.185 | 0.189 |
| M5 | 18.99 | 18.48 | 19.30 | 0.172 | 0.148 | 0.172 |
| M6 | 11.88 | 11.49 | 11.86 | 0.160 | 0.222 | 0.176 |
| M7 | 12.51 | 11.74 | 12.53 | 0.190 | (too little wire) | 0.147 |

**Capacitance.** Across the design, M2 extracts at 0.138 fF/µm against the platform's 0.185. On the other layers the platform's values sit within the spread of the extraction. That spread is wide because coupling dominates. The lone stall wires extract at 0.08 to 0.12 fF/µm on every layer (`hazard[7]` 0.078 on M2, `hazard[4]` 0.116 on M4, `net8882` 0.081 on M3). The bus bits of the broadcast extract at 0.2 to 0.25 fF/µm on M4 and M6. Each layer gets a single number, so no choice brings both groups within 10% per net.

**Broadcast wire delay.** On the long broadcast nets, R and C agree and the extracted delay is still larger. On `net8184` (`bc_xa[13]`, six tiles) the path resistance to the far tile is 5,249 Ω estimated and 5,340 Ω extracted. Yet the Elmore delay is 139 ps against 236 ps. The SPEF splits each segment's ground capacitance between its two ends, but it puts the coupling to the neighbouring bus bits on one end node. On the 1,634 Ω segment, node `:52` carries 19.9 fF of its 21.3 fF. The estimate splits all of a segment's capacitance evenly, so it reads the broadcast's wire delays about 12% short. Layer values cannot correct that.

**Other suspects.** Both SDCs carry the same derates (5% on cells and nets, 10% on the SRAMs). The tiles' pins come from the same Liberty view in both cases, and `report_net` shows the same pin capacitance both ways (9.87 fF on `net8184`). Neither is part of the gap.

## Proposed layer RC

We propose the rules' resistance on M2 to M7 and the design-wide fit for the capacitance of M2. The capacitance of M3 to M7 stays at the platform's values: on M3 and M5 they equal the design-wide fit, and on M4 and M6 they lie between the design-wide fit and the bus fit. M1, the vias and `set_wire_rc` stay as they are, so estimates before global route do not change. This file is `build/rc_h/layer_rc_proposed.tcl`:

```
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.97125E-02 -capacitance 1.384E-01
set_layer_rc -layer M3 -resistance 3.12870E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 1.80365E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.89934E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18795E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25095E-02 -capacitance 1.47030E-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
```

followed by the platform's eight `set_layer_rc -via` lines unchanged. In the flow, this would be a file of the top's own, named by `LAYER_PARASITICS_FILE` in `config.mk`. ORFS's `load_design` sources it in place of `setRC.tcl`. We have not made that change.

Two other sets were tried (`build/rc_h/design.log`, `nets.log`). The design-wide C on every layer gave a stall path delay ratio of 1.04 and a broadcast wire delay ratio of 0.83. A C fit to these 460 nets gave 1.03 and 0.84, but it puts M5 14% below the design-wide value, which would make the global-route estimate optimistic for every other net on M5.

## Before and after

Runs `build/rc_h/platform.log` (the platform's `setRC.tcl`) and `build/rc_h/proposed.log`, against the extracted `6_final.spef`:

| figure | extracted | estimate, platform | estimate, proposed |
|---|---:|---:|---:|
| stall nets, summed R | 47,053 Ω | 65,609 Ω (1.39) | 47,827 Ω (1.02) |
| stall nets, summed C | 185.0 fF | 295.4 fF (1.60) | 250.8 fF (1.36) |
| stall nets, summed wire delay | 300.0 ps | 541.0 ps (1.80) | 341.1 ps (1.14) |
| broadcast nets, summed R | 1,332,369 Ω | 1,518,761 Ω (1.14) | 1,295,865 Ω (0.97) |
| broadcast nets, summed C | 8,741.4 fF | 9,747.8 fF (1.12) | 9,415.2 fF (1.08) |
| broadcast nets, summed wire delay | 19,260.3 ps | 20,790.3 ps (1.08) | 16,959.9 ps (0.88) |
| judged nets with R and C within 10% | | 39 of 338 | 100 of 338 |
| worst stall slack at SS | +67.1 ps | -147.4 ps | +47.2 ps |
| top-level delay, flag pin to stall pin, worst estimated path (estimate / extracted) | | 740.5 / 486.7 ps (1.52) | 521.9 / 494.7 ps (1.05) |
| setup WNS at SS, whole design | -9.7 ps | -147.4 ps | +12.1 ps |
| hold WNS at FF, whole design (`floors.tcl`) | -22.3 ps | -3.2 ps | +0.2 ps |

The path row compares the worst estimated stall path with the same flag and tile pins under extraction. For the platform values that path is `g_tile[7]` to `g_tile[3]`, and for the proposed values it is `g_tile[4]` to `g_tile[6]`, the extraction's own worst. The stall slack by tile reads 174.9, 80.0, 93.4, 71.8, 138.7, 58.7, 47.2 and 59.0 ps with the proposed values, against 226.6, 110.3, 109.2, 108.9, 196.9, 112.5, 67.1 and 71.0 ps extracted (tiles 0 to 7). The extracted hold figure is from before the ECO's seven swaps, which are not in `5_1_grt.odb`, and it matches the ECO log's -22.3 ps.

The judged stall nets, with the extracted value and then the estimate under the platform and under the proposed values:

| net | R ext (Ω) | R plat | R prop | C ext (fF) | C plat | C prop | delay ext (ps) | plat | prop |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `hazard[0]` | 2356 | 2637 | 2353 | 11.39 | 23.73 | 23.71 | 13.5 | 26.0 | 23.5 |
| `hazard[3]` | 4279 | 6564 | 4275 | 15.85 | 25.87 | 19.52 | 31.9 | 66.2 | 34.1 |
| `hazard[4]` | 2344 | 2645 | 2356 | 14.20 | 23.52 | 23.51 | 18.7 | 25.6 | 23.1 |
| `hazard[7]` | 4269 | 6604 | 4310 | 10.96 | 25.92 | 19.54 | 21.8 | 66.4 | 34.3 |
| `net8882` | 2712 | 3235 | 2786 | 6.90 | 13.26 | 13.19 | 11.7 | 21.6 | 18.8 |
| `net7885` | 3916 | 6052 | 3931 | 19.00 | 23.75 | 17.83 | 34.9 | 61.7 | 32.3 |
| `net7884` | 3323 | 5150 | 3363 | 9.62 | 20.01 | 15.03 | 16.2 | 43.1 | 22.6 |
| `stall` | 3489 | 5216 | 3389 | 16.19 | 20.41 | 15.31 | 27.7 | 47.1 | 25.1 |
| `net7749` | 3569 | 5386 | 3499 | 15.97 | 21.09 | 15.82 | 33.3 | 49.8 | 26.3 |
| `net7748` | 1485 | 2146 | 1433 | 5.98 | 8.02 | 6.04 | 7.2 | 10.9 | 6.4 |
| `net23328` | 3016 | 4497 | 2932 | 10.80 | 17.54 | 13.18 | 18.1 | 36.3 | 19.4 |
| `net23327` | 1717 | 1800 | 1763 | 9.74 | 15.17 | 15.15 | 13.9 | 16.0 | 15.7 |
| `net7745` | 1746 | 1818 | 1782 | 10.80 | 15.15 | 15.13 | 15.4 | 16.6 | 16.3 |
| `net10212` | 2853 | 3362 | 2910 | 7.34 | 13.88 | 13.83 | 18.6 | 29.7 | 25.8 |
| `net23201` | 678 | 1089 | 773 | 2.84 | 3.79 | 2.94 | 2.9 | 4.2 | 2.7 |
| `net23333` | 564 | 742 | 551 | 2.58 | 3.41 | 2.92 | 2.4 | 3.3 | 2.3 |
| `_00700_` | 1323 | 1543 | 1338 | 3.86 | 5.79 | 5.73 | 4.1 | 5.8 | 5.0 |
| `hazard[2]` | 710 | 947 | 665 | 3.06 | 3.45 | 2.70 | 1.7 | 2.1 | 1.3 |
| `hazard[6]` | 662 | 957 | 669 | 3.11 | 3.51 | 2.73 | 1.7 | 2.1 | 1.2 |

The proposed values bring resistance within 10% on 18 of the 19 nets, and they bring the stall path within 5%. The nets that stay high in capacitance are the lone runs on M3 and M4 (`hazard[0]`, `hazard[4]`, `net8882`, `net10212`), and on those the estimate stays pessimistic.

## Global-route floors

With the proposed values, the estimate on route 3's global-route database misses extraction by about 20 ps in each direction. The stall loop reads 20 ps low (+47.2 against +67.1 ps). The whole design reads 22 ps high (+12.1 against -9.7 ps, on `u_out_fifo.head` to `pix_data[48]`, a path that neither group covers). Hold at FF reads about 22 ps high under both sets of values, which `HOLD_SLACK_MARGIN` (20 ps) already allows for.

We propose the following floors, together with the layer RC above:

- `TOP_GRT_SETUP_FLOOR := -30`. This is the stall loop's residual pessimism (20 ps) plus the repair's `SETUP_SLACK_MARGIN` (10 ps). A run whose stall loop would extract at the repair target still passes, and a run more than one mismatch band short stops. It is also the value the target had before route 1.
- `TOP_GRT_HOLD_FLOOR := -10`. Hold was never behind the lowered floor (route 1 read +12.2 ps and route 3 -3.2 ps), and the proposed values read +0.2 ps.

The GRT comment in `flow/cras_top.mk` would then quote these figures instead of the 140 to 210 ps gap. These floors come from one database. They should be checked against the first global route that runs with the new values, because the repair will then size against different parasitics.

## The check

`scripts/rc_correlation.tcl` runs as `openroad -exit scripts/rc_correlation.tcl` from the repository's root. It reads these variables:

| variable | default |
|---|---|
| `CRAS_GRT_ODB`, `CRAS_GRT_SDC` | `build/cras_top/results/5_1_grt.{odb,sdc}` |
| `CRAS_FINAL_SPEF` | `build/cras_top/results/6_final.spef` |
| `CRAS_LAYER_RC` | the platform's `setRC.tcl` |
| `CRAS_TILE_LIB` | `build/cras_tile/views/cras_tile_slow.lib` |
| `CRAS_RC_DIR` | `build/rc_correlation` (estimate SPEF, stall reports, net list) |
| `CRAS_RC_TOLERANCE` | 10 (%) |
| `CRAS_RC_MIN_CAP` | 2.0 fF, below which a net is marked short |

It passes when, for each group, the summed R, the summed C and the summed worst wire delay are all within the tolerance, and when the worst estimated stall path's top-level delay is too. Per net it prints R, C and wire delay both ways and marks each net within, outside or short, but these marks are not part of the verdict. It fails on an unreadable input, a failed estimate or `read_spef`, a tile count other than eight, no nets found, or a net missing from either SPEF.

```
rc_correlation: FAIL outside 10%: stall R 1.39, stall C 1.60, stall wire delay 1.80, broadcast R 1.14, broadcast C 1.12, stall path delay 1.52
rc_correlation: FAIL outside 10%: stall C 1.36, stall wire delay 1.14, broadcast wire delay 0.88
rc_correlation: FAIL cannot read build/rc_h/missing.spef
rc_correlation: FAIL read_spef: STA-1670
rc_correlation: PASS, group R, C and wire delay and the stall path delay within 40%
```

These lines come from the platform values, the proposed values, a missing SPEF, a SPEF cut off after 20 MB (`build/rc_h/truncated.log`) and the proposed values at a tolerance of 40% (`loose.log`). Each run took about 30 s.

The proposed values fail the check at 10%. The stall nets' capacitance stays 36% high and their wire delay 14% high, and the broadcast wire delay reads 12% short. The causes are those above: coupling that depends on the neighbours, and coupling put on one end node in the SPEF. We found no per-layer set that meets 10% on every group total without making the estimate of other nets optimistic.

## Not checked

- The proposed values were not run through a global route, so their effect on the repair and on the next run's slack is not known.
- The script times the slow corner only. Hold at FF was read once, in `floors.tcl`. That session picked up two versions of some FF Liberty files through a wildcard (STA-1140 and STA-1111 warnings), but its hold figure matches the flow's.
- M7's capacitance, the via values and M1 rest on too little wire in these nets, and were left at the platform's values.
- The head-select paths to `pix_data` (22 ps optimistic) and the FIFO's output-bank nets were not analysed.
- The OpenRCX options that place coupling capacitance on the nodes were not examined.
- Only route 3's databases were used. Route 1's build folder (`build/cras_top_r1/results`) holds only the synthesis files.

## Global route with the proposed values

The values went into the top's flow as `flow/cras_top/layer_rc_estimate.tcl` (through `LAYER_PARASITICS_FILE`). Two global routes ran from the same placement and configuration (hold margin 20 ps, slew margin 20%), one with the platform's layer RC (scratch build `cras_top_x`) and one with the proposed values (`cras_top_y`), 8 threads each:

```
platform:  [INFO FLW-0943] 5_1_grt: setup WNS -117.8 ps TNS -584.8 ps at slow, stall loop slack -117.8 ps, hold WNS -3.5 ps TNS -5.8 ps at fast
proposed:  [INFO FLW-0943] 5_1_grt: setup WNS 7.0 ps TNS 0.0 ps at slow, stall loop slack 62.5 ps, hold WNS -3.5 ps TNS -6.2 ps at fast
```

| figure at global route | platform | proposed |
|---|---|---|
| setup WNS / TNS at SS | -117.8 / -584.8 ps | +7.0 / 0.0 ps |
| stall loop slack | -117.8 ps | +62.5 ps |
| hold WNS at FF | -3.5 ps | -3.5 ps |
| overflow | 0 | 0 |

The make floors became -30 ps for setup and -10 ps for hold. Neither route went on to detailed routing, so the extracted figures of this placement are not known.

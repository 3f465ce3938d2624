# Currawong-RAS

Currawong-RAS is the curvilinear rasterizer of a multi-beam mask writer's
data-path ASIC. It takes quadratic Bezier edge segments, subdivides them into
chords, cuts the chords at pixel rows and accumulates the exact dose-weighted
area of every piece into 48 x 64 pixel render tiles, which leave as rows of
4-bit gray levels. The top level, `cras_top`, holds a west head (input, edge
list, subdivider, splitter), a spine with the broadcast, the stall and the
drain, eight hardened copies of `cras_tile` and all 20 SRAM macros. It is
built for 1.0 GHz on ASAP7 at the SS corner with OpenROAD-flow-scripts and the
project's own Tcl and Python hooks.

<img src="doc/images/cras_top_release_1_1.png" width="480" alt="cras_top after routing, Release 1.1">

*`cras_top` of Release 1.1 (clean run 7, cras_top route 12, b223034), drawn by
`scripts/top_picture.tcl`: head, tile columns and east strip outlined, SRAMs
filled by type; the clock trunk from the pins to the six taps and the tile
clock pins in yellow, the local trees from each tap to its leaf drivers in
blue, and the leaf nets to registers and SRAMs in green.*

## Status

Only a SIGNOFF PASS of the `signoff` command counts as signed off.

**Release 1.1 is the release handed over: commit b223034, built by clean run
7, with both levels signed off.** One `make -k -j2 signoff` started at 01:15
from a clean clone of commit bd3a65a with an empty build folder. Its checkout
moved twice while it ran, each time before any stage that reads the changed
files: at 02:46 to a8249f2 (the scan shift simulation's time limit), and at
04:38 to b223034 (the own-checks target's summary, which had failed the
target with all eight checks passed), after which `make -k -j2 signoff` ran
again and repeated only the own checks and the hand-off check. No stage's
stamped inputs changed, so every stage ran on b223034's files (run record
Clean run 7). A fresh `make signoff` at b223034 alone was not run.

- `cras_tile`: SIGNOFF PASS (27 passed), and SIGNOFF PASS under
  `signoff run --release` (28 passed).
- `cras_top`: SIGNOFF PASS (29 passed; `record` not applicable, since the
  run records), and SIGNOFF PASS under `signoff run --release` (30 passed).
- Every own check passes (`make own-checks`): scan shift through all chains,
  flat timing at SS and FF with the stall loop and the broadcast, clock skew
  across the hierarchy, the lockup latches' links, the four-state reset
  simulation, the SLVT share and the floorplan and scan targets.
- `make handoff` gathered the hand-off set from this run, and its read-back
  check passes (24 files, `handoff check: 0 failed`).

## Since Release 1.1

The flow on main has changed since Release 1.1 to take back the area and
power that closure spent, without giving up a sign-off item. **Release 1.2
has not been built.** Its clean run (clean run 8, run record Clean run 8)
signed the tile off from a fresh clone (SIGNOFF PASS, 26 passed; `--release`
27 passed) and stopped in the top's tree stage, where two trunk cells landed
on tap cells of the new floorplan; the fix (commit 72239c6) came too late in
the session for another full run. main is not signed off as a whole. What
changed, each measured first on Release 1.1's databases:

- Hold repair works to margins by class of endpoint (specification, Hold
  margins). A scan link whose two flops share a leaf driver takes 8 ps; at
  the top the other links and functional paths keep 20 ps, SRAM inputs take
  12 ps and ports 15 ps; the tile takes 15 ps. The margins come from the
  difference between each estimate and extraction on Release 1.1's final
  databases (run record Hold margins by class).
- The global route's hold repair gives 30 ps more margin to endpoints on the
  registers that the clock-pin slew pass buffers afterwards, and that
  buffer is a `BUFx12f_ASAP7_75t_L`.
- After the clock tree, each tile chain is ordered by leaf group, and the
  top cuts each region's flops into the chains' shares by leaf group. A
  lockup latch now stands only where a link joins two taps: 80 instead of 199
  (specification, Scan links).
- Every top clock net that drives no register is routed on M6 and M7, the
  rise, branch and tap nets under a rule with one free track on either side,
  and the branches have three segments instead of four. Fixed trunk cells
  take the nearest free site in their row.
- The stall flags follow their gate copies behind the trim's pads, so that
  a gate stays beside each flag (specification, Clock tree).
- `make power-breakdown` reports the top's power at TT by group and unit
  (run record Power breakdown). Release 1.1's top takes 126.01 mW in its
  instances, 20.64 mW of it in its own cells; sign-off's 278.48 mW adds the
  eight tiles' own 88.48 mW and 64.00 mW of fixed macro figures.
- The final stage reports its port figures one corner a session from
  sign-off's reference register, and the hand-off check runs without root.
  The scan shift simulation lags every `axi_clk` register as the region of
  that clock's one tap.

Scratch runs (run records Hold margins by class and Top recovery runs). Routes
14 and 15 ran on Release 1.1's floorplan and placement from the tree stage
on, with the tile of cras_tile route 15, which clean run 8 reproduced to the
last digit. Run G took clean run 8's own build (commit 8ae9a86's floorplan
and placement with the new tile) from the tree stage on with the trunk-cell
fix, the flow of commit 72239c6.

| figure | Release 1.1 | route 14 | route 15 | run G | aimed at |
|---|---|---|---|---|---|
| tile sign-off | PASS, setup +1.1 ps | cras_tile route 15: PASS, setup +1.0 ps, hold +9.1 ps | the same tile | clean run 8's tile, equal to route 15; `--release` PASS | PASS |
| top sign-off | PASS | hold -0.86 ps at FF on one scan link | 26 pass; clock-pin slew 64.5 ps at TT (buffer since made a BUFx12f), one V1.S.2 marker, and the reused floorplan's macros check fail | hold -0.16 ps at FF on `scan_in[0]` into chain 0's first flop; one DRC marker, `V1.S.2`, fails as in route 15; clocks, macros, LVS, IR drop, routing, power and the other checks pass | PASS |
| top setup at SS, hold at FF (flow's final report) | 0.0, +1.6 ps | +5.7, -0.9 ps | +4.7, +2.8 ps | +5.6, -2.9 ps (sign-off -0.16 ps) | met |
| hold buffers, tile | 2,947 | 1,084 | 1,084 | 1,084 | 1,500 |
| hold buffers, top | 11,014 | 4,577 | 3,853 | 3,477 | 4,000 |
| lockup latches | 199 | 80 | 80 | 80 | between taps |
| placed cells, all levels | 272,548 | 251,266 | 250,541 | 250,183 | 258,000 |
| register insertion at SS (flow's final report) | 491.3 ps | 440.3 ps | 445.6 ps | 450.6 ps | 450 ps |
| tile clock pins after routing, ECO swaps on the branches | 28.9 ps, 4 swaps | 13.1 ps, none | 10.6 ps, none | 10.3 ps, none | 20 ps, no swap |
| top's own cells' power at TT | 20.64 mW | not measured | 19.80 mW (-4.1%) | 19.78 mW (-4.2%) | 18.58 mW |
| skew across the hierarchy | 95.9 ps SS, 60.6 ps FF | fails on the flags' reference gates | 82.9 ps SS, 48.2 ps FF | 67.8 ps SS, 43.4 ps FF | 95.9 ps SS, 100 ps FF |
| flat timing, stall loop at SS | +37 ps | hold -1 ps at FF | passes, stall loop +69 ps | passes, stall loop +23 ps | met |
| scan shift, top | 17 of 17 | not run | 17 of 17 with the axi region model (16 before) | 17 of 17 | every chain |

Still open on main:

- No clean `make signoff` of these changes has ended, and so no Release 1.2.
- Run G, the top on the new tile's floorplan with main's flow, missed hold
  by 0.16 ps at FF on one port path, `scan_in[0]` through its input buffer
  to the first flop of chain 0, in both modes (`signoff/pending`). Ports
  keep 15 ps of hold margin in the repairs, though the global route read
  them up to 32 ps better than extraction, and the ECO stage stopped 0.26 ps
  short of sign-off on this one. Register insertion came out at 450.6 ps
  in the flow's final report, just over the 450 ps aimed at.
- The stall loop keeps +23 ps at SS in run G's flat check, now that the
  flags sit behind their gates' pads (Release 1.1: +37 ps).
- The top's own power is 4.1% below Release 1.1's (route 15) against 10%.
  Only fewer hold buffers and a lighter clock network were tried. Registers
  and the clock network are most of what is left: 1,526 registers on the
  free-running clock change less than once in 50 cycles and take 1.77 mW,
  nearly all of it clock-pin power (run record Power breakdown), and only
  RTL clock gates reach them, which this work did not change.
- The tile's `stall` path into its clock gates keeps about 1 ps of setup, as
  in Release 1.1; it missed by 1.3 and 3.8 ps in two of its runs.
- The router does not know the kit's corner spacing of V1 vias (`V1.S.2`).
  Routes 15 and 18 each left one marker among the output FIFO's flops in
  sign-off's sample of the die (`signoff/pending`); a second draw of route
  15's sample (`--seed 2`) found the same one. The flow does not yet mend it.

## Targets and results

| target | specification | Release 1.1 (clean run 7: cras_tile route 12, cras_top route 12, b223034) | Release 1.0 (cras_tile route 6, cras_top route 4, 1070b58) |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 27 passed; `--release` PASS, 28 passed | PASS, 27 passed; `--release` PASS, 28 passed (50fcadc) |
| sign-off, top | SIGNOFF PASS | PASS, 29 passed; `--release` PASS, 30 passed | OPEN, clocks open; `--release` FAIL |
| clock, tile | 1.0 GHz at SS (0.63 V, 100 C) | setup +1.1 ps at SS, hold +15.7 ps at FF | the same |
| clock, top | 1.0 GHz at SS | setup 0.0 ps at SS, hold +1.6 ps at FF | setup +0.7 ps at SS (stall loop), hold +2.8 ps at FF |
| flat timing, stall loop and broadcast | setup at SS, hold at FF | passes: setup 0.0 ps at SS, hold +2 ps at FF; stall loop +37 ps (setup, SS, skew -59 ps), broadcast +112 ps (setup, SS, skew -67 ps) and +73 ps (hold, FF) | fails: setup -25 ps at SS (stall loop), hold +2 ps at FF |
| clock skew, hierarchy | 100 ps at SS and FF; tile clock pins 20 ps | 95.9 ps at SS, 60.6 ps at FF; tile clock pins 7.1 and 7.6 ps | fails: 246.8 ps at SS, 187.7 ps at FF; 31.5 ps |
| port skew, top | 50 ps (`clk`), 100 ps (`axi_clk`) | `clk` 32.2 ps (FF), `axi_clk` 8.1 ps (SS) | 54 ps on 6 of 671 port registers |
| clock pin slew, top | 60 ps at TT | 54.0 ps worst | 93.5 ps on 7 of 7,983 pins |
| clock insertion, `clk` registers | 411 ps at SS (plan) | 491.3 ps at SS, 376.8 at TT, 311.1 at FF | 690.3 ps at SS (top route 3) |
| slew | 320 ps | 316.7 ps worst (top, SS) | 293.5 ps worst (SS) |
| function, rates | bit-exact; piece and step rate 100% | every bench run passes (top 16 of 16 items); 100% and 100% | the same |
| coverage | 90% of lines and branches | 100% and 100% at both levels | the same |
| mutants | 85% (all), 70% (control) | tile 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | tile 30 of 30, 20 of 20; top 29 of 30 (survivor 27), 20 of 20 |
| die area | tile 6,170 um2, top 125,200 um2 at most | 6,162.3 and 124,834.1 um2 | 6,162.3 and 125,075.9 um2 |
| utilization | tile 58%, top 52% at the start | tile 63.8%, top 53.4% routed | tile 63.8%, top 53.7% routed |
| DRC, LVS, routing | clean | clean at both levels (top DRC on the windows that its run samples) | the same |
| IR drop (estimate) | 0.5% tile, 2.5% top | tile 0.38% VDD, 0.42% VSS; top 1.57% VDD, 1.66% VSS | tile 0.42%; top 1.32% VDD, 1.52% VSS |
| power (estimate) | none | tile 11.06 mW, top 278.5 mW | tile 11.06 mW, top 281.5 mW |
| cells | tile about 24,000, all about 210,000 | tile 23,956 synthesized; 272,548 placed at both levels without taps, fill and decaps (`scripts/slvt_share.py`) | tile 23,956 (COLUMNS = 6); 219,471 at all levels |
| buffers, top (hold / clock / repair) | none | 11,014 / 432 / 3,404 | 16,617 / 685 / 3,093 |
| SLVT share | at most 28% | 0.77% (tile 0.80%, top's own 0.63%) | 1.10% (script run by hand) |
| reset simulation | no unknown control output | passes | passes |
| scan shift | every chain | tile 8 of 8, top 17 of 17, through 199 lockup latches | tile 8 of 8, top 17 of 17 |
| floorplan and scan targets | as planned | passes | passes |
| hand-off set | passes read-back | 24 files, `handoff check: 0 failed` | 24 files, `handoff check: 0 failed` |

IR drop and power are estimates because the SRAM macros have typical views
only. Hold buffers by class and insertion by level and corner are in the run
record Clean run 7, against the plan. The run table is
[runs/README.rst](runs/README.rst), beside the records of
[Release 1.1](runs/release_7.rst), [Release 1.0](runs/release_1.rst) and
every other run that decided something.

## Open

Nothing stands in `signoff/pending`, which holds Release 1.1's items; the
open items of main are in section Since Release 1.1. What Release 1.1
leaves open or thin:

- Clock insertion is 491.3 ps at SS over the top's `clk` registers against
  the plan's 411 ps (specification, Clock tree): the trunk to the taps takes
  about 270 ps. The 5% derates act on that whole insertion.
- The skew across the hierarchy, 95.9 ps at SS, is 4.1 ps inside its limit.
  Its ends are the `axi_clk` registers (40.3 ps early, their tree padded to
  the tiles' end) and output FIFO registers (55.5 ps late). `axi_clk` reaches
  its registers 33.4 ps before `clk` at SS.
- The tile clock pins are balanced after routing by threshold swaps in the
  ECO stage (4 swaps), because the branches' coupling after detailed routing
  is not estimated before it; no layer pair is named for the branches.
- Each flag flop is held to the arrival at its own clock gate, as the
  specification's Early groups states. Against the tile's fixed 77.2 ps that
  the check used before, the top's two flags read 65 ps late and the skew
  101.9 ps (run record Clean run 6).
- The design carries 272,548 placed cells against about 210,000 planned,
  11,014 of them the top's hold buffers (7,971 on scan links, 7,730 of those
  inside one region), and 199 lockup latches against about 100 planned, 38 of
  them on links that ended inside one region.
- The functional constraints leave setup from the lockup latches untimed; the
  proof is the own check `lockup_links`, not the sign-off tool.
- Release 1.1's run moved from commit bd3a65a to a8249f2 and b223034 while it
  ran (see Status). A fresh `make signoff` at b223034 alone was not run.
- IR drop, power and the figures at the SRAM pins are estimates.

## Build

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD, OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`, by
default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make and gawk.

`make signoff` builds both levels from the checkout to GDS, runs both
sign-off runs, the project's own checks and `make handoff`, which gathers GDS,
LEF, Liberty by corner, netlists, SPEF and SDC of each level in
`build/handoff` and reads them back. It takes about three and a half hours
(clean run 7, without the `--release` runs) and runs outside CI. The `--release` runs are separate
commands:

```
signoff run signoff/cras_tile.toml --release --out build/cras_tile/signoff_release -j 4
signoff run signoff/cras_top.toml --release --out build/cras_top/signoff_release -j 8 \
  -D tile_views=build/handoff/cras_tile -D tile_gds=build/handoff/cras_tile/cras_tile.gds
```

| target | does |
|---|---|
| `make tile-place`, `make top-place` | synthesis, scan, floorplan and placement with its checks (the top with the tile as a hard macro) |
| `make tile-route tile-eco tile-final tile-views` | the tile's clock tree, routing, ECO stage, GDS and timing views |
| `make top-eco top-final top-out-views` | the same for the top, reading the tile's final views |
| `make tile-signoff`, `make top-signoff` | `signoff run` on each routed level, with `--record` |

`make own-checks` runs the project's own checks on the final databases: scan
shift through every chain in Icarus (`scripts/scan_shift.sh`), flat timing
and clock skew across the hierarchy (`scripts/flat_timing.sh`), the proof
that each lockup latch reaches only scan inputs enabled from `scan_en`
(`scripts/lockup_links.tcl`, which the functional constraints' one exception
inside a clock rests on), the four-state reset simulation
(`scripts/reset_sim.sh`), the SLVT share and the floorplan and scan targets
(`make floorplan-check`). A missing netlist, a parse error or a simulation
that stops early fails every scan chain of its level, and a flat timing or
skew session without a verdict fails its corner.

## Test

```
make ci
```

`.ci/run` installs make, gawk, time and coreutils where missing, checks for
the other tools and runs this. It runs the scan tracer's test
(`tests/scan_trace/run.sh`), `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the tile's flow through
placement, `signoff run --early` on both levels and the floorplan check, and
ends with `ci: N passed, N failed`. The top bench runs alone with
`sh tb/run_bench.sh`, the tile's unit bench with `make -C tests/tile run`.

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

![cras_top after routing, release run](doc/images/cras_top_clock.png)

*`cras_top` of the release run ("cras_top route 4"), drawn by
`scripts/top_picture.tcl`: the head, the four tile columns and the east strip
outlined, the SRAM macros filled by type, and the clock nets of `clk` and
`axi_clk` over the dimmed signal routing, yellow up to the last buffer level
and green from there to the registers, SRAMs and tiles.*

## Clean run 5

A fifth `make -k -j2 signoff` ran from a fresh clone of commit f1e47d1 with
an empty `build/` (run record Clean run 5). It took in the ECO stage's
changes (run record Top route 9 ECO B): the stage times the endpoints near
failing one corner a session first, as sign-off does, and holds each to its
margin as those sessions read it; swaps through the fast corner's RVT XNOR2,
XOR2 and HAxp5, whose timing arcs differ from the slow corner's, are judged
with a 1 ps penalty; and a balance step trades the last ps between hold at
FF and setup at SS on `pix_ready`'s paths.

**Status: both levels are signed off from this one run; two of the
project's own checks still fail, so the closure targets are not all met.**
`cras_tile` ends SIGNOFF PASS (27 passed) and `cras_top` ends SIGNOFF PASS
(29 passed), with setup +1.43 ps at SS and hold +1.22 ps at FF, both on
`pix_ready` to head select copies. The make target built the hand-off set
from this run (`handoff check: 0 failed`). No `signoff run --release` was
run on it. Of the own checks, scan shift (tile 8 of 8 chains, top 17 of 17),
the reset simulation, the floorplan check and the SLVT share pass; flat
timing (-36 ps setup at SS on the broadcast, -9 ps hold at FF on
`pix_ready`) and hierarchy skew (245.7 ps at SS, 144.3 ps at FF) fail and
stay in `signoff/pending`; the top's clock is still the tree
builder's. The hand-off set of Release 1.0 stays the one handed over.

![cras_top after routing, clean run 5](doc/images/cras_top_clock_run5.png)

*`cras_top` of clean run 5 ("cras_top route 10"), drawn by
`scripts/top_picture.tcl` from the run's final database, with the key of
the release picture above. The clock is still the tree builder's, so no
trunk shows.*

| target | specification | clean run 5 (f1e47d1) |
|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 passed (cras_tile route 10) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 passed (cras_top route 10) |
| clock, tile | 1.0 GHz at SS | setup +1.1 ps at SS, hold +15.7 ps at FF |
| clock, top | 1.0 GHz at SS | setup +1.43 ps at SS, hold +1.22 ps at FF, +12.8 ps at TT |
| port skew, top | 50 ps (`clk`), 100 ps (`axi_clk`) | every port skew item passes |
| clock pin slew, top | 60 ps at TT | 46.3 ps worst, every clock item passes |
| slew | 320 ps | every electrical item passes |
| stall loop, final report | met | +67.8 ps |
| die area, top | at most 125,200 um2 | 124,834.1 um2 |
| IR drop, power, top | 2.5%; none | 1.52%; 281.7 mW |
| buffers, top | none | 17,041 hold, 789 clock, 3,596 repair |
| own checks | pass | scan shift tile 8 of 8 chains, top 17 of 17; reset simulation, floorplan and SLVT (1.06%) pass; flat timing fails (-36 ps setup at SS on 11 endpoints, broadcast -36 ps, stall loop +39 ps; -9 ps hold at FF on 13 endpoints); hierarchy skew fails (245.7 ps at SS, 144.3 ps at FF; tile clock pins 37.2 ps) |

## Clean run 4

A fourth `make -k -j2 signoff` ran from a fresh clone of commit df12b98 with
an empty `build/` (run record Clean run 4). It took in the fixes of clean
run 3's misses (run record Top route 8): the scan tracer follows the enable
through any number of buffers; register clock pins over 52 ps at TT on the
global route's estimate get a leaf buffer (`clock_slew_grt.tcl`), since the
global router routes leaf clock nets as signals on M2 and M3; and the ECO
stage aims at 2 ps of hold and 1 ps of setup and may swap a capture leaf
buffer one threshold faster.

**Status: the tile is signed off, the top is not, and this run is not a
release.** `cras_tile` ends SIGNOFF PASS (27 passed), figure for figure as
before. `cras_top` ends SIGNOFF FAIL (28 passed; failed: slack). Clean
run 3's clock-slew miss is closed (45.4 ps worst at TT, every clock item
passes), and the top's scan chains trace and shift. One miss remains, with
its cause in `signoff/pending`: hold -0.52 ps at FF on `pix_ready` to one
head select copy (-0.004 ps on a second). For six of the eight copies, hold
at FF and setup at SS on those paths add to 0.8 to 6.6 ps: 5% OCV on about 750 ps of insertion
at both ends leaves that little, the ECO stage's timing reads the holds up
to 2.5 ps better than sign-off, and its threshold swaps move a path by more
than the room. Flat timing and hierarchy skew stay open. The hand-off set
stays that of Release 1.0.

![cras_top after routing, clean run 4](doc/images/cras_top_clock_run4.png)

*`cras_top` of clean run 4 ("cras_top route 9"), drawn by
`scripts/top_picture.tcl` from the run's final database, with the key of
the release picture above. The clock is still the tree builder's, so no
trunk shows.*

| target | specification | clean run 4 (df12b98) |
|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 passed (cras_tile route 9) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: slack (cras_top route 9) |
| clock, tile | 1.0 GHz at SS | setup +1.1 ps at SS, hold +15.7 ps at FF |
| clock, top | 1.0 GHz at SS | setup +0.25 ps at SS; hold -0.52 ps at FF (2 endpoints, `pix_ready`), +15.1 ps at TT |
| port skew, top | 50 ps (`clk`), 100 ps (`axi_clk`) | every port skew item passes |
| clock pin slew, top | 60 ps at TT | 45.4 ps worst, every clock item passes |
| slew | 320 ps | every electrical item passes |
| stall loop, final report | met | +66.5 ps |
| die area, top | at most 125,200 um2 | 124,834.1 um2 |
| IR drop, power, top | 2.5%; none | 1.52%; 281.7 mW |
| buffers, top | none | 17,038 hold, 789 clock, 3,596 repair |
| own checks | pass | scan shift tile 8 of 8 chains, top 17 of 17; reset simulation, floorplan and SLVT (1.06%) pass; flat timing fails (-38 ps setup at SS on 10 endpoints, broadcast -38 ps, stall loop +38 ps; -10 ps hold at FF); hierarchy skew fails (243.9 ps at SS, 144.5 ps at FF; tile clock pins 37.4 ps) |

## Clean run 3

A third `make -k -j2 signoff` ran from a fresh clone of commit 933d1bd with
an empty `build/` (run record Clean run 3). It took in the fixes of clean
run 2's three misses (run record Top route 6): 33 ps of hold uncertainty
between `clk` and `axi_clk` in the flow only, a fan-out limit of 48 from the
tree on, and a clock buffer beside register clock pins far from their leaf
(`clock_reach.tcl`). The own checks now follow a sign-off run whatever its
verdict, so the make target ran them.

**Status: the tile is signed off, the top is not, and this run is not a
release.** `cras_tile` ends SIGNOFF PASS (27 passed), figure for figure as
in Release 1.0 and clean run 2. `cras_top` ends SIGNOFF FAIL (27 passed;
failed: slack, clocks). Clean run 2's misses are closed: hold at TT between
the clocks, slew at FF (worst 276 ps, at SS) and the reset synchronizer's clock
slew. Two remain, both small and both with their cause in
`signoff/pending`: hold -0.86 ps at FF on `pix_ready` to one head select
copy, whose window between hold at FF and setup at SS is about 2 ps with
5% OCV on about 750 ps of insertion; and 72.9 ps of clock-pin slew at TT
on three registers of one output-FIFO leaf, where the reach pass's
distance rule left a leaf with wire on two sides of its driver. The
hand-off set stays that of Release 1.0.

![cras_top after routing, clean run 3](doc/images/cras_top_clock_run3.png)

*`cras_top` of clean run 3 ("cras_top route 7"), drawn by
`scripts/top_picture.tcl` from the run's final database, with the key of
the release picture above. The clock is still the tree builder's, so no
trunk shows.*

| target | specification | clean run 3 (933d1bd) |
|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 passed (cras_tile route 8) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks (cras_top route 7) |
| clock, tile | 1.0 GHz at SS | setup +1.1 ps at SS, hold +15.7 ps at FF |
| clock, top | 1.0 GHz at SS | setup +1.6 ps at SS; hold -0.86 ps at FF (2 endpoints, `pix_ready`), +11.8 ps at TT |
| port skew, top | 50 ps (`clk`), 100 ps (`axi_clk`) | every port skew item passes |
| clock pin slew, top | 60 ps at TT | 72.9 ps on 3 of 7,991 pins (one output-FIFO leaf) |
| slew | 320 ps | 276 ps worst (SS), none over |
| stall loop, final report | met | +67.0 ps |
| die area, top | at most 125,200 um2 | 124,834.1 um2 |
| IR drop, power, top | 2.5%; none | 1.53%; 281.7 mW |
| buffers, top | none | 17,038 hold, 787 clock, 3,596 repair |
| own checks | pass | scan shift tile 8 of 8 chains; top 14 of 17 (chains 13 to 15: SE not traced to `scan_en`, new in this run, not diagnosed); reset simulation, floorplan and SLVT (1.05%) pass; flat timing fails (-31 ps setup at SS, broadcast -31 ps, stall loop +38 ps; -10 ps hold at FF); hierarchy skew fails (246.3 ps at SS, 141.4 ps at FF; tile clock pins 38.6 ps) |


## Clean run 2

A second `make -k -j2 signoff` ran from a fresh clone of commit c9e407a with
an empty `build/` (run record Clean run 2). It took in eight copies of the
output FIFO's head select, port registers held at the clock mean by the
tree stage, and per-corner flag offsets in the clock skew check (run record
Top clock tree 6).

**Status: the tile is signed off, the top is not, and this run is not a
release.** `cras_tile` ends SIGNOFF PASS (27 passed), figure for figure as
in Release 1.0. `cras_top` ends SIGNOFF FAIL (26 passed; failed: slack,
electrical; open: clocks). The release run's two clock items are closed
(port skew 48.5 ps against 50, pixel port registers no longer slow), but the
new placement brought three misses: hold -2.7 ps at TT on three `clk` to
`axi_clk` paths (the flow repairs hold at SS and FF only), slew 329 ps at FF
on 24 pins of one 104-load net, and 115 ps of clock-pin slew at TT on the
`axi_clk` reset synchronizer, placed about 130 um of wire from its leaf. The
make target stopped at the top's sign-off, so the top's hand-off set was not
built and the own checks were run by hand on the same build. Each miss now
stands in `signoff/pending` with its cause. The hand-off set stays that of
Release 1.0.

![cras_top after routing, clean run 2](doc/images/cras_top_clock_run2.png)

*`cras_top` of clean run 2 ("cras_top route 5"), drawn by
`scripts/top_picture.tcl` from the run's final database: the same key as
the picture above. The clock is still the tree builder's, so no trunk shows.*

| target | specification | clean run 2 (c9e407a) |
|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 passed (cras_tile route 7) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical; clocks open (cras_top route 5) |
| clock, top | 1.0 GHz at SS | setup +3.4 ps at SS; hold +0.04 ps at FF, -2.7 ps at TT |
| port skew, top | 50 ps | 48.5 ps, none over |
| clock pin slew, top | 60 ps at TT | 115.0 ps on 3 of 7,991 pins (`axi_clk` reset synchronizer) |
| slew | 320 ps | 329 ps at FF on 24 pins, SS and TT met |
| stall loop, final report | met | +88.5 ps |
| die area, top | at most 125,200 um2 | 124,834.1 um2 |
| IR drop, power, top | 2.5%; none | 1.52%; 281.7 mW |
| buffers, top | none | 16,851 hold, 770 clock, 3,180 repair |
| own checks (by hand on the run's build) | pass | scan shift (tile 8 of 8, top 17 of 17), reset simulation, floorplan and SLVT (1.08%) pass; flat timing fails (-12 ps setup at SS and -11 ps hold at FF, both on the pixel port; stall loop +61 ps, broadcast +15 ps); hierarchy skew fails (240.6 ps at SS, 143.8 ps at FF; tile clock pins 34.3 ps) |

## Release 1.0

Release 1.0 is the design built by one `make -k -j2 signoff` from a clean
clone of commit 1070b58 with an empty `build/` (run record Release run). The
top's sign-off first failed only on two pending rows that the build no longer
failed, and the own-check recipe stopped after its first check. Commits
04fd981 and c9b7db0 fixed those two, and the same build then ran the top's
sign-off, the hand-off set and the own checks again on unchanged databases.
The `--release` runs are at commit 50fcadc on the same databases. Every
figure below comes from that build unless its row names another run.

**Status: the tile is signed off, the top is not.** `cras_tile` ends
SIGNOFF PASS in the build (27 passed) and under `signoff run --release`
(28 passed). `cras_top` ends SIGNOFF OPEN with one check open, clocks: the
port skew is 54 ps against 50 on six broadcast registers, and the clock pin
slew is 94 ps at TT against 60 on the seven pixel port registers. Under
`--release`, which allows nothing open, it ends SIGNOFF FAIL. Setup and hold
now meet at every corner (+0.7 ps at SS on the stall loop, +2.8 ps at FF),
and no pin is over the slew limit. The project's own checks of flat timing
and clock skew across the hierarchy fail, since the top's clock tree is still
the tree builder's (clock trees 4 and 5 in `runs/`). Each miss stands in
`signoff/pending` with its cause. RTL freeze is declared at commit 39b6c64
(specification, RTL freeze), with two changes since, both in the output FIFO
(the second after this release). `signoff/pending` now describes clean
run 5.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | release run, cras_tile route 6 |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, clocks open; `--release` SIGNOFF FAIL | release run, cras_top route 4 |
| clock, tile | 1.0 GHz at SS (0.63 V, 100 C) | setup +1.1 ps at SS (stall input), hold +15.7 ps at FF | cras_tile route 6 |
| clock, top | 1.0 GHz at SS | setup +0.7 ps at SS (stall loop, tile 3 to tile 7), hold +2.8 ps at FF | cras_top route 4 |
| port skew, top | 50 ps | 54 ps on 6 of 671 port registers at SS | cras_top route 4 |
| clock pin slew, top | 60 ps at TT | 93.5 ps on 7 of 7,983 pins | cras_top route 4 |
| slew | 320 ps | 293.5 ps worst at SS, none over | cras_top route 4 |
| function | bit-exact against the reference model | every bench run passes (16 of 16 items at the top) | cras_top route 4 sign-off |
| piece rate | 100% | 100.0 | tile and top sign-off bench |
| step rate | 100% | 100.0 | tile and top sign-off bench |
| coverage | 90% lines and branches | 100% and 100% at both levels | tile and top sign-off |
| mutants | see the locked limits | tile 30 of 30, control 20 of 20; top 29 of 30 (survivor 27, shown unreachable by `scripts/cross_product_bound.py`), control 20 of 20 | tile and top sign-off |
| tile size | about 24,000 cells | 23,956 cells synthesized (COLUMNS = 6) | cras_tile route 6 |
| die area | tile at most 6,170 um2, top at most 125,200 um2 | 6,162.3 um2 and 125,075.9 um2 | goals in both sign-off runs |
| utilization | tile 58%, top 52% | tile 57.6% placed (63.8% routed); top 51.9% at the floorplan (53.7% routed) | release run |
| DRC, LVS, routing | clean | clean at both levels (top DRC on 257 of 1,281 windows, as the sign-off samples them) | release run sign-off |
| IR drop | 0.5% tile, 2.5% top | tile 0.42%; top 1.32% on VDD, 1.52% on VSS (an estimate, the SRAMs have typical views only) | release run sign-off |
| power | none | tile 11.06 mW; top 281.5 mW on the sustained workload, each tile at its own run's figure (an estimate, as above) | release run sign-off |
| cells | about 210,000 placed | 219,471 at all levels in the sign-off count; 40,178 synthesized in the top's own logic | cras_top route 4 |
| buffers, top | none | 16,617 hold, 685 clock, 3,093 repair (`scripts/buffer_counts.py`) | cras_top route 4 |
| SLVT share | at most 28% | 1.10% over both levels; tile 0.80%, the top's own cells 2.20% | `scripts/slvt_share.py` on the release databases, run by hand after the own-check recipe called it wrongly |
| flat timing | setup at SS and hold at FF met across the hierarchy | setup -25 ps at SS on the stall loop (tile 3's hazard to tile 7's gate enable, -105 ps of skew), hold +16 ps; FF setup +112 ps, hold +2 ps; broadcast +40 ps | `scripts/flat_timing.sh timing` (make own-checks) |
| clock skew, hierarchy | 100 ps at SS and FF; tile clock pins within 20 ps | 246.8 ps at SS, 187.7 ps at FF; tile clock pins 31.5 ps | `scripts/flat_timing.sh skew` (make own-checks) |
| reset simulation | no unknown control output | passes on RTL and synthesized netlists | `scripts/reset_sim.sh rtl netlist` (make own-checks) |
| scan shift | every chain | 8 of 8 tile chains and 17 of 17 top chains on the final netlists | `scripts/scan_shift.sh tile top` (make own-checks) |
| floorplan and scan targets | as planned | passes | `scripts/check_floorplan.py` (make own-checks) |
| hand-off set | passes read-back | 24 files, `handoff check: 0 failed` | `make handoff` in the release run |
The run records are in `runs/`. What is open stands in `signoff/pending`.

## Tools

The project needs the `signoff` command, which is the project's sign-off;
only its SIGNOFF PASS counts as signed off. It also needs OpenROAD,
OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Test

```
make ci
```

`.ci/run` installs what is missing and runs this. It runs the scan tracer's
test (`tests/scan_trace/run.sh`), `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the tile's flow through placement with
its checks, the early sign-off of both levels, the floorplan and scan target
check, and prints a closing line `N passed, N failed`.

## Main targets

| target | does |
|---|---|
| `make tile-place` | tile synthesis, scan, floorplan, placement and its checks |
| `make tile-early` | `signoff run --early` on the placed tile |
| `make tile-route tile-eco tile-final tile-views` | the tile's clock tree, routing, its ECO stage (threshold swaps), GDS and timing views by corner |
| `make tile-signoff` | `signoff run` on the routed tile, with `--record` |
| `make top-place` | top synthesis, floorplan and placement with the tile as a hard macro |
| `make top-eco top-final top-out-views` | the top's clock tree, routing, ECO stage (threshold swaps), GDS and views, from the tile's final views |
| `make top-signoff` | `signoff run` on the routed top |
| `make signoff` | both levels to GDS, both sign-off runs, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each level in `build/handoff` |
| `make floorplan-check` | utilization, keep-outs, pin sides, macro orientation, chains and layers |
| `sh tb/run_bench.sh` | the top-level bench in Verilator |
| `make -C tests/tile run` | the tile's unit bench |
| `scripts/reset_sim.sh rtl netlist` | four-state reset simulation in Icarus |
| `scripts/scan_shift.sh tile top` | scan shift simulation through every chain in Icarus |
| `tests/scan_trace/run.sh` | the scan tracer on three small netlists (in CI) |
| `scripts/flat_timing.sh timing`, `skew` | flat timing and clock skew across the hierarchy at SS and FF |

## Scan shift simulation

`scripts/scan_shift.sh` shifts a pseudo-random pattern through every scan
chain of a level's netlist in Icarus Verilog, with the kit's cell models and
the SRAM models in `tb/models/`. Each chain is first traced in the netlist
from its `scan_in` port through the SI and QN pins of its scan flops, buffers
and inverters and, at the top, through the tiles' own chains to its
`scan_out` port, and every SE pin must be driven from `scan_en`. All chains
then shift together with `scan_en` and `test_mode` high. A chain passes when
its output repeats its input delayed by exactly its traced length, with the
polarity of its flops (SDFH has only QN), and shows no X once it has filled.
A missing netlist, a parse or compile error, or a simulation that stops
early fails every chain of its level. A chain with one SI moved, or a flop
whose SE was tied low, fails it.
The trace follows the enable through any number of buffers and inverters:
the fan-out repair strings `scan_en` through up to 70 of them on its way to
some flops (clean run 3), and the earlier bound of 64 failed three chains of
that run whose simulation shifted correctly. `tests/scan_trace/run.sh`
checks the tracer on an enable 100 buffers deep (traces), one from
`test_mode` and one from a loop of buffers (both reported as not on
`scan_en`); the tracer before this change fails its first case. The depth
is printed as a FIGURE line in the check's log.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the case generator |
| `tb/`, `tests/` | top-level bench, unit benches, cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hooks for each level |
| `signoff/` | `signoff` configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `runs/` | the run table and the records of runs that decided something |

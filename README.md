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

<img src="doc/images/cras_top_release_1_3.png" width="480" alt="cras_top after routing, Release 1.3">

*`cras_top` of Release 1.3 (clean run 12, 4080536), drawn by
`scripts/top_picture.tcl`: head, tile columns and east strip outlined, SRAMs
filled by type; the clock trunk from the pins to the six taps and the tile
clock pins on M6 (orange) and M7 (yellow), its drops to the cells' pins on
lower layers (orange with a yellow core), the local trees from each tap to
its leaf drivers in blue, and the leaf nets to registers and SRAMs in green.*

## Status

Only a SIGNOFF PASS of the `signoff` command counts as signed off.

**Release 1.3 is the release handed over: commit 4080536, built by clean run
12, with both levels signed off.** One `make -k -j2 signoff` started at 19:12
in a fresh clone of commit 664b6b2 with an empty build folder and no other
folder beside the clone; its checkout moved by fast-forward to a3d81ed at
19:25 and to 4080536 at 20:01, without a commit in the clone, while only the
tile's stages and the top's netlist step had run, none of whose inputs
those two commits change, so every stage ran with 4080536's files. The
`--release` runs were started by hand on the same build (commands under
Build). The commits on main after 4080536 change only documents and run
records. Run record [Clean run 12](runs/release_12.rst).

- `cras_tile`: SIGNOFF PASS (26 passed; `lock` not applicable in the clone,
  `record` since the run records), and SIGNOFF PASS under `signoff run
  --release` (27 passed).
- `cras_top`: SIGNOFF PASS (28 passed; the same two not applicable), and
  SIGNOFF PASS under `signoff run --release` (29 passed).
- `signoff lock` passes on 4080536's files and on main's (`LOCK PASS`, 0 of
  78 locked files missing or changed, 0 pending rows).
- Every own check passes (`own checks: 0 of 8 failed`): scan shift through
  all chains, flat timing at SS and FF with the stall loop and the
  broadcast, clock skew across the hierarchy, the lockup latches' links, the
  four-state reset simulation, the SLVT share and the floorplan and scan
  targets.
- `make handoff` gathered the hand-off set from this run, and its read-back
  check passes (24 files, `handoff check: 0 failed`).

Release 1.3 carries the throughput repairs of requirement 2, the new step
rate figure and the tile's V1 pass, and signs off the top with main's flow
(Release 1.3 against Release 1.2). The release before, Release 1.2 (commit
c1874f0), was built by clean run 9 (run record
[Clean run 9](runs/release_9.rst)); clean runs 10 and 11 built no release
(run records [Clean run 10](runs/release_10.rst) and
[Clean run 11](runs/release_11.rst)).

## Release 1.3 against Release 1.2

Requirement 2 asks for one subdivision step per cycle across the four
contexts and one chord piece per cycle into the tiles, less one per drained
row. Release 1.2 missed it in two legal cases, and its step-rate figure
could not fall below 100 (run record Throughput repairs):

- The edge list requested a record only while fewer than two were in
  flight, against a round trip of three cycles, so the subdivider got two
  records in three cycles. It now keeps three requests ahead of the
  subdivider in a three-entry read queue and goes on requesting through a
  stall until they are used. 128 one-step records now give their first row
  188 cycles after the last is taken (Release 1.2: 251).
- `drain_full` stopped the whole piece pipeline whenever the render tile
  waiting to start needed a buffer that was being drained, also while the
  other render tile's pieces were still in it. It now waits until the
  splitter, the broadcast and the tiles' piece pipelines are empty. With
  the sink stopped for 2,000 cycles during a drain, the piece rate of the
  render tile in the free buffer is now 100% (Release 1.2: 49%).
- `STEP_ELIGIBLE` counted only cycles in which every context was busy, so
  every eligible cycle had a step. It now also counts the cycles in which
  the context in stage 0 is idle although the render tile still had a
  record to come (specification, Throughput). With Release 1.2's edge list
  the sustained workload reads 99.8% on it; with the repaired one, 100%.
- The top bench tests each case. The record feed and drain wait tests run
  after the `stalls` run, since the bench has its twelve runs, and alone as
  `+test=feed` and `+test=drain_wait`. On Release 1.2's RTL they fail.
- The tile's ECO stage now runs the V1 corner-spacing pass over the whole
  routed tile, since sign-off's DRC judges 36 of its 66 windows and every
  tile of the top is a copy. In clean runs 10, 11 and 12, whose tiles came
  out with Release 1.2's figures, it found none of the tile's 79,227 routed
  V1 closer than 23 nm to another V1.
- The top's clock branches run in band rows a row height clear of every M6
  power strap (specification, Clock tree). Under a strap pair a branch had
  no M6 in its own GCell row, and clean run 10's global route cleared the
  overflow only by dropping the trunk rule from four nets; with the bands
  moved, clean run 11's global route dropped none.
- The V1 pass also moves a routed V1 on which the router stacked a V2,
  alone (specification, V1 corner spacing): clean run 11's top had three
  such pairs at clock gate pins, at 18.4 and 20.6 nm, all moved to 24.1 nm.
- The stall loop's nets are marked as clock nets before the global route,
  so that they take M6 and M7 (specification, Stall loop). Clean run 11,
  without it, missed the loop by 21.1 ps at SS; in clean run 12 the final
  stage reads it at +190.1 ps and the flat check at +150 ps of setup at SS.
- A stall flag flop that stands more than 10 um from the clock gate on its
  clock net moves beside the gate in the tree stage, and the global route's
  clock-pin slew pass leaves flag flops on their gate's net (specification,
  Clock tree). In clean run 11, `u_bcast.input_empty` stood 64 um from its
  gate, and the pass's buffer took it off the gate's net, which failed the
  own clock-skew check.
- The top's stage gate copies take at most 32 registers instead of 40
  (specification, Clock tree). One copy of 39 registers read 64.7 ps of
  clock-pin slew at TT in a scratch build whose router chained them from
  one end of the gate's pin, where the global route's estimate read 38 ps.
  With copies of 32, the clock-pin slew pass buffers 13 registers instead
  of 63, and sign-off's worst clock-pin slew at TT is 52.7 ps (Release 1.2:
  54.4 ps).
- The interface and the specification now give the edge at which
  `OVERRUN` sets, when `seg_ready` is high, the AXI4-Lite ready and valid
  edges and the first access after an AXI reset, what a register read
  returns during a core reset, when a rate counter shows an event, that
  the gap between two render tiles' rows is free, and what the sustained
  workload is. None of these changes the design.

The whole of sign-off, with the bench, coverage and mutants, ran on
Release 1.3 at both levels (Status); local CI (`.ci/run` on a fresh clone
with an empty HOME) passed at 0f7650f in 15 minutes (`ci: 8 passed, 0
failed`); the commits after it change only documents and run records.

## Release 1.2 against Release 1.1

Release 1.2 takes back the area and power that closure had spent in Release
1.1, without giving up a sign-off item. It changes no function: the
testbench and the locked files are Release 1.1's, and the RTL differs only
in a comment on the scan chain joins. What changed in the
flow, each measured first on Release 1.1's databases or in scratch runs
(run records Hold margins by class, Power breakdown and Top recovery runs):

- Hold repair works to margins by class of endpoint (specification, Hold
  margins). A scan link whose two flops share a leaf driver takes 8 ps; at
  the top the other links and functional paths keep 20 ps, SRAM inputs take
  12 ps, ports 15 ps and the 17 paths from the scan input ports 30 ps; the
  tile takes 15 ps. The margins come from the difference between each
  estimate and extraction on Release 1.1's final databases.
- The global route's hold repair gives 30 ps more margin to endpoints on the
  registers that the clock-pin slew pass buffers afterwards, and that
  buffer is a `BUFx12f_ASAP7_75t_L`.
- After the clock tree, each tile chain is ordered by leaf group, and the
  top cuts each region's flops into the chains' shares by leaf group. A
  lockup latch stands only where a link joins two taps: 80 instead of 199
  (specification, Scan links).
- Every top clock net that drives no register is routed on M6 and M7, the
  rise, branch and tap nets under a rule with one free track on either side,
  and the branches have three segments instead of four. Fixed trunk cells
  take the nearest free site in their row.
- The stall flags follow their gate copies behind the trim's pads, so that
  a gate stays beside each flag (specification, Clock tree).
- The top's ECO stage moves a routed V1 along its M2 track where it lies
  diagonally closer than 23 nm to a cell's own V1, a spacing that the
  router does not know (specification, V1 corner spacing). Clean run 9 had
  one such pair, at 18.4 nm, moved to 24.1 nm.
- `make power-breakdown` reports the top's power at TT by group and unit
  (run record Power breakdown), and the integration notes say what the
  block's figure adds up.
- The final stage reports its port figures one corner a session from
  sign-off's reference register, and the hand-off check runs without root.
  The scan shift simulation lags every `axi_clk` register as the region of
  that clock's one tap.

Every Release 1.2 figure below is from clean run 9 (sign-off, own checks,
the flow's reports and `make power-breakdown` on its build); every Release
1.1 figure is from clean run 7.

| figure | Release 1.1 | Release 1.2 | aimed at |
|---|---|---|---|
| tile sign-off | PASS, setup +1.1 ps, hold +15.7 ps | PASS, setup +0.98 ps, hold +9.1 ps; `--release` PASS | PASS |
| top sign-off | PASS, setup 0.0 ps, hold +1.6 ps | PASS, setup +4.4 ps, hold +7.1 ps; `--release` PASS, 29 passed | PASS |
| skew across the hierarchy | 95.9 ps SS, 60.6 ps FF | 66.5 ps SS, 41.8 ps FF | 95.9 ps SS, 100 ps FF |
| tile clock pins after routing, ECO swaps on the branches | 28.9 ps before the ECO, 7.1 ps after 4 swaps | 11.2 ps, no swap (flat check 10.7 ps SS, 11.7 ps FF) | 20 ps, no swap |
| port-register skew, sign-off | 32.2 ps (`clk`, FF) | 30.2 ps (`clk`, SS) | 50 ps |
| clock-pin slew at TT, sign-off | 54.0 ps | 54.4 ps | 60 ps |
| flat timing, stall loop and broadcast | passes; stall loop +37 ps, broadcast +112 ps (setup, SS) | passes; stall loop +25 ps, broadcast +150 ps (setup, SS), hold +112 and +69 ps at FF | met |
| throughput on the sustained workload | 100% and 100%, bit-exact | 100% and 100%, bit-exact | 100% |
| hold buffers, top | 11,014 | 3,498 (scan links 615, SRAM inputs 645, ports 562, functional 1,676) | 4,000 |
| hold buffers, tile | 2,947 | 1,084 | 1,500 |
| lockup latches | 199 | 80, every one between taps (own check `lockup_links`) | between taps |
| register insertion at SS | 491.3 ps | 449.8 ps (flow's final report and sign-off's mean arrival) | 450 ps |
| top's own standard-cell power at TT | 20.64 mW | 19.79 mW (-4.1%) | 18.58 mW (-10%) |
| block power at TT, sign-off | 278.48 mW | 275.82 mW | reported |
| placed cells, all levels | 272,548 | 250,207 | 258,000 |
| cell area, top (sign-off) | 7,315.3 um2 | 6,749.6 um2 | less |

The hold buffers by class and what causes each class, insertion by level and
corner, and the power by group are in the run record Clean run 9.

## Targets and results

| target | specification | Release 1.3 (clean run 12, 4080536) | Release 1.2 (clean run 9, c1874f0) |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 26 passed; `--release` PASS, 27 passed (`lock` run apart: LOCK PASS) | PASS, 26 passed; `--release` PASS, 27 passed (`lock` run apart: LOCK PASS) |
| sign-off, top | SIGNOFF PASS | PASS, 28 passed; `--release` PASS, 29 passed | PASS, 28 passed; `--release` PASS, 29 passed |
| clock, tile | 1.0 GHz at SS (0.63 V, 100 C) | setup +0.98 ps at SS, hold +9.1 ps at FF | setup +0.98 ps at SS, hold +9.1 ps at FF |
| clock, top | 1.0 GHz at SS | setup +1.98 ps at SS, hold +8.1 ps at FF | setup +4.4 ps at SS, hold +7.1 ps at FF |
| flat timing, stall loop and broadcast | setup at SS, hold at FF | passes: setup +2 ps at SS, hold +3 ps at FF; stall loop +150 ps (setup, SS, skew -8 ps), broadcast +106 ps (setup, SS, skew -64 ps) and +73 ps (hold, FF) | passes: setup +4 ps at SS, hold +6 ps at FF; stall loop +25 ps (setup, SS, skew -40 ps), broadcast +150 ps (setup, SS, skew -45 ps) and +69 ps (hold, FF) |
| clock skew, hierarchy | 100 ps at SS and FF; tile clock pins 20 ps | 59.6 ps at SS, 39.3 ps at FF; tile clock pins 5.0 and 5.4 ps | 66.5 ps at SS, 41.8 ps at FF; tile clock pins 10.7 and 11.7 ps |
| port skew, top | 50 ps (`clk`), 100 ps (`axi_clk`) | `clk` 26.0 ps (SS), `axi_clk` 18.3 ps (SS) | `clk` 30.2 ps (SS), `axi_clk` 10.0 ps (SS) |
| clock pin slew, top | 60 ps at TT | 52.7 ps worst | 54.4 ps worst |
| clock insertion, `clk` registers | 411 ps at SS (plan) | 443.5 ps at SS, 337.0 at TT, 276.3 at FF | 449.8 ps at SS, 342.5 at TT, 281.3 at FF |
| slew | 320 ps | 270.8 ps worst (top, SS) | 296.7 ps worst (top, SS) |
| function, rates | bit-exact; piece and step rate 100% | every bench run passes (top 16 of 16 items); 100% and 100% | every bench run passes (top 16 of 16 items); 100% and 100% |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels |
| mutants | 85% (all), 70% (control) | tile 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | tile 30 of 30, 20 of 20; top 29 of 30, 20 of 20 |
| die area | tile 6,170 um2, top 125,200 um2 at most | 6,162.3 and 125,175.9 um2 | 6,162.3 and 124,834.1 um2 |
| utilization | tile 58%, top 52% at the start | tile 61.5%, top 52.9% routed | tile 61.5%, top 53.0% routed |
| DRC, LVS, routing | clean | clean at both levels; sign-off's DRC samples both, the tile on 36 of its 66 windows and the top on 257 of 1,281 | clean at both levels; sign-off's DRC samples both, the tile on 36 of its 66 windows and the top on 257 of 1,281 |
| IR drop (estimate) | 0.5% tile, 2.5% top | tile 0.39% VDD, 0.41% VSS; top 1.82% VDD, 1.64% VSS | tile 0.39% VDD, 0.41% VSS; top 1.57% VDD, 1.48% VSS |
| power (estimate) | none | tile 10.84 mW, top 276.0 mW | tile 10.83 mW, top 275.8 mW |
| cells | tile about 24,000, all about 210,000 | tile 23,956 synthesized; 251,244 placed at both levels without taps, fill and decaps (`scripts/slvt_share.py`) | tile 23,956 synthesized; 250,207 placed at both levels without taps, fill and decaps (`scripts/slvt_share.py`) |
| buffers, top (hold / clock / repair) | none | 3,274 / 401 / 3,648 | 3,498 / 447 / 3,560 |
| SLVT share | at most 28% | 0.73% (tile 0.85%, top's own 0.23%) | 0.79% (tile 0.85%, top's own 0.52%) |
| reset simulation | no unknown control output | passes | passes |
| scan shift | every chain | tile 8 of 8, top 17 of 17, through 80 lockup latches | tile 8 of 8, top 17 of 17, through 80 lockup latches |
| floorplan and scan targets | as planned | passes | passes |
| hand-off set | passes read-back | 24 files, `handoff check: 0 failed` | 24 files, `handoff check: 0 failed` |

IR drop and power are estimates because the SRAM macros have typical views
only. The run table is [runs/README.rst](runs/README.rst), beside the records
of [Release 1.3](runs/release_12.rst), [Release 1.2](runs/release_9.rst), [Release 1.1](runs/release_7.rst),
[Release 1.0](runs/release_1.rst) and every other run that decided something.

## Open

Nothing stands in `signoff/pending`. What Release 1.3 leaves open or thin:

- Sign-off's worst setup at the top is +1.98 ps at SS, inside the
  splitter's divider; the ECO stage's swaps aim at 1 ps. Scratch route 24,
  from the same placement, ended at +1.41 ps.
- The global route's estimate of a leaf clock net reads its register pins
  alike whatever tree the detailed router later builds, and one copy of 39
  registers went from 38 ps there to 64.7 ps after routing in scratch route
  23. Release 1.3's copies of at most 32 registers leave 7.3 ps under the
  60 ps limit at TT (52.7 ps worst), but no step between detailed routing and
  sign-off measures the clock-pin slew; sign-off's `clocks` check is the
  first to read it.
- The clock-pin slew pass on the global route buffers 13 registers on five
  leaf nets (Release 1.2: one), and after its five buffers the worst
  register clock-pin slew at TT reads 52.8 ps on the global route's
  estimate, over the pass's own 52 ps.
- Runs of the top's flow from one placement database at eight threads give
  the same tree-stage and global-route figures to the digit but databases
  of different hashes, and the routed results differ: scratch route 24 and
  clean run 12 ended at +1.4 and +2.0 ps of setup at SS and +1.8 and
  +2.3 ps of hold at FF in the final stage, and in the earlier pair (scratch
  global route 21 and clean run 11) the stall loop read -0.8 and -21.1 ps.
  Where the runs first differ, and how far the flow repeats at a fixed
  thread count, was not looked into.
- The input stage takes a record on its own registered ready, ahead of
  the `test_mode` and core-reset gating of the port's `seg_ready`. With
  `seg_valid` high while `test_mode` is high, a record can enter the edge
  list although the port shows `seg_ready` low. The block is reset after
  test mode, so no output is affected, but the interface's rule that no
  transfer completes in test mode is not exactly what the RTL does.
- The top's own standard-cell power is 19.85 mW at TT, 3.8% below Release
  1.1's 20.64 mW against the 10% aimed at (`make power-breakdown` on clean
  run 12's build, with the activity of its own sign-off run). Registers
  (8.00 mW) and the clock network (5.86 mW) are most of it: 1,526 registers
  on the free-running clock change less than once in 50 cycles (count of
  Release 1.2's breakdown, not taken again), among them the output FIFO's
  two output banks, which load through enables on purpose, since a gate's
  clock would reach them about 150 ps early and they drive `pix_data` (run
  record Power breakdown). Only RTL clock gates reach them; no RTL change
  was made for power.
- Clock insertion is 443.5 ps at SS over the top's `clk` registers against
  the plan's 411 ps (specification, Clock tree). The 5% derates act on that
  whole insertion.
- The tile's `stall` path into its clock gates keeps about 1 ps of setup,
  as in Release 1.1, and missed by 1.3 and 3.8 ps in two scratch runs of
  the tile.
- The router does not know the kit's corner spacing of V1. The ECO stages
  of both levels mend what they find: one pair at the top in clean run 12,
  none in its tile. Sign-off's DRC judges 36 of the tile's 66 windows and
  257 of the top's 1,281.
- The design carries 251,244 placed cells against about 210,000 planned,
  3,274 of them the top's hold buffers and 1,084 in each tile.
- The functional constraints leave setup from the lockup latches untimed; the
  proof is the own check `lockup_links`, not the sign-off tool.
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
(3 h 59 min in clean run 12, which shared the machine with scratch runs for
its first two hours; 3 h 17 min in clean run 9 alone; both without the
`--release` runs) and runs outside CI. The `--release` runs are separate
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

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

<img src="doc/images/cras_top_clock_run5.png" width="480" alt="cras_top after routing, clean run 5">

*`cras_top` of clean run 5 (cras_top route 10, f1e47d1), drawn by
`scripts/top_picture.tcl`: head, tile columns and east strip outlined, SRAMs
filled by type, clock nets yellow up to the last buffer level and green from
there to the sinks.*

## Status

Only a SIGNOFF PASS of the `signoff` command counts as signed off.

**Release 1.0 is the release handed over, and its top is not signed off.**
It was built by one `make -k -j2 signoff` from a clean clone of commit
1070b58 (run record Release run). The tile ends SIGNOFF PASS, also under
`signoff run --release` at commit 50fcadc. The top ends SIGNOFF OPEN with its
clocks check open (port skew 54 ps against 50, clock pin slew 93.5 ps against
60), and SIGNOFF FAIL under `--release`.

**In clean run 5, the latest run, both levels are signed off, but two own
checks fail.** One `make -k -j2 signoff` from a clean clone of commit f1e47d1
(run record Clean run 5) ended SIGNOFF PASS at both levels, while flat timing
and clock skew across the hierarchy fail, so the closure targets are not all
met. No `signoff run --release` was run on it, and its hand-off set has not
replaced that of Release 1.0.

## Targets and results

| target | specification | Release 1.0 (cras_tile route 6, cras_top route 4, 1070b58) | clean run 5 (cras_tile route 10, cras_top route 10, f1e47d1) |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 27 passed; `--release` PASS, 28 passed (50fcadc) | PASS, 27 passed |
| sign-off, top | SIGNOFF PASS | OPEN, clocks open; `--release` FAIL | PASS, 29 passed |
| clock, tile | 1.0 GHz at SS (0.63 V, 100 C) | setup +1.1 ps at SS, hold +15.7 ps at FF | the same |
| clock, top | 1.0 GHz at SS | setup +0.7 ps at SS (stall loop), hold +2.8 ps at FF | setup +1.43 ps at SS, hold +1.22 ps at FF (`pix_ready`) |
| port skew, top | 50 ps (`clk`), 100 ps (`axi_clk`) | 54 ps on 6 of 671 port registers | `clk` 47.0 ps, `axi_clk` 66.0 ps |
| clock pin slew, top | 60 ps at TT | 93.5 ps on 7 of 7,983 pins | 46.3 ps worst |
| slew | 320 ps | 293.5 ps worst (SS) | 281.5 ps worst (FF) |
| function, rates | bit-exact; piece and step rate 100% | every bench run passes (top 16 of 16 items); 100% and 100% | the same |
| coverage | 90% of lines and branches | 100% and 100% at both levels | the same |
| mutants | 85% (all), 70% (control) | tile 30 of 30, 20 of 20; top 29 of 30 (survivor 27), 20 of 20 | the same |
| die area | tile 6,170 um2, top 125,200 um2 at most | 6,162.3 and 125,075.9 um2 | 6,162.3 and 124,834.1 um2 |
| utilization | tile 58%, top 52% at the start | tile 63.8%, top 53.7% routed | tile 63.8%, top 53.9% routed |
| DRC, LVS, routing | clean | clean at both levels (top DRC on 257 of 1,281 windows) | the same |
| IR drop (estimate) | 0.5% tile, 2.5% top | tile 0.42%; top 1.32% VDD, 1.52% VSS | tile 0.42%; top 1.36% VDD, 1.52% VSS |
| power (estimate) | none | tile 11.06 mW, top 281.5 mW | tile 11.06 mW, top 281.7 mW |
| cells | tile about 24,000, all about 210,000 | tile 23,956 (COLUMNS = 6); 219,471 at all levels | tile 23,956; 218,828 at all levels |
| buffers, top | none | 16,617 hold, 685 clock, 3,093 repair | 17,041 hold, 789 clock, 3,596 repair |
| SLVT share | at most 28% | 1.10% (script run by hand) | 1.06% |
| flat timing | setup at SS, hold at FF | fails: setup -25 ps at SS (stall loop), hold +2 ps at FF | fails: setup -36 ps at SS (broadcast), hold -9 ps at FF (`pix_ready`) |
| clock skew, hierarchy | 100 ps; tile clock pins 20 ps | fails: 246.8 ps at SS, 187.7 ps at FF; 31.5 ps | fails: 245.7 ps at SS, 144.3 ps at FF; 37.2 ps |
| reset simulation | no unknown control output | passes | passes |
| scan shift | every chain | tile 8 of 8, top 17 of 17 | the same |
| floorplan and scan targets | as planned | passes | passes |
| hand-off set | passes read-back | 24 files, `handoff check: 0 failed` | `handoff check: 0 failed` |

IR drop and power are estimates because the SRAM macros have typical views
only. The run table is [runs/README.rst](runs/README.rst), beside the records
of [Release 1.0](runs/release_1.rst), [clean run 5](runs/release_5.rst) and
every other run that decided something.

## Open

These items stand in `signoff/pending`, with the figures of clean run 5
(commit f1e47d1):

- Flat timing across the hierarchy: setup -36 ps at SS on the broadcast (the
  tile's capture clock 35 ps earlier than the top's launch) and hold -1.85 ps
  at FF on five paths between the levels. With the port budgets counted from
  the top's own registers' mean, as sign-off counts them, `pix_ready` reads as
  sign-off does (run record Flat check reference). The stall loop meets by
  +39 ps.
- Clock skew across the hierarchy: 245.7 ps at SS and 144.3 ps at FF against
  100 ps, and the tile clock pins spread 37.2 and 28.4 ps against 20 ps, on
  the tree builder's tree.

The top's clock is now the structure of the specification's Clock tree
section, built by script: the pins at the middle of the south edge, a rise,
six branches of one length, six taps carrying the tile clock pins, and local
trees of one depth (run record Top clock tree 7). The scan chains run along
the spine with lockup latches between clock regions (run record Top scan
links). Clean run 6 (run record Clean run 6, the top at commit 857d3db)
carried both through the global route, where the flow read setup 0.0 ps and
hold +2.2 ps, the stall loop +49.2 ps, the tile clock pins within 5.8 ps, a
register insertion of 537.4 ps at SS (790.2 ps in clean run 5) and 11,014
hold buffers (17,041). Its tile ended SIGNOFF PASS and, under `--release`,
SIGNOFF PASS with 28 passed. Its detailed route had not finished when this
was written, so the top has no sign-off, skew or flat-timing figure on the
new structure, and the figures of clean run 5 above stand.

## Build

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD, OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`, by
default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make and gawk.

`make signoff` builds both levels from the checkout to GDS, runs both
sign-off runs, the project's own checks and `make handoff`, which gathers GDS,
LEF, Liberty by corner, netlists, SPEF and SDC of each level in
`build/handoff` and reads them back. It takes hours and runs outside CI.

| target | does |
|---|---|
| `make tile-place`, `make top-place` | synthesis, scan, floorplan and placement with its checks (the top with the tile as a hard macro) |
| `make tile-route tile-eco tile-final tile-views` | the tile's clock tree, routing, ECO stage, GDS and timing views |
| `make top-eco top-final top-out-views` | the same for the top, reading the tile's final views |
| `make tile-signoff`, `make top-signoff` | `signoff run` on each routed level, with `--record` |

`make own-checks` runs the project's own checks on the final databases: scan
shift through every chain in Icarus (`scripts/scan_shift.sh`), flat timing
and clock skew across the hierarchy (`scripts/flat_timing.sh`), the
four-state reset simulation (`scripts/reset_sim.sh`), the SLVT share and the
floorplan and scan targets (`make floorplan-check`). A missing netlist, a
parse error or a simulation that stops early fails every scan chain of its
level, and a flat timing or skew session without a verdict fails its corner.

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

Release run: both levels from one clean make signoff
====================================================

The release figures come from one ``make -k -j2 signoff`` in a fresh clone of
commit 1070b58 with an empty ``build/``, started at 16:15 and ended at 18:57
(162 min). It built the tile (run "cras_tile route 6") and the top (run
"cras_top route 4") to GDS and ran both sign-off runs with ``--record``. The
top's run at that commit ended SIGNOFF FAIL only because two of its pending
rows no longer failed (``nothing fails under the pending row cras_top:slack:
remove the row``, the same for ``electrical``). Commit 04fd981 took the two
rows out, and ``make -k -j2 signoff`` ran again on the same build: it found
every stage up to date, ran the top's sign-off again, then the project's own
checks and the hand-off set. No database changed between the two.

This build is Release 1.0, the release handed over. Its tile is signed off
and its top is not (below). RTL freeze is declared at commit 39b6c64
(specification, section RTL freeze); the RTL has changed twice since, both
times in the output FIFO, the second after this release.

Two earlier starts of the same run did not count. The first was stopped to
take in the layer RC of the estimates. The second stopped in the tile's
routing: under ``make -j2`` the flow's fill step started before the detailed
route had written its database (``ORD-0007 5_2_route.odb does not exist``).
The flow's sub-make now runs its own goals one at a time.

Changes against route 3
-----------------------

* Hold margin 20 ps instead of 15 in the tree and global-route repair.
* A slew margin of 20% in the placed and global-route repair.
* The extraction rules' layer RC for the estimates from the tree on, and
  global-route floors of -30 and -10 ps (run record Global-route parasitics
  against extraction).
* The tile is the same flow as tile ECO 1 and came out the same, figure for
  figure (insertion 183.1, 135.2 and 107.9 ps at slow, typical and fast;
  setup +1.1 ps, hold +15.7 ps).

Stages of the top
-----------------

::

    [INFO FLW-0943] 4_cts: setup WNS -20.7 ps TNS -756.3 ps at slow, stall loop slack -20.7 ps, hold WNS -20.1 ps TNS -62.0 ps at fast
    [INFO FLW-0943] 5_1_grt: setup WNS 7.0 ps TNS 0.0 ps at slow, stall loop slack 62.5 ps, hold WNS -3.5 ps TNS -6.2 ps at fast
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0962] eco: after 74 swaps for setup and 0 for hold, slow setup WNS 0.7 ps TNS 0.0 ps, hold WNS 16.0 ps TNS 0.0 ps; fast setup WNS 114.9 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps
    [INFO FLW-0943] 6_final: setup WNS 0.7 ps TNS 0.0 ps at slow, stall loop slack 0.7 ps, hold WNS -0.5 ps TNS -0.5 ps at fast

The global route's estimate now reads the stall loop at +62.5 ps, where route
3 read -146.4 ps. The final report still reads 0.5 ps of hold short at FF,
with the SPEF read once a corner; the sign-off's own extraction reads +2.8 ps.

===================================== ===================== =====================
figure                                route 3 (7ca43d5)     route 4 (release)
===================================== ===================== =====================
setup WNS at SS, sign-off             +6.2 ps               +0.7 ps (stall loop)
hold WNS at FF, sign-off              -2.9 ps               +2.8 ps
worst slew at SS                      332 ps, 19 pins over  293.5 ps, none over
port skew at SS                       61 ps, 6 registers    54 ps, 6 registers
clock pin slew at TT                  94 ps, 7 pins         93.5 ps, 7 pins
IR drop, VDD / VSS                    1.57% / 1.81%         1.32% / 1.52%
power on the sustained workload       281.2 mW              281.5 mW
standard-cell area of the top         7,505.8 um2           7,767.3 um2
hold / clock / repair buffers         12,915 / 703 / 3,147  16,617 / 685 / 3,093
global route overflow                 0                     0
routed DRC                            0                     0
===================================== ===================== =====================

The 5 ps more hold margin bought the scan link's 2.9 ps at the cost of 3,702
more hold buffers, 262 um2 of cells, and 5.5 ps of setup, which the ECO's 74
threshold swaps won back on every path but the stall loop. The slew margin
removed every slew violation. The clock items are where route 3 left them:
the builder's tree is the same, and the port skew fell by 7 ps only because
the mean moved.

Release bar
-----------

``signoff run --release`` ran on both final databases of this build at commit
50fcadc, which differs from 1070b58 in the tile's bench list (the top bench's
``rows`` and ``degenerate`` runs now count for the tile), documents and
scripts, none of them read by the flow.

* ``cras_tile``: SIGNOFF PASS, 28 passed. At 1070b58 the release draw of the
  tile's mutants had failed, 24 of 30 caught against 85% (run record Tile
  mutants: the release bar).
* ``cras_top``: SIGNOFF FAIL, 26 passed, failed: slack, electrical and
  record, clocks. The slack and electrical fails are the two stale pending
  rows above, which a release allows no more than open items. The record
  check compared the cell area with route 3's recorded 7,505.8 um2 (within
  150). Clocks is the open item.

Own checks
----------

``make own-checks`` first stopped after the tile's scan shift: under
``pipefail`` a log without a ``FIGURE``, ``PASS`` or ``FAIL`` line ended the
recipe. With that fixed (commit c9b7db0) it ran again on the same databases
and gave 3 failures, one of them the recipe's own: it called
``scripts/slvt_share.py`` with ``python3``, which cannot read an ``.odb``. The
script was then run by hand with ``openroad -python`` and passed, and the
recipe now calls it that way. ::

    FAIL flat timing SS: setup slack -0.025 ns
    PASS flat timing FF
    FAIL clock skew SS: skew 246.8 ps over 100.0 ps; tile clock pins spread 31.5 ps over 20.0 ps
    PASS slvt_share: 1.10% of 279641 cells, limit 28%
    own checks: 3 failed

Scan shift (8 and 17 chains), the reset simulation (28 of 28) and the
floorplan check passed. Flat timing misses on the stall loop from tile 3's
hazard flop to tile 7's gate enable, whose capture clock is 105 ps early
against the launch. The sign-off times the same loop through the tile's
views at +0.7 ps. Flat timing and the clock skew across the hierarchy fail
because the top's clock tree is still the tree builder's (run records Top
clock tree 4 and Top clock tree 5). ``make handoff`` gathered 24 files and its read-back check
passed.

Layout of the top
-----------------

.. figure:: ../doc/images/cras_top_clock.png
   :width: 100%

   ``cras_top`` of the release run ("cras_top route 4", commit 1070b58),
   drawn by ``scripts/top_picture.tcl``: the head, the four tile columns and
   the east strip outlined, the SRAM macros filled by type, and the clock
   nets of ``clk`` and ``axi_clk`` over the dimmed signal routing, yellow up
   to the last buffer level and green from there to the registers, SRAMs and
   tiles. The pictures of the later clean runs use the same key.

Against the specification
-------------------------

Every figure below comes from the build of commit 1070b58 unless its row
names another run. The own checks ran again at commit c9b7db0 and the
``--release`` runs at commit 50fcadc, both on the same databases.

.. csv-table::
   :header: "target", "specification", "measured", "run"
   :widths: 16, 20, 44, 20

   "sign-off, tile", "SIGNOFF PASS", "SIGNOFF PASS, 27 passed; ``--release`` SIGNOFF PASS, 28 passed", "release run, cras_tile route 6"
   "sign-off, top", "SIGNOFF PASS", "SIGNOFF OPEN, clocks open; ``--release`` SIGNOFF FAIL", "release run, cras_top route 4"
   "clock, tile", "1.0 GHz at SS (0.63 V, 100 C)", "setup +1.1 ps at SS (stall input), hold +15.7 ps at FF", "cras_tile route 6"
   "clock, top", "1.0 GHz at SS", "setup +0.7 ps at SS (stall loop, tile 3 to tile 7), hold +2.8 ps at FF", "cras_top route 4"
   "port skew, top", "50 ps", "54 ps on 6 of 671 port registers at SS", "cras_top route 4"
   "clock pin slew, top", "60 ps at TT", "93.5 ps on 7 of 7,983 pins", "cras_top route 4"
   "slew", "320 ps", "293.5 ps worst at SS, none over", "cras_top route 4"
   "function", "bit-exact against the reference model", "every bench run passes (16 of 16 items at the top)", "cras_top route 4 sign-off"
   "piece rate", "100%", "100.0", "tile and top sign-off bench"
   "step rate", "100%", "100.0", "tile and top sign-off bench"
   "coverage", "90% lines and branches", "100% and 100% at both levels", "tile and top sign-off"
   "mutants", "see the locked limits", "tile 30 of 30, control 20 of 20; top 29 of 30 (survivor 27, shown unreachable by ``scripts/cross_product_bound.py``), control 20 of 20", "tile and top sign-off"
   "tile size", "about 24,000 cells", "23,956 cells synthesized (COLUMNS = 6)", "cras_tile route 6"
   "die area", "tile at most 6,170 um2, top at most 125,200 um2", "6,162.3 um2 and 125,075.9 um2", "goals in both sign-off runs"
   "utilization", "tile 58%, top 52%", "tile 57.6% placed (63.8% routed); top 51.9% at the floorplan (53.7% routed)", "release run"
   "DRC, LVS, routing", "clean", "clean at both levels (top DRC on 257 of 1,281 windows, as the sign-off samples them)", "release run sign-off"
   "IR drop", "0.5% tile, 2.5% top", "tile 0.42%; top 1.32% on VDD, 1.52% on VSS (an estimate, the SRAMs have typical views only)", "release run sign-off"
   "power", "none", "tile 11.06 mW; top 281.5 mW on the sustained workload, each tile at its own run's figure (an estimate, as above)", "release run sign-off"
   "cells", "about 210,000 placed", "219,471 at all levels in the sign-off count; 40,178 synthesized in the top's own logic", "cras_top route 4"
   "buffers, top", "none", "16,617 hold, 685 clock, 3,093 repair (``scripts/buffer_counts.py``)", "cras_top route 4"
   "SLVT share", "at most 28%", "1.10% over both levels; tile 0.80%, the top's own cells 2.20%", "``scripts/slvt_share.py`` on the release databases, run by hand after the own-check recipe called it wrongly"
   "flat timing", "setup at SS and hold at FF met across the hierarchy", "setup -25 ps at SS on the stall loop (tile 3's hazard to tile 7's gate enable, -105 ps of skew), hold +16 ps; FF setup +112 ps, hold +2 ps; broadcast +40 ps", "``scripts/flat_timing.sh timing`` (make own-checks)"
   "clock skew, hierarchy", "100 ps at SS and FF; tile clock pins within 20 ps", "246.8 ps at SS, 187.7 ps at FF; tile clock pins 31.5 ps", "``scripts/flat_timing.sh skew`` (make own-checks)"
   "reset simulation", "no unknown control output", "passes on RTL and synthesized netlists", "``scripts/reset_sim.sh rtl netlist`` (make own-checks)"
   "scan shift", "every chain", "8 of 8 tile chains and 17 of 17 top chains on the final netlists", "``scripts/scan_shift.sh tile top`` (make own-checks)"
   "floorplan and scan targets", "as planned", "passes", "``scripts/check_floorplan.py`` (make own-checks)"
   "hand-off set", "passes read-back", "24 files, ``handoff check: 0 failed``", "``make handoff`` in the release run"

IR drop and power are estimates, since the SRAM macros have typical views
only.

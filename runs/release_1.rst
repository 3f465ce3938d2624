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
views at +0.7 ps. ``make handoff`` gathered 24 files and its read-back check
passed.

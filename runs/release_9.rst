Clean run 9: Release 1.2
========================

Clean run 9 built Release 1.2: both levels from a clean clone to GDS, both
sign-off runs, the own checks and the hand-off set, with the flow of the
recovery work (run records Hold margins by class, Power breakdown, Top
recovery runs and Clean run 8) and two changes that run G's database called
for: the 17 paths from the scan input ports take 30 ps of hold margin in
the repairs after the tree and at the global route, and the top's ECO stage
moves a routed V1 that lies diagonally too close to a cell's own V1 (run V
in the run record Top recovery runs).

How it ran
----------

``make -k -j2 signoff`` started at 20:54 from a fresh clone of commit
c1874f0, with an empty build folder (a link to a new folder under
/var/cache) and no other folder beside the clone. It ended at 00:11 with
``make exit 0``, after 3 h 17 min. No commit was made in the clone and its
checkout did not move; the only file that the run changed in it is
``runs/signoff.csv``, which the top's and the tile's ``--record`` runs
rewrote and which is committed with this record. The ``--release`` runs
were started by hand on the same build, the tile's once its sign-off had
ended and the top's once the hand-off set was built (commands in the
README). ``signoff lock`` passes on the working checkout and on the clone
(``LOCK PASS``, 0 of 79 locked files missing or changed, 0 pending rows);
inside the run it is not applicable, since no lock folder stands beside
the clone.

Timeline: tile sign-off ended at 22:02, the top's tree stage at about
22:10, its global route at about 22:35, detailed routing, the ECO stage, the
final stage and the views by 23:32, its sign-off (eight threads) by 00:02,
the own checks and the hand-off check by 00:11.

Tile
----

The tile's inputs differ from cras_tile route 15's only in the hold margins
script, whose new class does not apply to the tile (its margins name no
scan port class), and the tile came out as route 15 and clean run 8 b to
the last digit::

    [INFO FLW-0931] views: slow, insertion delay 183.8 ps, setup WNS 16.5 ps, hold WNS 21.1 ps
    [INFO FLW-0931] views: typ, insertion delay 135.7 ps, setup WNS 71.7 ps, hold WNS 14.1 ps
    [INFO FLW-0931] views: fast, insertion delay 108.3 ps, setup WNS 100.9 ps, hold WNS 7.4 ps
    SIGNOFF PASS cras_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

    figures: synth_cells=23956 cell_area_um2=3546.4 wire_length_um=1.0184e+05 power_mw=10.832
      setup_slack_ns=0.000984 hold_slack_ns=0.009099 timed_endpoints=10146 exceptions=2

``signoff run signoff/cras_tile.toml --release --out build/cras_tile/signoff_release -j 4``
(22:02 to 22:21)::

    SIGNOFF PASS cras_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top
---

The tree stage equals run G's (same floorplan, placement and tree; the new
scan port class moves no repair there)::

    [INFO FLW-0992] clock_structure: clock_tap_head moved 0.216 um along its row, off a fixed cell
    [INFO FLW-0992] clock_structure: axi_clock_tap_head moved 0.216 um along its row, off a fixed cell
    [INFO FLW-0972] clock_structure: 303 clock buffers
    [INFO FLW-0982] hold_margins: endpoints within 70 ps of hold by class: functional 6710 port 480 scan_leaf 7426
      scan_leaves 504 scan_port 17 sram 1385; margins scan_leaf 8 scan_leaves 20 functional 20 sram 12 port 15 scan_port 30 ps
    [INFO FLW-0943] 4_cts: setup WNS -41.1 ps TNS -111.9 ps at slow, stall loop slack -41.1 ps, hold WNS 10.9 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 4_cts: tile clock pins within 1.2 ps, register insertion 476.1 ps at slow

At the global route the clock-pin slew pass buffered one register, a lockup
latch on a head gate (run G: none), and hold repair added 559 buffers::

    [INFO FLW-0957] clock_slew_grt: 1 clock buffers; worst register clock-pin slew at typical 55.6 ps
      (scan_lockup_8_link_8/CLK) before, 49.8 ps (u_head.u_split.u_divider.qx_part[16][23]$_DFF_P_/CLK) after, limit here 52.0 ps
    [INFO RSZ-0032] Inserted 559 hold buffers.
    [INFO FLW-0943] 5_1_grt: setup WNS 8.5 ps TNS 0.0 ps at slow, stall loop slack 44.7 ps, hold WNS 9.0 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 5_1_grt: tile clock pins within 19.8 ps, register insertion 486.1 ps at slow

Detailed routing ended with no violation. The ECO stage found no hold miss
(run G: -9.4 ps before its swaps), made 82 setup swaps to SLVT and no swap
on the branches, and moved one V1::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco: before, slow setup WNS -11.4 ps TNS -42.5 ps, hold WNS 32.3 ps TNS 0.0 ps;
      fast setup WNS 158.9 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps
    [INFO FLW-0977] eco: tile clock pins within 11.2 ps at slow, 10.9 ps at fast before, 11.2 ps at slow,
      10.9 ps at fast after 0 threshold swaps on the column branches
    [INFO FLW-0962] eco: after 82 swaps for setup, 0 for hold (0 judged with the arc penalty), 0 clock buffers for hold
      and 0 balance steps, slow setup WNS 4.4 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps; fast setup WNS 158.9 ps
      TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps
    [INFO FLW-0993] via_corners: 133237 routed V1, 1 closer than 23 nm corner to corner to another V1
    [INFO FLW-0994] via_corners: V1 of clock_gates_column3_8_net at (553077, 75411) moved +12 nm along its M2 track
      (3 raw values), 24.1 nm corner to corner to the V1 of u_out_fifo.g_entry\[6\].u_entry_gate.u_icg, was 18.4
    [INFO FLW-0943] 6_final: setup WNS 4.4 ps TNS 0.0 ps at slow, stall loop slack 38.3 ps, hold WNS 1.4 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 6_final: tile clock pins within 11.2 ps, register insertion 449.8 ps at slow

The moved V1 is again an access via on the clock pin of an output FIFO
entry gate, this time the gate of entry 6 itself rather than a copy.

``signoff run signoff/cras_top.toml --record`` (from ``make signoff``, eight
threads, about 33 minutes, ``drc`` the longest)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2007 s
    SIGNOFF PASS cras_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    figures: synth_cells=39488 cell_area_um2=6749.6 wire_length_um=4.6258e+05 power_mw=275.82
      setup_slack_ns=0.004404 hold_slack_ns=0.007071 timed_endpoints=39146 exceptions=7 excepted_endpoints=88

Sign-off's worst setup is +4.4 ps at SS inside the divider, its worst hold
+7.1 ps at FF on a divider scan link. None of the ten worst hold paths at
FF in its report starts at a scan input port (run G: four), and the final
stage's one-corner report, which counts from sign-off's reference register,
reads the worst input port hold at FF as +12.4 ps (``seg_data[85]``), so
every scan input path keeps more. Its clock items: port skew
30.2 ps on ``clk`` and 10.0 ps on ``axi_clk`` (SS), clock-pin slew 54.4 ps
at TT (``u_out_fifo.g_entry[5].entry_row[111]``), mean arrival of the
``clk`` registers 449.8, 342.5 and 281.3 ps at SS, TT and FF and of the
``axi_clk`` registers 437.0, 333.9 and 273.6 ps. The worst slew is
296.7 ps at SS against 320 ps. IR drop 1.57% on VDD and 1.48% on VSS,
power 275.8 mW at TT. Mutants 29 of 30 (2 others proved equivalent) and
control 20 of 20.

``signoff run signoff/cras_top.toml --release --out build/cras_top/signoff_release -j 8
-D tile_views=build/handoff/cras_tile -D tile_gds=build/handoff/cras_tile/cras_tile.gds``
(00:03 to 00:37, beside the own checks)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 1375 s
    PASS  drc          3 of 3 items passed, 2166 s
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cras_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its mutants read 29 of 30 (2 others proved equivalent) and control 20 of 20,
and ``record`` compared its figures with those that the run above wrote.

Own checks
----------

``own checks: 0 of 8 failed``:

* Flat timing across the hierarchy passes at SS and FF: worst setup +4 ps
  at SS (the divider path above), worst hold +6 ps at FF
  (``g_tile[0]``'s accumulator write data into ``u_acc_lo``); stall loop
  +25 ps of setup at SS (``g_tile[4]``'s hazard flag into ``g_tile[3]``'s
  product gate, skew -40 ps), +112 ps of hold at FF; broadcast +150 ps of
  setup at SS and +69 ps of hold at FF.
* Clock skew across the hierarchy: 66.5 ps at SS (-23.0 to +43.5 ps about
  the registers' mean of 451.9 ps) and 41.8 ps at FF; the eight tile clock
  pins within 10.7 ps at SS and 11.7 ps at FF.
* Scan shift: tile 8 of 8 chains, top 17 of 17 chains through 80 lockup
  latches; the lockup latches' links pass.
* The four-state reset simulation, the SLVT share (0.79% of 250,207 cells;
  tile 0.85%, top's own 0.52%) and the floorplan and scan targets pass
  (utilization 61.5% in the tile and 53.0% at the top).

``make handoff`` gathered 24 files, and its read-back check passed
(``handoff check: 0 failed``), with the largest clock paths of the views::

    insertion: cras_tile clk, 226.6 / 158.7 / 122.5 ps at slow / typ / fast
    insertion: cras_top axi_clk, 479.9 / 357.1 / 288.2 ps at slow / typ / fast
    insertion: cras_top clk, 523.4 / 391.9 / 318.2 ps at slow / typ / fast

Hold buffers by class
---------------------

``scripts/hold_classes.py`` on the final databases:

============ ========== ========================================================
class        buffers    where and why
============ ========== ========================================================
top
scan links   615        518 on links inside one region whose ends hang on two
                        leaf drivers (20 ps of margin for up to 18 ps of
                        estimate error), 14 between regions, 83 on the 17 paths
                        from the scan input ports (30 ps; run G: 60)
SRAM inputs  645        all inside one region: the macro pins' hold times,
                        mostly on the accumulators' write data
ports        562        the ports' minimum budgets, counted from the registers'
                        mean (pix_ready's 0 ps among them)
functional   1,676      1,472 inside one region, 204 between two; 20 ps of
                        margin on paths between leaf drivers
tile
scan links   261        249 flop to flop, 12 from the scan input ports
ports        662        the tile's input budgets from the top
functional   161
============ ========== ========================================================

The "where" column is read from the class report and the margins; no path
of a class was traced one by one in this run.

Power
-----

``make power-breakdown`` on this build, with the activity of its own sign-off
run (49,217 of 49,217 driven nets annotated), at TT:

======================= ============= =============
group (mW)              Release 1.1   Release 1.2
======================= ============= =============
clock network           6.20          6.17
registers               7.87          7.87
hold buffers            1.42          0.60
combinational logic     5.15          5.15
top's own cells         20.64         19.79
SRAM macros (Liberty)   105.37        105.38
======================= ============= =============

The top's own cells take 4.1% less than in Release 1.1. Sign-off's block
figure, 275.82 mW, adds up as before: 125.17 mW of instances at the top (the
top's own cells and the SRAMs' Liberty power), 86.66 mW for the eight tiles
at their own run's 10.832 mW, and 64.00 mW of fixed macro figures. Its
report's ``macro_power_mw`` of 256.03 mW is the last two and the SRAMs'
105.38 mW together.

Release 1.2 against Release 1.1
-------------------------------

================================== ============== ==============
figure                             Release 1.1    Release 1.2
================================== ============== ==============
top setup at SS, hold at FF        0.0, +1.6 ps   +4.4, +7.1 ps
tile setup at SS, hold at FF       +1.1, +15.7 ps +1.0, +9.1 ps
skew, hierarchy, SS / FF           95.9 / 60.6    66.5 / 41.8 ps
tile clock pins, flat, SS / FF     7.1 / 7.6      10.7 / 11.7 ps
ECO swaps on the branches          4              0
register insertion at SS           491.3 ps       449.8 ps
hold buffers, top / tile           11,014 / 2,947 3,498 / 1,084
lockup latches                     199            80
placed cells, all levels           272,548        250,207
top cell area (sign-off)           7,315.3 um2    6,749.6 um2
top's own cells' power, TT         20.64 mW       19.79 mW
block power, TT                    278.48 mW      275.82 mW
stall loop, flat, SS               +37 ps         +25 ps
================================== ============== ==============

.. image:: ../doc/images/cras_top_release_1_2.png
   :width: 600

*cras_top of Release 1.2 (clean run 9), drawn by ``scripts/top_picture.tcl``
from its final database: trunk wire 1,577 um on M6, 534 um on M7 and 726 um
on lower layers for the drops to the cells' pins.*

Clean run 4: both levels from one make signoff at commit df12b98
================================================================

One ``make -k -j2 signoff`` in a fresh clone of commit df12b98 with an empty
``build/``, started at 09:07. It built the tile (run "cras_tile route 9")
and the top (run "cras_top route 9") to GDS, ran both sign-off runs with
``--record`` and the own checks. The tile's sign-off ended at 09:59, the
top's tree at 10:06, its global route at 10:19, its detailed route at 11:21
(62 min, 25.9 GB at eight threads), its final stage at 11:28 and its
sign-off at 12:01.

An earlier start of this run at commit 7b316ec was stopped four minutes in,
in the tile's placement, to take in commit df12b98 (the ECO stage's setup
margin); it does not count.

Changes against clean run 3 (commit 933d1bd)
--------------------------------------------

* ``scripts/scan_shift.py``: the trace follows the scan enable through any
  number of buffers (commit 252b1cd).
* ``clock_slew_grt.tcl``: register clock pins over 52 ps at TT on the global
  route's estimate get a leaf buffer, with an incremental global route
  (commit 2101e70; run record Top route 8). The check is made on the global
  route because the global router routes leaf clock nets as signals on M2
  and M3.
* ``eco.tcl``: hold swaps aim at 2 ps, setup swaps at 1 ps, and a capture
  leaf may be swapped one threshold faster (commits 2101e70, df12b98).
* ``signoff/pending``: the top's clock and slack rows taken out ahead of the
  run (commit 7b316ec).

Verdicts
--------

::

    SIGNOFF PASS cras_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cras_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/FF: -0.000523 ns (at least 0), pix_ready to u_out_fifo.head_select[3]$_SDFFE_PN0P_/D; 2 of 19157 endpoints miss, by 0.000527 ns in all

The tile came out as in clean runs 2 and 3 (setup +1.1 ps at SS, hold
+15.7 ps at FF; buffers 2,947 hold, 138 clock, 1,013 repair). The top's
figures of the ``func`` mode (ns)::

    setup_slack_func_SS_ns 0.000250   hold_slack_func_SS_ns 0.020194
    setup_slack_func_TT_ns 0.085490   hold_slack_func_TT_ns 0.015122
    setup_slack_func_FF_ns 0.118461   hold_slack_func_FF_ns -0.000523
    clock_latency_ns 0.7529  clock_skew_ns 0.2402  port_skew_ns 0.0659 (axi_clk, limit 0.1)
    clock_slew_ps 45.404  ir_drop_pct 1.524  power_mw 281.75  die_area_um2 124834.1

Clean run 3's clock-slew miss is closed: every clock item passes, with
45.4 ps of clock-pin slew at TT at worst against 60. The one miss left is
hold at FF on ``pix_ready``, -0.52 ps to ``head_select[3]`` and -0.004 ps
to ``head_select[5]``. The make target stopped at the top's
``signoff.done``; the own checks ran from ``signoff.ran``, and the top's
hand-off set was not built. The hand-off set stays that of Release 1.0.

Stages of the top
-----------------

::

    [INFO FLW-0950] balance_clocks: 679 port registers on clk, 56 clock buffers added, 2 moved to an ungated leaf, 1 raised inside their gate's tree, 0 clock gates lifted, midpoints 740.0 to 786.0 ps against a mean of 763.5 ps at slow
    [INFO FLW-0954] clock_reach: 60 of 8037 register clock pins beyond 45 um (port registers 65 um), 17 clock buffers added
    [INFO FLW-0943] 4_cts: setup WNS -24.1 ps TNS -108.9 ps at slow, stall loop slack -24.1 ps, hold WNS -12.5 ps TNS -77.3 ps at fast
    [INFO FLW-0957] clock_slew_grt: 2 clock buffers; worst register clock-pin slew at typical 74.3 ps (u_out_fifo.g_entry[4].entry_row[0]$_DFF_P_/CLK) before, 45.2 ps (u_bcast.input_empty$_SDFF_PN0_/CLK) after, limit here 52.0 ps
    [INFO FLW-0943] 5_1_grt: setup WNS -9.5 ps TNS -62.0 ps at slow, stall loop slack 56.9 ps, hold WNS -10.9 ps TNS -24.9 ps at fast
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco: before, slow setup WNS -6.2 ps TNS -6.2 ps, hold WNS 12.7 ps TNS 0.0 ps; fast setup WNS 115.4 ps TNS 0.0 ps, hold WNS -10.6 ps TNS -58.6 ps
    [INFO FLW-0961] eco: setup pass 1, 58 cells to SLVT, top SLVT share 1.98%
    [INFO FLW-0966] eco: clock swap of port_clock_delay33 to SL for u_out_fifo.head_select[2]$_SDFFE_PN0P_/D (hold 0.81 to 3.09 ps, setup 1.4 to 1.4 ps)
    [INFO FLW-0962] eco: after 58 swaps for setup, 21 for hold and 1 clock buffers for hold, slow setup WNS 1.4 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps; fast setup WNS 117.7 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
    [INFO FLW-0943] 6_final: setup WNS 1.4 ps TNS 0.0 ps at slow, stall loop slack 66.5 ps, hold WNS 2.0 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 6_final: tile clock pins within 39.2 ps, register insertion 704.4 ps at slow

The tree and global-route figures equal those of clean run 3 and of the
scratch top route 8. The detailed route and the ECO stage did not repeat
top route 8 exactly (its ECO read -5.5 ps of setup before its swaps and made
74 setup swaps), although the inputs were the same but for the tile's
database of its own build. Buffers in the top's final netlist
(``scripts/buffer_counts.py``): 17,038 hold, 789 clock, 3,596 repair.

The top's miss
--------------

Hold at FF and setup at SS on ``pix_ready``'s paths to the eight head
select copies, from this run's sign-off reports (ps):

======= ============ ============= =====
copy    hold at FF   setup at SS   sum
======= ============ ============= =====
``[3]``  -0.52       +7.15         6.6
``[5]``  -0.00       +4.58         4.6
``[2]``  +0.55       +0.25         0.8
``[6]``  +0.89       +0.57         1.5
``[0]``  +0.88       +1.89         2.8
``[1]``  +2.30       +2.58         4.9
``[4]``  +12.50      +11.37        23.9
``[7]``  +13.35      +10.47        23.8
======= ============ ============= =====

The ECO stage read every one of these holds at 2.0 ps or more, up to
2.5 ps better than the sign-off, and their setup at 1.4 ps or more, up to
1.2 ps better. A one-corner OpenROAD session at FF with the sign-off's
Liberty, SPEF and ``func`` SDC on this run's routed database read the
sign-off's holds to 0.01 ps.
A scratch ECO on this run's routed database that aimed at 3 ps more hold on
paths from input ports fixed ``[3]`` (+1.70 ps) and ``[5]`` (+1.48 ps) but
could no longer take the leaf swap that had lifted ``[2]``, which fell to
-1.73 ps; it was not kept. The same scratch ECO, before a fix of commit
0088776, broke setup by 6.4 ps through hold swaps of head select copies,
whose data-pin setup it did not read. The copies whose hold and setup add
to 0.8 to 1.5 ps have no room for any swap. The cause is the window, 5% OCV
on about 750 ps of insertion at both ends of a path that starts at the
registers' mean; the planned shorter tree or a register behind
``pix_ready`` would widen it (run record Top route 8).

Own checks
----------

``make -k -j2 signoff`` ran them from ``signoff.ran`` (``build/own_checks``)::

    passed: scan_shift_tile     8 of 8 chains; scan enable depth 7
    passed: scan_shift_top      17 of 17 chains; scan enable depth 70
    failed: flat_timing         setup -0.038 ns at SS (10 endpoints; broadcast -0.038, stall loop +0.038), hold -0.010 ns at FF
    failed: clock_skew          243.9 ps across the hierarchy at SS, 144.5 ps at FF; tile clock pins 37.4 and 30.0 ps
    passed: reset_sim           28 passed, 0 failed
    passed: slvt_share          1.06% (tile 0.80%, top's own cells 1.98%)
    passed: floorplan

The top's scan shift passes again with the new trace.

The scan shift check (``scripts/scan_shift.sh``) shifts a pseudo-random
pattern through every chain of a level's netlist in Icarus Verilog, with the
kit's cell models and the SRAM models in ``tb/models/``. Each chain is first
traced in the netlist from its ``scan_in`` port through the SI and QN pins of
its scan flops, buffers and inverters and, at the top, through the tiles' own
chains to its ``scan_out`` port, and every SE pin must be driven from
``scan_en``. All chains then shift together with ``scan_en`` and
``test_mode`` high. A chain passes when its output repeats its input delayed
by exactly its traced length, with the polarity of its flops (SDFH has only
QN), and shows no X once it has filled. A missing netlist, a parse or compile
error, or a simulation that stops early fails every chain of its level. A
chain with one SI moved, or a flop whose SE was tied low, fails it.

From this run on, the trace follows the enable through any number of buffers
and inverters. The fan-out repair strings ``scan_en`` through up to 70 of
them on its way to some flops, and the earlier bound of 64 failed three
chains of clean run 3 whose simulation shifted correctly.
``tests/scan_trace/run.sh`` (in CI) checks the tracer on an enable 100
buffers deep, which must trace, and on one from ``test_mode`` and one from a
loop of buffers, which must both be reported as not on ``scan_en``. The
tracer before commit 252b1cd fails its first case. The depth is printed as a
FIGURE line in the check's log. Flat timing and
hierarchy skew stay in ``signoff/pending``: the tree is the builder's, and
its spread moves the broadcast's skew and the port budgets of the flat
check.

Layout of the top
-----------------

.. figure:: ../doc/images/cras_top_clock_run4.png
   :width: 100%

   ``cras_top`` of clean run 4 ("cras_top route 9", commit df12b98),
   drawn by ``scripts/top_picture.tcl`` from the run's final database with
   the key of the release run's picture (run record Release run). The clock
   is still the tree builder's, so no trunk shows.

Against the specification
-------------------------

.. csv-table::
   :header: "target", "specification", "clean run 4 (df12b98)"
   :widths: 18, 22, 60

   "sign-off, tile", "SIGNOFF PASS", "SIGNOFF PASS, 27 passed (cras_tile route 9)"
   "sign-off, top", "SIGNOFF PASS", "SIGNOFF FAIL: slack (cras_top route 9)"
   "clock, tile", "1.0 GHz at SS", "setup +1.1 ps at SS, hold +15.7 ps at FF"
   "clock, top", "1.0 GHz at SS", "setup +0.25 ps at SS; hold -0.52 ps at FF (2 endpoints, ``pix_ready``), +15.1 ps at TT"
   "port skew, top", "50 ps (``clk``), 100 ps (``axi_clk``)", "every port skew item passes"
   "clock pin slew, top", "60 ps at TT", "45.4 ps worst, every clock item passes"
   "slew", "320 ps", "every electrical item passes"
   "stall loop, final report", "met", "+66.5 ps"
   "die area, top", "at most 125,200 um2", "124,834.1 um2"
   "IR drop, power, top", "2.5%; none", "1.52%; 281.7 mW"
   "buffers, top", "none", "17,038 hold, 789 clock, 3,596 repair"
   "own checks", "pass", "scan shift tile 8 of 8 chains, top 17 of 17; reset simulation, floorplan and SLVT (1.06%) pass; flat timing fails (-38 ps setup at SS on 10 endpoints, broadcast -38 ps, stall loop +38 ps; -10 ps hold at FF); hierarchy skew fails (243.9 ps at SS, 144.5 ps at FF; tile clock pins 37.4 ps)"

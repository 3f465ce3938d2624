Clean run 5: both levels from one make signoff at commit f1e47d1
================================================================

One ``make -k -j2 signoff`` in a fresh clone of commit f1e47d1 with an
empty ``build/``, started at 14:03. It built the tile (run "cras_tile
route 10") and the top (run "cras_top route 10") to GDS, ran both sign-off
runs with ``--record`` and the own checks. The tile's sign-off ended at
15:14, the top's tree at 15:21, its global route at 15:36, its detailed
route at 16:50 (74 min, with a scratch sign-off run and the CI beside it
for part of the time), its ECO stage at 16:53, its final stage at 16:59 and
its sign-off at 17:30.

Changes against clean run 4 (commit df12b98)
--------------------------------------------

* ``eco_reference.tcl`` and ``eco.tcl``: the ECO stage times the endpoints
  within 20 ps of failing one corner a session first and holds each to its
  margin as sign-off reads it; a swap that touches the fast corner's RVT
  XNOR2, XOR2 or HAxp5, whose timing arcs differ from the slow corner's, is
  judged with 1 ps less hold gain; a balance step trades the last windows;
  hold margin 1 ps (commits 06b9990 and 396b372; run record Top route 9
  ECO B).
* ``signoff/pending``: the top's slack row taken out ahead of the run
  (commit f1e47d1).

Verdicts
--------

::

    SIGNOFF PASS cras_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cras_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile came out as in clean runs 2 to 4 (setup +1.1 ps at SS, hold
+15.7 ps at FF; buffers 2,947 hold, 138 clock, 1,013 repair). The top's
figures of the ``func`` mode (ns)::

    setup_slack_func_SS_ns 0.001430   hold_slack_func_SS_ns 0.021451
    setup_slack_func_TT_ns 0.079352   hold_slack_func_TT_ns 0.012760
    setup_slack_func_FF_ns 0.112915   hold_slack_func_FF_ns 0.001216
    clock_latency_ns 0.7528  clock_skew_ns 0.2426  port_skew_ns 0.0660 (axi_clk, limit 0.1)
    clock_slew_ps 46.294  ir_drop_pct 1.523  power_mw 281.74  die_area_um2 124834.1

Other figures of the two sign-off reports (``signoff/report.json``):

* port skew at the top 47.0 ps on ``clk`` (at FF, against 50) and 66.0 ps
  on ``axi_clk`` (at SS, against 100)
* worst slew 281.5 ps at FF, none over 320 ps
* IR drop 1.36% on VDD and 1.52% on VSS at the top, 0.42% in the tile (an
  estimate, since the SRAMs have typical views only)
* coverage 100% of lines and branches at both levels
* mutants 30 of 30 and control 20 of 20 in the tile, 29 of 30 (survivor 27)
  and 20 of 20 at the top
* 218,828 cells at all levels, and DRC clean on the 257 of 1,281 windows
  that the top's run samples

Both levels are signed off from one run. Every item of the top passes,
``slack`` among them: setup +1.43 ps at SS (``pix_ready`` to
``head_select[3]``) and hold +1.22 ps at FF (``pix_ready`` to
``head_select[0]``). ``levels`` passes, the tile's own run having judged
the GDS that the top reads. The make target went on to the hand-off set
(``handoff check: 0 failed``). No ``signoff run --release`` was run on this
build, and the hand-off set of Release 1.0 stays the one handed over. Two
of the project's own checks fail (below), so the closure targets are not
all met.

Stages of the top
-----------------

::

    [INFO FLW-0950] balance_clocks: 679 port registers on clk, 56 clock buffers added, 2 moved to an ungated leaf, 1 raised inside their gate's tree, 0 clock gates lifted, midpoints 740.0 to 786.0 ps against a mean of 763.5 ps at slow
    [INFO FLW-0954] clock_reach: 60 of 8037 register clock pins beyond 45 um (port registers 65 um), 17 clock buffers added
    [INFO FLW-0943] 4_cts: setup WNS -24.1 ps TNS -108.9 ps at slow, stall loop slack -24.1 ps, hold WNS -12.5 ps TNS -77.3 ps at fast
    [INFO FLW-0957] clock_slew_grt: 2 clock buffers; worst register clock-pin slew at typical 74.4 ps (u_out_fifo.g_entry[4].entry_row[0]$_DFF_P_/CLK) before, 45.2 ps (u_bcast.input_empty$_SDFF_PN0_/CLK) after, limit here 52.0 ps
    [INFO FLW-0943] 5_1_grt: setup WNS -9.5 ps TNS -62.0 ps at slow, stall loop slack 56.9 ps, hold WNS -10.9 ps TNS -24.6 ps at fast
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0967] eco reference: slow, 88 endpoints under 20 ps of setup slack, worst -3.12 ps
    [INFO FLW-0967] eco reference: fast, 718 endpoints under 20 ps of hold slack, worst -10.60 ps
    [INFO FLW-0960] eco: before, slow setup WNS -3.1 ps TNS -3.1 ps, hold WNS 12.9 ps TNS 0.0 ps; fast setup WNS 112.3 ps TNS 0.0 ps, hold WNS -10.6 ps TNS -58.2 ps
    [INFO FLW-0968] eco: reference, 44 hold endpoints read better here than alone at the fast corner (up to 1.92 ps, u_head.u_seg_in.entry[1][47]$_DFFE_PP_/D); setup up to 0.00 ps better (u_head.u_split.u_divider.ry[0][124]$_DFF_P_/D)
    [INFO FLW-0961] eco: setup pass 1, 59 cells to SLVT, top SLVT share 1.99%
    [INFO FLW-0970] eco: balance round 1, port_clock_delay6 from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, figure -2.78 to -1.25 ps
    [INFO FLW-0970] eco: balance round 2, u_out_fifo.head_select\[6\]$_SDFFE_PN0P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, figure -1.25 to -0.84 ps
    [INFO FLW-0970] eco: balance round 3, u_out_fifo.head_select\[1\]$_SDFFE_PN0P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, figure -0.84 to -0.61 ps
    [INFO FLW-0970] eco: balance round 4, u_out_fifo.head_select\[5\]$_SDFFE_PN0P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, figure -0.61 to -0.53 ps
    [INFO FLW-0970] eco: balance round 5, u_out_fifo.head_select\[2\]$_SDFFE_PN0P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, figure -0.53 to -0.32 ps
    [INFO FLW-0962] eco: after 59 swaps for setup, 20 for hold (6 judged with the arc penalty), 0 clock buffers for hold and 5 balance steps, slow setup WNS 1.5 ps TNS 0.0 ps, hold WNS 21.5 ps TNS 0.0 ps; fast setup WNS 112.3 ps TNS 0.0 ps, hold WNS 1.3 ps TNS 0.0 ps
    [INFO FLW-0943] 6_final: setup WNS 1.9 ps TNS 0.0 ps at slow, stall loop slack 67.8 ps, hold WNS 1.3 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 6_final: tile clock pins within 39.0 ps, register insertion 704.8 ps at slow

The tree and global-route figures equal those of clean run 4 (the global
route's hold TNS aside, -24.6 against -24.9 ps); the detailed route did not
repeat clean run 4's (the ECO's reference read -3.1 ps of setup before the
swaps, clean run 4's -6.2 ps). The balance step stopped at a figure of
-0.32 ps, which is the lesser of hold and setup less their 1 ps margins,
so the stage left every endpoint 0.68 ps or more of hold and setup as its
one-corner reference reads them. Buffers in the top's final
netlist (``scripts/buffer_counts.py``): 17,041 hold, 789 clock, 3,596
repair.

The pix_ready paths
-------------------

Hold at FF and setup at SS on ``pix_ready``'s paths to the eight head
select copies, from this run's sign-off (``timing/func/*/sta.tsv``, ps):

======= ============ ============= =====
copy    hold at FF   setup at SS   sum
======= ============ ============= =====
``[0]``  +1.22       +4.13         5.4
``[6]``  +1.25       +7.44         8.7
``[2]``  +1.55       +6.75         8.3
``[5]``  +1.86       +6.08         7.9
``[3]``  +2.03       +1.43         3.5
``[1]``  +2.47       +4.65         7.1
``[4]``  +13.10      +12.90        26.0
``[7]``  +13.91      +12.15        26.1
======= ============ ============= =====

Own checks
----------

``make -k -j2 signoff`` ran them after the top's sign-off
(``build/own_checks``); make ended with exit status 2 on the two failures::

    passed: scan_shift_tile     8 of 8 chains; scan enable depth 7
    passed: scan_shift_top      17 of 17 chains; scan enable depth 70
    failed: flat_timing         setup -0.036 ns at SS (11 endpoints; broadcast -0.036, stall loop +0.039), hold -0.009 ns at FF (13 endpoints, pix_ready to head_select[0])
    failed: clock_skew          245.7 ps across the hierarchy at SS, 144.3 ps at FF; tile clock pins 37.2 and 28.4 ps
    passed: reset_sim           28 passed, 0 failed
    passed: slvt_share          1.06% (tile 0.80%, top's own cells 1.99%)
    passed: floorplan

Flat timing and hierarchy skew stay in ``signoff/pending``, with the
figures of this run. The flat check counts the port budgets from the mean
over both levels' registers (421.1 ps at FF, against about 425 ps for the
top's own registers), and reads ``pix_ready``'s paths, which sign-off meets
by 1.22 ps, up to 9 ps short; the rest of that difference was not read.
The broadcast misses setup at SS by 36 ps with the tile's capture clock
35 ps earlier than the top's launch. The tree is still the builder's; the
scripted trunk of the specification is not built.

Layout of the top
-----------------

.. figure:: ../doc/images/cras_top_clock_run5.png
   :width: 100%

   ``cras_top`` of clean run 5 ("cras_top route 10", commit f1e47d1),
   drawn by ``scripts/top_picture.tcl`` from the run's final database with
   the key of the release run's picture (run record Release run). The clock
   is still the tree builder's, so no trunk shows.

Against the specification
-------------------------

.. csv-table::
   :header: "target", "specification", "clean run 5 (f1e47d1)"
   :widths: 18, 22, 60

   "sign-off, tile", "SIGNOFF PASS", "SIGNOFF PASS, 27 passed (cras_tile route 10)"
   "sign-off, top", "SIGNOFF PASS", "SIGNOFF PASS, 29 passed (cras_top route 10)"
   "clock, tile", "1.0 GHz at SS", "setup +1.1 ps at SS, hold +15.7 ps at FF"
   "clock, top", "1.0 GHz at SS", "setup +1.43 ps at SS, hold +1.22 ps at FF, +12.8 ps at TT"
   "port skew, top", "50 ps (``clk``), 100 ps (``axi_clk``)", "every port skew item passes"
   "clock pin slew, top", "60 ps at TT", "46.3 ps worst, every clock item passes"
   "slew", "320 ps", "every electrical item passes"
   "stall loop, final report", "met", "+67.8 ps"
   "die area, top", "at most 125,200 um2", "124,834.1 um2"
   "IR drop, power, top", "2.5%; none", "1.52%; 281.7 mW"
   "buffers, top", "none", "17,041 hold, 789 clock, 3,596 repair"
   "own checks", "pass", "scan shift tile 8 of 8 chains, top 17 of 17; reset simulation, floorplan and SLVT (1.06%) pass; flat timing fails (-36 ps setup at SS on 11 endpoints, broadcast -36 ps, stall loop +39 ps; -9 ps hold at FF on 13 endpoints); hierarchy skew fails (245.7 ps at SS, 144.3 ps at FF; tile clock pins 37.2 ps)"

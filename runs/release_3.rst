Clean run 3: both levels from one make signoff at commit 933d1bd
================================================================

One ``make -k -j2 signoff`` in a fresh clone of commit 933d1bd with an empty
``build/``, started at 04:24. It built the tile (run "cras_tile route 8")
and the top (run "cras_top route 7") to GDS and ran both sign-off runs with
``--record``. The own checks now follow each sign-off run whatever its
verdict (``signoff.ran``), so the make target ran them itself.

Two earlier starts of this run were stopped and do not count. The first
(commit 944d964) still held the pending rows of the three misses that its
changes fix, and a row whose item passes fails the run; commit c81a285 took
them out and the run started again. The second (commit c81a285) was
stopped in the tile's stages when the sign-off of top route 6, the same top
flow on clean run 2's placement, failed clock-pin slew on one output-FIFO
leaf (run record Top route 6); commit 933d1bd shortened the reach for
registers that are not port registers, and the run started a third time.

Changes against clean run 2 (commit c9e407a)
--------------------------------------------

* ``constraints/cras_top_flow.sdc``: 33 ps of hold uncertainty between
  ``clk`` and ``axi_clk`` in the flow (sign-off keeps 8 ps).
* ``post_cts.tcl``: a fan-out limit of 48 from the tree on.
* ``clock_reach.tcl``: a clock buffer beside register clock pins more than
  45 um from their leaf (port registers on ``clk``: 65 um).
* ``TOP_GRT_HOLD_FLOOR`` -15 ps; ``signoff.ran`` in the make targets.

Verdicts
--------

::

    SIGNOFF PASS cras_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cras_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    slack hold/func/FF fail -0.000859 ns (at least 0), pix_ready to u_out_fifo.head_select[2]$_SDFFE_PN0P_/D; 2 of 19157 endpoints miss, by 0.000874 ns in all
    clocks slew/func/TT fail 72.929 ps (at most 60), u_out_fifo.g_entry[4].entry_row[0]$_DFF_P_/CLK; 3 of 7991 pins over
    clocks slew/shift/TT fail 72.929 ps (at most 60), u_out_fifo.g_entry[4].entry_row[0]$_DFF_P_/CLK; 3 of 7991 pins over

The tile is the same flow and came out as before (setup +1.1 ps at SS,
hold +15.7 ps at FF). The top's figures of the ``func`` mode (ns)::

    setup_slack_func_SS_ns 0.001647   hold_slack_func_SS_ns 0.019744
    setup_slack_func_TT_ns 0.075777   hold_slack_func_TT_ns 0.011804
    setup_slack_func_FF_ns 0.115963   hold_slack_func_FF_ns -0.000859
    clock_latency_ns 0.7535  clock_skew_ns 0.2432  port_skew_ns 0.0660 (axi_clk, limit 0.1)
    clock_slew_ps 72.929  ir_drop_pct 1.526  power_mw 281.75  die_area_um2 124834.1

Clean run 2's three misses are closed: hold at TT meets (+11.8 ps), no
pin is over the slew limit (276 ps worst, at SS; 266 ps at FF), and the
``axi_clk`` reset synchronizer is off the list of slow clock pins. Every
port skew item passes. The make target stopped at the top's
``signoff.done``; the own checks ran from ``signoff.ran``, and the top's
hand-off set was not built. The hand-off set stays that of Release 1.0.


Stages of the top
-----------------

::

    [INFO FLW-0950] balance_clocks: 679 port registers on clk, 56 clock buffers added, 2 moved to an ungated leaf, 1 raised inside their gate's tree, 0 clock gates lifted, midpoints 740.0 to 786.0 ps against a mean of 763.5 ps at slow
    [INFO FLW-0954] clock_reach: 60 of 8037 register clock pins beyond 45 um (port registers 65 um), 17 clock buffers added
    [INFO FLW-0943] 4_cts: setup WNS -24.1 ps TNS -108.9 ps at slow, stall loop slack -24.1 ps, hold WNS -12.5 ps TNS -77.3 ps at fast
    [INFO FLW-0943] 5_1_grt: setup WNS -9.5 ps TNS -62.0 ps at slow, stall loop slack 56.9 ps, hold WNS -10.9 ps TNS -24.9 ps at fast
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco: before, slow setup WNS -3.9 ps TNS -3.9 ps, hold WNS 12.8 ps TNS 0.0 ps; fast setup WNS 116.2 ps TNS 0.0 ps, hold WNS -10.2 ps TNS -54.2 ps
    [INFO FLW-0962] eco: after 29 swaps for setup and 12 for hold, slow setup WNS -1067.1 ps TNS -30762.2 ps, hold WNS 19.7 ps TNS 0.0 ps; fast setup WNS -656.0 ps TNS -18632.5 ps, hold WNS 0.1 ps TNS 0.0 ps
    [INFO FLW-0943] 6_final: setup WNS 0.9 ps TNS 0.0 ps at slow, stall loop slack 67.0 ps, hold WNS -0.0 ps TNS -0.0 ps at fast
    [INFO FLW-0944] 6_final: tile clock pins within 40.5 ps, register insertion 705.3 ps at slow

The tree and global-route figures equal those of the scratch run of
commit 933d1bd's tree stage on clean run 2's placement (the same placement
here), and the tile came out as in clean run 2, figure for figure. The
ECO's summary line after its swaps again reads about -1,060 ps of setup
where the final report and sign-off meet; no clock buffer was swapped (the
swapped masters of top route 6 were compared by name), and the line is not
diagnosed. Buffers in the top's final netlist (``scripts/buffer_counts.py``
at commit 7dd5b07): 17,038 hold, 787 clock, 3,596 repair.

The top's two misses
--------------------

1. Hold at FF, -0.86 ps on ``pix_ready`` to
   ``u_out_fifo.head_select[2]`` and -0.0 ps to ``head_select[1]`` (2 of
   19,157 endpoints). The capture clock of ``head_select[2]`` comes through
   ``port_clock_delay33``, the buffer that ``balance_clocks.tcl`` gives an
   early group of port registers (473.6 ps at FF); the data enters at the
   registers' mean through five cells and a hold buffer (486.4 ps). In top
   route 6, the same flow on the same placement before the 45 um reach, the
   same paths met by +0.67 ps at FF while setup at SS met by +0.97 ps on
   ``pix_ready`` to ``head_select[5]``: the window that 5% OCV on about
   750 ps of insertion leaves these paths is about 2 ps, and the ECO stage's
   own extraction read +0.1 ps. The planned tree with about 411 ps of
   insertion (specification, Clock tree) would widen it; it is not built.
2. Clock pin slew at TT, 72.9 ps on three registers of one gated
   output-FIFO leaf (``u_out_fifo.g_entry[4]``, leaf
   ``clkbuf_2_2_0_...u_icg_copy2_gclk`` at (544.1, 100.3) um). Read on the
   final database with the sign-off's TT SPEF: ``clock_reach.tcl`` put four
   registers south-east of the driver behind ``clock_reach_buffer9`` at
   (568.5, 78.4) um and left three registers 35 to 43 um north-east of it,
   at (561 to 570, 117 to 123) um, which read 71.5 to 72.9 ps, and one
   beside the new buffer. The leaf keeps the wire of both branches, which a
   distance rule does not see. In top route 6 the worst leaf was another
   one at 62.2 ps. A fix would judge a leaf by its estimated slew or split
   it by side; not done.


Own checks
----------

``make -k -j2 signoff`` ran them from ``signoff.ran`` (``build/own_checks``)::

    passed: scan_shift_tile     8 of 8 chains
    failed: scan_shift_top      14 chains passed, 3 failed
    failed: flat_timing         setup -0.031 ns at SS (39 endpoints; broadcast -0.031, stall loop +0.038), hold -0.010 ns at FF
    failed: clock_skew          246.3 ps across the hierarchy at SS, tile clock pins 38.6 ps
    passed: reset_sim
    passed: slvt_share          1.05% (tile 0.80%, top's own cells 1.93%)
    passed: floorplan

The top's scan shift is a new miss of this run (clean run 2: 17 of 17)::

    chain 13: netlist broken, SE of \u_out_fifo.bank_row[343]$_DFFE_PP_ is not on scan_en, simulation 1711 cycles with the opposite polarity, FAIL
    chain 14: netlist broken, SE of \u_out_fifo.bank_row[345]$_DFFE_PP_ is not on scan_en, simulation 1714 cycles, FAIL
    chain 15: netlist broken, SE of \u_drain.row_data[182]$_DFF_P_ is not on scan_en, simulation 1711 cycles with the opposite polarity, FAIL

The SE pin of ``bank_row[343]`` is on ``net9621``, driven by
``place9640`` (``BUFx2_ASAP7_75t_L``); the cause was not read further. The
fan-out limit of this run is the first suspect, since it rebuffered the
``scan_en`` tree; it stays a listed miss until diagnosed.

Commit 252b1cd later found the cause: ``scan_en`` reaches these flops
through 70 buffers, past the tracer's bound of 64, and with the new trace
this run's own simulation log passes 17 of 17 (run record Clean run 4).

Layout of the top
-----------------

.. figure:: ../doc/images/cras_top_clock_run3.png
   :width: 100%

   ``cras_top`` of clean run 3 ("cras_top route 7", commit 933d1bd),
   drawn by ``scripts/top_picture.tcl`` from the run's final database with
   the key of the release run's picture (run record Release run). The clock
   is still the tree builder's, so no trunk shows.

Against the specification
-------------------------

.. csv-table::
   :header: "target", "specification", "clean run 3 (933d1bd)"
   :widths: 18, 22, 60

   "sign-off, tile", "SIGNOFF PASS", "SIGNOFF PASS, 27 passed (cras_tile route 8)"
   "sign-off, top", "SIGNOFF PASS", "SIGNOFF FAIL: slack, clocks (cras_top route 7)"
   "clock, tile", "1.0 GHz at SS", "setup +1.1 ps at SS, hold +15.7 ps at FF"
   "clock, top", "1.0 GHz at SS", "setup +1.6 ps at SS; hold -0.86 ps at FF (2 endpoints, ``pix_ready``), +11.8 ps at TT"
   "port skew, top", "50 ps (``clk``), 100 ps (``axi_clk``)", "every port skew item passes"
   "clock pin slew, top", "60 ps at TT", "72.9 ps on 3 of 7,991 pins (one output-FIFO leaf)"
   "slew", "320 ps", "276 ps worst (SS), none over"
   "stall loop, final report", "met", "+67.0 ps"
   "die area, top", "at most 125,200 um2", "124,834.1 um2"
   "IR drop, power, top", "2.5%; none", "1.53%; 281.7 mW"
   "buffers, top", "none", "17,038 hold, 787 clock, 3,596 repair"
   "own checks", "pass", "scan shift tile 8 of 8 chains; top 14 of 17 (chains 13 to 15: SE not traced to ``scan_en``, new in this run, not diagnosed); reset simulation, floorplan and SLVT (1.05%) pass; flat timing fails (-31 ps setup at SS, broadcast -31 ps, stall loop +38 ps; -10 ps hold at FF); hierarchy skew fails (246.3 ps at SS, 141.4 ps at FF; tile clock pins 38.6 ps)"

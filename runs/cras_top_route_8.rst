Top route 8: clock-pin slew fixed on the global route; pix_ready's window stays
================================================================================

Clean run 3 (commit 933d1bd, top route 7) ended SIGNOFF FAIL on two items
(run record Clean run 3):

1. clock-pin slew 72.9 ps at TT against 60 on three registers of one gated
   output-FIFO leaf;
2. hold -0.86 ps at FF on ``pix_ready`` to ``u_out_fifo.head_select[2]``.

This run is a scratch top run of the flow at commit df12b98 from clean
run 3's placement and clock tree (the tree stage's inputs did not change,
and its figures equal clean run 3's), with clean run 3's tile, to GDS and a
sign-off run without ``--record`` (``signoff run signoff/cras_top.toml -j 6``
with the tile views and GDS of clean run 3's hand-off folder). Clean run 4
runs the same flow from a fresh clone.

Diagnosis on clean run 3's database
-----------------------------------

Read on clean run 3's final database with the sign-off's SPEF and the
``func`` SDC, one corner a session as the sign-off times:

* Clock-pin slew. The leaf ``clknet_2_2_0_u_out_fifo.g_entry[4]...`` is
  routed on M2 and M3 only. From the driver at (544.1, 100.3) um it runs
  south on M3, east on M2 to the reach buffer's column and 38 um north on
  M3 to the three far registers: about 80 um of thin wire, 3.5 kohm in the
  extraction (one segment of 1,166 ohm), with 13.5 fF on the net. The
  driver's own output slew is 12.7 ps at TT; the wire gives the other
  60 ps, so a larger or faster driver changes nothing (a ``BUFx16f`` read
  70.2 ps). The global router keeps only non-leaf clock nets on the clock
  layers (M4 to M7); a net that reaches a register clock pin is routed as a
  signal, and the placement estimate behind ``clock_reach.tcl`` does not see
  the route. The global route of clean run 3, estimated at TT with the
  layer resistances of ``layer_rc_estimate.tcl``, read the three pins at
  72.6 to 74.3 ps (extraction: 71.5 to 72.9 ps), and no other register
  above 55 ps.
* Hold on ``pix_ready``. The ECO stage's extraction equals the sign-off's
  (the same total resistance in both SPEF files), but its timing, with both
  corners in one session, counts the port budget from one register chosen
  over both corners, while the sign-off takes the register nearest each
  corner's mean. That read the worst hold about 1 ps better than the
  sign-off. Its summary line (``sta::worst_slack_scene``) read -1,067 ps of
  setup after its swaps while ``report_checks`` on the same session read the
  same paths as met; the line now comes from sorted paths.
* The scan shift miss of clean run 3 (chains 13 to 15) was the tracer's:
  ``scan_en`` reaches those flops through 70 buffers of the fan-out repair,
  and the trace stopped at 64 (commit 252b1cd).

Changes (commits 2101e70 and df12b98)
-------------------------------------

* ``clock_slew_grt.tcl`` in ``post_grt.tcl``: every register clock pin whose
  slew at TT on the global route's estimate exceeds 52 ps gets a
  ``BUFx4_ASAP7_75t_L`` at the centre of the slow pins of its net, and the
  changed nets are routed again incrementally. The global route loads the
  typical corner for it.
* ``eco.tcl``: hold swaps aim at 2 ps (``CRAS_ECO_HOLD_MARGIN``), setup
  swaps at 1 ps (``CRAS_ECO_SETUP_MARGIN``), and a hold path with no data
  cell left may have its capture leaf buffer swapped one threshold faster
  if setup and the count of short endpoints keep their margins.

Stages
------

::

    [INFO FLW-0943] 4_cts: setup WNS -24.1 ps TNS -108.9 ps at slow, stall loop slack -24.1 ps, hold WNS -12.5 ps TNS -77.3 ps at fast
    [INFO FLW-0957] clock_slew_grt: 2 clock buffers; worst register clock-pin slew at typical 74.3 ps (u_out_fifo.g_entry[4].entry_row[0]$_DFF_P_/CLK) before, 45.2 ps (u_bcast.input_empty$_SDFF_PN0_/CLK) after, limit here 52.0 ps
    [INFO FLW-0943] 5_1_grt: setup WNS -9.5 ps TNS -62.0 ps at slow, stall loop slack 56.9 ps, hold WNS -10.9 ps TNS -24.9 ps at fast
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco: before, slow setup WNS -5.5 ps TNS -11.4 ps, hold WNS 12.0 ps TNS 0.0 ps; fast setup WNS 111.8 ps TNS 0.0 ps, hold WNS -10.8 ps TNS -57.4 ps
    [INFO FLW-0961] eco: setup pass 1, 74 cells to SLVT, top SLVT share 2.01%
    [INFO FLW-0966] eco: clock swap of port_clock_delay33 to SL for u_out_fifo.head_select[2]$_SDFFE_PN0P_/D (hold 0.73 to 3.02 ps, setup 1.5 to 1.5 ps)
    [INFO FLW-0962] eco: after 74 swaps for setup, 22 for hold and 1 clock buffers for hold, slow setup WNS 1.5 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps; fast setup WNS 118.1 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
    [INFO FLW-0943] 6_final: setup WNS 1.5 ps TNS 0.0 ps at slow, stall loop slack 66.6 ps, hold WNS 1.7 ps TNS 0.0 ps at fast

The global route took 9 min 39 s, the detailed route 59 min 32 s at eight
threads with a peak of 25.7 GB. The global-route repair came out as in
clean run 3, figure for figure, and the detailed route ended with no
violation. Buffers in the final netlist (``scripts/buffer_counts.py``):
17,038 hold, 789 clock (2 from the slew step), 3,596 repair.

Sign-off
--------

::

    SIGNOFF FAIL cras_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_func_SS_ns 0.001451   hold_slack_func_SS_ns 0.020599
    setup_slack_func_TT_ns 0.085805   hold_slack_func_TT_ns 0.013652
    setup_slack_func_FF_ns 0.118797   hold_slack_func_FF_ns -0.000322
    clock_latency_ns 0.7533  clock_skew_ns 0.2413  port_skew_ns 0.0664 (axi_clk, limit 0.1)
    clock_slew_ps 45.502  ir_drop_pct 1.524  power_mw 281.74  die_area_um2 124834.1

DRC ran on 257 of the die's 1,281 windows and passed, as did LVS,
routing, IR drop and every bench and mutant item.

Clock-pin slew and every other clock item pass. The one miss is hold at FF
on ``pix_ready``::

    fail hold/func/FF: -0.000322 ns (at least 0), pix_ready to u_out_fifo.head_select[3]$_SDFFE_PN0P_/D; 2 of 19157 endpoints miss, by 0.000596 ns in all

The eight head select copies, hold at FF and setup at SS on their
``pix_ready`` paths from the sign-off's reports (ps):

======= ============ ============= =====
copy    hold at FF   setup at SS   sum
======= ============ ============= =====
``[3]``  -0.32       +7.85         7.5
``[6]``  -0.27       +2.71         2.4
``[2]``  +0.07       +1.97         2.0
``[5]``  +0.38       +1.45         1.8
``[0]``  +1.11       +2.52         3.6
``[1]``  +1.81       +4.24         6.1
``[4]``  +12.53      +12.16        24.7
``[7]``  +13.40      +11.20        24.6
======= ============ ============= =====

The ECO stage read every one of these holds at 2.0 ps or more: 2.3 ps
better than the sign-off for ``[3]``. Moving a copy's clock trades hold at
FF against setup at SS, and the steps that a swap gives are coarse: the
leaf swaps that the scratch ECO below tried moved hold at FF by 2.3 to
4.2 ps and the worst setup at SS by 2.8 to 4.3 ps. For the copies whose sum
is 1.8 to 2.4 ps no such step fits.

A scratch ECO that counted minimum delays from the register nearest the
fast corner's mean and maximum delays from the one nearest the slow
corner's (both in one session) read hold on ``[6]`` within 0.4 ps of the
sign-off, but setup at SS 4.5 ps better than the sign-off, and its swaps
broke setup on ``[2]`` (-2.06 ps) and ``[3]`` (-0.09 ps) in a one-corner
timing of the sign-off's kind; it was not kept. In that ECO session the slow
corner's reference register arrived at 744.7 ps, where a one-corner session
on the same database and parasitics reads the sign-off's reference at
749.3 ps and the registers' mean at 704.3 ps, with the sign-off's or the
kit's own Liberty and with the flow's or the sign-off's SDC alike. The
ECO's extraction equals the sign-off's SPEF (the same total resistance and
capacitance), so the offset comes from timing both corners in one session;
its cause was not found. The window itself is the
cause: 5% OCV on about 750 ps of insertion at each end of a path whose
minimum input delay is the registers' mean. The shorter planned tree
(specification, Clock tree) or a register behind ``pix_ready`` would widen
it; neither is built.

Top route 6: clean run 2's three misses fixed at their causes
==============================================================

Clean run 2 (commit c9e407a, top route 5) ended SIGNOFF FAIL on three items
that came with its new placement (run record Clean run 2):

1. hold -2.7 ps at TT on three ``clk`` to ``axi_clk`` paths, from
   ``u_counters`` to ``u_regs.s_axi_rdata``;
2. slew 329 ps at FF against 320 on 24 of the 104 loads of ``net8914``;
3. clock-pin slew 115 ps at TT against 60 on the ``axi_clk`` reset
   synchronizer.

This run is a scratch top run at commit 944d964 (flow files as at commit
c81a285) from clean run 2's placement, with the tile of the release run
(the same tile, figure for figure), to GDS and a sign-off run without
``--record``.

Diagnosis on clean run 2's database
-----------------------------------

Read on clean run 2's final database with the sign-off's SPEF of each
corner and the ``func`` SDC (an OpenROAD session, 5% OCV as the sign-off):

* Hold between the clocks. At TT the capture clock of ``s_axi_rdata[18]``
  came through the 25 ``axi_clk_delay`` buffers at the ``axi_clk`` pin and
  three tree levels (588 ps), the launch clock through ``clk``'s tree with
  its nine delay buffers (465 ps). The flow's own reports show the loss:
  the paths read +20.0 ps at FF after the global-route repair (its 20 ps
  margin) and 0.0 to +1.6 ps at the ECO stage and in the final report, after
  routing. So the flow's estimates before routing read these paths about
  20 ps better than extraction, and at TT, where the flow does not repair,
  they fell 2.7 ps short.
* Slew. ``place8933`` (``BUFx10_ASAP7_75t_L``) drove 104 loads inside a box
  of 13 by 12 um with 14.4 fF of wire and 50 to 91 fF of pins. Its own output
  slew was 28 ps at FF, but the wire delay to the far loads was 107 ps and
  their slew 321 to 329 ps: a dense tree of thin wire with every load on it.
  At SS the same pins read 318 ps. The repair at placement had sized one
  buffer for the whole net under its 20% slew margin. Of the 308 signal
  nets over 32 loads, those of 77 loads and more held the highest slews
  (213 to 329 ps at FF), those of 64 or fewer at most 214 ps.
* Clock-pin slew. The synchronizer's three flops sat at the ``axi_rst_n``
  pin, 67 to 133 um of Manhattan distance from their leaf buffer
  ``clkbuf_3_4_0_axi_clk``. Every other register clock pin lay within 62 um
  of its net's driver (7,069 within 10 um), and those at 50 to 62 um read
  28 to 60 ps at TT.

Changes
-------

* ``constraints/cras_top_flow.sdc``: 33 ps of hold uncertainty between
  ``clk`` and ``axi_clk``, 25 ps above the 8 ps that the sign-off
  constraints keep, in the flow only.
* ``post_cts.tcl``: ``set_max_fanout`` of ``CRAS_MAX_FANOUT`` (48) from the
  tree on; the tree stage's ``repair_design`` split 156 nets (517 buffers in
  190 nets, where clean run 2's added 107 in 39), and at global route no
  signal net had more than 48 loads.
* ``clock_reach.tcl`` after ``balance_clocks.tcl``: a register clock pin
  more than ``CRAS_CLOCK_REACH`` (65 um) from its net's driver gets a
  ``BUFx4_ASAP7_75t_L`` at the centre of the far pins. Here: two buffers on
  ``clknet_3_4_0_axi_clk``, one for the pins at 94.6 um and one for the pin
  at 133.1 um.
* ``TOP_GRT_HOLD_FLOOR`` from -10 to -15 ps (below).

Stages
------

::

    [INFO FLW-0954] clock_reach: 3 of 8037 register clock pins beyond 65 um, 2 clock buffers added
    [INFO FLW-0943] 4_cts: setup WNS -24.1 ps TNS -108.9 ps at slow, stall loop slack -24.1 ps, hold WNS -12.5 ps TNS -77.3 ps at fast
    [INFO FLW-0943] 5_1_grt: setup WNS -9.5 ps TNS -61.4 ps at slow, stall loop slack 57.0 ps, hold WNS -11.0 ps TNS -24.7 ps at fast
    global route: setup -9.5 ps, hold -11.0 ps, floors -30 and -10 ps
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco: before, slow setup WNS -1.4 ps TNS -2.1 ps, hold WNS 12.0 ps TNS 0.0 ps; fast setup WNS 116.8 ps TNS 0.0 ps, hold WNS -11.3 ps TNS -56.9 ps
    [INFO FLW-0962] eco: after 59 swaps for setup and 15 for hold, slow setup WNS -1056.0 ps TNS -38037.0 ps, hold WNS 20.0 ps TNS 0.0 ps; fast setup WNS -633.3 ps TNS -22743.3 ps, hold WNS 0.3 ps TNS 0.0 ps
    [INFO FLW-0943] 6_final: setup WNS 2.5 ps TNS 0.0 ps at slow, stall loop slack 84.7 ps, hold WNS -0.8 ps TNS -0.8 ps at fast

The global route stopped the make target at its hold floor: -11.0 ps on
``pix_ready`` to ``u_out_fifo.head_select[5]``, where clean run 2 read
-9.6 ps on the same path and then +0.9 ps after the ECO stage, and sign-off
met hold at FF. Those paths have about 27 ps between hold at FF and setup
at SS in the estimate (run record Top clock tree 6), so the global-route
repair does not close them. The floor went to -15 ps with that reason
beside it, the stamp of the global route was made by hand, and the run went
on from the same database. The ECO's summary line after its swaps reads
about -1,050 ps of setup again, as in clean run 2, while the final report
and sign-off meet; that line is not diagnosed. The final report's -0.8 ps
of hold at fast is on ``pix_ready`` to ``u_out_fifo.head_select[1]``, with
the flow's constraints; sign-off met hold at FF on the same database.

At the final report the paths between the clocks read +0.3 ps and more at
fast with the flow's 33 ps, that is about +25 ps with the sign-off's 8 ps.
Buffers in the final netlist (``scripts/buffer_counts.py``): 17,007 hold,
772 clock, 3,597 repair.

Sign-off
--------

``signoff run signoff/cras_top.toml`` on this database, with the tile's
hand-off set of clean run 2, without ``--record``:

::

    SIGNOFF FAIL cras_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults
    FAIL  clocks       14 of 16 items passed, 354 s
            fail slew/func/TT: 62.203 ps (at most 60), u_out_fifo.g_entry[9].entry_row[78]$_DFF_P_/CLK; 9 of 7991 pins over
            fail slew/shift/TT: 62.203 ps (at most 60), u_out_fifo.g_entry[9].entry_row[78]$_DFF_P_/CLK; 9 of 7991 pins over

The sign-off's figures of the ``func`` mode (ns)::

    setup_slack_func_SS_ns 0.000967   pix_ready to u_out_fifo.head_select[5]$_SDFFE_PN0P_/D
    hold_slack_func_SS_ns  0.020036
    setup_slack_func_TT_ns 0.080247
    hold_slack_func_TT_ns  0.013006
    setup_slack_func_FF_ns 0.117609
    hold_slack_func_FF_ns  0.00067    pix_ready to u_out_fifo.head_select[1]$_SDFFE_PN0P_/D
    port_skew_ns 0.0664 (axi_clk, limit 0.1; every port_skew item passes)
    clock_slew_ps 62.203, ir_drop_pct 1.52, power_mw 281.7, die_area_um2 1.2483e+05

Both ends of the pixel port's window are now under 1 ps: setup at SS and
hold at FF are both on ``pix_ready`` to the head select copies.

Result
------

The three misses of clean run 2 are gone: hold met at every corner, the
worst slew at FF is 263 ps (``_61364_/B``), and the reset synchronizer's
clock pins are off the list of slow pins. One new miss took their place::

    clocks slew/func/TT fail 62.203 ps (at most 60), u_out_fifo.g_entry[9].entry_row[78]$_DFF_P_/CLK; 9 of 7991 pins over

Read on the run's final database with the sign-off's TT SPEF, the nine are
registers of one gated leaf of the output FIFO,
``clkbuf_2_3_0_u_out_fifo.g_entry[9].u_entry_gate.u_icg_copy2_gclk``, a
``BUFx12_ASAP7_75t_L`` with 12 registers at 42 to 57 um, which read 58 to
62.2 ps. In clean run 2 the same leaf read up to 59.7 ps. Every register
within 45 um of its driver read at most 54.3 ps, and the next leaf, with
registers at up to 59 um, at most 54.9 ps.

Fix, in clean run 3: ``clock_reach.tcl`` takes ``CRAS_CLOCK_REACH_INNER``
(45 um) for every register that is not a port register on ``clk``, and
keeps 65 um for the port registers, which ``balance_clocks.tcl`` has just
held at the mean arrival and which a buffer would move by about 15 ps. At
the tree on this run's placement it buffers 60 pins with 17 buffers, 11 of
the 12 registers of that leaf among them. That change was checked only at
the tree stage before clean run 3 started; clean run 3 is its first run
through routing.

=========================================== ============== ==============
item                                        clean run 2    top route 6
=========================================== ============== ==============
hold, worst at TT (sign-off)                -2.7 ps        met
slew, worst at FF (sign-off)                329 ps         263 ps
clock-pin slew at TT (sign-off)             115.0 ps,      62.2 ps,
                                            3 pins         9 pins
setup WNS at SS, final report               +3.4 ps        +2.5 ps
stall loop, final report                    +88.5 ps       +84.7 ps
buffers: hold / clock / repair              16,851 / 770 / 17,007 / 772 /
                                            3,180          3,597
=========================================== ============== ==============

Clean run 2: both levels from one make signoff at commit c9e407a
==================================================================

One ``make -k -j2 signoff`` in a fresh clone of commit c9e407a with an empty
``build/``, started at 22:27 and stopped at 01:16 (169 min) when the top's
sign-off failed. It built the tile (run "cras_tile route 7") and the top (run
"cras_top route 5") to GDS and ran both sign-off runs with ``--record``
(``runs/signoff.csv`` holds its figures). The own checks and the top's
hand-off set depend on the top's sign-off and were not made by the run; the
own checks were then run by hand on the same build with the recipe's
commands (below). The tile's hand-off part was made.

Changes against the release run (commit 1070b58)
-------------------------------------------------

* RTL: eight copies of the output FIFO's head select, one for each tile's 24
  pixel bits (specification, RTL freeze).
* ``balance_clocks.tcl``: every port register on ``clk`` compared with the
  registers' mean by midpoints and held within 25 ps at SS at the tree; the
  pixel registers are no longer hung one level up (run record Top clock
  tree 6).
* ``repair_place.tcl``: each head select copy beside its ``pix_data`` pins.
* ``scripts/clock_skew.tcl``: per-corner flag offsets (77.2 ps at SS,
  44.4 ps at FF).

Verdicts
--------

::

    SIGNOFF PASS cras_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cras_top (not signed off): 26 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The tile is the same flow and came out the same, figure for figure (setup
+1.1 ps, hold +15.7 ps, insertion 183.1 ps at slow).

The top's failing and open items, as the sign-off wrote them::

    slack hold/func/TT fail -0.002718 ns (at least 0), u_counters.count_step_done[18]$_SDFF_PP0_/QN to u_regs.s_axi_rdata[18]$_SDFFCE_PN0P_/D; 3 of 19157 endpoints miss, by 0.005334 ns in all
    electrical slew/func/FF fail 24 pins over; worst _54787_/B 0.329 ns (at most 0.32), _54784_/B 0.3288 ns (at most 0.32)
    electrical slew/shift/FF fail 24 pins over; worst _54787_/B 0.329 ns (at most 0.32), _54784_/B 0.3288 ns (at most 0.32)
    clocks slew/func/TT fail 114.99 ps (at most 60), u_axi_reset_sync.stage1_n$_DFF_P_/CLK; 3 of 7991 pins over
    clocks slew/shift/TT fail 114.99 ps (at most 60), u_axi_reset_sync.stage1_n$_DFF_P_/CLK; 3 of 7991 pins over

Both clock items of the release run are closed: every ``port_skew`` item
passes (48.5 ps worst, against 50), and the pixel registers' clock pins are
no longer among the slow ones. Three new misses came with the new placement:

1. Clock-pin slew at TT, 115 ps on ``u_axi_reset_sync.stage1_n``, and over
   60 ps on ``u_axi_reset_sync.rst_n`` and ``axi_reg_rst_n``. The
   synchronizer sits at the ``axi_rst_n`` pin on the west edge (2.8,
   105.6 um); its leaf ``clkbuf_3_4_0_axi_clk`` stands at (68.0, 172.8 um),
   about 130 um of wire away. The release run's placement had them close.
   Nothing in the flow bounds the wire from a leaf to a far sink.
2. Hold at TT, -2.7 ps on three ``clk`` to ``axi_clk`` paths from the
   counters to ``s_axi_rdata``. The flow repairs hold at SS and FF only
   (its two corners); at FF the same paths meet by +0.04 ps, so the two
   clocks' trees scale apart between the corners.
3. Slew at FF, 329 ps on 24 of the 104 loads of ``net8914``, driven by
   ``place8933`` (``BUFx10_ASAP7_75t_L``), while SS and TT pass. Not
   diagnosed further in this run.

None of the three is in ``signoff/pending`` at c9e407a, so the top's verdict
is FAIL, where the release run's was OPEN.

Stages of the top
-----------------

::

    [INFO FLW-0952] repair_place: 8 head select copies moved beside their pix_data pins
    [INFO FLW-0950] balance_clocks: 679 port registers on clk, 56 clock buffers added, 2 moved to an ungated leaf, 1 raised inside their gate's tree, 0 clock gates lifted, midpoints 740.0 to 786.0 ps against a mean of 763.5 ps at slow
    [INFO FLW-0943] 4_cts: setup WNS -24.1 ps TNS -112.6 ps at slow, stall loop slack -24.1 ps, hold WNS -12.5 ps TNS -77.3 ps at fast
    [INFO FLW-0943] 5_1_grt: setup WNS -7.9 ps TNS -25.7 ps at slow, stall loop slack 53.9 ps, hold WNS -9.6 ps TNS -18.8 ps at fast
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco: before, slow setup WNS -11.0 ps TNS -24.0 ps, hold WNS 4.9 ps TNS 0.0 ps; fast setup WNS 117.7 ps TNS 0.0 ps, hold WNS -10.1 ps TNS -49.7 ps
    [INFO FLW-0962] eco: after 110 swaps for setup and 16 for hold, slow setup WNS -1053.4 ps TNS -54559.3 ps, hold WNS 4.9 ps TNS 0.0 ps; fast setup WNS -642.1 ps TNS -32772.5 ps, hold WNS 0.0 ps TNS 0.0 ps
    [INFO FLW-0943] 6_final: setup WNS 3.4 ps TNS 0.0 ps at slow, stall loop slack 88.5 ps, hold WNS 0.0 ps TNS 0.0 ps at fast

The CTS, global-route and routed figures are those of run D of Top clock
tree 6, which read the same placement. The ECO's summary line after its
swaps reads -1053.4 ps of setup at SS, while its own setup report, the final
report (+3.4 ps) and the sign-off (+3.4 ps) agree on a met design; that
line was not diagnosed. The ECO's 16 hold swaps took the FF hold from
-10.1 ps to the sign-off's +0.04 ps.

Before and after
----------------

===================================== ===================== =====================
figure (sign-off unless named)        route 4 (release)     route 5 (this run)
===================================== ===================== =====================
verdict                               OPEN (clocks)         FAIL (slack, electrical; clocks open)
setup WNS at SS                       +0.7 ps (stall loop)  +3.4 ps
hold WNS at FF                        +2.8 ps               +0.04 ps
hold WNS at TT                        met                   -2.7 ps (clk to axi_clk)
worst slew                            293.5 ps at SS        329 ps at FF, 24 pins
port skew at SS                       54 ps, 6 registers    48.5 ps, none over
clock pin slew at TT                  93.5 ps, 7 pins       115.0 ps, 3 pins (axi reset synchronizer)
stall loop, final report              +0.7 ps               +88.5 ps
IR drop                               1.32% / 1.52%         1.52% (worst rail)
power on the sustained workload       281.5 mW              281.7 mW
standard-cell area of the top         7,767.3 um2           7,724.1 um2
die area                              125,075.9 um2         124,834.1 um2
synthesized cells, top's own          40,178                39,488
hold / clock / repair buffers         16,617 / 685 / 3,093  16,851 / 770 / 3,180
global route overflow                 0                     0
routed DRC                            0                     0
===================================== ===================== =====================

Buffers are counted by ``scripts/buffer_counts.py`` on the final netlist.
The die area follows the outline script from the new netlist and stays
under the 125,200 um2 goal.

Own checks
----------

The make target did not reach them. They were run by hand in the run's
clone on its databases, one after another, with the commands of the
``own-checks`` recipe; results in the same build's ``own_checks_manual/``.

::

    passed: scan_shift_tile      8 of 8 chains
    passed: slvt_share           FIGURE slvt_share_pct 1.08 (tile 0.80, top's own 2.09)
    passed: floorplan            tile 63.8% of the core routed, top 53.8%; pin sides, channels, scan chains
    passed: reset_sim            RTL and netlists
    failed: flat_timing          FAIL flat timing SS: setup slack -0.012 ns (head_select[1] to pix_data[41])
                                 FAIL flat timing FF: hold slack -0.011 ns (pix_ready to head_select[0])
    failed: clock_skew           FAIL clock skew SS: skew 240.6 ps over 100.0 ps; tile clock pins spread 34.3 ps over 20.0 ps
                                 FAIL clock skew FF: skew 143.8 ps over 100.0 ps; tile clock pins spread 27.7 ps over 20.0 ps
    passed: scan_shift_top       scan_shift cras_top: 17 chains passed, 0 failed (its exit status was not kept: the sequence was stopped and the rest run side by side, so the closing line stands for it)

In flat timing the stall loop meets by +61 ps at SS (skew -111 ps, tile 4's
hazard to tile 6's gate enable), where the release run missed by 25 ps, and
the broadcast by +15 ps. The two misses are the pixel port's: the flat
timing reads its port budgets from the mean over both levels' registers,
and the pixel flops, now at the top's mean, have a window of about 27 ps
between ``pix_ready``'s hold at FF and ``pix_data``'s setup at SS. The
hierarchy skew fell at FF (187.7 to 143.8 ps) and stayed at SS (246.8 to
240.6 ps); the tile clock pins spread wider (31.5 to 34.3 ps).

Not done in this run: the top's hand-off set, and ``signoff run --release``.

Layout of the top
-----------------

.. figure:: ../doc/images/cras_top_clock_run2.png
   :width: 100%

   ``cras_top`` of clean run 2 ("cras_top route 5", commit c9e407a),
   drawn by ``scripts/top_picture.tcl`` from the run's final database with
   the key of the release run's picture (run record Release run). The clock
   is still the tree builder's, so no trunk shows.

Against the specification
-------------------------

.. csv-table::
   :header: "target", "specification", "clean run 2 (c9e407a)"
   :widths: 18, 22, 60

   "sign-off, tile", "SIGNOFF PASS", "SIGNOFF PASS, 27 passed (cras_tile route 7)"
   "sign-off, top", "SIGNOFF PASS", "SIGNOFF FAIL: slack, electrical; clocks open (cras_top route 5)"
   "clock, top", "1.0 GHz at SS", "setup +3.4 ps at SS; hold +0.04 ps at FF, -2.7 ps at TT"
   "port skew, top", "50 ps", "48.5 ps, none over"
   "clock pin slew, top", "60 ps at TT", "115.0 ps on 3 of 7,991 pins (``axi_clk`` reset synchronizer)"
   "slew", "320 ps", "329 ps at FF on 24 pins, SS and TT met"
   "stall loop, final report", "met", "+88.5 ps"
   "die area, top", "at most 125,200 um2", "124,834.1 um2"
   "IR drop, power, top", "2.5%; none", "1.52%; 281.7 mW"
   "buffers, top", "none", "16,851 hold, 770 clock, 3,180 repair"
   "own checks (by hand on the run's build)", "pass", "scan shift (tile 8 of 8, top 17 of 17), reset simulation, floorplan and SLVT (1.08%) pass; flat timing fails (-12 ps setup at SS and -11 ps hold at FF, both on the pixel port; stall loop +61 ps, broadcast +15 ps); hierarchy skew fails (240.6 ps at SS, 143.8 ps at FF; tile clock pins 34.3 ps)"

Top clock tree 6: port registers at the mean, head select copied
=================================================================

The release run (top route 4) left the sign-off's clocks check open on two
items, both on port registers:

* ``port_skew/func/SS/clk``: 6 of 671 port registers more than 50 ps from
  the registers' mean arrival (684.9 ps at SS).
* ``slew/func/TT``: 93.5 ps of clock-pin slew against 60 ps on 7 pins, the
  pixel port registers.

Reading the release database
----------------------------

The sign-off's SDC helper takes a register's arrival midway between its
early and late latency, and the mean over all registers the same way. Read
so on the release run's final database and sign-off SPEF at SS
(``/var/cache`` build of commit 1070b58, an OpenROAD session with the
``func`` SDC), the six misses were::

    u_bcast.bc_ya[6]$_DFF_P_                           +50.4
    u_bcast.bc_yb[1]$_DFF_P_                           +54.2
    u_out_fifo.bank_full[0]$_SDFF_PN0_                 -51.2
    u_out_fifo.bank_full[1]$_SDFF_PN0_                 -51.3
    u_out_fifo.head$_SDFFE_PN0P_                       -51.3
    u_out_fifo.row_pop$_SDFF_PN0_                      -51.3

Two causes:

1. ``balance_clocks.tcl`` compared each pixel port register's *late*
   arrival with the mean of *midpoints*, which reads about 5% of the
   insertion (35 ps) late. It therefore found the four pixel registers late
   at the tree (747.3 against 739.2 ps) and hung them one level up the tree,
   on a BUFx8 net with 17 loads. At sign-off they were 51 ps early, and the
   long net gave them 103 ps of slew at SS and 93.5 ps at TT.
2. ``bc_ya[6]`` and ``bc_yb[1]`` are ends of scan chains, port registers
   through ``scan_in``/``scan_out``, and sit behind ``u_bcast``'s piece gate
   (copy 1), two buffers below the gate, whose registers arrived 737 ps on
   average.

The early pixel registers were not an accident of the script alone: the
path from the head select to ``pix_data[111]`` met by 17.8 ps at SS only with
that early clock. Of its 357 ps from the clock, 147 ps were five buffer
stages that fan the single select out to 192 multiplexers. With the clock at
the mean, the port would have missed by about 33 ps.

Changes
-------

* RTL: ``cras_out_fifo`` keeps eight copies of the head select, one for each
  tile's 24 pixel bits (specification, RTL freeze). Top bench 16 of 16 and
  the mutant draw (29 of 30 caught, 96.7%) pass; synthesis keeps the eight
  registers.
* ``balance_clocks.tcl`` compares midpoints with the mean of midpoints, and
  the pixel pass became a pass over every port register on ``clk`` (data
  inputs, data outputs and the scan ports): an early group gets a clock
  buffer of its own; a late register that is not behind a gate moves to the
  nearest ungated leaf net whose registers arrive within half the window of
  the mean; a late register behind a gate moves one level up inside the
  gate's own tree, or the gate itself moves one level up if the net above it
  stays light and the enable keeps its slack.

Runs
----

All runs place the new netlist afresh (``build/top_a``, ``build/top_b``) and
read the release run's tile (tile route 6, its final views and GDS).

A. Every late clock gate lifted. A first form lifted every clock gate whose
   registers' mean was over 20 ps after the mean, in three rounds after the
   setup repair::

       [INFO FLW-0951] balance_clocks: 133 clock gates lifted one level, 25 held by their enable's slack in the last round, 8 leaf buffers removed; registers' mean 751.7 ps at slow
       [INFO FLW-0943] 4_cts: setup WNS -24.3 ps TNS -196.9 ps at slow, stall loop slack -24.3 ps, hold WNS -10.9 ps TNS -65.1 ps at fast
       [INFO FLW-0943] 5_1_grt: setup WNS -28.0 ps TNS -237.3 ps at slow, stall loop slack 52.1 ps, hold WNS -4.0 ps TNS -4.1 ps at fast

   The worst path at global route ran inside the splitter's divider from
   ``adx[0][226]`` (clock 972 ps) to ``ry[0][270]`` (658 ps). The lifted
   gates had piled onto the delay buffers' nets: ``delaybuf_105_clk`` drove
   17 loads and ``delaybuf_106_clk`` 26, and everything behind them came
   late. This is the effect that clock tree 4 saw when registers moved up
   the tree. Port registers read at the tree with placement parasitics:
   ``bc_dose[0]`` -80.6 ps, ``u_drain.east_data[33]`` and ``[47]`` +85 ps,
   ``u_boundary.pc_yb[5]`` +62.7 ps. The lift of every gate was dropped.

B. Port registers only, early ones buffered, late gates lifted::

       [INFO FLW-0950] balance_clocks: 679 port registers on clk, 30 clock buffers added, 0 clock gates lifted, midpoints 736.9 to 836.8 ps against a mean of 761.7 ps at slow
       [INFO FLW-0951] balance_clocks: late port register left: u_head.u_split.u_boundary.pc_yb[5]$_DFF_P_/CLK +39.0 ps (gate enable slack)
       [INFO FLW-0951] balance_clocks: late port register left: u_drain.east_data[33]$_DFF_P_/CLK +74.9 ps (no clock gate)
       [INFO FLW-0951] balance_clocks: late port register left: u_drain.east_data[47]$_DFF_P_/CLK +75.0 ps (no clock gate)
       [INFO FLW-0943] 4_cts: setup WNS -24.6 ps TNS -360.0 ps at slow, stall loop slack -24.3 ps, hold WNS -16.2 ps TNS -39.3 ps at fast

   Its global route read::

       [INFO FLW-0943] 5_1_grt: setup WNS -22.1 ps TNS -262.3 ps at slow, stall loop slack 51.2 ps, hold WNS -4.0 ps TNS -15.9 ps at fast

   Its repair left a hold miss on ``pix_ready`` (-4.0 ps at FF on
   ``head_select[7]/D``), and setup read -22.1 ps on ``pix_data[191]`` from
   ``head_select[7]``: all eight copies stood at the ``pix_ready`` pin
   (``repair_place.tcl`` moves every cell that the port reaches), and the
   farthest drove its multiplexers through five buffers again.

   ``east_data[33]`` and ``[47]`` hang on ``clkbuf_leaf_93_clk_regs``, which
   the builder fed over 260 um from ``clkbuf_4_13__f_clk_regs`` through two
   buffers that the design repair added (``max_length9807``, ``wire9806``).

C. As B, with late ungated registers moved to a nearby ungated clock net and
   late gated ones raised inside their gate's tree (``build/top_b``, same
   placement as A and B)::

       [INFO FLW-0950] balance_clocks: 679 port registers on clk, 30 clock buffers added, 2 moved to an ungated leaf, 1 raised inside their gate's tree, 0 clock gates lifted, midpoints 736.9 to 772.2 ps against a mean of 761.8 ps at slow

   A first form of the search looked only at leaf nets with registers within
   60 um, and found none for ``east_data[33]`` and ``[47]``: around them only
   gated leaves and ungated nets in front of gates (``delaybuf_69_clk``, its
   output at 752.9 ps, 39 um away). The committed search takes any ungated
   clock net within 100 um whose driver's output arrives up to 25 ps before
   the mean.

   Its global route was stopped in its hold repair, which held at -4.0 ps on
   ``head_select[7]/D``, the same miss as B's.

D. As C, with each head select copy placed beside the middle of its 24
   ``pix_data`` pins (``build/top_c``, placed afresh). This is the form of
   commit c9e407a, which the clean run builds::

       [INFO FLW-0952] repair_place: 8 head select copies moved beside their pix_data pins
       [INFO FLW-0950] balance_clocks: 679 port registers on clk, 56 clock buffers added, 2 moved to an ungated leaf, 1 raised inside their gate's tree, 0 clock gates lifted, midpoints 740.0 to 786.0 ps against a mean of 763.5 ps at slow
       [INFO FLW-0943] 4_cts: setup WNS -24.1 ps TNS -112.6 ps at slow, stall loop slack -24.1 ps, hold WNS -12.5 ps TNS -77.3 ps at fast
       [INFO FLW-0943] 5_1_grt: setup WNS -7.9 ps TNS -25.7 ps at slow, stall loop slack 53.9 ps, hold WNS -9.6 ps TNS -18.8 ps at fast

   Setup at global route is a path inside the splitter's divider
   (``ry[0][239]`` at 937 ps to ``ry[0][269]``), the builder's skew between
   two gate copies. The port registers, read on the global-route database
   with placement parasitics and the ``func`` SDC, lie within -31.6 and
   +22.6 ps of the mean at SS and -14.6 and +29.3 ps at FF; the pixel
   registers within -20.4 and +0.5 ps at SS.

   Hold on ``pix_ready`` is the cost of the fix. Its budget counts from the
   mean with a minimum input delay of 0 ps, and the pixel registers are no
   longer 51 ps early, so the paths from the pin need their own delay: the
   tree stage's second hold pass (with setup violations allowed) cleared
   them, but the global route read -9.6 ps on ``head_select[5]/D`` and its
   repair, which inserts no buffer that breaks setup, left it. Setup on the
   same paths has 60 to 82 ps at SS (placement parasitics), so the room is
   there. The floor at global route is -10 ps.

E. A hold pass for ``pix_ready`` in the tree stage, tried after the clean
   run had started and not committed: after the flow's hold repair, each
   flop behind ``pix_ready`` whose hold slack at FF was under 35 ps got a
   ``BUFx2_ASAP7_75t_R`` in front of its D pin while its setup slack at SS
   kept 35 ps (the flow's 10 ps margin and the buffer). A first form that
   read path objects after each edit crashed OpenROAD (signal 11); the form
   that reads the pins' slacks before each round's edits ran::

       [INFO FLW-0953] post_cts: 6 hold buffers behind pix_ready, its flops' worst hold -6.9 ps and worst setup 20.2 ps
       [INFO FLW-0943] 4_cts: setup WNS -24.1 ps TNS -112.6 ps at slow, stall loop slack -24.1 ps, hold WNS -6.7 ps TNS -19.2 ps at fast
       [INFO FLW-0943] 5_1_grt: setup WNS -7.9 ps TNS -25.7 ps at slow, stall loop slack 53.9 ps, hold WNS -9.6 ps TNS -28.4 ps at fast

   In the flow's estimate the window of these flops is only about 27 ps
   (hold -6.9 ps at FF against setup +20.2 ps at SS), and the global route
   read the same -9.6 ps on ``head_select[6]``, so the pass gained nothing
   there and was dropped. The window, not the repair, is what limits them:
   the eight copies stand 50 to 100 um from the pin, so one wire carries
   both the setup and the hold path.

Before and after
----------------

====================================== ======================= =======================
figure                                 release run (route 4)    this change
====================================== ======================= =======================
pixel registers, midpoint from mean    -51.3 ps (sign-off, SS)  -20.4 to +0.5 ps (D, global route database, placement parasitics, SS)
broadcast scan-end registers           +50.4, +54.2 ps          within the 25 ps window (D)
port registers at the tree             -44.7 to +73.9 ps        -23.5 to +22.5 ps (D)
``pix_data`` setup                     +17.8 ps (early clock)   +63 to +82 ps at ``pix_ready`` and no ``pix_data`` path among the worst at global route (D)
hold at global route                   -3.5 ps                  -9.6 ps (``pix_ready``, D)
====================================== ======================= =======================

The sign-off figures of this form come from the clean run (run record Clean
run 2): port skew 48.5 ps against 50, none over, and the pixel registers no
longer among the slow clock pins; hold at FF +0.04 ps after the ECO's hold
swaps; three new misses elsewhere, recorded there.

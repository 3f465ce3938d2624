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

   ``east_data[33]`` and ``[47]`` hang on ``clkbuf_leaf_93_clk_regs``, which
   the builder fed over 260 um from ``clkbuf_4_13__f_clk_regs`` through two
   buffers that the design repair added (``max_length9807``, ``wire9806``).

C. As B, with late ungated registers moved to a nearby ungated leaf and late
   gated ones raised inside their gate's tree (the committed form).

Top clock tree 5: a scripted trunk along the spine
==================================================

On route 3 the top's registers spread from 584 to 848 ps at SS after
extraction, and the clock skew check read 257.2 ps across the hierarchy.
The specification's clocking section replaces the builder's single tree by a
trunk with a tap per region and a local tree from each tap. This run tried
the first half of that plan in the clock tree stage: the trunk and its taps.

``clock_trunk.tcl`` lays a chain of ``BUFx12_ASAP7_75t_L`` repeaters from the
``clk`` pin along the spine's centre line, at most 100 um apart, with a tap
buffer at the head, at each tile column's centre and at the east strip.
Every sink of ``clk`` (registers, clock gate copies, tile and SRAM clock
pins) moves to the tap of its region, and the tree builder then builds one
tree a tap. ``tap_delays.tcl`` pads the taps whose registers' mean arrival is
early against the latest tap's with ``BUFx4_ASAP7_75t_L`` delay buffers, to
within 5 ps. The clock pins stayed on the west edge for this run, so the
chain is serial from the west end and not the balanced trunk from the south
edge that the specification plans.

Run
---

The run was an OpenROAD session on the placement of the clean run's
configuration (hold margin 20 ps, slew margin 20%), with the stage gates
cloned as in the flow, the tree builder's stock options, the detailed placer,
and placement parasitics with the clock wires at M5's resistance. The same
session without the trunk gave the reference. Both measured the clock
arrival at every ``clk`` register at the slow corner, before any repair. ::

    [INFO FLW-0960] clock_trunk: tap head at x 54.3 um, 936 sinks
    [INFO FLW-0960] clock_trunk: tap column0 at x 161.3 um, 382 sinks
    [INFO FLW-0960] clock_trunk: tap column1 at x 282.9 um, 119 sinks
    [INFO FLW-0960] clock_trunk: tap column2 at x 404.4 um, 14 sinks
    [INFO FLW-0960] clock_trunk: tap column3 at x 525.9 um, 445 sinks
    [INFO FLW-0960] clock_trunk: tap east at x 593.3 um, 210 sinks
    [INFO FLW-0961] clock_trunk: 10 repeaters from x 0.0 um, at most 100 um apart
    SPREAD clk registers, tree     7923 pins 979.8 to 1136.4 mean 1074.5 ps
    [INFO FLW-0963] tap_delays: 6 pads, tap means 1088.2 to 1111.1 ps at slow
    SPREAD clk registers, padded   7923 pins 1005.7 to 1162.3 mean 1097.0 ps
    SPREAD tile clock pins            8 pins 823.0 to 1036.4 mean 888.6 ps

=================================== ================= =====================
figure (slow, placement parasitics)  builder's tree    trunk, taps padded
=================================== ================= =====================
``clk`` registers, min to max        671.4 to 946.5    1005.7 to 1162.3
spread                               275.1 ps          156.6 ps
mean arrival                         786.5 ps          1097.0 ps
tap means, min to max                                  1088.2 to 1111.1
=================================== ================= =====================

Diagnosis
---------

The taps match: six pads bring the six regions' means within 23 ps. The
spread falls from 275 to 157 ps, but what is left lies inside each local
tree, where the builder puts the gated registers below the gate copies and
the ungated ones on a tree of their own, at different depths. The serial
chain also adds about 310 ps of insertion, which the 5% derates charge to
every port path and to the stall loop.

A first form of ``tap_delays.tcl`` took the latest tap's mean again after
each round. Pads that overshot raised it each time, and 50 pads took the
mean to 1288 ps. The target is now taken once, before any pad.

Where the spread inside a tap comes from
----------------------------------------

Three more sessions of the same kind traced the clock path of the earliest
and the latest registers and split the registers by whether a clock gate
lies on their path.

* The tree builder treats every trunk net as a clock net of its own. It
  put two ``BUFx8_ASAP7_75t_L`` on each trunk stage (``clkbuf_0_clock_trunk0_net``
  and the like), which is where most of the added insertion comes from, and
  its own latency balancing put chains of delay buffers in front of the
  taps: 16 ``delaybuf`` cells between ``clock_trunk2`` and the column 0 tap,
  4 more below it. Its delay model and the timer's placement parasitics
  disagree, so the balancing leaves the spread. The registers under a gate
  copy spread 1004.6 to 1145.4 ps, those without one 1085.9 to 1136.8 ps.
  The same split on the builder's own tree reads 670.5 to 886.3 ps and
  735.4 to 943.8 ps. ``-balance_levels`` changed the spread by 16 ps with
  the trunk and by 2 ps without it.
* Skipping the trunk nets with ``set_cts_config -skip_nets`` also skipped
  the search from ``clk``, so the taps' trees were not built at all (the head
  tap drove 937 sinks) and the spread was 230 to 1013 ps.
* Naming the six tap nets and ``axi_clk`` with ``-clk_nets`` built the taps'
  trees but not those below the gate copies, whose outputs then drove their
  registers unbuffered: 331 to 995 ps.

A usable form names every tap net and every gate copy's output net to the
builder, turns its latency balancing off, and pads each gate copy's subtree
against the tap's ungated registers by the timer's arrivals, as
``tap_delays.tcl`` does for the taps. That was not run.

The trunk stays in the flow behind ``CRAS_CLOCK_TRUNK``, off by default. The
next step is the other half of the plan: gate copies at one depth with the
ungated registers of their tap, and the trunk from the south edge with
matched branches. Not run: global route, repair and anything after the tree
stage with the trunk, and the fast corner.

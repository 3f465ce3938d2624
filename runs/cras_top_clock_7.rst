Top clock tree 7: the specified structure, built by script
==========================================================

Clean run 5 signed off both levels on the tree builder's tree, but the
top's registers arrived at 704.8 ps at SS, the hierarchy skew read 245.7 ps
at SS and 144.3 ps at FF, and the top carried 17,041 hold buffers. This run
builds the whole structure of the specification's Clock tree section in the
tree stage (``clock_structure.tcl``, ``clock_pads.tcl``): the clock pins at
the middle of the south edge, a rise to the root, six branches of one wire
length, six taps and local trees of one depth. The tree builder then finds
only the two ports' nets, each with one sink, and builds nothing::

    [WARNING CTS-0041] Net "clk" has 1 sinks. Skipping...
    [INFO CTS-0008] TritonCTS found 0 clock nets.

Run
---

Scratch builds on clean run 5's placement (commit f1e47d1), with the clock
pins moved by ``place_pin`` in a copy of ``3_place.odb`` (in the flow,
``pins.tcl`` places them), the flow's own tree and global-route stages
(``do-cts``, ``do-grt``) and clean run 5's tile views, 8 threads. The scan
links of run record Top scan links were not in this placement. Figures are
at SS unless stated, with placement parasitics at the tree stage.

What the first sessions showed
------------------------------

* Local trees grouped by count alone spread a region's registers by up to
  66 ps. Leaf groups of 32 registers spread over a sparse region had 50 ps of
  wire delay, and gate copies of 40 registers in the output FIFO 52 ps.
  Leaves, gate copies and the gate level now also keep to a span (20, 20 and
  60 um), which took the gate copies from 139 to 402.
* With a buffer at each tile clock pin and the column taps at the band
  edge, the two stubs of a column were 25 and 63 um, and the tiles ended
  27 ps apart before padding. The taps now stand in the north tile's
  accumulator pair channel on the centre line, 61 um from both pins, and
  every region's top level takes one buffer from the tap, so all four taps
  drive the same loads. The tile pins then arrive within 2.0 ps.
* The tiles end last, so the regions are padded up to them. A first pad of
  ``BUFx4_ASAP7_75t_L`` driving a whole region's top level from the middle of
  the region added 60 ps at once. The tap's first buffer is now a
  ``BUFx12_ASAP7_75t_L`` and the pads stand at the tap.
* The SRAM leaves were placed at the macro and moved up to 86 um away by
  the legalizer (the edge list's clock pin sits at the top corner of the
  die), and their 25 fF pins made them 20 to 73 ps late. They are now fixed
  outside the halo beside the pins and hang one level higher.
* Gate copies sized down to ``ICGx2`` and ``ICGx3`` by the trim read up to
  75.5 ps of clock-pin slew at TT at the global route, and the stage's slew
  repair made the worst pin worse (66.8 ps before, 75.5 ps after). With the
  sizes starting at ``BUFx4`` and ``ICGx4`` the subdivider's copies went down
  to ``ICGx4`` and read 111.7 ps of clock-pin slew at SS at the global route,
  which put ``curve3[20]`` 77 ps after ``diff_y0[16]`` and left that path
  -41.4 ps of setup. No buffer or gate copy is now sized below its first size
  (``BUFx8``, ``ICGx6p67DC``), and an early one takes a pad instead.

Results
-------

The last session (sizes never below the first, commit 7a49edd)::

    [INFO FLW-0974] clock_pads: 23 pads, target 514.2 ps, ends head 519.1, ...
    [INFO FLW-0975] clock_pads: leaf round 3, means -22.5 to 17.9 ps from the target, 45 resized
    [INFO FLW-0976] clock_pads: ends after trim head 516.1, column0 514.7, column1 509.4,
      column2 515.1, column3 514.5, east 516.9, axi 513.3, tile0 512.4, ... tile7 512.2
    [INFO FLW-0944] 4_cts: tile clock pins within 2.0 ps, register insertion 516.9 ps at slow
    [INFO FLW-0957] clock_slew_grt: 7 clock buffers; worst register clock-pin slew at typical
      60.8 ps (u_head.u_split.u_divider.dy[0][260]$_DFF_P_/CLK) before, 52.7 ps (...) after
    [INFO FLW-0943] 5_1_grt: setup WNS -29.7 ps TNS -172.0 ps at slow, stall loop slack 79.6 ps,
      hold WNS -12.7 ps TNS -83.5 ps at fast
    [INFO FLW-0944] 5_1_grt: tile clock pins within 8.3 ps, register insertion 530.9 ps at slow

In the session before the size floor, the top's 7,630 register clock pins
below the leaf drivers lay at the tree stage from 483.9 to 561.7 ps, with 98%
of them between 498.8 and 538.8 ps (1st and 99th percentile) about a mean of
516.7 ps.

============================================= ================= =================
figure                                        clean run 5       this structure
============================================= ================= =================
register insertion, tree stage                763.7 ps          516.9 ps
register insertion, global route              790.2 ps          530.9 ps
tile clock pins, tree stage                   within 20.8 ps    within 2.0 ps
tile clock pins, global route                 within 28.8 ps    within 8.3 ps
setup WNS, global route (slow)                -9.5 ps           -29.7 ps
hold WNS, global route (fast)                 -10.9 ps          -12.7 ps
stall loop, global route                      +56.9 ps          +79.6 ps
worst clock-pin slew at TT, global route      74.4 ps, 45.2     60.8 ps, 52.7
(before and after the slew repair)            ps after          ps after
hold buffers at global route                  17,041            10,894
clock cells                                   19 named, 653     511
                                              builder's
============================================= ================= =================

The worst setup paths are inside the head's divider (``u_divider.dy[0][176]``
to ``rx[0][215]``, -29.7 ps), where launch and capture sit on different
leaves of the head's tree, and the worst hold is -12.7 ps on the same unit.
The flow's floors at the global route were -30 and -15 ps, so the run passed
them by 0.3 ps. Clean runs have gained 11 to 45 ps of setup from the global
route to sign-off, so the floors are now -40 and -20 ps (commit 4adb32c),
and clean run 6 routes the structure.

Hold buffers by class at the global route (``scripts/hold_classes.py``) in
the session before the size floor (11,280 in all), against clean run 5's
final database:

============== ============= ================================
class          clean run 5   this structure, global route
============== ============= ================================
scan link      10,532        7,534 (328 between regions)
SRAM input     2,363         1,638
port           800           606
functional     3,346         1,502 (288 between regions)
total          17,041        11,280
============== ============= ================================

Not done or not read here
-------------------------

* No detailed route, extraction or sign-off of this structure in a scratch
  build. Clean run 6 routes it.
* The spread of registers about their mean at the global route and at FF
  was not read per register in this run, only the means and the tile pins.
* The gate level's trim leaves buffers up to about 22 ps off the target and
  some leaves up to 35 ps, where a parent's error is larger than its
  children's size steps can take back.
* The trunk is routed on the clock layers M4 to M7 without a layer assigned
  by name, and the two trunks have no shield.

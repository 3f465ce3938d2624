Top scan links: chains along the spine with lockup latches
==========================================================

Clean run 5 carried 17,041 hold buffers in the top, 43% of its own
synthesized cells. The specification's plan (Clock tree, Scan links) puts a
lockup latch on every scan link that leaves a tile or crosses between two of
the top's clock regions, so that such a link keeps half the shift period of
hold margin instead of a string of delay cells. This record covers the
stitching that builds the plan into the flow, the checks that go with it and
the hold buffers of clean run 5 by class. It ran the top's placement steps
only, on clean run 5's floorplan; no tree, route or sign-off run was made.

Hold buffers of clean run 5
---------------------------

``scripts/hold_classes.py`` follows each buffer named ``hold<N>`` (the
resizer's hold repair) through the buffers on either side to the cells it
lies between, and counts it as a scan link (it ends at a flop's SI pin or a
tile's scan input), an SRAM input, a port path or a functional path. Regions
are those of ``cras::clock_region``. A link is counted in two regions when
its launching cell, or for a driver in logic any register, macro or tile in
its fan-in cone, lies in another region than the capturing cell. Run on
clean run 5's final databases::

    hold buffers of cras_top in /var/cache/cras-clean5/cras_top/results/6_final.odb: 17041
    class         buffers   share  drivers  one region  two regions  from a port
    scan link       10532   61.8%     5906       10107          413           12
    SRAM input       2363   13.9%      139        2345           18            0
    port              800    4.7%      138           -            -            -
    functional       3346   19.6%     2079        2812          534            0
    scan links by their ends: flop to flop 10513, port to flop 12, tile to flop 7

    hold buffers of cras_tile in /var/cache/cras-clean5/cras_tile/results/6_final.odb: 2947
    class         buffers   share  drivers
    scan link        2044   69.4%     1580
    SRAM input          0    0.0%        0
    port              777   26.4%      203
    functional        126    4.3%      126

The scan links hold most of the buffers at both levels, but only 413 of the
top's 10,532 sit on links between regions. Clean run 5 stitched the top's
flops in 16 strips by x, so few of its links crossed a boundary, and its
tile chains met no hold buffer at the top. The bulk lies on links inside
one region: about 5,900 of the 7,991 flops drive a buffered scan link, with
about 1.8 buffers each. By the specification's figures a link without skew keeps
about 14 ps of hold at FF, which is below the flow's 20 ps hold margin
(``HOLD_SLACK_MARGIN``), so the repair buffers nearly every scan link whose
skew does not help it. This is read from the figures and was not timed
here. Lockup latches at region crossings cannot remove these buffers; a
smaller skew inside each region or a smaller margin on the scan links can.

Chain order
-----------

Each core chain now runs from its ``scan_in`` pin eastwards through the six
regions and returns to its ``scan_out`` pin from the east strip:

* its share of the head's flops, then of the first tile column's flops,
  then one tile chain of that column, and so on through the four columns,
  then its share of the east strip;
* chains 0 to 7 use the north tiles and the northern sixteenth-shares of
  each region, chains 8 to 15 the south;
* chain c takes tile chain (c + 2 x column) mod 8 of each column, so every
  core chain holds two of the tile's longer (305-flop) chains or one;
* each region's flops are shared evenly over the 16 chains and the head
  takes up the rounding, so the chains come out at 1,712 to 1,714 flops;
* chain 16 stays the ``axi_clk`` domain's own.

The RTL is unchanged. Its joins of the tile chains (chain 2t+h through four
chains of tile t) are taken apart by the stitching, which connects every
tile scan pin anew. The floorplan check reads the new order as balanced::

    PASS  cras_top scan chains: 17 chains, lengths 60 to 1714, longest 0.0% over the mean

Latches
-------

``DLLx1_ASAP7_75t_L`` has pins D, CLK and Q, a latch that is transparent
while CLK is low (Liberty ``enable : "!CLK"``), with its setup and hold
checks on the rising edge. Each latch is named ``scan_lockup_<chain>_<n>``,
clocked from ``clk`` (``axi_clk`` on chain 16) and fixed (``FIRM``) at the
free site nearest the launching pin whose centre lies in the launching
region, so that the placer keeps it there and the clock tree hangs it on the
launching region's tree. ``DLL*`` joins the top's dont-use list: in the
first test run the timing-driven global placement resized 14 of 81 latches
to ``DLLx2_ASAP7_75t_R``.

The stitching runs after the first global placement, before the pins are
placed. That placement puts the output FIFO and the splitter's copies
regions away from where they end: 2,935 of clean run 5's 7,991 flops
changed region between it and the final database. The stitching therefore
places the pins and runs a global placement with them before it reads the
regions (the whole stitching step took 67 s). Even so the placement that follows moves flops across
boundaries, and the test run's global placement left 101 links crossing
without a latch. A second step after detailed placement
(``flow/cras_top/scan_lockup.tcl``) walks the chains again, adds a fixed
latch on each link that crosses and moves any latch that left its launching
region. Lines from the test run::

    [INFO FLW-0911] scan_stitch: 7931 core flops in chains 0 to 15 (by region 2096/3002/61/82/2070/620), 60 axi_clk flops in chain 16, 81 lockup latches
    [INFO FLW-0912] scan_lockup: 105 links crossed a region boundary without a latch, 0 latches lay outside their launching region
    [INFO FLW-0913] scan_lockup: 105 latches added, every link between regions latched on its launching side

The database after detailed placement holds 186 latches, all
``DLLx1_ASAP7_75t_L``, every one in its launching region, and no link that
crosses without one. Of the 186, 38 guard links whose ends the placement
brought into one region. ``check_placement`` passes.

Sign-off's structure, equiv, rtl and crossings checks were run alone on that
database, with clean run 5's synthesized netlist (scratch configuration with
only the database and netlist paths changed)::

    PASS  structure    note: latches that are listed: 186
    PASS  equiv        6 of 6 items passed, 25 s
            note: compared only with scan_en = 0, cras_tile/scan_in = 0
    PASS  rtl          7 of 7 items passed, 131 s
    PASS  crossings    4 of 4 items passed, 25 s

Without the hold on the tiles' scan inputs, equiv fails: "64 of 4626 macro
inputs differ from the synthesised netlist: g_tile[7].u_tile/scan_in[0], ...".

With ideal clocks and placement parasitics the links from a latch hold by
at least 509.9 ps at FF in the ``clk`` group. The links into a latch hold by
17.5 ps at least, since the latch closes on the rising edge: that is under
the 20 ps hold margin, so the repair may still put a buffer in front of some
latches, on the launching side's own tree. At SS the worst path through a
latch misses setup by 951.5 ps: ``scan_lockup_9_placed_50`` was added after
the last repair, so its nets are not buffered yet, and its link runs 507 um
from ``u_out_fifo.row_pop``, which the placement took east after the
stitching, back to a flop of the splitter in the head. The
tree stage's ``repair_design`` and setup repair (``post_cts.tcl``) buffer
such nets; in functional mode a latched link has half the cycle from the
falling edge. 18 links are longer than 200 um, against 45 in clean run 5's
placement.

Scan shift through the latches
------------------------------

The shift simulation traces a latch as a link that passes its bit in the
same cycle, and fails a latch whose clock is not ``clk`` or ``axi_clk``
without inversion. The latch runs on the project's own model of the Liberty
function (``scripts/scan_shift_cells.v``). Every register, latch and tile
clock pin of the top lags by 0.2 ns for each region east of the head, read
from the database that the netlist came from, so that a link leaving a
region is captured later than it is launched, as across two local trees.
With a working latch on the launching side the link keeps its bit; without
one it loses it.

======================================================= ================= ======================================
netlist (top; tile from clean run 5)                    chains passed     what fails
======================================================= ================= ======================================
stitched, 81 latches, pins placed                       17 of 17
stitched, first version (6 latches over a boundary)     15 of 17          chains 5 and 13 lose 2 bits each
stitched, after global placement, before mending        0 of 17           1 to 9 bits a chain
after detailed placement, 186 latches                   17 of 17
same, latch model transparent while CLK is high         0 of 17           5 to 11 bits a chain, 1 on 16
pins placed, one tile latch removed (broken link)       16 of 17          chain 3: no flop after the tile
clean run 5's final netlist (no latches)                7 of 17           10 chains lose 1 to 19 bits
======================================================= ================= ======================================

The tile's own shift check passes with the changed scripts (8 of 8 chains),
and the scan tracer's CI test passes.

Left for the next full run
--------------------------

* ``flow/cras_top/config.mk`` needs ``POST_DETAIL_PLACE_TCL`` set to
  ``scan_lockup.tcl``. Without it the final netlist keeps about 100 links
  that cross without a latch, and the shift check fails on them.
* The tree, routing and sign-off with the latches were not run: hold and
  setup of the latched links with built clocks, the hold buffers left on
  scan links, and the whole sign-off on a final database.
* Cells that the tree's legalization moves across a boundary after
  ``scan_lockup.tcl`` are not mended; the shift check on the final netlist
  would show them.
* The shift check now fails on clean run 5's netlist, since its chains cross
  regions without latches.

Top clock tree 4: port registers moved up the tree
==================================================

Route 3's sign-off left two clock items open: six ``u_bcast`` broadcast
registers 61 ps after the registers' mean arrival at SS against the 50 ps
port skew limit, and 94 ps of clock-pin slew at TT on the pixel port
registers that ``balance_clocks.tcl`` had connected one level up the tree,
straight to the net in front of their leaf buffer. We tried to move every
late port register earlier in the same script, with a buffer of its own.

The change gave ``balance_clocks.tcl`` a port-register pass. Port registers
were found by timing paths from the data inputs (``seg_valid``,
``seg_data``, ``scan_in``) and to the data outputs (``seg_ready``,
``pix_valid``, ``pix_data``, ``scan_out``), less the ``axi_clk`` registers.
That gave 4 registers behind ``pix_ready`` and 667 others, 671 in all, the
count that the sign-off's port skew check reports. A group of late
registers on one leaf net was moved to a new BUFx4 at the group, driven from
the first net up the tree (never past a clock gate) that was early enough
for the excess plus about 15 ps for the new buffer. An early group got a
buffer in front of it, as before.

Runs
----

Both runs read route 3's clock tree or a new one with the flow's placement
parasitics and the clock wires at M5's resistance (``pre_cts.tcl``), at the
slow corner.

1. The pass alone, in an OpenROAD session on route 3's ``4_1_cts.odb``
   (after its repair), with a window of 30 ps for the 667 registers::

       BEFORE all clk registers 670.1 to 947.8 mean 746.0
       ready 755.5 to 755.6
       port 738.5 to 879.5
       [INFO FLW-0950] balance_clocks: 4 pixel ready registers at 778.1 to 778.1 ps against a mean of 748.3 ps at slow
       [INFO FLW-0950] balance_clocks: 667 other port registers at 722.2 to 901.6 ps against a mean of 748.3 ps at slow
       [INFO FLW-0950] balance_clocks: 195 lifted groups and 0 delayed groups of port registers

2. The pass on the pixel ready registers only, in the flow's clock tree
   stage on a new placement with the changes of the next run (hold margin
   20 ps, slew margin 20%)::

       [INFO FLW-0950] balance_clocks: 4 pixel ready registers at 784.7 to 784.7 ps against a mean of 739.6 ps at slow
       [INFO FLW-0950] balance_clocks: 667 other port registers at 737.8 to 864.8 ps against a mean of 739.6 ps at slow
       [INFO FLW-0950] balance_clocks: 4 lifted and 0 delayed groups of pixel ready registers

=================================== ============== =================== ==================
figure (slow, placement parasitics)  route 3 tree   run 1 (all ports)   run 2 (pixel only)
=================================== ============== =================== ==================
registers' mean arrival              746.0 ps       748.3 ps            739.6 ps
pixel ready registers                755.5 ps       778.1 ps            784.7 ps
latest other port register           879.5 ps       901.6 ps            864.8 ps (unmoved)
groups given a buffer of their own   none           195                 4
=================================== ============== =================== ==================

Diagnosis
---------

Moving a group up the tree put a new load, and often a long wire, on a net
that already drove a whole branch. The branch slowed down, and so did the
groups that were not moved. The latest port registers, ``bc_ya[6]`` and
``bc_yb[1]`` of the broadcast, got later (879.5 to 901.6 ps). The new
buffer also costs about as much as the leaf buffer it replaces, so the
pixel ready registers ended 29 to 45 ps after the mean, where the direct
connection of route 3 had them at 10 ps. Run 2 repeated the second effect
in the flow with the first pass turned off.

Both changes were taken out again and ``balance_clocks.tcl`` stays as in
route 3. The fix belongs in the tree's structure (the balanced trunk with
taps of the specification's clocking section), not in moves after the
builder. Port skew and clock-pin slew stay open in ``signoff/pending``.

Not checked: run 1 used placement parasitics on a tree that had already
been repaired, so its arrivals are not those that the sign-off extracts
(route 3's mean was 690 ps there, and its latest port register 751 ps).
Neither run went on to global route.

Top route 1: the first clock tree, route and GDS of the top
===========================================================

Run "cras_top route 1" took ``cras_top`` from placement (commit 39b6c64,
with the FIFO's output register on an enable) through the clock tree, global
and detailed routing to GDS, reading the tile's final views of route 5. It is
a first pass: the make targets' global-route floors were lowered to -200 and
-60 ps on the command line so that the run went on to GDS with its misses.
The top's sign-off ran afterwards, at commit 62876a8 (below).

Clock tree
----------

Three attempts before this run failed in the tree step's hold repair with
``RSZ-0060 Max buffer count reached``, and each showed a fault of the tree
that the hooks now handle.

* With the SRAM clock pins hung on the nearest leaf of the register tree,
  the SRAMs were clocked 55 to 390 ps after the registers and the
  accumulator inputs missed hold by up to 289 ps. The SRAMs stay on the tree
  builder's macro tree now.
* The tree builder balances the tiles' clock pins against the registers only
  coarsely: they arrived from 507 to 633 ps for a target of 629 ps (the
  registers' mean less the tile's insertion of 187 ps).
  ``flow/cras_top/balance_clocks.tcl`` puts buffers in front of each early
  pin until it is within 10 ps of the target.
* ``axi_clk`` got a tree of its own about 600 ps shorter than ``clk``'s, so
  the AXI-to-core paths missed hold by up to 469 ps. The same script delays
  ``axi_clk`` at its port by a chain of buffers (23 here) until its
  registers' mean arrival matches ``clk``'s. The hold repair may now add
  buffers up to 40% of the instances, for about 6,000 scan links between
  regions of the tree. ::

    [INFO FLW-0945] post_cts: registers' mean arrival 715.2 ps at slow, 432.3 ps at fast
    [INFO FLW-0948] balance_clocks: 10 clock buffers, tile clock pins at 521.1 to 545.4 ps for a target of 528.5 ps at slow
    [INFO FLW-0949] balance_clocks: 23 buffers on axi_clk, its registers' mean arrival 711.4 ps against 715.1 ps for clk at slow
    [INFO RSZ-0032] Inserted 11836 hold buffers.
    [INFO FLW-0943] 4_cts: setup WNS -146.1 ps TNS -24042.9 ps at slow, stall loop slack -14.3 ps, hold WNS 9.4 ps TNS 0.0 ps at fast
    [INFO FLW-0943] 5_1_grt: setup WNS -179.7 ps TNS -22846.6 ps at slow, stall loop slack -73.9 ps, hold WNS 12.2 ps TNS 0.0 ps at fast

The register tree's insertion is 715 ps at SS, most of it delay buffers that
the builder adds to match the macro tree, which reaches 164 clock gate copies
and the tiles across 600 um.

Misses
------

* ``pix_ready``: the pop flop sits 250 um from the pin again, now pulled
  between the pin and the credit-return flop in the drain, and the FIFO's
  registers are clocked about 90 ps before the registers' mean, from which
  the 650 ps input delay counts.
* Run "cras_top route 2" fences the FIFO's 2,520 named cells in the east
  strip (commit 7ccbec3). After the tree the pixel-ready path improved from
  -146 to -83 ps, now limited by the fan-out of the output register's
  enable, but the stall loop read -74 ps and hold -95 ps on scan links
  between the counters. Its global route was stopped in the repair after
  45 minutes, so that the machine served route 1.
* Stall loop: -73.9 ps at global route. The flags' early clocks (hazard in
  the tile, ``drain_full`` and ``input_empty`` at the top) gave back about
  75 ps, but the OR of the ten flags sits far from the eastern tiles, and the
  path from tile 7's hazard to tile 3's stall pin runs 650 ps in the top,
  with two buffered wires of 110 to 120 ps each. The plan gives the top 350
  ps for that leg.

Route, GDS and sign-off
-----------------------

The detailed route took about 85 minutes on 4 threads (20 GB) and ended with
no violation. The final report first stopped on the SPEF, because the tile
clock-delay buffers' names carried the tile's escaped brackets; the names
were cleaned in the routed database and in ``balance_clocks.tcl``, and the
finish was run again. ::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0943] 6_final: setup WNS -135.5 ps TNS -20540.8 ps at slow, stall loop slack 63.6 ps, hold WNS -7.6 ps TNS -24.9 ps at fast
    [INFO FLW-0944] 6_final: tile clock pins within 49.3 ps, register insertion 646.0 ps at slow

With extracted parasitics the stall loop meets by 63.6 ps: the long wires
of the OR's fan-out went to the upper layers. The top's sign-off run
(``signoff run signoff/cras_top.toml --record``, commit 62876a8 with the
configuration as then) gave:

============================= =======================================================
check                         result
============================= =======================================================
equiv, rtl, gatesim, bench    pass (rtl on 64 random runs for what is not proved)
coverage, mutants             pass
lvs, routing, grid, clocks    pass
slack                         setup -130 ps at SS (``pix_ready``, 198 endpoints), hold -7.8 ps on 7 paths
ir                            2.72% on VDD, 3.15% on VSS (limit 2.5%)
electrical                    12 pins over the slew limit, all on ``test_mode``
structure                     spare AXI and record bits not listed (now listed)
crossings                     a shift-mode entry that matched nothing (now removed)
macros                        layout made with the placed tile's abstract
============================= =======================================================

The scan shift simulation passes all 17 chains of the top's final netlist
with the tile's (1,711 to 1,715 flops, and 60 on ``axi_clk``). Not run: the
flat timing across the hierarchy, which fails to load (2,569 drivers without
parasitics), and the top's hand-off through ``make handoff``.

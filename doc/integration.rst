Currawong-RAS integration notes
===============================

The block is delivered as one hard macro, ``cras_top``, which contains eight
placements of the hardened tile ``cras_tile`` and all 20 SRAM macros. The
chip places four of them, one per group of beam rows. Its ports, registers and
handshakes are given in the interface document, and its behaviour in the
specification.

Each tile owns ``COLUMNS`` = 6 pixel columns, so a render tile is
``8*COLUMNS`` = 48 pixels wide and 64 rows high, and every row leaves as
``32*COLUMNS`` = 192 bits on ``pix_data``. The chip must therefore cut the
geometry of a group of beam rows into render tiles of that size, and send the
segments of each render tile relative to its own origin.

The hand-off set is Release 1.3 (commit 4080536, clean run 12), in which both
levels end SIGNOFF PASS, also under ``--release``. What it leaves open
is listed under Open items. Figures below name the run that produced them;
older figures that were not measured again say so.

Clocks
------

============ ========== ===========================================================
clock        period     source
============ ========== ===========================================================
``clk``      1.0 ns     core clock
``axi_clk``  2.0 ns     ``clk`` divided by two outside the block, rising with ``clk``
both pins    10.0 ns    driven by the tester in shift mode
============ ========== ===========================================================

The two functional clocks are timed as one domain, and every path between them
is a single-cycle path of 1 ns. The chip must deliver ``axi_clk`` at the
block's pin in phase with ``clk``, with every rising edge of ``axi_clk`` on a
rising edge of ``clk``. Any skew between the two pins adds to the block's own
and must be counted in the chip's timing. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in every mode. Inside the block, skew across the hierarchy
is at most 100 ps.

Every port is timed from its clock's mean arrival at the block's registers,
so the AXI ports see ``axi_clk`` at the mean arrival of the ``axi_clk``
registers and the other functional ports see ``clk`` at that of the ``clk``
registers. From the pin edge these are, in Release 1.3 (sign-off of the top,
clean run 12, with the constraints' derates):

=================================== ========== ========== ==========
mean register arrival (ps)          SS         TT         FF
=================================== ========== ========== ==========
``clk``, top's registers            443.5      337.0      276.3
``axi_clk``, top's registers        429.3      327.7      268.2
``clk`` inside a tile, from its pin 183.8      135.7      108.3
=================================== ========== ========== ==========

``axi_clk`` so reaches its registers 14.2 ps before ``clk`` at SS, 9.3 ps
at TT and 8.1 ps at FF. The tile's figures are from its timing views
(``views_summary.txt`` of the same run). In the flat check across the
hierarchy (nominal delays, one corner a session), the top's registers
average 453.1 ps at SS and 281.7 ps at FF, the tiles' registers 445.7 and
281.5 ps, and the eight tile clock pins 243.9 and 163.1 ps, within 5.0 and
5.4 ps of one another. The timing views of both levels carry these delays;
their largest ``max_clock_tree_path`` per clock pin, the latest register, is
509.9, 385.9 and 318.2 ps for the top's ``clk``, 491.4, 361.9 and 289.8 ps
for its ``axi_clk`` and 226.6, 158.7 and 122.5 ps for the tile's ``clk`` at
slow, typical and fast (hand-off check of Release 1.3).

The top's clock is the scripted structure of the specification's Clock tree
section: ``clk`` and ``axi_clk`` enter at the middle of the south edge, on
M5, at x = 342.25 and 342.16 um (pin centres, y = 0), in the channel between
tile columns 1 and 2, and rise from there to the spine's centre line, where
six branches of equal length run to a tap in each region. Each column's tap
drives its two tiles' clock pins directly.

Both clocks are created at time zero at their pins, so the block's
constraints assume no skew between the rising edges of ``clk`` and
``axi_clk`` at the pins. Any skew that the chip leaves between them adds to
every path between the two clocks and is not in the block's budgets.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI registers. Both are
active low and asynchronous at the pin, with a path of at most 1 ns to their
two-flop synchronizers, and the raw resets reach nothing else. Since every
flop resets synchronously, the clocks must run while a reset is low.

* ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``axi_rst_n`` for
  at least 8 ``axi_clk`` cycles.
* The two resets are independent and may be asserted in either order and at
  any time. At power-up and after scan, both are applied.
* ``axi_rst_n`` should be asserted with the reset of the AXI master, because a
  transfer in progress is dropped without a response.
* After a core reset the pixel sink must drop the partial render tile that it
  may hold, since a row carries no row number.

The latencies from pin to ports are in the interface document, section
Resets.

Test
----

The block has two modes, ``func`` (``scan_en`` and ``test_mode`` low) and
``shift`` (both high). Every flop is a scan flop, and every clock gate takes
``scan_en`` as its test enable. There are 17 chains between ``scan_in[16:0]``
and ``scan_out[16:0]``. Each of chains 0 to 15 runs through four of the 64
tile chains and part of the top's own ``clk`` flops, balanced within 10%, and
chain 16 holds the ``axi_clk`` domain. The chains are stitched by the flow, so
in the RTL ``scan_out`` is tied to 0. On the final databases of clean run 12
the chains are 60 to 1,721 flops long, the longest 0.1% over the mean of the
balanced chains, and each tile chain is 304 or 305 flops (floorplan check).
The scan shift simulation passes all 17 top chains, through 80 lockup
latches, and all 8 tile chains on that run's final netlists
(``scripts/scan_shift.sh``).

While ``test_mode`` is high the handshake outputs are forced low, so the
neighbours see no transfer. Capture cycles (``scan_en`` low, ``test_mode``
high) are not a timed mode of their own.

``scan_en`` is held constant in both timed modes, so no mode times its
tree. The flow's fan-out repair builds it as chains of buffers: on clean
run 3's final database the deepest scan enable pin is 70 buffers from the
port, and an OpenROAD session at SS with the case analysis on ``scan_en``
removed and no input delay on it read the latest enable pin 5.1 ns after
the port (``u_out_fifo.bank_row[74]``). A tester must therefore hold
``scan_en`` at its new value for at least one shift period of 10 ns before
the next active clock edge; at-speed capture with ``scan_en`` switching
inside one functional cycle is not supported by this tree.

Hand-off views
--------------

Each level, ``cras_tile`` and ``cras_top``, is handed over as GDS, LEF,
Liberty, gate netlists, SPEF and SDC. ``make handoff`` gathers them into
``build/handoff/LEVEL/`` from the databases that the sign-off runs judged.
The tile's part is gathered after the tile's sign-off and before the top's,
and the top's sign-off reads the tile's LEF, Liberty and GDS from it, so the
tile set that is handed over is the one judged inside the top.

* ``LEVEL.gds``, the layout. The top's GDS holds the tile's GDS merged in.
* ``LEVEL.lef``, the abstract.
* ``LEVEL_slow.lib``, ``LEVEL_typ.lib`` and ``LEVEL_fast.lib``, one timing
  view a corner, each written in a session of its own, with the clock
  insertion of its corner on the clock pins.
* ``LEVEL.v``, the gate netlist without taps, fillers and decaps, and
  ``LEVEL_physical.v``, the netlist with them and their supplies.
* ``LEVEL_slow.spef``, ``LEVEL_typ.spef`` and ``LEVEL_fast.spef``, from the
  sign-off run's extraction. The kit has one set of extraction rules, so the
  three files hold the same parasitics under three corner names.
* ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, the constraints by mode, in
  standard SDC with some plain Tcl arithmetic. They need no file outside the
  hand-off set. See Hand-off constraints below.

``MANIFEST`` lists every file with its size and SHA-256 and names the
script that wrote it (``scripts/handoff_manifest.py``).
``scripts/check_handoff.sh`` then reads every Liberty view by corner in
OpenSTA and both abstracts in OpenROAD, checks the manifest against the
files and the order of the insertion delays by corner, reads the SDC files
as described below, and fails on any error.

The timing views are written from the flow's constraints without port
drivers, so that no arc carries a driving cell's delay. The accumulator,
stack and edge-list macros are the kit's ``fakeregfile_128x64`` and
``fakeram_256x128``, whose views the integrator takes from the kit. Their
timing rests on the kit's abstract models, so figures that depend on them are
estimates.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The flow and the sign-off runs read the constraints in ``constraints/``,
which ask the sign-off tool's ``sdc.tcl`` (``at_mean_arrival``) for the
clock arrival that every port budget counts from. ``make handoff`` calls
the same procedure on the final database of each level, in one OpenROAD
session for each mode and corner set up as the sign-off run's, and writes
the hand-off SDC files with its results as numbers
(``scripts/handoff_sdc.py``). Everything else in them is the
flow's constraints as they are, comments included. Each file also propagates
the clocks and selects on-chip variation, as the sign-off run does.

A port budget counts from the clock arrival at one register of its clock,
the one whose arrival is nearest the mean over the clock's registers at the
corner being timed. The reference register can therefore differ by corner.
Each file lists the register, the mean, and the register's late and early
arrival at each corner. A ``-max`` delay is the budget plus the late arrival
(minus it for an output), and a ``-min`` delay likewise uses the early one,
which is how the timer treats a budget given against that register as
reference pin.

* The Tcl variable ``cras_corner`` must be set to ``slow``, ``typ`` or
  ``fast`` before a file is read, to match the Liberty and SPEF in use. A
  file read without it stops with an error rather than take a corner's
  figures by default.
* The figures belong to the database that was handed over. A new layout
  needs new files, and ``make handoff`` writes them with the rest of the set.
* The kit's clock gate views carry a condition on the falling arc of
  ``ICGx*`` under which OpenSTA passes no clock through a gate whose enable is
  constant. The sign-off run and the check read copies without that
  condition. With the views as shipped, the functional mode of clean run 5's
  set reads the same slacks, but in the shift mode check_setup finds 3,931
  unconstrained objects in the tile and 10,538 in the top.

The check reads each file at each corner in OpenSTA with the kit's Liberty
and the hand-off netlist, Liberty and SPEF only. The session starts with a
cleared environment and with ``/opt/signoff`` hidden behind an empty mount,
and while the SDC is read, ``source``, ``read_sdc``, ``open``, ``load`` and
``cd`` fail on any file outside the hand-off folder, and ``exec`` fails
always. The check
fails when a file names such a file outside its comments, does not read,
warns while it is read, or leaves an input, output or endpoint without a
constraint. An asynchronous reset input bounded only by its
``set_max_delay`` counts as constrained, as in sign-off. It then times the
worst setup and hold slack and every path in the sign-off run's reports that
starts or ends at a port, and fails on a difference of more than 0.1 ps from
the report.

The check needs no root. It takes the hand-off folder and the build folder
that holds each level's sign-off reports::

    scripts/check_handoff.sh build/handoff build

Each session mounts its empty tmpfs on ``/opt/signoff`` in a user and mount
namespace of its own, which an ordinary user may create where the kernel
allows unprivileged user namespaces. Where the kernel refuses them, the check
fails. On a machine without ``/opt/signoff`` the sessions run without the
namespace.

Floorplan and pins
------------------

The top's die is 608.418 x 205.740 um (125,175.9 um2) and the tile's
109.728 x 56.160 um (6,162.3 um2). The map below is read from the top's final
database of Release 1.3 (pin centres), with positions in um from the die's
lower left corner. The pin regions are set in ``flow/cras_top/pins.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - pins
     - edge
     - layer
     - position
   * - ``seg_valid``, ``seg_ready``, ``seg_data[127:0]``
     - west
     - M4
     - y = 107.9 to 195.7
   * - ``clk``, ``axi_clk``
     - south
     - M5
     - x = 342.25 and 342.16, between tile columns 1 and 2
   * - ``rst_n``, ``axi_rst_n``
     - west
     - M4
     - y = 105.80 and 105.71, on the spine's centre line
   * - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - west
     - M4
     - y = 79.9 to 97.8
   * - ``s_axi_*``
     - north
     - M5
     - x = 78.5 to 106.9, over the head
   * - ``pix_valid``, ``pix_ready``, ``pix_data[191:0]``
     - east
     - M4
     - y = 79.6 to 130.0
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 100 and 101 strap shapes

The tile's ports are all on its spine-facing long edge, on M5.

Every top port is constrained with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF
load. The external delays are in the interface document, section Ports.
Signals in the top use M1 to M7, and M8 and M9 carry power only, so the chip
may route over the block on M8 and above only where its own power grid
allows.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V in the SS
corner and 0.7 V in the TT corner, where power and IR drop are analysed. The
tile's grid has M1 and M2 rails and M5 straps, and the top joins them with M6
and carries a mesh from M6 to M9. The top's power pins are the M9 straps.

We assume the chip's bumps are 16 um pads on M9, one 50 um grid for each
rail, the two grids interleaved so that neighbours are about 35 um apart, with
a row of VDD bumps over the spine's centre line where the accumulator macros
sit. That is 33 VDD and 48 VSS pads over the core. Static IR drop is at most
3% per rail from the bumps, shared as 0.5% inside the tile and 2.5% at the
top. The whole 3% is the block's, so the drop in the chip's package and
bumps is outside it. With the figures below the worst rail (VDD) reaches
0.39% + 1.82% = 2.21%, which leaves 0.79% of the 3% unused by the block. A
chip whose bumps differ from these must run the top's IR drop again with its
own.

============================================ ================ =====================================
figure                                       value            run
============================================ ================ =====================================
block power, sustained workload, TT          276.0 mW         Release 1.3 top sign-off, 4080536
instances at the top                         125.2 mW         same database, ``make power-breakdown``
top's own standard cells                     19.9 mW          same
20 SRAMs, from their typical views           105.4 mW         same
eight tiles, each at its own run             86.7 mW          Release 1.3 tile sign-off (10.84 mW)
fixed figures for the 20 macros              64.0 mW          Release 1.3 top sign-off, report
IR drop in the tile, VDD / VSS               0.39% / 0.41%    Release 1.3 tile sign-off
IR drop at the top, VDD / VSS                1.82% / 1.64%    Release 1.3 top sign-off
============================================ ================ =====================================

The block's figure is the sum of the three lines below it: the instances at
the top (the top's own cells and the SRAMs' Liberty power), the eight tiles at
their own run's figure, and the fixed figure of each macro that the IR drop
target takes (3 mW for each ``fakeregfile_128x64`` and 5 mW for each
``fakeram_256x128``), which sign-off adds on top of the macro's Liberty
power. The SRAMs so count twice. Most of their Liberty power is the fakeram
views' charge on every clock edge, accessed or not (102.2 of 105.4 mW in Release 1.1's breakdown), so
the power, the IR drop and every setup and hold figure at the macro pins are
estimates. The IR runs take the macros at the same fixed figures. The run
record Power breakdown has the figures by group and by unit.

Open items
----------

Release 1.3 meets every sign-off check at both levels, also under
``--release``, and every own check (run record Clean run 12). What it leaves
to the integrator or to a later release:

* The clock insertion is about 445 ps at SS, not the plan's 411 ps, so any
  budget the chip derives from the block's clock arrival must take the
  figures above, not the plan's.
* The skew across the hierarchy is 59.6 ps at SS and 39.3 ps at FF against
  100 ps.
* ``axi_clk`` reaches its registers 14.2 ps before ``clk`` at SS. The AXI
  ports are budgeted against ``axi_clk``'s own registers, and the chip must
  still deliver the two clocks in phase at the pins.
* The SRAMs have typical views only, so figures at the macro pins, the power
  and the IR drop are estimates.

Release 1.2 (commit c1874f0, clean run 9) took 275.8 mW, its ``clk``
registers 449.8 ps at SS and its skew across the hierarchy 66.5 ps; its
figures are in the run record Clean run 9. Its head takes records at two in
three cycles where a render tile's records are one step each, and its
``drain_full`` stall can hold the pieces of the other buffer (interface
and specification, Throughput).

Release 1.1 (commit b223034, clean run 7) took 278.5 mW, its ``clk``
registers 491.3 ps at SS and its skew across the hierarchy 95.9 ps; its
figures are in the run record Clean run 7.

Release 1.0 (top route 4, commit 1070b58) missed the top's clock items (port
skew 54 ps against 50, clock pin slew 94 ps at TT against 60), flat timing
(-25 ps setup at SS on the stall loop) and the skew across the hierarchy
(246.8 ps at SS and 187.7 ps at FF, tile clock pins 31.5 ps apart); Release
1.1 closes all of these (run record Clean run 7).

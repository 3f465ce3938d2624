Currawong-RAS specification
===========================

Currawong-RAS rasterizes quadratic Bezier edges into 4-bit gray pixels for one
group of beam rows of a multi-beam mask writer. It takes edge segments of one
48 x 64 pixel render tile at a time, subdivides each curve into chords, cuts the
chords at pixel rows, accumulates the dose-weighted signed area of every chord
piece in each pixel, and sends the finished render tile out row by row as gray
levels. The block is closed at 1.0 GHz on ASAP7 at the SS corner (0.63 V,
100 C) as one top level, ``cras_top``, that holds eight hardened copies of one
tile, ``cras_tile``, and all 20 SRAM macros.

The ports and registers are tabulated in the interface document. This
document fixes the behaviour that they follow. The Python reference model in
``model/`` implements every rule below bit for bit, and the testbench compares
each gray row of the block with it.

Data flow
---------

* ``cras_seg_in`` takes 128-bit segment records on the west edge and writes
  them into the fill half of the edge list.
* ``cras_edge_list`` holds two halves, each a 256 x 128 single-port macro. One
  half is written while the other is read. A record with its ``last`` flag, or
  the 256th record of a render tile, closes the half.
* ``cras_subdiv`` runs four curve contexts in a four-stage barrel and emits
  chords into the chord queue of ``cras_split``.
* ``cras_split`` computes the chord slopes in a pipelined divider, cuts each
  chord at pixel-row boundaries and issues one piece per cycle.
* ``cras_bcast`` registers each piece at the centre of the spine, marks the
  first piece of each row, and sends it to all eight tiles in the next cycle.
* Each ``cras_tile`` computes the area of the piece in each of its ``COLUMNS``
  pixel columns, multiplies it by the dose and read-modify-writes its
  accumulator row in a pair of 128 x 64 macros in the spine.
* ``cras_drain`` walks the 64 rows of a finished buffer. Each tile converts its
  part of the row to gray, and the top sends the 192-bit row east through an
  output FIFO.
* ``cras_regs`` is the AXI4-Lite slave on ``axi_clk``.

Segment records
---------------

A record is 128 bits. Coordinates are signed 16-bit values with 8 fraction
bits (units of 1/256 pixel), relative to the render-tile origin. Pixel column
``c`` covers x from ``256*c`` to ``256*c + 256`` and pixel row ``r`` covers y
from ``256*r`` to ``256*r + 256``, with y growing downwards.

========== ========= ===================================================
bits       field     meaning
========== ========= ===================================================
15:0       p0_x      start point
31:16      p0_y
47:32      p1_x      control point
63:48      p1_y
79:64      p2_x      end point
95:80      p2_y
103:96     dose      unsigned dose, 0 to 255
104        last      closes the render tile
127:105    reserved  ignored; write 0
========== ========= ===================================================

A render tile is one to 256 records. The 256th record of a render tile closes
it whatever its ``last`` flag, and if that flag is clear the sticky
``OVERRUN`` error bit is set at the second ``clk`` edge after the edge that
accepts the record. The next record then starts a new render tile.

Arithmetic
----------

We write ``>>>`` for an arithmetic shift right (floor division by a power of
two) and ``sat`` for saturation. Every rule that says "rounded half-up" adds
half an output unit and floors.

Subdivision
~~~~~~~~~~~

A curve is three points ``P0``, ``P1``, ``P2`` and a level, which is 0 for a
record. The midpoint of two coordinates is ``mid(a, b) = (a + b + 1) >>> 1``,
formed on a 17-bit sum. A split at t = 1/2 gives::

    M01 = mid(P0, P1)      M12 = mid(P1, P2)      M = mid(M01, M12)
    left  = (P0, M01, M)   right = (M, M12, P2)   both at level + 1

with each coordinate taken separately. The curve is flat when both components
of ``D = P0 - 2*P1 + P2``, formed on 19 bits, lie within the tolerance:
``|Dx| <= FLAT_TOL`` and ``|Dy| <= FLAT_TOL``. A curve at level 31 is taken as
flat without the test.

A step of a context takes its working curve. A flat curve is emitted as the
chord from ``P0`` to ``P2`` and the context pops its stack for the next working
curve, or takes the next record when the stack is empty. Any other curve is
split, the right half is pushed with its level and the left half becomes the
working curve. The chords of a record therefore come out in order from ``P0``
to ``P2``. Four contexts work on four records at once, so the chords of
different records interleave. The result does not depend on that order.

Chord pieces
~~~~~~~~~~~~

A chord runs from ``(x0, y0)`` to ``(x1, y1)``. A chord with ``y0 = y1``
contributes nothing and gives no piece. Otherwise let ``(xt, yt)`` be the end
with the smaller y and ``(xb, yb)`` the other, ``neg = 1`` when ``y1 < y0``
(the chord runs upwards), ``dx = xb - xt`` and ``dy = yb - yt > 0``. The
splitter computes two slope magnitudes, each rounded half-up::

    qx = floor((|dx| * 2^17 + dy) / (2 * dy))                 dx/dy, 16 fraction bits, 32 bits
    qy = min(floor((dy * 2^17 + |dx|) / (2 * |dx|)), 2^24 - 1) dy/dx, 16 fraction bits, 24 bits
    qy = 0 when dx = 0

and the signed slope ``s = qy`` for ``dx > 0``, ``-qy`` for ``dx < 0`` and 0
for ``dx = 0``. A slope of 256 pixels per pixel or more saturates, which
changes no area, because a piece is at most one row high.

The x of the chord at a row boundary ``Y`` strictly between ``yt`` and ``yb``
is::

    x(Y) = xt + sign(dx) * ((( Y - yt) * qx + 2^15) >> 16)

clamped to the range between ``xt`` and ``xb``.

The chord covers rows ``r_first = max(yt >>> 8, 0)`` to
``r_last = min((yb - 1) >>> 8, 63)``; rows outside 0 to 63 are dropped, and a
chord with ``r_first > r_last`` gives no piece. For each row ``r`` from
``r_first`` to ``r_last`` the splitter issues one piece, in ascending order:

============ ==============================================================
field        value
============ ==============================================================
row          ``r``
ya           ``max(yt, 256*r) - 256*r``, 0 to 255
yb           ``min(yb, 256*r + 256) - 256*r``, 1 to 256
xa           ``xt`` if ``yt >= 256*r``, else ``x(256*r)``
xb           ``xb`` if ``yb <= 256*r + 256``, else ``x(256*r + 256)``
neg, slope   those of the chord
dose, buf    those of the record and the render tile
first        set by the broadcast for the first piece of its row and buffer
============ ==============================================================

Area in a column
~~~~~~~~~~~~~~~~

An edge that runs towards smaller y adds the area to its right, and one that
runs towards larger y subtracts it. A contour traced clockwise on the raster
(x right, y down) therefore gives its interior a cover of +1 times the dose.
Geometry left of column 0 counts as full cover and geometry right of the last
column as none.

Tile ``t`` owns global columns ``t*COLUMNS`` to ``t*COLUMNS + COLUMNS - 1``.
Its column boundaries are ``B_k = 256 * (t*COLUMNS + k)`` for ``k = 0`` to
``COLUMNS``. For a piece, the tile first orders the ends by x: if
``xa <= xb`` then ``(Xl, Yl, Xr, Yr) = (xa, ya, xb, yb)`` and ``swap = 0``,
otherwise ``(xb, yb, xa, ya)`` and ``swap = 1``. Where ``Xl < B_k < Xr`` the
piece crosses the boundary at::

    m_k  = min(((B_k - Xl) * |s| + 2^15) >> 16, |Yr - Yl|)
    yB_k = Yl + sign(s) * m_k

For column ``j`` with ``L = B_j`` and ``R = B_(j+1)``, the area ``A`` in units
of 2^-17 square pixels is::

    if Xr <= L:    A = (Yr - Yl) * 512                      piece left of the column
    elif Xl >= R:  A = 0                                    piece right of the column
    else:
        xl' = max(Xl, L)       yl' = Yl if Xl >= L else yB_j
        xr' = min(Xr, R)       yr' = Yr if Xr <= R else yB_(j+1)
        A = (yl' - Yl) * 512 + (yr' - yl') * (2*R - xl' - xr')

``A`` is negated unless exactly one of ``swap`` and ``neg`` is set. It fits in
19 bits. The area in signed 2.10 fixed point, rounded half-up, and the
contribution to the accumulator, in units of 2^-7, rounded half-up, are::

    area = (A + 64) >>> 7                   12 bits, -1024 to 1024
    add  = (area * dose + 4) >>> 3           16 bits

Accumulator and gray
~~~~~~~~~~~~~~~~~~~~

Each pixel has a 16-bit accumulator that wraps. Every piece adds its ``add``
to the pixel of its row in each column. Since each contribution is rounded on
its own and the sum wraps, the result does not depend on the order of pieces.
A pixel that no piece of its row reached reads as zero.

At the drain the 16-bit code is decoded with codes ``0x0000`` to ``0x8FFF``
as 0 to 36863 and codes ``0x9000`` to ``0xFFFF`` as -28672 to -1. Half-up
rounding of many thin pieces can carry a full-dose pixel just past 32767 (256
pieces of 1/256 pixel height at dose 255 add 128 units each, 32768 in all),
and such a pixel must still read as full cover. The dose-weighted winding
(cover times dose, summed over the edges) must therefore stay from -224 up to
just under +288 for a correct gray level. A contour traced the wrong way at a
dose above 224 lies outside that range. The gray level is::

    gray = clamp((decode(acc) + 1024) >>> 11, 0, 15)

so full cover at dose 240 gives 15. The output row places pixel ``p`` (column
``p`` of the render tile) at ``pix_data[4*p+3 : 4*p]``. Rows leave in order 0
to 63, render tiles in the order of their records, and every row of a render
tile is sent, touched or not.

Pipeline and stall
------------------

Edge list and subdivider
~~~~~~~~~~~~~~~~~~~~~~~~

Each half of the edge list is empty, filling, closed or being read. Records
go into the filling half. When it closes, the next record goes into the other
half if that half is empty, and ``seg_ready`` is low until then. The closed
half is read by the subdivider once the previous render tile has been read
out, so render tiles are taken in order. A half is empty again once its last
record has been read.

The subdivider starts a render tile when a closed half is waiting, all four
contexts are idle, ``ENABLE`` is set (or the AXI registers are in reset) and
the render tile's buffer is free. Render tile ``n`` after reset uses
accumulator buffer ``n mod 2``. Since a start waits for every context to be
idle, all curves of a render tile are tested against one tolerance. Records
of one render tile are given to contexts in order.

Each record takes ``FLAT_TOL`` as it stands at the ``clk`` edge at which the
port accepts it, and a render tile uses the value taken with its first
record. A write to ``FLAT_TOL`` therefore applies to every render tile whose
first record is accepted at an edge after the one at which the write's
``BVALID`` rises, and to no render tile accepted at that edge or before. While the AXI
registers are in reset a record takes the value that the record before it
took, which is 0x40 after a core reset. The edge list keeps the value of
each half, and the subdivider loads it at the render tile's start. When the
last record has been taken and all contexts are idle again, the subdivider
emits an end marker behind the last chord, which follows the pieces through
the splitter and the broadcast.

A context's loop takes four cycles. In its barrel slot (stage 0) it tests
the working curve and forms ``M01`` and ``M12``. In stage 1 it forms ``M``
and writes the pushed half or the chord. A pop is issued as a stack read at
the end of stage 0, and its data reaches the context through the read-data
queue in stage 3, in time for its next slot. The stack is two 128 x 64 1R1W
macros side by side, one 128-bit word per entry, at address
``{context, level}`` where level is the stack depth. A context whose chord
would find the chord queue without room keeps its curve and tries in its next
slot.

Splitter and broadcast
~~~~~~~~~~~~~~~~~~~~~~

The chord queue feeds the divider, which holds a chord while the row iterator
is busy with a chord of several pieces. The iterator takes the next chord in
the cycle in which it issues the last piece of the current one, so that a
stream of chords gives one piece per cycle. The x at each row boundary comes
from a pipelined multiplier behind the iterator.

``cras_bcast`` keeps one first-touch bit for each row of each buffer. The
first piece of a buffer's row carries ``bc_first`` and sets the bit. The drain
sends the bit of each row with its read, and clears the bits of a buffer when
its drain ends. The broadcast also keeps a copy of the tiles' piece pipeline,
held by the same stall, through which the end marker travels. When the marker
leaves it, every piece of the render tile has been written, and the buffer is
handed to the drain.

Tile
~~~~

A tile's piece pipeline has ``TILE_WRITE_DELAY`` advancing edges from its
input register to its write register (``cras_pkg``). The piece is read from
the accumulators as it enters stage 7 and added in stage 9, the stage before
the write register (stage 10, with the input register as stage 0). Between its read and its
write, a row can still be changed by the three pieces added before it. The add
stage therefore compares the buffer and row of its piece with those three,
newest first, and adds the newest matching sum in place of the read data. A
piece with ``bc_first`` and no such match adds to zero.

Each macro read port feeds a read-data queue that loads in the cycle after
every read and pops only when its consumer advances. The stack queue holds two
entries. The edge list requests a record up to three cycles before it reaches
the head of its queue, so it keeps three requests ahead of the subdivider and
its queue holds three. These requests go on through a stall until the three
are used. The tile's queue holds three, since the read data
reaches its register two edges after the read and three pieces (in the read
stage, the next stage and the add stage) can then have data waiting behind a
stall. A read issued in
the cycle before a stall is known still returns data at the stalled edge, and
the queue keeps it for the held consumer. The drain has a capture register of
its own.

The stall
~~~~~~~~~

The stall is the OR of registered flags, formed once at the centre of the
spine, and it holds every register of the subdivider, the splitter, the
broadcast and the tiles' piece pipelines at the next edge. It drives clock
gate enables and never flop enables. Every gate opens while its domain is in
reset. The edge list, the input, the drain, the output path and the AXI
registers are not held.

============= ====================================================================
flag          raised when
============= ====================================================================
hazard        in each tile, the cycle after it receives a drain read, so that the
              drain has the read port in the following cycle
drain_full    the subdivider waits to start a render tile whose buffer is being
              drained, and the splitter, the broadcast and the tiles' piece
              pipelines hold no piece or end marker. A buffer whose render tile
              is still in the pipeline is waited for without a stall, since a
              stall would hold the pieces that its drain waits for.
input_empty   the subdivider, the chord queue, the divider, the splitter, the
              broadcast and the tiles hold no work and no render tile is waiting
              in the edge list. It only stops an idle block's clocks.
============= ====================================================================

Every flag is a flop at its partition's spine-facing edge and resets to 0. A
drained row costs the piece pipeline one cycle.

Drain and output
~~~~~~~~~~~~~~~~

The drain takes finished buffers in order. It issues one row per cycle against
a credit for a free output FIFO entry. A tile receives ``dr_valid``, raises
``hazard`` in the next cycle, reads the row in the cycle after that, and drives
``gray_valid`` and its ``gray_data`` ``TILE_DRAIN_LATENCY`` cycles after its
drain input register loads. A row that is not touched drains as zero. The top
assembles the eight parts of the row and pipelines it east into the output
FIFO of ``OUT_FIFO_DEPTH`` entries, which covers the round trip from issue to
the east edge and back, so ``pix_ready`` can fall at any time without losing a
row and a sink that is always ready sees one row per cycle while a drain runs.
The gap between the rows of two render tiles is free. The drain ends when the
last row's read has been captured in the tiles, and the buffer is then free.

Throughput
----------

The subdivider makes one step per cycle across its four contexts, and the
splitter issues one piece per cycle less one for each drained row. Two
figures, kept in counters on ``clk``, measure this on the sustained workload:

``piece_rate_pct``
    ``100 * PIECE_GOOD / PIECE_HELD``. ``PIECE_HELD`` counts the cycles in
    which the splitter held a piece, and ``PIECE_GOOD`` those of them in which
    it issued the piece or the stall came from a drain read.

``step_rate_pct``
    ``100 * STEP_DONE / STEP_ELIGIBLE``, counted on the context in stage 0
    in the cycles with the stall low. ``STEP_DONE`` counts the cycles in which
    it makes a subdivision step. ``STEP_ELIGIBLE`` counts those and the cycles
    in which it is idle although it passed stage 2 after the render tile's
    first record was taken and before its last, with no record at the head of
    the edge list's queue. A flat curve that waits for room in the chord queue
    is not counted, and neither is an idle context before the first record of
    a render tile, which comes four cycles after its start.

The sustained workload is the testbench's ``workload`` run, in which a record
is offered in every cycle until the last is taken and ``pix_ready`` is held
high. Both must read 100.

Clocks, resets and test
-----------------------

============ ======================================== ========== =========
clock        source                                   period     mode
============ ======================================== ========== =========
``clk``      port ``clk``                             1.0 ns     func
``axi_clk``  port ``axi_clk``, ``clk`` divided by two 2.0 ns     func
             outside, rising with ``clk``
both         driven by the tester                     10.0 ns    shift
============ ======================================== ========== =========

The two functional clocks are timed together as one domain, so a path between
them is a single-cycle path of 1 ns. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in every mode. The flow's own constraints, which sign-off
does not read, carry 33 ps of hold uncertainty on paths between the two
clocks: while ``axi_clk`` is aligned by a chain of buffers at its pin
(Clock tree), the flow's estimates before routing read those paths about
20 ps better than routing gives, and clean run 2 missed hold by 2.7 ps at TT
on three of them (``constraints/cras_top_flow.sdc``).

``rst_n`` resets the core and ``axi_rst_n`` the AXI registers. Both are active
low, may be asserted at any time, and act through a two-flop synchronizer on
their own clock, since no ASAP7 scan flop has an asynchronous reset. The raw
resets reach only the synchronizers.

============================= ============================== ==============================
                              ``rst_n``                      ``axi_rst_n``
============================= ============================== ==============================
minimum low time              16 ``clk`` cycles              8 ``axi_clk`` cycles
ports forced low              ``seg_ready``, ``pix_valid``   ``awready``, ``wready``,
                                                             ``bvalid``, ``arready``,
                                                             ``rvalid``
low from                      the third ``clk`` edge after   the third ``axi_clk`` edge
                              the first edge that samples    after the first edge that
                              the pin low                    samples the pin low
released                      the third ``clk`` edge after   the third ``axi_clk`` edge
                              the first edge that samples    after the first edge that
                              the pin high                   samples the pin high
============================= ============================== ==============================

A core reset empties the edge list, the subdivider, the splitter, the tiles'
pipelines, the drain and the output FIFO, clears the first-touch bits, the
counters and the sticky error bits, returns the core's copy of the last
tolerance taken to 0x40, and abandons every render tile whose 64 rows have
not all been taken by the time the ports fall. Accumulator contents are
not cleared, since the first-touch bits make them unread. A record accepted in
the window between the pin falling and ``seg_ready`` falling is discarded, and
a row sent in that window belongs to the abandoned render tile. AXI reads of
core status and counters return their reset values while the core is in reset,
and AXI writes are still taken.

An AXI reset returns ``CTRL``, ``FLAT_TOL`` and the AXI handshake to their
reset values and drops a transfer in progress without a response. The core
keeps running as if ``ENABLE`` were set, and the records accepted meanwhile
take the tolerance of the record before them. The sticky error bits are on
``clk`` and are kept.

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(both high). Every flop is a scan flop. Each tile has 8 chains, and the top
has 16 chains through the tiles and its own core flops, balanced within 10%,
and one chain for the ``axi_clk`` domain. Shifting leaves every register in an
arbitrary state. While ``test_mode`` is high, ``seg_ready``, ``pix_valid`` and
the AXI ready and valid outputs are forced low, and both resets must be applied
before functional use. Clock gates are ``ICG`` cells behind
``cras_clock_gate``, with their test enable on ``scan_en``.

Size
----

``COLUMNS`` is 6, so the render tile is ``8*COLUMNS`` = 48 pixels wide and 64
rows high, and the output bus is ``32*COLUMNS`` = 192 bits. The plan counted
24,000 cells in the tile and chose ``COLUMNS`` within 6 to 8 from the first
synthesis, since nine or ten columns would need a third macro in each tile.
The trial synthesis of the tile (run record Tile trial synthesis and the
choice of COLUMNS) gave these counts:

========= ========= =================
COLUMNS   cells     without buffers
========= ========= =================
6         26,523    25,160
7         30,072    28,518
8         34,194    32,418
========= ========= =================

Six columns lie nearest 24,000. An accumulator row is then 96 bits, and the
upper 32 bits of the second macro of each pair are not used.

The frozen RTL synthesizes to 23,956 cells in the tile and 40,178 in the
top's own logic, which is 231,826 cells in the block with eight tiles, besides
the 20 macros. The counts are those of the synthesized netlists that the
sign-off runs read (``synth_cells`` of tile ECO 1, commit 09133b3, and of top
route 3, commit 7ca43d5). Buffers that the back end adds for hold, clock delay
and repair come on top, and each must serve a cause that a run record names.

The split by unit below is taken from the same two netlists
(``results/1_2_yosys.v`` of each level), which are flat. Flops keep their
unit's name, so their counts are exact, except for six unnamed flops of the
top that are counted like other cells. Every other cell is counted to the unit
whose registers its output cone reaches most often, or, for a cell that
reaches only ports, tiles or macros, to the unit that drives it. The split is
therefore close but not exact where units share logic.

================================ ========= ========= ==========================
unit                             cells     flops     content
================================ ========= ========= ==========================
``u_cross``                      12,467    977       boundary crossings
``u_area``                       7,968     654       column areas
``u_accumulate``                 3,148     715       read, bypass, add, write
``u_drain``                      360       85        drain and gray
other                            13        4
tile                             23,956    2,435
================================ ========= ========= ==========================

================================ ========= ========= ==========================
unit                             cells     flops     content
================================ ========= ========= ==========================
``u_head.u_split``               21,853    3,216     divider and row iterator
``u_out_fifo``                   8,757     2,510     13 rows, two output banks
``u_head.u_subdiv``              3,859     766       four-context subdivider
``u_head.u_edge_list``           1,406     303       edge list and its queue
``u_head.u_seg_in``              1,273     269       segment input
``u_bcast``                      1,017     262       broadcast, first-touch bits
``u_drain``                      932       419       drain and row assembly
``u_counters``                   666       168       performance counters
``u_regs``                       378       57        AXI4-Lite registers
other                            37        7         synchronizers, ties
top's own logic                  40,178    7,983
================================ ========= ========= ==========================

With the head select's eight copies (RTL freeze), the top's own logic
synthesizes to 39,488 cells (``synth_cells`` of clean run 2, commit c9e407a);
the split above was not taken again. The top's own logic is 2.2 times the
plan's 18,000. The splitter's pipelined
divider carries each chord's payload along its stages and alone is larger
than the plan's whole top, and the output FIFO is about twice the plan's
4,000 cells.

Floorplan
---------

Both outlines are solved from the synthesized netlist by the flow's outline
scripts and are frozen with the RTL. The locked goals on ``die_area_um2``
(6,170 um2 for the tile, 125,200 um2 for the top) hold them.

========= =============================== =============== ========================= =========================
level     content                         utilization     die                       core
========= =============================== =============== ========================= =========================
tile      23,956 cells, 3,365.3 um2 with  57.9%           109.728 x 56.160 um,      107.568 x 54.000 um,
          scan flops                                      6,162.3 um2 (1.95:1)      5,808.7 um2
top       8 tiles (49,299 um2), 20 macros 51.9%           607.932 x 205.740 um,     603.612 x 201.420 um,
          (7,865 um2), 40,178 cells                       125,075.9 um2             121,579.5 um2 (3.00:1)
          (5,988 um2)
========= =============================== =============== ========================= =========================

The tile's core holds its cells at 58%, which gives 5,802 um2. The die is 2:1
with a margin of 1.08 um (four rows) on every side, and its height is the
multiple of 2.16 um nearest the ideal one (56.16 um). The width is then the
multiple of 0.432 um nearest 58% (109.728 um), so that mirrored copies stay on
the row and M5 track grids. A tile cell is 0.140 um2 on average, against the
0.12 um2 that the first outline assumed.

The top's core holds cells, macros and tiles at 52% of a 3:1 rectangle. That
is 63,152 um2 of content in 121,446 um2, so 603.6 um wide and 201.2 um high,
rounded up to whole sites (0.054 um) and rows (0.27 um). The margin for pin
escape is eight rows (2.16 um).

The sizes inside the top follow from the core, the tile and the settings in
``flow/cras_top/config.mk``:

=================================== ============ ==============================================
item                                size         derivation
=================================== ============ ==============================================
tile channel                        11.8 um      set under the 12 um limit, since placement
                                                 moves a tile by up to one M5 pitch
column pitch                        121.528 um   tile width and one channel
east strip                          25 um        output FIFO and pixel pins
head                                104.3 um     core width less four tiles, three channels
                                                 and the east strip
spine                               89.1 um      core height less two tiles
macro row with its halos            37.6 um      33.6 um macro height and 2 um each side
logic bands                         25.75 um     what the spine leaves on each side of the row
accumulator pair channel            8 um         within 6 to 10 um, centred under the tile's
                                                 accumulator pins
=================================== ============ ==============================================

The head is wider than the plan's 70 um because the area and the aspect ratio
fix the core width, and the head takes what the columns and the east strip
leave. The floorplan check (``scripts/check_floorplan.py``) on the final
databases of tile ECO 1 and top route 3 passes 14 of 14: utilization 63.8% in
the tile and 53.5% at the top once placement, repair and hold buffers are in,
every pin on its edge, 2 um halos, SRAMs R0 or MY, tile orientations as
planned, the widest tile channel 11.83 um, eight accumulator pairs with 8 um
channels, routing layers, and scan chains within 0.2% of their mean.

* The west head holds the input, the edge list, the stack, the subdivider and
  the splitter, with the AXI pins on its north edge. The east strip holds the
  output FIFO and the pixel pins.
* Four tiles sit in a north row and four in a south row, and the spine runs
  east to west between them. The 16 accumulator macros form one row on the
  spine's centre line, each tile's pair beside it as MY and R0 with their pins
  facing the pair channel, which runs to the tile's accumulator pins.
* North tiles are R0 and south tiles MX. Tiles east of the centre are also
  mirrored in x, so that the broadcast and stall pins, at the end of the edge
  nearest the centre, face it.
* Tile signals use M1 to M5 with pins on M5. Top signals use M1 to M7, and M8
  and M9 carry power only.

Clock tree
----------

Each level builds its own tree. The tile's tree is the flow's, with its stage
clock gates cloned by location. The top's tree is designed rather than left to
the tree builder. On top route 3 the builder's tree, with delay buffers added
after it, spread the top's registers from 584.4 to 848.4 ps at SS, with gated
registers later than ungated ones and leaves on distant branches, and the
block needed 12,915 hold buffers. Across the hierarchy that was 257.2 ps of
skew at SS and 199.1 ps at FF (clock skew check on the final netlists of top
route 3 and tile ECO 1, commit 9f195de).

The top's structure is built by ``flow/cras_top/clock_structure.tcl`` and
``flow/cras_top/clock_pads.tcl`` in the tree stage, ahead of the tree builder,
which then finds only the two clock ports' nets, each with one sink, and
builds nothing. Its figures below are from run record Top clock tree 7 on
clean run 5's placement, with placement parasitics and the clock wires at
M5's resistance, and are estimates until a routed run.

Structure of the top's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``clk`` and ``axi_clk`` enter at the middle of the south edge (Clock pins).
  A ``BUFx12_ASAP7_75t_L`` beside each pin drives a rise of about 100 um up
  the channel between tile columns 1 and 2 to the root on the spine's centre
  line, in the gap of the macro row between columns 1 and 2.
* Six branch buffers stand side by side at the root, one for each region:
  the head, the four tile columns and the east strip. A region is the part
  of the core between the centres of the tile channels on either side
  (``cras::clock_region``).
* Every branch has the wire length of the longest and three segments with a
  ``BUFx12_ASAP7_75t_L`` at each end, at most 130 um apart. The branches of
  the head and columns 0 and 1 run along the south logic band, those of
  columns 2 and 3 and the east strip along the north band, each in the row
  nearest the macro row that is clear of the macros' 2 um halos and stands a
  row height clear of every M6 power strap (the south band's head branch
  with its axi_clk copy in the row below). The clock layers are M6 and M7,
  and a strap pair fills every M6 track of the global router's GCells that
  it crosses, so a branch under one has no M6 for its run in its own GCell
  row and no free track beside it for the trunk rule. On clean run 10 the
  north band's first row beside the halo lay under a pair, and the global
  route cleared its overflow only by dropping the rule from the east
  branch, two of column 3's segments and the east tap. On the present
  floorplan the bands stand at y = 82.89 um and 122.31 um, three rows and
  two rows further out than the halos alone ask. On clean run 7's placement the
  longest branch is 316.5 um, so a straight segment is about 105 um. Release
  1.1 had four segments of about 79 um, and each buffer stage took 36 to
  42 ps of the 305 ps from the clock pin to the tile clock pins at SS against
  12 to 15 ps for the wire of its segment; one stage less for a longer
  segment on the clock layers' lower resistance shortens the trunk.
* A nearer tap takes the difference as a hairpin: its branch runs outwards
  past the tap and turns back at a repeater, because the router joins two
  repeaters by the shortest path and a turn between them would be lost. The
  turn is at the first repeater that keeps every segment within 130 um. The
  east strip's hairpin would leave the core, so its tap stands north of the
  band by the difference instead.
* Each repeater and tap is fixed at a legal site of the row nearest its
  drawn position, so the drawn lengths stand; where a tap cell or an earlier
  trunk cell covers that site, it takes the nearest free site along the row
  (0.216 um for both head taps on the new tile's floorplan). At most four branch wires run
  side by side in a band. Every clock net that drives no register (the rise,
  the branches, the taps and the local trees' upper levels) is routed on M6
  and M7 alone, the signal layers of lowest resistance (11.9 and 12.5 ohm/um
  in the extraction rules, against 18.0 to 31.3 on M2 to M5). The rise,
  branch and tap nets also carry the non-default rule ``clock_trunk``: the
  layers' own 32 nm width with 96 nm of spacing, one free track on either
  side, so that a branch couples to no neighbouring wire over its length.
  On clean run 6 the branches, routed on any of M4 to M7 with the default
  spacing, coupled differently to their neighbours and left the tile clock
  pins 27.5 ps apart at SS. On cras_top route 14, a scratch run with the
  rule and the layers, they came out of routing 13.1 ps apart at SS and
  12.3 ps at FF, and the register insertion at SS fell to 440.3 ps in the
  flow's final report (run record Top recovery runs).
* A column's tap stands on the spine's centre line in the channel between
  its north tile's two accumulator macros, which is 16.7 um from the
  column's tile clock pins, so both stubs to the pins, north and south, are
  61 um long. Both tile clock pins hang on the tap directly. On clean run 5's
  placement the eight tile clock pins arrive within 2.0 ps of one another at
  SS.
* From each tap a local tree runs to the registers, latches, gate copies and
  SRAM clock pins of its region, at one depth everywhere:

  1. the tap level, one ``BUFx12_ASAP7_75t_L`` beside the tap, and then
     ``BUFx4_ASAP7_75t_L`` pads between the tap and it until the region's
     registers end within 10 ps of the latest tile's registers;
  2. the top level, a ``BUFx12_ASAP7_75t_L`` for each group of at most eight
     gate-level buffers;
  3. the gate level, a ``BUFx12_ASAP7_75t_L`` for each group of at most eight
     leaf drivers within 60 um;
  4. the leaf drivers: the stage gate copies, a ``BUFx8_ASAP7_75t_L`` for each
     group of at most 32 ungated registers within 20 um, and a
     ``BUFx16f_ASAP7_75t_L`` placed just outside each SRAM's halo beside its
     clock pins. Two 25 fF clock pins make that leaf about a stage slower
     than the others, so it hangs on the top level and skips the gate
     level.

  Groups are made by recursive bisection of their members' locations, and a
  buffer stands at the centre of its group. The top's stage gates are cloned
  by location like the tile's, at most 40 registers a copy in the tile and
  32 at the top, and at the top only within 20 um. Every copy drives its
  registers directly. At 40 a copy, one splitter copy's 39 registers read
  37 to 38 ps of clock-pin slew at TT on the global route and in one build's
  extraction, but 64.7 ps in another's, whose router joined them in one
  chain from one end of the gate's pin (scratch route 23); at 32 such a copy
  splits in two.
* Every column's tap then drives the same loads, two tile clock pins and one
  buffer, so the tap delays match. The local trees are shorter than the
  tile's insertion, so the tiles end last and take no pad. The tile's end is
  its clock pin's arrival plus its insertion in context (the views' figure
  and 10.6 ps at SS, Insertion by level and corner).
* After the pads, every buffer and gate copy from the top level down is
  sized one step a round, four rounds a level, towards the target: a late
  one takes the next larger ``BUFx`` or ``ICGx`` size, an early one the next
  smaller, and one that is still more than 10 ps early at its smallest size
  takes a ``BUFx4_ASAP7_75t_L`` pad in front. Gate copies may so end smaller
  than ``ICGx6p67DC_ASAP7_75t_L`` where they drive few registers; the
  global route's slew check still holds their pins (below).
* The stall's flag flops take their clock beside the nearest gate copy
  (Early groups) and are left out of the leaf groups. A flag whose gate
  copies have all taken a pad moves behind the pads, to the clock input net
  of the nearest gate copy, so that a gate stays beside it: on cras_top
  route 14 both flags' net kept none, and they ran 49.6 ps before the
  registers' mean at SS. A flag more than 10 um from the gate on its clock
  net moves onto the gate's place before the structure is legalized
  (``flag_place.tcl``): on clean run 11, ``input_empty`` stood 64 um from its
  gate among the event counters that it feeds, and its clock pin, at the far
  end of the gate's clock net, read 71.5 ps at TT on the global route. The
  global route's slew check leaves flag flops on their gate's net.
* HB delay cells are not used for pads, because they scale 0.54 from SS to FF
  against the tile's 0.58.
* No sink is moved after the structure is built, and no clock port carries a
  chain of delay buffers. The tree builder's repairs of earlier runs
  (``balance_clocks.tcl``, ``clock_reach.tcl`` and ``tap_delays.tcl``) are
  gone.
* The global router keeps non-leaf clock nets on M6 and M7. A leaf, a net
  that reaches register clock pins, is routed as a signal,
  mostly on M2 and M3. Once the global route stands, every register clock
  pin whose slew at TT, estimated on the global route with the correlated
  layer resistances, exceeds 52 ps gets a ``BUFx12f_ASAP7_75t_L`` at the centre
  of the slow pins of its net (``clock_slew_grt.tcl``), and the changed nets
  are routed again incrementally. Clean run 3's only clock-slew miss
  (72.9 ps at TT) was a leaf whose three far registers were reached through
  about 80 um of M2 and M3, and its global-route estimate read the same pins
  at 72.6 to 74.3 ps. A ``BUFx4_ASAP7_75t_L`` there was too weak: on
  cras_top route 15 one drove 31 registers of an output FIFO entry (about
  25 fF) at 57.7 ps on its own output, and the far register read 64.5 ps in
  sign-off at TT. The buffer clocks its registers later, so the same
  selection runs just before the global route's hold repair, and hold
  endpoints on those registers, launched from a register that does not move
  with them, take 30 ps more margin in that repair (Hold margins).
* The ECO stage (``flow/cras_top/eco.tcl``) can still balance the tile clock
  pins by threshold swaps on the column branches' buffers, which keep every
  pin and wire, but acts only where the pins spread more than 16 ps at either
  corner. Release 1.1, without the rule, needed four such swaps to bring
  27.5 ps down to 7.1 ps. A column's local tree moves with its tap.

================================================== ============ ============
tree stage, clean run 5's placement (ps)           SS           FF
================================================== ============ ============
``clk`` pin to a column's tap output               298 to 301   198 to 199
tile clock pins, spread                            2.0
register insertion (the top's registers' mean)     515.3        324.1
================================================== ============ ============

Clock pins
~~~~~~~~~~

``clk`` and ``axi_clk`` move from the middle of the west edge to the middle of
the south edge, into the 11.8 um channel between tile columns 1 and 2
(x = 343.6 um, which is also the centre of the tile array). The trunk then
rises 103 um in the channel to the root. The resets stay on the west edge,
because they reach only their synchronizers in the head and are bounded at
1 ns.

The reason is the stall loop. Its skew line covers skew and clock derate
between any flag flop and any stage gate, and the 5% derates apply to every
clock stage after the last one that launch and capture share. From the west
end the trunk has to reach the east strip, 593 um away, and the branches split
near the pin, so that the head's gates and a tile in column 3 share almost
nothing. From the middle of the south edge they share the 103 um rise and
split at the root.

We estimated the trunk's delay with OpenSTA on a chain of
``BUFx12_ASAP7_75t_L`` (LVT, the kit's Liberty by corner) with a repeater
every 100 um, the wire given as distributed RC from the platform's M6 values
(0.0119 kOhm and 0.176 fF per um). It gives 48.8 ps per 100 um at SS,
37.8 ps at TT and 31.2 ps at FF, plus 24.6, 19.5 and 16.2 ps for the first and
the last buffer. The slew at a repeater's input is 44 ps at SS and 38 ps at
TT. At 150 um spacing it reaches 62 ps at TT on M7 and 101 ps on M5, so
100 um is the largest spacing.

======================================================= ============== ================
estimate at SS unless stated                            west edge      south edge
======================================================= ============== ================
pin position                                            x = 0,         x = 343.6 um,
                                                        y = 105.5 um   y = 0
longest path from the pin to a tap                      593 um         392 um
trunk delay SS / TT / FF (ps)                           315 / 244 /    217 / 168 /
                                                        201            139
register insertion SS / TT / FF (ps)                    509 / 387 /    411 / 311 /
                                                        314            252
unshared clock path, head gate to column 3 tile gate    about 405 ps   about 285 ps
its derate, 5% on each side                             40 ps          29 ps
flag flop against gate, with that derate                85 ps          74 ps
derate on a port path, 10% of the insertion             51 ps          41 ps
======================================================= ============== ================

The unshared path is the branch to a tap plus the tile's clock path down to
its gates (116.5 ps at SS from the tile pin to the hazard flop, which sits at
the gates' depth). A port path shares only the pin's buffer, so both 5%
derates act on its whole insertion.

A flag flop and a gate in another partition differ by the derate, the tile
clock pin window (20 ps, Skew budget), the spread of gate arrivals within a
level (15 ps) and the match of the top's gate depth to the tile's (10 ps).
From the south edge that is 74 ps, so the stall loop's skew line is 80 ps,
taken from the 150 ps that its budget left, which keeps 120 ps (Stall loop,
Timing budgets). From the west end it would be 85 ps, so the pins move. On
the tree stage of the built structure the branches are longer and slower
than this estimate: the unshared path is about 355 to 375 ps a side, its
derate 36 to 37 ps a side, and the line needs about 86 ps, which would leave
114 ps. The loop's slack is read by the flow and sign-off on the path itself.

``axi_clk``
~~~~~~~~~~~

At the pin, ``axi_clk`` is ``clk`` divided by two, rising with ``clk``. The
block's constraints assume no skew between the two pins, so any skew there
adds to every check between the two clocks and is the chip's to count
(integration notes). ``axi_clk`` enters beside ``clk`` and runs on a copy of
``clk``'s whole path from the pin to the head's tap: the rise and the head's
branch with the same repeaters, one row below ``clk``'s. A copy of the branch
alone cannot reach the tap, and leaving out the rise would put ``axi_clk``
about 63 ps early at SS. Its small local tree (60 registers) has the same
levels as the others and is padded to the tiles' end. On clean run 7's
routed database its registers average 457.9 ps at SS, 353.0 ps at TT and
292.0 ps at FF from the pin, 33.4, 23.8 and 19.1 ps before ``clk``'s
registers (sign-off's mean arrivals): the tiles end before the top's own
registers (Timing budgets), and ``axi_clk``'s tree is padded to the tiles'
end. The AXI ports take ``axi_clk`` at its own registers' mean, so their
budgets keep that phase, and paths between the two clocks meet hold at every
corner there. The two trunks run side by side in adjacent rows. No shield or
free track is reserved between them, and their coupling is analysed only as
the extraction gives it.

Before the scripted structure, on route 3, the delay chain at the pin left
the ``axi_clk`` registers' mean 37.3 ps after ``clk``'s at SS, 25.6 ps at TT
and 12.9 ps at FF (top route 3 sign-off, commit 7ca43d5).

Insertion by level and corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== ========= ========= ========= ===========
mean clock arrival (ps)                         SS        TT        FF        tree stage,
                                                                              SS / FF
=============================================== ========= ========= ========= ===========
tile, clock pin to registers (timing views)     183.1     135.2     107.9
tile, clock pin to registers (in context)       193.7     143       112.7
top, clock pin to a tap (estimate)              217       168       139       300 / 199
top, tap to registers (set to the tile's)       194       143       113       215 / 125
top registers from the clock pin                411       311       252       515 / 324
tile registers from the clock pin               411       311       252       512 to 514
                                                                              / n.r.
tile clock pin from the clock pin               217       168       139       319 / n.r.
``axi_clk`` registers from their pin            411       311       252       see below
=============================================== ========= ========= ========= ===========

The last column is the tree stage of run record Top clock tree 7 (placement
parasitics, clock wires at M5's resistance, not read at TT). There the tiles'
registers end 1 to 4 ps before the top's mean at SS, inside the pads' 10 ps
window. The 61 um stub from a tap to its tile clock pins is wire, which does
not scale from SS to FF, and only the tiles' path has it (about 9 ps at SS),
so at FF the top's registers can end up to about 4 ps early against the
tiles where the two match at SS. Its trunk is
slower than the plan's estimate because that took M6's resistance and 289 um
branches, against M5's in the tree stage's estimate and branches of
313.7 um. The plan's 411 ps at SS is not reached there. The global route's
and the extraction's figures are in that run record.

On clean run 7's routed databases the same figures read, from the ``clk``
pin, in the flat clock skew check (nominal delays, one corner a session on
sign-off's parasitics):

=============================================== ========= =========
mean clock arrival, routed (ps)                 SS        FF
=============================================== ========= =========
top registers from the clock pin                501.3     317.0
tile registers from the clock pin               492.9     316.8
tile clock pins from the clock pin              292.1     199.1
tile, clock pin to registers (in context)       200.7     117.7
``axi_clk`` registers from their pin            461.4     294.6
=============================================== ========= =========

Sign-off's mean arrivals, from which the port budgets count, are 491.3,
376.8 and 311.1 ps at SS, TT and FF over the ``clk`` registers and 457.9,
353.0 and 292.0 ps over the ``axi_clk`` registers.

The plan's 411 ps at SS is not reached: the trunk to the taps takes about
270 ps at SS against the plan's 217 ps (branches of 314 to 317 um of mostly
M4 at BUFx12), and the local trees about 200 ps.

The tile's views are those of tile ECO 1 (``views_summary.txt`` of that build,
commit 09133b3). In context, in the flat check with the top's parasitics
(commit 9f195de), the same tile reads 10.6 ps more at SS and 4.8 ps more at
FF. The TT figure in context is scaled from the views. The local trees, and so
each tile pin's target, are set from the figures in context: the target is the
registers' mean less the tile's insertion in context, balanced at SS. From SS
to FF the buffer padding scales 0.58 (``BUFx4_ASAP7_75t_L``, rising edge) and
the tile 0.582 in context, so a local tree stays within about 1 ps of the
tiles at FF. The trunk's ratio is 0.64 but common to both.

Skew budget
~~~~~~~~~~~

Skew is the spread of every register and SRAM clock pin of both levels about
its intended arrival (the registers' mean, or that of its early group). It
must stay within 100 ps at SS and at FF, so each sink must be within 50 ps of
its intended arrival. The items below add up for the worst sink, a tile
register.

================================================== ======= ======= =====================
item, each way (ps)                                SS      FF      measured (route 3,
                                                                   tile ECO 1)
================================================== ======= ======= =====================
taps against one another                           5       5
tile clock pin against its tap                     5       5       30.6 / 32.8 spread
tile registers, largest deviation from its mean    15      10      14.6 / 9.3
tile insertion in context against the target       5       3       10.6 / 4.8 (views)
local tree against the tile at the other corner    0       4
routing and extraction after the tree              10      7
tile register, total                               40      34
top register (taps, local tree, routing), total    30      22
================================================== ======= ======= =====================

The measured column is from the flat check (commit 9f195de) on the builder's
tree, which this plan replaces. The tile registers' figure is the largest
deviation of any register from its own tile's mean, read from that check's
list of clock pins. Their spread is 25.9 / 16.0 ps, but it is not symmetric
(11.3 ps early and 14.6 ps late at SS). The taps, tile pin and routing items
have no measurement yet. Top clock tree 5 matched its six tap means within
23 ps at the tree stage, on a serial chain from the west edge with placement
parasitics. The top's local trees get the top register's 30 ps at SS and
22 ps at FF.

Further limits on the same tree:

* The eight tile clock pins stay within 20 ps of one another at SS and FF
  (the taps and pin lines above, 10 ps each way). The stall loop needs it,
  and the clock skew check reports it as a figure of its own.
* Every port register, including the broadcast registers in front of the tile
  inputs, stays within 30 ps of the registers' mean, against the 50 ps limit
  on port-register skew. Route 3 had ``bc_ya`` registers 61 ps late.
* Clock pin slew stays at most 60 ps at TT. The trunk gives 38 ps at each
  repeater's input. A ``BUFx8_ASAP7_75t_L`` leaf reaches 46 ps at TT with
  40 fF and 56 ps with 50 fF (OpenSTA, TT Liberty), so a leaf net carries at
  most 45 fF, which is about 40 scan flop clock pins with their wire. The
  60 ps is a TT design target, since the same leaf gives 75 ps at SS.

Early groups
~~~~~~~~~~~~

============================== ===================================== ==========================
group                          instances                             intended arrival
============================== ===================================== ==========================
stall flag flops               ``hazard`` in each tile (8),          neighbouring stage gate's,
                               ``drain_full`` and ``input_empty``    at each corner
                               in the top
SRAM clock pins                ``clk``, ``rclk``, ``wclk`` of the 20 registers' mean
                               macros
============================== ===================================== ==========================

The stall's flag flops take their clock beside the nearest stage clock gate,
so the loop starts at the depth of the tree where it ends. The gates' depth
differs between the levels and scales with the corner, so each flag's
intended arrival is the arrival at the clock pin of the clock gate on its own
clock net, at each corner. In context the tile's gates sit 77.2 ps before its
registers' mean at SS and 44.4 ps at FF (flat check, commit 9f195de, the same
in all eight tiles). The views with the flat gate depth give 66.6 ps at SS
(183.1 less 116.5 ps) and about 39 ps at FF. The top's gate copies are leaf
drivers of its local trees (Clock tree), one level above the registers, so
the top's flags sit only a few ps before the mean: 11.0 ps at SS and 9.1 ps
after it at FF on clean run 6's routed database, where the tiles' hazard
flops' gates sat 69.8 to 97.7 ps before the mean at SS. The figures in context
of the tile therefore do not serve the top. The clock skew check
(``scripts/clock_skew.tcl``) reads each flag's gate arrival in the same
session and fails a flag that has no clock gate on its net. Held to the
tile's fixed 77.2 ps instead, the top's two flags read 65.4 ps late at SS on
that database and the skew across the hierarchy 101.9 ps, where the gates'
own arrivals give 88.7 ps.

The SRAM clock pins are held to the registers' mean. The macros' typical view
gives 218 ps from clock to read data and 50 ps of setup and of hold at every
input, with 10% of derate each way. At FF a macro input needs 55 ps of hold,
8 ps of uncertainty and about 11 ps of clock derate against a minimum data
path of about 48 ps, and more for any skew between the launching register and
the macro clock pin. That launch-to-macro skew is budgeted at 20 ps at FF.
The two share the column tap, so the taps and pin lines drop out of it.
Each input then needs about 46 ps more, which is two delay cells
(``HB4xp67_ASAP7_75t_L`` and ``HB2xp67_ASAP7_75t_L``) on each accumulator
input, about 3,400 cells in the spine bands. They cost about 115 ps at SS,
which leaves about 180 ps of the 0.4 ns outside the tile for the pair channel
(400 less 55, 30, 18 of clock derate and 115 ps), to be confirmed in the
tile's port budget. The stack and edge-list inputs launch from the head's
local tree and need one or two cells.

We keep the macro clocks at the mean rather than make them an early group of
about 40 ps at SS (23 ps at FF) with one cell per input, which would cost
about the same setup. The read path does not need the 40 ps, since 240 ps
with derate and the channel fit the 0.4 ns that the tile's ``acc_rdata``
budget leaves outside the tile. The cells can be sized per input after
extraction, and the skew check keeps one early group. These timing figures
rest on the macros' typical-only views and are estimates.

Scan links
~~~~~~~~~~

A scan link between flops on different local trees sees their skew and the
derate of their unshared clock path. ``SDFHx1_ASAP7_75t_L`` gives 25.1 ps
from clock to QN at FF against 2.8 ps of hold at SI, so a link without skew
keeps 14 ps after the 8 ps uncertainty. A link from a tile in column 0 to one
in column 3 at the budgeted skew would need about 86 ps of delay at FF, three
delay cells. Route 3 stitched the top's core flops in strips by location and
ended 2.9 ps short of hold at FF on a scan link. We put lockup latches on these links instead
of hold buffers:

* Core chain c runs from ``scan_in[c]`` eastwards along the spine and
  returns to ``scan_out[c]`` from the east strip. It takes a sixteenth of each
  region's flops (chains 0 to 7 the northern shares and the north tiles, 8 to
  15 the southern), and in each tile column, after that column's flops, tile
  chain (c + 2 x column) mod 8 of its tile, so it enters each of its four
  tiles once. The head's shares take up the rounding, and the chains differ
  by at most two flops. Chain 16 holds the ``axi_clk`` flops.
* A ``DLLx1_ASAP7_75t_L`` latch, transparent while its clock is low, stands
  on every link whose two ends hang on different taps: after each tile's
  eight scan outputs (64 in all), and where a chain passes from one region's
  flops to the next region's (16 on clean run 7's placement, from the head
  to column 0). Chain 16 has none, since one local tree serves every
  ``axi_clk`` register.
* The stitching after the first global placement, and a pass after detailed
  placement (``scan_lockup.tcl``), latch every link that crosses a region
  boundary at that point. Once the clock tree is built, the chains are
  ordered again before hold repair (``flow/cras_top/scan_order.tcl``). Each
  chain keeps its tiles, its ports and its count of flops in each region. A
  region's flops are taken in the chains' order, north to south, grouped by
  their leaf driver (a leaf buffer or gate copy), and cut into the chains'
  shares in turn, so that a leaf group is split only where a share ends. Each
  flop goes to the region in which it was placed, and the latches behind
  flops are made again where the new order crosses a tap, each clocked from
  its launching flop's own leaf net, or, where that leaf is a gate copy, from
  the clock into the copy, so that a latch takes ``clk`` through buffers
  alone. On clean run 7's placement this cut the
  links between leaf groups from 3,462 to 546 and the latches from 199 to 80.
* The tile's eight chains keep their flops and are ordered by leaf group in
  the same way after the tile's tree (``flow/scripts/scan_order.tcl``): 1,318
  links between leaf groups became 386 on clean run 7's placement.
* From the latch on, a latched link keeps about half the shift period (5 ns)
  of hold margin. The segment from the launching flop to its latch is an
  ordinary hold check at the same edge. Behind a flop the latch shares the
  flop's leaf. Behind a tile, the tile's last scan flop sits on the tile's
  tree and its latch on the column's local tree, up to about 39 ps apart at
  FF within the Skew budget. The flow's hold repair covers that segment like
  any other link, since the flow's constraints leave ``scan_en`` free.
* At the functional period a latch's path to the next scan input has half a
  cycle. Only shift mode uses it, at 10 ns, so the flow's constraints leave
  its setup untimed and keep its hold, and the sign-off shift mode times
  both. The functional sign-off constraints leave that setup untimed as
  well: functional mode holds ``scan_en`` at 0, and each latch reaches only
  scan inputs whose scan enable comes from ``scan_en``
  (``scripts/lockup_links.tcl`` proves this on the final database). Clean
  run 6's routed database read -204.9 ps at SS there before.
  The scan shift simulation passes through the latches with every clock pin
  lagging 0.2 ns per region eastwards, a region being the band of the core
  that one of ``clk``'s local trees serves. Every ``axi_clk`` register lags
  as the region of that clock's one tap, in the head, wherever it is placed.

The RTL still joins each tile's chains, and the stitching replaces those
joins.

Hold margins
~~~~~~~~~~~~

Hold repair after the tree and at the global route works to a margin that
covers what extraction takes from the estimate it reads. The margin is set by
class of endpoint (``flow/scripts/hold_margins.tcl``), from the difference of
hold at FF between each estimate and extraction on Release 1.1's final
databases (``scripts/hold_estimates.tcl``, run record Hold margins by class).
A scan link whose two flops share a leaf driver keeps 14 ps or more at FF
without a buffer, and its estimates read it at most 2.8 ps (tile) and 9.5 ps
(top) better than extraction, 1% of them more than 1.7 and 4.4 ps. Such links
take 8 ps, so that they need no buffer, and the ECO stage's threshold swaps
mend the few that extraction leaves short.

====================================== ========== ==========
class (endpoint, launch)               tile (ps)  top (ps)
====================================== ========== ==========
scan link on one leaf driver           8          8
scan link between leaf drivers         15         20
functional path                        15         20
SRAM input                                        12
port                                   15         15
scan input port to first chain flop               30
====================================== ========== ==========

The other classes read up to 9.1 ps (tile) and 34.4 ps (top) better before
routing than extracted. SRAM inputs read up to 20 ps better at placement but
at most 10.5 ps better on the global route, whose repair is the last before
routing, so they take 12 ps; an input that the tree stage's repair leaves
short on its coarser estimate is mended at the global route. At the global
route, an endpoint on a register that the clock-pin slew pass will buffer
(Clock tree), launched from one that it will not, takes 30 ps more: cras_top
route 14's buffer clocked its registers about 30 ps later, and a scan link
into one of them, repaired before the buffer went in, missed hold in
sign-off by 0.86 ps at FF. The tile's 15 ps keep the 4 to 6 ps by which hold
inside the tile reads worse in the flat timing than alone. At the top, the
paths from the 17 scan input ports into the chains' first flops take 30 ps:
ports read up to 32.2 ps better on the global route than extracted (1% of
them more than 28.5 ps), and in run G the path from ``scan_in[0]``, repaired
to 15 ps, ended -0.16 ps at FF in sign-off after the ECO stage's swaps, with
three more scan input paths at 3.8 to 6.8 ps. The margins act
through a ``set_min_delay`` of the difference on each endpoint, which adds
exactly that much to its hold requirement, and live only while the repair
runs.

V1 corner spacing
-----------------

The kit's technology LEF gives V1 its spacing along and across the tracks
but not the DRC deck's corner-to-corner spacing (23 nm where both cuts have
a 5 nm M2 end-cap, 27 and 30 nm otherwise), so the detailed router can put a
V1 diagonally close to a V1 inside a standard cell. Every pair found so far
was the access via on the clock pin of a clock gate (``ICGx6p67DC`` of an
output FIFO entry, or a gate copy of the splitter's divider), 18 to 21 nm
from the cell's own V1 on its internal M2 strap. Sign-off's DRC judges a sample of 10 um windows at both levels (36 of
the tile's 66, 257 of the top's 1,281), so the ECO stage of each level
searches the whole routed block (``flow/scripts/via_corners.tcl``). It finds
every routed V1 diagonally closer than 23 nm to another V1 of a cell or a
net, and slides it along its M2 track, within the pin bar that it lands on,
to 24 nm, provided that it keeps 18 nm along and across the tracks to other
V1, and no less space than before to other M1 and to other M2 on its track.
The net's wire is written anew with only that via and its M2 point moved,
and the stage stops if any other raw value of the wire differs or if a pair
cannot be mended so. Where the router stacked a V2 on the V1, the V1 moves
alone and the V2, the M3 wire and the net's M2 at that point stay: the two
vias' M2 enclosures are both 28 by 18 nm, so they overlap into one
rectangle that is longer along the track by the move, and that end keeps
the space along the track as above. The tile is searched in its own stage, since its
abstract at the top has no V1.

Power grid and bumps
--------------------

The block has one supply pair, ``VDD`` and ``VSS``.

============ ====================================================================
level        grid
============ ====================================================================
tile         M1 and M2 rails on every row, M5 straps 0.12 um wide every 10.8 um,
             which are the tile's supply pins
top          M1 and M2 rails, M5 and M6 straps every 5.4 um over the standard
             cells, M7 at the same pitch, M8 and M9 straps 1.6 um wide every
             6 um, with the supply pins on M9. The M6 straps join the tiles'
             M5 straps.
SRAMs        M5 straps every 2.16 um across the macros' M4 rails, with a 1 um
             halo, tied to the top's M6
============ ====================================================================

We model the chip's bumps as 16 um pads on M9, one 50 um grid for each rail.
The VSS grid is offset by half a pitch both ways, so neighbouring bumps are
about 35 um apart, and the VDD grid has a row on the spine's centre line,
where the accumulator macros draw most of the current. On the top's core this
gives 33 VDD and 48 VSS pads. ``flow/cras_top/power_sources.py`` writes their
feed points, under each pad on the M9 straps, into
``signoff/cras_top.sources.toml``.

Static IR drop is at most 3% per rail. Because the tile's drop adds to the
top's at every tile, the share is 0.5% inside the tile and 2.5% at the top,
which are the locked limits of the two levels. The macros are taken at 3 mW
for each 128 x 64 macro and 5 mW for each 256 x 128 macro, which is 48 mW in
the accumulator row, 6 mW for the stack and 10 mW for the edge list. The drop
is analysed at the typical corner (0.7 V) with the power of the sustained
workload.

========== ============ ========================== =================================
rail       tile         top                        sum against 3%
========== ============ ========================== =================================
VDD        0.38%        1.57% (11.0 mV)            1.95%
           (2.65 mV)
VSS        0.42%        1.81% (12.6 mV)            2.23%
           (2.94 mV)
========== ============ ========================== =================================

The tile's figures are from the sign-off of tile ECO 1 (commit 09133b3) and
the top's from the sign-off of top route 3 (commit 7ca43d5), where both worst
points lie at a clock delay buffer in the head. The SRAM powers are the stated
figures and their views are typical only, so the drops are estimates.

Timing budgets
--------------

============================== ============ ==============================================
interface                      budget       note
============================== ============ ==============================================
``seg_valid``, ``seg_data``    0.45 ns in   straight into the input register
``seg_ready``                  0.45 ns out  from a flop
``pix_valid``, ``pix_data``    0.65 ns out  from two output banks through a select flop
``pix_ready``                  0.65 ns in   reaches only the FIFO's output stage
AXI4-Lite                      50% of 2 ns  north edge, on ``axi_clk``
scan                           50% of 10 ns shift mode; 0.2 ns in ``func``
============================== ============ ==============================================

The budgets count from the mean clock arrival over the top's own registers,
at each corner, as the top's sign-off computes it. There the tiles and the
SRAMs are macros, so the SDC helper averages the top's registers alone, each
taken midway between its early and late arrival, and counts every budget from
the register nearest that mean, in one session for each corner. The flat timing
check counts the top's budgets from the same register at each corner. It
keeps the clock out of the tiles and the SRAM clock pins while the
constraints are read, and then times every path of both levels. The tile's
own budgets belong to its sign-off and do not enter the flat check.

We do not count from the mean over both levels. The tiles' registers are
19,480 of the 27,431 clock pins in that mean, and they arrive earlier than
the top's, so it moves with the skew across the hierarchy, which the top's
ports never see. On clean run 5 it lay 9.9 ps before the top's mean at FF
(415.6 against 425.4 ps) and 19.3 ps before it at SS (685.5 against
704.8 ps). That alone made the flat check read hold on ``pix_ready`` 9.7 ps
worse than sign-off (run record Flat check reference).

A port's budget counts from the registers' mean late arrival, while the port
register is timed with its own early arrival, so the two 5% derates take
about 10% of the insertion from each port path. That was about 70 ps on the
route 3 tree (690 ps at SS), about 52 ps at SS and 32 ps at FF on the
tree stage of the built structure (515 and 324 ps, Clock tree), and about
40 ps on the plan's 411 ps. The flops behind ``pix_ready`` (the head select and its
eight copies that select the pixel data, the full flags of the FIFO's output
banks, and the credit flop) are therefore held within 25 ps of the mean at
the slow corner, as every port register is, and their cells are placed at
the pin, except the eight copies, each beside the middle of its 24
``pix_data`` pins. The minimum input delay of ``pix_ready`` is 0 ps from the
mean, so its paths to flops at the mean need hold delay of their own. The
tree stage's hold repair gives it on placement parasitics, but the global
route read those paths 20 to 30 ps worse (run record Top clock tree 6), and
the flow's estimate leaves them a window of about 27 ps between hold at FF
and setup at SS.
After routing, the window is a few ps: clean run 3 ended -0.86 ps of hold
at FF on a head select copy whose leaf arrives about 30 ps after the mean at
FF but 8 ps at SS. A threshold step up of a data cell on these paths costs
3 to 4 ps of setup at SS for each ps of hold at FF.

The ECO stage therefore times the endpoints within 20 ps of failing one
corner a session first, as sign-off does (``eco_reference.tcl``): with both
corners in one session the SDC helper counts the port budgets from one
reference register for both corners, which on clean run 4's database lay
1.6 ps later at FF than the fast corner's own, and the stage read hold on
``pix_ready``'s paths up to 2.5 ps better than sign-off. Each endpoint is
held to the margins as the one-corner sessions read it: 1 ps of hold at FF
and 1 ps of setup at SS. A swap into or out of a cell whose timing arcs
differ between the two corners' libraries (the fast corner's RVT XNOR2,
XOR2 and HAxp5, of a later release of the kit's library) is judged with
1 ps less hold gain, since the two-corner session times it through the slow
corner's arcs. After the hold swaps and the capture leaf swaps, a balance
step tries each cell on the worst hold and setup paths, and their capture
leaf buffers, one threshold up and down, and keeps the step that most
raises the lesser of the two slacks less their margins: on clean run 4's
database it put four head select flops on SLVT (a shorter setup time at SS
for little hold at FF) and met every copy (run record Top route 9 ECO B).

Stall loop
~~~~~~~~~~

The loop runs from a flag flop through its partition's pin, the OR at the
spine's centre and the distribution to every tile pin, to the enables of the
stage clock gates in every tile and in the top, in one cycle.

=========================================================================== ========
item at SS                                                                  budget
=========================================================================== ========
setup uncertainty                                                           30 ps
data derate                                                                 40 ps
skew and clock derate between any flag flop and any gate                    80 ps
flag flop to its tile pin                                                   80 ps
top, tile pin to every tile pin and to the top's gate enables               350 ps
tile, its pin to its gate enables                                           300 ps
left                                                                        120 ps
=========================================================================== ========

Both gate-enable lines include the gates' early clock and their setup.

The skew line's 80 ps is derived in Clock tree, from 29 ps of clock derate,
the tile clock pins' 20 ps and the gates' spread and depth match. The tiles' ``stall`` input is budgeted at 0.67 ns
from the registers' mean, which leaves the tile its 0.30 ns, and ``hazard``
at 0.82 ns out, which leaves 0.08 ns to the pin.

The top's leg has been measured well over its line, and we keep the plan's
350 ps. Top placement 3 (commit d84845f) read 644 ps in the top with ideal
clocks inside the tile, and top route 1 at global route (commit 62876a8) read
650 ps from tile 7's hazard to tile 3's stall pin, with two buffered wires of
110 to 120 ps each, because the OR of the ten flags sits far from the eastern
tiles. The final report of top route 3 (commit 4b64b20) reads 494.7 ps from
tile 4's hazard pin to tile 6's stall pin, and the loop met there by
+67.1 ps, since the flags' early clocks and the tile's own legs left room. The
flat timing across the hierarchy (tile ECO 1 with top route 3) reads the stall
+49 ps at SS.

The top's leg is routed on M6 and M7. Its nets (the combinational fan-in of
the tiles' ``stall`` pins from the flag flops and the tiles' ``hazard``
outputs on, 27 nets) are marked as clock nets before the global route, so
that the router gives them the clock nets' layers. Left to the router they
ran on M2 and M3 for 35 to 142 um each, and clean run 11's top missed
the loop by 21.1 ps at SS in the final stage, where its global route had read
+51.4 ps. With the mark, Release 1.3 (clean run 12) reads the loop at
+137.9 ps on the global route, +190.1 ps in the final stage and +150 ps in
the flat timing across the hierarchy at SS (run records Top branch bands,
Clean run 11 and Clean run 12).

Broadcast
~~~~~~~~~

``cras_bcast`` registers each piece at the spine's centre and every tile
registers it in the next cycle, so the depth from the splitter to every
tile's input register is the same. The cycle is split 0.5 ns in the top, from
the broadcast registers to the farthest tile's ``bc_*`` pins (about 175 um to
columns 0 and 3), and 0.5 ns in the tile from its pins to its input
registers, as the tile's port budget states. The drain's ``dr_*`` inputs and
the ``gray_*`` outputs take the same split. The flat timing reads the
broadcast +37 ps at SS (tile ECO 1 with top route 3). The broadcast
registers are port registers and are held to the 50 ps port-register skew,
which route 3 missed with ``bc_ya`` registers 61 ps late.

Clock skew across the hierarchy is at most 100 ps, and SLVT is at most 28% of
cells.

RTL freeze
----------

The RTL is frozen at commit 39b6c64. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Changes since the freeze:

* ``cras_out_fifo`` presents its first two rows from two output banks, and
  ``pix_ready`` only moves the head select, the banks' full flags and the
  credit flop. A bank that empties refills in the next cycle from registered
  state, while the other bank is presented, so one row per cycle still leaves
  with ``pix_ready`` held high. The store keeps ``OUT_FIFO_DEPTH - 2`` rows.
  The top's sign-off run on route 1 missed setup at SS by 130 ps from
  ``pix_ready``, which fanned out to the enables of every output flop, and
  a form that only moved the select in front of that fan-out still missed by
  54 ps after the clock tree. The handshake at the ports is unchanged.
* ``cras_out_fifo`` selects the pixel data with eight copies of the head
  select, one for each tile's 24 bits, kept apart in synthesis. In the
  release run (top route 4) the single select drove all 192 ``pix_data``
  multiplexers through five buffer stages, 147 ps of the 357 ps from its
  clock to ``pix_data[111]`` at SS, and the port met by 17.8 ps only because
  the select's clock arrived 51 ps before the registers' mean, which broke
  the port-register skew and, on the net it hung from, the clock-pin slew.
  With its clock at the mean the port would have missed by about 33 ps. The
  handshake and the data at the ports are unchanged.

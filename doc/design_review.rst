Currawong-RAS design review
===========================

Before design work the plan was checked against the requirements by working
concrete cases through it, and every fault that could be shown with a failing
case is listed below with its fix, which the specification now carries.

The benches below run against the RTL and pass. Every top-level run compares
each gray row with the model's rows in ``tests/cases``. The last column of
the findings table names the benches and the layout runs that cover each
finding. The layout figures are from the sign-off of tile ECO 1 (commit
09133b3), the sign-off of top route 3 (commit 7ca43d5), and the project's own
checks on those final databases (Runs).

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - bench
     - command
     - runs
   * - top level
     - ``sh tb/run_bench.sh``, and ``RAND=1`` for random start states
     - twelve runs, named in ``tb/cras_tb.sv``: ``workload``, ``random``,
       ``degenerate``, ``rows``, ``tolerance``, ``backpressure``, ``dry``,
       ``core_reset``, ``axi_reset``, ``both_resets``, ``axi`` and
       ``stalls``
   * - tile
     - ``make -C tests/tile run``
     - eight cases: ``random``, ``edges0``, ``edges7``, ``bypass``,
       ``bypass_stall``, ``stall``, ``drain`` and ``reset``
   * - head
     - ``tests/head/build.sh``, then ``tests/head/run.sh``
     - 65 runs, twelve cases under five stall modes and five more, four of
       them with a core reset in mid-traffic
   * - spine
     - ``tests/spine/run.sh``
     - ``throughput``, ``windows`` and ``random`` on the broadcast, drain
       and output FIFO, ``registers`` on the registers and counters

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two pieces reach row 12 on consecutive cycles, where one chord ends and
       the next starts. The second reads the row before the first has written
       it and overwrites the first sum, or adds to the previous render tile's
       sum if the first carried ``bc_first``.
     - serious
     - The add stage compares buffer and row with the three pieces between
       read and write and adds the newest matching sum. A first piece with no
       match adds to zero.
     - Top bench ``rows``, same-row pieces back to back, then a second pass
       with drain stalls moved against them and both buffers reused over
       stale sums. Tile cases ``bypass`` and ``bypass_stall``, distances 1 to
       5 with and without ``bc_first`` in both buffers.
   * - R2
     - A read issued in the cycle before a stall returns at the stalled edge
       and overwrites the data that the held consumer has not used. Two rows
       are corrupted for each drained row, and a popped stack entry is lost.
     - serious
     - A read-data queue behind every macro read port, popped only when its
       consumer advances, and a capture register of the drain's own. The
       stack queue holds two entries and the edge list's three, one for each
       request that it keeps ahead of the subdivider. The tile's queue holds
       three, because a piece's read is issued as it enters stage 7 and its
       data is added in stage 9 (specification, section Tile).
     - Top bench ``stalls``, small render tiles back to back so that drains
       and ``drain_full`` fall against rendering under varied sinks.
       Tile case ``stall``, stalls at every offset from a read. Seven of the
       eight tile cases fail with a two-entry tile queue. Head runs with
       ``+stall=stack`` and ``+stall=records`` on every case.
   * - R3
     - After reset the first chord enters the divider, no piece is ready,
       ``input_empty`` holds the pipeline and the chord never leaves.
     - serious
     - ``input_empty`` is raised only when the subdivider, chord queue,
       divider, splitter, broadcast and tiles hold no work and no render tile
       waits. Bubbles travel with ``bc_valid`` low.
     - Top bench ``dry``, input that runs dry in mid render tile and at its
       end, then resumes. Head case ``dry``.
   * - R4
     - The 64 drain stalls of a render tile fall in the denominator of
       ``step_rate_pct`` with no step, so it reads 2048 / 2112 = 97%.
     - serious
     - ``STEP_ELIGIBLE`` counts only cycles with the stall low. The stall
       still holds every pipeline register of the top.
     - Top bench ``workload`` fails unless ``STEP_DONE`` equals
       ``STEP_ELIGIBLE``, and prints ``step_rate_pct`` 100.0. Head case
       ``busy`` with ``+rates``.
   * - R5
     - The stall loop of 0.10 + 0.45 + 0.35 ns left 70 ps for 30 ps of
       uncertainty, about 43 ps of derate and up to 100 ps of skew between a
       flag flop in one tile and a gate in another.
     - serious
     - 0.08 + 0.35 + 0.30 ns with 30 ps uncertainty, 40 ps data derate and
       50 ps of skew and clock derate, leaving 0.15 ns. The top's own gates are
       in the budget, and the tiles' clock pins are kept within 20 ps.
     - Flat timing across the hierarchy at SS and FF
       (``scripts/flat_timing.sh timing``, tile ECO 1 with top route 3): the
       stall meets by 49 ps at SS. The top's own final report of route 3
       reads the loop at +67.1 ps. The tile clock pins are 30.6 ps apart at
       SS in the clock skew check (commit 9f195de), over the 20 ps, and stand
       in ``signoff/pending``.
   * - R6
     - With no asynchronous reset in the scan flops, ``seg_ready`` and
       ``pix_valid`` keep their values for cycles after the pin falls.
       Gating them with the raw pin would take the raw reset past the
       synchronizers.
     - serious
     - The specification, section Clocks, resets and test, gives the latency
       from pin to ports and what a transfer in that window becomes. The handshakes are low from the
       synchronized reset until the pipeline behind each port is clear.
     - Top bench ``core_reset`` (in a segment transfer, in a drain burst,
       with the output FIFO full), ``axi_reset`` (idle, in render tiles, with
       a read or write in flight) and ``both_resets`` (both resets in each
       cycle of an AXI transfer, together and staggered), each at its
       minimum length and followed by an access in the first cycle after it
       ends.
   * - R7
     - During reset ``input_empty`` kept every gate closed, so first-touch
       bits set before a mid-tile reset survived it and the next render tile
       in that buffer added to stale sums. After a scan shift the bits are
       random.
     - serious
     - Every clock gate opens while its domain is in reset, every flag resets
       to 0, and the minimum reset length covers the synchronizer, the flag,
       the stall distribution and the pipeline depth.
     - Top bench ``core_reset``, a reset in mid render tile with rows
       touched, then a render tile into the same buffer. ``stalls`` raises
       test mode and shifts in mid-traffic, then applies both resets and
       checks the next render tile. Tile case ``reset``. The chains exist
       only in the netlist, so the random state after a real shift is
       reached only by gate-level runs from random start states, which are
       not part of this table.
   * - R8
     - About seven rows are in flight between the drain's issue and the east
       edge, and ``pix_ready`` returns two cycles later, so a skid buffer
       lost rows when ``pix_ready`` was low for three cycles or more.
     - serious
     - The drain issues against credits for an output FIFO as deep as the
       round trip (``OUT_FIFO_DEPTH`` = 13 with the registered credit
       return, about 4,300 cells in the east strip).
     - Top bench ``backpressure``, ``pix_ready`` low for 1 to 20 cycles
       behind each of the 64 rows of a burst and before a burst, a stop of
       100 cycles with the drain waiting for credits, and a stop of over
       3,000 cycles with render tiles queued behind the stopped drain until both
       edge-list halves are closed. Spine runs ``throughput`` and
       ``windows``.
   * - R9
     - With VDD and VSS alternating on one 50 um grid, each rail had one bump
       per 5,000 um2, which gives about 2.6% at 1.6 W/mm2 against a 2% share.
     - serious
     - One 50 um grid for each rail, the two interleaved, a bump row over the
       spine's macro row, and the 3% shared as 0.5% in the tile and 2.5% at
       the top.
     - Static IR drop in sign-off at both levels with those bumps and the
       macro powers: 0.42% in the tile (tile ECO 1) and 1.57% on VDD and
       1.81% on VSS at the top (top route 3). The macro powers are typical
       figures, so these are estimates.
   * - R10
     - The spine macros have all their pins on one short side, so they cannot
       face the tiles to the north or south.
     - minor
     - Each tile's pair is placed as MY and R0, with the pins facing a channel
       of 6 to 10 um that runs to the tile's accumulator pins.
     - The floorplan check (macro orientation and accumulator pairs) passes
       on the final databases of tile ECO 1 and top route 3: all 20 SRAMs R0
       or MY, eight pairs MY and R0 with 8 um channels under their tiles.
   * - R11
     - Nine or ten columns need a third macro in each tile, 26 macros against
       the 20 required.
     - minor
     - ``COLUMNS`` is chosen within 6 to 8, and the clipping and the output
       bus are derived from it. The first synthesis of the tile (run record
       Tile trial synthesis and the choice of COLUMNS) counted 34,194 cells
       at 8 columns, 30,072 at 7 and 26,523 at 6. Six lies nearest the
       planned 24,000, so ``COLUMNS`` is 6, the render tile 48 x 64 pixels
       and the output 192 bits. The 96-bit accumulator row leaves 32 bits of
       each row of the macro pair unused.
     - No test of the macro count. The RTL holds exactly two accumulator
       macros per tile. The model, the cases and the top bench follow
       ``COLUMNS``, and a model test checks it against ``cras_pkg``.
   * - R12
     - A 50 ps clock offset on the macros shrinks to about 27 ps at FF and
       took half the skew limit.
     - minor
     - No offset. One delay cell on each of about 1,700 macro inputs, with
       room kept in the spine bands.
     - Hold at FF in the top's sign-off timing, and the skew across the
       hierarchy. In top route 3 hold misses by 2.9 ps at FF on one scan
       link, not at a macro input, and the skew across the hierarchy is
       257.2 ps at SS (commit 9f195de). Both stand in ``signoff/pending``.
       Hold at the macro pins rests on their typical views and is an
       estimate.
   * - R13
     - Counters and sticky bits on ``axi_clk`` miss a one-cycle core event
       that falls between two of its edges.
     - minor
     - They count and latch on ``clk``.
     - Top bench ``workload`` (counters) and the ``OVERRUN`` checks of
       ``degenerate`` and ``axi``. Spine run ``registers``.
   * - R14
     - ``piece_rate_pct`` counted drained rows in cycles outside its
       denominator.
     - minor
     - ``PIECE_GOOD`` counts the cycles with a piece held in which it was
       issued or a drain read stalled it.
     - Top bench ``workload`` fails unless ``PIECE_GOOD`` equals
       ``PIECE_HELD``, and prints ``piece_rate_pct`` 100.0.
   * - R15
     - A render tile of 256 records without ``last`` hung the input or wrapped
       the write pointer.
     - minor
     - It is closed at its 256th record, and ``ERROR.OVERRUN`` is set.
     - Top bench ``degenerate`` reads ``OVERRUN`` clear before each 256th
       record without ``last`` and set after it, clears it and checks the
       rows that follow. ``axi_reset`` keeps it across an AXI reset. Head
       case ``overrun``.
   * - R16
     - ``P0 - 2*P1 + P2`` needs 19 bits, and on 17 bits an extreme curve
       passes as flat.
     - minor
     - The flatness test works on 19 bits.
     - Top bench ``tolerance`` compares every row with the model at a
       programmed ``FLAT_TOL``. The case of ``random`` holds six curves whose
       second difference needs more than 17 bits, and so does the head case
       ``outside``.
   * - R17
     - ``acc + 1024`` wraps in 16 bits for full cover at dose 248 and drains
       as gray 0.
     - minor
     - The sum is formed in 17 bits.
     - Top bench ``degenerate`` (full cover at dose 255) and ``random``
       (doses 243 to 255). Every tile case draws doses 240 and 255.

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each has a directed check in the top bench, which prints a ``CHECK`` line by
the name in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A blank render tile between two that share buffer A lets the third
       one ask for buffer A while the first one's last pieces are still in
       the pipeline. A stall raised then would hold the pieces that the
       drain of buffer A waits for, and the block would hang.
     - serious
     - Held for the plan, not for the design: ``drain_full`` is raised only
       for a buffer whose drain has started. A buffer still in the pipeline
       is waited for without a stall.
     - ``drain_full`` in ``degenerate`` (a 511-step last curve, a blank
       render tile, then buffer A again) and ``drain_full with a slow
       drain`` in ``backpressure``. A copy of the RTL that raises the flag
       early hangs both runs.
   * - S2
     - A ``FLAT_TOL`` write for the next render tile reached a render tile
       already queued in the edge list, since the value was latched when the
       subdivider started a render tile.
     - serious
     - Fixed. Each record takes ``FLAT_TOL`` when the port accepts it, and a
       render tile keeps its first record's value (Edge list and
       subdivider). A start waits for every context to be idle, so one
       render tile never sees two tolerances.
     - ``tolerance per render tile`` in ``tolerance``, four render tiles
       whose rows differ under each other's value. The head unit bench
       checks the value at every render-tile start.
   * - S3
     - An exact area between unrounded cut points cannot be matched by a
       finite slope, so model and RTL could differ on rare ties.
     - serious
     - Held for the plan, not for the specification: slopes, row cuts and
       column crossings are rounded to stated fraction bits, and the area
       is exact between the rounded points (Arithmetic).
     - ``precision`` in ``rows``: the thin piece from (0.25, 0) to
       (2.5, 1/256), its reverse and the chord from (0, 0) to (1, 3), each
       on a gray threshold. Model tests state the hand-worked values.
   * - S4
     - The top's IR run had loads for the SRAMs only, and none for the
       eight tiles.
     - serious
     - The sign-off's drop analysis at the top takes each hardened tile's
       power from the tile's own power run and adds it at every instance.
     - The top's sign-off IR figure of top route 3: 1.57% on VDD and 1.81%
       on VSS against 2.5%.
   * - S5
     - 256 pieces of 1/256 pixel height at dose 255 each round up to 128
       units, so a full-dose pixel sums to 32768, wraps and drains as 0.
     - serious
     - Fixed. The drain reads codes 0x8000 to 0x8FFF as positive, which
       bounds the dose-weighted winding at -224 and just under +288
       (Accumulator and gray).
     - ``full-dose carry`` in ``rows``, and model tests. The drain before
       the fix fails it.

Clock structure review
----------------------

The clocking section of the specification was read against the requirements
alone, and its cases were worked with OpenSTA on the kit's Liberty (LVT, SS,
TT and FF). The fixes are in the specification's Clock tree section. No run
has built the planned tree yet, so the last column names the run that touched
a case, where there is one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Skew at SS and FF. A single 100 ps offset for the flag flops leaves
       them 41 to 74 ps late at FF, over 50 ps each way, because the gates'
       depth scales with the corner. The tile's insertion in context is
       10.6 ps over its views against a 5 ps line, and the tile register
       figure was a spread (26.0 ps), not a deviation. HB padding would end
       a local tree up to 8 ps early at FF.
     - serious
     - Each flag flop's intended arrival is its gate's arrival at each
       corner (77.2 ps before the mean at SS and 44.4 ps at FF in context),
       with the top's gates at the tile's depth. Local trees are set to the
       tile's insertion in context (193.7 ps at SS) and padded with buffers.
       The tile register figure is its largest deviation, 14.6 ps at SS.
       The tile register then totals 40 ps at SS and 32 ps at FF.
     - No run covers it yet. The flat clock skew check of top route 3 and
       tile ECO 1 (commit 9f195de) shows the fault, and that check still
       holds the flags to 100 ps.
   * - C2
     - Hold at the SRAM inputs at FF. One HB4 gives 33 to 39 ps, while an
       input needs 26 ps with no skew, 46 ps at 20 ps between the launching
       register and the macro clock, and 88 ps at the budgeted 62 ps. The
       plan of one cell on each of about 1,700 inputs (R12) understated the
       count and the setup cost two to three times.
     - serious
     - A launch-to-macro skew budget of 20 ps at FF, and two cells (HB4 and
       HB2) on each accumulator input, about 3,400 cells and 115 ps at SS.
       An early macro clock of about 40 ps would cost the same setup, and
       is not taken because the read path does not need it.
     - No run covers it yet. These figures rest on the macros' typical-only
       views.
   * - C3
     - Scan links between taps. A link keeps 14 ps of hold at FF with no
       skew. From a tile in column 0 to one in column 3 at the budgeted skew
       it needs about 86 ps (three HB4), over about 150 to 200 links.
     - minor
     - A fixed chain order along the spine, and a lockup latch at each
       tile's scan outputs and at each crossing between top local trees,
       about 100 latches. This is a plan and is not in the RTL or the flow.
     - No run covers it yet. Top route 3 ended 2.9 ps short of hold at FF on
       a scan link, on the builder's tree without latches.
   * - C4
     - ``axi_clk`` phase. A copy of the head's 289 um branch cannot reach
       the head's tap 392 um from the pin. Without the 103 um rise
       ``axi_clk`` arrives about 63 ps early at SS and 40 ps at FF. The
       insertion table had no ``axi_clk`` row.
     - minor
     - ``axi_clk`` runs on a copy of the whole 392 um path with the same
       repeaters, its local tree is padded with buffers, and the insertion
       table has its row. The constraints assume no skew between the two
       pins, and the two trunks are routed with a shield or a free track.
     - No run covers it yet. Top clock tree 5 moved only ``clk``'s sinks.
   * - C5a
     - Stall loop skew line. Its 50 ps held the derate (29 ps) and the tile
       pins (20 ps), but not the spread of gate arrivals (10 to 15 ps), the
       tile's shift in context at gate depth (7 ps) or a gate depth
       mismatch between levels (up to 33 ps), 71 to 104 ps in all.
     - minor
     - Top gates at the tile's depth, and an 80 ps line taken from the
       150 ps left, which keeps 120 ps. This replaces R5's 50 ps line. The
       stall loop's own table in the specification still shows 50 ps.
     - No run covers it yet. Top route 3 met the loop by 67.1 ps on the
       builder's tree.
   * - C5b
     - Tile clock pin window. The skew table allowed taps at 5 ps and the
       pin at 10 ps each way, a 30 ps window against the stated 20 ps.
     - minor
     - The pin line is 5 ps each way against its tap, so taps and pins give
       the 20 ps window. The flat clock skew check measures the window as a
       figure of its own.
     - No run covers it yet. Top route 3 read 30.6 ps at SS and 32.8 ps at
       FF on the builder's tree (commit 9f195de). Top clock tree 5 ran the
       trunk and taps only, at the tree stage, with the pins on the west
       edge.
   * - C5c
     - Port-register skew. The planned 30 ps equals the top register
       budget at SS (22 ps at FF), and the port-path derate is 10% of the
       insertion as stated.
     - none
     - Holds. The four ``pix_ready`` flops meet 10 ps if they share a leaf
       driver.
     - No run of the planned tree yet. Top clock tree 4 moved late port
       registers up the builder's tree, made the latest later (879.5 to
       901.6 ps) and was reverted. On the builder's tree, clean run 2
       (cras_top route 5) held every port register within 48.5 ps at
       sign-off by moving port registers alone, by midpoint, at the tree
       (run record Top clock tree 6).
   * - C5d
     - Clock pin slew. A clone gate that takes the place of a buffer level
       and drives 45 fF gives 88 ps at TT as ``ICGx4`` and 73 ps as
       ``ICGx5``, over 60 ps.
     - minor
     - A gate copy that drives registers directly is ``ICGx6p67DC`` or
       larger (53 ps), or drives a ``BUFx8`` leaf. The 60 ps is a TT target
       only, and the ``BUFx8`` leaf gives 75 ps at SS.
     - No run of the planned tree yet. Top route 3 had 94 ps at TT on the
       pixel port registers raised one level; clean run 2 no longer raises
       them, and read 115 ps on the ``axi_clk`` reset synchronizer, about
       130 um of wire from its leaf. ``clock_reach.tcl`` buffers far
       registers: at a 65 um reach (top route 6) one FIFO leaf read 62.2 ps;
       at 45 um (clean run 3) another FIFO leaf, routed through about
       80 um of M2 and M3, read 72.9 ps on three registers. The global
       router keeps leaf clock nets on the signal layers, so the slew is
       now judged on the global route at TT (``clock_slew_grt.tcl``, over
       52 ps a leaf buffer): top route 8 and clean run 4 pass the clock
       items. The estimate cannot see the detailed router's tree of a
       leaf: one gate copy of 39 registers read 38 ps there and 64.7 ps
       after routing (scratch route 23), so the top's gate copies take at
       most 32 registers; Release 1.3 (clean run 12) reads 52.7 ps worst.
   * - C5e
     - Pin move. M6 is horizontal, so the 103 um rise and the 44.6 um stubs
       cannot run on it. The column tap on the spine's centre line falls in
       the macro row, and the equal branches need about 710 um of meander,
       most of it within 60 um of the spine's centre, with no stated track
       budget.
     - minor
     - The rise and stubs run on M7 at about the same delay. Taps and
       repeaters are placed at legal sites beside the macro row with equal
       stubs. The meanders are hairpins in the logic bands away from the
       broadcast and stall cells, at most nine M6 tracks at any x.
     - No run covers it yet. Top clock tree 5 kept the pins on the west
       edge.
   * - C5f
     - Measured column. Every measured skew figure is from the builder's
       tree of route 3, which the plan replaces, and the planned items for
       taps and routing have no derivation.
     - minor
     - The planned items are marked as estimates until a run with the
       scripted trunk from the south edge.
     - Top route 3, the builder's tree measured by the flat clock skew check
       (commit 9f195de). No run of the scripted trunk from the south edge
       yet.

Built clock structure review
----------------------------

The specification's Clock tree and Timing budgets now describe the structure
that the tree stage builds: a rise from the south edge, six branches of one
length, column taps that carry both tile clock pins, local trees of one
depth padded to the tiles' end, a copy of ``clk``'s path for ``axi_clk``, and
lockup latches on the scan links between regions. We worked its cases
through those sections against the requirements, using the specification's
own figures. A figure marked as derived is our arithmetic on those figures
and not a measurement. The built tree's figures come from the tree stage of
run record Top clock tree 7 on placement parasitics, so nothing after routing
is settled by them.

Skew is read as the specification defines it: the spread of every register
and SRAM clock pin about its intended arrival, with the flag flops at their
gate's arrival. On those terms the budget stays inside the 100 ps at both
corners, with the tree stage's offset between the levels included.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - skew across the hierarchy (ps)
     - SS
     - FF
   * - ``clk`` pin to a column's tap output (tree stage)
     - 298 to 301
     - 198 to 199
   * - tile clock pin from the ``clk`` pin (tree stage)
     - 309
     - not read
   * - tiles' end, the pin plus the tile's insertion in context (193.7 and
       112.7 ps)
     - 502.7
     - 317 to 321 (derived)
   * - top registers' mean (tree stage)
     - 515.3
     - 324.1
   * - top registers' mean after the tiles' end
     - 12.6
     - 3 to 7 (derived)
   * - tile register, each way (skew budget, with the stub at FF, case B2)
     - 40
     - 34
   * - top register, each way (skew budget)
     - 30
     - 22
   * - widest pair, derived
     - 82.6 (late top against early tile)
     - 68 (two tile registers)

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - Padding to the tiles' end. The structure says the local trees are
       shorter than the tile's insertion, so the tiles end last and take no
       pad. The tree stage shows the opposite. The top's registers average
       515.3 ps at SS, and the tiles end at 309 + 193.7 = 502.7 ps, so the
       top ends 12.6 ps later, past the 10 ps that the pads allow and on the
       side that pads cannot correct. The insertion table's row for top and
       tile registers gives the tiles the top's 515 ps. The skew still holds
       (82.6 ps at SS, table above). The offset moves the top's gates
       12.6 ps against the tiles' gates, over the 10 ps depth match of the
       stall loop's skew line, if the top's gates sit at the tile's depth
       below the top's own mean.
     - minor
     - State the offset in Clock tree (12.6 ps at SS, about 3 to 7 ps at FF)
       and give the tiles their own row in the insertion table. Add a skew
       budget line for the top's mean against the tiles' end (13 ps at SS,
       7 ps at FF), which takes the top register to 43 ps late at SS,
       still under 50 ps. A late region is pulled in by sizing its top and
       gate levels up, since a pad cannot help.
     - Run record Top clock tree 7 (tree stage). The skew across the
       hierarchy on a routed database of the built tree is not yet covered
       by a run.
   * - B2
     - Wire against cell scaling. The specification keeps a local tree
       within about 1 ps of the tiles at FF because pads scale 0.58 and the
       tile 0.582. That leaves out the 61 um stub from the tap to each tile
       clock pin, which only the tiles' path has (309 against 300 ps at SS,
       about 9 ps). A local tree balanced at SS matches those 9 ps with
       cells, so at FF it ends up to 0.42 x 9 = about 4 ps early against
       the tiles if the stub's delay is all wire. That is over the 2 ps line,
       and the tile register's total at FF becomes 34 ps (68 ps widest
       pair). The branches are also routed on any of M4 to M7 with no layer
       named, and the tree stage's 83 ps slower trunk, mostly M5's
       resistance against M6's, shows that two branches on different layers
       could differ by tens of ps after routing. That wire difference cannot
       be balanced at both corners by cell pads.
     - minor
     - Skew budget line for a local tree against the tile at the other
       corner: 4 ps at FF, with the stub given as the reason. Name one layer
       pair for all six branches and both trunks, or quote the tap spread
       after global route and extraction at SS and FF in Clock tree. The
       tile pins' FF arrival is still to be read.
     - Run record Top clock tree 7, which holds the global route and
       extraction figures. The tap spread after detailed routing is not yet
       covered by a run.
   * - B3
     - Derate on the built insertion. The stall loop's skew line and the
       port-path derate were set on the plan's 411 ps at SS. The tree stage
       reads 515.3 ps. With about 63 ps of pin buffer and rise shared, the
       unshared path from a head gate to a column 3 tile gate is about 355
       to 375 ps a side, not 285 ps, and its 5% each side is 36 to 37 ps, not
       29 ps (derived). The skew line then needs 81 to 85 ps against its
       80 ps. A port path loses 10% of the insertion, 52 ps at SS and 32 ps
       at FF, not the 40 ps that Timing budgets gives.
     - minor
     - Recompute the Clock pins table and the stall loop from the tree
       stage's insertion: a skew line of 86 ps, which leaves 114 ps, and a
       port-path derate of 52 ps at SS and 32 ps at FF. The loop still
       closes on paper.
     - Run record Top clock tree 7 for the insertion. The stall loop on the
       built tree is not yet covered by a run.
   * - B4
     - Hold at the SRAM inputs at FF. The specification asks 55 ps of macro
       hold, 8 ps of uncertainty, about 11 ps of clock derate and 20 ps of
       launch-to-macro skew against a 48 ps minimum path, so 46 ps from two
       delay cells (HB4 and HB2) on each accumulator input. The 20 ps is not
       derived. With the taps and pin lines dropped as the specification
       drops them, the skew budget still gives 22 ps for the launching tile
       register (deviation 10, insertion 3, other corner 2, routing 7) and
       17 ps for the macro's leaf in the top's local tree, 39 ps in all. The
       tree stage's top-late offset (3 to 7 ps at FF) goes the same way. An
       input then needs about 65 ps, and two cells are about 19 ps short. A
       third cell costs, at the specification's 115 ps at SS for 46 ps at
       FF, about 48 ps of setup, which leaves about 134 ps of the 182 ps for
       the pair channel and adds about 1,700 cells to the spine bands. The
       specification does not say which step inserts the cells. The stack
       and edge-list inputs see up to 34 ps inside the head's tree, which
       needs more than the one or two cells stated if their minimum path is
       also about 48 ps.
     - minor
     - Budget the launch-to-macro skew at 39 ps at FF from the skew budget's
       lines, estimate three cells on each accumulator input with the setup
       left for the pair channel, and name the step that inserts them. The
       setup still closes. Figures rest on the macros' typical-only views.
     - Not yet covered by a run.
   * - B5
     - Scan links between regions. From the latch onward the scheme holds.
       The latch opens on the falling edge of the launching region's clock,
       so the capturing flop in the next region keeps about 5 ns of hold
       less the skew between regions (tens of ps) in shift, and 500 ps in
       ``func``. Setup at SS keeps about 5 ns less the latch and wire. The
       segment from the launching flop to its latch is a same-edge hold
       check at the latch's closing edge, which the 5 ns does not cover. A
       tile's last scan flop is on the tile's tree and its latch on the
       column's local tree. They share the tap, so as for the SRAM inputs
       (B4) the skew budget allows 22 ps plus 17 ps, 39 ps at FF, and the
       tree stage puts the top later, the direction that fails. With 25.1 ps
       from clock to QN and 8 ps of uncertainty, the latch then needs about
       22 ps of delay in front of it plus its own hold, or it passes the new
       bit in the same cycle and the lockup is lost. A core flop and a latch on different leaves of one
       local tree see up to 34 ps. The shift simulation lags the clock per
       region, so a latch and its launching flop always share a clock there
       and this case cannot show. Links inside one region keep their hold
       buffers as stated, and across the tile boundary they need about 25 ps
       at FF, since the 14 ps applies only to a link without skew.
     - minor
     - Clock each latch beside the nearest gate copy, as the stall's flag
       flops are, and hold the latches as a third early group. They then
       close 77.2 ps (SS) and 44.4 ps (FF) before the launching flops' edge,
       which at FF leaves about 22 ps less the latch's own hold against the
       39 ps, and the latched side keeps about 5 ns less 77 ps. Otherwise
       state that the segment to the latch is a link inside one region and
       takes hold buffers.
     - Run record Top scan links for the chain order, the latches and the
       shift simulation. Hold at FF in shift on the segments to the latches,
       on the built tree, is not yet covered by a run.
   * - B6
     - ``axi_clk`` phase. At the pin it rises with ``clk`` and the block
       assumes no skew there. At the head's tap the copy of the rise and
       branch matches ``clk`` at every corner, as far as the two trunks take
       the same layers (none is named) and their coupling is small (it is
       not analysed). At ``clk``'s rising edge at 1 ns ``axi_clk`` falls, and
       at 0 and 2 ns it rises, so coupling along about 417 um of adjacent
       wire would make alternate ``clk`` edges late at every sink. At the
       registers the specification claims about 10 ps, but its tree stage
       column refers on to route 3's delay chain figures (37.3, 25.6 and
       12.9 ps late), which belong to the structure that is gone. The
       ``axi_clk`` tree is padded to the tiles' end (502.7 ps at SS), while
       the top's registers average 515.3 ps, so if the head sits at the
       top's mean the ``axi_clk`` registers land 12.6 to 22.6 ps early at SS
       (derived). Clocks, resets and test still gives the flow's 33 ps of
       hold uncertainty between the two clocks the reason of the delay
       chain at the pin. The two clocks share no cell inside the block, so
       the 5% derates act on both whole insertions, 52 ps at SS and 32 ps at
       FF, which the specification does not state. The AXI budgets count
       from the ``axi_clk`` registers' mean in Clock tree but from the
       register nearest the top's mean in Timing budgets.
     - minor
     - Quote the tree stage's ``axi_clk`` mean at SS and FF. Give the 33 ps
       a current reason or drop it, and state the derate on paths between
       the two clocks. Name the ``axi_clk`` registers' mean as the AXI
       budgets' reference at each corner in Timing budgets, so the port
       gets its own clock's phase. Keep a free track between the two trunks
       or time them with coupling.
     - Run record Top clock tree 7 built the copy, but the specification
       gives none of its ``axi_clk`` figures. The phase after routing and the
       hold between the two clocks are not yet covered by a run.

Routed figures for the built structure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clean run 7 routed the built structure (run record Clean run 7).
The cases above that the tree stage could not settle read as follows on its
final databases: the flat check (``scripts/flat_timing.sh``, one corner a
session on sign-off's parasitics) and the sign-off run of the top. These are
the measured figures for each case; the derived figures in the table above
are not changed.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - case
     - routed figure
     - source
   * - B1
     - The top's registers average 501.3 ps at SS from the ``clk`` pin and
       the tiles' registers 492.9 ps, so the top ends 8.4 ps after the tiles
       (0.2 ps at FF, 317.0 against 316.8 ps), inside the pads' 10 ps.
     - flat clock skew check, SS and FF
   * - B2
     - After detailed routing the tile clock pins spread 27.5 ps at SS and
       21.8 ps at FF (clean run 6, the same routing), from coupling that
       differs between the branches. The ECO stage's threshold swaps on the
       column branches bring them to 7.1 and 7.6 ps. The branches are still
       routed on any of M4 to M7; no layer pair is named.
     - flat clock skew check; ECO stage log (FLW-0977)
   * - B3
     - Register insertion 491.3 ps at SS, 376.8 ps at TT and 311.1 ps at FF
       (``clk``, sign-off's mean arrival). The stall loop meets setup with
       +37 ps at SS (skew -59 ps) and hold with +96 ps at FF.
     - top sign-off figures; flat timing check
   * - B4
     - The SRAM inputs carry 1,245 hold buffers, inserted by the hold repair
       after the tree (``flow/cras_top/post_cts.tcl``) and at the global
       route. The flat check's worst hold at FF anywhere is +2 ps, and
       sign-off's is +1.6 ps; no SRAM input is among the failing paths.
     - ``reports/hold_classes.txt`` of the top; flat timing check
   * - B5
     - Sign-off's shift mode reads hold +1.6 ps at FF over every path,
       the segments to the 199 latches included, and the shift simulation
       passes all 17 chains through the latches on the final netlist.
     - top sign-off (shift mode); scan shift own check
   * - B6
     - The ``axi_clk`` registers average 457.9 ps at SS, 353.0 ps at TT and
       292.0 ps at FF, which is 33.4, 23.8 and 19.1 ps before ``clk``'s
       registers. The AXI budgets count from that mean (sign-off's
       reference per clock). Paths between the two clocks meet hold at
       every corner in sign-off. The coupling between the two trunks is not
       analysed apart from the extraction.
     - top sign-off figures and slack check

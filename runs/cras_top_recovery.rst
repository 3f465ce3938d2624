Top recovery runs
=================

Scratch runs of the top with the hold margins by class, the chains ordered by
leaf driver and the trunk changes, on clean run 7's floorplan and placement
(commit b223034's build), from the tree stage on. The tile was Release 1.1's
own (clean run 7) unless stated. The classes and the chain order are in run
record Hold margins by class.

Runs
----

* cras_top clock tree 8 A: the margins and chain order, four branch segments
  of ``BUFx12_ASAP7_75t_L``, the trunk nets under rule ``clock_trunk``. Tree
  stage: 3,447 hold buffers in one pass (Release 1.1: 7,400 and a second
  pass), tile clock pins within 0.5 ps. Global route: setup +9.8 ps, hold
  -11.2 ps on one scan link in an output FIFO entry, whose capturing flop a
  clock-pin slew buffer, added after the hold repair, had moved 30 ps later.
  Stopped in detailed routing in favour of run C.
* cras_top clock tree 8 B: the branch cells as ``CKINVDCx12_ASAP7_75t_L``
  clock inverters. With the rise as an inverter too, the tree builder took the
  inverter on the port's net for part of the net and built a tree of
  ``BUFx24`` through it. With buffers at the rise and the taps the tree stage
  read the tile clock pins 21.0 ps apart and hold -25.8 ps at FF, for 14 ps
  less insertion than run A. Dropped.
* cras_top route 13 (clock tree 8 C): as run A with three branch segments of
  up to 130 um (repeater spacing 110 um could not place the hairpin turn of
  column 0's branch). Routed clean; SIGNOFF PASS (below).
* cras_top route 14 (clock tree 8 D): as run C with the clock layers set at
  the global route (below) and the tile of cras_tile route 15.
* cras_top route 15 (clock tree 8 E): as run D with the three changes of
  commit 5dc245f (below), from the tree stage on.
* cras_top global route 16 (run F): run E's tree-stage database again
  through the global route with the slew buffer a ``BUFx12f``.
* cras_top route 18 (run G): clean run 8 b's build (commit 8ae9a86's
  floorplan and placement, with the tile of that run) from the tree stage
  on, with the trunk-cell fix of commit 72239c6 (run record Clean run 8).

The clock layers
----------------

The floorplan stage sets the clock nets' layer range from
``MIN_CLK_ROUTING_LAYER``, and these runs reused Release 1.1's floorplan, so
in runs A to C the non-leaf clock nets were still routed on M4 to M7. The
rule ``clock_trunk`` defines M6 and M7 only, so it did not act either. Run C's
branches lay on M4 and M5 (column 0's first segment 107 um on M4 and 19 um on
M5), and after detailed routing its tile clock pins spread 31.3 ps at SS and
23.6 ps at FF; the ECO stage's three swaps on the branches brought that to
10.0 and 12.1 ps. The global route now sets the clock layers again before it
routes (``flow/scripts/pre_grt.tcl``).

A three-segment branch on M4 and M5 took about 29 ps of wire on each long
segment against 12 to 15 ps for Release 1.1's four, so the stage it saved
bought little: the final stage read run C's register insertion 485.9 ps at SS
against Release 1.1's 491.3 ps.

Run C against Release 1.1
-------------------------

Run C's sign-off (``signoff run`` in its scratch build, with Release 1.1's
tile) passed every check that it could run: 26 passed. Power, IR drop and
the levels check stopped because that build held the tile's sign-off report
under another folder name. Run again alone with ``--only power,ir,levels``
once the folder was linked, power and IR drop passed (277.999 mW, 1.574%),
and levels failed, since it judges the levels' runs together and the others
had not run in that invocation.

Own checks on run C, run by hand on its build with Release 1.1's tile:

* lockup latches' links: pass, 80 latches and 80 scan inputs behind them;
* clock skew across the hierarchy: pass, 67.8 ps at SS and 54.0 ps at FF
  (Release 1.1: 95.9 and 60.6 ps), tile clock pins 9.6 ps apart at SS;
* flat timing: pass at SS and FF, setup +4 ps and hold +33 ps at SS, hold
  +8 ps at FF; stall loop +61 ps at SS (Release 1.1: +37 ps), broadcast
  +81 ps at SS (+112 ps);
* the tile's scan shift on cras_tile route 15: pass;
* the top's scan shift: fails. Ten of the sixteen core chains stop at
  their lockup latch between the head and column 0
  (``lockup latch scan_lockup_1_link_1 is not clocked by clk or axi_clk``):
  the reordering clocked each new latch from its launching flop's leaf net,
  which behind a stage gate is the gate copy's output, and a lockup latch
  must take the port's clock through buffers alone. A latch now takes the
  clock into the gate copy in that case. On clean run 7's tree-stage
  database all 80 latches then reach ``clk`` through buffers; no routed run
  with this fix has been made.

=============================== ==================== ====================
cras_top                        Release 1.1          route 13 (run C)
=============================== ==================== ====================
setup at SS, hold at FF         0.0 ps, +1.6 ps      +3.4 ps, +7.7 ps
stall loop, flow's final report +56.3 ps             +77.1 ps
hold buffers                    11,014               4,827
on scan links                   7,971                650
on SRAM inputs                  1,245                1,489
on ports                        656                  546
on functional paths             1,142                2,142
lockup latches                  199                  80
placed cells, top's own         53,900               47,726
placed cells, all levels        272,548              251,510 (with
                                                     cras_tile route 15)
cell area, top's own            7,315.3 um2          6,853.7 um2
register insertion at SS        491.3 ps             485.9 ps
tile clock pins before the ECO  28.9 ps SS, 20.9 FF  31.3 ps SS, 23.6 FF
swaps on the branches           4                    3
port skew (``clk``)             32.2 ps              20.5 ps
clock-pin slew at TT            54.0 ps              51.3 ps
top's own cells' power, TT      20.64 mW             20.15 mW
=============================== ==================== ====================

The hold buffers on functional paths rose because most of Release 1.1's scan
buffers sat on stems that also fed logic; with the scan inputs no longer
needing them, the same stems are now counted as functional. The top's own
power fell by 2.4%: hold buffers 1.42 to 1.11 mW, clock network 6.20 to
6.01 mW, while registers (7.87 mW) and logic (5.16 mW) are unchanged.

What this leaves
----------------

* Hold buffers at the top: 4,827 against the 4,000 aimed at. The functional
  paths between leaf drivers (2,142 buffers) and the SRAM inputs (1,489)
  keep 20 ps, since their estimates read up to 32 and 20 ps better than
  extraction.
* Register insertion 485.9 ps at SS against 450 ps: the trunk on M4 and M5
  (above), and the tiles' own insertion (204 ps at SS in their final report)
  to which every top register is padded.
* The tile clock pins still needed swaps, since the rule and the layers did
  not act in runs A to C.
* The top's own power: 2.4% lower, against 10%. Registers that load in every
  cycle and the clock network are most of it (run record Power breakdown).

Run D
-----

cras_top route 14 ran the flow as committed at d3d1617, except that its tree
stage came before the lockup latches' clock fix, with the tile of cras_tile
route 15 and the clock layers set at the global route. The global route now
kept the non-leaf clock nets on M6 and M7, though it needed its extra rounds
to clear overflow twice (about 27 minutes against 15).

* Trunk wire after detailed routing: 1,808 um on M6, 565 um on M7 and
  455 um on lower layers (the drops to the cells' pins), against nearly all
  of it on M4 and M5 in run C.
* The tile clock pins came out of detailed routing 13.1 ps apart at SS and
  12.3 ps at FF, and the ECO stage made no swap on the branches.
* Register insertion 440.3 ps at SS in the flow's final report (run C
  485.9 ps, Release 1.1 491.3 ps), stall loop +95.4 ps, setup +5.7 ps.
* Hold -0.9 ps at FF on one scan link, ``u_out_fifo.g_entry[9].entry_row[126]``.
  The global route's clock-pin slew check had put a buffer on two FIFO
  entries' leaves after the hold repair, 30 ps later for the flops behind
  it, and the ECO stage's clock swaps brought the two links from -4.0 and
  -2.2 ps to -0.9 and +1.4 ps. Run A met the same case at the global route
  (-11.2 ps).
* Hold buffers 4,577 (scan links 632, SRAM inputs 1,409, ports 545,
  functional 1,991), placed cells at all levels 251,266.
* Sign-off (started from ``make top-signoff`` in the scratch build): hold
  -0.864 ps at FF in the functional and shift modes on that one link, 1 of
  19,383 endpoints. The macros check also failed, on 9 differences between
  the tile's LEF and the one the layout was made with: the run reused
  Release 1.1's floorplan and placement, made with Release 1.1's tile LEF,
  whose obstructions differ from route 15's, so this one is of the scratch
  setup. The other checks that had finished when this was written
  (electrical, parasitics, corners, crossings, constraints, clocks, SDC,
  coverage, equivalence and the others before them) passed.
* Own checks, run by hand on its build: lockup latches' links pass (80);
  flat timing passes at SS (setup +5 ps, hold +19 ps, stall loop +82 ps,
  broadcast +138 ps) and fails at FF on the same link (-1 ps); the clock
  skew check reads 73.2 ps at SS and 44.9 ps at FF across the hierarchy and
  the tile pins 12.5 and 13.2 ps apart, but fails, because neither flag flop
  (``u_bcast.input_empty``, ``u_head.u_subdiv.drain_full``) has a clock gate
  on its clock net: the flags are clocked beside a gate copy before the
  pads are placed, and in this run every copy on that net took a pad in
  front of it, so the check finds no gate to hold the flag to. Run C's net
  kept gates without a pad and passed.

.. image:: ../doc/images/cras_top_route_14.png
   :width: 600

*cras_top route 14, drawn by ``scripts/top_picture.tcl`` from its final
database: the trunk's M6 segments in orange, its M7 segments in yellow, and
its segments on lower layers in orange with a yellow core.*

Run E
-----

cras_top route 15 ran run D's setup (Release 1.1's floorplan and placement,
the tile of cras_tile route 15) from the tree stage on, with three changes:

* The stall flags follow their gate copies behind the trim's pads
  (``flow/cras_top/clock_pads.tcl``): both moved to the clock net of
  ``u_bcast.u_piece_gate.u_icg``'s pad::

    [INFO FLW-0989] clock_pads: flag flop u_bcast.input_empty$_SDFF_PN0_ moved from clock_gates_head_14_net to clock_pad_u_bcast_u_piece_gate_u_icg_1_net beside u_bcast.u_piece_gate.u_icg
    [INFO FLW-0990] clock_pads: 2 flag flops moved behind their gates' pads

* The global route's repair finds the registers that the slew pass will
  buffer and gives their endpoints 30 ps more hold margin
  (``flow/cras_top/pre_grt.tcl``). The first attempt, a second hold repair
  after the buffers, had stopped on EST-0104 (inconsistent parasitics
  state). A test on the tile's tree-stage database reproduced that: after
  a buffer added by database edits inside an incremental global route,
  ``repair_timing -hold`` stopped with EST-0104, and the resizer's own
  ``insert_buffer`` there crashed the session (SIGFPE in the detailed
  placer's ``pointOffMacro``). So the repair stays where it was and takes
  the later clock into account beforehand::

    [INFO FLW-0991] pre_grt: 34 registers will take a clock-pin slew buffer after this repair
    [INFO FLW-0982] hold_margins: ... 30 endpoints on registers clocked later after the repair
    [INFO FLW-0943] 5_1_grt: setup WNS 8.5 ps TNS 0.0 ps at slow, stall loop slack 56.3 ps, hold WNS 3.1 ps TNS 0.0 ps at fast

  Run D's global route read hold -13.2 ps at FF at the same point.
* SRAM inputs take 12 ps of hold margin instead of 20 (specification, Hold
  margins).

============================== ============= ============= =============
figure                         Release 1.1   route 14 (D)  route 15 (E)
============================== ============= ============= =============
setup at SS, flow final        0.0 ps        +5.7 ps       +4.7 ps
hold at FF, flow final         +1.6 ps       -0.9 ps       +2.8 ps
ECO swaps on the branches      4             0             0
tile clock pins, flow final    7.1 ps        13.1 ps       10.6 ps
register insertion, flow SS    491.3 ps      440.3 ps      445.6 ps
hold buffers                   11,014        4,577         3,853
  scan links                   7,971         632           638
  SRAM inputs                  1,245         1,409         771
  ports                        656           545           536
  functional                   1,142         1,991         1,908
placed cells, all levels       272,548       251,266       250,541
top's own cells' power, TT     20.64 mW      not measured  19.80 mW
block power (sign-off)         278.48 mW                   275.83 mW
============================== ============= ============= =============

The power is ``make power-breakdown`` on run E's final database with the
activity of its own sign-off run: clock network 6.01 mW, registers
7.88 mW, hold buffers 0.76 mW (Release 1.1: 1.42), combinational logic
5.16 mW; the top's own cells 4.1% below Release 1.1.

Sign-off (``signoff run`` in the scratch build, without ``--record``):
26 checks passed; slack passed at every corner and mode (setup +4.7 ps,
hold +2.8 ps). Four failed:

* macros: the tile LEF's obstructions, as in run D (the reused floorplan).
* record: cell area and excepted endpoints against Release 1.1's recorded
  figures, since the run did not record.
* clocks: ``slew/func/TT`` 64.489 ps against 60 at
  ``u_out_fifo.g_entry[4].entry_row[105]``, 22 of 8,071 pins over. The slew
  pass had put one ``BUFx4_ASAP7_75t_L`` in front of 31 registers of that
  output FIFO entry. Read at TT on sign-off's extraction, the buffer's
  input was 12.2 ps and its output 57.7 ps with 21.4 to 24.9 fF of load
  (9.7 fF of it wire), so the buffer was too weak and the wire was not the
  cause. Run D's two such buffers drove 32 and 19 registers and passed, by
  less than the estimate's error.
* drc: one marker of ``V1.S.2`` (corner-to-corner spacing of two V1 vias
  with 5 nm M2 end caps, 23 nm) at (570.73, 114.65), among the output FIFO's
  entry flops and gate copies, in the 257 of 1,281 windows that the deck
  ran on. The router does not know that rule, and no earlier run's sample
  held one. Nothing in the flow was changed for it.

Own checks, run by hand on its build: lockup links pass (80 latches); flat
timing passes at SS (setup +4 ps, hold +20 ps, stall loop +69 ps) and FF
(setup +149 ps, hold +3 ps); clock skew passes, 82.9 ps at SS and 48.2 ps
at FF across the hierarchy, tile clock pins 10.1 and 16.3 ps apart, with
both flags held to their gate. The scan shift simulation passed 16 of 17
chains: chain 16, the ``axi_clk`` chain of 60 flops, shifted 59. The
simulation lagged every clock pin by the region its place falls in, and one
``axi_clk`` register, ``u_regs.s_axi_rdata[29]``, lay east of the head,
although one local tree from the head's tap clocks all of them
(specification, Scan links: chain 16 has no latch for that reason).
``scripts/scan_shift_regions.tcl`` now traces each clock pin to its port
and gives every ``axi_clk`` register the region of that clock's tap; on the
same netlist all 17 chains then passed. With one latch between the head and
column 0 made a buffer in that netlist (``scan_lockup_0_link_0``), the
simulation failed chain 0 (1,714 flops, 1,713 cycles) and passed the other 16.

Run F
-----

Run E's tree-stage database through the global route again with
``CRAS_GRT_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L``: the same three buffers
went in (31, 2 and 1 registers), and the worst register clock-pin slew at
TT read 49.9 ps after them on the estimate (run E: 63.6 ps), with hold
+9.3 ps at FF and setup +8.5 ps at SS::

    [INFO FLW-0957] clock_slew_grt: 3 clock buffers; worst register clock-pin slew at typical 76.9 ps (u_out_fifo.g_entry[4].entry_row[105]$_DFF_P_/CLK) before, 49.9 ps (u_head.u_split.u_divider.adx[0][189]$_DFF_P_/CLK) after, limit here 52.0 ps
    [INFO FLW-0943] 5_1_grt: setup WNS 8.5 ps TNS 0.0 ps at slow, stall loop slack 56.3 ps, hold WNS 9.3 ps TNS 0.0 ps at fast

It was not routed further: the clean run of Release 1.2 started from that
flow.

Run G
-----

Run G is the first top on the floorplan that the new tile's LEF gives, and
so the nearest to what Release 1.2 would be: clean run 8 b's build, copied
after it stopped in the tree stage, run on from there in a checkout of
commit 72239c6 (``make top-final``, then ``signoff run`` without
``--record`` and the own checks by hand). Both head taps moved 0.216 um off
tap cells::

    [INFO FLW-0992] clock_structure: clock_tap_head moved 0.216 um along its row, off a fixed cell
    [INFO FLW-0992] clock_structure: axi_clock_tap_head moved 0.216 um along its row, off a fixed cell

No register clock pin read over 52 ps at TT on the global route (49.8 ps
worst), so the slew pass added no buffer. The global route read setup
+10.1 ps, hold +10.2 ps and the stall loop +44.2 ps; its hold repair added
560 buffers (run E: 10). The ECO stage made 73 setup swaps to SLVT, three
hold swaps and one clock swap, and none on the branches.

============================== ============= ============= =============
figure                         Release 1.1   route 15 (E)  route 18 (G)
============================== ============= ============= =============
setup at SS, flow final        0.0 ps        +4.7 ps       +5.6 ps
sign-off setup, hold           0.0, +1.6 ps  +4.7, +2.8 ps +5.6, -0.16 ps
tile clock pins, flow final    7.1 ps        10.6 ps       10.3 ps
register insertion, flow SS    491.3 ps      445.6 ps      450.6 ps
hold buffers                   11,014        3,853         3,477
  scan links                   7,971         638           590
  SRAM inputs                  1,245         771           646
  ports                        656           536           562
  functional                   1,142         1,908         1,679
placed cells, all levels       272,548       250,541       250,183
top's own cells' power, TT     20.64 mW      19.80 mW      19.78 mW
  clock network                6.20          6.01          6.16
  registers                    7.87          7.88          7.88
  hold buffers                 1.42          0.76          0.60
  combinational logic          5.15          5.16          5.14
skew, hierarchy, SS / FF       95.9 / 60.6   82.9 / 48.2   67.8 / 43.4 ps
tile clock pins, SS / FF       7.1 / 7.6     10.1 / 16.3   9.9 / 11.1 ps
stall loop, flat, SS           +37 ps        +69 ps        +23 ps
============================== ============= ============= =============

The power is ``make power-breakdown`` on run G's final database with the
activity of its own sign-off run, 4.2% below Release 1.1's top. The stall
loop lost margin against run E because the flags now sit behind their
gates' pads, as the specification states, instead of ahead of them.

Sign-off (``signoff run``, commit 72239c6's checkout): clocks, macros,
electrical, equivalence, gate simulation, LVS, IR drop, routing, power and
the other checks pass but drc and record (below). Slack fails by 0.16 ps of hold at
FF in the functional and shift modes on one endpoint::

    fail hold/func/FF: -0.000158 ns (at least 0), scan_in[0] to u_counters.count_step_done[7]$_SDFF_PP0_/SI; 1 of 19368 endpoints miss, by 0.000158 ns in all

The path is the port through its input buffer (``input1589``,
``BUFx2_ASAP7_75t_R``, already the slowest threshold) to the first flop of
chain 0. The ECO stage read it -2.95 ps, swapped the capturing flop's leaf
buffer (``clock_leaf_head_49``) to SLVT and read +0.1 ps with its reference,
short of sign-off by 0.26 ps; the final stage's report, counting from the
tree stage's reference register, read -2.9 ps. Ports read up to 32.2 ps
better on the global route than extracted (run record Hold margins by
class), against their margin of 15 ps, so a port path into a scan input is
the class with the least to spare.

Own checks by hand on its build: flat timing passes at SS and FF (stall
loop +23 ps at SS); clock skew passes, 67.8 ps at SS and 43.4 ps at FF
across the hierarchy, tile clock pins 9.9 and 11.1 ps; the SLVT share is
0.78%; the scan shift simulation passes all 17 chains through 80 lockup latches; the lockup latches' links pass. DRC failed on one marker of ``V1.S.2`` at (575.27, 120.59), again among
the output FIFO's entry flops, as in run E; and record failed, since the run
did not record. Sign-off ended ``SIGNOFF FAIL cras_top (not signed off): 26
passed; failed: drc, slack, record``, with setup +5.582 ps, hold -0.158 ps,
cell area 6,747.6 um2 and the block's power 275.82 mW.

The trunk of run G lies 1,575 um on M6 and 533 um on M7, with 727 um on
lower layers for the drops to the cells' pins (``scripts/top_picture.tcl``).

.. image:: ../doc/images/cras_top_route_18.png
   :width: 600

*cras_top route 18 (run G), drawn by ``scripts/top_picture.tcl`` from its
final database: the trunk's M6 segments in orange, its M7 segments in
yellow, and its segments on lower layers in orange with a yellow core.*

Run V
-----

Run V took run G's routed database through the new ECO stage and the final
stage again (a copy of run G's build in a checkout of commit c1874f0 with
the hold margins of commit 0129e15, so that only the ECO stage's inputs
differed; ``make top-eco top-final``), and then ``signoff run --only drc``.
The ECO stage's timing and swaps were run G's, and the V1 pass found and
moved the one pair::

    [INFO FLW-0993] via_corners: 133255 routed V1, 1 closer than 23 nm corner to corner to another V1
    [INFO FLW-0994] via_corners: V1 of clock_gates_column3_26_net at (575253, 120609) moved -6 nm along its M2 track (2 raw values), 24.1 nm corner to corner to the V1 of u_out_fifo.g_entry\[9\].u_entry_gate.u_icg_copy8, was 20.6
    [INFO FLW-0964] eco: 77 cells of another threshold and 1 V1 moves written to 5_route.odb

The pair was the access via on the clock pin of an output FIFO entry gate
copy (``ICGx6p67DC_ASAP7_75t_L``) and that cell's own V1 at (2.332,
0.144) um in its layout, on its internal M2 strap: 10 nm apart across the
tracks and 18 nm along them. The net's DEF before and after differs in two
lines, the via and the start of its M2 segment (575253 to 575247). A second
pass of the script on the mended database found no pair. Sign-off's DRC on
the new GDS::

    PASS  drc          3 of 3 items passed, 3344 s
          note: 347450 markers lie in 18 rules that stock blocks break too, and are not judged

The stock markers are run G's 347,450 less none; run G's one ``V1.S.2``
marker is gone. Only DRC was run on this database; its timing was not run
again.

The pass's own stops were seen to act on run G's final database in two
scratch sessions: with the new wire's raw data read back with one Y value
raised by 1 nm, the rewrite stopped (``via_corners:
clock_gates_column3_26_net rewritten with opcode 69 value 122317 for 69
122316``); with the corner target raised to 40 nm, which no place on that
pin bar meets, the pass stopped (``the V1 of clock_gates_column3_26_net at
(575253, 120609) finds no place along its M2 track within its pin``)
instead of leaving the pair.

Top branch bands clear of the M6 straps
=======================================

Clean run 10's global route of ``cras_top`` had overflow at the east clock
tap and cleared it only by dropping the trunk rule ``clock_trunk`` from four
nets (run record Clean run 10). This record finds the cause on that run's
databases and judges the repair at the global route, in scratch builds.

Where the overflow came from
----------------------------

The layout around the east tap in clean run 10's ``4_1_cts.odb`` (an
OpenROAD script that lists cells, M5 to M7 power shapes and the trunk nets
there) shows the tap ``clock_tap_east`` (597.348 to 598.212, 121.770 to
122.040 um) under the M6 strap pair of y = 121.329 to 121.617 um (VSS) and
121.713 to 122.001 um (VDD), and beside the M7 VSS strap at x = 597.888 to
598.432 um. Every trunk cell of the north band stands in that row, and
every trunk cell of the south band, with the head's ``axi_clk`` copy in the
row below, stands under the pair at y = 83.529 to 84.201 um::

    clock_branch_column2_1       y 121.770-122.040 x 423.522  VDD
    clock_branch_column3_2       y 121.770-122.040 x 582.606  VDD
    clock_branch_east_1          y 121.770-122.040 x 430.380  VDD
    clock_tap_east               y 121.770-122.040 x 597.348  VDD
    clock_branch_head_1          y 83.700-83.970 x 258.066  VDD VSS
    axi_clock_tap_head           y 83.430-83.700 x 47.682  VSS

The clock nets route on M6 and M7 alone. The global router's GCells are
0.57 um high, and the pair (0.672 um with its gap) takes every M6 track of
the GCell row from 121.41 to 121.98 um, so a branch in that row has no M6
for its run along the band in its own GCell row, and the trunk rule wants
a free track beside it as well. ``usage:200`` on a capacity of 17 or 18 is
the router's charge for a rule that cannot be met on an edge, not wires.

A global route of clean run 10's ``4_1_cts.odb`` with the rule taken off
``clock_tap_east_net`` alone (OpenROAD session: the platform's layer
adjustment of 0.25, clock layers M6 and M7, ``pin_access``,
``global_route -congestion_iterations 30``, 8 threads) moved the overflow
to the east branch along the same row and again dropped the rule from
three nets::

    violation type: Horizontal congestion
        srcs: net:clock_branch_east_net
        comment: capacity:17 usage:200 overflow:183
        bbox = (418.3800, 121.4100) - (418.9500, 121.9800) on Layer -
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_column3_1_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_column3_2_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_east_net

So the cause is the band row, not the tap's short net to its pad. The top's
flow scripts of clean run 9 (c1874f0) and clean run 10 are the same, so
clean run 9's bands stood in the same rows and its global route passed;
which nets the router charges there depends on the placement, which the
RTL changes moved. Clean run 9's database was no longer at hand, and why it
escaped was not looked into.

Repair
------

``clock_structure.tcl`` now moves each band away from the macro row a row
at a time until each of its rows (the south band's two) stands a row height
clear of every M6 strap. On this floorplan the south band moves from 83.70
to 82.89 um and the north band from 121.77 to 122.31 um; the branches grow
by 0.8 um::

    [INFO FLW-0995] clock_structure: south band 82.890 um (83.700 beside the halo), north band 122.310 um (121.770), clear of 76 M6 straps
    [INFO FLW-0970] clock_structure: branch head, tap at 47.7 82.9 um, 316.4 um of wire

Tree stage and global route from clean run 10's placement
---------------------------------------------------------

A scratch build (a copy of clean run 10's build folder with a clone of
384e609 and the repair) reran the top's tree stage and global route
(``make top-grt``, 8 threads). The tree stage came out as clean run 10's::

    [INFO FLW-0943] 4_cts: setup WNS -30.7 ps TNS -87.6 ps at slow, stall loop slack -30.7 ps, hold WNS 8.5 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 4_cts: tile clock pins within 2.2 ps, register insertion 476.5 ps at slow

The global route's first pass left overflow that one extra iteration
cleared, with no rule dropped; the router took 25 s, and the whole stage
1,056 s::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/30
    Total         11408443        811954            7.12%             0 /  0 /  0
    [INFO FLW-0991] pre_grt: 63 registers will take a clock-pin slew buffer after this repair
    [INFO FLW-0957] clock_slew_grt: 7 clock buffers; worst register clock-pin slew at typical 71.5 ps (u_bcast.input_empty$_SDFF_PN0_/CLK) before, 53.2 ps (u_out_fifo.g_entry[10].entry_row[18]$_DFF_P_/CLK) after, limit here 52.0 ps
    [INFO FLW-0943] 5_1_grt: setup WNS 7.8 ps TNS 0.0 ps at slow, stall loop slack 51.4 ps, hold WNS 11.2 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 5_1_grt: tile clock pins within 3.1 ps, register insertion 481.1 ps at slow

The hold repair that stood at -8.6 ps in clean run 10 now ends at +11.2 ps.
The clock-pin slew pass still marks 63 registers (clean run 9: one), on six
leaf nets: an output FIFO entry clock and four entry gate copies, and one
gate copy of the splitter's divider (40 of the 126 slew lines). After the
seven buffers the worst register clock-pin slew at TT reads 53.2 ps, over
the pass's own 52 ps. The leaf nets' loads were not looked into further.

Detailed route, ECO stage, final stage and sign-off timing of the scratch
-------------------------------------------------------------------------

The same scratch build went on through detailed routing (``make
top-final``, 2,513 s, no violations left). Its ECO stage stopped in the V1
corner pass, on two pairs that the pass did not take: in both the router
had stacked a V2 on the access V1 of a clock gate's clock pin::

    [INFO FLW-0993] via_corners: 137356 routed V1, 2 closer than 23 nm corner to corner to another V1
    Error: eco.tcl, 720 via_corners: clock_pad_u_head_u_split_u_gate_divider_u_icg_copy22_1_net has another via at its V1 at (106173, 109431)

The pass now moves such a V1 alone (specification, V1 corner spacing). Run
on the scratch's ``5_3_fillcell.odb`` in a session of its own, it moved both
to 24.1 nm, and a second pass over the result found none closer than
23 nm::

    [INFO FLW-0994] via_corners: V1 of clock_pad_u_head_u_split_u_gate_divider_u_icg_copy22_1_net at (106173, 109431) under a V2 moved +12 nm along its M2 track (1 raw values), 24.1 nm corner to corner to the V1 of u_head.u_split.u_gate_divider.u_icg_copy22, was 18.4
    [INFO FLW-0994] via_corners: V1 of clock_gates_head_3_net at (84825, 80109) under a V2 moved -6 nm along its M2 track (1 raw values), 24.1 nm corner to corner to the V1 of u_head.u_split.u_gate_divider.u_icg_copy2, was 20.6
    [INFO FLW-0993] via_corners: 137356 routed V1, 0 closer than 23 nm corner to corner to another V1

With that pass the ECO stage and the final stage ran through (the tile's
stages were held as built, since only the top's ECO input had changed). The
threshold swaps left one endpoint short, the stall loop::

    [INFO FLW-0962] eco: after 25 swaps for setup, 6 for hold (0 judged with the arc penalty), 0 clock buffers for hold and 0 balance steps, slow setup WNS -0.8 ps TNS -0.8 ps, hold WNS 28.4 ps TNS 0.0 ps; fast setup WNS 156.0 ps TNS 0.0 ps, hold WNS 1.8 ps TNS 0.0 ps
    [INFO FLW-0914] 6_final_slow, one corner as in sign-off: setup WNS -0.8 ps TNS -0.8 ps, inputs 26.5 ps (seg_valid), outputs 21.8 ps (pix_data[75]), reference u_regs.s_axi_rdata[8]$_SDFFCE_PN0P_/CLK, u_out_fifo.bank_row[210]$_DFFE_PP_/CLK

and ``signoff run signoff/cras_top.toml --only
parasitics,electrical,corners,slack,clocks`` on the scratch's final
database passed ``parasitics``, ``electrical``, ``corners`` and ``clocks``
(16 of 16 items) and read the same slack::

    FAIL  slack        35 of 36 items passed, 248 s
            fail setup/func/SS: -0.000768 ns (at least 0), g_tile[7].u_tile/hazard to g_tile[3].u_tile/stall; 1 of 19441 endpoints miss, by 0.000768 ns in all

The path runs from tile 7's ``hazard`` through the stall OR and
its buffers to tile 3's ``stall``, both tiles on column 3's tap, every cell
already SLVT, so the ECO stage's swaps have nothing left to take. The
global route had read the stall loop at +51.4 ps. The difference is in the
long nets: the stall OR's input from tile 7 took 150.3 ps in sign-off's
timing against 90.5 ps for tile 4's input on the global route, and the two
buffers that drive the tiles' ``stall`` pins 104.5 and 102.8 ps against
74.6 and 78.4 ps. The global route's guides put those nets on M2 and M3
(100 to 142 um of M2 on each of five nets, 35 to 88 um of M3 on three),
and the detailed router followed them. M2 and M3 have 29.7 and 31.3
ohm/um in the extraction rules, against 18.0 on M4 and 11.9 on M6, and M2
is the densest layer, so those nets carry the most coupling, which the
estimate's per-layer capacitance does not hold.

Stall loop on the clock layers
------------------------------

Two global routes of the scratch's tree-stage database tried to get the
stall loop's nets off M2 and M3:

* With the router's resistance-aware mode (``ENABLE_RESISTANCE_AWARE = 1``
  and ``-critical_nets_percentage 5``), the guides of the loop's nets were
  the same as before, layer by layer, and the stage read the loop at
  +54.4 ps. Why the mode left them, although the loop is the tree stage's
  worst path (-30.7 ps), was not looked into. Not kept.
* With the loop's nets marked as clock nets (``pre_grt.tcl``: every net in
  the combinational fan-in of the tiles' ``stall`` pins, 27 nets), the
  router gave them the clock nets' layers. A session of its own on the
  same database first showed the guides move: the OR's output 35.9 um on
  M7 instead of M3, the five long nets 102.6 to 141.9 um on M6 instead of
  M2, one 88.9 um on M5 instead of M3. The stage then read::

    [INFO FLW-0997] pre_grt: 27 stall loop nets routed on the clock layers
    [INFO FLW-0943] 5_1_grt: setup WNS 7.8 ps TNS 0.0 ps at slow, stall loop slack 139.9 ps, hold WNS 11.2 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 5_1_grt: tile clock pins within 3.1 ps, register insertion 481.1 ps at slow

  with no trunk rule dropped and 63 registers for the clock-pin slew pass
  as before. This is kept on main (commit 5617d55).

The second build went on (``make top-final`` in the scratch, the tile's
stages held as built): detailed routing in 2,183 s with no violations left,
and the ECO stage's swaps then closed setup, with the two V1 pairs under
stacked V2 of the first scratch moved again::

    [INFO FLW-0960] eco: before, slow setup WNS -5.5 ps TNS -6.2 ps, hold WNS 30.6 ps TNS 0.0 ps; fast setup WNS 154.1 ps TNS 0.0 ps, hold WNS -5.3 ps TNS -29.3 ps
    [INFO FLW-0962] eco: after 62 swaps for setup, 7 for hold (0 judged with the arc penalty), 0 clock buffers for hold and 0 balance steps, slow setup WNS 8.8 ps TNS 0.0 ps, hold WNS 28.5 ps TNS 0.0 ps; fast setup WNS 154.1 ps TNS 0.0 ps, hold WNS 1.3 ps TNS 0.0 ps
    [INFO FLW-0964] eco: 69 cells of another threshold and 2 V1 moves written to 5_route.odb

The final stage and sign-off's timing checks on that database
(``signoff run signoff/cras_top.toml --only
parasitics,electrical,corners,slack,clocks``)::

    [INFO FLW-0943] 6_final: setup WNS 8.8 ps TNS 0.0 ps at slow, stall loop slack 198.8 ps, hold WNS 1.3 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 6_final: tile clock pins within 3.2 ps, register insertion 446.1 ps at slow
    PASS  parasitics   3 of 3 items passed, 236 s
    PASS  electrical   13 of 13 items passed, 237 s
    PASS  slack        36 of 36 items passed, 238 s
    PASS  corners      11 of 11 items passed, 238 s
    FAIL  clocks       14 of 16 items passed, 453 s
            fail slew/func/TT: 64.703 ps (at most 60), u_head.u_split.entry[0][58]$_DFFE_PP_/CLK; 18 of 8182 pins over
            fail slew/shift/TT: 64.703 ps (at most 60), u_head.u_split.entry[0][58]$_DFFE_PP_/CLK; 18 of 8182 pins over

The worst slacks in that run's reports (``timing/func``) are +8.8 ps of
setup at SS and +3.8 ps of hold at FF. ``clocks`` failed on the clock-pin
slew at TT: that register hangs, with 38 others, on a gate copy of the
splitter's stage gate (``u_head.u_split.u_gate.u_icg_copy3``, an
``ICGx6p67DC``) whose leaf net has about 52 um of M2 and M3 in this build
and in the first scratch alike; the first scratch and clean run 11 passed
``clocks``, and the global route's estimate kept this net under the slew
pass's 52 ps in all three, so the pass gave it no buffer. The register's
clock arrives 6.6 ps later at TT than in the first scratch. Why the slew
rose here, and whether the stall loop's move to M6 and M7 has a part in
it, was not looked into. The other sign-off checks, DRC among them, the
own checks and the hand-off set were not run on this scratch.

The gate copy's slew in scratch route 23
----------------------------------------

A timing session at TT (the kit's TT libraries, the tile's typical view,
the final database and sign-off's ``TT.spef`` of each build) read the net
``u_head.u_split.u_gate.u_icg_copy3_gclk`` in both builds:

=============================== =============== ===============
                                scratch 23      clean run 11
=============================== =============== ===============
wire capacitance (fF)           7.39            about the same
routed wire, M2 / M3 / M4 (um)  21.3 / 28.8 / 1.2  20.4 / 28.2 / 4.9
resistance from the gate's pin
to the farthest register (ohm)  1,419           630
branches at the gate's pin      1               2
slew at the registers, TT (ps)  37.7 to 64.7    36.3 to 38.4
=============================== =============== ===============

The global route's estimate of the same net in scratch 23 read 37.1 to
38.3 ps at every register. The wire is as long in both builds; in scratch 23
the router left the gate's output pin in one direction only and reached the
far registers through one chain, so their path has more than twice the
resistance. Among the 359 register clock nets of the two builds no other
net's worst slew differs by more than 8 ps. A net of this size cannot be
judged on the global route's estimate, which reads its pins alike whatever
the detailed router's tree. The same listing showed the output FIFO entry
8's gate at 59.2 and 58.5 ps in the two builds, a leaf near the limit in
every build. Both are gate copies of 38 and 39 registers.

The flag flop off its gate's net
--------------------------------

Clean run 11's own clock-skew check failed because ``u_bcast.input_empty``
hung behind ``clock_slew_buffer0`` (run record Clean run 11). In the tree
stage's database the flag stands at (84.8, 188.2) um among the event
counters that it feeds and its scan neighbours (its scan input comes from
``u_counters.count_piece_good[0]``), while the clock gate on its net,
``u_bcast.u_piece_gate.u_icg``, and that net's driver stand at about
(93.5, 124) um. Its clock pin read 71.5 ps at TT on the global route, at
the far end of the gates' net; the pass gave it a buffer of its own.

Tree 24: flags beside their gates, copies of 32
-----------------------------------------------

Two changes, both in the tree stage (commits a3d81ed and 4080536):

* ``flag_place.tcl`` moves a flag flop that lies more than 10 um from the
  clock gate on its net onto the gate's place before the legalization, and
  the clock-pin slew pass leaves flag flops on their gate's net (a warning
  names one that still reads over the pass's limit).
* The top's stage gate copies take at most 32 registers (was 40), as the
  leaf buffers do.

Scratch tree 24 ran the tree stage and the global route of the main flow at
4080536 on clean run 10's placement (the ORFS stages called directly, the
outer make held, eight threads)::

    [INFO FLW-0925] clone_clock_gates: 15 of 15 clock gates cloned into 252 copies, at most 32 sinks each
    [INFO FLW-0999] flag_place: u_bcast.input_empty$_SDFF_PN0_ moved 71.6 um onto u_bcast.u_piece_gate.u_icg, on clock_gates_head_10_net
    [INFO FLW-0999] flag_place: 1 of 2 flag flops moved beside their clock gates
    [INFO FLW-0990] clock_pads: 2 flag flops moved behind their gates' pads
    [INFO FLW-0943] 4_cts: setup WNS -30.9 ps TNS -83.6 ps at slow, stall loop slack -30.9 ps, hold WNS 12.0 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 4_cts: tile clock pins within 2.2 ps, register insertion 476.1 ps at slow
    [INFO FLW-0997] pre_grt: 27 stall loop nets routed on the clock layers
    [INFO FLW-0957] clock_slew_grt: 5 clock buffers; worst register clock-pin slew at typical 66.6 ps (scan_lockup_4_link_4/CLK) before, 52.8 ps (scan_lockup_7_link_7/CLK) after, limit here 52.0 ps
    [INFO FLW-0943] 5_1_grt: setup WNS 10.0 ps TNS 0.0 ps at slow, stall loop slack 137.9 ps, hold WNS 12.0 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 5_1_grt: tile clock pins within 5.9 ps, register insertion 480.9 ps at slow

Against scratch route 23's tree stage on the same placement (199 copies:
setup -30.7 ps, hold +8.5 ps, tile pins within 2.2 ps, insertion
476.5 ps) and its global route (setup +7.8 ps, stall loop +139.9 ps, hold
+11.2 ps, tile pins within 3.1 ps), the tree reads the same, and the
clock-pin slew pass finds 13 registers over 52 ps instead of 63. No global
overflow. The global route has no warning FLW-0954: both flags read under
the pass's limit on their gates' nets.

The scratch went on as route 24: detailed routing at six threads (40 min,
beside clean run 12's tile and placement) ended with no violation, and the
ECO stage and the final stage at eight threads read::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco: before, slow setup WNS 1.4 ps TNS 0.0 ps, hold WNS 31.2 ps TNS 0.0 ps; fast setup WNS 150.8 ps TNS 0.0 ps, hold WNS 1.8 ps TNS 0.0 ps
    [INFO FLW-0962] eco: after 0 swaps for setup, 0 for hold (0 judged with the arc penalty), 0 clock buffers for hold and 0 balance steps, slow setup WNS 1.4 ps TNS 0.0 ps, hold WNS 31.2 ps TNS 0.0 ps; fast setup WNS 150.8 ps TNS 0.0 ps, hold WNS 1.8 ps
    [INFO FLW-0993] via_corners: 137762 routed V1, 1 closer than 23 nm corner to corner to another V1
    [INFO FLW-0994] via_corners: V1 of clock_gates_head_3_net at (79641, 70389) moved -6 nm along its M2 track (2 raw values), 24.1 nm corner to corner to the V1 of u_head.u_split.u_gate_divider.u_icg, was 20.6
    [INFO FLW-0943] 6_final: setup WNS 1.4 ps TNS 0.0 ps at slow, stall loop slack 190.8 ps, hold WNS 1.8 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 6_final: tile clock pins within 4.5 ps, register insertion 443.6 ps at slow

``signoff run signoff/cras_top.toml --only
parasitics,electrical,corners,slack,clocks`` (eight threads, the tile's
hand-off views of the earlier scratch, which equal clean run 11's tile)::

    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   13 of 13 items passed, 128 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  corners      11 of 11 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 337 s
    figures: period_ns=1 setup_slack_ns=0.00141 hold_slack_ns=0.00792

Its worst setup is +1.41 ps at SS inside the divider
(``adx[0][98]`` to ``ry[0][121]``), its worst hold +7.92 ps at FF on a
divider scan link, and the worst register clock-pin slew at TT 52.4 ps
(``scan_lockup_7_link_7/CLK``; scratch route 23: 64.7 ps, clean run 11:
58.5 ps), with no pin over. The other sign-off checks, DRC among them, the
own checks and the hand-off set were not run on this scratch; clean run 12
runs the same flow from the same placement.

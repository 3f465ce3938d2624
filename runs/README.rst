Runs
====

Every run that decided something is listed below, with a record of its own
beside this file. Slack is at the SS corner with 30 ps of setup uncertainty
and 5% derates, hold at FF. Before the clock tree, clocks are ideal. Area is
the standard-cell area without taps and fill. Buffers are counted in the
final netlist by ``scripts/buffer_counts.py``, by the names that each step
gives its instances: ``hold<N>`` from hold repair, the tree builder's and our
own clock buffers, and the resizer's design and timing repair.

The release run, which built Release 1.0, and clean runs 2 to 10 are each one
``make signoff`` from a clean clone (clean run 8 stopped in the top's tree
stage, record ``release_8.rst``; clean run 9 built Release 1.2, record
``release_9.rst``; clean run 10 was stopped in the top's global-route stage,
record ``release_10.rst``). Clean run 11 built the tile's stages in a clean
clone and then ran ``make signoff`` there at two later commits, and its top
failed sign-off on the stall loop (record ``release_11.rst``). Clean run 12
built Release 1.3; its clone moved twice by fast-forward before any stage
whose inputs the moves changed had run (record ``release_12.rst``). Clean run 6's top was finished in its
checkout at a later commit, and clean run 7, which built Release 1.1, moved
before its own checks to a commit that changed only the shift simulation's
time limit and documents (records ``release_6.rst`` and ``release_7.rst``).
The records ``release_1.rst`` to ``release_5.rst`` also hold the top's layout
picture of the run and its figures against the specification; Release 1.1's
picture is in the README.

.. csv-table::
   :header: "Run", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold WNS (ps)", "Overflow", "DRC", "Area (um2)", "Buffers (hold / clock / repair)", "Record"
   :widths: 18, 12, 8, 10, 8, 8, 6, 10, 12, 20

   "cras_tile placement 1 (8 columns)", "detailed placement", -150.7, -15861.5, -4.4, 0.0996, "not routed", 4685.7, "", cras_tile_place_1.rst
   "cras_tile placement 2 (8 columns)", "detailed placement", -5.6, -16.1, -4.7, 0.0994, "not routed", 4664.2, "", cras_tile_place_2.rst
   "cras_tile placement 3 (6 columns)", "detailed placement", 8.7, 0.0, -4.4, 0.0999, "not routed", 3331.3, "", cras_tile_place_3.rst
   "cras_top placement 0 (bcast region)", "global placement", "", "", "", 0.0997, "not routed", "", "", cras_top_place_1.rst
   "cras_top placement 1", "detailed placement", -126.6, -1164.8, "", 0.0991, "not routed", 5878.2, "", cras_top_place_1.rst
   "cras_top placement 2 (head region)", "global placement", "", "", "", 0.8669, "not routed", "", "", cras_top_place_1.rst
   "cras_tile route 1", "global route", -19.3, -88.2, 10.0, 0, "stopped", 3549, "", cras_tile_route_1.rst
   "cras_tile route 2", "GDS, sign-off", 8.3, 0.0, 2.8, 0, 0, 3548.3, "", cras_tile_route_2.rst
   "cras_top placement 2 (repair)", "detailed placement", -52.8, -139.6, "", 0, "not routed", "", "", cras_top_place_2.rst
   "cras_tile route 3", "GDS, sign-off", 9.2, 0.0, 0.7, 0, 0, 3549.7, "", cras_tile_route_3.rst
   "cras_top placement 3 (credit return)", "detailed placement", 0.5, 0.0, "", 0, "not routed", "", "", cras_top_place_3.rst
   "cras_tile route 4 (cloned clock gates)", "GDS", -13.7, -116.7, 15.6, 0, 0, "", "", cras_tile_route_4.rst
   "cras_tile route 5 (early hazard flop)", "GDS, sign-off", -13.9, -114.8, 16.2, 0, 0, "", "", cras_tile_route_4.rst
   "cras_top route 1 (first full pass)", "GDS, sign-off", -135.5, -20540.8, -7.6, 0, 0, "", "", cras_top_route_1.rst
   "cras_top route 2 (east strip fence)", "clock tree", -82.8, -18146.6, -94.8, "", "", "", "", cras_top_route_1.rst
   "cras_tile ECO 1 (SLVT gates)", "GDS, sign-off", 1.1, 0.0, 15.7, 0, 0, "", "2,947 / 138 / 1,013", cras_tile_eco_1.rst
   "cras_top route 3a (pix_ready select, FIFO fenced)", "clock tree", -54.1, -6985.8, -32.4, "", "", "", "", cras_top_route_3.rst
   "cras_top route 3b (two output banks, FIFO fenced)", "global route", -101.4, -581.7, 4.1, "about 14,000", "stopped", "", "", cras_top_route_3.rst
   "cras_top route 3c (output stage fenced)", "global placement", "", "", "", "", "diverged", "", "", cras_top_route_3.rst
   "cras_top route 3d (cells at the pix_ready pin)", "GDS, sign-off", 6.2, 0.0, -2.9, 0, 0, "", "12,915 / 703 / 3,147", cras_top_route_3.rst
   "cras_top clock tree 4 (port registers moved up the tree)", "clock tree", "", "", "", "", "", "", "", cras_top_clock_4.rst
   "cras_top clock tree 5 (scripted trunk, taps padded)", "clock tree", "", "", "", "", "", "", "", cras_top_clock_5.rst
   "cras_tile route 6 (release run)", "GDS, sign-off", 1.1, 0.0, 15.7, 0, 0, "", "2,947 / 138 / 1,013", release_1.rst
   "cras_top route 4 (release run)", "GDS, sign-off", 0.7, 0.0, 2.8, 0, 0, "", "16,617 / 685 / 3,093", release_1.rst
   "cras_top clock tree 6 A (every late gate lifted)", "global route", -28.0, -237.3, -4.0, 0, "not routed", "", "", cras_top_clock_6.rst
   "cras_top clock tree 6 B (early port registers buffered)", "global route", -22.1, -262.3, -4.0, 0, "not routed", "", "", cras_top_clock_6.rst
   "cras_top clock tree 6 D (head select copies at their pins)", "global route", -7.9, -25.7, -9.6, 0, "not routed", "", "", cras_top_clock_6.rst
   "cras_tile route 7 (clean run 2)", "GDS, sign-off", 1.1, 0.0, 15.7, 0, 0, "", "", release_2.rst
   "cras_top route 5 (clean run 2)", "GDS, sign-off", 3.4, 0.0, 0.04, 0, 0, 7724.1, "16,851 / 770 / 3,180", release_2.rst
   "cras_top route 6 (fan-out limit, clock reach 65 um, inter-clock hold uncertainty)", "GDS, sign-off", 2.5, 0.0, 0.67, 0, 0, "", "17,007 / 772 / 3,597", cras_top_route_6.rst
   "cras_tile route 8 (clean run 3)", "GDS, sign-off", 1.1, 0.0, 15.7, 0, 0, "", "2,947 / 138 / 1,013", release_3.rst
   "cras_top route 7 (clean run 3, clock reach 45 um)", "GDS, sign-off", 1.6, 0.0, -0.86, 0, 0, 7830.3, "17,038 / 787 / 3,596", release_3.rst
   "cras_top route 8 (clock slew on the global route, ECO margins and leaf swap)", "GDS, sign-off", 1.5, 0.0, -0.32, 0, 0, 7830.5, "17,038 / 789 / 3,596", cras_top_route_8.rst
   "cras_tile route 9 (clean run 4)", "GDS, sign-off", 1.1, 0.0, 15.7, 0, 0, "", "2,947 / 138 / 1,013", release_4.rst
   "cras_top route 9 (clean run 4)", "GDS, sign-off", 0.25, 0.0, -0.52, 0, 0, 7830.5, "17,038 / 789 / 3,596", release_4.rst
   "cras_top route 9 ECO B (scratch: one-corner reference, arc penalty, balance)", "GDS, sign-off", 1.37, 0.0, 1.24, 0, 0, 7830.5, "17,038 / 789 / 3,596", cras_top_route_9_eco.rst
   "cras_tile route 10 (clean run 5)", "GDS, sign-off", 1.1, 0.0, 15.7, 0, 0, "", "2,947 / 138 / 1,013", release_5.rst
   "cras_top route 10 (clean run 5)", "GDS, sign-off", 1.43, 0.0, 1.22, 0, 0, 7830.7, "17,041 / 789 / 3,596", release_5.rst
   "flat check reference (clean run 5's data, flat sessions)", "flat timing", -36.1, -54.0, -1.85, "", "", "", "", flat_check_reference.rst
   "cras_top scan links (clean run 5's floorplan, stitching and mending)", "detailed placement", "", "", "", "", "not routed", "", "", cras_top_scan_links.rst
   "cras_top clock tree 7 (scripted structure, clean run 5's placement)", "global route", -29.7, -172.0, -12.7, 0, "not routed", "", "10,894 / 511 / ", cras_top_clock_7.rst
   "cras_tile route 11 (clean run 6)", "GDS, sign-off, --release", 1.1, 0.0, 15.7, 0, 0, "", "2,947 / 138 / 1,013", release_6.rst
   "cras_top route 11 (clean run 6, scripted clock structure and lockup latches)", "GDS, sign-off timing (routed in the same checkout at 857d3db)", -204.9, -378.6, -5.9, 0, 0, "", "11,014 / 432 / ", release_6.rst
   "cras_top route 11, ECO and checks of bd3a65a (scratch, same database)", "GDS, sign-off (record not written)", 0.0, 0.0, 1.6, 0, 0, 7315.3, "11,014 / 432 / 3,404", release_6.rst
   "cras_tile route 12 (clean run 7, Release 1.1)", "GDS, sign-off, --release", 1.1, 0.0, 15.7, 0, 0, 3680.9, "2,947 / 138 / 1,013", release_7.rst
   "cras_top route 12 (clean run 7, Release 1.1)", "GDS, sign-off, --release", 0.0, 0.0, 1.6, 0, 0, 7315.3, "11,014 / 432 / 3,404", release_7.rst
   "cras_tile route 13 (hold margins by class, chains by leaf group)", "GDS, sign-off", -3.8, -5.3, 8.9, 0, 0, "", "", hold_margins.rst
   "cras_tile route 14 (chain end fixed)", "GDS, sign-off", -1.3, -1.3, 9.1, 0, 0, "", "", hold_margins.rst
   "cras_tile route 15 (scan_in port buffer)", "GDS, sign-off", 0.98, 0.0, 9.1, 0, 0, 3546.4, "1,084 / 138 / 1,010", hold_margins.rst
   "cras_top clock tree 8 A (margins, chains by leaf group, trunk rule)", "global route", 9.8, 0.0, -11.2, 0, "stopped", "", "", cras_top_recovery.rst
   "cras_top clock tree 8 B (clock inverters on the branches)", "tree stage", -38.3, -133.2, -25.8, "", "", "", "", cras_top_recovery.rst
   "cras_top route 13 (clock tree 8 C, three branch segments)", "GDS, sign-off", 3.44, 0.0, 7.69, 0, 0, 6853.7, "4,827 / 397 / 3,569", cras_top_recovery.rst
   "cras_top route 14 (clock tree 8 D, trunk on M6 and M7, cras_tile route 15)", "GDS, sign-off", 5.7, 0.0, -0.86, 0, "", "", "4,577 / 405 / 3,569", cras_top_recovery.rst
   "cras_top route 15 (clock tree 8 E, flags behind pads, slew hold margin, SRAM 12 ps)", "GDS, sign-off", 4.7, 0.0, 2.8, 0, "0 (router); 1 V1.S.2 in sign-off", 6782.5, "3,853 / 406 / 3,567", cras_top_recovery.rst
   "cras_top global route 16 (run E's tree, slew buffer BUFx12f)", "global route", 8.5, 0.0, 9.3, 0, "not routed", "", "", cras_top_recovery.rst
   "cras_tile route 16 (clean run 8 b)", "GDS, sign-off, --release", 0.98, 0.0, 9.1, 0, 0, 3546.4, "1,084 / 138 / 1,010", release_8.rst
   "cras_top route 17 (clean run 8 b)", "tree stage, stopped (DPL-0033, taps on tap cells)", "", "", "", "", "", "", "", release_8.rst
   "cras_top route 18 (run G: clean run 8 b's build from the tree stage, trunk cells on free sites)", "GDS, sign-off", 5.6, 0.0, -0.16, 0, "0 (router); 1 V1.S.2 in sign-off", 6747.6, "3,477 / 446 / 3,558", cras_top_recovery.rst
   "cras_top route 18 V (run G's routed database through the ECO stage with the V1 corner pass)", "GDS, sign-off drc only", "", "", "", "", "0 (router); sign-off drc passes", "", "", cras_top_recovery.rst
   "cras_tile route 17 (clean run 9, Release 1.2)", "GDS, sign-off, --release", 0.98, 0.0, 9.1, 0, 0, 3546.4, "1,084 / 138 / 1,010", release_9.rst
   "cras_top route 19 (clean run 9, Release 1.2: scan port hold margin 30 ps, V1 corner pass)", "GDS, sign-off, --release", 4.4, 0.0, 7.1, 0, "0 (router); sign-off drc passes", 6749.6, "3,498 / 447 / 3,560", release_9.rst
   "cras_tile route 18 (clean run 10, V1 pass in the ECO stage)", "GDS, sign-off, --release", 0.98, 0.0, 9.1, 0, 0, 3546.4, "", release_10.rst
   "cras_top route 20 (clean run 10, throughput repairs)", "global route, stopped in hold repair", -30.7, -87.3, 8.2, "0 after dropping the trunk rule from 4 nets", "not routed", "", "", release_10.rst
   "cras_top global route 21 (scratch: clean run 10's placement, bands clear of the M6 straps; routed, ECO with the V1 pass for stacked vias)", "GDS; five sign-off checks, slack fails", -0.8, -0.8, 1.8, 0, "0 (router)", "", "", cras_top_bands.rst
   "cras_tile route 19 (clean run 11)", "GDS, sign-off", 0.98, 0.0, 9.1, 0, 0, 3546.4, "", release_11.rst
   "cras_top route 22 (clean run 11, bands clear of the M6 straps, V1 under V2)", "GDS, sign-off (fails slack)", -21.1, -32.2, 1.6, 0, 0, "", "", release_11.rst
   "cras_top route 23 (scratch: clean run 10's tree stage, bands clear of the straps, stall loop nets on M6 and M7)", "GDS; five sign-off checks, slack passes, clocks fails", 8.8, 0.0, 3.8, 0, "0 (router)", "", "", cras_top_bands.rst
   "cras_top route 24 (scratch: clean run 10's placement, flags beside their gates, gate copies of 32)", "GDS; five sign-off checks pass", 1.41, 0.0, 7.92, 0, "0 (router)", "", "", cras_top_bands.rst
   "cras_tile route 20 (clean run 12, Release 1.3)", "GDS, sign-off, --release", 0.98, 0.0, 9.1, 0, 0, 3546.4, "1,084 / 138 / 1,010", release_12.rst
   "cras_top route 25 (clean run 12, Release 1.3: flags beside their gates, gate copies of 32)", "GDS, sign-off, --release", 1.98, 0.0, 8.1, 0, "0 (router); sign-off drc passes", 6891, "3,274 / 401 / 3,648", release_12.rst

Clean run 8: Release 1.2, first attempts
=======================================

Clean run 8 was to build Release 1.2: one ``make -k -j2 signoff`` from a
fresh clone with an empty build folder and no other folder beside the
clone, followed by the two ``--release`` runs. It stopped in the top's tree
stage, so Release 1.2 has not been built.

How it ran
----------

* Attempt a, commit 65f7bd9, started at 15:37. Stopped by hand at 16:26,
  with the tile in sign-off and the top in placement, because the scratch
  run cras_top route 15 (run record Top recovery runs) had meanwhile shown
  two faults that this commit would carry into the release: the clock-pin
  slew buffer was too weak for 31 registers (64.5 ps at TT against 60), and
  the scan shift simulation lagged the one ``axi_clk`` register placed east
  of the head as if another local tree clocked it. Both were fixed in
  commit 8ae9a86.
* Attempt b, commit 8ae9a86, started at 16:49 from a new clone and an empty
  build folder.

Attempt b
---------

The tile came out as cras_tile route 15 to the last digit, since none of
its inputs differ from that run's but for the hold margins script, whose
change does not act on the tile (no register there is buffered after the
global route):

======================================== ============================
tile figure                              attempt b (and route 15)
======================================== ============================
sign-off                                 SIGNOFF PASS, 26 passed
``--release``                            SIGNOFF PASS, 27 passed
setup at SS, hold at FF (sign-off)       +0.984 ps, +9.099 ps
cell area                                3,546.4 um2
power (sign-off, TT)                     10.832 mW
flow, final stage                        setup +1.5 ps (stall path), hold +8.2 ps
views: insertion at SS, TT, FF           183.8, 135.7, 108.3 ps
======================================== ============================

``lock`` is not applicable in a clone with no specification folder beside
it, as in the rebuild of Release 1.1.

The top's tree stage stopped at 18:03 in the flow's placement check after
the hold repair::

    [WARNING DPL-0005] Overlap check failed (2).
     axi_clock_tap_head (BUFx12_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_300_2_10165 (TAPCELL_ASAP7_75t_L)
     clock_tap_head (BUFx12_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_301_2_10177 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The clock structure puts its trunk cells at computed points, snapped to a
site of the nearest row and fixed (``FIRM``), and did not look for the tap
cells, which are locked in place. The new tile's LEF (route 15's) moves
the top's floorplan, and the head's two taps now fell on tap cells. The
scratch runs 13 to 15 had reused Release 1.1's floorplan, where they did
not. ``flow/cras_top/clock_structure.tcl`` now moves each fixed trunk cell
along its row to the nearest site that no locked, fixed or earlier trunk
cell covers, and logs the move (FLW-0992).

By then a full rerun could not end within the session, so the release run
was not started again. Run G (run record Top recovery runs) took attempt
b's build, with the fix, from the tree stage on.

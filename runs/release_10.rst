Clean run 10: the throughput repairs, stopped in the top's flow
===============================================================

Clean run 10 was to build the next release: both levels from a clean clone
to GDS with the throughput repairs in the head's RTL (record feed,
``drain_full``, step rate; run record Throughput repairs), the new tests in
the top bench and the V1 corner-spacing pass in the tile's ECO stage. The
tile was built and signed off. The top's flow was stopped in the hold
repair of its global-route stage, which had stopped gaining, and the rest of
the run (about two more hours of the top's flow and sign-off) would not have
fitted the session, so no release was made from it.

How it ran
----------

``make -k -j2 signoff`` started at 09:12 from a fresh clone of commit
be01d88, with an empty build folder (a link to a new folder under
/var/cache) and no other folder beside the clone. For its first 25 minutes
it shared the machine with a scratch route of the tile, a mutant run and
testbench builds, and its tile took 2 h 30 min to sign-off against 1 h 8 min
in clean run 9. No commit was made in the clone and its checkout did not
move.

Tile
----

The tile's RTL and flow differ from clean run 9's only in the ECO stage's
V1 pass. The tile came out with clean run 9's figures, and the pass found
nothing to move::

    [INFO FLW-0993] via_corners: 79227 routed V1, 0 closer than 23 nm corner to corner to another V1
    [INFO FLW-0941] eco: 81 clock gates and enable drivers to SLVT, 0 V1 moves
    [INFO FLW-0931] views: slow, insertion delay 183.8 ps, setup WNS 16.5 ps, hold WNS 21.1 ps
    [INFO FLW-0931] views: typ, insertion delay 135.7 ps, setup WNS 71.7 ps, hold WNS 14.1 ps
    [INFO FLW-0931] views: fast, insertion delay 108.3 ps, setup WNS 100.9 ps, hold WNS 7.4 ps
    SIGNOFF PASS cras_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

    figures: bench_stream_cycles=8830 bench_piece_rate_pct=100 bench_step_rate_pct=100 bench_cycles=9051
      bench_rows=256 synth_cells=23956 die_area_um2=6162.3 core_area_um2=5808.7 cell_area_um2=3546.4
      wire_length_um=1.0184e+05 power_mw=10.841 period_ns=1

The tile's power reads 10.841 mW against clean run 9's 10.832 mW, since the
top bench's workload, whose activity it uses, now takes 8,830 cycles
instead of 8,829.

``signoff run signoff/cras_tile.toml --release --out build/cras_tile/signoff_release -j 4``
(11:42 to 12:13, beside the top's flow)::

    SIGNOFF PASS cras_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top
---

Synthesis gave 8,102 scan flops at the top, 111 more than Release 1.2
(the third entry of the edge list's read queue, 105 bits, and the step
rate's flags)::

    [INFO FLW-0911] scan_stitch: 8042 core flops in chains 0 to 15 (by region 2055/3146/121/83/2020/617),
      60 axi_clk flops in chain 16, 81 lockup latches
    global placement: overflow 0.0990, weighted congestion 0.7983

The tree stage came out close to clean run 9's (setup -41.1 ps, stall loop
-41.1 ps, hold +10.9 ps, insertion 476.1 ps)::

    [INFO RSZ-0032] Inserted 2589 hold buffers.
    [INFO FLW-0943] 4_cts: setup WNS -30.7 ps TNS -87.3 ps at slow, stall loop slack -30.7 ps, hold WNS 8.2 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 4_cts: tile clock pins within 2.2 ps, register insertion 475.6 ps at slow

The global route did not. Its first pass had overflow in one GCell, at the
east clock tap (``clock_tap_east``, a fixed ``BUFx12`` at 597.3, 121.8 um),
whose net to the pad buffer beside it carries the trunk's non-default
rule::

    violation type: Horizontal congestion
        srcs: net:clock_tap_east_net
        comment: capacity:17 usage:200 overflow:183

After 30 extra iterations (31 minutes, against about 25 minutes for the
whole stage in clean run 9) the router ended with no overflow, but only by
dropping the rule from four trunk nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_column3_1_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_column3_2_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_east_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_east_net

The clock-pin slew pass then marked 87 registers for a slew buffer (clean
run 9: one), most of them output FIFO entry registers behind two entry gate
copies at up to 64 ps at TT::

    [INFO FLW-0991] pre_grt: 87 registers will take a clock-pin slew buffer after this repair

and the hold repair that followed stood at -8.6 ps on an output FIFO
register's scan input from its 150th to its 240th pass, with no gain, when
the run was stopped at 12:48::

    240 |       0 |     289 |            0 |    +0.0% |  -8.641 |  -9.490 | u_out_fifo.g_entry[3].entry_row[51]$_DFF_P_/SI The
congestion at the east tap is new in this run: the RTL changes are in the
head and the spine centre, away from the east strip, so the change reaches the east strip
only through placement. Its cause was not found. A next run should look at
the placement around the east tap in ``4_1_cts.odb`` (the pad buffer
``clock_pad_east_5`` abuts the tap, and the strip's cells fill the GCell)
and judge the fix at the global route.

What was not run
----------------

The top's detailed routing, ECO stage, final stage and sign-off, the own
checks and the hand-off set were not reached, so nothing of the top is
signed off at be01d88. ``signoff lock`` was not run in the clone (no lock
folder beside it).

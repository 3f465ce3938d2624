Clean run 12: Release 1.3
=========================

Clean run 12 built Release 1.3: both levels from a clean clone to GDS with
the throughput repairs in the head's RTL, the V1 corner pass in the tile's
ECO stage, the top's branch bands clear of the M6 straps, the stall loop's
nets on M6 and M7, the flag flops beside their clock gates and the top's
gate copies of at most 32 registers (run record Top branch bands, scratch
tree and route 24). Both levels signed off, also under ``--release``.

How it ran
----------

The clone was made at 19:12 from commit 664b6b2, with an empty build folder
(a link to a new folder under /var/cache) and no other folder beside it,
and ``make -k -j2 signoff`` started there at once. Its checkout moved twice
without a commit in the clone, by fast-forward: at 19:25 to a3d81ed (the
flag placement, the slew pass's handling of flags) and at 20:01 to 4080536
(the top's gate copies of 32). Both changes touch only the top's tree and
global-route stages and their make rule; by then the top had run only its
netlist step (Yosys, done at 19:14), whose inputs are the same at all three
commits, and the tile's stages, whose inputs no commit changed. Every stage
therefore ran with the content of 4080536, and the stamps, which hash the
inputs' content, would have run the same steps from a clone of 4080536.
The only file that the run changed in the clone is ``runs/signoff.csv``,
which both ``--record`` runs rewrote and which is committed with this
record. The run shared the machine with scratch route 24 (six and eight
threads, then its flat checks at four) until about 21:20.

Timeline: the tile's views at 20:17, its sign-off by 20:35; the top's
synthesis, floorplan and placement 20:17 to 20:38, its tree stage by 20:48,
global route by 21:04, detailed route (31 min at eight threads) by 21:35,
ECO stage by 21:39, final stage by 21:48, views by 21:52, its sign-off
(eight threads) 21:52 to about 22:33, then the own checks and the hand-off
set; ``make`` ended at 23:11 with ``make exit 0``, after 3 h 59 min.

Tile
----

Clean runs 10 and 11's figures again; the V1 pass found no pair::

    [INFO FLW-0993] via_corners: 79227 routed V1, 0 closer than 23 nm corner to corner to another V1
    [INFO FLW-0931] views: slow, insertion delay 183.8 ps, setup WNS 16.5 ps, hold WNS 21.1 ps
    [INFO FLW-0931] views: typ, insertion delay 135.7 ps, setup WNS 71.7 ps, hold WNS 14.1 ps
    [INFO FLW-0931] views: fast, insertion delay 108.3 ps, setup WNS 100.9 ps, hold WNS 7.4 ps
    SIGNOFF PASS cras_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

    figures: bench_stream_cycles=8830 bench_piece_rate_pct=100 bench_step_rate_pct=100 bench_cycles=9051
      bench_rows=256 synth_cells=23956 die_area_um2=6162.3 core_area_um2=5808.7 cell_area_um2=3546.4
      wire_length_um=1.0184e+05 power_mw=10.841 period_ns=1 setup_slack_ns=0.000984 hold_slack_ns=0.009099

``signoff run signoff/cras_tile.toml --release --out build/cras_tile/signoff_release -j 4``
(21:11 to 21:28)::

    SIGNOFF PASS cras_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its mutants read 30 of 30 (1 other proved equivalent) and control 20 of 20;
IR drop 0.39% on VDD and 0.41% on VSS, power 10.84 mW at TT.

Top
---

The placement database is byte for byte that of clean runs 10 and 11 (the
same MD5 of ``3_place.odb``). The tree stage and the global route gave
scratch tree 24's figures to the digit::

    [INFO FLW-0925] clone_clock_gates: 15 of 15 clock gates cloned into 252 copies, at most 32 sinks each
    [INFO FLW-0972] clock_structure: 263 clock buffers
    [INFO FLW-0999] flag_place: u_bcast.input_empty$_SDFF_PN0_ moved 71.6 um onto u_bcast.u_piece_gate.u_icg, on clock_gates_head_10_net
    [INFO FLW-0990] clock_pads: 2 flag flops moved behind their gates' pads
    [INFO RSZ-0032] Inserted 2616 hold buffers.
    [INFO FLW-0943] 4_cts: setup WNS -30.9 ps TNS -83.6 ps at slow, stall loop slack -30.9 ps, hold WNS 12.0 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 4_cts: tile clock pins within 2.2 ps, register insertion 476.1 ps at slow
    [INFO FLW-0997] pre_grt: 27 stall loop nets routed on the clock layers
    [INFO FLW-0991] pre_grt: 13 registers will take a clock-pin slew buffer after this repair
    [INFO RSZ-0032] Inserted 605 hold buffers.
    [INFO FLW-0957] clock_slew_grt: 5 clock buffers; worst register clock-pin slew at typical 66.6 ps (scan_lockup_4_link_4/CLK) before, 52.8 ps (scan_lockup_7_link_7/CLK) after, limit here 52.0 ps
    [INFO FLW-0943] 5_1_grt: setup WNS 10.0 ps TNS 0.0 ps at slow, stall loop slack 137.9 ps, hold WNS 12.0 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 5_1_grt: tile clock pins within 5.9 ps, register insertion 480.9 ps at slow

No global overflow remained, and no trunk net lost its rule. Detailed
routing ended with no violation. The ECO stage made one hold swap and
moved one V1, the same pair as in scratch route 24::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco: before, slow setup WNS 2.0 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps; fast setup WNS 150.6 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
    [INFO FLW-0962] eco: after 0 swaps for setup, 1 for hold (0 judged with the arc penalty), 0 clock buffers for hold and 0 balance steps,
      slow setup WNS 2.0 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps; fast setup WNS 150.6 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps
    [INFO FLW-0993] via_corners: 137766 routed V1, 1 closer than 23 nm corner to corner to another V1
    [INFO FLW-0994] via_corners: V1 of clock_gates_head_3_net at (79641, 70389) moved -6 nm along its M2 track (2 raw values),
      24.1 nm corner to corner to the V1 of u_head.u_split.u_gate_divider.u_icg, was 20.6
    [INFO FLW-0943] 6_final: setup WNS 2.0 ps TNS 0.0 ps at slow, stall loop slack 190.1 ps, hold WNS 2.3 ps TNS 0.0 ps at fast
    [INFO FLW-0944] 6_final: tile clock pins within 5.2 ps, register insertion 443.5 ps at slow

``signoff run signoff/cras_top.toml --record`` (from ``make signoff``, eight
threads, about 41 minutes, ``drc`` the longest at 2,582 s)::

    PASS  slack        36 of 36 items passed, 290 s
    PASS  clocks       16 of 16 items passed, 528 s
    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 2582 s
    SIGNOFF PASS cras_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    figures: bench_stream_cycles=8830 bench_piece_rate_pct=100 bench_step_rate_pct=100 bench_cycles=9051
      bench_rows=256 synth_cells=40833 die_area_um2=1.2518e+05 core_area_um2=1.2168e+05 cell_area_um2=6891
      wire_length_um=4.7062e+05 power_mw=275.97 period_ns=1 setup_slack_ns=0.001979 hold_slack_ns=0.008119
      timed_endpoints=39554 exceptions=7 excepted_endpoints=88 max_delays_ns=1

Sign-off's worst setup is +1.98 ps at SS inside the divider
(``adx[0][98]`` to ``ry[0][121]``), its worst hold +8.1 ps at FF on
``g_tile[4]``'s accumulator write data into ``u_acc_lo``. Its clock items:
port skew 26.0 ps on ``clk`` and 18.3 ps on ``axi_clk`` (SS), clock-pin
slew 52.7 ps at TT (``scan_lockup_7_link_7/CLK``, no pin over), mean arrival
of the ``clk`` registers 443.5, 337.0 and 276.3 ps at SS, TT and FF and of
the ``axi_clk`` registers 429.3, 327.7 and 268.2 ps. The worst slew is
270.8 ps at SS against 320 ps. IR drop 1.82% on VDD and 1.64% on VSS, power
275.97 mW at TT. Mutants 29 of 30 (2 others proved equivalent) and control
20 of 20.

``signoff run signoff/cras_top.toml --release --out build/cras_top/signoff_release -j 8
-D tile_views=build/handoff/cras_tile -D tile_gds=build/handoff/cras_tile/cras_tile.gds``
(22:37 to 23:20, beside the own checks)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 1670 s
    PASS  drc          3 of 3 items passed, 2518 s
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cras_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its mutants read 29 of 30 (2 others proved equivalent) and control 20 of 20,
and ``record`` compared its figures with those that the run above wrote.

The top's final layout, drawn by ``scripts/top_picture.tcl`` from this
run's ``6_final.odb``::

    top_picture: 670 clock nets (32 trunk, 208 local tree, 430 to sinks), 8 tiles, 20 macros
    top_picture: trunk wire 1958 um on M6, 425 um on M7, 470 um on other layers

.. image:: ../doc/images/cras_top_release_1_3.png
   :width: 600

Own checks
----------

``own checks: 0 of 8 failed``:

* Flat timing across the hierarchy passes at SS and FF: worst setup +2 ps
  at SS (the divider path above), worst hold +3 ps at FF (``g_tile[4]``'s
  accumulator write data into ``u_acc_lo``); stall loop +150 ps of setup at
  SS (``g_tile[7]``'s hazard flag into a splitter gate copy's enable, skew
  -8 ps), +138 ps of hold at FF; broadcast +106 ps of setup at SS and
  +73 ps of hold at FF.
* Clock skew across the hierarchy: 59.6 ps at SS (-22.0 to +37.6 ps about
  the registers' mean of 447.9 ps) and 39.3 ps at FF; the eight tile clock
  pins within 5.0 ps at SS and 5.4 ps at FF. Both top flags sit 10.3 ps
  before the mean at SS on their gate's net, the tiles' hazard flags 76.1
  to 83.4 ps before it.
* Scan shift: tile 8 of 8 chains, top 17 of 17 chains through 80 lockup
  latches; the lockup latches' links pass.
* The four-state reset simulation, the SLVT share (0.73% of 251,244 cells;
  tile 0.85%, top's own 0.23%) and the floorplan and scan targets pass
  (utilization 61.5% in the tile and 52.9% at the top; top chains 60 to
  1,721 flops).

Hand-off and power
------------------

``make handoff`` gathered 24 files, and its read-back check passed
(``handoff check: 0 failed``), with the largest clock paths of the views::

    insertion: cras_tile clk, 226.6 / 158.7 / 122.5 ps at slow / typ / fast
    insertion: cras_top axi_clk, 491.4 / 361.9 / 289.8 ps at slow / typ / fast
    insertion: cras_top clk, 509.9 / 385.9 / 318.2 ps at slow / typ / fast

``scripts/buffer_counts.py`` on the final netlists: top 3,274 hold, 401
clock and 3,648 repair buffers; tile 1,084, 138 and 1,010.

``make power-breakdown`` on this build, with the activity of its own sign-off
run (50,254 of 50,254 driven nets annotated), at TT::

    group                           cells   internal  switching    leakage      total   share
    SRAM macros (Liberty)              20    102.332      0.482      2.578    105.393   84.2%
    clock network                     668      2.263      3.596      0.003      5.863    4.7%
    registers                        8182      7.251      0.729      0.022      8.002    6.4%
    hold buffers                     3274      0.224      0.368      0.000      0.593    0.5%
    combinational logic             35336      2.197      3.164      0.031      5.392    4.3%
    total                                    114.268      8.340      2.635    125.243

The top's own standard cells take 19.85 mW (Release 1.2: 19.79 mW), its
clock network 5.86 mW (6.17 mW) with 252 gate copies instead of 199.

``runs/signoff.csv`` in the clone was rewritten by both ``--record`` runs
and is committed with this record. ``signoff lock`` passes on a checkout of
4080536 beside the lock and on main (``LOCK PASS``, 0 of 78 locked files
missing or changed, 0 pending rows).

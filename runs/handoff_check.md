# Hand-off read-back check

`make handoff` gathers each level from the databases that its sign-off run judged, writes `MANIFEST` with `scripts/handoff_manifest.py` and ends with `scripts/check_handoff.sh`. The check reads every Liberty view in OpenSTA and both LEF abstracts in OpenROAD, one file a session, compares the clock tree insertion of the three views, and holds every file to its size and sha256 in the manifest. A missing file, an error from either tool or a tool that does not start counts as a failure.

## Runs

The hand-off was gathered into a scratch folder from the tile's ECO 1 database and the top's route 3 database, with the sign-off stamps held as they are so that no stage was rebuilt:

    make HANDOFF=build/handoff_try/set -o build/cras_tile/signoff.done -o build/cras_tile/views.done \
      -o build/cras_top/signoff.done -o build/cras_top/out_views.done handoff

    netlists: 15 physical masters left out of cras_tile.v
    netlists: 22 physical masters left out of cras_top.v
    manifest: 24 files in build/handoff_try/set/MANIFEST
    manifest: 24 files compared
    liberty: cras_top slow, 483 pins
    insertion: cras_tile clk, 226.4 / 158.6 / 122.4 ps at slow / typ / fast
    insertion: cras_top axi_clk, 852.7 / 596.4 / 458.4 ps at slow / typ / fast
    insertion: cras_top clk, 917.5 / 699.8 / 580.8 ps at slow / typ / fast
    lef: cras_tile, 109.728 x 56.160 um, 361 pins
    lef: cras_top, 607.932 x 205.740 um, 472 pins
    handoff check: 0 failed

The check was then run on copies of that set with one file damaged. Each copy was checked once with the manifest as gathered and once with the manifest written again, so that the reader alone has to find the fault.

    ### truncated cras_top_typ.lib (150,000 of 379,398 bytes), manifest rewritten
    FAIL liberty: cras_top typ not read
      Error: 164 build/handoff_try/bad_lib/cras_top/cras_top_typ.lib line 3469, syntax error
    handoff check: 1 failed

    ### truncated cras_top.lef (40,000 of 83,419 bytes), manifest rewritten
    FAIL lef: cras_top not read
      [ERROR ODB-0292] LEF data from build/handoff_try/bad_lef/cras_top/cras_top.lef is discarded due to errors
    handoff check: 1 failed

| damaged copy | manifest | failures | exit |
|---|---|---|---|
| none | as gathered | 0 | 0 |
| truncated top Liberty (typ) | as gathered | 3 (size, checksum, read) | 1 |
| truncated top Liberty (typ) | rewritten | 1 (read) | 1 |
| truncated top LEF | as gathered | 3 (size, checksum, read) | 1 |
| truncated top LEF | rewritten | 1 (read) | 1 |
| tile slow view written as typ | rewritten | 1 (insertion 226.4 / 226.4 / 122.4 ps) | 1 |
| tile fast SPEF removed | as gathered | 2 (missing file, listed but missing) | 1 |

## Findings

- The three SPEF files of each level are byte-identical, since the kit has one extraction rules file and the sign-off run writes a single extraction (its `parasitics/SS.tcl`) under all three corner names. They differ from the flow's `6_final.spef` only in the `*DATE` line.
- The logical netlist written from `6_final.odb` is byte-identical to the flow's `6_final.v`. The physical one adds 26,961 taps, fillers and decaps in the tile and 213,902 in the top, with supply connections.
- The top's GDS holds the tile as cell `cras_tile`, placed 8 times, with the same 109.728 x 56.160 um box and 104 subcells as the tile's own GDS. Every layer of those 105 cells gives an empty XOR against the tile's GDS (klayout, run once by hand). The standard-cell and via cells shared by name carry their shapes twice in the top's GDS, since the merge adds the tile's copy of each cell to the top's copy. The shapes coincide, so the geometry is unchanged.
- Each view carries `min_clock_tree_path` and `max_clock_tree_path` arcs on its clock pins, written at its own corner.

## Not checked

- The SDC files are not read, and they source `/opt/signoff/sdc.tcl`, so an integrator needs that file to read them.
- The netlists, SPEF and GDS are covered by the manifest only. No tool reads them back here.
- The pin counts printed for Liberty (buses and bits) and LEF (bits and supplies) are not compared with each other or with the layout.
- A whole `make handoff` on the sign-off databases was not run, because `build/cras_top/signoff.done` is absent and the top's sign-off would run first. The top's sign-off with the hand-off paths was run only as `signoff run signoff/cras_top.toml --only lock,design,macros,levels`, which passed.

# Tile mutants: the release bar

A release sign-off of the final tile at commit 1070b58 failed on mutants alone, with 24 of 30 caught over all modules (80% against 85%). We ran it again from the same work tree and got the same draw and the same table, row for row:

```
FAIL  mutants      1 of 2 items passed, 717 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
SIGNOFF FAIL cras_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
```

## Cause

Every survivor of the release run is already caught by the tile's unit bench (tests/tile), with cases that are in the repository:

| mutant | place | caught in the normal run by |
|---|---|---|
| 2, 12, 14 | carry-save trees and partial-product rows of boundaries 1 and 6 | `test=boundary_steps` |
| 17, 18, 19 | product carry bit 12 of boundary 4, compressor bits of boundaries 2 and 5 | `tile_bypass_stall.hex` |
| 99 | reset of `piece_pending` | `test=reset_pending` |

The unit bench is an `[[extra_bench]]` in signoff/cras_tile.toml. The sign-off tool counts an extra bench in the normal run but not at a release. There only the design's own bench in designs/cras_tile.json binds, which is the top bench `cras_tb` with `+test=workload` and `+test=random`. The normal run says so itself (`note: all: 80.0% by the design's own bench alone, which is what binds at a release`). New cases in tests/tile therefore cannot move the release figure, so we added none.

The workload and random cases reach the multipliers only with the operands their chords give. None of those lands a boundary product on the bit patterns that these six mutants change. The pieces of `tile_bypass_stall.hex` all come from the model's splitter, with no synthetic pieces, so all six can be reached with legal pieces.

## Mutant 99 at the top

With the mutant, `piece_pending` loads `piece_read` at the edge where the reset acts. If the reset is still low at the next edge, `push` is reset, and `fine_valid`, which the area stage resets on the same `core_rst_n`, keeps `piece_pending` at 0 from then on. So the mutant shows only when the tile's reset lasts exactly one cycle. At the top the tile's `rst_n` follows the pin through the synchronizer and two registers, and the pin is low for at least 16 cycles (interface document, Resets), so the top bench can never catch 99. scripts/queue_reset_proof.py checks this with a yosys k-induction on a miter of the accumulate stage and a copy with the mutant, where `push` must be equal:

```
push of the held copy against rtl/cras_tile_accumulate.sv, core reset low for at least 2 cycles: proved
PASS: piece_pending's reset changes no push, so no output, unless the core reset is one cycle long
```

The induction closes at length 3. With `--shortest 1` the base case fails and the script prints `FAIL` and exits 1. `piece_pending` feeds only `push`, and `push` feeds only the queue, so equal `push` gives equal outputs. The unit bench's `reset_pending` run uses one-cycle resets at the tile port. The interface document said nothing about the tile's reset length, so we settled it in the tile's section. The tile takes a reset of any length down to one cycle, and a piece caught by it may be written only up to the cycle after the edge that samples `rst_n` low. The control draw passes at the release anyway (19 of 20).

## Existing top runs against the release draw

We ran the top bench binary that the release run built (`mutants/bench0/obj/bench`) with each of the other ten top runs and each of mutants 2, 12, 14, 17, 18 and 19 (+verilator+seed+1, as the tool runs it):

| mutant | top runs that catch it |
|---|---|
| 17 | `test=rows` |
| 18 | `test=degenerate`, `test=tolerance`, `test=axi`, `test=axi_reset` |
| 19 | `test=rows` |
| 2, 12, 14 | none |

Without a mutant, `rows` and `degenerate` pass, in 0.18 s and 0.20 s of wall time. Commit 50fcadc added `+test=rows` and `+test=degenerate` to the bench runs in designs/cras_tile.json, after the runs below, which gives 27 of 30 (90%) at a release. The tile's `signoff run --release` at that commit passed (run record Release run), and the tile's sign-off in clean run 5 notes `all: 90.0% by the design's own bench alone, which is what binds at a release`.

## Runs

`signoff run signoff/cras_tile.toml --only lock,design,bench,mutants,coverage --out build/tmut_h/so -j 4`, with the tile's reset in the interface document and `scripts/queue_reset_proof.py`, before designs/cras_tile.json took the two top runs. `--only` cannot be combined with `--release` (`SIGNOFF ERROR: a release runs every check: drop --only`), so the release was run in full with `--out build/tmut_h/so_rel -j 4` before those changes. Neither of them touches the RTL, the benches or their cases.

```
PASS  coverage     3 of 3 items passed, 73 s
        note: lines: 100.0% by the design's own bench alone, which is what binds at a release
PASS  mutants      2 of 2 items passed, 125 s
        note: all: 80.0% by the design's own bench alone, which is what binds at a release
        note: control: 95.0% by the design's own bench alone, which is what binds at a release
SIGNOFF PARTIAL cras_tile (not signed off): 5 passed; ...
```

| figure | release run, 1070b58 | normal run, before | normal run, after |
|---|---|---|---|
| mutants, all modules | 24 of 30 (80%), FAIL | 30 of 30 (100%) | 30 of 30 (100%) |
| mutants, control | 19 of 20 (95%) | 20 of 20 (100%) | 20 of 20 (100%) |
| coverage, lines / branches | 100% / 100% | 100% / 100% | 100% / 100% |

## Open

- At a release only the design's own bench in designs/cras_tile.json binds. With the two top runs it catches 27 of 30, one mutant more than the 85% bar needs (26 of 30).
- Mutants 2, 12 and 14 are caught by no top run. They need a top test whose chords put a boundary product of tile 0 within a few units of the rounding step, like the unit bench's `boundary_steps`.
- Mutant 99 stays a survivor of the release draw in the tool's own table. The proof above covers it.

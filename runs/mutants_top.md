# Top mutants: the two survivors of the last full sign-off

The last full top sign-off passed its mutants check with two survivors, mutant 27 from the draw over all modules and mutant 100 from the control draw:

```
survivor 27 (all): rtl/cras_tile_cross.sv:238: g_tile[0].u_tile.u_cross.product_sum[78] stuck at 0 (Yosys's $dff, pin Q, bit 38 of 40)
survivor 100 (control): rtl/cras_top.sv:153: axi_reg_rst_n stuck at 1 in '~axi_reg_rst_n', in the logic of u_head.u_seg_in.axi_in_reset
```

The tool's own proofs (`spread27.log`, `spread100.log`) ran out of time on the flat top without a result.

## Mutant 100

The description names the net `u_head.u_seg_in.axi_in_reset`, but in the mutated netlist the changed branch of `~axi_reg_rst_n` feeds only `enabled = enable | axi_in_reset` in `cras_subdiv`. The branch into the tolerance mux of `cras_seg_in` is mutant 104, which the bench already caught. `CTRL.ENABLE` resets to 1 at `axi_clk` edge S+3, so the mutant changes only the two `clk` edges between S+2 and S+3. A render tile that waits on `ENABLE` clear starts 2 cycles late and its rows are unchanged. We ran the last sign-off's mutated netlist with our own build of the bench, and the first row came 2 cycles later (edge 10112 against 10110), which no check looked at.

The interface document said only that the core runs "while the AXI domain is in reset" as if `ENABLE` were set. The window is now stated in the interface document, section Resets: the core sees the reset at the `clk` edges after `axi_clk` edge S+2 up to the one at R+2, one edge before the ports. A waiting render tile therefore starts exactly as it would after a write of 1 to `ENABLE` taken at edge S+2. The reference model computes rows only and has no timing, so it was not changed.

The check 'ENABLE clear through an AXI reset' in the `axi_reset` run of tb/cras_tb.sv now feeds case small twice with `ENABLE` clear. The first time it releases the render tiles with a write of `ENABLE` and times the first row from the write. The second time it releases them with the AXI reset and requires the same count from edge S+2. On the RTL both counts are 253 cycles, from the default start and from three random starts (`RAND=1..3`). On the last sign-off's mutated netlist the check fails:

```
BENCH FAIL axi_reset: R6 ENABLE clear through an AXI reset: first row at edge 11392, 255 cycles after axi_clk edge S+2 at edge 11137, and 253 after a write of ENABLE (cycle 11686)
```

## Mutant 27

`product_sum[78]` is bit 38 of the carry-save sum word for boundary k = 1 of tile 0. The words come from `distance * magnitude + 2^15`, where `distance = B_k - Xl` and `magnitude = |s|`. The tile uses the crossing of boundary k only where `Xl < B_k < Xr`, and we traced this through `cras_tile_area.sv`. We hold that the mutant is unreachable, and scripts/cross_product_bound.py runs the argument:

- A yosys SAT proof on `rtl/cras_tile_carry_save.sv` with three rows shows that one 3:2 compressor keeps `a + b + c` exactly when the sum is below 2^40. Every level of the 25-row tree uses that compressor and passes spare rows through. The rows always add up to less than 2^40, so the final sum and carry words add up to the product without wrapping, and the sum word is no larger than the product.
- A piece lies within its chord's x range (the clamp in the specification, section Chord pieces), so `distance <= |dx| - 1`. The script steps through every `|dx|` from 1 to 65535 at the largest `dy` and finds that the product plus 2^15 is at most 4,294,901,222, which is below 2^32. Bit 38 needs 2^38.

```
compressor lemma on rtl/cras_tile_carry_save.sv: proved
largest distance * |s| + 2^15 = 4294901222 (2^31 to 2^32), at |dx| = 65354, distance = 65353, slack 0
bit 38 of the sum word needs at least 2^38 = 274877906944
PASS: product_sum bit 38 of every boundary stays 0 for legal pieces
```

The script was also seen to fail. With `--slack 65535`, which lets a piece reach past its chord, it prints `FAIL` and exits 1 (2^39 to 2^40 at `|dx| = 1`). The compressor lemma without its overflow guard makes yosys report `proof did fail`. A new model test, `AreaTest.test_crossing_product_bound`, runs the model's pieces of 409 chords (nine extreme and 400 random) and checks that each piece lies within its chord's x range and that the product stays below 2^33. The largest product it reaches is 16,780,059, because a piece is at most one row high. The test failed when the model's pieces were widened by 30,000 units.

The sign-off tool still lists 27 as a survivor, since its own proof does not finish on the flat top. The draw over all modules passes with 29 of 30.

## Runs

`signoff run signoff/cras_top.toml --only lock,design,bench,mutants,coverage --out build/mutants_h/so -j 4`:

```
PASS  bench        16 of 16 items passed, 83 s
PASS  coverage     3 of 3 items passed, 83 s
PASS  mutants      2 of 2 items passed, 444 s
        note: survivor 27 (all): rtl/cras_tile_cross.sv:238: g_tile[0].u_tile.u_cross.product_sum[78] stuck at 0 (Yosys's $dff, pin Q, bit 38 of 40)
SIGNOFF PARTIAL cras_top (not signed off): 5 passed; not run: gatesim, size, ...
100,control,caught,test=axi_reset,"rtl/cras_top.sv:153: axi_reg_rst_n stuck at 1 in '~axi_reg_rst_n', ..."
```

| figure | last full sign-off | this run |
|---|---|---|
| mutants, all modules | 29 of 30 (96.7%), survivor 27 | 29 of 30 (96.7%), survivor 27 |
| mutants, control | 19 of 20 (95.0%), survivor 100 | 20 of 20 (100%) |
| coverage, lines / branches | 100% / 100% | 100% / 100% |

The tile level was not run again, because no tile test changed. The model's unit tests pass (56 tests).

## Open

- Mutant 27 stays a survivor in the tool's output. The argument above covers it. It relies on pieces staying within their chord's x range. The specification states that rule and the model test checks it. The RTL meets it without a clamp (see the note in `cras_split_boundary.sv`), and the bench compares its rows with the model, but that part was not proved.
- The latency check for mutant 100 compares two releases whose phase against the subdivider's four-context slot counter was not varied.
- The specification's section Area in a column does not yet state the bound that this argument rests on. The text for it is: "Where `Xl < B_k < Xr`, `(B_k - Xl) * |s| + 2^15` is below 2^33, because the piece lies within its chord's x range and `|s| * |dx| <= dy * 2^16 + |dx| / 2`. The tile forms it in 40 bits."

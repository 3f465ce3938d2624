#!/usr/bin/env python3

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WIDTH = 40
MAGNITUDE_LIMIT = (1 << 24) - 1
COORDINATE_SPAN = (1 << 16) - 1
ROUNDING = 1 << 15

# COMPRESSOR LEMMA
# One level of cras_tile_carry_save with three rows is a single 3:2 compressor.
# Where a + b + c < 2^40 it keeps the sum exactly, so the majority bit that the
# shift drops is 0. Every level of the 25-row tree is built from the same
# compressor and passes spare rows through, and the rows of a boundary product
# add up to distance * magnitude + 2^15 < 2^40 for any input. The final words
# therefore add up to that product exactly, without wrapping, and the sum word
# alone is no larger.
CHECK = """
module compressor_check (
  input  logic [2:0][39:0] rows,
  output logic             ok
);
  logic [39:0] sum;
  logic [39:0] carry;
  logic [41:0] total;

  cras_tile_carry_save #(.ROWS(3), .WIDTH(40)) u_tree (.rows(rows), .sum(sum), .carry(carry));

  assign total = 42'(rows[0]) + 42'(rows[1]) + 42'(rows[2]);
  assign ok    = total[41:40] != 2'b00 || 42'(sum) + 42'(carry) == total;
endmodule
"""


def compressor_lemma():
    with tempfile.TemporaryDirectory() as folder:
        check = Path(folder) / "compressor_check.sv"
        check.write_text(CHECK)
        script = (f"read_slang {ROOT / 'rtl/cras_tile_carry_save.sv'} {check} --top compressor_check; "
                  "proc; flatten; opt; sat -prove ok 1 -verify")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    if run.returncode != 0:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        return False
    return True


# PRODUCT BOUND
# A piece lies between the x of its chord's ends, and the tile uses the product
# of boundary k only where Xl < B_k < Xr, so distance = B_k - Xl <= |dx| - 1.
# qy grows with dy and dy <= 2^16 - 1, and the product grows with distance, so
# the largest product for each |dx| is at the largest dy and distance.
def slope(adx, dy):
    return min((dy * 2 ** 17 + adx) // (2 * adx), MAGNITUDE_LIMIT)


def largest_product(slack):
    best = (0, 0, 0)
    for adx in range(1, COORDINATE_SPAN + 1):
        distance = min(adx - 1 + slack, COORDINATE_SPAN)
        product = distance * slope(adx, COORDINATE_SPAN)
        if product > best[0]:
            best = (product, adx, distance)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", type=int, default=0,
                        help="units by which a piece may reach past its chord's x range")
    args = parser.parse_args()

    lemma = compressor_lemma()
    print(f"compressor lemma on rtl/cras_tile_carry_save.sv: {'proved' if lemma else 'FAILED'}")

    product, adx, distance = largest_product(args.slack)
    total = product + ROUNDING
    bound = 1 << 38
    print(f"largest distance * |s| + 2^15 = {total} (2^{total.bit_length() - 1} to 2^{total.bit_length()}), "
          f"at |dx| = {adx}, distance = {distance}, slack {args.slack}")
    print(f"bit 38 of the sum word needs at least 2^38 = {bound}")

    if lemma and total < bound:
        print("PASS: product_sum bit 38 of every boundary stays 0 for legal pieces")
        return 0
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ACCUMULATE = ROOT / "rtl/cras_tile_accumulate.sv"

# HELD COPY
# The accumulator stage with piece_pending taken out of the reset, as the
# mutant leaves it: it loads piece_read at every edge.
RESET_BRANCH = "      piece_pending <= 1'b0;\n"
HELD_BRANCH = "      piece_pending <= piece_read;\n"


def held_copy():
    text = ACCUMULATE.read_text()
    if text.count(RESET_BRANCH) != 1 or "module cras_tile_accumulate\n" not in text:
        raise SystemExit("FAIL: the reset of piece_pending was not found in rtl/cras_tile_accumulate.sv")
    text = text.replace(RESET_BRANCH, HELD_BRANCH)
    return text.replace("module cras_tile_accumulate\n", "module cras_tile_accumulate_held\n")


# MITER
# Both copies see the same inputs. The tile's core reset reaches them with the
# shortest low time given, and fine_valid is 0 in the cycle after any edge at
# which the reset was low, because the area stage resets it on the same
# core_rst_n through a clock gate that is open in reset. fine_valid is free
# otherwise. The clock gate is a plain AND here, since no register in the
# cone of push is on a gated clock.
MITER = """
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule

module queue_reset_miter
  import cras_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_request,
  input  logic                     stall,
  input  logic                     fine_free,
  input  logic [6:0]               fine_addr,
  input  logic                     drain_read,
  input  logic [6:0]               drain_addr,
  input  logic                     dose_valid,
  input  logic [6:0]               dose_addr,
  input  logic                     dose_first,
  input  logic [COLUMNS-1:0][18:0] dose_sum,
  input  logic [COLUMNS-1:0][18:0] dose_carry,
  input  logic [ACC_BITS-1:0]      acc_rdata,
  output logic                     same
);
  logic [HISTORY-1:0]  request_history = '0;
  logic                rst_n;
  logic                rst_n_before = 1'b0;
  logic                fine_valid;

  always_ff @(posedge clk) begin
    request_history <= HISTORY'({request_history, reset_request});
    rst_n_before    <= rst_n;
  end

  assign rst_n      = RESET;
  assign fine_valid = fine_free & rst_n_before;

  logic [6:0]          base_raddr, held_raddr;
  logic                base_ren, held_ren;
  logic [6:0]          base_waddr, held_waddr;
  logic                base_wen, held_wen;
  logic [ACC_BITS-1:0] base_wdata, held_wdata;

  cras_tile_accumulate u_base (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .pipe_enable (~stall | ~rst_n), .stall (stall),
    .fine_valid (fine_valid), .fine_addr (fine_addr), .drain_read (drain_read), .drain_addr (drain_addr),
    .dose_valid (dose_valid), .dose_addr (dose_addr), .dose_first (dose_first), .dose_sum (dose_sum),
    .dose_carry (dose_carry), .acc_raddr (base_raddr), .acc_ren (base_ren), .acc_rdata (acc_rdata),
    .acc_waddr (base_waddr), .acc_wen (base_wen), .acc_wdata (base_wdata)
  );

  cras_tile_accumulate_held u_held (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .pipe_enable (~stall | ~rst_n), .stall (stall),
    .fine_valid (fine_valid), .fine_addr (fine_addr), .drain_read (drain_read), .drain_addr (drain_addr),
    .dose_valid (dose_valid), .dose_addr (dose_addr), .dose_first (dose_first), .dose_sum (dose_sum),
    .dose_carry (dose_carry), .acc_raddr (held_raddr), .acc_ren (held_ren), .acc_rdata (acc_rdata),
    .acc_waddr (held_waddr), .acc_wen (held_wen), .acc_wdata (held_wdata)
  );

  assign same = u_base.push == u_held.push;
endmodule
"""


def prove(shortest, steps):
    with tempfile.TemporaryDirectory() as folder:
        held = Path(folder) / "cras_tile_accumulate_held.sv"
        held.write_text(held_copy())
        miter = Path(folder) / "queue_reset_miter.sv"
        if shortest > 1:
            reset = f"~(reset_request | (|request_history[{shortest - 2}:0]))"
        else:
            reset = "~reset_request"
        miter.write_text(MITER.replace("HISTORY", str(max(shortest - 1, 1))).replace("RESET", reset))
        sources = " ".join(str(path) for path in [ROOT / "rtl/cras_pkg.sv", ROOT / "rtl/cras_clock_gate.sv",
                                                  ROOT / "rtl/cras_tile_read_queue.sv", ACCUMULATE, held, miter])
        script = (f"read_slang {sources} --top queue_reset_miter; proc; flatten; opt_clean; "
                  f"sat -tempinduct -prove same 1 -set-init-zero -maxsteps {steps} -verify")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    return run.returncode == 0, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shortest", type=int, default=2,
                        help="shortest low time of the tile's core reset, in cycles")
    parser.add_argument("--steps", type=int, default=8, help="induction length")
    args = parser.parse_args()

    proved, log = prove(args.shortest, args.steps)
    print(f"push of the held copy against rtl/cras_tile_accumulate.sv, core reset low for at least "
          f"{args.shortest} cycles: {'proved' if proved else 'not proved'}")
    if not proved:
        print(log[-3000:])
        print("FAIL: a reset of this length can leave a stale push in the read-data queue")
        return 1
    print("PASS: piece_pending's reset changes no push, so no output, unless the core reset is one cycle long")
    return 0


if __name__ == "__main__":
    sys.exit(main())

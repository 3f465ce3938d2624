`timescale 1ns/1ps

// LOCKUP LATCH
// The kit's Liberty gives DLLx1 as latch (IQ, IQN) with enable !CLK and
// data_in D, and Q = IQ. The output lags by 20 ps like every wrapped kit flop
// (scan_shift.py cells), so that a latch never changes in the time step of
// the edge at which the flop behind it samples.
module DLLx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  output Q
);

  reg state;

  always @(CLK or D) begin
    if (!CLK) begin
      state = D;
    end
  end

  assign #0.020 Q = state;

endmodule

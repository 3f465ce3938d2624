// Spine centre: piece broadcast, first-touch bits, write-pipeline shadow and the global stall.
module cras_bcast
  import cras_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // HEAD
  input  logic                  pc_valid,
  input  logic                  pc_end,
  input  logic [5:0]            pc_row,
  input  logic                  pc_buf,
  input  logic [8:0]            pc_ya,
  input  logic [8:0]            pc_yb,
  input  logic [15:0]           pc_xa,
  input  logic [15:0]           pc_xb,
  input  logic                  pc_neg,
  input  logic [SLOPE_BITS-1:0] pc_slope,
  input  logic [7:0]            pc_dose,
  input  logic                  head_idle,
  input  logic                  drain_full,

  // TILES
  output logic                  bc_valid,
  output logic [5:0]            bc_row,
  output logic                  bc_buf,
  output logic                  bc_first,
  output logic [8:0]            bc_ya,
  output logic [8:0]            bc_yb,
  output logic [15:0]           bc_xa,
  output logic [15:0]           bc_xb,
  output logic                  bc_neg,
  output logic [SLOPE_BITS-1:0] bc_slope,
  output logic [7:0]            bc_dose,
  input  logic [TILES-1:0]      hazard,

  // STALL
  output logic                  stall,
  output logic                  hazard_any,
  output logic                  input_empty,      // flag flop
  output logic                  pipe_empty,

  // DRAIN
  input  logic                  lookup_buf,
  input  logic [5:0]            lookup_row,
  output logic                  lookup_touched,
  input  logic                  clear,            // drain of clear_buf ended
  input  logic                  clear_buf,
  output logic                  written,          // render tile on written_buf fully written
  output logic                  written_buf
);

  // One edge into the tiles, TILE_WRITE_DELAY to their write register, one for the macro write.
  localparam int SHADOW_STAGES = 1 + TILE_WRITE_DELAY + 1;

  logic                     piece_clk;
  logic                     bc_end;
  logic [2*ROWS-1:0]        touched;          // {buf, row}
  logic                     pc_touched;
  logic                     pc_follows;
  logic [SHADOW_STAGES-1:0] shadow_valid;
  logic [SHADOW_STAGES-1:0] shadow_end;
  logic [SHADOW_STAGES-1:0] shadow_buf;
  logic                     advance_toggle;
  logic                     advance_seen;
  logic                     advanced;

  // STALL OR
  assign stall      = |{hazard, drain_full, input_empty};
  assign hazard_any = |hazard;

  cras_clock_gate u_piece_gate (
    .clk     (clk),
    .enable  (~stall | ~rst_n),
    .scan_en (scan_en),
    .gclk    (piece_clk)
  );

  // FIRST-TOUCH LOOKUP
  // The piece in the broadcast register sets its bit at the end of this cycle, so a
  // following piece of the same row compares against it directly.
  assign pc_touched = touched[{pc_buf, pc_row}];
  assign pc_follows = bc_valid & (bc_buf == pc_buf) & (bc_row == pc_row);

  // BROADCAST REGISTER
  always_ff @(posedge piece_clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_end   <= 1'b0;
    end else begin
      bc_valid <= pc_valid;
      bc_end   <= pc_end;
    end
  end

  always_ff @(posedge piece_clk) begin
    bc_row   <= pc_row;
    bc_buf   <= pc_buf;
    bc_first <= pc_valid & ~pc_touched & ~pc_follows;
    bc_ya    <= pc_ya;
    bc_yb    <= pc_yb;
    bc_xa    <= pc_xa;
    bc_xb    <= pc_xb;
    bc_neg   <= pc_neg;
    bc_slope <= pc_slope;
    bc_dose  <= pc_dose;
  end

  // FIRST-TOUCH BITS
  // Set from the broadcast register on the free clock. A held piece sets its bit again,
  // which changes nothing, so the stall never reaches these flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      if (clear) begin
        touched[clear_buf*ROWS +: ROWS] <= '0;
      end

      if (bc_valid) begin
        touched[{bc_buf, bc_row}] <= 1'b1;
      end
    end
  end

  assign lookup_touched = touched[{lookup_buf, lookup_row}];

  // SHADOW OF THE TILE PIECE PIPELINE
  always_ff @(posedge piece_clk) begin
    if (!rst_n) begin
      shadow_valid   <= '0;
      shadow_end     <= '0;
      advance_toggle <= 1'b0;
    end else begin
      shadow_valid   <= {shadow_valid[SHADOW_STAGES-2:0], bc_valid};
      shadow_end     <= {shadow_end[SHADOW_STAGES-2:0], bc_end};
      advance_toggle <= ~advance_toggle;
    end
  end

  always_ff @(posedge piece_clk) begin
    shadow_buf <= {shadow_buf[SHADOW_STAGES-2:0], bc_buf};
  end

  // WRITTEN REPORT
  // The toggle marks the cycle after an advancing edge, so a marker held in the last
  // stage by a stall is reported once.
  assign advanced = advance_toggle ^ advance_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_seen <= 1'b0;
      written      <= 1'b0;
    end else begin
      advance_seen <= advance_toggle;
      written      <= advanced & shadow_end[SHADOW_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    written_buf <= shadow_buf[SHADOW_STAGES-1];
  end

  // INPUT EMPTY FLAG
  assign pipe_empty = ~bc_valid & ~bc_end & ~|shadow_valid & ~|shadow_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_empty <= 1'b0;
    end else begin
      input_empty <= head_idle & pipe_empty;
    end
  end

endmodule

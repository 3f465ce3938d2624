// West head: segment input, edge list, subdivider and row splitter.
module cras_head
  import cras_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // SEGMENTS
  input  logic                     seg_valid,
  input  logic [SEG_BITS-1:0]      seg_data,
  output logic                     seg_ready,

  // CONTROL
  input  logic                     stall,
  input  logic                     enable,
  input  logic [FLAT_TOL_BITS-1:0] flat_tol,
  input  logic                     axi_in_reset,
  input  logic [1:0]               buf_free,
  input  logic [1:0]               buf_draining,
  input  logic                     pipe_empty,
  output logic                     tile_start,
  output logic                     tile_buf,
  output logic                     drain_full,
  output logic                     idle,

  // PIECES
  output logic                     pc_valid,
  output logic                     pc_end,
  output logic [5:0]               pc_row,
  output logic                     pc_buf,
  output logic [8:0]               pc_ya,
  output logic [8:0]               pc_yb,
  output logic [15:0]              pc_xa,
  output logic [15:0]              pc_xb,
  output logic                     pc_neg,
  output logic [SLOPE_BITS-1:0]    pc_slope,
  output logic [7:0]               pc_dose,

  // RATE AND ERRORS
  output logic                     step_eligible,
  output logic                     step_done,
  output logic                     overrun
);

  localparam int COUNT_BITS = $clog2(CHORD_QUEUE_DEPTH + 1);

  logic                  rec_valid;
  logic [104:0]          rec_data;
  logic                  rec_take;
  logic                     tile_waiting;
  logic [FLAT_TOL_BITS-1:0] rec_tol;
  logic [FLAT_TOL_BITS-1:0] tile_tol;
  logic                  read_start;
  logic                  record_valid;
  logic [104:0]          record_data;
  logic                  record_pop;
  logic                  active;
  logic [COUNT_BITS-1:0] chord_count;
  logic                  chord_push;
  logic [CHORD_BITS-1:0] chord_data;
  logic                  split_empty;

  cras_seg_in u_seg_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .seg_ready    (seg_ready),
    .flat_tol     (flat_tol),
    .axi_in_reset (axi_in_reset),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_tol      (rec_tol),
    .rec_take     (rec_take)
  );

  cras_edge_list u_edge_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_tol      (rec_tol),
    .rec_take     (rec_take),
    .overrun      (overrun),
    .tile_waiting (tile_waiting),
    .tile_tol     (tile_tol),
    .read_start   (read_start),
    .record_pop   (record_pop),
    .record_valid (record_valid),
    .record_data  (record_data)
  );

  cras_subdiv u_subdiv (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .enable        (enable),
    .axi_in_reset  (axi_in_reset),
    .buf_free      (buf_free),
    .buf_draining  (buf_draining),
    .pieces_empty  (split_empty & pipe_empty),
    .tile_start    (tile_start),
    .tile_buf      (tile_buf),
    .drain_full    (drain_full),
    .active        (active),
    .tile_waiting  (tile_waiting),
    .tile_tol      (tile_tol),
    .read_start    (read_start),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_pop    (record_pop),
    .chord_count   (chord_count),
    .chord_push    (chord_push),
    .chord_data    (chord_data),
    .step_eligible (step_eligible),
    .step_done     (step_done)
  );

  cras_split u_split (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stall       (stall),
    .chord_push  (chord_push),
    .chord_data  (chord_data),
    .chord_count (chord_count),
    .pc_valid    (pc_valid),
    .pc_end      (pc_end),
    .pc_row      (pc_row),
    .pc_buf      (pc_buf),
    .pc_ya       (pc_ya),
    .pc_yb       (pc_yb),
    .pc_xa       (pc_xa),
    .pc_xb       (pc_xb),
    .pc_neg      (pc_neg),
    .pc_slope    (pc_slope),
    .pc_dose     (pc_dose),
    .empty       (split_empty)
  );

  // A render tile being read keeps the subdivider active, so a waiting half is the only
  // other work of the edge list.
  assign idle = ~active & ~tile_waiting & split_empty;

endmodule

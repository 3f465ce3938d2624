// Rasterizer top: west head, spine with broadcast and drain, eight tiles with their accumulators, east FIFO and registers.
module cras_top
  import cras_pkg::*;
(
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,

  // SEGMENT INPUT
  input  logic                seg_valid,
  input  logic [SEG_BITS-1:0] seg_data,
  output logic                seg_ready,

  // PIXEL OUTPUT
  output logic                pix_valid,
  output logic [PIX_BITS-1:0] pix_data,
  input  logic                pix_ready,

  // AXI4-LITE
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  output logic [1:0]          s_axi_bresp,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  input  logic [11:0]         s_axi_araddr,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,

  // TEST
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [16:0]         scan_in,
  output logic [16:0]         scan_out
);

  // RESETS
  logic                     core_sync_n;
  logic                     core_rst_n;       // top units
  logic [TILES-1:0]         tile_rst_n;       // one stage per tile
  logic                     core_ready;
  logic                     axi_sync_n;
  logic                     axi_reg_rst_n;
  logic                     axi_in_reset;

  // HEAD
  logic                     head_seg_ready;
  logic                     head_idle;
  logic                     drain_full;
  logic                     tile_start;
  logic                     tile_buf;
  logic                     pc_valid;
  logic                     pc_end;
  logic [5:0]               pc_row;
  logic                     pc_buf;
  logic [8:0]               pc_ya;
  logic [8:0]               pc_yb;
  logic [15:0]              pc_xa;
  logic [15:0]              pc_xb;
  logic                     pc_neg;
  logic [SLOPE_BITS-1:0]    pc_slope;
  logic [7:0]               pc_dose;
  logic                     step_eligible;
  logic                     step_done;
  logic                     overrun;

  // BROADCAST
  logic                     bc_valid;
  logic [5:0]               bc_row;
  logic                     bc_buf;
  logic                     bc_first;
  logic [8:0]               bc_ya;
  logic [8:0]               bc_yb;
  logic [15:0]              bc_xa;
  logic [15:0]              bc_xb;
  logic                     bc_neg;
  logic [SLOPE_BITS-1:0]    bc_slope;
  logic [7:0]               bc_dose;
  logic                     stall;
  logic                     hazard_any;
  logic                     input_empty;
  logic                     pipe_empty;
  logic                     written;
  logic                     written_buf;

  // DRAIN
  logic [1:0]               buf_free;
  logic [1:0]               buf_draining;
  logic                     lookup_buf;
  logic [5:0]               lookup_row;
  logic                     lookup_touched;
  logic                     drain_end;
  logic                     drain_end_buf;
  logic                     dr_valid;
  logic [5:0]               dr_row;
  logic                     dr_buf;
  logic                     dr_touched;
  logic                     row_valid;
  logic [PIX_BITS-1:0]      row_data;
  logic                     row_pop;

  // TILES
  logic [TILES-1:0]         hazard;
  logic [TILES-1:0]         gray_valid;
  logic [PIX_BITS-1:0]      gray_data;

  // REGISTERS AND COUNTERS
  logic                     ctrl_enable;
  logic [FLAT_TOL_BITS-1:0] flat_tol;
  logic                     counter_clear;
  logic                     error_clear;
  logic [31:0]              count_piece_held;
  logic [31:0]              count_piece_good;
  logic [31:0]              count_step_eligible;
  logic [31:0]              count_step_done;
  logic [31:0]              count_tiles_done;
  logic                     overrun_error;

  // RESET SYNCHRONIZERS
  cras_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_sync_n)
  );

  cras_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_n),
    .rst_n     (axi_sync_n)
  );

  // RESET DISTRIBUTION
  // One stage behind each synchronizer puts the port flops into reset at the third edge
  // after the pin is sampled. core_ready follows one edge later, aligned with them.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
    tile_rst_n <= {TILES{core_sync_n}};
    core_ready <= core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_reg_rst_n <= axi_sync_n;
  end

  assign axi_in_reset = ~axi_reg_rst_n;

  // WEST HEAD
  cras_head u_head (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_ready     (head_seg_ready),
    .stall         (stall),
    .enable        (ctrl_enable),
    .flat_tol      (flat_tol),
    .axi_in_reset  (axi_in_reset),
    .buf_free      (buf_free),
    .buf_draining  (buf_draining),
    .pipe_empty    (pipe_empty),
    .tile_start    (tile_start),
    .tile_buf      (tile_buf),
    .drain_full    (drain_full),
    .idle          (head_idle),
    .pc_valid      (pc_valid),
    .pc_end        (pc_end),
    .pc_row        (pc_row),
    .pc_buf        (pc_buf),
    .pc_ya         (pc_ya),
    .pc_yb         (pc_yb),
    .pc_xa         (pc_xa),
    .pc_xb         (pc_xb),
    .pc_neg        (pc_neg),
    .pc_slope      (pc_slope),
    .pc_dose       (pc_dose),
    .step_eligible (step_eligible),
    .step_done     (step_done),
    .overrun       (overrun)
  );

  assign seg_ready = head_seg_ready & core_ready & ~test_mode;

  // SPINE CENTRE
  cras_bcast u_bcast (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pc_valid       (pc_valid),
    .pc_end         (pc_end),
    .pc_row         (pc_row),
    .pc_buf         (pc_buf),
    .pc_ya          (pc_ya),
    .pc_yb          (pc_yb),
    .pc_xa          (pc_xa),
    .pc_xb          (pc_xb),
    .pc_neg         (pc_neg),
    .pc_slope       (pc_slope),
    .pc_dose        (pc_dose),
    .head_idle      (head_idle),
    .drain_full     (drain_full),
    .bc_valid       (bc_valid),
    .bc_row         (bc_row),
    .bc_buf         (bc_buf),
    .bc_first       (bc_first),
    .bc_ya          (bc_ya),
    .bc_yb          (bc_yb),
    .bc_xa          (bc_xa),
    .bc_xb          (bc_xb),
    .bc_neg         (bc_neg),
    .bc_slope       (bc_slope),
    .bc_dose        (bc_dose),
    .hazard         (hazard),
    .stall          (stall),
    .hazard_any     (hazard_any),
    .input_empty    (input_empty),
    .pipe_empty     (pipe_empty),
    .lookup_buf     (lookup_buf),
    .lookup_row     (lookup_row),
    .lookup_touched (lookup_touched),
    .clear          (drain_end),
    .clear_buf      (drain_end_buf),
    .written        (written),
    .written_buf    (written_buf)
  );

  cras_drain u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_start     (tile_start),
    .tile_buf       (tile_buf),
    .buf_free       (buf_free),
    .buf_draining   (buf_draining),
    .written        (written),
    .written_buf    (written_buf),
    .lookup_buf     (lookup_buf),
    .lookup_row     (lookup_row),
    .lookup_touched (lookup_touched),
    .drain_end      (drain_end),
    .drain_end_buf  (drain_end_buf),
    .dr_valid       (dr_valid),
    .dr_row         (dr_row),
    .dr_buf         (dr_buf),
    .dr_touched     (dr_touched),
    .gray_valid     (gray_valid[0]),
    .gray_data      (gray_data),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_pop        (row_pop)
  );

  // TILES AND ACCUMULATORS
  // Tile t's chains 0 to 3 and 4 to 7 are joined here between scan ports 2t
  // and 2t+1 only so that every scan pin is connected. The top's scan stitch
  // after placement replaces these joins and sets the chain order.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [6:0]          acc_raddr;
    logic                acc_ren;
    logic [ACC_BITS-1:0] acc_rdata;
    logic [6:0]          acc_waddr;
    logic                acc_wen;
    logic [ACC_BITS-1:0] acc_wdata;
    logic [127:0]        acc_pair_rdata;   // both macros of the pair
    logic [127:0]        acc_pair_wdata;
    logic [7:0]          chain_in;
    logic [7:0]          chain_out;

    assign chain_in          = {chain_out[6:4], scan_in[2*t+1], chain_out[2:0], scan_in[2*t]};
    assign scan_out[2*t]     = chain_out[3];
    assign scan_out[2*t+1]   = chain_out[7];

    cras_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n[t]),
      .scan_en    (scan_en),
      .scan_in    (chain_in),
      .scan_out   (chain_out),
      .tile_id    (3'(t)),
      .bc_valid   (bc_valid),
      .bc_row     (bc_row),
      .bc_buf     (bc_buf),
      .bc_first   (bc_first),
      .bc_ya      (bc_ya),
      .bc_yb      (bc_yb),
      .bc_xa      (bc_xa),
      .bc_xb      (bc_xb),
      .bc_neg     (bc_neg),
      .bc_slope   (bc_slope),
      .bc_dose    (bc_dose),
      .dr_valid   (dr_valid),
      .dr_row     (dr_row),
      .dr_buf     (dr_buf),
      .dr_touched (dr_touched),
      .gray_valid (gray_valid[t]),
      .gray_data  (gray_data[GRAY_BITS*t +: GRAY_BITS]),
      .acc_raddr  (acc_raddr),
      .acc_ren    (acc_ren),
      .acc_rdata  (acc_rdata),
      .acc_waddr  (acc_waddr),
      .acc_wen    (acc_wen),
      .acc_wdata  (acc_wdata),
      .hazard     (hazard[t]),
      .stall      (stall)
    );

    // A row narrower than the pair leaves the top of the second macro unused.
    assign acc_pair_wdata = 128'(acc_wdata);
    assign acc_rdata      = acc_pair_rdata[ACC_BITS-1:0];

    cras_sram_rf_128x64 u_acc_lo (
      .clk   (clk),
      .ren   (acc_ren),
      .raddr (acc_raddr),
      .rdata (acc_pair_rdata[63:0]),
      .wen   (acc_wen),
      .waddr (acc_waddr),
      .wdata (acc_pair_wdata[63:0])
    );

    cras_sram_rf_128x64 u_acc_hi (
      .clk   (clk),
      .ren   (acc_ren),
      .raddr (acc_raddr),
      .rdata (acc_pair_rdata[127:64]),
      .wen   (acc_wen),
      .waddr (acc_waddr),
      .wdata (acc_pair_wdata[127:64])
    );
  end

  // The AXI chain is stitched by the flow.
  assign scan_out[16] = 1'b0;

  // EAST STRIP
  cras_out_fifo u_out_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .row_valid (row_valid),
    .row_data  (row_data),
    .row_pop   (row_pop),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_ready (pix_ready)
  );

  // REGISTERS
  cras_regs u_regs (
    .axi_clk       (axi_clk),
    .rst_n         (axi_reg_rst_n),
    .test_mode     (test_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .ctrl_enable   (ctrl_enable),
    .flat_tol      (flat_tol),
    .counter_clear (counter_clear),
    .error_clear   (error_clear),
    .core_reset    (~core_ready),
    .core_idle     (input_empty),
    .core_draining (|buf_draining),
    .overrun_error (overrun_error),
    .piece_held    (count_piece_held),
    .piece_good    (count_piece_good),
    .step_eligible (count_step_eligible),
    .step_done     (count_step_done),
    .tiles_done    (count_tiles_done)
  );

  cras_counters u_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pc_valid            (pc_valid),
    .stall               (stall),
    .hazard_any          (hazard_any),
    .step_eligible       (step_eligible),
    .step_done           (step_done),
    .drain_end           (drain_end),
    .overrun             (overrun),
    .counter_clear       (counter_clear),
    .error_clear         (error_clear),
    .count_piece_held    (count_piece_held),
    .count_piece_good    (count_piece_good),
    .count_step_eligible (count_step_eligible),
    .count_step_done     (count_step_done),
    .count_tiles_done    (count_tiles_done),
    .overrun_error       (overrun_error)
  );

endmodule

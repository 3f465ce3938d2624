// Output row FIFO in the east strip, with the pixel port driven from two output banks.
module cras_out_fifo
  import cras_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,

  // DRAIN
  input  logic                row_valid,
  input  logic [PIX_BITS-1:0] row_data,
  output logic                row_pop,          // one credit back to the drain

  // PIXEL PORT
  output logic                pix_valid,
  output logic [PIX_BITS-1:0] pix_data,
  input  logic                pix_ready
);

  // Two output banks hold the first two rows, the store the rest.
  localparam int STORE_ROWS = OUT_FIFO_DEPTH - 2;
  localparam int PTR_BITS   = $clog2(STORE_ROWS);

  logic [STORE_ROWS-1:0][PIX_BITS-1:0] store;
  logic [PTR_BITS-1:0]                 write_ptr;
  logic [PTR_BITS-1:0]                 read_ptr;
  logic                                write_lap;
  logic                                read_lap;
  logic                                store_empty;
  logic                                available;
  logic [1:0][PIX_BITS-1:0]            bank_row;
  logic [1:0]                          bank_full;
  logic                                head;        // bank at the pixel port
  // Copies of head that select the pixel data, one for each tile's group of
  // GRAY_BITS bits: the single select fanned out to all PIX_BITS bits through
  // five buffer stages and missed the port budget by 33 ps once its clock was
  // at the mean (top release run, pix_data[111] at SS). Kept apart from head
  // and from each other in synthesis.
  (* keep *) logic [TILES-1:0]         head_select;
  logic                                load_bank;
  logic                                load;
  logic                                taken;
  logic [PIX_BITS-1:0]                 next_row;

  assign store_empty = (write_ptr == read_ptr) & (write_lap == read_lap);

  // STORE
  // Every arriving row is written at write_ptr. When the store is empty and a bank
  // takes the row in the same cycle, read_ptr passes it at once.
  for (genvar e = 0; e < STORE_ROWS; e++) begin : g_entry
    logic                entry_clk;
    logic [PIX_BITS-1:0] entry_row;

    cras_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (row_valid & (write_ptr == PTR_BITS'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row <= row_data;
    end

    assign store[e] = entry_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      write_lap <= 1'b0;
    end else if (row_valid) begin
      if (write_ptr == PTR_BITS'(STORE_ROWS - 1)) begin
        write_ptr <= '0;
        write_lap <= ~write_lap;
      end else begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  // OUTPUT BANKS
  // pix_ready arrives 650 ps into the cycle, so it reaches only the head select,
  // the full flags and the credit flop. A bank that empties refills in the next
  // cycle from registered state, which still gives one row per cycle, since the
  // other bank is presented meanwhile. The head bank fills first.
  assign available = ~store_empty | row_valid;
  assign load_bank = bank_full[head] ? ~head : head;
  assign load      = available & ~bank_full[load_bank];
  assign taken     = bank_full[head] & pix_ready & ~test_mode;
  assign next_row  = store_empty ? row_data : store[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_lap <= 1'b0;
    end else if (load) begin
      if (read_ptr == PTR_BITS'(STORE_ROWS - 1)) begin
        read_ptr <= '0;
        read_lap <= ~read_lap;
      end else begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full   <= '0;
      head        <= 1'b0;
      head_select <= '0;
      row_pop     <= 1'b0;
    end else begin
      if (load) begin
        bank_full[load_bank] <= 1'b1;
      end
      if (taken) begin
        bank_full[head] <= 1'b0;
        head            <= ~head;
        head_select     <= ~head_select;
      end
      row_pop <= taken;
    end
  end

  // The banks load through enables rather than clock gates, since a gate's clock
  // arrives about 150 ps before the registers'.
  always_ff @(posedge clk) begin
    if (load & ~load_bank) begin
      bank_row[0] <= next_row;
    end
    if (load & load_bank) begin
      bank_row[1] <= next_row;
    end
  end

  assign pix_valid = bank_full[head] & ~test_mode;
  for (genvar g = 0; g < TILES; g++) begin : g_pix_group
    assign pix_data[g*GRAY_BITS +: GRAY_BITS] =
      head_select[g] ? bank_row[1][g*GRAY_BITS +: GRAY_BITS] : bank_row[0][g*GRAY_BITS +: GRAY_BITS];
  end

endmodule

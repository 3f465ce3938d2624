// Double-buffered edge list: one half fills while the other is read in order.
module cras_edge_list
  import cras_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     stall,

  // FILL SIDE
  input  logic                     rec_valid,
  input  logic [104:0]             rec_data,
  input  logic [FLAT_TOL_BITS-1:0] rec_tol,
  output logic                     rec_take,
  output logic                     overrun,

  // READ SIDE
  output logic                     tile_waiting,
  output logic [FLAT_TOL_BITS-1:0] tile_tol,
  input  logic                     read_start,
  input  logic                     record_pop,
  output logic                     record_valid,
  output logic [104:0]             record_data   // {tile last, dose, p2, p1, p0}
);

  // FILL STATE
  logic       wr_half;
  logic [7:0] wr_addr;
  logic [1:0] closed;
  logic [7:0] last_addr [2];
  logic       close_half;

  logic [FLAT_TOL_BITS-1:0] half_tol [2];

  // READ STATE
  logic       rd_half;
  logic       reading;
  logic [7:0] rd_addr;
  logic [7:0] read_addr;
  logic       read_req;
  logic       read_req_last;
  logic       read_done;
  logic       read_done_last;
  logic       read_done_half;
  logic [1:0] in_flight;
  logic       request;
  logic       request_last;

  // MACRO PINS
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_rdata [2];
  logic [127:0] ram_wdata;
  logic [103:0] read_data;

  // FILL
  assign rec_take   = rec_valid & ~closed[wr_half];
  assign close_half = rec_data[104] | (wr_addr == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_half <= 1'b0;
      wr_addr <= 8'd0;
      overrun <= 1'b0;
    end else begin
      overrun <= rec_take & (wr_addr == 8'hFF) & ~rec_data[104];
      if (rec_take) begin
        wr_addr <= close_half ? 8'd0 : wr_addr + 8'd1;
        if (close_half) begin
          wr_half <= ~wr_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_take && close_half) begin
      last_addr[wr_half] <= wr_addr;
    end
  end

  // A half's tolerance is that of its first record. It is taken by the subdivider at
  // the render tile's start, before the half can be filled again.
  always_ff @(posedge clk) begin
    if (rec_take && wr_addr == 8'd0) begin
      half_tol[wr_half] <= rec_tol;
    end
  end

  assign tile_tol = half_tol[rd_half];

  // HALF STATES
  // A half is closed from the write of its last record to the read of it. The fill side
  // only closes the half it writes and the read side only opens the half it reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (rec_take && close_half && (wr_half == 1'(h))) begin
          closed[h] <= 1'b1;
        end
        if (read_req && read_req_last && (rd_half == 1'(h))) begin
          closed[h] <= 1'b0;
        end
      end
    end
  end

  assign tile_waiting = closed[rd_half];

  // READ REQUESTS
  // A record reaches the head of the queue three cycles after its request, so three
  // requests ahead of the consumer keep one record a cycle. The queue holds all three,
  // so requests go on through a stall until the credits run out.
  assign request      = reading & ((in_flight != 2'd3) | record_pop);
  assign request_last = (rd_addr == last_addr[rd_half]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      rd_half        <= 1'b0;
      rd_addr        <= 8'd0;
      read_req       <= 1'b0;
      read_req_last  <= 1'b0;
      read_done      <= 1'b0;
      read_done_last <= 1'b0;
      in_flight      <= 2'd0;
    end else begin
      read_req       <= request;
      read_req_last  <= request & request_last;
      read_done      <= read_req;
      read_done_last <= read_req_last;
      in_flight      <= in_flight + {1'b0, request} - {1'b0, record_pop};
      if (read_start) begin
        reading <= 1'b1;
        rd_addr <= 8'd0;
      end else if (request) begin
        rd_addr <= rd_addr + 8'd1;
        if (request_last) begin
          reading <= 1'b0;
        end
      end
      if (read_req && read_req_last) begin
        rd_half <= ~rd_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      read_addr <= rd_addr;
    end
    if (read_req) begin
      read_done_half <= rd_half;
    end
  end

  // MACROS
  assign ram_wdata = {23'd0, rec_data};

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign ram_we[h]   = rec_take & (wr_half == 1'(h));
    assign ram_ce[h]   = ram_we[h] | (read_req & (rd_half == 1'(h)));
    assign ram_addr[h] = ram_we[h] ? wr_addr : read_addr;

    cras_sram_sp_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[h]),
      .we    (ram_we[h]),
      .addr  (ram_addr[h]),
      .wdata (ram_wdata),
      .rdata (ram_rdata[h])
    );
  end

  // READ QUEUE
  assign read_data = read_done_half ? ram_rdata[1][103:0] : ram_rdata[0][103:0];

  cras_read_queue #(
    .WIDTH (105),
    .DEPTH (3)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (read_done),
    .push_data  ({read_done_last, read_data}),
    .pop        (record_pop),
    .head_valid (record_valid),
    .head_data  (record_data)
  );

endmodule

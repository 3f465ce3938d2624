`timescale 1ns/1ps

module cras_tb;

  // CASE STORE
  localparam int RECORD_SPACE = 1 << 17;
  localparam int ROW_SPACE    = 1 << 15;
  localparam int CASE_SPACE   = 8;
  localparam int TILE_SPACE   = 1 << 12;        // render tiles of one stream
  localparam int TOL_SPACE    = 64;             // FLAT_TOL lines of one case
  localparam int TILE_ROWS    = cras_pkg::ROWS;
  localparam int TILE_RECORDS = 256;
  localparam int SEG_LAST     = cras_pkg::SEG_LAST;

  // ROW WIDTH
  localparam int PIX_BITS     = cras_pkg::PIX_BITS;
  localparam int GRAY_BITS    = cras_pkg::GRAY_BITS;
  localparam int PIXELS       = PIX_BITS / 4;
  localparam int TILE_PIXELS  = GRAY_BITS / 4;   // columns of one cras_tile

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_FLAT_TOL      = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_ERROR         = 12'h00C;
  localparam logic [11:0] REG_PIECE_HELD    = 12'h010;
  localparam logic [11:0] REG_PIECE_GOOD    = 12'h014;
  localparam logic [11:0] REG_STEP_ELIGIBLE = 12'h018;
  localparam logic [11:0] REG_STEP_DONE     = 12'h01C;
  localparam logic [11:0] REG_TILES_DONE    = 12'h020;
  localparam logic [11:0] REG_ID            = 12'h024;
  localparam logic [31:0] ID_VALUE          = 32'h43524153;
  localparam logic [31:0] CTRL_RESET        = 32'h1;
  localparam logic [31:0] FLAT_TOL_RESET    = 32'h40;
  localparam logic [31:0] STATUS_IN_RESET   = 32'h1;
  localparam logic [31:0] STATUS_IDLE       = 32'h2;
  localparam logic [31:0] STATUS_DRAINING   = 32'h4;

  // RESET TIMING
  localparam int CORE_RESET_CYCLES = 16;        // clk cycles
  localparam int AXI_RESET_CLKS    = 16;        // 8 axi_clk cycles
  localparam int SYNC_EDGES        = 3;         // ports react at the third edge after the sampling edge
  localparam int NEVER             = 1 << 30;

  // SINK READY MODES
  localparam int READY_ALWAYS   = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_PATTERN  = 2;            // pix_ready low 1..20 cycles behind chosen rows
  localparam int READY_BURSTS   = 3;            // 30 cycles high, 9 low

  localparam int AXI_TIMEOUT = 64;              // axi_clk cycles

  // PORTS
  logic         clk           = 1'b0;
  logic         axi_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         axi_rst_n     = 1'b0;
  logic         seg_valid     = 1'b0;
  logic [127:0] seg_data      = '0;
  logic         seg_ready;
  logic         pix_valid;
  logic [PIX_BITS-1:0] pix_data;
  logic         pix_ready     = 1'b0;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [16:0]  scan_in       = '0;
  logic [16:0]  scan_out;

  cras_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_ready     (seg_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The bench drives at the falling edge of clk, its main sequence acts an
  // eighth of a period later, and every check samples at the strobe a quarter
  // period before the rising edge, so no bench process races the design.
  real period_ns = 1.0;
  logic strobe   = 1'b0;
  int   cycle    = 0;                           // rising clk edges so far
  int   axi_cycle = 0;                          // rising axi_clk edges so far

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 4.0);
      strobe = 1'b1;
      #(period_ns / 4.0);
      strobe = 1'b0;
      cycle = cycle + 1;
      if (!axi_clk) begin
        axi_cycle = axi_cycle + 1;
      end
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic tick(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      #(period_ns / 8.0);
    end
  endtask

  // RESULTS
  string test_name   = "workload";
  int    failures    = 0;
  int    checks      = 0;
  int    rows_total  = 0;
  int    watchdog_cycles = 400000;
  int    progress_cycle  = 0;
  int    room_cycles     = 0;                   // cycles in which seg_ready was judged
  bit    finished    = 1'b0;

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 40) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    end else if (failures == 41) begin
      $display("BENCH FAIL %s: further failures not printed", test_name);
    end
  endtask

  task automatic note(input string message);
    $display("%s: %s", test_name, message);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE rows %0d", rows_total);
    if (failures == 0 && checks == 0) begin
      fail("no check ran");
    end
    if (failures == 0) begin
      $display("%s: %0d checks, %0d rows, seg_ready judged in %0d cycles", test_name, checks, rows_total, room_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures, %0d checks, %0d rows", test_name, failures, checks, rows_total);
    end
    $finish;
  endtask

  // RANDOM STREAMS
  int unsigned main_random = 32'h1234_5678;
  int unsigned feed_random = 32'h9e37_79b9;
  int unsigned sink_random = 32'h7f4a_7c15;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // CASES
  string       case_dir = "tests/cases";
  logic [127:0] records [RECORD_SPACE];
  logic [PIX_BITS-1:0] rows [ROW_SPACE];
  bit          record_closes   [RECORD_SPACE];
  bit          record_overruns [RECORD_SPACE];
  string       case_name       [CASE_SPACE];
  int          case_seg_base   [CASE_SPACE];
  int          case_seg_count  [CASE_SPACE];
  int          case_row_base   [CASE_SPACE];
  int          case_row_count  [CASE_SPACE];
  int          case_tiles      [CASE_SPACE];
  int          case_overruns   [CASE_SPACE];
  logic [31:0] case_tol        [CASE_SPACE];    // FLAT_TOL of render tile 0
  logic [19:0] case_tile_tol   [CASE_SPACE][TOL_SPACE];
  int          case_tol_lines  [CASE_SPACE];    // 1, or one line per render tile
  int          cases_loaded = 0;
  int          records_used = 0;
  int          rows_used    = 0;

  task automatic load_case(input string name, output int id);
    logic [31:0] counts [2];
    logic [19:0] tolerance [TOL_SPACE];
    int tol_lines;
    int seg_count;
    int row_count;
    int count_in_tile;
    bit last;
    id = -1;
    counts[0] = 32'hffff_ffff;
    counts[1] = 32'hffff_ffff;
    for (int i = 0; i < TOL_SPACE; i++) begin
      tolerance[i] = 20'hfffff;
    end
    $readmemh({case_dir, "/", name, ".cnt"}, counts);
    $readmemh({case_dir, "/", name, ".tol"}, tolerance);
    seg_count = int'(counts[0]);
    row_count = int'(counts[1]);
    if (counts[0] == 32'hffff_ffff || counts[1] == 32'hffff_ffff || seg_count <= 0 || row_count <= 0) begin
      fail($sformatf("case %s: %s/%s.cnt missing or empty", name, case_dir, name));
      return;
    end
    tol_lines = 0;
    while (tol_lines < TOL_SPACE && tolerance[tol_lines] <= 20'h3ffff) begin
      tol_lines = tol_lines + 1;
    end
    if (tol_lines == 0 || (tol_lines < TOL_SPACE && tolerance[tol_lines] != 20'hfffff)) begin
      fail($sformatf("case %s: %s/%s.tol missing or out of range", name, case_dir, name));
      return;
    end
    if (cases_loaded == CASE_SPACE || records_used + seg_count > RECORD_SPACE || rows_used + row_count > ROW_SPACE) begin
      fail($sformatf("case %s: %0d records and %0d rows exceed the bench's store", name, seg_count, row_count));
      return;
    end
    records[records_used + seg_count - 1] = {128{1'b1}};
    rows[rows_used + row_count - 1] = {PIX_BITS{1'b1}};
    $readmemh({case_dir, "/", name, ".seg"}, records, records_used, records_used + seg_count - 1);
    $readmemh({case_dir, "/", name, ".pix"}, rows, rows_used, rows_used + row_count - 1);
    if (records[records_used + seg_count - 1] === {128{1'b1}} || rows[rows_used + row_count - 1] === {PIX_BITS{1'b1}}) begin
      fail($sformatf("case %s: .seg or .pix shorter than its .cnt", name));
      return;
    end
    id = cases_loaded;
    case_name[id]      = name;
    case_seg_base[id]  = records_used;
    case_seg_count[id] = seg_count;
    case_row_base[id]  = rows_used;
    case_row_count[id] = row_count;
    case_tol[id]       = {12'b0, tolerance[0]};
    case_tol_lines[id] = tol_lines;
    for (int i = 0; i < TOL_SPACE; i++) begin
      case_tile_tol[id][i] = tolerance[i];
    end
    case_tiles[id]     = 0;
    case_overruns[id]  = 0;

    // render tile boundaries
    count_in_tile = 0;
    for (int i = 0; i < seg_count; i++) begin
      last = records[records_used + i][SEG_LAST];
      count_in_tile = count_in_tile + 1;
      record_closes[records_used + i] = last || count_in_tile == TILE_RECORDS;
      record_overruns[records_used + i] = !last && count_in_tile == TILE_RECORDS;
      if (record_closes[records_used + i]) begin
        case_tiles[id] = case_tiles[id] + 1;
        count_in_tile = 0;
      end
      if (record_overruns[records_used + i]) begin
        case_overruns[id] = case_overruns[id] + 1;
      end
    end
    if (count_in_tile != 0) begin
      fail($sformatf("case %s: the last %0d records leave a render tile open", name, count_in_tile));
    end
    if (case_tiles[id] * TILE_ROWS != row_count) begin
      fail($sformatf("case %s: %0d render tiles but %0d rows", name, case_tiles[id], row_count));
    end
    if (tol_lines != 1 && tol_lines != case_tiles[id]) begin
      fail($sformatf("case %s: %0d FLAT_TOL lines for %0d render tiles", name, tol_lines, case_tiles[id]));
    end
    cases_loaded = cases_loaded + 1;
    records_used = records_used + seg_count;
    rows_used = rows_used + row_count;
    if (tol_lines > 1) begin
      note($sformatf("case %s: %0d records, %0d render tiles, %0d closed by the 256th record, FLAT_TOL per render tile from 0x%05h",
                     name, seg_count, case_tiles[id], case_overruns[id], case_tol[id]));
    end else begin
      note($sformatf("case %s: %0d records, %0d render tiles, %0d closed by the 256th record, FLAT_TOL 0x%05h",
                     name, seg_count, case_tiles[id], case_overruns[id], case_tol[id]));
    end
  endtask

  function automatic logic [31:0] tile_tolerance(input int id, input int tile);
    if (case_tol_lines[id] == 1) begin
      return case_tol[id];
    end
    return {12'b0, case_tile_tol[id][tile % case_tiles[id]]};
  endfunction

  function automatic int tile_first_record(input int id, input int tile);
    int found = 0;
    for (int i = 0; i < case_seg_count[id]; i++) begin
      if (found == tile) begin
        return i;
      end
      if (record_closes[case_seg_base[id] + i]) begin
        found = found + 1;
      end
    end
    return case_seg_count[id];
  endfunction

  function automatic int tile_last_record(input int id, input int tile);
    return tile_first_record(id, tile + 1) - 1;
  endfunction

  // BUILT CASES
  // Straight records (P1 at the midpoint of P0 and P2) are flat at any FLAT_TOL
  // above zero, so each gives exactly one chord. The bench builds such render tiles
  // itself and forms their rows with the rules of the specification's section
  // Arithmetic, in place of case files.
  localparam int BUILT_SPACE = 256;
  int built_count = 0;
  int built_x0   [BUILT_SPACE];
  int built_y0   [BUILT_SPACE];
  int built_x1   [BUILT_SPACE];
  int built_y1   [BUILT_SPACE];
  int built_dose [BUILT_SPACE];
  bit built_last [BUILT_SPACE];

  // The loop bounds are variables so that Verilator keeps the reference's loops
  // rolled, which keeps the build time down.
  int reference_pixels = PIXELS;
  int reference_rows   = TILE_ROWS;
  int reference_acc [TILE_ROWS][PIXELS];
  bit reference_touched [TILE_ROWS];

  function automatic longint sign_of(input longint value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  function automatic longint magnitude_of(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint crossing(input longint boundary, input longint x_left, input longint y_left,
                                     input longint slope, input longint height);
    longint rise = ((boundary - x_left) * magnitude_of(slope) + (1 << 15)) >>> 16;
    return y_left + sign_of(slope) * (rise < height ? rise : height);
  endfunction

  task automatic reference_piece(input int row, input longint xa, input longint ya, input longint xb,
                                 input longint yb, input bit neg, input longint slope, input int dose);
    longint x_left, y_left, x_right, y_right, height;
    longint left, right, x_in, y_in, x_out, y_out;
    longint fine, area, add;
    bit swap;
    swap = xa > xb;
    x_left = swap ? xb : xa;
    y_left = swap ? yb : ya;
    x_right = swap ? xa : xb;
    y_right = swap ? ya : yb;
    height = magnitude_of(y_right - y_left);

    // first touch adds to zero
    if (!reference_touched[row]) begin
      reference_touched[row] = 1'b1;
      for (int p = 0; p < reference_pixels; p++) begin
        reference_acc[row][p] = 0;
      end
    end

    for (int p = 0; p < reference_pixels; p++) begin
      left = 256 * p;
      right = left + 256;
      if (x_right <= left) begin
        fine = (y_right - y_left) * 512;
      end else if (x_left >= right) begin
        fine = 0;
      end else begin
        x_in = x_left > left ? x_left : left;
        y_in = x_left >= left ? y_left : crossing(left, x_left, y_left, slope, height);
        x_out = x_right < right ? x_right : right;
        y_out = x_right <= right ? y_right : crossing(right, x_left, y_left, slope, height);
        fine = (y_in - y_left) * 512 + (y_out - y_in) * (2 * right - x_in - x_out);
      end
      if (!(swap ^ neg)) begin
        fine = -fine;
      end
      area = (fine + 64) >>> 7;
      add = (area * dose + 4) >>> 3;
      reference_acc[row][p] = int'($signed(16'(reference_acc[row][p] + add)));
    end
  endtask

  task automatic reference_chord(input int x0, input int y0, input int x1, input int y1, input int dose);
    longint x_top, y_top, x_bottom, y_bottom, dx, dy, x_per_y, y_per_x, slope, low, high, x_a, x_b, top;
    int first_row;
    int last_row;
    bit neg;
    if (y0 == y1) begin
      return;
    end
    neg = y0 > y1;
    x_top = neg ? longint'(x1) : longint'(x0);
    y_top = neg ? longint'(y1) : longint'(y0);
    x_bottom = neg ? longint'(x0) : longint'(x1);
    y_bottom = neg ? longint'(y0) : longint'(y1);
    dx = x_bottom - x_top;
    dy = y_bottom - y_top;
    x_per_y = (magnitude_of(dx) * (1 << 17) + dy) / (2 * dy);
    y_per_x = 0;
    if (dx != 0) begin
      y_per_x = (dy * (1 << 17) + magnitude_of(dx)) / (2 * magnitude_of(dx));
      if (y_per_x > (1 << 24) - 1) begin
        y_per_x = (1 << 24) - 1;
      end
    end
    slope = sign_of(dx) * y_per_x;
    low = x_top < x_bottom ? x_top : x_bottom;
    high = x_top < x_bottom ? x_bottom : x_top;
    first_row = int'(y_top >>> 8) > 0 ? int'(y_top >>> 8) : 0;
    last_row = int'((y_bottom - 1) >>> 8) < reference_rows - 1 ? int'((y_bottom - 1) >>> 8) : reference_rows - 1;
    for (int row = first_row; row <= last_row; row++) begin
      top = 256 * row;
      x_a = x_top;
      if (y_top < top) begin
        x_a = x_top + sign_of(dx) * (((top - y_top) * x_per_y + (1 << 15)) >>> 16);
      end
      x_b = x_bottom;
      if (y_bottom > top + 256) begin
        x_b = x_top + sign_of(dx) * (((top + 256 - y_top) * x_per_y + (1 << 15)) >>> 16);
      end
      x_a = x_a < low ? low : (x_a > high ? high : x_a);
      x_b = x_b < low ? low : (x_b > high ? high : x_b);
      reference_piece(row, x_a, (y_top > top ? y_top : top) - top, x_b,
                      (y_bottom < top + 256 ? y_bottom : top + 256) - top, neg, slope, dose);
    end
  endtask

  function automatic logic [PIX_BITS-1:0] reference_row(input int row);
    logic [PIX_BITS-1:0] packed_row = '0;
    int code;
    int level;
    if (!reference_touched[row]) begin
      return packed_row;
    end
    for (int p = 0; p < reference_pixels; p++) begin
      code = reference_acc[row][p] & 32'hffff;
      if (code >= 32'h9000) begin
        code = code - 32'h10000;
      end
      level = (code + 1024) >>> 11;
      packed_row[4*p +: 4] = 4'(level < 0 ? 0 : (level > 15 ? 15 : level));
    end
    return packed_row;
  endfunction

  task automatic build_line(input int x0, input int y0, input int x1, input int y1, input int dose, input bit last);
    if (built_count == BUILT_SPACE) begin
      fail("built case: more records than the bench holds");
      return;
    end
    built_x0[built_count] = x0;
    built_y0[built_count] = y0;
    built_x1[built_count] = x1;
    built_y1[built_count] = y1;
    built_dose[built_count] = dose;
    built_last[built_count] = last;
    built_count = built_count + 1;
  endtask

  // P1 is the midpoint of P0 and P2 as the subdivider forms it.
  task automatic build_case(input string name, output int id);
    int tiles = 0;
    int index;
    id = -1;
    if (cases_loaded == CASE_SPACE || records_used + built_count > RECORD_SPACE
        || rows_used + built_count * TILE_ROWS > ROW_SPACE) begin
      fail($sformatf("case %s: no room in the bench's store", name));
      built_count = 0;
      return;
    end
    for (int row = 0; row < reference_rows; row++) begin
      reference_touched[row] = 1'b0;
    end
    for (int i = 0; i < built_count; i++) begin
      index = records_used + i;
      records[index] = {23'b0, built_last[i], 8'(built_dose[i]), 16'(built_y1[i]), 16'(built_x1[i]),
                        16'((built_y0[i] + built_y1[i] + 1) >>> 1), 16'((built_x0[i] + built_x1[i] + 1) >>> 1),
                        16'(built_y0[i]), 16'(built_x0[i])};
      record_closes[index] = built_last[i];
      record_overruns[index] = 1'b0;
      reference_chord(built_x0[i], built_y0[i], built_x1[i], built_y1[i], built_dose[i]);
      if (built_last[i]) begin
        for (int row = 0; row < reference_rows; row++) begin
          rows[rows_used + tiles * TILE_ROWS + row] = reference_row(row);
          reference_touched[row] = 1'b0;
        end
        tiles = tiles + 1;
      end
    end
    if (built_count == 0 || !built_last[built_count - 1]) begin
      fail($sformatf("case %s: the last render tile is not closed", name));
    end

    id = cases_loaded;
    case_name[id]      = name;
    case_seg_base[id]  = records_used;
    case_seg_count[id] = built_count;
    case_row_base[id]  = rows_used;
    case_row_count[id] = tiles * TILE_ROWS;
    case_tiles[id]     = tiles;
    case_overruns[id]  = 0;
    case_tol[id]       = FLAT_TOL_RESET;
    case_tol_lines[id] = 1;
    cases_loaded = cases_loaded + 1;
    records_used = records_used + built_count;
    rows_used = rows_used + tiles * TILE_ROWS;
    built_count = 0;
    note($sformatf("case %s: %0d straight records, %0d render tiles, rows from the bench's reference", name,
                   case_seg_count[id], tiles));
  endtask

  // RESET WINDOWS
  // core_first and axi_first are the first edges that sample a pin low,
  // core_release and axi_release those that sample it high again.
  int core_first   = 1;
  int core_release = NEVER;
  int axi_first    = 1;
  int axi_release  = NEVER;
  int axi_generation = 0;
  bit judging      = 1'b0;
  bit expect_seg_kept = 1'b0;                   // seg_ready must stay high until the reset acts
  bit expect_pix_kept = 1'b0;
  bit check_seg_release = 1'b1;

  function automatic bit core_forced();
    return cycle >= core_first + SYNC_EDGES && cycle <= core_release + SYNC_EDGES - 1;
  endfunction

  function automatic bit axi_forced();
    return axi_cycle >= axi_first + SYNC_EDGES && axi_cycle <= axi_release + SYNC_EDGES - 1;
  endfunction

  function automatic bit core_disturbed();
    return cycle >= core_first && cycle <= core_release + SYNC_EDGES;
  endfunction

  // SEGMENT SOURCE
  int  feed_case        = 0;
  bit  feed_run         = 1'b0;
  bit  feed_pending     = 1'b0;
  int  feed_index       = 0;                    // records accepted
  int  feed_total       = 0;
  int  feed_limit       = 0;                    // records the source may offer
  int  feed_gap_max     = 0;
  int  feed_gap_left    = 0;
  int  feed_first_accept = 0;
  int  feed_closed      = 0;                    // render tiles closed by accepted records
  int  close_accept_cycle [TILE_SPACE];
  int  open_accept_cycle  [TILE_SPACE];         // edge that took each render tile's first record
  int  feed_release_limit = -1;                 // feed_limit to set once s_axi_bvalid is high
  int  feed_release_cycle = 0;                  // clk edge at which that bvalid rose
  bit  feed_per_tile_tol  = 1'b0;               // the next stream writes FLAT_TOL per render tile
  bit  overrun_expected = 1'b0;
  int  feed_shift       = 0;                    // whole pixels added to every x

  function automatic int feed_record_index(input int index);
    return case_seg_base[feed_case] + index % case_seg_count[feed_case];
  endfunction

  function automatic logic [127:0] shifted_record(input logic [127:0] record, input int shift);
    logic [127:0] moved = record;
    for (int point = 0; point < 3; point++) begin
      moved[32*point +: 16] = record[32*point +: 16] + 16'(256 * shift);
    end
    return moved;
  endfunction

  function automatic bit shift_fits(input int id, input int shift);
    int x;
    for (int i = 0; i < case_seg_count[id]; i++) begin
      for (int point = 0; point < 3; point++) begin
        x = int'($signed(records[case_seg_base[id] + i][32*point +: 16])) + 256 * shift;
        if (x < -32768 || x > 32767) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // A render tile's first record held back for a FLAT_TOL write is offered in the
  // cycle that follows the rise of bvalid, so it is taken at the next edge.
  always @(negedge clk) begin
    if (feed_release_limit >= 0 && s_axi_bvalid) begin
      feed_limit = feed_release_limit;
      feed_release_limit = -1;
      feed_release_cycle = cycle;
    end
    if (!feed_run) begin
      seg_valid = 1'b0;
      feed_pending = 1'b0;
    end else if (!feed_pending) begin
      if (feed_gap_left > 0) begin
        feed_gap_left = feed_gap_left - 1;
        seg_valid = 1'b0;
      end else if (feed_index < feed_limit) begin
        seg_data = shifted_record(records[feed_record_index(feed_index)], feed_shift);
        seg_valid = 1'b1;
        feed_pending = 1'b1;
      end else begin
        seg_valid = 1'b0;
      end
    end
  end

  always @(posedge strobe) begin
    if (seg_valid && seg_ready && feed_run && feed_pending) begin
      if ((feed_index == 0 || record_closes[feed_record_index(feed_index - 1)]) && feed_closed < TILE_SPACE) begin
        open_accept_cycle[feed_closed] = cycle + 1;
      end
      if (record_closes[feed_record_index(feed_index)]) begin
        if (feed_closed < TILE_SPACE) begin
          close_accept_cycle[feed_closed] = cycle + 1;
        end
        feed_closed = feed_closed + 1;
      end
      if (record_overruns[feed_record_index(feed_index)]) begin
        overrun_expected = 1'b1;
      end
      if (feed_index == 0) begin
        feed_first_accept = cycle + 1;
      end
      feed_index = feed_index + 1;
      feed_pending = 1'b0;
      feed_gap_left = feed_gap_max > 0 ? pick(feed_random, 0, feed_gap_max) : 0;
      progress_cycle = cycle;
    end
  end

  // PIXEL SINK
  int  sink_case        = 0;
  bit  sink_run         = 1'b0;
  int  sink_index       = 0;                    // rows received
  int  sink_total       = 0;
  int  sink_mode [4]    = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int  sink_percent     = 70;
  bit  sink_hold_low    = 1'b0;
  int  sink_pause_at    = -1;                   // rows after which pix_ready falls
  int  sink_low_left    = 0;
  int  sink_burst_count = 0;
  int  sink_drops       = 0;
  int  sink_shift       = 0;                    // pixels the rows are moved by; others are not judged
  int  mismatched_rows  = 0;
  int  tiles_drained    = 0;
  int  row_arrival [TILE_SPACE];                // cycle of each render tile's first row
  int  last_row_cycle   = 0;
  bit  pix_was_held     = 1'b0;
  logic [PIX_BITS-1:0] pix_held_data = '0;
  bit  drop_phase  [TILE_ROWS + 1];             // drop behind row 0..63, or before a burst
  bit  drop_length [21];

  function automatic int sink_current_mode();
    int rep;
    if (!sink_run || case_row_count[sink_case] <= 0) begin
      return READY_ALWAYS;
    end
    rep = sink_index / case_row_count[sink_case];
    return sink_mode[rep > 3 ? 3 : rep];
  endfunction

  always @(negedge clk) begin
    if (sink_hold_low || sink_index == sink_pause_at) begin
      pix_ready = 1'b0;
    end else begin
      case (sink_current_mode())
        READY_RANDOM: begin
          pix_ready = pick(sink_random, 0, 99) < sink_percent;
        end
        READY_PATTERN: begin
          if (sink_low_left > 0) begin
            sink_low_left = sink_low_left - 1;
            pix_ready = 1'b0;
          end else begin
            pix_ready = 1'b1;
          end
        end
        READY_BURSTS: begin
          sink_burst_count = (sink_burst_count + 1) % 39;
          pix_ready = sink_burst_count < 30;
        end
        default: begin
          pix_ready = 1'b1;
        end
      endcase
    end
  end

  task automatic schedule_drop(input int phase);
    int length = 1 + (sink_drops * 7) % 20;
    sink_drops = sink_drops + 1;
    sink_low_left = length;
    drop_phase[phase] = 1'b1;
    drop_length[length] = 1'b1;
  endtask

  task automatic check_row(input int index, input logic [PIX_BITS-1:0] got);
    logic [PIX_BITS-1:0] model_row = rows[case_row_base[sink_case] + index % case_row_count[sink_case]];
    logic [PIX_BITS-1:0] expected = model_row;
    logic [PIX_BITS-1:0] judged = '1;
    int tile = index / TILE_ROWS;
    int shown = 0;
    string text;
    checks = checks + 1;
    rows_total = rows_total + 1;
    if (sink_shift != 0) begin
      for (int p = 0; p < PIXELS; p++) begin
        if (p - sink_shift >= 0 && p - sink_shift < PIXELS) begin
          expected[4*p +: 4] = model_row[4*(p - sink_shift) +: 4];
        end else begin
          expected[4*p +: 4] = 4'h0;
          judged[4*p +: 4] = 4'h0;
        end
      end
    end
    if ((got & judged) !== expected) begin
      mismatched_rows = mismatched_rows + 1;
      if (mismatched_rows <= 8) begin
        text = $sformatf("row %0d of case %s (render tile %0d, row %0d) differs:", index, case_name[sink_case],
                         tile, index % TILE_ROWS);
        for (int p = 0; p < PIXELS && shown < 4; p++) begin
          if ((got[4*p +: 4] & judged[4*p +: 4]) !== expected[4*p +: 4]) begin
            text = {text, $sformatf(" pixel %0d (tile %0d column %0d) expected %0d got %0d;", p, p / TILE_PIXELS,
                                    p % TILE_PIXELS, expected[4*p +: 4], got[4*p +: 4])};
            shown = shown + 1;
          end
        end
        fail(text);
      end
    end
  endtask

  always @(posedge strobe) begin
    if (pix_valid && pix_ready && judging) begin
      if (!sink_run || sink_index >= sink_total) begin
        fail($sformatf("row arrived beyond the %0d expected rows of case %s", sink_total, case_name[sink_case]));
      end else begin
        check_row(sink_index, pix_data);
        if (sink_index % TILE_ROWS == 0 && sink_index / TILE_ROWS < TILE_SPACE) begin
          row_arrival[sink_index / TILE_ROWS] = cycle + 1;
        end
        if (sink_index % TILE_ROWS == TILE_ROWS - 1) begin
          tiles_drained = tiles_drained + 1;
        end
        if (sink_current_mode() == READY_PATTERN && !sink_hold_low
            && ((sink_index % TILE_ROWS) + (sink_index / TILE_ROWS)) % 2 == 0) begin
          schedule_drop(sink_index % TILE_ROWS);
        end
        sink_index = sink_index + 1;
        last_row_cycle = cycle + 1;
        progress_cycle = cycle;
      end
    end else if (sink_run && sink_current_mode() == READY_PATTERN && !pix_valid && sink_low_left == 0
                 && pick(sink_random, 0, 59) == 0) begin
      schedule_drop(TILE_ROWS);
    end
  end

  task automatic core_pin_low();
    rst_n = 1'b0;
    core_first = cycle + 1;
    core_release = NEVER;
  endtask

  task automatic core_pin_high();
    rst_n = 1'b1;
    core_release = cycle + 1;
  endtask

  task automatic axi_pin_low();
    axi_rst_n = 1'b0;
    axi_first = axi_cycle + 1;
    axi_release = NEVER;
    axi_generation = axi_generation + 1;
  endtask

  task automatic axi_pin_high();
    axi_rst_n = 1'b1;
    axi_release = axi_cycle + 1;
  endtask

  always @(posedge strobe) begin
    if (cycle >= core_first + SYNC_EDGES) begin
      judging = 1'b1;
    end
    if (judging) begin
      if (core_forced() && (seg_ready || pix_valid)) begin
        fail($sformatf("R6 core reset: seg_ready %0d pix_valid %0d after edge %0d, %0d edges after the pin was sampled low",
                       seg_ready, pix_valid, cycle, cycle - core_first));
      end
      if (cycle >= core_first && cycle < core_first + SYNC_EDGES) begin
        if (expect_seg_kept && !seg_ready) begin
          fail($sformatf("R6 core reset: seg_ready fell after edge %0d, before the third edge after the sampling edge %0d",
                         cycle, core_first));
        end
        if (expect_pix_kept && !pix_valid) begin
          fail($sformatf("R6 core reset: pix_valid fell after edge %0d, before the third edge after the sampling edge %0d",
                         cycle, core_first));
        end
      end
      if (cycle == core_release + SYNC_EDGES && check_seg_release && !test_mode) begin
        checks = checks + 1;
        if (!seg_ready) begin
          fail($sformatf("R6 core reset: seg_ready still low after edge %0d, the third edge after the release edge %0d",
                         cycle, core_release));
        end
      end
      if (test_mode && (seg_ready || pix_valid || s_axi_awready || s_axi_wready || s_axi_bvalid
                        || s_axi_arready || s_axi_rvalid)) begin
        fail("test_mode high but a handshake output is high");
      end
    end
  end

  // rows offered (pix_valid seen) since the sink was started
  int row_valid_seen = 0;

  always @(posedge strobe) begin
    if (!sink_run) begin
      row_valid_seen = 0;
    end else if (pix_valid && judging && !core_disturbed()) begin
      row_valid_seen = row_valid_seen + 1;
    end
  end

  // EDGE-LIST ROOM
  // The next record goes into the half that held the render tile two before it. Once
  // that render tile's first row has been taken, all its records have been read and
  // the half is empty, so seg_ready must be high.
  bit room_was_low = 1'b0;                      // report each low stretch once

  always @(posedge strobe) begin
    if (judging && feed_run && sink_run && !core_disturbed() && !test_mode
        && (feed_closed < 2 || sink_index > (feed_closed - 2) * TILE_ROWS)) begin
      room_cycles = room_cycles + 1;
      if (!seg_ready && !room_was_low) begin
        fail($sformatf("seg_ready low with an empty edge-list half for render tile %0d (%0d rows taken)",
                       feed_closed, sink_index));
      end
      room_was_low = !seg_ready;
    end else begin
      room_was_low = 1'b0;
    end
  end

  // PIXEL PORT PROTOCOL
  always @(posedge strobe) begin
    if (judging && pix_was_held && !core_disturbed() && !test_mode) begin
      if (!pix_valid || pix_data !== pix_held_data) begin
        fail("pix_valid fell or pix_data changed while pix_ready was low");
      end
    end
    pix_was_held = pix_valid && !pix_ready;
    pix_held_data = pix_data;
  end

  // AXI PORT PROTOCOL
  int  write_open = 0;
  int  read_open  = 0;
  bit  b_was_held = 1'b0;
  bit  r_was_held = 1'b0;
  logic [31:0] r_held_data = '0;

  always @(posedge strobe) begin
    if (judging && axi_cycle >= axi_first + SYNC_EDGES) begin
      if (axi_forced() && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
        fail($sformatf("R6 AXI reset: a ready or valid output high after axi_clk edge %0d, %0d edges after the pin was sampled low",
                       axi_cycle, axi_cycle - axi_first));
      end
      if (axi_forced() || test_mode) begin
        write_open = 0;
        read_open = 0;
        b_was_held = 1'b0;
        r_was_held = 1'b0;
      end else if (!axi_clk) begin
        // an axi_clk edge follows this strobe
        if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready)) begin
          fail("AXI: AW and W were not taken together");
        end
        if (b_was_held && !s_axi_bvalid) begin
          fail("AXI: bvalid fell before bready");
        end
        if (r_was_held && (!s_axi_rvalid || s_axi_rdata !== r_held_data)) begin
          fail("AXI: rvalid fell or rdata changed before rready");
        end
        if (s_axi_bvalid && s_axi_bresp != 2'b00) begin
          fail($sformatf("AXI: bresp %0d", s_axi_bresp));
        end
        if (s_axi_rvalid && s_axi_rresp != 2'b00) begin
          fail($sformatf("AXI: rresp %0d", s_axi_rresp));
        end
        if (s_axi_bvalid && write_open == 0) begin
          fail("AXI: bvalid without an open write");
        end
        if (s_axi_rvalid && read_open == 0) begin
          fail("AXI: rvalid without an open read");
        end
        if (s_axi_awvalid && s_axi_awready && write_open > 0 && !(s_axi_bvalid && s_axi_bready)) begin
          fail("AXI: a second write was taken before the first one's response");
        end
        if (s_axi_arvalid && s_axi_arready && read_open > 0 && !(s_axi_rvalid && s_axi_rready)) begin
          fail("AXI: a second read was taken before the first one's data");
        end
        write_open = write_open + (s_axi_awvalid && s_axi_awready) - (s_axi_bvalid && s_axi_bready && write_open > 0);
        read_open = read_open + (s_axi_arvalid && s_axi_arready) - (s_axi_rvalid && s_axi_rready && read_open > 0);
        b_was_held = s_axi_bvalid && !s_axi_bready;
        r_was_held = s_axi_rvalid && !s_axi_rready;
        r_held_data = s_axi_rdata;
      end
    end
  end

  // AXI MASTER
  logic [11:0] write_addr [16];
  logic [31:0] write_data [16];
  logic [3:0]  write_strobe [16] = '{default: 4'hf};
  int          write_taken [16];                // axi_clk edge of each write's AW and W
  logic [11:0] read_addr [16];
  logic [31:0] read_data [16];
  int          read_taken [16];                 // axi_clk edge of each read's AR
  int          read_presented = 0;              // axi_clk edges before the first AR was presented

  task automatic axi_drive_point();
    do begin
      tick();
    end while (axi_clk != 1'b1);
  endtask

  task automatic axi_sample_point();
    do begin
      @(posedge strobe);
    end while (axi_clk != 1'b0);
  endtask

  // Writes are issued back to back; bready waits response_delay cycles of bvalid.
  task automatic axi_writes(input int count, input int response_delay, output bit done);
    int generation = axi_generation;
    int issued = 0;
    int answered = 0;
    int waited = 0;
    int valid_cycles = 0;
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    bit aw;
    bit w;
    bit b;
    done = 1'b0;
    axi_drive_point();
    s_axi_awaddr = write_addr[0];
    s_axi_wdata = write_data[0];
    s_axi_wstrb = write_strobe[0];
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = response_delay == 0;
    while (answered < count) begin
      axi_sample_point();
      aw = s_axi_awvalid && s_axi_awready;
      w = s_axi_wvalid && s_axi_wready;
      b = s_axi_bvalid && s_axi_bready;
      if (aw) begin
        write_taken[issued] = axi_cycle + 1;
      end
      valid_cycles = b ? 0 : valid_cycles + int'(s_axi_bvalid);
      answered = answered + int'(b);
      waited = waited + 1;
      axi_drive_point();
      if (generation != axi_generation) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      address_taken = address_taken || aw;
      data_taken = data_taken || w;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (address_taken && data_taken) begin
        issued = issued + 1;
        address_taken = 1'b0;
        data_taken = 1'b0;
        if (issued < count) begin
          s_axi_awaddr = write_addr[issued];
          s_axi_wdata = write_data[issued];
          s_axi_wstrb = write_strobe[issued];
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end
      end
      s_axi_bready = response_delay == 0 || valid_cycles >= response_delay;
      if (waited > AXI_TIMEOUT * count) begin
        fail($sformatf("AXI: write to 0x%03h not answered within %0d axi_clk cycles", write_addr[answered], waited));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    progress_cycle = cycle;
    done = 1'b1;
  endtask

  task automatic axi_reads(input int count, input int response_delay, output bit done);
    int generation = axi_generation;
    int issued = 0;
    int answered = 0;
    int waited = 0;
    int valid_cycles = 0;
    bit ar;
    bit r;
    done = 1'b0;
    axi_drive_point();
    s_axi_araddr = read_addr[0];
    s_axi_arvalid = 1'b1;
    s_axi_rready = response_delay == 0;
    read_presented = axi_cycle;
    while (answered < count) begin
      axi_sample_point();
      ar = s_axi_arvalid && s_axi_arready;
      r = s_axi_rvalid && s_axi_rready;
      if (ar) begin
        read_taken[issued] = axi_cycle + 1;
      end
      if (r) begin
        read_data[answered] = s_axi_rdata;
      end
      valid_cycles = r ? 0 : valid_cycles + int'(s_axi_rvalid);
      answered = answered + int'(r);
      waited = waited + 1;
      axi_drive_point();
      if (generation != axi_generation) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (ar) begin
        issued = issued + 1;
        if (issued < count) begin
          s_axi_araddr = read_addr[issued];
        end else begin
          s_axi_arvalid = 1'b0;
        end
      end
      s_axi_rready = response_delay == 0 || valid_cycles >= response_delay;
      if (waited > AXI_TIMEOUT * count) begin
        fail($sformatf("AXI: read of 0x%03h not answered within %0d axi_clk cycles", read_addr[answered], waited));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_rready = 1'b0;
    progress_cycle = cycle;
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] lanes = 4'hf);
    bit done;
    write_addr[0] = addr;
    write_data[0] = value;
    write_strobe[0] = lanes;
    axi_writes(1, 0, done);
    write_strobe[0] = 4'hf;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit done;
    read_addr[0] = addr;
    axi_reads(1, 0, done);
    value = done ? read_data[0] : 32'hxxxx_xxxx;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    checks = checks + 1;
    if (got !== value) begin
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, addr, got, value));
    end
  endtask

  // STREAMS
  logic [31:0] flat_tol_value = FLAT_TOL_RESET;  // value the AXI registers hold

  task automatic start_feed(input int id, input int repeats, input int gap_max, input int shift = 0);
    if (case_tol_lines[id] > 1 && !feed_per_tile_tol) begin
      fail($sformatf("case %s has a FLAT_TOL per render tile and must be fed by stream_case", case_name[id]));
    end
    feed_per_tile_tol = 1'b0;
    feed_release_limit = -1;
    feed_case = id;
    feed_shift = shift;
    feed_index = 0;
    feed_total = repeats * case_seg_count[id];
    feed_limit = feed_total;
    feed_gap_max = gap_max;
    feed_gap_left = 0;
    feed_pending = 1'b0;
    feed_closed = 0;
    feed_first_accept = 0;
    feed_run = 1'b1;
  endtask

  task automatic start_sink(input int id, input int repeats, input int mode, input int shift = 0);
    sink_case = id;
    sink_shift = shift;
    sink_index = 0;
    sink_total = repeats * case_row_count[id];
    for (int i = 0; i < 4; i++) begin
      sink_mode[i] = mode;
    end
    sink_low_left = 0;
    mismatched_rows = 0;
    row_valid_seen = 0;
    sink_run = 1'b1;
  endtask

  task automatic stop_streams();
    feed_run = 1'b0;
    sink_run = 1'b0;
    sink_hold_low = 1'b0;
  endtask

  task automatic wait_for(input string what, input int limit, ref int value, input int target);
    int start = cycle;
    while (value < target) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: stuck at %0d of %0d after %0d cycles", what, value, target, limit));
        return;
      end
      tick();
    end
  endtask

  task automatic program_tolerance(input logic [31:0] value);
    if (flat_tol_value !== value) begin
      reg_write(REG_FLAT_TOL, value);
      flat_tol_value = value;
    end
    expect_reg(REG_FLAT_TOL, value, "FLAT_TOL readback");
  endtask

  // FLAT_TOL PER RENDER TILE
  // A render tile takes FLAT_TOL with its first record, and its own first record is held
  // back until the write's bvalid rises. For odd render tiles the value is written as soon
  // as the render tile before has had its first record taken, so the rest of that render
  // tile arrives after the write. For even ones it is written once the render tile before
  // has been taken whole, so the first record can be taken at the edge after bvalid. The
  // earlier render tiles are still queued in the edge list or being subdivided meanwhile.
  int tolerance_writes_queued = 0;              // writes with the render tile before still unread
  int tolerance_writes_tight  = 0;              // first record taken at the edge after bvalid

  task automatic stream_case(input int id, input int gap_max, input int mode);
    program_tolerance(tile_tolerance(id, 0));
    feed_per_tile_tol = 1'b1;
    start_feed(id, 1, gap_max);
    start_sink(id, 1, mode);
    feed_limit = next_tolerance_limit(id, 0);
  endtask

  function automatic int next_tolerance_limit(input int id, input int tile);
    for (int next = tile + 1; next < case_tiles[id]; next++) begin
      if (tile_tolerance(id, next) != tile_tolerance(id, next - 1)) begin
        return tile_first_record(id, next);
      end
    end
    return feed_total;
  endfunction

  task automatic tolerance_writes(input int id, input string what);
    logic [31:0] value;
    int first;
    int rows_taken;
    int records_taken;
    for (int tile = 1; tile < case_tiles[id]; tile++) begin
      value = tile_tolerance(id, tile);
      if (value == tile_tolerance(id, tile - 1)) begin
        continue;
      end
      first = tile_first_record(id, tile);
      if (tile % 2 == 1) begin
        wait_for($sformatf("%s: first record of render tile %0d", what, tile - 1), 100000, feed_index,
                 tile_first_record(id, tile - 1) + 1);
      end else begin
        wait_for($sformatf("%s: records of render tile %0d", what, tile - 1), 100000, feed_index, first);
      end
      rows_taken = sink_index;
      records_taken = feed_index - tile_first_record(id, tile - 1);
      checks = checks + 1;
      if (feed_index > first) begin
        fail($sformatf("%s: render tile %0d's first record was taken before its FLAT_TOL write", what, tile));
      end
      feed_release_limit = next_tolerance_limit(id, tile);
      reg_write(REG_FLAT_TOL, value);
      flat_tol_value = value;
      wait_for($sformatf("%s: first record of render tile %0d", what, tile), 100000, feed_index, first + 1);
      if (feed_release_limit >= 0 || open_accept_cycle[tile] <= feed_release_cycle) begin
        fail($sformatf("%s: render tile %0d's first record taken at edge %0d, bvalid rose at edge %0d",
                       what, tile, open_accept_cycle[tile], feed_release_cycle));
      end
      if (rows_taken <= (tile - 1) * TILE_ROWS) begin
        tolerance_writes_queued = tolerance_writes_queued + 1;
      end
      if (open_accept_cycle[tile] == feed_release_cycle + 1) begin
        tolerance_writes_tight = tolerance_writes_tight + 1;
      end
      note($sformatf("%s: FLAT_TOL 0x%05h written for render tile %0d with %0d of render tile %0d's %0d records taken and %0d of the %0d earlier rows out; bvalid at edge %0d, render tile %0d's first record taken at edge %0d",
                     what, value, tile, records_taken, tile - 1,
                     first - tile_first_record(id, tile - 1), rows_taken, tile * TILE_ROWS, feed_release_cycle,
                     tile, open_accept_cycle[tile]));
    end
  endtask

  // Prints one line for a directed check, with the failures counted since it began.
  task automatic directed_verdict(input string name, input int failures_before, input string detail);
    checks = checks + 1;
    if (failures == failures_before) begin
      note($sformatf("CHECK %s passed: %s", name, detail));
    end else begin
      note($sformatf("CHECK %s FAILED: %0d failures", name, failures - failures_before));
    end
  endtask

  // Waits for the stream's last row, then for the block to settle, and checks
  // that nothing more arrives and that status and counters agree.
  task automatic finish_stream(input string what, input int limit);
    wait_for({what, ": rows"}, limit, sink_index, sink_total);
    tick(48);
    checks = checks + 1;
    if (sink_index != sink_total) begin
      fail($sformatf("%s: %0d of %0d rows arrived", what, sink_index, sink_total));
    end
    if (feed_index != feed_total) begin
      fail($sformatf("%s: %0d of %0d records taken", what, feed_index, feed_total));
    end
    if (mismatched_rows > 0) begin
      fail($sformatf("%s: %0d of %0d rows differ from the model", what, mismatched_rows, sink_total));
    end
    expect_reg(REG_STATUS, STATUS_IDLE, {what, ": STATUS when idle"});
    expect_reg(REG_ERROR, {31'b0, overrun_expected}, {what, ": ERROR.OVERRUN"});
    expect_reg(REG_TILES_DONE, tiles_drained, {what, ": TILES_DONE"});
    check_rate_counters(what);
    if (failures == 0) begin
      note($sformatf("%s: %0d rows match the model", what, sink_total));
    end
  endtask

  task automatic check_rate_counters(input string what);
    logic [31:0] held;
    logic [31:0] good;
    logic [31:0] eligible;
    logic [31:0] done;
    reg_read(REG_PIECE_HELD, held);
    reg_read(REG_PIECE_GOOD, good);
    reg_read(REG_STEP_ELIGIBLE, eligible);
    reg_read(REG_STEP_DONE, done);
    checks = checks + 1;
    if (good > held || done > eligible) begin
      fail($sformatf("%s: PIECE_GOOD %0d PIECE_HELD %0d STEP_DONE %0d STEP_ELIGIBLE %0d", what, good, held, done, eligible));
    end
  endtask

  // Asserts the core reset for length cycles; the sink and source switch to
  // the next stream inside the window in which the ports are held low.
  task automatic core_reset_pulse(input int length, input int next_case, input int next_mode);
    core_pin_low();
    tick(SYNC_EDGES + 1);
    expect_seg_kept = 1'b0;
    expect_pix_kept = 1'b0;
    overrun_expected = 1'b0;
    tiles_drained = 0;
    if (next_case >= 0) begin
      start_feed(next_case, 1, 0);
      start_sink(next_case, 1, next_mode);
    end else begin
      stop_streams();
    end
    tick(length - SYNC_EDGES - 1);
    core_pin_high();
  endtask

  task automatic check_first_transfer(input string what);
    wait_for({what, ": first record after the reset"}, 200, feed_index, 1);
    checks = checks + 1;
    if (feed_first_accept != core_release + SYNC_EDGES + 1) begin
      fail($sformatf("R6 %s: first record taken at edge %0d, expected edge %0d (first cycle with seg_ready high)",
                     what, feed_first_accept, core_release + SYNC_EDGES + 1));
    end
  endtask

  task automatic initial_reset();
    tick(24);
    core_pin_high();
    axi_pin_high();
    tick(SYNC_EDGES + 2);
  endtask

  // WATCHDOG
  always @(posedge strobe) begin
    if (!finished && (cycle > watchdog_cycles || cycle - progress_cycle > 60000)) begin
      fail($sformatf("watchdog: %0d cycles, last progress at %0d", cycle, progress_cycle));
      finish_run();
    end
  end

  // WORKLOAD
  task automatic run_workload();
    int id;
    logic [31:0] held;
    logic [31:0] good;
    logic [31:0] eligible;
    logic [31:0] done;
    int start;
    longint piece_tenths;
    longint step_tenths;
    load_case("workload", id);
    if (id < 0) begin
      return;
    end
    program_tolerance(case_tol[id]);
    start = cycle;
    start_feed(id, 1, 0);
    start_sink(id, 1, READY_ALWAYS);
    wait_for("workload: rows", watchdog_cycles, sink_index, sink_total);
    note($sformatf("workload: %0d records and %0d rows in %0d cycles from the first record to the last row",
                   feed_total, sink_total, last_row_cycle - feed_first_accept));
    $display("FIGURE stream_cycles %0d", last_row_cycle - start);
    tick(48);
    reg_read(REG_PIECE_HELD, held);
    reg_read(REG_PIECE_GOOD, good);
    reg_read(REG_STEP_ELIGIBLE, eligible);
    reg_read(REG_STEP_DONE, done);
    note($sformatf("PIECE_HELD %0d PIECE_GOOD %0d STEP_ELIGIBLE %0d STEP_DONE %0d", held, good, eligible, done));
    checks = checks + 1;
    if (held == 0 || eligible == 0) begin
      fail("R4 figures: PIECE_HELD or STEP_ELIGIBLE is zero, so a rate cannot be formed");
    end else begin
      piece_tenths = (longint'(good) * 1000) / longint'(held);
      step_tenths = (longint'(done) * 1000) / longint'(eligible);
      $display("FIGURE piece_rate_pct %0d.%0d", piece_tenths / 10, piece_tenths % 10);
      $display("FIGURE step_rate_pct %0d.%0d", step_tenths / 10, step_tenths % 10);
      if (good != held) begin
        fail($sformatf("R4 piece_rate_pct: PIECE_GOOD %0d of PIECE_HELD %0d", good, held));
      end
      if (done != eligible) begin
        fail($sformatf("R4 step_rate_pct: STEP_DONE %0d of STEP_ELIGIBLE %0d", done, eligible));
      end
      note($sformatf("R4 sustained workload: piece_rate_pct %0d.%0d, step_rate_pct %0d.%0d, both must read 100.0",
                     piece_tenths / 10, piece_tenths % 10, step_tenths / 10, step_tenths % 10));
    end
    finish_stream("workload", 1000);
  endtask

  // RANDOM
  task automatic run_random();
    int id;
    load_case("random", id);
    if (id < 0) begin
      return;
    end
    program_tolerance(case_tol[id]);
    start_feed(id, 1, 3);
    start_sink(id, 1, READY_RANDOM);
    sink_percent = 75;
    finish_stream("random", watchdog_cycles);
  endtask

  // DEGENERATE
  // The source stops before every 256th record that has no last flag, so
  // OVERRUN can be seen clear before it and set after it.
  task automatic run_degenerate();
    int id;
    int seen = 0;
    int next;
    load_case("degenerate", id);
    if (id < 0) begin
      return;
    end
    program_tolerance(case_tol[id]);
    start_feed(id, 1, 2);
    start_sink(id, 1, READY_RANDOM);
    sink_percent = 85;
    for (int i = 0; i < case_seg_count[id]; i++) begin
      if (record_overruns[case_seg_base[id] + i]) begin
        feed_limit = i;
        wait_for("degenerate: records before the 256th", 100000, feed_index, i);
        tick(24);
        expect_reg(REG_ERROR, 32'h0, $sformatf("OVERRUN before record %0d closes its render tile", i));
        feed_limit = i + 1;
        wait_for("degenerate: 256th record", 100000, feed_index, i + 1);
        tick(24);
        expect_reg(REG_ERROR, 32'h1, $sformatf("OVERRUN after record %0d closed its render tile at 256 records", i));

        // still set after the next render tile closes with last
        next = i + 1;
        while (next < case_seg_count[id] && !record_closes[case_seg_base[id] + next]) begin
          next = next + 1;
        end
        if (next < case_seg_count[id] && !record_overruns[case_seg_base[id] + next]) begin
          feed_limit = next + 1;
          wait_for("degenerate: render tile after the overrun", 100000, feed_index, next + 1);
          tick(24);
          expect_reg(REG_ERROR, 32'h1, "OVERRUN sticky over the next render tile");
        end
        reg_write(REG_ERROR, 32'h0);
        expect_reg(REG_ERROR, 32'h1, "OVERRUN kept after writing 0");
        reg_write(REG_ERROR, 32'h1);
        overrun_expected = 1'b0;
        expect_reg(REG_ERROR, 32'h0, "OVERRUN cleared by writing 1");
        seen = seen + 1;
      end
    end
    feed_limit = feed_total;
    if (seen == 0) begin
      fail("degenerate: no render tile closes at its 256th record without last, so OVERRUN cannot be checked");
    end
    finish_stream("degenerate", watchdog_cycles);
    shifted_replay();
    drain_full_sequence(1'b0);
  endtask

  // SHIFTED RENDER TILES
  // A move of the geometry by whole pixels in x changes no rule, so the small case
  // moved one pixel either way must give the model's rows moved with it. Each tile
  // column then sees the geometry of its neighbour. The pixels brought in from
  // outside the render tile are not judged.
  task automatic shifted_replay();
    int small_case;
    load_case("small", small_case);
    if (small_case < 0) begin
      return;
    end
    program_tolerance(case_tol[small_case]);
    for (int shift = -1; shift <= 1; shift = shift + 2) begin
      if (!shift_fits(small_case, shift)) begin
        fail($sformatf("case small moved %0d pixel leaves the coordinate range", shift));
      end
      start_feed(small_case, 1, 0, shift);
      start_sink(small_case, 1, READY_ALWAYS, shift);
      finish_stream($sformatf("case small moved %0d pixel in x", shift), 30000);
    end
  endtask

  // ROWS (R1)
  // Same-row pieces back to back; the second pass moves the drain stalls
  // against them and reuses both buffers over stale sums.
  task automatic run_rows();
    int id;
    load_case("rows", id);
    if (id < 0) begin
      return;
    end
    program_tolerance(case_tol[id]);
    start_feed(id, 2, 0);
    start_sink(id, 2, READY_ALWAYS);
    sink_mode[1] = READY_RANDOM;
    sink_percent = 60;
    finish_stream("R1 same-row pieces", watchdog_cycles);
    precision_rows();
    full_dose_carry();
  endtask

  // PRECISION
  // The two examples of the arithmetic, a piece 1/256 pixel high from x 0.25 to 2.5 pixels
  // both ways and a chord from (0, 0) to (1, 3) pixels, each in a row whose accumulators
  // the model leaves on a gray threshold and in one a unit below it. A block that is one
  // unit off in any pixel of those rows changes its gray level.
  task automatic precision_rows();
    int id;
    int failed_before = failures;
    load_case("precision", id);
    if (id < 0) begin
      directed_verdict("precision", failed_before, "");
      return;
    end
    stream_case(id, 0, READY_ALWAYS);
    finish_stream("precision", 30000);
    directed_verdict("precision", failed_before,
                     $sformatf("%0d rows, each pixel of the example rows on or a unit below a gray threshold, match the model",
                               sink_total));
  endtask

  // FULL-DOSE CARRY
  // 256 edges 1/256 pixel high at dose 255 each add 127.5 units rounded up to 128, so the
  // pixels right of them sum to 32768 (0x8000), which must read as full cover.
  task automatic full_dose_carry();
    int id;
    int failed_before = failures;
    int full = 0;
    int full_row = -1;
    logic [PIX_BITS-1:0] row;
    load_case("carry", id);
    if (id < 0) begin
      directed_verdict("full-dose carry", failed_before, "");
      return;
    end
    checks = checks + 1;
    for (int r = 0; r < TILE_ROWS; r++) begin
      row = rows[case_row_base[id] + r];
      for (int p = 0; p < PIXELS; p++) begin
        if (row[4*p +: 4] == 4'hf) begin
          full = full + 1;
          full_row = r;
        end
      end
    end
    if (case_seg_count[id] != TILE_RECORDS || case_tiles[id] != 1 || case_overruns[id] != 0 || full == 0) begin
      fail($sformatf("full-dose carry: case carry has %0d records in %0d render tiles and %0d pixels at gray 15; expected 256 records closed by last and some pixels at 15",
                     case_seg_count[id], case_tiles[id], full));
    end
    stream_case(id, 0, READY_ALWAYS);
    finish_stream("full-dose carry", 30000);
    directed_verdict("full-dose carry", failed_before,
                     $sformatf("256 records of one render tile, %0d pixels of row %0d read gray 15 as the model gives",
                               full, full_row));
  endtask

  // TOLERANCE
  task automatic run_tolerance();
    int id;
    load_case("tolerance", id);
    if (id < 0) begin
      return;
    end
    checks = checks + 1;
    if (case_tol[id] == FLAT_TOL_RESET) begin
      fail("tolerance: the case uses the reset FLAT_TOL, so programming is not shown");
    end
    program_tolerance(case_tol[id]);
    start_feed(id, 1, 1);
    start_sink(id, 1, READY_ALWAYS);
    finish_stream("tolerance", watchdog_cycles);
    tolerance_per_tile();
  endtask

  // TOLERANCE PER RENDER TILE
  // Every render tile of case tolerances has its own FLAT_TOL and its rows differ under
  // the values of its neighbours, so a render tile that takes the value in force at any
  // other time than its first record's acceptance fails.
  task automatic tolerance_per_tile();
    int id;
    int failed_before = failures;
    load_case("tolerances", id);
    if (id < 0) begin
      directed_verdict("tolerance per render tile", failed_before, "");
      return;
    end
    checks = checks + 1;
    if (case_tol_lines[id] != case_tiles[id] || case_tiles[id] < 3) begin
      fail($sformatf("tolerance per render tile: case tolerances has %0d FLAT_TOL lines for %0d render tiles",
                     case_tol_lines[id], case_tiles[id]));
    end
    tolerance_writes_queued = 0;
    tolerance_writes_tight = 0;
    stream_case(id, 1, READY_ALWAYS);
    tolerance_writes(id, "tolerance per render tile");
    checks = checks + 1;
    if (tolerance_writes_queued == 0 || tolerance_writes_tight == 0) begin
      fail($sformatf("tolerance per render tile: %0d writes while the render tile before was unread and %0d first records taken at the edge after bvalid; at least one of each expected",
                     tolerance_writes_queued, tolerance_writes_tight));
    end
    finish_stream("tolerance per render tile", watchdog_cycles);
    directed_verdict("tolerance per render tile", failed_before,
                     $sformatf("%0d render tiles with their own FLAT_TOL, %0d writes while the render tile before was unread, %0d render tiles whose first record was taken at the edge after bvalid, %0d rows match the model",
                               case_tiles[id], tolerance_writes_queued, tolerance_writes_tight, sink_total));
  endtask

  // BACKPRESSURE (R8)
  task automatic run_backpressure();
    int id;
    int phases = 0;
    int lengths = 0;
    logic [31:0] status;
    load_case("random", id);
    if (id < 0) begin
      return;
    end
    program_tolerance(case_tol[id]);
    for (int i = 0; i <= TILE_ROWS; i++) begin
      drop_phase[i] = 1'b0;
    end
    for (int i = 0; i <= 20; i++) begin
      drop_length[i] = 1'b0;
    end
    start_feed(id, case_tiles[id] >= 2 ? 1 : 2, 3);
    start_sink(id, case_tiles[id] >= 2 ? 1 : 2, READY_PATTERN);

    // a long stop in the first burst leaves the drain waiting for credits
    wait_for("R8: first rows", 100000, sink_index, 10);
    sink_hold_low = 1'b1;
    tick(40);
    reg_read(REG_STATUS, status);
    checks = checks + 1;
    if ((status & STATUS_DRAINING) == 0) begin
      fail($sformatf("R8: STATUS 0x%08h while the drain waits on a full output FIFO, DRAINING expected", status));
    end
    tick(60);
    sink_hold_low = 1'b0;

    finish_stream("R8 pix_ready low 1..20 cycles", watchdog_cycles);
    for (int i = 0; i <= TILE_ROWS; i++) begin
      phases = phases + int'(drop_phase[i]);
    end
    for (int i = 1; i <= 20; i++) begin
      lengths = lengths + int'(drop_length[i]);
    end
    checks = checks + 1;
    note($sformatf("R8: %0d drops, behind %0d of %0d row phases and before bursts, %0d of 20 lengths",
                   sink_drops, phases - int'(drop_phase[TILE_ROWS]), TILE_ROWS, lengths));
    if (phases < TILE_ROWS + 1 || lengths < 20) begin
      fail("R8: the pix_ready drops did not cover every phase of a drain burst and every length");
    end
    long_stop();
  endtask

  // LONG STOP WITH RENDER TILES QUEUED
  // Short render tiles are offered back to back while pix_ready stays low. The first
  // drain stops on credits and the second render tile waits behind it, so the third
  // finds its buffer being drained and raises drain_full. The fourth closes the other
  // half of the edge list, and from then on no record may be taken and no render tile
  // may start until pix_ready rises.
  task automatic long_stop();
    int small_case;
    int taken;
    int drained;
    logic [31:0] held [2];
    logic [31:0] good [2];
    logic [31:0] eligible [2];
    logic [31:0] done [2];
    logic [31:0] status;
    load_case("small", small_case);
    if (small_case < 0) begin
      return;
    end
    program_tolerance(case_tol[small_case]);
    drained = tiles_drained;
    start_feed(small_case, 3, 0);
    start_sink(small_case, 3, READY_ALWAYS);
    sink_mode[1] = READY_RANDOM;
    sink_percent = 50;
    sink_hold_low = 1'b1;
    wait_for("long stop: first row offered", 20000, row_valid_seen, 1);
    tick(1000);
    taken = feed_index;
    reg_read(REG_PIECE_HELD, held[0]);
    reg_read(REG_PIECE_GOOD, good[0]);
    reg_read(REG_STEP_ELIGIBLE, eligible[0]);
    reg_read(REG_STEP_DONE, done[0]);
    tick(2000);
    reg_read(REG_PIECE_HELD, held[1]);
    reg_read(REG_PIECE_GOOD, good[1]);
    reg_read(REG_STEP_ELIGIBLE, eligible[1]);
    reg_read(REG_STEP_DONE, done[1]);
    checks = checks + 1;
    if (feed_closed != 4 || feed_index != taken || seg_ready) begin
      fail($sformatf("long stop: %0d render tiles closed, %0d then %0d records taken, seg_ready %0d; expected 4 render tiles, no record taken and seg_ready low with both edge-list halves closed",
                     feed_closed, taken, feed_index, seg_ready));
    end
    if (sink_index != 0) begin
      fail($sformatf("long stop: %0d rows taken with pix_ready low", sink_index));
    end
    if (good[1] != good[0] || eligible[1] != eligible[0] || done[1] != done[0]) begin
      fail($sformatf("long stop: PIECE_GOOD %0d to %0d, STEP_ELIGIBLE %0d to %0d, STEP_DONE %0d to %0d while a render tile waits on drain_full",
                     good[0], good[1], eligible[0], eligible[1], done[0], done[1]));
    end
    reg_read(REG_STATUS, status);
    checks = checks + 1;
    if (status !== STATUS_DRAINING) begin
      fail($sformatf("long stop: STATUS 0x%08h with a drain stopped on credits and a render tile waiting, expected 0x%08h",
                     status, STATUS_DRAINING));
    end
    expect_reg(REG_TILES_DONE, drained, "long stop: TILES_DONE with the first drain stopped");
    note($sformatf("long stop: %0d records taken, %0d cycles with a piece held by the stall", taken,
                   (held[1] - held[0]) - (good[1] - good[0])));
    sink_hold_low = 1'b0;
    finish_stream("long stop with render tiles queued behind a stopped drain", watchdog_cycles);
    drain_full_sequence(1'b1);
  endtask

  // DRAIN FULL
  // Render tile 0 ends in a curve of 511 subdivision steps at FLAT_TOL 0, render tile 1 is
  // one horizontal record and gives no piece, and render tile 2 needs render tile 0's
  // buffer, first while that render tile is still in the pipeline and then while it
  // drains. With slow set, pix_ready is held low from the first row, so render tile 2
  // waits on drain_full for the whole stop and no subdivision step may be made.
  task automatic drain_full_sequence(input bit slow);
    int id;
    int failed_before = failures;
    int render;
    logic [31:0] status;
    logic [31:0] steps [2];
    string what;
    string detail;
    what = "drain_full";
    if (slow) begin
      what = "drain_full with a slow drain";
    end
    load_case("drain_full", id);
    if (id < 0) begin
      directed_verdict(what, failed_before, "");
      return;
    end
    checks = checks + 1;
    if (case_tiles[id] != 3 || tile_first_record(id, 2) - tile_first_record(id, 1) != 1) begin
      fail($sformatf("%s: case drain_full has %0d render tiles, expected three with a blank one in the middle",
                     what, case_tiles[id]));
    end
    stream_case(id, 0, slow ? READY_RANDOM : READY_ALWAYS);
    sink_percent = 50;
    sink_hold_low = slow;
    tolerance_writes(id, what);
    wait_for({what, ": first row offered"}, 30000, row_valid_seen, 1);
    render = row_valid_seen > 0 ? cycle - close_accept_cycle[0] : 0;
    if (slow) begin
      wait_for({what, ": records"}, 30000, feed_index, feed_total);
      tick(100);
      reg_read(REG_STEP_DONE, steps[0]);
      tick(300);
      reg_read(REG_STEP_DONE, steps[1]);
      reg_read(REG_STATUS, status);
      checks = checks + 1;
      if (steps[1] != steps[0] || status !== STATUS_DRAINING || sink_index != 0) begin
        fail($sformatf("%s: STEP_DONE %0d then %0d, STATUS 0x%08h, %0d rows taken while pix_ready is low; expected no step, STATUS 0x%08h and no row",
                       what, steps[0], steps[1], status, sink_index, STATUS_DRAINING));
      end
      sink_hold_low = 1'b0;
    end
    finish_stream(what, 60000);
    detail = $sformatf("render tile 0's first row %0d cycles after its last record, %0d rows match the model", render,
                       sink_total);
    if (slow) begin
      detail = {detail, ", no subdivision step while its drain was stopped"};
    end
    directed_verdict(what, failed_before, detail);
  endtask

  // DRY INPUT (R3)
  task automatic run_dry();
    int id;
    int first;
    int last;
    int middle;
    load_case("random", id);
    if (id < 0) begin
      return;
    end
    program_tolerance(case_tol[id]);
    start_feed(id, 1, 0);
    start_sink(id, 1, READY_ALWAYS);
    feed_limit = 0;
    tick(200);
    for (int tile = 0; tile < case_tiles[id]; tile++) begin
      first = tile_first_record(id, tile);
      last = tile_last_record(id, tile);
      middle = first + (last - first + 1) / 2;
      if (middle > first) begin
        feed_limit = middle;
        wait_for("R3: records before the pause", 20000, feed_index, middle);
        wait_for($sformatf("R3: earlier render tiles while the input ran dry in render tile %0d", tile),
                 30000, sink_index, tile * TILE_ROWS);
        tick(pick(main_random, 20, 200));
      end
      feed_limit = last + 1;
      wait_for("R3: rest of the render tile", 20000, feed_index, last + 1);
      if (tile % 2 == 0 || tile == case_tiles[id] - 1) begin
        wait_for($sformatf("R3: render tile %0d with the input dry at its end", tile), 30000, sink_index,
                 (tile + 1) * TILE_ROWS);
        tick(tile % 9);
      end
    end
    finish_stream("R3 input running dry", 30000);
  endtask

  // CORE RESET (R6, R7)
  task automatic run_core_reset();
    int small_case;
    int other;
    int point;
    int render;
    int start;
    logic [31:0] value;
    load_case("small", small_case);
    load_case("random", other);
    if (small_case < 0 || other < 0) begin
      return;
    end
    program_tolerance(case_tol[other]);
    if (case_tol[small_case] != case_tol[other]) begin
      fail("core_reset: cases small and random use different FLAT_TOL values");
    end

    // during a segment transfer
    point = -1;
    for (int i = 2; i + 5 < case_seg_count[other] && point < 0; i++) begin
      if (i >= tile_first_record(other, 2)) begin
        break;
      end
      if (!record_closes[case_seg_base[other] + i] && !record_closes[case_seg_base[other] + i + 1]
          && !record_closes[case_seg_base[other] + i + 2] && !record_closes[case_seg_base[other] + i + 3]
          && !record_closes[case_seg_base[other] + i + 4]) begin
        point = i;
      end
    end
    start_feed(other, 1, 0);
    start_sink(other, 1, READY_ALWAYS);
    if (point < 0) begin
      fail("core_reset: case random has no run of five records inside its first render tiles");
      point = 1;
    end
    wait_for("core_reset: records before the reset", 20000, feed_index, point);
    expect_seg_kept = 1'b1;
    core_pin_low();
    tick(SYNC_EDGES + 1);
    expect_seg_kept = 1'b0;
    overrun_expected = 1'b0;
    tiles_drained = 0;
    stop_streams();
    expect_reg(REG_STATUS, STATUS_IN_RESET, "R6 STATUS during a core reset of minimum length");
    start_feed(small_case, 1, 0);
    start_sink(small_case, 1, READY_ALWAYS);
    while (cycle < core_first + CORE_RESET_CYCLES - 1) begin
      tick();
    end
    core_pin_high();
    check_first_transfer("core reset during a segment transfer");
    finish_stream("R6 core reset during a segment transfer", 30000);
    render = row_arrival[0] - close_accept_cycle[0];
    note($sformatf("small: %0d cycles from its first render tile's last record to its first row", render));

    // long reset after traffic: status, counters and AXI writes
    core_pin_low();
    tick(SYNC_EDGES + 1);
    tiles_drained = 0;
    stop_streams();
    expect_reg(REG_STATUS, STATUS_IN_RESET, "R6 STATUS during a core reset");
    expect_reg(REG_ERROR, 32'h0, "R6 ERROR during a core reset");
    expect_reg(REG_PIECE_HELD, 32'h0, "R6 PIECE_HELD during a core reset");
    expect_reg(REG_PIECE_GOOD, 32'h0, "R6 PIECE_GOOD during a core reset");
    expect_reg(REG_STEP_ELIGIBLE, 32'h0, "R6 STEP_ELIGIBLE during a core reset");
    expect_reg(REG_STEP_DONE, 32'h0, "R6 STEP_DONE during a core reset");
    expect_reg(REG_TILES_DONE, 32'h0, "R6 TILES_DONE during a core reset");
    expect_reg(REG_ID, ID_VALUE, "R6 ID during a core reset");
    reg_write(REG_FLAT_TOL, 32'h155);
    expect_reg(REG_FLAT_TOL, 32'h155, "R6 FLAT_TOL written during a core reset");
    reg_write(REG_FLAT_TOL, flat_tol_value);
    expect_reg(REG_FLAT_TOL, flat_tol_value, "R6 FLAT_TOL written during a core reset");
    core_pin_high();
    tick(SYNC_EDGES + 4);
    expect_reg(REG_STATUS, STATUS_IDLE, "R6 STATUS after a core reset");

    // mid-render-tile resets, then a render tile into the same buffer
    for (int attempt = 0; attempt < 2; attempt++) begin
      start_feed(small_case, 1, 0);
      start_sink(small_case, 1, READY_ALWAYS);
      feed_limit = tile_last_record(small_case, 0) + 1;
      wait_for("R7: first render tile", 20000, feed_closed, 1);
      start = cycle;
      point = attempt == 0 ? render / 2 : (render * 4) / 5;
      while (cycle < start + point) begin
        tick();
      end
      checks = checks + 1;
      if (sink_index != 0) begin
        fail("R7: rows arrived before the mid-render-tile reset");
      end
      core_reset_pulse(CORE_RESET_CYCLES, small_case, READY_ALWAYS);
      check_first_transfer("R7 core reset mid-render-tile");
      finish_stream($sformatf("R7 render tile into the buffer of one reset %0d cycles after its last record", point),
                    30000);
    end

    // in a drain burst, output flowing
    start_feed(small_case, 1, 0);
    start_sink(small_case, 1, READY_ALWAYS);
    sink_hold_low = 1'b1;
    wait_for("R6: first row", 30000, row_valid_seen, 1);
    tick(24);
    sink_hold_low = 1'b0;
    wait_for("R6: rows before the reset", 20000, sink_index, 8);
    expect_pix_kept = 1'b1;
    core_reset_pulse(CORE_RESET_CYCLES, small_case, READY_ALWAYS);
    check_first_transfer("core reset in a drain burst");
    finish_stream("R6 core reset in a drain burst", 30000);

    // output FIFO full, pix_ready low
    start_feed(small_case, 1, 0);
    start_sink(small_case, 1, READY_ALWAYS);
    sink_hold_low = 1'b1;
    wait_for("R6: first row", 30000, row_valid_seen, 1);
    tick(24);
    expect_pix_kept = 1'b1;
    core_pin_low();
    tick(SYNC_EDGES + 1);
    expect_pix_kept = 1'b0;
    overrun_expected = 1'b0;
    tiles_drained = 0;
    stop_streams();
    expect_reg(REG_PIECE_HELD, 32'h0, "R6 PIECE_HELD during a core reset of minimum length");
    start_feed(other, 1, 0);
    start_sink(other, 1, READY_RANDOM);
    sink_percent = 80;
    while (cycle < core_first + CORE_RESET_CYCLES - 1) begin
      tick();
    end
    core_pin_high();
    check_first_transfer("core reset with the output FIFO full");
    finish_stream("R6 core reset with the output FIFO full", watchdog_cycles);
    reg_read(REG_CTRL, value);
    checks = checks + 1;
    if (value !== CTRL_RESET) begin
      fail("core_reset: CTRL changed by core resets");
    end
  endtask

  // AXI RESET (R6)
  // Render tiles are fed one at a time and the AXI domain is reset while each
  // renders, after its start has latched FLAT_TOL; the value is written again
  // before the next render tile's records are offered. A last stream has a
  // render tile whose first record is taken while the AXI domain is in reset.
  task automatic run_axi_reset();
    int tolerance;
    int degenerate;
    int small_case;
    int kept = 0;
    load_case("tolerance", tolerance);
    load_case("degenerate", degenerate);
    load_case("small", small_case);
    if (tolerance < 0 || degenerate < 0 || small_case < 0) begin
      return;
    end

    // reset values
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FLAT_TOL, 32'h2a5);
    axi_reset_pulse(AXI_RESET_CLKS, "idle");
    expect_reg(REG_FLAT_TOL, FLAT_TOL_RESET, "R6 FLAT_TOL after an AXI reset");
    flat_tol_value = FLAT_TOL_RESET;

    axi_reset_traffic(tolerance, kept);
    axi_reset_traffic(degenerate, kept);
    checks = checks + 1;
    if (kept == 0) begin
      fail("axi_reset: no AXI reset came while OVERRUN was set");
    end
    tolerance_through_axi_reset(tolerance);
    enable_through_axi_reset(small_case);
  endtask

  // ENABLE CLEAR THROUGH AN AXI RESET
  // With CTRL.ENABLE clear, the render tiles of case small are taken and wait.
  // They are first released by a write of 1 to ENABLE, which times the path
  // from the release to the first row. They are then fed again, and the AXI pin
  // falls and stays low until every row is out, since the core must run while
  // the AXI registers are in reset as if ENABLE were set. The core sees the
  // reset from axi_clk edge S+2, one edge before the handshake is forced low,
  // so the first row must come exactly as long after that edge as after the
  // write.
  task automatic hold_on_enable(input int id, input string what);
    reg_write(REG_CTRL, 32'h0);
    start_feed(id, 1, 0);
    start_sink(id, 1, READY_ALWAYS);
    wait_for({what, ": records"}, 20000, feed_index, case_seg_count[id]);
    tick(600);
    checks = checks + 1;
    if (sink_index != 0 || row_valid_seen != 0) begin
      fail($sformatf("%s: a render tile was rendered with CTRL.ENABLE low", what));
    end
  endtask

  task automatic enable_through_axi_reset(input int id);
    int failed_before = failures;
    int low_edge;
    int release_edge;
    int reference;
    string what = "ENABLE clear through an AXI reset";
    program_tolerance(case_tol[id]);

    // release by a write
    hold_on_enable(id, what);
    reg_write(REG_CTRL, 32'h1);
    release_edge = 2 * write_taken[0] - 1;
    finish_stream({"R6 ", what, ", released by a write"}, 30000);
    reference = row_arrival[0] - release_edge;

    // rows while the pin is low
    hold_on_enable(id, what);
    axi_pin_low();
    low_edge = cycle + 1;
    release_edge = 2 * (axi_first + 2) - 1;
    wait_for({what, ": rows with axi_rst_n low"}, 20000, sink_index, sink_total);
    axi_pin_high();
    checks = checks + 1;
    if (row_arrival[0] - release_edge != reference) begin
      fail($sformatf("R6 %s: first row at edge %0d, %0d cycles after axi_clk edge S+2 at edge %0d, and %0d after a write of ENABLE",
                     what, row_arrival[0], row_arrival[0] - release_edge, release_edge, reference));
    end
    axi_after_reset("with ENABLE clear before it");
    expect_reg(REG_FLAT_TOL, FLAT_TOL_RESET, "R6 FLAT_TOL after an AXI reset");
    flat_tol_value = FLAT_TOL_RESET;

    finish_stream({"R6 ", what}, 30000);
    directed_verdict(what, failed_before,
                     $sformatf("%0d render tiles waited 600 cycles on ENABLE, axi_rst_n fell at edge %0d, first row taken at edge %0d, %0d cycles after axi_clk edge S+2 as after a write of ENABLE, and all %0d rows with the pin still low",
                               case_tiles[id], low_edge, row_arrival[0], reference, sink_total));
  endtask

  // FLAT_TOL THROUGH AN AXI RESET
  // Case tolerance is fed twice with its own FLAT_TOL programmed. The second copy
  // is held back until the AXI handshake is forced low, so its first record is
  // taken while FLAT_TOL reads 0x40, and the pin is raised before the rest of it
  // is taken. Both copies must render with the programmed value, and the case's
  // rows tell it from 0x40 (39 of its 64 rows differ in the model).
  task automatic tolerance_through_axi_reset(input int id);
    int failed_before = failures;
    int records = case_seg_count[id];
    int start;
    int forced_cycle;
    int low_cycles;
    int records_left;
    string what = "FLAT_TOL through an AXI reset";
    checks = checks + 1;
    if (case_tiles[id] != 1 || case_tol[id] == FLAT_TOL_RESET) begin
      fail($sformatf("%s: case %s needs one render tile and a FLAT_TOL other than 0x%0h", what, case_name[id],
                     FLAT_TOL_RESET));
      directed_verdict(what, failed_before, "");
      return;
    end
    program_tolerance(case_tol[id]);
    start_feed(id, 2, 1);
    start_sink(id, 2, READY_ALWAYS);
    feed_limit = records;
    wait_for({what, ": first render tile"}, 100000, feed_index, records);

    // reset while the first copy renders
    axi_pin_low();
    start = cycle;
    while (!axi_forced() && cycle - start < 100) begin
      tick();
    end
    forced_cycle = cycle;
    checks = checks + 1;
    if (!axi_forced()) begin
      fail($sformatf("%s: the AXI handshake was not forced low within 100 cycles of the pin", what));
    end

    // second copy's first record inside the reset
    feed_limit = 2 * records;
    wait_for({what, ": first record of render tile 1"}, 200, feed_index, records + 1);
    while (cycle - start < AXI_RESET_CLKS + 4) begin
      tick();
    end
    low_cycles = cycle - start;
    checks = checks + 1;
    if (open_accept_cycle[1] <= forced_cycle || axi_release != NEVER) begin
      fail($sformatf("%s: render tile 1's first record taken at edge %0d, AXI handshake forced low from edge %0d",
                     what, open_accept_cycle[1], forced_cycle));
    end
    records_left = 2 * records - feed_index;
    axi_pin_high();
    axi_after_reset("with a render tile's first record inside it");
    expect_reg(REG_FLAT_TOL, FLAT_TOL_RESET, "R6 FLAT_TOL after an AXI reset");
    flat_tol_value = FLAT_TOL_RESET;

    finish_stream({"R6 ", what}, 30000);
    directed_verdict(what, failed_before,
                     $sformatf("FLAT_TOL 0x%05h programmed, axi_rst_n low for %0d clk cycles, render tile 1's first record taken at edge %0d with the handshake forced low from edge %0d and %0d of its records still to come when the pin rose, %0d rows match the model at 0x%05h",
                               case_tol[id], low_cycles, open_accept_cycle[1], forced_cycle, records_left,
                               sink_total, case_tol[id]));
  endtask

  task automatic axi_reset_traffic(input int id, inout int kept);
    int last;
    bit done;
    program_tolerance(case_tol[id]);
    start_feed(id, 1, 1);
    start_sink(id, 1, READY_RANDOM);
    sink_percent = 80;
    for (int tile = 0; tile < case_tiles[id]; tile++) begin
      last = tile_last_record(id, tile);
      feed_limit = last + 1;
      wait_for("AXI reset: render tile records", 100000, feed_index, last + 1);
      tick(20);
      case (tile % 3)
        0: begin
          axi_reset_pulse(AXI_RESET_CLKS + 2 * tile, "in a render tile");
        end
        1: begin
          // a read whose data is held back by rready gets no response
          read_addr[0] = REG_ID;
          fork
            axi_reads(1, 1000, done);
            begin
              for (int i = 0; i < 200 && s_axi_rvalid !== 1'b1; i++) begin
                tick();
              end
              axi_pin_low();
              tick(AXI_RESET_CLKS);
              axi_pin_high();
            end
          join
          checks = checks + 1;
          if (done) begin
            fail("R6 AXI reset: a read held by rready still completed across the reset");
          end
          axi_after_reset("after a read held by rready");
        end
        default: begin
          write_addr[0] = REG_FLAT_TOL;
          write_data[0] = 32'h3_ffff;
          fork
            axi_writes(1, 1000, done);
            begin
              tick(3);
              axi_pin_low();
              tick(AXI_RESET_CLKS + 3);
              axi_pin_high();
            end
          join
          axi_after_reset("during a write");
        end
      endcase
      expect_reg(REG_FLAT_TOL, FLAT_TOL_RESET, "R6 FLAT_TOL after an AXI reset");
      flat_tol_value = FLAT_TOL_RESET;
      if (overrun_expected) begin
        expect_reg(REG_ERROR, 32'h1, "R6 OVERRUN kept across an AXI reset");
        kept = kept + 1;
      end
      program_tolerance(case_tol[id]);
      wait_for("AXI reset: render tile rows", 100000, sink_index, (tile + 1) * TILE_ROWS);
    end
    finish_stream($sformatf("R6 case %s with AXI resets in every render tile", case_name[id]), 30000);
  endtask

  // The access that follows is presented while the ports are still held, so
  // it is taken in the first cycle after the reset ends.
  task automatic axi_reset_pulse(input int length, input string what);
    axi_pin_low();
    tick(length);
    axi_pin_high();
    axi_after_reset(what);
  endtask

  task automatic axi_after_reset(input string what);
    int release_edge = axi_release + SYNC_EDGES;
    logic [31:0] value;
    reg_read(REG_CTRL, value);
    checks = checks + 1;
    if (value !== CTRL_RESET) begin
      fail($sformatf("R6 AXI reset %s: CTRL read 0x%08h in the first access", what, value));
    end
    if (read_taken[0] <= release_edge) begin
      fail($sformatf("R6 AXI reset %s: read taken at axi_clk edge %0d, inside the reset", what, read_taken[0]));
    end
    if (read_presented < release_edge && read_taken[0] > release_edge + 2) begin
      fail($sformatf("R6 AXI reset %s: read presented before release taken at axi_clk edge %0d, released at %0d",
                     what, read_taken[0], release_edge));
    end
  endtask

  // BOTH RESETS (R6)
  // An AXI transfer to a core register starts, and the resets are asserted
  // in each of its clk cycles, together or staggered.
  task automatic run_both_resets();
    int small_case;
    int offset;
    int stagger;
    int style;
    int kind;
    int wait_cycles;
    bit done;
    load_case("small", small_case);
    if (small_case < 0) begin
      return;
    end
    program_tolerance(case_tol[small_case]);
    checks = checks + 1;
    if (case_tol[small_case] != FLAT_TOL_RESET) begin
      fail("both_resets: case small does not use the reset FLAT_TOL");
    end
    start_feed(small_case, 1, 2);
    start_sink(small_case, 1, READY_RANDOM);
    sink_percent = 80;
    for (int iteration = 0; iteration < 30; iteration++) begin
      offset = iteration % 10;
      style = (iteration / 10) % 3;
      kind = iteration % 4;
      stagger = 1 + iteration % 5;
      tick(pick(main_random, 30, 300));
      case (kind)
        0: begin
          write_addr[0] = REG_ERROR;
          write_data[0] = 32'h1;
        end
        1: begin
          write_addr[0] = REG_CTRL;
          write_data[0] = 32'h3;
        end
        default: begin
          read_addr[0] = kind == 2 ? REG_PIECE_HELD : REG_STATUS;
        end
      endcase
      fork
        if (kind < 2) begin
          axi_writes(1, 0, done);
        end else begin
          axi_reads(1, 0, done);
        end
        begin
          axi_drive_point();
          tick(offset);
          if (style == 2) begin
            axi_pin_low();
            tick(stagger);
          end
          core_pin_low();
          if (style == 0) begin
            axi_pin_low();
          end
          if (style == 1) begin
            tick(stagger);
            axi_pin_low();
          end
          tick(SYNC_EDGES + 1);
          overrun_expected = 1'b0;
          tiles_drained = 0;
          start_feed(small_case, 1, 2);
          start_sink(small_case, 1, READY_RANDOM);
          wait_cycles = CORE_RESET_CYCLES + (style == 1 ? stagger : 0) - SYNC_EDGES - 1;
          tick(wait_cycles);
          if (style == 2) begin
            axi_pin_high();
            tick(stagger);
            core_pin_high();
          end else begin
            core_pin_high();
            axi_pin_high();
          end
        end
      join
      axi_after_reset($sformatf("with the core reset, style %0d offset %0d", style, offset));
      expect_reg(REG_FLAT_TOL, FLAT_TOL_RESET, "R6 FLAT_TOL after both resets");
      flat_tol_value = FLAT_TOL_RESET;
      check_first_transfer($sformatf("both resets, style %0d offset %0d", style, offset));
    end
    finish_stream("R6 both resets in each cycle of an AXI transfer", watchdog_cycles);
  endtask

  // AXI REGISTER MAP
  task automatic run_axi();
    int small_case;
    int degenerate;
    bit done_write;
    bit done_read;
    logic [31:0] held;
    logic [11:0] unmapped [10] = '{12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h400, 12'h404, 12'h424, 12'h800, 12'hFFC};
    load_case("small", small_case);
    load_case("degenerate", degenerate);
    if (small_case < 0 || degenerate < 0) begin
      return;
    end

    // reset values
    tick(20);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL reset value");
    expect_reg(REG_FLAT_TOL, FLAT_TOL_RESET, "FLAT_TOL reset value");
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after reset");
    expect_reg(REG_ERROR, 32'h0, "ERROR reset value");
    expect_reg(REG_PIECE_HELD, 32'h0, "PIECE_HELD reset value");
    expect_reg(REG_PIECE_GOOD, 32'h0, "PIECE_GOOD reset value");
    expect_reg(REG_STEP_ELIGIBLE, 32'h0, "STEP_ELIGIBLE reset value");
    expect_reg(REG_STEP_DONE, 32'h0, "STEP_DONE reset value");
    expect_reg(REG_TILES_DONE, 32'h0, "TILES_DONE reset value");
    expect_reg(REG_ID, ID_VALUE, "ID");

    // unmapped addresses
    for (int i = 0; i < 10; i++) begin
      reg_write(unmapped[i], 32'hffff_fffe);
      expect_reg(unmapped[i], 32'h0, "unmapped address");
    end
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after writes to unmapped addresses");
    expect_reg(REG_FLAT_TOL, FLAT_TOL_RESET, "FLAT_TOL after writes to unmapped addresses");

    // read-write fields
    reg_write(REG_FLAT_TOL, 32'hffff_ffff);
    expect_reg(REG_FLAT_TOL, 32'h0003_ffff, "FLAT_TOL keeps bits 17:0");
    reg_write(REG_FLAT_TOL, 32'h0001_5555);
    expect_reg(REG_FLAT_TOL, 32'h0001_5555, "FLAT_TOL");
    reg_write(REG_FLAT_TOL, 32'hfffe_aaaa);
    expect_reg(REG_FLAT_TOL, 32'h0002_aaaa, "FLAT_TOL");
    reg_write(REG_FLAT_TOL, 32'h0);
    expect_reg(REG_FLAT_TOL, 32'h0, "FLAT_TOL");

    // byte lanes and address bits 1:0
    reg_write(REG_FLAT_TOL, 32'hffff_ffff, 4'h4);
    expect_reg(REG_FLAT_TOL, 32'h0003_0000, "FLAT_TOL written through byte lane 2");
    reg_write(REG_FLAT_TOL, 32'hffff_ff5a, 4'h1);
    expect_reg(REG_FLAT_TOL, 32'h0003_005a, "FLAT_TOL written through byte lane 0");
    reg_write(REG_FLAT_TOL, 32'hffff_a5ff, 4'h2);
    expect_reg(REG_FLAT_TOL, 32'h0003_a55a, "FLAT_TOL written through byte lane 1");
    reg_write(REG_FLAT_TOL, 32'h0, 4'h0);
    expect_reg(REG_FLAT_TOL, 32'h0003_a55a, "FLAT_TOL written with no byte lane");
    reg_write(REG_FLAT_TOL | 12'h3, 32'h0000_0123);
    expect_reg(REG_FLAT_TOL, 32'h0000_0123, "FLAT_TOL written at offset 0x007");
    expect_reg(REG_ID | 12'h2, ID_VALUE, "ID read at offset 0x026");
    reg_write(REG_FLAT_TOL, 32'h0);
    reg_write(REG_CTRL, 32'hffff_fffc);
    expect_reg(REG_CTRL, 32'h0, "CTRL keeps ENABLE only, CLEAR reads 0");
    reg_write(REG_CTRL, 32'hffff_ffff, 4'he);
    expect_reg(REG_CTRL, 32'h0, "CTRL written without byte lane 0");
    reg_write(REG_CTRL, 32'hffff_ffff);
    expect_reg(REG_CTRL, 32'h1, "CTRL keeps ENABLE only, CLEAR reads 0");

    // read-only registers ignore writes
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_PIECE_HELD, 32'hffff_ffff);
    reg_write(REG_PIECE_GOOD, 32'hffff_ffff);
    reg_write(REG_STEP_ELIGIBLE, 32'hffff_ffff);
    reg_write(REG_STEP_DONE, 32'hffff_ffff);
    reg_write(REG_TILES_DONE, 32'hffff_ffff);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_ERROR, 32'hffff_ffff);
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS is read-only");
    expect_reg(REG_PIECE_HELD, 32'h0, "PIECE_HELD is read-only");
    expect_reg(REG_PIECE_GOOD, 32'h0, "PIECE_GOOD is read-only");
    expect_reg(REG_STEP_ELIGIBLE, 32'h0, "STEP_ELIGIBLE is read-only");
    expect_reg(REG_STEP_DONE, 32'h0, "STEP_DONE is read-only");
    expect_reg(REG_TILES_DONE, 32'h0, "TILES_DONE is read-only");
    expect_reg(REG_ID, ID_VALUE, "ID is read-only");
    expect_reg(REG_ERROR, 32'h0, "ERROR is write-1-to-clear");

    // a write and a read of one register in the same cycle
    same_cycle(REG_FLAT_TOL, 32'h0, 32'h0001_2345, "FLAT_TOL");
    same_cycle(REG_FLAT_TOL, 32'h0001_2345, 32'h0000_0040, "FLAT_TOL");
    same_cycle(REG_CTRL, 32'h1, 32'h0, "CTRL");
    same_cycle(REG_CTRL, 32'h0, 32'h1, "CTRL");

    // back-to-back writes, then back-to-back reads, then both at once
    for (int i = 0; i < 8; i++) begin
      write_addr[i] = REG_FLAT_TOL;
      write_data[i] = 32'h100 * (i + 1);
    end
    write_addr[6] = REG_CTRL;
    write_data[6] = 32'h1;
    axi_writes(8, 0, done_write);
    expect_reg(REG_FLAT_TOL, 32'h800, "last of back-to-back writes");
    read_addr[0] = REG_ID;
    read_addr[1] = REG_FLAT_TOL;
    read_addr[2] = REG_CTRL;
    read_addr[3] = REG_STATUS;
    read_addr[4] = REG_ID;
    read_addr[5] = 12'h040;
    read_addr[6] = REG_TILES_DONE;
    read_addr[7] = REG_FLAT_TOL;
    axi_reads(8, 0, done_read);
    checks = checks + 1;
    if (!done_read || read_data[0] !== ID_VALUE || read_data[1] !== 32'h800 || read_data[2] !== 32'h1
        || read_data[3] !== STATUS_IDLE || read_data[4] !== ID_VALUE || read_data[5] !== 32'h0
        || read_data[6] !== 32'h0 || read_data[7] !== 32'h800) begin
      fail("back-to-back reads returned wrong data");
    end
    for (int i = 0; i < 4; i++) begin
      write_addr[i] = REG_FLAT_TOL;
      write_data[i] = 32'h40 + i;
      read_addr[i] = REG_ID;
    end
    fork
      axi_writes(4, 3, done_write);
      axi_reads(4, 2, done_read);
    join
    checks = checks + 1;
    if (!done_write || !done_read || read_data[3] !== ID_VALUE) begin
      fail("back-to-back writes and reads with delayed responses failed");
    end
    expect_reg(REG_FLAT_TOL, 32'h43, "FLAT_TOL after delayed write responses");
    reg_write(REG_FLAT_TOL, FLAT_TOL_RESET);
    flat_tol_value = FLAT_TOL_RESET;

    // ENABLE holds a closed render tile back
    program_tolerance(case_tol[small_case]);
    reg_write(REG_CTRL, 32'h0);
    start_feed(small_case, 1, 0);
    start_sink(small_case, 1, READY_ALWAYS);
    wait_for("ENABLE low: records", 20000, feed_closed, 1);
    tick(1500);
    checks = checks + 1;
    if (sink_index != 0 || row_valid_seen != 0) begin
      fail("a render tile was rendered with CTRL.ENABLE low");
    end
    expect_reg(REG_STATUS, 32'h0, "STATUS with a render tile waiting on ENABLE");
    reg_write(REG_CTRL, 32'h1);
    finish_stream("render tile released by ENABLE", 30000);

    // CLEAR
    reg_read(REG_PIECE_HELD, held);
    checks = checks + 1;
    if (held == 0) begin
      fail("PIECE_HELD is zero after a case");
    end
    reg_write(REG_CTRL, 32'h3);
    tiles_drained = 0;
    expect_reg(REG_CTRL, 32'h1, "CTRL after CLEAR");
    expect_reg(REG_PIECE_HELD, 32'h0, "PIECE_HELD after CLEAR");
    expect_reg(REG_PIECE_GOOD, 32'h0, "PIECE_GOOD after CLEAR");
    expect_reg(REG_STEP_ELIGIBLE, 32'h0, "STEP_ELIGIBLE after CLEAR");
    expect_reg(REG_STEP_DONE, 32'h0, "STEP_DONE after CLEAR");
    expect_reg(REG_TILES_DONE, 32'h0, "TILES_DONE after CLEAR");

    // ERROR set by a render tile of 256 records, same-cycle write and read
    program_tolerance(case_tol[degenerate]);
    start_feed(degenerate, 1, 0);
    start_sink(degenerate, 1, READY_ALWAYS);
    for (int i = 0; i < case_seg_count[degenerate]; i++) begin
      if (record_overruns[case_seg_base[degenerate] + i]) begin
        feed_limit = i + 1;
        wait_for("ERROR: overrun record", 100000, feed_index, i + 1);
        tick(24);
        same_cycle(REG_ERROR, 32'h1, 32'h1, "ERROR");
        overrun_expected = 1'b0;
        expect_reg(REG_ERROR, 32'h0, "ERROR cleared by writing 1");
        feed_limit = feed_total;
        break;
      end
    end
    finish_stream("degenerate case under register traffic", watchdog_cycles);
  endtask

  // A write and a read of one register presented together; the read returns
  // the old value when both are taken on the same edge.
  int same_cycle_hits = 0;

  task automatic same_cycle(input logic [11:0] addr, input logic [31:0] old_value, input logic [31:0] new_value,
                            input string what);
    bit done_write;
    bit done_read;
    logic [31:0] expected;
    write_addr[0] = addr;
    write_data[0] = new_value;
    read_addr[0] = addr;
    fork
      axi_writes(1, 0, done_write);
      axi_reads(1, 0, done_read);
    join
    checks = checks + 1;
    expected = read_taken[0] <= write_taken[0] ? old_value : (addr == REG_ERROR ? 32'h0 : new_value);
    if (read_taken[0] == write_taken[0]) begin
      same_cycle_hits = same_cycle_hits + 1;
    end
    if (!done_write || !done_read || read_data[0] !== expected) begin
      fail($sformatf("%s written and read together (AR at edge %0d, AW at %0d): read 0x%08h, expected 0x%08h",
                     what, read_taken[0], write_taken[0], read_data[0], expected));
    end
    if (read_taken[0] != write_taken[0]) begin
      fail($sformatf("%s: a write and a read presented together were not taken on the same edge", what));
    end
  endtask

  // STALLS (R2)
  task automatic run_stalls();
    int small_case;
    int other;
    load_case("small", small_case);
    load_case("random", other);
    if (small_case < 0 || other < 0) begin
      return;
    end
    program_tolerance(case_tol[small_case]);

    // small render tiles back to back: drains overlap rendering
    start_feed(small_case, 4, 0);
    start_sink(small_case, 4, READY_ALWAYS);
    sink_mode[1] = READY_RANDOM;
    sink_mode[2] = READY_BURSTS;
    sink_mode[3] = READY_RANDOM;
    sink_percent = 50;
    finish_stream("R2 drains against rendering, small render tiles back to back", watchdog_cycles);

    // test mode in mid-traffic, then both resets
    start_feed(other, 1, 0);
    start_sink(other, 1, READY_RANDOM);
    sink_percent = 90;
    wait_for("test mode: rows before it", 30000, sink_index, 5);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < 60; i++) begin
      scan_in = 17'(pick(main_random, 0, 32'h1ffff));
      tick();
    end
    checks = checks + 1;
    scan_en = 1'b0;
    scan_in = '0;
    tick(2);

    // both resets act before test mode falls, and each stays low for its
    // minimum time after it
    core_pin_low();
    axi_pin_low();
    tick(10);
    test_mode = 1'b0;
    overrun_expected = 1'b0;
    tiles_drained = 0;
    flat_tol_value = FLAT_TOL_RESET;
    start_feed(small_case, 1, 0);
    start_sink(small_case, 1, READY_ALWAYS);
    tick(CORE_RESET_CYCLES);
    core_pin_high();
    axi_pin_high();
    check_first_transfer("both resets after test mode");
    axi_after_reset("after test mode");
    finish_stream("render tile after test mode and both resets", 30000);
  endtask

  // RECORD FEED
  // One render tile of 128 straight records, each inside one pixel row or
  // horizontal, offered in every cycle. Each record is one subdivision step, so
  // at one step per cycle the render tile is subdivided about as fast as it is
  // taken. The rate counters are cleared first, and STEP_DONE must then count
  // one step per record and STEP_ELIGIBLE no more cycles than that.
  localparam int FEED_RECORDS      = 128;
  localparam int FEED_RENDER_LIMIT = 195;       // last record to first row, at 1.5 cycles a step about 250

  task automatic run_feed();
    int id;
    int unsigned shape = 32'h5bd1_e995;
    int row;
    int y0;
    int y1;
    int y_swap;
    int x0;
    int x1;
    int dose;
    int render;
    int failed_before = failures;
    logic [31:0] held;
    logic [31:0] good;
    logic [31:0] eligible;
    logic [31:0] done;

    // one step per record
    for (int i = 0; i < FEED_RECORDS; i++) begin
      row = pick(shape, 0, TILE_ROWS - 1);
      y0 = 256 * row + pick(shape, 0, 255);
      y1 = i % 8 == 7 ? y0 : 256 * row + pick(shape, 0, 256);
      if (pick(shape, 0, 1) == 1) begin
        y_swap = y0;
        y0 = y1;
        y1 = y_swap;
      end
      x0 = pick(shape, -512, 12800);
      x1 = pick(shape, -512, 12800);
      dose = pick(shape, 0, 255);
      build_line(x0, y0, x1, y1, dose, i == FEED_RECORDS - 1);
    end
    build_case("feed", id);
    if (id < 0) begin
      return;
    end

    reg_write(REG_CTRL, 32'h3);
    tiles_drained = 0;
    program_tolerance(case_tol[id]);
    start_feed(id, 1, 0);
    start_sink(id, 1, READY_ALWAYS);
    finish_stream("record feed", 30000);

    // records taken back to back, first row in time
    render = row_arrival[0] - close_accept_cycle[0];
    note($sformatf("record feed: %0d records taken at edges %0d to %0d, first row taken %0d cycles after the last record",
                   feed_index, feed_first_accept, close_accept_cycle[0], render));
    checks = checks + 1;
    if (close_accept_cycle[0] - feed_first_accept != FEED_RECORDS - 1) begin
      fail($sformatf("record feed: %0d records took %0d edges, one per cycle expected", FEED_RECORDS,
                     close_accept_cycle[0] - feed_first_accept + 1));
    end
    if (render > FEED_RENDER_LIMIT) begin
      fail($sformatf("record feed: first row %0d cycles after the last record, at most %0d expected for one step per cycle",
                     render, FEED_RENDER_LIMIT));
    end

    // step counters
    reg_read(REG_PIECE_HELD, held);
    reg_read(REG_PIECE_GOOD, good);
    reg_read(REG_STEP_ELIGIBLE, eligible);
    reg_read(REG_STEP_DONE, done);
    note($sformatf("record feed: STEP_DONE %0d STEP_ELIGIBLE %0d PIECE_GOOD %0d PIECE_HELD %0d", done, eligible,
                   good, held));
    checks = checks + 1;
    if (done != FEED_RECORDS) begin
      fail($sformatf("record feed: STEP_DONE %0d, one step per record (%0d) expected", done, FEED_RECORDS));
    end
    if (eligible < FEED_RECORDS || done != eligible) begin
      fail($sformatf("R4 step_rate_pct: STEP_DONE %0d of STEP_ELIGIBLE %0d, both %0d expected", done, eligible,
                     FEED_RECORDS));
    end
    directed_verdict("record feed", failed_before,
                     $sformatf("%0d one-step records taken in %0d cycles, first row %0d cycles after the last, STEP_DONE %0d of STEP_ELIGIBLE %0d",
                               FEED_RECORDS, FEED_RECORDS, render, done, eligible));
  endtask

  // DRAIN WAIT
  // Render tile 0 is one short edge and drains into a sink that stops after
  // row 4 for 2,000 cycles. Render tile 1 (24 edges through all 64 rows, 1,536
  // pieces) goes into the other buffer, whose drain has ended, so none of its
  // pieces waits for the sink. Render tile 2 waits for buffer 0.
  localparam int WAIT_EDGES        = 24;
  localparam int WAIT_CYCLES       = 2000;
  localparam int WAIT_RELEASE_LIMIT = 150;      // pix_ready rise to render tile 1's first row

  task automatic run_drain_wait();
    int id;
    int unsigned shape = 32'h3c6e_f372;
    int x;
    int release_cycle;
    int follow;
    int failed_before = failures;
    logic [31:0] held [2];
    logic [31:0] good [2];

    build_line(100, 300, 900, 400, 200, 1'b1);
    for (int i = 0; i < WAIT_EDGES; i++) begin
      x = pick(shape, 0, 256 * PIXELS - 1);
      build_line(x, 0, x, 256 * TILE_ROWS, 100, i == WAIT_EDGES - 1);
    end
    build_line(2000, 1000, 2600, 1100, 150, 1'b1);
    build_case("drain_wait", id);
    if (id < 0) begin
      return;
    end

    reg_write(REG_CTRL, 32'h3);
    tiles_drained = 0;
    program_tolerance(case_tol[id]);
    start_feed(id, 1, 0);
    start_sink(id, 1, READY_ALWAYS);
    sink_pause_at = 5;
    wait_for("drain wait: rows before the stop", 20000, sink_index, 5);
    sink_hold_low = 1'b1;
    sink_pause_at = -1;
    while (cycle < last_row_cycle + WAIT_CYCLES) begin
      tick();
    end
    reg_read(REG_PIECE_HELD, held[0]);
    reg_read(REG_PIECE_GOOD, good[0]);
    release_cycle = cycle;
    sink_hold_low = 1'b0;
    finish_stream("drain wait", 30000);

    // pieces never held for the sink
    reg_read(REG_PIECE_HELD, held[1]);
    reg_read(REG_PIECE_GOOD, good[1]);
    follow = row_arrival[1] - release_cycle;
    note($sformatf("drain wait: pix_ready low from edge %0d for %0d cycles, PIECE_GOOD %0d of PIECE_HELD %0d at its end and %0d of %0d at rest, render tile 1's first row %0d cycles after pix_ready rose",
                   release_cycle - WAIT_CYCLES, WAIT_CYCLES, good[0], held[0], good[1], held[1], follow));
    checks = checks + 1;
    if (held[1] == 0 || good[1] != held[1]) begin
      fail($sformatf("piece_rate_pct: PIECE_GOOD %0d of PIECE_HELD %0d with render tile 1 in a free buffer",
                     good[1], held[1]));
    end
    if (follow > WAIT_RELEASE_LIMIT) begin
      fail($sformatf("drain wait: render tile 1's first row %0d cycles after pix_ready rose, at most %0d expected",
                     follow, WAIT_RELEASE_LIMIT));
    end
    directed_verdict("drain wait", failed_before,
                     $sformatf("PIECE_GOOD %0d of PIECE_HELD %0d, render tile 1's first row %0d cycles after a %0d-cycle stop, %0d rows match the reference",
                               good[1], held[1], follow, WAIT_CYCLES, sink_total));
  endtask

  // MAIN
  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    main_random = main_random ^ (seed * 32'h2545_f491);
    feed_random = feed_random ^ (seed * 32'h9e37_79b9);
    sink_random = sink_random ^ (seed * 32'h6c07_8965);
    if (main_random == 0) main_random = 1;
    if (feed_random == 0) feed_random = 1;
    if (sink_random == 0) sink_random = 1;
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "degenerate": run_degenerate();
      "rows": run_rows();
      "tolerance": run_tolerance();
      "backpressure": run_backpressure();
      "dry": run_dry();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "axi": run_axi();
      "stalls": begin
        run_stalls();
        run_feed();
        run_drain_wait();
      end
      "feed": run_feed();
      "drain_wait": run_drain_wait();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

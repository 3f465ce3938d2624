// Unit testbench of cras_head against the reference model's pieces.
`timescale 1ns/1ps

module cras_head_tb;
  import cras_pkg::*;

  localparam int IN_LINES  = 4096;
  localparam int EXP_LINES = 65536;
  localparam int MAX_TILES = 64;
  localparam int SHADOW    = 12;         // broadcast and tile pipeline in front of the drain
  localparam int DRAIN_END = 6;          // last row read to buffer free

  // PLUSARGS
  string case_name;
  string stall_mode;
  int    seed;
  int    drain_period;
  int    gap_pct;
  int    stall_pct;
  int    max_cycles;
  int    reset_at;                       // cycle of a core reset in mid-traffic, 0 for none
  bit    check_rates;                    // only drain rows may stall a held piece

  // DUT PORTS
  logic                     clk;
  logic                     rst_n;
  logic                     seg_valid;
  logic [127:0]             seg_data;
  logic                     seg_ready;
  logic                     stall;
  logic                     enable;
  logic [FLAT_TOL_BITS-1:0] flat_tol;
  logic                     axi_in_reset;
  logic [1:0]               buf_free;
  logic [1:0]               buf_draining;
  logic                     tile_start;
  logic                     tile_buf;
  logic                     drain_full;
  logic                     idle;
  logic                     pc_valid;
  logic                     pc_end;
  logic [5:0]               pc_row;
  logic                     pc_buf;
  logic [8:0]               pc_ya;
  logic [8:0]               pc_yb;
  logic [15:0]              pc_xa;
  logic [15:0]              pc_xb;
  logic                     pc_neg;
  logic [24:0]              pc_slope;
  logic [7:0]               pc_dose;
  logic                     step_eligible;
  logic                     step_done;
  logic                     overrun;

  cras_head dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_ready     (seg_ready),
    .stall         (stall),
    .enable        (enable),
    .flat_tol      (flat_tol),
    .axi_in_reset  (axi_in_reset),
    .buf_free      (buf_free),
    .buf_draining  (buf_draining),
    .pipe_empty    (~(|shadow_valid)),
    .tile_start    (tile_start),
    .tile_buf      (tile_buf),
    .drain_full    (drain_full),
    .idle          (idle),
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

  // VECTORS
  logic [159:0] in_mem  [IN_LINES];
  logic [127:0] exp_mem [EXP_LINES];
  logic [17:0]  tol_of  [MAX_TILES];     // value taken with each render tile's first record
  int           low_of  [MAX_TILES];
  int           tiles_expected;
  int           overruns_expected;

  // BENCH STATE
  int  errors;
  int  cycle;
  int  starts;
  int  tiles_done;
  int  overruns;
  int  records_sent;
  bit  input_done;
  bit  finished;

  logic [1:0]        buf_state [2];      // 0 free, 1 in the pipeline, 2 draining
  logic [SHADOW-1:0] shadow_valid;
  logic [SHADOW-1:0] shadow_buf;
  logic              hazard;
  logic              input_empty;
  logic              extra_stall;

  // RATES
  longint eligible_cycles;
  longint step_cycles;
  longint held_cycles;
  longint good_cycles;
  longint iterator_cycles;
  longint iterator_items;

  assign stall = hazard | drain_full | input_empty | extra_stall;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    assign buf_free[b]     = (buf_state[b] == 2'd0);
    assign buf_draining[b] = (buf_state[b] == 2'd2);
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // CLOCK, RESET AND SETUP
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    string name;
    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    if (!$value$plusargs("stall=%s", stall_mode)) stall_mode = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("drain_period=%d", drain_period)) drain_period = 1;
    if (!$value$plusargs("gap_pct=%d", gap_pct)) gap_pct = 0;
    if (!$value$plusargs("stall_pct=%d", stall_pct)) stall_pct = 15;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 600000;
    check_rates = $test$plusargs("rates");
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    void'($urandom(seed));

    for (int i = 0; i < IN_LINES; i++) in_mem[i] = '0;
    for (int i = 0; i < EXP_LINES; i++) exp_mem[i] = '0;
    name = {"tests/cases/head_", case_name, "_in.hex"};
    $readmemh(name, in_mem);
    name = {"tests/cases/head_", case_name, "_exp.hex"};
    $readmemh(name, exp_mem);
    if (exp_mem[0][127:120] != 8'hA0) begin
      $display("BENCH FAIL: no expected pieces for case %s", case_name);
      $finish;
    end
    tiles_expected    = int'(exp_mem[0][31:0]);
    overruns_expected = int'(exp_mem[0][63:32]);

    for (int t = 0; t < MAX_TILES; t++) begin
      low_of[t] = 0;
      tol_of[t] = 'x;
    end
    for (int i = 0; i < IN_LINES; i++) begin
      if (in_mem[i][159:152] == 8'h03) begin
        low_of[int'(in_mem[i][31:0])] = int'(in_mem[i][63:32]);
      end
    end
    begin
      int line;
      line = 1;
      for (int t = 0; t < tiles_expected && t < MAX_TILES; t++) begin
        tol_of[t] = exp_mem[line][81:64];
        line += 1 + int'(exp_mem[line][31:0]);
      end
    end

    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;

    // A core reset abandons everything in flight, and the whole case is then sent again.
    if (reset_at > 0) begin
      wait (cycle == reset_at);
      rst_n <= 1'b0;
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles && !finished) begin
      $display("BENCH FAIL: watchdog after %0d cycles, %0d of %0d render tiles, %0d records sent",
               cycle, tiles_done, tiles_expected, records_sent);
      $finish;
    end
  end

  // SEGMENT SOURCE
  // flat_tol and axi_in_reset change with each record offered, and flat_tol takes a
  // random value in every cycle without a record, so that a tolerance taken at any
  // other edge than the record's acceptance gives other pieces.
  int  cmd_ptr;
  int  gap_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      seg_valid    <= 1'b0;
      seg_data     <= '0;
      flat_tol     <= FLAT_TOL_RESET;
      axi_in_reset <= 1'b0;
      cmd_ptr      = 0;
      gap_left     = 0;
      records_sent <= 0;
      input_done   <= 1'b0;
    end else begin
      logic present;
      present = seg_valid;
      if (seg_valid && seg_ready) begin
        records_sent <= records_sent + 1;
        cmd_ptr++;
        present = 1'b0;
      end
      if (!present) begin
        while (in_mem[cmd_ptr][159:152] == 8'h03) cmd_ptr++;
        if (in_mem[cmd_ptr][159:152] == 8'h02) begin
          gap_left = int'(in_mem[cmd_ptr][31:0]);
          cmd_ptr++;
        end
        seg_valid <= 1'b0;
        flat_tol  <= FLAT_TOL_BITS'($urandom);
        if (gap_left > 0) begin
          gap_left--;
        end else if (in_mem[cmd_ptr][159:152] == 8'h01) begin
          if (($urandom % 100) >= gap_pct) begin
            seg_valid    <= 1'b1;
            seg_data     <= in_mem[cmd_ptr][127:0];
            flat_tol     <= in_mem[cmd_ptr][145:128];
            axi_in_reset <= in_mem[cmd_ptr][146];
          end
        end else begin
          input_done <= 1'b1;
        end
      end
    end
  end

  // ENABLE PER RENDER TILE
  // ENABLE for render tile n + 1 is lowered once tile n has started.
  int enable_low_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      starts          <= 0;
      enable          <= (low_of[0] == 0);
      enable_low_left = low_of[0];
    end else begin
      if (enable_low_left > 0) begin
        enable_low_left--;
        enable <= (enable_low_left == 0);
      end
      if (tile_start) begin
        starts <= starts + 1;
        if (tile_buf != starts[0]) fail($sformatf("render tile %0d started on buffer %0d", starts, tile_buf));
        if (buf_state[tile_buf] != 2'd0) fail($sformatf("render tile %0d started on a busy buffer", starts));
        if (starts < MAX_TILES && dut.u_subdiv.tol !== tol_of[starts])
          fail($sformatf("render tile %0d started with FLAT_TOL 0x%05h, its first record took 0x%05h", starts,
                         dut.u_subdiv.tol, tol_of[starts]));
        if (low_of[starts + 1] > 0) begin
          enable          <= 1'b0;
          enable_low_left = low_of[starts + 1];
        end
      end
    end
  end

  // DRAIN AND FLAGS
  int drain_queue [$];
  bit draining;
  int drain_buf;
  int rows_left;
  int row_timer;
  int end_timer;

  always @(posedge clk) begin
    if (!rst_n) begin
      buf_state[0] <= 2'd0;
      buf_state[1] <= 2'd0;
      shadow_valid <= '0;
      shadow_buf   <= '0;
      hazard       <= 1'b0;
      input_empty  <= 1'b0;
      draining     = 1'b0;
      drain_queue.delete();
    end else begin
      if (tile_start) begin
        buf_state[tile_buf] <= 2'd1;
      end

      if (!stall) begin
        shadow_valid <= {shadow_valid[SHADOW-2:0], pc_end};
        shadow_buf   <= {shadow_buf[SHADOW-2:0], pc_buf};
        if (shadow_valid[SHADOW-1]) begin
          if (buf_state[shadow_buf[SHADOW-1]] != 2'd1) fail("end marker for a buffer not in the pipeline");
          drain_queue.push_back(int'(shadow_buf[SHADOW-1]));
        end
      end

      hazard <= 1'b0;
      if (!draining && drain_queue.size() > 0) begin
        drain_buf = drain_queue.pop_front();
        draining  = 1'b1;
        rows_left = 64;
        row_timer = 0;
        end_timer = DRAIN_END;
        buf_state[drain_buf] <= 2'd2;
      end else if (draining) begin
        if (rows_left > 0) begin
          if (row_timer == 0) begin
            hazard <= 1'b1;
            rows_left--;
            row_timer = drain_period - 1;
          end else begin
            row_timer--;
          end
        end else if (end_timer > 0) begin
          end_timer--;
        end else begin
          draining = 1'b0;
          buf_state[drain_buf] <= 2'd0;
        end
      end

      input_empty <= idle & ~(|shadow_valid);
    end
  end

  // EXTRA STALLS
  // The sweep modes place a burst of one to three stall cycles at offsets 0 to 5 after a stack
  // read or an edge-list read request, cycling through every combination.
  int sweep_offset;
  int sweep_length;
  int burst_wait;
  int burst_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      extra_stall <= 1'b0;
      sweep_offset = 0;
      sweep_length = 1;
      burst_wait   = -1;
      burst_left   = 0;
    end else if (stall_mode == "random") begin
      extra_stall <= (($urandom % 100) < stall_pct);
    end else if (stall_mode == "stack" || stall_mode == "records") begin
      logic event_now;
      event_now = (stall_mode == "stack") ? dut.u_subdiv.stack_ren : dut.u_edge_list.request;
      extra_stall <= 1'b0;
      if (burst_left > 0) begin
        extra_stall <= 1'b1;
        burst_left--;
      end else if (burst_wait > 0) begin
        burst_wait--;
      end else if (burst_wait == 0) begin
        extra_stall <= 1'b1;
        burst_left = sweep_length - 1;
        burst_wait = -1;
      end else if (event_now) begin
        if (sweep_offset == 0) begin
          extra_stall <= 1'b1;
          burst_left = sweep_length - 1;
        end else begin
          burst_wait = sweep_offset - 1;
        end
        sweep_offset = (sweep_offset + 1) % 6;
        if (sweep_offset == 0) sweep_length = sweep_length % 3 + 1;
      end
    end else begin
      extra_stall <= 1'b0;
    end
  end

  // PIECE CHECK
  // Four contexts interleave their chords, so each render tile is compared as a multiset.
  int                 exp_ptr;
  int                 tile_pieces;
  int                 tile_buffer;
  int                 got_pieces;
  int                 exp_count [logic [90:0]];

  task automatic load_tile();
    logic [127:0] header;
    exp_count.delete();
    header = exp_mem[exp_ptr];
    if (header[127:120] != 8'hE0) begin
      fail("expected pieces out of step");
      return;
    end
    tile_pieces = int'(header[31:0]);
    tile_buffer = int'(header[32]);
    exp_ptr++;
    for (int i = 0; i < tile_pieces; i++) begin
      logic [90:0] key;
      key = exp_mem[exp_ptr][90:0];
      if (exp_count.exists(key)) exp_count[key]++;
      else exp_count[key] = 1;
      exp_ptr++;
    end
    got_pieces = 0;
  endtask

  always @(posedge rst_n) begin
    exp_ptr = 1;
    load_tile();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tiles_done <= 0;
    end else if (!stall && !finished) begin
      if (pc_valid && pc_end) fail("piece and end marker together");
      if (pc_valid) begin
        logic [90:0] key;
        key = {pc_row, pc_buf, pc_ya, pc_yb, pc_xa, pc_xb, pc_neg, pc_slope, pc_dose};
        if (tiles_done >= tiles_expected) begin
          fail("piece after the last render tile");
        end else if (!exp_count.exists(key) || exp_count[key] == 0) begin
          fail($sformatf("render tile %0d: unexpected piece row %0d buf %0d ya %0d yb %0d xa %0d xb %0d neg %0d slope %0d dose %0d",
                         tiles_done, pc_row, pc_buf, pc_ya, pc_yb, $signed(pc_xa), $signed(pc_xb), pc_neg,
                         $signed(pc_slope), pc_dose));
        end else begin
          exp_count[key]--;
        end
        got_pieces++;
      end
      if (pc_end) begin
        if (tiles_done >= tiles_expected) begin
          fail("end marker after the last render tile");
        end else begin
          if (int'(pc_buf) != tile_buffer) fail($sformatf("render tile %0d: end marker on buffer %0d", tiles_done, pc_buf));
          if (got_pieces != tile_pieces) fail($sformatf("render tile %0d: %0d pieces, expected %0d", tiles_done, got_pieces, tile_pieces));
          tiles_done <= tiles_done + 1;
          if (tiles_done + 1 < tiles_expected) load_tile();
        end
      end
    end
  end

  // INTERNAL CHECKS
  always @(posedge clk) begin
    if (!rst_n) begin
      overruns <= 0;
    end else begin
      if (dut.u_subdiv.u_stack_queue.push && dut.u_subdiv.u_stack_queue.count == 2'd2 && !dut.u_subdiv.stack_pop)
        fail("stack read queue overflow");
      if (dut.u_subdiv.stack_pop && !dut.u_subdiv.u_stack_queue.head_valid)
        fail("stack word missing at stage 2");
      if (dut.u_edge_list.u_queue.push && int'(dut.u_edge_list.u_queue.count) == dut.u_edge_list.u_queue.DEPTH && !dut.u_edge_list.record_pop)
        fail("edge-list read queue overflow");
      if (dut.u_split.busy != (dut.u_split.it_live && (dut.u_split.it_phantom || !dut.u_split.last_row)))
        fail("iterator busy flag out of step");
      if (overrun) overruns <= overruns + 1;
      if (reset_at > 0 && cycle == reset_at && tiles_done == 0) fail("reset before the first render tile ended");
    end
  end

  // COVERAGE
  int cover_drain_full;
  int cover_pipeline_wait;
  int cover_input_empty;
  int cover_depth;
  int cover_level31;
  int cover_stack_queue_full;
  int cover_stack_stalled;
  int cover_edge_queue_full;
  int cover_edge_stalled;
  int cover_chord_queue_full;
  int cover_phantom;
  int cover_backpressure;

  always @(posedge clk) begin
    if (rst_n && !finished) begin
      if (drain_full) cover_drain_full++;
      if (dut.u_subdiv.tile_waiting && !dut.u_subdiv.active && !buf_free[dut.u_subdiv.buffer] && !buf_draining[dut.u_subdiv.buffer])
        cover_pipeline_wait++;
      if (input_empty) cover_input_empty++;
      if (dut.u_subdiv.busy0 && int'(dut.u_subdiv.depth0) > cover_depth) cover_depth = int'(dut.u_subdiv.depth0);
      if (dut.u_subdiv.busy0 && dut.u_subdiv.level0 == 5'd31) cover_level31++;
      if (dut.u_subdiv.u_stack_queue.count == 2'd2) cover_stack_queue_full++;
      if (dut.u_subdiv.stack_read_done && stall) cover_stack_stalled++;
      if (int'(dut.u_edge_list.u_queue.count) == dut.u_edge_list.u_queue.DEPTH) cover_edge_queue_full++;
      if (dut.u_edge_list.read_done && stall) cover_edge_stalled++;
      if (int'(dut.u_split.chord_count) == CHORD_QUEUE_DEPTH) cover_chord_queue_full++;
      if (!stall && dut.u_split.u_boundary.item_phantom) cover_phantom++;
      if (seg_valid && !seg_ready) cover_backpressure++;
    end
  end

  // RATES
  always @(posedge clk) begin
    if (rst_n && !finished) begin
      if (!stall && step_eligible) eligible_cycles++;
      if (!stall && step_eligible && step_done) step_cycles++;
      if (pc_valid) held_cycles++;
      if (pc_valid && (!stall || hazard)) good_cycles++;
      if (!stall && (dut.u_split.it_live || dut.u_split.it_mark)) iterator_cycles++;
      if (!stall && (dut.u_split.u_boundary.item_piece || dut.u_split.u_boundary.item_phantom || dut.u_split.u_boundary.item_mark))
        iterator_items++;
    end
  end

  // END OF RUN
  initial begin
    @(posedge rst_n);
    wait (tiles_done == tiles_expected && input_done);
    repeat (60) @(posedge clk);
    finished = 1'b1;
    if (!idle) fail("not idle at the end");
    if (starts != tiles_expected) fail($sformatf("%0d render tiles started, expected %0d", starts, tiles_expected));
    if (overruns != overruns_expected) fail($sformatf("%0d overruns, expected %0d", overruns, overruns_expected));
    if (step_cycles != eligible_cycles) fail("a step was missed in an eligible cycle");
    if (check_rates && good_cycles != held_cycles) fail("a held piece was not issued");
    if (iterator_items != iterator_cycles) fail("the iterator idled while holding a chord");
    $display("case %s stall %s seed %0d: %0d render tiles, %0d records, %0d cycles", case_name, stall_mode, seed,
             tiles_done, records_sent, cycle);
    $display("COVER drain_full %0d pipeline_wait %0d input_empty %0d backpressure %0d", cover_drain_full,
             cover_pipeline_wait, cover_input_empty, cover_backpressure);
    $display("COVER depth %0d level31 %0d stack_queue_full %0d stack_read_stalled %0d", cover_depth, cover_level31,
             cover_stack_queue_full, cover_stack_stalled);
    $display("COVER edge_queue_full %0d edge_read_stalled %0d chord_queue_full %0d phantom %0d overruns %0d",
             cover_edge_queue_full, cover_edge_stalled, cover_chord_queue_full, cover_phantom, overruns);
    $display("FIGURE step_eligible_cycles %0d", eligible_cycles);
    $display("FIGURE step_rate_pct %0.1f", eligible_cycles == 0 ? 100.0 : 100.0 * step_cycles / eligible_cycles);
    $display("FIGURE piece_held_cycles %0d", held_cycles);
    $display("FIGURE piece_rate_pct %0.1f", held_cycles == 0 ? 100.0 : 100.0 * good_cycles / held_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

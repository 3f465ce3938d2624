// Curve subdivider: four contexts in a four-stage barrel with a shared stack.
module cras_subdiv
  import cras_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(CHORD_QUEUE_DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     stall,

  // REGISTERS AND BUFFERS
  input  logic                     enable,
  input  logic                     axi_in_reset,
  input  logic [1:0]               buf_free,
  input  logic [1:0]               buf_draining,
  input  logic                     pieces_empty,   // splitter, broadcast and tile pipelines
  output logic                     tile_start,
  output logic                     tile_buf,
  output logic                     drain_full,
  output logic                     active,

  // EDGE LIST
  input  logic                     tile_waiting,
  input  logic [FLAT_TOL_BITS-1:0] tile_tol,
  output logic                     read_start,
  input  logic                     record_valid,
  input  logic [104:0]             record_data,
  output logic                     record_pop,

  // CHORD QUEUE
  input  logic [COUNT_BITS-1:0]    chord_count,
  output logic                     chord_push,
  output logic [CHORD_BITS-1:0]    chord_data,

  // RATE
  output logic                     step_eligible,
  output logic                     step_done
);

  // A curve is {p2, p1, p0}, each point {y, x}, as in the segment record.

  function automatic logic [15:0] mid(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {a[15], a} + {b[15], b} + 17'd1;
    return sum[16:1];
  endfunction

  function automatic logic [31:0] mid_point(input logic [31:0] a, input logic [31:0] b);
    return {mid(a[31:16], b[31:16]), mid(a[15:0], b[15:0])};
  endfunction

  function automatic logic [18:0] second_difference(input logic [15:0] p0, input logic [15:0] p1, input logic [15:0] p2);
    return {{3{p0[15]}}, p0} - {{2{p1[15]}}, p1, 1'b0} + {{3{p2[15]}}, p2};
  endfunction

  function automatic logic inside_tolerance(input logic [18:0] difference, input logic [FLAT_TOL_BITS-1:0] tol);
    logic [19:0] above;
    logic [19:0] below;
    above = {1'b0, tol} - {difference[18], difference};
    below = {1'b0, tol} + {difference[18], difference};
    return ~above[19] & ~below[19];
  endfunction

  logic gclk;

  // TILE CONTROL
  logic                     buffer;
  logic                     taken_last;
  logic                     feeding;        // first record of the render tile taken, last not
  logic [FLAT_TOL_BITS-1:0] tol;
  logic                     enabled;
  logic                     start;
  logic                     end_now;
  logic                     room;
  logic [1:0]               slot;

  // STAGE 0: flatness test and first midpoints
  logic        busy0;
  logic        starved0;
  logic [95:0] curve0;
  logic [4:0]  level0;
  logic [4:0]  depth0;
  logic [7:0]  dose0;
  logic [18:0] diff_x0;
  logic [18:0] diff_y0;
  logic        flat0;
  logic        split_now;
  logic        emit_now;
  logic        pop_now;
  logic        finish_now;
  logic [31:0] m01;
  logic [31:0] m12;

  // STAGE 1: middle point, push or chord
  logic        busy1;
  logic        split1;
  logic        pop1;
  logic        emit1;
  logic [31:0] p0_1;
  logic [31:0] a1;             // m01 after a split, else p1
  logic [31:0] b1;             // m12
  logic [31:0] p2_1;
  logic [4:0]  level1;
  logic [4:0]  depth1;         // depth before the step
  logic [7:0]  dose1;
  logic [31:0] middle1;
  logic [1:0]  slot1;

  // STAGE 2: source of the next working curve
  logic        busy2;
  logic        pop2;
  logic [95:0] curve2;
  logic [4:0]  level2;
  logic [4:0]  depth2;
  logic [7:0]  dose2;
  logic        take2;
  logic        starved2;

  // STAGE 3: second difference
  logic        busy3;
  logic        starved3;
  logic [95:0] curve3;
  logic [4:0]  level3;
  logic [4:0]  depth3;
  logic [7:0]  dose3;

  // STACK
  logic         stack_ren;
  logic [6:0]   stack_raddr;
  logic         stack_wen;
  logic [6:0]   stack_waddr;
  logic [127:0] stack_wdata;
  logic [127:0] stack_rdata;
  logic         stack_read_done;
  logic [100:0] stack_head;
  logic         stack_pop;

  cras_clock_gate u_gate (
    .clk     (clk),
    .enable  (~stall | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // RENDER TILE START AND END
  // While the AXI registers are in reset their ENABLE reads as set.
  assign enabled = enable | axi_in_reset;
  assign start   = ~active & tile_waiting & enabled & buf_free[buffer];
  assign end_now = active & taken_last & ~(busy0 | busy1 | busy2 | busy3) & ~emit1 & room;

  assign read_start = start & ~stall;
  assign tile_buf   = buffer;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      taken_last <= 1'b0;
      feeding    <= 1'b0;
      buffer     <= 1'b0;
      tol        <= FLAT_TOL_RESET;
      slot       <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
      if (start) begin
        active <= 1'b1;
        tol    <= tile_tol;
      end
      if (take2 && record_data[104]) begin
        taken_last <= 1'b1;
      end
      if (take2) begin
        feeding <= ~record_data[104];
      end
      if (end_now) begin
        active     <= 1'b0;
        taken_last <= 1'b0;
        buffer     <= ~buffer;
      end
    end
  end

  // A buffer that is still in the pipeline is waited for without a stall. One that is
  // being drained raises the flag once the pieces of the other buffer have all been
  // written, since the drain needs no piece to finish it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start <= 1'b0;
      drain_full <= 1'b0;
    end else begin
      tile_start <= start & ~stall;
      drain_full <= ~active & tile_waiting & enabled & ~buf_free[buffer] & buf_draining[buffer]
                    & pieces_empty;
    end
  end

  // STAGE 0
  assign flat0 = (level0 == 5'd31) | (inside_tolerance(diff_x0, tol) & inside_tolerance(diff_y0, tol));
  assign room  = ({1'b0, chord_count} + {{COUNT_BITS{1'b0}}, emit1}) < (COUNT_BITS + 1)'(CHORD_QUEUE_DEPTH);

  assign split_now  = busy0 & ~flat0;
  assign emit_now   = busy0 & flat0 & room;
  assign pop_now    = emit_now & (depth0 != 5'd0);
  assign finish_now = emit_now & (depth0 == 5'd0);

  assign m01 = mid_point(curve0[31:0], curve0[63:32]);
  assign m12 = mid_point(curve0[63:32], curve0[95:64]);

  // RATE
  // A context in its slot either steps, waits for room in the chord queue, or is idle. An
  // idle one counts as a missed step when it passed stage 2 while the render tile still
  // had records to take and no record was at the head of the queue.
  assign step_done     = busy0 & (~flat0 | room);
  assign step_eligible = step_done | starved0;

  assign stack_ren   = pop_now & ~stall;
  assign stack_raddr = {slot, depth0 - 5'd1};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy1  <= 1'b0;
      split1 <= 1'b0;
      pop1   <= 1'b0;
      emit1  <= 1'b0;
    end else begin
      busy1  <= busy0 & ~finish_now;
      split1 <= split_now;
      pop1   <= pop_now;
      emit1  <= emit_now;
    end
  end

  always_ff @(posedge gclk) begin
    p0_1   <= curve0[31:0];
    a1     <= split_now ? m01 : curve0[63:32];
    b1     <= m12;
    p2_1   <= curve0[95:64];
    level1 <= level0 + {4'd0, split_now};
    depth1 <= depth0;
    dose1  <= dose0;
  end

  // STAGE 1
  // The right half goes to the stack at {context, depth} and the left half stays. A stalled
  // stage 1 writes the same word again, which no read of its context can see.
  assign middle1 = mid_point(a1, b1);
  assign slot1   = slot - 2'd1;

  assign stack_wen   = split1;
  assign stack_waddr = {slot1, depth1};
  assign stack_wdata = {27'd0, level1, p2_1, b1, middle1};

  assign chord_push = emit1 | end_now;
  assign chord_data = emit1 ? {1'b0, buffer, dose1, p2_1, p0_1} : {1'b1, buffer, 72'd0};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy2 <= 1'b0;
      pop2  <= 1'b0;
    end else begin
      busy2 <= busy1;
      pop2  <= pop1;
    end
  end

  always_ff @(posedge gclk) begin
    curve2 <= {split1 ? middle1 : p2_1, a1, p0_1};
    level2 <= level1;
    depth2 <= depth1 + {4'd0, split1} - {4'd0, pop1};
    dose2  <= dose1;
  end

  // STAGE 2
  // An idle context takes the next record of the render tile, and a popping one takes
  // its stack word, which the read queue has held since the stage after its read.
  assign take2      = ~busy2 & record_valid;
  assign starved2   = ~busy2 & ~record_valid & feeding;
  assign record_pop = take2 & ~stall;
  assign stack_pop  = pop2 & ~stall;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy3    <= 1'b0;
      starved3 <= 1'b0;
    end else begin
      busy3    <= busy2 | take2;
      starved3 <= starved2;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop2) begin
      curve3 <= stack_head[95:0];
      level3 <= stack_head[100:96];
      depth3 <= depth2;
      dose3  <= dose2;
    end else if (take2) begin
      curve3 <= record_data[95:0];
      level3 <= 5'd0;
      depth3 <= 5'd0;
      dose3  <= record_data[103:96];
    end else begin
      curve3 <= curve2;
      level3 <= level2;
      depth3 <= depth2;
      dose3  <= dose2;
    end
  end

  // STAGE 3
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy0    <= 1'b0;
      starved0 <= 1'b0;
    end else begin
      busy0    <= busy3;
      starved0 <= starved3;
    end
  end

  always_ff @(posedge gclk) begin
    curve0  <= curve3;
    level0  <= level3;
    depth0  <= depth3;
    dose0   <= dose3;
    diff_x0 <= second_difference(curve3[15:0], curve3[47:32], curve3[79:64]);
    diff_y0 <= second_difference(curve3[31:16], curve3[63:48], curve3[95:80]);
  end

  // STACK MACROS
  cras_sram_rf_128x64 u_stack_lo (
    .clk   (clk),
    .ren   (stack_ren),
    .raddr (stack_raddr),
    .rdata (stack_rdata[63:0]),
    .wen   (stack_wen),
    .waddr (stack_waddr),
    .wdata (stack_wdata[63:0])
  );

  cras_sram_rf_128x64 u_stack_hi (
    .clk   (clk),
    .ren   (stack_ren),
    .raddr (stack_raddr),
    .rdata (stack_rdata[127:64]),
    .wen   (stack_wen),
    .waddr (stack_waddr),
    .wdata (stack_wdata[127:64])
  );

  // STACK READ QUEUE
  // A read issued in the cycle before a stall returns at the stalled edge. The queue keeps
  // it until the popping context leaves stage 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_read_done <= 1'b0;
    end else begin
      stack_read_done <= stack_ren;
    end
  end

  cras_read_queue #(
    .WIDTH (101)
  ) u_stack_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (stack_read_done),
    .push_data  (stack_rdata[100:0]),
    .pop        (stack_pop),
    .head_valid (),
    .head_data  (stack_head)
  );

endmodule

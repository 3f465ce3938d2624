// Queue behind a macro read port that keeps read data for a held consumer.
module cras_read_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,          // read data valid this cycle
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] rd_ptr;
  logic [POINTER_BITS-1:0] wr_ptr;

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign head_valid = (count != '0);
  assign head_data  = entry[rd_ptr];

  always_ff @(posedge clk) begin
    if (push) begin
      entry[wr_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      rd_ptr <= '0;
      wr_ptr <= '0;
    end else begin
      if (push) begin
        wr_ptr <= next(wr_ptr);
      end

      if (pop && head_valid) begin
        rd_ptr <= next(rd_ptr);
      end

      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop && head_valid);
    end
  end

endmodule

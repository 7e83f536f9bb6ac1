// Flop FIFO with a free-place count
module kvu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] pop_data,
  output logic not_empty,
  output logic full,
  output logic [$clog2(DEPTH+1)-1:0] free
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [WIDTH-1:0] words [DEPTH];
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (push) begin
      words[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  assign pop_data = words[read_ptr];
  assign not_empty = (count != '0);
  assign full = (count == FULL_COUNT);
  assign free = FULL_COUNT - count;

endmodule

// Input port register with a spare place and a ready flop that is low in reset and while not allowed
module kvu_input_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic allow,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic spare_valid;
  logic spare_valid_next;
  logic in_fire;
  logic out_free;

  assign in_fire = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;
  assign spare_valid_next = !out_free && (spare_valid || in_fire);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid || in_fire;
      end
      spare_valid <= spare_valid_next;
      in_ready <= allow && !spare_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end else if (in_fire) begin
      spare_data <= in_data;
    end
  end

endmodule

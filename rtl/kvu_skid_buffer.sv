// Skid buffer: registered valid and data, ready from a flop
module kvu_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int RESET_BITS = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic spare_valid;
  logic in_fire;
  logic out_free;
  logic out_load;
  logic [WIDTH-1:0] out_next;

  assign in_ready = !spare_valid;
  assign in_fire = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;
  assign out_load = out_free && (spare_valid || in_fire);
  assign out_next = spare_valid ? spare_data : in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_fire;
      spare_valid <= 1'b0;
    end else if (in_fire) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_fire) begin
      spare_data <= in_data;
    end
  end

  // Data only moves on a transfer. The low RESET_BITS bits (control bits such
  // as a last flag) are also cleared in reset, so they are never unknown.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data[WIDTH-1:RESET_BITS] <= out_next[WIDTH-1:RESET_BITS];
    end
  end

  if (RESET_BITS > 0) begin : g_reset_bits
    always_ff @(posedge clk) begin
      if (rst) begin
        out_data[RESET_BITS-1:0] <= '0;
      end else if (out_load) begin
        out_data[RESET_BITS-1:0] <= out_next[RESET_BITS-1:0];
      end
    end
  end

endmodule

// Reset synchronizer: asynchronous active-low input, synchronous active-high output
module kvu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled like data, so the logic behind sees a synchronous
  // reset that asserts two edges after the pin falls and releases two edges
  // after it rises.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_out = ~stage2;

endmodule

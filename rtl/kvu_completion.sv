// Completion output: ingress and lookup completions take turns into the port skid buffer
module kvu_completion (
  input  logic clk,
  input  logic rst,

  // completions rejected at ingress
  input  logic ingress_valid,
  output logic ingress_ready,
  input  logic [127:0] ingress_data,

  // completions from the lookup
  input  logic cpl_valid,
  output logic cpl_ready,
  input  logic [127:0] cpl_data,

  // completion stream
  output logic cpl_tvalid,
  input  logic cpl_tready,
  output logic [127:0] cpl_tdata,
  output logic cpl_tlast,

  output logic idle
);

  logic prefer_ingress;
  logic merge_ready;
  logic take_ingress;
  logic take_lookup;

  assign ingress_ready = merge_ready && (prefer_ingress || !cpl_valid);
  assign cpl_ready = merge_ready && (!prefer_ingress || !ingress_valid);
  assign take_ingress = ingress_valid && ingress_ready;
  assign take_lookup = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_ingress <= 1'b0;
    end else if (take_ingress) begin
      prefer_ingress <= 1'b0;
    end else if (take_lookup) begin
      prefer_ingress <= 1'b1;
    end
  end

  kvu_skid_buffer #(
    .WIDTH(128)
  ) u_port (
    .clk      (clk),
    .rst      (rst),
    .in_valid (take_ingress || take_lookup),
    .in_ready (merge_ready),
    .in_data  (take_ingress ? ingress_data : cpl_data),
    .out_valid(cpl_tvalid),
    .out_ready(cpl_tready),
    .out_data (cpl_tdata)
  );

  assign cpl_tlast = 1'b1;
  assign idle = !cpl_tvalid;

endmodule

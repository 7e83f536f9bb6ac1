// Keyed hash of the request key in two register stages.
// Stage 1 mixes the key halves with the seed, stage 2 folds them into the bucket
// number and the fingerprint. The second stage register is a skid buffer, so a
// stall from the lookup reaches the earlier stages from a flop.
module kvu_hash
  import kvu_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic clk,
  input  logic rst,

  // configuration
  input  logic [63:0] seed,
  input  logic [5:0] table_bits,

  // request in
  input  logic in_valid,
  output logic in_ready,
  input  req_ctx_t in_ctx,
  input  logic [SIDE_BITS-1:0] in_side,

  // request out, with bucket and fingerprint
  output logic out_valid,
  input  logic out_ready,
  output req_ctx_t out_ctx,
  output logic [SIDE_BITS-1:0] out_side,

  output logic idle
);

  localparam int PASS_BITS = $bits(req_ctx_t) + SIDE_BITS;

  logic [63:0] key_low;
  logic [63:0] key_high;
  logic [63:0] mix_a;
  logic [63:0] mix_b;
  logic [63:0] mix_u;
  logic [63:0] mix_v;

  logic stage1_valid;
  logic stage1_free;
  req_ctx_t stage1_ctx;
  logic [SIDE_BITS-1:0] stage1_side;
  logic [63:0] stage1_u;
  logic [63:0] stage1_v;
  logic [BUCKET_BITS-1:0] bucket_mask;

  logic [63:0] folded;
  logic [FP_BITS-1:0] folded_fingerprint;
  logic [17:0] folded_unused;
  logic [BUCKET_BITS-1:0] folded_bucket;
  req_ctx_t stage2_ctx;
  logic stage2_ready;
  logic [PASS_BITS-1:0] stage2_word;

  // stage 1
  assign key_low = in_ctx.key[63:0];
  assign key_high = in_ctx.key[127:64];
  assign mix_a = key_low ^ seed;
  assign mix_b = key_high ^ {seed[31:0], seed[63:32]};
  assign mix_u = mix_a + {mix_b[40:0], mix_b[63:41]};
  assign mix_v = mix_b ^ {mix_a[22:0], mix_a[63:23]};

  assign stage1_free = !stage1_valid || stage2_ready;
  assign in_ready = stage1_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (stage1_free) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_free && in_valid) begin
      stage1_ctx <= in_ctx;
      stage1_side <= in_side;
      stage1_u <= mix_u;
      stage1_v <= mix_v;
    end
  end

  // table size mask
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < BUCKET_BITS; bit_index++) begin
      bucket_mask[bit_index] <= (6'(bit_index) < table_bits);
    end
  end

  // stage 2
  assign folded = (stage1_u ^ {stage1_v[50:0], stage1_v[63:51]}) + {7'd0, stage1_v[63:7]};

  assign {folded_fingerprint, folded_unused, folded_bucket} = folded;

  always_comb begin
    stage2_ctx = stage1_ctx;
    stage2_ctx.bucket = folded_bucket & bucket_mask;
    stage2_ctx.fingerprint = folded_fingerprint;
  end

  assign stage2_word = {stage2_ctx, stage1_side};

  kvu_skid_buffer #(
    .WIDTH(PASS_BITS)
  ) u_stage2 (
    .clk      (clk),
    .rst      (rst),
    .in_valid (stage1_valid),
    .in_ready (stage2_ready),
    .in_data  (stage2_word),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data ({out_ctx, out_side})
  );

  assign idle = !stage1_valid && !out_valid;

endmodule

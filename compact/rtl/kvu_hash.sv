// Keyed hash of the request key in two register stages.
// Stage 1 mixes the key halves with the seed, stage 2 folds them into the bucket
// number and the fingerprint. A spare place in front of stage 1 takes a request
// that arrives while stage 1 is held, so in_ready comes from a flop and a stall
// from the lookup does not reach ingress in the same cycle.
module kvu_hash
  import kvu_pkg::*;
#(
  parameter int SIDE_BITS = 1,
  // Side band bits that are always zero. The default fits the side band of
  // ingress, {reject, status, opcode}, whose status is MALFORMED or FULL.
  parameter logic [SIDE_BITS-1:0] SIDE_ZERO = SIDE_BITS'(9'h090)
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

  // Context fields that pass both stages. A new request has no retries yet, and
  // the bucket and fingerprint are made here, so none of these is registered.
  typedef struct packed {
    logic [SEQ_BITS-1:0] log_seq;
    logic [POINTER_BITS-1:0] log_ptr;
    logic [2:0] start_pos;
    logic [127:0] key;
    logic [15:0] tag;
    logic [1:0] opcode;
  } carried_t;

  logic [63:0] key_low;
  logic [63:0] key_high;
  logic [63:0] mix_a;
  logic [63:0] mix_b;
  logic [63:0] mix_u;
  logic [63:0] mix_v;
  carried_t in_carried;
  logic [FP_BITS+BUCKET_BITS-1:0] in_unused;
  logic in_fire;

  logic spare_valid;
  carried_t spare_carried;
  carried_t stage1_next;

  logic stage1_valid;
  logic stage1_free;
  logic stage1_load;
  carried_t stage1_carried;
  logic [63:0] stage1_u;
  logic [63:0] stage1_v;
  logic [BUCKET_BITS-1:0] bucket_mask;

  logic [63:0] folded;
  logic [FP_BITS-1:0] folded_fingerprint;
  logic [17:0] folded_unused;
  logic [BUCKET_BITS-1:0] folded_bucket;
  logic stage2_free;
  logic stage2_load;
  carried_t stage2_carried;
  logic [FP_BITS-1:0] stage2_fingerprint;
  logic [BUCKET_BITS-1:0] stage2_bucket;

  // request in
  assign in_carried = '{
    log_seq: in_ctx.log_seq,
    log_ptr: in_ctx.log_ptr,
    start_pos: in_ctx.start_pos,
    key: in_ctx.key,
    tag: in_ctx.tag,
    opcode: in_ctx.opcode
  };
  assign in_unused = {in_ctx.fingerprint, in_ctx.bucket};

  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (in_ctx.retries == '0 && (in_side & SIDE_ZERO) == '0);
    end
  end

  // spare place
  assign in_ready = !spare_valid;
  assign in_fire = in_valid && in_ready;
  assign stage1_free = !stage1_valid || stage2_free;
  assign stage1_load = stage1_free && (spare_valid || in_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (stage1_free) begin
      stage1_valid <= spare_valid || in_fire;
      spare_valid <= 1'b0;
    end else if (in_fire) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage1_free && in_fire) begin
      spare_carried <= in_carried;
    end
  end

  // stage 1
  assign stage1_next = spare_valid ? spare_carried : in_carried;
  assign key_low = stage1_next.key[63:0];
  assign key_high = stage1_next.key[127:64];
  assign mix_a = key_low ^ seed;
  assign mix_b = key_high ^ {seed[31:0], seed[63:32]};
  assign mix_u = mix_a + {mix_b[40:0], mix_b[63:41]};
  assign mix_v = mix_b ^ {mix_a[22:0], mix_a[63:23]};

  always_ff @(posedge clk) begin
    if (stage1_load) begin
      stage1_carried <= stage1_next;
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

  assign stage2_free = !out_valid || out_ready;
  assign stage2_load = stage1_valid && stage2_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (stage2_free) begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_load) begin
      stage2_carried <= stage1_carried;
      stage2_fingerprint <= folded_fingerprint;
      stage2_bucket <= folded_bucket & bucket_mask;
    end
  end

  assign out_ctx = '{
    retries: '0,
    fingerprint: stage2_fingerprint,
    bucket: stage2_bucket,
    log_seq: stage2_carried.log_seq,
    log_ptr: stage2_carried.log_ptr,
    start_pos: stage2_carried.start_pos,
    key: stage2_carried.key,
    tag: stage2_carried.tag,
    opcode: stage2_carried.opcode
  };

  // side band, without its zero bits
  for (genvar side_bit = 0; side_bit < SIDE_BITS; side_bit++) begin : g_side
    if (SIDE_ZERO[side_bit]) begin : g_zero
      assign out_side[side_bit] = 1'b0;
    end else begin : g_kept
      logic spare_bit;
      logic stage1_bit;
      logic stage2_bit;

      always_ff @(posedge clk) begin
        if (!stage1_free && in_fire) begin
          spare_bit <= in_side[side_bit];
        end
      end

      always_ff @(posedge clk) begin
        if (stage1_load) begin
          stage1_bit <= spare_valid ? spare_bit : in_side[side_bit];
        end
      end

      always_ff @(posedge clk) begin
        if (stage2_load) begin
          stage2_bit <= stage1_bit;
        end
      end

      assign out_side[side_bit] = stage2_bit;
    end
  end

  assign idle = !stage1_valid && !out_valid;

endmodule

// Bucket cache: stage-3 port to the 18 cache SRAMs and the stage-4 registers beside them.
// The arbiter's winner is registered into per-row address, control and write-data flops,
// so the SRAMs see a flop-driven access in stage 3 and their read data is registered in
// stage 4. Installs choose their way here (present way, else the set's replacement bit, with
// fills kept off lines that other fills have just written),
// and every write reports its set and any rewritten tag ways from a stage-3 register.
module kvu_bucket_cache
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic clk,
  input  logic rst,

  // grants of this cycle
  input  logic grant_sweep,
  input  logic grant_fill,
  input  logic grant_invalidate,
  input  logic grant_commit,
  input  logic grant_reissue,
  input  logic grant_hold,
  input  logic grant_new,

  // writers
  input  logic [SET_BITS-1:0] sweep_set,
  input  logic fill_first,
  input  logic fill_write,
  input  logic fill_error,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [BUCKET_BITS-1:0] fill_bucket,
  input  logic fill_present,
  input  logic fill_way,
  input  logic [3:0][63:0] fill_slots,
  input  logic [1:0] fill_held_ways,
  input  logic [SET_BITS-1:0] invalidate_set,
  input  logic [BUCKET_BITS-1:0] commit_bucket,
  input  logic [2:0] commit_position,
  input  logic [63:0] commit_word,
  input  logic commit_present,
  input  logic commit_way,

  // lookups
  input  req_ctx_t new_ctx,
  input  logic [5:0] new_row,
  input  req_ctx_t hold_ctx,
  input  logic [1:0] hold_kind,
  input  logic [ENTRY_BITS-1:0] hold_entry,
  input  logic [5:0] hold_row,
  input  req_ctx_t reissue_ctx,
  input  logic [ENTRY_BITS-1:0] reissue_entry,
  input  logic [3:0] reissue_search_from,

  // stage 3 writes
  output logic s_write,
  output logic [SET_BITS-1:0] s_write_set,
  output logic [1:0] s_evict_ways,
  output logic s_valid,
  output logic s_new,
  output logic s_fill,
  output logic s_fill_first,
  output logic s_fill_written,
  output logic s_fill_error,
  output logic [ENTRY_BITS-1:0] s_fill_entry,
  output logic s_fill_way,

  // stage 4 lookup
  output logic r_valid,
  output logic [1:0] r_kind,
  output logic [ENTRY_BITS-1:0] r_entry,
  output logic [5:0] r_row,
  output req_ctx_t r_ctx,
  output logic [3:0] r_first_pos,
  output logic r_stale,

  // stage 4 data, valid in stage 5
  output logic [1:0][33:0] tag_q,
  output logic [1:0][SLOTS-1:0][63:0] slot_q
);

  localparam logic [1:0] KIND_REISSUE = 2'd0;
  localparam logic [1:0] KIND_NEW = 2'd1;

  logic [255:0] replace_way;
  logic grant_lookup;
  logic grant_clear;
  logic [SET_BITS-1:0] op_set;
  logic install_present;
  logic install_way_known;
  logic install_way;
  logic fill_writes;
  logic tag_install;
  logic install;
  logic [SLOTS-1:0] fill_half;
  logic [1:0] evict_ways;

  logic [SET_BITS-1:0] south_address;
  logic [SET_BITS-1:0] north_address;
  logic [1:0][SLOTS-1:0] slot_enable;
  logic [1:0][SLOTS-1:0] slot_write;
  logic [SLOTS-1:0][63:0] slot_write_data;
  logic [1:0] tag_enable;
  logic [1:0] tag_write;
  logic [33:0] tag_write_data;
  logic [1:0][33:0] tag_read;
  logic [1:0][SLOTS-1:0][63:0] slot_read;

  logic [1:0] op_kind;
  logic [ENTRY_BITS-1:0] op_entry;
  logic [5:0] op_row;
  req_ctx_t op_ctx;
  logic [3:0] op_first_pos;

  logic [1:0] s_kind;
  logic [ENTRY_BITS-1:0] s_entry;
  logic [5:0] s_row;
  req_ctx_t s_ctx;
  logic [3:0] s_first_pos;

  assign grant_lookup = grant_reissue || grant_hold || grant_new;
  assign grant_clear = grant_sweep || grant_invalidate;

  // Set of the stage-3 owner
  always_comb begin
    op_set = op_ctx.bucket[SET_BITS-1:0];
    if (grant_sweep) begin
      op_set = sweep_set;
    end else if (grant_fill) begin
      op_set = fill_bucket[SET_BITS-1:0];
    end else if (grant_invalidate) begin
      op_set = invalidate_set;
    end else if (grant_commit) begin
      op_set = commit_bucket[SET_BITS-1:0];
    end
  end

  // Install way
  assign install_present = grant_fill ? fill_present : commit_present;
  assign install_way_known = grant_fill ? fill_way : commit_way;
  // A fill also keeps off the way that the previous cycle's first fill beat has just written
  logic [1:0] held_ways;
  logic replace_pick;
  logic fill_blocked;

  always_comb begin
    held_ways = fill_held_ways;
    if (s_fill && s_fill_first && s_fill_written && s_fill_entry != fill_entry
        && s_write_set == fill_bucket[SET_BITS-1:0]) begin
      held_ways[s_fill_way] = 1'b1;
    end
  end

  assign replace_pick = (grant_fill && held_ways[replace_way[op_set]]) ? !replace_way[op_set]
      : replace_way[op_set];
  assign install_way = install_present ? install_way_known : replace_pick;
  assign fill_blocked = fill_first && !fill_present && held_ways == 2'b11;
  assign fill_writes = grant_fill && fill_write && !fill_blocked;
  assign tag_install = fill_writes || (grant_commit && !commit_present);
  assign install = (fill_writes && fill_first) || (grant_commit && !commit_present);
  assign fill_half = fill_first ? 8'h0F : 8'hF0;

  always_comb begin
    evict_ways = 2'b00;
    if (grant_clear) begin
      evict_ways = 2'b11;
    end else if (tag_install) begin
      evict_ways[install_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replace_way <= '0;
    end else if (install) begin
      replace_way[op_set] <= !install_way;
    end
  end

  // Lookup bundle of the stage-3 owner
  always_comb begin
    op_kind = KIND_NEW;
    op_entry = hold_entry;
    op_row = new_row;
    op_ctx = new_ctx;
    if (grant_reissue) begin
      op_kind = KIND_REISSUE;
      op_entry = reissue_entry;
      op_ctx = reissue_ctx;
    end else if (grant_hold) begin
      op_kind = hold_kind;
      op_row = hold_row;
      op_ctx = hold_ctx;
    end
    if (op_ctx.opcode == OP_GET[1:0]) begin
      op_first_pos = {1'b0, op_ctx.start_pos};
    end else if (grant_reissue) begin
      op_first_pos = reissue_search_from;
    end else begin
      op_first_pos = 4'd0;
    end
  end

  // Stage-3 control flops
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_enable <= '0;
      slot_write <= '0;
      tag_enable <= '0;
      tag_write <= '0;
    end else begin
      for (int way = 0; way < 2; way++) begin
        for (int position = 0; position < SLOTS; position++) begin
          slot_enable[way][position] <= grant_lookup
              || (fill_writes && install_way == way[0] && fill_half[position])
              || (grant_commit && install_way == way[0] && commit_position == position[2:0]);
          slot_write[way][position] <= (fill_writes && install_way == way[0] && fill_half[position])
              || (grant_commit && install_way == way[0] && commit_position == position[2:0]);
        end
        tag_enable[way] <= grant_lookup || grant_clear || (tag_install && install_way == way[0]);
        tag_write[way] <= grant_clear || (tag_install && install_way == way[0]);
      end
    end
  end

  // The set index has one copy per slot row, and the north copy also addresses the tags.
  // Positions 0 to 3 stand in the south row and 4 to 7 in the north row, so the write data of
  // positions p and p + 4 is equal but stays in two copies, one per row.
  always_ff @(posedge clk) begin
    south_address <= op_set;
    north_address <= op_set;
    for (int position = 0; position < SLOTS; position++) begin
      if (grant_fill) begin
        slot_write_data[position] <= fill_slots[position % 4];
      end else if (grant_commit) begin
        slot_write_data[position] <= commit_word;
      end
    end
    if (grant_fill) begin
      tag_write_data <= {fill_first ? 8'h00 : 8'hFF, fill_bucket[BUCKET_BITS-1:SET_BITS]};
    end else if (grant_commit) begin
      tag_write_data <= {8'd1 << commit_position, commit_bucket[BUCKET_BITS-1:SET_BITS]};
    end else begin
      tag_write_data <= '0;
    end
  end

  // Stage-3 write report
  always_ff @(posedge clk) begin
    if (rst) begin
      s_write <= 1'b0;
      s_evict_ways <= '0;
      s_valid <= 1'b0;
      s_new <= 1'b0;
      s_fill <= 1'b0;
    end else begin
      s_write <= grant_clear || fill_writes || grant_commit;
      s_evict_ways <= evict_ways;
      s_valid <= grant_lookup;
      s_new <= grant_hold || grant_new;
      s_fill <= grant_fill;
    end
  end

  // The write report keeps a copy of the set of its own, off the SRAM pins, because it feeds
  // the stage-5 compares of the slot select and the in-flight table
  always_ff @(posedge clk) begin
    s_write_set <= op_set;
    s_fill_first <= fill_first;
    s_fill_written <= fill_writes;
    s_fill_error <= fill_error;
    s_fill_entry <= fill_entry;
    s_fill_way <= install_way;
    if (grant_lookup) begin
      s_kind <= op_kind;
      s_entry <= op_entry;
      s_row <= op_row;
      s_ctx <= op_ctx;
      s_first_pos <= op_first_pos;
    end
  end

  // Macros
  kvu_sram_slot u_slot_w0_p0 (
    .clk       (clk),
    .enable    (slot_enable[0][0]),
    .write     (slot_write[0][0]),
    .address   (south_address),
    .write_data(slot_write_data[0]),
    .read_data (slot_read[0][0])
  );

  kvu_sram_slot u_slot_w1_p0 (
    .clk       (clk),
    .enable    (slot_enable[1][0]),
    .write     (slot_write[1][0]),
    .address   (south_address),
    .write_data(slot_write_data[0]),
    .read_data (slot_read[1][0])
  );

  kvu_sram_slot u_slot_w0_p1 (
    .clk       (clk),
    .enable    (slot_enable[0][1]),
    .write     (slot_write[0][1]),
    .address   (south_address),
    .write_data(slot_write_data[1]),
    .read_data (slot_read[0][1])
  );

  kvu_sram_slot u_slot_w1_p1 (
    .clk       (clk),
    .enable    (slot_enable[1][1]),
    .write     (slot_write[1][1]),
    .address   (south_address),
    .write_data(slot_write_data[1]),
    .read_data (slot_read[1][1])
  );

  kvu_sram_slot u_slot_w0_p2 (
    .clk       (clk),
    .enable    (slot_enable[0][2]),
    .write     (slot_write[0][2]),
    .address   (south_address),
    .write_data(slot_write_data[2]),
    .read_data (slot_read[0][2])
  );

  kvu_sram_slot u_slot_w1_p2 (
    .clk       (clk),
    .enable    (slot_enable[1][2]),
    .write     (slot_write[1][2]),
    .address   (south_address),
    .write_data(slot_write_data[2]),
    .read_data (slot_read[1][2])
  );

  kvu_sram_slot u_slot_w0_p3 (
    .clk       (clk),
    .enable    (slot_enable[0][3]),
    .write     (slot_write[0][3]),
    .address   (south_address),
    .write_data(slot_write_data[3]),
    .read_data (slot_read[0][3])
  );

  kvu_sram_slot u_slot_w1_p3 (
    .clk       (clk),
    .enable    (slot_enable[1][3]),
    .write     (slot_write[1][3]),
    .address   (south_address),
    .write_data(slot_write_data[3]),
    .read_data (slot_read[1][3])
  );

  kvu_sram_slot u_slot_w0_p4 (
    .clk       (clk),
    .enable    (slot_enable[0][4]),
    .write     (slot_write[0][4]),
    .address   (north_address),
    .write_data(slot_write_data[4]),
    .read_data (slot_read[0][4])
  );

  kvu_sram_slot u_slot_w1_p4 (
    .clk       (clk),
    .enable    (slot_enable[1][4]),
    .write     (slot_write[1][4]),
    .address   (north_address),
    .write_data(slot_write_data[4]),
    .read_data (slot_read[1][4])
  );

  kvu_sram_slot u_slot_w0_p5 (
    .clk       (clk),
    .enable    (slot_enable[0][5]),
    .write     (slot_write[0][5]),
    .address   (north_address),
    .write_data(slot_write_data[5]),
    .read_data (slot_read[0][5])
  );

  kvu_sram_slot u_slot_w1_p5 (
    .clk       (clk),
    .enable    (slot_enable[1][5]),
    .write     (slot_write[1][5]),
    .address   (north_address),
    .write_data(slot_write_data[5]),
    .read_data (slot_read[1][5])
  );

  kvu_sram_slot u_slot_w0_p6 (
    .clk       (clk),
    .enable    (slot_enable[0][6]),
    .write     (slot_write[0][6]),
    .address   (north_address),
    .write_data(slot_write_data[6]),
    .read_data (slot_read[0][6])
  );

  kvu_sram_slot u_slot_w1_p6 (
    .clk       (clk),
    .enable    (slot_enable[1][6]),
    .write     (slot_write[1][6]),
    .address   (north_address),
    .write_data(slot_write_data[6]),
    .read_data (slot_read[1][6])
  );

  kvu_sram_slot u_slot_w0_p7 (
    .clk       (clk),
    .enable    (slot_enable[0][7]),
    .write     (slot_write[0][7]),
    .address   (north_address),
    .write_data(slot_write_data[7]),
    .read_data (slot_read[0][7])
  );

  kvu_sram_slot u_slot_w1_p7 (
    .clk       (clk),
    .enable    (slot_enable[1][7]),
    .write     (slot_write[1][7]),
    .address   (north_address),
    .write_data(slot_write_data[7]),
    .read_data (slot_read[1][7])
  );

  kvu_sram_tag u_tag_w0 (
    .clk       (clk),
    .enable    (tag_enable[0]),
    .write     (tag_write[0]),
    .address   (north_address),
    .write_data(tag_write_data),
    .read_data (tag_read[0])
  );

  kvu_sram_tag u_tag_w1 (
    .clk       (clk),
    .enable    (tag_enable[1]),
    .write     (tag_write[1]),
    .address   (north_address),
    .write_data(tag_write_data),
    .read_data (tag_read[1])
  );

  // Stage 4
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      r_kind <= s_kind;
      r_entry <= s_entry;
      r_row <= s_row;
      r_ctx <= s_ctx;
      r_first_pos <= s_first_pos;
    end
    if (r_valid) begin
      tag_q <= tag_read;
      slot_q <= slot_read;
    end
  end

  // A write to the set while the lookup is in stage 4
  assign r_stale = s_write && s_write_set == r_ctx.bucket[SET_BITS-1:0];

endmodule

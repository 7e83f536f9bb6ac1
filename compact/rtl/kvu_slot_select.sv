// Slot select: stages 5 and 6 of a lookup.
// Stage 5 compares both tags and all sixteen slots, settles staleness, and decides where a
// request goes: a wait list, the entry wait list, a direct completion, or an in-flight entry.
// It also picks each way's first candidate at or after the first position and its first
// empty slot, and registers only those slots. Stage 6 then pushes the header or fill read,
// forms a direct completion, or hands the result to the entry.
module kvu_slot_select
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic clk,
  input  logic rst,

  // stage 4 lookup
  input  logic r_valid,
  input  logic [1:0] r_kind,
  input  logic [ENTRY_BITS-1:0] r_entry,
  input  logic [5:0] r_row,
  input  req_ctx_t r_ctx,
  input  logic [3:0] r_first_pos,
  input  logic r_stale,
  input  logic r_persist_any,
  input  logic r_persist_write,
  input  logic [1:0][33:0] tag_q,
  input  logic [1:0][SLOTS-1:0][63:0] slot_q,

  // state seen in stage 5
  input  logic s_write,
  input  logic [SET_BITS-1:0] s_write_set,
  input  logic match_any,
  input  logic free_any,
  input  logic [ENTRY_BITS-1:0] free_entry,
  input  logic ewl_busy,
  input  logic wake_event,
  input  logic [47:6] cfg_table_base,
  input  logic [7:0] cfg_retry_limit,

  // stage 5 decisions
  output logic c_valid,
  output logic c_new,
  output req_ctx_t c_ctx,
  output logic c_allocate,
  output logic c_handover,
  output logic [ENTRY_BITS-1:0] c_entry,
  output logic c_join_wait,
  output logic c_join_ewl,
  output logic [5:0] c_row,
  output logic c_free_row,
  output logic c_ewl_decided,

  // stage 6 entry result
  output logic d_valid,
  output logic d_new,
  output logic d_update,
  output logic [ENTRY_BITS-1:0] d_entry,
  output logic d_to_reissue,
  output logic d_to_fill_block,
  output logic d_to_fill_wait,
  output logic d_to_header_wait,
  output logic d_to_finish,
  output logic [2:0] d_position,
  output logic [VERSION_BITS-1:0] d_version,
  output logic [POINTER_BITS-1:0] d_pointer,
  output logic d_more,
  output logic [3:0] d_status,
  output logic d_commit,
  output logic d_present,
  output logic d_way,
  output logic d_retries_load,
  output logic [7:0] d_retries,

  // stage 6 reads, fills, completions and row writes
  output logic ar_push,
  output logic [5:0] ar_id,
  output logic [47:0] ar_addr,
  output logic [7:0] ar_len,
  output logic d_completion_valid,
  output logic [127:0] d_completion,
  output logic d_row_write,
  output logic [5:0] d_row,
  output req_ctx_t d_ctx
);

  localparam logic [1:0] KIND_NEW = 2'd1;
  localparam logic [1:0] KIND_EWL = 2'd2;
  localparam logic [1:0] KIND_HANDOVER = 2'd3;

  // Stage 5 registers
  logic [1:0] c_kind;
  logic [3:0] c_first_pos;
  logic c_stale_early;
  logic c_persist_any;
  logic c_persist_write;
  logic c_wake;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      c_kind <= r_kind;
      c_entry <= r_entry;
      c_row <= r_row;
      c_ctx <= r_ctx;
      c_first_pos <= r_first_pos;
      c_stale_early <= r_stale;
      c_persist_any <= r_persist_any;
      c_persist_write <= r_persist_write;
      c_wake <= wake_event;
    end
  end

  // Tag compare
  logic [1:0] present;
  logic hit_way;
  logic any_present;
  logic [SLOTS-1:0] valid_bits;
  logic full;

  for (genvar way = 0; way < 2; way++) begin : g_tag
    assign present[way] = tag_q[way][TAG_BITS-1:0] == c_ctx.bucket[BUCKET_BITS-1:SET_BITS]
        && tag_q[way][33:TAG_BITS] != 8'd0;
  end

  assign hit_way = present[1];
  assign any_present = present[0] || present[1];
  assign valid_bits = tag_q[hit_way][33:TAG_BITS];
  assign full = any_present && valid_bits == 8'hFF;

  // Slot compare
  logic [1:0][SLOTS-1:0] candidates;
  logic [1:0][SLOTS-1:0] empties;

  for (genvar way = 0; way < 2; way++) begin : g_way
    for (genvar position = 0; position < SLOTS; position++) begin : g_slot
      assign empties[way][position] = slot_q[way][position][63:24] == '0;
      assign candidates[way][position] = tag_q[way][TAG_BITS+position]
          && slot_q[way][position][FP_BITS-1:0] == c_ctx.fingerprint
          && !empties[way][position];
    end
  end

  // First candidate and first empty slot of each way
  // Both ways are picked before the tag compare settles, so the hit way only steers the last
  // multiplexer.
  logic [SLOTS-1:0] from_mask;
  logic [1:0][SLOTS-1:0] reachable;
  logic [1:0][2:0] found_position;
  logic [1:0][2:0] empty_position;
  logic [1:0][51:0] found_slot;
  logic [1:0][VERSION_BITS-1:0] empty_version;
  logic [1:0] found_more;

  assign from_mask = c_first_pos[3] ? 8'h00 : (8'hFF << c_first_pos[2:0]);

  for (genvar way = 0; way < 2; way++) begin : g_pick
    assign reachable[way] = candidates[way] & from_mask;
    assign found_more[way] = (reachable[way] & (reachable[way] - 8'd1)) != '0;

    always_comb begin
      found_position[way] = 3'd0;
      for (int position = SLOTS - 1; position >= 0; position--) begin
        if (reachable[way][position]) begin
          found_position[way] = position[2:0];
        end
      end
      empty_position[way] = 3'd0;
      for (int position = SLOTS - 1; position >= 0; position--) begin
        if (empties[way][position]) begin
          empty_position[way] = position[2:0];
        end
      end
    end

    assign found_slot[way] = slot_q[way][found_position[way]][63:12];
    assign empty_version[way] = slot_q[way][empty_position[way]][23:12];
  end

  // Stage 5 decision
  logic stale;
  logic is_new;
  logic queue_behind;
  logic proceed;
  logic direct;

  assign stale = c_stale_early || (s_write && s_write_set == c_ctx.bucket[SET_BITS-1:0]);
  assign is_new = c_valid && (c_kind == KIND_NEW || c_kind == KIND_EWL);
  assign c_new = is_new;

  // While requests wait for an entry, a newcomer queues behind them even if its bucket is
  // locked, because one of them may belong to that bucket and must reach the lock first.
  assign queue_behind = c_kind == KIND_NEW && ewl_busy;
  assign c_join_wait = is_new && !queue_behind && match_any;
  assign c_join_ewl = is_new && (queue_behind || (!match_any && !free_any));
  assign proceed = is_new && !match_any && !c_join_ewl;
  assign direct = proceed && !stale && c_ctx.opcode == OP_GET[1:0] && full && !c_persist_any;
  assign c_allocate = proceed && !direct;
  assign c_handover = c_valid && c_kind == KIND_HANDOVER;
  // A PUT or DELETE that takes an entry keeps its row for its key; a new one writes it at stage 6.
  logic keep_row;

  assign keep_row = (c_allocate || c_handover) && c_ctx.opcode != OP_GET[1:0];
  assign c_free_row = (proceed || c_handover) && !keep_row;
  assign c_ewl_decided = c_valid && c_kind == KIND_EWL;

  // Stage 6 registers
  logic d_join;
  logic d_keep_new;
  logic d_direct;
  logic d_stale;
  logic d_full;
  logic d_found;
  logic [2:0] d_found_position;
  logic [VERSION_BITS-1:0] d_found_version;
  logic [POINTER_BITS-1:0] d_found_pointer;
  logic d_empty_found;
  logic [2:0] d_empty_position;
  logic [VERSION_BITS-1:0] d_empty_version;
  logic d_persist_write;
  logic d_wake;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_new <= 1'b0;
      d_join <= 1'b0;
      d_keep_new <= 1'b0;
      d_direct <= 1'b0;
      d_update <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_new <= is_new;
      d_join <= c_join_wait || c_join_ewl;
      d_keep_new <= keep_row && c_kind == KIND_NEW;
      d_direct <= direct;
      d_update <= c_allocate || (c_valid && !is_new);
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_entry <= c_allocate ? free_entry : c_entry;
      d_row <= c_row;
      d_ctx <= c_ctx;
      d_stale <= stale;
      d_present <= any_present;
      d_way <= hit_way;
      d_full <= full;
      d_found <= reachable[hit_way] != '0;
      d_more <= found_more[hit_way];
      d_found_position <= found_position[hit_way];
      {d_found_pointer, d_found_version} <= found_slot[hit_way];
      d_empty_found <= empties[hit_way] != '0;
      d_empty_position <= empty_position[hit_way];
      d_empty_version <= empty_version[hit_way];
      d_persist_write <= c_persist_write;
      d_wake <= c_wake || wake_event;
    end
  end

  // Entry result
  logic is_get;
  logic is_put;
  logic [7:0] retries_next;
  logic fill_go;
  logic header_go;
  logic fill_blocked;

  assign is_get = d_ctx.opcode == OP_GET[1:0];
  assign is_put = d_ctx.opcode == OP_PUT[1:0];
  assign retries_next = (d_ctx.retries == 8'hFF) ? 8'hFF : d_ctx.retries + 8'd1;
  assign fill_blocked = d_persist_write;
  assign d_retries_load = d_update && d_stale;
  assign d_retries = retries_next;

  always_comb begin
    d_to_reissue = 1'b0;
    d_to_fill_block = 1'b0;
    d_to_fill_wait = 1'b0;
    d_to_header_wait = 1'b0;
    d_to_finish = 1'b0;
    d_position = d_found_position;
    d_version = d_found_version;
    d_pointer = d_found_pointer;
    d_status = ST_OK;
    d_commit = 1'b0;
    fill_go = 1'b0;
    header_go = 1'b0;
    if (d_stale) begin
      if (retries_next > cfg_retry_limit) begin
        d_to_finish = 1'b1;
        d_status = ST_RETRY_LIMIT;
      end else begin
        d_to_reissue = 1'b1;
      end
    end else if (!d_full) begin
      if (!fill_blocked) begin
        fill_go = 1'b1;
        d_to_fill_wait = 1'b1;
      end else if (d_wake || wake_event) begin
        d_to_reissue = 1'b1;
      end else begin
        d_to_fill_block = 1'b1;
      end
    end else if (is_get) begin
      d_to_finish = 1'b1;
      d_status = d_found ? ST_OK : ST_NOT_FOUND;
    end else if (d_found) begin
      header_go = 1'b1;
      d_to_header_wait = 1'b1;
    end else if (is_put && d_empty_found) begin
      d_to_finish = 1'b1;
      d_commit = 1'b1;
      d_position = d_empty_position;
      d_version = d_empty_version;
    end else begin
      d_to_finish = 1'b1;
      d_status = is_put ? ST_FULL : ST_NOT_FOUND;
    end
  end

  // Reads
  logic [47:0] table_address;

  assign table_address = {cfg_table_base + {8'd0, d_ctx.bucket}, 6'd0};
  assign ar_push = d_update && (fill_go || header_go);
  assign ar_id = 6'(d_entry);
  assign ar_addr = fill_go ? table_address : {3'd0, d_found_pointer, 5'd0};
  assign ar_len = fill_go ? 8'd1 : 8'd0;

  // Direct completion of a GET
  cpl_t completion;

  always_comb begin
    completion = '0;
    completion.tag = d_ctx.tag;
    completion.opcode = {2'b00, d_ctx.opcode};
    completion.bucket = d_ctx.bucket;
    if (d_found) begin
      completion.status = ST_OK;
      completion.more = d_more;
      completion.position = d_found_position;
      completion.version = d_found_version;
      completion.pointer = d_found_pointer;
    end else begin
      completion.status = ST_NOT_FOUND;
    end
  end

  assign d_completion_valid = d_direct;
  assign d_completion = completion;

  // Row write for a join
  assign d_row_write = d_join || d_keep_new;

endmodule

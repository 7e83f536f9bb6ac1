// In-flight table: one bucket lock per entry, with the request that owns it.
// Stage 5 matches the lookup's bucket against every valid entry through replicated bucket
// registers and allocates the free entry picked a cycle earlier. Each entry then walks its
// states (lookup, fill, header read, finish) until the commit unit releases it, when it
// either passes to the head of its wait list or becomes free. A failed write-through of
// its bucket sends the lock holder back to a lookup from slot 0, and any lookup or header
// read it has in flight is then taken as void.
module kvu_inflight_table
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // bucket match, queried in stage 4 and answered in stage 5
  input  logic r_valid,
  input  logic [BUCKET_BITS-1:0] r_bucket,
  output logic match_any,
  output logic [ENTRY_BITS-1:0] match_entry,

  // allocation
  output logic free_any,
  output logic [ENTRY_BITS-1:0] free_entry,
  output logic [ENTRY_BITS:0] free_count,

  // stage 5 loads
  input  logic c_allocate,
  input  logic c_handover,
  input  logic [ENTRY_BITS-1:0] c_entry,
  input  req_ctx_t c_ctx,
  input  logic [5:0] c_row,
  input  logic c_join_wait,

  // reissue requests for stage 3
  output logic reissue_valid,
  output logic [ENTRY_BITS-1:0] reissue_entry,
  output req_ctx_t reissue_ctx,
  output logic [3:0] reissue_search_from,
  input  logic grant_reissue,

  // stage 6 result
  input  logic d_update,
  input  logic [ENTRY_BITS-1:0] d_entry,
  input  logic d_to_reissue,
  input  logic d_to_fill_block,
  input  logic d_to_fill_wait,
  input  logic d_to_header_wait,
  input  logic d_to_finish,
  input  logic [2:0] d_position,
  input  logic [VERSION_BITS-1:0] d_version,
  input  logic [POINTER_BITS-1:0] d_pointer,
  input  logic d_more,
  input  logic [3:0] d_status,
  input  logic d_commit,
  input  logic d_present,
  input  logic d_way,
  input  logic d_retries_load,
  input  logic [7:0] d_retries,

  // replaced ways in stage 3
  input  logic [1:0] s_evict_ways,
  input  logic [SET_BITS-1:0] s_write_set,

  // key check
  input  logic [ENTRY_BITS-1:0] key_read_entry,
  output logic [5:0] key_row,
  input  logic key_result_valid,
  input  logic [ENTRY_BITS-1:0] key_result_entry,
  input  logic key_equal,
  input  logic key_error,

  // fill
  output logic [INFLIGHT_ENTRIES-1:0] fill_vector,
  input  logic [ENTRY_BITS-1:0] capture_entry,
  output logic [BUCKET_BITS-1:0] capture_bucket,
  output logic capture_present,
  output logic capture_way,
  input  logic [ENTRY_BITS-1:0] install_entry,
  output logic install_fill_ok,
  output logic install_present,
  output logic install_way,
  input  logic [SET_BITS-1:0] install_set,
  output logic [1:0] install_held_ways,
  input  logic s_fill,
  input  logic s_fill_first,
  input  logic s_fill_written,
  input  logic s_fill_error,
  input  logic [ENTRY_BITS-1:0] s_fill_entry,
  input  logic s_fill_way,
  input  logic wake_event,
  input  logic [BUCKET_BITS-1:0] retired_bucket,
  input  logic write_failed,

  // commit
  input  logic [SEQ_BITS-1:0] log_done_seq,
  output logic [INFLIGHT_ENTRIES-1:0] ready_vector,
  input  logic [ENTRY_BITS-1:0] commit_entry,
  output logic [1:0] commit_opcode,
  output logic [15:0] commit_tag,
  output logic [BUCKET_BITS-1:0] commit_bucket,
  output logic [FP_BITS-1:0] commit_fingerprint,
  output logic [POINTER_BITS-1:0] commit_log_ptr,
  output logic [SEQ_BITS-1:0] commit_log_seq,
  output logic [2:0] commit_position,
  output logic [VERSION_BITS-1:0] commit_version,
  output logic [POINTER_BITS-1:0] commit_pointer,
  output logic commit_more,
  output logic [3:0] commit_status,
  output logic commit_write,
  output logic commit_present,
  output logic commit_way,
  input  logic release_valid,
  input  logic [ENTRY_BITS-1:0] release_entry,
  output logic release_row_valid,
  output logic [5:0] release_row,
  input  logic marker_push,
  input  logic park_valid,
  output logic restart_valid,
  output logic [ENTRY_BITS-1:0] restart_entry,
  input  logic [INFLIGHT_ENTRIES-1:0] wait_nonempty,
  output logic handover_start,
  output logic [ENTRY_BITS-1:0] handover_entry,

  output logic busy
);

  localparam int COPIES = (INFLIGHT_ENTRIES + 7) / 8;

  localparam logic [2:0] ST_FREE = 3'd0;
  localparam logic [2:0] ST_WAIT_CTX = 3'd1;
  localparam logic [2:0] ST_REISSUE = 3'd2;
  localparam logic [2:0] ST_LOOKUP = 3'd3;
  localparam logic [2:0] ST_FILL_BLOCK = 3'd4;
  localparam logic [2:0] ST_FILL_WAIT = 3'd5;
  localparam logic [2:0] ST_HEADER_WAIT = 3'd6;
  localparam logic [2:0] ST_FINISH = 3'd7;

  // context without the retry count, which has its own register
  typedef struct packed {
    logic [FP_BITS-1:0] fingerprint;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SEQ_BITS-1:0] log_seq;
    logic [POINTER_BITS-1:0] log_ptr;
    logic [2:0] start_pos;
    logic [5:0] row;
    logic [15:0] tag;
    logic [1:0] opcode;
  } stored_ctx_t;

  typedef struct packed {
    logic [2:0] position;
    logic [VERSION_BITS-1:0] version;
    logic [POINTER_BITS-1:0] pointer;
    logic more;
  } result_t;

  logic [INFLIGHT_ENTRIES-1:0] valid;
  logic [2:0] state [INFLIGHT_ENTRIES];
  stored_ctx_t stored [INFLIGHT_ENTRIES];
  result_t result [INFLIGHT_ENTRIES];
  logic [7:0] retries [INFLIGHT_ENTRIES];
  logic [2:0] status [INFLIGHT_ENTRIES];
  logic [INFLIGHT_ENTRIES-1:0] write_slot;
  logic [3:0] search_from [INFLIGHT_ENTRIES];
  logic [INFLIGHT_ENTRIES-1:0] present;
  logic [INFLIGHT_ENTRIES-1:0] way;
  logic [INFLIGHT_ENTRIES-1:0] log_done;
  logic [INFLIGHT_ENTRIES-1:0] fill_ok;
  logic [INFLIGHT_ENTRIES-1:0] fill_failed;
  logic [INFLIGHT_ENTRIES-1:0] fresh;
  logic [INFLIGHT_ENTRIES-1:0] commit_blocked;
  logic [INFLIGHT_ENTRIES-1:0] void_result;

  stored_ctx_t load_ctx;
  result_t load_result;

  assign load_ctx = '{
    fingerprint: c_ctx.fingerprint,
    bucket: c_ctx.bucket,
    log_seq: c_ctx.log_seq,
    log_ptr: c_ctx.log_ptr,
    start_pos: c_ctx.start_pos,
    row: c_row,
    tag: c_ctx.tag,
    opcode: c_ctx.opcode
  };

  assign load_result = '{
    position: d_position,
    version: d_version,
    pointer: d_pointer,
    more: d_more
  };

  // Status codes fit in three bits, so an entry stores no top bit
  logic d_status_unused;

  assign d_status_unused = d_status[3];

  // Replicated match buckets
  logic [BUCKET_BITS-1:0] match_bucket [COPIES];
  logic [INFLIGHT_ENTRIES-1:0] match_vector;

  always_ff @(posedge clk) begin
    if (r_valid) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        match_bucket[copy] <= r_bucket;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      match_vector[entry] = valid[entry] && stored[entry].bucket == match_bucket[entry / 8];
    end
  end

  assign match_any = match_vector != '0;

  always_comb begin
    match_entry = '0;
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      if (match_vector[entry]) begin
        match_entry = match_entry | ENTRY_BITS'(entry);
      end
    end
  end

  // Release and handover
  logic release_waiters;

  assign release_waiters = wait_nonempty[release_entry] || (c_join_wait && match_vector[release_entry]);
  assign handover_start = release_valid && release_waiters;
  assign handover_entry = release_entry;

  // Per-entry events
  logic [INFLIGHT_ENTRIES-1:0] allocate_hit;
  logic [INFLIGHT_ENTRIES-1:0] handover_hit;
  logic [INFLIGHT_ENTRIES-1:0] reissue_hit;
  logic [INFLIGHT_ENTRIES-1:0] update_hit;
  logic [INFLIGHT_ENTRIES-1:0] key_hit;
  logic [INFLIGHT_ENTRIES-1:0] fill_first_hit;
  logic [INFLIGHT_ENTRIES-1:0] fill_last_hit;
  logic [INFLIGHT_ENTRIES-1:0] fill_fails;
  logic [INFLIGHT_ENTRIES-1:0] release_hit;
  logic [INFLIGHT_ENTRIES-1:0] evict_hit;
  logic [INFLIGHT_ENTRIES-1:0] update_evict_hit;
  logic [INFLIGHT_ENTRIES-1:0] retire_hit;
  logic [INFLIGHT_ENTRIES-1:0] restart_hit;
  logic [INFLIGHT_ENTRIES-1:0] void_hit;
  logic [INFLIGHT_ENTRIES-1:0] final_status;
  logic [INFLIGHT_ENTRIES-1:0] park_hit;
  logic [INFLIGHT_ENTRIES-1:0] valid_next;

  always_comb begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      allocate_hit[entry] = c_allocate && free_entry == ENTRY_BITS'(entry);
      handover_hit[entry] = c_handover && c_entry == ENTRY_BITS'(entry);
      reissue_hit[entry] = grant_reissue && reissue_entry == ENTRY_BITS'(entry);
      update_hit[entry] = d_update && d_entry == ENTRY_BITS'(entry);
      key_hit[entry] = key_result_valid && key_result_entry == ENTRY_BITS'(entry)
          && state[entry] == ST_HEADER_WAIT;
      fill_first_hit[entry] = s_fill && s_fill_first && s_fill_entry == ENTRY_BITS'(entry);
      fill_last_hit[entry] = s_fill && !s_fill_first && s_fill_entry == ENTRY_BITS'(entry);
      fill_fails[entry] = s_fill_error || fill_failed[entry];
      release_hit[entry] = release_valid && release_entry == ENTRY_BITS'(entry);
      evict_hit[entry] = s_evict_ways[way[entry]]
          && s_write_set == stored[entry].bucket[SET_BITS-1:0];
      update_evict_hit[entry] = s_evict_ways[d_way]
          && s_write_set == stored[entry].bucket[SET_BITS-1:0];
      // An entry whose marker is pushed this cycle, or that is being released, is past the
      // failure: its marker is voided in the persist queue instead. A slot change of the
      // bucket cannot be pushed here, because it waits for the failed write-through.
      retire_hit[entry] = wake_event && valid[entry] && stored[entry].bucket == retired_bucket;
      restart_hit[entry] = retire_hit[entry] && write_failed && !release_hit[entry]
          && !(marker_push && release_entry == ENTRY_BITS'(entry));
      void_hit[entry] = void_result[entry] || restart_hit[entry];
      final_status[entry] = status[entry] == ST_ERROR[2:0] || status[entry] == ST_RETRY_LIMIT[2:0];
      park_hit[entry] = park_valid && release_entry == ENTRY_BITS'(entry);
      if (allocate_hit[entry]) begin
        valid_next[entry] = 1'b1;
      end else if (release_hit[entry]) begin
        valid_next[entry] = release_waiters;
      end else begin
        valid_next[entry] = valid[entry];
      end
    end
  end

  // Free entry, chosen a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      free_any <= 1'b0;
      free_entry <= '0;
      free_count <= '0;
    end else begin
      free_any <= valid_next != '1;
      free_count <= (ENTRY_BITS + 1)'(INFLIGHT_ENTRIES - $countones(valid_next));
      free_entry <= '0;
      for (int entry = INFLIGHT_ENTRIES - 1; entry >= 0; entry--) begin
        if (!valid_next[entry]) begin
          free_entry <= ENTRY_BITS'(entry);
        end
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
        state[entry] <= ST_FREE;
      end
    end else begin
      valid <= valid_next;
      for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
        if (allocate_hit[entry] || handover_hit[entry] || reissue_hit[entry]) begin
          state[entry] <= ST_LOOKUP;
        end else if (update_hit[entry]) begin
          if (void_hit[entry] && !d_to_header_wait && !d_to_fill_wait) begin
            state[entry] <= ST_REISSUE;
          end else if (d_to_reissue) begin
            state[entry] <= ST_REISSUE;
          end else if (d_to_fill_block) begin
            state[entry] <= ST_FILL_BLOCK;
          end else if (d_to_fill_wait) begin
            state[entry] <= ST_FILL_WAIT;
          end else if (d_to_header_wait) begin
            state[entry] <= ST_HEADER_WAIT;
          end else if (d_to_finish) begin
            state[entry] <= ST_FINISH;
          end
        end else if (key_hit[entry]) begin
          if (key_error) begin
            state[entry] <= ST_FINISH;
          end else begin
            state[entry] <= (key_equal && !void_hit[entry]) ? ST_FINISH : ST_REISSUE;
          end
        end else if (fill_last_hit[entry]) begin
          state[entry] <= fill_fails[entry] ? ST_FINISH : ST_REISSUE;
        end else if (wake_event && state[entry] == ST_FILL_BLOCK) begin
          state[entry] <= ST_REISSUE;
        end else if (restart_hit[entry] && state[entry] == ST_FINISH && !final_status[entry]) begin
          state[entry] <= ST_REISSUE;
        end else if (release_hit[entry]) begin
          state[entry] <= release_waiters ? ST_WAIT_CTX : ST_FREE;
        end
      end
    end
  end

  // Restart after a failed write-through
  // A lookup granted in this cycle or still in the pipe may start past slot 0, and a header
  // read may answer for a candidate refuted on the failed slot, so their results are void.
  always_ff @(posedge clk) begin
    if (rst) begin
      void_result <= '0;
      commit_blocked <= '0;
    end else begin
      for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
        if (allocate_hit[entry] || handover_hit[entry]) begin
          void_result[entry] <= 1'b0;
        end else if (reissue_hit[entry]) begin
          void_result[entry] <= restart_hit[entry];
        end else if (key_hit[entry] || (update_hit[entry] && !d_to_header_wait)) begin
          void_result[entry] <= 1'b0;
        end else if (restart_hit[entry]
            && (state[entry] == ST_LOOKUP || state[entry] == ST_HEADER_WAIT)) begin
          void_result[entry] <= 1'b1;
        end

        // A parked commit waits for the write-through of its bucket to retire
        if (allocate_hit[entry] || handover_hit[entry] || retire_hit[entry]) begin
          commit_blocked[entry] <= 1'b0;
        end else if (park_hit[entry]) begin
          commit_blocked[entry] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    restart_entry = '0;
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      if (restart_hit[entry]) begin
        restart_entry = restart_entry | ENTRY_BITS'(entry);
      end
    end
  end

  assign restart_valid = restart_hit != '0;

  // Log write finished: log_done_seq is 1 to 127 ahead of the entry's sequence number
  logic [SEQ_BITS-1:0] log_distance [INFLIGHT_ENTRIES];

  always_comb begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      log_distance[entry] = log_done_seq - stored[entry].log_seq;
    end
  end

  // Small per-entry fields
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      if (allocate_hit[entry] || handover_hit[entry]) begin
        retries[entry] <= c_ctx.retries;
        search_from[entry] <= 4'd0;
      end else if (update_hit[entry] && d_retries_load) begin
        retries[entry] <= d_retries;
      end else if (key_hit[entry] && !key_equal && !key_error && !void_hit[entry]) begin
        search_from[entry] <= {1'b0, result[entry].position} + 4'd1;
      end
      if (restart_hit[entry]) begin
        search_from[entry] <= 4'd0;
      end

      if (update_hit[entry]) begin
        status[entry] <= d_status[2:0];
        write_slot[entry] <= d_commit;
      end else if (key_hit[entry]) begin
        status[entry] <= key_error ? ST_ERROR[2:0] : ST_OK[2:0];
        write_slot[entry] <= key_equal && !key_error;
      end else if (fill_last_hit[entry]) begin
        status[entry] <= ST_ERROR[2:0];
        write_slot[entry] <= 1'b0;
      end

      // The entry's own fill beats rewrite its way's tag, which must not evict the entry: the
      // first beat makes the line present, and the second keeps it so
      if (update_hit[entry]) begin
        present[entry] <= d_present && !update_evict_hit[entry];
        way[entry] <= d_way;
      end else if (fill_first_hit[entry] && s_fill_written) begin
        present[entry] <= 1'b1;
        way[entry] <= s_fill_way;
      end else if (evict_hit[entry] && !(fill_last_hit[entry] && s_fill_written)) begin
        present[entry] <= 1'b0;
      end

      if (update_hit[entry]) begin
        fill_ok[entry] <= 1'b0;
        fill_failed[entry] <= 1'b0;
      end else if (fill_first_hit[entry]) begin
        fill_ok[entry] <= s_fill_written;
        fill_failed[entry] <= s_fill_error;
      end

      log_done[entry] <= log_distance[entry] != 8'd0 && !log_distance[entry][7];
    end
  end

  // Wide per-entry registers, clock gated
  for (genvar entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin : g_entry
    logic context_clk;
    logic result_clk;

    kvu_clock_gate u_context_gate (
      .clk        (clk),
      .enable     (allocate_hit[entry] || handover_hit[entry]),
      .test_enable(scan_en),
      .gated_clk  (context_clk)
    );

    kvu_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (update_hit[entry]),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    stored_ctx_t stored_q;
    result_t result_q;

    always_ff @(posedge context_clk) begin
      stored_q <= load_ctx;
    end

    always_ff @(posedge result_clk) begin
      result_q <= load_result;
    end

    assign stored[entry] = stored_q;
    assign result[entry] = result_q;
  end

  // Reissue request, picked a cycle ahead
  // Entries that hold a freshly filled line go first, since other fills of their set wait for
  // them, and within each group the search starts above the entry last granted. A fixed order
  // would let low entries that keep coming back to a reissue hold off a high entry for as long
  // as they last.
  logic reissue_pending;
  logic [ENTRY_BITS-1:0] reissue_pick;
  logic [ENTRY_BITS-1:0] reissue_last;
  logic [INFLIGHT_ENTRIES-1:0] reissue_vector;
  logic [INFLIGHT_ENTRIES-1:0] reissue_held;
  logic [INFLIGHT_ENTRIES-1:0] reissue_group;
  logic [INFLIGHT_ENTRIES-1:0] reissue_above;
  logic [ENTRY_BITS-1:0] reissue_next;

  always_comb begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      reissue_vector[entry] = state[entry] == ST_REISSUE;
      reissue_held[entry] = reissue_vector[entry] && fresh[entry] && present[entry];
    end
    reissue_group = (reissue_held != '0) ? reissue_held : reissue_vector;
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      reissue_above[entry] = reissue_group[entry] && ENTRY_BITS'(entry) > reissue_last;
    end
    reissue_next = '0;
    for (int entry = INFLIGHT_ENTRIES - 1; entry >= 0; entry--) begin
      if (reissue_group[entry]) begin
        reissue_next = ENTRY_BITS'(entry);
      end
    end
    for (int entry = INFLIGHT_ENTRIES - 1; entry >= 0; entry--) begin
      if (reissue_above[entry]) begin
        reissue_next = ENTRY_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reissue_pending <= 1'b0;
      reissue_pick <= '0;
      reissue_last <= '0;
    end else begin
      reissue_pending <= reissue_vector != '0;
      reissue_pick <= reissue_next;
      if (grant_reissue) begin
        reissue_last <= reissue_pick;
      end
    end
  end

  // A pick is stale for one cycle after its grant
  assign reissue_valid = reissue_pending && state[reissue_pick] == ST_REISSUE;
  assign reissue_entry = reissue_pick;
  assign reissue_search_from = search_from[reissue_pick];

  always_comb begin
    reissue_ctx = '0;
    reissue_ctx.opcode = stored[reissue_pick].opcode;
    reissue_ctx.bucket = stored[reissue_pick].bucket;
    reissue_ctx.fingerprint = stored[reissue_pick].fingerprint;
    reissue_ctx.start_pos = stored[reissue_pick].start_pos;
    reissue_ctx.retries = retries[reissue_pick];
  end

  // Fill ports
  always_comb begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      fill_vector[entry] = state[entry] == ST_FILL_WAIT;
    end
  end

  assign capture_bucket = stored[capture_entry].bucket;
  assign capture_present = present[capture_entry];
  assign capture_way = way[capture_entry];
  assign install_fill_ok = fill_ok[install_entry];
  assign install_present = present[install_entry];
  assign install_way = way[install_entry];

  // Fresh lines
  // A line that a fill has just written stays out of reach of other fills until its entry
  // has looked it up without a stale result. Otherwise fills of one set can keep evicting
  // each other's lines before any entry reads its own, and no request finishes.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '0;
    end else begin
      for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
        if (allocate_hit[entry] || handover_hit[entry] || release_hit[entry]
            || (update_hit[entry] && !d_retries_load)) begin
          fresh[entry] <= 1'b0;
        end else if (fill_first_hit[entry] && s_fill_written) begin
          fresh[entry] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    install_held_ways = 2'b00;
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      if (fresh[entry] && present[entry] && install_entry != ENTRY_BITS'(entry)
          && stored[entry].bucket[SET_BITS-1:0] == install_set) begin
        install_held_ways[way[entry]] = 1'b1;
      end
    end
  end

  // Key check port
  // A PUT or DELETE keeps its key in its retry row, which is freed when the entry is released.
  assign key_row = stored[key_read_entry].row;
  assign release_row_valid = release_valid && stored[release_entry].opcode != OP_GET[1:0];
  assign release_row = stored[release_entry].row;

  // Commit port
  always_comb begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      ready_vector[entry] = state[entry] == ST_FINISH && !commit_blocked[entry]
          && (stored[entry].opcode != OP_PUT[1:0] || log_done[entry]);
    end
  end

  assign commit_opcode = stored[commit_entry].opcode;
  assign commit_tag = stored[commit_entry].tag;
  assign commit_bucket = stored[commit_entry].bucket;
  assign commit_fingerprint = stored[commit_entry].fingerprint;
  assign commit_log_ptr = stored[commit_entry].log_ptr;
  assign commit_log_seq = stored[commit_entry].log_seq;

  assign commit_position = result[commit_entry].position;
  assign commit_version = result[commit_entry].version;
  assign commit_pointer = result[commit_entry].pointer;
  assign commit_more = result[commit_entry].more;
  assign commit_status = {1'b0, status[commit_entry]};
  assign commit_write = write_slot[commit_entry];
  assign commit_present = present[commit_entry];
  assign commit_way = way[commit_entry];

  assign busy = valid != '0;

endmodule

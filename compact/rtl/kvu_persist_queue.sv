// Persist queue: slot write-throughs and completion markers, retired in commit order.
// Write-throughs issue in order on one AXI ID, so their responses return in order and
// retire the head; a marker at the head leaves as soon as it is reached. Every retired
// entry sends its completion. A failed write-through first has stage 3 clear its set,
// then retires and turns the markers queued behind it on its bucket into ERROR. A bucket
// CAM over the queue lets stage 5 keep a bucket's completions in order, and a second one
// holds back a commit while a write-through of its bucket is pending.
module kvu_persist_queue
  import kvu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [47:6] cfg_table_base,

  // push from commit
  input  logic push_valid,
  input  logic push_write,
  input  logic [BUCKET_BITS-1:0] push_bucket,
  input  logic [2:0] push_position,
  input  logic [FP_BITS-1:0] push_fingerprint,
  input  logic [VERSION_BITS-1:0] push_version,
  input  logic [POINTER_BITS-1:0] push_pointer,
  input  logic [15:0] push_tag,
  input  logic [1:0] push_opcode,
  input  logic [3:0] push_status,
  input  logic push_more,
  input  logic push_depends,
  input  logic [$clog2(PERSIST_DEPTH)-1:0] push_depend_index,
  output logic space,

  // bucket CAM for stage 4
  input  logic [BUCKET_BITS-1:0] query_bucket,
  output logic match_any,
  output logic match_write,

  // write-through CAM for the commit
  input  logic [BUCKET_BITS-1:0] commit_query_bucket,
  output logic commit_match,
  output logic [$clog2(PERSIST_DEPTH)-1:0] commit_match_index,

  // write-through
  output logic wt_valid,
  output logic [47:0] wt_addr,
  output logic [63:0] wt_word,
  input  logic wt_ready,
  input  logic wt_resp_valid,
  input  logic [1:0] wt_resp,

  // set invalidate
  output logic invalidate_request,
  output logic [SET_BITS-1:0] invalidate_set,
  input  logic invalidate_grant,

  output logic write_retired,
  output logic [BUCKET_BITS-1:0] retired_bucket,

  // completions
  input  logic direct_valid,
  input  logic [127:0] direct_completion,
  input  logic [2:0] new_in_flight,
  output logic [3:0] completion_free,
  output logic cpl_valid,
  output logic [127:0] cpl_data,
  input  logic cpl_ready,

  output logic error_event,
  output logic empty
);

  localparam int DEPTH = PERSIST_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic write;
    logic [BUCKET_BITS-1:0] bucket;
    logic [2:0] position;
    logic [FP_BITS-1:0] fingerprint;
    logic [VERSION_BITS-1:0] version;
    logic [POINTER_BITS-1:0] pointer;
    logic [15:0] tag;
    logic [1:0] opcode;
    logic [2:0] status;
    logic more;
    logic depends;
    logic [INDEX_BITS-1:0] depend_index;
  } persist_t;

  persist_t entries [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] responded;
  logic [DEPTH-1:0] failed;
  logic [DEPTH-1:0] voided;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] issue;
  logic [INDEX_BITS:0] count;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign space = count != (INDEX_BITS + 1)'(DEPTH);

  // Entries, clock gated
  // Status codes fit in three bits, so the top bit is not stored.
  persist_t push_entry;
  logic push_status_unused;

  assign push_status_unused = push_status[3];

  assign push_entry = '{
    write: push_write,
    bucket: push_bucket,
    position: push_position,
    fingerprint: push_fingerprint,
    version: push_version,
    pointer: push_pointer,
    tag: push_tag,
    opcode: push_opcode,
    status: push_status[2:0],
    more: push_more,
    depends: push_depends,
    depend_index: push_depend_index
  };

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    kvu_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push_valid && tail == INDEX_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    persist_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entries[index] = entry_q;
  end

  // Bucket CAM
  logic [DEPTH-1:0] bucket_hit;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      bucket_hit[index] = valid[index] && entries[index].bucket == query_bucket;
    end
  end

  assign match_any = bucket_hit != '0;

  always_comb begin
    match_write = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (bucket_hit[index] && entries[index].write) begin
        match_write = 1'b1;
      end
    end
  end

  // Write-through CAM for the commit
  // A bucket has at most one write-through pending, because its next commit waits here,
  // so the matching index is the OR of the hits.
  logic [DEPTH-1:0] commit_hit;

  always_comb begin
    commit_match_index = '0;
    for (int index = 0; index < DEPTH; index++) begin
      commit_hit[index] = valid[index] && entries[index].write
          && entries[index].bucket == commit_query_bucket;
      if (commit_hit[index]) begin
        commit_match_index = commit_match_index | INDEX_BITS'(index);
      end
    end
  end

  assign commit_match = commit_hit != '0;

  // Issue in order; markers are passed over
  logic issue_write;
  logic issue_ready;
  logic issue_skip;
  logic issue_send;
  logic [BUCKET_BITS-1:0] wt_bucket;
  logic [2:0] wt_position;

  assign issue_write = entries[issue].write;
  assign issue_ready = valid[issue] && !issued[issue];
  assign issue_skip = issue_ready && !issue_write;
  assign issue_send = issue_ready && issue_write && (!wt_valid || wt_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_valid <= 1'b0;
    end else if (issue_send) begin
      wt_valid <= 1'b1;
    end else if (wt_ready) begin
      wt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_send) begin
      wt_bucket <= entries[issue].bucket;
      wt_position <= entries[issue].position;
      wt_word <= {entries[issue].pointer, entries[issue].version, entries[issue].fingerprint};
    end
  end

  assign wt_addr = {cfg_table_base + {8'd0, wt_bucket}, wt_position, 3'd0};

  // Responses in issue order
  // Write-throughs issue in queue order and answer in issue order, so a response belongs to
  // the issued write-through without a response that is nearest the head.
  logic [DEPTH-1:0] awaiting;
  logic [DEPTH-1:0] from_head;
  logic [DEPTH-1:0] search;
  logic [DEPTH-1:0] answered;
  logic outstanding;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      awaiting[index] = valid[index] && entries[index].write && issued[index] && !responded[index];
      from_head[index] = INDEX_BITS'(index) >= head;
    end
  end

  // Lowest awaiting entry at or above the head, else the lowest one below it, as a one-hot
  assign search = (awaiting & from_head) != '0 ? awaiting & from_head : awaiting;
  assign answered = search & (~search + 1'b1);
  assign outstanding = awaiting != '0;

  // Retire at the head
  logic head_write;
  logic head_error;
  logic head_void;
  logic completion_room;
  logic retire;
  logic invalidate_done;
  logic fail_seen;
  logic [INDEX_BITS-1:0] fail_index;
  cpl_t retire_completion;

  assign head_write = entries[head].write;
  assign head_error = head_write && failed[head];
  assign head_void = !head_write && voided[head]
      && (entries[head].status == ST_OK[2:0] || entries[head].status == ST_NOT_FOUND[2:0]
          || entries[head].status == ST_FULL[2:0]);
  assign completion_room = {1'b0, completion_free} >= {2'b00, new_in_flight} + 5'd2;

  // A failed write-through waits for its set invalidate, and the entry behind it waits one
  // cycle more, for the markers to be voided.
  assign retire = valid[head] && issued[head] && (!head_write || responded[head])
      && !direct_valid && completion_room && (!head_error || invalidate_done) && !fail_seen;

  always_comb begin
    retire_completion = '0;
    retire_completion.tag = entries[head].tag;
    retire_completion.opcode = {2'b00, entries[head].opcode};
    retire_completion.status = {1'b0, entries[head].status};
    retire_completion.bucket = entries[head].bucket;
    if (head_error || head_void) begin
      retire_completion.status = ST_ERROR;
    end else begin
      retire_completion.position = entries[head].position;
      retire_completion.version = entries[head].version;
      retire_completion.pointer = entries[head].pointer;
      retire_completion.more = entries[head].more;
    end
    if (entries[head].status == ST_MALFORMED[2:0]) begin
      retire_completion.bucket = '0;
    end
  end

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      issue <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        valid[tail] <= 1'b1;
        tail <= advance(tail);
      end
      if (retire) begin
        valid[head] <= 1'b0;
        head <= advance(head);
      end
      if (issue_skip || issue_send) begin
        issue <= advance(issue);
      end
      count <= count + (INDEX_BITS + 1)'(push_valid) - (INDEX_BITS + 1)'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      issued[tail] <= 1'b0;
      responded[tail] <= 1'b0;
    end
    if (issue_skip || issue_send) begin
      issued[issue] <= 1'b1;
    end
    for (int index = 0; index < DEPTH; index++) begin
      if (wt_resp_valid && answered[index]) begin
        responded[index] <= 1'b1;
        failed[index] <= wt_resp != RESP_OKAY;
      end
    end
  end

  // Set invalidate before a failed write-through retires
  // Clearing the set first means every lookup that read the failed slot still found the
  // write-through pending, so it went to an entry and not straight to a completion.
  logic invalidate_start;

  assign invalidate_start = valid[head] && head_error && responded[head]
      && !invalidate_request && !invalidate_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_request <= 1'b0;
      invalidate_done <= 1'b0;
      fail_seen <= 1'b0;
    end else begin
      if (invalidate_start) begin
        invalidate_request <= 1'b1;
      end else if (invalidate_grant) begin
        invalidate_request <= 1'b0;
      end
      if (invalidate_grant) begin
        invalidate_done <= 1'b1;
      end else if (retire) begin
        invalidate_done <= 1'b0;
      end
      fail_seen <= retire && head_error;
    end
  end

  always_ff @(posedge clk) begin
    if (invalidate_start) begin
      invalidate_set <= entries[head].bucket[SET_BITS-1:0];
    end
    if (retire) begin
      fail_index <= head;
    end
    if (retire && head_write) begin
      retired_bucket <= entries[head].bucket;
    end
  end

  // Markers formed while a write-through of their bucket was pending
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push_valid && tail == INDEX_BITS'(index)) begin
        voided[index] <= fail_seen && push_depends && push_depend_index == fail_index;
      end else if (fail_seen && valid[index] && entries[index].depends
          && entries[index].depend_index == fail_index) begin
        voided[index] <= 1'b1;
      end
    end
  end

  assign error_event = fail_seen;
  assign write_retired = retire && head_write;

  // Completion output
  // The FIFO holds the beat without its zero field and the top bits of opcode and status,
  // which every completion leaves at zero.
  typedef struct packed {
    logic [BUCKET_BITS-1:0] bucket;
    logic [POINTER_BITS-1:0] pointer;
    logic [VERSION_BITS-1:0] version;
    logic [2:0] position;
    logic more;
    logic [1:0] opcode;
    logic [2:0] status;
    logic [15:0] tag;
  } stored_cpl_t;

  cpl_t push_completion;
  stored_cpl_t push_stored;
  stored_cpl_t pop_stored;
  cpl_t pop_completion;
  logic [16:0] push_completion_unused;
  logic output_not_empty;
  logic output_full;

  assign push_completion = direct_valid ? cpl_t'(direct_completion) : retire_completion;
  assign push_stored = '{
    bucket: push_completion.bucket,
    pointer: push_completion.pointer,
    version: push_completion.version,
    position: push_completion.position,
    more: push_completion.more,
    opcode: push_completion.opcode[1:0],
    status: push_completion.status[2:0],
    tag: push_completion.tag
  };
  assign push_completion_unused = {push_completion.zero, push_completion.opcode[3:2],
      push_completion.status[3]};

  kvu_fifo #(
    .WIDTH($bits(stored_cpl_t)),
    .DEPTH(8)
  ) u_completions (
    .clk      (clk),
    .rst      (rst),
    .push     (direct_valid || retire),
    .push_data(push_stored),
    .pop      (cpl_valid && cpl_ready),
    .pop_data (pop_stored),
    .not_empty(output_not_empty),
    .full     (output_full),
    .free     (completion_free)
  );

  always_comb begin
    pop_completion = '0;
    pop_completion.bucket = pop_stored.bucket;
    pop_completion.pointer = pop_stored.pointer;
    pop_completion.version = pop_stored.version;
    pop_completion.position = pop_stored.position;
    pop_completion.more = pop_stored.more;
    pop_completion.opcode = {2'b00, pop_stored.opcode};
    pop_completion.status = {1'b0, pop_stored.status};
    pop_completion.tag = pop_stored.tag;
  end

  assign cpl_data = pop_completion;

  // Completion room, response order and one pending write-through per bucket
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(output_full && (direct_valid || retire)));
      assert (!(wt_resp_valid && !outstanding));
      assert (!(push_valid && push_write && commit_match));
    end
  end

  assign cpl_valid = output_not_empty;
  assign empty = count == '0 && !wt_valid && !output_not_empty && !outstanding;

endmodule

// Persist queue: slot write-throughs and completion markers, retired in commit order.
// Write-throughs issue in order on one AXI ID, so their responses return in order and
// retire the head; a marker at the head leaves as soon as it is reached. Every retired
// entry sends its completion, and a failed write-through also asks stage 3 to clear its
// set. A bucket CAM over the queue lets stage 5 keep a bucket's completions in order.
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
  output logic space,

  // bucket CAM for stage 4
  input  logic [BUCKET_BITS-1:0] query_bucket,
  output logic match_any,
  output logic match_write,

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
    logic [3:0] status;
    logic more;
  } persist_t;

  persist_t entries [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] responded;
  logic [DEPTH-1:0] failed;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] issue;
  logic [INDEX_BITS:0] count;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign space = count != (INDEX_BITS + 1)'(DEPTH);

  // Entries, clock gated
  persist_t push_entry;

  assign push_entry = '{
    write: push_write,
    bucket: push_bucket,
    position: push_position,
    fingerprint: push_fingerprint,
    version: push_version,
    pointer: push_pointer,
    tag: push_tag,
    opcode: push_opcode,
    status: push_status,
    more: push_more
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
  logic [INDEX_BITS-1:0] answered;
  logic outstanding;
  logic outstanding_full;
  logic [$clog2(DEPTH+1)-1:0] outstanding_free_unused;

  kvu_fifo #(
    .WIDTH(INDEX_BITS),
    .DEPTH(DEPTH)
  ) u_outstanding (
    .clk      (clk),
    .rst      (rst),
    .push     (issue_send),
    .push_data(issue),
    .pop      (wt_resp_valid),
    .pop_data (answered),
    .not_empty(outstanding),
    .full     (outstanding_full),
    .free     (outstanding_free_unused)
  );

  // Retire at the head
  logic head_write;
  logic head_error;
  logic completion_room;
  logic retire;
  cpl_t retire_completion;

  assign head_write = entries[head].write;
  assign head_error = head_write && failed[head];
  assign completion_room = {1'b0, completion_free} >= {2'b00, new_in_flight} + 5'd2;
  assign retire = valid[head] && issued[head] && (!head_write || responded[head])
      && !direct_valid && completion_room && !(head_error && invalidate_request);

  always_comb begin
    retire_completion = '0;
    retire_completion.tag = entries[head].tag;
    retire_completion.opcode = {2'b00, entries[head].opcode};
    retire_completion.status = entries[head].status;
    retire_completion.bucket = entries[head].bucket;
    if (head_error) begin
      retire_completion.status = ST_ERROR;
    end else begin
      retire_completion.position = entries[head].position;
      retire_completion.version = entries[head].version;
      retire_completion.pointer = entries[head].pointer;
      retire_completion.more = entries[head].more;
    end
    if (entries[head].status == ST_MALFORMED) begin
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
    if (wt_resp_valid) begin
      responded[answered] <= 1'b1;
      failed[answered] <= wt_resp != RESP_OKAY;
    end
  end

  // Set invalidate after a failed write-through
  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_request <= 1'b0;
      error_event <= 1'b0;
    end else begin
      if (retire && head_error) begin
        invalidate_request <= 1'b1;
      end else if (invalidate_grant) begin
        invalidate_request <= 1'b0;
      end
      error_event <= retire && head_error;
    end
  end

  always_ff @(posedge clk) begin
    if (retire && head_error) begin
      invalidate_set <= entries[head].bucket[SET_BITS-1:0];
    end
  end

  assign write_retired = retire && head_write;

  // Completion output
  logic output_not_empty;
  logic output_full;

  kvu_fifo #(
    .WIDTH(128),
    .DEPTH(8)
  ) u_completions (
    .clk      (clk),
    .rst      (rst),
    .push     (direct_valid || retire),
    .push_data(direct_valid ? direct_completion : retire_completion),
    .pop      (cpl_valid && cpl_ready),
    .pop_data (cpl_data),
    .not_empty(output_not_empty),
    .full     (output_full),
    .free     (completion_free)
  );

  // The admission credit keeps room for every stage-6 completion
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(output_full && (direct_valid || retire)));
      assert (!(outstanding_full && issue_send));
      assert (!(wt_resp_valid && !outstanding));
    end
  end

  assign cpl_valid = output_not_empty;
  assign empty = count == '0 && !wt_valid && !output_not_empty && !outstanding;

endmodule

// Commit: takes one finished entry at a time and ends its request.
// A PUT first reads its log write's status, which can turn it into MALFORMED or ERROR. A
// slot change takes one stage-3 cycle and pushes its write-through into the persist queue
// in the same cycle; any other outcome pushes a completion marker. The entry is released
// the cycle after the push, so a later lookup of the bucket finds the push in the queue.
// A slot change whose bucket still has a write-through pending is parked in its entry
// until that write-through retires, and an entry restarted meanwhile is dropped here.
module kvu_commit
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // entry port
  input  logic [INFLIGHT_ENTRIES-1:0] ready_vector,
  output logic [ENTRY_BITS-1:0] entry_select,
  input  logic [1:0] entry_opcode,
  input  logic [15:0] entry_tag,
  input  logic [BUCKET_BITS-1:0] entry_bucket,
  input  logic [FP_BITS-1:0] entry_fingerprint,
  input  logic [POINTER_BITS-1:0] entry_log_ptr,
  input  logic [SEQ_BITS-1:0] entry_log_seq,
  input  logic [2:0] entry_position,
  input  logic [VERSION_BITS-1:0] entry_version,
  input  logic [POINTER_BITS-1:0] entry_pointer,
  input  logic entry_more,
  input  logic [3:0] entry_status,
  input  logic entry_write,
  input  logic entry_present,
  input  logic entry_way,
  input  logic restart_valid,
  input  logic [ENTRY_BITS-1:0] restart_entry,
  output logic park_valid,
  output logic marker_push,

  // log status
  output logic [SEQ_BITS-1:0] log_query_seq,
  input  logic [1:0] log_query_status,

  // replaced ways in stage 3
  input  logic [1:0] s_evict_ways,
  input  logic [SET_BITS-1:0] s_write_set,

  // stage-3 write
  output logic commit_request,
  output logic [BUCKET_BITS-1:0] commit_bucket,
  output logic [2:0] commit_position,
  output logic [63:0] commit_word,
  output logic commit_present,
  output logic commit_way,
  input  logic commit_grant,

  // persist queue
  output logic [BUCKET_BITS-1:0] pending_query_bucket,
  input  logic pending_match,
  input  logic [$clog2(PERSIST_DEPTH)-1:0] pending_match_index,
  output logic push_valid,
  output logic push_write,
  output logic [BUCKET_BITS-1:0] push_bucket,
  output logic [2:0] push_position,
  output logic [FP_BITS-1:0] push_fingerprint,
  output logic [VERSION_BITS-1:0] push_version,
  output logic [POINTER_BITS-1:0] push_pointer,
  output logic [15:0] push_tag,
  output logic [1:0] push_opcode,
  output logic [3:0] push_status,
  output logic push_more,
  output logic push_depends,
  output logic [$clog2(PERSIST_DEPTH)-1:0] push_depend_index,
  input  logic persist_space,

  // release
  output logic release_valid,
  output logic [ENTRY_BITS-1:0] release_entry,
  output logic release_put,
  output logic busy
);

  localparam logic [2:0] PH_IDLE = 3'd0;
  localparam logic [2:0] PH_LOAD = 3'd1;
  localparam logic [2:0] PH_QUERY = 3'd2;
  localparam logic [2:0] PH_DECIDE = 3'd3;
  localparam logic [2:0] PH_READY = 3'd4;
  localparam logic [2:0] PH_RELEASE = 3'd5;

  logic [2:0] phase;
  logic [ENTRY_BITS-1:0] pick;

  logic [1:0] opcode;
  logic [15:0] tag;
  logic [FP_BITS-1:0] fingerprint;
  logic [POINTER_BITS-1:0] log_ptr;
  logic [2:0] position;
  logic [VERSION_BITS-1:0] version;
  logic [POINTER_BITS-1:0] pointer;
  logic more;
  logic [3:0] status;
  logic write;
  logic present;
  logic way;
  logic final_write;
  logic [3:0] final_status;

  logic is_put;
  logic evict_hit;
  logic aborted;
  logic write_pending;
  logic [$clog2(PERSIST_DEPTH)-1:0] pending_index;
  logic pushed;

  assign is_put = opcode == OP_PUT[1:0];
  assign evict_hit = s_evict_ways[way] && s_write_set == commit_bucket[SET_BITS-1:0];
  assign park_valid = phase == PH_READY && !aborted && final_write && write_pending;
  assign marker_push = phase == PH_READY && !aborted && !final_write && persist_space;
  assign pushed = marker_push || (phase == PH_READY && !aborted && final_write && commit_grant);

  // Round-robin pick
  // The search starts above the last entry taken. A fixed order would let low entries that
  // refill while the persist queue is full keep a high entry waiting for as long as they last.
  logic [INFLIGHT_ENTRIES-1:0] above_pick;
  logic [INFLIGHT_ENTRIES-1:0] ready_above;
  logic [ENTRY_BITS-1:0] next_pick;

  always_comb begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      above_pick[entry] = ENTRY_BITS'(entry) > pick;
    end
    ready_above = ready_vector & above_pick;
    next_pick = '0;
    for (int entry = INFLIGHT_ENTRIES - 1; entry >= 0; entry--) begin
      if (ready_vector[entry]) begin
        next_pick = ENTRY_BITS'(entry);
      end
    end
    for (int entry = INFLIGHT_ENTRIES - 1; entry >= 0; entry--) begin
      if (ready_above[entry]) begin
        next_pick = ENTRY_BITS'(entry);
      end
    end
  end

  // Phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_IDLE;
      pick <= '0;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (ready_vector != '0 && !restart_valid) begin
            phase <= PH_LOAD;
            pick <= next_pick;
          end
        end
        PH_LOAD: phase <= PH_QUERY;
        PH_QUERY: phase <= PH_DECIDE;
        PH_DECIDE: phase <= PH_READY;
        PH_READY: begin
          if (pushed) begin
            phase <= PH_RELEASE;
          end else if (aborted || park_valid) begin
            phase <= PH_IDLE;
          end
        end
        default: phase <= PH_IDLE;
      endcase
    end
  end

  assign entry_select = pick;

  // Entry copy
  logic copy_clk;

  kvu_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (phase == PH_LOAD),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    opcode <= entry_opcode;
    tag <= entry_tag;
    commit_bucket <= entry_bucket;
    fingerprint <= entry_fingerprint;
    log_ptr <= entry_log_ptr;
    log_query_seq <= entry_log_seq;
    position <= entry_position;
    version <= entry_version;
    pointer <= entry_pointer;
    more <= entry_more;
    status <= entry_status;
    write <= entry_write;
    way <= entry_way;
  end

  // The bucket can lose its way while the commit waits
  always_ff @(posedge clk) begin
    if (phase == PH_LOAD) begin
      present <= entry_present && !(s_evict_ways[entry_way]
          && s_write_set == entry_bucket[SET_BITS-1:0]);
    end else if (evict_hit) begin
      present <= 1'b0;
    end
  end

  // Entry restarted by a failed write-through of its bucket
  always_ff @(posedge clk) begin
    if (rst) begin
      aborted <= 1'b0;
    end else if (phase == PH_IDLE) begin
      aborted <= 1'b0;
    end else if (restart_valid && restart_entry == pick) begin
      aborted <= 1'b1;
    end
  end

  // Write-through of the bucket still pending, from the previous cycle
  assign pending_query_bucket = commit_bucket;

  always_ff @(posedge clk) begin
    write_pending <= pending_match;
    pending_index <= pending_match_index;
  end

  // Outcome, with the log status of a PUT (bit 0 malformed, bit 1 error)
  always_ff @(posedge clk) begin
    if (phase == PH_DECIDE) begin
      if (is_put && log_query_status[0]) begin
        final_write <= 1'b0;
        final_status <= ST_MALFORMED;
      end else if (is_put && log_query_status[1]) begin
        final_write <= 1'b0;
        final_status <= ST_ERROR;
      end else begin
        final_write <= write;
        final_status <= status;
      end
    end
  end

  // Slot word
  logic [VERSION_BITS-1:0] new_version;
  logic [POINTER_BITS-1:0] new_pointer;
  logic [FP_BITS-1:0] new_fingerprint;

  assign new_version = version + 12'd1;
  assign new_pointer = is_put ? log_ptr : '0;
  assign new_fingerprint = is_put ? fingerprint : '0;

  assign commit_request = phase == PH_READY && !aborted && final_write && !write_pending;
  assign commit_position = position;
  assign commit_word = {new_pointer, new_version, new_fingerprint};
  assign commit_present = present && !evict_hit;
  assign commit_way = way;

  // Persist queue entry
  assign push_valid = pushed;
  assign push_write = final_write;
  assign push_bucket = commit_bucket;
  assign push_fingerprint = new_fingerprint;
  assign push_tag = tag;
  assign push_opcode = opcode;
  assign push_status = final_status;
  assign push_depends = write_pending;
  assign push_depend_index = pending_index;

  always_comb begin
    push_position = '0;
    push_version = '0;
    push_pointer = '0;
    push_more = 1'b0;
    if (final_write) begin
      push_position = position;
      push_version = new_version;
      push_pointer = new_pointer;
    end else if (final_status == ST_OK) begin
      push_position = position;
      push_version = version;
      push_pointer = pointer;
      push_more = more;
    end
  end

  // Release
  assign release_valid = phase == PH_RELEASE;
  assign release_entry = pick;
  assign release_put = release_valid && is_put;
  assign busy = phase != PH_IDLE;

endmodule

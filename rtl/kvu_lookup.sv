// Lookup core: bucket cache, in-flight table, retry queue, key check, commit and persist queue.
// Requests from the hash enter stage 3 when the arbiter admits them, read all 18 cache
// SRAMs, and are settled in stage 5 against the in-flight table. Entries then read headers
// and fills over the AR queue, commit through stage 3, and complete through the persist
// queue, so that each bucket's completions leave in arrival order.
module kvu_lookup
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // new requests
  input  logic new_valid,
  input  req_ctx_t new_ctx,
  output logic new_ready,

  // configuration
  input  logic [47:0] cfg_table_base,
  input  logic [7:0] cfg_retry_limit,
  input  logic sweep_start,
  output logic sweep_busy,
  output logic lookup_idle,

  // read requests
  output logic ar_push,
  output logic [5:0] ar_id,
  output logic [47:0] ar_addr,
  output logic [7:0] ar_len,
  input  logic [3:0] ar_free,

  // read data
  input  logic r_valid,
  input  logic [5:0] r_id,
  input  logic [255:0] r_data,
  input  logic [1:0] r_resp,
  input  logic r_last,
  output logic r_ready,

  // slot write-through
  output logic wt_valid,
  output logic [47:0] wt_addr,
  output logic [63:0] wt_word,
  input  logic wt_ready,
  input  logic wt_resp_valid,
  input  logic [1:0] wt_resp,

  // log status
  output logic [SEQ_BITS-1:0] log_query_seq,
  input  logic [1:0] log_query_status,
  input  logic [SEQ_BITS-1:0] log_done_seq,

  // completions
  output logic cpl_valid,
  output logic [127:0] cpl_data,
  input  logic cpl_ready,

  output logic error_event
);

  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES);
  localparam logic [1:0] KIND_NEW = 2'd1;
  localparam logic [1:0] KIND_EWL = 2'd2;

  // Arbiter
  logic grant_sweep;
  logic grant_fill;
  logic grant_invalidate;
  logic grant_commit;
  logic grant_reissue;
  logic grant_hold;
  logic grant_new;
  logic [SET_BITS-1:0] sweep_set;
  logic [2:0] lookups_in_flight;
  logic [2:0] new_in_flight;

  // Stage 3 and 4
  logic s_write;
  logic [SET_BITS-1:0] s_write_set;
  logic [1:0] s_evict_ways;
  logic s_valid;
  logic s_new;
  logic r_lookup_valid;
  logic [1:0] r_kind;
  logic [ENTRY_BITS-1:0] r_entry;
  logic [5:0] r_row;
  req_ctx_t r_ctx;
  logic [3:0] r_first_pos;
  logic r_stale;
  logic [1:0][33:0] tag_q;
  logic [1:0][SLOTS-1:0][63:0] slot_q;
  logic r_new;

  // Stage 5 and 6
  logic c_valid;
  logic c_new;
  req_ctx_t c_ctx;
  logic c_allocate;
  logic c_handover;
  logic [ENTRY_BITS-1:0] c_entry;
  logic c_join_wait;
  logic c_join_ewl;
  logic [5:0] c_row;
  logic c_free_row;
  logic c_ewl_decided;
  logic d_valid;
  logic d_new;
  logic d_update;
  logic [ENTRY_BITS-1:0] d_entry;
  logic d_to_reissue;
  logic d_to_fill_block;
  logic d_to_fill_wait;
  logic d_to_header_wait;
  logic d_to_finish;
  logic [2:0] d_position;
  logic [VERSION_BITS-1:0] d_version;
  logic [POINTER_BITS-1:0] d_pointer;
  logic d_more;
  logic [3:0] d_status;
  logic d_commit;
  logic d_present;
  logic d_way;
  logic d_retries_load;
  logic [7:0] d_retries;
  logic d_completion_valid;
  logic [127:0] d_completion;
  logic d_row_write;
  logic [5:0] d_row;
  req_ctx_t d_ctx;

  // In-flight table
  logic match_any;
  logic [ENTRY_BITS-1:0] match_entry;
  logic free_any;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [ENTRY_BITS:0] free_count;
  logic reissue_valid;
  logic [ENTRY_BITS-1:0] reissue_entry;
  req_ctx_t reissue_ctx;
  logic [3:0] reissue_search_from;
  logic [ENTRY_BITS-1:0] key_entry;
  logic [127:0] key_value;
  logic [INFLIGHT_ENTRIES-1:0] ready_vector;
  logic [ENTRY_BITS-1:0] commit_entry;
  logic [1:0] entry_opcode;
  logic [15:0] entry_tag;
  logic [BUCKET_BITS-1:0] entry_bucket;
  logic [FP_BITS-1:0] entry_fingerprint;
  logic [POINTER_BITS-1:0] entry_log_ptr;
  logic [SEQ_BITS-1:0] entry_log_seq;
  logic [2:0] entry_position;
  logic [VERSION_BITS-1:0] entry_version;
  logic [POINTER_BITS-1:0] entry_pointer;
  logic entry_more;
  logic [3:0] entry_status;
  logic entry_write;
  logic entry_present;
  logic entry_way;
  logic release_valid;
  logic [ENTRY_BITS-1:0] release_entry;
  logic release_put;
  logic handover_start;
  logic [ENTRY_BITS-1:0] handover_entry;
  logic table_busy;

  // Retry queue
  logic row_available;
  logic [5:0] next_row;
  logic [INFLIGHT_ENTRIES-1:0] wait_nonempty;
  logic ewl_busy;
  logic hold_valid;
  logic [1:0] hold_kind;
  logic [ENTRY_BITS-1:0] hold_entry;
  logic [5:0] hold_row;
  req_ctx_t hold_ctx;
  logic retry_empty;

  // Fill buffer and key check
  logic r_fill;
  logic [INFLIGHT_ENTRIES-1:0] fill_vector;
  logic [ENTRY_BITS-1:0] capture_entry;
  logic [BUCKET_BITS-1:0] capture_bucket;
  logic capture_present;
  logic capture_way;
  logic [ENTRY_BITS-1:0] install_entry;
  logic install_fill_ok;
  logic install_present;
  logic install_way;
  logic fill_request;
  logic fill_first;
  logic fill_write;
  logic fill_error;
  logic [1:0] fill_held_ways;
  logic [BUCKET_BITS-1:0] fill_bucket;
  logic fill_present;
  logic fill_way;
  logic [3:0][63:0] fill_slots;
  logic s_fill;
  logic s_fill_first;
  logic s_fill_written;
  logic s_fill_error;
  logic [ENTRY_BITS-1:0] s_fill_entry;
  logic s_fill_way;
  logic key_result_valid;
  logic [ENTRY_BITS-1:0] key_result_entry;
  logic key_equal;
  logic key_error;
  logic key_error_event;

  // Commit and persist queue
  logic commit_request;
  logic [BUCKET_BITS-1:0] commit_bucket;
  logic [2:0] commit_position;
  logic [63:0] commit_word;
  logic commit_present;
  logic commit_way;
  logic push_valid;
  logic push_write;
  logic [BUCKET_BITS-1:0] push_bucket;
  logic [2:0] push_position;
  logic [FP_BITS-1:0] push_fingerprint;
  logic [VERSION_BITS-1:0] push_version;
  logic [POINTER_BITS-1:0] push_pointer;
  logic [15:0] push_tag;
  logic [1:0] push_opcode;
  logic [3:0] push_status;
  logic push_more;
  logic persist_space;
  logic persist_match_any;
  logic persist_match_write;
  logic invalidate_request;
  logic [SET_BITS-1:0] invalidate_set;
  logic write_retired;
  logic [3:0] completion_free;
  logic persist_error_event;
  logic persist_empty;
  logic commit_busy;
  logic [BUCKET_BITS-1:0] pending_query_bucket;
  logic pending_match;
  logic [$clog2(PERSIST_DEPTH)-1:0] pending_match_index;
  logic push_depends;
  logic [$clog2(PERSIST_DEPTH)-1:0] push_depend_index;
  logic [BUCKET_BITS-1:0] retired_bucket;
  logic park_valid;
  logic marker_push;
  logic restart_valid;
  logic [ENTRY_BITS-1:0] restart_entry;

  logic wake_event;

  // Lookups between stage 3 and stage 6, for the read and completion credits
  assign r_new = r_lookup_valid && (r_kind == KIND_NEW || r_kind == KIND_EWL);
  assign lookups_in_flight = 3'(s_valid) + 3'(r_lookup_valid) + 3'(c_valid) + 3'(d_valid);
  assign new_in_flight = 3'(s_new) + 3'(r_new) + 3'(c_new) + 3'(d_new);
  assign grant_new = new_valid && new_ready;

  kvu_stage3_arbiter u_arbiter (
    .clk               (clk),
    .rst               (rst),
    .sweep_start       (sweep_start),
    .fill_request      (fill_request),
    .invalidate_request(invalidate_request),
    .commit_request    (commit_request),
    .reissue_request   (reissue_valid),
    .hold_request      (hold_valid),
    .new_valid         (new_valid),
    .new_put           (new_ctx.opcode == OP_PUT[1:0]),
    .new_log_group     (new_ctx.log_seq[SEQ_BITS-1:5]),
    .release_put       (release_put),
    .release_log_group (log_query_seq[SEQ_BITS-1:5]),
    .persist_space     (persist_space),
    .row_available     (row_available),
    .ewl_busy          (ewl_busy),
    .free_any          (free_any),
    .ar_free           (ar_free),
    .lookups_in_flight (lookups_in_flight),
    .new_in_flight     (new_in_flight),
    .completion_free   (completion_free),
    .grant_sweep       (grant_sweep),
    .grant_fill        (grant_fill),
    .grant_invalidate  (grant_invalidate),
    .grant_commit      (grant_commit),
    .grant_reissue     (grant_reissue),
    .grant_hold        (grant_hold),
    .new_ready         (new_ready),
    .sweep_busy        (sweep_busy),
    .sweep_set         (sweep_set)
  );

  kvu_bucket_cache #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_cache (
    .clk                (clk),
    .rst                (rst),
    .grant_sweep        (grant_sweep),
    .grant_fill         (grant_fill),
    .grant_invalidate   (grant_invalidate),
    .grant_commit       (grant_commit),
    .grant_reissue      (grant_reissue),
    .grant_hold         (grant_hold),
    .grant_new          (grant_new),
    .sweep_set          (sweep_set),
    .fill_first         (fill_first),
    .fill_write         (fill_write),
    .fill_error         (fill_error),
    .fill_entry         (install_entry),
    .fill_bucket        (fill_bucket),
    .fill_present       (fill_present),
    .fill_way           (fill_way),
    .fill_slots         (fill_slots),
    .fill_held_ways     (fill_held_ways),
    .invalidate_set     (invalidate_set),
    .commit_bucket      (commit_bucket),
    .commit_position    (commit_position),
    .commit_word        (commit_word),
    .commit_present     (commit_present),
    .commit_way         (commit_way),
    .new_ctx            (new_ctx),
    .new_row            (next_row),
    .hold_ctx           (hold_ctx),
    .hold_kind          (hold_kind),
    .hold_entry         (hold_entry),
    .hold_row           (hold_row),
    .reissue_ctx        (reissue_ctx),
    .reissue_entry      (reissue_entry),
    .reissue_search_from(reissue_search_from),
    .s_write            (s_write),
    .s_write_set        (s_write_set),
    .s_evict_ways       (s_evict_ways),
    .s_valid            (s_valid),
    .s_new              (s_new),
    .s_fill             (s_fill),
    .s_fill_first       (s_fill_first),
    .s_fill_written     (s_fill_written),
    .s_fill_error       (s_fill_error),
    .s_fill_entry       (s_fill_entry),
    .s_fill_way         (s_fill_way),
    .r_valid            (r_lookup_valid),
    .r_kind             (r_kind),
    .r_entry            (r_entry),
    .r_row              (r_row),
    .r_ctx              (r_ctx),
    .r_first_pos        (r_first_pos),
    .r_stale            (r_stale),
    .tag_q              (tag_q),
    .slot_q             (slot_q)
  );

  kvu_slot_select #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_select (
    .clk               (clk),
    .rst               (rst),
    .r_valid           (r_lookup_valid),
    .r_kind            (r_kind),
    .r_entry           (r_entry),
    .r_row             (r_row),
    .r_ctx             (r_ctx),
    .r_first_pos       (r_first_pos),
    .r_stale           (r_stale),
    .r_persist_any     (persist_match_any),
    .r_persist_write   (persist_match_write),
    .tag_q             (tag_q),
    .slot_q            (slot_q),
    .s_write           (s_write),
    .s_write_set       (s_write_set),
    .match_any         (match_any),
    .free_any          (free_any),
    .free_entry        (free_entry),
    .ewl_busy          (ewl_busy),
    .wake_event        (wake_event),
    .cfg_table_base    (cfg_table_base[47:6]),
    .cfg_retry_limit   (cfg_retry_limit),
    .c_valid           (c_valid),
    .c_new             (c_new),
    .c_ctx             (c_ctx),
    .c_allocate        (c_allocate),
    .c_handover        (c_handover),
    .c_entry           (c_entry),
    .c_join_wait       (c_join_wait),
    .c_join_ewl        (c_join_ewl),
    .c_row             (c_row),
    .c_free_row        (c_free_row),
    .c_ewl_decided     (c_ewl_decided),
    .d_valid           (d_valid),
    .d_new             (d_new),
    .d_update          (d_update),
    .d_entry           (d_entry),
    .d_to_reissue      (d_to_reissue),
    .d_to_fill_block   (d_to_fill_block),
    .d_to_fill_wait    (d_to_fill_wait),
    .d_to_header_wait  (d_to_header_wait),
    .d_to_finish       (d_to_finish),
    .d_position        (d_position),
    .d_version         (d_version),
    .d_pointer         (d_pointer),
    .d_more            (d_more),
    .d_status          (d_status),
    .d_commit          (d_commit),
    .d_present         (d_present),
    .d_way             (d_way),
    .d_retries_load    (d_retries_load),
    .d_retries         (d_retries),
    .ar_push           (ar_push),
    .ar_id             (ar_id),
    .ar_addr           (ar_addr),
    .ar_len            (ar_len),
    .d_completion_valid(d_completion_valid),
    .d_completion      (d_completion),
    .d_row_write       (d_row_write),
    .d_row             (d_row),
    .d_ctx             (d_ctx)
  );

  kvu_inflight_table #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_table (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .r_valid            (r_lookup_valid),
    .r_bucket           (r_ctx.bucket),
    .match_any          (match_any),
    .match_entry        (match_entry),
    .free_any           (free_any),
    .free_entry         (free_entry),
    .free_count         (free_count),
    .c_allocate         (c_allocate),
    .c_handover         (c_handover),
    .c_entry            (c_entry),
    .c_ctx              (c_ctx),
    .c_join_wait        (c_join_wait),
    .reissue_valid      (reissue_valid),
    .reissue_entry      (reissue_entry),
    .reissue_ctx        (reissue_ctx),
    .reissue_search_from(reissue_search_from),
    .grant_reissue      (grant_reissue),
    .d_update           (d_update),
    .d_entry            (d_entry),
    .d_to_reissue       (d_to_reissue),
    .d_to_fill_block    (d_to_fill_block),
    .d_to_fill_wait     (d_to_fill_wait),
    .d_to_header_wait   (d_to_header_wait),
    .d_to_finish        (d_to_finish),
    .d_position         (d_position),
    .d_version          (d_version),
    .d_pointer          (d_pointer),
    .d_more             (d_more),
    .d_status           (d_status),
    .d_commit           (d_commit),
    .d_present          (d_present),
    .d_way              (d_way),
    .d_retries_load     (d_retries_load),
    .d_retries          (d_retries),
    .s_evict_ways       (s_evict_ways),
    .s_write_set        (s_write_set),
    .key_entry          (key_entry),
    .key_value          (key_value),
    .key_result_valid   (key_result_valid),
    .key_result_entry   (key_result_entry),
    .key_equal          (key_equal),
    .key_error          (key_error),
    .fill_vector        (fill_vector),
    .capture_entry      (capture_entry),
    .capture_bucket     (capture_bucket),
    .capture_present    (capture_present),
    .capture_way        (capture_way),
    .install_entry      (install_entry),
    .install_fill_ok    (install_fill_ok),
    .install_present    (install_present),
    .install_way        (install_way),
    .install_set        (fill_bucket[SET_BITS-1:0]),
    .install_held_ways  (fill_held_ways),
    .s_fill             (s_fill),
    .s_fill_first       (s_fill_first),
    .s_fill_written     (s_fill_written),
    .s_fill_error       (s_fill_error),
    .s_fill_entry       (s_fill_entry),
    .s_fill_way         (s_fill_way),
    .wake_event         (wake_event),
    .retired_bucket     (retired_bucket),
    .write_failed       (persist_error_event),
    .log_done_seq       (log_done_seq),
    .ready_vector       (ready_vector),
    .commit_entry       (commit_entry),
    .commit_opcode      (entry_opcode),
    .commit_tag         (entry_tag),
    .commit_bucket      (entry_bucket),
    .commit_fingerprint (entry_fingerprint),
    .commit_log_ptr     (entry_log_ptr),
    .commit_log_seq     (entry_log_seq),
    .commit_position    (entry_position),
    .commit_version     (entry_version),
    .commit_pointer     (entry_pointer),
    .commit_more        (entry_more),
    .commit_status      (entry_status),
    .commit_write       (entry_write),
    .commit_present     (entry_present),
    .commit_way         (entry_way),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .marker_push        (marker_push),
    .park_valid         (park_valid),
    .restart_valid      (restart_valid),
    .restart_entry      (restart_entry),
    .wait_nonempty      (wait_nonempty),
    .handover_start     (handover_start),
    .handover_entry     (handover_entry),
    .busy               (table_busy)
  );

  kvu_retry_queue #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_retry (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .row_take      (grant_new),
    .row_available (row_available),
    .next_row      (next_row),
    .c_join_wait   (c_join_wait),
    .c_join_entry  (match_entry),
    .c_join_ewl    (c_join_ewl),
    .c_row         (c_row),
    .c_free_row    (c_free_row),
    .c_ewl_decided (c_ewl_decided),
    .d_row_write   (d_row_write),
    .d_row         (d_row),
    .d_ctx         (d_ctx),
    .handover_start(handover_start),
    .handover_entry(handover_entry),
    .entry_free_count(free_count),
    .wait_nonempty (wait_nonempty),
    .ewl_busy      (ewl_busy),
    .hold_valid    (hold_valid),
    .hold_kind     (hold_kind),
    .hold_entry    (hold_entry),
    .hold_row      (hold_row),
    .hold_ctx      (hold_ctx),
    .hold_take     (grant_hold),
    .empty         (retry_empty)
  );

  kvu_fill_buffer #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_fill (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .r_valid             (r_valid),
    .r_id                (r_id),
    .r_data              (r_data),
    .r_resp              (r_resp),
    .r_last              (r_last),
    .fill_vector         (fill_vector),
    .r_fill              (r_fill),
    .capture_entry       (capture_entry),
    .capture_bucket      (capture_bucket),
    .capture_present     (capture_present),
    .capture_way         (capture_way),
    .install_entry       (install_entry),
    .entry_fill_ok       (install_fill_ok),
    .entry_present       (install_present),
    .entry_way           (install_way),
    .s_evict_ways        (s_evict_ways),
    .s_write_set         (s_write_set),
    .s_fill_first_written(s_fill && s_fill_first && s_fill_written),
    .s_fill_entry        (s_fill_entry),
    .s_fill_way          (s_fill_way),
    .install_request     (fill_request),
    .install_first       (fill_first),
    .install_write       (fill_write),
    .install_error       (fill_error),
    .install_bucket      (fill_bucket),
    .install_present     (fill_present),
    .install_way         (fill_way),
    .install_slots       (fill_slots),
    .install_grant       (grant_fill)
  );

  kvu_key_check #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_keycheck (
    .clk         (clk),
    .rst         (rst),
    .r_valid     (r_valid),
    .r_id        (r_id),
    .r_key       (r_data[255:128]),
    .r_resp      (r_resp),
    .r_fill      (r_fill),
    .key_entry   (key_entry),
    .key_value   (key_value),
    .result_valid(key_result_valid),
    .result_entry(key_result_entry),
    .equal       (key_equal),
    .error       (key_error),
    .error_event (key_error_event)
  );

  kvu_commit #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_commit (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ready_vector     (ready_vector),
    .entry_select     (commit_entry),
    .entry_opcode     (entry_opcode),
    .entry_tag        (entry_tag),
    .entry_bucket     (entry_bucket),
    .entry_fingerprint(entry_fingerprint),
    .entry_log_ptr    (entry_log_ptr),
    .entry_log_seq    (entry_log_seq),
    .entry_position   (entry_position),
    .entry_version    (entry_version),
    .entry_pointer    (entry_pointer),
    .entry_more       (entry_more),
    .entry_status     (entry_status),
    .entry_write      (entry_write),
    .entry_present    (entry_present),
    .entry_way        (entry_way),
    .restart_valid    (restart_valid),
    .restart_entry    (restart_entry),
    .park_valid       (park_valid),
    .marker_push      (marker_push),
    .log_query_seq    (log_query_seq),
    .log_query_status (log_query_status),
    .s_evict_ways     (s_evict_ways),
    .s_write_set      (s_write_set),
    .commit_request   (commit_request),
    .commit_bucket    (commit_bucket),
    .commit_position  (commit_position),
    .commit_word      (commit_word),
    .commit_present   (commit_present),
    .commit_way       (commit_way),
    .commit_grant     (grant_commit),
    .pending_query_bucket(pending_query_bucket),
    .pending_match    (pending_match),
    .pending_match_index(pending_match_index),
    .push_valid       (push_valid),
    .push_write       (push_write),
    .push_bucket      (push_bucket),
    .push_position    (push_position),
    .push_fingerprint (push_fingerprint),
    .push_version     (push_version),
    .push_pointer     (push_pointer),
    .push_tag         (push_tag),
    .push_opcode      (push_opcode),
    .push_status      (push_status),
    .push_more        (push_more),
    .push_depends     (push_depends),
    .push_depend_index(push_depend_index),
    .persist_space    (persist_space),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .release_put      (release_put),
    .busy             (commit_busy)
  );

  kvu_persist_queue u_persist (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_table_base    (cfg_table_base[47:6]),
    .push_valid        (push_valid),
    .push_write        (push_write),
    .push_bucket       (push_bucket),
    .push_position     (push_position),
    .push_fingerprint  (push_fingerprint),
    .push_version      (push_version),
    .push_pointer      (push_pointer),
    .push_tag          (push_tag),
    .push_opcode       (push_opcode),
    .push_status       (push_status),
    .push_more         (push_more),
    .push_depends      (push_depends),
    .push_depend_index (push_depend_index),
    .space             (persist_space),
    .query_bucket      (r_ctx.bucket),
    .match_any         (persist_match_any),
    .match_write       (persist_match_write),
    .commit_query_bucket(pending_query_bucket),
    .commit_match      (pending_match),
    .commit_match_index(pending_match_index),
    .wt_valid          (wt_valid),
    .wt_addr           (wt_addr),
    .wt_word           (wt_word),
    .wt_ready          (wt_ready),
    .wt_resp_valid     (wt_resp_valid),
    .wt_resp           (wt_resp),
    .invalidate_request(invalidate_request),
    .invalidate_set    (invalidate_set),
    .invalidate_grant  (grant_invalidate),
    .write_retired     (write_retired),
    .retired_bucket    (retired_bucket),
    .direct_valid      (d_completion_valid),
    .direct_completion (d_completion),
    .new_in_flight     (new_in_flight),
    .completion_free   (completion_free),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .cpl_ready         (cpl_ready),
    .error_event       (persist_error_event),
    .empty             (persist_empty)
  );

  // The table base is 64-byte aligned
  logic [5:0] table_base_low_unused;

  assign table_base_low_unused = cfg_table_base[5:0];

  // Read beats are always taken: fills have reserved buffers and the key check never stalls
  assign r_ready = 1'b1;

  // Wake-ups for fills and commits that waited on a write-through
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_event <= 1'b0;
      error_event <= 1'b0;
      lookup_idle <= 1'b0;
    end else begin
      wake_event <= write_retired;
      error_event <= (s_fill && s_fill_error) || key_error_event || persist_error_event;
      lookup_idle <= !new_valid && !s_valid && !r_lookup_valid && !c_valid && !d_valid && !table_busy
          && retry_empty && persist_empty && !commit_busy && !fill_request;
    end
  end

endmodule

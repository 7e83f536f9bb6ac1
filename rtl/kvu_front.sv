// Front of the engine, which parses and hashes requests and keeps the AXI ports, the log writer, the completion output and the configuration.
// Requests leave toward the lookup hashed and, for PUTs, with their log space
// allocated. The lookup's reads, write-throughs and completions go out through
// the ports kept here.
module kvu_front
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // request stream
  input  logic req_tvalid,
  output logic req_tready,
  input  logic [255:0] req_tdata,
  input  logic req_tlast,

  // completion stream
  output logic cpl_tvalid,
  input  logic cpl_tready,
  output logic [127:0] cpl_tdata,
  output logic cpl_tlast,

  // AXI4 master
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [5:0] m_axi_awid,
  output logic [47:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [5:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [5:0] m_axi_arid,
  output logic [47:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [5:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  // configuration crossing
  input  logic xfer_req,
  input  config_t xfer_data,
  input  logic xfer_new,
  output logic xfer_ack,
  output logic refresh_want,
  output logic sticky_error,

  // lookup: new requests
  output logic new_valid,
  input  logic new_ready,
  output req_ctx_t new_ctx,

  // lookup: configuration and sweep
  output logic [47:0] cfg_table_base,
  output logic [7:0] cfg_retry_limit,
  output logic sweep_start,
  input  logic sweep_busy,
  input  logic lookup_idle,

  // lookup: reads
  input  logic ar_push,
  input  logic [5:0] ar_id,
  input  logic [47:0] ar_addr,
  input  logic [7:0] ar_len,
  output logic [3:0] ar_free,
  output logic r_valid,
  input  logic r_ready,
  output logic [5:0] r_id,
  output logic [255:0] r_data,
  output logic [1:0] r_resp,
  output logic r_last,

  // lookup: slot write-throughs
  input  logic wt_valid,
  output logic wt_ready,
  input  logic [47:0] wt_addr,
  input  logic [63:0] wt_word,
  output logic wt_resp_valid,
  output logic [1:0] wt_resp,

  // lookup: log status
  input  logic [SEQ_BITS-1:0] log_query_seq,
  output logic [1:0] log_query_status,
  output logic [SEQ_BITS-1:0] log_done_seq,

  // lookup: completions and errors
  input  logic cpl_valid,
  output logic cpl_ready,
  input  logic [127:0] cpl_data,
  input  logic error_event
);

  // configuration
  logic port_open;
  logic front_idle;
  logic [63:0] hash_seed;
  logic [5:0] table_bits;
  logic log_open;
  logic log_restart;
  logic [40:0] log_start_unit;
  logic [40:0] log_end_unit;
  logic log_error;

  kvu_config_core u_config (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .xfer_req      (xfer_req),
    .xfer_data     (xfer_data),
    .xfer_new      (xfer_new),
    .xfer_ack      (xfer_ack),
    .refresh_want  (refresh_want),
    .sticky_error  (sticky_error),
    .front_idle    (front_idle),
    .lookup_idle   (lookup_idle),
    .sweep_busy    (sweep_busy),
    .sweep_start   (sweep_start),
    .port_open     (port_open),
    .log_error     (log_error),
    .lookup_error  (error_event),
    .hash_seed     (hash_seed),
    .table_bits    (table_bits),
    .table_base    (cfg_table_base),
    .retry_limit   (cfg_retry_limit),
    .log_open      (log_open),
    .log_restart   (log_restart),
    .log_start_unit(log_start_unit),
    .log_end_unit  (log_end_unit)
  );

  // ingress
  logic ingress_idle;
  logic hash_in_valid;
  logic hash_in_ready;
  req_ctx_t hash_in_ctx;
  logic [8:0] hash_in_side;
  logic stage_write;
  logic [4:0] stage_write_slot;
  logic [1:0] stage_write_beat;
  logic [255:0] stage_write_data;
  logic desc_valid;
  logic desc_ready;
  logic [POINTER_BITS-1:0] desc_pointer;
  logic [7:0] desc_length;
  logic [15:0] desc_tag;
  logic [127:0] desc_key;
  logic [4:0] desc_slot;
  logic [2:0] desc_beats;
  logic desc_malformed;
  logic slot_free_valid;
  logic [4:0] slot_free_index;

  kvu_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .req_tvalid      (req_tvalid),
    .req_tready      (req_tready),
    .req_tdata       (req_tdata),
    .req_tlast       (req_tlast),
    .port_open       (port_open),
    .log_open        (log_open),
    .log_restart     (log_restart),
    .log_start_unit  (log_start_unit),
    .log_end_unit    (log_end_unit),
    .hash_valid      (hash_in_valid),
    .hash_ready      (hash_in_ready),
    .hash_ctx        (hash_in_ctx),
    .hash_side       (hash_in_side),
    .stage_write     (stage_write),
    .stage_write_slot(stage_write_slot),
    .stage_write_beat(stage_write_beat),
    .stage_write_data(stage_write_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_pointer    (desc_pointer),
    .desc_length     (desc_length),
    .desc_tag        (desc_tag),
    .desc_key        (desc_key),
    .desc_slot       (desc_slot),
    .desc_beats      (desc_beats),
    .desc_malformed  (desc_malformed),
    .slot_free_valid (slot_free_valid),
    .slot_free_index (slot_free_index),
    .log_done_seq    (log_done_seq),
    .idle            (ingress_idle)
  );

  // hash
  logic hash_idle;
  logic hash_out_valid;
  logic hash_out_ready;
  req_ctx_t hash_out_ctx;
  logic [8:0] hash_out_side;
  logic reject;
  logic [3:0] reject_status;
  logic [3:0] reject_opcode;

  kvu_hash #(
    .SIDE_BITS(9)
  ) u_hash (
    .clk       (clk),
    .rst       (rst),
    .seed      (hash_seed),
    .table_bits(table_bits),
    .in_valid  (hash_in_valid),
    .in_ready  (hash_in_ready),
    .in_ctx    (hash_in_ctx),
    .in_side   (hash_in_side),
    .out_valid (hash_out_valid),
    .out_ready (hash_out_ready),
    .out_ctx   (hash_out_ctx),
    .out_side  (hash_out_side),
    .idle      (hash_idle)
  );

  // lookup or ingress completion
  logic ingress_cpl_valid;
  logic ingress_cpl_ready;
  cpl_t ingress_cpl;

  assign {reject, reject_status, reject_opcode} = hash_out_side;
  assign new_valid = hash_out_valid && !reject;
  assign new_ctx = hash_out_ctx;
  assign ingress_cpl_valid = hash_out_valid && reject;
  assign hash_out_ready = reject ? ingress_cpl_ready : new_ready;

  always_comb begin
    ingress_cpl = '0;
    ingress_cpl.tag = hash_out_ctx.tag;
    ingress_cpl.status = reject_status;
    ingress_cpl.opcode = reject_opcode;
    if (reject_status == ST_FULL) begin
      ingress_cpl.bucket = hash_out_ctx.bucket;
    end
  end

  // value staging
  logic stage_read;
  logic [4:0] stage_read_slot;
  logic [1:0] stage_read_beat;
  logic stage_read_grant;
  logic [255:0] stage_read_data;

  kvu_value_staging u_staging (
    .clk        (clk),
    .write      (stage_write),
    .write_slot (stage_write_slot),
    .write_beat (stage_write_beat),
    .write_data (stage_write_data),
    .read       (stage_read),
    .read_slot  (stage_read_slot),
    .read_beat  (stage_read_beat),
    .read_grant (stage_read_grant),
    .read_data  (stage_read_data)
  );

  // log writer
  logic log_idle;
  logic log_aw_valid;
  logic log_aw_ready;
  logic [47:0] log_aw_addr;
  logic [7:0] log_aw_len;
  logic log_w_valid;
  logic log_w_ready;
  logic [255:0] log_w_data;
  logic log_w_last;
  logic log_b_valid;
  logic log_b_ready;
  logic [1:0] log_b_resp;

  kvu_log_writer u_log (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_pointer    (desc_pointer),
    .desc_length     (desc_length),
    .desc_tag        (desc_tag),
    .desc_key        (desc_key),
    .desc_slot       (desc_slot),
    .desc_beats      (desc_beats),
    .desc_malformed  (desc_malformed),
    .stage_read      (stage_read),
    .stage_read_slot (stage_read_slot),
    .stage_read_beat (stage_read_beat),
    .stage_read_grant(stage_read_grant),
    .stage_read_data (stage_read_data),
    .slot_free_valid (slot_free_valid),
    .slot_free_index (slot_free_index),
    .log_aw_valid    (log_aw_valid),
    .log_aw_ready    (log_aw_ready),
    .log_aw_addr     (log_aw_addr),
    .log_aw_len      (log_aw_len),
    .log_w_valid     (log_w_valid),
    .log_w_ready     (log_w_ready),
    .log_w_data      (log_w_data),
    .log_w_last      (log_w_last),
    .log_b_valid     (log_b_valid),
    .log_b_ready     (log_b_ready),
    .log_b_resp      (log_b_resp),
    .log_done_seq    (log_done_seq),
    .log_query_seq   (log_query_seq),
    .log_query_status(log_query_status),
    .error_event     (log_error),
    .idle            (log_idle)
  );

  // AXI ports
  logic axi_idle;

  kvu_axi_master u_axi (
    .clk          (clk),
    .rst          (rst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid   (m_axi_awid),
    .m_axi_awaddr (m_axi_awaddr),
    .m_axi_awlen  (m_axi_awlen),
    .m_axi_awsize (m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wstrb  (m_axi_wstrb),
    .m_axi_wlast  (m_axi_wlast),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bready (m_axi_bready),
    .m_axi_bid    (m_axi_bid),
    .m_axi_bresp  (m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid   (m_axi_arid),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .ar_push      (ar_push),
    .ar_id        (ar_id),
    .ar_addr      (ar_addr),
    .ar_len       (ar_len),
    .ar_free      (ar_free),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_id         (r_id),
    .r_data       (r_data),
    .r_resp       (r_resp),
    .r_last       (r_last),
    .log_aw_valid (log_aw_valid),
    .log_aw_ready (log_aw_ready),
    .log_aw_addr  (log_aw_addr),
    .log_aw_len   (log_aw_len),
    .log_w_valid  (log_w_valid),
    .log_w_ready  (log_w_ready),
    .log_w_data   (log_w_data),
    .log_w_last   (log_w_last),
    .log_b_valid  (log_b_valid),
    .log_b_ready  (log_b_ready),
    .log_b_resp   (log_b_resp),
    .wt_valid     (wt_valid),
    .wt_ready     (wt_ready),
    .wt_addr      (wt_addr),
    .wt_word      (wt_word),
    .wt_resp_valid(wt_resp_valid),
    .wt_resp      (wt_resp),
    .idle         (axi_idle)
  );

  // completions
  logic completion_idle;

  kvu_completion u_cpl (
    .clk          (clk),
    .rst          (rst),
    .ingress_valid(ingress_cpl_valid),
    .ingress_ready(ingress_cpl_ready),
    .ingress_data (ingress_cpl),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .cpl_tvalid   (cpl_tvalid),
    .cpl_tready   (cpl_tready),
    .cpl_tdata    (cpl_tdata),
    .cpl_tlast    (cpl_tlast),
    .idle         (completion_idle)
  );

  assign front_idle = ingress_idle && hash_idle && log_idle && axi_idle && completion_idle;

  // Read data carry an in-flight entry number as their ID.
  always_ff @(posedge clk) begin
    if (!rst && r_valid) begin
      assert (r_id < 6'(INFLIGHT_ENTRIES));
    end
  end

endmodule

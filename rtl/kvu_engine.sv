// Failure-atomic key-value update engine of one NIC port. Requests arrive on
// req_*, are looked up in a two-way bucket cache, and updates write their value
// out of place to the log before swapping one 8-byte slot; completions leave on
// cpl_*. The configuration ring runs on its own clock.
module kvu_engine
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,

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

  // configuration ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_si,
  input  logic ring_load,
  output logic ring_so,

  // scan
  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  logic rst;
  logic ring_rst;

  logic xfer_req;
  config_t xfer_data;
  logic xfer_new;
  logic xfer_ack;
  logic refresh_want;
  logic sticky_error;

  logic new_valid;
  logic new_ready;
  req_ctx_t new_ctx;
  logic [47:0] cfg_table_base;
  logic [7:0] cfg_retry_limit;
  logic sweep_start;
  logic sweep_busy;
  logic lookup_idle;
  logic ar_push;
  logic [5:0] ar_id;
  logic [47:0] ar_addr;
  logic [7:0] ar_len;
  logic [3:0] ar_free;
  logic r_valid;
  logic r_ready;
  logic [5:0] r_id;
  logic [255:0] r_data;
  logic [1:0] r_resp;
  logic r_last;
  logic wt_valid;
  logic wt_ready;
  logic [47:0] wt_addr;
  logic [63:0] wt_word;
  logic wt_resp_valid;
  logic [1:0] wt_resp;
  logic [SEQ_BITS-1:0] log_query_seq;
  logic [1:0] log_query_status;
  logic [SEQ_BITS-1:0] log_done_seq;
  logic cpl_valid;
  logic cpl_ready;
  logic [127:0] cpl_data;
  logic error_event;

  // resets
  kvu_reset_sync u_rst_sync_core (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst_out (rst)
  );

  kvu_reset_sync u_rst_sync_ring (
    .clk     (ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_out (ring_rst)
  );

  // configuration ring, ring_clk domain
  kvu_config_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .scan_en     (scan_en),
    .ring_si     (ring_si),
    .ring_load   (ring_load),
    .ring_so     (ring_so),
    .xfer_req    (xfer_req),
    .xfer_data   (xfer_data),
    .xfer_new    (xfer_new),
    .xfer_ack    (xfer_ack),
    .refresh_want(refresh_want),
    .sticky_error(sticky_error)
  );

  // ingress, hash, log, AXI ports, completions, configuration
  kvu_front #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_front (
    .*
  );

  // bucket cache, in-flight table, retry queue, commit, persist queue
  kvu_lookup #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_lookup (
    .*
  );

  // Chains are stitched in the layout, which rewires these outputs.
  assign scan_out = '0;

endmodule

// AXI4 master ports of the engine.
// Reads come from the lookup through an eight-place queue that the lookup
// spends by credit. Log writes and slot write-throughs share the write address
// channel, and a small order queue sends their data beats in address order.
// Every channel has its own port register, so back-pressure on one channel
// holds its beats in place.
module kvu_axi_master
  import kvu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // AXI4 write address
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [5:0] m_axi_awid,
  output logic [47:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,

  // AXI4 write data
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,

  // AXI4 write response
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [5:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,

  // AXI4 read address
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [5:0] m_axi_arid,
  output logic [47:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,

  // AXI4 read data
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [5:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  // reads from the lookup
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

  // log writes
  input  logic log_aw_valid,
  output logic log_aw_ready,
  input  logic [47:0] log_aw_addr,
  input  logic [7:0] log_aw_len,
  input  logic log_w_valid,
  output logic log_w_ready,
  input  logic [255:0] log_w_data,
  input  logic log_w_last,
  output logic log_b_valid,
  input  logic log_b_ready,
  output logic [1:0] log_b_resp,

  // slot write-throughs
  input  logic wt_valid,
  output logic wt_ready,
  input  logic [47:0] wt_addr,
  input  logic [63:0] wt_word,
  output logic wt_resp_valid,
  output logic [1:0] wt_resp,

  output logic idle
);

  localparam logic [2:0] SIZE_BEAT = 3'd5;
  localparam logic [2:0] SIZE_SLOT = 3'd3;
  localparam int AR_BITS = 6 + 43 + 1;
  localparam int AW_BITS = 1 + 45 + 3;
  localparam int W_BITS = 256 + 32 + 1;

  assign m_axi_awburst = BURST_INCR;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_arsize = SIZE_BEAT;

  // read address queue
  // A push into an empty queue goes straight to the port register, so arvalid
  // rises in the cycle after the push. Reads are 32-byte aligned with a length
  // of 0 or 1, so only address bits 47 to 5 and length bit 0 are stored.
  logic ar_port_free;
  logic [AR_BITS-1:0] ar_word;
  logic ar_queue_not_empty;
  logic ar_queue_full;
  logic ar_queue_push;
  logic ar_queue_pop;
  logic [AR_BITS-1:0] ar_queue_head;

  assign ar_port_free = !m_axi_arvalid || m_axi_arready;
  assign ar_queue_pop = ar_port_free && ar_queue_not_empty;
  assign ar_queue_push = ar_push && (ar_queue_not_empty || !ar_port_free);
  assign ar_word = {ar_id, ar_addr[47:5], ar_len[0]};

  kvu_fifo #(
    .WIDTH(AR_BITS),
    .DEPTH(AR_QUEUE_DEPTH)
  ) u_ar_queue (
    .clk      (clk),
    .rst      (rst),
    .push     (ar_queue_push),
    .push_data(ar_word),
    .pop      (ar_queue_pop),
    .pop_data (ar_queue_head),
    .not_empty(ar_queue_not_empty),
    .full     (ar_queue_full),
    .free     (ar_free)
  );

  // The lookup pushes by credit, never into a full queue.
  always_ff @(posedge clk) begin
    if (!rst && ar_queue_push) begin
      assert (!ar_queue_full);
    end
    if (!rst && ar_push) begin
      assert (ar_addr[4:0] == 5'd0 && ar_len[7:1] == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_port_free) begin
      m_axi_arvalid <= ar_queue_not_empty || ar_push;
    end
  end

  logic [47:5] ar_port_addr;
  logic ar_port_len;

  always_ff @(posedge clk) begin
    if (ar_port_free) begin
      {m_axi_arid, ar_port_addr, ar_port_len} <= ar_queue_not_empty ? ar_queue_head : ar_word;
    end
  end

  assign m_axi_araddr = {ar_port_addr, 5'd0};
  assign m_axi_arlen = {7'd0, ar_port_len};

  // read data
  // The lookup takes a beat in every cycle, so the port register needs no spare
  // place and rready is high from the first edge out of reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    {r_id, r_data, r_resp, r_last} <= {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast};
  end

  always_ff @(posedge clk) begin
    if (!rst && r_valid) begin
      assert (r_ready);
    end
  end

  // write address arbitration
  logic prefer_slot;
  logic order_full;
  logic slot_words_full;
  logic aw_ready;
  logic aw_room;
  logic grant_slot;
  logic grant_log;
  logic [AW_BITS-1:0] aw_word;
  logic aw_slot;
  logic [47:3] aw_addr;
  logic [2:0] aw_len;

  assign aw_room = aw_ready && !order_full;
  assign wt_ready = aw_room && !slot_words_full && (prefer_slot || !log_aw_valid);
  assign grant_slot = wt_valid && wt_ready;
  assign log_aw_ready = aw_room && !grant_slot;
  assign grant_log = log_aw_valid && log_aw_ready;
  // Log writes are at most four value beats long and every address is 8-byte
  // aligned, so the port register keeps the kind of write, address bits 47 to 3
  // and length bits 2 to 0, and the other fields follow from them.
  assign aw_word = grant_slot ? {1'b1, wt_addr[47:3], 3'd0} : {1'b0, log_aw_addr[47:3], log_aw_len[2:0]};

  always_ff @(posedge clk) begin
    if (!rst && grant_slot) begin
      assert (wt_addr[2:0] == 3'd0);
    end
    if (!rst && grant_log) begin
      assert (log_aw_addr[2:0] == 3'd0 && log_aw_len[7:3] == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_slot <= 1'b0;
    end else if (grant_slot) begin
      prefer_slot <= 1'b0;
    end else if (grant_log) begin
      prefer_slot <= 1'b1;
    end
  end

  kvu_skid_buffer #(
    .WIDTH(AW_BITS)
  ) u_aw_port (
    .clk      (clk),
    .rst      (rst),
    .in_valid (grant_slot || grant_log),
    .in_ready (aw_ready),
    .in_data  (aw_word),
    .out_valid(m_axi_awvalid),
    .out_ready(m_axi_awready),
    .out_data ({aw_slot, aw_addr, aw_len})
  );

  assign m_axi_awid = aw_slot ? ID_SLOT_WRITE : ID_LOG_WRITE;
  assign m_axi_awaddr = {aw_addr, 3'd0};
  assign m_axi_awlen = {5'd0, aw_len};
  assign m_axi_awsize = aw_slot ? SIZE_SLOT : SIZE_BEAT;

  // write data order
  logic order_not_empty;
  logic order_slot;
  logic order_pop;
  logic slot_words_not_empty;
  logic [1:0] slot_lane;
  logic [63:0] slot_word;
  logic w_ready;
  logic w_valid;
  logic w_fire;
  logic [W_BITS-1:0] w_word;

  kvu_fifo #(
    .WIDTH(1),
    .DEPTH(4)
  ) u_w_order (
    .clk      (clk),
    .rst      (rst),
    .push     (grant_slot || grant_log),
    .push_data(grant_slot),
    .pop      (order_pop),
    .pop_data (order_slot),
    .not_empty(order_not_empty),
    .full     (order_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .free     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  kvu_fifo #(
    .WIDTH(2 + 64),
    .DEPTH(2)
  ) u_slot_words (
    .clk      (clk),
    .rst      (rst),
    .push     (grant_slot),
    .push_data({wt_addr[4:3], wt_word}),
    .pop      (w_fire && order_slot),
    .pop_data ({slot_lane, slot_word}),
    .not_empty(slot_words_not_empty),
    .full     (slot_words_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .free     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Data beats wait for their address handshake, so no beat reaches the port ahead of its address.
  logic [2:0] addressed;
  logic w_open;

  assign w_open = order_not_empty && (addressed != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      addressed <= '0;
    end else begin
      addressed <= addressed + {2'd0, m_axi_awvalid && m_axi_awready} - {2'd0, order_pop};
    end
  end

  assign w_valid = w_open && (order_slot ? slot_words_not_empty : log_w_valid);
  assign log_w_ready = w_ready && w_open && !order_slot;
  assign w_fire = w_valid && w_ready;
  assign order_pop = w_fire && (order_slot || log_w_last);
  assign w_word = order_slot ? {{4{slot_word}}, 32'hFF << {slot_lane, 3'd0}, 1'b1} : {log_w_data, 32'hFFFF_FFFF, log_w_last};

  kvu_skid_buffer #(
    .WIDTH(W_BITS),
    .RESET_BITS(1)
  ) u_w_port (
    .clk      (clk),
    .rst      (rst),
    .in_valid (w_valid),
    .in_ready (w_ready),
    .in_data  (w_word),
    .out_valid(m_axi_wvalid),
    .out_ready(m_axi_wready),
    .out_data ({m_axi_wdata, m_axi_wstrb, m_axi_wlast})
  );

  // write responses by ID
  logic b_valid;
  logic b_ready;
  logic [5:0] b_id;
  logic [1:0] b_resp;
  logic b_log;

  kvu_input_skid #(
    .WIDTH(8)
  ) u_b_port (
    .clk      (clk),
    .rst      (rst),
    .allow    (1'b1),
    .in_valid (m_axi_bvalid),
    .in_ready (m_axi_bready),
    .in_data  ({m_axi_bid, m_axi_bresp}),
    .out_valid(b_valid),
    .out_ready(b_ready),
    .out_data ({b_id, b_resp})
  );

  assign b_log = (b_id == ID_LOG_WRITE);
  assign b_ready = b_log ? log_b_ready : 1'b1;
  assign log_b_valid = b_valid && b_log;
  assign log_b_resp = b_resp;
  assign wt_resp_valid = b_valid && (b_id == ID_SLOT_WRITE);
  assign wt_resp = b_resp;

  assign idle = !m_axi_arvalid && !ar_queue_not_empty && !r_valid && !m_axi_awvalid && !m_axi_wvalid
      && !order_not_empty && !b_valid;

endmodule

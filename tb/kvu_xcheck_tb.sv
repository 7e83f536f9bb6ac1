`timescale 1ns/1ps
// Four-state check that no control output of kvu_engine is unknown once its reset has acted
module kvu_xcheck_tb;
  import kvu_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 6;
  // Reset acts at the third edge after its pin falls, so checks start after the fourth
  localparam int RESET_EDGES = 4;
  localparam int RUN_CYCLES = 4000;
  localparam int REPORT_LIMIT = 20;
  localparam int REQUESTS = 5;

  localparam logic [47:0] TABLE_BASE = 48'h0000_1000_0000;
  localparam logic [47:0] LOG_BASE = 48'h0000_4000_0000;
  localparam logic [47:0] LOG_BYTES = 48'h0000_0010_0000;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int cycle = 0;
  int ring_cycle = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Ports
  logic req_tvalid = 1'b0;
  logic req_tready;
  logic [255:0] req_tdata = '0;
  logic req_tlast = 1'b0;

  logic cpl_tvalid;
  logic cpl_tready = 1'b1;
  logic [127:0] cpl_tdata;
  logic cpl_tlast;

  logic m_axi_awvalid;
  logic m_axi_awready = 1'b1;
  logic [5:0] m_axi_awid;
  logic [47:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [5:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = RESP_OKAY;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b1;
  logic [5:0] m_axi_arid;
  logic [47:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [5:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = RESP_OKAY;
  logic m_axi_rlast = 1'b0;

  logic ring_si = 1'b0;
  logic ring_load = 1'b0;
  logic ring_so;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  kvu_engine dut (.*);

  // Memory
  // Reads return what was written, or zero, so fills see empty buckets and a GET
  // after a PUT finds its record.
  logic [255:0] memory [logic [42:0]];
  logic [5:0] response_ids [$];
  logic [42:0] burst_units [$];
  int write_beat = 0;
  int writes_done = 0;
  logic [5:0] read_ids [$];
  logic [42:0] read_units [$];
  logic [7:0] read_lengths [$];
  int read_beat = 0;

  function automatic logic [255:0] read_unit(logic [42:0] unit);
    return memory.exists(unit) ? memory[unit] : '0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ids.delete();
      burst_units.delete();
      write_beat <= 0;
      writes_done <= 0;
      m_axi_bvalid <= 1'b0;
    end else begin
      int finished;
      finished = 0;
      if (m_axi_awvalid && m_axi_awready) begin
        response_ids.push_back(m_axi_awid);
        burst_units.push_back(m_axi_awaddr[47:5]);
      end
      if (m_axi_wvalid && m_axi_wready && burst_units.size() > 0) begin
        logic [255:0] word;
        logic [42:0] unit;
        unit = burst_units[0] + 43'(write_beat);
        word = read_unit(unit);
        for (int lane = 0; lane < 32; lane++) begin
          if (m_axi_wstrb[lane]) word[8*lane +: 8] = m_axi_wdata[8*lane +: 8];
        end
        memory[unit] = word;
        if (m_axi_wlast) begin
          write_beat <= 0;
          void'(burst_units.pop_front());
          finished = 1;
        end else begin
          write_beat <= write_beat + 1;
        end
      end
      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
        writes_done <= writes_done + finished;
      end else if (!m_axi_bvalid && writes_done + finished > 0 && response_ids.size() > 0) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= response_ids.pop_front();
        writes_done <= writes_done + finished - 1;
      end else begin
        writes_done <= writes_done + finished;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ids.delete();
      read_units.delete();
      read_lengths.delete();
      read_beat <= 0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_ids.push_back(m_axi_arid);
        read_units.push_back(m_axi_araddr[47:5]);
        read_lengths.push_back(m_axi_arlen);
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        if (read_ids.size() > 0) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= read_ids[0];
          m_axi_rdata <= read_unit(read_units[0] + 43'(read_beat));
          m_axi_rlast <= (read_beat == int'(read_lengths[0]));
          if (read_beat == int'(read_lengths[0])) begin
            read_beat <= 0;
            void'(read_ids.pop_front());
            void'(read_units.pop_front());
            void'(read_lengths.pop_front());
          end else begin
            read_beat <= read_beat + 1;
          end
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast <= 1'b0;
        end
      end
    end
  end

  // Unknown control outputs
  int core_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  int unknown_samples = 0;

  always @(posedge clk) begin
    if (!rst_n && core_edges_in_reset < RESET_EDGES) core_edges_in_reset <= core_edges_in_reset + 1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_edges_in_reset < RESET_EDGES) ring_edges_in_reset <= ring_edges_in_reset + 1;
  end

  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"req_tready", "cpl_tvalid", "cpl_tlast", "m_axi_awvalid", "m_axi_wvalid",
                                        "m_axi_wlast", "m_axi_bready", "m_axi_arvalid", "m_axi_rready", "ring_so"};
  int unknown_count [OUTPUTS] = '{default: 0};
  int first_unknown [OUTPUTS] = '{default: -1};
  logic [OUTPUTS-2:0] core_outputs;

  assign core_outputs = {m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid,
                         cpl_tlast, cpl_tvalid, req_tready};

  function automatic void note_unknown(int index, logic value, int at_cycle);
    if (!$isunknown(value)) return;
    unknown_count[index]++;
    unknown_samples++;
    if (first_unknown[index] < 0) first_unknown[index] = at_cycle;
    if (unknown_samples <= REPORT_LIMIT) $display("XCHECK %s is %b at cycle %0d", NAMES[index], value, at_cycle);
  endfunction

  always @(negedge clk) begin
    if (core_edges_in_reset >= RESET_EDGES) begin
      for (int index = 0; index < OUTPUTS - 1; index++) note_unknown(index, core_outputs[index], cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges_in_reset >= RESET_EDGES) note_unknown(OUTPUTS - 1, ring_so, ring_cycle);
  end

  // Traffic counts
  int completions = 0;
  int write_bursts = 0;
  int read_bursts = 0;
  string outcomes = "";

  always @(posedge clk) begin
    if (cpl_tvalid === 1'b1 && cpl_tready) begin
      completions++;
      outcomes = {outcomes, $sformatf(" %0d:%0d", cpl_tdata[15:0], cpl_tdata[19:16])};
    end
    if (m_axi_awvalid === 1'b1 && m_axi_awready) write_bursts++;
    if (m_axi_arvalid === 1'b1 && m_axi_arready) read_bursts++;
  end

  // Stimulus
  initial begin
    repeat (2 * RUN_CYCLES) @(posedge clk);
    $error("XCHECK FAIL: the requests were not taken within %0d cycles", 2 * RUN_CYCLES);
    $finish;
  end

  task automatic send_beat(logic [255:0] data, logic last);
    req_tdata <= data;
    req_tlast <= last;
    req_tvalid <= 1'b1;
    do @(posedge clk); while (req_tready !== 1'b1);
    req_tvalid <= 1'b0;
    req_tlast <= 1'b0;
  endtask

  task automatic send_request(logic [3:0] opcode, logic [15:0] tag, logic [127:0] key, int length);
    logic [255:0] header;
    header = '0;
    header[3:0] = opcode;
    header[31:16] = tag;
    header[47:32] = 16'(length);
    header[255:128] = key;
    if (opcode == OP_PUT && length > 0) begin
      send_beat(header, 1'b0);
      for (int beat = 0; beat < (length + 31) / 32; beat++) begin
        send_beat({8{tag, 16'(beat)}}, beat == (length + 31) / 32 - 1);
      end
    end else begin
      send_beat(header, 1'b1);
    end
  endtask

  task automatic ring_write(config_t frame);
    logic [RING_BITS-1:0] bits;
    bits = {2'b00, frame};
    @(negedge ring_clk);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_si = bits[i];
      @(negedge ring_clk);
    end
    ring_si = 1'b0;
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (req_tready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  initial begin
    config_t frame;
    static logic [127:0] key_a = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    static logic [127:0] key_b = 128'h5555_aaaa_0f0f_f0f0_1234_5678_9abc_def0;

    // both resets from time zero, the ring released first
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait_ready(1000);

    // open the log, then a PUT, two GETs and a DELETE
    frame = '0;
    frame.hash_seed = 64'h9e37_79b9_7f4a_7c15;
    frame.table_base = TABLE_BASE;
    frame.table_bits = 6'd10;
    frame.log_base = LOG_BASE;
    frame.log_limit = LOG_BASE + LOG_BYTES;
    frame.retry_limit = 8'd15;
    ring_write(frame);
    repeat (200) begin
      if (req_tready !== 1'b1) break;
      @(posedge clk);
    end
    wait_ready(2000);

    @(posedge clk);
    send_request(OP_PUT, 16'h0001, key_a, 96);
    send_request(OP_GET, 16'h0002, key_a, 0);
    send_request(OP_GET, 16'h0003, key_b, 0);
    send_request(OP_DELETE, 16'h0004, key_a, 0);
    send_request(OP_GET, 16'h0005, key_a, 0);

    while (cycle < RUN_CYCLES) @(posedge clk);

    $display("XCHECK %0d cycles, %0d completions (tag:status%s), %0d write and %0d read bursts",
             cycle, completions, outcomes, write_bursts, read_bursts);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0)
        $display("XCHECK %s unknown in %0d samples, first at %s cycle %0d", NAMES[index], unknown_count[index],
                 index == OUTPUTS - 1 ? "ring_clk" : "clk", first_unknown[index]);
    end
    if (unknown_samples > 0) begin
      $error("XCHECK FAIL: %0d samples of an unknown control output", unknown_samples);
    end else if (completions != REQUESTS) begin
      $error("XCHECK FAIL: %0d of %0d requests completed", completions, REQUESTS);
    end else begin
      $display("XCHECK PASS: no control output unknown after reset");
    end
    $finish;
  end

endmodule

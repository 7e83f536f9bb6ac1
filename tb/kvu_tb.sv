`timescale 1ns/1ps
// Top-level testbench of the kvu_engine
module kvu_tb;
  import kvu_ref_pkg::*;

  localparam int ENTRIES = 32;
  localparam int RETRY_ROWS = 64;
  localparam logic [47:0] TABLE_BASE = 48'h0000_1000_0000;
  localparam logic [47:0] LOG_BASE = 48'h0000_4000_0000;
  localparam logic [47:0] LOG_BYTES = 48'h0000_0010_0000;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint STALL_CYCLES = 20000;

  // Clocks and resets
  real period_ns = 1.25;
  real ring_period_ns = 10.03;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock drifts against clk, so every phase between them occurs
  initial begin
    #3.7;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic req_tvalid = 1'b0;
  logic req_tready;
  logic [255:0] req_tdata = '0;
  logic req_tlast = 1'b0;

  logic cpl_tvalid;
  logic cpl_tready = 1'b0;
  logic [127:0] cpl_tdata;
  logic cpl_tlast;

  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [5:0] m_axi_awid;
  logic [47:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [5:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [5:0] m_axi_arid;
  logic [47:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [5:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  logic ring_si = 1'b0;
  logic ring_load = 1'b0;
  logic ring_so;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  logic read_error_valid;
  logic [1:0] read_error_kind;
  logic [47:0] read_error_address;
  logic write_error_valid;
  logic [47:0] write_error_address;
  logic slot_error_valid;
  logic [47:0] slot_error_address;
  logic [63:0] slot_error_word;

  kvu_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_tvalid(req_tvalid),
    .req_tready(req_tready),
    .req_tdata(req_tdata),
    .req_tlast(req_tlast),
    .cpl_tvalid(cpl_tvalid),
    .cpl_tready(cpl_tready),
    .cpl_tdata(cpl_tdata),
    .cpl_tlast(cpl_tlast),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(ring_si),
    .ring_load(ring_load),
    .ring_so(ring_so),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kvu_axi_mem #(.READ_IDS(ENTRIES)) u_mem (
    .clk(clk),
    .rst_n(rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .read_error_valid(read_error_valid),
    .read_error_kind(read_error_kind),
    .read_error_address(read_error_address),
    .write_error_valid(write_error_valid),
    .write_error_address(write_error_address),
    .slot_error_valid(slot_error_valid),
    .slot_error_address(slot_error_address),
    .slot_error_word(slot_error_word)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  // Request content, driver gaps and completion back-pressure draw from separate
  // generators, so the requests of a run do not depend on the engine's timing
  kvu_random random;
  kvu_random gap_random;
  kvu_random ready_random;
  kvu_ref_model model;
  int failures = 0;
  bit finished = 0;
  int status_count[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int requests_sent = 0;
  int retry_limits_seen = 0;
  bit verbose = 0;

  function void fail(string message);
    failures++;
    if (failures <= 30) $display("[%0d] FAIL %s: %s", cycle, test_name, message);
    if (failures == 60) finish_bench();
  endfunction

  function void finish_bench();
    if (finished) return;
    finished = 1;
    $display("[%0d] %s: %0d requests, OK %0d, NOT_FOUND %0d, FULL %0d, RETRY_LIMIT %0d, MALFORMED %0d, ERROR %0d",
             cycle, test_name, requests_sent, status_count[ST_OK], status_count[ST_NOT_FOUND],
             status_count[ST_FULL], status_count[ST_RETRY_LIMIT], status_count[ST_MALFORMED],
             status_count[ST_ERROR]);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Scoreboard state
  kvu_request outstanding[logic [15:0]];
  kvu_bucket_order orders[logic [47:0]];
  kvu_request rejects[$];
  int error_credit[logic [47:0]];
  int malformed_lookups[logic [47:0]];
  logic [47:0] failed_write_address[$];
  logic [63:0] failed_write_word[$];
  completion_t completed[logic [15:0]];
  longint completed_cycle[logic [15:0]];
  logic [39:0] skipped_pointers[$];
  bit retry_limit_allowed = 0;
  logic [15:0] next_tag = 16'd1;
  longint last_progress = 0;

  // Completions of the current phase, for the throughput figures
  longint phase_cycle[$];
  logic [3:0] phase_opcode[$];

  // Header read latency watch
  bit watch_active = 0;
  logic [47:0] watch_address = '0;
  longint watch_seen = 0;

  // First cycle with req_tready high, armed while it is low
  bit ready_watch = 0;
  longint ready_rise = 0;

  function logic [15:0] take_tag();
    while (next_tag == 0 || outstanding.exists(next_tag)) next_tag++;
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  function kvu_request new_request(logic [3:0] opcode, logic [127:0] key, int length, int start);
    kvu_request request;
    logic [15:0] tag;
    tag = take_tag();
    request = new();
    request.setup(tag, opcode, key, 16'(length), 3'(start));
    request.build(random, 1'b0);
    return request;
  endfunction

  // Ingress decisions, in arrival order
  function void accept_header(kvu_request request);
    request.arrival_cycle = cycle;
    model.arrive(request, request.last[0], request.beats_after_header());
    outstanding[request.tag] = request;
    if (request.ordered) begin
      if (!orders.exists(request.bucket_address)) orders[request.bucket_address] = new();
      orders[request.bucket_address].pending.push_back(request);
      if (request.beat_count_wrong) skipped_pointers.push_back(request.pointer);
    end else begin
      rejects.push_back(request);
    end
    requests_sent++;
    last_progress = cycle;
    if (verbose)
      $display("[%0d %0t] accept tag %04h op %0d len %0d start %0d bucket %0h fp %03h ptr %0h ordered %0d wrong %0d reject %s beats %0d",
               cycle, $realtime, request.tag, request.opcode, request.length, request.start, request.bucket,
               request.fingerprint, request.pointer, request.ordered, request.beat_count_wrong,
               status_name(request.reject_status), request.beats.size());
  endfunction

  // A PUT's record must be in the log as the specification lays it out
  function void check_record(kvu_request request);
    logic [47:0] address;
    logic [255:0] beat;
    address = {3'd0, request.pointer, 5'd0};
    beat = u_mem.peek(address);
    if (beat !== request.record_header())
      fail($sformatf("tag %04h: record header at %h is %h", request.tag, address, beat));
    for (int i = 1; i <= request.value_beats(); i++) begin
      beat = u_mem.peek(address + 48'(32 * i));
      if (beat !== request.beats[i]) fail($sformatf("tag %04h: value beat %0d at %h differs", request.tag, i, address));
    end
    if (!u_mem.log_write_length.exists(address)) begin
      fail($sformatf("tag %04h: no log write at %h", request.tag, address));
    end else begin
      if (int'(u_mem.log_write_length[address]) != request.value_beats())
        fail($sformatf("tag %04h: log write awlen %0d for %0d value beats", request.tag,
                       u_mem.log_write_length[address], request.value_beats()));
      if (u_mem.log_writes_at[address] != 1)
        fail($sformatf("tag %04h: %0d log writes at %h", request.tag, u_mem.log_writes_at[address], address));
    end
  endfunction

  function void remove_pending(kvu_request request);
    kvu_bucket_order order;
    order = orders[request.bucket_address];
    foreach (order.pending[i]) begin
      if (order.pending[i] == request) begin
        order.pending.delete(i);
        return;
      end
    end
  endfunction

  function void remove_reject(kvu_request request);
    foreach (rejects[i]) begin
      if (rejects[i] == request) begin
        rejects.delete(i);
        return;
      end
    end
  endfunction

  // Completion handshake
  function void complete(logic [127:0] data);
    completion_t got;
    completion_t expected;
    kvu_request request;
    bit writes;
    bit slot_failed;
    logic [47:0] address;
    logic [63:0] word;
    got = completion_t'(data);
    last_progress = cycle;
    if (verbose) $display("[%0d] complete %s", cycle, completion_text(got));
    if (!outstanding.exists(got.tag)) begin
      fail($sformatf("completion for no open request: %s", completion_text(got)));
      return;
    end
    request = outstanding[got.tag];
    outstanding.delete(got.tag);

    // Order
    if (request.ordered) begin
      if (orders[request.bucket_address].pending[0] != request)
        fail($sformatf("tag %04h of bucket %0h completed ahead of tag %04h that arrived before it",
                       got.tag, request.bucket, orders[request.bucket_address].pending[0].tag));
      remove_pending(request);
    end else begin
      if (rejects[0] != request)
        fail($sformatf("rejected tag %04h completed ahead of rejected tag %04h", got.tag, rejects[0].tag));
      remove_reject(request);
    end

    // Expected outcome, or an error or retry limit that the run allows
    expected = model.predict(request, writes, address, word);
    if (request.ordered && !request.beat_count_wrong && got.status == ST_ERROR) begin
      slot_failed = 0;
      if (writes) slot_failed = take_failed_write(address, word);
      if (slot_failed || request.must_fail || request.may_fail) begin
        expected = model.failure(request, ST_ERROR);
        writes = 0;
      end else if (error_credit.exists(request.bucket_address) && error_credit[request.bucket_address] > 0) begin
        expected = model.failure(request, ST_ERROR);
        writes = 0;
        error_credit[request.bucket_address]--;
      end
      if (slot_failed) after_slot_error(request.bucket_address);
    end else if (request.beat_count_wrong && got.status == ST_ERROR && error_credit.exists(request.bucket_address) &&
                 error_credit[request.bucket_address] > 0) begin
      // A PUT with a wrong beat count whose lookup met an AXI error may report either
      expected = model.failure(request, ST_ERROR);
      error_credit[request.bucket_address]--;
    end else if (request.ordered && !request.beat_count_wrong && got.status == ST_RETRY_LIMIT &&
                 (retry_limit_allowed || request.retry_allowed)) begin
      expected = model.failure(request, ST_RETRY_LIMIT);
      writes = 0;
      retry_limits_seen++;
    end
    if (request.must_fail && got.status != ST_ERROR)
      fail($sformatf("tag %04h: its log write failed, yet it completed %s", got.tag, status_name(got.status)));
    if (got !== expected) begin
      fail($sformatf("completion mismatch\n      got      %s\n      expected %s", completion_text(got),
                     completion_text(expected)));
    end
    if (writes) model.write_slot(address, word);
    if (expected.status == ST_OK && request.opcode == OP_PUT) check_record(request);
    if (request.beat_count_wrong && got.status == ST_MALFORMED) begin
      if (malformed_lookups.exists(request.bucket_address)) malformed_lookups[request.bucket_address]++;
      else malformed_lookups[request.bucket_address] = 1;
    end

    completed[got.tag] = got;
    completed_cycle[got.tag] = cycle;
    status_count[got.status[2:0]]++;
    phase_cycle.push_back(cycle);
    phase_opcode.push_back(request.opcode);
  endfunction

  // Results queued behind a failed write-through of their bucket may report ERROR too,
  // because they were formed from the cached slot that memory never took
  function void after_slot_error(logic [47:0] bucket);
    kvu_bucket_order order;
    order = orders[bucket];
    foreach (order.pending[i]) order.pending[i].may_fail = 1;
  endfunction

  // A failed write-through belongs to the update that would have written exactly this word
  function bit take_failed_write(logic [47:0] address, logic [63:0] word);
    foreach (failed_write_address[i]) begin
      if (failed_write_address[i] == address && failed_write_word[i] == word) begin
        failed_write_address.delete(i);
        failed_write_word.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // An injected read error belongs to the open requests of one bucket, a log write error to one PUT
  function void attribute_error(int kind, logic [47:0] address);
    logic [39:0] pointer;
    logic [47:0] bucket;
    pointer = address[44:5];
    if (verbose) $display("[%0d] injected error kind %0d at %h", cycle, kind, address);
    if (kind == ACCESS_LOG_WRITE) begin
      if (model.record_tag.exists(pointer) && outstanding.exists(model.record_tag[pointer]))
        outstanding[model.record_tag[pointer]].must_fail = 1;
      else fail($sformatf("log write error at %h matches no open PUT", address));
      return;
    end
    if (kind == ACCESS_FILL) begin
      bucket = address;
    end else if (model.record_bucket.exists(pointer)) begin
      bucket = model.record_bucket[pointer];
    end else begin
      fail($sformatf("header read at %h of no known record", address));
      return;
    end
    if (error_credit.exists(bucket)) error_credit[bucket]++;
    else error_credit[bucket] = 1;
  endfunction

  // A core reset drops every open request. Memory must then hold, for each bucket,
  // the state after some prefix of its dropped requests.
  function void drop_after_core_reset();
    kvu_bucket_order order;
    bit matched;
    bit writes;
    logic [47:0] address;
    logic [63:0] word;
    completion_t expected;
    foreach (orders[bucket]) begin
      order = orders[bucket];
      if (order.pending.size() == 0) continue;
      matched = bucket_matches_memory(bucket);
      foreach (order.pending[i]) begin
        if (matched) break;
        expected = model.predict(order.pending[i], writes, address, word);
        if (writes) model.write_slot(address, word);
        matched = bucket_matches_memory(bucket);
      end
      if (!matched) fail($sformatf("bucket at %h after the core reset matches no prefix of its open requests", bucket));
      for (int position = 0; position < SLOTS; position++)
        model.write_slot(bucket + 48'(8 * position), u_mem.peek_word(bucket + 48'(8 * position)));
      order.pending.delete();
    end
    outstanding.delete();
    rejects.delete();
    error_credit.delete();
    malformed_lookups.delete();
    failed_write_address.delete();
    failed_write_word.delete();
    model.core_reset();
  endfunction

  function bit bucket_matches_memory(logic [47:0] bucket);
    for (int position = 0; position < SLOTS; position++) begin
      if (u_mem.peek_word(bucket + 48'(8 * position)) !== model.read_slot(bucket + 48'(8 * position))) return 0;
    end
    return 1;
  endfunction

  // Request driver. A flag, not a null test, marks a packet in progress: this
  // version of Verilator folds away null comparisons of class handles here.
  kvu_request send_queue[$];
  kvu_request current;
  bit sending = 0;
  int beat_index = 0;
  bit driver_enabled = 1;
  int unsigned request_gap_percent = 0;
  bit noise_headers = 0;

  always @(posedge clk) begin
    bit gap;
    gap = gap_random.chance(request_gap_percent);
    if (!rst_n) begin
      req_tvalid <= 1'b0;
      sending = 0;
      beat_index = 0;
    end else begin
      if (req_tvalid && req_tready) begin
        if (beat_index == 0) accept_header(current);
        if (current.last[beat_index]) begin
          sending = 0;
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
      if (!req_tvalid || req_tready) begin
        if (!sending && driver_enabled && send_queue.size() > 0 && !gap) begin
          current = send_queue.pop_front();
          sending = 1;
          beat_index = 0;
        end
        if (sending && !gap) begin
          req_tvalid <= 1'b1;
          req_tdata <= current.beats[beat_index];
          req_tlast <= current.last[beat_index];
        end else begin
          req_tvalid <= 1'b0;
        end
      end
    end
  end

  // Completion monitor
  int unsigned completion_ready_percent = 100;
  bit completion_hold = 0;
  bit completion_waiting = 0;
  logic [127:0] completion_held = '0;

  always @(posedge clk) begin
    bit ready;
    if (!rst_n) begin
      completion_waiting = 0;
      cpl_tready <= 1'b0;
    end else begin
      if (completion_waiting && (cpl_tvalid !== 1'b1 || cpl_tdata !== completion_held))
        fail("completion changed before its handshake");
      if (cpl_tvalid === 1'b1 && cpl_tlast !== 1'b1) fail("cpl_tlast low on a completion");
      if (cpl_tvalid === 1'b1 && cpl_tready) complete(cpl_tdata);
      completion_waiting = (cpl_tvalid === 1'b1) && !cpl_tready;
      completion_held = cpl_tdata;
      ready = ready_random.chance(completion_ready_percent);
      cpl_tready <= !completion_hold && ready;
    end
  end

  // Injected errors
  always @(posedge clk) begin
    if (rst_n && read_error_valid) attribute_error(int'(read_error_kind), read_error_address);
    if (rst_n && write_error_valid) attribute_error(ACCESS_LOG_WRITE, write_error_address);
    if (rst_n && slot_error_valid) begin
      if (verbose) $display("[%0d] failed write-through of %h at %h", cycle, slot_error_word, slot_error_address);
      failed_write_address.push_back(slot_error_address);
      failed_write_word.push_back(slot_error_word);
    end
  end

  // Ports in reset, unknown controls, header read latency, stalls
  int reset_age = 0;
  int running_age = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age++;
      running_age = 0;
      if (reset_age > 4) begin
        if (req_tready !== 1'b0) fail("req_tready not low in core reset");
        if (cpl_tvalid !== 1'b0) fail("cpl_tvalid not low in core reset");
        if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0)
          fail("AXI valid not low in core reset");
        if (m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0) fail("AXI ready not low in core reset");
      end
    end else begin
      reset_age = 0;
      running_age++;
      if (running_age > 4 && $isunknown({req_tready, cpl_tvalid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                                          m_axi_arvalid, m_axi_rready}))
        fail("control output unknown after reset");
      if (running_age > 4 && m_axi_rready !== 1'b1) fail("m_axi_rready low while the core runs");
    end
    if (ready_watch && rst_n && req_tready === 1'b1) begin
      ready_rise = cycle;
      ready_watch = 0;
    end
    if (watch_active && m_axi_arvalid === 1'b1 && m_axi_araddr == watch_address && m_axi_arlen == 8'd0) begin
      watch_seen = cycle;
      watch_active = 0;
    end
    if (outstanding.size() > 0 && cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no progress for %0d cycles with %0d requests open", STALL_CYCLES, outstanding.size()));
      finish_bench();
    end
  end

  initial begin
    longint limit;
    limit = WATCHDOG_CYCLES;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(limit * 1.25);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function bit engine_idle();
    return send_queue.size() == 0 && !sending && outstanding.size() == 0 && u_mem.idle() &&
           cpl_tvalid !== 1'b1;
  endfunction

  task automatic wait_idle();
    while (!engine_idle()) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_accepted();
    while (send_queue.size() != 0 || sending) @(posedge clk);
  endtask

  task automatic send(kvu_request request);
    send_queue.push_back(request);
  endtask

  task automatic send_and_wait(kvu_request request, output completion_t completion);
    send(request);
    while (!completed.exists(request.tag) && !finished) @(posedge clk);
    completion = completed[request.tag];
  endtask

  task automatic run(logic [3:0] opcode, logic [127:0] key, int length, int start, output completion_t completion);
    send_and_wait(new_request(opcode, key, length, start), completion);
  endtask

  task automatic run_request(kvu_request request, output completion_t completion);
    send_and_wait(request, completion);
  endtask

  task automatic expect_status(string what, completion_t completion, logic [3:0] status);
    if (completion.status != status)
      fail($sformatf("%s: %s where the scenario needs %s", what, status_name(completion.status), status_name(status)));
  endtask

  // Ring access. The shift register moves on every edge without ring_load, so a
  // load follows its frame at once and a read-back starts on the next edge.
  // These tasks start and end just after a falling edge of ring_clk.
  logic [RING_BITS-1:0] ring_readback;

  task automatic ring_align();
    @(negedge ring_clk);
  endtask

  task automatic ring_shift(logic [RING_BITS-1:0] frame);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_readback[i] = ring_so;
      ring_si = frame[i];
      ring_load = 1'b0;
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_load_pulse(int edges = 1);
    ring_si = 1'b0;
    ring_load = 1'b1;
    repeat (edges) @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  task automatic ring_write(ring_config_t configuration, int edges = 1);
    ring_align();
    ring_shift({2'b00, configuration});
    ring_load_pulse(edges);
  endtask

  function void add_regions(ring_config_t configuration);
    u_mem.add_table_region(bucket_address(configuration, '0), 48'd64 << ((configuration.table_bits > 34) ? 34 : configuration.table_bits));
    u_mem.add_log_region(configuration.log_base, configuration.log_limit);
  endfunction

  // Load a configuration while no request is presented, so that every later request uses it
  task automatic configure(ring_config_t configuration, bit read_back = 0);
    driver_enabled = 0;
    wait_accepted();
    ring_write(configuration);
    if (read_back) ring_shift({2'b00, configuration});
    model.apply_load(configuration);
    add_regions(configuration);
    repeat (8) @(posedge ring_clk);
    driver_enabled = 1;
  endtask

  function ring_config_t make_config(int table_bits, logic [47:0] table_base, logic [47:0] log_base,
                                     logic [47:0] log_bytes, int retry_limit);
    ring_config_t configuration;
    configuration.hash_seed = random.next64();
    configuration.table_base = table_base;
    configuration.table_bits = 6'(table_bits);
    configuration.log_base = log_base;
    configuration.log_limit = log_base + log_bytes;
    configuration.retry_limit = 8'(retry_limit);
    return configuration;
  endfunction

  task automatic core_reset(int cycles);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    send_queue.delete();
    drop_after_core_reset();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (req_tready !== 1'b1) @(posedge clk);
  endtask

  // Keys
  function logic [127:0] find_key(logic [33:0] mask, logic [33:0] value, bit match_fingerprint,
                                  logic [11:0] fingerprint);
    logic [127:0] key;
    logic [33:0] bucket;
    logic [11:0] candidate;
    for (int tries = 0; tries < 8000000; tries++) begin
      key = random.key();
      model.hash(key, bucket, candidate);
      if ((bucket & mask) == value && (!match_fingerprint || candidate == fingerprint)) return key;
    end
    fail("key search gave up");
    return '0;
  endfunction

  function logic [33:0] bucket_of(logic [127:0] key);
    logic [33:0] bucket;
    logic [11:0] fingerprint;
    model.hash(key, bucket, fingerprint);
    return bucket;
  endfunction

  function logic [11:0] fingerprint_of(logic [127:0] key);
    logic [33:0] bucket;
    logic [11:0] fingerprint;
    model.hash(key, bucket, fingerprint);
    return fingerprint;
  endfunction

  function logic [33:0] table_mask();
    int bits;
    bits = (model.configuration.table_bits > 34) ? 34 : int'(model.configuration.table_bits);
    return 34'((35'd1 << bits) - 35'd1);
  endfunction

  // Random traffic
  logic [127:0] key_pool[$];

  // Random draws are plain statements, taken whatever the outcome: Verilator
  // turns some if-else assignments into conditional expressions and then calls
  // the functions of both arms, which would shift the sequence.
  function int random_length();
    int choice;
    int multiple;
    int any;
    choice = int'(random.below(4));
    multiple = 32 * int'(random.below(5));
    any = int'(random.below(129));
    if (choice == 0) return 128;
    if (choice == 1) return multiple;
    return any;
  endfunction

  function void make_malformed(kvu_request request);
    int choice;
    bit zero_opcode;
    logic [3:0] odd_opcode;
    bit pick_get;
    bit extra_beat;
    int extra;
    int short_length;
    int long_length;
    int any_length;
    choice = int'(random.below(6));
    zero_opcode = random.chance(30);
    odd_opcode = 4'(4 + random.below(12));
    pick_get = random.chance(50);
    extra_beat = random.chance(50);
    extra = 1 + int'(random.below(3));
    short_length = 1 + int'(random.below(128));
    long_length = 129 + int'(random.below(65000));
    any_length = int'(random.below(160));
    case (choice)
      0: begin
        request.opcode = zero_opcode ? 4'd0 : odd_opcode;
        request.length = 16'(any_length);
        request.build(random, noise_headers);
        if (extra_beat) add_beats(request, 1);
      end
      1: begin
        request.opcode = pick_get ? OP_GET : OP_DELETE;
        request.length = 16'(short_length);
        request.build(random, noise_headers);
      end
      2: begin
        request.opcode = pick_get ? OP_GET : OP_DELETE;
        request.length = 0;
        request.build(random, noise_headers);
        add_beats(request, extra);
      end
      3: begin
        request.opcode = OP_PUT;
        request.length = 16'(long_length);
        request.build(random, noise_headers);
        add_beats(request, extra);
      end
      4: begin
        request.opcode = OP_PUT;
        request.length = 16'(short_length);
        request.build(random, noise_headers);
        void'(request.beats.pop_back());
        void'(request.last.pop_back());
        request.last[request.last.size() - 1] = 1'b1;
      end
      default: begin
        request.opcode = OP_PUT;
        request.length = 16'(any_length % 129);
        request.build(random, noise_headers);
        add_beats(request, extra_beat ? 2 : 1);
      end
    endcase
  endfunction

  // More beats after the last one, which moves tlast
  function void add_beats(kvu_request request, int count);
    request.last[request.last.size() - 1] = 1'b0;
    for (int i = 0; i < count; i++) begin
      request.beats.push_back(random.beat());
      request.last.push_back(i == count - 1);
    end
  endfunction

  function kvu_request random_request(int malformed_percent);
    kvu_request request;
    logic [3:0] opcode;
    logic [15:0] tag;
    logic [127:0] key;
    int choice;
    int length;
    bit pick_start;
    logic [2:0] start;
    bit malformed;
    choice = int'(random.below(100));
    key = key_pool[random.below(key_pool.size())];
    length = random_length();
    pick_start = random.chance(noise_headers ? 60 : 20);
    start = 3'(random.below(8));
    malformed = random.chance(malformed_percent);
    opcode = (choice < 40) ? OP_GET : (choice < 80) ? OP_PUT : OP_DELETE;
    tag = take_tag();
    request = new();
    request.setup(tag, opcode, key, (opcode == OP_PUT) ? 16'(length) : 16'd0, pick_start ? start : 3'd0);
    request.build(random, noise_headers);
    if (malformed) make_malformed(request);
    return request;
  endfunction

  task automatic send_random(int count, int malformed_percent);
    for (int i = 0; i < count; i++) send(random_request(malformed_percent));
  endtask

  // Throughput over a window of completions of the current phase
  function void phase_begin();
    phase_cycle.delete();
    phase_opcode.delete();
  endfunction

  function real phase_rate(int first, int final_index, logic [3:0] opcode);
    int count;
    count = 0;
    if (final_index >= phase_cycle.size() || first >= final_index) return 0.0;
    for (int i = first + 1; i <= final_index; i++) if (opcode == 0 || phase_opcode[i] == opcode) count++;
    return 1000.0 * count / real'(phase_cycle[final_index] - phase_cycle[first]);
  endfunction

  // Runs

  // Distinct buckets, two per cache set, so that the GET phase hits
  task automatic test_workload();
    logic [127:0] keys[$];
    int set_count[256];
    bit used[logic [33:0]];
    logic [127:0] key;
    logic [33:0] bucket;
    kvu_request request;
    real updates;
    real lookups;
    real mixed_lookups;
    real mixed_updates;
    configure(make_config(10, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    foreach (set_count[i]) set_count[i] = 0;
    while (keys.size() < 512) begin
      key = random.key();
      bucket = bucket_of(key);
      if (used.exists(bucket) || set_count[bucket[7:0]] >= 2) continue;
      used[bucket] = 1;
      set_count[bucket[7:0]]++;
      keys.push_back(key);
    end

    // PUT phase
    phase_begin();
    foreach (keys[i]) send(new_request(OP_PUT, keys[i], 128, 0));
    wait_idle();
    updates = phase_rate(96, 480, OP_PUT);

    // GET phase
    phase_begin();
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < keys.size(); i++) send(new_request(OP_GET, keys[(i * 37 + round * 11) % keys.size()], 0, 0));
    end
    wait_idle();
    lookups = phase_rate(64, 960, OP_GET);

    // Mixed phase
    phase_begin();
    for (int i = 0; i < 1024; i++) begin
      key = keys[random.below(keys.size())];
      if (random.below(8) == 0) send(new_request(OP_PUT, key, 128, 0));
      else send(new_request(OP_GET, key, 0, 0));
    end
    wait_idle();
    mixed_lookups = phase_rate(128, 896, OP_GET);
    mixed_updates = phase_rate(128, 896, OP_PUT);

    $display("FIGURE updates_per_kcycle %0.1f", updates);
    $display("FIGURE lookups_per_kcycle %0.1f", lookups);
    if (updates < 125.0) fail($sformatf("%0.1f updates per 1,000 cycles, below 125", updates));
    if (lookups < 1000.0) fail($sformatf("%0.1f cache-hit GETs per 1,000 cycles, below one per cycle", lookups));
    $display("FIGURE mixed_lookups_per_kcycle %0.1f", mixed_lookups);
    $display("FIGURE mixed_updates_per_kcycle %0.1f", mixed_updates);
  endtask

  // GET as the transport does it, resuming after a key mismatch
  task automatic get_with_resume(logic [127:0] key, output completion_t completion, output int steps);
    int start;
    logic [255:0] header;
    start = 0;
    steps = 0;
    forever begin
      run(OP_GET, key, 0, start, completion);
      steps++;
      if (completion.status != ST_OK) return;
      header = u_mem.peek({3'd0, completion.pointer, 5'd0});
      if (header[255:128] == key || completion.position == 3'd7) return;
      start = int'(completion.position) + 1;
    end
  endtask

  // Keys sharing bucket and fingerprint
  task automatic test_collide();
    logic [127:0] same[$];
    logic [127:0] other;
    logic [33:0] bucket;
    logic [11:0] fingerprint;
    completion_t completion;
    int steps;
    configure(make_config(2, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    same.push_back(random.key());
    bucket = bucket_of(same[0]);
    fingerprint = fingerprint_of(same[0]);
    while (same.size() < 10) same.push_back(find_key('1, bucket, 1, fingerprint));
    other = find_key('1, bucket, 0, 0);
    while (fingerprint_of(other) == fingerprint) other = find_key('1, bucket, 0, 0);

    // J into slot 0, K refutes J and goes to slot 1, K again updates slot 1
    run(OP_PUT, same[0], 40, 0, completion);
    expect_status("PUT J", completion, ST_OK);
    run(OP_PUT, same[1], 100, 0, completion);
    if (completion.position != 3'd1) fail("PUT K did not go to slot 1");
    run(OP_PUT, same[1], 7, 0, completion);
    if (completion.position != 3'd1 || completion.version != 12'd2) fail("PUT K again did not update slot 1");

    // GET K first returns J, and the transport resumes
    get_with_resume(same[1], completion, steps);
    if (steps != 2 || completion.position != 3'd1) fail("GET K did not resume to slot 1");
    run(OP_DELETE, same[0], 0, 0, completion);
    expect_status("DELETE J", completion, ST_OK);
    get_with_resume(same[1], completion, steps);
    if (steps != 1) fail("GET K after DELETE J took more than one step");

    // M refutes K and reuses the deleted slot 0 at its next version
    run(OP_PUT, same[2], 128, 0, completion);
    if (completion.position != 3'd0 || completion.version != 12'd3) fail("PUT M did not reuse slot 0");
    run(OP_DELETE, same[3], 0, 0, completion);
    expect_status("DELETE of an absent colliding key", completion, ST_NOT_FOUND);

    // Fill the bucket, then FULL
    for (int i = 3; i < 9; i++) run(OP_PUT, same[i], 1 + 15 * i, 0, completion);
    run(OP_PUT, same[9], 64, 0, completion);
    expect_status("PUT into a full bucket", completion, ST_FULL);
    run(OP_PUT, other, 64, 0, completion);
    expect_status("PUT of another fingerprint into a full bucket", completion, ST_FULL);
    run(OP_GET, same[5], 0, 7, completion);
    run(OP_GET, other, 0, 0, completion);
    expect_status("GET of another fingerprint", completion, ST_NOT_FOUND);
    for (int i = 0; i < 10; i++) begin
      get_with_resume(same[i], completion, steps);
    end

    // The same keys back to back
    for (int i = 0; i < 60; i++) begin
      logic [127:0] key;
      int choice;
      bit pick_other;
      int index;
      int length;
      int start;
      pick_other = random.below(10) == 0;
      index = int'(random.below(same.size()));
      choice = int'(random.below(3));
      length = random_length();
      start = int'(random.below(8));
      key = pick_other ? other : same[index];
      if (choice == 0) send(new_request(OP_PUT, key, length, 0));
      else if (choice == 1) send(new_request(OP_DELETE, key, 0, 0));
      else send(new_request(OP_GET, key, 0, start));
    end
    wait_idle();

    // Partly valid bucket: an evicted bucket gets back one valid slot
    configure(make_config(10, TABLE_BASE + 48'h0100_0000, LOG_BASE + 48'h0100_0000, LOG_BYTES, 15));
    for (int round = 0; round < 3; round++) evicted_commit(round * 13 + 5, 120 + 20 * round, 1);
  endtask

  // PUT X on bucket B of a set while fills of two other buckets of the set evict B.
  // The second fill starts fill_delay cycles after X. Later lookups of B see one valid slot.
  task automatic evicted_commit(int set, int fill_delay, bit stream);
    logic [127:0] keys_b[$];
    logic [127:0] key_c;
    logic [127:0] key_d;
    logic [127:0] key_e;
    logic [33:0] base;
    kvu_request update;
    longint start;
    completion_t completion;
    base = 34'(set);
    for (int i = 0; i < 4; i++) keys_b.push_back(find_key(34'h3ff, base, 0, 0));
    key_c = find_key(34'h3ff, base + 34'd256, 0, 0);
    key_d = find_key(34'h3ff, base + 34'd512, 0, 0);
    key_e = find_key(34'h3ff, base + 34'd768, 0, 0);
    for (int i = 0; i < 3; i++) send(new_request(OP_PUT, keys_b[i], 32, 0));
    send(new_request(OP_PUT, key_c, 32, 0));
    wait_idle();

    update = new_request(OP_PUT, keys_b[1], 16, 0);
    send(update);
    wait_accepted();
    start = update.arrival_cycle;
    while (cycle < start + 40) @(posedge clk);
    send(new_request(OP_GET, key_d, 0, 0));
    while (cycle < start + fill_delay) @(posedge clk);
    send(new_request(OP_GET, key_e, 0, 0));
    if (stream) begin
      while (cycle < start + 240) @(posedge clk);
      for (int i = 0; i < 40; i++) send(new_request(OP_GET, (i % 2) ? keys_b[1] : key_c, 0, 0));
    end
    wait_idle();
    for (int i = 0; i < 4; i++) run(OP_GET, keys_b[i], 0, 0, completion);
    send(new_request(OP_PUT, keys_b[2], 64, 0));
    send(new_request(OP_DELETE, keys_b[0], 0, 0));
    send(new_request(OP_PUT, keys_b[3], 1, 0));
    send(new_request(OP_GET, keys_b[3], 0, 0));
    wait_idle();
  endtask

  // Commits racing fills in one set, evicted installs, stale lookups, back-to-back commits
  task automatic test_race();
    logic [127:0] keys[$];
    ring_config_t configuration;
    logic [33:0] base;
    configure(make_config(10, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    for (int round = 0; round < 12; round++) evicted_commit(round * 7 + 3, 185 + 4 * round, 1);

    // Back-to-back commits to one bucket and to its set
    base = 34'd200;
    for (int i = 0; i < 3; i++) keys.push_back(find_key(34'h3ff, base, 0, 0));
    for (int i = 0; i < 2; i++) keys.push_back(find_key(34'h3ff, base + 34'd256, 0, 0));
    send(new_request(OP_GET, keys[0], 0, 0));
    send(new_request(OP_GET, keys[3], 0, 0));
    wait_idle();
    for (int round = 0; round < 4; round++) begin
      send(new_request(OP_PUT, keys[0], 1, 0));
      send(new_request(OP_PUT, keys[3], 1, 0));
      send(new_request(OP_PUT, keys[1], 1, 0));
      send(new_request(OP_PUT, keys[4], 1, 0));
      send(new_request(OP_PUT, keys[0], 1, 0));
      send(new_request(OP_DELETE, keys[1], 0, 0));
      send(new_request(OP_PUT, keys[2], 1, 0));
      send(new_request(OP_GET, keys[0], 0, 0));
      send(new_request(OP_DELETE, keys[3], 0, 0));
    end
    wait_idle();

    // Stale lookups end at once with a retry limit of zero
    configuration = model.configuration;
    configuration.retry_limit = 8'd0;
    configure(configuration);
    retry_limit_allowed = 1;
    for (int round = 0; round < 4; round++) evicted_commit(round * 7 + 150, 200 + 2 * round, 1);
    retry_limit_allowed = 0;
    $display("race: %0d RETRY_LIMIT completions with retry_limit 0", retry_limits_seen);
    for (int round = 0; round < 3; round++) blocked_fill(240 + 5 * round);
  endtask

  // GET B misses while the write-through of an update of B waits (its response held), so it must
  // wait to fill. Three other buckets of the set then take turns in its two ways, at varying
  // spacings and read latencies. Their installs must not make it stale, because it does not look
  // again until that write-through retires, and the retry limit is 0.
  task automatic blocked_fill(int set);
    logic [127:0] keys[$];
    kvu_request request;
    longint start;
    for (int i = 0; i < 4; i++) keys.push_back(find_key(34'h3ff, 34'(set + 256 * i), 0, 0));
    request = new_request(OP_PUT, keys[0], 0, 0);
    send(request);
    wait_accepted();
    start = request.arrival_cycle;
    while (cycle < start + 300) @(posedge clk);
    u_mem.b_valid_percent = 0;
    u_mem.jitter = 12;
    for (int i = 0; i < 8; i++) begin
      if (i == 2) send_at(start, 420, new_request(OP_GET, keys[0], 0, 0));
      request = new_request(OP_GET, keys[1 + i % 3], 0, 0);
      request.retry_allowed = 1;
      send_at(start, (i < 2) ? 300 + 30 * i : 326 + 57 * i, request);
    end
    while (cycle < start + 900) @(posedge clk);
    u_mem.b_valid_percent = 100;
    wait_idle();
    u_mem.jitter = 0;
  endtask

  // Entry 1's last waiter and entry 0's first waiter use the same retry row. Joins on entry 0
  // every second cycle land in the cycles in which its wait list can be read, so one of them
  // meets the read of its head and must still be linked behind the tail.
  task automatic join_during_handover();
    logic [127:0] key_a;
    logic [127:0] key_b;
    kvu_request request;
    longint start;
    key_a = random.key();
    key_b = random.key();
    while (bucket_of(key_b) == bucket_of(key_a)) key_b = random.key();
    request = new_request(OP_PUT, key_a, 0, 0);
    send(request);
    wait_accepted();
    start = request.arrival_cycle;
    send_at(start, 2, new_request(OP_GET, key_b, 0, 0));
    send_at(start, 20, new_request(OP_GET, key_b, 0, 0));
    send_at(start, 150, new_request(OP_GET, key_a, 0, 0));
    send_at(start, 152, new_request(OP_GET, key_a, 0, 0));
    for (int offset = 230; offset < 320; offset += 2) send_at(start, offset, new_request(OP_GET, key_a, 0, 0));
    wait_idle();
  endtask

  // Full in-flight table, wait lists and the entry wait list
  task automatic test_deadlock();
    logic [127:0] key;
    logic [127:0] keys[$];
    bit used_set[int];
    logic [33:0] bucket;
    completion_t completion;
    configure(make_config(12, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    join_during_handover();

    // More PUTs to one key than there are retry rows
    key = random.key();
    for (int i = 0; i < 66; i++) send(new_request(OP_PUT, key, 1 + int'(random.below(128)), 0));
    wait_idle();
    run(OP_GET, key, 0, 0, completion);
    if (completion.version != 12'd66) fail($sformatf("66 PUTs left version %0d", completion.version));

    // Every entry locked, and waiters behind each
    while (keys.size() < 34) begin
      key = random.key();
      bucket = bucket_of(key);
      if (used_set.exists(int'(bucket[7:0]))) continue;
      used_set[int'(bucket[7:0])] = 1;
      keys.push_back(key);
    end
    foreach (keys[i]) send(new_request(OP_GET, keys[i], 0, 0));
    wait_idle();
    for (int i = 0; i < 33; i++) send(new_request(OP_PUT, keys[i], 32, 0));
    for (int i = 0; i < 34; i++) send(new_request(OP_GET, keys[i], 0, 0));
    for (int i = 0; i < 33; i++) send(new_request(OP_PUT, keys[i], 1 + int'(random.below(128)), 0));
    for (int i = 0; i < 17; i++) send(new_request(OP_DELETE, keys[i], 0, 0));
    for (int i = 0; i < 34; i++) send(new_request(OP_GET, keys[i], 0, 0));
    wait_idle();

    // Read address channel held, so the read address queue fills and admission stops at its credit
    u_mem.ar_ready_percent = 0;
    for (int i = 0; i < 24; i++) send(new_request(OP_GET, random.key(), 0, 0));
    for (int i = 0; i < 16; i++) send(new_request(OP_PUT, keys[i], 32, 0));
    wait_cycles(400);
    u_mem.ar_ready_percent = 100;
    wait_idle();
  endtask

  // Completion order within a bucket
  task automatic test_order();
    logic [127:0] keys[$];
    completion_t completion;
    kvu_request put;
    kvu_request get;
    configure(make_config(10, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    for (int b = 0; b < 4; b++) begin
      keys.push_back(random.key());
      for (int i = 0; i < 2; i++) keys.push_back(find_key(34'h3ff, bucket_of(keys[3 * b]), 0, 0));
    end
    foreach (keys[i]) send(new_request(OP_PUT, keys[i], 64, 0));
    wait_idle();

    // The GET of a PUT's bucket hits but must wait for the PUT's write-through
    for (int round = 0; round < 4; round++) begin
      put = new_request(OP_PUT, keys[3 * round], 128, 0);
      get = new_request(OP_GET, keys[3 * round + (round % 3)], 0, 0);
      send(put);
      send(get);
      wait_idle();
      if (completed[put.tag].status != ST_OK) fail("PUT of the order pair failed");
    end

    // Interleaved buckets under back-pressure
    key_pool = keys;
    completion_ready_percent = 50;
    request_gap_percent = 10;
    send_random(300, 0);
    wait_idle();
    completion_ready_percent = 100;
    request_gap_percent = 0;
    for (int i = 0; i < 60; i++) begin
      send(new_request(OP_PUT, keys[i % keys.size()], 16, 0));
      send(new_request(OP_GET, keys[(i + 1) % keys.size()], 0, 0));
      send(new_request(OP_GET, keys[i % keys.size()], 0, 0));
    end
    wait_idle();
  endtask

  // Malformed packets among good ones, and the end of the log
  task automatic test_malformed();
    logic [127:0] keys[$];
    kvu_request request;
    completion_t completion;
    ring_config_t configuration;
    int full_before;
    configure(make_config(6, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    for (int i = 0; i < 16; i++) keys.push_back(random.key());
    foreach (keys[i]) send(new_request(OP_PUT, keys[i], 50, 0));
    wait_idle();

    // One of each, each followed by a good request
    request = new_request(OP_PUT, keys[0], 100, 0);
    repeat (2) begin
      void'(request.beats.pop_back());
      void'(request.last.pop_back());
    end
    request.last[2] = 1'b1;
    send(request);
    send(new_request(OP_GET, keys[0], 0, 0));
    request = new_request(OP_PUT, keys[1], 40, 0);
    request.last[2] = 1'b0;
    repeat (2) begin
      request.beats.push_back(random.beat());
      request.last.push_back(1'b0);
    end
    request.last[4] = 1'b1;
    send(request);
    send(new_request(OP_GET, keys[1], 0, 0));
    request = new_request(OP_PUT, keys[2], 129, 0);
    send(request);
    send(new_request(OP_PUT, keys[2], 128, 0));
    request = new_request(OP_PUT, keys[3], 200, 0);
    for (int i = 0; i < 2; i++) request.beats.push_back(random.beat());
    request.last.delete();
    for (int i = 0; i < request.beats.size(); i++) request.last.push_back(i == request.beats.size() - 1);
    send(request);
    send(new_request(OP_DELETE, keys[3], 0, 0));
    request = new_request(4'd0, keys[4], 0, 0);
    send(request);
    request = new_request(4'd7, keys[4], 32, 0);
    request.beats.push_back(random.beat());
    request.last[0] = 1'b0;
    request.last.push_back(1'b1);
    send(request);
    request = new_request(4'd15, keys[4], 0, 0);
    send(request);
    send(new_request(OP_GET, keys[4], 0, 0));
    request = new_request(OP_GET, keys[5], 8, 0);
    send(request);
    request = new_request(OP_DELETE, keys[5], 0, 0);
    request.last[0] = 1'b0;
    request.beats.push_back(random.beat());
    request.last.push_back(1'b1);
    send(request);
    send(new_request(OP_GET, keys[5], 0, 0));
    send(new_request(OP_PUT, keys[6], 0, 0));
    send(new_request(OP_GET, keys[6], 0, 0));
    request = new_request(OP_PUT, keys[7], 64, 0);
    repeat (2) begin
      void'(request.beats.pop_back());
      void'(request.last.pop_back());
    end
    request.last[0] = 1'b1;
    send(request);
    send(new_request(OP_GET, keys[7], 0, 0));
    wait_idle();

    // Random mix of the same kinds
    key_pool = keys;
    noise_headers = 1;
    send_random(300, 30);
    wait_idle();
    noise_headers = 0;

    // Write responses held, then given back to back across three skipped records. The last
    // log write fails, and its response must not take the place of the one before it.
    u_mem.b_valid_percent = 0;
    u_mem.error_countdown[ACCESS_LOG_WRITE] = 3;
    send(new_request(OP_PUT, keys[8], 0, 0));
    for (int i = 0; i < 3; i++) begin
      request = new_request(OP_PUT, keys[9 + i], 32, 0);
      add_beats(request, 1);
      send(request);
    end
    for (int i = 0; i < 3; i++) send(new_request(OP_PUT, keys[12 + i], 0, 0));
    wait_cycles(400);
    u_mem.b_valid_percent = 100;
    wait_idle();

    // End of the log: the tail skips to the next 4 KB page, then PUTs are FULL
    configuration = make_config(6, TABLE_BASE + 48'h0100_0000, LOG_BASE + 48'h0100_0000, 48'd8192 + 48'd200, 15);
    configure(configuration);
    full_before = status_count[ST_FULL];
    for (int i = 0; i < 60; i++) send(new_request(OP_PUT, keys[i % keys.size()], (i % 7 == 0) ? 20 : 128, 0));
    wait_idle();
    run(OP_PUT, keys[0], 1, 0, completion);
    run(OP_GET, keys[1], 0, 0, completion);
    if (status_count[ST_FULL] == full_before) fail("no PUT met the end of the log");

    // Refused log space and a wrong beat count together report MALFORMED
    request = new_request(OP_PUT, keys[2], 128, 0);
    add_beats(request, 1);
    run_request(request, completion);
    expect_status("PUT with a wrong beat count at the end of the log", completion, ST_MALFORMED);
    run(OP_PUT, keys[3], 128, 0, completion);
    expect_status("PUT at the end of the log", completion, ST_FULL);
  endtask

  // Core resets, ring resets and ring loads in mid-traffic, alone and overlapping
  task automatic test_resets();
    ring_config_t configuration;
    ring_config_t moved;
    int full_before;
    logic [RING_BITS-1:0] defaults;
    kvu_request request;
    kvu_request malformed;
    longint released;
    configuration = make_config(9, TABLE_BASE, LOG_BASE, LOG_BYTES, 255);
    configure(configuration);
    for (int i = 0; i < 48; i++) key_pool.push_back(random.key());
    foreach (key_pool[i]) send(new_request(OP_PUT, key_pool[i], 96, 0));
    wait_idle();

    // Core reset alone in mid-traffic, after which the log stays closed
    send_random(300, 2);
    wait_cycles(500);
    core_reset(12);
    ready_watch = 1;
    request = new_request(OP_PUT, key_pool[0], 128, 0);
    send(request);
    released = cycle;
    send(new_request(OP_GET, key_pool[1], 0, 0));
    malformed = new_request(OP_PUT, key_pool[3], 64, 0);
    add_beats(malformed, 2);
    send(malformed);
    wait_idle();
    if (completed[malformed.tag].status != ST_MALFORMED) fail("PUT with a wrong beat count on a closed log was not MALFORMED");
    $display("resets: first request accepted %0d cycles after the core reset ended", request.arrival_cycle - released);
    if (completed[request.tag].status != ST_FULL) fail("PUT after a core reset was not FULL");
    if (request.arrival_cycle != ready_rise) fail("first request after the core reset missed the first req_tready");

    // A load reopens the log, and the first request goes in with the first req_tready
    moved = configuration;
    moved.log_base = LOG_BASE + 48'h0200_0000;
    moved.log_limit = moved.log_base + LOG_BYTES;
    driver_enabled = 0;
    ring_write(moved);
    model.apply_load(moved);
    add_regions(moved);
    request = new_request(OP_PUT, key_pool[2], 128, 0);
    send(request);
    repeat (8) @(posedge ring_clk);
    if (req_tready !== 1'b0) fail("req_tready high while the core applies a load");
    ready_watch = 1;
    driver_enabled = 1;
    wait_idle();
    if (completed[request.tag].status != ST_OK) fail("PUT after the reopening load was not OK");
    if (request.arrival_cycle != ready_rise) fail("first request after the reopening load missed the first req_tready");
    send_random(200, 2);
    wait_idle();

    // Ring reset alone in mid-traffic
    send_random(400, 2);
    wait_cycles(300);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    model.ring_reset();
    repeat (5) @(negedge ring_clk);
    ring_si = 1'b1;
    ring_load = 1'b0;
    #(ring_period_ns * 0.2);
    ring_rst_n = 1'b1;

    // The first three edges after the reset must ignore a load and two shifts
    @(negedge ring_clk);
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
    ring_si = 1'b1;
    @(negedge ring_clk);
    defaults = {2'b00, default_config()};
    ring_shift({2'b00, moved});
    if (ring_readback[221:0] !== defaults[221:0])
      fail($sformatf("ring after its reset read back %h, not the defaults", ring_readback[221:0]));
    ring_load_pulse();
    model.apply_load(moved);
    wait_idle();
    ring_write(moved);
    ring_shift({2'b00, moved});
    if (ring_readback[221:0] !== moved || ring_readback[223] !== 1'b0)
      fail("ring read-back after the reload differs");
    send_random(100, 2);
    wait_idle();

    // A load during a drain held by cpl_tready low, a second load while the first is pending,
    // and a third one taken during the same drain
    completion_hold = 1;
    for (int i = 0; i < 8; i++) send(new_request(OP_PUT, key_pool[i], 64, 0));
    for (int i = 0; i < 12; i++) send(new_request(OP_GET, key_pool[i + 8], 0, 0));
    wait_cycles(300);
    driver_enabled = 0;
    configuration = moved;
    configuration.log_base = LOG_BASE + 48'h0300_0000;
    configuration.log_limit = configuration.log_base + LOG_BYTES;
    ring_write(configuration, 2);
    ring_shift({2'b00, configuration});
    if (ring_readback[223] !== 1'b1) fail("a load while one is pending was not flagged as ignored");
    if (ring_readback[221:0] !== configuration) fail("ring read-back after the ignored load differs");

    // The third load brings back the applied bounds. It replaces the shadow that is not yet applied,
    // so the log keeps its tail. Applying both in turn would restart the tail over live records.
    ring_write(moved);
    ring_shift({2'b00, moved});
    if (ring_readback[223] !== 1'b0) fail("a load during the drain was flagged as ignored");
    if (ring_readback[221:0] !== moved) fail("ring read-back after the load during the drain differs");
    model.apply_load(moved);
    request = new_request(OP_PUT, key_pool[30], 128, 0);
    send(request);
    driver_enabled = 1;
    wait_cycles(1000);
    if (request.arrival_cycle != 0) fail("a request was accepted while the drain was held");
    completion_hold = 0;
    wait_idle();
    if (completed[request.tag].status != ST_OK) fail("PUT after the drained load was not OK");
    driver_enabled = 0;
    ring_write(configuration);
    model.apply_load(configuration);
    add_regions(configuration);
    ring_shift({2'b00, configuration});
    if (ring_readback[223] !== 1'b0) fail("a load with none pending was flagged as ignored");
    driver_enabled = 1;
    send_random(200, 2);
    wait_idle();

    // A load made during a core reset waits for the core. The core applies it as its refresh,
    // so the new table is used at once and the log stays closed until the next load.
    moved = configuration;
    moved.table_base = TABLE_BASE + 48'h0200_0000;
    moved.log_base = LOG_BASE + 48'h0400_0000;
    moved.log_limit = moved.log_base + LOG_BYTES;
    send_random(200, 2);
    wait_cycles(300);
    fork
      core_reset(2200);
      begin
        @(negedge rst_n);
        ring_write(moved);
        ring_shift({2'b00, moved});
      end
    join
    if (ring_readback[221:0] !== moved) fail("ring read-back after the load during the core reset differs");

    // An ignored load leaves the old values held, and the model follows, so later checks stay meaningful
    if (ring_readback[223] !== 1'b0) fail("a load during the core reset was ignored");
    else model.held = moved;
    model.core_reset();
    add_regions(moved);
    request = new_request(OP_PUT, key_pool[0], 32, 0);
    send(request);
    send(new_request(OP_GET, key_pool[1], 0, 0));
    send(new_request(OP_DELETE, key_pool[2], 0, 0));
    wait_idle();
    if (completed[request.tag].status != ST_FULL) fail("PUT after a core reset with a load in it was not FULL");
    configure(moved);
    send_random(200, 2);
    wait_idle();

    // A core reset inside a ring reset: the core waits for the ring, then fetches the defaults
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    model.ring_reset();
    core_reset(12);
    add_regions(default_config());
    request = new_request(OP_PUT, key_pool[3], 0, 0);
    send(request);
    send(new_request(OP_GET, key_pool[4], 0, 0));
    ready_watch = 1;
    wait_cycles(400);
    if (!ready_watch) fail("req_tready rose while the ring was in reset");
    @(negedge ring_clk);
    #(ring_period_ns * 0.2);
    ring_rst_n = 1'b1;
    released = cycle;
    wait_idle();
    $display("resets: req_tready rose %0d cycles after the ring reset ended", ready_rise - released);
    if (completed[request.tag].status != ST_FULL) fail("PUT under the default configuration was not FULL");
    moved.log_base = LOG_BASE + 48'h0500_0000;
    moved.log_limit = moved.log_base + LOG_BYTES;
    configure(moved);
    send_random(200, 2);
    wait_idle();

    // Loads that move the log, each applied when held completions are let go a cycle later than
    // the one before. Whenever the drain ends, the log must restart at the new base.
    for (int round = 0; round < 4; round++) begin
      moved.log_base = LOG_BASE + 48'h0600_0000 + 48'(round) * 48'h0010_0000;
      moved.log_limit = moved.log_base + LOG_BYTES;
      completion_hold = 1;
      for (int i = 0; i < 12; i++) send(new_request(OP_GET, key_pool[i + 4 * round], 0, 0));
      wait_accepted();
      driver_enabled = 0;
      ring_write(moved);
      model.apply_load(moved);
      add_regions(moved);
      wait_cycles(round);
      completion_hold = 0;
      repeat (8) @(posedge ring_clk);
      driver_enabled = 1;
      for (int i = 0; i < 4; i++) send(new_request(OP_PUT, key_pool[i + 8 * round], 64, 0));
      wait_idle();
    end

    // ring_load held over twelve edges starts a second transfer of the same frame while the
    // first one is swept, and the core applies it again
    moved.log_base = LOG_BASE + 48'h0700_0000;
    moved.log_limit = moved.log_base + LOG_BYTES;
    driver_enabled = 0;
    wait_accepted();
    ring_write(moved, 12);
    model.apply_load(moved);
    add_regions(moved);
    repeat (8) @(posedge ring_clk);
    driver_enabled = 1;
    send_random(100, 0);
    wait_idle();

    // A log limit above 2^45 is taken as 2^45, which leaves 4 KB above this base
    moved.log_base = 48'h1fff_ffff_f000;
    moved.log_limit = '1;
    configure(moved);
    full_before = status_count[ST_FULL];
    for (int i = 0; i < 30; i++) send(new_request(OP_PUT, key_pool[i], 128, 0));
    wait_idle();
    if (status_count[ST_FULL] - full_before != 5) fail("PUTs past the log limit of 2^45 were not FULL");
  endtask

  // AXI errors on each kind of access
  task automatic test_errors();
    logic [127:0] keys[$];
    completion_t completion;
    ring_config_t configuration;
    configuration = make_config(8, TABLE_BASE, LOG_BASE, LOG_BYTES, 15);
    configure(configuration);
    for (int i = 0; i < 16; i++) keys.push_back(find_key(34'h0ff, 34'(i * 13), 0, 0));
    for (int i = 0; i < 8; i++) send(new_request(OP_PUT, keys[i], 64, 0));
    wait_idle();

    // Log write
    u_mem.error_countdown[ACCESS_LOG_WRITE] = 0;
    run(OP_PUT, keys[8], 96, 0, completion);
    expect_status("PUT with a failed log write", completion, ST_ERROR);
    run(OP_GET, keys[8], 0, 0, completion);
    expect_status("GET after the failed PUT", completion, ST_NOT_FOUND);
    u_mem.error_countdown[ACCESS_LOG_WRITE] = 0;
    run(OP_PUT, keys[0], 128, 0, completion);
    expect_status("update with a failed log write", completion, ST_ERROR);

    // Header read
    u_mem.error_countdown[ACCESS_HEADER_READ] = 0;
    run(OP_PUT, keys[1], 32, 0, completion);
    expect_status("PUT with a failed header read", completion, ST_ERROR);
    u_mem.error_countdown[ACCESS_HEADER_READ] = 0;
    run(OP_DELETE, keys[2], 0, 0, completion);
    expect_status("DELETE with a failed header read", completion, ST_ERROR);
    run(OP_GET, keys[2], 0, 0, completion);
    expect_status("GET after the failed DELETE", completion, ST_OK);

    // Fill, after a reload has cleared the cache
    configure(configuration);
    u_mem.error_countdown[ACCESS_FILL] = 0;
    run(OP_GET, keys[3], 0, 0, completion);
    expect_status("GET with a failed fill", completion, ST_ERROR);
    run(OP_GET, keys[3], 0, 0, completion);
    expect_status("GET after the failed fill", completion, ST_OK);
    u_mem.error_countdown[ACCESS_FILL] = 0;
    run(OP_PUT, keys[9], 16, 0, completion);
    expect_status("PUT with a failed fill", completion, ST_ERROR);

    // Slot write-through, after which memory keeps the old slot and the cache set refills
    u_mem.error_countdown[ACCESS_SLOT_WRITE] = 0;
    run(OP_PUT, keys[10], 50, 0, completion);
    expect_status("PUT with a failed write-through", completion, ST_ERROR);
    run(OP_GET, keys[10], 0, 0, completion);
    expect_status("GET after the failed write-through", completion, ST_NOT_FOUND);
    u_mem.error_countdown[ACCESS_SLOT_WRITE] = 0;
    run(OP_DELETE, keys[4], 0, 0, completion);
    expect_status("DELETE with a failed write-through", completion, ST_ERROR);
    run(OP_GET, keys[4], 0, 0, completion);
    expect_status("GET after the failed DELETE write-through", completion, ST_OK);

    // Sticky flag read back, then traffic under back-pressure
    wait_cycles(50);
    ring_write(configuration);
    ring_shift({2'b00, configuration});
    if (ring_readback[222] !== 1'b1) fail("sticky error flag not set after AXI errors");
    repeat (8) @(posedge ring_clk);
    key_pool = keys;
    u_mem.b_valid_percent = 60;
    u_mem.r_valid_percent = 60;
    send_random(300, 0);
    wait_idle();
    u_mem.b_valid_percent = 100;
    u_mem.r_valid_percent = 100;

    // Every other log write fails, in two passes of 256 PUTs that swap which ones, so every
    // sequence number has a failed write followed closely by a good one and the other way round
    configure(make_config(12, TABLE_BASE + 48'h0100_0000, LOG_BASE + 48'h0200_0000, LOG_BYTES, 15));
    u_mem.error_interval[ACCESS_LOG_WRITE] = 2;
    for (int pass = 0; pass < 2; pass++) begin
      u_mem.error_countdown[ACCESS_LOG_WRITE] = pass;
      for (int i = 0; i < 256; i++) send(new_request(OP_PUT, random.key(), 0, 0));
      wait_idle();
    end
    u_mem.error_interval[ACCESS_LOG_WRITE] = 0;
    u_mem.error_countdown[ACCESS_LOG_WRITE] = -1;

    // A core reset clears the flag
    core_reset(10);
    wait_ready();
    configuration.log_base = LOG_BASE + 48'h0100_0000;
    configuration.log_limit = configuration.log_base + LOG_BYTES;
    configure(configuration, 1);
    if (ring_readback[222] !== 1'b0) fail("sticky error flag survived a core reset");
    send_random(100, 0);
    wait_idle();
  endtask

  // Random traffic. Odd seeds crowd a few cache sets and fail some reads, even seeds use a tiny
  // table with colliding keys and fail some writes.
  task automatic test_random();
    ring_config_t configuration;
    logic [127:0] key;
    logic [33:0] bucket;
    logic [11:0] fingerprint;
    if (seed % 2 == 1) begin
      configuration = make_config(10, TABLE_BASE, LOG_BASE, LOG_BYTES, 255);
      configure(configuration);
      while (key_pool.size() < 160) key_pool.push_back(find_key(34'h0ff, 34'(random.below(16)), 0, 0));
      u_mem.error_percent[ACCESS_FILL] = 1;
      u_mem.error_percent[ACCESS_HEADER_READ] = 1;
    end else begin
      configuration = make_config(3, TABLE_BASE, LOG_BASE, LOG_BYTES, 1);
      configure(configuration);
      retry_limit_allowed = 1;
      while (key_pool.size() < 60) key_pool.push_back(random.key());
      key = key_pool[0];
      model.hash(key, bucket, fingerprint);
      for (int i = 0; i < 6; i++) key_pool.push_back(find_key('1, bucket, 1, fingerprint));
      u_mem.error_percent[ACCESS_LOG_WRITE] = 1;
      u_mem.error_percent[ACCESS_SLOT_WRITE] = 1;
    end
    u_mem.reseed(64'(seed) * 64'd7919);
    u_mem.interleave = 1;
    u_mem.aw_ready_percent = 70;
    u_mem.w_ready_percent = 70;
    u_mem.ar_ready_percent = 70;
    u_mem.b_valid_percent = 70;
    u_mem.r_valid_percent = 70;
    u_mem.jitter = 40;
    completion_ready_percent = 70;
    request_gap_percent = 20;
    noise_headers = 1;
    send_random(1200, 3);
    wait_cycles(2000);

    // A reload of the same configuration drains under traffic
    ring_write(configuration);
    model.apply_load(configuration);
    send_random(1200, 3);
    wait_idle();
    foreach (u_mem.error_percent[kind]) u_mem.error_percent[kind] = 0;
    $display("random: %0d read beats interleaved with an unfinished burst", u_mem.interleaved_beats);
    if (seed % 2 == 1 && u_mem.interleaved_beats == 0) fail("no fill data was interleaved between IDs");
  endtask

  // Header read of a cache hit within nine cycles, and the GET hit latency
  task automatic test_latency();
    logic [127:0] keys[$];
    kvu_request request;
    completion_t completion;
    longint latency;
    longint worst_read;
    longint worst_get;
    configure(make_config(10, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    worst_read = 0;
    worst_get = 0;
    for (int i = 0; i < 8; i++) keys.push_back(random.key());
    foreach (keys[i]) begin
      run(OP_PUT, keys[i], 1 + 40 * (i % 4), 0, completion);
      run(OP_GET, keys[i], 0, 0, completion);
    end
    wait_idle();
    for (int i = 0; i < keys.size(); i++) begin
      // GET hit
      request = new_request(OP_GET, keys[i], 0, 0);
      send(request);
      wait_idle();
      // Completion cycle is the last entry of the phase record
      latency = phase_cycle[phase_cycle.size() - 1] - request.arrival_cycle;
      if (latency > worst_get) worst_get = latency;

      // PUT or DELETE with a candidate
      request = new_request((i % 2) ? OP_DELETE : OP_PUT, keys[i], (i % 2) ? 0 : 128, 0);
      watch_address = {3'd0, completion_pointer(keys[i]), 5'd0};
      watch_active = 1;
      send(request);
      wait_idle();
      if (watch_active) begin
        fail($sformatf("tag %04h: no header read of %h", request.tag, watch_address));
        watch_active = 0;
      end else begin
        latency = watch_seen - request.arrival_cycle;
        if (latency > worst_read) worst_read = latency;
        if (latency > 9) fail($sformatf("tag %04h: header read %0d cycles after its header beat", request.tag, latency));
      end
      if (i % 2) run(OP_PUT, keys[i], 64, 0, completion);
      run(OP_GET, keys[i], 0, 0, completion);
    end
    $display("FIGURE header_read_latency_cycles %0d", worst_read);
    $display("FIGURE get_hit_latency_cycles %0d", worst_get);
  endtask

  // Counterexamples of the protocol models (tests/cases/murphi_*.txt), replayed
  // on fresh buckets. Offsets are cycles after the first request of each case.
  bit used_bucket[logic [33:0]];

  function logic [127:0] fresh_key();
    logic [127:0] key;
    logic [33:0] bucket;
    do begin
      key = random.key();
      bucket = bucket_of(key);
    end while (used_bucket.exists(bucket));
    used_bucket[bucket] = 1;
    return key;
  endfunction

  function logic [127:0] fresh_key_in_set(logic [127:0] neighbour);
    logic [127:0] key;
    logic [33:0] bucket;
    do begin
      key = find_key(34'h0ff, bucket_of(neighbour) & 34'h0ff, 0, 0);
      bucket = bucket_of(key);
    end while (used_bucket.exists(bucket));
    used_bucket[bucket] = 1;
    return key;
  endfunction

  task automatic send_at(longint start, int offset, kvu_request request);
    while (cycle < start + offset) @(posedge clk);
    send(request);
  endtask

  // Two or three PUTs of one bucket wait for an entry while all entries are busy
  task automatic replay_entry_wait(bit third);
    logic [127:0] contended;
    kvu_request first;
    kvu_request second;
    longint start;
    start = cycle;
    send(new_request(OP_GET, fresh_key(), 0, 0));
    for (int i = 0; i < ENTRIES - 1; i++) send(new_request(OP_PUT, fresh_key(), 0, 0));
    contended = fresh_key();
    first = new_request(OP_PUT, contended, 0, 0);
    second = new_request(OP_PUT, contended, 0, 0);
    send(first);
    send(second);
    if (third) send_at(start, 100, new_request(OP_PUT, contended, 0, 0));
    wait_idle();
    if (completed[first.tag].version != 12'd1 || completed[second.tag].version != 12'd2 ||
        completed[second.tag].position != completed[first.tag].position)
      fail("two PUTs of one key leaving the entry wait list did not update one slot");
  endtask

  // A GET hit must wait behind an earlier GET of its bucket whose result is queued
  task automatic replay_get_marker();
    logic [127:0] updated;
    logic [127:0] read;
    longint start;
    updated = fresh_key();
    read = fresh_key();
    start = cycle;
    send(new_request(OP_PUT, updated, 32, 0));
    send_at(start, 220, new_request(OP_GET, read, 0, 0));
    send_at(start, 300, new_request(OP_GET, read, 0, 0));
    wait_idle();
  endtask

  task automatic replay_join_at_release(int offset);
    logic [127:0] key;
    longint start;
    key = fresh_key();
    start = cycle;
    send(new_request(OP_GET, key, 0, 0));
    send_at(start, offset, new_request(OP_GET, key, 0, 0));
    wait_idle();
  endtask

  task automatic replay_persist_overflow();
    logic [127:0] keys[$];
    longint start;
    for (int i = 0; i < 32; i++) keys.push_back(fresh_key());
    start = cycle;
    foreach (keys[i]) send(new_request(OP_GET, keys[i], 0, 0));
    foreach (keys[i]) send_at(start, 200, new_request(OP_PUT, keys[i], 0, 0));
    foreach (keys[i]) send_at(start, 500, new_request(OP_GET, keys[i], 0, 0));
    wait_idle();
  endtask

  task automatic replay_stale_entry_wait(int offset);
    logic [127:0] updated;
    logic [127:0] neighbour;
    longint start;
    updated = fresh_key();
    neighbour = fresh_key_in_set(updated);
    start = cycle;
    send(new_request(OP_GET, updated, 0, 0));
    send_at(start, 100, new_request(OP_PUT, updated, 32, 0));
    send_at(start, offset, new_request(OP_GET, neighbour, 0, 0));
    wait_idle();
  endtask

  // A record placed in memory before the run, outside the log
  function void preload_record(logic [127:0] key, int position, logic [39:0] pointer);
    logic [33:0] bucket;
    logic [11:0] fingerprint;
    logic [47:0] base;
    slot_t slot;
    model.hash(key, bucket, fingerprint);
    base = bucket_address(model.configuration, bucket);
    u_mem.poke({3'd0, pointer, 5'd0}, {key, 80'd0, 16'd0, 16'd0, 12'd0, OP_PUT});
    slot.pointer = pointer;
    slot.version = 12'd0;
    slot.fingerprint = fingerprint;
    u_mem.poke_word(base + 48'(8 * position), slot);
    model.write_slot(base + 48'(8 * position), slot);
    model.record_key[pointer] = key;
    model.record_bucket[pointer] = base;
  endfunction

  // A failed DELETE write-through must not let a later PUT store the key again. PUTs of other
  // buckets sent just ahead hold the given number of entries, so the PUT that holds the bucket
  // when the failure returns sits in that entry.
  task automatic replay_write_error_duplicate(int busy);
    logic [127:0] key;
    kvu_request delete_request;
    kvu_request put_request;
    longint start;
    key = fresh_key();
    preload_record(key, 1, 40'((LOG_BASE - 48'h0001_0000) >> 5) + 40'(busy));
    start = cycle;
    send(new_request(OP_GET, key, 0, 0));
    delete_request = new_request(OP_DELETE, key, 0, 0);
    put_request = new_request(OP_PUT, key, 32, 0);
    while (cycle < start + 100) @(posedge clk);
    u_mem.error_countdown[ACCESS_SLOT_WRITE] = 0;
    send(delete_request);
    while (cycle < start + 200) @(posedge clk);
    for (int i = 0; i < busy; i++) send(new_request(OP_PUT, fresh_key(), 0, 0));
    send(put_request);
    wait_idle();
    if (completed[delete_request.tag].status != ST_ERROR) fail("DELETE with a failed write-through was not ERROR");
    if (completed[put_request.tag].position != 3'd1) fail("PUT after a failed DELETE did not find its key in slot 1");
  endtask

  // Keys J and K of one bucket are placed in slots 1 and 2. A DELETE of J has its write-through
  // fail, and a PUT of K sent the given number of cycles after the first request holds the bucket
  // when the failure returns: with its header read in flight, or just as it reaches the commit.
  task automatic replay_write_error_header(int offset);
    logic [127:0] deleted;
    logic [127:0] updated;
    logic [39:0] pointer;
    kvu_request put_request;
    longint start;
    deleted = fresh_key();
    updated = find_key('1, bucket_of(deleted), 0, 0);
    pointer = 40'((LOG_BASE - 48'h0001_0000) >> 5) + 40'h100 + 40'(2 * offset);
    preload_record(deleted, 1, pointer);
    preload_record(updated, 2, pointer + 40'd1);
    start = cycle;
    send(new_request(OP_GET, deleted, 0, 0));
    while (cycle < start + 100) @(posedge clk);
    u_mem.error_countdown[ACCESS_SLOT_WRITE] = 0;
    send(new_request(OP_DELETE, deleted, 0, 0));
    put_request = new_request(OP_PUT, updated, 32, 0);
    send_at(start, offset, put_request);
    wait_idle();
    if (completed[put_request.tag].status == ST_OK && completed[put_request.tag].position != 3'd2)
      fail("PUT after a failed write-through of its bucket did not update its own slot");
  endtask

  // A GET must not report a PUT whose write-through then fails
  task automatic replay_write_error_get();
    logic [127:0] key;
    longint start;
    key = fresh_key();
    u_mem.error_countdown[ACCESS_SLOT_WRITE] = 0;
    start = cycle;
    send(new_request(OP_PUT, key, 32, 0));
    send_at(start, 300, new_request(OP_GET, key, 0, 0));
    wait_idle();
  endtask

  task automatic test_model();
    configure(make_config(12, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    u_mem.add_log_region(LOG_BASE - 48'h0001_0000, LOG_BASE);
    replay_entry_wait(0);
    replay_entry_wait(1);
    replay_get_marker();
    for (int offset = 40; offset <= 80; offset++) replay_join_at_release(offset);
    replay_persist_overflow();
    for (int offset = 340; offset <= 380; offset++) replay_stale_entry_wait(offset);
    for (int busy = 0; busy < ENTRIES; busy++) replay_write_error_duplicate(busy);
    for (int offset = 160; offset <= 170; offset++) replay_write_error_header(offset);
    replay_write_error_header(390);
    replay_write_error_get();
  endtask

  // Ring load racing a request. Every AXI access until req_tready rises after the load must lie in
  // the table or log of the configuration the load replaces.
  bit region_watch = 0;
  ring_config_t region_config;
  bit tready_watch = 0;
  longint tready_fall = 0;
  longint tready_rise = 0;

  function bit in_config_regions(ring_config_t configuration, logic [47:0] first, logic [47:0] final_byte);
    logic [47:0] table_low;
    logic [47:0] table_high;
    table_low = bucket_address(configuration, '0);
    table_high = table_low + (48'd64 << ((configuration.table_bits > 34) ? 34 : configuration.table_bits));
    if (first >= table_low && final_byte < table_high) return 1;
    return first >= configuration.log_base && final_byte < configuration.log_limit;
  endfunction

  function logic [47:0] last_byte(logic [47:0] address, logic [7:0] length, logic [2:0] size);
    return address + ((48'(length) + 48'd1) << size) - 48'd1;
  endfunction

  // The run ends at the first stray access, because the engine has then mixed the two
  // configurations and the RTL's own assertions stop the simulator soon after.
  always @(posedge clk) begin
    if (rst_n && region_watch) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 &&
          !in_config_regions(region_config, m_axi_araddr, last_byte(m_axi_araddr, m_axi_arlen, m_axi_arsize))) begin
        fail($sformatf("read at %h (len %0d) outside table %h and log %h of the configuration in force",
                       m_axi_araddr, m_axi_arlen, bucket_address(region_config, '0), region_config.log_base));
        finish_bench();
      end
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1 &&
          !in_config_regions(region_config, m_axi_awaddr, last_byte(m_axi_awaddr, m_axi_awlen, m_axi_awsize))) begin
        fail($sformatf("write at %h (id %0d) outside table %h and log %h of the configuration in force",
                       m_axi_awaddr, m_axi_awid, bucket_address(region_config, '0), region_config.log_base));
        finish_bench();
      end
    end
    if (rst_n && tready_watch) begin
      if (tready_fall == 0 && req_tready !== 1'b1) tready_fall = cycle;
      else if (tready_fall != 0 && tready_rise == 0 && req_tready === 1'b1) tready_rise = cycle;
    end
  end

  // Index of the clk edge at time now counted from a ring_clk edge: 1 for the first clk edge after
  // it, 0 for the last one at or before it
  function int clk_edge_index(realtime reference, realtime now);
    return int'($ceil((now - reference) / period_ns));
  endfunction

  function realtime cycle_time(longint edge_cycle);
    return (real'(edge_cycle) + 0.5) * period_ns;
  endfunction

  function string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_GET: return "GET";
      OP_PUT: return "PUT";
      OP_DELETE: return "DELETE";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // Load the next configuration at a ring_clk edge and have the request accepted at the given clk
  // edge after it. The model switches when req_tready is first seen low.
  task automatic load_during_request(ring_config_t next, kvu_request request, int accept_edge);
    realtime load_time;
    $display("load_edge: %s of bucket %0h to be accepted at clk edge %0d after the load edge",
             opcode_name(request.opcode), bucket_of(request.key), accept_edge);
    region_config = model.configuration;
    region_watch = 1;
    tready_fall = 0;
    tready_rise = 0;
    ring_align();
    ring_shift({2'b00, next});
    ring_si = 1'b0;
    ring_load = 1'b1;
    load_time = $realtime + ring_period_ns / 2.0;
    tready_watch = 1;

    // The driver presents a queued request at the next clk edge
    do @(posedge clk); while (clk_edge_index(load_time, $realtime) < accept_edge - 2);
    #(period_ns * 0.25);
    send(request);
    @(negedge ring_clk);
    ring_load = 1'b0;

    // Model and address check follow the load
    while (tready_fall == 0) @(posedge clk);
    #(period_ns * 0.25);
    model.apply_load(next);
    while (tready_rise == 0) @(posedge clk);
    tready_watch = 0;
    region_config = next;
    add_regions(next);
    wait_idle();
    region_watch = 0;

    $display("load_edge: %s accepted at clk edge %0d after the load edge, req_tready low from edge %0d to %0d, %s",
             opcode_name(request.opcode), clk_edge_index(load_time, cycle_time(request.arrival_cycle)),
             clk_edge_index(load_time, cycle_time(tready_fall)), clk_edge_index(load_time, cycle_time(tready_rise)),
             completed.exists(request.tag) ? status_name(completed[request.tag].status) : "open");
    if (request.arrival_cycle < tready_fall && completed_cycle[request.tag] >= tready_rise)
      fail($sformatf("tag %04h accepted before req_tready fell for the load completed after it rose again",
                     request.tag));
  endtask

  // GET, PUT and DELETE of a key placed in the old table, accepted one to five clk edges after the load
  task automatic test_load_edge();
    ring_config_t current;
    ring_config_t next;
    logic [127:0] key;
    logic [3:0] opcodes[3] = '{OP_GET, OP_PUT, OP_DELETE};
    int step;
    current = make_config(10, TABLE_BASE, LOG_BASE, LOG_BYTES, 15);
    configure(current);
    step = 0;
    foreach (opcodes[kind]) begin
      for (int accept_edge = 1; accept_edge <= 5; accept_edge++) begin
        step++;
        next = make_config(10, TABLE_BASE + 48'(step) * 48'h0100_0000, LOG_BASE + 48'(step) * 48'h0100_0000,
                           LOG_BYTES + 48'(step) * 48'h1000, 15);
        key = random.key();
        preload_record(key, 3, 40'((current.log_limit - 48'd32) >> 5));
        load_during_request(next, new_request(opcodes[kind], key, (opcodes[kind] == OP_PUT) ? 32 : 0, 0), accept_edge);
        current = next;
      end
    end
  endtask

  // DELETEs back to back on buckets of their own. Each DELETE needs a fill, a header read and a
  // write-through, about 360 cycles with this memory, and can queue behind the other 31 entries
  // and the 40 write-throughs of the persist queue, about 460 cycles more at 40 write-throughs per
  // 256 cycles. The bound leaves room above that and stays well under the stream's length.
  localparam longint DELETE_WAIT_BOUND = 2000;

  task automatic test_delete_stream();
    logic [127:0] keys[$];
    bit used[logic [33:0]];
    kvu_request deletes[$];
    kvu_request request;
    logic [127:0] key;
    logic [33:0] bucket;
    longint waited;
    longint longest;
    int longest_index;
    configure(make_config(12, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    while (keys.size() < 600) begin
      key = random.key();
      bucket = bucket_of(key);
      if (used.exists(bucket)) continue;
      used[bucket] = 1;
      keys.push_back(key);
    end
    foreach (keys[i]) send(new_request(OP_PUT, keys[i], 0, 0));
    wait_idle();

    foreach (keys[i]) begin
      request = new_request(OP_DELETE, keys[i], 0, 0);
      deletes.push_back(request);
      send(request);
    end
    wait_idle();
    longest = 0;
    longest_index = 0;
    foreach (deletes[i]) begin
      if (!completed_cycle.exists(deletes[i].tag)) continue;
      waited = completed_cycle[deletes[i].tag] - deletes[i].arrival_cycle;
      if (waited > longest) begin
        longest = waited;
        longest_index = i;
      end
    end
    $display("delete_stream: longest wait %0d cycles, DELETE %0d of %0d, accepted %0d cycles into the stream",
             longest, longest_index, deletes.size(), deletes[longest_index].arrival_cycle - deletes[0].arrival_cycle);
    $display("FIGURE delete_wait_longest_cycles %0d", longest);
    if (longest > DELETE_WAIT_BOUND)
      fail($sformatf("tag %04h: DELETE completed %0d cycles after its header beat, over %0d",
                     deletes[longest_index].tag, longest, DELETE_WAIT_BOUND));
  endtask

  // Four GETs on each of six to eight buckets of one cache set, sent back to back with reads
  // answered one cycle after their address. Keys are stored in all or every second bucket first,
  // so the GETs start with two buckets of the set cached. Every GET must complete well within the
  // bound, which is several times what the rounds need.
  localparam longint SET_FILL_BOUND = 3000;

  task automatic test_set_fill();
    ring_config_t configuration;
    logic [127:0] keys[$];
    completion_t completion;
    int bucket_counts[5] = '{6, 7, 8, 6, 8};
    int store_steps[5] = '{1, 1, 2, 2, 1};
    int buckets;
    int set;
    longint sent;
    int open_count;
    int usual_latency;
    usual_latency = u_mem.read_latency;
    configuration = make_config(11, TABLE_BASE, LOG_BASE, LOG_BYTES, 255);
    configure(configuration);
    for (int round = 0; round < 5; round++) begin
      buckets = bucket_counts[round];
      set = 17 + 47 * round;
      keys.delete();
      for (int i = 0; i < buckets; i++) keys.push_back(find_key(34'h7ff, 34'(set + 256 * i), 0, 0));
      for (int i = 0; i < buckets; i += store_steps[round]) run(OP_PUT, keys[i], 32, 0, completion);
      wait_idle();

      // The last two rounds send the buckets in falling order
      u_mem.read_latency = 1;
      for (int pass = 0; pass < 4; pass++) begin
        for (int i = 0; i < buckets; i++) send(new_request(OP_GET, keys[(round >= 3) ? buckets - 1 - i : i], 0, 0));
      end
      sent = cycle;
      while ((send_queue.size() > 0 || sending || outstanding.size() > 0) && cycle < sent + SET_FILL_BOUND)
        @(posedge clk);
      open_count = outstanding.size() + send_queue.size() + int'(sending);
      if (open_count > 0) begin
        fail($sformatf("%0d of %0d GETs on %0d buckets of set %0d still open %0d cycles after they were queued",
                       open_count, 4 * buckets, buckets, set, SET_FILL_BOUND));
        finish_bench();
      end else begin
        $display("set_fill: %0d GETs on %0d buckets of set %0d done in %0d cycles", 4 * buckets, buckets, set,
                 cycle - sent);
      end
      wait_idle();
      u_mem.read_latency = usual_latency;
    end
  endtask

  // GETs on eight empty buckets of one cache set, with reads answered three cycles after their
  // address and a retry limit that never ends a request. Each stream sends 1,200 GETs back to
  // back, each to one of seven of the buckets drawn at random, with one GET of the eighth as its
  // 51st request. Fills of the set then follow each other closely, so that a line can be
  // overwritten before its entry reads it, and an entry whose lookups keep going stale holds its
  // way. Every GET must complete NOT_FOUND; the run fails when none completes for 3,000 cycles
  // while GETs are open. +stale_latency, +stale_streams and +stale_gets change the three numbers.
  localparam longint SET_STALE_QUIET = 3000;
  localparam int SET_STALE_STREAMS = 20;
  localparam int SET_STALE_GETS = 1200;

  task automatic test_set_stale();
    logic [127:0] keys[8];
    int order[8];
    int pick;
    int swap;
    int set;
    longint sent;
    int open_count;
    int usual_latency;
    int latency;
    int streams;
    int gets;
    longint quiet_since;
    int done_before;
    latency = 3;
    streams = SET_STALE_STREAMS;
    gets = SET_STALE_GETS;
    void'($value$plusargs("stale_gets=%d", gets));
    void'($value$plusargs("stale_latency=%d", latency));
    void'($value$plusargs("stale_streams=%d", streams));
    usual_latency = u_mem.read_latency;
    configure(make_config(11, TABLE_BASE, LOG_BASE, LOG_BYTES, 255));
    u_mem.read_latency = latency;
    for (int stream = 0; stream < streams; stream++) begin
      set = (5 + 41 * stream) % 256;
      for (int i = 0; i < 8; i++) begin
        keys[i] = find_key(34'h7ff, 34'(set + 256 * i), 0, 0);
        order[i] = i;
      end
      for (int i = 7; i > 0; i--) begin
        pick = int'(random.below(i + 1));
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      wait_idle();
      for (int i = 0; i < gets; i++) begin
        if (i == 50) begin
          send(new_request(OP_GET, keys[order[7]], 0, 0));
        end else begin
          pick = int'(random.below(7));
          send(new_request(OP_GET, keys[order[pick]], 0, 0));
        end
      end
      sent = cycle;
      quiet_since = cycle;
      done_before = status_count[ST_NOT_FOUND];
      while ((send_queue.size() > 0 || sending || outstanding.size() > 0) && cycle < quiet_since + SET_STALE_QUIET) begin
        @(posedge clk);
        if (status_count[ST_NOT_FOUND] != done_before) begin
          done_before = status_count[ST_NOT_FOUND];
          quiet_since = cycle;
        end
      end
      open_count = outstanding.size() + send_queue.size() + int'(sending);
      if (open_count > 0) begin
        fail($sformatf("%0d of %0d GETs on 8 buckets of set %0d still open, none completed in the last %0d cycles",
                       open_count, gets, set, SET_STALE_QUIET));
        finish_bench();
      end
      $display("set_stale: %0d GETs on 8 buckets of set %0d done in %0d cycles", gets, set,
               cycle - sent);
    end
    if (status_count[ST_NOT_FOUND] != streams * gets)
      fail($sformatf("%0d of %0d GETs completed NOT_FOUND", status_count[ST_NOT_FOUND], streams * gets));
    wait_idle();
    u_mem.read_latency = usual_latency;
  endtask

  // Batches of four requests on each of 27 to 39 buckets of one cache set, queued back to back,
  // with reads answered one to three cycles after their address and writes one cycle after their
  // data. Half of the batches are GETs alone, the others mix GETs, PUTs and DELETEs. Table sizes
  // of 2^13 and 2^14 buckets and retry limits of 15 and 255 alternate (a table of 2^13 buckets
  // has 32 in a set, which caps the count). Every batch must finish within 20,000 cycles.
  // +batches=N sets the count (default 100).
  localparam longint SET_BATCH_BOUND = 20000;

  task automatic test_set_batches();
    logic [127:0] keys[$];
    logic [127:0] key;
    logic [33:0] bucket;
    bit taken[logic [33:0]];
    int order[64];
    int swap;
    kvu_request batch[$];
    kvu_request request;
    int batches;
    int buckets;
    int set;
    int table_bits;
    int pick;
    int kind;
    bit mixed;
    longint sent;
    longint longest;
    int open_count;
    int usual_latency;
    int usual_jitter;
    int usual_write_latency;
    batches = 100;
    void'($value$plusargs("batches=%d", batches));
    usual_latency = u_mem.read_latency;
    usual_jitter = u_mem.jitter;
    usual_write_latency = u_mem.write_latency;
    longest = 0;
    for (int number = 0; number < batches; number++) begin
      if (number % 4 == 0) begin
        table_bits = (number % 8 == 0) ? 13 : 14;
        wait_idle();
        u_mem.read_latency = usual_latency;
        u_mem.jitter = usual_jitter;
        u_mem.write_latency = usual_write_latency;
        configure(make_config(table_bits, TABLE_BASE, LOG_BASE, LOG_BYTES, (number % 16 < 8) ? 15 : 255));
        retry_limit_allowed = number % 16 < 8;
        u_mem.read_latency = 1;
        u_mem.jitter = 2;
        u_mem.write_latency = 1;
      end
      buckets = 27 + int'(random.below(13));
      set = int'(random.below(256));
      mixed = number % 2 == 1;
      keys.delete();
      taken.delete();
      if (buckets > (1 << (table_bits - 8))) buckets = 1 << (table_bits - 8);
      while (keys.size() < buckets) begin
        key = find_key(34'h0ff, 34'(set), 0, 0);
        bucket = bucket_of(key) & table_mask();
        if (!taken.exists(bucket)) begin
          taken[bucket] = 1;
          keys.push_back(key);
        end
      end
      batch.delete();
      for (int pass = 0; pass < 4; pass++) begin
        for (int i = 0; i < buckets; i++) order[i] = i;
        for (int i = buckets - 1; i > 0; i--) begin
          pick = int'(random.below(i + 1));
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        for (int i = 0; i < buckets; i++) begin
          kind = int'(random.below(4));
          if (!mixed) kind = 0;
          case (kind)
            1: request = new_request(OP_PUT, keys[order[i]], 32, 0);
            2: request = new_request(OP_DELETE, keys[order[i]], 0, 0);
            default: request = new_request(OP_GET, keys[order[i]], 0, 0);
          endcase
          batch.push_back(request);
        end
      end
      wait_idle();
      foreach (batch[i]) send(batch[i]);
      sent = cycle;
      while ((send_queue.size() > 0 || sending || outstanding.size() > 0) && cycle < sent + SET_BATCH_BOUND)
        @(posedge clk);
      open_count = outstanding.size() + send_queue.size() + int'(sending);
      if (open_count > 0) begin
        fail($sformatf("batch %0d: %0d of %0d requests on %0d buckets of set %0d still open %0d cycles after they were queued",
                       number, open_count, 4 * buckets, buckets, set, SET_BATCH_BOUND));
        finish_bench();
      end
      if (verbose) $display("set_batches: batch %0d, %0d requests on %0d buckets of set %0d done in %0d cycles",
                            number, 4 * buckets, buckets, set, cycle - sent);
      if (cycle - sent > longest) longest = cycle - sent;
    end
    retry_limit_allowed = 0;
    $display("set_batches: %0d batches, longest %0d cycles", batches, longest);
    $display("FIGURE set_batch_longest_cycles %0d", longest);
    wait_idle();
    u_mem.read_latency = usual_latency;
    u_mem.jitter = usual_jitter;
    u_mem.write_latency = usual_write_latency;
  endtask

  // The sticky error flag in the first loads after a ring reset. A load at the fourth to ninth
  // ring_clk edge after the reset takes the default frame, shifted once for each edge past the fourth.
  task automatic test_ring_error();
    ring_config_t configuration;
    logic [RING_BITS-1:0] frame;
    completion_t completion;
    configuration = make_config(8, TABLE_BASE, LOG_BASE, LOG_BYTES, 15);
    configure(configuration);
    u_mem.error_countdown[ACCESS_FILL] = 0;
    run(OP_GET, random.key(), 0, 0, completion);
    expect_status("GET with a failed fill", completion, ST_ERROR);

    for (int load_edge = 4; load_edge <= 9; load_edge++) begin
      wait_cycles(200 + 100 * (load_edge - 4));
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      model.ring_reset();
      repeat (5) @(negedge ring_clk);
      ring_si = 1'b0;
      ring_load = 1'b0;
      #(ring_period_ns * 0.2);
      ring_rst_n = 1'b1;
      repeat (load_edge - 1) @(negedge ring_clk);
      ring_load = 1'b1;
      @(negedge ring_clk);
      ring_load = 1'b0;
      frame = {2'b00, default_config()} >> (load_edge - 4);
      model.apply_load(frame[221:0]);
      ring_shift({2'b00, configuration});
      if (ring_readback[221:0] !== frame[221:0] || ring_readback[223] !== 1'b0)
        fail($sformatf("load at ring_clk edge %0d after the ring reset read back %h", load_edge, ring_readback));
      if (ring_readback[222] !== 1'b1)
        fail($sformatf("sticky error flag read back as %b from a load at ring_clk edge %0d after the ring reset",
                       ring_readback[222], load_edge));

      // The next load restores the configuration and must carry the flag as well
      ring_load_pulse();
      model.apply_load(configuration);
      ring_shift({2'b00, configuration});
      if (ring_readback[222] !== 1'b1)
        fail($sformatf("sticky error flag read back as %b from the reload after the ring reset", ring_readback[222]));
      wait_ready();
    end
    run(OP_PUT, random.key(), 64, 0, completion);
    expect_status("PUT after the ring resets", completion, ST_OK);
  endtask

  // 128-byte PUTs to new buckets with the write address, then the write data channel held. Value
  // staging holds 32 values, so at least 32 PUTs must be taken before back-pressure.
  task automatic write_stall_phase(bit data_channel);
    int sent_before;
    int taken;
    int seen;
    int quiet;
    string channel;
    channel = data_channel ? "wready" : "awready";
    sent_before = requests_sent;
    if (data_channel) u_mem.w_ready_percent = 0;
    else u_mem.aw_ready_percent = 0;
    for (int i = 0; i < 60; i++) send(new_request(OP_PUT, fresh_key(), 128, 0));
    seen = requests_sent;
    quiet = 0;
    while (quiet < 600) begin
      @(posedge clk);
      if (requests_sent != seen) quiet = 0;
      else quiet++;
      seen = requests_sent;
    end
    taken = requests_sent - sent_before;
    $display("FIGURE puts_taken_%s_low %0d", channel, taken);
    if (taken < 32) fail($sformatf("only %0d PUTs of 128 bytes taken with m_axi_%s held low", taken, channel));
    u_mem.aw_ready_percent = 100;
    u_mem.w_ready_percent = 100;
    wait_idle();
  endtask

  task automatic test_write_stall();
    configure(make_config(12, TABLE_BASE, LOG_BASE, LOG_BYTES, 15));
    u_mem.read_latency = 2;
    write_stall_phase(0);
    write_stall_phase(1);
  endtask

  // Current record pointer of a key, from the model
  function logic [39:0] completion_pointer(logic [127:0] key);
    logic [33:0] bucket;
    logic [11:0] fingerprint;
    logic [47:0] base;
    slot_t slot;
    model.hash(key, bucket, fingerprint);
    base = bucket_address(model.configuration, bucket);
    for (int position = 0; position < SLOTS; position++) begin
      slot = model.read_slot(base + 48'(8 * position));
      if (slot.pointer != 0 && slot.fingerprint == fingerprint && model.key_at(slot.pointer) == key) return slot.pointer;
    end
    return '0;
  endfunction

  // End of every run: memory against the model
  task automatic final_checks();
    logic [63:0] word;
    wait_idle();
    if (outstanding.size() != 0) fail($sformatf("%0d requests never completed", outstanding.size()));
    foreach (error_credit[bucket]) begin
      if (error_credit[bucket] > (malformed_lookups.exists(bucket) ? malformed_lookups[bucket] : 0))
        fail($sformatf("injected error at bucket %h gave no ERROR completion", bucket));
    end
    foreach (failed_write_address[i])
      fail($sformatf("failed write-through of %h at %h gave no ERROR completion", failed_write_word[i],
                     failed_write_address[i]));
    foreach (model.slots[address]) begin
      word = u_mem.peek_word(address);
      if (word !== model.slots[address])
        fail($sformatf("slot at %h holds %h, expected %h", address, word, model.slots[address]));
    end
    foreach (u_mem.slot_written[address]) begin
      if (!model.slots.exists(address) && u_mem.peek_word(address) != 0)
        fail($sformatf("slot at %h written with %h, expected empty", address, u_mem.peek_word(address)));
    end
    foreach (skipped_pointers[i]) begin
      if (u_mem.log_writes_at.exists({3'd0, skipped_pointers[i], 5'd0}))
        fail($sformatf("malformed PUT wrote its record at %h", {3'd0, skipped_pointers[i], 5'd0}));
    end
    if (u_mem.violations != 0) fail($sformatf("%0d AXI protocol violations", u_mem.violations));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random = new();
    random.seed(64'(seed) ^ 64'h6b76_755f_7462);
    gap_random = new();
    gap_random.seed(64'(seed) ^ 64'h6761_7073);
    ready_random = new();
    ready_random.seed(64'(seed) ^ 64'h7265_6164_79);
    model = new();
    $display("kvu_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    // Power-up: ring out of reset first, so the core's refresh finds it running
    repeat (20) @(posedge clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.core_reset();
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "collide": test_collide();
      "race": test_race();
      "deadlock": test_deadlock();
      "order": test_order();
      "malformed": test_malformed();
      "resets": test_resets();
      "errors": test_errors();
      "random": test_random();
      "latency": test_latency();
      "model": test_model();
      "load_edge": test_load_edge();
      "delete_stream": test_delete_stream();
      "set_fill": test_set_fill();
      "set_stale": test_set_stale();
      "set_batches": test_set_batches();
      "ring_error": test_ring_error();
      "write_stall": test_write_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    finish_bench();
  end

endmodule

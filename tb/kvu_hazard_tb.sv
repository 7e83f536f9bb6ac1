`timescale 1ns/1ps
// Directed runs of two hazards: a marker pushed as a failed write-through retires, and key errors on header reads
module kvu_hazard_tb;
  import kvu_ref_pkg::*;

  localparam int ENTRIES = 32;
  localparam int TABLE_BITS = 12;
  localparam logic [47:0] TABLE_BASE = 48'h0000_1000_0000;
  localparam logic [47:0] LOG_BASE = 48'h0000_4000_0000;
  localparam logic [47:0] LOG_BYTES = 48'h0000_0010_0000;
  localparam logic [47:0] RECORD_BASE = 48'h0000_3ff0_0000;
  localparam longint WATCHDOG_CYCLES = 1500000;
  localparam longint STALL_CYCLES = 20000;
  localparam logic [2:0] STATE_HEADER_WAIT = 3'd6;

  // Clocks and resets
  real period_ns = 1.25;
  real ring_period_ns = 10.03;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  initial forever #(period_ns / 2.0) clk = ~clk;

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
  string test_name = "marker";
  bit verbose = 0;
  kvu_random random;
  kvu_ref_model model;
  int failures = 0;
  bit finished = 0;
  int status_count[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int requests_sent = 0;

  // Cases the run must reach, with how often it did
  string reach_names[$];
  int reach_counts[string];

  function void fail(string message);
    failures++;
    if (failures <= 30) $display("[%0d] FAIL %s: %s", cycle, test_name, message);
    if (failures == 60) finish_run();
  endfunction

  function void finish_run();
    if (finished) return;
    finished = 1;
    collect_reached();
    $display("[%0d] %s: %0d requests, OK %0d, NOT_FOUND %0d, FULL %0d, RETRY_LIMIT %0d, MALFORMED %0d, ERROR %0d",
             cycle, test_name, requests_sent, status_count[ST_OK], status_count[ST_NOT_FOUND],
             status_count[ST_FULL], status_count[ST_RETRY_LIMIT], status_count[ST_MALFORMED],
             status_count[ST_ERROR]);
    foreach (reach_names[i]) begin
      $display("REACHED %s %0d", reach_names[i], reach_counts[reach_names[i]]);
      if (reach_counts[reach_names[i]] == 0) begin
        failures++;
        $display("FAIL %s: case %s not reached", test_name, reach_names[i]);
      end
    end
    if (reach_names.size() == 0) begin
      failures++;
      $display("FAIL %s: the run names no case to reach", test_name);
    end
    if (failures == 0) $display("HAZARD PASS");
    else $display("HAZARD FAIL");
    $finish;
  endfunction

  function void reach(string name, int count);
    if (!reach_counts.exists(name)) begin
      reach_names.push_back(name);
      reach_counts[name] = 0;
    end
    reach_counts[name] += count;
  endfunction

  // Cases counted over the whole run, also when it ends early
  function void collect_reached();
    if (reach_counts.exists("marker_voided_at_push")) reach_counts["marker_voided_at_push"] = marker_voided_at_push;
    if (reach_counts.exists("key_error_on_mismatch")) reach_counts["key_error_on_mismatch"] = key_error_on_mismatch;
    if (reach_counts.exists("key_error_after_mismatch")) reach_counts["key_error_after_mismatch"] = key_error_after_mismatch;
  endfunction

  // Probes inside the engine, by the signal names of the release RTL. The first counts the cycles
  // in which a marker of the failed write-through's bucket is pushed as its failure is seen, the
  // second the markers voided at their push, and the last two the key errors of a header read
  // that does not hold the key or that follows a refuted candidate.
  `define TABLE dut.u_lookup.u_table
  `define PERSIST dut.u_lookup.u_persist

  int marker_at_failure = 0;
  int marker_voided_at_push = 0;
  int key_error_on_mismatch = 0;
  int key_error_after_mismatch = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (`TABLE.marker_push && `TABLE.write_failed && `TABLE.retire_hit[`TABLE.release_entry])
        marker_at_failure++;
      if (`PERSIST.push_valid && `PERSIST.fail_seen && `PERSIST.push_depends
          && `PERSIST.push_depend_index == `PERSIST.fail_index)
        marker_voided_at_push++;
      if (`TABLE.key_result_valid && `TABLE.key_error && `TABLE.key_hit[`TABLE.key_result_entry]) begin
        if (!`TABLE.key_equal && !`TABLE.void_hit[`TABLE.key_result_entry]) key_error_on_mismatch++;
        if (`TABLE.search_from[`TABLE.key_result_entry] != 4'd0) key_error_after_mismatch++;
      end
    end
  end

  // Scoreboard
  kvu_request outstanding[logic [15:0]];
  kvu_bucket_order orders[logic [47:0]];
  kvu_request rejects[$];
  completion_t completed[logic [15:0]];
  logic [47:0] failed_write_address[$];
  logic [63:0] failed_write_word[$];
  logic [15:0] next_tag = 16'd1;
  longint last_progress = 0;

  function logic [15:0] take_tag();
    while (next_tag == 0 || outstanding.exists(next_tag)) next_tag++;
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  function kvu_request new_request(logic [3:0] opcode, logic [127:0] key, int length, int start);
    kvu_request request;
    request = new();
    request.setup(take_tag(), opcode, key, 16'(length), 3'(start));
    request.build(random, 1'b0);
    return request;
  endfunction

  function void accept_header(kvu_request request);
    request.arrival_cycle = cycle;
    model.arrive(request, request.last[0], request.beats_after_header());
    outstanding[request.tag] = request;
    if (request.ordered) begin
      if (!orders.exists(request.bucket_address)) orders[request.bucket_address] = new();
      orders[request.bucket_address].pending.push_back(request);
    end else begin
      rejects.push_back(request);
    end
    requests_sent++;
    last_progress = cycle;
    if (verbose)
      $display("[%0d] accept tag %04h op %0d len %0d start %0d bucket %0h fp %03h ptr %0h", cycle, request.tag,
               request.opcode, request.length, request.start, request.bucket, request.fingerprint, request.pointer);
  endfunction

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

  // Outcome as the specification states it. A request may complete ERROR when its own access
  // failed (must_fail) or when it was decided while a failed write-through of its bucket was
  // pending (may_fail); otherwise it must show the table as memory holds it.
  function void complete(logic [127:0] data);
    completion_t got;
    completion_t expected;
    kvu_request request;
    kvu_bucket_order order;
    bit writes;
    logic [47:0] address;
    logic [63:0] word;
    logic [63:0] held;
    got = completion_t'(data);
    last_progress = cycle;
    if (verbose) $display("[%0d] complete %s", cycle, completion_text(got));
    if (!outstanding.exists(got.tag)) begin
      fail($sformatf("completion for no open request: %s", completion_text(got)));
      return;
    end
    request = outstanding[got.tag];
    outstanding.delete(got.tag);

    if (request.ordered) begin
      order = orders[request.bucket_address];
      if (order.pending[0] != request)
        fail($sformatf("tag %04h of bucket %0h completed ahead of tag %04h that arrived before it",
                       got.tag, request.bucket, order.pending[0].tag));
      foreach (order.pending[i]) if (order.pending[i] == request) begin
        order.pending.delete(i);
        break;
      end
    end else begin
      if (rejects[0] != request) fail($sformatf("rejected tag %04h completed out of order", got.tag));
      rejects.delete(0);
    end

    expected = model.predict(request, writes, address, word);
    if (got.status == ST_ERROR && writes && take_failed_write(address, word)) begin
      // A failed write-through leaves memory with the old or the new word, and the requests of
      // the bucket decided meanwhile may complete ERROR
      held = u_mem.peek_word(address);
      if (held !== model.read_slot(address) && held !== word)
        fail($sformatf("tag %04h: slot at %h holds %h, neither old %h nor new %h", got.tag, address, held,
                       model.read_slot(address), word));
      model.write_slot(address, held);
      foreach (order.pending[i]) order.pending[i].may_fail = 1;
      expected = model.failure(request, ST_ERROR);
      writes = 0;
    end else if (got.status == ST_ERROR && (request.must_fail || request.may_fail)) begin
      expected = model.failure(request, ST_ERROR);
      writes = 0;
    end
    if (request.must_fail && got.status != ST_ERROR)
      fail($sformatf("tag %04h: its header read failed, yet it completed %s", got.tag, status_name(got.status)));
    if (got !== expected)
      fail($sformatf("completion mismatch\n      got      %s\n      expected %s", completion_text(got),
                     completion_text(expected)));
    if (writes) model.write_slot(address, word);
    completed[got.tag] = got;
    status_count[got.status[2:0]]++;
  endfunction

  // Request driver
  kvu_request send_queue[$];
  kvu_request current;
  bit sending = 0;
  int beat_index = 0;
  bit driver_enabled = 1;

  always @(posedge clk) begin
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
        if (!sending && driver_enabled && send_queue.size() > 0) begin
          current = send_queue.pop_front();
          sending = 1;
          beat_index = 0;
        end
        if (sending) begin
          req_tvalid <= 1'b1;
          req_tdata <= current.beats[beat_index];
          req_tlast <= current.last[beat_index];
        end else begin
          req_tvalid <= 1'b0;
        end
      end
    end
  end

  // Completion monitor, always ready
  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_tready <= 1'b0;
    end else begin
      if (cpl_tvalid === 1'b1 && cpl_tlast !== 1'b1) fail("cpl_tlast low on a completion");
      if (cpl_tvalid === 1'b1 && cpl_tready) complete(cpl_tdata);
      cpl_tready <= 1'b1;
    end
  end

  // Header reads, failing write-through responses and injected errors seen at the ports
  logic [47:0] header_reads[$];
  logic [47:0] failed_reads[$];
  longint slot_error_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_arlen == 8'd0) header_reads.push_back(m_axi_araddr);
      if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1 && m_axi_bid == SLOT_WRITE_ID && m_axi_bresp != 2'b00)
        slot_error_cycle = cycle;
      if (read_error_valid) failed_reads.push_back(read_error_address);
      if (write_error_valid) fail($sformatf("log write at %h failed, which no case injects", write_error_address));
      if (slot_error_valid) begin
        if (verbose) $display("[%0d] failed write-through of %h at %h", cycle, slot_error_word, slot_error_address);
        failed_write_address.push_back(slot_error_address);
        failed_write_word.push_back(slot_error_word);
      end
      if (outstanding.size() > 0 && cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no progress for %0d cycles with %0d requests open", STALL_CYCLES, outstanding.size()));
        finish_run();
      end
    end
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.25);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Waiting
  function bit engine_idle();
    return send_queue.size() == 0 && !sending && outstanding.size() == 0 && u_mem.idle() && cpl_tvalid !== 1'b1;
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

  task automatic send_at(longint start, int offset, kvu_request request);
    while (cycle < start + offset) @(posedge clk);
    send(request);
  endtask

  // One request on an idle engine, with the header reads it makes
  task automatic run_alone(kvu_request request, output completion_t completion);
    header_reads.delete();
    send(request);
    wait_idle();
    completion = completed[request.tag];
  endtask

  // Ring access, starting and ending just after a falling edge of ring_clk
  logic [RING_BITS-1:0] ring_readback;

  task automatic ring_shift(logic [RING_BITS-1:0] frame);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_readback[i] = ring_so;
      ring_si = frame[i];
      ring_load = 1'b0;
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_write(ring_config_t configuration);
    @(negedge ring_clk);
    ring_shift({2'b00, configuration});
    ring_si = 1'b0;
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  // Load a configuration with no request presented, then read back the flags it captured
  task automatic configure(ring_config_t configuration);
    driver_enabled = 0;
    wait_accepted();
    ring_write(configuration);
    ring_shift({2'b00, configuration});
    model.apply_load(configuration);
    u_mem.add_table_region(bucket_address(configuration, '0), 48'd64 << configuration.table_bits);
    u_mem.add_log_region(configuration.log_base, configuration.log_limit);
    repeat (8) @(posedge ring_clk);
    driver_enabled = 1;
    wait_idle();
  endtask

  function ring_config_t table_config();
    ring_config_t configuration;
    configuration.hash_seed = random.next64();
    configuration.table_base = TABLE_BASE;
    configuration.table_bits = 6'(TABLE_BITS);
    configuration.log_base = LOG_BASE;
    configuration.log_limit = LOG_BASE + LOG_BYTES;
    configuration.retry_limit = 8'd15;
    return configuration;
  endfunction

  // Keys and buckets
  bit used_bucket[logic [33:0]];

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

  function logic [127:0] fresh_key();
    logic [127:0] key;
    do key = random.key();
    while (used_bucket.exists(bucket_of(key)));
    used_bucket[bucket_of(key)] = 1;
    return key;
  endfunction

  // Another key of the key's bucket with a different fingerprint
  function logic [127:0] neighbour_key(logic [127:0] key);
    logic [127:0] other;
    for (int tries = 0; tries < 1000000; tries++) begin
      other = random.key();
      if (bucket_of(other) == bucket_of(key) && fingerprint_of(other) != fingerprint_of(key)) return other;
    end
    fail("key search gave up");
    return '0;
  endfunction

  function logic [47:0] base_of(logic [127:0] key);
    return bucket_address(model.configuration, bucket_of(key));
  endfunction

  // A slot and its record placed in memory on a bucket that the engine has not read yet
  logic [39:0] next_record = 40'(RECORD_BASE >> 5);

  function logic [39:0] preload(logic [47:0] base, int position, logic [11:0] fingerprint, logic [127:0] key);
    logic [39:0] pointer;
    slot_t slot;
    pointer = next_record;
    next_record++;
    u_mem.poke({3'd0, pointer, 5'd0}, {key, 80'd0, 16'd0, 16'd0, 12'd0, OP_PUT});
    slot.pointer = pointer;
    slot.version = 12'd0;
    slot.fingerprint = fingerprint;
    u_mem.poke_word(base + 48'(8 * position), slot);
    model.write_slot(base + 48'(8 * position), slot);
    model.record_key[pointer] = key;
    model.record_bucket[pointer] = base;
    return pointer;
  endfunction

  function logic [47:0] record_address(logic [39:0] pointer);
    return {3'd0, pointer, 5'd0};
  endfunction

  // Marker pushed in the cycle after a failed write-through of its bucket retires.
  // An update U of bucket B has its write-through fail. A probe request P of B arrives while
  // that write-through is pending, and its offset from U is swept so that P's result reaches
  // the commit in every cycle around the failure. P completes ERROR, or as memory holds B
  // after the failure, and never shows the word that memory did not take.
  string flavour_names[4] = '{"get_ok", "put_full", "get_not_found", "delete_not_found"};

  task automatic marker_trial(int flavour, int offset, output longint response_offset, output int reached,
                              output logic [3:0] probe_status);
    logic [127:0] key;
    logic [127:0] other;
    logic [47:0] base;
    logic [11:0] filler;
    kvu_request update;
    kvu_request probe;
    longint start;
    int reached_before;
    completion_t completion;
    key = fresh_key();
    other = neighbour_key(key);
    base = base_of(key);
    if (flavour < 2) begin
      // Seven slots of other fingerprints, so that U takes the last one and P finds none
      filler = fingerprint_of(key);
      for (int position = 0; position < 7; position++) begin
        do filler = filler + 12'd1;
        while (filler == fingerprint_of(key) || filler == fingerprint_of(other));
        void'(preload(base, position, filler, random.key()));
      end
      update = new_request(OP_PUT, key, 32, 0);
      if (flavour == 0) probe = new_request(OP_GET, key, 0, 0);
      else probe = new_request(OP_PUT, other, 32, 0);
    end else begin
      void'(preload(base, 3, fingerprint_of(key), key));
      update = new_request(OP_DELETE, key, 0, 0);
      probe = new_request((flavour == 2) ? OP_GET : OP_DELETE, key, 0, 0);
    end

    reached_before = marker_at_failure;
    u_mem.error_countdown[ACCESS_SLOT_WRITE] = 0;
    slot_error_cycle = 0;
    send(update);
    wait_accepted();
    start = update.arrival_cycle;
    if (offset >= 0) send_at(start, offset, probe);
    wait_idle();
    response_offset = slot_error_cycle - start;
    reached = marker_at_failure - reached_before;
    probe_status = ST_OK;
    if (offset >= 0) probe_status = completed[probe.tag].status;
    if (completed[update.tag].status != ST_ERROR)
      fail($sformatf("%s offset %0d: update tag %04h with a failed write-through completed %s", flavour_names[flavour],
                     offset, update.tag, status_name(completed[update.tag].status)));
    if (slot_error_cycle == 0) fail($sformatf("%s offset %0d: no failing write-through response", flavour_names[flavour], offset));
    if (verbose)
      $display("[%0d] %s offset %0d: response at +%0d, probe %s, reached %0d", cycle, flavour_names[flavour], offset,
               response_offset, status_name(probe_status), reached);

    // The bucket as memory holds it
    run_alone(new_request(OP_GET, key, 0, 0), completion);
    run_alone(new_request(OP_GET, other, 0, 0), completion);
  endtask

  task automatic test_marker();
    longint response;
    int reached;
    logic [3:0] status;
    int first;
    int final_offset;
    int probe_error;
    int probe_memory;
    int reached_trials;
    int reached_error;
    foreach (flavour_names[flavour]) reach($sformatf("marker_at_failed_write_%s", flavour_names[flavour]), 0);
    reach("marker_voided_at_push", 0);
    configure(table_config());
    if (ring_readback[222] !== 1'b0) fail("sticky error flag set before any error");

    for (int flavour = 0; flavour < 4; flavour++) begin
      // The failing response's cycle, without a probe, places the sweep
      marker_trial(flavour, -1, response, reached, status);
      if (flavour == 1) begin
        // P's own log write holds its result until about a write latency after P arrives
        first = int'(response) - 330;
        final_offset = int'(response) - 200;
      end else begin
        first = int'(response) - 70;
        final_offset = int'(response) + 30;
      end
      probe_error = 0;
      probe_memory = 0;
      reached_trials = 0;
      reached_error = 0;
      for (int offset = first; offset <= final_offset; offset++) begin
        marker_trial(flavour, offset, response, reached, status);
        if (status == ST_ERROR) probe_error++;
        else probe_memory++;
        if (reached > 0) begin
          reached_trials++;
          if (status == ST_ERROR) reached_error++;
        end
        reach($sformatf("marker_at_failed_write_%s", flavour_names[flavour]), reached);
      end
      $display("marker %s: offsets %0d to %0d after U, failing response at +%0d, probe ERROR %0d, as memory holds it %0d, reached in %0d trials (probe ERROR in %0d)",
               flavour_names[flavour], first, final_offset, response, probe_error, probe_memory, reached_trials, reached_error);
    end
    check_sticky_flag();
  endtask

  // Failed header reads on keys that do not match.
  // Records J and L carry K's fingerprint in K's bucket, so a PUT or DELETE of K reads their
  // headers in slot order. A header read answered with an error ends the request ERROR with
  // nothing changed, whether its key matched or not.
  function void expect_reads(string what, logic [39:0] pointers[$]);
    string text;
    bit same;
    same = header_reads.size() == pointers.size();
    foreach (pointers[i]) if (same && header_reads[i] != record_address(pointers[i])) same = 0;
    if (!same) begin
      text = "";
      foreach (header_reads[i]) text = {text, $sformatf(" %h", header_reads[i])};
      fail($sformatf("%s: header reads%s, expected %0d in slot order", what, text, pointers.size()));
    end
  endfunction

  function void expect_result(string what, completion_t completion, logic [3:0] status, int position);
    if (completion.status != status || (position >= 0 && completion.position != 3'(position)))
      fail($sformatf("%s: %s at slot %0d, expected %s at slot %0d", what, status_name(completion.status),
                     completion.position, status_name(status), position));
  endfunction

  function void expect_failed_read(string what, logic [39:0] pointer);
    if (failed_reads.size() != 1 || failed_reads[0] != record_address(pointer))
      fail($sformatf("%s: %0d failed reads, expected one at %h", what, failed_reads.size(), record_address(pointer)));
    failed_reads.delete();
  endfunction

  // DELETE or PUT of K with J and L, in slots first and second, refuted in turn; L's read fails
  task automatic error_on_second_mismatch(logic [3:0] opcode, int first, int second);
    logic [127:0] key;
    logic [47:0] base;
    logic [39:0] pointer_j;
    logic [39:0] pointer_l;
    logic [39:0] pointer_k;
    kvu_request request;
    completion_t completion;
    string what;
    int empty;
    if (opcode == OP_PUT) what = "PUT";
    else what = "DELETE";
    what = $sformatf("%s K, J in %0d, L in %0d", what, first, second);
    key = fresh_key();
    base = base_of(key);
    pointer_j = preload(base, first, fingerprint_of(key), random.key());
    pointer_l = preload(base, second, fingerprint_of(key), random.key());
    empty = (first == 0) ? ((second == 1) ? 2 : 1) : 0;

    u_mem.error_countdown[ACCESS_HEADER_READ] = 1;
    request = new_request(opcode, key, (opcode == OP_PUT) ? 48 : 0, 0);
    request.must_fail = 1;
    run_alone(request, completion);
    expect_result(what, completion, ST_ERROR, 0);
    expect_reads(what, '{pointer_j, pointer_l});
    expect_failed_read(what, pointer_l);

    // Nothing changed: K is still absent and both records are read again from slot 0
    run_alone(new_request(OP_DELETE, key, 0, 0), completion);
    expect_result({what, ", DELETE after"}, completion, ST_NOT_FOUND, -1);
    expect_reads({what, ", DELETE after"}, '{pointer_j, pointer_l});
    run_alone(new_request(OP_PUT, key, 20, 0), completion);
    expect_result({what, ", PUT after"}, completion, ST_OK, empty);
    expect_reads({what, ", PUT after"}, '{pointer_j, pointer_l});
    pointer_k = completion.pointer;
    run_alone(new_request(OP_DELETE, key, 0, 0), completion);
    expect_result({what, ", DELETE of the new K"}, completion, ST_OK, empty);
    if (empty < first) expect_reads({what, ", DELETE of the new K"}, '{pointer_k});
    else if (empty < second) expect_reads({what, ", DELETE of the new K"}, '{pointer_j, pointer_k});
    else expect_reads({what, ", DELETE of the new K"}, '{pointer_j, pointer_l, pointer_k});
  endtask

  task automatic test_key_error();
    logic [127:0] key;
    logic [127:0] keys[$];
    logic [47:0] base;
    logic [39:0] pointer_j;
    logic [39:0] pointer_k;
    logic [39:0] pointer_l;
    kvu_request request;
    kvu_request waiters[$];
    completion_t completion;
    int error_before;
    reach("key_error_on_mismatch", 0);
    reach("key_error_after_mismatch", 0);
    configure(table_config());
    if (ring_readback[222] !== 1'b0) fail("sticky error flag set before any error");

    // Error on a second mismatching header, for every pair of slots
    for (int first = 0; first < 7; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        error_on_second_mismatch(((first + second) % 2 == 0) ? OP_DELETE : OP_PUT, first, second);
      end
    end

    // PUT of K whose first and only candidate J fails its header read
    key = fresh_key();
    base = base_of(key);
    pointer_j = preload(base, 2, fingerprint_of(key), random.key());
    u_mem.error_countdown[ACCESS_HEADER_READ] = 0;
    request = new_request(OP_PUT, key, 64, 0);
    request.must_fail = 1;
    run_alone(request, completion);
    expect_result("PUT K, J fails", completion, ST_ERROR, 0);
    expect_reads("PUT K, J fails", '{pointer_j});
    expect_failed_read("PUT K, J fails", pointer_j);
    run_alone(new_request(OP_GET, key, 0, 0), completion);
    expect_result("GET K after, J's slot", completion, ST_OK, 2);
    run_alone(new_request(OP_PUT, key, 64, 0), completion);
    expect_result("PUT K after", completion, ST_OK, 0);
    expect_reads("PUT K after", '{pointer_j});

    // DELETE of K refutes J, then K's own header read fails: K stays
    key = fresh_key();
    base = base_of(key);
    pointer_j = preload(base, 2, fingerprint_of(key), random.key());
    pointer_k = preload(base, 5, fingerprint_of(key), key);
    u_mem.error_countdown[ACCESS_HEADER_READ] = 1;
    request = new_request(OP_DELETE, key, 0, 0);
    request.must_fail = 1;
    run_alone(request, completion);
    expect_result("DELETE K, K fails", completion, ST_ERROR, 0);
    expect_reads("DELETE K, K fails", '{pointer_j, pointer_k});
    expect_failed_read("DELETE K, K fails", pointer_k);
    run_alone(new_request(OP_GET, key, 0, 3), completion);
    expect_result("GET K from 3 after", completion, ST_OK, 5);
    run_alone(new_request(OP_DELETE, key, 0, 0), completion);
    expect_result("DELETE K again", completion, ST_OK, 5);
    expect_reads("DELETE K again", '{pointer_j, pointer_k});

    // Requests of K waiting on the lock of the failing one take it over and search from slot 0
    for (int round = 0; round < 4; round++) begin
      key = fresh_key();
      base = base_of(key);
      pointer_j = preload(base, round, fingerprint_of(key), random.key());
      pointer_l = preload(base, round + 3, fingerprint_of(key), random.key());
      pointer_k = preload(base, 7, fingerprint_of(key), key);
      u_mem.error_countdown[ACCESS_HEADER_READ] = 1;
      error_before = status_count[ST_ERROR];
      request = new_request((round % 2) ? OP_PUT : OP_DELETE, key, (round % 2) ? 96 : 0, 0);
      request.must_fail = 1;
      waiters.delete();
      waiters.push_back(new_request(OP_PUT, key, 16, 0));
      waiters.push_back(new_request(OP_GET, key, 0, round + 1));
      waiters.push_back(new_request(OP_DELETE, key, 0, 0));
      waiters.push_back(new_request(OP_DELETE, key, 0, 0));
      waiters.push_back(new_request(OP_PUT, key, 128, 0));
      send(request);
      foreach (waiters[i]) send(waiters[i]);
      wait_idle();
      expect_failed_read($sformatf("waiters round %0d", round), pointer_l);
      if (status_count[ST_ERROR] - error_before != 1)
        fail($sformatf("waiters round %0d: %0d ERROR completions, expected one", round, status_count[ST_ERROR] - error_before));
      expect_result($sformatf("waiters round %0d, PUT K", round), completed[waiters[0].tag], ST_OK, 7);
      expect_result($sformatf("waiters round %0d, first DELETE K", round), completed[waiters[2].tag], ST_OK, 7);
      expect_result($sformatf("waiters round %0d, second DELETE K", round), completed[waiters[3].tag], ST_NOT_FOUND, -1);
    end

    check_sticky_flag();
  endtask

  // Every failing response sets the sticky flag, read back on the ring
  task automatic check_sticky_flag();
    ring_config_t configuration;
    configuration = model.configuration;
    wait_idle();
    driver_enabled = 0;
    ring_write(configuration);
    ring_shift({2'b00, configuration});
    model.apply_load(configuration);
    repeat (8) @(posedge ring_clk);
    driver_enabled = 1;
    if (ring_readback[222] !== 1'b1) fail("sticky error flag not set after the failed accesses");
    if (ring_readback[221:0] !== configuration) fail("ring read-back differs from the loaded frame");
  endtask

  // End of every run: memory against the model
  task automatic final_checks();
    logic [63:0] word;
    wait_idle();
    if (outstanding.size() != 0) fail($sformatf("%0d requests never completed", outstanding.size()));
    foreach (failed_write_address[i])
      fail($sformatf("failed write-through of %h at %h gave no ERROR completion", failed_write_word[i],
                     failed_write_address[i]));
    if (failed_reads.size() != 0) fail($sformatf("%0d failed reads not accounted for", failed_reads.size()));
    foreach (model.slots[address]) begin
      word = u_mem.peek_word(address);
      if (word !== model.slots[address])
        fail($sformatf("slot at %h holds %h, expected %h", address, word, model.slots[address]));
    end
    foreach (u_mem.slot_written[address]) begin
      if (!model.slots.exists(address) && u_mem.peek_word(address) != 0)
        fail($sformatf("slot at %h written with %h, expected empty", address, u_mem.peek_word(address)));
    end
    if (u_mem.violations != 0) fail($sformatf("%0d AXI protocol violations", u_mem.violations));
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random = new();
    random.seed(64'(seed) ^ 64'h6861_7a61_7264);
    model = new();
    $display("kvu_hazard_tb: test %s seed %0d", test_name, seed);

    // Ring out of reset first, so the core's refresh finds it running
    repeat (20) @(posedge clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.core_reset();
    while (req_tready !== 1'b1) @(posedge clk);

    case (test_name)
      "marker": test_marker();
      "key_error": test_key_error();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    finish_run();
  end

  `undef TABLE
  `undef PERSIST

endmodule

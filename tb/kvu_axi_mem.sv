`timescale 1ns/1ps
// Host memory on the engine's AXI4 master
module kvu_axi_mem
  import kvu_ref_pkg::*;
#(
  parameter int WRITE_LATENCY = 256,
  parameter int READ_LATENCY = 48,
  parameter int READ_IDS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [5:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  // Injected errors. Reads and log writes are reported when their address is accepted,
  // write-throughs with their slot word when the failing response is taken.
  output logic         read_error_valid,
  output logic [1:0]   read_error_kind,
  output logic [47:0]  read_error_address,
  output logic         write_error_valid,
  output logic [47:0]  write_error_address,
  output logic         slot_error_valid,
  output logic [47:0]  slot_error_address,
  output logic [63:0]  slot_error_word
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Contents, 32-byte beats
  logic [255:0] contents[logic [42:0]];

  // Bookkeeping for the bench's checks
  logic [7:0] log_write_length[logic [47:0]];
  int log_writes_at[logic [47:0]];
  bit slot_written[logic [47:0]];
  int violations = 0;
  int interleaved_beats = 0;

  // Knobs
  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent = 100;
  int unsigned ar_ready_percent = 100;
  int unsigned b_valid_percent = 100;
  int unsigned r_valid_percent = 100;
  int unsigned jitter = 0;
  bit interleave = 0;
  int read_latency = READ_LATENCY;
  int write_latency = WRITE_LATENCY;
  int unsigned error_percent[4] = '{0, 0, 0, 0};
  int error_countdown[4] = '{-1, -1, -1, -1};
  // After a countdown failure, the next failure comes this many accesses later (0 for none)
  int error_interval[4] = '{0, 0, 0, 0};

  // Regions the engine may touch
  logic [47:0] table_low[$];
  logic [47:0] table_high[$];
  logic [47:0] log_low[$];
  logic [47:0] log_high[$];

  kvu_random random;
  longint cycle = 0;
  bit trace = 0;

  initial begin
    random = new();
    random.seed(64'd1);
    trace = $test$plusargs("axitrace");
  end

  // Channel state
  kvu_axi_access write_address_queue[$];
  kvu_axi_access write_response_queue[$];
  kvu_axi_access read_queue[$];
  logic [255:0] early_data[$];
  logic [31:0] early_strobe[$];
  bit early_last[$];
  kvu_axi_access b_current;
  kvu_axi_access r_current;
  kvu_axi_access r_active[$];
  bit b_busy = 0;
  bit r_open = 0;
  logic [5:0] r_open_id = '0;
  longint last_write_due[64];
  longint last_read_due[64];

  // AXI stability
  bit aw_waiting = 0;
  bit w_waiting = 0;
  bit ar_waiting = 0;
  logic [66:0] aw_held;
  logic [288:0] w_held;
  logic [66:0] ar_held;

  function void violation(string message);
    violations++;
    if (violations <= 20) $display("[%0d] AXI: %s", cycle, message);
  endfunction

  function void reseed(logic [63:0] seed);
    random.seed(seed);
  endfunction

  function void add_table_region(logic [47:0] base, logic [47:0] bytes);
    table_low.push_back(base);
    table_high.push_back(base + bytes);
  endfunction

  function void add_log_region(logic [47:0] base, logic [47:0] limit);
    log_low.push_back(base);
    log_high.push_back(limit);
  endfunction

  function bit in_regions(logic [47:0] first, logic [47:0] final_byte, bit log_space);
    if (log_space) begin
      foreach (log_low[i]) if (first >= log_low[i] && final_byte < log_high[i]) return 1;
    end else begin
      foreach (table_low[i]) if (first >= table_low[i] && final_byte < table_high[i]) return 1;
    end
    return 0;
  endfunction

  function logic [255:0] peek(logic [47:0] address);
    if (contents.exists(address[47:5])) return contents[address[47:5]];
    return '0;
  endfunction

  function void poke(logic [47:0] address, logic [255:0] data);
    contents[address[47:5]] = data;
  endfunction

  function logic [63:0] peek_word(logic [47:0] address);
    logic [255:0] beat;
    beat = peek(address);
    return beat[64 * address[4:3] +: 64];
  endfunction

  function void poke_word(logic [47:0] address, logic [63:0] word);
    logic [255:0] beat;
    beat = peek(address);
    beat[64 * address[4:3] +: 64] = word;
    poke(address, beat);
  endfunction

  function bit idle();
    return write_address_queue.size() == 0 && write_response_queue.size() == 0 && read_queue.size() == 0 &&
           early_data.size() == 0 && !b_busy && r_active.size() == 0;
  endfunction

  // One draw per call whatever the outcome, so every simulator consumes the same numbers
  function bit draw(int unsigned percent);
    int unsigned value;
    value = random.below(100);
    return percent >= 100 || value < percent;
  endfunction

  function bit decide_error(int kind);
    bit hit;
    if (error_countdown[kind] == 0) begin
      error_countdown[kind] = error_interval[kind] - 1;
      return 1;
    end
    if (error_countdown[kind] > 0) error_countdown[kind]--;
    hit = draw(error_percent[kind]);
    return error_percent[kind] != 0 && hit;
  endfunction

  function longint jittered(longint base);
    int unsigned extra;
    extra = random.below(jitter + 1);
    return base + longint'(extra);
  endfunction

  function void clear();
    write_address_queue.delete();
    write_response_queue.delete();
    read_queue.delete();
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    r_active.delete();
    b_busy = 0;
    r_open = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    foreach (last_write_due[i]) last_write_due[i] = 0;
    foreach (last_read_due[i]) last_read_due[i] = 0;
  endfunction

  // Address channel checks
  function kvu_axi_access accept_write_address();
    kvu_axi_access access;
    int kind;
    logic [47:0] final_byte;
    kind = ACCESS_LOG_WRITE;
    if (awid == SLOT_WRITE_ID) kind = ACCESS_SLOT_WRITE;
    else if (awid != LOG_WRITE_ID) violation($sformatf("write with awid %0d", awid));
    if (awburst != 2'b01) violation($sformatf("write burst type %0d", awburst));
    if (kind == ACCESS_LOG_WRITE) begin
      final_byte = awaddr + 48'(32 * (int'(awlen) + 1) - 1);
      if (awsize != 3'd5) violation($sformatf("log write size %0d", awsize));
      if (awaddr[4:0] != 0) violation($sformatf("log write address %h not 32-byte aligned", awaddr));
      if (awlen > 8'd4) violation($sformatf("log write of %0d beats", int'(awlen) + 1));
      if (awaddr[47:12] != final_byte[47:12]) violation($sformatf("log write at %h crosses 4 KB", awaddr));
      if (!in_regions(awaddr, final_byte, 1)) violation($sformatf("log write at %h outside the log", awaddr));
    end else begin
      if (awsize != 3'd3) violation($sformatf("slot write size %0d", awsize));
      if (awlen != 0) violation($sformatf("slot write of %0d beats", int'(awlen) + 1));
      if (awaddr[2:0] != 0) violation($sformatf("slot write address %h not 8-byte aligned", awaddr));
      if (!in_regions(awaddr, awaddr + 48'd7, 0)) violation($sformatf("slot write at %h outside the table", awaddr));
      if (slot_write_pending(awaddr))
        violation($sformatf("slot write at %h while a write-through to its bucket waits for its response", awaddr));
    end
    access = new();
    access.setup(awid, awaddr, awlen, kind, cycle);
    if (trace) $display("[%0d] AW id %0d addr %h len %0d size %0d kind %0d", cycle, awid, awaddr, awlen, awsize, kind);
    access.fail = decide_error(kind);
    while (early_data.size() > 0 && access.data.size() <= int'(awlen)) begin
      access.data.push_back(early_data.pop_front());
      access.strobe.push_back(early_strobe.pop_front());
      if (early_last.pop_front() != (access.data.size() == int'(awlen) + 1))
        violation($sformatf("wlast misplaced in the burst to %h", awaddr));
    end
    write_address_queue.push_back(access);
    return access;
  endfunction

  function kvu_axi_access accept_read_address();
    kvu_axi_access access;
    int kind;
    kind = (arlen == 8'd1) ? ACCESS_FILL : ACCESS_HEADER_READ;
    if (arburst != 2'b01) violation($sformatf("read burst type %0d", arburst));
    if (arsize != 3'd5) violation($sformatf("read size %0d", arsize));
    if (arlen > 8'd1) violation($sformatf("read of %0d beats", int'(arlen) + 1));
    if (int'(arid) >= READ_IDS) violation($sformatf("read with arid %0d", arid));
    if (kind == ACCESS_FILL) begin
      if (araddr[5:0] != 0) violation($sformatf("fill address %h not 64-byte aligned", araddr));
      if (!in_regions(araddr, araddr + 48'd63, 0)) violation($sformatf("fill at %h outside the table", araddr));
      if (slot_write_pending(araddr))
        violation($sformatf("fill of %h while a write-through to it waits for its response", araddr));
    end else if (araddr[4:0] != 0) begin
      violation($sformatf("header read address %h not 32-byte aligned", araddr));
    end
    access = new();
    access.setup(arid, araddr, arlen, kind, cycle);
    if (trace) $display("[%0d] AR id %0d addr %h len %0d kind %0d", cycle, arid, araddr, arlen, kind);
    access.fail = decide_error(kind);

    // Read data is taken now, so a read never sees a write that is not yet answered
    for (int beat = 0; beat <= int'(arlen); beat++) access.data.push_back(peek(araddr + 48'(32 * beat)));
    access.due = jittered(cycle + read_latency);
    if (access.due <= last_read_due[arid]) access.due = last_read_due[arid] + 1;
    last_read_due[arid] = access.due;
    read_queue.push_back(access);
    return access;
  endfunction

  // A write-through to the bucket at this address is issued and not yet answered
  function bit slot_write_pending(logic [47:0] address);
    foreach (write_address_queue[i])
      if (write_address_queue[i].kind == ACCESS_SLOT_WRITE && write_address_queue[i].address[47:6] == address[47:6])
        return 1;
    foreach (write_response_queue[i])
      if (write_response_queue[i].kind == ACCESS_SLOT_WRITE && write_response_queue[i].address[47:6] == address[47:6])
        return 1;
    return b_busy && b_current.kind == ACCESS_SLOT_WRITE && b_current.address[47:6] == address[47:6];
  endfunction

  // Due bursts join the interleaved ones, at most one per ID and in order within an ID
  function void start_due_reads();
    bit blocked;
    int i;
    i = 0;
    while (i < read_queue.size()) begin
      blocked = read_queue[i].due > cycle + 1;
      foreach (r_active[j]) if (r_active[j].id == read_queue[i].id) blocked = 1;
      for (int j = 0; j < i; j++) if (read_queue[j].id == read_queue[i].id) blocked = 1;
      if (blocked) begin
        i++;
      end else begin
        r_active.push_back(read_queue[i]);
        read_queue.delete(i);
      end
    end
  endfunction

  function void take_write_beat();
    kvu_axi_access access;
    int chosen;
    chosen = -1;
    foreach (write_address_queue[i]) begin
      if (chosen < 0 && write_address_queue[i].data.size() <= int'(write_address_queue[i].length)) chosen = i;
    end
    if (chosen < 0) begin
      early_data.push_back(wdata);
      early_strobe.push_back(wstrb);
      early_last.push_back(wlast);
      return;
    end
    access = write_address_queue[chosen];
    access.data.push_back(wdata);
    access.strobe.push_back(wstrb);
    if (wlast != (access.data.size() == int'(access.length) + 1))
      violation($sformatf("wlast misplaced in the burst to %h", access.address));
  endfunction

  // Bursts whose data is complete wait for their response
  function void retire_write_data();
    kvu_axi_access access;
    logic [31:0] expected;
    while (write_address_queue.size() > 0 &&
           write_address_queue[0].data.size() == int'(write_address_queue[0].length) + 1) begin
      access = write_address_queue.pop_front();
      foreach (access.strobe[i]) begin
        expected = (access.kind == ACCESS_SLOT_WRITE) ? (32'hff << access.address[4:0]) : '1;
        if (access.strobe[i] !== expected)
          violation($sformatf("wstrb %h to %h, expected %h", access.strobe[i], access.address, expected));
      end
      access.due = jittered(access.accepted + write_latency);
      if (access.due <= cycle) access.due = cycle + 1;
      if (access.due <= last_write_due[access.id]) access.due = last_write_due[access.id] + 1;
      last_write_due[access.id] = access.due;
      write_response_queue.push_back(access);
    end
  endfunction

  // A write lands in memory when its response is given
  function void commit_write(kvu_axi_access access);
    logic [255:0] beat;
    logic [47:0] address;
    if (trace) $display("[%0d] B id %0d addr %h kind %0d fail %0d", cycle, access.id, access.address, access.kind, access.fail);
    if (access.fail) return;
    for (int i = 0; i < access.data.size(); i++) begin
      address = access.address + 48'(32 * i);
      beat = peek(address);
      for (int lane = 0; lane < 32; lane++)
        if (access.strobe[i][lane]) beat[8 * lane +: 8] = access.data[i][8 * lane +: 8];
      poke(address, beat);
    end
    if (access.kind == ACCESS_LOG_WRITE) begin
      log_write_length[access.address] = access.length;
      if (log_writes_at.exists(access.address)) log_writes_at[access.address]++;
      else log_writes_at[access.address] = 1;
    end else begin
      slot_written[access.address] = 1;
    end
  endfunction

  // Index of the earliest response due by the next edge, or -1
  function automatic int due_index(ref kvu_axi_access queue[$]);
    int chosen;
    chosen = -1;
    foreach (queue[i]) begin
      if (queue[i].due <= cycle + 1 && (chosen < 0 || queue[i].due < queue[chosen].due)) chosen = i;
    end
    return chosen;
  endfunction

  // Functions called here return their results: this version of Verilator loses a
  // flag that is cleared in the block and then set inside a called function.
  always @(posedge clk) begin
    int chosen;
    kvu_axi_access access;
    bit b_offer;
    bit r_offer;
    int pick;
    cycle <= cycle + 1;
    read_error_valid <= 1'b0;
    write_error_valid <= 1'b0;
    slot_error_valid <= 1'b0;
    if (!rst_n) begin
      clear();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      read_error_kind <= '0;
      read_error_address <= '0;
      write_error_address <= '0;
      slot_error_address <= '0;
      slot_error_word <= '0;
    end else begin
      // Stability of the engine's valid channels
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_held))
        violation("AW changed before its handshake");
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held))
        violation("W changed before its handshake");
      if (ar_waiting && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_held))
        violation("AR changed before its handshake");
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      ar_waiting = arvalid && !arready;
      aw_held = {awid, awaddr, awlen, awsize, awburst};
      w_held = {wdata, wstrb, wlast};
      ar_held = {arid, araddr, arlen, arsize, arburst};

      // Address and data. Every burst in the address queue still lacks data here.
      if (wvalid && write_address_queue.size() == 0) violation("W beat presented ahead of its address handshake");
      if (awvalid && awready) begin
        access = accept_write_address();
        if (access.fail && access.kind == ACCESS_LOG_WRITE) begin
          write_error_valid <= 1'b1;
          write_error_address <= access.address;
        end
      end
      if (wvalid && wready) take_write_beat();
      if (arvalid && arready) begin
        access = accept_read_address();
        if (access.fail) begin
          read_error_valid <= 1'b1;
          read_error_kind <= 2'(access.kind);
          read_error_address <= access.address;
        end
      end
      retire_write_data();

      // Write responses
      if (bvalid && bready) begin
        commit_write(b_current);
        if (b_current.fail && b_current.kind == ACCESS_SLOT_WRITE) begin
          slot_error_valid <= 1'b1;
          slot_error_address <= b_current.address;
          slot_error_word <= b_current.data[0][64 * b_current.address[4:3] +: 64];
        end
        b_busy = 0;
      end
      b_offer = draw(b_valid_percent);
      r_offer = draw(r_valid_percent);
      if (!b_busy && b_offer) begin
        chosen = due_index(write_response_queue);
        if (chosen >= 0) begin
          b_current = write_response_queue[chosen];
          write_response_queue.delete(chosen);
          b_busy = 1;
        end
      end
      if (b_busy) begin
        bvalid <= 1'b1;
        bid <= b_current.id;
        bresp <= b_current.fail ? RESP_SLVERR : RESP_OKAY;
      end else begin
        bvalid <= 1'b0;
      end

      // Read data, one burst at a time unless interleave is set
      if (rvalid && rready) begin
        if (r_open && rid != r_open_id) interleaved_beats++;
        r_open = !rlast;
        r_open_id = rid;
        r_current.sent++;
        if (r_current.sent > int'(r_current.length)) begin
          chosen = -1;
          foreach (r_active[i]) if (r_active[i] == r_current) chosen = i;
          r_active.delete(chosen);
        end
      end
      if (!(rvalid && !rready)) begin
        pick = 0;
        if (interleave) begin
          pick = int'(random.below(1024));
          start_due_reads();
        end else if (r_active.size() == 0) begin
          chosen = due_index(read_queue);
          if (chosen >= 0) begin
            r_active.push_back(read_queue[chosen]);
            read_queue.delete(chosen);
          end
        end
        if (r_active.size() > 0 && r_offer) begin
          r_current = r_active[pick % r_active.size()];
          rvalid <= 1'b1;
          rid <= r_current.id;
          rdata <= r_current.data[r_current.sent];
          rresp <= r_current.fail ? RESP_SLVERR : RESP_OKAY;
          rlast <= (r_current.sent == int'(r_current.length));
        end else begin
          rvalid <= 1'b0;
        end
      end

      awready <= draw(aw_ready_percent);
      wready <= draw(w_ready_percent);
      arready <= draw(ar_ready_percent);
    end
  end

endmodule

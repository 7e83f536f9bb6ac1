`timescale 1ns/1ps
// Scan shift through every chain of a kvu_engine netlist
module kvu_scan_tb;

  localparam int CHAINS = 17;
  localparam real PERIOD_NS = 10.0;
  // Bits compared on each chain once its first bit has come out
  localparam int COMPARED = 256;
  localparam int REPORT_LIMIT = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // both clocks at the shift period, in phase
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // Ports
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic req_tvalid = 1'b0;
  logic req_tready;
  logic [255:0] req_tdata = '0;
  logic req_tlast = 1'b0;
  logic cpl_tvalid;
  logic cpl_tready = 1'b0;
  logic [127:0] cpl_tdata;
  logic cpl_tlast;
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [5:0] m_axi_awid;
  logic [47:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [5:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [5:0] m_axi_arid;
  logic [47:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [5:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic ring_si = 1'b0;
  logic ring_load = 1'b0;
  logic ring_so;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kvu_engine dut (.*);

  // Chain lengths, one line a chain: index, clock, flops, first and last flop
  int length [CHAINS] = '{default: 0};

  task automatic read_chains(string file_name);
    int handle;
    int chain;
    int flops;
    string clock_name;
    string line;
    handle = $fopen(file_name, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL: cannot open %s", file_name);
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%d %s %d", chain, clock_name, flops) != 3) continue;
      if (chain >= 0 && chain < CHAINS) length[chain] = flops;
    end
    $fclose(handle);
  endtask

  // Each chain gets its own pseudo-random bits
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  bit sent [CHAINS][$];
  int compared [CHAINS] = '{default: 0};
  int mismatches [CHAINS] = '{default: 0};
  int first_mismatch [CHAINS] = '{default: -1};

  initial begin
    string file_name;
    int longest;
    int cycles;
    int failed;
    logic expected;

    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    read_chains(file_name);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) $fatal(1, "SCAN FAIL: no length for chain %0d in %s", chain, file_name);
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h2545_f491 + 32'(chain) * 32'h9e37_79b9;
    end
    cycles = longest + COMPARED;

    // The bit driven before edge k + 1 leaves the last flop after edge k + L. Every
    // scan flop takes SI and drives QN, so a chain of odd length inverts it. Inverters
    // that repair put on a hop are taken to come in pairs.
    for (int edges = 0; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && compared[chain] < COMPARED) begin
          expected = sent[chain][edges - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = edges;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("SCAN chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], edges, expected);
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][edges];
      end
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %5d flops, %0d bits compared, %0d wrong%s", chain, length[chain], compared[chain],
               mismatches[chain], mismatches[chain] ? $sformatf(" from edge %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] > 0 || compared[chain] != COMPARED) failed++;
    end
    if (failed > 0) $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS: %0d chains shift their length", CHAINS);
    $finish;
  end

endmodule

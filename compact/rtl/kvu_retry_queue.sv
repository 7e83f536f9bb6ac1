// Retry queue: request contexts in one 64-row SRAM, with the lists in flops.
// Every admitted request holds a row from stage 3, so stage 5 can always park it on its
// entry's wait list or on the entry wait list. A PUT or DELETE that owns an entry keeps its
// row, which holds its key, until the entry is released; other rows of requests that do not
// wait are freed a cycle after stage 5. A released entry with waiters, or a free entry while
// the entry wait list is non-empty, reads the head row into a short holding queue that
// reissues it. Key reads of the key check take the port ahead of those reads.
module kvu_retry_queue
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // row for a new request
  input  logic row_take,
  output logic row_available,
  output logic [5:0] next_row,

  // stage 5
  input  logic c_join_wait,
  input  logic [ENTRY_BITS-1:0] c_join_entry,
  input  logic c_join_ewl,
  input  logic [5:0] c_row,
  input  logic c_free_row,
  input  logic c_ewl_decided,
  // row of a released entry
  input  logic release_row_valid,
  input  logic [5:0] release_row,

  // stage 6 row write
  input  logic d_row_write,
  input  logic [5:0] d_row,
  input  req_ctx_t d_ctx,

  // handover
  input  logic handover_start,
  input  logic [ENTRY_BITS-1:0] handover_entry,
  input  logic [ENTRY_BITS:0] entry_free_count,
  output logic [INFLIGHT_ENTRIES-1:0] wait_nonempty,
  output logic ewl_busy,

  // key read
  input  logic key_read,
  input  logic [5:0] key_row,
  output logic [127:0] row_key,
  // holding queue
  output logic hold_valid,
  output logic [1:0] hold_kind,
  output logic [ENTRY_BITS-1:0] hold_entry,
  output logic [5:0] hold_row,
  output req_ctx_t hold_ctx,
  input  logic hold_take,

  output logic empty
);

  localparam logic [1:0] KIND_EWL = 2'd2;
  localparam logic [1:0] KIND_HANDOVER = 2'd3;

  // Free rows
  // The row for the next admission is picked a cycle ahead, once as if this cycle admits
  // and once as if it does not, so the grant only selects between the two.
  logic [RETRY_ROWS-1:0] free_rows;
  logic freed_valid;
  logic [5:0] freed_row;
  logic [RETRY_ROWS-1:0] freed_mask;
  logic released_valid;
  logic [5:0] released_row;
  logic [RETRY_ROWS-1:0] keep_rows;
  logic [RETRY_ROWS-1:0] taken_rows;
  logic [5:0] keep_first;
  logic [5:0] taken_first;

  assign freed_mask = (freed_valid ? (RETRY_ROWS'(1) << freed_row) : '0)
      | (released_valid ? (RETRY_ROWS'(1) << released_row) : '0);
  assign keep_rows = free_rows | freed_mask;
  assign taken_rows = (free_rows & ~(RETRY_ROWS'(1) << next_row)) | freed_mask;

  always_comb begin
    keep_first = '0;
    taken_first = '0;
    for (int row = RETRY_ROWS - 1; row >= 0; row--) begin
      if (keep_rows[row]) begin
        keep_first = 6'(row);
      end
      if (taken_rows[row]) begin
        taken_first = 6'(row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_rows <= '1;
      freed_valid <= 1'b0;
      released_valid <= 1'b0;
      next_row <= '0;
      row_available <= 1'b1;
    end else begin
      free_rows <= row_take ? taken_rows : keep_rows;
      freed_valid <= c_free_row;
      released_valid <= release_row_valid;
      next_row <= row_take ? taken_first : keep_first;
      row_available <= row_take ? taken_rows != '0 : keep_rows != '0;
    end
  end

  always_ff @(posedge clk) begin
    freed_row <= c_row;
    released_row <= release_row;
  end

  // Lists
  logic [5:0] head [INFLIGHT_ENTRIES];
  logic [5:0] tail [INFLIGHT_ENTRIES];
  logic [5:0] ewl_head;
  logic [5:0] ewl_tail;
  logic ewl_nonempty;
  logic [1:0] ewl_heads;
  logic [5:0] link [RETRY_ROWS];

  logic [INFLIGHT_ENTRIES-1:0] pending;
  logic pick_valid;
  logic [ENTRY_BITS-1:0] pick;
  logic read_inflight;
  logic [1:0] read_kind;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [5:0] read_row;
  logic handover_read;
  logic ewl_read;
  logic port_free;
  logic [5:0] pick_head;
  logic pick_last;
  logic [1:0] hold_free;

  // A head of the entry wait list is read only while more entries are free than heads are
  // on their way to stage 5, so each of them finds an entry if it needs one.
  assign port_free = !d_row_write && !key_read && (hold_free == 2'd2 || (hold_free == 2'd1 && !read_inflight));
  // Head of the picked entry's list, read once for every use below
  assign pick_head = head[pick];
  assign pick_last = pick_head == tail[pick];
  assign handover_read = port_free && pick_valid && pending[pick];
  assign ewl_read = port_free && !handover_read && ewl_nonempty && ewl_heads != 2'd3
      && entry_free_count > (ENTRY_BITS + 1)'(ewl_heads);

  // Link written by a join behind a non-empty list
  logic link_write;
  logic [5:0] link_row;

  always_comb begin
    link_write = 1'b0;
    link_row = ewl_tail;
    if (c_join_wait && wait_nonempty[c_join_entry]
        && !(handover_read && pick == c_join_entry && pick_last)) begin
      link_write = 1'b1;
      link_row = tail[c_join_entry];
    end else if (c_join_ewl && ewl_nonempty && !(ewl_read && ewl_head == ewl_tail)) begin
      link_write = 1'b1;
      link_row = ewl_tail;
    end
  end

  for (genvar row = 0; row < RETRY_ROWS; row++) begin : g_link
    logic link_clk;

    kvu_clock_gate u_link_gate (
      .clk        (clk),
      .enable     (link_write && link_row == 6'(row)),
      .test_enable(scan_en),
      .gated_clk  (link_clk)
    );

    logic [5:0] link_q;

    always_ff @(posedge link_clk) begin
      link_q <= c_row;
    end

    assign link[row] = link_q;
  end

  // Entry wait lists
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_nonempty <= '0;
    end else begin
      for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
        if (handover_read && pick == ENTRY_BITS'(entry) && pick_last) begin
          wait_nonempty[entry] <= c_join_wait && c_join_entry == ENTRY_BITS'(entry);
        end else if (c_join_wait && c_join_entry == ENTRY_BITS'(entry)) begin
          wait_nonempty[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      if (handover_read && pick == ENTRY_BITS'(entry)) begin
        head[entry] <= pick_last ? c_row : link[pick_head];
      end else if (c_join_wait && c_join_entry == ENTRY_BITS'(entry) && !wait_nonempty[entry]) begin
        head[entry] <= c_row;
      end
      if (c_join_wait && c_join_entry == ENTRY_BITS'(entry)) begin
        tail[entry] <= c_row;
      end
    end
  end

  // Entry wait list
  always_ff @(posedge clk) begin
    if (rst) begin
      ewl_nonempty <= 1'b0;
      ewl_heads <= '0;
    end else begin
      if (ewl_read && ewl_head == ewl_tail) begin
        ewl_nonempty <= c_join_ewl;
      end else if (c_join_ewl) begin
        ewl_nonempty <= 1'b1;
      end
      ewl_heads <= ewl_heads + 2'(ewl_read) - 2'(c_ewl_decided);
    end
  end

  always_ff @(posedge clk) begin
    if (ewl_read) begin
      if (ewl_head == ewl_tail) begin
        ewl_head <= c_row;
      end else begin
        ewl_head <= link[ewl_head];
      end
    end else if (c_join_ewl && !ewl_nonempty) begin
      ewl_head <= c_row;
    end
    if (c_join_ewl) begin
      ewl_tail <= c_row;
    end
  end

  assign ewl_busy = ewl_nonempty || ewl_heads != '0;

  // Handovers waiting for the SRAM, picked a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pick_valid <= 1'b0;
      pick <= '0;
    end else begin
      for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
        if (handover_start && handover_entry == ENTRY_BITS'(entry)) begin
          pending[entry] <= 1'b1;
        end else if (handover_read && pick == ENTRY_BITS'(entry)) begin
          pending[entry] <= 1'b0;
        end
      end
      pick_valid <= 1'b0;
      pick <= '0;
      for (int entry = INFLIGHT_ENTRIES - 1; entry >= 0; entry--) begin
        if (pending[entry]) begin
          pick_valid <= 1'b1;
          pick <= ENTRY_BITS'(entry);
        end
      end
    end
  end

  // SRAM port: stage-6 writes and key reads, which never meet, then handover reads, then the
  // entry wait list
  logic [5:0] sram_address;
  logic [255:0] sram_read_data;
  logic [255-$bits(req_ctx_t):0] row_padding_unused;

  always_comb begin
    if (d_row_write) begin
      sram_address = d_row;
    end else if (key_read) begin
      sram_address = key_row;
    end else if (handover_read) begin
      sram_address = pick_head;
    end else begin
      sram_address = ewl_head;
    end
  end

  kvu_sram_wide u_rows (
    .clk       (clk),
    .enable    (d_row_write || key_read || handover_read || ewl_read),
    .write     (d_row_write),
    .address   (sram_address),
    .write_data({{(256 - $bits(req_ctx_t)){1'b0}}, d_ctx}),
    .read_data (sram_read_data)
  );

  // Holding queue
  localparam int HOLD_BITS = 2 + ENTRY_BITS + 6 + $bits(req_ctx_t);

  logic [HOLD_BITS-1:0] hold_data;
  logic hold_full_unused;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= handover_read || ewl_read;
    end
  end

  always_ff @(posedge clk) begin
    if (handover_read || ewl_read) begin
      read_kind <= handover_read ? KIND_HANDOVER : KIND_EWL;
      read_entry <= pick;
      read_row <= sram_address;
    end
  end

  kvu_fifo #(
    .WIDTH(HOLD_BITS),
    .DEPTH(2)
  ) u_hold (
    .clk      (clk),
    .rst      (rst),
    .push     (read_inflight),
    .push_data({read_kind, read_entry, read_row, sram_read_data[$bits(req_ctx_t)-1:0]}),
    .pop      (hold_take),
    .pop_data (hold_data),
    .not_empty(hold_valid),
    .full     (hold_full_unused),
    .free     (hold_free)
  );

  assign {hold_kind, hold_entry, hold_row, hold_ctx} = hold_data;
  assign row_padding_unused = sram_read_data[255:$bits(req_ctx_t)];
  req_ctx_t row_ctx;

  assign row_ctx = sram_read_data[$bits(req_ctx_t)-1:0];
  assign row_key = row_ctx.key;

  assign empty = free_rows == '1 && !freed_valid && !released_valid && !hold_valid && !read_inflight;

  // The arbiter keeps key reads apart from row writes, and a row is freed only while taken
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(key_read && d_row_write));
      assert (!(released_valid && free_rows[released_row]));
      assert (!(freed_valid && released_valid && freed_row == released_row));
    end
  end

endmodule

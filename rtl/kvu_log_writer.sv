// Log writer, with one AXI write per PUT record in log sequence order.
// Descriptors from ingress queue up, and the address of each goes out as soon
// as it reaches the address pointer, while the head descriptor sends its header
// beat and then its value beats from staging. Write responses arrive in order
// and advance log_done_seq. A record found malformed is skipped without a write.
module kvu_log_writer
  import kvu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // descriptors from ingress
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [POINTER_BITS-1:0] desc_pointer,
  input  logic [7:0] desc_length,
  input  logic [15:0] desc_tag,
  input  logic [127:0] desc_key,
  input  logic [4:0] desc_slot,
  input  logic [2:0] desc_beats,
  input  logic desc_malformed,

  // value staging
  output logic stage_read,
  output logic [4:0] stage_read_slot,
  output logic [1:0] stage_read_beat,
  input  logic stage_read_grant,
  input  logic [255:0] stage_read_data,
  output logic slot_free_valid,
  output logic [4:0] slot_free_index,

  // write address and data
  output logic log_aw_valid,
  input  logic log_aw_ready,
  output logic [47:0] log_aw_addr,
  output logic [7:0] log_aw_len,
  output logic log_w_valid,
  input  logic log_w_ready,
  output logic [255:0] log_w_data,
  output logic log_w_last,

  // write response
  input  logic log_b_valid,
  output logic log_b_ready,
  input  logic [1:0] log_b_resp,

  // status
  output logic [SEQ_BITS-1:0] log_done_seq,
  input  logic [SEQ_BITS-1:0] log_query_seq,
  output logic [1:0] log_query_status,
  output logic error_event,

  output logic idle
);

  localparam int QUEUE_DEPTH = 32;
  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);
  localparam int SEQ_COUNT = 1 << SEQ_BITS;

  typedef struct packed {
    logic malformed;
    logic [2:0] beats;
    logic [4:0] slot;
    logic [127:0] key;
    logic [15:0] tag;
    logic [7:0] length;
    logic [POINTER_BITS-1:0] pointer;
  } descriptor_t;

  // descriptor queue
  descriptor_t queue [QUEUE_DEPTH];
  descriptor_t push_word;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] address_ptr;
  logic [PTR_BITS-1:0] head_ptr;
  logic [PTR_BITS:0] count;
  logic [PTR_BITS:0] address_count;
  logic push;
  logic pop;

  assign desc_ready = (count != (PTR_BITS + 1)'(QUEUE_DEPTH));
  assign push = desc_valid && desc_ready;
  assign push_word = '{
    malformed: desc_malformed,
    beats: desc_beats,
    slot: desc_slot,
    key: desc_key,
    tag: desc_tag,
    length: desc_length,
    pointer: desc_pointer
  };

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    descriptor_t entry_word;

    kvu_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_ptr == PTR_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_word;
    end

    assign queue[entry] = entry_word;
  end

  // write address
  logic address_pending;
  logic address_skip;
  logic address_advance;

  assign address_pending = (address_count < count);
  assign address_skip = address_pending && queue[address_ptr].malformed;
  assign log_aw_valid = address_pending && !queue[address_ptr].malformed;
  assign log_aw_addr = {3'd0, queue[address_ptr].pointer, 5'd0};
  assign log_aw_len = {5'd0, queue[address_ptr].beats};
  assign address_advance = address_skip || (log_aw_valid && log_aw_ready);

  // beat production for the head descriptor
  // A beat is issued one cycle before it enters the beat buffer: a value beat
  // is read from staging, and a header beat is built from its queue entry.
  logic head_ready;
  logic head_skip;
  logic [2:0] beat_index;
  logic [1:0] buffer_free;
  logic buffer_pop;
  logic produce_room;
  logic produce_header;
  logic produce;
  logic produce_last;
  logic issued_valid;
  logic issued_header;
  logic issued_last;
  logic [PTR_BITS-1:0] issued_entry;

  assign head_ready = (address_count != '0);
  assign head_skip = head_ready && queue[head_ptr].malformed;
  assign produce_room = ({1'b0, buffer_free} + {2'd0, buffer_pop}) > {2'd0, issued_valid};
  assign produce_header = head_ready && !queue[head_ptr].malformed && produce_room && (beat_index == 3'd0);
  assign stage_read = head_ready && !queue[head_ptr].malformed && produce_room && (beat_index != 3'd0);
  assign stage_read_slot = queue[head_ptr].slot;
  assign stage_read_beat = 2'(beat_index - 3'd1);
  assign produce = produce_header || (stage_read && stage_read_grant);
  assign produce_last = produce && (beat_index == queue[head_ptr].beats);
  assign pop = head_skip || produce_last;

  assign slot_free_valid = pop;
  assign slot_free_index = queue[head_ptr].slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
      issued_valid <= 1'b0;
    end else begin
      if (produce_last) begin
        beat_index <= '0;
      end else if (produce) begin
        beat_index <= beat_index + 3'd1;
      end
      issued_valid <= produce;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      issued_header <= produce_header;
      issued_last <= produce_last;
      issued_entry <= head_ptr;
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      address_ptr <= '0;
      head_ptr <= '0;
      count <= '0;
      address_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (address_advance) begin
        address_ptr <= address_ptr + 1'b1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
      address_count <= address_count + (PTR_BITS + 1)'(address_advance) - (PTR_BITS + 1)'(pop);
    end
  end

  // beat buffer
  logic [255:0] header_beat;
  logic [255:0] buffer_in;
  logic buffer_not_empty;

  always_comb begin
    header_beat = '0;
    header_beat[3:0] = OP_PUT;
    header_beat[31:16] = queue[issued_entry].tag;
    header_beat[47:32] = {8'd0, queue[issued_entry].length};
    header_beat[255:128] = queue[issued_entry].key;
  end

  assign buffer_in = issued_header ? header_beat : stage_read_data;
  assign buffer_pop = log_w_valid && log_w_ready;

  kvu_fifo #(
    .WIDTH(257),
    .DEPTH(2)
  ) u_beats (
    .clk      (clk),
    .rst      (rst),
    .push     (issued_valid),
    .push_data({issued_last, buffer_in}),
    .pop      (buffer_pop),
    .pop_data ({log_w_last, log_w_data}),
    .not_empty(buffer_not_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .free     (buffer_free)
  );

  assign log_w_valid = buffer_not_empty;

  // responses and record status
  // A record's status is written when its descriptor leaves the queue, and its
  // error bit again when the response arrives. Skipped records pass the done
  // pointer on their own, one per cycle.
  logic [SEQ_BITS-1:0] issue_seq;
  logic [SEQ_COUNT-1:0] status_error;
  logic [SEQ_COUNT-1:0] status_malformed;
  logic open_records;
  logic done_skip;
  logic response_take;
  logic response_error;

  assign open_records = (log_done_seq != issue_seq);
  assign done_skip = open_records && status_malformed[log_done_seq];
  assign log_b_ready = open_records && !status_malformed[log_done_seq];
  assign response_take = log_b_valid && log_b_ready;
  assign response_error = (log_b_resp != RESP_OKAY);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_seq <= '0;
      log_done_seq <= '0;
      error_event <= 1'b0;
    end else begin
      if (pop) begin
        issue_seq <= issue_seq + 8'd1;
      end
      if (done_skip || response_take) begin
        log_done_seq <= log_done_seq + 8'd1;
      end
      error_event <= response_take && response_error;
    end
  end

  always_ff @(posedge clk) begin
    for (int seq = 0; seq < SEQ_COUNT; seq++) begin
      if (pop && issue_seq == SEQ_BITS'(seq)) begin
        status_error[seq] <= 1'b0;
        status_malformed[seq] <= queue[head_ptr].malformed;
      end else if (response_take && log_done_seq == SEQ_BITS'(seq)) begin
        status_error[seq] <= response_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    log_query_status <= {status_error[log_query_seq], status_malformed[log_query_seq]};
  end

  assign idle = (count == '0) && !issued_valid && !buffer_not_empty && !open_records;

endmodule

// Request parser at the head of the engine.
// A header is checked and, for a PUT, given a staging slot, log space and a log
// sequence number before it goes on to the hash. Value beats then go to staging,
// and the log writer gets the record's descriptor once the last beat is counted.
// Requests rejected here consume their beats and pass the hash only to pick up
// their bucket for the completion, which is sent at their last beat.
module kvu_ingress
  import kvu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // request stream
  input  logic req_tvalid,
  output logic req_tready,
  input  logic [255:0] req_tdata,
  input  logic req_tlast,

  // configuration
  input  logic port_open,
  input  logic log_open,
  input  logic log_restart,
  input  logic [40:0] log_start_unit,
  input  logic [40:0] log_end_unit,

  // to the hash: side band is {reject, status, opcode as received}
  output logic hash_valid,
  input  logic hash_ready,
  output req_ctx_t hash_ctx,
  output logic [8:0] hash_side,

  // value staging
  output logic stage_write,
  output logic [4:0] stage_write_slot,
  output logic [1:0] stage_write_beat,
  output logic [255:0] stage_write_data,

  // log writer
  output logic desc_valid,
  input  logic desc_ready,
  output logic [POINTER_BITS-1:0] desc_pointer,
  output logic [7:0] desc_length,
  output logic [15:0] desc_tag,
  output logic [127:0] desc_key,
  output logic [4:0] desc_slot,
  output logic [2:0] desc_beats,
  output logic desc_malformed,
  input  logic slot_free_valid,
  input  logic [4:0] slot_free_index,
  input  logic [SEQ_BITS-1:0] log_done_seq,

  output logic idle
);

  // port register
  logic port_in_packet;
  logic port_allow;
  logic req_fire;
  logic beat_valid;
  logic beat_ready;
  logic beat_last;
  logic [255:0] beat_data;

  assign req_fire = req_tvalid && req_tready;
  assign port_allow = port_open || (req_fire ? !req_tlast : port_in_packet);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_in_packet <= 1'b0;
    end else if (req_fire) begin
      port_in_packet <= !req_tlast;
    end
  end

  kvu_input_skid #(
    .WIDTH(257)
  ) u_port (
    .clk      (clk),
    .rst      (rst),
    .allow    (port_allow),
    .in_valid (req_tvalid),
    .in_ready (req_tready),
    .in_data  ({req_tlast, req_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_last, beat_data})
  );

  // header fields
  logic [3:0] head_opcode;
  logic [2:0] head_start;
  logic [15:0] head_tag;
  logic [15:0] head_length;
  logic [127:0] head_key;
  logic head_get;
  logic head_put;
  logic head_delete;
  logic [2:0] head_beats;
  logic head_malformed;

  assign head_opcode = beat_data[3:0];
  assign head_start = beat_data[10:8];
  assign head_tag = beat_data[31:16];
  assign head_length = beat_data[47:32];
  assign head_key = beat_data[255:128];
  assign head_get = (head_opcode == OP_GET);
  assign head_put = (head_opcode == OP_PUT);
  assign head_delete = (head_opcode == OP_DELETE);
  assign head_beats = head_length[7:5] + {2'b00, head_length[4:0] != 5'd0};

  always_comb begin
    head_malformed = 1'b0;
    if (!head_get && !head_put && !head_delete) begin
      head_malformed = 1'b1;
    end
    if ((head_get || head_delete) && (head_length != 16'd0 || !beat_last)) begin
      head_malformed = 1'b1;
    end
    if (head_put && head_length > 16'd128) begin
      head_malformed = 1'b1;
    end
    if (head_put && (beat_last != (head_beats == 3'd0))) begin
      head_malformed = 1'b1;
    end
  end

  // log space
  // The tail and the next 4 KB boundary are kept with their distances to the
  // limit, and the check is made for each of the five record sizes from these
  // registers alone, so the header only selects a result.
  logic [40:0] log_tail;
  logic [33:0] log_block_number;
  logic [40:0] log_block;
  logic signed [41:0] room_tail;
  logic signed [41:0] room_block;
  logic rooms_due;
  logic [4:0] size_crosses;
  logic [4:0] size_exact;
  logic [4:0] size_fits;
  logic [7:0] log_units;
  logic [6:0] low_sum;
  logic log_crosses;
  logic log_exact;
  logic log_full;
  logic [POINTER_BITS-1:0] alloc_pointer;

  always_comb begin
    for (int size = 0; size < 5; size++) begin
      logic [7:0] units;
      logic [7:0] sum;
      logic signed [41:0] room;
      units = 8'(size + 1);
      sum = {1'b0, log_tail[6:0]} + units;
      size_crosses[size] = (sum > 8'd128);
      size_exact[size] = (sum == 8'd128);
      room = size_crosses[size] ? room_block : room_tail;
      size_fits[size] = !room[41] && ((room[40:3] != '0) || ({5'd0, room[2:0]} >= units));
    end
  end

  assign log_block = {log_block_number, 7'd0};
  assign log_units = {5'd0, head_beats} + 8'd1;
  assign low_sum = log_tail[6:0] + log_units[6:0];
  assign log_crosses = size_crosses[head_beats];
  assign log_exact = size_exact[head_beats];
  assign log_full = !log_open || !size_fits[head_beats];
  assign alloc_pointer = log_crosses ? log_block[POINTER_BITS-1:0] : log_tail[POINTER_BITS-1:0];

  // staging slots
  logic [STAGING_VALUES-1:0] slot_free_map;
  logic slot_available;
  logic [4:0] slot_pick;

  assign slot_available = (slot_free_map != '0);

  always_comb begin
    slot_pick = '0;
    for (int slot = STAGING_VALUES - 1; slot >= 0; slot--) begin
      if (slot_free_map[slot]) begin
        slot_pick = 5'(slot);
      end
    end
  end

  // log sequence window
  logic [SEQ_BITS-1:0] next_seq;
  logic [SEQ_BITS-1:0] seq_outstanding;
  logic seq_room;

  assign seq_outstanding = next_seq - log_done_seq;
  assign seq_room = (seq_outstanding < 8'd127);

  // current packet
  logic in_packet;
  logic packet_put;
  logic packet_past;
  logic packet_malformed;
  logic [2:0] packet_index;
  logic [2:0] packet_beats;
  logic [3:0] packet_opcode;
  logic [15:0] packet_tag;
  logic [7:0] packet_length;
  logic [127:0] packet_key;
  logic [4:0] packet_slot;
  logic [POINTER_BITS-1:0] packet_pointer;
  logic packet_full;

  // beat decisions
  logic out_free;
  logic is_header;
  logic header_lookup;
  logic header_put;
  logic value_expected_last;
  logic value_bad;
  logic value_malformed;
  logic take_put;
  logic push_hash;
  logic push_reject;
  logic [3:0] reject_status;

  assign out_free = !hash_valid || hash_ready;
  assign is_header = !in_packet;
  assign header_lookup = !head_malformed && !(head_put && log_full);
  assign header_put = header_lookup && head_put;
  assign value_expected_last = !packet_past && (packet_index == packet_beats - 3'd1);
  assign value_bad = beat_last ? !value_expected_last : value_expected_last;
  assign value_malformed = packet_malformed || value_bad;

  always_comb begin
    beat_ready = 1'b0;
    take_put = 1'b0;
    push_hash = 1'b0;
    push_reject = 1'b0;
    desc_valid = 1'b0;
    stage_write = 1'b0;
    if (is_header) begin
      if (header_put) begin
        beat_ready = out_free && slot_available && seq_room && (!beat_last || desc_ready);
        take_put = beat_valid && beat_ready;
        push_hash = take_put;
        desc_valid = take_put && beat_last;
      end else if (header_lookup) begin
        beat_ready = out_free;
        push_hash = beat_valid && out_free;
      end else if (beat_last) begin
        beat_ready = out_free;
        push_hash = beat_valid && out_free;
        push_reject = push_hash;
      end else begin
        beat_ready = 1'b1;
      end
    end else if (packet_put) begin
      beat_ready = !beat_last || desc_ready;
      stage_write = beat_valid && beat_ready && !packet_past;
      desc_valid = beat_valid && beat_last && desc_ready;
    end else if (beat_last) begin
      beat_ready = out_free;
      push_hash = beat_valid && out_free;
      push_reject = push_hash;
    end else begin
      beat_ready = 1'b1;
    end
  end

  always_comb begin
    if (is_header) begin
      reject_status = head_malformed ? ST_MALFORMED : ST_FULL;
    end else begin
      reject_status = (packet_full && !value_malformed) ? ST_FULL : ST_MALFORMED;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      in_packet <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      if (is_header) begin
        packet_put <= header_put;
        packet_full <= !head_malformed;
        packet_malformed <= head_malformed;
        packet_past <= 1'b0;
        packet_index <= '0;
        packet_beats <= head_beats;
        packet_opcode <= head_opcode;
        packet_tag <= head_tag;
        packet_length <= head_length[7:0];
        packet_key <= head_key;
        packet_slot <= slot_pick;
        packet_pointer <= alloc_pointer;
      end else begin
        packet_malformed <= value_malformed;
        packet_past <= packet_past || value_expected_last;
        packet_index <= packet_index + 3'd1;
      end
    end
  end

  // staging write
  assign stage_write_slot = packet_slot;
  assign stage_write_beat = packet_index[1:0];
  assign stage_write_data = beat_data;

  // descriptor
  always_comb begin
    if (is_header) begin
      desc_pointer = alloc_pointer;
      desc_length = head_length[7:0];
      desc_tag = head_tag;
      desc_key = head_key;
      desc_slot = slot_pick;
      desc_beats = 3'd0;
      desc_malformed = 1'b0;
    end else begin
      desc_pointer = packet_pointer;
      desc_length = packet_length;
      desc_tag = packet_tag;
      desc_key = packet_key;
      desc_slot = packet_slot;
      desc_beats = packet_beats;
      desc_malformed = value_malformed;
    end
  end

  // hash input register
  // Retries, fingerprint and bucket start at zero, and a rejected request is
  // only ever MALFORMED or FULL, so status bits 3 and 0 are zero too.
  logic [SEQ_BITS-1:0] hash_log_seq;
  logic [POINTER_BITS-1:0] hash_log_ptr;
  logic [2:0] hash_start_pos;
  logic [127:0] hash_key;
  logic [15:0] hash_tag;
  logic [1:0] hash_opcode;
  logic hash_reject;
  logic [2:1] hash_status;
  logic [3:0] hash_opcode_received;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else if (out_free) begin
      hash_valid <= push_hash;
    end
  end

  always_ff @(posedge clk) begin
    if (push_hash) begin
      hash_log_seq <= header_put ? next_seq : '0;
      hash_log_ptr <= header_put ? alloc_pointer : '0;
      hash_start_pos <= head_get ? head_start : 3'd0;
      hash_key <= is_header ? head_key : packet_key;
      hash_tag <= is_header ? head_tag : packet_tag;
      hash_opcode <= head_opcode[1:0];
      hash_reject <= push_reject;
      hash_status <= reject_status[2:1];
      hash_opcode_received <= is_header ? head_opcode : packet_opcode;
    end
  end

  assign hash_ctx = '{
    retries: '0,
    fingerprint: '0,
    bucket: '0,
    log_seq: hash_log_seq,
    log_ptr: hash_log_ptr,
    start_pos: hash_start_pos,
    key: hash_key,
    tag: hash_tag,
    opcode: hash_opcode
  };
  assign hash_side = {hash_reject, 1'b0, hash_status, 1'b0, hash_opcode_received};

  always_ff @(posedge clk) begin
    if (!rst && push_hash) begin
      assert (reject_status[3] == 1'b0 && reject_status[0] == 1'b0);
    end
  end

  // slot map and sequence numbers
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_map <= '1;
      next_seq <= '0;
    end else begin
      for (int slot = 0; slot < STAGING_VALUES; slot++) begin
        if (take_put && slot_pick == 5'(slot)) begin
          slot_free_map[slot] <= 1'b0;
        end else if (slot_free_valid && slot_free_index == 5'(slot)) begin
          slot_free_map[slot] <= 1'b1;
        end
      end
      if (take_put) begin
        next_seq <= next_seq + 8'd1;
      end
    end
  end

  // tail and distances to the limit
  always_ff @(posedge clk) begin
    if (rst) begin
      rooms_due <= 1'b0;
    end else begin
      rooms_due <= log_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (log_restart) begin
      log_tail <= log_start_unit;
      log_block_number <= log_start_unit[40:7] + 34'd1;
    end else if (take_put) begin
      if (log_crosses) begin
        log_tail <= {log_block_number, log_units[6:0]};
        log_block_number <= log_block_number + 34'd1;
      end else if (log_exact) begin
        log_tail <= log_block;
        log_block_number <= log_block_number + 34'd1;
      end else begin
        log_tail <= {log_tail[40:7], low_sum};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rooms_due) begin
      room_tail <= $signed({1'b0, log_end_unit}) - $signed({1'b0, log_tail});
      room_block <= $signed({1'b0, log_end_unit}) - $signed({1'b0, log_block});
    end else if (take_put) begin
      if (log_crosses) begin
        room_tail <= room_block - $signed({34'd0, log_units});
        room_block <= room_block - 42'sd128;
      end else if (log_exact) begin
        room_tail <= room_block;
        room_block <= room_block - 42'sd128;
      end else begin
        room_tail <= room_tail - $signed({34'd0, log_units});
      end
    end
  end

  assign idle = !req_tready && !beat_valid && !in_packet && !hash_valid;

endmodule

// Fill buffer: holds one fill beat until stage 3 installs it the next cycle.
// Fill beats have the top write priority, so one register is enough whatever the read
// interleaving. The first beat picks the way, writes slots 0 to 3 and clears the way's
// valid bits; the second writes slots 4 to 7 and sets all eight, unless another install
// or an invalidate took the way in between, in which case the entry refills.
module kvu_fill_buffer
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // read beats
  input  logic r_valid,
  input  logic [5:0] r_id,
  input  logic [255:0] r_data,
  input  logic [1:0] r_resp,
  input  logic r_last,
  input  logic [INFLIGHT_ENTRIES-1:0] fill_vector,
  output logic r_fill,

  // entry port at capture
  output logic [ENTRY_BITS-1:0] capture_entry,
  input  logic [BUCKET_BITS-1:0] capture_bucket,
  input  logic capture_present,
  input  logic capture_way,

  // entry port at install
  output logic [ENTRY_BITS-1:0] install_entry,
  input  logic entry_fill_ok,
  input  logic entry_present,
  input  logic entry_way,

  // stage 3 report
  input  logic [1:0] s_evict_ways,
  input  logic [SET_BITS-1:0] s_write_set,
  input  logic s_fill_first_written,
  input  logic [ENTRY_BITS-1:0] s_fill_entry,
  input  logic s_fill_way,

  // install request, always granted in the next cycle
  output logic install_request,
  output logic install_first,
  output logic install_write,
  output logic install_error,
  output logic [BUCKET_BITS-1:0] install_bucket,
  output logic install_present,
  output logic install_way,
  output logic [3:0][63:0] install_slots,
  input  logic install_grant
);

  logic beat_valid;
  logic beat_first;
  logic beat_error;
  logic [BUCKET_BITS-1:0] beat_bucket;
  logic beat_present;
  logic beat_way;
  logic [255:0] beat_data;

  logic capture;
  logic capture_evict_hit;

  assign capture = r_valid && r_id < 6'(INFLIGHT_ENTRIES) && fill_vector[r_id[ENTRY_BITS-1:0]];
  assign r_fill = capture;
  assign capture_entry = r_id[ENTRY_BITS-1:0];
  assign capture_evict_hit = s_evict_ways[capture_way]
      && s_write_set == capture_bucket[SET_BITS-1:0];

  // Beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      install_entry <= capture_entry;
      beat_first <= !r_last;
      beat_error <= r_resp != RESP_OKAY;
      beat_bucket <= capture_bucket;
      beat_present <= capture_present && !capture_evict_hit;
      beat_way <= capture_way;
    end
  end

  logic data_clk;

  kvu_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= r_data;
  end

  // Install
  // The second beat can follow the first by one cycle, before the entry has recorded the
  // first beat's way, so that way is forwarded from stage 3.
  logic forward;
  logic first_evict_hit;
  logic last_way;
  logic last_present;

  assign forward = s_fill_first_written && s_fill_entry == install_entry;
  assign first_evict_hit = s_evict_ways[beat_way] && s_write_set == beat_bucket[SET_BITS-1:0];
  assign last_way = forward ? s_fill_way : entry_way;
  assign last_present = forward
      || (entry_fill_ok && entry_present
          && !(s_evict_ways[entry_way] && s_write_set == beat_bucket[SET_BITS-1:0]));

  assign install_request = beat_valid;
  assign install_first = beat_first;
  assign install_error = beat_error;
  assign install_write = !beat_error && (beat_first || last_present);
  assign install_bucket = beat_bucket;
  assign install_present = beat_first ? (beat_present && !first_evict_hit) : 1'b1;
  assign install_way = beat_first ? beat_way : last_way;

  for (genvar position = 0; position < 4; position++) begin : g_slots
    assign install_slots[position] = beat_data[64*position +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_valid && !install_grant));
    end
  end

endmodule

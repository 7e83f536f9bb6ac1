// Key check of header-read beats against the key of the entry named by their ID
module kvu_key_check
  import kvu_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic clk,
  input  logic rst,

  // header-read beat
  input  logic r_valid,
  input  logic [5:0] r_id,
  input  logic [127:0] r_key,
  input  logic [1:0] r_resp,
  input  logic r_fill,

  // entry key port
  output logic [ENTRY_BITS-1:0] key_entry,
  input  logic [127:0] key_value,

  // result
  output logic result_valid,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic equal,
  output logic error,
  output logic error_event
);

  logic beat_valid;
  logic [127:0] beat_key;
  logic beat_error;
  logic compare_valid;
  logic [ENTRY_BITS-1:0] compare_entry;
  logic [127:0] compare_beat_key;
  logic [127:0] compare_entry_key;
  logic compare_error;

  // Beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= r_valid && !r_fill && r_id < 6'(INFLIGHT_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      key_entry <= r_id[ENTRY_BITS-1:0];
      beat_key <= r_key;
      beat_error <= r_resp != RESP_OKAY;
    end
  end

  // Entry key
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      compare_entry <= key_entry;
      compare_beat_key <= beat_key;
      compare_entry_key <= key_value;
      compare_error <= beat_error;
    end
  end

  // Compare
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      error_event <= 1'b0;
    end else begin
      result_valid <= compare_valid;
      error_event <= compare_valid && compare_error;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      result_entry <= compare_entry;
      equal <= compare_beat_key == compare_entry_key;
      error <= compare_error;
    end
  end

endmodule

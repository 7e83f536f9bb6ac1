// Key check of header-read beats against the key in the retry row of the entry named by their ID.
// A beat is registered on arrival and its entry's row is read four cycles later. The arbiter keeps
// the stage-3 slot of the beat's first cycle free of requests that could write a row at stage 6,
// so the read never meets a row write. The beat's key waits in a delay line for the row's key.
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

  // retry row of the entry
  output logic key_claim,
  output logic key_read,
  output logic [ENTRY_BITS-1:0] key_read_entry,
  input  logic [127:0] row_key,

  // result
  output logic result_valid,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic equal,
  output logic error,
  output logic error_event
);

  localparam int DELAY = 6;

  // Delay line: stage 0 is the registered beat, the row is read from stage 4 and compared at stage 5
  logic [DELAY-1:0] stage_valid;
  logic [ENTRY_BITS-1:0] stage_entry [DELAY];
  logic [127:0] stage_key [DELAY];
  logic [DELAY-1:0] stage_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DELAY-2:0], r_valid && !r_fill && r_id < 6'(INFLIGHT_ENTRIES)};
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      stage_entry[0] <= r_id[ENTRY_BITS-1:0];
      stage_key[0] <= r_key;
      stage_error[0] <= r_resp != RESP_OKAY;
    end
    for (int stage = 1; stage < DELAY; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_entry[stage] <= stage_entry[stage-1];
        stage_key[stage] <= stage_key[stage-1];
        stage_error[stage] <= stage_error[stage-1];
      end
    end
  end

  assign key_claim = stage_valid[0];
  assign key_read = stage_valid[4];
  assign key_read_entry = stage_entry[4];

  // Compare
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      error_event <= 1'b0;
    end else begin
      result_valid <= stage_valid[5];
      error_event <= stage_valid[5] && stage_error[5];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      result_entry <= stage_entry[5];
      equal <= stage_key[5] == row_key;
      error <= stage_error[5];
    end
  end

endmodule

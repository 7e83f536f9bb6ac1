// Owner of the stage-3 port each cycle, and admission of new requests
module kvu_stage3_arbiter (
  input  logic clk,
  input  logic rst,

  // requesters, highest priority first
  input  logic sweep_start,
  input  logic fill_request,
  input  logic invalidate_request,
  input  logic commit_request,
  input  logic reissue_request,
  input  logic hold_request,
  input  logic new_valid,
  input  logic new_put,
  input  logic [2:0] new_log_group,
  input  logic release_put,
  input  logic [2:0] release_log_group,

  // credits
  input  logic persist_space,
  input  logic row_available,
  input  logic ewl_busy,
  input  logic free_any,
  input  logic [3:0] ar_free,
  input  logic [2:0] lookups_in_flight,
  input  logic [2:0] new_in_flight,
  input  logic [3:0] completion_free,
  input  logic key_claim,

  // grants
  output logic grant_sweep,
  output logic grant_fill,
  output logic grant_invalidate,
  output logic grant_commit,
  output logic grant_reissue,
  output logic grant_hold,
  output logic new_ready,
  output logic sweep_busy,
  output logic [7:0] sweep_set
);

  logic ar_credit;
  logic completion_credit;
  logic port_taken_fill;
  logic port_taken_invalidate;
  logic port_taken_commit;
  logic port_taken_reissue;
  logic port_taken_hold;
  logic log_window_ok;

  // Credits
  // Every lookup in stages 3 to 6 may push one read at stage 6, and every new
  // request may push one completion there. ar_free already counts pushes made
  // before this cycle.
  assign ar_credit = {1'b0, ar_free} > {2'b00, lookups_in_flight};
  assign completion_credit = {1'b0, completion_free} >= {2'b00, new_in_flight} + 5'd2;

  // Fixed priority
  assign grant_sweep = sweep_busy;
  assign grant_fill = !sweep_busy && fill_request;
  assign port_taken_fill = sweep_busy || fill_request;
  assign grant_invalidate = !port_taken_fill && invalidate_request;
  assign port_taken_invalidate = port_taken_fill || invalidate_request;
  assign grant_commit = !port_taken_invalidate && commit_request && persist_space;
  assign port_taken_commit = port_taken_invalidate || grant_commit;
  assign grant_reissue = !port_taken_commit && reissue_request && ar_credit;
  assign port_taken_reissue = port_taken_commit || grant_reissue;
  // A header beat claims the retry SRAM four cycles on, when a request granted now from the front
  // or the holding queue could write its row, so neither is granted in the beat's first cycle.
  assign grant_hold = !port_taken_reissue && hold_request && ar_credit && completion_credit && !key_claim;
  assign port_taken_hold = port_taken_reissue || grant_hold;
  // While requests wait for an entry and one is free, newcomers would only queue behind them,
  // so they are held back and the waiting ones drain through stage 3 first. With every entry
  // busy they are still admitted into the entry wait list, so that their log writes start.
  assign new_ready = !port_taken_hold && !key_claim && row_available && ar_credit && completion_credit
      && log_window_ok && (!ewl_busy || !free_any);

  // PUTs inside the lookup, counted by group of 32 log sequence numbers
  // Log status is judged on 8-bit sequence numbers, so a PUT is held back while any PUT
  // 65 or more numbers older is still inside. Every PUT then stays within 95 of the newest
  // one, which leaves room for the few that the front has numbered but not yet handed over.
  logic [6:0] puts_in_group [8];
  logic [7:0] group_busy;
  logic older_busy;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_busy[group] = puts_in_group[group] != '0;
    end
    older_busy = 1'b0;
    for (int ahead = 1; ahead <= 5; ahead++) begin
      if (group_busy[new_log_group + 3'(ahead)]) begin
        older_busy = 1'b1;
      end
    end
  end

  assign log_window_ok = !new_put || !older_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int group = 0; group < 8; group++) begin
        puts_in_group[group] <= '0;
      end
    end else begin
      for (int group = 0; group < 8; group++) begin
        puts_in_group[group] <= puts_in_group[group]
            + 7'(new_valid && new_ready && new_put && new_log_group == 3'(group))
            - 7'(release_put && release_log_group == 3'(group));
      end
    end
  end

  // Tag sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b0;
      sweep_set <= '0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hFF) begin
        sweep_busy <= 1'b0;
      end
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_set <= '0;
    end
  end

endmodule

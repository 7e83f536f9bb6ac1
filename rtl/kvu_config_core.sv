// Core side of the configuration crossing.
// A request from the ring is copied into a shadow and acknowledged at once.
// The request port then closes, the engine drains, the shadow is applied, the
// cache tags are swept, and the port opens again. After a core reset the port
// stays closed until the ring has sent the held values once more, and that first
// transfer never opens the log.
module kvu_config_core
  import kvu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // crossing from the ring
  input  logic xfer_req,
  input  config_t xfer_data,
  input  logic xfer_new,
  output logic xfer_ack,
  output logic refresh_want,
  output logic sticky_error,

  // drain and sweep
  input  logic front_idle,
  input  logic lookup_idle,
  input  logic sweep_busy,
  output logic sweep_start,
  output logic port_open,

  // errors
  input  logic log_error,
  input  logic lookup_error,

  // applied values
  output logic [63:0] hash_seed,
  output logic [5:0] table_bits,
  output logic [47:0] table_base,
  output logic [7:0] retry_limit,
  output logic log_open,
  output logic log_restart,
  output logic [40:0] log_start_unit,
  output logic [40:0] log_end_unit
);

  typedef enum logic [1:0] {
    CLOSED,
    APPLY,
    SWEEP,
    OPEN
  } state_t;

  state_t state;

  // handshake
  logic request_seen;
  logic capture;
  logic pending;
  logic shadow_new;
  config_t shadow;
  logic shadow_clk;

  kvu_sync u_request_sync (
    .clk     (clk),
    .rst     (rst),
    .async_in(xfer_req),
    .sync_out(request_seen)
  );

  logic first_after_reset;

  assign capture = request_seen && !xfer_ack;

  // The first transfer after a core reset counts as a refresh even when it carries a new
  // load, because a load acknowledged just before the reset still shows its request after
  // it. refresh_want rises only once the reset has ended, so a ring load made during the
  // reset finds no transfer pending and waits for the core, and falls when that first
  // transfer is captured.
  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_ack <= 1'b0;
      refresh_want <= 1'b0;
      first_after_reset <= 1'b1;
      pending <= 1'b0;
      shadow_new <= 1'b0;
    end else begin
      if (capture) begin
        xfer_ack <= 1'b1;
        refresh_want <= 1'b0;
        first_after_reset <= 1'b0;
        pending <= 1'b1;
        shadow_new <= (xfer_new && !first_after_reset) || (shadow_new && pending && state != APPLY);
      end else begin
        refresh_want <= first_after_reset;
        if (!request_seen) begin
          xfer_ack <= 1'b0;
        end
        if (state == APPLY) begin
          pending <= 1'b0;
        end
      end
    end
  end

  // The ring holds xfer_data still from before it raises the request until the
  // acknowledge returns, so the bus is sampled here without a synchronizer.
  kvu_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= xfer_data;
  end

  // drain, apply, sweep
  logic drained;
  logic sweep_seen;

  assign drained = front_idle && lookup_idle && !sweep_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLOSED;
      sweep_start <= 1'b0;
      sweep_seen <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      case (state)
        CLOSED: begin
          if (pending && drained) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          state <= SWEEP;
          sweep_start <= 1'b1;
          sweep_seen <= 1'b0;
        end
        SWEEP: begin
          sweep_seen <= sweep_seen || sweep_busy;
          if (sweep_seen && !sweep_busy) begin
            state <= pending ? CLOSED : OPEN;
          end
        end
        OPEN: begin
          if (pending) begin
            state <= CLOSED;
          end
        end
        default: begin
          state <= CLOSED;
        end
      endcase
    end
  end

  assign port_open = (state == OPEN);

  // applied configuration
  config_t applied;
  logic applied_clk;
  logic bounds_changed;
  logic base_usable;

  kvu_clock_gate u_applied_gate (
    .clk        (clk),
    .enable     (state == APPLY),
    .test_enable(scan_en),
    .gated_clk  (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    applied <= shadow;
  end

  // log bounds
  // Record pointers have 40 bits, so a log base at or above 2^45 leaves the log
  // closed and a limit above it is cut there.
  assign bounds_changed = (shadow.log_base != applied.log_base) || (shadow.log_limit != applied.log_limit);
  assign base_usable = (shadow.log_base != '0) && (shadow.log_base[47:45] == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_open <= 1'b0;
      log_restart <= 1'b0;
    end else begin
      log_restart <= 1'b0;
      if (state == APPLY && shadow_new) begin
        log_open <= base_usable;
        log_restart <= base_usable && (bounds_changed || !log_open);
      end
    end
  end

  assign hash_seed = applied.hash_seed;
  assign table_bits = applied.table_bits;
  assign table_base = {applied.table_base[47:6], 6'd0};
  assign retry_limit = applied.retry_limit;
  assign log_start_unit = {1'b0, applied.log_base[44:5]};
  assign log_end_unit = (applied.log_limit[47:45] != 3'd0) ? {1'b1, 40'd0} : {1'b0, applied.log_limit[44:5]};

  // sticky error
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_error <= 1'b0;
    end else if (log_error || lookup_error) begin
      sticky_error <= 1'b1;
    end
  end

endmodule

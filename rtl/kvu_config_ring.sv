// Configuration ring in the ring_clk domain.
// The shift register takes ring_si on every edge and, on ring_load, hands its
// fields to the holding registers, which then cross to the core with a
// four-phase request and acknowledge. The core can also ask for the held values
// again after its own reset. A load while a transfer is open is dropped and
// flagged in the read-back bits.
module kvu_config_ring
  import kvu_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic scan_en,

  // ring
  input  logic ring_si,
  input  logic ring_load,
  output logic ring_so,

  // crossing to the core
  output logic xfer_req,
  output config_t xfer_data,
  output logic xfer_new,
  input  logic xfer_ack,
  input  logic refresh_want,
  input  logic sticky_error
);

  localparam config_t DEFAULTS = config_t'({8'd15, (CONFIG_BITS - 8)'(0)});

  // core-domain levels
  logic ack_seen;
  logic refresh_seen;
  logic error_seen;

  kvu_sync u_ack_sync (
    .clk     (ring_clk),
    .rst     (ring_rst),
    .async_in(xfer_ack),
    .sync_out(ack_seen)
  );

  kvu_sync u_refresh_sync (
    .clk     (ring_clk),
    .rst     (ring_rst),
    .async_in(refresh_want),
    .sync_out(refresh_seen)
  );

  // The error flag's synchronizer ignores the ring reset, so the first load after a ring
  // reset already carries the core's flag.
  kvu_sync u_error_sync (
    .clk     (ring_clk),
    .rst     (1'b0),
    .async_in(sticky_error),
    .sync_out(error_seen)
  );

  // shift and load
  // The inputs are taken from the second edge after ring_rst falls, which is
  // the fourth after ring_rst_n rises, because the reset synchronizer takes two.
  logic [RING_BITS-1:0] shift;
  logic active;
  logic pending;
  logic load_now;
  logic start_load;
  logic start_refresh;

  assign pending = xfer_req || ack_seen;
  assign load_now = active && ring_load;
  assign start_load = load_now && !pending;
  assign start_refresh = refresh_seen && !pending && !load_now;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      active <= 1'b0;
      shift <= {2'b00, DEFAULTS};
      xfer_req <= 1'b0;
      xfer_new <= 1'b0;
    end else begin
      active <= 1'b1;
      if (load_now) begin
        shift[RING_BITS-1] <= pending;
        shift[RING_BITS-2] <= error_seen;
      end else if (active) begin
        shift <= {ring_si, shift[RING_BITS-1:1]};
      end
      if (start_load || start_refresh) begin
        xfer_req <= 1'b1;
        xfer_new <= start_load;
      end else if (ack_seen) begin
        xfer_req <= 1'b0;
      end
    end
  end

  assign ring_so = shift[0];

  // holding registers
  logic hold_clk;

  kvu_clock_gate u_hold_gate (
    .clk        (ring_clk),
    .enable     (start_load || ring_rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (ring_rst) begin
      xfer_data <= DEFAULTS;
    end else begin
      xfer_data <= shift[CONFIG_BITS-1:0];
    end
  end

endmodule

module config_commit (
  input  wire         ring_clk,
  input  wire         ring_rst,
  input  wire         scan_enable,
  input  wire         core_reset_at_ring,
  input  wire         commit_write,
  input  wire [903:0] config_set,
  output reg  [903:0] committed_set,
  output wire         commit_busy,
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         ring_reset_at_core,
  output wire         load_pending
);

  // ring side
  reg  request;
  reg  commit_held;
  reg  start_wanted;
  reg  resend;
  wire acknowledge_at_ring;

  // a COMMIT copies the set at its write unless a transfer is in flight, and
  // then as soon as that transfer ends, also during a core reset; only the
  // request waits for the core. At the rated clocks a transfer ends within
  // three ring_clk edges, before the next write frame can land
  wire in_flight = request != acknowledge_at_ring;
  wire copy = (commit_write | commit_held) & ~in_flight;
  wire start = ~in_flight & ~core_reset_at_ring & (copy | start_wanted | resend);

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      commit_held <= 1'b0;
      start_wanted <= 1'b0;
      resend <= 1'b0;
    end else begin
      if (start) begin
        request <= ~request;
      end
      commit_held <= (commit_write | commit_held) & in_flight;
      start_wanted <= (copy | start_wanted) & ~start;
      // a core reset cleared the pending copy, so the committed set goes again
      if (core_reset_at_ring) begin
        resend <= 1'b1;
      end else if (start) begin
        resend <= 1'b0;
      end
    end
  end

  // committed copy
  wire committed_clk;

  clock_gate u_committed_gate (
    .clk(ring_clk),
    .enable(copy | ring_rst),
    .test_enable(scan_enable),
    .gated_clk(committed_clk)
  );

  always @(posedge committed_clk) begin
    committed_set <= config_set;
  end

  assign commit_busy = in_flight | commit_held | start_wanted | resend;

  // core side, where the acknowledge follows the request and loads only outside reset
  wire request_at_core;
  reg  acknowledge;

  synchronizer u_request_sync (
    .clk(core_clk),
    .async_in(request),
    .sync_out(request_at_core)
  );

  always @(posedge core_clk) begin
    acknowledge <= request_at_core;
  end

  assign load_pending = (request_at_core != acknowledge) & ~core_rst & ~ring_reset_at_core;

  synchronizer u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_at_ring)
  );

endmodule

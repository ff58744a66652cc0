module flow_publish (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         ring_reset_at_core,
  input  wire         table_done,
  input  wire [511:0] flow_table,
  input  wire [15:0]  input_errors,
  input  wire [15:0]  queue_drops,
  input  wire [15:0]  clamp_count,
  output wire         publish_busy,
  output wire         table_published,
  input  wire         ring_clk,
  input  wire         ring_rst,
  input  wire         scan_enable,
  input  wire         core_reset_at_ring,
  output reg  [511:0] published_flow,
  output reg  [15:0]  published_sequence,
  output reg  [15:0]  published_drops,
  output reg  [15:0]  published_clamps,
  output reg  [15:0]  published_errors
);

  // core side
  reg  [15:0] table_count;
  reg  [15:0] held_sequence;
  reg  [15:0] held_drops;
  reg  [15:0] held_clamps;
  reg  [15:0] held_errors;
  reg         request;
  reg         acknowledge_last;
  wire        acknowledge_at_core;

  wire [15:0] next_count = table_count + 16'd1;

  // a table completed while the ring is in reset is dropped but still counted
  wire publish = table_done & ~ring_reset_at_core;

  always @(posedge core_clk) begin
    if (core_rst) begin
      table_count <= 16'd0;
      request <= 1'b0;
    end else begin
      if (table_done) begin
        table_count <= next_count;
      end
      if (publish) begin
        request <= ~request;
      end
    end
  end

  always @(posedge core_clk) begin
    if (publish) begin
      held_sequence <= next_count;
      held_drops <= queue_drops;
      held_clamps <= clamp_count;
      held_errors <= input_errors;
    end
  end

  always @(posedge core_clk) begin
    acknowledge_last <= acknowledge_at_core;
  end

  assign publish_busy = request != acknowledge_at_core;
  assign table_published = (acknowledge_at_core != acknowledge_last) & ~ring_reset_at_core;

  // ring side, where the seen copy follows the request and publishes only outside reset
  wire request_at_ring;
  reg  seen;

  synchronizer u_request_sync (
    .clk(ring_clk),
    .async_in(request),
    .sync_out(request_at_ring)
  );

  always @(posedge ring_clk) begin
    seen <= request_at_ring;
  end

  wire capture = (request_at_ring != seen) & ~core_reset_at_ring;

  wire published_clk;

  clock_gate u_published_gate (
    .clk(ring_clk),
    .enable(capture | ring_rst),
    .test_enable(scan_enable),
    .gated_clk(published_clk)
  );

  always @(posedge published_clk) begin
    if (ring_rst) begin
      published_flow <= 512'd0;
      published_sequence <= 16'd0;
      published_drops <= 16'd0;
      published_clamps <= 16'd0;
      published_errors <= 16'd0;
    end else begin
      published_flow <= flow_table;
      published_sequence <= held_sequence;
      published_drops <= held_drops;
      published_clamps <= held_clamps;
      published_errors <= held_errors;
    end
  end

  synchronizer u_acknowledge_sync (
    .clk(core_clk),
    .async_in(seen),
    .sync_out(acknowledge_at_core)
  );

endmodule

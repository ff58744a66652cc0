module config_core (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_enable,
  input  wire         ring_reset_at_core,
  input  wire         load_pending,
  input  wire [903:0] committed_set,
  input  wire         bscan_entry,
  input  wire         bscan_empty,
  input  wire         floor_loaded,
  input  wire         integrator_loaded,
  output wire         entry_ok,
  output wire [2:0]   entry_floor,
  output wire [4:0]   entry_count,
  output wire [895:0] entry_spans
);

  // register reset values: factor 0x4000 in every span, count 0, floor 1
  localparam [903:0] DEFAULT_SET = {{16{16'h4000, 40'd0}}, 5'd0, 3'd1};

  // pending copy
  reg [903:0] pending_set;
  wire        pending_clk;

  clock_gate u_pending_gate (
    .clk(core_clk),
    .enable(load_pending | core_rst),
    .test_enable(scan_enable),
    .gated_clk(pending_clk)
  );

  always @(posedge pending_clk) begin
    if (core_rst) begin
      pending_set <= DEFAULT_SET;
    end else begin
      pending_set <= committed_set;
    end
  end

  // entry copy
  reg  [903:0] entry_set;
  wire         entry_clk;

  clock_gate u_entry_gate (
    .clk(core_clk),
    .enable(bscan_entry | core_rst),
    .test_enable(scan_enable),
    .gated_clk(entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_set <= pending_set;
  end

  // after a core reset the pending copy holds the reset values until the
  // ring sends the committed set again, or until a ring reset makes the reset
  // values the committed set
  reg set_wait;

  always @(posedge core_clk) begin
    if (core_rst) begin
      set_wait <= 1'b1;
    end else if (load_pending | ring_reset_at_core) begin
      set_wait <= 1'b0;
    end
  end

  // entry waits until both consumers have taken the entry copy
  reg floor_wait;
  reg integrator_wait;

  always @(posedge core_clk) begin
    if (core_rst) begin
      floor_wait <= 1'b0;
      integrator_wait <= 1'b0;
    end else if (bscan_entry) begin
      floor_wait <= 1'b1;
      integrator_wait <= 1'b1;
    end else begin
      if (floor_loaded | bscan_empty) begin
        floor_wait <= 1'b0;
      end
      if (integrator_loaded | bscan_empty) begin
        integrator_wait <= 1'b0;
      end
    end
  end

  assign entry_ok = ~(set_wait | floor_wait | integrator_wait);
  assign entry_floor = entry_set[2:0];
  assign entry_count = entry_set[7:3];
  assign entry_spans = entry_set[903:8];

endmodule

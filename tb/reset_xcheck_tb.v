`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real RING_HALF = 5.0;
  localparam real RESET_NS = 100.0;
  localparam real RUN_NS = 2500.0;
  localparam integer REPORT_LIMIT = 10;

  reg core_clk;
  reg ring_clk;
  reg core_reset_n;
  reg ring_reset_n;

  // inputs idle, with every data and sideband input unknown
  reg         ascan_valid;
  reg  [47:0] ascan_data;
  reg         ascan_first;
  reg  [9:0]  ascan_offset;
  reg         ascan_bscan_start;
  reg         ascan_bscan_end;
  reg         vel_ready;
  reg         ring_in_valid;
  reg  [15:0] ring_in_data;
  reg         scan_enable;
  reg  [7:0]  scan_in;

  wire        ascan_ready;
  wire        vel_valid;
  wire [31:0] vel_phase;
  wire [1:0]  vel_mask;
  wire        vel_first;
  wire        vel_last;
  wire        irq;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0]  scan_out;

  doppler_engine dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n),
    .ascan_valid(ascan_valid),
    .ascan_ready(ascan_ready),
    .ascan_data(ascan_data),
    .ascan_first(ascan_first),
    .ascan_offset(ascan_offset),
    .ascan_bscan_start(ascan_bscan_start),
    .ascan_bscan_end(ascan_bscan_end),
    .vel_valid(vel_valid),
    .vel_ready(vel_ready),
    .vel_phase(vel_phase),
    .vel_mask(vel_mask),
    .vel_first(vel_first),
    .vel_last(vel_last),
    .irq(irq),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks from time 0, resets low for exactly their minimum length
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    core_reset_n = 1'b0;
    ring_reset_n = 1'b0;
    ascan_valid = 1'b0;
    ascan_data = 48'bx;
    ascan_first = 1'bx;
    ascan_offset = 10'bx;
    ascan_bscan_start = 1'bx;
    ascan_bscan_end = 1'bx;
    vel_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'bx;
    scan_enable = 1'b0;
    scan_in = 8'bx;
    #(RESET_NS);
    core_reset_n = 1'b1;
    ring_reset_n = 1'b1;
  end

  function unknown;
    input [63:0] value;
    begin
      unknown = ^value === 1'bx;
    end
  endfunction

  integer failures;
  integer register_failures;
  integer core_edges;
  integer ring_edges;
  reg [8*32-1:0] form;

  initial begin
    failures = 0;
    register_failures = 0;
    core_edges = 0;
    ring_edges = 0;
    form = "rtl";
    if ($value$plusargs("form=%s", form))
      ;
  end

  task report;
    input [8*16-1:0] name;
    input [63:0] value;
    begin
      if (failures < REPORT_LIMIT)
        $display("  %0s unknown at %0.3f ns: %0b", name, $realtime, value);
      failures = failures + 1;
    end
  endtask

  // every register that the RTL resets, and every clock-gate enable
  task report_register;
    input [8*96-1:0] name;
    begin
      if (register_failures < REPORT_LIMIT)
        $display("  %0s unknown at %0.3f ns", name, $realtime);
      register_failures = register_failures + 1;
    end
  endtask

`include "reset_registers.vh"

  // outputs as the receiving side samples them, from the first edge after release
  always @(posedge core_clk) begin
    if (core_reset_n === 1'b1) begin
      core_edges = core_edges + 1;
      if (unknown(ascan_ready))
        report("ascan_ready", ascan_ready);
      if (unknown(vel_valid))
        report("vel_valid", vel_valid);
      if (unknown(vel_first))
        report("vel_first", vel_first);
      if (unknown(vel_last))
        report("vel_last", vel_last);
      if (unknown(irq))
        report("irq", irq);
      if (unknown(scan_out))
        report("scan_out", scan_out);
      if (vel_valid === 1'b1 && unknown({vel_mask, vel_phase}))
        report("vel_phase", vel_phase);
      check_registers;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_n === 1'b1) begin
      ring_edges = ring_edges + 1;
      if (unknown(ring_out_valid))
        report("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1 && unknown(ring_out_data))
        report("ring_out_data", ring_out_data);
    end
  end

  initial begin
    #(RESET_NS + RUN_NS);
    if (core_edges == 0 || ring_edges == 0)
      $display("form %0s: FAIL, no edge sampled after the reset", form);
    else if (failures == 0 && register_failures == 0)
      $display("form %0s: PASS, %0d core and %0d ring edges, %0d registers and %0d clock-gate enables checked at each core edge",
               form, core_edges, ring_edges, RESET_REGISTERS, CLOCK_GATES);
    else
      $display("form %0s: FAIL, %0d unknown output samples and %0d unknown register samples at %0d core and %0d ring edges",
               form, failures, register_failures, core_edges, ring_edges);
    $finish(0);
  end

endmodule

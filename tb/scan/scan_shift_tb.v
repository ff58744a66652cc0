module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 65536;
  localparam REPORT_LIMIT = 4;
  localparam OFF_CYCLES = 32;

  reg         core_clk;
  reg         ring_clk;
  reg         scan_enable;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  wire        ascan_ready;
  wire        vel_valid;
  wire [31:0] vel_phase;
  wire [1:0]  vel_mask;
  wire        vel_first;
  wire        vel_last;
  wire        irq;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;

  // resets released and functional inputs quiet; in shift every flop takes SI
  doppler_engine dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_reset_n(1'b1),
    .ring_reset_n(1'b1),
    .ascan_valid(1'b0),
    .ascan_ready(ascan_ready),
    .ascan_data(48'd0),
    .ascan_first(1'b0),
    .ascan_offset(10'd0),
    .ascan_bscan_start(1'b0),
    .ascan_bscan_end(1'b0),
    .vel_valid(vel_valid),
    .vel_ready(1'b1),
    .vel_phase(vel_phase),
    .vel_mask(vel_mask),
    .vel_first(vel_first),
    .vel_last(vel_last),
    .irq(irq),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table: bit 31 the inversion from scan_in to scan_out, bits 30:0 the length
  reg [31:0] chain_table [0:CHAINS-1];
  reg [1023:0] table_file;
  integer cycles;

  // one pattern bit per chain and cycle
  reg sent [0:CHAINS*MAX_CYCLES-1];
  reg [31:0] lfsr [0:CHAINS-1];

  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer off_errors;
  integer cycle;
  integer chain;
  integer length;
  integer failures;
  reg expected;
  reg [31:0] state;

  // both clocks in phase at the shift period; no chain crosses between them
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  initial begin
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("shift simulation: FAIL, the testbench needs +chains=FILE and +cycles=N");
      $finish(0);
    end
    if (cycles >= MAX_CYCLES) begin
      $display("shift simulation: FAIL, %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish(0);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_table[chain] = 32'bx;
      lfsr[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $readmemh(table_file, chain_table);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_table[chain] === 1'bx) begin
        $display("shift simulation: FAIL, %0s has no entry for chain %0d", table_file, chain);
        $finish(0);
      end
    end

    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_enable = 1'b1;
    scan_in = 8'd0;
    off_errors = 0;

    // shift: sample before each rising edge, then present the next bit
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_table[chain][30:0];
        if (cycle >= length) begin
          expected = sent[chain * MAX_CYCLES + cycle + 1 - length] ^ chain_table[chain][31];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORT_LIMIT)
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        state = lfsr[chain];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        lfsr[chain] = state;
        sent[chain * MAX_CYCLES + cycle + 1] = state[0];
        scan_in[chain] = state[0];
      end
      @(posedge core_clk);
      @(negedge core_clk);
    end

    // with scan_enable low every scan_out must be 0, whatever the chains hold
    scan_enable = 1'b0;
    for (cycle = 0; cycle < OFF_CYCLES; cycle = cycle + 1) begin
      scan_in = cycle * 37;
      #1;
      if (scan_out !== 8'd0) begin
        if (off_errors < REPORT_LIMIT)
          $display("  scan_enable low, cycle %0d: scan_out %b", cycle, scan_out);
        off_errors = off_errors + 1;
      end
      @(posedge core_clk);
      @(negedge core_clk);
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_table[chain][30:0];
      $display("chain %0d: length %0d, inversion %0d, %0d bits compared, %0d mismatches",
               chain, length, chain_table[chain][31], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failures = failures + 1;
    end
    $display("scan_enable low: %0d cycles, %0d with scan_out not 0", OFF_CYCLES, off_errors);
    if (off_errors != 0)
      failures = failures + 1;
    if (failures == 0)
      $display("shift simulation: PASS, %0d chains shifted for %0d cycles", CHAINS, cycles);
    else
      $display("shift simulation: FAIL, %0d of %0d items failed", failures, CHAINS + 1);
    $finish(0);
  end

endmodule

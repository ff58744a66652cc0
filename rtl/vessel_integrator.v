module vessel_integrator (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_enable,
  input  wire         vel_valid,
  input  wire         vel_ready,
  input  wire [31:0]  vel_phase,
  input  wire [1:0]   vel_mask,
  input  wire         vel_first,
  input  wire         vel_last,
  input  wire [11:0]  out_column,
  input  wire [6:0]   out_depth_pair,
  input  wire [4:0]   entry_count,
  input  wire [895:0] entry_spans,
  input  wire         publish_busy,
  output wire         integrator_loaded,
  output wire         table_done,
  output reg  [511:0] flow_table
);

  reg beat_valid;
  reg select_valid;
  reg table_pending;
  reg scaling;

  // clock gate
  wire gate_enable = core_rst | vel_valid | beat_valid | select_valid | table_pending | scaling;
  wire clk;

  clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_enable),
    .gated_clk(clk)
  );

  // entry copy fields
  wire [639:0] entry_bounds;
  wire [255:0] entry_factors;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : entry
      assign entry_bounds[40 * i +: 40] = entry_spans[56 * i +: 40];
      assign entry_factors[16 * i +: 16] = entry_spans[56 * i + 40 +: 16];
    end
  endgenerate

  // beat stage
  reg [31:0] beat_phase;
  reg [1:0]  beat_mask;
  reg        beat_first;
  reg        beat_last;
  reg [11:0] beat_column;
  reg [6:0]  beat_depth_pair;

  always @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= vel_valid & vel_ready;
    end
    beat_phase <= vel_phase;
    beat_mask <= vel_mask;
    beat_first <= vel_first;
    beat_last <= vel_last;
    beat_column <= out_column;
    beat_depth_pair <= out_depth_pair;
  end

  // the span bounds load while the first beat waits, so that beat already
  // compares against them, and the entry copy cannot change before it is taken
  reg [4:0]   span_count;
  reg [639:0] bounds;
  wire        bounds_clk;

  clock_gate u_bounds_gate (
    .clk(core_clk),
    .enable((vel_valid & vel_first) | core_rst),
    .test_enable(scan_enable),
    .gated_clk(bounds_clk)
  );

  always @(posedge bounds_clk) begin
    span_count <= entry_count;
    bounds <= entry_bounds;
  end

  // select stage
  reg        select_restart;
  reg        select_last;
  reg [15:0] part_first;
  reg [15:0] part_second;
  reg [16:0] part_both;

  always @(posedge clk) begin
    if (core_rst) begin
      select_valid <= 1'b0;
      select_restart <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= beat_valid;
      select_restart <= beat_valid & beat_first;
      select_last <= beat_valid & beat_last;
    end
    part_first <= beat_phase[15:0];
    part_second <= beat_phase[31:16];
    part_both <= {beat_phase[15], beat_phase[15:0]} + {beat_phase[31], beat_phase[31:16]};
  end

  wire [511:0] sums;

  generate
    for (i = 0; i < 16; i = i + 1) begin : span
      wire [11:0] column_first = bounds[40 * i +: 12];
      wire [11:0] column_last = bounds[40 * i + 12 +: 12];
      wire [7:0]  depth_first = bounds[40 * i + 24 +: 8];
      wire [7:0]  depth_last = bounds[40 * i + 32 +: 8];

      wire covered = beat_valid & (span_count > i) & (beat_column >= column_first) & (beat_column <= column_last);

      // depths 2d and 2d + 1 share one compare of d with each bound's upper seven bits
      wire above_first = beat_depth_pair > depth_first[7:1];
      wire at_first = beat_depth_pair == depth_first[7:1];
      wire below_last = beat_depth_pair < depth_last[7:1];
      wire at_last = beat_depth_pair == depth_last[7:1];
      wire even_in = (above_first | (at_first & ~depth_first[0])) & (below_last | at_last);
      wire odd_in = (above_first | at_first) & (below_last | (at_last & depth_last[0]));

      wire take_first = covered & ~beat_mask[0] & even_in;
      wire take_second = covered & ~beat_mask[1] & odd_in;

      reg first_only;
      reg second_only;
      reg both;

      always @(posedge clk) begin
        first_only <= take_first & ~take_second;
        second_only <= take_second & ~take_first;
        both <= take_first & take_second;
      end

      // saturating accumulate
      reg [31:0] sum;

      wire [16:0] addend = ({17{first_only}} & {part_first[15], part_first})
                         | ({17{second_only}} & {part_second[15], part_second})
                         | ({17{both}} & part_both);
      wire [31:0] base = select_restart ? 32'd0 : sum;
      wire [31:0] total = base + {{15{addend[16]}}, addend};

      // an addend of 17 bits can only cross a rail from within 2^17 of it, so the
      // low 17 bits and two flags on the upper ones decide saturation early
      wire [18:0] low = {2'b00, base[16:0]} + {{2{addend[16]}}, addend};
      wire near_max = ~base[31] & (&base[30:17]);
      wire near_min = base[31] & ~(|base[30:17]);
      wire above_max = near_max & ~low[18] & low[17];
      wire below_min = near_min & low[18];

      always @(posedge clk) begin
        if (above_max) begin
          sum <= 32'h7FFF_FFFF;
        end else if (below_min) begin
          sum <= 32'h8000_0000;
        end else begin
          sum <= total;
        end
      end

      assign sums[32 * i +: 32] = sum;
    end
  endgenerate

  // factors load with the first beat's restart and freeze at the snapshot
  reg [255:0] factor_work;
  wire        factor_clk;

  clock_gate u_factor_gate (
    .clk(core_clk),
    .enable(select_restart | core_rst),
    .test_enable(scan_enable),
    .gated_clk(factor_clk)
  );

  always @(posedge factor_clk) begin
    factor_work <= entry_factors;
  end

  assign integrator_loaded = select_restart;

  // table sequencing
  reg [4:0]   step;
  reg [3:0]   span_index;
  reg [31:0]  product_high;
  reg [255:0] factor_scale;

  wire snapshot = table_pending & ~scaling & ~publish_busy;
  wire finish = scaling & step[4];

  always @(posedge clk) begin
    if (core_rst) begin
      table_pending <= 1'b0;
      scaling <= 1'b0;
    end else begin
      if (select_last) begin
        table_pending <= 1'b1;
      end else if (snapshot) begin
        table_pending <= 1'b0;
      end
      if (snapshot) begin
        scaling <= 1'b1;
      end else if (finish & (span_index == 4'd15)) begin
        scaling <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (snapshot) begin
      step <= 5'd0;
      span_index <= 4'd0;
    end else if (finish) begin
      step <= 5'd0;
      span_index <= span_index + 4'd1;
    end else if (scaling) begin
      step <= step + 5'd1;
    end
  end

  assign table_done = finish & (span_index == 4'd15);

  // span 0 is scaled by shift and add, and then the table rotates down one span
  // with the rounding constant 2^13 entering as the carry of step 13
  wire [31:0] multiplicand = flow_table[31:0];
  wire [15:0] multiplier = factor_scale[15:0];
  wire [32:0] partial = {product_high[31], product_high} + ({33{multiplier[0]}} & {multiplicand[31], multiplicand}) + {32'd0, step == 5'd13};
  wire [33:0] rounded = {product_high, multiplier[15:14]};
  wire rounded_overflow = (rounded[33:31] != 3'b000) & (rounded[33:31] != 3'b111);
  wire [31:0] scaled = rounded_overflow ? {rounded[33], {31{~rounded[33]}}} : rounded[31:0];

  always @(posedge clk) begin
    if (snapshot) begin
      flow_table <= sums;
      factor_scale <= factor_work;
      product_high <= 32'd0;
    end else if (finish) begin
      flow_table <= {scaled, flow_table[511:32]};
      factor_scale <= {16'd0, factor_scale[255:16]};
      product_high <= 32'd0;
    end else if (scaling) begin
      product_high <= partial[32:1];
      factor_scale[15:0] <= {partial[0], multiplier[15:1]};
    end
  end

endmodule

module cordic (
  input  wire               clk,
  input  wire               core_rst,
  input  wire               scan_enable,
  input  wire        [13:0] stage_load,
  input  wire signed [19:0] window_re,
  input  wire signed [19:0] window_im,
  output reg         [11:0] phase,
  output reg          [3:0] code
);

  // x and y are 20 bits wide, since neither exceeds the largest magnitude, 431,700.

  // half-plane turn and iteration 0 in one step
  wire left = window_re[19];
  wire im_negative = window_im[19];
  wire im_positive = ~window_im[19] & (|window_im);
  wire up = left ? ~im_positive : ~im_negative;
  wire negate_re_x = left;
  wire negate_im_x = left ^ ~up;
  wire negate_re_y = left ^ up;
  wire negate_im_y = left;
  wire signed [19:0] x_first = (window_re ^ {20{negate_re_x}}) + (window_im ^ {20{negate_im_x}}) + negate_re_x + negate_im_x;
  wire signed [19:0] y_first = (window_im ^ {20{negate_im_y}}) + (window_re ^ {20{negate_re_y}}) + negate_im_y + negate_re_y;
  wire [15:0] angle_first = {left ^ ~up, ~up, 1'b1, 13'd0};

  reg signed [19:0] x_1;
  reg signed [19:0] y_1;
  reg        [15:0] angle_1;
  wire first_clock;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(stage_load[0] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(first_clock)
  );

  always @(posedge first_clock) begin
    x_1 <= x_first;
    y_1 <= y_first;
    angle_1 <= angle_first;
  end

  // iterations 1 to 12, one a stage
  wire [259:0] x_chain;
  wire [259:0] y_chain;
  wire [207:0] angle_chain;

  assign x_chain[19:0] = x_1;
  assign y_chain[19:0] = y_1;
  assign angle_chain[15:0] = angle_1;

  genvar step;
  generate
    for (step = 1; step <= 12; step = step + 1) begin : iteration
      cordic_stage #(.SHIFT(step), .ANGLE(angle_step(step))) u_stage (
        .clk(clk),
        .core_rst(core_rst),
        .scan_enable(scan_enable),
        .load(stage_load[step]),
        .x_in(x_chain[20 * step - 20 +: 20]),
        .y_in(y_chain[20 * step - 20 +: 20]),
        .angle_in(angle_chain[16 * step - 16 +: 16]),
        .x_out(x_chain[20 * step +: 20]),
        .y_out(y_chain[20 * step +: 20]),
        .angle_out(angle_chain[16 * step +: 16])
      );
    end
  endgenerate

  // iteration 13, with its angle step folded into the phase rounding
  wire signed [19:0] x_13 = x_chain[259:240];
  wire signed [19:0] y_13 = y_chain[259:240];
  wire [15:0] angle_13 = angle_chain[207:192];
  wire negative_last = y_13[19];
  wire signed [19:0] y_shift_last = y_13 >>> 13;
  wire [20:0] x_sum_last = {x_13, 1'b1} + {y_shift_last ^ {20{negative_last}}, negative_last};
  wire [19:0] magnitude = x_sum_last[20:1];
  wire [15:0] angle_rounded = angle_13 + (negative_last ? 16'd7 : 16'd9);
  wire [3:0] magnitude_bits;

  magnitude_code u_magnitude_code (
    .magnitude(magnitude),
    .code(magnitude_bits)
  );

  wire last_clock;

  clock_gate u_last_gate (
    .clk(clk),
    .enable(stage_load[13] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(last_clock)
  );

  always @(posedge last_clock) begin
    phase <= angle_rounded[15:4];
    code <= magnitude_bits;
  end

  function automatic [15:0] angle_step;
    input integer index;
    begin
      case (index)
        1: angle_step = 16'd4836;
        2: angle_step = 16'd2555;
        3: angle_step = 16'd1297;
        4: angle_step = 16'd651;
        5: angle_step = 16'd326;
        6: angle_step = 16'd163;
        7: angle_step = 16'd81;
        8: angle_step = 16'd41;
        9: angle_step = 16'd20;
        10: angle_step = 16'd10;
        11: angle_step = 16'd5;
        12: angle_step = 16'd3;
        default: angle_step = 16'd1;
      endcase
    end
  endfunction

endmodule

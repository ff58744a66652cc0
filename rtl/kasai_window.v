module kasai_window (
  input  wire               clk,
  input  wire               core_rst,
  input  wire               scan_enable,
  input  wire               shift_valid,
  input  wire               sum_valid,
  input  wire signed [16:0] first_re,
  input  wire signed [16:0] first_im,
  input  wire signed [16:0] second_re,
  input  wire signed [16:0] second_im,
  output reg  signed [19:0] window_re,
  output reg  signed [19:0] window_im,
  output reg         [3:0]  select_x,
  output reg         [3:0]  select_y
);

  // sums of two adjacent depths, kept as sums of four
  wire signed [17:0] pair_re = first_re + second_re;
  wire signed [17:0] pair_im = first_im + second_im;

  reg signed [17:0] pair_last_re;
  reg signed [17:0] pair_last_im;
  reg signed [18:0] quad_re_0;
  reg signed [18:0] quad_re_1;
  reg signed [18:0] quad_re_2;
  reg signed [18:0] quad_im_0;
  reg signed [18:0] quad_im_1;
  reg signed [18:0] quad_im_2;
  wire shift_clock;

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_valid | core_rst),
    .test_enable(scan_enable),
    .gated_clk(shift_clock)
  );

  // the four-depth sum adds three operands so that the pair adder stays off its path
  always @(posedge shift_clock) begin
    pair_last_re <= pair_re;
    pair_last_im <= pair_im;
    quad_re_0 <= first_re + second_re + pair_last_re;
    quad_re_1 <= quad_re_0;
    quad_re_2 <= quad_re_1;
    quad_im_0 <= first_im + second_im + pair_last_im;
    quad_im_1 <= quad_im_0;
    quad_im_2 <= quad_im_1;
  end

  // eight-depth window from two sums of four
  wire sum_clock;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_valid | core_rst),
    .test_enable(scan_enable),
    .gated_clk(sum_clock)
  );

  wire signed [19:0] sum_re = quad_re_0 + quad_re_2;
  wire signed [19:0] sum_im = quad_im_0 + quad_im_2;

  // One-hot picks among the CORDIC's four first sums, by the quadrant of X + jY. They are
  // registered here so that the first CORDIC stage does not decode the sign bits itself.
  wire left = sum_re[19];
  wire im_negative = sum_im[19];
  wire im_positive = ~sum_im[19] & (|sum_im);
  wire negate_re = left ? im_positive : ~im_negative;

  always @(posedge sum_clock) begin
    window_re <= sum_re;
    window_im <= sum_im;
    select_x <= {left & im_negative, left & ~im_negative, ~left & im_negative, ~left & ~im_negative};
    select_y <= {left & negate_re, left & ~negate_re, ~left & negate_re, ~left & ~negate_re};
  end

endmodule

module complex_multiplier (
  input  wire               clk,
  input  wire               core_rst,
  input  wire               scan_enable,
  input  wire               operand_valid,
  input  wire               product_valid,
  input  wire        [23:0] current,
  input  wire        [23:0] previous,
  output reg  signed [16:0] product_re,
  output reg  signed [16:0] product_im
);

  wire signed [11:0] current_i = current[11:0];
  wire signed [11:0] current_q = current[23:12];

  // the previous sample is split into a signed high half and an unsigned low half
  wire signed [5:0] previous_i_high = previous[11:6];
  wire signed [6:0] previous_i_low = {1'b0, previous[5:0]};
  wire signed [5:0] previous_q_high = previous[23:18];
  wire signed [6:0] previous_q_low = {1'b0, previous[17:12]};

  // half products
  reg signed [17:0] ii_high;
  reg signed [17:0] ii_low;
  reg signed [17:0] qq_high;
  reg signed [17:0] qq_low;
  reg signed [17:0] qi_high;
  reg signed [17:0] qi_low;
  reg signed [17:0] iq_high;
  reg signed [17:0] iq_low;
  wire multiply_clock;

  clock_gate u_multiply_gate (
    .clk(clk),
    .enable(operand_valid | core_rst),
    .test_enable(scan_enable),
    .gated_clk(multiply_clock)
  );

  always @(posedge multiply_clock) begin
    ii_high <= current_i * previous_i_high;
    ii_low <= current_i * previous_i_low;
    qq_high <= current_q * previous_q_high;
    qq_low <= current_q * previous_q_low;
    qi_high <= current_q * previous_i_high;
    qi_low <= current_q * previous_i_low;
    iq_high <= current_i * previous_q_high;
    iq_low <= current_i * previous_q_low;
  end

  // current times conjugate of previous, truncated by 8 bits
  wire signed [24:0] high_re = ii_high + qq_high;
  wire signed [24:0] high_im = qi_high - iq_high;
  wire signed [24:0] sum_re = (high_re <<< 6) + ii_low + qq_low;
  wire signed [24:0] sum_im = (high_im <<< 6) + qi_low - iq_low;
  wire sum_clock;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid | core_rst),
    .test_enable(scan_enable),
    .gated_clk(sum_clock)
  );

  always @(posedge sum_clock) begin
    product_re <= sum_re[24:8];
    product_im <= sum_im[24:8];
  end

endmodule

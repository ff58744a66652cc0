module complex_multiplier (
  input  wire               clk,
  input  wire               core_rst,
  input  wire               scan_enable,
  input  wire               operand_valid,
  input  wire               product_valid,
  input  wire        [23:0] current,
  input  wire        [35:0] previous_digits,
  output reg  signed [16:0] product_re,
  output reg  signed [16:0] product_im
);

  wire [11:0] current_i = current[11:0];
  wire [11:0] current_q = current[23:12];

  // Booth rows of re = Ic Ip + Qc Qp and im = Qc Ip - Ic Qp, six rows a product,
  // where Ic Qp is subtracted by negating the Qp digits. A row is held as
  // {~sign, low 12 bits} at bit 2k and its negate bit sits in the next row at bit 2k.
  wire [24:0] rows [0:25];

  genvar digit;

  generate
    for (digit = 0; digit < 6; digit = digit + 1) begin : booth
      wire [2:0] digit_i = previous_digits[3 * digit +: 3];
      wire [2:0] digit_q = previous_digits[18 + 3 * digit +: 3];
      wire [2:0] digit_minus_q = {~digit_q[2] & (digit_q[1] | digit_q[0]), digit_q[1:0]};
      wire [24:0] row_ii = {12'd0, row_bits(current_i, digit_i)} << (2 * digit);
      wire [24:0] row_qq = {12'd0, row_bits(current_q, digit_q)} << (2 * digit);
      wire [24:0] row_qi = {12'd0, row_bits(current_q, digit_i)} << (2 * digit);
      wire [24:0] row_iq = {12'd0, row_bits(current_i, digit_minus_q)} << (2 * digit);

      if (digit == 0) begin : first
        assign rows[0] = row_ii;
        assign rows[1] = row_qq;
        assign rows[13] = row_qi;
        assign rows[14] = row_iq;
      end else begin : next
        wire [24:0] negate_bit = 25'd1 << (2 * digit - 2);
        assign rows[2 * digit] = row_ii | (negate_bit & {25{booth[digit - 1].digit_i[2]}});
        assign rows[2 * digit + 1] = row_qq | (negate_bit & {25{booth[digit - 1].digit_q[2]}});
        assign rows[2 * digit + 13] = row_qi | (negate_bit & {25{booth[digit - 1].digit_i[2]}});
        assign rows[2 * digit + 14] = row_iq | (negate_bit & {25{booth[digit - 1].digit_minus_q[2]}});
      end
    end
  endgenerate

  // the last row of each sum returns the sign weights, -2^12 per row, and takes the
  // two negate bits of the sixth digits
  wire negate_ii = booth[5].digit_i[2];
  wire negate_qq = booth[5].digit_q[2];
  wire negate_iq = booth[5].digit_minus_q[2];
  assign rows[12] = 25'h1556000 | {13'd0, negate_ii & negate_qq, negate_ii ^ negate_qq, 10'd0};
  assign rows[25] = 25'h1556000 | {13'd0, negate_ii & negate_iq, negate_ii ^ negate_iq, 10'd0};

  // carry-save reduction, thirteen rows to two in five levels of {carry, sum} pairs
  wire [49:0] partial_next [0:1];

  genvar part;

  generate
    for (part = 0; part < 2; part = part + 1) begin : reduce
      wire [24:0] row_0 = rows[13 * part];
      wire [24:0] row_1 = rows[13 * part + 1];
      wire [24:0] row_2 = rows[13 * part + 2];
      wire [24:0] row_3 = rows[13 * part + 3];
      wire [24:0] row_4 = rows[13 * part + 4];
      wire [24:0] row_5 = rows[13 * part + 5];
      wire [24:0] row_6 = rows[13 * part + 6];
      wire [24:0] row_7 = rows[13 * part + 7];
      wire [24:0] row_8 = rows[13 * part + 8];
      wire [24:0] row_9 = rows[13 * part + 9];
      wire [24:0] row_10 = rows[13 * part + 10];
      wire [24:0] row_11 = rows[13 * part + 11];
      wire [24:0] row_12 = rows[13 * part + 12];

      wire [49:0] level_1a = compress(row_0, row_1, row_2);
      wire [49:0] level_1b = compress(row_3, row_4, row_5);
      wire [49:0] level_1c = compress(row_6, row_7, row_8);
      wire [49:0] level_1d = compress(row_9, row_10, row_11);
      wire [49:0] level_2a = compress(level_1a[49:25], level_1a[24:0], level_1b[49:25]);
      wire [49:0] level_2b = compress(level_1b[24:0], level_1c[49:25], level_1c[24:0]);
      wire [49:0] level_2c = compress(level_1d[49:25], level_1d[24:0], row_12);
      wire [49:0] level_3a = compress(level_2a[49:25], level_2a[24:0], level_2b[49:25]);
      wire [49:0] level_3b = compress(level_2b[24:0], level_2c[49:25], level_2c[24:0]);
      wire [49:0] level_4 = compress(level_3a[49:25], level_3a[24:0], level_3b[49:25]);

      assign partial_next[part] = compress(level_4[49:25], level_4[24:0], level_3b[24:0]);
    end
  endgenerate

  reg [49:0] partial_re;
  reg [49:0] partial_im;
  wire multiply_clock;

  clock_gate u_multiply_gate (
    .clk(clk),
    .enable(operand_valid | core_rst),
    .test_enable(scan_enable),
    .gated_clk(multiply_clock)
  );

  always @(posedge multiply_clock) begin
    partial_re <= partial_next[0];
    partial_im <= partial_next[1];
  end

  // carry-propagate sum, truncated by 8 bits
  wire [24:0] sum_re = partial_re[49:25] + partial_re[24:0];
  wire [24:0] sum_im = partial_im[49:25] + partial_im[24:0];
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

  // digit {negative, double, single} times value, as {~sign, low 12 bits} before the negate bit
  function [12:0] row_bits;
    input [11:0] value;
    input [2:0] code;
    reg [12:0] chosen;
    reg [12:0] signed_row;
    begin
      chosen = code[0] ? {value[11], value} : (code[1] ? {value, 1'b0} : 13'd0);
      signed_row = chosen ^ {13{code[2]}};
      row_bits = {~signed_row[12], signed_row[11:0]};
    end
  endfunction

  // three rows to {carry, sum}, modulo 2^25
  function [49:0] compress;
    input [24:0] first;
    input [24:0] second;
    input [24:0] third;
    reg [24:0] carry;
    begin
      carry = (first & second) | (first & third) | (second & third);
      compress = {carry[23:0], 1'b0, first ^ second ^ third};
    end
  endfunction

endmodule

module magnitude_code (
  input  wire [18:4] at_least,
  output wire [3:0]  code
);

  // at_least[k] is set when the magnitude is 2^k or more, so the code is the count of set bits
  assign code[3] = at_least[11];
  assign code[2] = at_least[7] & ~at_least[11] | at_least[15];
  assign code[1] = at_least[5] & ~at_least[7] | at_least[9] & ~at_least[11] | at_least[13] & ~at_least[15] | at_least[17];
  assign code[0] = at_least[4] & ~at_least[5] | at_least[6] & ~at_least[7] | at_least[8] & ~at_least[9] | at_least[10] & ~at_least[11] | at_least[12] & ~at_least[13] | at_least[14] & ~at_least[15] | at_least[16] & ~at_least[17] | at_least[18];

endmodule

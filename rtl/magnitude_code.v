module magnitude_code (
  input  wire [19:0] magnitude,
  output reg  [3:0]  code
);

  // bit length less four, held to 0 to 15
  integer bit_index;

  always @(*) begin
    code = 4'd0;
    for (bit_index = 4; bit_index < 18; bit_index = bit_index + 1) begin
      if (magnitude[bit_index])
        code = bit_index - 3;
    end
    if (|magnitude[19:18])
      code = 4'd15;
  end

endmodule

module fakeram7_2048x39 (
  input  wire              clk,
  input  wire              ce_in,
  input  wire              we_in,
  input  wire [10:0]  addr_in,
  input  wire [38:0] wd_in,
  output reg  [38:0] rd_out
);

  // whole-word write; a read returns the word as it was before this edge
  reg [38:0] memory [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule

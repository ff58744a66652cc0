module fakeram_256x128 (
  input  wire              clk,
  input  wire              ce_in,
  input  wire              we_in,
  input  wire [7:0]  addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  // whole-word write; a read returns the word as it was before this edge
  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule

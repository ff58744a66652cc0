module sram_256x128_hold_miter (
  input wire         clk,
  input wire         request,
  input wire         write,
  input wire [7:0]   address,
  input wire [127:0] write_data
);

  wire [127:0] read_original;
  wire [127:0] read_mutant;

  sram_256x128 original (
    .clk(clk),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_original)
  );

  sram_256x128_mutant mutant (
    .clk(clk),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_mutant)
  );

  // both copies start in one state, and every access goes to one address, so no
  // difference can come from memory contents that were never written
  reg       first = 1'b1;
  reg [7:0] address_first;

  always @(posedge clk) begin
    first <= 1'b0;
    if (first)
      address_first <= address;
  end

  always @* begin
    if (!first)
      assume(address == address_first);
    if (first) begin
      assume(original.macro_enable);
      assume(original.macro_write == mutant.macro_write);
      assume(original.macro_address == mutant.macro_address);
      assume(original.macro_address == address);
      assume(original.macro_write_data == mutant.macro_write_data);
      assume(original.read_pending == mutant.read_pending);
      assume(original.read_data == mutant.read_data);
      assume(original.u_macro.rd_out == mutant.u_macro.rd_out);
      assume(original.u_macro.memory[address] == mutant.u_macro.memory[address]);
    end
  end

  // read data is specified to hold until the next read returns, so it is compared
  // in every cycle
  always @*
    output_read_data: assert(read_original == read_mutant);

endmodule

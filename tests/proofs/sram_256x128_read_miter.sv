module sram_256x128_read_miter (
  input wire         clk,
  input wire         request,
  input wire         write,
  input wire [7:0]   address,
  input wire [127:0] write_data,
  input wire [7:0]   watch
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

  // both copies start in one state. One word, at an address chosen freely and
  // held, stands for every word, so only its contents are tied.
  reg       first = 1'b1;
  reg [7:0] watch_last;

  always @(posedge clk) begin
    first <= 1'b0;
    watch_last <= watch;
  end

  always @* begin
    if (!first)
      assume(watch == watch_last);
    if (first) begin
      assume(original.macro_enable);
      assume(original.macro_write == mutant.macro_write);
      assume(original.macro_address == mutant.macro_address);
      assume(original.macro_write_data == mutant.macro_write_data);
      assume(original.u_macro.memory[watch] == mutant.u_macro.memory[watch]);
    end
  end

  // the inputs are free: any request, write, address and data in any cycle

  // the readers take a read's data three cycles after the request, so read data
  // is compared there
  reg [2:0] read_watch = 3'd0;

  always @(posedge clk)
    read_watch <= {read_watch[1:0], request & ~write & (address == watch)};

  always @* begin
    assert(original.u_macro.memory[watch] == mutant.u_macro.memory[watch]);
    if (read_watch[2]) begin
      output_read_data: assert(read_original == read_mutant);
      cover(read_original != 128'd0);
    end
  end

endmodule

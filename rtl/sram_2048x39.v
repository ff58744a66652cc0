module sram_2048x39 (
  input  wire         clk,
  input  wire         request,
  input  wire         write,
  input  wire [10:0]  address,
  input  wire [38:0]  write_data,
  output reg  [38:0]  read_data
);

  // port registers beside the macro pins
  reg         macro_enable;
  reg         macro_write;
  reg [10:0]  macro_address;
  reg [38:0]  macro_write_data;
  reg         read_pending;
  wire [38:0]  macro_read_data;

  always @(posedge clk) begin
    macro_enable <= request;
    macro_write <= request & write;
    macro_address <= address;
    macro_write_data <= write_data;
    read_pending <= macro_enable & ~macro_write;
  end

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_address),
    .wd_in(macro_write_data),
    .rd_out(macro_read_data)
  );

  // read data held until the next read returns
  always @(posedge clk) begin
    if (read_pending)
      read_data <= macro_read_data;
  end

endmodule

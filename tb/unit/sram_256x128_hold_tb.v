`timescale 1ns / 1ps

module sram_256x128_hold_tb;

  reg          clk;
  reg          request;
  reg          write;
  reg  [7:0]   address;
  reg  [127:0] write_data;
  wire [127:0] read_data;

  integer errors;
  integer i;

  localparam [127:0] WORD_A = {4{32'h0A0A_5151}};
  localparam [127:0] WORD_B = {4{32'hB0B0_2727}};

  sram_256x128 dut (
    .clk(clk),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task access;
    input         is_request;
    input         is_write;
    input [7:0]   word_address;
    input [127:0] data;
    begin
      @(negedge clk);
      request = is_request;
      write = is_write;
      address = word_address;
      write_data = data;
    end
  endtask

  task expect_word;
    input [127:0] wanted;
    input integer step;
    begin
      @(negedge clk);
      if (read_data !== wanted) begin
        $display("  step %0d: read data %h, expected %h", step, read_data, wanted);
        errors = errors + 1;
      end
    end
  endtask

  // idle cycles present another address, which a held word must not follow
  initial begin
    errors = 0;
    request = 1'b0;
    write = 1'b0;
    address = 8'd0;
    write_data = 128'd0;
    access(1'b1, 1'b1, 8'd1, WORD_A);
    access(1'b1, 1'b1, 8'd2, WORD_B);
    access(1'b1, 1'b0, 8'd1, 128'd0);
    access(1'b0, 1'b0, 8'd2, 128'd0);
    @(negedge clk);
    for (i = 0; i < 8; i = i + 1)
      expect_word(WORD_A, i);
    request = 1'b1;
    address = 8'd2;
    @(negedge clk);
    request = 1'b0;
    address = 8'd1;
    @(negedge clk);
    for (i = 8; i < 16; i = i + 1)
      expect_word(WORD_B, i);
    if (errors == 0)
      $display("unit sram_256x128 hold: PASS");
    else
      $display("unit sram_256x128 hold: FAIL, %0d wrong samples", errors);
    $finish(0);
  end

endmodule

`timescale 1ns / 1ps

module quality_queue_full_tb;

  reg         clk;
  reg         core_rst;
  reg  [1:0]  append_request;
  reg  [27:0] append_entry0;
  integer     accepted;
  integer     refused;
  integer     errors;
  integer     i;

  wire        select_ready;
  wire [27:0] select_entry;
  wire        queue_empty;
  wire        write_busy;
  wire        lookahead_valid;
  wire [11:0] lookahead_pixel0;
  wire [11:0] lookahead_pixel1;
  wire        append_ready;
  wire        append_ready_one;
  wire        queue_request;
  wire        queue_write;
  wire [10:0] queue_address;
  wire [38:0] queue_write_data;
  wire [38:0] queue_read_data;

  quality_queue dut (
    .clk(clk),
    .core_rst(core_rst),
    .clear(1'b0),
    .select_enable(1'b0),
    .previous_done(1'b0),
    .select_ready(select_ready),
    .select_entry(select_entry),
    .queue_empty(queue_empty),
    .write_busy(write_busy),
    .lookahead_valid(lookahead_valid),
    .lookahead_pixel0(lookahead_pixel0),
    .lookahead_pixel1(lookahead_pixel1),
    .append_request(append_request),
    .append_level0(8'h01),
    .append_level1(8'h00),
    .append_same(1'b0),
    .append_entry0(append_entry0),
    .append_entry1(28'd0),
    .append_commit(1'b0),
    .append_seed(1'b1),
    .append_ready(append_ready),
    .append_ready_one(append_ready_one),
    .queue_request(queue_request),
    .queue_write(queue_write),
    .queue_address(queue_address),
    .queue_write_data(queue_write_data),
    .queue_read_data(queue_read_data)
  );

  sram_2048x39 u_queue (
    .clk(clk),
    .request(queue_request),
    .write(queue_write),
    .address(queue_address),
    .write_data(queue_write_data),
    .read_data(queue_read_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // one-entry appends at level 0 with no pop, until the queue refuses them
  initial begin
    errors = 0;
    accepted = 0;
    refused = 0;
    core_rst = 1'b1;
    append_request = 2'b00;
    append_entry0 = 28'd0;
    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    append_request = 2'b01;
    while (refused < 64 && accepted < 4000) begin
      @(posedge clk);
      if (append_ready) begin
        accepted = accepted + 1;
        refused = 0;
      end else begin
        refused = refused + 1;
      end
      @(negedge clk);
      append_entry0 = accepted;
    end

    // every slot is drawn, so neither ready may be high for the next entry
    for (i = 0; i < 32; i = i + 1) begin
      @(negedge clk);
      if (append_ready || append_ready_one) begin
        if (errors < 4)
          $display("  cycle %0d after the queue filled: append_ready %b append_ready_one %b write_busy %b",
                   i, append_ready, append_ready_one, write_busy);
        errors = errors + 1;
      end
    end
    if (accepted != 2048 + 3) begin
      $display("  %0d entries accepted, expected 2,051 (2,048 slots and three heads)", accepted);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("unit quality_queue full: PASS, %0d entries accepted", accepted);
    else
      $display("unit quality_queue full: FAIL, %0d errors", errors);
    $finish(0);
  end

endmodule

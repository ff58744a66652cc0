module line_buffer_control (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_enable,
  input  wire [47:0]  beat_sample,
  input  wire [8:0]   beat_index,
  input  wire         beat_store,
  input  wire [3:0]   delay_valid,
  output wire         line_buffer_request,
  output wire         line_buffer_write,
  output wire [7:0]   line_buffer_address,
  output wire [127:0] line_buffer_write_data,
  input  wire [127:0] line_buffer_read_data,
  output reg  [47:0]  current_samples,
  output reg  [71:0]  previous_digits
);

  // one read on the even beat and one write on the odd beat of each word
  wire store_even = beat_store & ~beat_index[0];

  assign line_buffer_request = beat_store;
  assign line_buffer_write = beat_index[0];
  assign line_buffer_address = beat_index[8:1];

  reg [47:0] even_sample;
  wire even_clock;

  clock_gate u_even_gate (
    .clk(clk),
    .enable(store_even | core_rst),
    .test_enable(scan_enable),
    .gated_clk(even_clock)
  );

  always @(posedge even_clock) begin
    even_sample <= beat_sample;
  end

  assign line_buffer_write_data = {32'd0, beat_sample, even_sample};

  // current samples wait three cycles for the read data
  reg [47:0] delay_sample_1;
  reg [47:0] delay_sample_2;
  reg [47:0] delay_sample_3;
  reg        delay_odd_1;
  reg        delay_odd_2;
  reg        delay_odd_3;
  wire       delay_clock_1;
  wire       delay_clock_2;
  wire       delay_clock_3;

  clock_gate u_delay_gate_1 (
    .clk(clk),
    .enable(delay_valid[0] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(delay_clock_1)
  );

  clock_gate u_delay_gate_2 (
    .clk(clk),
    .enable(delay_valid[1] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(delay_clock_2)
  );

  clock_gate u_delay_gate_3 (
    .clk(clk),
    .enable(delay_valid[2] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(delay_clock_3)
  );

  always @(posedge delay_clock_1) begin
    delay_sample_1 <= beat_sample;
    delay_odd_1 <= beat_index[0];
  end

  always @(posedge delay_clock_2) begin
    delay_sample_2 <= delay_sample_1;
    delay_odd_2 <= delay_odd_1;
  end

  always @(posedge delay_clock_3) begin
    delay_sample_3 <= delay_sample_2;
    delay_odd_3 <= delay_odd_2;
  end

  // aligned pair of samples, registered away from the macro, with the previous
  // sample already in radix-4 Booth digits for the multipliers
  wire [47:0] previous_samples = delay_odd_3 ? line_buffer_read_data[95:48] : line_buffer_read_data[47:0];
  wire align_clock;

  clock_gate u_align_gate (
    .clk(clk),
    .enable(delay_valid[3] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(align_clock)
  );

  always @(posedge align_clock) begin
    current_samples <= delay_sample_3;
    previous_digits <= {booth_digits(previous_samples[47:36]), booth_digits(previous_samples[35:24]),
                        booth_digits(previous_samples[23:12]), booth_digits(previous_samples[11:0])};
  end

  // six digits of {negative, double, single}, from bit pairs with the bit below
  function [17:0] booth_digits;
    input [11:0] value;
    reg [12:0] bits;
    integer digit;
    begin
      bits = {value, 1'b0};
      for (digit = 0; digit < 6; digit = digit + 1) begin
        case (bits[2 * digit +: 3])
          3'b001, 3'b010: booth_digits[3 * digit +: 3] = 3'b001;
          3'b011: booth_digits[3 * digit +: 3] = 3'b010;
          3'b100: booth_digits[3 * digit +: 3] = 3'b110;
          3'b101, 3'b110: booth_digits[3 * digit +: 3] = 3'b101;
          default: booth_digits[3 * digit +: 3] = 3'b000;
        endcase
      end
    end
  endfunction

endmodule

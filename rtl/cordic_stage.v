module cordic_stage #(
  parameter SHIFT = 1,
  parameter [15:0] ANGLE = 16'd4836
) (
  input  wire               clk,
  input  wire               core_rst,
  input  wire               scan_enable,
  input  wire               load,
  input  wire signed [19:0] x_in,
  input  wire signed [19:0] y_in,
  input  wire        [15:0] angle_in,
  output reg  signed [19:0] x_out,
  output reg  signed [19:0] y_out,
  output reg         [15:0] angle_out
);

  wire negative = y_in[19];
  wire positive = ~y_in[19];
  wire signed [19:0] y_shift = y_in >>> SHIFT;
  wire signed [19:0] x_shift = x_in >>> SHIFT;

  // the low bit carries the subtract, so each sum is a single two-input adder
  wire [20:0] x_sum = {x_in, 1'b1} + {y_shift ^ {20{negative}}, negative};
  wire [20:0] y_sum = {y_in, 1'b1} + {x_shift ^ {20{positive}}, positive};
  wire [15:0] angle_next = negative ? angle_in - ANGLE : angle_in + ANGLE;

  wire stage_clock;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(load | core_rst),
    .test_enable(scan_enable),
    .gated_clk(stage_clock)
  );

  always @(posedge stage_clock) begin
    x_out <= x_sum[20:1];
    y_out <= y_sum[20:1];
    angle_out <= angle_next;
  end

endmodule

module cordic_stage #(
  parameter SHIFT = 1,
  parameter [15:0] ANGLE = 16'd4836
) (
  input  wire                 clk,
  input  wire                 core_rst,
  input  wire                 scan_enable,
  input  wire                 load,
  input  wire [18:0]          x_in,
  input  wire [20 - SHIFT:0]  y_in,
  input  wire [15:0]          angle_in,
  output reg  [18:0]          x_out,
  output reg  [19 - SHIFT:0]  y_out,
  output reg  [15:0]          angle_out
);

  // y entering iteration i is below 2^(20 - i) in magnitude, so y_out is one bit
  // narrower than y_in and y >>> i is below 2^STEP_WIDTH
  localparam Y_WIDTH = 20 - SHIFT;
  localparam STEP_WIDTH = 20 - 2 * SHIFT;

  wire negative = y_in[Y_WIDTH];

  // Both results of each add-subtract are formed and the sign of y picks one. This keeps
  // the sign's fanout out of the adders, where synthesis would spread it through every bit.

  // x grows by |y >>> i|, which only carries into its upper bits
  wire [18:0] x_next;

  generate
    if (STEP_WIDTH > 0) begin : wide_step
      wire [STEP_WIDTH - 1:0] step = y_in[Y_WIDTH - 1:SHIFT];
      wire [STEP_WIDTH:0] low_plus = {1'b0, x_in[STEP_WIDTH - 1:0]} + {1'b0, step};
      wire [STEP_WIDTH + 1:0] low_minus = {1'b0, x_in[STEP_WIDTH - 1:0], 1'b1} + {1'b0, ~step, 1'b1};
      wire [STEP_WIDTH:0] low = negative ? low_minus[STEP_WIDTH + 1:1] : low_plus;
      wire [18 - STEP_WIDTH:0] high = x_in[18:STEP_WIDTH];
      wire [18 - STEP_WIDTH:0] high_up = high + 1'b1;
      assign x_next = {low[STEP_WIDTH] ? high_up : high, low[STEP_WIDTH - 1:0]};
    end else begin : carry_step
      wire [18:0] x_up = x_in + 1'b1;
      assign x_next = negative ? x_up : x_in;
    end
  endgenerate

  // y moves toward zero by x >> i, subtracting with the carry in an appended low bit
  wire [18 - SHIFT:0] x_shift = x_in[18:SHIFT];
  wire [Y_WIDTH - 1:0] y_plus = y_in[Y_WIDTH - 1:0] + {1'b0, x_shift};
  wire [Y_WIDTH:0] y_minus = {y_in[Y_WIDTH - 1:0], 1'b1} + {1'b1, ~x_shift, 1'b1};

  wire [15:0] angle_plus = angle_in + ANGLE;
  wire [15:0] angle_minus = angle_in - ANGLE;

  wire stage_clock;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(load | core_rst),
    .test_enable(scan_enable),
    .gated_clk(stage_clock)
  );

  always @(posedge stage_clock) begin
    x_out <= x_next;
    y_out <= negative ? y_plus : y_minus[Y_WIDTH:1];
    angle_out <= negative ? angle_minus : angle_plus;
  end

endmodule

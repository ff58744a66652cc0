module cordic (
  input  wire               clk,
  input  wire               core_rst,
  input  wire               scan_enable,
  input  wire        [13:0] stage_load,
  input  wire signed [19:0] window_re,
  input  wire signed [19:0] window_im,
  input  wire        [3:0]  select_x,
  input  wire        [3:0]  select_y,
  output reg         [11:0] phase,
  output reg          [3:0] code
);

  // Half-plane turn and iteration 0 in one step. x becomes |X| + |Y| and y becomes
  // (+-Y) + (+-X), so each is one of four sums, picked by the one-hot selects that the
  // window stage registers with X and Y.
  wire [19:0] sum_plus = window_re + window_im;
  wire [19:0] re_minus_im = window_re - window_im;
  wire [19:0] im_minus_re = window_im - window_re;
  wire [19:0] sum_minus = -window_re - window_im;

  wire [18:0] x_first = ({19{select_x[0]}} & sum_plus[18:0]) | ({19{select_x[1]}} & re_minus_im[18:0]) | ({19{select_x[2]}} & im_minus_re[18:0]) | ({19{select_x[3]}} & sum_minus[18:0]);
  wire [19:0] y_first = ({20{select_y[0]}} & sum_plus) | ({20{select_y[1]}} & im_minus_re) | ({20{select_y[2]}} & re_minus_im) | ({20{select_y[3]}} & sum_minus);

  // x stays below 2^19 through every iteration, since the window magnitude is at most 262,156
  reg [18:0] x_1;
  reg [19:0] y_1;
  reg [1:0]  quadrant_1;
  wire first_clock;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(stage_load[0] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(first_clock)
  );

  always @(posedge first_clock) begin
    x_1 <= x_first;
    y_1 <= y_first;
    quadrant_1 <= {select_y[0] | select_y[2], select_y[0] | select_y[3]};
  end

  // iterations 1 to 12, one a stage
  genvar step;

  generate
    for (step = 1; step <= 12; step = step + 1) begin : iteration
      wire [18:0]        x_previous;
      wire [20 - step:0] y_previous;
      wire [15:0]        angle_previous;
      wire [18:0]        x;
      wire [19 - step:0] y;
      wire [15:0]        angle;

      if (step == 1) begin : from_turn
        assign x_previous = x_1;
        assign y_previous = y_1;
        assign angle_previous = {quadrant_1, 1'b1, 13'd0};
      end else begin : from_stage
        assign x_previous = iteration[step - 1].x;
        assign y_previous = iteration[step - 1].y;
        assign angle_previous = iteration[step - 1].angle;
      end

      cordic_stage #(.SHIFT(step), .ANGLE(angle_step(step))) u_stage (
        .clk(clk),
        .core_rst(core_rst),
        .scan_enable(scan_enable),
        .load(stage_load[step]),
        .x_in(x_previous),
        .y_in(y_previous),
        .angle_in(angle_previous),
        .x_out(x),
        .y_out(y),
        .angle_out(angle)
      );
    end
  endgenerate

  // iteration 13 adds one to x or nothing, and its angle step is folded into the phase rounding
  wire [18:0] x_13 = iteration[12].x;
  wire negative_last = iteration[12].y[7];
  wire [15:0] angle_rounded = iteration[12].angle + (negative_last ? 16'd7 : 16'd9);

  // x + 1 reaches 2^k only from all ones below bit k, so the code needs no carry chain
  wire [18:4] at_least;

  genvar level;

  generate
    for (level = 4; level <= 18; level = level + 1) begin : threshold
      assign at_least[level] = (|x_13[18:level]) | (negative_last & (&x_13[level - 1:0]));
    end
  endgenerate

  wire [3:0] magnitude_bits;

  magnitude_code u_magnitude_code (
    .at_least(at_least),
    .code(magnitude_bits)
  );

  wire last_clock;

  clock_gate u_last_gate (
    .clk(clk),
    .enable(stage_load[13] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(last_clock)
  );

  always @(posedge last_clock) begin
    phase <= angle_rounded[15:4];
    code <= magnitude_bits;
  end

  function automatic [15:0] angle_step;
    input integer index;
    begin
      case (index)
        1: angle_step = 16'd4836;
        2: angle_step = 16'd2555;
        3: angle_step = 16'd1297;
        4: angle_step = 16'd651;
        5: angle_step = 16'd326;
        6: angle_step = 16'd163;
        7: angle_step = 16'd81;
        8: angle_step = 16'd41;
        9: angle_step = 16'd20;
        10: angle_step = 16'd10;
        11: angle_step = 16'd5;
        12: angle_step = 16'd3;
        default: angle_step = 16'd1;
      endcase
    end
  endfunction

endmodule

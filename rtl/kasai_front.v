module kasai_front (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_enable,
  input  wire         ascan_valid,
  output wire         ascan_ready,
  input  wire [47:0]  ascan_data,
  input  wire         ascan_first,
  input  wire [9:0]   ascan_offset,
  input  wire         ascan_bscan_start,
  input  wire         ascan_bscan_end,
  output wire         line_buffer_request,
  output wire         line_buffer_write,
  output wire [7:0]   line_buffer_address,
  output wire [127:0] line_buffer_write_data,
  input  wire [127:0] line_buffer_read_data,
  output reg          px_valid,
  output reg  [8:0]   px_pair,
  output wire [11:0]  px_phase0,
  output wire [11:0]  px_phase1,
  output wire [3:0]   px_code0,
  output wire [3:0]   px_code1,
  output reg  [9:0]   px_offset,
  output wire         px_last,
  output wire         ascan_reserve,
  output reg          bscan_close,
  output wire         bscan_entry,
  output wire         bscan_empty,
  output wire [15:0]  input_errors,
  input  wire         slot_available,
  input  wire         entry_ok
);

  wire [47:0] beat_sample;
  wire [8:0]  beat_index;
  wire        beat_store;
  wire        beat_data_valid;
  wire        beat_pair_valid;
  wire        beat_close;
  wire [9:0]  band_offset;

  ascan_input u_ascan_input (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .ascan_valid(ascan_valid),
    .ascan_ready(ascan_ready),
    .ascan_data(ascan_data),
    .ascan_first(ascan_first),
    .ascan_offset(ascan_offset),
    .ascan_bscan_start(ascan_bscan_start),
    .ascan_bscan_end(ascan_bscan_end),
    .slot_available(slot_available),
    .entry_ok(entry_ok),
    .beat_sample(beat_sample),
    .beat_index(beat_index),
    .beat_store(beat_store),
    .beat_data_valid(beat_data_valid),
    .beat_pair_valid(beat_pair_valid),
    .beat_close(beat_close),
    .band_offset(band_offset),
    .ascan_reserve(ascan_reserve),
    .bscan_entry(bscan_entry),
    .bscan_empty(bscan_empty),
    .input_errors(input_errors)
  );

  // stage valids: data, window pair and B-scan close
  reg [21:1] data_valid;
  reg [21:1] pair_valid;
  reg [22:1] close_marker;

  always @(posedge clk) begin
    if (core_rst) begin
      data_valid <= 21'd0;
      pair_valid <= 21'd0;
      close_marker <= 22'd0;
    end else begin
      data_valid <= {data_valid[20:1], beat_data_valid};
      pair_valid <= {pair_valid[20:1], beat_pair_valid};
      close_marker <= {close_marker[21:1], beat_close};
    end
  end

  // line buffer and sample alignment
  wire [47:0] current_samples;
  wire [71:0] previous_digits;

  line_buffer_control u_line_buffer_control (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .beat_sample(beat_sample),
    .beat_index(beat_index),
    .beat_store(beat_store),
    .delay_valid({data_valid[3:1], beat_data_valid}),
    .line_buffer_request(line_buffer_request),
    .line_buffer_write(line_buffer_write),
    .line_buffer_address(line_buffer_address),
    .line_buffer_write_data(line_buffer_write_data),
    .line_buffer_read_data(line_buffer_read_data),
    .current_samples(current_samples),
    .previous_digits(previous_digits)
  );

  // products of the even and odd depth of each beat
  wire signed [16:0] even_re;
  wire signed [16:0] even_im;
  wire signed [16:0] odd_re;
  wire signed [16:0] odd_im;

  complex_multiplier u_even_multiplier (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .operand_valid(data_valid[4]),
    .product_valid(data_valid[5]),
    .current(current_samples[23:0]),
    .previous_digits(previous_digits[35:0]),
    .product_re(even_re),
    .product_im(even_im)
  );

  complex_multiplier u_odd_multiplier (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .operand_valid(data_valid[4]),
    .product_valid(data_valid[5]),
    .current(current_samples[47:24]),
    .previous_digits(previous_digits[71:36]),
    .product_re(odd_re),
    .product_im(odd_im)
  );

  // products of the beat before
  reg signed [16:0] last_even_re;
  reg signed [16:0] last_even_im;
  reg signed [16:0] last_odd_re;
  reg signed [16:0] last_odd_im;
  wire last_clock;

  clock_gate u_last_gate (
    .clk(clk),
    .enable(data_valid[6] | core_rst),
    .test_enable(scan_enable),
    .gated_clk(last_clock)
  );

  always @(posedge last_clock) begin
    last_even_re <= even_re;
    last_even_im <= even_im;
    last_odd_re <= odd_re;
    last_odd_im <= odd_im;
  end

  // lane 0 pairs depths 2b and 2b+1, lane 1 pairs 2b+1 and 2b+2
  wire signed [19:0] window_re_0;
  wire signed [19:0] window_im_0;
  wire [3:0] select_x_0;
  wire [3:0] select_y_0;
  wire signed [19:0] window_re_1;
  wire signed [19:0] window_im_1;
  wire [3:0] select_x_1;
  wire [3:0] select_y_1;

  kasai_window u_window_0 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .shift_valid(data_valid[6]),
    .sum_valid(data_valid[7]),
    .first_re(last_even_re),
    .first_im(last_even_im),
    .second_re(last_odd_re),
    .second_im(last_odd_im),
    .window_re(window_re_0),
    .window_im(window_im_0),
    .select_x(select_x_0),
    .select_y(select_y_0)
  );

  kasai_window u_window_1 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .shift_valid(data_valid[6]),
    .sum_valid(data_valid[7]),
    .first_re(last_odd_re),
    .first_im(last_odd_im),
    .second_re(even_re),
    .second_im(even_im),
    .window_re(window_re_1),
    .window_im(window_im_1),
    .select_x(select_x_1),
    .select_y(select_y_1)
  );

  // phase and magnitude code of each lane
  cordic u_cordic_0 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .stage_load(data_valid[21:8]),
    .window_re(window_re_0),
    .window_im(window_im_0),
    .select_x(select_x_0),
    .select_y(select_y_0),
    .phase(px_phase0),
    .code(px_code0)
  );

  cordic u_cordic_1 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .stage_load(data_valid[21:8]),
    .window_re(window_re_1),
    .window_im(window_im_1),
    .select_x(select_x_1),
    .select_y(select_y_1),
    .phase(px_phase1),
    .code(px_code1)
  );

  // pair stream to bulk phase
  always @(posedge clk) begin
    if (core_rst) begin
      px_valid <= 1'b0;
      px_pair <= 9'd0;
      bscan_close <= 1'b0;
    end else begin
      px_valid <= pair_valid[21];
      px_pair <= px_pair + {8'd0, px_valid};
      bscan_close <= close_marker[22];
    end
  end

  assign px_last = px_valid & (&px_pair);

  always @(posedge clk) begin
    if (pair_valid[21] & (px_pair == 9'd0))
      px_offset <= band_offset;
  end

endmodule

module bulk_phase #(
  parameter HIST_BINS = 64
) (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_enable,
  input  wire         px_valid,
  input  wire [8:0]   px_pair,
  input  wire [11:0]  px_phase0,
  input  wire [11:0]  px_phase1,
  input  wire [3:0]   px_code0,
  input  wire [3:0]   px_code1,
  input  wire [9:0]   px_offset,
  input  wire         px_last,
  input  wire         ascan_reserve,
  input  wire         bscan_close,
  output wire         slot_available,
  output wire         delay_buffer_request,
  output wire         delay_buffer_write,
  output wire [7:0]   delay_buffer_address,
  output wire [127:0] delay_buffer_write_data,
  input  wire [127:0] delay_buffer_read_data,
  output wire         col_valid,
  input  wire         col_ready,
  output wire [127:0] col_word,
  output wire [4:0]   col_word_index,
  output wire         col_close
);

  // pair register
  reg         pair_valid;
  reg         pair_last;
  reg [10:0]  pair_pixel;
  reg [11:0]  pair_phase0;
  reg [11:0]  pair_phase1;
  reg [3:0]   pair_code0;
  reg [3:0]   pair_code1;

  always @(posedge clk) begin
    if (core_rst) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= px_valid;
      pair_last <= px_valid & px_last;
    end
    pair_pixel <= {1'b0, px_pair, 1'b0} - {1'b0, px_offset};
    pair_phase0 <= px_phase0;
    pair_phase1 <= px_phase1;
    pair_code0 <= px_code0;
    pair_code1 <= px_code1;
  end

  // histogram and its search
  wire [7:0]   search_select;
  wire         search_clear;
  wire [127:0] search_counts;
  wire         mode_valid;
  wire [5:0]   mode;

  phase_histogram #(
    .HIST_BINS(HIST_BINS)
  ) u_phase_histogram (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .update_valid(pair_valid),
    .update_phase0(pair_phase0),
    .update_phase1(pair_phase1),
    .update_weight0(pair_code0),
    .update_weight1(pair_code1),
    .search_select(search_select),
    .clear(search_clear),
    .search_counts(search_counts)
  );

  mode_search #(
    .HIST_BINS(HIST_BINS)
  ) u_mode_search (
    .clk(clk),
    .core_rst(core_rst),
    .start(pair_last),
    .search_select(search_select),
    .clear(search_clear),
    .search_counts(search_counts),
    .mode_valid(mode_valid),
    .mode(mode)
  );

  // band words into the delay buffer
  wire       write_request;
  wire [7:0] write_address;

  band_writer u_band_writer (
    .clk(clk),
    .core_rst(core_rst),
    .pair_valid(pair_valid),
    .pair_pixel(pair_pixel),
    .pair_phase0(pair_phase0),
    .pair_phase1(pair_phase1),
    .pair_code0(pair_code0),
    .pair_code1(pair_code1),
    .pair_last(pair_last),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(delay_buffer_write_data)
  );

  // corrected columns out of the delay buffer
  wire       read_request;
  wire [7:0] read_address;

  bulk_removal #(
    .HIST_BINS(HIST_BINS)
  ) u_bulk_removal (
    .clk(clk),
    .core_rst(core_rst),
    .ascan_reserve(ascan_reserve),
    .ascan_last(px_valid & px_last),
    .bscan_close(bscan_close),
    .mode_valid(mode_valid),
    .mode(mode),
    .slot_available(slot_available),
    .write_request(write_request),
    .read_request(read_request),
    .read_address(read_address),
    .read_data(delay_buffer_read_data),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_word(col_word),
    .col_word_index(col_word_index),
    .col_close(col_close)
  );

  // band writes take the port ahead of column reads
  assign delay_buffer_request = write_request | read_request;
  assign delay_buffer_write = write_request;
  assign delay_buffer_address = write_request ? write_address : read_address;

endmodule

module tile_store (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_enable,

  input  wire         col_valid,
  output wire         col_ready,
  input  wire [127:0] col_word,
  input  wire [4:0]   col_word_index,
  input  wire         col_close,

  output wire         tile_start,
  output wire         tile_pair,
  output wire [4:0]   tile_width,
  output wire         tile_first,
  output wire [3:0]   best_column,
  output wire [7:0]   best_depth,
  output wire [2:0]   best_quality,
  input  wire         tile_done,
  input  wire [3:0]   unw_request,
  input  wire [3:0]   unw_write,
  input  wire [31:0]  unw_address,
  input  wire [511:0] unw_write_data,

  output wire [3:0]   bank_request,
  output wire [3:0]   bank_write,
  output wire [31:0]  bank_address,
  output wire [511:0] bank_write_data,
  input  wire [511:0] bank_read_data,

  output wire         vel_valid,
  input  wire         vel_ready,
  output wire [31:0]  vel_phase,
  output wire [1:0]   vel_mask,
  output wire         vel_first,
  output wire         vel_last,

  output wire [11:0]  out_column,
  output wire [6:0]   out_depth_pair
);

  wire [4:0]   pair_limit0;
  wire [4:0]   pair_limit1;
  wire         crop_request;
  wire [3:0]   crop_banks;
  wire [7:0]   crop_address_even;
  wire [7:0]   crop_address_odd;
  wire [127:0] crop_data;
  wire         crop_grant;
  wire         complete_issue;
  wire [4:0]   complete_width;
  wire         complete_first;
  wire         complete_last;
  wire         settle_issue;
  wire         settle_last;
  wire         launch_load;
  wire [4:0]   launch_width;
  wire         launch_first;
  wire [2:0]   launch_quality;
  wire [3:0]   launch_column;
  wire [7:0]   launch_depth;
  wire [2:0]   readout_tile;
  wire         readout_active;
  wire [3:0]   readout_column;
  wire         readout_ready;
  wire [4:0]   readout_width;
  wire         readout_first;
  wire         readout_last;
  wire         readout_unsettled;
  wire         read_request;
  wire [1:0]   read_bank;
  wire [7:0]   read_address;
  wire         read_grant;

  band_cropper u_cropper (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_word(col_word),
    .col_word_index(col_word_index),
    .col_close(col_close),
    .pair_limit0(pair_limit0),
    .pair_limit1(pair_limit1),
    .crop_request(crop_request),
    .crop_banks(crop_banks),
    .crop_address_even(crop_address_even),
    .crop_address_odd(crop_address_odd),
    .crop_data(crop_data),
    .crop_grant(crop_grant),
    .complete_issue(complete_issue),
    .complete_width(complete_width),
    .complete_first(complete_first),
    .complete_last(complete_last),
    .settle_issue(settle_issue),
    .settle_last(settle_last),
    .launch_load(launch_load),
    .launch_width(launch_width),
    .launch_first(launch_first),
    .launch_quality(launch_quality),
    .launch_column(launch_column),
    .launch_depth(launch_depth)
  );

  tile_sequencer u_sequencer (
    .clk(clk),
    .core_rst(core_rst),
    .complete_issue(complete_issue),
    .complete_width(complete_width),
    .complete_first(complete_first),
    .complete_last(complete_last),
    .settle_issue(settle_issue),
    .settle_last(settle_last),
    .launch_load(launch_load),
    .launch_width(launch_width),
    .launch_first(launch_first),
    .launch_quality(launch_quality),
    .launch_column(launch_column),
    .launch_depth(launch_depth),
    .pair_limit0(pair_limit0),
    .pair_limit1(pair_limit1),
    .tile_start(tile_start),
    .tile_pair(tile_pair),
    .tile_width(tile_width),
    .tile_first(tile_first),
    .best_column(best_column),
    .best_depth(best_depth),
    .best_quality(best_quality),
    .tile_done(tile_done),
    .readout_tile(readout_tile),
    .readout_active(readout_active),
    .readout_column(readout_column),
    .readout_ready(readout_ready),
    .readout_width(readout_width),
    .readout_first(readout_first),
    .readout_last(readout_last),
    .readout_unsettled(readout_unsettled)
  );

  tile_readout u_readout (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .readout_ready(readout_ready),
    .readout_width(readout_width),
    .readout_first(readout_first),
    .readout_last(readout_last),
    .readout_unsettled(readout_unsettled),
    .readout_tile(readout_tile),
    .readout_active(readout_active),
    .readout_column(readout_column),
    .read_request(read_request),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_grant(read_grant),
    .bank_read_data(bank_read_data),
    .vel_valid(vel_valid),
    .vel_ready(vel_ready),
    .vel_phase(vel_phase),
    .vel_mask(vel_mask),
    .vel_first(vel_first),
    .vel_last(vel_last),
    .out_column(out_column),
    .out_depth_pair(out_depth_pair)
  );

  tile_bank_arbiter u_arbiter (
    .unw_request(unw_request),
    .unw_write(unw_write),
    .unw_address(unw_address),
    .unw_write_data(unw_write_data),
    .read_request(read_request),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_grant(read_grant),
    .crop_request(crop_request),
    .crop_banks(crop_banks),
    .crop_address_even(crop_address_even),
    .crop_address_odd(crop_address_odd),
    .crop_data(crop_data),
    .crop_grant(crop_grant),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data)
  );

endmodule

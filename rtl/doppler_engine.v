module doppler_engine #(
  parameter HIST_BINS = 32
) (
  input  wire        core_clk,
  input  wire        ring_clk,
  input  wire        core_reset_n,
  input  wire        ring_reset_n,

  input  wire        ascan_valid,
  output wire        ascan_ready,
  input  wire [47:0] ascan_data,
  input  wire        ascan_first,
  input  wire [9:0]  ascan_offset,
  input  wire        ascan_bscan_start,
  input  wire        ascan_bscan_end,

  output wire        vel_valid,
  input  wire        vel_ready,
  output wire [31:0] vel_phase,
  output wire [1:0]  vel_mask,
  output wire        vel_first,
  output wire        vel_last,
  output wire        irq,

  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [15:0] ring_out_data,

  input  wire        scan_enable,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // reset synchronizers
  wire core_reset_sync_n;
  wire ring_reset_sync_n;
  wire core_rst;
  wire ring_rst;

  synchronizer u_core_reset_sync (
    .clk(core_clk),
    .async_in(core_reset_n),
    .sync_out(core_reset_sync_n)
  );

  synchronizer u_ring_reset_sync (
    .clk(ring_clk),
    .async_in(ring_reset_n),
    .sync_out(ring_reset_sync_n)
  );

  assign core_rst = ~core_reset_sync_n;
  assign ring_rst = ~ring_reset_sync_n;

  // scan chains are stitched between scan_in and this gate in the layout
  assign scan_out = scan_in & {8{scan_enable}};

  // unit interconnect
  wire         px_valid;
  wire [8:0]   px_pair;
  wire [11:0]  px_phase0;
  wire [11:0]  px_phase1;
  wire [3:0]   px_code0;
  wire [3:0]   px_code1;
  wire [9:0]   px_offset;
  wire         px_last;
  wire         ascan_reserve;
  wire         bscan_close;
  wire         bscan_entry;
  wire         bscan_empty;
  wire         slot_available;
  wire         entry_ok;
  wire [2:0]   entry_floor;
  wire         floor_loaded;
  wire [15:0]  input_errors;
  wire [15:0]  queue_drops;
  wire [15:0]  clamp_count;

  wire         col_valid;
  wire         col_ready;
  wire [127:0] col_word;
  wire [4:0]   col_word_index;
  wire         col_close;

  wire         tile_start;
  wire         tile_pair;
  wire [4:0]   tile_width;
  wire         tile_first;
  wire [3:0]   best_column;
  wire [7:0]   best_depth;
  wire [2:0]   best_quality;
  wire         tile_done;
  wire [3:0]   unw_request;
  wire [3:0]   unw_write;
  wire [31:0]  unw_address;
  wire [511:0] unw_write_data;

  wire [11:0]  out_column;
  wire [6:0]   out_depth_pair;

  // memory ports
  wire         line_buffer_request;
  wire         line_buffer_write;
  wire [7:0]   line_buffer_address;
  wire [127:0] line_buffer_write_data;
  wire [127:0] line_buffer_read_data;

  wire         delay_buffer_request;
  wire         delay_buffer_write;
  wire [7:0]   delay_buffer_address;
  wire [127:0] delay_buffer_write_data;
  wire [127:0] delay_buffer_read_data;

  wire [3:0]   bank_request;
  wire [3:0]   bank_write;
  wire [31:0]  bank_address;
  wire [511:0] bank_write_data;
  wire [511:0] bank_read_data;

  wire         queue_request;
  wire         queue_write;
  wire [10:0]  queue_address;
  wire [38:0]  queue_write_data;
  wire [38:0]  queue_read_data;

  // units
  kasai_front u_kasai_front (
    .clk(core_clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .ascan_valid(ascan_valid),
    .ascan_ready(ascan_ready),
    .ascan_data(ascan_data),
    .ascan_first(ascan_first),
    .ascan_offset(ascan_offset),
    .ascan_bscan_start(ascan_bscan_start),
    .ascan_bscan_end(ascan_bscan_end),
    .line_buffer_request(line_buffer_request),
    .line_buffer_write(line_buffer_write),
    .line_buffer_address(line_buffer_address),
    .line_buffer_write_data(line_buffer_write_data),
    .line_buffer_read_data(line_buffer_read_data),
    .px_valid(px_valid),
    .px_pair(px_pair),
    .px_phase0(px_phase0),
    .px_phase1(px_phase1),
    .px_code0(px_code0),
    .px_code1(px_code1),
    .px_offset(px_offset),
    .px_last(px_last),
    .ascan_reserve(ascan_reserve),
    .bscan_close(bscan_close),
    .bscan_entry(bscan_entry),
    .bscan_empty(bscan_empty),
    .input_errors(input_errors),
    .slot_available(slot_available),
    .entry_ok(entry_ok)
  );

  bulk_phase #(
    .HIST_BINS(HIST_BINS)
  ) u_bulk_phase (
    .clk(core_clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .px_valid(px_valid),
    .px_pair(px_pair),
    .px_phase0(px_phase0),
    .px_phase1(px_phase1),
    .px_code0(px_code0),
    .px_code1(px_code1),
    .px_offset(px_offset),
    .px_last(px_last),
    .ascan_reserve(ascan_reserve),
    .bscan_close(bscan_close),
    .slot_available(slot_available),
    .delay_buffer_request(delay_buffer_request),
    .delay_buffer_write(delay_buffer_write),
    .delay_buffer_address(delay_buffer_address),
    .delay_buffer_write_data(delay_buffer_write_data),
    .delay_buffer_read_data(delay_buffer_read_data),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_word(col_word),
    .col_word_index(col_word_index),
    .col_close(col_close)
  );

  tile_store u_tile_store (
    .clk(core_clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_word(col_word),
    .col_word_index(col_word_index),
    .col_close(col_close),
    .tile_start(tile_start),
    .tile_pair(tile_pair),
    .tile_width(tile_width),
    .tile_first(tile_first),
    .best_column(best_column),
    .best_depth(best_depth),
    .best_quality(best_quality),
    .tile_done(tile_done),
    .unw_request(unw_request),
    .unw_write(unw_write),
    .unw_address(unw_address),
    .unw_write_data(unw_write_data),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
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

  unwrapper u_unwrapper (
    .clk(core_clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .tile_start(tile_start),
    .tile_pair(tile_pair),
    .tile_width(tile_width),
    .tile_first(tile_first),
    .best_column(best_column),
    .best_depth(best_depth),
    .best_quality(best_quality),
    .tile_done(tile_done),
    .entry_floor(entry_floor),
    .floor_loaded(floor_loaded),
    .unw_request(unw_request),
    .unw_write(unw_write),
    .unw_address(unw_address),
    .unw_write_data(unw_write_data),
    .bank_read_data(bank_read_data),
    .queue_request(queue_request),
    .queue_write(queue_write),
    .queue_address(queue_address),
    .queue_write_data(queue_write_data),
    .queue_read_data(queue_read_data),
    .queue_drops(queue_drops),
    .clamp_count(clamp_count)
  );

  engine_control u_engine_control (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst(core_rst),
    .ring_rst(ring_rst),
    .scan_enable(scan_enable),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .irq(irq),
    .bscan_entry(bscan_entry),
    .bscan_empty(bscan_empty),
    .floor_loaded(floor_loaded),
    .entry_ok(entry_ok),
    .entry_floor(entry_floor),
    .vel_valid(vel_valid),
    .vel_ready(vel_ready),
    .vel_phase(vel_phase),
    .vel_mask(vel_mask),
    .vel_first(vel_first),
    .vel_last(vel_last),
    .out_column(out_column),
    .out_depth_pair(out_depth_pair),
    .input_errors(input_errors),
    .queue_drops(queue_drops),
    .clamp_count(clamp_count)
  );

  // memories
  sram_256x128 u_line_buffer (
    .clk(core_clk),
    .request(line_buffer_request),
    .write(line_buffer_write),
    .address(line_buffer_address),
    .write_data(line_buffer_write_data),
    .read_data(line_buffer_read_data)
  );

  sram_256x128 u_delay_buffer (
    .clk(core_clk),
    .request(delay_buffer_request),
    .write(delay_buffer_write),
    .address(delay_buffer_address),
    .write_data(delay_buffer_write_data),
    .read_data(delay_buffer_read_data)
  );

  sram_256x128 u_tile_bank0 (
    .clk(core_clk),
    .request(bank_request[0]),
    .write(bank_write[0]),
    .address(bank_address[7:0]),
    .write_data(bank_write_data[127:0]),
    .read_data(bank_read_data[127:0])
  );

  sram_256x128 u_tile_bank1 (
    .clk(core_clk),
    .request(bank_request[1]),
    .write(bank_write[1]),
    .address(bank_address[15:8]),
    .write_data(bank_write_data[255:128]),
    .read_data(bank_read_data[255:128])
  );

  sram_256x128 u_tile_bank2 (
    .clk(core_clk),
    .request(bank_request[2]),
    .write(bank_write[2]),
    .address(bank_address[23:16]),
    .write_data(bank_write_data[383:256]),
    .read_data(bank_read_data[383:256])
  );

  sram_256x128 u_tile_bank3 (
    .clk(core_clk),
    .request(bank_request[3]),
    .write(bank_write[3]),
    .address(bank_address[31:24]),
    .write_data(bank_write_data[511:384]),
    .read_data(bank_read_data[511:384])
  );

  sram_2048x39 u_queue (
    .clk(core_clk),
    .request(queue_request),
    .write(queue_write),
    .address(queue_address),
    .write_data(queue_write_data),
    .read_data(queue_read_data)
  );

endmodule

module band_cropper (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_enable,

  input  wire         col_valid,
  output wire         col_ready,
  input  wire [127:0] col_word,
  input  wire [4:0]   col_word_index,
  input  wire         col_close,

  input  wire [4:0]   pair_limit0,
  input  wire [4:0]   pair_limit1,

  output wire         crop_request,
  output wire [3:0]   crop_banks,
  output wire [7:0]   crop_address_even,
  output wire [7:0]   crop_address_odd,
  output wire [127:0] crop_data,
  input  wire         crop_grant,

  output wire         complete_issue,
  output wire [4:0]   complete_width,
  output wire         complete_first,
  output wire         complete_last,
  output wire         settle_issue,
  output wire         settle_last,

  output wire         launch_load,
  output wire [4:0]   launch_width,
  output wire         launch_first,
  output wire [2:0]   launch_quality,
  output wire [3:0]   launch_column,
  output wire [7:0]   launch_depth
);

  // pixels become {0, quality, phase}
  wire [127:0] written_word;

  genvar pixel;
  generate
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : convert
      assign written_word[16*pixel+15] = 1'b0;
      assign written_word[16*pixel+14:16*pixel+12] = col_word[16*pixel+15:16*pixel+13];
      assign written_word[16*pixel+11:16*pixel] = col_word[16*pixel+11:16*pixel];
    end
  endgenerate

  // input skid register
  reg         skid_valid;
  reg [127:0] skid_word;
  reg [4:0]   skid_index;
  reg         skid_close;

  // word waiting for its banks
  reg         held_valid;
  reg         held_close;
  reg [127:0] held_data;
  reg [4:0]   held_word;
  reg [3:0]   held_column;
  reg         held_first;
  reg         held_pair;
  reg [3:0]   held_banks;
  reg [2:0]   held_high_even;
  reg [2:0]   held_high_odd;
  reg         held_dual;
  reg         held_completes;
  reg         held_settles;
  reg         held_init;
  reg         held_discard;

  wire held_issue;
  wire held_free = ~held_valid | held_issue;

  assign col_ready = ~skid_valid;

  wire take = col_valid & ~skid_valid;
  wire skid_load = take & ~held_free;
  wire next_valid = skid_valid | col_valid;
  wire held_load = held_free & next_valid;

  wire [127:0] next_word = skid_valid ? skid_word : written_word;
  wire [4:0]   next_index = skid_valid ? skid_index : col_word_index;
  wire         next_close = skid_valid ? skid_close : col_close;

  // the skid and held registers load on their own gated clocks, with no enable
  wire skid_clk;
  wire held_clk;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | core_rst),
    .test_enable(scan_enable),
    .gated_clk(skid_clk)
  );

  clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load | core_rst),
    .test_enable(scan_enable),
    .gated_clk(held_clk)
  );

  always @(posedge clk) begin
    if (core_rst)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= ~held_free;
    else
      skid_valid <= skid_load;
  end

  always @(posedge skid_clk) begin
    skid_word <= written_word;
    skid_index <= col_word_index;
    skid_close <= col_close;
  end

  // position of the arriving column within its tile
  reg [3:0] entry_column;
  reg       entry_first;
  reg       entry_pair;

  wire entry_dual = entry_column == 4'd15;
  wire word_end = next_index == 5'd31;
  wire entry_empty = entry_column == 4'd0;
  wire entry_discard = (entry_column == 4'd1) & ~entry_first;

  always @(posedge clk) begin
    if (core_rst) begin
      entry_column <= 4'd0;
      entry_first <= 1'b1;
      entry_pair <= 1'b0;
    end else if (held_load) begin
      if (next_close) begin
        entry_column <= 4'd0;
        entry_first <= 1'b1;
        if (~entry_discard)
          entry_pair <= ~entry_pair;
      end else if (word_end) begin
        if (entry_dual) begin
          entry_column <= 4'd1;
          entry_first <= 1'b0;
          entry_pair <= ~entry_pair;
        end else begin
          entry_column <= entry_column + 4'd1;
        end
      end
    end
  end

  // bank of the column, and of its copy as column 0 of the next tile
  wire [3:0] own_bank = 4'b0001 << {entry_pair, entry_column[0]};
  wire [3:0] copy_bank = entry_pair ? 4'b0001 : 4'b0100;

  always @(posedge clk) begin
    if (core_rst)
      held_valid <= 1'b0;
    else if (held_free)
      held_valid <= next_valid;
  end

  always @(posedge held_clk) begin
    held_data <= next_word;
    held_close <= next_close;
    held_word <= next_index;
    held_column <= entry_column;
    held_first <= entry_first;
    held_pair <= entry_pair;
    held_banks <= entry_dual ? (own_bank | copy_bank) : own_bank;
    held_high_even <= entry_dual ? 3'd0 : entry_column[3:1];
    held_high_odd <= entry_column[3:1];
    held_dual <= entry_dual;
    held_completes <= entry_dual & word_end;
    held_settles <= (entry_column == 4'd1) & (next_index == 5'd0) & ~entry_first;
    held_init <= entry_empty & (next_index == 5'd0);
    held_discard <= entry_discard;
  end

  // write permission is registered with the word to keep the grant path short.
  // a limit only falls when a tile completes, at least 32 words before the next
  // write to that pair, so the extra cycle of lag is safe.
  reg held_open;

  wire [4:0] entry_own_limit = entry_pair ? pair_limit1 : pair_limit0;
  wire [4:0] entry_copy_limit = entry_pair ? pair_limit0 : pair_limit1;
  wire       entry_open = ({1'b0, entry_column} < entry_own_limit) & (~entry_dual | (entry_copy_limit != 5'd0));
  wire [4:0] own_limit = held_pair ? pair_limit1 : pair_limit0;
  wire [4:0] copy_limit = held_pair ? pair_limit0 : pair_limit1;
  wire       still_open = ({1'b0, held_column} < own_limit) & (~held_dual | (copy_limit != 5'd0));

  always @(posedge clk) begin
    if (core_rst)
      held_open <= 1'b0;
    else
      held_open <= held_load ? entry_open : still_open;
  end

  // every close follows a column, since a B-scan without one sends no close
  wire       close_completes = ~held_discard;

  // a completion never waits. the tile before it has been launched by the time any
  // write of this tile's pair is allowed, and completions are 32 words apart or more.
  wire       close_issue = held_valid & held_close;

  assign crop_request = held_valid & ~held_close & held_open;
  assign crop_banks = held_banks;
  assign crop_address_even = {held_high_even, held_word};
  assign crop_address_odd = {held_high_odd, held_word};
  assign crop_data = held_data;

  assign held_issue = crop_grant | close_issue;

  // tile events, in stream order
  assign complete_issue = (crop_grant & held_completes) | (close_issue & close_completes);
  assign complete_width = held_close ? {1'b0, held_column} : 5'd16;
  assign complete_first = held_first;
  assign complete_last = held_close;
  assign settle_issue = (crop_grant & held_settles) | (close_issue & held_discard);
  assign settle_last = held_close;

  // first best pixel of the word
  wire [2:0] quality0 = held_data[14:12];
  wire [2:0] quality1 = held_data[30:28];
  wire [2:0] quality2 = held_data[46:44];
  wire [2:0] quality3 = held_data[62:60];
  wire [2:0] quality4 = held_data[78:76];
  wire [2:0] quality5 = held_data[94:92];
  wire [2:0] quality6 = held_data[110:108];
  wire [2:0] quality7 = held_data[126:124];

  wire       pick01 = quality1 > quality0;
  wire       pick23 = quality3 > quality2;
  wire       pick45 = quality5 > quality4;
  wire       pick67 = quality7 > quality6;
  wire [2:0] quality01 = pick01 ? quality1 : quality0;
  wire [2:0] quality23 = pick23 ? quality3 : quality2;
  wire [2:0] quality45 = pick45 ? quality5 : quality4;
  wire [2:0] quality67 = pick67 ? quality7 : quality6;

  wire       pick03 = quality23 > quality01;
  wire       pick47 = quality67 > quality45;
  wire [2:0] quality03 = pick03 ? quality23 : quality01;
  wire [2:0] quality47 = pick47 ? quality67 : quality45;
  wire [1:0] offset03 = pick03 ? {1'b1, pick23} : {1'b0, pick01};
  wire [1:0] offset47 = pick47 ? {1'b1, pick67} : {1'b0, pick45};

  wire       pick07 = quality47 > quality03;
  wire [2:0] word_quality = pick07 ? quality47 : quality03;
  wire [2:0] word_offset = pick07 ? {1'b1, offset47} : {1'b0, offset03};

  // tracker stage
  reg       tracker_valid;
  reg       tracker_completes;
  reg       tracker_word;
  reg [2:0] tracker_quality;
  reg [7:0] tracker_depth;
  reg [3:0] tracker_column;
  reg       tracker_init;
  reg       tracker_dual;
  reg       tracker_next_init;
  reg [4:0] tracker_width;
  reg       tracker_first;

  always @(posedge clk) begin
    if (core_rst)
      tracker_valid <= 1'b0;
    else
      tracker_valid <= crop_grant | (close_issue & close_completes);
  end

  always @(posedge clk) begin
    if (held_issue) begin
      tracker_word <= ~held_close;
      tracker_quality <= word_quality;
      tracker_depth <= {held_word, word_offset};
      tracker_column <= held_column;
      tracker_init <= held_init;
      tracker_dual <= held_dual;
      tracker_next_init <= held_dual & (held_word == 5'd0);
      tracker_completes <= held_completes | held_close;
      tracker_width <= complete_width;
      tracker_first <= held_first;
    end
  end

  // best pixel of the tile, and of the next tile's column 0
  reg [2:0] best_quality;
  reg [3:0] best_column;
  reg [7:0] best_depth;
  reg [2:0] next_quality;
  reg [7:0] next_depth;

  wire tile_better = tracker_word & (tracker_quality > best_quality);
  wire next_better = tracker_next_init | (tracker_quality > next_quality);
  wire full_complete = tracker_word & tracker_completes;

  always @(posedge clk) begin
    if (tracker_valid & tracker_word) begin
      if (full_complete) begin
        best_quality <= next_better ? tracker_quality : next_quality;
        best_column <= 4'd0;
        best_depth <= next_better ? tracker_depth : next_depth;
      end else if (tracker_init | tile_better) begin
        best_quality <= tracker_quality;
        best_column <= tracker_column;
        best_depth <= tracker_depth;
      end
      if (tracker_dual & next_better) begin
        next_quality <= tracker_quality;
        next_depth <= tracker_depth;
      end
    end
  end

  assign launch_load = tracker_valid & tracker_completes;
  assign launch_width = tracker_width;
  assign launch_first = tracker_first;
  assign launch_quality = tile_better ? tracker_quality : best_quality;
  assign launch_column = tile_better ? tracker_column : best_column;
  assign launch_depth = tile_better ? tracker_depth : best_depth;

endmodule

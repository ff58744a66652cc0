module unwrap_cache (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         clear,
  input  wire [4:0]   width,

  input  wire         lookup_a_valid,
  input  wire [11:0]  lookup_a_pixel,
  input  wire         lookup_b_valid,
  input  wire [11:0]  lookup_b_pixel,
  output wire         lookup_a_found,
  output wire [15:0]  lookup_a_lines,

  input  wire [11:0]  protect,
  input  wire [1:0]   side_free,
  input  wire         flush,
  output wire         flush_done,

  output wire [1:0]   fetch_valid,
  output wire [7:0]   fetch_address0,
  output wire [7:0]   fetch_address1,
  output wire [3:0]   fetch_line0,
  output wire [3:0]   fetch_line1,

  output reg  [1:0]   write_back_valid,
  output reg  [7:0]   write_back_address0,
  output reg  [7:0]   write_back_address1,
  output reg  [127:0] write_back_data0,
  output reg  [127:0] write_back_data1,

  input  wire [1:0]   fill_valid,
  input  wire [3:0]   fill_line0,
  input  wire [3:0]   fill_line1,
  input  wire [127:0] fill_data0,
  input  wire [127:0] fill_data1,
  output wire [11:0]  line_ready,

  input  wire         mark_enable,
  input  wire [3:0]   mark_valid,
  input  wire [15:0]  mark_line,
  input  wire [11:0]  mark_lane,
  input  wire [3:0]   own_line,
  input  wire [2:0]   own_lane,
  input  wire [2:0]   own_turns,

  input  wire [3:0]   read_own,
  input  wire [3:0]   read_vertical,
  input  wire [3:0]   read_left,
  input  wire [3:0]   read_right,
  input  wire [2:0]   read_lane,
  output wire [3:0]   nibble_up,
  output wire [3:0]   nibble_down,
  output wire [3:0]   nibble_left,
  output wire [3:0]   nibble_right,
  output wire [11:0]  own_phase
);

  // twelve lines of one bank word each, tag {tile column, word}
  reg [8:0]   tag [0:11];
  reg [11:0]  valid;
  reg [11:0]  pending;
  reg [11:0]  dirty;
  reg [11:0]  used;
  reg [127:0] data [0:11];
  reg [3:0]   pointer;

  // the words a pop needs: own, across the word edge, left and right
  function automatic [39:0] words_of;
    input [11:0] pixel;
    input [4:0]  limit;
    reg [3:0] column;
    reg [4:0] word;
    reg [2:0] lane;
    reg       up;
    reg       down;
    begin
      column = pixel[11:8];
      word = pixel[7:3];
      lane = pixel[2:0];
      up = (lane == 3'd0) & (word != 5'd0);
      down = (lane == 3'd7) & (word != 5'd31);
      words_of[9:0] = {1'b1, column, word};
      words_of[19:10] = {up | down, column, up ? word - 5'd1 : word + 5'd1};
      words_of[29:20] = {column != 4'd0, column - 4'd1, word};
      words_of[39:30] = {{1'b0, column} + 5'd1 < limit, column + 4'd1, word};
    end
  endfunction

  wire [39:0] words_a = words_of(lookup_a_pixel, width);
  wire [39:0] words_b = words_of(lookup_b_pixel, width);

  reg [11:0] hit_a [0:3];
  reg [11:0] hit_b [0:3];
  reg [3:0]  found_a;
  reg [3:0]  found_b;
  reg [3:0]  index_a [0:3];
  reg [11:0] hits;

  always @* begin : tag_match
    integer i;
    integer j;
    hits = 12'd0;
    for (j = 0; j < 4; j = j + 1) begin
      index_a[j] = 4'd0;
      for (i = 0; i < 12; i = i + 1) begin
        hit_a[j][i] = (valid[i] | pending[i]) & (tag[i] == words_a[10 * j +: 9]);
        hit_b[j][i] = (valid[i] | pending[i]) & (tag[i] == words_b[10 * j +: 9]);
        if (hit_a[j][i])
          index_a[j] = i;
      end
      found_a[j] = ~words_a[10 * j + 9] | (|hit_a[j]);
      found_b[j] = ~words_b[10 * j + 9] | (|hit_b[j]);
      if (lookup_a_valid && words_a[10 * j + 9])
        hits = hits | hit_a[j];
      if (lookup_b_valid && words_b[10 * j + 9])
        hits = hits | hit_b[j];
    end
  end

  assign lookup_a_found = &found_a;
  assign lookup_a_lines = {index_a[3], index_a[2], index_a[1], index_a[0]};

  // one missing word a bank side, port A first; own and vertical words lie on the
  // pixel's side, left and right on the other
  reg       want [0:1];
  reg [8:0] want_word [0:1];

  always @* begin : want_search
    integer i;
    integer j;
    for (i = 0; i < 2; i = i + 1) begin
      want[i] = 1'b0;
      want_word[i] = 9'd0;
    end
    for (j = 3; j >= 0; j = j - 1) begin
      if (lookup_b_valid && !found_b[j]) begin
        want[words_b[10 * j + 5]] = 1'b1;
        want_word[words_b[10 * j + 5]] = words_b[10 * j +: 9];
      end
    end
    for (j = 3; j >= 0; j = j - 1) begin
      if (lookup_a_valid && !found_a[j]) begin
        want[words_a[10 * j + 5]] = 1'b1;
        want_word[words_a[10 * j + 5]] = words_a[10 * j +: 9];
      end
    end
  end

  // victims: not recently used first, from the pointer on
  wire [11:0] open_lines = ~(protect | pending | hits);
  wire [11:0] fresh_lines = open_lines & ~used;
  wire        any_fresh = |fresh_lines;
  wire [11:0] pool = any_fresh ? fresh_lines : open_lines;

  function automatic [4:0] first_from;
    input [11:0] lines;
    input [3:0]  start;
    reg found;
    reg [3:0] index;
    integer n;
    begin
      found = 1'b0;
      index = 4'd0;
      for (n = 11; n >= 0; n = n - 1) begin
        if (lines[n] && n >= start) begin
          found = 1'b1;
          index = n;
        end
      end
      if (!found) begin
        for (n = 11; n >= 0; n = n - 1) begin
          if (lines[n]) begin
            found = 1'b1;
            index = n;
          end
        end
      end
      first_from = {found, index};
    end
  endfunction

  wire [4:0]  victim_first = first_from(pool, pointer);
  wire [11:0] pool_rest = pool & ~(12'd1 << victim_first[3:0]);
  wire [4:0]  victim_second = first_from(pool_rest, victim_first[3:0]);

  // a dirty victim waits while its side's write-back register still holds the last one
  wire       allocate0_try = want[0] & side_free[0] & victim_first[4];
  wire [3:0] victim0 = victim_first[3:0];
  wire [8:0] victim0_tag = tag[victim0];
  wire       allocate0 = allocate0_try & ~(dirty[victim0] & write_back_valid[victim0_tag[5]]);
  wire [4:0] victim1_choice = allocate0 ? victim_second : victim_first;
  wire [3:0] victim1 = victim1_choice[3:0];
  wire [8:0] victim1_tag = tag[victim1];
  wire       allocate1_try = want[1] & side_free[1] & victim1_choice[4];
  wire       dirty0 = allocate0 & dirty[victim0];
  wire       dirty1 = allocate1_try & dirty[victim1];
  wire       allocate1 = allocate1_try & ~(dirty1 & (dirty0 | write_back_valid[victim1_tag[5]]));

  // flush takes the first dirty line
  reg       flush_found;
  reg [3:0] flush_line;

  always @* begin : flush_search
    integer i;
    flush_found = 1'b0;
    flush_line = 4'd0;
    for (i = 11; i >= 0; i = i - 1) begin
      if (dirty[i] && !write_back_valid[tag[i][5]]) begin
        flush_found = 1'b1;
        flush_line = i;
      end
    end
  end

  wire       capture = flush ? flush_found : (dirty0 | allocate1 & dirty1);
  wire [3:0] capture_line = flush ? flush_line : dirty0 ? victim0 : victim1;
  wire [8:0] capture_tag = tag[capture_line];

  assign fetch_valid = {allocate1, allocate0};
  assign fetch_address0 = {want_word[0][8:6], want_word[0][4:0]};
  assign fetch_address1 = {want_word[1][8:6], want_word[1][4:0]};
  assign fetch_line0 = victim0;
  assign fetch_line1 = victim1;

  always @(posedge clk) begin
    if (core_rst || clear)
      write_back_valid <= 2'b00;
    else
      write_back_valid <= {capture & capture_tag[5], capture & ~capture_tag[5]};
    if (capture && !capture_tag[5]) begin
      write_back_address0 <= {capture_tag[8:6], capture_tag[4:0]};
      write_back_data0 <= data[capture_line];
    end
    if (capture && capture_tag[5]) begin
      write_back_address1 <= {capture_tag[8:6], capture_tag[4:0]};
      write_back_data1 <= data[capture_line];
    end
  end

  assign flush_done = ~|dirty & ~|pending & ~|write_back_valid;

  // line state
  always @(posedge clk) begin : line_state
    integer i;
    if (core_rst || clear) begin
      valid <= 12'd0;
      pending <= 12'd0;
      dirty <= 12'd0;
      used <= 12'd0;
      pointer <= 4'd0;
    end else begin
      if (!any_fresh && (allocate0 || allocate1))
        used <= hits;
      else
        used <= used | hits;
      for (i = 0; i < 12; i = i + 1) begin
        if (fill_valid[0] && fill_line0 == i) begin
          valid[i] <= 1'b1;
          pending[i] <= 1'b0;
        end
        if (fill_valid[1] && fill_line1 == i) begin
          valid[i] <= 1'b1;
          pending[i] <= 1'b0;
        end
        if (mark_enable && (own_line == i || (mark_valid[0] && mark_line[3:0] == i)
                            || (mark_valid[1] && mark_line[7:4] == i) || (mark_valid[2] && mark_line[11:8] == i)
                            || (mark_valid[3] && mark_line[15:12] == i)))
          dirty[i] <= 1'b1;
        if (capture && capture_line == i)
          dirty[i] <= 1'b0;
        if ((allocate0 && victim0 == i) || (allocate1 && victim1 == i)) begin
          valid[i] <= 1'b0;
          pending[i] <= 1'b1;
          dirty[i] <= 1'b0;
          used[i] <= 1'b1;
        end
      end
      if (allocate1)
        pointer <= (victim1 == 4'd11) ? 4'd0 : victim1 + 4'd1;
      else if (allocate0)
        pointer <= (victim0 == 4'd11) ? 4'd0 : victim0 + 4'd1;
    end
  end

  // tags and data
  always @(posedge clk) begin : line_data
    integer i;
    integer j;
    for (i = 0; i < 12; i = i + 1) begin
      if (allocate0 && victim0 == i)
        tag[i] <= want_word[0];
      if (allocate1 && victim1 == i)
        tag[i] <= want_word[1];
      if (fill_valid[0] && fill_line0 == i)
        data[i] <= fill_data0;
      else if (fill_valid[1] && fill_line1 == i)
        data[i] <= fill_data1;
      else if (mark_enable) begin
        for (j = 0; j < 8; j = j + 1) begin
          if (own_line == i && own_lane == j)
            data[i][16 * j + 12 +: 4] <= {1'b1, own_turns};
          if ((mark_valid[0] && mark_line[3:0] == i && mark_lane[2:0] == j)
              || (mark_valid[1] && mark_line[7:4] == i && mark_lane[5:3] == j)
              || (mark_valid[2] && mark_line[11:8] == i && mark_lane[8:6] == j)
              || (mark_valid[3] && mark_line[15:12] == i && mark_lane[11:9] == j))
            data[i][16 * j + 15] <= 1'b1;
        end
      end
    end
  end

  assign line_ready = valid
                    | ({11'd0, fill_valid[0]} << fill_line0)
                    | ({11'd0, fill_valid[1]} << fill_line1);

  // neighbour state and own phase for the line-read stage, lane first
  wire [2:0] lane_up = read_lane - 3'd1;
  wire [2:0] lane_down = read_lane + 3'd1;
  reg  [3:0] nibble_at [0:11];
  reg  [3:0] nibble_above [0:11];
  reg  [3:0] nibble_below [0:11];
  reg  [11:0] phase_at [0:11];

  always @* begin : lane_select
    integer i;
    for (i = 0; i < 12; i = i + 1) begin
      nibble_at[i] = data[i][16 * read_lane + 12 +: 4];
      nibble_above[i] = (read_lane == 3'd0) ? data[i][127:124] : data[i][16 * lane_up + 12 +: 4];
      nibble_below[i] = (read_lane == 3'd7) ? data[i][15:12] : data[i][16 * lane_down + 12 +: 4];
      phase_at[i] = data[i][16 * read_lane +: 12];
    end
  end

  wire [3:0] line_above = (read_lane == 3'd0) ? read_vertical : read_own;
  wire [3:0] line_below = (read_lane == 3'd7) ? read_vertical : read_own;

  assign nibble_up = nibble_above[line_above];
  assign nibble_down = nibble_below[line_below];
  assign nibble_left = nibble_at[read_left];
  assign nibble_right = nibble_at[read_right];
  assign own_phase = phase_at[read_own];

endmodule

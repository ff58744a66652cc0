module unwrap_cache (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         clear,

  input  wire         lookup_a_valid,
  input  wire [39:0]  lookup_a_words,
  input  wire         lookup_b_valid,
  input  wire [39:0]  lookup_b_words,
  output wire         lookup_a_found,
  output wire         lookup_a_ready,
  output wire [47:0]  lookup_a_lines,

  input  wire [7:0]   floor_ok,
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
  input  wire [11:0]  mark_own,
  input  wire [7:0]   mark_lane,
  input  wire [2:0]   mark_turns,
  input  wire [11:0]  mark_up,
  input  wire [7:0]   mark_up_lane,
  input  wire [11:0]  mark_down,
  input  wire [7:0]   mark_down_lane,
  input  wire [11:0]  mark_left,
  input  wire [11:0]  mark_right,

  input  wire [11:0]  read_own,
  input  wire [7:0]   read_lane,
  input  wire [11:0]  read_up,
  input  wire [7:0]   read_up_lane,
  input  wire [11:0]  read_down,
  input  wire [7:0]   read_down_lane,
  input  wire [11:0]  read_left,
  input  wire [11:0]  read_right,
  output reg  [3:0]   nibble_up,
  output reg  [3:0]   nibble_down,
  output reg  [3:0]   nibble_left,
  output reg  [3:0]   nibble_right,
  output reg  [3:0]   open_now,
  output reg  [11:0]  own_phase
);

  // twelve lines of one bank word each, tag {tile column, word}
  reg [8:0]   tag [0:11];
  reg [11:0]  valid;
  reg [11:0]  pending;
  reg [11:0]  dirty;
  reg [127:0] data [0:11];

  // a pixel is open when it is not queued and its quality is at least the floor
  reg [7:0]   open [0:11];

  wire [11:0] present = valid | pending;

  assign line_ready = valid
                    | ({11'd0, fill_valid[0]} << fill_line0)
                    | ({11'd0, fill_valid[1]} << fill_line1);

  // a dirty victim's word is captured in the next cycle, while the line still holds it
  reg        capture_pending;
  reg [3:0]  capture_index;
  reg [8:0]  capture_tag;

  reg [11:0] hit_a [0:3];
  reg [11:0] hit_b [0:3];
  reg [3:0]  needed_a;
  reg [3:0]  needed_b;
  reg [3:0]  found_a;
  reg [3:0]  ready_a;
  reg [3:0]  miss_a;
  reg [3:0]  miss_b;
  reg [11:0] hits;

  always @* begin : tag_match
    integer i;
    integer j;
    hits = 12'd0;
    for (j = 0; j < 4; j = j + 1) begin
      needed_a[j] = lookup_a_words[10 * j + 9];
      needed_b[j] = lookup_b_words[10 * j + 9];
      for (i = 0; i < 12; i = i + 1) begin
        hit_a[j][i] = needed_a[j] & present[i] & (tag[i] == lookup_a_words[10 * j +: 9]);
        hit_b[j][i] = needed_b[j] & present[i] & (tag[i] == lookup_b_words[10 * j +: 9]);
      end
      found_a[j] = ~needed_a[j] | (|hit_a[j]);
      // a word that is still to be copied out for its write-back is not fetched yet
      ready_a[j] = ~needed_a[j] | (|(hit_a[j] & line_ready));
      miss_a[j] = lookup_a_valid & needed_a[j] & ~(|hit_a[j]) & ~(capture_pending & (capture_tag == lookup_a_words[10 * j +: 9]));
      miss_b[j] = lookup_b_valid & needed_b[j] & ~(|hit_b[j]) & ~(capture_pending & (capture_tag == lookup_b_words[10 * j +: 9]));
      if (lookup_a_valid)
        hits = hits | hit_a[j];
      if (lookup_b_valid)
        hits = hits | hit_b[j];
    end
  end

  assign lookup_a_found = &found_a;
  assign lookup_a_ready = &ready_a;
  assign lookup_a_lines = {hit_a[3], hit_a[2], hit_a[1], hit_a[0]};

  // one missing word a bank side, port A first, then own, vertical, left, right;
  // own and vertical words lie on the pixel's side, left and right on the other
  reg       want [0:1];
  reg [8:0] want_word [0:1];

  always @* begin : want_search
    integer j;
    integer s;
    for (s = 0; s < 2; s = s + 1) begin
      want[s] = 1'b0;
      want_word[s] = 9'd0;
      for (j = 3; j >= 0; j = j - 1) begin
        if (miss_b[j] && lookup_b_words[10 * j + 5] == s) begin
          want[s] = 1'b1;
          want_word[s] = lookup_b_words[10 * j +: 9];
        end
      end
      for (j = 3; j >= 0; j = j - 1) begin
        if (miss_a[j] && lookup_a_words[10 * j + 5] == s) begin
          want[s] = 1'b1;
          want_word[s] = lookup_a_words[10 * j +: 9];
        end
      end
    end
  end

  // victims are chosen a cycle ahead from registered state. One that a lookup hits in
  // the cycle of its use waits, so no line is replaced under a lookup.
  reg        victim_valid0;
  reg [11:0] victim_line0;
  reg [3:0]  victim_index0;
  reg        victim_valid1;
  reg [11:0] victim_line1;
  reg [3:0]  victim_index1;
  reg [11:0] hits_held;

  wire [1:0] capture_side = {capture_pending & capture_tag[5], capture_pending & ~capture_tag[5]};

  wire [11:0] closed = protect | pending | hits;
  wire        open0 = victim_valid0 & ~|(victim_line0 & closed);
  wire        open1 = victim_valid1 & ~|(victim_line1 & closed);
  reg  [1:0]  victim_dirty;
  reg  [8:0]  victim_tag0;
  reg  [8:0]  victim_tag1;

  always @* begin : victim_state
    integer i;
    victim_dirty = 2'b00;
    victim_tag0 = 9'd0;
    victim_tag1 = 9'd0;
    for (i = 0; i < 12; i = i + 1) begin
      victim_dirty[0] = victim_dirty[0] | victim_line0[i] & dirty[i];
      victim_dirty[1] = victim_dirty[1] | victim_line1[i] & dirty[i];
      victim_tag0 = victim_tag0 | {9{victim_line0[i]}} & tag[i];
      victim_tag1 = victim_tag1 | {9{victim_line1[i]}} & tag[i];
    end
  end

  // one copy a side at a time into the write-back register
  wire busy0 = victim_dirty[0] & capture_side[victim_tag0[5]];
  wire busy1 = victim_dirty[1] & capture_side[victim_tag1[5]];

  // side 1 takes the second victim when side 0 wants a line, else the first
  wire        second1 = want[0];
  wire        open_side1 = second1 ? open1 & ~busy1 : open0 & ~busy0;
  wire        dirty_side1 = second1 ? victim_dirty[1] : victim_dirty[0];
  wire [3:0]  victim1 = second1 ? victim_index1 : victim_index0;
  wire [11:0] victim1_line = second1 ? victim_line1 : victim_line0;
  wire [8:0]  victim1_tag = second1 ? victim_tag1 : victim_tag0;

  wire allocate0 = want[0] & side_free[0] & open0 & ~busy0;
  wire dirty0 = allocate0 & victim_dirty[0];
  wire allocate1 = want[1] & side_free[1] & open_side1 & ~(dirty0 & dirty_side1);
  wire dirty1 = allocate1 & dirty_side1;

  // victims are the lowest and the highest open line. A fixed order keeps most lines in
  // place when the words in use outnumber the lines, as when the flood runs down several
  // columns at once, where a rotating order would replace every line in turn.
  function automatic [4:0] lowest;
    input [11:0] lines;
    integer n;
    begin
      lowest = 5'd0;
      for (n = 11; n >= 0; n = n - 1) begin
        if (lines[n]) begin
          lowest[4] = 1'b1;
          lowest[3:0] = n;
        end
      end
    end
  endfunction

  function automatic [4:0] highest;
    input [11:0] lines;
    integer n;
    begin
      highest = 5'd0;
      for (n = 0; n < 12; n = n + 1) begin
        if (lines[n]) begin
          highest[4] = 1'b1;
          highest[3:0] = n;
        end
      end
    end
  endfunction

  wire [11:0] open_lines = ~(protect | pending | hits_held | victim_line0 | victim_line1);
  wire [4:0]  choice_first = lowest(open_lines);
  wire [4:0]  choice_second = highest(open_lines);
  wire        second_valid = choice_second[4] & (choice_second[3:0] != choice_first[3:0]);

  always @(posedge clk) begin
    if (core_rst || clear) begin
      victim_valid0 <= 1'b0;
      victim_valid1 <= 1'b0;
      victim_line0 <= 12'd0;
      victim_line1 <= 12'd0;
    end else begin
      victim_valid0 <= choice_first[4];
      victim_valid1 <= second_valid;
      victim_line0 <= {11'd0, choice_first[4]} << choice_first[3:0];
      victim_line1 <= {11'd0, second_valid} << choice_second[3:0];
    end
    victim_index0 <= choice_first[3:0];
    victim_index1 <= choice_second[3:0];
    hits_held <= hits;
  end

  // flush takes the first dirty line
  reg       flush_found;
  reg [3:0] flush_line;

  always @* begin : flush_search
    integer i;
    flush_found = 1'b0;
    flush_line = 4'd0;
    for (i = 11; i >= 0; i = i - 1) begin
      if (dirty[i] && !capture_side[tag[i][5]]) begin
        flush_found = 1'b1;
        flush_line = i;
      end
    end
  end

  wire        capture = flush ? flush_found : (dirty0 | dirty1);
  wire [11:0] capture_line = flush ? {11'd0, flush_found} << flush_line
                           : dirty0 ? victim_line0 : dirty1 ? victim1_line : 12'd0;

  assign fetch_valid = {allocate1, allocate0};
  assign fetch_address0 = {want_word[0][8:6], want_word[0][4:0]};
  assign fetch_address1 = {want_word[1][8:6], want_word[1][4:0]};
  assign fetch_line0 = victim_index0;
  assign fetch_line1 = victim1;

  always @(posedge clk) begin
    if (core_rst || clear)
      capture_pending <= 1'b0;
    else
      capture_pending <= capture;
    if (flush) begin
      capture_index <= flush_line;
      capture_tag <= tag[flush_line];
    end else if (dirty0) begin
      capture_index <= victim_index0;
      capture_tag <= victim_tag0;
    end else begin
      capture_index <= victim1;
      capture_tag <= victim1_tag;
    end
  end

  wire [127:0] capture_data = data[capture_index];

  always @(posedge clk) begin
    if (core_rst || clear)
      write_back_valid <= 2'b00;
    else
      write_back_valid <= capture_side;
    if (capture_side[0]) begin
      write_back_address0 <= {capture_tag[8:6], capture_tag[4:0]};
      write_back_data0 <= capture_data;
    end
    if (capture_side[1]) begin
      write_back_address1 <= {capture_tag[8:6], capture_tag[4:0]};
      write_back_data1 <= capture_data;
    end
  end

  assign flush_done = ~|dirty & ~|pending & ~|write_back_valid & ~capture_pending;

  // line state
  wire [11:0] allocated = (allocate0 ? victim_line0 : 12'd0) | (allocate1 ? victim1_line : 12'd0);
  wire [11:0] fill0 = {11'd0, fill_valid[0]} << fill_line0;
  wire [11:0] fill1 = {11'd0, fill_valid[1]} << fill_line1;
  wire [11:0] marked = {12{mark_enable}} & (mark_own | mark_up | mark_down | mark_left | mark_right);

  always @(posedge clk) begin : line_state
    integer i;
    if (core_rst || clear) begin
      valid <= 12'd0;
      pending <= 12'd0;
      dirty <= 12'd0;
    end else begin
      for (i = 0; i < 12; i = i + 1) begin
        if (fill0[i] || fill1[i]) begin
          valid[i] <= 1'b1;
          pending[i] <= 1'b0;
        end
        if (marked[i])
          dirty[i] <= 1'b1;
        if (capture_line[i])
          dirty[i] <= 1'b0;
        if (allocated[i]) begin
          valid[i] <= 1'b0;
          pending[i] <= 1'b1;
          dirty[i] <= 1'b0;
        end
      end
    end
  end

  reg [7:0] fill_open0;
  reg [7:0] fill_open1;
  always @* begin : fill_open
    integer j;
    for (j = 0; j < 8; j = j + 1) begin
      fill_open0[j] = ~fill_data0[16 * j + 15] & floor_ok[fill_data0[16 * j + 12 +: 3]];
      fill_open1[j] = ~fill_data1[16 * j + 15] & floor_ok[fill_data1[16 * j + 12 +: 3]];
    end
  end

  // tags and data; a mark never meets a fill, since marked lines are protected
  always @(posedge clk) begin : line_data
    integer i;
    integer j;
    for (i = 0; i < 12; i = i + 1) begin
      if (allocate0 && victim_line0[i])
        tag[i] <= want_word[0];
      if (allocate1 && victim1_line[i])
        tag[i] <= want_word[1];
      if (fill0[i]) begin
        data[i] <= fill_data0;
        open[i] <= fill_open0;
      end else if (fill1[i]) begin
        data[i] <= fill_data1;
        open[i] <= fill_open1;
      end else if (mark_enable) begin
        for (j = 0; j < 8; j = j + 1) begin
          if (mark_own[i] && mark_lane[j])
            data[i][16 * j + 12 +: 4] <= {1'b1, mark_turns};
          if (mark_up[i] && mark_up_lane[j] || mark_down[i] && mark_down_lane[j]
              || (mark_left[i] || mark_right[i]) && mark_lane[j])
            data[i][16 * j + 15] <= 1'b1;
          if (mark_own[i] && mark_lane[j] || mark_up[i] && mark_up_lane[j] || mark_down[i] && mark_down_lane[j]
              || (mark_left[i] || mark_right[i]) && mark_lane[j])
            open[i][j] <= 1'b0;
        end
      end
    end
  end

  // neighbour state and own phase for the line-read stage
  always @* begin : line_read
    integer i;
    integer j;
    nibble_up = 4'd0;
    nibble_down = 4'd0;
    nibble_left = 4'd0;
    nibble_right = 4'd0;
    open_now = 4'd0;
    own_phase = 12'd0;
    for (i = 0; i < 12; i = i + 1) begin
      for (j = 0; j < 8; j = j + 1) begin
        nibble_up = nibble_up | ({4{read_up[i] & read_up_lane[j]}} & data[i][16 * j + 12 +: 4]);
        nibble_down = nibble_down | ({4{read_down[i] & read_down_lane[j]}} & data[i][16 * j + 12 +: 4]);
        nibble_left = nibble_left | ({4{read_left[i] & read_lane[j]}} & data[i][16 * j + 12 +: 4]);
        nibble_right = nibble_right | ({4{read_right[i] & read_lane[j]}} & data[i][16 * j + 12 +: 4]);
        own_phase = own_phase | ({12{read_own[i] & read_lane[j]}} & data[i][16 * j +: 12]);
        open_now[0] = open_now[0] | read_up[i] & read_up_lane[j] & open[i][j];
        open_now[1] = open_now[1] | read_down[i] & read_down_lane[j] & open[i][j];
        open_now[2] = open_now[2] | read_left[i] & read_lane[j] & open[i][j];
        open_now[3] = open_now[3] | read_right[i] & read_lane[j] & open[i][j];
      end
    end
  end

endmodule

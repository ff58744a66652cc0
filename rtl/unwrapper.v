module unwrapper (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_enable,

  input  wire         tile_start,
  input  wire         tile_pair,
  input  wire [4:0]   tile_width,
  input  wire         tile_first,
  input  wire [3:0]   best_column,
  input  wire [7:0]   best_depth,
  input  wire [2:0]   best_quality,
  output reg          tile_done,
  input  wire [2:0]   entry_floor,
  output reg          floor_loaded,

  output wire [3:0]   unw_request,
  output wire [3:0]   unw_write,
  output wire [31:0]  unw_address,
  output wire [511:0] unw_write_data,
  input  wire [511:0] bank_read_data,

  output wire         queue_request,
  output wire         queue_write,
  output wire [10:0]  queue_address,
  output wire [38:0]  queue_write_data,
  input  wire [38:0]  queue_read_data,

  output reg  [15:0]  queue_drops,
  output reg  [15:0]  clamp_count
);

  localparam IDLE = 3'd0;
  localparam SEED = 3'd1;
  localparam FLOOD = 3'd2;
  localparam FLUSH = 3'd3;
  localparam SCAN = 3'd4;

  localparam FILL = 2'd0;
  localparam SEEDING = 2'd1;
  localparam RESUME = 2'd2;
  localparam BEHIND = 2'd3;


  // clock gate, open in reset and while a pulse output must return low
  reg  [2:0] phase;
  wire       gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(core_rst | tile_start | (phase != IDLE) | tile_done | floor_loaded),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // tile context
  reg        pair;
  reg [4:0]  width;
  reg        column_seed;
  reg [3:0]  best_column_held;
  reg [7:0]  best_depth_held;
  reg [2:0]  best_quality_held;
  reg [2:0]  floor;

  always @(posedge gated_clk) begin
    if (tile_start && phase == IDLE) begin
      pair <= tile_pair;
      width <= tile_width;
      best_column_held <= best_column;
      best_depth_held <= best_depth;
      best_quality_held <= best_quality;
    end
    if (tile_start && phase == IDLE && tile_first)
      floor <= entry_floor;
  end

  // neighbours and words of a pixel {tile column, depth}
  function automatic [3:0] neighbour_flags;
    input [11:0] pixel;
    input [4:0]  limit;
    begin
      neighbour_flags[0] = pixel[7:0] != 8'd0;
      neighbour_flags[1] = pixel[7:0] != 8'd255;
      neighbour_flags[2] = pixel[11:8] != 4'd0;
      neighbour_flags[3] = {1'b0, pixel[11:8]} + 5'd1 < limit;
    end
  endfunction

  function automatic [3:0] word_flags;
    input [11:0] pixel;
    input [4:0]  limit;
    reg [3:0] flags;
    begin
      flags = neighbour_flags(pixel, limit);
      word_flags[0] = 1'b1;
      word_flags[1] = (pixel[2:0] == 3'd0) & flags[0] | (pixel[2:0] == 3'd7) & flags[1];
      word_flags[2] = flags[2];
      word_flags[3] = flags[3];
    end
  endfunction

  function automatic [11:0] line_mask;
    input [15:0] lines;
    input [3:0]  flags;
    integer n;
    begin
      line_mask = 12'd0;
      for (n = 0; n < 4; n = n + 1) begin
        if (flags[n])
          line_mask = line_mask | (12'd1 << lines[4 * n +: 4]);
      end
    end
  endfunction

  function automatic lines_ready;
    input [15:0] lines;
    input [3:0]  flags;
    input [11:0] ready;
    integer n;
    begin
      lines_ready = 1'b1;
      for (n = 0; n < 4; n = n + 1) begin
        if (flags[n] && !ready[lines[4 * n +: 4]])
          lines_ready = 1'b0;
      end
    end
  endfunction

  // unwrapped value of a popped pixel from its entry's reference and its own phase
  function automatic [19:0] unwrap_value;
    input [15:0] reference;
    input [11:0] own;
    reg [4:0]  turns;
    reg [12:0] difference;
    reg [2:0]  clamped_turns;
    reg        clamped;
    begin
      turns = {reference[15], reference[15:12]} + {4'd0, reference[11]};
      difference = {own[11], own} - {reference[11], reference[11:0]};
      if (!difference[12] && difference[11])
        turns = turns - 5'd1;
      else if (difference[12] && !difference[11])
        turns = turns + 5'd1;
      clamped = 1'b0;
      clamped_turns = turns[2:0];
      if (turns == 5'b00100) begin
        clamped = 1'b1;
        clamped_turns = 3'd3;
      end else if (turns == 5'b11011) begin
        clamped = 1'b1;
        clamped_turns = 3'd4;
      end
      unwrap_value = {clamped, clamped_turns, {clamped_turns[2], clamped_turns} - {3'd0, own[11]}, own};
    end
  endfunction

  // submodules and their wires
  wire        select_ready;
  wire [27:0] select_entry;
  wire        queue_empty;
  wire        write_busy;
  wire        lookahead_valid0;
  wire [11:0] lookahead_pixel0;
  wire        lookahead_valid1;
  wire [11:0] lookahead_pixel1;
  reg  [1:0]  append_request;
  reg  [2:0]  append_level0;
  reg  [27:0] append_entry0;
  reg  [2:0]  append_level1;
  reg  [27:0] append_entry1;
  reg         append_fresh;
  reg         fresh_clear;
  wire        append_ready;
  wire        select_enable;
  wire        previous_done;

  wire        tile_clear = tile_start & (phase == IDLE);

  quality_queue u_queue (
    .clk(gated_clk),
    .core_rst(core_rst),
    .clear(tile_clear),
    .select_enable(select_enable),
    .previous_done(previous_done),
    .select_ready(select_ready),
    .select_entry(select_entry),
    .queue_empty(queue_empty),
    .write_busy(write_busy),
    .lookahead_valid0(lookahead_valid0),
    .lookahead_pixel0(lookahead_pixel0),
    .lookahead_valid1(lookahead_valid1),
    .lookahead_pixel1(lookahead_pixel1),
    .append_request(append_request),
    .append_level0(append_level0),
    .append_entry0(append_entry0),
    .append_level1(append_level1),
    .append_entry1(append_entry1),
    .append_fresh(append_fresh),
    .fresh_clear(fresh_clear),
    .append_ready(append_ready),
    .queue_request(queue_request),
    .queue_write(queue_write),
    .queue_address(queue_address),
    .queue_write_data(queue_write_data),
    .queue_read_data(queue_read_data)
  );

  reg         lookup_a_valid;
  reg  [11:0] lookup_a_pixel;
  reg         lookup_b_valid;
  reg  [11:0] lookup_b_pixel;
  wire        lookup_a_found;
  wire [15:0] lookup_a_lines;
  wire [11:0] protect;
  wire [1:0]  side_free;
  wire        flush_done;
  wire [1:0]  fetch_valid;
  wire [7:0]  fetch_address0;
  wire [7:0]  fetch_address1;
  wire [3:0]  fetch_line0;
  wire [3:0]  fetch_line1;
  wire [1:0]  write_back_valid;
  wire [7:0]  write_back_address0;
  wire [7:0]  write_back_address1;
  wire [127:0] write_back_data0;
  wire [127:0] write_back_data1;
  wire [1:0]  fill_valid;
  wire [3:0]  fill_line0;
  wire [3:0]  fill_line1;
  wire [127:0] side_data0;
  wire [127:0] side_data1;
  wire [11:0] line_ready;
  wire        mark_enable;
  wire [3:0]  mark_valid;
  wire [15:0] mark_line;
  wire [11:0] mark_lane;
  wire [3:0]  own_line;
  wire [2:0]  own_lane;
  wire [2:0]  own_turns;
  wire [3:0]  nibble_up;
  wire [3:0]  nibble_down;
  wire [3:0]  nibble_left;
  wire [3:0]  nibble_right;
  wire [11:0] own_phase;

  reg  [15:0] l_lines;
  reg  [27:0] l_entry;

  unwrap_cache u_cache (
    .clk(gated_clk),
    .core_rst(core_rst),
    .clear(tile_clear | (phase == FLUSH) & flush_done),
    .width(width),
    .lookup_a_valid(lookup_a_valid),
    .lookup_a_pixel(lookup_a_pixel),
    .lookup_b_valid(lookup_b_valid),
    .lookup_b_pixel(lookup_b_pixel),
    .lookup_a_found(lookup_a_found),
    .lookup_a_lines(lookup_a_lines),
    .protect(protect),
    .side_free(side_free),
    .flush(phase == FLUSH),
    .flush_done(flush_done),
    .fetch_valid(fetch_valid),
    .fetch_address0(fetch_address0),
    .fetch_address1(fetch_address1),
    .fetch_line0(fetch_line0),
    .fetch_line1(fetch_line1),
    .write_back_valid(write_back_valid),
    .write_back_address0(write_back_address0),
    .write_back_address1(write_back_address1),
    .write_back_data0(write_back_data0),
    .write_back_data1(write_back_data1),
    .fill_valid(fill_valid),
    .fill_line0(fill_line0),
    .fill_line1(fill_line1),
    .fill_data0(side_data0),
    .fill_data1(side_data1),
    .line_ready(line_ready),
    .mark_enable(mark_enable),
    .mark_valid(mark_valid),
    .mark_line(mark_line),
    .mark_lane(mark_lane),
    .own_line(own_line),
    .own_lane(own_lane),
    .own_turns(own_turns),
    .read_own(l_lines[3:0]),
    .read_vertical(l_lines[7:4]),
    .read_left(l_lines[11:8]),
    .read_right(l_lines[15:12]),
    .read_lane(l_entry[18:16]),
    .nibble_up(nibble_up),
    .nibble_down(nibble_down),
    .nibble_left(nibble_left),
    .nibble_right(nibble_right),
    .own_phase(own_phase)
  );

  // bank sides: side 0 is the even-column bank of the pair, side 1 the odd one; seeding
  // reads column 15 of the other pair through side 1
  reg  [1:0]   side_request;
  reg  [1:0]   side_write;
  reg  [7:0]   side_address0;
  reg  [7:0]   side_address1;
  reg  [1:0]   side_current;
  reg          side_other;

  assign unw_request = {side_request[1] & (pair ^ side_other), side_request[0] & pair,
                        side_request[1] & ~(pair ^ side_other), side_request[0] & ~pair};
  assign unw_write = {side_write[1] & (pair ^ side_other), side_write[0] & pair,
                      side_write[1] & ~(pair ^ side_other), side_write[0] & ~pair};
  assign unw_address = {side_address1, side_address0, side_address1, side_address0};
  // a write leaves from the victim's write-back register or from the push buffer, both held
  // through the cycle of the request
  wire [127:0] side_write_data0;
  wire [127:0] side_write_data1;
  assign unw_write_data = {side_write_data1, side_write_data0, side_write_data1, side_write_data0};

  // returns, four cycles after the decision
  reg  [3:0]   return_valid0;
  reg  [3:0]   return_valid1;
  reg  [1:0]   return_kind0 [0:3];
  reg  [1:0]   return_kind1 [0:3];
  reg  [8:0]   return_info0 [0:3];
  reg  [8:0]   return_info1 [0:3];
  reg  [3:0]   return_other;

  assign side_data0 = pair ? bank_read_data[383:256] : bank_read_data[127:0];
  assign side_data1 = (pair ^ return_other[3]) ? bank_read_data[511:384] : bank_read_data[255:128];
  assign fill_valid = {return_valid1[3] & (return_kind1[3] == FILL), return_valid0[3] & (return_kind0[3] == FILL)};
  assign fill_line0 = return_info0[3][3:0];
  assign fill_line1 = return_info1[3][3:0];

  // pop pipeline: select, tag (two places), line read, check
  reg  [1:0]   t_valid;
  reg  [27:0]  t_entry0;
  reg  [27:0]  t_entry1;
  reg  [1:0]   t_found;
  reg  [15:0]  t_lines0;
  reg  [15:0]  t_lines1;
  reg          l_valid;
  reg          c_valid;
  reg          c_second;
  reg  [27:0]  c_entry;
  reg  [15:0]  c_nibbles;
  reg  [3:0]   c_neighbours;
  reg  [11:0]  c_phase;
  reg  [15:0]  c_lines;
  reg  [3:0]   c_remaining;
  reg  [15:0]  c_value;
  reg  [11:0]  live;

  wire [3:0] t_flags0 = word_flags(t_entry0[27:16], width);
  wire [3:0] t_flags1 = word_flags(t_entry1[27:16], width);
  wire [3:0] l_flags = word_flags(l_entry[27:16], width);
  wire [3:0] c_flags = word_flags(c_entry[27:16], width);

  wire       target0 = t_valid[0] & ~t_found[0];
  wire       target1 = ~target0 & t_valid[1] & ~t_found[1];
  wire       found_now0 = t_found[0] | target0 & lookup_a_found;
  wire [15:0] lines_now0 = t_found[0] ? t_lines0 : lookup_a_lines;
  wire       ready0 = t_valid[0] & found_now0 & lines_ready(lines_now0, t_flags0, line_ready);

  // check stage: pushes in neighbour order up to the queue's room
  wire [3:0]  c_candidate;
  wire [3:0]  c_allowed;
  wire [19:0] c_unwrap = unwrap_value(c_entry[15:0], c_phase);
  wire [2:0]  c_turns = c_unwrap[18:16];
  wire [15:0] c_unwrapped = c_unwrap[15:0];
  reg  [3:0]  c_room;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : candidates
      assign c_candidate[g] = c_neighbours[g] & ~c_nibbles[4 * g + 3] & (c_nibbles[4 * g +: 3] >= floor);
    end
  endgenerate

  always @* begin
    c_room[0] = 1'b1;
    c_room[1] = live <= 12'd2047;
    c_room[2] = live <= 12'd2046;
    c_room[3] = live <= 12'd2045;
  end

  wire [2:0] before1 = {2'b00, c_candidate[0]};
  wire [2:0] before2 = before1 + {2'b00, c_candidate[1]};
  wire [2:0] before3 = before2 + {2'b00, c_candidate[2]};
  wire [2:0] candidate_total = before3 + {2'b00, c_candidate[3]};
  assign c_allowed[0] = c_candidate[0] & c_room[0];
  assign c_allowed[1] = c_candidate[1] & c_room[before1];
  assign c_allowed[2] = c_candidate[2] & c_room[before2];
  assign c_allowed[3] = c_candidate[3] & (before3 < 3'd4) & c_room[before3[1:0]];
  wire [2:0] allowed_total = {2'b00, c_allowed[0]} + {2'b00, c_allowed[1]} + {2'b00, c_allowed[2]} + {2'b00, c_allowed[3]};

  wire [3:0] push_set = c_second ? c_remaining : c_allowed;
  reg  [1:0] push_index0;
  reg  [1:0] push_index1;
  reg  [1:0] push_count;

  always @* begin : push_order
    integer i;
    push_count = 2'd0;
    push_index0 = 2'd0;
    push_index1 = 2'd0;
    for (i = 3; i >= 0; i = i - 1) begin
      if (push_set[i]) begin
        push_index1 = push_index0;
        push_index0 = i;
      end
    end
    if (push_set != 4'd0)
      push_count = (push_set & (push_set - 4'd1)) != 4'd0 ? 2'd2 : 2'd1;
  end

  wire [3:0] push_first = 4'd1 << push_index0;
  wire [3:0] push_second = (push_count == 2'd2) ? 4'd1 << push_index1 : 4'd0;
  wire [3:0] push_rest = push_set & ~push_first & ~push_second;

  function automatic [11:0] neighbour_pixel;
    input [11:0] pixel;
    input [1:0]  index;
    begin
      case (index)
        2'd0: neighbour_pixel = {pixel[11:8], pixel[7:0] - 8'd1};
        2'd1: neighbour_pixel = {pixel[11:8], pixel[7:0] + 8'd1};
        2'd2: neighbour_pixel = {pixel[11:8] - 4'd1, pixel[7:0]};
        default: neighbour_pixel = {pixel[11:8] + 4'd1, pixel[7:0]};
      endcase
    end
  endfunction

  wire [15:0] push_value = c_second ? c_value : c_unwrapped;
  wire        check_appends = c_valid & (phase == FLOOD);
  wire        c_commit = check_appends & ((push_count == 2'd0) | append_ready);
  wire        c_first_commit = c_commit & ~c_second;
  wire        c_done = c_commit & (push_rest == 4'd0);

  // seed, best-pixel and resume pushes go through one word buffer
  reg          current_valid;
  reg          current_kind;
  reg  [127:0] current_word;
  reg  [7:0]   current_mask;
  reg  [23:0]  current_quality;
  reg  [8:0]   current_place;
  reg          current_write;
  reg          waiting_valid;
  reg  [127:0] waiting_word;
  reg  [7:0]   waiting_mask;
  reg  [23:0]  waiting_quality;
  reg  [4:0]   waiting_word_index;

  reg  [2:0]   current_lane;
  always @* begin : current_lane_search
    integer i;
    current_lane = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (current_mask[i])
        current_lane = i;
    end
  end

  wire [15:0] current_pixel = current_word[16 * current_lane +: 16];
  wire [15:0] current_reference = current_kind
                                ? {{4{current_pixel[11]}}, current_pixel[11:0]}
                                : {{current_pixel[14], current_pixel[14:12]} - {3'd0, current_pixel[11]}, current_pixel[11:0]};
  wire        current_push = current_valid & (current_mask != 8'd0);
  wire        current_accept = current_push & append_ready;

  // append port
  always @* begin
    append_request = 2'b00;
    append_level0 = 3'd0;
    append_level1 = 3'd0;
    append_entry0 = 28'd0;
    append_entry1 = 28'd0;
    append_fresh = 1'b0;
    fresh_clear = 1'b0;
    if (check_appends) begin
      append_request = {push_count == 2'd2, push_count != 2'd0};
      append_level0 = c_nibbles[4 * push_index0 +: 3];
      append_level1 = c_nibbles[4 * push_index1 +: 3];
      append_entry0 = {neighbour_pixel(c_entry[27:16], push_index0), push_value};
      append_entry1 = {neighbour_pixel(c_entry[27:16], push_index1), push_value};
      append_fresh = 1'b1;
      fresh_clear = ~c_second;
    end else if (current_push) begin
      append_request = 2'b01;
      append_level0 = current_quality[3 * current_lane +: 3];
      append_entry0 = {current_place, current_lane, current_reference};
      fresh_clear = 1'b1;
    end
  end

  // marks from the check stage
  wire [2:0] c_lane = c_entry[18:16];
  assign mark_enable = c_first_commit;
  assign mark_valid = c_allowed;
  assign mark_line = {c_lines[15:12], c_lines[11:8],
                      (c_lane == 3'd7) ? c_lines[7:4] : c_lines[3:0],
                      (c_lane == 3'd0) ? c_lines[7:4] : c_lines[3:0]};
  assign mark_lane = {c_lane, c_lane, c_lane + 3'd1, c_lane - 3'd1};
  assign own_line = c_lines[3:0];
  assign own_lane = c_lane;
  assign own_turns = c_turns;

  // selection
  wire [1:0] t_count = {1'b0, t_valid[0]} + {1'b0, t_valid[1]};
  wire       t_to_l = ready0 & ~l_valid & (~c_valid | c_done);
  wire       l_to_c = l_valid & ~c_valid;
  assign previous_done = (t_count == 2'd0) & ~l_valid;
  assign select_enable = (phase == FLOOD) & ~c_valid & ({1'b0, t_count} + {2'b00, l_valid} <= 3'd1) & ~write_busy;
  wire       s_fire = select_enable & select_ready;

  // hints: the first push of the pop in the line stage, and the next word of a pop that
  // follows its predecessor down or up a column
  reg  [11:0] hint [0:1];
  reg  [1:0]  hint_count;
  reg  [11:0] last_pixel;
  reg         last_valid;

  wire [3:0]  l_neighbours = neighbour_flags(l_entry[27:16], width);
  wire [15:0] l_nibbles = {nibble_right, nibble_left, nibble_down, nibble_up};
  reg  [3:0]  l_candidate;
  reg         push_hint;
  reg  [11:0] push_hint_pixel;

  always @* begin : push_candidates
    integer i;
    for (i = 0; i < 4; i = i + 1)
      l_candidate[i] = l_neighbours[i] & ~l_nibbles[4 * i + 3] & (l_nibbles[4 * i +: 3] >= floor);
    push_hint = l_to_c & (l_candidate != 4'd0);
    push_hint_pixel = 12'd0;
    for (i = 3; i >= 0; i = i - 1) begin
      if (l_candidate[i])
        push_hint_pixel = neighbour_pixel(l_entry[27:16], i);
    end
  end

  wire [11:0] selected_pixel = select_entry[27:16];
  wire        same_column = last_valid & (last_pixel[11:8] == selected_pixel[11:8]);
  wire        going_down = same_column & (last_pixel[7:0] + 8'd1 == selected_pixel[7:0]) & (selected_pixel[7:3] != 5'd31);
  wire        going_up = same_column & (last_pixel[7:0] - 8'd1 == selected_pixel[7:0]) & (selected_pixel[7:3] != 5'd0);
  wire        stream_hint = s_fire & (going_down | going_up) & (selected_pixel[7:0] != last_pixel[7:0]);
  wire [11:0] stream_hint_pixel = {selected_pixel[11:8], going_down ? selected_pixel[7:3] + 5'd1 : selected_pixel[7:3] - 5'd1, 3'd4};

  wire        hint_take = (phase == FLOOD) & (hint_count != 2'd0);
  wire [2:0]  hint_total = {1'b0, hint_count} - {2'd0, hint_take} + {2'd0, push_hint} + {2'd0, stream_hint};
  wire [11:0] head_pixel [0:1];
  reg         head_turn;
  wire        head_any = lookahead_valid0 | lookahead_valid1;
  assign head_pixel[0] = lookahead_valid0 ? lookahead_pixel0 : lookahead_pixel1;
  assign head_pixel[1] = lookahead_valid1 ? lookahead_pixel1 : lookahead_pixel0;

  always @* begin
    lookup_a_valid = 1'b0;
    lookup_a_pixel = 12'd0;
    lookup_b_valid = 1'b0;
    lookup_b_pixel = 12'd0;
    if (phase == FLOOD) begin
      if (target0 || target1) begin
        lookup_a_valid = 1'b1;
        lookup_a_pixel = target0 ? t_entry0[27:16] : t_entry1[27:16];
      end else if (head_any) begin
        lookup_a_valid = 1'b1;
        lookup_a_pixel = head_pixel[head_turn];
      end
      if (hint_take) begin
        lookup_b_valid = 1'b1;
        lookup_b_pixel = hint[0];
      end else if (head_any) begin
        lookup_b_valid = 1'b1;
        lookup_b_pixel = (target0 || target1) ? head_pixel[head_turn] : head_pixel[~head_turn];
      end
    end
  end

  wire head_used = (phase == FLOOD) & head_any & (~(target0 | target1) | ~hint_take);

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear) begin
      hint_count <= 2'd0;
      head_turn <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (head_used)
        head_turn <= ~head_turn;
      if (s_fire)
        last_valid <= 1'b1;
      if (phase != FLOOD)
        last_valid <= 1'b0;
      hint_count <= (hint_total > 3'd2) ? 2'd2 : hint_total[1:0];
    end
    if (s_fire)
      last_pixel <= selected_pixel;
  end

  // two hints, newest on top; the older falls off when two arrive together
  wire [11:0] hint_left = hint_take ? hint[1] : hint[0];

  always @(posedge gated_clk) begin
    if (push_hint && stream_hint) begin
      hint[0] <= push_hint_pixel;
      hint[1] <= stream_hint_pixel;
    end else if (push_hint || stream_hint) begin
      hint[0] <= push_hint ? push_hint_pixel : stream_hint_pixel;
      hint[1] <= hint_left;
    end else if (hint_take) begin
      hint[0] <= hint[1];
    end
  end

  // lines that must stay put: those of every pop past selection
  assign protect = (t_valid[0] & t_found[0] ? line_mask(t_lines0, t_flags0) : 12'd0)
                 | (t_valid[1] & t_found[1] ? line_mask(t_lines1, t_flags1) : 12'd0)
                 | (l_valid ? line_mask(l_lines, l_flags) : 12'd0)
                 | (c_valid ? line_mask(c_lines, c_flags) : 12'd0);

  // tag stage: the older pop leaves first and the newer moves up
  reg [1:0]  t_valid_next;
  reg [1:0]  t_found_next;
  reg [27:0] t_entry0_next;
  reg [27:0] t_entry1_next;
  reg [15:0] t_lines0_next;
  reg [15:0] t_lines1_next;

  always @* begin
    t_valid_next = t_valid;
    t_found_next = t_found | {target1 & lookup_a_found, target0 & lookup_a_found};
    t_entry0_next = t_entry0;
    t_entry1_next = t_entry1;
    t_lines0_next = (target0 & lookup_a_found) ? lookup_a_lines : t_lines0;
    t_lines1_next = (target1 & lookup_a_found) ? lookup_a_lines : t_lines1;
    if (t_to_l) begin
      t_valid_next = {1'b0, t_valid[1]};
      t_found_next = {1'b0, t_found_next[1]};
      t_entry0_next = t_entry1;
      t_lines0_next = t_lines1_next;
    end
    if (s_fire) begin
      if (!t_valid_next[0]) begin
        t_valid_next[0] = 1'b1;
        t_found_next[0] = 1'b0;
        t_entry0_next = select_entry;
      end else begin
        t_valid_next[1] = 1'b1;
        t_found_next[1] = 1'b0;
        t_entry1_next = select_entry;
      end
    end
  end

  // pipeline registers
  always @(posedge gated_clk) begin
    if (core_rst || tile_clear) begin
      t_valid <= 2'b00;
      t_found <= 2'b00;
      l_valid <= 1'b0;
      c_valid <= 1'b0;
      c_second <= 1'b0;
    end else begin
      t_valid <= t_valid_next;
      t_found <= t_found_next;
      if (t_to_l)
        l_valid <= 1'b1;
      else if (l_to_c)
        l_valid <= 1'b0;
      if (l_to_c)
        c_valid <= 1'b1;
      else if (c_done)
        c_valid <= 1'b0;
      if (c_done || l_to_c)
        c_second <= 1'b0;
      else if (c_commit)
        c_second <= 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    t_entry0 <= t_entry0_next;
    t_entry1 <= t_entry1_next;
    t_lines0 <= t_lines0_next;
    t_lines1 <= t_lines1_next;
    if (t_to_l) begin
      l_entry <= t_entry0;
      l_lines <= lines_now0;
    end
    if (l_to_c) begin
      c_entry <= l_entry;
      c_lines <= l_lines;
      c_nibbles <= l_nibbles;
      c_neighbours <= l_neighbours;
      c_phase <= own_phase;
    end
    if (c_commit) begin
      c_remaining <= push_rest;
      if (!c_second)
        c_value <= c_unwrapped;
    end
  end

  // queue occupancy and the status counts
  wire [16:0] drops_sum = {1'b0, queue_drops} + {14'd0, candidate_total - allowed_total};
  wire [16:0] clamp_sum = {1'b0, clamp_count} + {16'd0, c_unwrap[19]};

  always @(posedge gated_clk) begin
    if (core_rst) begin
      queue_drops <= 16'd0;
      clamp_count <= 16'd0;
    end else if (c_first_commit) begin
      queue_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      clamp_count <= clamp_sum[16] ? 16'hFFFF : clamp_sum[15:0];
    end
  end

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear)
      live <= 12'd0;
    else if (c_first_commit)
      live <= live + {9'd0, allowed_total} - 12'd1;
    else if (current_accept)
      live <= live + 12'd1;
  end

  // seeding: words of column 0 with column 15 of the other pair, then the best pixel
  reg  [5:0]  seed_issue;
  reg         seed_inflight;
  reg         seed_any;
  reg         best_pending;
  reg         best_issued;
  reg         best_waiting;

  wire [15:0] old_lane [0:7];
  wire [7:0]  arrived_seeds;
  wire [127:0] arrived_merged;
  wire [23:0] arrived_quality;
  generate
    for (g = 0; g < 8; g = g + 1) begin : seed_lanes
      assign old_lane[g] = side_data1[16 * g +: 16];
      assign arrived_seeds[g] = old_lane[g][15];
      assign arrived_merged[16 * g +: 16] = old_lane[g][15] ? old_lane[g] : side_data0[16 * g +: 16];
      assign arrived_quality[3 * g +: 3] = side_data0[16 * g + 12 +: 3];
    end
  endgenerate

  wire seed_arrival = return_valid0[3] & (return_kind0[3] == SEEDING) & return_info0[3][8];
  wire best_arrival0 = return_valid0[3] & (return_kind0[3] == SEEDING) & ~return_info0[3][8];
  wire best_arrival1 = return_valid1[3] & (return_kind1[3] == SEEDING) & ~return_info1[3][8];
  wire [127:0] best_data = best_arrival1 ? side_data1 : side_data0;

  // resume scan, also run behind the flood on idle bank cycles
  reg  [4:0]  scan_column;
  reg  [7:0]  scan_depth;
  reg  [4:0]  issue_column;
  reg  [4:0]  issue_word;
  reg         behind_inflight;

  wire        scan_end = scan_column == width;
  wire        issue_end = issue_column == width;
  wire        scan_return0 = return_valid0[3] & (return_kind0[3] == RESUME | return_kind0[3] == BEHIND);
  wire        scan_return1 = return_valid1[3] & (return_kind1[3] == RESUME | return_kind1[3] == BEHIND);
  wire        scan_return = scan_return0 | scan_return1;
  wire [1:0]  scan_return_kind = scan_return1 ? return_kind1[3] : return_kind0[3];
  wire [8:0]  scan_return_place = scan_return1 ? return_info1[3] : return_info0[3];
  wire [127:0] scan_data = scan_return1 ? side_data1 : side_data0;
  wire        scan_accept = scan_return & (scan_return_place == {scan_column[3:0], scan_depth[7:3]})
                          & ((scan_return_kind == RESUME) ? (phase == SCAN) & ~current_valid : (phase == FLOOD));

  reg  [7:0]  scan_open;
  reg  [2:0]  scan_lane;
  reg         scan_found;
  always @* begin : scan_search
    integer i;
    for (i = 0; i < 8; i = i + 1)
      scan_open[i] = ~scan_data[16 * i + 15] & (scan_data[16 * i + 12 +: 3] >= floor) & (i >= scan_depth[2:0]);
    scan_found = |scan_open;
    scan_lane = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (scan_open[i])
        scan_lane = i;
    end
  end

  // bank side requests, registered beside the unit
  reg         next_request0;
  reg         next_write0;
  reg  [7:0]  next_address0;
  reg         next_current0;
  reg  [1:0]  next_kind0;
  reg  [8:0]  next_info0;
  reg         next_request1;
  reg         next_write1;
  reg  [7:0]  next_address1;
  reg         next_current1;
  reg  [1:0]  next_kind1;
  reg  [8:0]  next_info1;
  reg         next_other;
  reg         current_written;
  reg         seed_read;
  reg         best_read;
  reg         scan_read;
  reg         behind_read;

  wire        current_side = current_place[5];
  wire        write_current = current_valid & current_write & (current_mask == 8'd0);

  always @* begin
    next_request0 = 1'b0;
    next_write0 = 1'b0;
    next_address0 = 8'd0;
    next_current0 = 1'b0;
    next_kind0 = FILL;
    next_info0 = 9'd0;
    next_request1 = 1'b0;
    next_write1 = 1'b0;
    next_address1 = 8'd0;
    next_current1 = 1'b0;
    next_kind1 = FILL;
    next_info1 = 9'd0;
    next_other = 1'b0;
    current_written = 1'b0;
    seed_read = 1'b0;
    best_read = 1'b0;
    scan_read = 1'b0;
    behind_read = 1'b0;

    if (write_back_valid[0]) begin
      next_request0 = 1'b1;
      next_write0 = 1'b1;
      next_address0 = write_back_address0;
    end else if (fetch_valid[0]) begin
      next_request0 = 1'b1;
      next_address0 = fetch_address0;
      next_info0 = {5'd0, fetch_line0};
    end
    if (write_back_valid[1]) begin
      next_request1 = 1'b1;
      next_write1 = 1'b1;
      next_address1 = write_back_address1;
    end else if (fetch_valid[1]) begin
      next_request1 = 1'b1;
      next_address1 = fetch_address1;
      next_info1 = {5'd0, fetch_line1};
    end

    if (write_current) begin
      current_written = 1'b1;
      if (current_side) begin
        next_request1 = 1'b1;
        next_write1 = 1'b1;
        next_address1 = {current_place[8:6], current_place[4:0]};
        next_current1 = 1'b1;
      end else begin
        next_request0 = 1'b1;
        next_write0 = 1'b1;
        next_address0 = {current_place[8:6], current_place[4:0]};
        next_current0 = 1'b1;
      end
    end else if (phase == SEED && column_seed && !seed_inflight && !waiting_valid && seed_issue != 6'd32) begin
      seed_read = 1'b1;
      next_request0 = 1'b1;
      next_address0 = {3'd0, seed_issue[4:0]};
      next_kind0 = SEEDING;
      next_info0 = {1'b1, 3'd0, seed_issue[4:0]};
      next_request1 = 1'b1;
      next_address1 = {3'd7, seed_issue[4:0]};
      next_kind1 = SEEDING;
      next_info1 = {1'b1, 3'd0, seed_issue[4:0]};
      next_other = 1'b1;
    end else if (phase == SEED && !column_seed && best_pending && !best_issued) begin
      best_read = 1'b1;
      if (best_column_held[0]) begin
        next_request1 = 1'b1;
        next_address1 = {best_column_held[3:1], best_depth_held[7:3]};
        next_kind1 = SEEDING;
      end else begin
        next_request0 = 1'b1;
        next_address0 = {best_column_held[3:1], best_depth_held[7:3]};
        next_kind0 = SEEDING;
      end
    end else if (phase == SCAN && !current_valid && !issue_end) begin
      scan_read = 1'b1;
      if (issue_column[0]) begin
        next_request1 = 1'b1;
        next_address1 = {issue_column[3:1], issue_word};
        next_kind1 = RESUME;
        next_info1 = {issue_column[3:0], issue_word};
      end else begin
        next_request0 = 1'b1;
        next_address0 = {issue_column[3:1], issue_word};
        next_kind0 = RESUME;
        next_info0 = {issue_column[3:0], issue_word};
      end
    end else if (phase == FLOOD && !behind_inflight && !scan_end) begin
      if (scan_column[0] && !next_request1) begin
        behind_read = 1'b1;
        next_request1 = 1'b1;
        next_address1 = {scan_column[3:1], scan_depth[7:3]};
        next_kind1 = BEHIND;
        next_info1 = {scan_column[3:0], scan_depth[7:3]};
      end else if (!scan_column[0] && !next_request0) begin
        behind_read = 1'b1;
        next_request0 = 1'b1;
        next_address0 = {scan_column[3:1], scan_depth[7:3]};
        next_kind0 = BEHIND;
        next_info0 = {scan_column[3:0], scan_depth[7:3]};
      end
    end
  end

  assign side_write_data0 = side_current[0] ? current_word : write_back_data0;
  assign side_write_data1 = side_current[1] ? current_word : write_back_data1;

  assign side_free = {(phase == FLOOD) & ~write_back_valid[1], (phase == FLOOD) & ~write_back_valid[0]};

  always @(posedge gated_clk) begin : side_registers
    integer i;
    if (core_rst) begin
      side_request <= 2'b00;
      side_write <= 2'b00;
      return_valid0 <= 4'd0;
      return_valid1 <= 4'd0;
    end else begin
      side_request <= {next_request1, next_request0};
      side_write <= {next_write1, next_write0};
      return_valid0 <= {return_valid0[2:0], next_request0 & ~next_write0};
      return_valid1 <= {return_valid1[2:0], next_request1 & ~next_write1};
    end
    side_address0 <= next_address0;
    side_address1 <= next_address1;
    side_current <= {next_current1, next_current0};
    side_other <= next_other;
    return_kind0[0] <= next_kind0;
    return_kind1[0] <= next_kind1;
    return_info0[0] <= next_info0;
    return_info1[0] <= next_info1;
    return_other <= {return_other[2:0], next_other};
    for (i = 1; i < 4; i = i + 1) begin
      return_kind0[i] <= return_kind0[i - 1];
      return_kind1[i] <= return_kind1[i - 1];
      return_info0[i] <= return_info0[i - 1];
      return_info1[i] <= return_info1[i - 1];
    end
  end

  // push buffer
  wire current_done = current_valid & (current_mask == 8'd0) & ~current_write;

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (seed_arrival && (current_valid && !current_done))
        waiting_valid <= 1'b1;
      else if (current_done)
        waiting_valid <= 1'b0;
      if (seed_arrival || best_arrival0 || best_arrival1 || scan_accept && scan_found && phase == SCAN)
        current_valid <= 1'b1;
      else if (current_done)
        current_valid <= waiting_valid;
    end
  end

  always @(posedge gated_clk) begin : push_buffer
    integer i;
    if (current_accept)
      current_mask[current_lane] <= 1'b0;
    if (current_written)
      current_write <= 1'b0;
    if (seed_arrival && (current_valid && !current_done)) begin
      waiting_word <= arrived_merged;
      waiting_mask <= arrived_seeds;
      waiting_quality <= arrived_quality;
      waiting_word_index <= return_info0[3][4:0];
    end else if (seed_arrival) begin
      current_kind <= 1'b0;
      current_word <= arrived_merged;
      current_mask <= arrived_seeds;
      current_quality <= arrived_quality;
      current_place <= {4'd0, return_info0[3][4:0]};
      current_write <= |arrived_seeds;
    end else if (best_arrival0 || best_arrival1) begin
      current_kind <= 1'b1;
      current_word <= best_data | (128'd1 << {best_depth_held[2:0], 4'hF});
      current_mask <= 8'd1 << best_depth_held[2:0];
      for (i = 0; i < 8; i = i + 1)
        current_quality[3 * i +: 3] <= best_data[16 * i + 12 +: 3];
      current_place <= {best_column_held, best_depth_held[7:3]};
      current_write <= 1'b1;
    end else if (scan_accept && scan_found && phase == SCAN) begin
      current_kind <= 1'b1;
      current_word <= scan_data | (128'd1 << {scan_lane, 4'hF});
      current_mask <= 8'd1 << scan_lane;
      for (i = 0; i < 8; i = i + 1)
        current_quality[3 * i +: 3] <= scan_data[16 * i + 12 +: 3];
      current_place <= {scan_column[3:0], scan_depth[7:3]};
      current_write <= 1'b1;
    end else if (current_done && waiting_valid) begin
      current_kind <= 1'b0;
      current_word <= waiting_word;
      current_mask <= waiting_mask;
      current_quality <= waiting_quality;
      current_place <= {4'd0, waiting_word_index};
      current_write <= |waiting_mask;
    end
  end

  // phases
  wire pipeline_empty = (t_count == 2'd0) & ~l_valid & ~c_valid;
  wire flood_end = (phase == FLOOD) & queue_empty & pipeline_empty;
  wire seed_words_done = column_seed & (seed_issue == 6'd32) & ~seed_inflight & ~current_valid & ~waiting_valid;
  wire best_done = ~column_seed & (~best_pending | best_issued & ~current_valid & ~best_waiting);

  always @(posedge gated_clk) begin
    if (core_rst) begin
      phase <= IDLE;
      tile_done <= 1'b0;
      floor_loaded <= 1'b0;
    end else begin
      tile_done <= 1'b0;
      floor_loaded <= tile_clear & tile_first;
      case (phase)
        IDLE: begin
          if (tile_start)
            phase <= SEED;
        end
        SEED: begin
          if (best_done)
            phase <= FLOOD;
        end
        FLOOD: begin
          if (flood_end && !current_valid)
            phase <= FLUSH;
        end
        FLUSH: begin
          if (flush_done && !behind_inflight)
            phase <= SCAN;
        end
        default: begin
          if (current_done)
            phase <= FLOOD;
          else if (scan_end && !current_valid) begin
            phase <= IDLE;
            tile_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear) begin
      column_seed <= ~tile_first;
      seed_issue <= 6'd0;
      seed_inflight <= 1'b0;
      seed_any <= 1'b0;
      best_pending <= tile_first & (best_quality >= entry_floor);
      best_issued <= 1'b0;
      best_waiting <= 1'b0;
    end else begin
      if (seed_read) begin
        seed_issue <= seed_issue + 6'd1;
        seed_inflight <= 1'b1;
      end else if (seed_arrival) begin
        seed_inflight <= 1'b0;
      end
      if (seed_arrival && arrived_seeds != 8'd0)
        seed_any <= 1'b1;
      if (seed_words_done) begin
        column_seed <= 1'b0;
        best_pending <= ~seed_any & (best_quality_held >= floor);
      end
      if (best_read) begin
        best_issued <= 1'b1;
        best_waiting <= 1'b1;
      end else if (best_arrival0 || best_arrival1) begin
        best_waiting <= 1'b0;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear) begin
      scan_column <= 5'd0;
      scan_depth <= 8'd0;
      issue_column <= 5'd0;
      issue_word <= 5'd0;
      behind_inflight <= 1'b0;
    end else begin
      if (behind_read)
        behind_inflight <= 1'b1;
      else if (scan_return && scan_return_kind == BEHIND)
        behind_inflight <= 1'b0;
      if (scan_accept) begin
        if (scan_found) begin
          scan_depth[2:0] <= scan_lane;
        end else begin
          scan_depth <= {scan_depth[7:3] + 5'd1, 3'd0};
          if (scan_depth[7:3] == 5'd31)
            scan_column <= scan_column + 5'd1;
        end
      end
      if (phase == FLUSH || scan_accept && scan_found && phase == SCAN) begin
        issue_column <= scan_column;
        issue_word <= scan_depth[7:3];
      end else if (scan_read) begin
        issue_word <= issue_word + 5'd1;
        if (issue_word == 5'd31)
          issue_column <= issue_column + 5'd1;
      end
    end
  end

endmodule

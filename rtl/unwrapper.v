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
  reg        flooding;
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
  reg [7:0]  floor_ok;

  always @(posedge gated_clk) begin : tile_context
    integer q;
    if (tile_start && phase == IDLE) begin
      pair <= tile_pair;
      width <= tile_width;
      best_column_held <= best_column;
      best_depth_held <= best_depth;
      best_quality_held <= best_quality;
    end
    if (tile_start && phase == IDLE && tile_first) begin
      floor <= entry_floor;
      for (q = 0; q < 8; q = q + 1)
        floor_ok[q] <= q >= entry_floor;
    end
  end

  // neighbours of a pixel {tile column, depth}: up, down, left, right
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

  // a word is ready when no line is named for it, or its line is ready
  function automatic lines_ready;
    input [47:0] lines;
    input [11:0] ready;
    integer n;
    begin
      lines_ready = 1'b1;
      for (n = 0; n < 4; n = n + 1) begin
        if (lines[12 * n +: 12] != 12'd0 && (lines[12 * n +: 12] & ready) == 12'd0)
          lines_ready = 1'b0;
      end
    end
  endfunction

  function automatic [11:0] line_union;
    input [47:0] lines;
    begin
      line_union = lines[11:0] | lines[23:12] | lines[35:24] | lines[47:36];
    end
  endfunction

  // unwrapped value of a popped pixel from its entry's reference and its own phase: the
  // step of the turn count is found in the line stage, the rest in the check stage
  // the thresholds are the reference less and plus half a turn, held with the sign bit
  // inverted so that an unsigned compare orders them
  // compared in groups of four bits from the top, so that no carry runs the full width
  function automatic below;
    input [12:0] a;
    input [12:0] b;
    reg [3:0] less;
    reg [3:1] equal;
    begin
      less[3] = a[12] < b[12];
      equal[3] = a[12] == b[12];
      less[2] = a[11:8] < b[11:8];
      equal[2] = a[11:8] == b[11:8];
      less[1] = a[7:4] < b[7:4];
      equal[1] = a[7:4] == b[7:4];
      less[0] = a[3:0] < b[3:0];
      below = less[3] | equal[3] & (less[2] | equal[2] & (less[1] | equal[1] & less[0]));
    end
  endfunction

  function automatic [1:0] unwrap_step;
    input [12:0] low;
    input [12:0] high;
    input [11:0] own;
    begin
      unwrap_step = {below({~own[11], own}, low), ~below({~own[11], own}, high)};
    end
  endfunction

  function automatic [19:0] unwrap_value;
    input [4:0]  reference;
    input [1:0]  step;
    input [11:0] own;
    reg [4:0]  turns;
    reg [2:0]  clamped_turns;
    reg        clamped;
    begin
      turns = {reference[4], reference[4:1]} + {4'd0, reference[0]};
      if (step[0])
        turns = turns - 5'd1;
      else if (step[1])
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
  wire        lookahead_valid;
  wire [11:0] lookahead_pixel0;
  wire [11:0] lookahead_pixel1;
  reg  [1:0]  append_request;
  reg  [7:0]  append_level0;
  reg  [7:0]  append_level1;
  reg         append_same;
  reg  [27:0] append_entry0;
  reg  [27:0] append_entry1;
  wire        append_commit;
  wire        append_seed;
  wire        append_ready;
  wire        append_ready_one;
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
    .lookahead_valid(lookahead_valid),
    .lookahead_pixel0(lookahead_pixel0),
    .lookahead_pixel1(lookahead_pixel1),
    .append_request(append_request),
    .append_level0(append_level0),
    .append_level1(append_level1),
    .append_same(append_same),
    .append_entry0(append_entry0),
    .append_entry1(append_entry1),
    .append_commit(append_commit),
    .append_seed(append_seed),
    .append_ready(append_ready),
    .append_ready_one(append_ready_one),
    .queue_request(queue_request),
    .queue_write(queue_write),
    .queue_address(queue_address),
    .queue_write_data(queue_write_data),
    .queue_read_data(queue_read_data)
  );

  reg         lookup_a_valid;
  reg  [39:0] lookup_a_words;
  reg         lookup_b_valid;
  reg  [39:0] lookup_b_words;
  wire        lookup_a_found;
  wire        lookup_a_ready;
  wire [47:0] lookup_a_lines;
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
  wire [3:0]  nibble_up;
  wire [3:0]  nibble_down;
  wire [3:0]  nibble_left;
  wire [3:0]  nibble_right;
  wire [3:0]  open_now;
  wire [11:0] own_phase;

  // line-read stage selects, one-hot
  reg  [11:0] l_own;
  reg  [11:0] l_up;
  reg  [11:0] l_down;
  reg  [11:0] l_left;
  reg  [11:0] l_right;
  reg  [7:0]  l_lane;
  reg  [7:0]  l_up_lane;
  reg  [7:0]  l_down_lane;

  // check stage marks, one-hot and already limited to the pushes made
  reg  [11:0] c_own;
  reg  [11:0] c_up;
  reg  [11:0] c_down;
  reg  [11:0] c_left;
  reg  [11:0] c_right;
  reg  [3:0]  c_allowed;
  reg  [7:0]  c_lane;
  reg  [7:0]  c_up_lane;
  reg  [7:0]  c_down_lane;
  wire [2:0]  c_turns;

  unwrap_cache u_cache (
    .clk(gated_clk),
    .core_rst(core_rst),
    .clear(tile_clear | (phase == FLUSH) & flush_done),
    .lookup_a_valid(lookup_a_valid),
    .lookup_a_words(lookup_a_words),
    .lookup_b_valid(lookup_b_valid),
    .lookup_b_words(lookup_b_words),
    .lookup_a_found(lookup_a_found),
    .lookup_a_ready(lookup_a_ready),
    .lookup_a_lines(lookup_a_lines),
    .floor_ok(floor_ok),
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
    .mark_own(c_own),
    .mark_lane(c_lane),
    .mark_turns(c_turns),
    .mark_up(c_allowed[0] ? c_up : 12'd0),
    .mark_up_lane(c_up_lane),
    .mark_down(c_allowed[1] ? c_down : 12'd0),
    .mark_down_lane(c_down_lane),
    .mark_left(c_allowed[2] ? c_left : 12'd0),
    .mark_right(c_allowed[3] ? c_right : 12'd0),
    .read_own(l_own),
    .read_lane(l_lane),
    .read_up(l_up),
    .read_up_lane(l_up_lane),
    .read_down(l_down),
    .read_down_lane(l_down_lane),
    .read_left(l_left),
    .read_right(l_right),
    .nibble_up(nibble_up),
    .nibble_down(nibble_down),
    .nibble_left(nibble_left),
    .nibble_right(nibble_right),
    .open_now(open_now),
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
  reg  [27:0]  t_entry [0:1];
  reg  [1:0]   t_found;
  reg  [47:0]  t_lines [0:1];
  reg          t_head;
  reg          l_valid;
  reg          l_free;
  reg  [11:0]  l_pixel;
  reg  [4:0]   l_reference;
  reg  [12:0]  l_step_low;
  reg  [12:0]  l_step_high;
  reg  [3:0]   l_neighbours;
  reg          c_valid;
  reg          c_first;
  reg          c_second;
  reg  [4:0]   c_reference;
  reg  [11:0]  c_phase;
  reg  [1:0]   c_step;
  reg  [11:0]  c_lines;
  reg  [2:0]   c_candidates;
  reg  [3:0]   c_room;
  reg  [11:0]  live;
  reg  [12:0]  popped;

  // pushes in pairs: the first two in neighbour order, then the rest
  reg  [1:0]   c_rest_valid;
  reg  [7:0]   c_rest_level0;
  reg  [7:0]   c_rest_level1;
  reg          c_rest_same;
  reg  [11:0]  c_rest_pixel0;
  reg  [11:0]  c_rest_pixel1;

  // the append command: a pair of the check stage, or one seed push
  reg  [1:0]   push_valid;
  reg  [7:0]   push_level0;
  reg  [7:0]   push_level1;
  reg          push_same;
  reg  [11:0]  push_pixel0;
  reg  [11:0]  push_pixel1;
  reg  [15:0]  push_value;
  reg          push_check;

  // tag stage: two places with the older at t_head, which the lookup serves until found
  wire       t_other = ~t_head;
  wire       target_head = t_valid[t_head] & ~t_found[t_head];
  wire       target_other = ~target_head & t_valid[t_other] & ~t_found[t_other];
  wire       target_any = target_head | target_other;
  wire       target_place = target_head ? t_head : t_other;
  wire [27:0] head_entry = t_entry[t_head];
  wire [47:0] lines_now = t_found[t_head] ? t_lines[t_head] : lookup_a_lines;
  wire       ready_head = t_valid[t_head] & (t_found[t_head] ? lines_ready(t_lines[t_head], line_ready)
                                                          : target_head & lookup_a_found & lookup_a_ready);

  // check stage: one unwrapped value for all pushes of the pop
  wire [19:0] c_unwrap = unwrap_value(c_reference, c_step, c_phase);
  wire [15:0] c_unwrapped = c_unwrap[15:0];
  assign c_turns = c_unwrap[18:16];

  wire        c_accept = c_valid & ((push_valid == 2'b00) | append_ready);
  wire        c_more = ~c_second & (c_rest_valid != 2'b00);
  wire        c_done = c_accept & ~c_more;

  assign mark_enable = c_valid & c_first;
  assign append_commit = c_valid & c_first;

  // seed, best-pixel and resume pushes go through one word buffer
  reg          current_valid;
  reg          current_kind;
  reg  [127:0] current_word;
  reg  [7:0]   current_mark;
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

  wire [14:0] current_pixel = current_word[16 * current_lane +: 15];
  wire [2:0]  current_level = current_quality[3 * current_lane +: 3];
  wire [15:0] current_reference = current_kind
                                ? {{4{current_pixel[11]}}, current_pixel[11:0]}
                                : {{current_pixel[14], current_pixel[14:12]} - {3'd0, current_pixel[11]}, current_pixel[11:0]};
  wire        seed_accept = ~c_valid & push_valid[0] & append_ready_one;
  wire        seed_load = ~c_valid & current_valid & (current_mask != 8'd0) & (~push_valid[0] | seed_accept);
  wire        current_pushed = (current_mask == 8'd0) & ~push_valid[0];

  assign append_seed = ~push_check;

  // append port
  always @* begin
    append_request = push_valid;
    append_level0 = push_level0;
    append_level1 = push_level1;
    append_same = push_same;
    append_entry0 = {push_pixel0, push_check ? c_unwrapped : push_value};
    append_entry1 = {push_pixel1, c_unwrapped};
  end

  // selection
  wire [1:0] t_count = {1'b0, t_valid[0]} + {1'b0, t_valid[1]};
  wire       t_to_l = ready_head & ~l_valid;
  wire       l_to_c = l_valid & ~c_valid;
  assign previous_done = (t_count == 2'd0) & ~l_valid;
  assign select_enable = flooding & ~c_valid & ({1'b0, t_count} + {2'b00, l_valid} <= 3'd1) & ~write_busy;
  wire       s_fire = select_enable & select_ready;

  // line-read stage: candidates and the push order. The room left in the queue limits
  // the later pushes outside the order logic.
  wire [15:0] l_nibbles = {nibble_right, nibble_left, nibble_down, nibble_up};
  reg  [3:0]  l_candidate;
  reg  [3:0]  l_allowed;
  reg  [2:0]  l_before [0:3];
  reg  [3:0]  l_room;
  reg  [7:0]  l_level [0:3];
  reg  [5:0]  l_equal;

  always @* begin : candidates
    integer i;
    l_room[0] = 1'b1;
    l_room[1] = live <= 12'd2047;
    l_room[2] = live <= 12'd2046;
    l_room[3] = live <= 12'd2045;
    for (i = 0; i < 4; i = i + 1) begin
      l_candidate[i] = l_neighbours[i] & open_now[i];
      l_level[i] = 8'd1 << l_nibbles[4 * i +: 3];
    end
    l_equal[0] = l_nibbles[2:0] == l_nibbles[6:4];
    l_equal[1] = l_nibbles[2:0] == l_nibbles[10:8];
    l_equal[2] = l_nibbles[2:0] == l_nibbles[14:12];
    l_equal[3] = l_nibbles[6:4] == l_nibbles[10:8];
    l_equal[4] = l_nibbles[6:4] == l_nibbles[14:12];
    l_equal[5] = l_nibbles[10:8] == l_nibbles[14:12];
    l_before[0] = 3'd0;
    for (i = 1; i < 4; i = i + 1)
      l_before[i] = l_before[i - 1] + {2'b00, l_candidate[i - 1]};
    for (i = 0; i < 4; i = i + 1)
      l_allowed[i] = l_candidate[i] & l_room[l_before[i][1:0]];
  end

  wire [2:0] l_candidate_total = l_before[3] + {2'b00, l_candidate[3]};

  // push k of the pop is candidate order_index[k], and pushes past the room are dropped
  reg [1:0]  order_index [0:3];
  reg [3:0]  order_valid;
  always @* begin : push_order
    integer i;
    integer k;
    for (k = 0; k < 4; k = k + 1) begin
      order_index[k] = 2'd0;
      order_valid[k] = 1'b0;
    end
    k = 0;
    for (i = 0; i < 4; i = i + 1) begin
      if (l_candidate[i]) begin
        order_index[k] = i;
        order_valid[k] = 1'b1;
        k = k + 1;
      end
    end
  end

  // whether two neighbours, given in order, have one quality
  function automatic pair_equal;
    input [1:0] first;
    input [1:0] second;
    input [5:0] equal;
    begin
      case ({first, second})
        4'b0001: pair_equal = equal[0];
        4'b0010: pair_equal = equal[1];
        4'b0011: pair_equal = equal[2];
        4'b0110: pair_equal = equal[3];
        4'b0111: pair_equal = equal[4];
        4'b1011: pair_equal = equal[5];
        default: pair_equal = 1'b0;
      endcase
    end
  endfunction

  // hints: the next word of a pop that follows its predecessor down or up a column. A
  // pop's pushes give none, since their lookups would take port B from the queue heads.
  reg  [11:0] hint [0:1];
  reg  [1:0]  hint_count;
  reg  [11:0] latest_pixel;
  reg  [11:0] last_pixel;
  reg         latest_valid;
  reg         last_valid;
  reg         latest_new;

  wire        same_column = last_valid & (last_pixel[11:8] == latest_pixel[11:8]);
  wire        going_down = same_column & (last_pixel[7:0] + 8'd1 == latest_pixel[7:0]) & (latest_pixel[7:3] != 5'd31);
  wire        going_up = same_column & (last_pixel[7:0] - 8'd1 == latest_pixel[7:0]) & (latest_pixel[7:3] != 5'd0);
  wire        stream_hint = latest_new & (going_down | going_up);
  wire [11:0] stream_hint_pixel = {latest_pixel[11:8], going_down ? latest_pixel[7:3] + 5'd1 : latest_pixel[7:3] - 5'd1, 3'd4};

  wire        hint_any = hint_count != 2'd0;
  wire        hint_take = flooding & hint_any;
  wire [2:0]  hint_total = {1'b0, hint_count} - {2'd0, hint_take} + {2'd0, stream_hint};
  reg         head_turn;
  wire        head_any = lookahead_valid;

  // words of every lookup source, formed before the choice between them
  wire [39:0] words_entry0 = words_of(t_entry[0][27:16], width);
  wire [39:0] words_entry1 = words_of(t_entry[1][27:16], width);
  wire [39:0] words_look0 = words_of(lookahead_pixel0, width);
  wire [39:0] words_look1 = words_of(lookahead_pixel1, width);
  wire [39:0] words_head0 = head_turn ? words_look1 : words_look0;
  wire [39:0] words_head1 = head_turn ? words_look0 : words_look1;
  wire [39:0] words_hint = words_of(hint[0], width);

  always @* begin
    lookup_a_valid = flooding & (target_any | head_any);
    lookup_a_words = target_any ? (target_place ? words_entry1 : words_entry0) : words_head0;
    lookup_b_valid = flooding & (hint_any | head_any);
    lookup_b_words = hint_any ? words_hint : target_any ? words_head0 : words_head1;
  end

  wire head_used = flooding & head_any & (~target_any | ~hint_take);

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear) begin
      hint_count <= 2'd0;
      head_turn <= 1'b0;
      latest_valid <= 1'b0;
      last_valid <= 1'b0;
      latest_new <= 1'b0;
    end else begin
      if (head_used)
        head_turn <= ~head_turn;
      latest_new <= s_fire;
      if (s_fire) begin
        latest_valid <= 1'b1;
        last_valid <= latest_valid;
      end
      if (!flooding) begin
        latest_valid <= 1'b0;
        last_valid <= 1'b0;
      end
      hint_count <= (hint_total > 3'd2) ? 2'd2 : hint_total[1:0];
    end
    if (s_fire) begin
      latest_pixel <= select_entry[27:16];
      last_pixel <= latest_pixel;
    end
  end

  // two hints, newest on top
  wire [11:0] hint_left = hint_take ? hint[1] : hint[0];

  always @(posedge gated_clk) begin
    if (stream_hint) begin
      hint[0] <= stream_hint_pixel;
      hint[1] <= hint_left;
    end else if (hint_take) begin
      hint[0] <= hint[1];
    end
  end

  // lines that must stay put: those of every pop past selection
  assign protect = (t_valid[0] & t_found[0] ? line_union(t_lines[0]) : 12'd0)
                 | (t_valid[1] & t_found[1] ? line_union(t_lines[1]) : 12'd0)
                 | (l_valid ? l_own | l_up | l_down | l_left | l_right : 12'd0)
                 | (c_valid ? c_lines : 12'd0);

  // a new pop takes the free place: the head's when the stage is empty
  wire       t_write_place = t_valid[t_head] ? t_other : t_head;
  wire [1:0] t_write = {2{s_fire}} & {t_write_place, ~t_write_place};
  wire [1:0] t_target = {2{target_any & lookup_a_found}} & {target_place, ~target_place};
  wire [1:0] t_leave = {2{t_to_l}} & {t_head, ~t_head};

  // pipeline registers
  always @(posedge gated_clk) begin
    if (core_rst || tile_clear) begin
      t_valid <= 2'b00;
      t_found <= 2'b00;
      t_head <= 1'b0;
      l_valid <= 1'b0;
      l_free <= 1'b1;
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_second <= 1'b0;
      push_valid <= 2'b00;
    end else begin
      t_valid <= t_valid & ~t_leave | t_write;
      t_found <= (t_found | t_target) & ~t_write;
      if (t_to_l)
        t_head <= t_other;
      if (t_to_l) begin
        l_valid <= 1'b1;
        l_free <= 1'b0;
      end else if (l_to_c) begin
        l_valid <= 1'b0;
        l_free <= 1'b1;
      end
      c_first <= l_to_c;
      if (l_to_c)
        c_valid <= 1'b1;
      else if (c_done)
        c_valid <= 1'b0;
      if (l_to_c)
        c_second <= 1'b0;
      else if (c_accept)
        c_second <= 1'b1;
      if (l_to_c)
        push_valid <= {order_valid[1] & l_room[1], order_valid[0]};
      else if (c_accept)
        push_valid <= c_more ? c_rest_valid : 2'b00;
      else if (seed_load)
        push_valid <= 2'b01;
      else if (seed_accept)
        push_valid <= 2'b00;
    end
  end

  wire [2:0] t_lane = head_entry[18:16];
  wire [7:0] t_lane_onehot = 8'd1 << t_lane;

  // the line stage loads whenever it is empty, and its valid bit says whether a pop
  // came. An inverted copy of that bit drives the loads to keep its fanout small.
  always @(posedge gated_clk) begin : stage_data
    integer k;
    for (k = 0; k < 2; k = k + 1) begin
      if (t_write[k])
        t_entry[k] <= select_entry;
      if (t_target[k])
        t_lines[k] <= lookup_a_lines;
    end
    if (l_free) begin
      l_pixel <= head_entry[27:16];
      l_reference <= head_entry[15:11];
      l_step_low <= {head_entry[11], head_entry[11:0]} + 13'd2048;
      l_step_high <= {head_entry[11], head_entry[11:0]} + 13'd6144;
      l_neighbours <= neighbour_flags(head_entry[27:16], width);
      l_own <= lines_now[11:0];
      l_up <= (t_lane == 3'd0) ? lines_now[23:12] : lines_now[11:0];
      l_down <= (t_lane == 3'd7) ? lines_now[23:12] : lines_now[11:0];
      l_left <= lines_now[35:24];
      l_right <= lines_now[47:36];
      l_lane <= t_lane_onehot;
      l_up_lane <= {t_lane_onehot[0], t_lane_onehot[7:1]};
      l_down_lane <= {t_lane_onehot[6:0], t_lane_onehot[7]};
    end
    if (l_to_c) begin
      c_reference <= l_reference;
      c_phase <= own_phase;
      c_step <= unwrap_step(l_step_low, l_step_high, own_phase);
      c_lines <= l_own | l_up | l_down | l_left | l_right;
      c_own <= l_own;
      c_up <= l_up;
      c_down <= l_down;
      c_left <= l_left;
      c_right <= l_right;
      c_allowed <= l_allowed;
      c_lane <= l_lane;
      c_up_lane <= l_up_lane;
      c_down_lane <= l_down_lane;
      c_candidates <= l_candidate_total;
      c_room <= l_room;
      c_rest_valid <= {order_valid[3] & l_room[3], order_valid[2] & l_room[2]};
      c_rest_level0 <= l_level[order_index[2]];
      c_rest_level1 <= l_level[order_index[3]];
      c_rest_same <= pair_equal(order_index[2], order_index[3], l_equal);
      c_rest_pixel0 <= neighbour_pixel(l_pixel, order_index[2]);
      c_rest_pixel1 <= neighbour_pixel(l_pixel, order_index[3]);
    end
    if (l_to_c) begin
      push_check <= 1'b1;
      push_level0 <= l_level[order_index[0]];
      push_level1 <= l_level[order_index[1]];
      push_same <= pair_equal(order_index[0], order_index[1], l_equal);
      push_pixel0 <= neighbour_pixel(l_pixel, order_index[0]);
      push_pixel1 <= neighbour_pixel(l_pixel, order_index[1]);
    end else if (c_accept && c_more) begin
      push_level0 <= c_rest_level0;
      push_level1 <= c_rest_level1;
      push_same <= c_rest_same;
      push_pixel0 <= c_rest_pixel0;
      push_pixel1 <= c_rest_pixel1;
    end else if (seed_load) begin
      push_check <= 1'b0;
      push_level0 <= 8'd1 << current_level;
      push_level1 <= 8'd0;
      push_same <= 1'b0;
      push_pixel0 <= {current_place, current_lane};
      push_value <= current_reference;
    end
  end

  // queue occupancy and the status counts: the room allows the first one to four pushes
  wire [2:0]  c_room_total = {2'b00, c_room[0]} + {2'b00, c_room[1]} + {2'b00, c_room[2]} + {2'b00, c_room[3]};
  wire [2:0]  c_pushes = (c_candidates > c_room_total) ? c_room_total : c_candidates;
  wire [2:0]  c_drops = c_candidates - c_pushes;
  wire [16:0] drops_sum = {1'b0, queue_drops} + {14'd0, c_drops};
  wire [16:0] clamp_sum = {1'b0, clamp_count} + {16'd0, c_unwrap[19]};

  always @(posedge gated_clk) begin
    if (core_rst) begin
      queue_drops <= 16'd0;
      clamp_count <= 16'd0;
    end else if (c_valid && c_first) begin
      queue_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      clamp_count <= clamp_sum[16] ? 16'hFFFF : clamp_sum[15:0];
    end
  end

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear)
      popped <= 13'd0;
    else if (c_valid && c_first)
      popped <= popped + 13'd1;
  end

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear)
      live <= 12'd0;
    else if (c_valid && c_first)
      live <= live + {9'd0, c_pushes} - 12'd1;
    else if (seed_accept)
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
  genvar g;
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

  // the scan behind the flood moves on to later columns while the resume position waits
  // on an open pixel, and keeps for each column the first word not yet seen closed. A
  // pixel never opens again, so the resume scan skips those words.
  reg  [4:0]  behind_column;
  reg  [4:0]  column_word [0:15];
  reg  [15:0] column_done;

  // a tile whose every pixel has been popped holds no open pixel, so its scan ends at once
  wire        all_popped = popped == {width, 8'd0};
  wire        scan_end = (scan_column == width) | all_popped;
  wire        issue_end = (issue_column == width) | all_popped;
  wire        behind_at_scan = behind_column <= scan_column;
  wire [3:0]  behind_place_column = behind_at_scan ? scan_column[3:0] : behind_column[3:0];
  wire [4:0]  behind_word = behind_at_scan ? scan_depth[7:3] : column_word[behind_column[3:0]];
  wire        behind_skip = ~behind_at_scan & column_done[behind_column[3:0]];
  wire [4:0]  behind_after = {1'b0, behind_place_column} + 5'd1;
  wire [4:0]  behind_next = (behind_after == width) ? scan_column : behind_after;
  wire [4:0]  scan_next_word = column_word[scan_column[3:0] + 4'd1];
  wire [4:0]  issue_next_word = column_word[issue_column[3:0] + 4'd1];
  wire        scan_return0 = return_valid0[3] & (return_kind0[3] == RESUME | return_kind0[3] == BEHIND);
  wire        scan_return1 = return_valid1[3] & (return_kind1[3] == RESUME | return_kind1[3] == BEHIND);
  wire        scan_return = scan_return0 | scan_return1;
  wire [1:0]  scan_return_kind = scan_return1 ? return_kind1[3] : return_kind0[3];
  wire [8:0]  scan_return_place = scan_return1 ? return_info1[3] : return_info0[3];
  wire [127:0] scan_data = scan_return1 ? side_data1 : side_data0;
  wire        scan_own = (scan_return_kind == RESUME) | behind_at_scan;
  wire [8:0]  scan_place = scan_own ? {scan_column[3:0], scan_depth[7:3]} : {behind_place_column, behind_word};
  wire        scan_accept = scan_return & (scan_return_place == scan_place)
                          & ((scan_return_kind == RESUME) ? (phase == SCAN) & ~current_valid : flooding);
  wire        scan_moves = scan_accept & scan_own;
  wire        ahead_accept = scan_accept & ~scan_own;

  reg  [7:0]  scan_open;
  reg  [2:0]  scan_lane;
  reg         scan_found;
  always @* begin : scan_search
    integer i;
    for (i = 0; i < 8; i = i + 1)
      scan_open[i] = ~scan_data[16 * i + 15] & floor_ok[scan_data[16 * i + 12 +: 3]] & (~scan_own | i >= scan_depth[2:0]);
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

  // requests other than the flood's write-backs and fetches, which come first. Only the
  // read behind the flood can meet them, because the rest belong to other phases.
  reg         other_request0;
  reg         other_write0;
  reg  [7:0]  other_address0;
  reg  [1:0]  other_kind0;
  reg  [8:0]  other_info0;
  reg         other_request1;
  reg         other_write1;
  reg  [7:0]  other_address1;
  reg  [1:0]  other_kind1;
  reg  [8:0]  other_info1;
  reg         behind_want;

  always @* begin
    other_request0 = 1'b0;
    other_write0 = 1'b0;
    other_address0 = 8'd0;
    other_kind0 = FILL;
    other_info0 = 9'd0;
    other_request1 = 1'b0;
    other_write1 = 1'b0;
    other_address1 = 8'd0;
    other_kind1 = FILL;
    other_info1 = 9'd0;
    next_current0 = 1'b0;
    next_current1 = 1'b0;
    next_other = 1'b0;
    current_written = 1'b0;
    seed_read = 1'b0;
    best_read = 1'b0;
    scan_read = 1'b0;
    behind_want = 1'b0;

    if (write_current) begin
      current_written = 1'b1;
      if (current_side) begin
        other_request1 = 1'b1;
        other_write1 = 1'b1;
        other_address1 = {current_place[8:6], current_place[4:0]};
        next_current1 = 1'b1;
      end else begin
        other_request0 = 1'b1;
        other_write0 = 1'b1;
        other_address0 = {current_place[8:6], current_place[4:0]};
        next_current0 = 1'b1;
      end
    end else if (phase == SEED && column_seed && !seed_inflight && !waiting_valid && seed_issue != 6'd32) begin
      seed_read = 1'b1;
      other_request0 = 1'b1;
      other_address0 = {3'd0, seed_issue[4:0]};
      other_kind0 = SEEDING;
      other_info0 = {1'b1, 3'd0, seed_issue[4:0]};
      other_request1 = 1'b1;
      other_address1 = {3'd7, seed_issue[4:0]};
      other_kind1 = SEEDING;
      other_info1 = {1'b1, 3'd0, seed_issue[4:0]};
      next_other = 1'b1;
    end else if (phase == SEED && !column_seed && best_pending && !best_issued) begin
      best_read = 1'b1;
      if (best_column_held[0]) begin
        other_request1 = 1'b1;
        other_address1 = {best_column_held[3:1], best_depth_held[7:3]};
        other_kind1 = SEEDING;
      end else begin
        other_request0 = 1'b1;
        other_address0 = {best_column_held[3:1], best_depth_held[7:3]};
        other_kind0 = SEEDING;
      end
    end else if (phase == SCAN && !current_valid && !issue_end) begin
      scan_read = 1'b1;
      if (issue_column[0]) begin
        other_request1 = 1'b1;
        other_address1 = {issue_column[3:1], issue_word};
        other_kind1 = RESUME;
        other_info1 = {issue_column[3:0], issue_word};
      end else begin
        other_request0 = 1'b1;
        other_address0 = {issue_column[3:1], issue_word};
        other_kind0 = RESUME;
        other_info0 = {issue_column[3:0], issue_word};
      end
    end else if (flooding && !behind_inflight && !scan_end && !behind_skip) begin
      behind_want = 1'b1;
      if (behind_place_column[0]) begin
        other_request1 = 1'b1;
        other_address1 = {behind_place_column[3:1], behind_word};
        other_kind1 = BEHIND;
        other_info1 = {behind_place_column, behind_word};
      end else begin
        other_request0 = 1'b1;
        other_address0 = {behind_place_column[3:1], behind_word};
        other_kind0 = BEHIND;
        other_info0 = {behind_place_column, behind_word};
      end
    end
  end

  wire [1:0] flood_side = write_back_valid | fetch_valid;

  always @* begin
    behind_read = behind_want & ~(behind_place_column[0] ? flood_side[1] : flood_side[0]);
    if (write_back_valid[0]) begin
      next_request0 = 1'b1;
      next_write0 = 1'b1;
      next_address0 = write_back_address0;
      next_kind0 = FILL;
      next_info0 = 9'd0;
    end else if (fetch_valid[0]) begin
      next_request0 = 1'b1;
      next_write0 = 1'b0;
      next_address0 = fetch_address0;
      next_kind0 = FILL;
      next_info0 = {5'd0, fetch_line0};
    end else begin
      next_request0 = other_request0;
      next_write0 = other_write0;
      next_address0 = other_address0;
      next_kind0 = other_kind0;
      next_info0 = other_info0;
    end
    if (write_back_valid[1]) begin
      next_request1 = 1'b1;
      next_write1 = 1'b1;
      next_address1 = write_back_address1;
      next_kind1 = FILL;
      next_info1 = 9'd0;
    end else if (fetch_valid[1]) begin
      next_request1 = 1'b1;
      next_write1 = 1'b0;
      next_address1 = fetch_address1;
      next_kind1 = FILL;
      next_info1 = {5'd0, fetch_line1};
    end else begin
      next_request1 = other_request1;
      next_write1 = other_write1;
      next_address1 = other_address1;
      next_kind1 = other_kind1;
      next_info1 = other_info1;
    end
  end

  // a best or resume pixel is marked queued as its word is written back
  reg [127:0] current_marked;
  always @* begin : mark_current
    integer i;
    current_marked = current_word;
    for (i = 0; i < 8; i = i + 1)
      current_marked[16 * i + 15] = current_word[16 * i + 15] | current_mark[i];
  end

  assign side_write_data0 = side_current[0] ? current_marked : write_back_data0;
  assign side_write_data1 = side_current[1] ? current_marked : write_back_data1;

  assign side_free = {flooding & ~write_back_valid[1], flooding & ~write_back_valid[0]};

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
  wire current_done = current_valid & current_pushed & ~current_write;
  wire current_open = ~current_valid | current_done;

  always @(posedge gated_clk) begin
    if (core_rst || tile_clear) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (seed_arrival && !current_open)
        waiting_valid <= 1'b1;
      else if (current_done)
        waiting_valid <= 1'b0;
      if (seed_arrival || best_arrival0 || best_arrival1 || scan_moves && scan_found && phase == SCAN)
        current_valid <= 1'b1;
      else if (current_done)
        current_valid <= waiting_valid;
    end
  end

  // the word loads whenever the buffer is free, and the valid bit says whether
  // anything came
  always @(posedge gated_clk) begin : push_buffer
    integer i;
    if (seed_load)
      current_mask[current_lane] <= 1'b0;
    if (current_written)
      current_write <= 1'b0;
    if (seed_arrival && !current_open) begin
      waiting_word <= arrived_merged;
      waiting_mask <= arrived_seeds;
      waiting_quality <= arrived_quality;
      waiting_word_index <= return_info0[3][4:0];
    end
    if (current_open) begin
      if (current_done && waiting_valid) begin
        current_kind <= 1'b0;
        current_word <= waiting_word;
        current_quality <= waiting_quality;
        current_place <= {4'd0, waiting_word_index};
      end else if (seed_arrival) begin
        current_kind <= 1'b0;
        current_word <= arrived_merged;
        current_quality <= arrived_quality;
        current_place <= {4'd0, return_info0[3][4:0]};
      end else if (best_arrival0 || best_arrival1) begin
        current_kind <= 1'b1;
        current_word <= best_data;
        for (i = 0; i < 8; i = i + 1)
          current_quality[3 * i +: 3] <= best_data[16 * i + 12 +: 3];
        current_place <= {best_column_held, best_depth_held[7:3]};
      end else begin
        current_kind <= 1'b1;
        current_word <= scan_data;
        for (i = 0; i < 8; i = i + 1)
          current_quality[3 * i +: 3] <= scan_data[16 * i + 12 +: 3];
        current_place <= {scan_column[3:0], scan_depth[7:3]};
      end
    end
    if (seed_arrival && current_open) begin
      current_mark <= 8'd0;
      current_mask <= arrived_seeds;
      current_write <= |arrived_seeds;
    end else if (best_arrival0 || best_arrival1) begin
      current_mark <= 8'd1 << best_depth_held[2:0];
      current_mask <= 8'd1 << best_depth_held[2:0];
      current_write <= 1'b1;
    end else if (scan_moves && phase == SCAN) begin
      current_mark <= 8'd1 << scan_lane;
      current_mask <= 8'd1 << scan_lane;
      current_write <= 1'b1;
    end else if (current_done && waiting_valid) begin
      current_mark <= 8'd0;
      current_mask <= waiting_mask;
      current_write <= |waiting_mask;
    end
  end

  // phases
  wire pipeline_empty = (t_count == 2'd0) & ~l_valid & ~c_valid;
  wire flood_end = flooding & queue_empty & pipeline_empty;
  wire seed_words_done = column_seed & (seed_issue == 6'd32) & ~seed_inflight & ~current_valid & ~waiting_valid;
  wire best_done = ~column_seed & (~best_pending | best_issued & ~current_valid & ~best_waiting);

  always @(posedge gated_clk) begin
    if (core_rst) begin
      phase <= IDLE;
      flooding <= 1'b0;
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
          if (best_done) begin
            phase <= FLOOD;
            flooding <= 1'b1;
          end
        end
        FLOOD: begin
          if (flood_end && !current_valid) begin
            phase <= FLUSH;
            flooding <= 1'b0;
          end
        end
        FLUSH: begin
          if (flush_done && !behind_inflight)
            phase <= SCAN;
        end
        default: begin
          if (current_done) begin
            phase <= FLOOD;
            flooding <= 1'b1;
          end else if (scan_end && !current_valid) begin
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

  always @(posedge gated_clk) begin : scan_state
    integer c;
    if (core_rst || tile_clear) begin
      scan_column <= 5'd0;
      scan_depth <= 8'd0;
      issue_column <= 5'd0;
      issue_word <= 5'd0;
      behind_inflight <= 1'b0;
      behind_column <= 5'd0;
      column_done <= 16'd0;
      for (c = 0; c < 16; c = c + 1)
        column_word[c] <= 5'd0;
    end else begin
      if (behind_read)
        behind_inflight <= 1'b1;
      else if (scan_return && scan_return_kind == BEHIND)
        behind_inflight <= 1'b0;

      // resume position
      if (scan_moves) begin
        if (scan_found) begin
          scan_depth[2:0] <= scan_lane;
        end else if (scan_depth[7:3] == 5'd31) begin
          scan_column <= scan_column + 5'd1;
          scan_depth <= {scan_next_word, 3'd0};
        end else begin
          scan_depth <= {scan_depth[7:3] + 5'd1, 3'd0};
        end
      end

      // later columns
      if (ahead_accept && !scan_found) begin
        if (behind_word == 5'd31)
          column_done[behind_column[3:0]] <= 1'b1;
        else
          column_word[behind_column[3:0]] <= behind_word + 5'd1;
      end
      if (flooding && (behind_skip && !behind_inflight || scan_accept && scan_found
                       || ahead_accept && behind_word == 5'd31))
        behind_column <= behind_next;

      if (phase == FLUSH || scan_moves && scan_found && phase == SCAN) begin
        issue_column <= scan_column;
        issue_word <= scan_depth[7:3];
      end else if (scan_read) begin
        if (issue_word == 5'd31) begin
          issue_column <= issue_column + 5'd1;
          issue_word <= issue_next_word;
        end else begin
          issue_word <= issue_word + 5'd1;
        end
      end
    end
  end

endmodule

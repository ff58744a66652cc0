module quality_queue (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        clear,

  input  wire        select_enable,
  input  wire        previous_done,
  output wire        select_ready,
  output wire [27:0] select_entry,
  output wire        queue_empty,
  output reg         write_busy,

  output reg         lookahead_valid,
  output reg  [11:0] lookahead_pixel0,
  output reg  [11:0] lookahead_pixel1,

  input  wire [1:0]  append_request,
  input  wire [7:0]  append_level0,
  input  wire [7:0]  append_level1,
  input  wire        append_same,
  input  wire [27:0] append_entry0,
  input  wire [27:0] append_entry1,
  input  wire        append_commit,
  input  wire        append_seed,
  output wire        append_ready,
  output wire        append_ready_one,

  output reg         queue_request,
  output reg         queue_write,
  output reg  [10:0] queue_address,
  output reg  [38:0] queue_write_data,
  input  wire [38:0] queue_read_data
);

  // three chains a level, chain 3*level+side; a head in flops, the middle in the
  // queue macro, the last entry in flops until its successor is known
  reg [23:0] head_valid;
  reg [27:0] head_entry [0:23];
  reg [23:0] inflight;
  reg [23:0] tail_valid;
  reg [27:0] tail_entry [0:23];
  reg [10:0] tail_slot [0:23];
  reg [10:0] link [0:23];

  // a chain is single when its tail is its only entry past the head, and held while
  // the write of its first entry in the macro waits in the write buffer
  reg [23:0] single;
  reg [23:0] held;

  reg [7:0]  older;
  reg [2:0]  push_side [0:7];
  reg [2:0]  pop_side [0:7];

  // free slots: a never-used count, a stack of recent frees, a list in the macro
  reg [10:0] buffer_slot [0:11];
  reg [3:0]  buffer_count;
  reg [11:0] unused;
  reg [10:0] free_head;
  reg [11:0] free_count;
  reg        free_reading;

  // queue macro writes wait in a ring of ten, and reads of a chain go first
  reg [10:0] write_slot [0:9];
  reg [38:0] write_word [0:9];
  reg [9:0]  write_valid;
  reg [9:0]  write_watch;
  reg [4:0]  write_chain [0:9];
  reg [9:0]  write_place;
  reg [9:0]  issue_place;
  reg [3:0]  write_count;
  reg        write_room;

  reg [3:0]  return_valid;
  reg [3:0]  return_free;
  reg [4:0]  return_chain [0:3];
  reg [10:0] return_slot [0:3];

  function automatic [2:0] rotate;
    input [2:0] side;
    begin
      rotate = {side[1:0], side[2]};
    end
  endfunction

  function automatic [9:0] advance;
    input [9:0] place;
    input [2:0] steps;
    begin
      case (steps)
        3'd0: advance = place;
        3'd1: advance = {place[8:0], place[9]};
        3'd2: advance = {place[7:0], place[9:8]};
        3'd3: advance = {place[6:0], place[9:7]};
        default: advance = {place[5:0], place[9:6]};
      endcase
    end
  endfunction

  // occupancy
  wire [23:0] occupied = head_valid | inflight | tail_valid;
  reg  [7:0]  nonempty;

  always @* begin : occupancy
    integer l;
    for (l = 0; l < 8; l = l + 1)
      nonempty[l] = |occupied[3 * l +: 3];
  end

  assign queue_empty = ~|occupied;

  // level selection
  wire [7:0] candidate = (previous_done && older != 8'd0) ? older : nonempty;
  reg  [7:0] select_level;

  always @* begin : level_select
    integer l;
    integer m;
    for (l = 0; l < 8; l = l + 1) begin
      select_level[l] = candidate[l];
      for (m = l + 1; m < 8; m = m + 1)
        select_level[l] = select_level[l] & ~candidate[m];
    end
  end

  reg [23:0] select_pick;
  always @* begin : chain_select
    integer l;
    for (l = 0; l < 8; l = l + 1)
      select_pick[3 * l +: 3] = {3{select_level[l]}} & pop_side[l];
  end

  // each level's next head is chosen ahead of the level itself
  reg [27:0] level_head [0:7];
  reg [27:0] selected;
  always @* begin : level_heads
    integer l;
    integer s;
    for (l = 0; l < 8; l = l + 1) begin
      level_head[l] = 28'd0;
      for (s = 0; s < 3; s = s + 1)
        level_head[l] = level_head[l] | ({28{pop_side[l][s]}} & head_entry[3 * l + s]);
    end
  end

  always @* begin : entry_select
    integer l;
    selected = 28'd0;
    for (l = 0; l < 8; l = l + 1)
      selected = selected | ({28{select_level[l]}} & level_head[l]);
  end

  // per level: the chain next in turn has a head, and that head's tail can settle
  wire [23:0] settle_ready = tail_valid & single & ~inflight;
  reg  [7:0]  level_ready;
  reg  [7:0]  level_settle;
  always @* begin : level_flags
    integer l;
    for (l = 0; l < 8; l = l + 1) begin
      level_ready[l] = |(pop_side[l] & head_valid[3 * l +: 3]);
      level_settle[l] = |(pop_side[l] & head_valid[3 * l +: 3] & settle_ready[3 * l +: 3]);
    end
  end

  assign select_ready = |(select_level & level_ready);
  assign select_entry = selected;

  wire        select_fire = select_enable & select_ready;
  wire [23:0] pop_now = {24{select_enable}} & select_pick & head_valid;
  wire [23:0] settle_now = pop_now & settle_ready;
  wire        settle = select_enable & |(select_level & level_settle);

  reg [10:0] level_tail_slot [0:7];
  reg [10:0] settle_slot;
  always @* begin : level_tail_slots
    integer l;
    integer s;
    for (l = 0; l < 8; l = l + 1) begin
      level_tail_slot[l] = 11'd0;
      for (s = 0; s < 3; s = s + 1)
        level_tail_slot[l] = level_tail_slot[l] | ({11{pop_side[l][s]}} & tail_slot[3 * l + s]);
    end
  end

  always @* begin : settle_select
    integer l;
    settle_slot = 11'd0;
    for (l = 0; l < 8; l = l + 1)
      settle_slot = settle_slot | ({11{select_level[l]}} & level_tail_slot[l]);
  end

  // appends, at most two a cycle and never two on one chain
  reg [23:0] chain0;
  reg [23:0] chain1;
  always @* begin : append_chains
    integer l;
    for (l = 0; l < 8; l = l + 1) begin
      chain0[3 * l +: 3] = {3{append_level0[l]}} & push_side[l];
      chain1[3 * l +: 3] = {3{append_level1[l]}} & (append_same ? rotate(push_side[l]) : push_side[l]);
    end
  end

  wire need0 = append_request[0] & |(chain0 & occupied);
  wire need1 = append_request[1] & |(chain1 & occupied);
  wire [1:0] slots_needed = {1'b0, need0} + {1'b0, need1};

  wire [3:0]  buffer_top = buffer_count - 4'd1;
  wire [3:0]  buffer_second = buffer_count - 4'd2;
  wire        buffer_one = buffer_count != 4'd0;
  wire        buffer_two = buffer_count >= 4'd2;
  wire [10:0] slot_first = buffer_one ? buffer_slot[buffer_top] : unused[10:0];
  wire [10:0] slot_second = buffer_two ? buffer_slot[buffer_second]
                          : buffer_one ? unused[10:0] : unused[10:0] + 11'd1;
  wire [10:0] append_slot0 = slot_first;
  wire [10:0] append_slot1 = need0 ? slot_second : slot_first;

  wire room_one = ~unused[11];
  wire room_two = ~unused[11] & (unused[10:0] != 11'h7FF);
  wire slots_ok = (slots_needed == 2'd0)
                | (slots_needed == 2'd1) & (buffer_one | room_one)
                | (slots_needed == 2'd2) & (buffer_two | buffer_one & room_one | room_two);

  assign append_ready = write_room & slots_ok;
  assign append_ready_one = write_room & (~need0 | buffer_one | room_one);

  wire append_fire = |append_request & append_ready;
  wire fire0 = append_fire & append_request[0];
  wire fire1 = append_fire & append_request[1];
  wire [1:0] takes = (buffer_count == 4'd0) ? 2'd0
                   : (buffer_count == 4'd1 && slots_needed == 2'd2) ? 2'd1 : slots_needed;
  wire [1:0] taken = append_fire ? takes : 2'd0;
  wire [1:0] from_unused = append_fire ? slots_needed - takes : 2'd0;

  // predecessor writes of the two appends
  reg [27:0] tail0;
  reg [10:0] tail_slot0;
  reg        tail_valid0;
  reg        single0;
  reg [27:0] tail1;
  reg [10:0] tail_slot1;
  reg        tail_valid1;
  reg        single1;
  reg [4:0]  chain_index0;
  reg [4:0]  chain_index1;

  always @* begin : append_tails
    integer c;
    tail0 = 28'd0;
    tail_slot0 = 11'd0;
    tail_valid0 = 1'b0;
    single0 = 1'b0;
    tail1 = 28'd0;
    tail_slot1 = 11'd0;
    tail_valid1 = 1'b0;
    single1 = 1'b0;
    chain_index0 = 5'd0;
    chain_index1 = 5'd0;
    for (c = 0; c < 24; c = c + 1) begin
      tail0 = tail0 | {28{chain0[c]}} & tail_entry[c];
      tail_slot0 = tail_slot0 | {11{chain0[c]}} & tail_slot[c];
      tail_valid0 = tail_valid0 | chain0[c] & tail_valid[c];
      single0 = single0 | chain0[c] & single[c];
      chain_index0 = chain_index0 | {5{chain0[c]}} & c;
      tail1 = tail1 | {28{chain1[c]}} & tail_entry[c];
      tail_slot1 = tail_slot1 | {11{chain1[c]}} & tail_slot[c];
      tail_valid1 = tail_valid1 | chain1[c] & tail_valid[c];
      single1 = single1 | chain1[c] & single[c];
      chain_index1 = chain_index1 | {5{chain1[c]}} & c;
    end
  end

  // returns
  wire        arrive = return_valid[3];
  wire        arrive_chain = arrive & ~return_free[3];
  wire        arrive_free = arrive & return_free[3];
  wire [4:0]  arrive_index = return_chain[3];
  wire [10:0] arrive_next = queue_read_data[38:28];
  wire [23:0] arrive_chains = 24'd1 << arrive_index;
  wire [23:0] arrive_pick = {24{arrive_chain}} & arrive_chains;

  reg  [10:0] arrive_tail_slot;
  always @* begin : arrive_tail_search
    integer c;
    arrive_tail_slot = 11'd0;
    for (c = 0; c < 24; c = c + 1)
      arrive_tail_slot = arrive_tail_slot | {11{arrive_chains[c]}} & tail_slot[c];
  end

  wire arrive_tail = arrive_next == arrive_tail_slot;

  // when a refill lands while its chain takes an append, the old tail becomes the
  // first entry in the macro and its write is watched
  wire write_a = fire0 & need0 & tail_valid0;
  wire write_b = fire1 & need1 & tail_valid1;
  wire watch_a = single0 | (arrive_chain & (arrive_index == chain_index0) & arrive_tail);
  wire watch_b = single1 | (arrive_chain & (arrive_index == chain_index1) & arrive_tail);

  // queue port: a chain refill, else the oldest write, else a free-list read
  wire [23:0] need_refill = ~head_valid & ~inflight & tail_valid & ~single & ~held;
  reg  [23:0] refill_pick;

  // the highest level that needs a refill, and the last of its chains that does
  reg [7:0] level_refill;
  reg [7:0] refill_level;
  always @* begin : refill_choice
    integer l;
    integer m;
    for (l = 0; l < 8; l = l + 1)
      level_refill[l] = |need_refill[3 * l +: 3];
    for (l = 0; l < 8; l = l + 1) begin
      refill_level[l] = level_refill[l];
      for (m = l + 1; m < 8; m = m + 1)
        refill_level[l] = refill_level[l] & ~level_refill[m];
      refill_pick[3 * l + 2] = refill_level[l] & need_refill[3 * l + 2];
      refill_pick[3 * l + 1] = refill_level[l] & need_refill[3 * l + 1] & ~need_refill[3 * l + 2];
      refill_pick[3 * l] = refill_level[l] & need_refill[3 * l] & ~need_refill[3 * l + 2] & ~need_refill[3 * l + 1];
    end
  end

  reg [10:0] refill_link;
  reg [4:0]  refill_index;
  always @* begin : refill_select
    integer c;
    refill_link = 11'd0;
    refill_index = 5'd0;
    for (c = 0; c < 24; c = c + 1) begin
      refill_link = refill_link | {11{refill_pick[c]}} & link[c];
      refill_index = refill_index | {5{refill_pick[c]}} & c;
    end
  end

  wire write_any = write_count != 4'd0;
  wire do_refill = |level_refill & ~write_busy;
  wire do_write = ~do_refill & write_any;
  wire do_free = ~do_refill & ~write_any & ~buffer_two & ~room_two & (free_count != 12'd0) & ~free_reading;

  reg [10:0] issue_slot;
  reg [38:0] issue_word;
  reg        issue_watch;
  reg [4:0]  issue_chain;
  always @* begin : issue_select
    integer i;
    issue_slot = 11'd0;
    issue_word = 39'd0;
    issue_watch = 1'b0;
    issue_chain = 5'd0;
    for (i = 0; i < 10; i = i + 1) begin
      issue_slot = issue_slot | {11{issue_place[i]}} & write_slot[i];
      issue_word = issue_word | {39{issue_place[i]}} & write_word[i];
      issue_watch = issue_watch | issue_place[i] & write_watch[i];
      issue_chain = issue_chain | {5{issue_place[i]}} & write_chain[i];
    end
  end

  wire [23:0] release_pick = {23'd0, do_write & issue_watch} << issue_chain;

  // writes still waiting for the slot that a refill brings in as the new link
  wire [9:0] leaving = do_write ? issue_place : 10'd0;
  reg  [9:0] next_waiting;
  always @* begin : waiting_search
    integer i;
    for (i = 0; i < 10; i = i + 1)
      next_waiting[i] = arrive_chain & write_valid[i] & ~leaving[i] & (write_slot[i] == arrive_next);
  end

  wire arrive_held = |next_waiting | (arrive_tail & ((write_a & (arrive_index == chain_index0))
                                                    | (write_b & (arrive_index == chain_index1))));

  // frees are the slot just read and the tail that became a head. A settle comes with
  // a pop and never with an append, so it sees the stack before any take.
  wire        add_a = arrive;
  wire [10:0] add_slot_a = return_slot[3];
  wire        add_b = settle;
  wire [10:0] add_slot_b = settle_slot;
  wire        room_a = buffer_count < 4'd12;
  wire        fits_a = room_a | (taken != 2'd0);
  wire        fits_b = buffer_count < (add_a & room_a ? 4'd11 : 4'd12);
  wire [12:0] stack_top = 13'd1 << buffer_count;
  wire [11:0] place_take0 = stack_top[11:0];
  wire [11:0] place_take1 = stack_top[12:1];
  wire [11:0] place_take2 = {1'b0, stack_top[12:2]};
  wire [11:0] place_add_a = (taken == 2'd0) ? place_take0 : (taken == 2'd1) ? place_take1 : place_take2;
  wire [11:0] place_add_b = (add_a & room_a) ? {stack_top[10:0], 1'b0} : place_take0;
  wire        spill_a = add_a & ~fits_a & ~arrive_free;
  wire        spill_b = add_b & ~fits_b;

  // write ring places: a spill of the arriving slot first, then the appends' writes,
  // or the settled tail's spill, which never meets an append
  wire [9:0] place_a = write_place;
  wire [9:0] place_b = spill_a ? {write_place[8:0], write_place[9]} : write_place;
  wire [9:0] place_c = write_a ? {place_b[8:0], place_b[9]} : place_b;
  wire [2:0] late_added = {2'b00, write_a} + {2'b00, write_b} + {2'b00, spill_b};
  wire [2:0] write_added = late_added + {2'b00, spill_a};

  // occupancy flags: the early part of the count, then the appends and settles
  wire [3:0] count_base = write_count + {3'b000, spill_a} - {3'b000, do_write};
  wire       base_three = count_base >= 4'd3;
  wire       base_four = count_base >= 4'd4;
  wire       base_five = count_base >= 4'd5;
  wire       base_six = count_base >= 4'd6;
  wire       late_one = late_added != 3'd0;
  wire       late_two = late_added[2:1] != 2'd0;
  wire       room_next = ~(base_five | base_four & late_one | base_three & late_two);
  wire       busy_next = base_six | base_five & late_one | base_four & late_two;

  // new writes go to free places and a watched write is already in the ring, so each
  // place takes at most one of them
  always @(posedge clk) begin : write_ring
    integer i;
    for (i = 0; i < 10; i = i + 1) begin
      if (spill_a && place_a[i]) begin
        write_slot[i] <= add_slot_a;
        write_word[i] <= {free_head, 28'd0};
      end else if (write_a && place_b[i]) begin
        write_slot[i] <= tail_slot0;
        write_word[i] <= {append_slot0, tail0};
      end else if (write_b && place_c[i]) begin
        write_slot[i] <= tail_slot1;
        write_word[i] <= {append_slot1, tail1};
      end else if (spill_b && place_b[i]) begin
        write_slot[i] <= add_slot_b;
        write_word[i] <= {spill_a ? add_slot_a : free_head, 28'd0};
      end
      if (spill_a && place_a[i] || spill_b && place_b[i])
        write_watch[i] <= 1'b0;
      else if (write_a && place_b[i])
        write_watch[i] <= watch_a;
      else if (write_b && place_c[i])
        write_watch[i] <= watch_b;
      else if (next_waiting[i])
        write_watch[i] <= 1'b1;
      if (write_a && place_b[i])
        write_chain[i] <= chain_index0;
      else if (write_b && place_c[i])
        write_chain[i] <= chain_index1;
      else if (next_waiting[i])
        write_chain[i] <= arrive_index;
    end
  end

  always @(posedge clk) begin : write_control
    integer i;
    if (core_rst || clear) begin
      write_valid <= 10'd0;
      write_place <= 10'd1;
      issue_place <= 10'd1;
      write_count <= 4'd0;
      write_room <= 1'b1;
      write_busy <= 1'b0;
    end else begin
      for (i = 0; i < 10; i = i + 1) begin
        if (spill_a && place_a[i] || write_a && place_b[i] || write_b && place_c[i] || spill_b && place_b[i])
          write_valid[i] <= 1'b1;
        else if (leaving[i])
          write_valid[i] <= 1'b0;
      end
      write_place <= advance(write_place, write_added);
      if (do_write)
        issue_place <= {issue_place[8:0], issue_place[9]};
      write_count <= count_base + {1'b0, late_added};
      write_room <= room_next;
      write_busy <= busy_next;
    end
  end

  // slot stack
  always @(posedge clk) begin : slot_stack
    integer i;
    for (i = 0; i < 12; i = i + 1) begin
      if (add_a && place_add_a[i])
        buffer_slot[i] <= add_slot_a;
      else if (add_b && place_add_b[i])
        buffer_slot[i] <= add_slot_b;
    end
  end

  // the settle's spill comes late, so the free count is formed without it first
  wire [11:0] free_base = free_count + {11'd0, spill_a} - {11'd0, do_free};

  // control state
  always @(posedge clk) begin
    if (core_rst || clear) begin
      buffer_count <= 4'd0;
      unused <= 12'd0;
      free_count <= 12'd0;
      free_reading <= 1'b0;
    end else begin
      buffer_count <= buffer_count - {2'b00, taken} + {3'b000, add_a & fits_a} + {3'b000, add_b & fits_b};
      unused <= unused + {10'd0, from_unused};
      free_count <= spill_b ? free_base + 12'd1 : free_base;
      if (do_free)
        free_reading <= 1'b1;
      else if (arrive_free)
        free_reading <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (spill_b)
      free_head <= add_slot_b;
    else if (spill_a)
      free_head <= add_slot_a;
    else if (arrive_free)
      free_head <= arrive_next;
  end

  // macro port, registered beside the unit
  always @(posedge clk) begin
    if (core_rst) begin
      queue_request <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_request <= do_refill | do_write | do_free;
      queue_write <= do_write;
    end
    if (do_refill)
      queue_address <= refill_link;
    else if (do_write)
      queue_address <= issue_slot;
    else
      queue_address <= free_head;
    queue_write_data <= issue_word;
  end

  always @(posedge clk) begin : returns
    integer k;
    if (core_rst || clear) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= {return_valid[2:0], do_refill | do_free};
    end
    return_free <= {return_free[2:0], ~do_refill};
    return_chain[0] <= refill_index;
    return_slot[0] <= do_refill ? refill_link : free_head;
    for (k = 1; k < 4; k = k + 1) begin
      return_chain[k] <= return_chain[k - 1];
      return_slot[k] <= return_slot[k - 1];
    end
  end

  // chains
  always @(posedge clk) begin : chain_control
    integer c;
    if (core_rst || clear) begin
      head_valid <= 24'd0;
      inflight <= 24'd0;
      tail_valid <= 24'd0;
      single <= 24'd0;
      held <= 24'd0;
    end else begin
      for (c = 0; c < 24; c = c + 1) begin
        if (release_pick[c])
          held[c] <= 1'b0;
        if (do_refill && refill_pick[c])
          inflight[c] <= 1'b1;
        if (arrive_pick[c]) begin
          head_valid[c] <= 1'b1;
          inflight[c] <= 1'b0;
          single[c] <= arrive_tail;
          held[c] <= arrive_held;
        end
        if (pop_now[c]) begin
          head_valid[c] <= settle_ready[c];
          if (settle_ready[c])
            tail_valid[c] <= 1'b0;
        end
        if (fire0 && chain0[c]) begin
          if (need0) begin
            tail_valid[c] <= 1'b1;
            single[c] <= ~tail_valid[c];
            if (tail_valid[c] && single[c])
              held[c] <= 1'b1;
          end else begin
            head_valid[c] <= 1'b1;
          end
        end
        if (fire1 && chain1[c]) begin
          if (need1) begin
            tail_valid[c] <= 1'b1;
            single[c] <= ~tail_valid[c];
            if (tail_valid[c] && single[c])
              held[c] <= 1'b1;
          end else begin
            head_valid[c] <= 1'b1;
          end
        end
      end
    end
  end

  // a head or link register of a chain that holds none is written whether or not the
  // append goes ahead, which keeps the queue's ready signal off their enables
  always @(posedge clk) begin : chain_data
    integer c;
    for (c = 0; c < 24; c = c + 1) begin
      if (arrive_pick[c]) begin
        head_entry[c] <= queue_read_data[27:0];
        link[c] <= arrive_next;
      end
      if (settle_now[c])
        head_entry[c] <= tail_entry[c];
      if (append_request[0] && chain0[c] && !occupied[c])
        head_entry[c] <= append_entry0;
      if (append_request[1] && chain1[c] && !occupied[c])
        head_entry[c] <= append_entry1;
      if (append_request[0] && chain0[c] && !tail_valid[c])
        link[c] <= append_slot0;
      if (append_request[1] && chain1[c] && !tail_valid[c])
        link[c] <= append_slot1;
      if (fire0 && chain0[c] && need0) begin
        tail_entry[c] <= append_entry0;
        tail_slot[c] <= append_slot0;
      end
      if (fire1 && chain1[c] && need1) begin
        tail_entry[c] <= append_entry1;
        tail_slot[c] <= append_slot1;
      end
    end
  end

  // levels: sides and the levels that hold entries older than the last pop's pushes
  always @(posedge clk) begin : level_state
    integer l;
    if (core_rst || clear) begin
      older <= 8'd0;
      for (l = 0; l < 8; l = l + 1) begin
        push_side[l] <= 3'b001;
        pop_side[l] <= 3'b001;
      end
    end else begin
      if (append_commit)
        older <= nonempty;
      else if (append_seed && append_fire)
        older <= nonempty | append_level0;
      for (l = 0; l < 8; l = l + 1) begin
        if (fire0 && append_level0[l] && fire1 && append_level1[l])
          push_side[l] <= rotate(rotate(push_side[l]));
        else if (fire0 && append_level0[l] || fire1 && append_level1[l])
          push_side[l] <= rotate(push_side[l]);
        if (select_fire && select_level[l])
          pop_side[l] <= rotate(pop_side[l]);
      end
    end
  end

  // the next two heads of the highest level that holds entries, for word prefetch
  reg [7:0] top_level;
  always @* begin : top_level_search
    integer l;
    integer m;
    for (l = 0; l < 8; l = l + 1) begin
      top_level[l] = nonempty[l];
      for (m = l + 1; m < 8; m = m + 1)
        top_level[l] = top_level[l] & ~nonempty[m];
    end
  end

  // heads of the top level as they stand after a refill that lands this cycle, for
  // the chain next to pop and the two after it
  wire [23:0] look_valid_next = head_valid | arrive_pick;
  reg  [23:0] look_pick [0:2];
  reg  [2:0]  look_valid;
  reg  [11:0] look_pixel [0:2];
  always @* begin : look_select
    integer l;
    integer c;
    integer k;
    for (l = 0; l < 8; l = l + 1) begin
      look_pick[0][3 * l +: 3] = {3{top_level[l]}} & pop_side[l];
      look_pick[1][3 * l +: 3] = {3{top_level[l]}} & rotate(pop_side[l]);
      look_pick[2][3 * l +: 3] = {3{top_level[l]}} & rotate(rotate(pop_side[l]));
    end
    for (k = 0; k < 3; k = k + 1) begin
      look_valid[k] = |(look_pick[k] & look_valid_next);
      look_pixel[k] = 12'd0;
      for (c = 0; c < 24; c = c + 1)
        look_pixel[k] = look_pixel[k] | {12{look_pick[k][c]}} & (arrive_pick[c] ? queue_read_data[27:16] : head_entry[c][27:16]);
    end
  end

  // a pop from the top level moves the look-ahead on by one chain
  reg [7:0] top_older;
  always @* begin : top_older_search
    integer l;
    integer m;
    for (l = 0; l < 8; l = l + 1) begin
      top_older[l] = older[l];
      for (m = l + 1; m < 8; m = m + 1)
        top_older[l] = top_older[l] & ~older[m];
    end
  end

  wire top_chosen = ~previous_done | (older == 8'd0) | (top_older == top_level);
  wire look_step = select_fire & top_chosen;

  // with one head valid, both look-aheads name it
  wire        step_valid0 = look_step ? look_valid[1] : look_valid[0];
  wire        step_valid1 = look_step ? look_valid[2] : look_valid[1];
  wire [11:0] step_pixel0 = look_step ? look_pixel[1] : look_pixel[0];
  wire [11:0] step_pixel1 = look_step ? look_pixel[2] : look_pixel[1];

  always @(posedge clk) begin
    if (core_rst || clear)
      lookahead_valid <= 1'b0;
    else
      lookahead_valid <= step_valid0 | step_valid1;
    lookahead_pixel0 <= step_valid0 ? step_pixel0 : step_pixel1;
    lookahead_pixel1 <= step_valid1 ? step_pixel1 : step_pixel0;
  end

endmodule

module quality_queue (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        clear,

  input  wire        select_enable,
  input  wire        previous_done,
  output wire        select_ready,
  output wire [27:0] select_entry,
  output wire        queue_empty,
  output wire        write_busy,

  output wire        lookahead_valid0,
  output wire [11:0] lookahead_pixel0,
  output wire        lookahead_valid1,
  output wire [11:0] lookahead_pixel1,

  input  wire [1:0]  append_request,
  input  wire [2:0]  append_level0,
  input  wire [27:0] append_entry0,
  input  wire [2:0]  append_level1,
  input  wire [27:0] append_entry1,
  input  wire        append_fresh,
  input  wire        fresh_clear,
  output wire        append_ready,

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

  reg [11:0] count [0:7];
  reg [2:0]  fresh [0:7];
  reg [1:0]  push_side [0:7];
  reg [1:0]  pop_side [0:7];

  // free slots: a never-used count, a stack of recent frees, a list in the macro
  reg [10:0] buffer_slot [0:11];
  reg [3:0]  buffer_count;
  reg [11:0] unused;
  reg [10:0] free_head;
  reg [11:0] free_count;
  reg        free_reading;

  // queue macro writes wait here; reads of a chain go first
  reg [10:0] write_slot [0:9];
  reg [38:0] write_word [0:9];
  reg [3:0]  write_count;

  reg [3:0]  return_valid;
  reg [3:0]  return_free;
  reg [4:0]  return_chain [0:3];
  reg [10:0] return_slot [0:3];

  function automatic [1:0] next_side;
    input [1:0] side;
    begin
      next_side = (side == 2'd2) ? 2'd0 : side + 2'd1;
    end
  endfunction

  function automatic [4:0] chain_of;
    input [2:0] level;
    input [1:0] side;
    begin
      chain_of = {level, 1'b0} + {2'b00, level} + {3'b000, side};
    end
  endfunction

  // level selection
  reg [7:0]  nonempty;
  reg [7:0]  above;
  reg [7:0]  candidate;
  reg [2:0]  select_level;
  reg [4:0]  select_chain;
  reg        select_any;

  always @* begin : level_select
    integer level_index;
    for (level_index = 0; level_index < 8; level_index = level_index + 1) begin
      nonempty[level_index] = |count[level_index];
      above[level_index] = count[level_index] != {9'd0, fresh[level_index]};
    end
    if (previous_done ? |above : |nonempty)
      candidate = previous_done ? above : nonempty;
    else
      candidate = previous_done ? nonempty : 8'd0;
    select_any = |candidate;
    casez (candidate)
      8'b1???????: select_level = 3'd7;
      8'b01??????: select_level = 3'd6;
      8'b001?????: select_level = 3'd5;
      8'b0001????: select_level = 3'd4;
      8'b00001???: select_level = 3'd3;
      8'b000001??: select_level = 3'd2;
      8'b0000001?: select_level = 3'd1;
      default:     select_level = 3'd0;
    endcase
    select_chain = chain_of(select_level, pop_side[select_level]);
  end

  assign select_ready = select_any & head_valid[select_chain];
  assign select_entry = head_entry[select_chain];
  assign queue_empty = ~|nonempty;

  wire select_fire = select_enable & select_ready;
  wire settle = select_fire & tail_valid[select_chain] & ~inflight[select_chain]
              & (link[select_chain] == tail_slot[select_chain]);

  // appends, at most two a cycle and never two on one chain
  wire [4:0] append_chain0 = chain_of(append_level0, push_side[append_level0]);
  wire       same_level = append_request[0] & (append_level1 == append_level0);
  wire [1:0] append_side1 = same_level ? next_side(push_side[append_level1]) : push_side[append_level1];
  wire [4:0] append_chain1 = chain_of(append_level1, append_side1);
  wire       need0 = append_request[0] & (head_valid[append_chain0] | inflight[append_chain0] | tail_valid[append_chain0]);
  wire       need1 = append_request[1] & (head_valid[append_chain1] | inflight[append_chain1] | tail_valid[append_chain1]);
  wire [1:0] slots_needed = {1'b0, need0} + {1'b0, need1};

  wire [3:0]  buffer_top = buffer_count - 4'd1;
  wire [3:0]  buffer_second = buffer_count - 4'd2;
  wire [10:0] slot_first = (buffer_count != 4'd0) ? buffer_slot[buffer_top] : unused[10:0];
  wire [10:0] slot_second = (buffer_count >= 4'd2) ? buffer_slot[buffer_second]
                          : (buffer_count == 4'd1) ? unused[10:0] : unused[10:0] + 11'd1;
  wire [10:0] append_slot0 = slot_first;
  wire [10:0] append_slot1 = need0 ? slot_second : slot_first;

  wire room_one = unused <= 12'd2047;
  wire room_two = unused <= 12'd2046;
  wire slots_ok = (slots_needed == 2'd0)
                | (slots_needed == 2'd1) & ((buffer_count != 4'd0) | room_one)
                | (slots_needed == 2'd2) & ((buffer_count >= 4'd2) | (buffer_count == 4'd1) & room_one | room_two);

  assign append_ready = (write_count <= 4'd4) & slots_ok;
  assign write_busy = write_count >= 4'd6;

  wire append_fire = |append_request & append_ready;
  wire fire0 = append_fire & append_request[0];
  wire fire1 = append_fire & append_request[1];
  wire [1:0] takes = (slots_needed > {2'b00, buffer_count} ) ? buffer_count[1:0] : slots_needed;
  wire [1:0] taken = append_fire ? takes : 2'd0;
  wire [1:0] from_unused = append_fire ? slots_needed - takes : 2'd0;

  // predecessor writes of the two appends
  wire       write_a = fire0 & need0 & tail_valid[append_chain0];
  wire       write_b = fire1 & need1 & tail_valid[append_chain1];
  wire [49:0] write_entry_a = {tail_slot[append_chain0], append_slot0, tail_entry[append_chain0]};
  wire [49:0] write_entry_b = {tail_slot[append_chain1], append_slot1, tail_entry[append_chain1]};

  // queue port: a chain refill, else the oldest write, else a free-list read
  reg [23:0] need_refill;
  reg [4:0]  refill_chain;
  reg        conflict;

  always @* begin : refill_choice
    integer chain_index;
    for (chain_index = 0; chain_index < 24; chain_index = chain_index + 1)
      need_refill[chain_index] = ~head_valid[chain_index] & ~inflight[chain_index] & tail_valid[chain_index] & (link[chain_index] != tail_slot[chain_index]);
    refill_chain = 5'd0;
    for (chain_index = 0; chain_index < 24; chain_index = chain_index + 1) begin
      if (need_refill[chain_index])
        refill_chain = chain_index;
    end
    conflict = 1'b0;
    for (chain_index = 0; chain_index < 10; chain_index = chain_index + 1) begin
      if (chain_index < write_count && write_slot[chain_index] == link[refill_chain])
        conflict = 1'b1;
    end
  end

  wire do_refill = |need_refill & ~conflict & ~write_busy;
  wire do_write = ~do_refill & (write_count != 4'd0);
  wire do_free = ~do_refill & ~do_write & (buffer_count < 4'd2) & ~room_two & (free_count != 12'd0) & ~free_reading;

  // returns
  wire        arrive = return_valid[3];
  wire        arrive_chain = arrive & ~return_free[3];
  wire        arrive_free = arrive & return_free[3];
  wire [4:0]  arrive_index = return_chain[3];

  // frees: the slot just read, and the tail that became a head
  wire        add_a = arrive;
  wire [10:0] add_slot_a = return_slot[3];
  wire        add_b = settle;
  wire [10:0] add_slot_b = tail_slot[select_chain];
  wire [3:0]  kept = buffer_count - {2'b00, taken};
  wire        fits_a = kept < 4'd12;
  wire [3:0]  kept_a = kept + {3'b000, add_a & fits_a};
  wire        fits_b = kept_a < 4'd12;
  wire        spill_a = add_a & ~fits_a & ~arrive_free;
  wire        spill_b = add_b & ~fits_b;
  wire [49:0] write_entry_c = {add_slot_a, free_head, 28'd0};
  wire [49:0] write_entry_d = {add_slot_b, spill_a ? add_slot_a : free_head, 28'd0};

  // write buffer positions
  wire [3:0] write_base = write_count - {3'b000, do_write};
  wire [3:0] position_a = write_base;
  wire [3:0] position_b = position_a + {3'b000, write_a};
  wire [3:0] position_c = position_b + {3'b000, write_b};
  wire [3:0] position_d = position_c + {3'b000, spill_a};
  wire [3:0] write_added = {3'b000, write_a} + {3'b000, write_b} + {3'b000, spill_a} + {3'b000, spill_b};

  always @(posedge clk) begin : write_buffer
    integer i;
    for (i = 0; i < 10; i = i + 1) begin
      if (write_a && position_a == i) begin
        write_slot[i] <= write_entry_a[49:39];
        write_word[i] <= write_entry_a[38:0];
      end else if (write_b && position_b == i) begin
        write_slot[i] <= write_entry_b[49:39];
        write_word[i] <= write_entry_b[38:0];
      end else if (spill_a && position_c == i) begin
        write_slot[i] <= write_entry_c[49:39];
        write_word[i] <= write_entry_c[38:0];
      end else if (spill_b && position_d == i) begin
        write_slot[i] <= write_entry_d[49:39];
        write_word[i] <= write_entry_d[38:0];
      end else if (do_write && i < 9) begin
        write_slot[i] <= write_slot[i + 1];
        write_word[i] <= write_word[i + 1];
      end
    end
  end

  // slot stack
  always @(posedge clk) begin : slot_stack
    integer i;
    for (i = 0; i < 12; i = i + 1) begin
      if (add_a && fits_a && kept == i)
        buffer_slot[i] <= add_slot_a;
      else if (add_b && fits_b && kept_a == i)
        buffer_slot[i] <= add_slot_b;
    end
  end

  // control state
  always @(posedge clk) begin
    if (core_rst || clear) begin
      buffer_count <= 4'd0;
      unused <= 12'd0;
      free_count <= 12'd0;
      free_reading <= 1'b0;
      write_count <= 4'd0;
    end else begin
      buffer_count <= kept_a + {3'b000, add_b & fits_b};
      unused <= unused + {10'd0, from_unused};
      free_count <= free_count + {11'd0, spill_a} + {11'd0, spill_b} - {11'd0, do_free};
      if (do_free)
        free_reading <= 1'b1;
      else if (arrive_free)
        free_reading <= 1'b0;
      write_count <= write_base + write_added;
    end
  end

  always @(posedge clk) begin
    if (spill_b)
      free_head <= add_slot_b;
    else if (spill_a)
      free_head <= add_slot_a;
    else if (arrive_free)
      free_head <= queue_read_data[38:28];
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
      queue_address <= link[refill_chain];
    else if (do_write)
      queue_address <= write_slot[0];
    else
      queue_address <= free_head;
    queue_write_data <= {write_word[0][38:28], write_word[0][27:0]};
  end

  always @(posedge clk) begin : returns
    integer k;
    if (core_rst || clear) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= {return_valid[2:0], do_refill | do_free};
    end
    return_free <= {return_free[2:0], do_free};
    return_chain[0] <= refill_chain;
    return_slot[0] <= do_refill ? link[refill_chain] : free_head;
    for (k = 1; k < 4; k = k + 1) begin
      return_chain[k] <= return_chain[k - 1];
      return_slot[k] <= return_slot[k - 1];
    end
  end

  // chains
  always @(posedge clk) begin : chain_control
    integer i;
    if (core_rst || clear) begin
      head_valid <= 24'd0;
      inflight <= 24'd0;
      tail_valid <= 24'd0;
    end else begin
      for (i = 0; i < 24; i = i + 1) begin
        if (arrive_chain && arrive_index == i) begin
          head_valid[i] <= 1'b1;
          inflight[i] <= 1'b0;
        end
        if (do_refill && refill_chain == i)
          inflight[i] <= 1'b1;
        if (select_fire && select_chain == i) begin
          head_valid[i] <= settle;
          if (settle)
            tail_valid[i] <= 1'b0;
        end
        if (fire0 && append_chain0 == i) begin
          if (need0)
            tail_valid[i] <= 1'b1;
          else
            head_valid[i] <= 1'b1;
        end
        if (fire1 && append_chain1 == i) begin
          if (need1)
            tail_valid[i] <= 1'b1;
          else
            head_valid[i] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin : chain_data
    integer i;
    for (i = 0; i < 24; i = i + 1) begin
      if (arrive_chain && arrive_index == i) begin
        head_entry[i] <= queue_read_data[27:0];
        link[i] <= queue_read_data[38:28];
      end
      if (settle && select_chain == i)
        head_entry[i] <= tail_entry[i];
      if (fire0 && append_chain0 == i) begin
        if (need0) begin
          tail_entry[i] <= append_entry0;
          tail_slot[i] <= append_slot0;
          if (!tail_valid[i])
            link[i] <= append_slot0;
        end else begin
          head_entry[i] <= append_entry0;
        end
      end
      if (fire1 && append_chain1 == i) begin
        if (need1) begin
          tail_entry[i] <= append_entry1;
          tail_slot[i] <= append_slot1;
          if (!tail_valid[i])
            link[i] <= append_slot1;
        end else begin
          head_entry[i] <= append_entry1;
        end
      end
    end
  end

  // level counts and sides
  reg [2:0] appended [0:7];

  always @* begin : appended_counts
    integer count_index;
    for (count_index = 0; count_index < 8; count_index = count_index + 1)
      appended[count_index] = {2'b00, fire0 & (append_level0 == count_index)} + {2'b00, fire1 & (append_level1 == count_index)};
  end

  always @(posedge clk) begin : level_state
    integer i;
    if (core_rst || clear) begin
      for (i = 0; i < 8; i = i + 1) begin
        count[i] <= 12'd0;
        fresh[i] <= 3'd0;
        push_side[i] <= 2'd0;
        pop_side[i] <= 2'd0;
      end
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        count[i] <= count[i] + {9'd0, appended[i]} - {11'd0, select_fire & (select_level == i)};
        if (fresh_clear && (append_fire || append_request == 2'b00))
          fresh[i] <= append_fresh ? appended[i] : 3'd0;
        else if (append_fresh)
          fresh[i] <= fresh[i] + appended[i];
        if (appended[i] == 3'd1)
          push_side[i] <= next_side(push_side[i]);
        else if (appended[i] == 3'd2)
          push_side[i] <= next_side(next_side(push_side[i]));
        if (select_fire && select_level == i)
          pop_side[i] <= next_side(pop_side[i]);
      end
    end
  end

  // the next two heads of the highest level that holds entries, for word prefetch
  reg [2:0] top_level;
  always @* begin : top_level_search
    integer i;
    top_level = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (nonempty[i])
        top_level = i;
    end
  end

  wire [4:0] look_chain0 = chain_of(top_level, pop_side[top_level]);
  wire [4:0] look_chain1 = chain_of(top_level, next_side(pop_side[top_level]));

  assign lookahead_valid0 = head_valid[look_chain0];
  assign lookahead_pixel0 = head_entry[look_chain0][27:16];
  assign lookahead_valid1 = head_valid[look_chain1];
  assign lookahead_pixel1 = head_entry[look_chain1][27:16];

endmodule

`timescale 1ns / 1ps

module doppler_engine_tb;

  localparam ASCAN_WORDS = 524288;
  localparam VEL_WORDS = 262144;
  localparam FLOW_WORDS = 12288;
  localparam RING_WORDS = 8192;
  localparam RESET_WORDS = 256;
  localparam NOWAIT_WORDS = 64;
  localparam ASCANS = 8192;
  localparam BSCANS = 1024;
  localparam TABLES = 512;
  localparam TAGS = 256;
  localparam MAX_ERRORS = 12;
  localparam WATCHDOG_CYCLES = 250000;
  localparam IRQ_TIMEOUT = 60000;
  localparam READY_LIMIT = 12;
  localparam LINE_RATE_PERIOD = 1063;
  localparam ENTRY_DELAY = 8;
  localparam BSCAN_WAIT_LINE = 14000;
  localparam BSCAN_WAIT_ANY = 28000;
  localparam UNWRAP_BUDGET = 3.5;
  localparam TILE_LIMIT = 14336 + 150;
  localparam TILE_WORDS = 64;
  localparam [63:0] SENTINEL = 64'hA5C3_5A3C_C35A_3CA5;

  // clocks and resets
  reg core_clk;
  reg ring_clk;
  reg core_reset_n;
  reg ring_reset_n;
  reg clocks_running = 1'b0;
  real core_period;
  real core_high;
  real core_low;
  integer core_period_ps;

  // ports
  reg         ascan_valid;
  wire        ascan_ready;
  reg  [47:0] ascan_data;
  reg         ascan_first;
  reg  [9:0]  ascan_offset;
  reg         ascan_bscan_start;
  reg         ascan_bscan_end;
  wire        vel_valid;
  reg         vel_ready;
  wire [31:0] vel_phase;
  wire [1:0]  vel_mask;
  wire        vel_first;
  wire        vel_last;
  wire        irq;
  reg         ring_in_valid;
  reg  [15:0] ring_in_data;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  reg         scan_enable;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  doppler_engine dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n),
    .ascan_valid(ascan_valid),
    .ascan_ready(ascan_ready),
    .ascan_data(ascan_data),
    .ascan_first(ascan_first),
    .ascan_offset(ascan_offset),
    .ascan_bscan_start(ascan_bscan_start),
    .ascan_bscan_end(ascan_bscan_end),
    .vel_valid(vel_valid),
    .vel_ready(vel_ready),
    .vel_phase(vel_phase),
    .vel_mask(vel_mask),
    .vel_first(vel_first),
    .vel_last(vel_last),
    .irq(irq),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  reg [31:0] params [0:15];
  reg [63:0] ascan_words [0:ASCAN_WORDS-1];
  reg [47:0] vel_words [0:VEL_WORDS-1];
  reg [31:0] flow_words [0:FLOW_WORDS-1];
  reg [63:0] ring_words [0:RING_WORDS-1];
  reg [63:0] reset_words [0:RESET_WORDS-1];
  reg [31:0] nowait_words [0:NOWAIT_WORDS-1];

  integer line_period;
  integer n_ascan_words;
  integer n_vel;
  integer n_tables;
  integer n_ring;
  integer ready_level;
  integer ready_period;
  integer ready_high;
  integer n_resets;
  integer n_nowait;
  integer n_bscans;
  integer n_ascans;

  // stimulus structure
  integer ascan_length [0:ASCANS-1];
  integer ascan_bscan [0:ASCANS-1];
  integer bscan_first_ascan [0:BSCANS-1];
  integer bscan_ascans [0:BSCANS-1];
  integer bscan_first_vel [0:BSCANS-1];
  integer bscan_vel_beats [0:BSCANS-1];
  integer bscan_vel_end [0:BSCANS-1];
  integer bscan_table [0:BSCANS-1];
  integer bscan_out_cycle [0:BSCANS-1];
  reg bscan_nowait [0:BSCANS-1];
  reg case_steady;
  integer table_bscan [0:TABLES-1];

  // run state
  reg [8*32-1:0] test_name;
  reg [8*64-1:0] case_name;
  reg [8*64-1:0] replay_name;
  reg [8*64-1:0] next_name;
  reg [8*64-1:0] loaded_name;
  reg [8*160-1:0] path;
  integer seed;
  reg [31:0] rng;
  reg [31:0] ready_rng;
  integer errors;
  integer notes;
  integer cycle;
  integer ring_cycle;
  integer progress_cycle;
  integer cycle_limit;
  reg checks_on;
  reg play_active;
  reg play_abort;
  reg sweep_active;
  reg play_go = 1'b0;
  reg [4:0] branches_done = 5'b11111;
  integer play_mode;

  // input bookkeeping
  integer drive_word;
  integer words_accepted;
  integer firsts_accepted;
  integer starts_accepted;
  integer current_ascan;
  integer current_beats;
  integer current_first_cycle;
  integer current_resets;
  integer beat0_cycle [0:ASCANS-1];
  integer ascan_last_cycle [0:ASCANS-1];
  integer ascan_last_stalls [0:ASCANS-1];
  integer sweep_accepts;
  integer ascan_taken_word;
  reg ready_watch;
  reg ready_enforce;
  integer ready_low;
  integer ready_watch_ascan;
  integer ready_low_max;
  integer ready_low_min;
  integer ready_low_count;
  integer ready_low_checked;
  integer output_stalls;
  reg bscan_watch;
  reg bscan_watch_done;
  integer bscan_watch_number;
  integer bscan_watch_beat0;
  integer bscan_watch_stalls;
  integer bscan_watch_resets;
  integer bscan_low;
  integer bscan_wait_max;
  integer bscan_waits;
  integer nowait_checked;
  real rate_min;
  integer rate_ascans;

  // output bookkeeping
  integer vel_ptr;
  integer lost_below;
  integer beats_checked;
  integer beats_skipped;
  reg bscan_done [0:BSCANS-1];
  reg core_disturbed [0:BSCANS-1];
  reg ring_disturbed [0:BSCANS-1];
  integer done_core_resets [0:BSCANS-1];
  integer done_ring_resets [0:BSCANS-1];
  integer table_seq [0:TABLES-1];
  integer seq_count;
  integer flow_current;
  integer tables_checked;
  integer tables_skipped;
  reg prev_stall;
  reg [35:0] prev_bus;
  real unwrap_max;
  integer unwrap_tiles;

  // recorded tile times: {B-scan 16, tile 16, cycles 32}
  reg [63:0] tile_words [0:TILE_WORDS-1];
  integer n_tile_words;
  integer tiles_timed;
  reg tile_check;

  // resets
  integer core_resets;
  integer ring_resets;
  integer own_core_resets;
  reg reset_busy;
  real reset_time;
  reg ring_quiet;
  reg beat_after_reset;
  integer core_low_edges;
  integer core_release_edges;
  integer ring_low_edges;
  integer ring_release_edges;
  reg core_forbidden;
  reg ring_forbidden;

  // ring driver
  reg ring_lock;
  reg ring_bus_active;
  integer ring_tag_next;
  integer ring_hex_ptr;
  integer frames_sent;
  reg drive_header;
  reg drive_check;
  reg [15:0] drive_expect;
  integer drive_tag;
  reg resp_done [0:TAGS-1];
  reg resp_ok [0:TAGS-1];
  reg [15:0] resp_data [0:TAGS-1];
  reg [15:0] shadow_write [0:255];
  reg [15:0] shadow_commit [0:255];
  reg [15:0] restore_write [0:255];
  reg [15:0] restore_commit [0:255];

  // ring monitor pipeline, stage 1 sampled one edge ago and stage 2 two edges ago
  reg p1_valid;
  reg p1_header;
  reg p1_check;
  reg [15:0] p1_expect;
  integer p1_tag;
  reg p1_low;
  integer p1_release;
  reg p2_valid;
  reg p2_header;
  reg p2_check;
  reg [15:0] p2_expect;
  integer p2_tag;
  reg p2_low;
  integer p2_release;
  reg header_dropped;

  integer i;

  function [31:0] xorshift(input [31:0] x);
    reg [31:0] y;
    begin
      y = x ^ (x << 13);
      y = y ^ (y >> 17);
      xorshift = y ^ (y << 5);
    end
  endfunction

  function [15:0] writable_mask(input [7:0] address);
    begin
      if (address == 8'h08)
        writable_mask = 16'h0007;
      else if (address == 8'h09)
        writable_mask = 16'h001f;
      else if (address >= 8'h10 && address <= 8'h2f)
        writable_mask = 16'h0fff;
      else if (address >= 8'h30 && address <= 8'h4f)
        writable_mask = 16'hffff;
      else
        writable_mask = 16'h0000;
    end
  endfunction

  function [15:0] reset_value(input [7:0] address);
    begin
      if (address == 8'h08)
        reset_value = 16'h0001;
      else if (address >= 8'h40 && address <= 8'h4f)
        reset_value = 16'h4000;
      else
        reset_value = 16'h0000;
    end
  endfunction

  function steady_length(input integer ascans);
    begin
      steady_length = ascans == 1 || (ascans >= 31 && (ascans - 3) % 15 >= 4);
    end
  endfunction

  function is_test(input [8*32-1:0] name);
    begin
      is_test = (test_name == name);
    end
  endfunction

  task error_seen;
    begin
      errors = errors + 1;
      if (errors == MAX_ERRORS) begin
        $display("BENCH FAIL stopped after %0d errors at cycle %0d", errors, cycle);
        $finish;
      end
    end
  endtask

  // clocks

  initial begin
    core_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_running);
    #3.3;
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // output back-pressure
  always @(negedge core_clk) begin
    ready_rng = xorshift(ready_rng);
    // the next b-scan waits while the bench reads a flow table over the ring
    if (flow_current < n_tables && bscan_done[table_bscan[flow_current]] && play_active && !sweep_active)
      vel_ready <= 1'b0;
    else if (sweep_active || (ready_level == 0 && ready_period == 0))
      vel_ready <= 1'b1;
    else if (ready_period != 0)
      vel_ready <= (cycle % ready_period) < ready_high;
    else
      vel_ready <= (ready_rng[7:4] < ready_level);
    scan_in <= ready_rng[15:8];
  end

  // case loading

  task load_case(input [8*64-1:0] name);
    integer w;
    integer n;
    integer b;
    integer open;
    reg [63:0] word;
    begin
      for (w = 0; w < 16; w = w + 1)
        params[w] = 32'hffffffff;
      $sformat(path, "tests/cases/%0s/params.hex", name);
      $readmemh(path, params);
      if (params[1] == 32'hffffffff || params[9] == 32'hffffffff) begin
        $display("BENCH FAIL case %0s: params.hex missing or short", name);
        $finish;
      end
      line_period = params[0];
      n_ascan_words = params[1];
      n_vel = params[2];
      n_tables = params[3];
      n_ring = params[4];
      ready_level = params[5];
      n_resets = params[6];
      ready_period = params[8][31:16];
      ready_high = params[8][15:0];
      n_nowait = params[9];
      if (n_ascan_words >= ASCAN_WORDS || n_vel >= VEL_WORDS || n_tables >= TABLES ||
          n_ring >= RING_WORDS || n_resets >= RESET_WORDS || n_nowait >= NOWAIT_WORDS) begin
        $display("BENCH FAIL case %0s is larger than the bench memories", name);
        $finish;
      end

      ascan_words[n_ascan_words] = SENTINEL;
      if (n_ascan_words > 0)
        ascan_words[n_ascan_words - 1] = SENTINEL;
      $sformat(path, "tests/cases/%0s/ascan.hex", name);
      $readmemh(path, ascan_words);
      if (ascan_words[n_ascan_words] != SENTINEL ||
          (n_ascan_words > 0 && ascan_words[n_ascan_words - 1] == SENTINEL)) begin
        $display("BENCH FAIL case %0s: ascan.hex does not hold %0d words", name, n_ascan_words);
        $finish;
      end

      vel_words[n_vel] = SENTINEL[47:0];
      if (n_vel > 0)
        vel_words[n_vel - 1] = SENTINEL[47:0];
      if (n_vel > 0) begin
        $sformat(path, "tests/cases/%0s/vel.hex", name);
        $readmemh(path, vel_words);
      end
      if (vel_words[n_vel] != SENTINEL[47:0] || (n_vel > 0 && vel_words[n_vel - 1] == SENTINEL[47:0])) begin
        $display("BENCH FAIL case %0s: vel.hex does not hold %0d words", name, n_vel);
        $finish;
      end

      flow_words[24 * n_tables] = SENTINEL[31:0];
      if (n_tables > 0) begin
        flow_words[24 * n_tables - 1] = SENTINEL[31:0];
        $sformat(path, "tests/cases/%0s/flow.hex", name);
        $readmemh(path, flow_words);
      end
      if (flow_words[24 * n_tables] != SENTINEL[31:0] ||
          (n_tables > 0 && flow_words[24 * n_tables - 1] == SENTINEL[31:0])) begin
        $display("BENCH FAIL case %0s: flow.hex does not hold %0d tables", name, n_tables);
        $finish;
      end

      ring_words[n_ring] = SENTINEL;
      if (n_ring > 0) begin
        ring_words[n_ring - 1] = SENTINEL;
        $sformat(path, "tests/cases/%0s/ring.hex", name);
        $readmemh(path, ring_words);
      end
      if (ring_words[n_ring] != SENTINEL || (n_ring > 0 && ring_words[n_ring - 1] == SENTINEL)) begin
        $display("BENCH FAIL case %0s: ring.hex does not hold %0d frames", name, n_ring);
        $finish;
      end

      reset_words[n_resets] = SENTINEL;
      if (n_resets > 0) begin
        reset_words[n_resets - 1] = SENTINEL;
        $sformat(path, "tests/cases/%0s/reset.hex", name);
        $readmemh(path, reset_words);
      end
      if (reset_words[n_resets] != SENTINEL || (n_resets > 0 && reset_words[n_resets - 1] == SENTINEL)) begin
        $display("BENCH FAIL case %0s: reset.hex does not hold %0d resets", name, n_resets);
        $finish;
      end

      nowait_words[n_nowait] = SENTINEL[31:0];
      if (n_nowait > 0) begin
        nowait_words[n_nowait - 1] = SENTINEL[31:0];
        $sformat(path, "tests/cases/%0s/nowait.hex", name);
        $readmemh(path, nowait_words);
      end
      if (nowait_words[n_nowait] != SENTINEL[31:0] ||
          (n_nowait > 0 && nowait_words[n_nowait - 1] == SENTINEL[31:0])) begin
        $display("BENCH FAIL case %0s: nowait.hex does not hold %0d B-scans", name, n_nowait);
        $finish;
      end

      // tile times are checked where the case holds them, unless +tiles=off
      for (w = 0; w < TILE_WORDS; w = w + 1)
        tile_words[w] = SENTINEL;
      n_tile_words = 0;
      tile_check = 1'b0;
      $sformat(path, "tests/cases/%0s/tiles.hex", name);
      open = $fopen(path, "r");
      if (open != 0) begin
        $fclose(open);
        $readmemh(path, tile_words);
        while (n_tile_words < TILE_WORDS && tile_words[n_tile_words] != SENTINEL)
          n_tile_words = n_tile_words + 1;
        tile_check = !$test$plusargs("tiles=off");
        if (n_tile_words == 0) begin
          $display("BENCH FAIL case %0s: tiles.hex holds no tile", name);
          $finish;
        end
      end

      // a-scans and b-scans of the stimulus
      for (b = 0; b < BSCANS; b = b + 1) begin
        bscan_first_ascan[b] = -1;
        bscan_ascans[b] = 0;
        bscan_first_vel[b] = -1;
        bscan_vel_beats[b] = 0;
        bscan_vel_end[b] = 0;
        bscan_table[b] = -1;
        bscan_nowait[b] = 1'b0;
      end
      n = -1;
      b = -1;
      open = 0;
      for (w = 0; w < n_ascan_words; w = w + 1) begin
        word = ascan_words[w];
        if (word[48]) begin
          n = n + 1;
          if (n >= ASCANS) begin
            $display("BENCH FAIL case %0s has more than %0d A-scans", name, ASCANS);
            $finish;
          end
          ascan_length[n] = 0;
          if (word[59]) begin
            b = b + 1;
            if (b >= BSCANS) begin
              $display("BENCH FAIL case %0s has more than %0d B-scans", name, BSCANS);
              $finish;
            end
            bscan_first_ascan[b] = n;
            open = 1;
          end
          if (open) begin
            ascan_bscan[n] = b;
            bscan_ascans[b] = bscan_ascans[b] + 1;
          end else begin
            ascan_bscan[n] = -1;
          end
          if (word[60])
            open = 0;
        end else if (word[59] || word[60]) begin
          notes = notes + 1;
        end
        if (n >= 0)
          ascan_length[n] = ascan_length[n] + 1;
      end
      n_ascans = n + 1;
      n_bscans = b + 1;

      // B-scan lengths that never hold ascan_ready at the line rate
      case_steady = line_period >= LINE_RATE_PERIOD && ready_level == 0 && ready_period == 0 && n_resets == 0;
      for (w = 0; w < n_ascans; w = w + 1)
        if (ascan_length[w] != 512)
          case_steady = 1'b0;
      for (w = 0; w < n_bscans; w = w + 1)
        if (!steady_length(bscan_ascans[w]))
          case_steady = 1'b0;
      if (n_bscans != params[7]) begin
        $display("BENCH FAIL case %0s: params.hex gives %0d B-scans, ascan.hex has %0d", name, params[7], n_bscans);
        $finish;
      end

      for (w = 0; w < n_nowait; w = w + 1) begin
        if (nowait_words[w] >= n_bscans) begin
          $display("BENCH FAIL case %0s: nowait.hex names B-scan %0d of %0d", name, nowait_words[w], n_bscans);
          $finish;
        end
        bscan_nowait[nowait_words[w]] = 1'b1;
      end

      for (w = 0; w < n_vel; w = w + 1) begin
        b = vel_words[w][47:36];
        if (b >= n_bscans) begin
          $display("BENCH FAIL case %0s: vel.hex word %0d names B-scan %0d of %0d", name, w, b, n_bscans);
          $finish;
        end
        if (bscan_first_vel[b] < 0)
          bscan_first_vel[b] = w;
        bscan_vel_beats[b] = bscan_vel_beats[b] + 1;
      end
      w = n_vel;
      for (b = n_bscans - 1; b >= 0; b = b - 1) begin
        if (bscan_first_vel[b] >= 0)
          w = bscan_first_vel[b] + bscan_vel_beats[b];
        bscan_vel_end[b] = w;
        if (bscan_first_vel[b] >= 0)
          w = bscan_first_vel[b];
      end
      for (i = 0; i < n_tables; i = i + 1) begin
        table_bscan[i] = flow_words[24 * i + 21];
        if (table_bscan[i] >= n_bscans) begin
          $display("BENCH FAIL case %0s: flow table %0d names B-scan %0d", name, i, table_bscan[i]);
          $finish;
        end
        bscan_table[table_bscan[i]] = i;
      end
      loaded_name = name;
      $display("INFO case %0s: %0d A-scans in %0d B-scans, %0d beats, %0d flow tables, %0d ring frames, %0d resets, line period %0d, vel_ready %0d/16",
               name, n_ascans, n_bscans, n_vel, n_tables, n_ring, n_resets, line_period,
               ready_level == 0 ? 16 : ready_level);
      if (ready_period != 0)
        $display("INFO case %0s: vel_ready high %0d cycles in every %0d", name, ready_high, ready_period);
    end
  endtask

  // core-domain monitor

  task skip_lost;
    begin
      while (vel_ptr < n_vel && vel_words[vel_ptr][47:36] < lost_below) begin
        vel_ptr = vel_ptr + 1;
        beats_skipped = beats_skipped + 1;
      end
    end
  endtask

  always @(posedge core_clk) begin : core_monitor
    reg [63:0] word;
    reg [47:0] wanted;
    integer b;
    integer n;
    integer j;
    integer column;
    integer tile;
    integer last_column;
    integer width;
    integer last_ascan;
    reg same;
    reg steady;
    real value;

    if (!core_reset_n) begin
      core_low_edges = core_low_edges + 1;
      core_release_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_release_edges < 1000000)
        core_release_edges = core_release_edges + 1;
    end
    // a two-stage synchronizer leaves some edges either side of the reset open
    core_forbidden = (core_low_edges >= 4) || (core_release_edges >= 1 && core_release_edges <= 2);

    if (checks_on) begin
      if (scan_out !== 8'h00) begin
        $display("BENCH FAIL scan_out is %h while scan_enable is low, cycle %0d", scan_out, cycle);
        error_seen;
      end
      if (core_low_edges == 0 && ^{ascan_ready, vel_valid, irq} === 1'bx) begin
        $display("BENCH FAIL unknown control output: ascan_ready %b vel_valid %b irq %b, cycle %0d",
                 ascan_ready, vel_valid, irq, cycle);
        error_seen;
      end
      if (core_forbidden && (ascan_ready || vel_valid)) begin
        $display("BENCH FAIL ascan_ready %b vel_valid %b during core reset, cycle %0d", ascan_ready, vel_valid, cycle);
        error_seen;
      end
      if (core_forbidden && irq) begin
        $display("BENCH FAIL irq high during core reset, cycle %0d", cycle);
        error_seen;
      end
    end

    // input transfers
    if (ascan_valid && ascan_ready) begin
      progress_cycle = cycle;
      if (drive_word < 0) begin
        sweep_accepts = sweep_accepts + 1;
      end else begin
        word = ascan_words[drive_word];
        words_accepted = drive_word + 1;
        ascan_taken_word = drive_word;
        if (word[48]) begin
          n = firsts_accepted;
          firsts_accepted = firsts_accepted + 1;
          beat0_cycle[n] = cycle;
          current_ascan = n;
          current_beats = 1;
          current_first_cycle = cycle;
          current_resets = core_resets;
          if (word[59])
            starts_accepted = starts_accepted + 1;
          ready_watch = 1'b0;
          bscan_watch = 1'b0;
          if (word[59] && ascan_bscan[n] >= 0) begin
            bscan_watch = 1'b1;
            bscan_watch_number = ascan_bscan[n];
            bscan_watch_beat0 = cycle;
            bscan_watch_stalls = output_stalls;
            bscan_watch_resets = core_resets;
            bscan_low = 0;
          end
        end else if (current_ascan >= 0) begin
          current_beats = current_beats + 1;
          if (bscan_watch && current_beats == 2)
            bscan_watch_done = 1'b1;
        end
        if (current_ascan >= 0 && current_beats == 512 && ascan_length[current_ascan] == 512 &&
            current_resets == core_resets) begin
          ascan_last_cycle[current_ascan] = cycle;
          ascan_last_stalls[current_ascan] = output_stalls;
          value = 1024.0 / (cycle - current_first_cycle + 1);
          if (value < rate_min)
            rate_min = value;
          rate_ascans = rate_ascans + 1;
          n = current_ascan;
          // after its 17th A-scan a B-scan at the line rate never waits for a slot, and in a
          // steady case nothing but the flush holds the port
          same = (n + 1 < n_ascans) && ascan_bscan[n] >= 0 && ascan_bscan[n + 1] == ascan_bscan[n];
          steady = case_steady && output_stalls == 0 && core_resets == 0 && n + 1 < n_ascans;
          ready_watch = same || steady;
          ready_enforce = steady;
          if (same && line_period >= 1000 && n - bscan_first_ascan[ascan_bscan[n]] >= 16)
            ready_enforce = 1'b1;
          ready_watch_ascan = n;
          ready_low = 0;
        end
      end
    end else if (ready_watch) begin
      if (core_low_edges > 0) begin
        ready_watch = 1'b0;
      end else if (ascan_ready) begin
        ready_watch = 1'b0;
        if (ready_enforce)
          ready_low_checked = ready_low_checked + 1;
        if (ready_low > ready_low_max)
          ready_low_max = ready_low;
        if (ready_low < ready_low_min)
          ready_low_min = ready_low;
        ready_low_count = ready_low_count + 1;
      end else begin
        ready_low = ready_low + 1;
        if (ready_low > READY_LIMIT && ready_enforce) begin
          $display("BENCH FAIL ascan_ready low more than %0d cycles after the last beat of A-scan %0d, cycle %0d",
                   READY_LIMIT, ready_watch_ascan, cycle);
          error_seen;
          ready_watch = 1'b0;
        end
      end
    end

    // wait at a B-scan boundary, from beat 0 to beat 1 of its first A-scan
    if (bscan_watch && core_low_edges > 0)
      bscan_watch = 1'b0;
    if (bscan_watch && !bscan_watch_done && !ascan_ready)
      bscan_low = bscan_low + 1;
    if (checks_on && vel_valid && !vel_ready && core_low_edges == 0)
      output_stalls = output_stalls + 1;

    // output stability
    if (checks_on && prev_stall && core_low_edges == 0) begin
      if (!vel_valid || {vel_phase, vel_mask, vel_first, vel_last} != prev_bus) begin
        $display("BENCH FAIL vel_* changed while vel_valid was high and vel_ready low, cycle %0d", cycle);
        error_seen;
      end
    end
    prev_stall = vel_valid && !vel_ready;
    prev_bus = {vel_phase, vel_mask, vel_first, vel_last};

    // output transfers
    skip_lost;
    if (checks_on && vel_valid && vel_ready) begin
      progress_cycle = cycle;
      if (vel_ptr >= n_vel) begin
        $display("BENCH FAIL case %0s: unexpected output beat %0d at cycle %0d (phase %h mask %b first %b last %b)",
                 loaded_name, vel_ptr, cycle, vel_phase, vel_mask, vel_first, vel_last);
        error_seen;
      end else begin
        wanted = vel_words[vel_ptr];
        b = wanted[47:36];
        j = vel_ptr - bscan_first_vel[b];
        if ({vel_last, vel_first, vel_mask, vel_phase} != wanted[35:0]) begin
          $display("BENCH FAIL case %0s: beat %0d (B-scan %0d, beat %0d: column %0d, depths %0d and %0d) expected phase %h mask %b first %b last %b, got phase %h mask %b first %b last %b, cycle %0d",
                   loaded_name, vel_ptr, b, j, j / 128, 2 * (j % 128), 2 * (j % 128) + 1,
                   wanted[31:0], wanted[33:32], wanted[34], wanted[35],
                   vel_phase, vel_mask, vel_first, vel_last, cycle);
          error_seen;
        end
        beats_checked = beats_checked + 1;

        // tile timing from the ports: the last input beat of a full tile to its first output beat
        column = j / 128;
        if (j % 128 == 0 && (column == 0 || (column >= 16 && (column - 1) % 15 == 0))) begin
          tile = column == 0 ? 0 : (column - 1) / 15;
          last_column = 15 * tile + 15;
          if (last_column > bscan_ascans[b] - 2)
            last_column = bscan_ascans[b] - 2;
          width = last_column - 15 * tile + 1;
          last_ascan = bscan_first_ascan[b] + 1 + last_column;
          if (width == 16 && last_ascan < n_ascans && n_resets == 0 && own_core_resets == 0) begin
            if (ascan_last_cycle[last_ascan] >= 0 && ascan_last_cycle[last_ascan] < cycle) begin
              value = (cycle - ascan_last_cycle[last_ascan]) / 4096.0;
              $display("INFO tile time: B-scan %0d, tile %0d, %0d cycles", b, tile, cycle - ascan_last_cycle[last_ascan]);
              if (tile_check) begin
                if (tiles_timed >= n_tile_words) begin
                  $display("BENCH FAIL case %0s: B-scan %0d tile %0d timed beyond the %0d tiles of tiles.hex",
                           loaded_name, b, tile, n_tile_words);
                  error_seen;
                end else if (tile_words[tiles_timed] != {b[15:0], tile[15:0], cycle - ascan_last_cycle[last_ascan]}) begin
                  $display("BENCH FAIL case %0s: B-scan %0d tile %0d took %0d cycles from its last input beat to its first output beat, recorded B-scan %0d tile %0d in %0d cycles",
                           loaded_name, b, tile, cycle - ascan_last_cycle[last_ascan],
                           tile_words[tiles_timed][63:48], tile_words[tiles_timed][47:32], tile_words[tiles_timed][31:0]);
                  error_seen;
                end
              end

              // at the line rate with vel_ready high the unwrapper is idle when a full tile completes
              if (line_period >= LINE_RATE_PERIOD && ready_level == 0 && ready_period == 0 &&
                  cycle - ascan_last_cycle[last_ascan] > TILE_LIMIT + output_stalls - ascan_last_stalls[last_ascan]) begin
                $display("BENCH FAIL case %0s: B-scan %0d tile %0d took %0d cycles from its last input beat to its first output beat, limit %0d with %0d output stall cycles",
                         loaded_name, b, tile, cycle - ascan_last_cycle[last_ascan],
                         TILE_LIMIT + output_stalls - ascan_last_stalls[last_ascan],
                         output_stalls - ascan_last_stalls[last_ascan]);
                error_seen;
              end
              tiles_timed = tiles_timed + 1;
              if (value > unwrap_max)
                unwrap_max = value;
              unwrap_tiles = unwrap_tiles + 1;
            end
          end
        end

        if (j == 0 && bscan_out_cycle[b] < 0)
          bscan_out_cycle[b] = cycle;
        if (vel_last) begin
          bscan_done[b] = 1'b1;
          done_core_resets[b] = core_resets;
          done_ring_resets[b] = ring_resets;
          core_disturbed[b] = core_low_edges > 0 || core_forbidden;
          ring_disturbed[b] = ring_quiet || !ring_reset_n;
          if (bscan_table[b] >= 0) begin
            seq_count = seq_count + 1;
            table_seq[bscan_table[b]] = seq_count;
          end
        end
        vel_ptr = vel_ptr + 1;
      end
    end

    if (bscan_watch && bscan_watch_done) begin
      check_bscan_wait;
      bscan_watch = 1'b0;
      bscan_watch_done = 1'b0;
    end
  end

  // the entry copy of the B-scan before is taken at its first output beat
  task check_bscan_wait;
    integer b;
    integer limit;
    integer opened;
    begin
      b = bscan_watch_number;
      if (checks_on && core_resets == 0 && bscan_watch_resets == 0 && own_core_resets == 0) begin
        limit = (line_period >= LINE_RATE_PERIOD ? BSCAN_WAIT_LINE : BSCAN_WAIT_ANY) + output_stalls - bscan_watch_stalls;
        bscan_waits = bscan_waits + 1;
        if (bscan_low > bscan_wait_max)
          bscan_wait_max = bscan_low;
        if (bscan_low > limit) begin
          $display("BENCH FAIL case %0s: ascan_ready low %0d cycles at the start of B-scan %0d, limit %0d, cycle %0d",
                   loaded_name, bscan_low, b, limit, cycle);
          error_seen;
        end
        if (bscan_nowait[b])
          nowait_checked = nowait_checked + 1;
        if (bscan_nowait[b] && bscan_low > output_stalls - bscan_watch_stalls) begin
          $display("BENCH FAIL case %0s: ascan_ready low %0d cycles at the start of B-scan %0d, which may wait only for held output (%0d cycles), cycle %0d",
                   loaded_name, bscan_low, b, output_stalls - bscan_watch_stalls, cycle);
          error_seen;
        end
        if (case_steady && output_stalls == 0 && bscan_low != 0) begin
          $display("BENCH FAIL case %0s: B-scan %0d waited %0d cycles for entry at the line rate, cycle %0d",
                   loaded_name, b, bscan_low, cycle);
          error_seen;
        end
        if (b > 0 && bscan_vel_beats[b - 1] > 0) begin
          if (bscan_out_cycle[b - 1] < 0) begin
            $display("BENCH FAIL case %0s: beat 1 of B-scan %0d taken before the first output beat of B-scan %0d, cycle %0d",
                     loaded_name, b, b - 1, cycle);
            error_seen;
          end else begin
            opened = bscan_out_cycle[b - 1] > bscan_watch_beat0 ? bscan_out_cycle[b - 1] : bscan_watch_beat0;
            if (cycle - opened > ENTRY_DELAY) begin
              $display("BENCH FAIL case %0s: beat 1 of B-scan %0d taken %0d cycles after B-scan %0d released it, cycle %0d",
                       loaded_name, b, cycle - opened, b - 1, cycle);
              error_seen;
            end
          end
        end
      end
    end
  endtask

  // ring-domain monitor

  always @(posedge ring_clk) begin : ring_monitor
    reg lenient_any;
    reg lenient_frame;

    if (!ring_reset_n) begin
      ring_low_edges = ring_low_edges + 1;
      ring_release_edges = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_release_edges < 1000000)
        ring_release_edges = ring_release_edges + 1;
    end
    ring_forbidden = (ring_low_edges >= 4) || (ring_release_edges >= 1 && ring_release_edges <= 2);

    if (checks_on) begin
      if (ring_low_edges == 0 && ring_out_valid === 1'bx) begin
        $display("BENCH FAIL ring_out_valid unknown, ring cycle %0d", ring_cycle);
        error_seen;
      end
      if (ring_forbidden && ring_out_valid) begin
        $display("BENCH FAIL ring_out_valid high during ring reset, ring cycle %0d", ring_cycle);
        error_seen;
      end

      // a word sampled two edges ago leaves now
      lenient_any = p2_low || p1_low || !ring_reset_n;
      lenient_frame = !lenient_any && p2_release >= 1 && p2_release <= 3;
      if (p2_valid) begin
        if (ring_out_valid) begin
          progress_cycle = cycle;
          if (p2_check && ring_out_data != p2_expect) begin
            $display("BENCH FAIL ring word (header %b) expected %h, got %h, ring cycle %0d",
                     p2_header, p2_expect, ring_out_data, ring_cycle);
            error_seen;
          end
          if (lenient_frame && !p2_header && header_dropped) begin
            $display("BENCH FAIL ring frame split at the end of a ring reset: header dropped, data word passed, ring cycle %0d",
                     ring_cycle);
            error_seen;
          end
          if (p2_header)
            header_dropped = 1'b0;
        end else begin
          if (!lenient_any && !lenient_frame) begin
            $display("BENCH FAIL ring word %h (header %b) did not leave two ring cycles after it entered, ring cycle %0d",
                     p2_expect, p2_header, ring_cycle);
            error_seen;
          end
          if (lenient_frame && !p2_header && !header_dropped) begin
            $display("BENCH FAIL ring frame split at the end of a ring reset: data word dropped after its header passed, ring cycle %0d",
                     ring_cycle);
            error_seen;
          end
          if (p2_header)
            header_dropped = 1'b1;
        end
        if (p2_tag >= 0) begin
          resp_data[p2_tag] = ring_out_data;
          resp_ok[p2_tag] = ring_out_valid;
          resp_done[p2_tag] = 1'b1;
        end
      end else if (ring_out_valid) begin
        $display("BENCH FAIL ring word %h left with no word entering two ring cycles before, ring cycle %0d",
                 ring_out_data, ring_cycle);
        error_seen;
      end
    end

    p2_valid = p1_valid;
    p2_header = p1_header;
    p2_check = p1_check;
    p2_expect = p1_expect;
    p2_tag = p1_tag;
    p2_low = p1_low;
    p2_release = p1_release;
    p1_valid = ring_in_valid;
    p1_header = drive_header;
    p1_check = drive_check;
    p1_expect = drive_expect;
    p1_tag = ring_in_valid ? drive_tag : -1;
    p1_low = !ring_reset_n;
    p1_release = ring_release_edges;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (play_active && cycle - progress_cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: no progress for %0d cycles, case %0s, input word %0d of %0d, beat %0d of %0d, ascan_ready %b vel_valid %b irq %b",
               WATCHDOG_CYCLES, loaded_name, words_accepted, n_ascan_words, vel_ptr, n_vel, ascan_ready, vel_valid, irq);
      $finish;
    end
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: run longer than %0d cycles", cycle_limit);
      $finish;
    end
  end

  // ring frames

  task automatic ring_put(input [15:0] word, input [15:0] wanted, input check, input integer tag, input header);
    begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= word;
      drive_expect <= wanted;
      drive_check <= check;
      drive_tag <= tag;
      drive_header <= header;
      ring_bus_active = 1'b1;
    end
  endtask

  task automatic ring_gap;
    begin
      @(negedge ring_clk);
      rng = xorshift(rng);
      ring_in_valid <= 1'b0;
      ring_in_data <= rng[15:0];
      drive_check <= 1'b0;
      drive_tag <= -1;
      drive_header <= 1'b0;
      ring_bus_active = 1'b0;
    end
  endtask

  task automatic ring_acquire;
    begin
      while (ring_lock)
        @(negedge ring_clk);
      ring_lock = 1'b1;
    end
  endtask

  task automatic ring_release;
    begin
      if (ring_bus_active)
        ring_gap;
      ring_lock = 1'b0;
    end
  endtask

  task automatic shadow_update(input [15:0] header, input [15:0] data);
    integer a;
    begin
      if (header[15:14] == 2'd0 && header[13:8] == 6'd1) begin
        if (writable_mask(header[7:0]) != 16'h0000)
          shadow_write[header[7:0]] = data & writable_mask(header[7:0]);
        if (header[7:0] == 8'h01)
          for (a = 0; a < 256; a = a + 1)
            shadow_commit[a] = shadow_write[a];
      end
    end
  endtask

  task automatic shadow_reset;
    integer a;
    begin
      for (a = 0; a < 256; a = a + 1) begin
        shadow_write[a] = reset_value(a);
        shadow_commit[a] = reset_value(a);
      end
    end
  endtask

  // a frame for node 1 leaves changed: a write as its acknowledge, a read as its response
  task automatic ring_frame(input [15:0] header, input [15:0] data, input check, input gap, input forced,
                            output integer tag);
    reg [15:0] out_header;
    reg data_check;
    begin
      while (ring_quiet && !forced)
        ring_gap;
      out_header = header;
      data_check = 1'b1;
      if (header[13:8] == 6'd1 && header[15:14] == 2'd0)
        out_header = {2'b11, header[13:0]};
      if (header[13:8] == 6'd1 && header[15:14] == 2'd1) begin
        out_header = {2'b10, header[13:0]};
        data_check = check;
      end
      tag = ring_tag_next;
      ring_tag_next = (ring_tag_next + 1) % TAGS;
      resp_done[tag] = 1'b0;
      resp_ok[tag] = 1'b0;
      shadow_update(header, data);
      ring_put(header, out_header, 1'b1, -1, 1'b1);
      if (gap)
        ring_gap;
      ring_put(data, data, data_check, tag, 1'b0);
      frames_sent = frames_sent + 1;
    end
  endtask

  task automatic ring_response(input integer tag, output ok, output [15:0] value);
    integer waited;
    begin
      if (ring_bus_active)
        ring_gap;
      waited = 0;
      while (!resp_done[tag] && waited < 8) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      ok = resp_done[tag] && resp_ok[tag];
      value = resp_data[tag];
    end
  endtask

  task automatic ring_read(input [7:0] address, output ok, output [15:0] value);
    integer tag;
    begin
      ring_frame({2'b01, 6'd1, address}, 16'h0000, 1'b0, 1'b0, 1'b0, tag);
      ring_response(tag, ok, value);
    end
  endtask

  task automatic ring_write(input [7:0] address, input [15:0] value);
    integer tag;
    begin
      ring_frame({2'b00, 6'd1, address}, value, 1'b1, 1'b0, 1'b0, tag);
    end
  endtask

  task automatic ring_expect(input [7:0] address, input [15:0] value);
    reg ok;
    reg [15:0] got;
    begin
      ring_read(address, ok, got);
      if (!ok) begin
        $display("BENCH FAIL ring register %h: no response, ring cycle %0d", address, ring_cycle);
        error_seen;
      end else if (got != value) begin
        $display("BENCH FAIL ring register %h: expected %h, got %h, ring cycle %0d", address, value, got, ring_cycle);
        error_seen;
      end
    end
  endtask

  task automatic commit_wait(output ok);
    integer tries;
    reg read_ok;
    reg [15:0] value;
    begin
      ok = 1'b0;
      tries = 0;
      while (!ok && tries < 400) begin
        ring_read(8'h01, read_ok, value);
        if (read_ok && !value[0])
          ok = 1'b1;
        tries = tries + 1;
      end
    end
  endtask

  // ring.hex frames issued before beat 0 of a-scan n
  task automatic issue_ring_frames(input integer n);
    reg [63:0] frame;
    reg any;
    reg commit;
    reg ok;
    integer tag;
    begin
      any = 1'b0;
      commit = 1'b0;
      while (ring_hex_ptr < n_ring && (ring_words[ring_hex_ptr][33] || ring_words[ring_hex_ptr][63:48] <= n)) begin
        frame = ring_words[ring_hex_ptr];
        ring_hex_ptr = ring_hex_ptr + 1;

        // frames timed in a reset are sent by the reset
        if (!frame[33]) begin
          if (!any) begin
            ring_acquire;
            any = 1'b1;
          end
          rng = xorshift(rng);
          ring_frame(frame[31:16], frame[15:0], frame[32], rng[2:0] == 3'd0, 1'b0, tag);
          if (frame[31:16] == {2'b00, 6'd1, 8'h01})
            commit = 1'b1;
        end
      end
      if (any) begin
        if (commit) begin
          commit_wait(ok);
          if (!ok) begin
            $display("BENCH FAIL COMMIT stayed busy before A-scan %0d", n);
            error_seen;
          end
        end
        ring_release;
      end
    end
  endtask

  // resets

  task automatic reset_begin(input do_core, input do_ring, input own);
    begin
      while (reset_busy)
        @(negedge core_clk);
      reset_busy = 1'b1;
      #0.013;
      if (do_core) begin
        core_reset_n = 1'b0;
        core_resets = core_resets + 1;
        seq_count = 0;
        if (own)
          own_core_resets = own_core_resets + 1;
      end
      if (do_ring) begin
        ring_reset_n = 1'b0;
        ring_resets = ring_resets + 1;
        ring_quiet = 1'b1;
        if (!own)
          shadow_reset;
      end
      reset_time = $realtime;
      progress_cycle = cycle;
    end
  endtask

  task automatic reset_finish(input do_core, input do_ring);
    reg took;
    integer tag;
    begin
      if (do_core) begin
        core_reset_n = 1'b1;
        if (starts_accepted > lost_below)
          lost_below = starts_accepted;
      end
      if (do_ring)
        ring_reset_n = 1'b1;
      if (do_core && beat_after_reset) begin
        ascan_valid <= 1'b1;
        ascan_first <= 1'b1;
        ascan_bscan_start <= 1'b0;
        ascan_bscan_end <= 1'b0;
        drive_word <= -1;
      end

      // a ring frame in the first ring cycle after the reset ends
      took = 1'b0;
      if (!ring_lock) begin
        ring_lock = 1'b1;
        took = 1'b1;
        ring_in_valid <= 1'b1;
        ring_in_data <= {2'b01, 6'd1, 8'h00};
        drive_expect <= {2'b10, 6'd1, 8'h00};
        drive_check <= 1'b1;
        drive_tag <= -1;
        drive_header <= 1'b1;
        ring_bus_active = 1'b1;
        tag = ring_tag_next;
        ring_tag_next = (ring_tag_next + 1) % TAGS;
        resp_done[tag] = 1'b0;
        @(posedge ring_clk);
        ring_put(16'h0000, 16'h0d01, 1'b1, tag, 1'b0);
        ring_gap;
      end
      repeat (4)
        @(negedge ring_clk);
      if (do_ring)
        ring_quiet = 1'b0;
      if (took) begin
        ring_expect(8'h00, 16'h0d01);
        ring_release;
      end
      reset_busy = 1'b0;
    end
  endtask

  task automatic apply_reset(input do_core, input do_ring, input integer length_ps, input own);
    begin
      reset_begin(do_core, do_ring, own);
      #(length_ps / 1000.0);
      reset_finish(do_core, do_ring);
    end
  endtask

  // ring.hex frames timed in ns after reset r begins, each sent whole before the reset ends
  task automatic issue_reset_frames(input integer r, input integer length_ns);
    reg [63:0] frame;
    integer f;
    integer tag;
    begin
      for (f = 0; f < n_ring; f = f + 1) begin
        frame = ring_words[f];
        if (frame[33] && frame[63:48] == r) begin
          if (reset_time + frame[47:36] > $realtime)
            #(reset_time + frame[47:36] - $realtime);
          ring_acquire;
          ring_frame(frame[31:16], frame[15:0], frame[32], 1'b0, 1'b0, tag);
          ring_release;
          if ($realtime - reset_time > length_ns) begin
            $display("BENCH FAIL ring frame timed %0d ns into reset %0d ended after the reset, at %0.1f ns",
                     frame[47:36], r, $realtime - reset_time);
            error_seen;
          end
        end
      end
    end
  endtask

  task automatic play_resets;
    integer r;
    integer n;
    integer target;
    reg [63:0] entry;
    begin
      r = 0;
      while (r < n_resets && !play_abort) begin
        entry = reset_words[r];
        n = entry[63:48];
        while (firsts_accepted <= n && !play_abort)
          @(negedge core_clk);
        target = beat0_cycle[n] + entry[47:32];
        while (cycle < target && !play_abort)
          @(negedge core_clk);
        if (!play_abort) begin
          $display("INFO reset %0d (core %b, ring %b, %0d ns) at A-scan %0d + %0d cycles, cycle %0d", r,
                   entry[0], entry[1], entry[31:16], n, entry[47:32], cycle);
          reset_begin(entry[0], entry[1], 1'b0);
          issue_reset_frames(r, entry[31:16]);
          #(entry[31:16] - ($realtime - reset_time));
          reset_finish(entry[0], entry[1]);
        end
        r = r + 1;
      end
    end
  endtask

  // input stream

  task automatic drive_idle;
    begin
      rng = xorshift(rng);
      ascan_valid <= 1'b0;
      ascan_data <= {rng, rng[15:0]};
      ascan_first <= rng[16];
      ascan_offset <= rng[26:17];
      ascan_bscan_start <= rng[27];
      ascan_bscan_end <= rng[28];
      drive_word <= -1;
    end
  endtask

  task automatic drive_input;
    integer w;
    integer n;
    reg [63:0] word;
    begin
      w = 0;
      n = 0;
      while (w < n_ascan_words && !play_abort) begin
        word = ascan_words[w];
        if (word[48]) begin
          drive_idle;
          issue_ring_frames(n);
          if (line_period > 0 && n > 0)
            while (cycle < beat0_cycle[n - 1] + line_period && !play_abort) begin
              @(negedge core_clk);
              drive_idle;
            end
          n = n + 1;
        end
        ascan_valid <= 1'b1;
        ascan_data <= word[47:0];
        ascan_first <= word[48];
        ascan_offset <= word[58:49];
        ascan_bscan_start <= word[59];
        ascan_bscan_end <= word[60];
        drive_word <= w;
        @(negedge core_clk);
        while (ascan_taken_word != w && !play_abort)
          @(negedge core_clk);
        w = w + 1;
      end
      drive_idle;
    end
  endtask

  task automatic wait_output;
    begin
      while (vel_ptr < n_vel && !play_abort)
        @(negedge core_clk);
    end
  endtask

  // flow tables

  function integer expected_seq(input integer t);
    begin
      if (own_core_resets == 0)
        expected_seq = flow_words[24 * t + 16];
      else
        expected_seq = table_seq[t];
    end
  endfunction

  task automatic read_table(inout integer t, input integer stamp_core, input integer stamp_ring);
    reg ok;
    reg [15:0] value;
    reg [15:0] got [0:37];
    reg [31:0] wanted;
    reg [31:0] actual;
    reg found;
    integer tries;
    integer t2;
    integer k;
    integer tag;
    integer tags [0:37];
    integer base;
    integer mismatches;
    begin
      ring_acquire;

      // the published set may trail irq by a few ring cycles
      found = 1'b0;
      ok = core_resets == stamp_core && ring_resets == stamp_ring;
      if (!ok) begin
        $display("NOTE flow table %0d (B-scan %0d) skipped: a reset came while the bench waited for the ring", t, table_bscan[t]);
        notes = notes + 1;
        tables_skipped = tables_skipped + 1;
      end
      tries = 0;
      while (!found && ok && tries < 40) begin
        ring_read(8'h04, ok, value);
        ok = ok && core_resets == stamp_core && ring_resets == stamp_ring;
        if (ok && value == expected_seq(t)) begin
          found = 1'b1;
        end else if (ok) begin
          for (t2 = t + 1; t2 < n_tables; t2 = t2 + 1)
            if (!found && table_seq[t2] != 0 && expected_seq(t2) == value) begin
              $display("NOTE flow tables %0d to %0d were published over before the bench read them", t, t2 - 1);
              notes = notes + 1;
              tables_skipped = tables_skipped + (t2 - t);
              t = t2;
              found = 1'b1;
            end
        end
        tries = tries + 1;
      end

      if (found) begin
        for (k = 0; k < 32; k = k + 1) begin
          ring_frame({2'b01, 6'd1, 8'h80 + k[7:0]}, 16'h0000, 1'b0, 1'b0, 1'b0, tag);
          tags[k] = tag;
        end
        ring_frame({2'b01, 6'd1, 8'h03}, 16'h0000, 1'b0, 1'b0, 1'b0, tag);
        tags[32] = tag;
        ring_frame({2'b01, 6'd1, 8'h05}, 16'h0000, 1'b0, 1'b0, 1'b0, tag);
        tags[33] = tag;
        ring_frame({2'b01, 6'd1, 8'h06}, 16'h0000, 1'b0, 1'b0, 1'b0, tag);
        tags[34] = tag;
        ring_frame({2'b01, 6'd1, 8'h07}, 16'h0000, 1'b0, 1'b0, 1'b0, tag);
        tags[35] = tag;
        ring_frame({2'b01, 6'd1, 8'h04}, 16'h0000, 1'b0, 1'b0, 1'b0, tag);
        tags[36] = tag;
        ring_write(8'h02, 16'h0001);
        ring_response(tags[36], ok, value);
        ring_release;

        ok = 1'b1;
        for (k = 0; k < 37; k = k + 1) begin
          if (!resp_done[tags[k]] || !resp_ok[tags[k]])
            ok = 1'b0;
          got[k] = resp_data[tags[k]];
        end
        base = 24 * t;
        mismatches = 0;
        if (!ok) begin
          $display("NOTE flow table %0d (B-scan %0d) read was cut by a ring reset", t, table_bscan[t]);
          notes = notes + 1;
          tables_skipped = tables_skipped + 1;
        end else if (got[36] != expected_seq(t)) begin
          $display("NOTE flow table %0d (B-scan %0d) changed while it was read", t, table_bscan[t]);
          notes = notes + 1;
          tables_skipped = tables_skipped + 1;
        end else begin
          for (k = 0; k < 16; k = k + 1) begin
            wanted = flow_words[base + k];
            actual = {got[2 * k], got[2 * k + 1]};
            if (actual != wanted) begin
              $display("BENCH FAIL case %0s: flow table %0d (B-scan %0d) flow[%0d] expected %h, got %h",
                       loaded_name, t, table_bscan[t], k, wanted, actual);
              mismatches = mismatches + 1;
            end
          end
          // counters restart at a core reset that the model did not see
          if (own_core_resets == 0) begin
            if (got[32] != flow_words[base + 17]) begin
              $display("BENCH FAIL case %0s: flow table %0d STATUS expected %h, got %h",
                       loaded_name, t, flow_words[base + 17], got[32]);
              mismatches = mismatches + 1;
            end
            if (got[33] != flow_words[base + 18]) begin
              $display("BENCH FAIL case %0s: flow table %0d QUEUE_DROPS expected %0d, got %0d",
                       loaded_name, t, flow_words[base + 18], got[33]);
              mismatches = mismatches + 1;
            end
            if (got[34] != flow_words[base + 19]) begin
              $display("BENCH FAIL case %0s: flow table %0d CLAMP_COUNT expected %0d, got %0d",
                       loaded_name, t, flow_words[base + 19], got[34]);
              mismatches = mismatches + 1;
            end
            if (got[35] != flow_words[base + 20]) begin
              $display("BENCH FAIL case %0s: flow table %0d INPUT_ERRORS expected %0d, got %0d",
                       loaded_name, t, flow_words[base + 20], got[35]);
              mismatches = mismatches + 1;
            end
          end
          if (own_core_resets == 0 && table_seq[t] != flow_words[base + 16]) begin
            $display("NOTE flow table %0d: FLOW_SEQUENCE %0d from the model, %0d counted by the bench",
                     t, flow_words[base + 16], table_seq[t]);
            notes = notes + 1;
          end
          for (k = 0; k < mismatches; k = k + 1)
            error_seen;
          tables_checked = tables_checked + 1;
        end
      end else begin
        ring_write(8'h02, 16'h0001);
        ring_release;
      end
      if (!found && ok) begin
        $display("BENCH FAIL case %0s: flow table %0d (B-scan %0d) FLOW_SEQUENCE expected %0d, read %0d",
                 loaded_name, t, table_bscan[t], expected_seq(t), value);
        error_seen;
      end else if (!found && tries > 0) begin
        $display("NOTE flow table %0d (B-scan %0d) skipped: a reset came while it was polled", t, table_bscan[t]);
        notes = notes + 1;
        tables_skipped = tables_skipped + 1;
      end
    end
  endtask

  task automatic clear_irq_after_reset;
    integer waited;
    begin
      while (ring_quiet || reset_busy)
        @(negedge core_clk);
      ring_acquire;
      ring_write(8'h02, 16'h0001);
      ring_release;
      waited = 0;
      while (irq && waited < 2000) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
    end
  endtask

  task automatic check_flow;
    integer t;
    integer b;
    integer waited;
    integer stamp_core;
    integer stamp_ring;
    begin
      t = 0;
      while (t < n_tables && !play_abort) begin
        flow_current = t;
        b = table_bscan[t];
        while (!bscan_done[b] && !(b < lost_below) && !play_abort) begin
          if (bscan_vel_beats[b] == 0 && vel_ptr >= bscan_vel_end[b] && !bscan_done[b]) begin
            bscan_done[b] = 1'b1;
            done_core_resets[b] = core_resets;
            done_ring_resets[b] = ring_resets;
            core_disturbed[b] = 1'b0;
            ring_disturbed[b] = 1'b0;
            seq_count = seq_count + 1;
            table_seq[t] = seq_count;
          end else begin
            @(negedge core_clk);
          end
        end
        if (play_abort) begin
          t = n_tables;
        end else if (!bscan_done[b]) begin
          $display("NOTE flow table %0d skipped: B-scan %0d was lost to a core reset", t, b);
          notes = notes + 1;
          tables_skipped = tables_skipped + 1;
          t = t + 1;
        end else begin
          stamp_core = done_core_resets[b];
          stamp_ring = done_ring_resets[b];
          waited = 0;
          while (!irq && core_resets == stamp_core && ring_resets == stamp_ring && waited < IRQ_TIMEOUT &&
                 !core_disturbed[b] && !ring_disturbed[b] && !play_abort) begin
            @(negedge core_clk);
            waited = waited + 1;
          end
          if (play_abort) begin
            t = n_tables;
          end else if (core_resets != stamp_core || core_disturbed[b]) begin
            $display("NOTE flow table %0d (B-scan %0d) skipped: a core reset came before it was read", t, b);
            notes = notes + 1;
            tables_skipped = tables_skipped + 1;
            t = t + 1;
          end else if (ring_resets != stamp_ring || ring_disturbed[b]) begin
            $display("NOTE flow table %0d (B-scan %0d) skipped: a ring reset came before it was read", t, b);
            notes = notes + 1;
            tables_skipped = tables_skipped + 1;
            clear_irq_after_reset;
            t = t + 1;
          end else if (!irq) begin
            $display("BENCH FAIL case %0s: irq not raised within %0d cycles of the last beat of B-scan %0d",
                     loaded_name, IRQ_TIMEOUT, b);
            error_seen;
            t = t + 1;
          end else begin
            read_table(t, stamp_core, stamp_ring);
            if (core_resets == stamp_core && ring_resets == stamp_ring) begin
              waited = 0;
              while (irq && waited < 1000) begin
                @(negedge core_clk);
                waited = waited + 1;
              end
              if (irq && !(t + 1 < n_tables && bscan_done[table_bscan[t + 1]])) begin
                $display("BENCH FAIL irq still high 1000 cycles after IRQ was written, flow table %0d", t);
                error_seen;
              end
            end
            t = t + 1;
          end
        end
      end
      flow_current = n_tables;
    end
  endtask

  // reset values and pass-through frames at a fresh start
  task automatic check_fresh_ring;
    integer tag;
    begin
      ring_acquire;
      ring_expect(8'h00, 16'h0d01);
      ring_expect(8'h01, 16'h0000);
      ring_expect(8'h02, 16'h0000);
      ring_expect(8'h03, 16'h0000);
      ring_expect(8'h04, 16'h0000);
      ring_expect(8'h08, 16'h0001);
      ring_expect(8'h09, 16'h0000);
      ring_expect(8'h1f, 16'h0000);
      ring_expect(8'h40, 16'h4000);
      ring_expect(8'h9f, 16'h0000);
      ring_frame({2'b00, 6'd2, 8'h08}, 16'h1234, 1'b1, 1'b0, 1'b0, tag);
      ring_frame({2'b01, 6'd0, 8'h00}, 16'h5678, 1'b1, 1'b1, 1'b0, tag);
      ring_frame({2'b10, 6'd1, 8'h08}, 16'h9abc, 1'b1, 1'b0, 1'b0, tag);
      ring_frame({2'b11, 6'd1, 8'h01}, 16'h0001, 1'b1, 1'b0, 1'b0, tag);
      ring_expect(8'h08, 16'h0001);
      ring_expect(8'h01, 16'h0000);
      ring_release;
    end
  endtask

  task init_play;
    integer b;
    begin
      play_abort = 1'b0;
      vel_ptr = 0;
      lost_below = 0;
      beats_checked = 0;
      beats_skipped = 0;
      seq_count = 0;
      flow_current = 0;
      tables_checked = 0;
      tables_skipped = 0;
      own_core_resets = 0;
      words_accepted = 0;
      ascan_taken_word = -1;
      firsts_accepted = 0;
      starts_accepted = 0;
      current_ascan = -1;
      current_beats = 0;
      ready_watch = 1'b0;
      ready_low_max = 0;
      ready_low_min = 1000000;
      ready_low_count = 0;
      ready_low_checked = 0;
      output_stalls = 0;
      bscan_watch = 1'b0;
      bscan_watch_done = 1'b0;
      bscan_wait_max = 0;
      bscan_waits = 0;
      nowait_checked = 0;
      rate_min = 1.0e9;
      rate_ascans = 0;
      unwrap_max = 0.0;
      unwrap_tiles = 0;
      tiles_timed = 0;
      ring_hex_ptr = 0;
      frames_sent = 0;
      for (b = 0; b < BSCANS; b = b + 1) begin
        bscan_done[b] = 1'b0;
        core_disturbed[b] = 1'b0;
        ring_disturbed[b] = 1'b0;
        done_core_resets[b] = 0;
        done_ring_resets[b] = 0;
        bscan_out_cycle[b] = -1;
      end
      for (b = 0; b < TABLES; b = b + 1)
        table_seq[b] = 0;
      for (b = 0; b < ASCANS; b = b + 1) begin
        ascan_last_cycle[b] = -1;
        ascan_last_stalls[b] = 0;
        beat0_cycle[b] = 0;
      end
      shadow_reset;
      progress_cycle = cycle;
    end
  endtask

  // bench's own resets during a play: 0 none, 1 both at a random point then stop, 2 each alone in mid-traffic
  task automatic inject(input integer mode);
    integer n;
    integer delay;
    integer b;
    integer k;
    integer tag;
    begin
      if (mode == 1 && n_ascans > 2) begin
        rng = xorshift(rng);
        n = 1 + rng % (n_ascans - 2);
        rng = xorshift(rng);
        delay = rng % 700;
        while (firsts_accepted <= n && !play_abort)
          @(negedge core_clk);
        repeat (delay)
          @(negedge core_clk);
        $display("INFO both resets for 100 ns at A-scan %0d + %0d cycles, cycle %0d", n, delay, cycle);
        play_abort = 1'b1;
        apply_reset(1'b1, 1'b1, 100000, 1'b1);
      end
      if (mode == 2 && n_bscans > 1) begin
        // ring reset alone while a flow table crosses and frames are in flight
        b = 0;
        while (b < n_bscans && bscan_table[b] < 0)
          b = b + 1;
        rng = xorshift(rng);
        k = rng % 400;
        while (b < n_bscans && !bscan_done[b] && !(b < lost_below) && !play_abort)
          @(negedge core_clk);
        repeat (k)
          @(negedge core_clk);
        if (b < n_bscans && bscan_done[b] && !play_abort) begin
          while (reset_busy)
            @(negedge core_clk);
          ring_acquire;
          $display("INFO ring reset alone for 100 ns after B-scan %0d, cycle %0d", b, cycle);
          ring_frame({2'b01, 6'd1, 8'h00}, 16'h0d01, 1'b1, 1'b0, 1'b1, tag);
          ring_frame({2'b01, 6'd1, 8'h00}, 16'h0d01, 1'b1, 1'b0, 1'b1, tag);
          reset_begin(1'b0, 1'b1, 1'b1);
          ring_frame({2'b01, 6'd1, 8'h00}, 16'h0d01, 1'b1, 1'b0, 1'b1, tag);
          ring_frame({2'b01, 6'd1, 8'h00}, 16'h0d01, 1'b1, 1'b0, 1'b1, tag);
          ring_release;
          #(100.0 - ($realtime - reset_time));
          reset_finish(1'b0, 1'b1);
          ring_acquire;
          ring_expect(8'h08, 16'h0001);
          ring_expect(8'h40, 16'h4000);
          restore_ring;
          ring_release;
        end

        // core reset alone in the middle of an a-scan
        rng = xorshift(rng);
        n = firsts_accepted + 2 + rng % 4;
        rng = xorshift(rng);
        delay = 40 + rng % 400;
        if (n < n_ascans - 1) begin
          while (firsts_accepted <= n && !play_abort)
            @(negedge core_clk);
          repeat (delay)
            @(negedge core_clk);
          if (!play_abort) begin
            $display("INFO core reset alone for 100 ns at A-scan %0d + %0d cycles, cycle %0d", n, delay, cycle);
            apply_reset(1'b1, 1'b0, 100000 + 1000 * (rng % 40), 1'b1);
          end
        end
      end
    end
  endtask

  // put the ring registers back after the bench's own ring reset, so that the model's setting stands
  task automatic restore_ring;
    integer a;
    reg ok;
    begin
      for (a = 0; a < 256; a = a + 1) begin
        restore_write[a] = shadow_write[a];
        restore_commit[a] = shadow_commit[a];
      end
      shadow_reset;
      for (a = 8; a < 8'h50; a = a + 1)
        if (writable_mask(a) != 16'h0000 && restore_commit[a] != reset_value(a))
          ring_write(a, restore_commit[a]);
      ring_write(8'h01, 16'h0001);
      commit_wait(ok);
      if (!ok) begin
        $display("BENCH FAIL COMMIT stayed busy after a ring reset");
        error_seen;
      end
      for (a = 8; a < 8'h50; a = a + 1)
        if (writable_mask(a) != 16'h0000 && restore_write[a] != shadow_write[a])
          ring_write(a, restore_write[a]);
    end
  endtask

  task automatic play(input integer mode);
    integer waited;
    begin
      init_play;
      play_active = 1'b1;
      check_fresh_ring;
      if (irq) begin
        $display("BENCH FAIL irq high at a fresh start");
        error_seen;
      end
      play_mode = mode;
      branches_done = 5'b00000;
      play_go = 1'b1;
      wait (branches_done == 5'b11111);
      play_go = 1'b0;
      if (!play_abort) begin
        issue_ring_frames(32'h7fffffff);
        waited = 0;
        while (waited < 3000) begin
          @(negedge core_clk);
          if (vel_valid && !core_forbidden) begin
            $display("BENCH FAIL case %0s: output beat after the last expected one, cycle %0d", loaded_name, cycle);
            error_seen;
            waited = 3000;
          end
          waited = waited + 1;
        end
        if (irq) begin
          $display("BENCH FAIL case %0s: irq high after every flow table was read", loaded_name);
          error_seen;
        end
        $display("INFO case %0s: %0d beats checked, %0d skipped after resets, %0d flow tables checked, %0d skipped, %0d bench ring frames",
                 loaded_name, beats_checked, beats_skipped, tables_checked, tables_skipped, frames_sent);
        if (mode == 0 && nowait_checked != n_nowait) begin
          $display("BENCH FAIL case %0s: %0d of the %0d B-scan starts of nowait.hex checked", loaded_name,
                   nowait_checked, n_nowait);
          error_seen;
        end
        if (tile_check && mode == 0 && tiles_timed != n_tile_words) begin
          $display("BENCH FAIL case %0s: %0d tiles timed, tiles.hex records %0d", loaded_name, tiles_timed, n_tile_words);
          error_seen;
        end
        if (ready_low_count > 0)
          $display("INFO ascan_ready low after the last beat of an A-scan: %0d to %0d cycles over %0d A-scans, %0d held to %0d",
                   ready_low_min, ready_low_max, ready_low_count, ready_low_checked, READY_LIMIT);
        if (bscan_waits > 0 && mode == 0) begin
          $display("INFO ascan_ready low at most %0d cycles at %0d B-scan starts, %0d output stall cycles",
                   bscan_wait_max, bscan_waits, output_stalls);
          $display("FIGURE bscan_wait_cycles %0d", bscan_wait_max);
        end
        if (n_tables > 0 && tables_checked == 0) begin
          $display("BENCH FAIL case %0s: no flow table was checked", loaded_name);
          error_seen;
        end
      end
      play_active = 1'b0;
    end
  endtask

  // commit handshake window: each reset alone at each offset, with both toggle parities
  task automatic sweep_step(input is_ring, input integer offset, input integer parity);
    reg ok;
    reg [2:0] marker;
    integer waited;
    integer accepts_before;
    begin
      marker = 2 + offset % 6;
      ring_acquire;
      if (parity != 0) begin
        ring_write(8'h01, 16'h0001);
        commit_wait(ok);
      end
      ring_write(8'h08, marker);
      ring_write(8'h01, 16'h0001);
      ring_gap;
      ring_lock = 1'b0;
      if (is_ring) begin
        repeat (offset)
          @(negedge ring_clk);
        apply_reset(1'b0, 1'b1, 100000, 1'b1);
      end else begin
        repeat (offset)
          @(negedge core_clk);
        beat_after_reset = 1'b1;
        accepts_before = sweep_accepts;
        apply_reset(1'b1, 1'b0, 100000, 1'b1);
        beat_after_reset = 1'b0;
        waited = 0;
        while (sweep_accepts == accepts_before && waited < 3000) begin
          @(negedge core_clk);
          waited = waited + 1;
        end
        if (waited >= 3000) begin
          $display("BENCH FAIL A-scan beat not accepted within 3000 cycles after a core reset (commit offset %0d)", offset);
          error_seen;
        end
        drive_idle;
      end
      ring_acquire;
      commit_wait(ok);
      if (!ok) begin
        $display("BENCH FAIL COMMIT stayed busy after a reset (ring %b) at commit offset %0d", is_ring, offset);
        error_seen;
      end
      ring_expect(8'h08, is_ring ? 16'h0001 : {13'd0, marker});
      ring_write(8'h01, 16'h0001);
      commit_wait(ok);
      if (!ok) begin
        $display("BENCH FAIL commit after a reset (ring %b) at commit offset %0d never finished", is_ring, offset);
        error_seen;
      end
      ring_release;
    end
  endtask

  task automatic sweep;
    integer parity;
    integer offset;
    begin
      sweep_active = 1'b1;
      play_active = 1'b1;
      progress_cycle = cycle;
      for (parity = 0; parity < 2; parity = parity + 1)
        for (offset = 0; offset < 6; offset = offset + 1)
          sweep_step(1'b1, offset, parity);
      for (parity = 0; parity < 2; parity = parity + 1)
        for (offset = 0; offset < 48; offset = offset + 1)
          sweep_step(1'b0, offset, parity);
      $display("INFO commit handshake swept with %0d ring and %0d core resets", 12, 96);
      play_active = 1'b0;
      sweep_active = 1'b0;
    end
  endtask

  // play branches
  initial forever begin
    wait (play_go && !branches_done[0]);
    drive_input;
    branches_done[0] = 1'b1;
  end

  initial forever begin
    wait (play_go && !branches_done[1]);
    check_flow;
    branches_done[1] = 1'b1;
  end

  initial forever begin
    wait (play_go && !branches_done[2]);
    play_resets;
    branches_done[2] = 1'b1;
  end

  initial forever begin
    wait (play_go && !branches_done[3]);
    wait_output;
    branches_done[3] = 1'b1;
  end

  initial forever begin
    wait (play_go && !branches_done[4]);
    inject(play_mode);
    branches_done[4] = 1'b1;
  end

  task print_figures;
    begin
      if (rate_ascans > 0)
        $display("FIGURE ascan_samples_per_cycle %0.4f", rate_min);
      if (unwrap_tiles > 0)
        $display("FIGURE unwrap_cycles_per_pixel %0.4f", unwrap_max);
      if (unwrap_max > UNWRAP_BUDGET) begin
        $display("BENCH FAIL a full tile took %0.4f cycles a pixel from its last input beat to its first output beat",
                 unwrap_max);
        error_seen;
      end
      $display("INFO %0d A-scans timed, %0d full tiles timed", rate_ascans, unwrap_tiles);
    end
  endtask

  initial begin
    clocks_running = 1'b0;
    core_reset_n = 1'b0;
    ring_reset_n = 1'b0;
    ascan_valid = 1'b0;
    ascan_data = 48'd0;
    ascan_first = 1'b0;
    ascan_offset = 10'd0;
    ascan_bscan_start = 1'b0;
    ascan_bscan_end = 1'b0;
    vel_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    scan_enable = 1'b0;
    scan_in = 8'd0;
    errors = 0;
    notes = 0;
    cycle = 0;
    ring_cycle = 0;
    progress_cycle = 0;
    cycle_limit = 2000000000;
    checks_on = 1'b0;
    play_active = 1'b0;
    play_abort = 1'b0;
    sweep_active = 1'b0;
    play_go = 1'b0;
    branches_done = 5'b11111;
    play_mode = 0;
    drive_word = -1;
    sweep_accepts = 0;
    core_resets = 0;
    ring_resets = 0;
    own_core_resets = 0;
    reset_busy = 1'b0;
    ring_quiet = 1'b0;
    beat_after_reset = 1'b0;
    core_low_edges = 0;
    core_release_edges = 0;
    ring_low_edges = 0;
    ring_release_edges = 0;
    core_forbidden = 1'b0;
    ring_forbidden = 1'b0;
    ring_lock = 1'b0;
    ring_bus_active = 1'b0;
    ring_tag_next = 0;
    drive_header = 1'b0;
    drive_check = 1'b0;
    drive_expect = 16'd0;
    drive_tag = -1;
    p1_valid = 1'b0;
    p2_valid = 1'b0;
    p1_tag = -1;
    p2_tag = -1;
    p1_low = 1'b1;
    p2_low = 1'b1;
    p1_release = 0;
    p2_release = 0;
    header_dropped = 1'b0;
    prev_stall = 1'b0;
    prev_bus = 36'd0;
    n_vel = 0;
    n_ascan_words = 0;
    n_tables = 0;
    n_ring = 0;
    n_resets = 0;
    n_nowait = 0;
    n_ascans = 0;
    n_bscans = 0;
    ready_level = 0;
    ready_period = 0;
    ready_high = 0;
    line_period = 0;
    for (i = 0; i < TAGS; i = i + 1) begin
      resp_done[i] = 1'b0;
      resp_ok[i] = 1'b0;
      resp_data[i] = 16'd0;
    end
    init_play;

    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      $display("NOTE no +test given, running workload");
    case_name = test_name;
    if ($value$plusargs("case=%s", case_name))
      ;
    replay_name = case_name;
    if ($value$plusargs("replay=%s", replay_name))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng = 32'h9e3779b9 ^ seed;
    ready_rng = 32'h7f4a7c15 ^ (seed << 8);
    core_period = 0.941;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    core_period_ps = $rtoi(core_period * 1000.0 + 0.5);
    core_high = (core_period_ps / 2) / 1000.0;
    core_low = (core_period_ps - core_period_ps / 2) / 1000.0;

    load_case(case_name);
    cycle_limit = 3000000 + 3 * n_ascans * (line_period > 600 ? line_period : 600);
    if (is_test("resets"))
      cycle_limit = cycle_limit * 4;
    $display("INFO test %0s, core_clk %0d ps, ring_clk 10000 ps, seed %0d", test_name, core_period_ps, seed);

    // both resets from power-up
    drive_idle;
    clocks_running = 1'b1;
    #200;
    core_reset_n = 1'b1;
    ring_reset_n = 1'b1;
    repeat (20)
      @(negedge ring_clk);
    checks_on = 1'b1;

    play(0);
    if (is_test("workload"))
      print_figures;

    // a second case after both resets, with the reset counts of a fresh start
    if ($value$plusargs("next=%s", next_name)) begin
      apply_reset(1'b1, 1'b1, 100000, 1'b1);
      repeat (20)
        @(negedge ring_clk);
      core_resets = 0;
      ring_resets = 0;
      load_case(next_name);
      cycle_limit = cycle + 3000000 + 3 * n_ascans * (line_period > 600 ? line_period : 600);
      play(0);
    end

    if (is_test("resets")) begin
      sweep;
      @(negedge core_clk);
      apply_reset(1'b1, 1'b1, 100000, 1'b1);
      repeat (20)
        @(negedge ring_clk);
      if (replay_name != loaded_name)
        load_case(replay_name);
      play(1);
      repeat (20)
        @(negedge ring_clk);
      play(2);
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

module ascan_input (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        scan_enable,
  input  wire        ascan_valid,
  output wire        ascan_ready,
  input  wire [47:0] ascan_data,
  input  wire        ascan_first,
  input  wire [9:0]  ascan_offset,
  input  wire        ascan_bscan_start,
  input  wire        ascan_bscan_end,
  input  wire        slot_available,
  input  wire        entry_ok,
  output wire [47:0] beat_sample,
  output reg  [8:0]  beat_index,
  output reg         beat_store,
  output reg         beat_data_valid,
  output reg         beat_pair_valid,
  output reg         beat_close,
  output reg  [9:0]  band_offset,
  output reg         ascan_reserve,
  output reg         bscan_entry,
  output reg         bscan_empty,
  output reg  [15:0] input_errors
);

  localparam [2:0] SYNC = 3'd0;
  localparam [2:0] IDLE = 3'd1;
  localparam [2:0] BEATS = 3'd2;
  localparam [2:0] FILL = 3'd3;
  localparam [2:0] TAIL = 3'd4;
  localparam [2:0] HOLD = 3'd5;

  reg  [2:0] state;
  reg  [9:0] count;
  reg        ready;
  reg        bscan_open;
  reg        bscan_void;
  reg        ascan_keep;
  reg        ascan_emit;
  reg        close_at_end;
  reg        empty_at_end;
  reg        held;
  reg        stray_seen;
  reg        beat_zero;

  reg [47:0] input_data;
  reg [9:0]  input_offset;
  reg        input_start;
  reg        input_end;

  assign ascan_ready = ready & ~core_rst;

  wire accept = ascan_valid & ascan_ready;

  // input register, which also holds a first beat while it waits
  wire input_clock;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(accept | core_rst),
    .test_enable(scan_enable),
    .gated_clk(input_clock)
  );

  always @(posedge input_clock) begin
    input_data <= ascan_data;
    input_offset <= ascan_offset;
    input_start <= ascan_bscan_start;
    input_end <= ascan_bscan_end;
  end

  assign beat_sample = beat_zero ? 48'd0 : input_data;

  // first beat of an A-scan, from the port or from the input register
  wire in_hold = (state == HOLD);
  wire port_head = accept & ascan_first & ((state == IDLE) | ((state == SYNC) & ascan_bscan_start));
  wire head = port_head | in_hold;
  wire head_start = in_hold ? input_start : ascan_bscan_start;
  wire head_end = in_hold ? input_end : ascan_bscan_end;
  wire [9:0] head_offset = in_hold ? input_offset : ascan_offset;
  wire head_close = head & head_start & bscan_open;
  wire head_keep = head_start | bscan_open;
  wire head_emit = ~head_start & bscan_open;

  // a B-scan without a column sends no close marker. the entry wait that is
  // still open is its own, so a new start that closes it enters at once.
  wire void_close = head_close & bscan_void;
  wire admit = head & (head_start ? (entry_ok | void_close) : (~bscan_open | slot_available));

  // beats inside an A-scan
  wire in_beats = (state == BEATS);
  wire early = accept & ascan_first & in_beats;
  wire beat = accept & ~ascan_first & in_beats;
  wire stray = accept & ~ascan_first & (state == IDLE);
  wire fill = (state == FILL);
  wire flush = (state == TAIL) & (count[9:2] == 8'b1000_0000);
  wire tail_done = (state == TAIL) & (count == 10'd523);
  wire last_beat = (count[8:0] == 9'd511);
  wire paired = (count[9:2] != 8'd0);
  wire stepped = beat | fill | flush;

  // beat token for the line buffer and the lanes
  always @(posedge clk) begin
    if (core_rst) begin
      beat_store <= 1'b0;
      beat_data_valid <= 1'b0;
      beat_pair_valid <= 1'b0;
      beat_close <= 1'b0;
    end else begin
      beat_store <= (admit & head_keep) | ((beat | fill) & ascan_keep);
      beat_data_valid <= (admit & head_emit) | (stepped & ascan_emit);
      beat_pair_valid <= stepped & ascan_emit & paired;
      beat_close <= (head_close & ~bscan_void) | (flush & close_at_end & (count[1:0] == 2'd3));
    end
  end

  always @(posedge clk) begin
    beat_index <= admit ? 9'd0 : count[8:0];
    beat_zero <= fill | flush;
  end

  // A-scan sequencing. Between A-scans the port stays closed while an open
  // B-scan has no free slot, so a continuation is never held after its first beat.
  always @(posedge clk) begin
    if (core_rst) begin
      state <= SYNC;
      count <= 10'd0;
      ready <= 1'b1;
      bscan_open <= 1'b0;
      bscan_void <= 1'b0;
      ascan_keep <= 1'b0;
      ascan_emit <= 1'b0;
      close_at_end <= 1'b0;
      empty_at_end <= 1'b0;
      held <= 1'b0;
      stray_seen <= 1'b0;
    end else if (admit) begin
      state <= BEATS;
      count <= 10'd1;
      ready <= 1'b1;
      bscan_open <= head_keep & ~head_end;
      bscan_void <= head_start;
      ascan_keep <= head_keep;
      ascan_emit <= head_emit;
      close_at_end <= head_emit & head_end;
      empty_at_end <= head_start & head_end;
      held <= 1'b0;
      stray_seen <= 1'b0;
    end else if (head) begin
      state <= HOLD;
      ready <= 1'b0;
      bscan_open <= bscan_open & ~head_start;
      stray_seen <= 1'b0;
    end else if (early) begin
      state <= FILL;
      ready <= 1'b0;
      held <= 1'b1;
    end else if ((beat | fill) & last_beat) begin
      state <= TAIL;
      count <= 10'd512;
      ready <= 1'b0;
    end else if (beat | fill) begin
      count <= count + 10'd1;
    end else if (tail_done) begin
      state <= held ? HOLD : IDLE;
      ready <= ~held & ~(bscan_open & ~slot_available);
    end else if (state == TAIL) begin
      count <= count + 10'd1;
    end else if (state == IDLE) begin
      ready <= ~(bscan_open & ~slot_available);
      stray_seen <= stray_seen | stray;
    end
  end

  // admission pulses, the end of a B-scan without a column, and the band offset
  always @(posedge clk) begin
    if (core_rst) begin
      ascan_reserve <= 1'b0;
      bscan_entry <= 1'b0;
      bscan_empty <= 1'b0;
    end else begin
      ascan_reserve <= admit & head_emit;
      bscan_entry <= admit & head_start;
      bscan_empty <= flush & empty_at_end & (count[1:0] == 2'd3);
    end
  end

  always @(posedge clk) begin
    if (admit & head_emit)
      band_offset <= (head_offset > 10'd768) ? 10'd768 : head_offset;
  end

  // malformed input count
  wire input_error = early | (stray & ~stray_seen);

  always @(posedge clk) begin
    if (core_rst)
      input_errors <= 16'd0;
    else if (input_error & ~(&input_errors))
      input_errors <= input_errors + 16'd1;
  end

endmodule

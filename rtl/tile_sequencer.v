module tile_sequencer (
  input  wire       clk,
  input  wire       core_rst,

  input  wire       complete_issue,
  input  wire [4:0] complete_width,
  input  wire       complete_first,
  input  wire       complete_last,
  input  wire       settle_issue,
  input  wire       settle_last,

  input  wire       launch_load,
  input  wire [4:0] launch_width,
  input  wire       launch_first,
  input  wire [2:0] launch_quality,
  input  wire [3:0] launch_column,
  input  wire [7:0] launch_depth,

  output reg  [4:0] pair_limit0,
  output reg  [4:0] pair_limit1,

  output reg        tile_start,
  output reg        tile_pair,
  output reg  [4:0] tile_width,
  output reg        tile_first,
  output reg  [3:0] best_column,
  output reg  [7:0] best_depth,
  output reg  [2:0] best_quality,
  input  wire       tile_done,

  input  wire [2:0] readout_tile,
  input  wire       readout_active,
  input  wire [3:0] readout_column,
  output wire       readout_ready,
  output wire [4:0] readout_width,
  output wire       readout_first,
  output wire       readout_last,
  output wire       readout_unsettled
);

  // tile numbers modulo 8: cropped, unwrapped and read out
  reg [2:0] crop_tile;
  reg [2:0] unwrap_tile;

  // descriptors of cropped tiles until their readout ends
  reg [4:0] ring_width [0:3];
  reg       ring_first [0:3];
  reg       ring_last [0:3];

  // a full tile stays unsettled until the stream shows whether it was the last
  reg previous_unsettled;

  wire [2:0] previous_tile = crop_tile - 3'd1;

  always @(posedge clk) begin
    if (core_rst) begin
      crop_tile <= 3'd0;
      previous_unsettled <= 1'b0;
    end else if (complete_issue) begin
      crop_tile <= crop_tile + 3'd1;
      previous_unsettled <= ~complete_last;
    end else if (settle_issue) begin
      previous_unsettled <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (complete_issue) begin
      ring_width[crop_tile[1:0]] <= complete_width;
      ring_first[crop_tile[1:0]] <= complete_first;
      ring_last[crop_tile[1:0]] <= complete_last;
    end
    if (settle_issue & settle_last)
      ring_last[previous_tile[1:0]] <= 1'b1;
  end

  // columns of each pair that the readout has released
  wire [2:0] occupant0 = crop_tile[0] ? previous_tile : crop_tile - 3'd2;
  wire [2:0] occupant1 = crop_tile[0] ? crop_tile - 3'd2 : previous_tile;
  wire [2:0] distance0 = occupant0 - readout_tile;
  wire [2:0] distance1 = occupant1 - readout_tile;
  wire       released0 = distance0[2] & distance0[1];
  wire       released1 = distance1[2] & distance1[1];
  wire       reading0 = readout_active & (distance0 == 3'd0);
  wire       reading1 = readout_active & (distance1 == 3'd0);

  // the limits lag by one cycle, which is safe because a limit only falls when a
  // tile completes, and no write to that pair can follow within the next cycle
  always @(posedge clk) begin
    if (core_rst) begin
      pair_limit0 <= 5'd16;
      pair_limit1 <= 5'd16;
    end else begin
      pair_limit0 <= released0 ? 5'd16 : (reading0 ? {1'b0, readout_column} : 5'd0);
      pair_limit1 <= released1 ? 5'd16 : (reading1 ? {1'b0, readout_column} : 5'd0);
    end
  end

  // unwrap launch
  reg       launch_valid;
  reg       unwrap_busy;
  reg [4:0] pending_width;
  reg       pending_first;
  reg [2:0] pending_quality;
  reg [3:0] pending_column;
  reg [7:0] pending_depth;

  wire launch = launch_valid & ~unwrap_busy;

  always @(posedge clk) begin
    if (core_rst) begin
      launch_valid <= 1'b0;
      unwrap_busy <= 1'b0;
      unwrap_tile <= 3'd0;
      tile_start <= 1'b0;
    end else begin
      if (launch_load)
        launch_valid <= 1'b1;
      else if (launch)
        launch_valid <= 1'b0;
      if (launch)
        unwrap_busy <= 1'b1;
      else if (tile_done)
        unwrap_busy <= 1'b0;
      if (tile_done)
        unwrap_tile <= unwrap_tile + 3'd1;
      tile_start <= launch;
    end
  end

  always @(posedge clk) begin
    if (launch_load) begin
      pending_width <= launch_width;
      pending_first <= launch_first;
      pending_quality <= launch_quality;
      pending_column <= launch_column;
      pending_depth <= launch_depth;
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      tile_pair <= unwrap_tile[0];
      tile_width <= pending_width;
      tile_first <= pending_first;
      best_quality <= pending_quality;
      best_column <= pending_column;
      best_depth <= pending_depth;
    end
  end

  // readout side
  assign readout_ready = readout_tile != unwrap_tile;
  assign readout_width = ring_width[readout_tile[1:0]];
  assign readout_first = ring_first[readout_tile[1:0]];
  assign readout_last = ring_last[readout_tile[1:0]];
  assign readout_unsettled = previous_unsettled & (readout_tile == previous_tile);

endmodule

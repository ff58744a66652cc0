module band_writer (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         pair_valid,
  input  wire [10:0]  pair_pixel,
  input  wire [11:0]  pair_phase0,
  input  wire [11:0]  pair_phase1,
  input  wire [3:0]   pair_code0,
  input  wire [3:0]   pair_code1,
  input  wire         pair_last,
  output reg          write_request,
  output reg  [7:0]   write_address,
  output wire [127:0] write_data
);

  integer i;

  // band positions of the two lanes
  // pair_pixel is the band pixel of lane 0, so it is -1 for the first pair
  // of an odd offset.
  wire       lane0_in_band;
  wire       lane1_in_band;
  wire [2:0] lane0_position;
  wire [2:0] lane1_position;
  wire       word_done;

  assign lane0_in_band = pair_valid & (pair_pixel[10:8] == 3'd0);
  assign lane1_in_band = pair_valid & (((pair_pixel[10:8] == 3'd0) & (pair_pixel[7:0] != 8'hff)) | (pair_pixel == 11'h7ff));
  assign lane0_position = pair_pixel[2:0];
  assign lane1_position = pair_pixel[2:0] + 3'd1;
  assign word_done = (lane0_in_band & (lane0_position == 3'd7)) | (lane1_in_band & (lane1_position == 3'd7));

  // word assembly
  // with an odd offset, lane 1 of the pair that completes a word opens the
  // next one. its pixel waits in carry and enters position 0 a cycle later,
  // after the completed word has gone to the write port.
  reg [127:0] assembly;
  reg [15:0]  carry;
  reg         carry_valid;

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (lane0_in_band & (lane0_position == i))
        assembly[16*i +: 16] <= {pair_code0, pair_phase0};
      else if (lane1_in_band & (lane1_position == i) & (i != 0))
        assembly[16*i +: 16] <= {pair_code1, pair_phase1};
    end
    if (carry_valid)
      assembly[15:0] <= carry;
    carry <= {pair_code1, pair_phase1};
  end

  always @(posedge clk) begin
    if (core_rst)
      carry_valid <= 1'b0;
    else
      carry_valid <= lane1_in_band & (lane1_position == 3'd0);
  end

  assign write_data = assembly;

  // slot fill order follows the reservations
  reg [2:0] fill_slot;

  always @(posedge clk) begin
    if (core_rst) begin
      write_request <= 1'b0;
      fill_slot <= 3'd0;
    end else begin
      write_request <= word_done;
      if (pair_last)
        fill_slot <= fill_slot + 3'd1;
    end
    write_address <= {fill_slot, pair_pixel[7:3]};
  end

endmodule

module tile_readout (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_enable,

  input  wire         readout_ready,
  input  wire [4:0]   readout_width,
  input  wire         readout_first,
  input  wire         readout_last,
  input  wire         readout_unsettled,
  output reg  [2:0]   readout_tile,
  output reg          readout_active,
  output reg  [3:0]   readout_column,

  output wire         read_request,
  output wire [1:0]   read_bank,
  output wire [7:0]   read_address,
  input  wire         read_grant,
  input  wire [511:0] bank_read_data,

  output reg          vel_valid,
  input  wire         vel_ready,
  output reg  [31:0]  vel_phase,
  output reg  [1:0]   vel_mask,
  output reg          vel_first,
  output reg          vel_last,
  output reg  [11:0]  out_column,
  output reg  [6:0]   out_depth_pair
);

  // read position in the tile
  reg [4:0] read_word;
  reg       read_final;
  reg [2:0] credits;

  wire start = ~readout_active & readout_ready;
  wire last_column = ({1'b0, readout_column} + 5'd1) == readout_width;

  // the final word waits until the stream shows whether this tile ends the B-scan
  assign read_request = readout_active & (credits != 3'd0) & ~(read_final & readout_unsettled);
  assign read_bank = {readout_tile[0], readout_column[0]};
  assign read_address = {readout_column[3:1], read_word};

  always @(posedge clk) begin
    if (core_rst) begin
      readout_tile <= 3'd0;
      readout_active <= 1'b0;
      readout_column <= 4'd0;
      read_word <= 5'd0;
      read_final <= 1'b0;
    end else if (start) begin
      readout_active <= 1'b1;
      readout_column <= readout_first ? 4'd0 : 4'd1;
      read_word <= 5'd0;
      read_final <= 1'b0;
    end else if (read_grant) begin
      read_word <= read_word + 5'd1;
      if (read_word == 5'd31)
        readout_column <= readout_column + 4'd1;
      read_final <= (read_word == 5'd30) & last_column;
      if (read_final) begin
        readout_active <= 1'b0;
        readout_tile <= readout_tile + 3'd1;
      end
    end
  end

  // reads in flight, data three cycles after the grant
  reg [2:0] fetch_valid;
  reg [1:0] fetch_bank1;
  reg [1:0] fetch_bank2;
  reg [1:0] fetch_bank3;
  reg [2:0] fetch_first;
  reg [2:0] fetch_last;

  always @(posedge clk) begin
    if (core_rst)
      fetch_valid <= 3'd0;
    else
      fetch_valid <= {fetch_valid[1:0], read_grant};
  end

  always @(posedge clk) begin
    fetch_bank1 <= read_bank;
    fetch_bank2 <= fetch_bank1;
    fetch_bank3 <= fetch_bank2;
    fetch_first <= {fetch_first[1:0], (readout_column == 4'd0) & (read_word == 5'd0)};
    fetch_last <= {fetch_last[1:0], read_final & readout_last};
  end

  // word buffer, each entry on its own gated clock
  wire         capture = fetch_valid[2];
  wire [127:0] capture_word = bank_read_data[128*fetch_bank3 +: 128];
  wire [511:0] buffer_data;
  wire [3:0]   buffer_first;
  wire [3:0]   buffer_last;
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  reg  [2:0]   buffer_count;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : slot
      wire        entry_clk;
      reg [127:0] entry_data;
      reg         entry_first;
      reg         entry_last;

      clock_gate u_gate (
        .clk(clk),
        .enable((capture & (write_pointer == entry)) | core_rst),
        .test_enable(scan_enable),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= capture_word;
        entry_first <= fetch_first[2];
        entry_last <= fetch_last[2];
      end

      assign buffer_data[128*entry+127:128*entry] = entry_data;
      assign buffer_first[entry] = entry_first;
      assign buffer_last[entry] = entry_last;
    end
  endgenerate

  // beats from the head word
  reg [1:0]  beat;
  reg [6:0]  source_pair;
  reg [11:0] source_column;
  reg        hold_valid;

  wire         source_valid = buffer_count != 3'd0;
  wire         accept = source_valid & ~hold_valid;
  wire         pop = accept & (beat == 2'd3);
  wire [127:0] head = buffer_data[128*read_pointer +: 128];
  wire [31:0]  pixels = head[32*beat +: 32];
  wire         source_first = buffer_first[read_pointer] & (beat == 2'd0);
  wire         source_last = buffer_last[read_pointer] & (beat == 2'd3);

  always @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
      credits <= 3'd4;
      beat <= 2'd0;
    end else begin
      if (capture)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      buffer_count <= buffer_count + {2'd0, capture} - {2'd0, pop};
      credits <= credits - {2'd0, read_grant} + {2'd0, pop};
      if (accept)
        beat <= beat + 2'd1;
    end
  end

  // {1, k, phase} gives 4096k + phase, an unqueued pixel gives 0 and its mask
  wire [15:0] pixel0 = pixels[15:0];
  wire [15:0] pixel1 = pixels[31:16];
  wire [3:0]  turn0 = {pixel0[14], pixel0[14:12]} - {3'd0, pixel0[11]};
  wire [3:0]  turn1 = {pixel1[14], pixel1[14:12]} - {3'd0, pixel1[11]};
  wire [31:0] source_phase;

  assign source_phase[15:0] = pixel0[15] ? {turn0, pixel0[11:0]} : 16'd0;
  assign source_phase[31:16] = pixel1[15] ? {turn1, pixel1[11:0]} : 16'd0;

  wire [1:0] source_mask = {~pixel1[15], ~pixel0[15]};

  // column and depth pair of the beat, both restart after the B-scan's last beat
  always @(posedge clk) begin
    if (core_rst) begin
      source_pair <= 7'd0;
      source_column <= 12'd0;
    end else if (accept) begin
      if (source_last) begin
        source_pair <= 7'd0;
        source_column <= 12'd0;
      end else begin
        source_pair <= source_pair + 7'd1;
        if ((source_pair == 7'd127) & (source_column != 12'd4095))
          source_column <= source_column + 12'd1;
      end
    end
  end

  // output register with a skid register, so vel_ready reaches only these two
  reg [31:0] hold_phase;
  reg [1:0]  hold_mask;
  reg        hold_first;
  reg        hold_last;
  reg [11:0] hold_column;
  reg [6:0]  hold_pair;

  wire out_load = ~vel_valid | vel_ready;

  always @(posedge clk) begin
    if (core_rst) begin
      vel_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (out_load)
        vel_valid <= hold_valid | accept;
      if (hold_valid)
        hold_valid <= ~out_load;
      else
        hold_valid <= accept & ~out_load;
    end
  end

  always @(posedge clk) begin
    if (accept & ~out_load) begin
      hold_phase <= source_phase;
      hold_mask <= source_mask;
      hold_first <= source_first;
      hold_last <= source_last;
      hold_column <= source_column;
      hold_pair <= source_pair;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      vel_first <= 1'b0;
      vel_last <= 1'b0;
    end else if (out_load & hold_valid) begin
      vel_first <= hold_first;
      vel_last <= hold_last;
    end else if (out_load & accept) begin
      vel_first <= source_first;
      vel_last <= source_last;
    end
  end

  always @(posedge clk) begin
    if (out_load & hold_valid) begin
      vel_phase <= hold_phase;
      vel_mask <= hold_mask;
      out_column <= hold_column;
      out_depth_pair <= hold_pair;
    end else if (out_load & accept) begin
      vel_phase <= source_phase;
      vel_mask <= source_mask;
      out_column <= source_column;
      out_depth_pair <= source_pair;
    end
  end

endmodule

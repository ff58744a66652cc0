module ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [15:0] ring_out_data,
  output wire        write_strobe,
  output wire [7:0]  register_address,
  output wire [15:0] write_data,
  input  wire [15:0] read_data
);

  localparam [5:0] NODE = 6'd1;

  reg        word_valid;
  reg [15:0] word;
  reg        data_phase;
  reg        hit_write;
  reg        hit_read;
  reg [7:0]  address;

  // input stage
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
    word <= ring_in_data;
  end

  // frame decode
  wire header = word_valid & ~data_phase;
  wire hit = (word[13:8] == NODE) & ~word[15];

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      data_phase <= 1'b0;
      hit_write <= 1'b0;
      hit_read <= 1'b0;
    end else if (word_valid | word[15]) begin
      data_phase <= ~data_phase;
      if (~data_phase) begin
        hit_write <= hit & ~word[14];
        hit_read <= hit & word[14];
      end
    end
  end

  always @(posedge ring_clk) begin
    if (header) begin
      address <= word[7:0];
    end
  end

  assign write_strobe = word_valid & data_phase & hit_write;
  assign register_address = address;
  assign write_data = word;

  // output stage, where writes leave as acknowledges and reads as responses
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
    if (header & hit) begin
      ring_out_data <= {1'b1, ~word[14], word[13:0]};
    end else if (data_phase & hit_read) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= word;
    end
  end

endmodule

module ring_registers (
  input  wire         ring_clk,
  input  wire         ring_rst,
  input  wire         write_strobe,
  input  wire [7:0]   register_address,
  input  wire [15:0]  write_data,
  output reg  [15:0]  read_data,
  output wire [903:0] config_set,
  output wire         commit_write,
  output wire         irq_clear,
  input  wire         commit_busy,
  input  wire         irq_seen,
  input  wire [511:0] published_flow,
  input  wire [15:0]  published_sequence,
  input  wire [15:0]  published_drops,
  input  wire [15:0]  published_clamps,
  input  wire [15:0]  published_errors
);

  localparam [15:0] IDENTITY = 16'h0D01;

  wire low_page = register_address[7:4] == 4'h0;
  wire [3:0] index = register_address[3:0];

  assign commit_write = write_strobe & low_page & (index == 4'h1);
  assign irq_clear = write_strobe & low_page & (index == 4'h2) & write_data[0];

  // global settings
  reg [2:0] quality_floor;
  reg [4:0] span_count;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      quality_floor <= 3'd1;
      span_count <= 5'd0;
    end else if (write_strobe & low_page) begin
      if (index == 4'h8) begin
        quality_floor <= write_data[2:0];
      end
      if (index == 4'h9) begin
        span_count <= write_data[4:0];
      end
    end
  end

  assign config_set[2:0] = quality_floor;
  assign config_set[7:3] = span_count;

  // span settings, read back through span_word[{field, span}]
  wire [15:0] span_word [0:63];

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : span
      reg [11:0] column_first;
      reg [11:0] column_last;
      reg [7:0]  depth_first;
      reg [7:0]  depth_last;
      reg [15:0] factor;

      wire selected = write_strobe & (index == i);

      always @(posedge ring_clk) begin
        if (ring_rst) begin
          column_first <= 12'd0;
          column_last <= 12'd0;
          depth_first <= 8'd0;
          depth_last <= 8'd0;
          factor <= 16'h4000;
        end else if (selected) begin
          if (register_address[7:4] == 4'h1) begin
            column_first <= write_data[11:0];
          end
          if (register_address[7:4] == 4'h2) begin
            column_last <= write_data[11:0];
          end
          if (register_address[7:4] == 4'h3) begin
            depth_first <= write_data[7:0];
            depth_last <= write_data[15:8];
          end
          if (register_address[7:4] == 4'h4) begin
            factor <= write_data;
          end
        end
      end

      assign config_set[8 + 56 * i +: 56] = {factor, depth_last, depth_first, column_last, column_first};

      assign span_word[i] = factor;
      assign span_word[16 + i] = {4'd0, column_first};
      assign span_word[32 + i] = {4'd0, column_last};
      assign span_word[48 + i] = {depth_last, depth_first};
    end
  endgenerate

  // flow table, FLOW_HIGH at even and FLOW_LOW at odd addresses
  wire [15:0] flow_word [0:31];

  generate
    for (i = 0; i < 16; i = i + 1) begin : flow
      assign flow_word[2 * i] = published_flow[32 * i + 16 +: 16];
      assign flow_word[2 * i + 1] = published_flow[32 * i +: 16];
    end
  endgenerate

  wire [2:0] status = {published_errors != 16'd0, published_clamps != 16'd0, published_drops != 16'd0};

  // read multiplexer
  always @(*) begin
    read_data = 16'd0;
    case (register_address[7:4])
      4'h0: begin
        case (index)
          4'h0: read_data = IDENTITY;
          4'h1: read_data = {15'd0, commit_busy};
          4'h2: read_data = {15'd0, irq_seen};
          4'h3: read_data = {13'd0, status};
          4'h4: read_data = published_sequence;
          4'h5: read_data = published_drops;
          4'h6: read_data = published_clamps;
          4'h7: read_data = published_errors;
          4'h8: read_data = {13'd0, quality_floor};
          4'h9: read_data = {11'd0, span_count};
          default: read_data = 16'd0;
        endcase
      end
      4'h1, 4'h2, 4'h3, 4'h4: read_data = span_word[register_address[5:0]];
      4'h8, 4'h9: read_data = flow_word[register_address[4:0]];
      default: read_data = 16'd0;
    endcase
  end

endmodule

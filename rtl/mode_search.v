module mode_search #(
  parameter HIST_BINS = 64
) (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         start,
  output wire [7:0]   search_select,
  output wire         clear,
  input  wire [127:0] search_counts,
  output reg          mode_valid,
  output reg  [5:0]   mode
);

  localparam GROUPS = (HIST_BINS + 7) / 8;

  integer i;

  // group sequence
  // start is delayed one cycle, so group 0 is read after the last update of
  // the A-scan has been written.
  reg              start_delay;
  reg [GROUPS-1:0] select;

  always @(posedge clk) begin
    if (core_rst) begin
      start_delay <= 1'b0;
      select <= {GROUPS{1'b0}};
    end else begin
      start_delay <= start;
      select <= {select[GROUPS-2:0], start_delay};
    end
  end

  reg [7:0] select_wide;
  reg [2:0] select_index;

  always @* begin
    select_wide = 8'd0;
    select_wide[GROUPS-1:0] = select;
    select_index = 3'd0;
    for (i = 0; i < GROUPS; i = i + 1)
      if (select[i])
        select_index = i;
  end

  assign search_select = select_wide;
  assign clear = select[GROUPS-1];

  // group of the counts being read
  reg       read_valid;
  reg [2:0] read_group;

  always @(posedge clk) begin
    if (core_rst)
      read_valid <= 1'b0;
    else
      read_valid <= |select;
    read_group <= select_index;
  end

  // eight counts to four, ties to the lower bin
  reg        four_valid;
  reg [2:0]  four_group;
  reg [63:0] four_count;
  reg [3:0]  four_index;

  always @(posedge clk) begin
    if (core_rst)
      four_valid <= 1'b0;
    else
      four_valid <= read_valid;
    four_group <= read_group;
    for (i = 0; i < 4; i = i + 1) begin
      if (search_counts[32*i+16 +: 16] > search_counts[32*i +: 16]) begin
        four_count[16*i +: 16] <= search_counts[32*i+16 +: 16];
        four_index[i] <= 1'b1;
      end else begin
        four_count[16*i +: 16] <= search_counts[32*i +: 16];
        four_index[i] <= 1'b0;
      end
    end
  end

  // four to two
  reg        two_valid;
  reg [2:0]  two_group;
  reg [31:0] two_count;
  reg [3:0]  two_index;

  always @(posedge clk) begin
    if (core_rst)
      two_valid <= 1'b0;
    else
      two_valid <= four_valid;
    two_group <= four_group;
    for (i = 0; i < 2; i = i + 1) begin
      if (four_count[32*i+16 +: 16] > four_count[32*i +: 16]) begin
        two_count[16*i +: 16] <= four_count[32*i+16 +: 16];
        two_index[2*i +: 2] <= {1'b1, four_index[2*i+1]};
      end else begin
        two_count[16*i +: 16] <= four_count[32*i +: 16];
        two_index[2*i +: 2] <= {1'b0, four_index[2*i]};
      end
    end
  end

  // two to one
  reg        group_valid;
  reg [2:0]  group_number;
  reg [15:0] group_count;
  reg [2:0]  group_index;

  always @(posedge clk) begin
    if (core_rst)
      group_valid <= 1'b0;
    else
      group_valid <= two_valid;
    group_number <= two_group;
    if (two_count[31:16] > two_count[15:0]) begin
      group_count <= two_count[31:16];
      group_index <= {1'b1, two_index[3:2]};
    end else begin
      group_count <= two_count[15:0];
      group_index <= {1'b0, two_index[1:0]};
    end
  end

  // running best over the groups
  reg [15:0] best_count;

  always @(posedge clk) begin
    if (core_rst)
      mode_valid <= 1'b0;
    else
      mode_valid <= group_valid & (group_number == GROUPS - 1);
    if (group_valid & ((group_number == 3'd0) | (group_count > best_count))) begin
      best_count <= group_count;
      mode <= {group_number, group_index};
    end
  end

endmodule

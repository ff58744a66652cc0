module phase_histogram #(
  parameter HIST_BINS = 64
) (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_enable,
  input  wire         update_valid,
  input  wire [11:0]  update_phase0,
  input  wire [11:0]  update_phase1,
  input  wire [3:0]   update_weight0,
  input  wire [3:0]   update_weight1,
  input  wire [7:0]   search_select,
  input  wire         clear,
  output reg  [127:0] search_counts
);

  localparam GROUPS = (HIST_BINS + 7) / 8;

  integer b;
  integer lane;
  integer group;
  genvar g;

  // bin of each lane
  wire [17:0] scaled0;
  wire [17:0] scaled1;
  wire [5:0]  bin0;
  wire [5:0]  bin1;

  assign scaled0 = update_phase0 * HIST_BINS;
  assign scaled1 = update_phase1 * HIST_BINS;
  assign bin0 = scaled0[17:12];
  assign bin1 = scaled1[17:12];

  // one-hot bin selects and weights
  reg [HIST_BINS-1:0] hit0;
  reg [HIST_BINS-1:0] hit1;
  reg [4:0]           add_weight0;
  reg [3:0]           add_weight1;
  reg                 update_active;

  // when both lanes fall in one bin, lane 0 carries the summed weight and
  // lane 1 is dropped, so the merge stays out of the accumulate loop.
  always @(posedge clk) begin
    for (b = 0; b < HIST_BINS; b = b + 1) begin
      hit0[b] <= update_valid & (bin0 == b);
      hit1[b] <= update_valid & (bin1 == b) & (bin0 != b);
    end
    if (bin0 == bin1)
      add_weight0 <= update_weight0 + update_weight1;
    else
      add_weight0 <= {1'b0, update_weight0};
    add_weight1 <= update_weight1;
    update_active <= update_valid;
  end

  // gated clock for the counts
  wire count_enable;
  wire gated_clk;

  assign count_enable = core_rst | clear | update_active;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // every bin adds its own increment, so the loop is one short add and a hit
  // on the same bin in the next cycle needs no forwarding.
  wire [16*HIST_BINS-1:0] count_flat;

  generate
    for (g = 0; g < HIST_BINS; g = g + 1) begin : bin
      reg  [15:0] count;
      wire [4:0]  increment;

      assign increment = ({5{hit0[g]}} & add_weight0) | ({5{hit1[g]}} & {1'b0, add_weight1});

      always @(posedge gated_clk) begin
        if (core_rst | clear)
          count <= 16'd0;
        else
          count <= count + increment;
      end

      assign count_flat[16*g +: 16] = count;
    end
  endgenerate

  // search port, bins 8*group to 8*group+7
  reg [127:0] search_read;

  always @* begin
    search_read = 128'd0;
    for (group = 0; group < GROUPS; group = group + 1)
      for (lane = 0; lane < 8; lane = lane + 1)
        if (8 * group + lane < HIST_BINS)
          search_read[16*lane +: 16] = search_read[16*lane +: 16] | (count_flat[16*(8*group+lane) +: 16] & {16{search_select[group]}});
  end

  always @(posedge clk) begin
    search_counts <= search_read;
  end

endmodule

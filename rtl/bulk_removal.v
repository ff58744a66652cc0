module bulk_removal #(
  parameter HIST_BINS = 64
) (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         ascan_reserve,
  input  wire         ascan_last,
  input  wire         bscan_close,
  input  wire         mode_valid,
  input  wire [5:0]   mode,
  output wire         slot_available,
  input  wire         write_request,
  output wire         read_request,
  output wire [7:0]   read_address,
  input  wire [127:0] read_data,
  output reg          col_valid,
  input  wire         col_ready,
  output reg  [127:0] col_word,
  output reg  [4:0]   col_word_index,
  output reg          col_close
);

  integer i;
  genvar m;

  // centre of each bin
  wire [11:0] centre_table [0:HIST_BINS-1];

  generate
    for (m = 0; m < HIST_BINS; m = m + 1) begin : centre_entry
      assign centre_table[m] = (4096 * (2 * m + 1)) / (2 * HIST_BINS);
    end
  endgenerate

  // close markers
  // a close that arrives while the last search of its B-scan is running
  // waits until that column is queued, so it cannot overtake it.
  reg search_busy;
  reg close_pending;

  wire push_column;
  wire push_close;

  assign push_column = mode_valid;
  assign push_close = close_pending & ~search_busy & ~mode_valid;

  always @(posedge clk) begin
    if (core_rst) begin
      search_busy <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (ascan_last)
        search_busy <= 1'b1;
      else if (mode_valid)
        search_busy <= 1'b0;
      if (bscan_close)
        close_pending <= 1'b1;
      else if (push_close)
        close_pending <= 1'b0;
    end
  end

  // mode of each filled slot
  reg [5:0] mode_table [0:7];
  reg [2:0] mode_slot;

  always @(posedge clk) begin
    if (core_rst)
      mode_slot <= 3'd0;
    else if (mode_valid)
      mode_slot <= mode_slot + 3'd1;
    if (mode_valid)
      mode_table[mode_slot] <= mode;
  end

  // output order of columns and close markers
  // at most eight columns and two close markers wait at once. only a B-scan
  // with a column sends a close, and it enters after the first tile of the
  // last such B-scan has started, so every close older than that one is gone.
  reg [15:0] event_close;
  reg [3:0]  event_write;
  reg [3:0]  event_read;
  wire       event_empty;
  wire       head_close;
  wire       event_pop;

  assign event_empty = (event_write == event_read);
  assign head_close = event_close[event_read];

  always @(posedge clk) begin
    if (core_rst) begin
      event_write <= 4'd0;
      event_read <= 4'd0;
    end else begin
      if (push_column | push_close)
        event_write <= event_write + 4'd1;
      if (event_pop)
        event_read <= event_read + 4'd1;
    end
    if (push_column | push_close)
      event_close[event_write] <= push_close;
  end

  // slot occupancy
  reg  [3:0] occupied;
  wire       slot_release;

  always @(posedge clk) begin
    if (core_rst)
      occupied <= 4'd0;
    else if (ascan_reserve & ~slot_release)
      occupied <= occupied + 4'd1;
    else if (slot_release & ~ascan_reserve)
      occupied <= occupied - 4'd1;
  end

  assign slot_available = ~occupied[3];

  // column reads
  // at most two words are between the read port and the tile store, one in
  // col_word and one held in the wrapper's read data. a column starts only
  // when both are empty, so centre never changes under a word in flight.
  reg  [1:0]  outstanding;
  reg         column_active;
  reg  [2:0]  read_slot;
  reg  [4:0]  read_word;
  reg  [11:0] centre;
  wire        start_column;
  wire        send_close;
  wire        read_issue;
  wire        output_accept;

  assign start_column = ~column_active & ~event_empty & ~head_close & (outstanding == 2'd0);
  assign send_close = ~column_active & ~event_empty & head_close & (outstanding == 2'd0);
  assign read_issue = column_active & ~outstanding[1] & ~write_request;
  assign slot_release = read_issue & (read_word == 5'd31);
  assign event_pop = slot_release | send_close;
  assign output_accept = col_valid & col_ready;

  assign read_request = read_issue;
  assign read_address = {read_slot, read_word};

  always @(posedge clk) begin
    if (core_rst) begin
      column_active <= 1'b0;
      read_slot <= 3'd0;
      outstanding <= 2'd0;
    end else begin
      if (start_column)
        column_active <= 1'b1;
      else if (slot_release)
        column_active <= 1'b0;
      if (slot_release)
        read_slot <= read_slot + 3'd1;
      outstanding <= outstanding + {1'b0, read_issue | send_close} - {1'b0, output_accept};
    end
    if (start_column)
      read_word <= 5'd0;
    else if (read_issue)
      read_word <= read_word + 5'd1;
    if (start_column)
      centre <= centre_table[mode_table[read_slot]];
  end

  // read data arrives three cycles after its request
  reg [2:0] read_pipe;
  reg       read_held;
  wire      data_ready;
  wire      output_free;
  wire      load_word;

  assign data_ready = read_pipe[2] | read_held;
  assign output_free = ~col_valid | col_ready;
  assign load_word = data_ready & output_free;

  always @(posedge clk) begin
    if (core_rst) begin
      read_pipe <= 3'd0;
      read_held <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_issue};
      read_held <= data_ready & ~output_free;
    end
  end

  // bulk-phase removal and column stream
  // col_word_index is preset to 31 while the output is empty, so the first
  // word of a column leaves with index 0.
  always @(posedge clk) begin
    if (core_rst) begin
      col_valid <= 1'b0;
      col_close <= 1'b0;
    end else begin
      if (load_word | send_close)
        col_valid <= 1'b1;
      else if (col_ready)
        col_valid <= 1'b0;
      if (send_close)
        col_close <= 1'b1;
      else if (load_word)
        col_close <= 1'b0;
    end
    if (start_column)
      col_word_index <= 5'd31;
    else if (load_word)
      col_word_index <= col_word_index + 5'd1;
    if (load_word) begin
      for (i = 0; i < 8; i = i + 1)
        col_word[16*i +: 16] <= {read_data[16*i+12 +: 4], read_data[16*i +: 12] - centre};
    end
  end

endmodule

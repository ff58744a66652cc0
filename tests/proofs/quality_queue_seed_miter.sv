module quality_queue_seed_miter (
  input wire        clk,
  input wire        core_rst,
  input wire        clear,
  input wire        select_enable,
  input wire        previous_done,
  input wire [1:0]  append_request,
  input wire [7:0]  append_level0,
  input wire [7:0]  append_level1,
  input wire        append_same,
  input wire [27:0] append_entry0,
  input wire [27:0] append_entry1,
  input wire        append_commit,
  input wire        append_seed,
  input wire [38:0] queue_read_data
);

  wire        select_ready;
  wire [27:0] select_entry;
  wire        queue_empty;
  wire        write_busy;
  wire        lookahead_valid;
  wire [11:0] lookahead_pixel0;
  wire [11:0] lookahead_pixel1;
  wire        append_ready;
  wire        append_ready_one;
  wire        queue_request;
  wire        queue_write;
  wire [10:0] queue_address;
  wire [38:0] queue_write_data;

  quality_queue original (
    .clk(clk),
    .core_rst(core_rst),
    .clear(clear),
    .select_enable(select_enable),
    .previous_done(previous_done),
    .select_ready(select_ready),
    .select_entry(select_entry),
    .queue_empty(queue_empty),
    .write_busy(write_busy),
    .lookahead_valid(lookahead_valid),
    .lookahead_pixel0(lookahead_pixel0),
    .lookahead_pixel1(lookahead_pixel1),
    .append_request(append_request),
    .append_level0(append_level0),
    .append_level1(append_level1),
    .append_same(append_same),
    .append_entry0(append_entry0),
    .append_entry1(append_entry1),
    .append_commit(append_commit),
    .append_seed(append_seed),
    .append_ready(append_ready),
    .append_ready_one(append_ready_one),
    .queue_request(queue_request),
    .queue_write(queue_write),
    .queue_address(queue_address),
    .queue_write_data(queue_write_data),
    .queue_read_data(queue_read_data)
  );

  // pops and appends since the last clear or reset
  reg        popped = 1'b0;
  reg [11:0] appended = 12'd0;
  reg        first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
    if (core_rst || clear) begin
      popped <= 1'b0;
      appended <= 12'd0;
    end else begin
      if (select_enable && select_ready)
        popped <= 1'b1;
      if (append_request != 2'b00 && append_ready && appended != 12'hFFF)
        appended <= appended + 12'd1;
    end
  end

  // the run starts in reset
  always @*
    if (first)
      assume(core_rst);

  // the unwrapper's seed pushes, as its RTL makes them: one entry with
  // append_seed, either in the seed phase, before the tile's first pop and after
  // at most 256 pushes (up to 1,023 are allowed here), or in the scan phase, when
  // the flood has emptied the queue
  wire seed = append_request == 2'b01 && append_seed;

  always @*
    if (seed)
      assume(queue_empty || !popped && appended < 12'd1024);

  // append_ready_one is read only with a seed, and the mutant drives it from
  // write_room alone
  always @*
    if (!first && seed) begin
      output_append_ready_one: assert(append_ready_one == original.write_room);
      cover(!queue_empty && append_ready);
    end

  // lemma: before the first pop no slot returns, so each append draws at most
  // two never-used slots
  always @*
    if (!first && !popped)
      assert(original.unused <= {appended, 1'b0});

endmodule

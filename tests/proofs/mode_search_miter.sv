module mode_search_miter (
  input wire         clk,
  input wire         core_rst,
  input wire         start,
  input wire [127:0] search_counts
);

  wire [7:0] select_original;
  wire [7:0] select_mutant;
  wire       clear_original;
  wire       clear_mutant;
  wire       valid_original;
  wire       valid_mutant;
  wire [5:0] mode_original;
  wire [5:0] mode_mutant;

  mode_search #(
    .HIST_BINS(32)
  ) original (
    .clk(clk),
    .core_rst(core_rst),
    .start(start),
    .search_select(select_original),
    .clear(clear_original),
    .search_counts(search_counts),
    .mode_valid(valid_original),
    .mode(mode_original)
  );

  mode_search_mutant #(
    .HIST_BINS(32)
  ) mutant (
    .clk(clk),
    .core_rst(core_rst),
    .start(start),
    .search_select(select_mutant),
    .clear(clear_mutant),
    .search_counts(search_counts),
    .mode_valid(valid_mutant),
    .mode(mode_mutant)
  );

  // core_rst comes from the core reset synchronizer, and core_reset_n stays low
  // for at least 100 ns (106 cycles), so every reset lasts two cycles or more.
  // The first two cycles are in reset, and outputs count from the first edge on.
  reg [2:0] age = 3'd0;
  reg       reset_last = 1'b1;
  reg       reset_before = 1'b1;

  always @(posedge clk) begin
    if (age != 3'd7)
      age <= age + 3'd1;
    reset_last <= core_rst;
    reset_before <= reset_last;
  end

  always @* begin
    if (age < 3'd2)
      assume(core_rst);
    if (reset_last && !reset_before)
      assume(core_rst);
  end

  // start and the counts are free: any A-scan end and any histogram contents

  // mode is compared only with mode_valid, because bulk_removal, its only
  // reader, loads it into the slot's mode table on mode_valid alone
  always @* begin
    if (age != 3'd0) begin
      output_select: assert(select_original == select_mutant);
      output_clear: assert(clear_original == clear_mutant);
      output_mode_valid: assert(valid_original == valid_mutant);
      if (valid_original)
        output_mode: assert(mode_original == mode_mutant);
      cover(valid_original);
    end
  end

  // lemmas for the induction: the copies differ only in stages that the mutant
  // marks valid while the original does not, and those carry group 0
  wire first_reset_cycle_last = reset_last && !reset_before;

  always @* begin
    if (age >= 3'd1) begin
      assert(original.start_delay == mutant.start_delay);
      assert(original.read_valid == mutant.read_valid);
      assert(original.four_count == mutant.four_count);
      assert(original.four_index == mutant.four_index);
      assert(!original.four_valid || mutant.four_valid);
      assert(!original.two_valid || mutant.two_valid);
      assert(!original.group_valid || mutant.group_valid);
      assert(original.four_valid || !mutant.four_valid || original.four_group == 3'd0);
      assert(original.two_valid || !mutant.two_valid || original.two_group == 3'd0);
      assert(original.group_valid || !mutant.group_valid || original.group_number == 3'd0);
    end
    if (age >= 3'd2) begin
      assert(original.read_group == mutant.read_group);
      assert(original.two_count == mutant.two_count);
      assert(original.two_index == mutant.two_index);
      assert(original.read_valid || first_reset_cycle_last || original.read_group == 3'd0);
      assert(original.select[3:1] == 3'd0 || original.read_valid);
    end
    if (age >= 3'd3) begin
      assert(original.four_group == mutant.four_group);
      assert(original.group_count == mutant.group_count);
      assert(original.group_index == mutant.group_index);
      assert(!original.read_valid || original.read_group == 3'd0 || original.four_valid);
    end
    if (age >= 3'd4) begin
      assert(original.two_group == mutant.two_group);
      assert(!original.four_valid || original.four_group == 3'd0 || original.two_valid);
    end
    if (age >= 3'd5) begin
      assert(original.group_number == mutant.group_number);
      assert(!original.two_valid || original.two_group == 3'd0 || original.group_valid);
      if (original.best_count != mutant.best_count || mode_original != mode_mutant)
        assert(!original.group_valid || original.group_number == 3'd0);
    end
  end

endmodule

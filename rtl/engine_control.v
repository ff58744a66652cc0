module engine_control (
  input  wire        core_clk,
  input  wire        ring_clk,
  input  wire        core_rst,
  input  wire        ring_rst,
  input  wire        scan_enable,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [15:0] ring_out_data,
  output wire        irq,
  input  wire        bscan_entry,
  input  wire        bscan_empty,
  input  wire        floor_loaded,
  output wire        entry_ok,
  output wire [2:0]  entry_floor,
  input  wire        vel_valid,
  input  wire        vel_ready,
  input  wire [31:0] vel_phase,
  input  wire [1:0]  vel_mask,
  input  wire        vel_first,
  input  wire        vel_last,
  input  wire [11:0] out_column,
  input  wire [6:0]  out_depth_pair,
  input  wire [15:0] input_errors,
  input  wire [15:0] queue_drops,
  input  wire [15:0] clamp_count
);

  // each domain sees the other's reset as a level
  wire core_reset_at_ring;
  wire ring_reset_at_core;

  synchronizer u_core_reset_sync (
    .clk(ring_clk),
    .async_in(core_rst),
    .sync_out(core_reset_at_ring)
  );

  synchronizer u_ring_reset_sync (
    .clk(core_clk),
    .async_in(ring_rst),
    .sync_out(ring_reset_at_core)
  );

  // ring node and registers
  wire         write_strobe;
  wire [7:0]   register_address;
  wire [15:0]  write_data;
  wire [15:0]  read_data;
  wire [903:0] config_set;
  wire         commit_write;
  wire         irq_clear;
  wire         commit_busy;
  wire         irq_at_ring;
  wire [511:0] published_flow;
  wire [15:0]  published_sequence;
  wire [15:0]  published_drops;
  wire [15:0]  published_clamps;
  wire [15:0]  published_errors;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .write_strobe(write_strobe),
    .register_address(register_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  ring_registers u_ring_registers (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .write_strobe(write_strobe),
    .register_address(register_address),
    .write_data(write_data),
    .read_data(read_data),
    .config_set(config_set),
    .commit_write(commit_write),
    .irq_clear(irq_clear),
    .commit_busy(commit_busy),
    .irq_seen(irq_at_ring),
    .published_flow(published_flow),
    .published_sequence(published_sequence),
    .published_drops(published_drops),
    .published_clamps(published_clamps),
    .published_errors(published_errors)
  );

  // configuration, ring to core
  wire [903:0] committed_set;
  wire         load_pending;
  wire [4:0]   entry_count;
  wire [895:0] entry_spans;
  wire         integrator_loaded;

  config_commit u_config_commit (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_enable(scan_enable),
    .core_reset_at_ring(core_reset_at_ring),
    .commit_write(commit_write),
    .config_set(config_set),
    .committed_set(committed_set),
    .commit_busy(commit_busy),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ring_reset_at_core(ring_reset_at_core),
    .load_pending(load_pending)
  );

  config_core u_config_core (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .ring_reset_at_core(ring_reset_at_core),
    .load_pending(load_pending),
    .committed_set(committed_set),
    .bscan_entry(bscan_entry),
    .bscan_empty(bscan_empty),
    .floor_loaded(floor_loaded),
    .integrator_loaded(integrator_loaded),
    .entry_ok(entry_ok),
    .entry_floor(entry_floor),
    .entry_count(entry_count),
    .entry_spans(entry_spans)
  );

  // vessel integration
  wire         publish_busy;
  wire         table_done;
  wire [511:0] flow_table;

  vessel_integrator u_vessel_integrator (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .vel_valid(vel_valid),
    .vel_ready(vel_ready),
    .vel_phase(vel_phase),
    .vel_mask(vel_mask),
    .vel_first(vel_first),
    .vel_last(vel_last),
    .out_column(out_column),
    .out_depth_pair(out_depth_pair),
    .entry_count(entry_count),
    .entry_spans(entry_spans),
    .publish_busy(publish_busy),
    .integrator_loaded(integrator_loaded),
    .table_done(table_done),
    .flow_table(flow_table)
  );

  // flow table and interrupt, core to ring
  wire table_published;

  flow_publish u_flow_publish (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ring_reset_at_core(ring_reset_at_core),
    .table_done(table_done),
    .flow_table(flow_table),
    .input_errors(input_errors),
    .queue_drops(queue_drops),
    .clamp_count(clamp_count),
    .publish_busy(publish_busy),
    .table_published(table_published),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_enable(scan_enable),
    .core_reset_at_ring(core_reset_at_ring),
    .published_flow(published_flow),
    .published_sequence(published_sequence),
    .published_drops(published_drops),
    .published_clamps(published_clamps),
    .published_errors(published_errors)
  );

  irq_control u_irq_control (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ring_reset_at_core(ring_reset_at_core),
    .table_published(table_published),
    .irq(irq),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .irq_clear(irq_clear),
    .irq_at_ring(irq_at_ring)
  );

endmodule

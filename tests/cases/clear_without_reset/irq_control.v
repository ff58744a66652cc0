module irq_control (
  input  wire core_clk,
  input  wire core_rst,
  input  wire ring_reset_at_core,
  input  wire table_published,
  output reg  irq,
  input  wire ring_clk,
  input  wire ring_rst,
  input  wire irq_clear,
  output wire irq_at_ring
);

  // ring side
  reg clear_request;

  always @(posedge ring_clk) begin
    if (irq_clear) begin
      clear_request <= ~clear_request;
    end
  end

  synchronizer u_irq_sync (
    .clk(ring_clk),
    .async_in(irq),
    .sync_out(irq_at_ring)
  );

  // core side, where a new table wins over a clear in the same cycle
  wire clear_at_core;
  reg  clear_last;

  synchronizer u_clear_sync (
    .clk(core_clk),
    .async_in(clear_request),
    .sync_out(clear_at_core)
  );

  always @(posedge core_clk) begin
    clear_last <= clear_at_core;
  end

  wire clear = (clear_at_core != clear_last) & ~ring_reset_at_core;

  always @(posedge core_clk) begin
    if (core_rst) begin
      irq <= 1'b0;
    end else if (table_published) begin
      irq <= 1'b1;
    end else if (clear) begin
      irq <= 1'b0;
    end
  end

endmodule

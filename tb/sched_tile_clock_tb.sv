// ============================================================================
// sched_tile_clock_tb.sv  Tile testbench with clock gate checks
// ============================================================================

module sched_tile_clock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 160;

  sched_tile_tb u_bench ();

  // ==========================================================================
  // Tile state from the bench's model
  // ==========================================================================

  // The bench ticks its model just after each rising edge, so the state of
  // a cycle is taken at its falling edge.
  logic               rst_n_q     = 1'b1;
  logic               enq_valid_q = 1'b0;
  logic [ENTRIES-1:0] valid       = '0;

  always @(negedge u_bench.clk) begin
    if (u_bench.model != null) begin
      rst_n_q     = u_bench.model.rst_q;
      enq_valid_q = u_bench.model.enq_valid_q;
      for (int i = 0; i < ENTRIES; i++)
        valid[i] = i < u_bench.model.entries && u_bench.model.valid[i];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  tile_clock_check #(
    .TILE    (0),
    .ENTRIES (ENTRIES)
  ) u_check (
    .clk         (u_bench.clk),
    .rst_n_q     (rst_n_q),
    .enq_valid_q (enq_valid_q),
    .valid       (valid)
  );

  bind ICGx2_ASAP7_75t_L tile_gate_probe u_probe (
    .clk       (sched_tile_clock_tb.u_bench.clk),
    .enable    (ENA),
    .gated_clk (GCLK)
  );

endmodule

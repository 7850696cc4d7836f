// ============================================================================
// egress_sched_clock_tb.sv  Block testbench with clock gate checks per tile
// ============================================================================

module egress_sched_clock_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TILES   = 8;
  localparam int ENTRIES = 160;

  egress_sched_tb u_bench ();

  // ==========================================================================
  // Tile state from the bench's model
  // ==========================================================================

  // The bench steps its model at each falling edge to the cycle after the
  // next rising edge. The state of a cycle is therefore read at the rising
  // edge that starts it, and the checkers see it at the edge that ends it.
  logic [TILES-1:0]   rst_n_q     = '1;
  logic [TILES-1:0]   enq_valid_q = '0;
  logic [ENTRIES-1:0] valid [TILES];

  initial
    foreach (valid[t]) valid[t] = '0;

  always @(posedge u_bench.clk) begin
    if (u_bench.model != null) begin
      for (int t = 0; t < TILES; t++) begin
        logic [ENTRIES-1:0] slots;
        slots = '0;
        for (int i = 0; i < ENTRIES && i < u_bench.model.tiles[t].entries; i++)
          slots[i] = u_bench.model.tiles[t].valid[i];
        rst_n_q[t]     <= u_bench.model.tiles[t].rst_q;
        enq_valid_q[t] <= u_bench.model.tiles[t].enq_valid_q;
        valid[t]       <= slots;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    tile_clock_check #(
      .TILE    (t),
      .ENTRIES (ENTRIES)
    ) u_check (
      .clk         (u_bench.clk),
      .rst_n_q     (rst_n_q[t]),
      .enq_valid_q (enq_valid_q[t]),
      .valid       (valid[t])
    );
  end

  bind ICGx2_ASAP7_75t_L tile_gate_probe u_probe (
    .clk       (egress_sched_clock_tb.u_bench.clk),
    .enable    (ENA),
    .gated_clk (GCLK)
  );

endmodule

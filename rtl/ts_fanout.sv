// ============================================================================
// ts_fanout.sv  Time stamp corner and tile transport registers
// ============================================================================

module ts_fanout (
  input  logic            clk,
  input  logic [15:0]     ts_now,
  output logic [15:0]     ts_corner,
  output logic [7:0][15:0] ts_tile
);

  // Corner register
  always_ff @(posedge clk) begin
    ts_corner <= ts_now;
  end

  // One register beside each tile
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      ts_tile[i] <= ts_corner;
    end
  end

endmodule

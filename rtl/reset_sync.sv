// ============================================================================
// reset_sync.sv  Reset synchronizer for one clock domain
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  cell_sync u_sync (
    .clk      (clk),
    .data_in  (async_rst_n),
    .data_out (rst_n)
  );

endmodule

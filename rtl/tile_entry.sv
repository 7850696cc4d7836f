// ============================================================================
// tile_entry.sv  One descriptor slot with eligibility test
// ============================================================================

module tile_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] ts_now,
  input  logic        write,
  input  logic [43:0] write_data,
  input  logic        write_eligible,
  input  logic        clear,
  output logic        valid,
  output logic        eligible,
  output logic [15:0] rank,
  output logic [11:0] tag
);

  logic        data_clk;
  logic [15:0] send;
  logic        due;

  // Descriptor
  cell_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rank <= write_data[43:28];
    send <= write_data[27:12];
    tag  <= write_data[11:0];
  end

  // Send-time test
  assign due = (ts_now - send) < 16'h8000;

  // Valid and eligible flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      eligible <= 1'b0;
    end else if (write) begin
      valid    <= 1'b1;
      eligible <= write_eligible;
    end else begin
      valid    <= valid & ~clear;
      eligible <= valid & ~clear & (eligible | due);
    end
  end

endmodule

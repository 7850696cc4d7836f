// ============================================================================
// tile_extract.sv  Credit count, extraction and dequeue register
// ============================================================================

module tile_extract #(
  parameter int ENTRIES = 160
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       credit,
  input  logic                       fresh,
  input  logic                       found,
  input  logic [$clog2(ENTRIES)-1:0] slot,
  input  logic [ENTRIES-1:0][11:0]   tag,
  output logic                       extract,
  output logic [ENTRIES-1:0]         clear,
  output logic [5:0]                 credits,
  output logic                       overflow,
  output logic                       deq_valid,
  output logic [11:0]                deq_tag
);

  localparam int SLOT_BITS = $clog2(ENTRIES);

  logic [11:0] tag_read;

  // Extraction
  assign extract = fresh & found & (credits != 6'd0);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_clear
    assign clear[i] = extract & (slot == SLOT_BITS'(i));
  end

  // Read the tag through the one-hot clear rather than by index, because a
  // read past the last entry is undefined when ENTRIES is not a power of two.
  // The tag is zero in cycles without extraction.
  always_comb begin
    tag_read = 12'd0;
    for (int i = 0; i < ENTRIES; i++)
      tag_read = tag_read | (tag[i] & {12{clear[i]}});
  end

  // A credit at the top of the count with no extraction is dropped
  assign overflow = credit & ~extract & (credits == 6'd63);

  // Credit count
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 6'd0;
    else if (credit & ~extract & (credits != 6'd63))
      credits <= credits + 6'd1;
    else if (~credit & extract)
      credits <= credits - 6'd1;
  end

  // Dequeue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
      deq_tag   <= 12'd0;
    end else begin
      deq_valid <= extract;
      deq_tag   <= tag_read;
    end
  end

endmodule

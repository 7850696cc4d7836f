// ============================================================================
// deq_link.sv  East dequeue link for credits and tags
// ============================================================================

module deq_link (
  input  logic        clk,
  input  logic        ready_level,

  input  logic        deq_credit,
  output logic        deq_credit_ready,
  output logic        deq_valid,
  output logic [11:0] deq_tag,

  output logic        tile_deq_credit,
  input  logic        tile_deq_valid,
  input  logic [11:0] tile_deq_tag
);

  logic        credit_taken;
  logic        tag_valid;
  logic [11:0] tag;

  // Credit path
  // A credit taken in the first reset cycle would reach a tile whose short
  // reset has already ended, so the ready level drops it here as well.
  always_ff @(posedge clk) begin
    deq_credit_ready <= ready_level;
    credit_taken     <= ready_level & deq_credit_ready & deq_credit;
    tile_deq_credit  <= credit_taken;
  end

  // Tag path
  // A tile keeps extracting for two cycles after the top enters reset, so
  // tags are dropped while the ready level is low.
  always_ff @(posedge clk) begin
    tag_valid <= ready_level & tile_deq_valid;
    tag       <= tile_deq_tag;
    deq_valid <= ready_level & tag_valid;
    deq_tag   <= tag;
  end

  // Checks
  no_back_to_back_tags: assert property (@(posedge clk) disable iff (!ready_level) tag_valid |-> !deq_valid);

endmodule

// ============================================================================
// tile_insert.sv  Free-slot finder, occupancy and ready level
// ============================================================================

module tile_insert #(
  parameter int ENTRIES = 160
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [15:0]                  ts_now,
  input  logic                         enq_valid,
  input  logic [15:0]                  enq_send,
  input  logic                         enq_due,
  input  logic [ENTRIES-1:0]           valid,
  input  logic                         extract,
  output logic [ENTRIES-1:0]           write,
  output logic                         write_eligible,
  output logic                         inserted,
  output logic [$clog2(ENTRIES+1)-1:0] occupancy,
  output logic                         enq_ready
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    free_up_to;
  logic [COUNT_BITS-1:0] occupancy_next;

  // Lowest free slot
  assign free = ~valid;

  // Prefix OR in log depth, with each upper half reading the top of its
  // lower half
  always_comb begin
    free_up_to = free;
    for (int level = 0; (1 << level) < ENTRIES; level++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (((i >> level) & 1) == 1)
          free_up_to[i] = free_up_to[i] | free_up_to[((i >> level) << level) - 1];
      end
    end
  end

  assign write    = {ENTRIES{enq_valid}} & free & ~(free_up_to << 1);
  assign inserted = enq_valid & free_up_to[ENTRIES-1];

  // Eligibility on entry
  assign write_eligible = enq_due | ((ts_now - enq_send) < 16'h8000);

  // Occupancy and ready level
  assign occupancy_next = occupancy + COUNT_BITS'(inserted) - COUNT_BITS'(extract);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      enq_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      enq_ready <= occupancy_next <= COUNT_BITS'(ENTRIES - 4);
    end
  end

endmodule

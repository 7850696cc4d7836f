// ============================================================================
// tile_select.sv  Comparator tree with two exclusions
// ============================================================================

module tile_select #(
  parameter int ENTRIES = 160
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       phase,
  input  logic                       active,
  input  logic [ENTRIES-1:0]         valid,
  input  logic [ENTRIES-1:0]         eligible,
  input  logic [ENTRIES-1:0][15:0]   rank,
  input  logic [ENTRIES-1:0]         clear,
  input  logic                       extract,
  input  logic [$clog2(ENTRIES)-1:0] extract_slot,
  output logic                       fresh,
  output logic                       found,
  output logic [$clog2(ENTRIES)-1:0] slot
);

  localparam int SLOT_BITS = $clog2(ENTRIES);
  localparam int QUADS     = (ENTRIES + 3) / 4;
  localparam int OCTETS    = (ENTRIES + 7) / 8;
  localparam int PAIRS     = (ENTRIES + 15) / 16;
  localparam int BLOCKS    = (ENTRIES + 31) / 32;

  typedef struct packed {
    logic        present;
    logic [15:0] rank;
  } key_t;

  // The offset counts leaves from the first leaf of the candidate's node.
  typedef struct packed {
    key_t                 key;
    logic [SLOT_BITS-1:0] offset;
  } candidate_t;

  // ==========================================================================
  // Compare helpers
  // ==========================================================================

  // Leaves under a node whose full size is size leaves
  function automatic int span(int node, int size);
    return (ENTRIES - node * size < size) ? ENTRIES - node * size : size;
  endfunction

  // Lower index wins a tie, absent never wins
  function automatic logic wins(key_t lower, key_t upper);
    return lower.present & (~upper.present | (lower.rank <= upper.rank));
  endfunction

  function automatic candidate_t shifted(candidate_t candidate, logic [SLOT_BITS-1:0] leaves);
    candidate_t moved;
    moved        = candidate;
    moved.offset = candidate.offset + leaves;
    return moved;
  endfunction

  // Best of two groups with at most one of their bests removed. All three
  // compares are independent of the drop flags, which only steer the muxes.
  function automatic candidate_t pick(
    candidate_t lower_best,
    candidate_t lower_runner,
    candidate_t upper_best,
    candidate_t upper_runner,
    logic       drop_lower,
    logic       drop_upper
  );
    if (drop_lower)
      return wins(lower_runner.key, upper_best.key) ? lower_runner : upper_best;
    if (drop_upper)
      return wins(lower_best.key, upper_runner.key) ? lower_best : upper_runner;
    return wins(lower_best.key, upper_best.key) ? lower_best : upper_best;
  endfunction

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // A reset cycle clocks every stage and clears its present bits, so the
  // tree restarts empty and no stale winner reaches the fresh mark.
  logic load_even;
  logic load_odd;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;

  assign load_even = ~rst_n | (active & ~phase);
  assign load_odd  = ~rst_n | (active & phase);

  cell_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (load_even),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  cell_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (load_odd),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  cell_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (load_even),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  cell_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (load_odd),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  // ==========================================================================
  // S1  Groups of four
  // ==========================================================================

  candidate_t quad_best   [QUADS];
  candidate_t quad_runner [QUADS];

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    localparam int SIZE = span(q, 4);

    candidate_t  leaf [SIZE];
    candidate_t  best;
    candidate_t  runner;
    logic        best_present;
    logic [15:0] best_rank;

    // Keys and leaf mask
    always_comb begin
      for (int k = 0; k < SIZE; k++) begin
        leaf[k].key.present = valid[4*q+k] & eligible[4*q+k] & ~clear[4*q+k];
        leaf[k].key.rank    = rank[4*q+k];
        leaf[k].offset      = SLOT_BITS'(k);
      end
    end

    // Every leaf against every other in one compare level
    always_comb begin
      logic beats;
      logic beaten;
      logic beaten_twice;
      best   = '0;
      runner = '0;
      for (int k = 0; k < SIZE; k++) begin
        beaten       = 1'b0;
        beaten_twice = 1'b0;
        for (int m = 0; m < SIZE; m++) begin
          if (m != k) begin
            beats        = (m < k) ? wins(leaf[m].key, leaf[k].key) : ~wins(leaf[k].key, leaf[m].key);
            beaten_twice = beaten_twice | (beaten & beats);
            beaten       = beaten | beats;
          end
        end
        best   = best | (leaf[k] & {$bits(candidate_t){~beaten}});
        runner = runner | (leaf[k] & {$bits(candidate_t){beaten & ~beaten_twice}});
      end
    end

    always_ff @(posedge s1_clk) begin
      best_present <= rst_n & best.key.present;
      best_rank    <= best.key.rank;
    end

    if (SIZE > 1) begin : g_group
      localparam int BITS = $clog2(SIZE);

      logic [BITS-1:0] best_offset;
      logic            runner_present;
      logic [15:0]     runner_rank;
      logic [BITS-1:0] runner_offset;

      always_ff @(posedge s1_clk) begin
        best_offset    <= best.offset[BITS-1:0];
        runner_present <= rst_n & runner.key.present;
        runner_rank    <= runner.key.rank;
        runner_offset  <= runner.offset[BITS-1:0];
      end

      assign quad_best[q]   = '{'{best_present, best_rank}, SLOT_BITS'(best_offset)};
      assign quad_runner[q] = '{'{runner_present, runner_rank}, SLOT_BITS'(runner_offset)};
    end else begin : g_single
      // One leaf has no offset and no runner-up to hold
      assign quad_best[q]   = '{'{best_present, best_rank}, best.offset};
      assign quad_runner[q] = runner;
    end
  end

  // ==========================================================================
  // S2  Groups of eight
  // ==========================================================================

  candidate_t octet_best   [OCTETS];
  candidate_t octet_runner [OCTETS];

  for (genvar o = 0; o < OCTETS; o++) begin : g_octet
    localparam int SIZE = span(o, 8);

    candidate_t  best;
    candidate_t  runner;
    logic        best_present;
    logic [15:0] best_rank;

    if (2 * o + 1 < QUADS) begin : g_merge
      candidate_t upper_best;
      candidate_t upper_runner;
      logic       lower_first;

      assign upper_best   = shifted(quad_best[2*o+1], SLOT_BITS'(4));
      assign upper_runner = shifted(quad_runner[2*o+1], SLOT_BITS'(4));
      assign lower_first  = wins(quad_best[2*o].key, upper_best.key);
      assign best         = lower_first ? quad_best[2*o] : upper_best;
      assign runner       = pick(quad_best[2*o], quad_runner[2*o], upper_best, upper_runner, lower_first, ~lower_first);
    end else begin : g_pass
      assign best   = quad_best[2*o];
      assign runner = quad_runner[2*o];
    end

    always_ff @(posedge s2_clk) begin
      best_present <= rst_n & best.key.present;
      best_rank    <= best.key.rank;
    end

    if (SIZE > 1) begin : g_group
      localparam int BITS = $clog2(SIZE);

      logic [BITS-1:0] best_offset;
      logic            runner_present;
      logic [15:0]     runner_rank;
      logic [BITS-1:0] runner_offset;

      always_ff @(posedge s2_clk) begin
        best_offset    <= best.offset[BITS-1:0];
        runner_present <= rst_n & runner.key.present;
        runner_rank    <= runner.key.rank;
        runner_offset  <= runner.offset[BITS-1:0];
      end

      assign octet_best[o]   = '{'{best_present, best_rank}, SLOT_BITS'(best_offset)};
      assign octet_runner[o] = '{'{runner_present, runner_rank}, SLOT_BITS'(runner_offset)};
    end else begin : g_single
      // One leaf has no offset and no runner-up to hold
      assign octet_best[o]   = '{'{best_present, best_rank}, best.offset};
      assign octet_runner[o] = runner;
    end
  end

  // ==========================================================================
  // S3  Exclusion and two levels
  // ==========================================================================

  // Only the slot bits below the group are compared, since the group number
  // is a constant. This keeps the winner-to-S3 path at a few gates.
  logic [OCTETS-1:0] hit;

  for (genvar o = 0; o < OCTETS; o++) begin : g_hit
    assign hit[o] = extract
                  & (extract_slot[SLOT_BITS-1:3] == (SLOT_BITS-3)'(o))
                  & (extract_slot[2:0] == octet_best[o].offset[2:0]);
  end

  // Groups of sixteen
  candidate_t pair_best [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    if (2 * p + 1 < OCTETS) begin : g_merge
      assign pair_best[p] = pick(octet_best[2*p],
                                 octet_runner[2*p],
                                 shifted(octet_best[2*p+1], SLOT_BITS'(8)),
                                 shifted(octet_runner[2*p+1], SLOT_BITS'(8)),
                                 hit[2*p],
                                 hit[2*p+1]);
    end else begin : g_pass
      assign pair_best[p] = hit[2*p] ? octet_runner[2*p] : octet_best[2*p];
    end
  end

  // Groups of thirty-two
  candidate_t block_best [BLOCKS];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    localparam int SIZE = span(b, 32);

    candidate_t  best;
    logic        best_present;
    logic [15:0] best_rank;

    if (2 * b + 1 < PAIRS) begin : g_merge
      candidate_t upper;

      assign upper = shifted(pair_best[2*b+1], SLOT_BITS'(16));
      assign best  = wins(pair_best[2*b].key, upper.key) ? pair_best[2*b] : upper;
    end else begin : g_pass
      assign best = pair_best[2*b];
    end

    always_ff @(posedge s3_clk) begin
      best_present <= rst_n & best.key.present;
      best_rank    <= best.key.rank;
    end

    if (SIZE > 1) begin : g_group
      localparam int BITS = $clog2(SIZE);

      logic [BITS-1:0] best_offset;

      always_ff @(posedge s3_clk) begin
        best_offset <= best.offset[BITS-1:0];
      end

      assign block_best[b] = '{'{best_present, best_rank}, SLOT_BITS'(best_offset)};
    end else begin : g_single
      // One leaf has no offset to hold
      assign block_best[b] = '{'{best_present, best_rank}, best.offset};
    end
  end

  // ==========================================================================
  // S4  Winner register
  // ==========================================================================

  // The remaining groups meet all at once rather than in levels, so the
  // S3-to-winner half of the loop has a single compare.
  logic                 found_next;
  logic [SLOT_BITS-1:0] slot_next;

  always_comb begin
    logic leader;
    found_next = 1'b0;
    slot_next  = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      leader = 1'b1;
      for (int j = 0; j < BLOCKS; j++) begin
        if (j < i)
          leader = leader & ~wins(block_best[j].key, block_best[i].key);
        if (j > i)
          leader = leader & wins(block_best[i].key, block_best[j].key);
      end
      found_next = found_next | block_best[i].key.present;
      slot_next  = slot_next | ({SLOT_BITS{leader}} & (SLOT_BITS'(32 * i) + block_best[i].offset));
    end
  end

  always_ff @(posedge s4_clk) begin
    found <= rst_n & found_next;
    slot  <= slot_next;
  end

  // Fresh mark
  always_ff @(posedge clk) begin
    fresh <= rst_n & active & phase;
  end

endmodule

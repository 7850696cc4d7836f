// ============================================================================
// scan_shift_tb.sv  Shift of a pattern through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  `include "scan_chains.svh"

  // Inputs change at the input budget after the edge, and outputs are read at
  // the output budget before the next one (40% of the period each).
  localparam int INPUT_DELAY  = SHIFT_PERIOD_PS * 4 / 10;
  localparam int SAMPLE_DELAY = SHIFT_PERIOD_PS * 6 / 10;
  localparam int PATTERN_BITS = 128;
  localparam int EDGES        = LONGEST + PATTERN_BITS;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  shift_clock = 1'b0;
  logic                  scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(SHIFT_PERIOD_PS / 2) shift_clock = ~shift_clock;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own sequence, so a chain that reaches the wrong
  // output shows the bits of another one.
  bit pattern [CHAINS][EDGES + 1];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (32'h85eb_ca6b * (chain + 1));
      for (int bit_index = 0; bit_index <= EDGES; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[16];
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];

  task automatic drive(int bit_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[CHAIN_IN[chain]] = pattern[chain][bit_index];
    end
  endtask

  task automatic compare(int edges_seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen;
      logic expected;
      if (edges_seen < CHAIN_LENGTH[chain]) continue;
      seen     = scan_out[CHAIN_OUT[chain]];
      expected = pattern[chain][edges_seen - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
      compared[chain]++;
      if (seen === expected) continue;
      if (seen !== 1'b0 && seen !== 1'b1) unknown[chain]++;
      else mismatches[chain]++;
      if (mismatches[chain] + unknown[chain] <= 3) begin
        $display("scan_out[%0d] after %0d edges: %b, expected %b", CHAIN_OUT[chain], edges_seen, seen, expected);
      end
    end
  endtask

  initial begin
    int failed;

    scan_en = 1'b1;
    scan_in = '0;
    #(INPUT_DELAY);
    drive(0);

    for (int edges_seen = 1; edges_seen <= EDGES; edges_seen++) begin
      @(posedge shift_clock);
      #(INPUT_DELAY);
      drive(edges_seen);
      #(SAMPLE_DELAY - INPUT_DELAY);
      compare(edges_seen);
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic bad;
      bad = mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < PATTERN_BITS;
      failed += bad;
      $display("%s scan_in[%0d] to scan_out[%0d]  length %0d  %s  %0d bits, %0d wrong, %0d unknown",
               bad ? "FAIL" : "pass", CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverted" : "true    ", compared[chain], mismatches[chain], unknown[chain]);
    end

    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges at %0d ps", CHAINS, EDGES, SHIFT_PERIOD_PS);
    end
    $finish;
  end

endmodule

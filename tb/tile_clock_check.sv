// ============================================================================
// tile_clock_check.sv  Clock gate enables and edges of a tile
// ============================================================================

// ============================================================================
// Gate state shared by the probes and the checkers
// ============================================================================

package tile_clock_pkg;

  localparam int TILES        = 8;
  localparam int ENTRIES      = 160;
  localparam int REPORT_LIMIT = 5;

  // Bit s-1 is the enable of stage gate Ss
  logic [3:0]         stage_enable [TILES];
  logic [ENTRIES-1:0] data_enable  [TILES];
  int                 gates        [TILES];
  bit                 checking     [TILES];
  int                 reports;

  function automatic bit report();
    reports++;
    return reports <= REPORT_LIMIT;
  endfunction

endpackage

// ============================================================================
// Probe, bound into every kit clock gate
// ============================================================================

// The probe works on the RTL and on the flat netlist of the mutant runs,
// where the kit gates are the only instances left. It finds its gate from
// its own instance name and mirrors the enable for the tile's checker.
module tile_gate_probe (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  import tile_clock_pkg::*;

  string path;
  int    tile = -1;
  int    slot = -1;
  int    gate = -1;

  // Index just past the first key in text, or -1
  function automatic int after(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i + key.len();
    return -1;
  endfunction

  // Decimal number at index at of text, or -1
  function automatic int number_at(string text, int at);
    int value;
    value = -1;
    while (at >= 0 && at < text.len() && text.getc(at) >= "0" && text.getc(at) <= "9") begin
      value = (value < 0 ? 0 : 10 * value) + int'(text.getc(at) - "0");
      at++;
    end
    return value;
  endfunction

  // Gate 0 to 3 is S1 to S4, gate 4 + i the data gate of slot i
  initial begin
    path = $sformatf("%m");
    tile = number_at(path, after(path, "u_tile_"));
    if (tile < 0) tile = 0;
    for (int stage = 4; stage >= 1; stage--)
      if (after(path, $sformatf("u_s%0d_gate", stage)) >= 0) gate = stage - 1;
    slot = number_at(path, after(path, "g_entry["));
    if (gate < 0 && slot >= 0 && after(path, "u_data_gate") >= 0) gate = 4 + slot;
    if (gate >= 0 && tile < TILES && gate < 4 + ENTRIES) begin
      gates[tile]++;
      forever begin
        if (gate < 4) stage_enable[tile][gate] = enable;
        else          data_enable[tile][gate - 4] = enable;
        @(enable);
      end
    end
  end

  // A gated register loads only at a rising edge of clk
  always @(posedge gated_clk) begin
    if (gate >= 0 && tile < TILES && checking[tile] && clk !== 1'b1 && report())
      $error("tile %0d: gated clock of %s rose while clk is %b, not at a rising edge of clk",
             tile, gate < 4 ? $sformatf("S%0d", gate + 1) : $sformatf("slot %0d", slot), clk);
  end

endmodule

// ============================================================================
// Checker of one tile
// ============================================================================

// At each rising edge of clk the inputs hold the state of the cycle that the
// edge ends, taken from the bench's model of the tile.
module tile_clock_check #(
  parameter int TILE    = 0,
  parameter int ENTRIES = 160
) (
  input logic               clk,
  input logic               rst_n_q,
  input logic               enq_valid_q,
  input logic [ENTRIES-1:0] valid
);

  import tile_clock_pkg::*;

  // Busy in each of the five cycles before, nearest first
  logic [4:0] recent  = '0;
  logic       phase   = 1'b0;
  logic       armed   = 1'b0;
  logic       started = 1'b0;

  function automatic string stage_list(logic [3:0] stages);
    string text;
    text = "";
    for (int s = 0; s < 4; s++)
      if (stages[s]) text = {text, text == "" ? "" : " ", $sformatf("S%0d", s + 1)};
    return text == "" ? "none" : text;
  endfunction

  always @(posedge clk) begin : cycle_checks
    logic               busy;
    logic               active;
    logic               checked;
    logic [3:0]         expected;
    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] write;
    logic [ENTRIES-1:0] wrong;

    // Activity and expected enables
    busy   = enq_valid_q | (|valid);
    active = busy | (|recent);
    if (!rst_n_q)
      expected = 4'b1111;
    else
      expected = {active & phase, active & ~phase, active & phase, active & ~phase};

    // Lowest free slot, if a descriptor waits in the input register
    free  = ~valid;
    write = enq_valid_q ? free & (~free + 1'b1) : '0;

    // Checks start in the first cycle after a reset, when the model and the
    // design agree whatever state the run started from.
    checked = started | (armed & rst_n_q);
    checking[TILE] = checked;

    if (checked) begin
      if (gates[TILE] != 4 + ENTRIES && report())
        $error("tile %0d: %0d clock gates found, expected %0d", TILE, gates[TILE], 4 + ENTRIES);

      if (stage_enable[TILE] !== expected && report())
        $error("tile %0d: stage gates enabled %s, expected %s (registered reset %b, phase %b, active %b)",
               TILE, stage_list(stage_enable[TILE]), stage_list(expected), rst_n_q, phase, active);

      if (rst_n_q && data_enable[TILE][ENTRIES-1:0] !== write) begin
        wrong = data_enable[TILE][ENTRIES-1:0] ^ write;
        for (int i = 0; i < ENTRIES; i++) begin
          if (wrong[i] && report()) begin
            $error("tile %0d: data gate of slot %0d enable %b, expected %b (input register %b)",
                   TILE, i, data_enable[TILE][i], write[i], enq_valid_q);
            break;
          end
        end
      end
    end

    // Next cycle
    phase   <= rst_n_q ? ~phase : 1'b0;
    recent  <= rst_n_q ? {recent[3:0], busy} : '0;
    armed   <= armed | ~rst_n_q;
    started <= checked;
  end

endmodule

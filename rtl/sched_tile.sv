// ============================================================================
// sched_tile.sv  Scheduler tile of one egress port
// ============================================================================

module sched_tile #(
  parameter int ENTRIES     = 160,
  parameter int SCAN_CHAINS = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            ts_now,
  input  logic                   enq_valid,
  input  logic [43:0]            enq_data,
  input  logic                   enq_due,
  output logic                   enq_ready,
  output logic                   deq_valid,
  output logic [11:0]            deq_tag,
  input  logic                   deq_credit,
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_BITS  = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        rst_n_q;
  logic [15:0] ts_now_q;
  logic        enq_valid_q;
  logic [43:0] enq_data_q;
  logic        enq_due_q;
  logic        deq_credit_q;
  logic        ring_in_valid_q;
  logic [31:0] ring_in_data_q;

  always_ff @(posedge clk) begin
    rst_n_q        <= rst_n;
    ts_now_q       <= ts_now;
    enq_data_q     <= enq_data;
    enq_due_q      <= enq_due;
    ring_in_data_q <= ring_in_data;
  end

  // Valids taken in a reset cycle are dropped
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      enq_valid_q     <= 1'b0;
      deq_credit_q    <= 1'b0;
      ring_in_valid_q <= 1'b0;
    end else begin
      enq_valid_q     <= enq_valid;
      deq_credit_q    <= deq_credit;
      ring_in_valid_q <= ring_in_valid;
    end
  end

  // Chains are stitched into the netlist after placement
  assign scan_out = '0;

  // ==========================================================================
  // Phase and activity
  // ==========================================================================

  logic                  phase;
  logic                  busy;
  logic                  active;
  logic [2:0]            drain_count;
  logic [COUNT_BITS-1:0] occupancy;

  // Five cycles after the last entry let its selection reach the winner
  // register before the tree clocks stop.
  assign busy   = (occupancy != '0) | enq_valid_q;
  assign active = busy | (drain_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      phase       <= 1'b0;
      drain_count <= 3'd0;
    end else begin
      phase <= ~phase;
      if (busy)
        drain_count <= 3'd5;
      else if (drain_count != 3'd0)
        drain_count <= drain_count - 3'd1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRIES-1:0]       write;
  logic                     write_eligible;
  logic                     inserted;
  logic [ENTRIES-1:0]       clear;
  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       eligible;
  logic [ENTRIES-1:0][15:0] rank;
  logic [ENTRIES-1:0][11:0] tag;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    tile_entry u_entry (
      .clk            (clk),
      .rst_n          (rst_n_q),
      .scan_en        (scan_en),
      .ts_now         (ts_now_q),
      .write          (write[i]),
      .write_data     (enq_data_q),
      .write_eligible (write_eligible),
      .clear          (clear[i]),
      .valid          (valid[i]),
      .eligible       (eligible[i]),
      .rank           (rank[i]),
      .tag            (tag[i])
    );
  end

  // ==========================================================================
  // Insert
  // ==========================================================================

  logic extract;

  tile_insert #(
    .ENTRIES (ENTRIES)
  ) u_insert (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .ts_now         (ts_now_q),
    .enq_valid      (enq_valid_q),
    .enq_send       (enq_data_q[27:12]),
    .enq_due        (enq_due_q),
    .valid          (valid),
    .extract        (extract),
    .write          (write),
    .write_eligible (write_eligible),
    .inserted       (inserted),
    .occupancy      (occupancy),
    .enq_ready      (enq_ready)
  );

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic                 fresh;
  logic                 found;
  logic [SLOT_BITS-1:0] slot;

  tile_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .phase        (phase),
    .active       (active),
    .valid        (valid),
    .eligible     (eligible),
    .rank         (rank),
    .clear        (clear),
    .extract      (extract),
    .extract_slot (slot),
    .fresh        (fresh),
    .found        (found),
    .slot         (slot)
  );

  // ==========================================================================
  // Extraction
  // ==========================================================================

  logic [5:0] credits;
  logic       overflow;

  tile_extract #(
    .ENTRIES (ENTRIES)
  ) u_extract (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .credit    (deq_credit_q),
    .fresh     (fresh),
    .found     (found),
    .slot      (slot),
    .tag       (tag),
    .extract   (extract),
    .clear     (clear),
    .credits   (credits),
    .overflow  (overflow),
    .deq_valid (deq_valid),
    .deq_tag   (deq_tag)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  tile_ring_node #(
    .ENTRIES (ENTRIES)
  ) u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .frame_valid    (ring_in_valid_q),
    .frame          (ring_in_data_q),
    .occupancy      (occupancy),
    .credits        (credits),
    .overflow       (overflow),
    .inserted       (inserted),
    .extract        (extract),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

endmodule

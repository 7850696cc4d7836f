// ============================================================================
// egress_sched.sv  Egress scheduler top with eight tiles
// ============================================================================

module egress_sched #(
  parameter  int TOP_CHAINS  = 4,
  localparam int TILE_CHAINS = 9
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,

  input  logic [15:0]                         ts_now,

  input  logic [7:0]                          enq_valid,
  input  logic [351:0]                        enq_data,
  output logic [7:0]                          enq_ready,

  output logic [7:0]                          deq_valid,
  output logic [95:0]                         deq_tag,
  input  logic [7:0]                          deq_credit,
  output logic [7:0]                          deq_credit_ready,

  input  logic                                ring_in_valid,
  input  logic [31:0]                         ring_in_data,
  output logic                                ring_out_valid,
  output logic [31:0]                         ring_out_data,

  input  logic                                scan_en,
  // The top's own chain inputs are connected when its chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*TILE_CHAINS+TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8*TILE_CHAINS+TOP_CHAINS-1:0] scan_out
);

  // Ring position p visits tile p for p < 4 and tile 11 - p above
  function automatic int ring_tile(input int position);
    return position < 4 ? position : 11 - position;
  endfunction

  logic             core_rst_n;
  logic             ring_side_rst_n;
  logic [2:0]       ready_count;
  logic             ready_level;
  logic [7:0]       tile_rst_n;

  logic [15:0]      ts_corner;
  logic [7:0][15:0] ts_tile;

  logic [7:0]       tile_enq_valid;
  logic [7:0][43:0] tile_enq_data;
  logic [7:0]       tile_enq_due;
  logic [7:0]       tile_enq_ready;
  logic [7:0]       tile_deq_valid;
  logic [7:0][11:0] tile_deq_tag;
  logic [7:0]       tile_deq_credit;

  logic [7:0]       tile_ring_in_valid;
  logic [7:0][31:0] tile_ring_in_data;
  logic [7:0]       tile_ring_out_valid;
  logic [7:0][31:0] tile_ring_out_data;
  logic [6:0]       ring_stage_valid;
  logic [6:0][25:0] ring_stage_data;

  // --------------------------------------------------------------------------
  // Resets and ready level
  // --------------------------------------------------------------------------

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_side_rst_n)
  );

  // Ready level
  // Low in every reset cycle and the four after it, which covers the two
  // cycles that the tiles run behind the top.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_count <= 3'd0;
    end else if (!ready_count[2]) begin
      ready_count <= ready_count + 3'd1;
    end
  end

  assign ready_level = core_rst_n & ready_count[2];

  // Tile reset registers
  always_ff @(posedge clk) begin
    tile_rst_n <= {8{core_rst_n}};
  end

  // --------------------------------------------------------------------------
  // Time stamp and links
  // --------------------------------------------------------------------------

  ts_fanout u_ts_fanout (
    .clk       (clk),
    .ts_now    (ts_now),
    .ts_corner (ts_corner),
    .ts_tile   (ts_tile)
  );

  for (genvar i = 0; i < 8; i++) begin : g_link
    enq_link u_enq_link (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .ready_level    (ready_level),
      .ts_corner      (ts_corner),
      .enq_valid      (enq_valid[i]),
      .enq_data       (enq_data[44*i +: 44]),
      .enq_ready      (enq_ready[i]),
      .tile_enq_valid (tile_enq_valid[i]),
      .tile_enq_data  (tile_enq_data[i]),
      .tile_enq_due   (tile_enq_due[i]),
      .tile_enq_ready (tile_enq_ready[i])
    );

    deq_link u_deq_link (
      .clk              (clk),
      .ready_level      (ready_level),
      .deq_credit       (deq_credit[i]),
      .deq_credit_ready (deq_credit_ready[i]),
      .deq_valid        (deq_valid[i]),
      .deq_tag          (deq_tag[12*i +: 12]),
      .tile_deq_credit  (tile_deq_credit[i]),
      .tile_deq_valid   (tile_deq_valid[i]),
      .tile_deq_tag     (tile_deq_tag[i])
    );
  end

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  ring_master u_ring_master (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ready_level     (ready_level),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .frame_out_valid (tile_ring_in_valid[0]),
    .frame_out_data  (tile_ring_in_data[0]),
    .frame_in_valid  (tile_ring_out_valid[4]),
    .frame_in_data   (tile_ring_out_data[4][15:0])
  );

  // Registers between neighbours
  // The zero field is not carried, and the ready level clears frames so that
  // none outlives a core reset in a register between tiles.
  for (genvar p = 0; p < 7; p++) begin : g_ring
    always_ff @(posedge clk) begin
      ring_stage_valid[p] <= ready_level & tile_ring_out_valid[ring_tile(p)];
      ring_stage_data[p]  <= {tile_ring_out_data[ring_tile(p)][31:22], tile_ring_out_data[ring_tile(p)][15:0]};
    end

    assign tile_ring_in_valid[ring_tile(p + 1)] = ring_stage_valid[p];
    assign tile_ring_in_data[ring_tile(p + 1)]  = {ring_stage_data[p][25:16], 6'b000000, ring_stage_data[p][15:0]};
  end

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  sched_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .ts_now         (ts_tile[0]),
    .enq_valid      (tile_enq_valid[0]),
    .enq_data       (tile_enq_data[0]),
    .enq_due        (tile_enq_due[0]),
    .enq_ready      (tile_enq_ready[0]),
    .deq_valid      (tile_deq_valid[0]),
    .deq_tag        (tile_deq_tag[0]),
    .deq_credit     (tile_deq_credit[0]),
    .ring_in_valid  (tile_ring_in_valid[0]),
    .ring_in_data   (tile_ring_in_data[0]),
    .ring_out_valid (tile_ring_out_valid[0]),
    .ring_out_data  (tile_ring_out_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  sched_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .ts_now         (ts_tile[1]),
    .enq_valid      (tile_enq_valid[1]),
    .enq_data       (tile_enq_data[1]),
    .enq_due        (tile_enq_due[1]),
    .enq_ready      (tile_enq_ready[1]),
    .deq_valid      (tile_deq_valid[1]),
    .deq_tag        (tile_deq_tag[1]),
    .deq_credit     (tile_deq_credit[1]),
    .ring_in_valid  (tile_ring_in_valid[1]),
    .ring_in_data   (tile_ring_in_data[1]),
    .ring_out_valid (tile_ring_out_valid[1]),
    .ring_out_data  (tile_ring_out_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  sched_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .ts_now         (ts_tile[2]),
    .enq_valid      (tile_enq_valid[2]),
    .enq_data       (tile_enq_data[2]),
    .enq_due        (tile_enq_due[2]),
    .enq_ready      (tile_enq_ready[2]),
    .deq_valid      (tile_deq_valid[2]),
    .deq_tag        (tile_deq_tag[2]),
    .deq_credit     (tile_deq_credit[2]),
    .ring_in_valid  (tile_ring_in_valid[2]),
    .ring_in_data   (tile_ring_in_data[2]),
    .ring_out_valid (tile_ring_out_valid[2]),
    .ring_out_data  (tile_ring_out_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  sched_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .ts_now         (ts_tile[3]),
    .enq_valid      (tile_enq_valid[3]),
    .enq_data       (tile_enq_data[3]),
    .enq_due        (tile_enq_due[3]),
    .enq_ready      (tile_enq_ready[3]),
    .deq_valid      (tile_deq_valid[3]),
    .deq_tag        (tile_deq_tag[3]),
    .deq_credit     (tile_deq_credit[3]),
    .ring_in_valid  (tile_ring_in_valid[3]),
    .ring_in_data   (tile_ring_in_data[3]),
    .ring_out_valid (tile_ring_out_valid[3]),
    .ring_out_data  (tile_ring_out_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  sched_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .ts_now         (ts_tile[4]),
    .enq_valid      (tile_enq_valid[4]),
    .enq_data       (tile_enq_data[4]),
    .enq_due        (tile_enq_due[4]),
    .enq_ready      (tile_enq_ready[4]),
    .deq_valid      (tile_deq_valid[4]),
    .deq_tag        (tile_deq_tag[4]),
    .deq_credit     (tile_deq_credit[4]),
    .ring_in_valid  (tile_ring_in_valid[4]),
    .ring_in_data   (tile_ring_in_data[4]),
    .ring_out_valid (tile_ring_out_valid[4]),
    .ring_out_data  (tile_ring_out_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  sched_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .ts_now         (ts_tile[5]),
    .enq_valid      (tile_enq_valid[5]),
    .enq_data       (tile_enq_data[5]),
    .enq_due        (tile_enq_due[5]),
    .enq_ready      (tile_enq_ready[5]),
    .deq_valid      (tile_deq_valid[5]),
    .deq_tag        (tile_deq_tag[5]),
    .deq_credit     (tile_deq_credit[5]),
    .ring_in_valid  (tile_ring_in_valid[5]),
    .ring_in_data   (tile_ring_in_data[5]),
    .ring_out_valid (tile_ring_out_valid[5]),
    .ring_out_data  (tile_ring_out_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  sched_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .ts_now         (ts_tile[6]),
    .enq_valid      (tile_enq_valid[6]),
    .enq_data       (tile_enq_data[6]),
    .enq_due        (tile_enq_due[6]),
    .enq_ready      (tile_enq_ready[6]),
    .deq_valid      (tile_deq_valid[6]),
    .deq_tag        (tile_deq_tag[6]),
    .deq_credit     (tile_deq_credit[6]),
    .ring_in_valid  (tile_ring_in_valid[6]),
    .ring_in_data   (tile_ring_in_data[6]),
    .ring_out_valid (tile_ring_out_valid[6]),
    .ring_out_data  (tile_ring_out_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  sched_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .ts_now         (ts_tile[7]),
    .enq_valid      (tile_enq_valid[7]),
    .enq_data       (tile_enq_data[7]),
    .enq_due        (tile_enq_due[7]),
    .enq_ready      (tile_enq_ready[7]),
    .deq_valid      (tile_deq_valid[7]),
    .deq_tag        (tile_deq_tag[7]),
    .deq_credit     (tile_deq_credit[7]),
    .ring_in_valid  (tile_ring_in_valid[7]),
    .ring_in_data   (tile_ring_in_data[7]),
    .ring_out_valid (tile_ring_out_valid[7]),
    .ring_out_data  (tile_ring_out_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // The top's own chains are stitched after placement
  assign scan_out[8*TILE_CHAINS +: TOP_CHAINS] = '0;

endmodule

// ============================================================================
// sched_tile_xcheck_tb.sv  Unknown control outputs of the tile after reset
// ============================================================================

module sched_tile_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD_PS      = 833;
  localparam int RESET_CYCLES   = 8;
  localparam int CHECK_FROM     = 4;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int CREDITS_MAX    = 63;
  localparam int REPORT_LIMIT   = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic [15:0] ts_now;
  logic        enq_valid;
  logic [43:0] enq_data;
  logic        enq_due;
  wire         enq_ready;
  wire         deq_valid;
  wire  [11:0] deq_tag;
  logic        deq_credit;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [8:0]  scan_out;

  sched_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_now         (ts_now),
    .enq_valid      (enq_valid),
    .enq_data       (enq_data),
    .enq_due        (enq_due),
    .enq_ready      (enq_ready),
    .deq_valid      (deq_valid),
    .deq_tag        (deq_tag),
    .deq_credit     (deq_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #(PERIOD_PS / 2) clk = ~clk;

  // ==========================================================================
  // Output check
  // ==========================================================================

  bit checking = 1'b0;
  int cycle    = 0;
  int unknown  = 0;
  int checked  = 0;

  function automatic bit known(logic [63:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic expect_known(string name, logic [63:0] value, int width);
    string text;
    checked++;
    if (known(value, width)) return;
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      text = "";
      for (int i = width - 1; i >= 0; i--) text = {text, $sformatf("%b", value[i])};
      $display("cycle %0d: %s is %s", cycle, name, text);
    end
  endtask

  // Outputs are registers, so they are read just before the edge
  always @(negedge clk) begin
    if (checking) begin
      expect_known("enq_ready", enq_ready, 1);
      expect_known("deq_valid", deq_valid, 1);
      expect_known("ring_out_valid", ring_out_valid, 1);
      expect_known("scan_out", scan_out, 9);
      if (deq_valid === 1'b1) expect_known("deq_tag", deq_tag, 12);
      if (ring_out_valid === 1'b1) expect_known("ring_out_data", ring_out_data, 32);
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  logic [1:0] ready_history = '0;
  int         credits_out   = 0;
  int         enqueued      = 0;
  int         extracted     = 0;
  int         frames        = 0;

  // A descriptor may follow two cycles after enq_ready was seen high
  task automatic drive_cycle();
    enq_valid     = 1'b0;
    enq_data      = 'x;
    enq_due       = 1'b0;
    deq_credit    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;

    if (ready_history[1] === 1'b1 && $urandom_range(3) != 0) begin
      logic [15:0] send;
      send      = ts_now + 16'($urandom_range(40)) - 16'd30;
      enq_valid = 1'b1;
      enq_due   = $signed(ts_now - send) >= 0;
      enq_data  = {16'($urandom), send, 12'(enqueued)};
      enqueued++;
    end

    if (credits_out < CREDITS_MAX && $urandom_range(2) == 0) begin
      deq_credit = 1'b1;
      credits_out++;
    end

    // Reads and writes of the tile's own registers, hop count zero
    if (cycle % 50 == 25) begin
      logic       write;
      logic [3:0] address;
      write         = frames % 2;
      address       = 4'(frames % 6);
      ring_in_valid = 1'b1;
      ring_in_data  = {write, 3'd0, address, 2'b00, 6'd0, 16'($urandom)};
      frames++;
    end
  endtask

  always @(posedge clk) begin
    ready_history <= {ready_history[0], enq_ready};
    if (checking && deq_valid === 1'b1) begin
      extracted++;
      credits_out--;
    end
    cycle++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n         = 1'b0;
    ts_now        = '0;
    enq_valid     = 1'b0;
    enq_data      = 'x;
    enq_due       = 1'b0;
    deq_credit    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;

    // The registered reset and the output registers take three edges
    repeat (CHECK_FROM) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    rst_n = 1'b1;

    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
      ts_now = ts_now + 16'd1;
      drive_cycle();
    end

    $display("tile: %0d cycles, %0d descriptors, %0d tags, %0d ring frames, %0d samples, %0d unknown",
             TRAFFIC_CYCLES, enqueued, extracted, frames, checked, unknown);
    if (unknown != 0 || enqueued == 0 || extracted == 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", unknown);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

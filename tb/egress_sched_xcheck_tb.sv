// ============================================================================
// egress_sched_xcheck_tb.sv  Unknown control outputs of the block after reset
// ============================================================================

module egress_sched_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD_PS      = 833;
  localparam int RING_PERIOD_PS = 5000;
  localparam int LINKS          = 8;
  localparam int SCAN           = 76;
  localparam int RESET_CYCLES   = 48;
  localparam int CHECK_FROM     = 36;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int CREDITS_MAX    = 63;
  localparam int REPORT_LIMIT   = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n;
  logic                ring_rst_n;
  logic [15:0]         ts_now;
  logic [LINKS-1:0]    enq_valid;
  logic [44*LINKS-1:0] enq_data;
  wire  [LINKS-1:0]    enq_ready;
  wire  [LINKS-1:0]    deq_valid;
  wire  [12*LINKS-1:0] deq_tag;
  logic [LINKS-1:0]    deq_credit;
  wire  [LINKS-1:0]    deq_credit_ready;
  logic                ring_in_valid;
  logic [31:0]         ring_in_data;
  wire                 ring_out_valid;
  wire  [31:0]         ring_out_data;
  wire  [SCAN-1:0]     scan_out;

  egress_sched dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ts_now           (ts_now),
    .enq_valid        (enq_valid),
    .enq_data         (enq_data),
    .enq_ready        (enq_ready),
    .deq_valid        (deq_valid),
    .deq_tag          (deq_tag),
    .deq_credit       (deq_credit),
    .deq_credit_ready (deq_credit_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  always #(PERIOD_PS / 2) clk = ~clk;
  always #(RING_PERIOD_PS / 2) ring_clk = ~ring_clk;

  // ==========================================================================
  // Output check
  // ==========================================================================

  bit checking = 1'b0;
  int cycle    = 0;
  int unknown  = 0;
  int checked  = 0;

  task automatic expect_known(string name, logic [127:0] value, int width);
    string text;
    bit    good;
    checked++;
    good = 1'b1;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) good = 1'b0;
    end
    if (good) return;
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      text = "";
      for (int i = width - 1; i >= 0; i--) text = {text, $sformatf("%b", value[i])};
      $display("cycle %0d: %s is %s", cycle, name, text);
    end
  endtask

  // Outputs are registers, so they are read just before the core edge. The
  // ring outputs change only on ring_clk and are read at every core cycle.
  always @(negedge clk) begin
    if (checking) begin
      expect_known("enq_ready", enq_ready, LINKS);
      expect_known("deq_valid", deq_valid, LINKS);
      expect_known("deq_credit_ready", deq_credit_ready, LINKS);
      expect_known("ring_out_valid", ring_out_valid, 1);
      expect_known("scan_out", scan_out, SCAN);
      for (int link = 0; link < LINKS; link++) begin
        if (deq_valid[link] === 1'b1) expect_known($sformatf("deq_tag link %0d", link), deq_tag[12*link +: 12], 12);
      end
      if (ring_out_valid === 1'b1) expect_known("ring_out_data", ring_out_data, 32);
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int credits_out [LINKS];
  int enqueued  = 0;
  int extracted = 0;
  int requests  = 0;
  int replies   = 0;

  task automatic drive_cycle();
    enq_valid  = '0;
    enq_data   = 'x;
    deq_credit = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (enq_ready[link] === 1'b1 && $urandom_range(2) != 0) begin
        logic [15:0] send;
        send                    = ts_now + 16'($urandom_range(40)) - 16'd30;
        enq_valid[link]         = 1'b1;
        enq_data[44*link +: 44] = {16'($urandom), send, 12'(enqueued)};
        enqueued++;
      end
      if (deq_credit_ready[link] === 1'b1 && credits_out[link] < CREDITS_MAX && $urandom_range(2) == 0) begin
        deq_credit[link] = 1'b1;
        credits_out[link]++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      for (int link = 0; link < LINKS; link++) begin
        if (deq_valid[link] === 1'b1) begin
          extracted++;
          credits_out[link]--;
        end
      end
    end
    cycle++;
  end

  // Register reads and writes over the ring, one word every 16 ring cycles
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    forever begin
      repeat (15) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = {1'(requests % 2), 3'(requests / 2), 4'(requests % 6), 8'd0, 16'($urandom)};
      requests++;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 'x;
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) replies++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ts_now     = '0;
    enq_valid  = '0;
    enq_data   = 'x;
    deq_credit = '0;

    // Both resets pass two-flop synchronizers, and the ring side runs six
    // times slower, so the check starts after six ring cycles of reset.
    repeat (CHECK_FROM) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
      ts_now = ts_now + 16'd1;
      drive_cycle();
    end

    $display("block: %0d cycles, %0d descriptors, %0d tags, %0d ring requests, %0d replies, %0d samples, %0d unknown",
             TRAFFIC_CYCLES, enqueued, extracted, requests, replies, checked, unknown);
    if (unknown != 0 || enqueued == 0 || extracted == 0 || replies == 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", unknown);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

// =============================================================================
// sched_tile_sizes_tb.sv  The tile filled to ENTRIES at sizes across its range
// =============================================================================
// A port-level bench of sched_tile at several values of ENTRIES (specification
// section 1.1): the two ends of the range, 64 and 160, the powers of two 64
// and 128, at which the slot count needs one bit more than the slot index,
// and the sizes next to them, 65 and 127. The block builds the tile at its
// default size alone, so no other bench reaches a full tile at these sizes.
//
// Each size has a tile of its own and runs two rounds, side by side with the
// others:
//   round A  The tile is filled to ENTRIES with descriptors whose send time
//            lies ahead, by a sender that keeps the enqueue rule of section
//            5.2 and sends whenever the rule allows. The tile must take
//            exactly ENTRIES, drop enq_ready, and return no tag. Over the
//            ring OCCUPANCY and ENQ_COUNT must read ENTRIES. After more idle
//            cycles than the tile's five-cycle activity count, the time stamp
//            reaches the send time and credits follow: all ENTRIES tags must
//            come back, each once, in rising rank, and the registers must
//            then read OCCUPANCY 0, DEQ_COUNT ENTRIES and ERRORS 0.
//   round B  The same with descriptors due on arrival (enq_due high) and no
//            credit until the tile has been full and idle.
// Every check is counted and the run goes on, so one run shows every miss.
// The bench holds no model: each expected value follows from the register
// map (doc/interface.rst, section 4) and the order of section 3.2, with ranks
// that are all different.
module sched_tile_sizes_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SIZES = 5;
  localparam int SIZE_LIST [SIZES] = '{64, 65, 127, 128, 160};

  // Core clock: 833 ps unless +period_ns gives another
  logic clk = 1'b0;
  int   half_ps = 416;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_ps = int'(period_ns * 500.0);
    forever #(half_ps) clk = ~clk;
  end

  logic [SIZES-1:0] done;
  int               misses [SIZES];

  for (genvar k = 0; k < SIZES; k++) begin : g_size
    sched_tile_size_run #(.N(SIZE_LIST[k])) u_run (
      .clk    (clk),
      .done   (done[k]),
      .misses (misses[k])
    );
  end

  // Watchdog: every round ends well inside this
  initial begin
    int total;
    fork
      wait (&done);
      begin
        repeat (40000) @(posedge clk);
        $display("BENCH FAIL watchdog: sizes done %b after 40000 cycles", done);
        $finish;
      end
    join_any
    total = 0;
    for (int k = 0; k < SIZES; k++)
      total += misses[k];
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d misses", total);
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// One tile of N entries, its sender, its credits and its ring reads
// -----------------------------------------------------------------------------
module sched_tile_size_run #(
  parameter int N = 64
) (
  input  logic clk,
  output logic done,
  output int   misses
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam bit [3:0] OCCUPANCY = 4'h0;
  localparam bit [3:0] ENQ_COUNT = 4'h2;
  localparam bit [3:0] DEQ_COUNT = 4'h3;
  localparam bit [3:0] ENTRIES   = 4'h5;
  localparam bit [3:0] ERRORS    = 4'h6;

  logic        rst_n = 1'b0;
  logic [15:0] ts_now = 16'h0100;
  logic        enq_valid = 1'b0;
  logic [43:0] enq_data = '0;
  logic        enq_due = 1'b0;
  logic        enq_ready;
  logic        deq_valid;
  logic [11:0] deq_tag;
  logic        deq_credit = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [8:0]  scan_out;

  sched_tile #(.ENTRIES(N)) dut (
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

  initial begin
    done   = 1'b0;
    misses = 0;
  end

  function automatic void check(bit ok, string what);
    if (!ok) begin
      misses++;
      $display("size %0d: MISS %s", N, what);
    end
  endfunction

  // Inputs change at the falling edge, half a cycle before the tile takes them
  task automatic step();
    @(negedge clk);
  endtask

  // Tags returned in the current round, counted at every rising edge
  int          tags_seen = 0;
  logic [11:0] tag_log [N];

  always @(posedge clk) begin
    if (deq_valid === 1'b1) begin
      if (tags_seen < N)
        tag_log[tags_seen] = deq_tag;
      tags_seen++;
    end
  end

  // One ring access to this tile (hop count 0); returns the reply's data
  task automatic ring_read(input bit [3:0] address, output logic [15:0] value);
    bit replied;
    step();
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 3'd0, address, 2'b00, 6'd0, 16'd0};
    step();
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    replied = 1'b0;
    value   = 'x;
    for (int c = 0; c < 8 && !replied; c++) begin
      @(posedge clk);
      #1;
      if (ring_out_valid === 1'b1) begin
        replied = 1'b1;
        value   = ring_out_data[15:0];
        check(ring_out_data[27:22] === {address, 2'b01},
              $sformatf("reply %08h to the read of address %0h", ring_out_data, address));
      end
    end
    check(replied, $sformatf("no reply to the read of address %0h", address));
  endtask

  task automatic expect_register(input bit [3:0] address, input string name, input int expected);
    logic [15:0] value;
    ring_read(address, value);
    check(value === 16'(expected), $sformatf("%s reads %0d, expected %0d", name, value, expected));
    $display("size %0d: %s %0d", N, name, value);
  endtask

  // Round: fill to N under the enqueue rule, hold full and idle, then drain
  task automatic round(input string name, input bit due, input int multiplier);
    bit   ready_at [$];
    int   sent;
    int   cycles;
    int   credits_given;
    int   idle;
    logic [15:0] send_time;
    logic [15:0] rank_of_tag [N];
    bit          tag_back [N];

    send_time = due ? ts_now : ts_now + 16'h1000;
    tags_seen = 0;
    sent      = 0;
    cycles    = 0;

    // The sender presents a descriptor in cycle t+2 only when enq_ready was
    // high in cycle t, at most one in each cycle, until N are sent
    while (sent < N && cycles < 8 * N) begin
      step();
      ready_at.push_back(enq_ready === 1'b1);
      if (ready_at.size() > 2 && ready_at[ready_at.size() - 3]) begin
        rank_of_tag[sent] = 16'(multiplier * (sent + 1) + 16'h0123);
        enq_valid = 1'b1;
        enq_due   = due;
        enq_data  = {rank_of_tag[sent], send_time, 12'(sent)};
        sent++;
      end else begin
        enq_valid = 1'b0;
        enq_due   = 1'b0;
        enq_data  = '0;
      end
      cycles++;
    end
    step();
    enq_valid = 1'b0;
    enq_due   = 1'b0;
    enq_data  = '0;
    check(sent == N, $sformatf("round %s: the enqueue rule let %0d of %0d descriptors in", name, sent, N));

    // Full and idle for more than the tile's five-cycle activity count
    repeat (12) step();
    check(enq_ready === 1'b0, $sformatf("round %s: enq_ready is %b with %0d slots valid", name, enq_ready, N));
    check(tags_seen == 0, $sformatf("round %s: %0d tags returned before any credit", name, tags_seen));
    expect_register(OCCUPANCY, $sformatf("round %s full: OCCUPANCY", name), N);
    repeat (12) step();

    // Release: the time stamp reaches the send time, then credits follow, at
    // most four outstanding
    if (!due)
      ts_now = send_time;
    repeat (8) step();
    credits_given = 0;
    idle = 0;
    while (tags_seen < N && idle < 200) begin
      int seen_before;
      seen_before = tags_seen;
      step();
      deq_credit = (credits_given < N) && (credits_given - (tags_seen) < 4);
      if (deq_credit)
        credits_given++;
      idle = (tags_seen == seen_before) ? idle + 1 : 0;
    end
    step();
    deq_credit = 1'b0;
    repeat (8) step();
    check(tags_seen == N,
          $sformatf("round %s: a tile holding %0d entries returned %0d of %0d tags", name, N, tags_seen, N));

    // Each tag once, in rising rank
    foreach (tag_back[i])
      tag_back[i] = 1'b0;
    for (int i = 0; i < tags_seen && i < N; i++) begin
      int tag;
      tag = int'(tag_log[i]);
      if (tag >= N) begin
        check(1'b0, $sformatf("round %s: tag %0d was never sent", name, tag));
      end else begin
        check(!tag_back[tag], $sformatf("round %s: tag %0d returned twice", name, tag));
        tag_back[tag] = 1'b1;
        if (i > 0 && int'(tag_log[i - 1]) < N)
          check(rank_of_tag[tag] > rank_of_tag[int'(tag_log[i - 1])],
                $sformatf("round %s: tag %0d (rank %0d) after tag %0d (rank %0d)", name, tag,
                          rank_of_tag[tag], tag_log[i - 1], rank_of_tag[int'(tag_log[i - 1])]));
      end
    end

    expect_register(OCCUPANCY, $sformatf("round %s drained: OCCUPANCY", name), 0);
    check(enq_ready === 1'b1, $sformatf("round %s: enq_ready is %b with no slot valid", name, enq_ready));
  endtask

  initial begin
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();
    expect_register(ENTRIES, "ENTRIES", N);

    round("A", 1'b0, 40503);
    expect_register(ENQ_COUNT, "after round A: ENQ_COUNT", N);
    expect_register(DEQ_COUNT, "after round A: DEQ_COUNT", N);

    round("B", 1'b1, 26317);
    expect_register(ENQ_COUNT, "after round B: ENQ_COUNT", 2 * N);
    expect_register(DEQ_COUNT, "after round B: DEQ_COUNT", 2 * N);
    expect_register(ERRORS, "ERRORS", 0);

    $display("size %0d: %0d misses", N, misses);
    done = 1'b1;
  end

endmodule

// ============================================================================
// sched_tile_tb.sv  Self-checking testbench of the scheduler tile
// ============================================================================

module sched_tile_tb;

  import sched_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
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
    .scan_out       ()
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int MAX_CYCLES   = 12000;
  localparam int REPORT_LIMIT = 10;
  localparam int LATENCY_MIN  = 7;

  // Rank offsets in a group of four, and rows over an inverted base
  localparam int OFFSET_ROWS [9][4] = '{
    '{1, 1, 1, 0}, '{3, 3, 2, 3}, '{3, 2, 3, 1}, '{2, 1, 0, 2}, '{0, 0, 0, 0},
    '{2, 0, 1, 0}, '{2, 0, 1, 1}, '{0, 0, 2, 0}, '{0, 0, 1, 2}
  };
  localparam bit INVERTED_ROWS [9] = '{0, 1, 1, 0, 0, 0, 1, 1, 0};

  typedef struct {
    logic [15:0] rank;
    logic [15:0] send;
    bit          due_seen;
    int          due_cycle;
    int          present_cycle;
    int          slot;
  } descriptor_t;

  real         period_ns;
  realtime     high_time;
  realtime     low_time;
  string       test;
  int          seed;

  tile_model   model;
  tile_in_t    stim;
  int          entries;
  int          cycle;
  int          errors;
  bit          checking;
  bit          rst_level;
  logic [15:0] now_ts;
  logic [15:0] ts_step;

  // Ready rule history, index 0 is the current cycle
  bit          ready_history[3];

  // Scoreboard
  descriptor_t live[int];
  int          next_tag;
  int          present_tag_q;
  int          tags_seen;
  int          tags_earlier;
  int          last_tag;
  int          last_tag_cycle;
  int          tag_cycles[$];
  int          last_wait;
  int          wait_max;
  int          last_extracted_slot;
  int          reuse_count;

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    high_time = $rtoi(period_ns * 500.0) / 1000.0;
    low_time  = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #1;
    #(period_ns * MAX_CYCLES * 1.5);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

  // Dequeue link property
  assert property (@(posedge clk) disable iff (!checking) !(deq_valid && $past(deq_valid)))
    else $error("deq_valid high in two consecutive cycles");

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  function automatic void compare();
    tile_out_t expected;
    if (model == null || !model.known) return;
    expected = model.out;
    if (enq_ready !== expected.enq_ready)
      fail($sformatf("enq_ready expected %b got %b", expected.enq_ready, enq_ready));
    if (deq_valid !== expected.deq_valid)
      fail($sformatf("deq_valid expected %b got %b", expected.deq_valid, deq_valid));
    if (deq_tag !== expected.deq_tag)
      fail($sformatf("deq_tag expected %03h got %03h", expected.deq_tag, deq_tag));
    if (ring_out_valid !== expected.ring_out_valid)
      fail($sformatf("ring_out_valid expected %b got %b", expected.ring_out_valid, ring_out_valid));
    if (ring_out_data !== expected.ring_out_data)
      fail($sformatf("ring_out_data expected %08h got %08h", expected.ring_out_data, ring_out_data));
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic int new_tag();
    do next_tag = (next_tag + 1) % 4096;
    while (live.exists(next_tag));
    return next_tag;
  endfunction

  function automatic void track_time();
    foreach (live[tag]) begin
      if (!live[tag].due_seen && due(now_ts, live[tag].send)) begin
        live[tag].due_seen  = 1;
        live[tag].due_cycle = cycle;
      end
    end
  endfunction

  // Events of the edge that ends the current cycle
  function automatic void track_edge(bit reset_edge);
    if (reset_edge) begin
      live.delete();
      last_extracted_slot = -1;
      return;
    end
    if (model.inserted && live.exists(present_tag_q)) live[present_tag_q].slot = model.inserted_slot;
    if (model.dropped) live.delete(present_tag_q);
    if (model.inserted && model.inserted_slot == last_extracted_slot) reuse_count++;
    last_extracted_slot = model.extracted ? model.extracted_slot : -1;
  endfunction

  // Outputs of the new cycle
  function automatic void observe();
    int tag;
    ready_history[2] = ready_history[1];
    ready_history[1] = ready_history[0];
    ready_history[0] = enq_ready;
    if (!checking) return;
    if (deq_valid) begin
      tag = int'(deq_tag);
      if (model.phase != 1'b1) fail("tag left in a phase-0 cycle");
      if (!live.exists(tag)) begin
        fail($sformatf("tag %03h left but was not held", tag));
      end else begin
        if (!live[tag].due_seen)
          fail($sformatf("tag %03h left before its send time %04h", tag, live[tag].send));
        else if (cycle < live[tag].due_cycle + LATENCY_MIN)
          fail($sformatf("tag %03h left %0d cycles after it became due", tag, cycle - live[tag].due_cycle));
        last_wait = cycle - live[tag].present_cycle;
        if (last_wait > wait_max) wait_max = last_wait;
        live.delete(tag);
      end
      tags_seen++;
      last_tag       = tag;
      last_tag_cycle = cycle;
      tag_cycles.push_back(cycle);
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  function automatic void defaults();
    stim.enq_valid     = 1'b0;
    stim.enq_data      = 44'({$urandom, $urandom});
    stim.enq_due       = 1'($urandom);
    stim.deq_credit    = 1'b0;
    stim.ring_in_valid = 1'b0;
    stim.ring_in_data  = '0;
  endfunction

  function automatic void drive();
    stim.rst_n    = rst_level;
    stim.ts_now   = now_ts;
    rst_n         = stim.rst_n;
    ts_now        = stim.ts_now;
    enq_valid     = stim.enq_valid;
    enq_data      = stim.enq_data;
    enq_due       = stim.enq_due;
    deq_credit    = stim.deq_credit;
    ring_in_valid = stim.ring_in_valid;
    ring_in_data  = stim.ring_in_data;
  endfunction

  task automatic step();
    bit reset_edge;

    drive();
    if (checking) track_time();

    @(posedge clk);
    if (model != null) begin
      reset_edge = model.known && !model.rst_q;
      model.tick(stim);
      if (checking) track_edge(reset_edge);
    end
    present_tag_q = int'(stim.enq_data[11:0]);

    @(negedge clk);
    cycle = cycle + 1;
    now_ts = now_ts + ts_step;
    compare();
    observe();
    defaults();
    if (cycle >= MAX_CYCLES) begin
      $display("BENCH FAIL cycle limit reached");
      $finish;
    end
  endtask

  task automatic idle(int count);
    repeat (count) step();
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  // A descriptor may go out two cycles after enq_ready was seen high
  function automatic bit ready_rule();
    return ready_history[2];
  endfunction

  function automatic int present(logic [15:0] rank, logic [15:0] send, bit due_flag);
    int tag;
    tag = new_tag();
    stim.enq_valid = 1'b1;
    stim.enq_data  = descriptor(rank, send, 12'(tag));
    stim.enq_due   = due_flag;
    live[tag] = '{rank: rank, send: send, due_seen: due_flag, due_cycle: cycle,
                  present_cycle: cycle, slot: -1};
    return tag;
  endfunction

  task automatic enqueue(logic [15:0] rank, logic [15:0] send, bit due_flag, output int tag);
    int guard;
    guard = 0;
    while (!ready_rule()) begin
      step();
      guard++;
      if (guard > 400) begin
        fail("enq_ready stayed low");
        break;
      end
    end
    tag = present(rank, send, due_flag);
    step();
  endtask

  task automatic credits(int count, int spacing);
    repeat (count) begin
      stim.deq_credit = 1'b1;
      idle(spacing);
    end
  endtask

  task automatic wait_tag(int tag, int limit);
    int start;
    start = cycle;
    while (live.exists(tag)) begin
      if (cycle - start > limit) begin
        fail($sformatf("tag %03h did not leave within %0d cycles", tag, limit));
        break;
      end
      step();
    end
  endtask

  task automatic wait_tags(int target, int limit);
    int start;
    start = cycle;
    while (tags_seen < target) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d tags missing after %0d cycles", target - tags_seen, limit));
        break;
      end
      step();
    end
  endtask

  // Credits one every two cycles until the tile is empty
  task automatic drain(int limit);
    int start;
    start = cycle;
    while (live.size() > 0 || model.occupancy > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d descriptors not drained", live.size()));
        break;
      end
      if (model.credits < 2 && cycle % 2 == 0) stim.deq_credit = 1'b1;
      step();
    end
    idle(8);
  endtask

  // Slot k takes descriptor k. The tile must be empty and no descriptor due.
  task automatic fill_slots(logic [15:0] ranks[], logic [15:0] sends[]);
    int tags[];
    int placed;
    int start;

    tags   = new[entries];
    placed = 0;
    start  = cycle;
    while (placed < entries && cycle - start < 2 * entries) begin
      if (ready_rule()) begin
        tags[placed] = present(ranks[placed], sends[placed], 1'b0);
        placed++;
      end
      step();
    end
    idle(2);
    check(placed == entries && model.occupancy == entries, "tile not filled");
    for (int k = 0; k < placed; k++)
      check(live.exists(tags[k]) && live[tags[k]].slot == k, $sformatf("descriptor %0d not in slot %0d", k, k));
  endtask

  // Four stamps a quarter range apart make every held entry due
  task automatic sweep_time();
    repeat (4) begin
      now_ts = now_ts + 16'h4000;
      step();
    end
  endtask

  task automatic expect_drained();
    check(live.size() == 0, $sformatf("%0d descriptors never left", live.size()));
  endtask

  // Ring access, with its reply two cycles after the request
  task automatic ring_access(logic [31:0] request, output logic [31:0] reply);
    stim.ring_in_valid = 1'b1;
    stim.ring_in_data  = request;
    step();
    step();
    check(ring_out_valid === 1'b1, "ring reply missing");
    reply = ring_out_data;
  endtask

  task automatic ring_read(logic [3:0] address, output logic [15:0] value);
    logic [31:0] reply;
    ring_access(frame(0, 0, address, STATUS_PENDING, '0), reply);
    value = reply[15:0];
  endtask

  task automatic ring_write(logic [3:0] address, logic [15:0] value);
    logic [31:0] reply;
    ring_access(frame(1, 0, address, STATUS_PENDING, value), reply);
  endtask

  task automatic expect_register(logic [3:0] address, int value);
    logic [15:0] read_value;
    ring_read(address, read_value);
    check(read_value == 16'(value),
          $sformatf("register %0h reads %04h, expected %04h", address, read_value, 16'(value)));
  endtask

  task automatic tile_reset(int length);
    rst_level = 1'b0;
    idle(length);
    rst_level = 1'b1;
    step();
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  // ENTRIES is read over the ring before the model exists, with the
  // expected outputs of an idle tile checked by hand.
  task automatic bootstrap();
    logic [31:0] reply;
    rst_level = 1'b0;
    idle(4);
    rst_level = 1'b1;
    step();
    check(enq_ready === 1'b0, "enq_ready high in the first cycle after reset");
    stim.ring_in_valid = 1'b1;
    stim.ring_in_data  = frame(0, 0, REG_ENTRIES, STATUS_PENDING, '0);
    step();
    check(enq_ready === 1'b1 && deq_valid === 1'b0 && deq_tag === '0 &&
          ring_out_valid === 1'b0 && ring_out_data === '0, "outputs of the idle tile");
    step();
    reply = ring_out_data;
    check(ring_out_valid === 1'b1, "no reply to the ENTRIES read");
    check(reply[31:16] === 16'(frame(0, 0, REG_ENTRIES, STATUS_EXECUTED, '0) >> 16),
          $sformatf("ENTRIES reply %08h", reply));
    entries = int'(reply[15:0]);
    if (entries < 64 || entries > 160) begin
      $display("BENCH FAIL ENTRIES reads %0d", entries);
      $finish;
    end
    $display("ENTRIES %0d", entries);

    // Second reset under the model
    model = new(entries);
    rst_level = 1'b0;
    idle(3);
    check(model.known, "model not reset");
    checking = 1'b1;
    rst_level = 1'b1;
    step();
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic test_workload();
    int          steady_start;
    int          stop;
    int          placed;
    int          tag;
    int          enq_events;
    int          deq_events;
    realtime     enq_first;
    realtime     enq_last;
    realtime     deq_first;
    realtime     deq_last;
    real         enq_mpps;
    real         deq_mpps;
    logic [15:0] send;
    logic [15:0] next_send;
    bit          due_flag;
    int          elig_count;
    int          elig_previous;

    steady_start = cycle + 2 * entries + 200;
    stop         = steady_start + 3000;
    placed       = 0;
    enq_events   = 0;
    deq_events   = 0;

    // Send times 2 ticks apart become due in phase-0 cycles, and slots
    // clear in phase-1 cycles, so an eligible flag changes in every cycle.
    next_send = now_ts + 16'd40 + 16'(model.phase);

    while (cycle < stop) begin
      if (cycle % 2 == 0) stim.deq_credit = 1'b1;
      if (ready_rule()) begin
        if (placed < entries / 2) begin
          send     = now_ts - 16'($urandom_range(3000, 1));
          due_flag = 1'($urandom);
        end else begin
          send      = next_send;
          next_send = next_send + 16'd2;
          due_flag  = 1'b0;
        end
        tag = present(16'($urandom), send, due_flag);
        placed++;
        if (cycle >= steady_start) begin
          if (enq_events == 0) enq_first = $realtime;
          enq_last = $realtime;
          enq_events++;
        end
      end
      step();
      check(!model.dropped, "descriptor dropped under the ready rule");
      if (cycle >= steady_start && cycle < stop && deq_valid) begin
        if (deq_events == 0) deq_first = $realtime;
        deq_last = $realtime;
        deq_events++;
      end
      elig_count = 0;
      foreach (model.elig[i]) elig_count += int'(model.elig[i]);
      if (cycle > steady_start) begin
        check(model.occupancy >= entries - 2 * READY_MARGIN, "tile not kept full");
        check(elig_count != elig_previous, "no eligible flag changed");
      end
      elig_previous = elig_count;
    end

    if (enq_events < 2 || deq_events < 2) begin
      fail("no steady traffic");
      return;
    end
    enq_mpps = 1000.0 * (enq_events - 1) / (enq_last - enq_first);
    deq_mpps = 1000.0 * (deq_events - 1) / (deq_last - deq_first);
    $display("enqueue %0.2f Mpps, dequeue %0.2f Mpps", enq_mpps, deq_mpps);
    $display("FIGURE tile_mpps_min %0.2f", enq_mpps < deq_mpps ? enq_mpps : deq_mpps);
    check(deq_events == (stop - steady_start) / 2, "a selection without an extraction in steady state");
  endtask

  // ==========================================================================
  // idle_gaps
  // ==========================================================================

  task automatic test_idle_gaps();
    int gaps[4] = '{1, 2, 3, 50};
    int first_tag;
    int second_tag;
    int first_slot;

    credits(4, 1);

    // Gap after the first tag, then a descriptor 100 ticks ahead
    foreach (gaps[k]) begin
      enqueue(16'($urandom), now_ts, 1'b0, first_tag);
      idle(1);
      first_slot = live[first_tag].slot;
      wait_tag(first_tag, 40);
      idle(gaps[k]);
      enqueue(16'($urandom), now_ts + 16'd100, 1'b0, second_tag);
      idle(1);
      check(live[second_tag].slot == first_slot, "second descriptor not in the same slot");
      wait_tag(second_tag, 160);
      credits(2, 1);
    end

    // Second descriptor at each offset from the first, so that one lands in
    // the slot freed one cycle before
    reuse_count = 0;
    for (int offset = 1; offset <= 14; offset++) begin
      enqueue(16'($urandom), now_ts - 16'd3, 1'b0, first_tag);
      idle(offset - 1);
      enqueue(16'($urandom), now_ts + 16'd24, 1'b0, second_tag);
      wait_tag(first_tag, 40);
      wait_tag(second_tag, 80);
      credits(2, 1);
    end
    check(reuse_count > 0, "no insert into a slot freed one cycle before");

    drain(200);
    expect_drained();
  endtask

  // ==========================================================================
  // credit_empty
  // ==========================================================================

  task automatic test_credit_empty();
    int          tag;
    int          first_count;
    int          rank_tags[int];
    logic [15:0] send;
    int          order[$];

    // Four credits into the empty tile
    credits(4, 1);
    idle(10);
    send = now_ts + 16'd100;
    for (int i = 0; i < 8; i++) enqueue(16'(100 + $urandom_range(900)), send, 1'b0, tag);
    first_count = tags_seen;
    tag_cycles.delete();
    wait_tags(first_count + 4, 200);
    idle(30);
    check(tags_seen == first_count + 4, "more tags than credits");
    for (int i = 1; i < tag_cycles.size(); i++)
      check(tag_cycles[i] == tag_cycles[i - 1] + 2, "stored credits not used every two cycles");

    // Then one credit every two cycles
    tag_cycles.delete();
    credits(4, 2);
    wait_tags(first_count + 8, 40);
    for (int i = 1; i < tag_cycles.size(); i++)
      check(tag_cycles[i] == tag_cycles[i - 1] + 2, "tags not one every two cycles");
    idle(20);
    expect_drained();

    // Ranks 10 to 50 eligible, one credit, then a rank 1 entry
    for (int rank = 10; rank <= 50; rank++) order.push_back(rank);
    order.shuffle();
    foreach (order[i]) begin
      enqueue(16'(order[i]), now_ts - 16'd1, 1'b0, tag);
      rank_tags[order[i]] = tag;
    end
    idle(20);
    credits(1, 1);
    idle(20);
    check(tags_seen == first_count + 9 && last_tag == rank_tags[10], "first credit did not take rank 10");
    enqueue(16'd1, now_ts, 1'b0, tag);
    rank_tags[1] = tag;
    idle(20);
    check(tags_seen == first_count + 9, "tag without a credit");
    credits(1, 1);
    idle(20);
    check(tags_seen == first_count + 10 && last_tag == rank_tags[1], "rank 1 did not leave second");
    for (int rank = 11; rank <= 50; rank++) begin
      credits(1, 12);
      check(last_tag == rank_tags[rank], $sformatf("rank %0d out of order", rank));
    end
    idle(10);
    expect_drained();
  endtask

  // ==========================================================================
  // equal_ranks
  // ==========================================================================

  task automatic test_equal_ranks();
    int          stop;
    int          tag;
    int          held_max;
    logic [15:0] rank;
    logic [15:0] send;
    logic [15:0] bases[];
    logic [15:0] ranks[];
    logic [15:0] sends[];

    rank     = 16'($urandom);
    stop     = cycle + 2500;
    wait_max = 0;
    while (cycle < stop) begin
      if (cycle % 2 == 0) stim.deq_credit = 1'b1;
      if (ready_rule()) tag = present(rank, now_ts - 16'($urandom_range(200, 1)), 1'b0);
      step();
    end

    // Entries still held have waited since they came
    held_max = 0;
    foreach (live[t]) begin
      if (cycle - live[t].present_cycle > held_max) held_max = cycle - live[t].present_cycle;
    end
    $display("FIGURE equal_rank_wait_max %0d", held_max > wait_max ? held_max : wait_max);
    drain(3 * entries);

    // Each group of four has a base rank of its own with the low two bits
    // clear, and each row adds an offset to every leaf. Across the rows every
    // leaf comes before and after every other leaf, on a tie and on a
    // strict compare, and every leaf is runner-up at least once. A base bit
    // decides a compare in the group only when a fault changes it on one
    // leaf, so the marked rows invert the base to show it at both levels.
    // Tags must leave every two cycles, so every selection takes the
    // runner-up of the previous winner's group of eight.
    ranks = new[entries];
    sends = new[entries];
    bases = new[(entries + 3) / 4];
    foreach (bases[q]) bases[q] = 16'($urandom) & 16'hFFFC;
    foreach (OFFSET_ROWS[row]) begin
      send = now_ts + 16'h1000;
      foreach (ranks[k]) begin
        ranks[k] = (INVERTED_ROWS[row] ? ~bases[k / 4] & 16'hFFFC : bases[k / 4]) | 16'(OFFSET_ROWS[row][k % 4]);
        sends[k] = send;
      end
      fill_slots(ranks, sends);
      tag_cycles.delete();
      now_ts = send;
      drain(3 * entries);
      for (int i = 1; i < tag_cycles.size(); i++)
        check(tag_cycles[i] == tag_cycles[i - 1] + 2, "tags not one every two cycles");
    end
    expect_drained();
  endtask

  // ==========================================================================
  // late_credit
  // ==========================================================================

  task automatic test_late_credit();
    int          tag;
    int          count;
    int          credit_cycle;
    logic [15:0] value;

    // Three eligible entries and no credit, so every winner is dropped
    enqueue(16'd30, now_ts, 1'b0, tag);
    enqueue(16'd20, now_ts, 1'b0, tag);
    enqueue(16'd10, now_ts, 1'b1, tag);
    idle(12);
    check(tags_seen == 0, "tag without a credit");

    // A credit sent in a phase-1 cycle reaches the count in a winner's
    // second cycle and is used one cycle later, by the next winner
    for (int k = 0; k < 16; k++) begin
      idle(3 + k % 3);
      while (model.phase != k[0]) step();
      count        = tags_seen;
      credit_cycle = cycle;
      credits(1, 1);
      idle(16);
      check(tags_seen == count + 1, "one credit did not give exactly one tag");
      check(last_tag_cycle == credit_cycle + (k[0] ? 4 : 3),
            $sformatf("tag %0d cycles after its credit", last_tag_cycle - credit_cycle));
      enqueue(16'($urandom_range(40, 5)), now_ts, 1'b0, tag);
    end
    drain(100);

    // Several credits held and one entry
    for (int k = 0; k < 4; k++) begin
      credits(3, 1 + k % 2);
      idle(k);
      count = tags_seen;
      enqueue(16'($urandom), now_ts, 1'b0, tag);
      idle(20);
      check(tags_seen == count + 1, "tag sent twice");
      ring_read(REG_CREDITS, value);
      drain(60);
    end
    expect_drained();
  endtask

  // ==========================================================================
  // time_wrap
  // ==========================================================================

  task automatic test_time_wrap();
    int          tag;
    int          held_tag;
    int          blocker_tag;
    int          seen;
    logic [15:0] stamp;
    logic [15:0] ranks[];
    logic [15:0] sends[];

    // Send time equal to the stamp, and one tick ahead, at both phases
    credits(2, 1);
    for (int k = 0; k < 4; k++) begin
      while (model.phase != k[0]) step();
      enqueue(16'd5, now_ts + 16'(k / 2), 1'b0, tag);
      wait_tag(tag, 30);
      credits(1, 1);
    end

    // Send time 2^15 behind is not due until the stamp comes round
    enqueue(16'd5, now_ts - 16'h8000, 1'b0, tag);
    credits(1, 1);
    idle(30);
    check(live.exists(tag), "send time now - 2^15 taken as due");
    stamp  = live[tag].send;
    now_ts = stamp - 16'd4;
    wait_tag(tag, 30);

    // Stamp runs across the wrap
    now_ts = 16'hFFF0;
    enqueue(16'd7, 16'h0004, 1'b0, tag);
    credits(1, 1);
    wait_tag(tag, 60);

    // Entry waiting longer than 2^15 ticks, behind a lower rank that is not due
    enqueue(16'd100, now_ts - 16'd10, 1'b0, held_tag);
    idle(10);
    now_ts = now_ts + 16'h8000 + 16'd500;
    idle(2);
    enqueue(16'd5, now_ts + 16'd1000, 1'b0, blocker_tag);
    idle(8);
    credits(1, 1);
    wait_tag(held_tag, 30);
    check(live.exists(blocker_tag), "entry that is not due left");

    // enq_due on a descriptor that the tile would call not due
    enqueue(16'd3, now_ts + 16'd5000, 1'b1, tag);
    credits(1, 1);
    wait_tag(tag, 30);
    enqueue(16'd3, now_ts - 16'h8000, 1'b1, tag);
    credits(1, 1);
    wait_tag(tag, 30);

    // Stamp jumps at random with a trickle of credits
    for (int k = 0; k < 600; k++) begin
      if ($urandom_range(3) == 0) now_ts = 16'($urandom);
      else if ($urandom_range(3) == 0) now_ts = now_ts + 16'h8000;
      if (ready_rule() && $urandom_range(1) == 0)
        tag = present(16'($urandom_range(63)), now_ts + 16'($urandom_range(16'h8000)) - 16'h4000,
                      $urandom_range(7) == 0);
      if (model.credits < 3 && $urandom_range(2) == 0) stim.deq_credit = 1'b1;
      step();
    end

    sweep_time();
    drain(400);
    expect_drained();

    // Every slot exactly 2^15 ticks behind, then up to 63 ticks more, with
    // credits waiting. The stamp is frozen, so only each entry's own test
    // could make it due. The stamp then steps back to leave every slot up to
    // 64 ticks under 2^15 behind, and all must leave.
    ts_step = 16'd0;
    ranks   = new[entries];
    sends   = new[entries];
    for (int round = 0; round < 2; round++) begin
      credits(4, 1);
      stamp = now_ts;
      seen  = tags_seen;
      foreach (ranks[k]) begin
        ranks[k] = 16'($urandom);
        sends[k] = stamp - 16'h8000 - 16'(round * (k % 64));
      end
      fill_slots(ranks, sends);
      idle(10);
      check(model.credits > 0, "no credit waiting");
      check(tags_seen == seen, "entry 2^15 ticks behind taken as due");
      now_ts = stamp - 16'd1 - 16'(round * 63);
      drain(3 * entries);
    end
    ts_step = 16'd1;
    expect_drained();
  endtask

  // ==========================================================================
  // credit_limits
  // ==========================================================================

  task automatic test_credit_limits();
    int          tag;
    int          placed;
    logic [15:0] value;

    // Saturation at 63
    credits(70, 1);
    expect_register(REG_CREDITS, 63);
    credits(3, 2);
    expect_register(REG_CREDITS, 63);

    // A credit in every cycle, so every extraction meets one
    placed = 0;
    for (int k = 0; k < 40; k++) begin
      stim.deq_credit = 1'b1;
      if (ready_rule() && placed < 10) begin
        tag = present(16'($urandom), now_ts, 1'b0);
        placed++;
      end
      step();
    end
    idle(10);
    expect_register(REG_CREDITS, 63);
    expect_drained();

    // More entries than credits drain the count to zero
    for (int i = 0; i < 66; i++) enqueue(16'($urandom), now_ts, 1'b0, tag);
    idle(80);
    expect_register(REG_CREDITS, 0);
    check(live.size() == 3, "entries left after the credits ran out");

    // Single credits near the extraction cycles
    for (int k = 0; k < 6; k++) begin
      credits(1, 1 + k % 3);
      idle(k % 2);
    end
    idle(20);
    drain(100);

    // Tile full: descriptors past the ready rule are dropped
    for (int i = 0; i < entries + 6; i++) begin
      tag = present(16'($urandom), now_ts + 16'd2000, 1'b0);
      step();
    end
    idle(4);
    expect_register(REG_OCCUPANCY, entries);
    check(live.size() == entries, "full tile did not drop");
    ring_read(REG_ENQ_COUNT, value);
    now_ts = now_ts + 16'd2000;
    drain(3 * entries);
    expect_drained();
  endtask

  // ==========================================================================
  // ring
  // ==========================================================================

  task automatic test_ring();
    int          tag;
    int          coincide;
    logic [15:0] value;
    logic [15:0] written[16];
    logic [31:0] request;
    logic [31:0] reply;

    // Every address read, then written, then read
    for (int address = 0; address < 16; address++) ring_read(4'(address), value);
    for (int address = 0; address < 16; address++) begin
      written[address] = 16'($urandom);
      ring_write(4'(address), written[address]);
    end
    for (int address = 0; address < 16; address++) ring_read(4'(address), value);
    expect_register(REG_SCRATCH, int'(written[REG_SCRATCH]));
    expect_register(REG_ENQ_COUNT, int'(written[REG_ENQ_COUNT]));
    expect_register(REG_DEQ_COUNT, int'(written[REG_DEQ_COUNT]));
    expect_register(REG_ENTRIES, entries);

    // Counters wrap
    ring_write(REG_ENQ_COUNT, 16'hFFFF);
    ring_write(REG_DEQ_COUNT, 16'hFFFF);
    enqueue(16'd9, now_ts, 1'b0, tag);
    credits(1, 1);
    wait_tag(tag, 30);
    expect_register(REG_ENQ_COUNT, 0);
    expect_register(REG_DEQ_COUNT, 0);

    // ENQ_COUNT write in the cycle of an insert
    for (int k = 0; k < 4; k++) begin
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(1, 0, REG_ENQ_COUNT, STATUS_PENDING, 16'(16'h1000 * k));
      enqueue(16'($urandom), now_ts, 1'b0, tag);
      idle(2);
      expect_register(REG_ENQ_COUNT, 16'h1000 * k);
    end

    // DEQ_COUNT writes in every cycle while tags leave one every two cycles
    coincide = 0;
    for (int i = 0; i < 12; i++) enqueue(16'($urandom), now_ts, 1'b0, tag);
    credits(8, 1);
    for (int k = 0; k < 8; k++) begin
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(1, 0, REG_DEQ_COUNT, STATUS_PENDING, 16'(16'h2000 + k));
      step();
      if (model.extracted && k > 0) coincide++;
    end
    idle(2);
    check(coincide > 0, "no DEQ_COUNT write met an extraction");
    ring_read(REG_DEQ_COUNT, value);

    // Register reads against traffic
    for (int k = 0; k < 40; k++) begin
      if (ready_rule() && k % 3 == 0) tag = present(16'($urandom), now_ts, 1'b0);
      if (k % 5 == 0) stim.deq_credit = 1'b1;
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(0, 0, 4'($urandom_range(5)), STATUS_PENDING, 16'($urandom));
      step();
    end

    // Frames for other tiles lose one hop and act on nothing
    for (int hops = 1; hops < 8; hops++) begin
      for (int address = 0; address < 16; address++) begin
        request = frame(address[0], hops, 4'(address), STATUS_PENDING, 16'($urandom));
        request[21:16] = 6'($urandom);
        ring_access(request, reply);
      end
    end

    // Frames already executed, or of other status, pass unchanged
    for (int k = 0; k < 48; k++) begin
      request = frame(k[0], k % 8, 4'(k % 16), 2'(1 + k % 3), 16'($urandom));
      request[21:16] = 6'($urandom);
      ring_access(request, reply);
    end
    expect_register(REG_SCRATCH, int'(written[REG_SCRATCH]));

    // Frames back to back in every cycle
    for (int k = 0; k < 120; k++) begin
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(1'($urandom_range(1)), $urandom_range(7) < 5 ? 0 : $urandom_range(7),
                                 4'($urandom), 2'($urandom_range(3) < 3 ? 0 : $urandom_range(3)),
                                 16'($urandom));
      if (k % 4 == 0) stim.deq_credit = 1'b1;
      if (ready_rule() && k % 3 == 1) tag = present(16'($urandom), now_ts, 1'b0);
      step();
    end
    drain(200);
    expect_drained();
  endtask

  // ==========================================================================
  // reset
  // ==========================================================================

  task automatic traffic(int count);
    int tag;
    repeat (count) begin
      if (ready_rule() && $urandom_range(3) != 0)
        tag = present(16'($urandom), now_ts + 16'($urandom_range(40)) - 16'd20, 1'($urandom));
      if ($urandom_range(2) == 0) stim.deq_credit = 1'b1;
      if ($urandom_range(3) == 0) begin
        stim.ring_in_valid = 1'b1;
        stim.ring_in_data  = frame(1'($urandom_range(1)), 0, 4'($urandom_range(5)), STATUS_PENDING,
                                   16'($urandom));
      end
      step();
    end
  endtask

  task automatic test_reset();
    int          lengths[5] = '{1, 2, 3, 6, 1};
    int          tag;
    int          reset_cycle;
    logic [31:0] reply;

    foreach (lengths[k]) begin
      traffic(120 + 7 * k);
      ring_write(REG_SCRATCH, 16'hA5A5);

      // Inputs go on during reset and must be ignored
      rst_level = 1'b0;
      for (int i = 0; i < lengths[k] + 1; i++) begin
        if (i == lengths[k]) rst_level = 1'b1;
        tag = present(16'($urandom), now_ts, 1'b1);
        stim.deq_credit    = 1'b1;
        stim.ring_in_valid = 1'b1;
        stim.ring_in_data  = frame(1, 0, REG_SCRATCH, STATUS_PENDING, 16'h0F0F);
        step();
      end
      check(live.size() == 0, "descriptor kept across reset");

      // First cycle after reset
      reset_cycle = cycle;
      check(enq_ready === 1'b0, "enq_ready high in the first cycle after reset");
      tag = present(16'($urandom), now_ts, 1'b0);
      stim.deq_credit    = 1'b1;
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(0, 0, REG_SCRATCH, STATUS_PENDING, '0);
      step();
      step();
      check(ring_out_valid === 1'b1 && ring_out_data[15:0] === '0, "SCRATCH kept across reset");
      wait_tag(tag, 20);
      check(last_tag_cycle == reset_cycle + LATENCY_MIN, "first tag after reset not at the planned cycle");
      expect_register(REG_ENQ_COUNT, 1);
      expect_register(REG_DEQ_COUNT, 1);
      expect_register(REG_CREDITS, 0);
      expect_register(REG_OCCUPANCY, 0);
    end
    traffic(100);
    drain(300);
    expect_drained();
  endtask

  // ==========================================================================
  // errors_*
  // ==========================================================================

  // Credits into the emptied tile until one is dropped at the limit
  task automatic force_overflow();
    int guard;
    drain(400);
    guard = 0;
    while (!model.credit_overflow && guard < 2 * CREDIT_MAX) begin
      stim.deq_credit = 1'b1;
      step();
      guard++;
    end
    idle(2);
    check(model.credit_overflow, "no credit dropped at the limit");
  endtask

  // Credits into the empty tile up to the limit
  task automatic credits_to_limit();
    credits(CREDIT_MAX - model.credits, 1);
    idle(2);
    check(model.credits == CREDIT_MAX, "credit count not at the limit");
  endtask

  // A winner stands fresh in the next cycle, so a credit sent now meets it
  function automatic bit extract_ahead();
    return model.phase && model.result_busy && model.result_found;
  endfunction

  task automatic test_errors_clear();
    logic [31:0] reply;

    // Limit reached without an overflow
    expect_register(REG_ERRORS, 0);
    credits_to_limit();
    expect_register(REG_CREDITS, CREDIT_MAX);
    expect_register(REG_ERRORS, 0);

    // One credit more
    credits(1, 1);
    idle(1);
    check(model.credit_overflow, "no overflow at the limit");
    expect_register(REG_ERRORS, 1);
    expect_register(REG_CREDITS, CREDIT_MAX);

    // Writes with bit 0 low leave the flag
    ring_write(REG_ERRORS, 16'hFFFE);
    expect_register(REG_ERRORS, 1);
    ring_write(REG_ERRORS, 16'h0000);
    expect_register(REG_ERRORS, 1);
    idle(20);
    expect_register(REG_ERRORS, 1);

    // Clearing write
    ring_access(frame(1, 0, REG_ERRORS, STATUS_PENDING, 16'h0001), reply);
    check(reply === frame(1, 0, REG_ERRORS, STATUS_EXECUTED, 16'h0001), $sformatf("clearing write reply %08h", reply));
    expect_register(REG_ERRORS, 0);
    idle(20);
    expect_register(REG_ERRORS, 0);

    // Set again, cleared by a write of all ones
    credits(3, 2);
    idle(1);
    expect_register(REG_ERRORS, 1);
    ring_write(REG_ERRORS, 16'hFFFF);
    expect_register(REG_ERRORS, 0);
    expect_register(REG_CREDITS, CREDIT_MAX);
  endtask

  task automatic test_errors_meet_write();
    logic [31:0] reply;

    credits_to_limit();

    // Overflow and clearing write in one cycle, first with the flag clear,
    // then with it set
    for (int k = 0; k < 2; k++) begin
      check(model.credit_overflow == k[0], "flag not as expected before the write");
      stim.deq_credit    = 1'b1;
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(1, 0, REG_ERRORS, STATUS_PENDING, 16'h0001);
      step();
      check(model.credit_q && model.ring_valid_q && model.credits == CREDIT_MAX && model.occupancy == 0,
            "credit and write not in the input registers together");
      step();
      check(model.overflow, "no overflow in the cycle of the write");
      reply = ring_out_data;
      check(ring_out_valid === 1'b1 && reply === frame(1, 0, REG_ERRORS, STATUS_EXECUTED, 16'h0001),
            $sformatf("clearing write reply %08h", reply));
      expect_register(REG_ERRORS, 1);
    end

    // Write one cycle after the overflow
    stim.deq_credit = 1'b1;
    step();
    stim.ring_in_valid = 1'b1;
    stim.ring_in_data  = frame(1, 0, REG_ERRORS, STATUS_PENDING, 16'h0001);
    step();
    check(model.overflow, "no overflow before the write");
    step();
    expect_register(REG_ERRORS, 0);

    // Write one cycle before the overflow
    stim.ring_in_valid = 1'b1;
    stim.ring_in_data  = frame(1, 0, REG_ERRORS, STATUS_PENDING, 16'h0001);
    step();
    stim.deq_credit = 1'b1;
    step();
    step();
    check(model.overflow, "no overflow after the write");
    expect_register(REG_ERRORS, 1);
  endtask

  task automatic test_errors_extract();
    int          tag;
    int          meets;
    int          start;
    logic [15:0] send;

    credits_to_limit();

    // Entries not yet due, so the count stays at the limit
    send = now_ts + 16'd400;
    for (int i = 0; i < 24; i++) enqueue(16'($urandom), send, 1'b0, tag);
    idle(4);
    check(model.credits == CREDIT_MAX, "credit count left the limit");
    expect_register(REG_ERRORS, 0);

    // Every extraction meets a credit at the limit, with ERRORS read in every cycle
    now_ts = send;
    meets  = 0;
    start  = cycle;
    while (live.size() > 0 && cycle - start < 200) begin
      if (extract_ahead()) begin
        stim.deq_credit = 1'b1;
        if (model.credits == CREDIT_MAX) meets++;
      end
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, '0);
      step();
      check(!model.overflow, "credit with an extraction taken as an overflow");
    end
    idle(4);
    expect_drained();
    check(meets == 24, $sformatf("%0d of 24 extractions met a credit at the limit", meets));
    expect_register(REG_CREDITS, CREDIT_MAX);
    expect_register(REG_ERRORS, 0);

    // The same credit without an extraction
    credits(1, 1);
    idle(1);
    expect_register(REG_ERRORS, 1);
  endtask

  task automatic test_errors_read();
    logic [31:0] reply;

    for (int k = 0; k < 3; k++) begin
      credits_to_limit();
      if (k > 0) ring_write(REG_ERRORS, 16'h0001);
      expect_register(REG_ERRORS, 0);

      // Reads in the cycle of the overflow and in the one after
      stim.deq_credit    = 1'b1;
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, 16'h5555);
      step();
      stim.ring_in_valid = 1'b1;
      stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, 16'h5555);
      step();
      check(model.overflow, "no overflow in the cycle of the read");
      reply = ring_out_data;
      check(ring_out_valid === 1'b1 && reply === frame(0, 0, REG_ERRORS, STATUS_EXECUTED, 16'h0000),
            $sformatf("read in the cycle of the overflow replied %08h", reply));
      step();
      reply = ring_out_data;
      check(ring_out_valid === 1'b1 && reply === frame(0, 0, REG_ERRORS, STATUS_EXECUTED, 16'h0001),
            $sformatf("read in the cycle after the overflow replied %08h", reply));
      idle(k);
    end
  endtask

  task automatic test_errors_reset();
    int lengths[3] = '{1, 2, 4};
    int tag;

    foreach (lengths[k]) begin
      force_overflow();
      expect_register(REG_ERRORS, 1);
      traffic(80 + 9 * k);
      check(model.credit_overflow, "flag lost in traffic");

      // Reset with traffic going on
      rst_level = 1'b0;
      for (int i = 0; i < lengths[k] + 1; i++) begin
        if (i == lengths[k]) rst_level = 1'b1;
        if (ready_rule()) tag = present(16'($urandom), now_ts, 1'($urandom));
        stim.deq_credit    = 1'b1;
        stim.ring_in_valid = 1'b1;
        stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, '0);
        step();
      end
      check(!model.credit_overflow, "flag kept by the model across reset");

      // Traffic again, without credits past the limit
      for (int i = 0; i < 60; i++) begin
        if (ready_rule() && i % 3 == 0) tag = present(16'($urandom), now_ts, 1'b0);
        if (i % 4 == 0) stim.deq_credit = 1'b1;
        step();
      end
      expect_register(REG_ERRORS, 0);
    end
    drain(300);
    expect_drained();
  endtask

  task automatic test_errors_after_reset();
    int          lengths[4] = '{1, 2, 3, 5};
    logic [31:0] request;
    logic [31:0] reply;

    foreach (lengths[k]) begin
      force_overflow();
      expect_register(REG_ERRORS, 1);

      // Frames in the reset cycles are ignored
      rst_level = 1'b0;
      for (int i = 0; i < lengths[k] + 1; i++) begin
        if (i == lengths[k]) rst_level = 1'b1;
        stim.deq_credit    = 1'b1;
        stim.ring_in_valid = 1'b1;
        stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, '0);
        step();
      end

      // Read, or clearing write, in the first cycle after reset
      request = frame(k[0], 0, REG_ERRORS, STATUS_PENDING, k[0] ? 16'h0001 : 16'h1234);
      stim.deq_credit = 1'b1;
      ring_access(request, reply);
      check(reply === frame(k[0], 0, REG_ERRORS, STATUS_EXECUTED, k[0] ? 16'h0001 : 16'h0000),
            $sformatf("ERRORS access in the first cycle after reset replied %08h", reply));
      expect_register(REG_ERRORS, 0);
      expect_register(REG_CREDITS, 1);
    end
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic test_random();
    int          tag;
    int          stop;
    int          rank_span;
    int          credit_rate;
    int          enqueue_rate;

    stop         = cycle + 3000;
    rank_span    = 65535;
    credit_rate  = 2;
    enqueue_rate = 1;
    while (cycle < stop) begin

      // Traffic mix changes every 250 cycles
      if (cycle % 250 == 0) begin
        rank_span    = $urandom_range(3) == 0 ? 3 : 65535;
        credit_rate  = $urandom_range(4, 1);
        enqueue_rate = $urandom_range(4, 1);
      end

      if ($urandom_range(7) == 0) now_ts = now_ts + 16'($urandom_range(300));
      if ($urandom_range(199) == 0) now_ts = now_ts + 16'h8000;
      if (ready_rule() && $urandom_range(enqueue_rate - 1) == 0)
        tag = present(16'($urandom_range(rank_span)), now_ts + 16'($urandom_range(200)) - 16'd100,
                      $urandom_range(9) == 0);
      if ($urandom_range(credit_rate) == 0 && model.credits < 60) stim.deq_credit = 1'b1;
      if ($urandom_range(5) == 0) begin
        stim.ring_in_valid = 1'b1;
        stim.ring_in_data  = frame(1'($urandom_range(1)), $urandom_range(3) == 0 ? $urandom_range(7) : 0,
                                   4'($urandom_range(7)), $urandom_range(7) == 0 ? 2'b01 : 2'b00,
                                   16'($urandom));
      end
      step();

      // Rare reset
      if ($urandom_range(999) == 0) tile_reset($urandom_range(3, 1));
    end
    sweep_time();
    drain(600);
    expect_drained();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":           test_workload();
      "idle_gaps":          test_idle_gaps();
      "credit_empty":       test_credit_empty();
      "equal_ranks":        test_equal_ranks();
      "late_credit":        test_late_credit();
      "time_wrap":          test_time_wrap();
      "credit_limits":      test_credit_limits();
      "ring":               test_ring();
      "reset":              test_reset();
      "random":             test_random();
      "errors_clear":       test_errors_clear();
      "errors_meet_write":  test_errors_meet_write();
      "errors_extract":     test_errors_extract();
      "errors_read":        test_errors_read();
      "errors_reset":       test_errors_reset();
      "errors_after_reset": test_errors_after_reset();
      default:              fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A test after the first in a run starts from a core reset, like the one
  // at the end of the bootstrap, and with the tag records cleared.
  task automatic restart(string name);
    idle(4);
    $display("test %s from cycle %0d", name, cycle);
    tile_reset(3);
    tags_earlier  += tags_seen;
    tags_seen      = 0;
    last_tag       = -1;
    last_tag_cycle = -1;
    wait_max       = 0;
    reuse_count    = 0;
    ts_step        = 16'd1;
    tag_cycles.delete();
  endtask

  initial begin
    checking            = 1'b0;
    errors              = 0;
    cycle               = 0;
    rst_level           = 1'b0;
    now_ts              = 16'h1000;
    ts_step             = 16'd1;
    next_tag            = 0;
    tags_seen           = 0;
    tags_earlier        = 0;
    last_tag            = -1;
    last_tag_cycle      = -1;
    wait_max            = 0;
    last_extracted_slot = -1;
    reuse_count         = 0;
    present_tag_q       = 0;
    ready_history       = '{default: 1'b0};
    model               = null;
    stim                = '0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    defaults();
    drive();
    @(negedge clk);
    bootstrap();

    // A run may list several tests, separated by commas
    begin
      int start;
      start = 0;
      for (int k = 0; k <= test.len(); k++)
        if (k == test.len() || test[k] == ",") begin
          if (start > 0) restart(test.substr(start, k - 1));
          run_test(test.substr(start, k - 1));
          start = k + 1;
        end
    end

    idle(4);
    $display("%0d cycles, %0d tags", cycle, tags_earlier + tags_seen);
    if (errors > 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule

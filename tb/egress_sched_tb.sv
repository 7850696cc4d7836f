// =============================================================================
// egress_sched_tb.sv  Self-checking testbench of egress_sched
// =============================================================================
module egress_sched_tb;

  import sched_model_pkg::*;
  import egress_model_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic         clk = 0;
  logic         rst_n = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic [15:0]  ts_now = 0;
  logic [7:0]   enq_valid = 0;
  logic [351:0] enq_data = 0;
  logic [7:0]   enq_ready;
  logic [7:0]   deq_valid;
  logic [95:0]  deq_tag;
  logic [7:0]   deq_credit = 0;
  logic [7:0]   deq_credit_ready;
  logic         ring_in_valid = 0;
  logic [31:0]  ring_in_data = 0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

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
    .scan_out         ()
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.833;
  int     clk_period_ps;
  int     ring_period_ps = 5000;
  int     clk_per_ring;
  longint watchdog_cycles = 30000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    // Random runs of even seed move the ring clock off 5 ns, so that the
    // crossing sees another ratio of the two clocks.
    if (test_name == "random" && seed % 2 == 0)
      ring_period_ps = 3700;
    void'($value$plusargs("ring_period_ps=%d", ring_period_ps));
    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_per_ring  = ring_period_ps / clk_period_ps;
  end

  // ===========================================================================
  // Clocks and watchdog
  // ===========================================================================
  initial begin
    #1;
    forever begin
      #(clk_period_ps - clk_period_ps / 2) clk = 1;
      #(clk_period_ps / 2) clk = 0;
    end
  end

  // The ring clock starts at an odd offset so that its edges fall between
  // those of clk for most of the run.
  initial begin
    #1;
    #(3 * clk_period_ps / 2 + 100);
    forever begin
      #(ring_period_ps / 2) ring_clk = 1;
      #(ring_period_ps - ring_period_ps / 2) ring_clk = 0;
    end
  end

  initial begin
    #2;
    #(watchdog_cycles * clk_period_ps);
    fail($sformatf("watchdog after %0d cycles of %s", watchdog_cycles, test_name));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ===========================================================================
  // Model and bench state
  // ===========================================================================
  egress_model model;
  ring_model   ring;
  int          cycle = 0;
  int          check_start = 4;
  bit [15:0]   ts_history[$];

  // drive requests, applied at the next falling edge of clk
  bit          rst_n_request = 0;
  int          ts_step = 1;
  bit          ts_jump = 0;
  bit [15:0]   ts_jump_value;

  // queue manager
  descriptor_t pending[LINKS][$];
  bit [7:0]    auto_enqueue = 0;
  int          send_low = 0;
  int          send_high = 0;
  bit          rank_fixed = 0;
  bit [15:0]   rank_value = 0;
  int          enq_probability = 100;
  bit [11:0]   next_tag[LINKS];
  bit          tag_reserved[LINKS][4096];
  bit          tag_live[LINKS][4096];
  descriptor_t tag_data[LINKS][4096];
  int          tag_cycle[LINKS][4096];

  // egress
  int          credit_period[LINKS];
  int          credit_phase[LINKS];
  int          credit_probability = 100;
  bit [7:0]    credit_once = 0;
  bit [7:0]    credit_on_rise = 0;
  bit [7:0]    credit_while_not_ready = 0;
  bit          credit_over_limit = 0;
  bit [7:0]    credit_past_limit = 0;
  int          credits_outstanding[LINKS];
  int          credit_cycles[LINKS][$];
  bit [7:0]    last_credit_ready = 0;
  realtime     credit_ready_rise_time = 0;
  int          credit_ready_rise_cycle = 0;
  bit [7:0]    last_deq_valid = 0;

  // records
  bit          measuring = 0;
  int          enq_events[LINKS][$];
  int          deq_events[LINKS][$];
  int          last_transfer_cycle[LINKS];
  int          last_credit_cycle[LINKS];
  bit [11:0]   last_tag_value[LINKS];
  int          latency_max = 0;
  int          latency_seen[16];
  int          wait_max = 0;
  int          tags_out = 0;
  int          transfers = 0;

  function automatic int link_tag_index(int link);
    return 12 * link;
  endfunction

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  function automatic descriptor_t make_descriptor(int link, bit [15:0] rank, bit [15:0] send);
    descriptor_t data;
    int guard;
    guard = 0;
    while (tag_reserved[link][next_tag[link]] && guard < 4096) begin
      next_tag[link]++;
      guard++;
    end
    if (guard == 4096)
      fail($sformatf("bench: no free tag on link %0d", link));
    data.rank = rank;
    data.send = send;
    data.tag  = next_tag[link];
    tag_reserved[link][next_tag[link]] = 1;
    next_tag[link]++;
    return data;
  endfunction

  function automatic descriptor_t enqueue(int link, bit [15:0] rank, bit [15:0] send);
    descriptor_t data;
    data = make_descriptor(link, rank, send);
    pending[link].push_back(data);
    return data;
  endfunction

  function automatic descriptor_t random_descriptor(int link);
    bit [15:0] rank;
    bit [15:0] send;
    rank = rank_fixed ? rank_value : 16'(random_word());
    send = ts_now + 16'(random_range(send_low, send_high));
    return make_descriptor(link, rank, send);
  endfunction

  // ===========================================================================
  // Output checks
  // ===========================================================================
  function automatic void compare_outputs();
    bit [7:0] expected_ready;
    bit [7:0] expected_credit_ready;
    bit [7:0] expected_valid;
    expected_ready        = model.enq_ready();
    expected_credit_ready = model.deq_credit_ready();
    expected_valid        = model.deq_valid();
    if (enq_ready !== expected_ready)
      fail($sformatf("cycle %0d: enq_ready %b, expected %b", cycle, enq_ready, expected_ready));
    if (deq_credit_ready !== expected_credit_ready)
      fail($sformatf("cycle %0d: deq_credit_ready %b, expected %b", cycle, deq_credit_ready, expected_credit_ready));
    if (deq_valid !== expected_valid)
      fail($sformatf("cycle %0d: deq_valid %b, expected %b", cycle, deq_valid, expected_valid));
    for (int i = 0; i < LINKS; i++)
      if (deq_valid[i] && expected_valid[i] && deq_tag[link_tag_index(i) +: 12] !== model.deq_tag(i))
        fail($sformatf("cycle %0d: deq_tag[%0d] %h, expected %h", cycle, i,
                       deq_tag[link_tag_index(i) +: 12], model.deq_tag(i)));
  endfunction

  // Stated properties of every tag, kept apart from the cycle model
  function automatic void check_tags();
    for (int i = 0; i < LINKS; i++) begin
      bit [11:0]   tag;
      descriptor_t data;
      bit          was_due;
      if (deq_valid[i] !== 1'b1)
        continue;
      tag = deq_tag[link_tag_index(i) +: 12];
      if (last_deq_valid[i])
        fail($sformatf("cycle %0d: deq_valid[%0d] high in two consecutive cycles", cycle, i));
      if (!tag_live[i][tag]) begin
        fail($sformatf("cycle %0d: tag %h on link %0d was not sent or has left already", cycle, tag, i));
        continue;
      end
      if (credits_outstanding[i] == 0)
        fail($sformatf("cycle %0d: tag %h on link %0d without a credit", cycle, tag, i));
      else
        credits_outstanding[i]--;

      data    = tag_data[i][tag];
      was_due = 0;
      for (int k = tag_cycle[i][tag]; k <= cycle - 11 && !was_due; k++)
        was_due = due(ts_history[k], data.send);
      if (!was_due)
        fail($sformatf("cycle %0d: tag %h on link %0d left before send time %h was due", cycle, tag, i, data.send));

      if (cycle - tag_cycle[i][tag] > wait_max)
        wait_max = cycle - tag_cycle[i][tag];
      if (credit_cycles[i].size() != 0) begin
        int latency;
        latency = cycle - credit_cycles[i].pop_front();
        if (latency < 16)
          latency_seen[latency]++;
        if (latency > latency_max)
          latency_max = latency;
      end
      tag_live[i][tag]     = 0;
      tag_reserved[i][tag] = 0;
      last_tag_value[i]    = tag;
      tags_out++;
      if (measuring)
        deq_events[i].push_back(cycle);
    end
  endfunction

  // A core reset loses every descriptor and credit in the block
  function automatic void forget_block_state();
    for (int i = 0; i < LINKS; i++) begin
      for (int tag = 0; tag < 4096; tag++)
        if (tag_live[i][tag]) begin
          tag_live[i][tag]     = 0;
          tag_reserved[i][tag] = 0;
        end
      credits_outstanding[i] = 0;
      credit_cycles[i].delete();
    end
  endfunction

  // ===========================================================================
  // One clk cycle
  // ===========================================================================
  function automatic void cycle_step();
    block_inputs_t inputs;
    bit [7:0]      credit_ready_rise;

    cycle = model.cycle;
    if (cycle >= check_start) begin
      compare_outputs();
      check_tags();
    end
    last_deq_valid = deq_valid;

    // reset and time stamp
    rst_n = rst_n_request;
    if (ts_jump) begin
      ts_now  = ts_jump_value;
      ts_jump = 0;
    end else begin
      ts_now = ts_now + 16'(ts_step);
    end
    ts_history.push_back(ts_now);

    // queue manager
    for (int i = 0; i < LINKS; i++) begin
      bit offer;
      if (pending[i].size() == 0 && auto_enqueue[i] && random_range(1, 100) <= enq_probability)
        pending[i].push_back(random_descriptor(i));
      offer = pending[i].size() != 0;
      enq_valid[i] = offer;
      enq_data[44*i +: 44] = offer ? pending[i][0] : 44'(random_word());
      if (offer && enq_ready[i] === 1'b1) begin
        descriptor_t data;
        data = pending[i].pop_front();
        tag_live[i][data.tag]  = 1;
        tag_data[i][data.tag]  = data;
        tag_cycle[i][data.tag] = cycle;
        transfers++;
        last_transfer_cycle[i] = cycle;
        if (measuring)
          enq_events[i].push_back(cycle);
      end
    end

    // egress
    credit_ready_rise = deq_credit_ready & ~last_credit_ready;
    last_credit_ready = deq_credit_ready;
    if (credit_ready_rise != 0) begin
      credit_ready_rise_time  = $realtime - clk_period_ps / 2;
      credit_ready_rise_cycle = cycle;
    end
    for (int i = 0; i < LINKS; i++) begin
      bit want;
      want = credit_once[i]
          || (credit_on_rise[i] && credit_ready_rise[i])
          || (credit_period[i] != 0 && cycle % credit_period[i] == credit_phase[i]
              && random_range(1, 100) <= credit_probability);
      if ((credits_outstanding[i] >= CREDIT_LIMIT && !credit_over_limit && !credit_past_limit[i])
          || deq_credit_ready[i] !== 1'b1)
        want = 0;
      if (credit_while_not_ready[i] && deq_credit_ready[i] !== 1'b1)
        want = 1;
      deq_credit[i] = want;
      if (want && deq_credit_ready[i] === 1'b1 && credits_outstanding[i] < CREDIT_LIMIT) begin
        credits_outstanding[i]++;
        credit_cycles[i].push_back(cycle);
        last_credit_cycle[i] = cycle;
      end
    end
    credit_once = 0;

    // Transfers and credits taken in a cycle that resets the top are lost
    // with the rest.
    if (model.top_in_reset())
      forget_block_state();

    inputs.rst_n      = rst_n;
    inputs.ts_now     = ts_now;
    inputs.enq_valid  = enq_valid;
    inputs.enq_data   = enq_data;
    inputs.deq_credit = deq_credit;
    model.step(inputs);

    if (failures >= 25)
      finish_run();
  endfunction

  event cycle_done;

  always @(negedge clk) begin
    if (model != null)
      cycle_step();
    -> cycle_done;
  end

  task automatic tick(int count = 1);
    repeat (count)
      @(cycle_done);
  endtask

  // ===========================================================================
  // Ring driver
  // ===========================================================================
  ring_access    ring_raw[$];
  realtime       ring_edge_time[$];
  ring_operation ring_operations[$];
  ring_operation ring_current;
  int            ring_reset_hold = 4;
  bit            ring_background = 0;
  int            ring_retry_limit = 400;
  bit            ring_debug = 0;
  ring_access    ring_watched;
  int            ring_watched_reply = -1;
  initial ring_debug = $test$plusargs("ring_debug");

  // The reserved bits 23:16 of every request are random, since the block
  // must ignore them.
  always @(negedge ring_clk) begin
    ring_access offered;
    bit [31:0]  word;

    ring.observe(ring_out_valid === 1'b1, ring_out_data);
    if (ring_watched != null && ring_watched_reply < 0
        && ring_watched.state inside {ACCESS_EXECUTED, ACCESS_NOT_EXECUTED})
      ring_watched_reply = ring.ring_cycle;
    if (ring_debug && (ring_out_valid || ring_in_valid))
      $display("ring %0d clk %0d: in %b %h out %b %h", ring.ring_cycle, cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);

    if (ring_reset_hold > 0) begin
      ring_rst_n = 0;
      ring_reset_hold--;
    end else begin
      ring_rst_n = 1;
    end

    offered = null;
    if (ring_raw.size() != 0) begin
      offered = ring_raw.pop_front();
    end else begin
      if (ring_current != null && ring_current.attempt != null
          && ring_current.attempt.state == ACCESS_EXECUTED) begin
        ring_current.done = 1;
        ring_current.data = ring_current.attempt.data;
        ring_current      = null;
      end
      if (ring_current == null && ring_operations.size() != 0)
        ring_current = ring_operations.pop_front();
      if (ring_current == null && ring_background)
        ring_current = ring_background_access();
      // A new attempt waits until no other access is open, so that two
      // not-executed replies never fall due in one ring cycle.
      if (ring_current != null && !ring.busy()
          && (ring_current.attempt == null
              || ring_current.attempt.state inside {ACCESS_NOT_EXECUTED, ACCESS_LOST, ACCESS_IGNORED})) begin
        word                 = {ring_current.request[31:24], 8'(random_word()), ring_current.request[15:0]};
        ring_current.attempt = new(word);
        ring_current.attempts++;
        if (ring_current.attempts > ring_retry_limit)
          fail($sformatf("ring: request %h not executed after %0d attempts", ring_current.request,
                         ring_retry_limit));
        offered = ring_current.attempt;
      end
    end

    ring_in_valid = offered != null;
    ring_in_data  = offered != null ? offered.request : random_word();
    ring_edge_time.push_back($realtime + ring_period_ps / 2);
    ring.offer(ring_rst_n, offered);
  end

  // Background reads of every register, with an occasional write of SCRATCH
  function automatic ring_operation ring_background_access();
    ring_operation operation;
    bit [31:0]     word;
    bit            write;
    write     = random_range(0, 3) == 0;
    word      = ring_request(write, random_range(0, 7), write ? ADDRESS_SCRATCH : 4'(random_range(0, 6)),
                             16'(random_word()));
    operation = new(word);
    return operation;
  endfunction

  function automatic ring_operation ring_start(bit write, int tile, bit [3:0] address, bit [15:0] data);
    ring_operation operation;
    bit [31:0]     word;
    word      = ring_request(write, tile, address, data);
    operation = new(word);
    ring_operations.push_back(operation);
    return operation;
  endfunction

  // A word offered once, without repeat
  function automatic ring_access ring_send_raw(bit [31:0] request);
    ring_access access;
    bit [31:0]  word;
    word   = {request[31:24], 8'(random_word()), request[15:0]};
    access = new(word);
    ring_raw.push_back(access);
    return access;
  endfunction

  task automatic ring_wait(ring_operation operation);
    while (!operation.done)
      tick();
  endtask

  task automatic ring_read(int tile, bit [3:0] address, output bit [15:0] data);
    ring_operation operation;
    operation = ring_start(0, tile, address, 16'(random_word()));
    ring_wait(operation);
    data = operation.data;
  endtask

  task automatic ring_write(int tile, bit [3:0] address, bit [15:0] data);
    ring_operation operation;
    operation = ring_start(1, tile, address, data);
    ring_wait(operation);
  endtask

  task automatic ring_expect(int tile, bit [3:0] address, bit [15:0] expected);
    bit [15:0] data;
    ring_read(tile, address, data);
    if (data !== expected)
      fail($sformatf("ring: tile %0d address %0d read %h, expected %h", tile, address, data, expected));
  endtask

  task automatic ring_idle();
    ring_background = 0;
    while (ring_current != null || ring_operations.size() != 0 || ring_raw.size() != 0 || ring.busy())
      tick();
  endtask

  // No access open and the last acknowledge fallen, so that the next word
  // is taken into flight.
  task automatic ring_settle();
    ring_idle();
    ring_wait_cycles(8);
  endtask

  task automatic ring_wait_cycles(int count);
    int stop;
    stop = ring.ring_cycle + count;
    while (ring.ring_cycle < stop)
      tick();
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================
  int entries = 0;

  task automatic startup();
    bit [15:0] value;

    // Descriptors left over from an earlier test in the same run would
    // enter the tiles after the reset, so they are dropped before it.
    for (int i = 0; i < LINKS; i++) begin
      foreach (pending[i][k])
        tag_reserved[i][pending[i][k].tag] = 0;
      pending[i].delete();
    end

    rst_n_request = 0;
    tick(12);
    rst_n_request = 1;
    while (deq_credit_ready !== 8'hff || enq_ready !== 8'hff)
      tick();
    ring_read(0, ADDRESS_ENTRIES, value);
    entries = value;
    $display("ENTRIES %0d", entries);
    if (entries < 64 || entries > 160)
      fail($sformatf("ENTRIES reads %0d", entries));
    model      = model.rebuilt(entries > 0 ? entries : 128);
    ring.model = model;
  endtask

  task automatic core_reset(int length);
    rst_n_request = 0;
    tick(length);
    rst_n_request = 1;
  endtask

  task automatic stop_traffic();
    auto_enqueue = 0;
    for (int i = 0; i < LINKS; i++)
      credit_period[i] = 0;
  endtask

  task automatic wait_quiet(int limit = 2000);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      bit busy;
      busy = 0;
      for (int i = 0; i < LINKS; i++)
        busy |= pending[i].size() != 0 || model.enq_links[i].fifo_count() != 0 || model.enq_links[i].input_valid
             || model.enq_links[i].transport_valid;
      if (!busy)
        break;
      tick();
    end
    tick(12);
  endtask

  function automatic int min_occupancy();
    int value;
    value = 1 << 30;
    for (int i = 0; i < LINKS; i++)
      if (model.registers[i].state.occupancy < value)
        value = model.registers[i].state.occupancy;
    return value;
  endfunction

  function automatic real link_rate(int events[$]);
    if (events.size() < 2)
      return 0.0;
    return (events.size() - 1) * 1000.0 / ((events[events.size()-1] - events[0]) * period_ns);
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Peak workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    real rate_min;
    startup();
    send_low     = 1;
    send_high    = 300;
    auto_enqueue = 8'hff;

    // fill
    while (min_occupancy() < entries - 4 && cycle < 1000)
      tick();
    $display("tiles full at cycle %0d", cycle);

    // steady state
    for (int i = 0; i < LINKS; i++) begin
      credit_period[i] = 2;
      credit_phase[i]  = i % 2;
    end
    tick(300);
    measuring         = 1;
    model.count_rises = 1;
    tick(2200);
    measuring         = 0;
    model.count_rises = 0;
    $display("an eligible flag rose in %0d of %0d cycles", model.rise_cycles, 2200);

    rate_min = 1.0e9;
    for (int i = 0; i < LINKS; i++) begin
      real enq_rate;
      real deq_rate;
      enq_rate = link_rate(enq_events[i]);
      deq_rate = link_rate(deq_events[i]);
      $display("link %0d: enqueue %0.2f Mpps (%0d), dequeue %0.2f Mpps (%0d)", i, enq_rate,
               enq_events[i].size(), deq_rate, deq_events[i].size());
      if (enq_rate < rate_min)
        rate_min = enq_rate;
      if (deq_rate < rate_min)
        rate_min = deq_rate;
    end
    $display("FIGURE port_mpps_min %0.2f", rate_min);
    if (rate_min < 600.0)
      fail($sformatf("port rate %0.2f Mpps is below 600", rate_min));
    stop_traffic();
    tick(20);
  endtask

  // ---------------------------------------------------------------------------
  // Dequeue latency
  // ---------------------------------------------------------------------------
  task automatic test_latency();
    bit [7:0] links;
    links = 8'b1010_0101;
    startup();
    for (int i = 0; i < LINKS; i++)
      if (links[i])
        for (int k = 0; k < 64; k++)
          void'(enqueue(i, 16'(random_word()), ts_now - 16'(random_range(0, 3))));
    wait_quiet();
    tick(8);

    // single credits into an empty count
    for (int round = 0; round < 16; round++) begin
      int sent;
      sent = tags_out;
      credit_once = links;
      tick();
      while (tags_out < sent + 4)
        tick();
      tick(round % 5);
    end

    // credit streams two and three cycles apart
    for (int spacing = 2; spacing <= 3; spacing++) begin
      for (int k = 0; k < 8; k++) begin
        credit_once = links;
        tick(spacing);
      end
      tick(16);
    end
    $display("FIGURE deq_latency_max %0d", latency_max);
    for (int latency = 0; latency < 16; latency++)
      if (latency_seen[latency] != 0)
        $display("latency %0d cycles: %0d credits", latency, latency_seen[latency]);
    if (latency_seen[7] == 0 || latency_seen[8] == 0)
      fail("latency: both selection phases were not seen");
    if (latency_max > 11)
      fail($sformatf("latency %0d cycles is above 11", latency_max));

    // bursts of back-to-back credits, at both phases
    for (int round = 0; round < 4; round++) begin
      int first[LINKS];
      int count[LINKS];
      for (int k = 0; k < 4; k++) begin
        credit_once = links;
        tick();
      end
      for (int i = 0; i < LINKS; i++)
        count[i] = 0;
      for (int wait_cycle = 0; wait_cycle < 30; wait_cycle++) begin
        tick();
        for (int i = 0; i < LINKS; i++)
          if (links[i] && deq_valid[i] === 1'b1) begin
            if (count[i] == 0)
              first[i] = cycle;
            else if (cycle != first[i] + 2 * count[i])
              fail($sformatf("latency: tag %0d of a burst on link %0d left in cycle %0d, not %0d",
                             count[i], i, cycle, first[i] + 2 * count[i]));
            count[i]++;
          end
      end
      for (int i = 0; i < LINKS; i++)
        if (links[i] && count[i] != 4)
          fail($sformatf("latency: burst on link %0d gave %0d tags", i, count[i]));
      tick(round % 2);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    bit [7:0]  links;
    int        rise_cycle;
    bit [15:0] value;
    links = 8'b1000_1001;
    startup();
    send_low        = -8;
    send_high       = 40;
    auto_enqueue    = 8'hff;
    ring_background = 1;
    for (int i = 0; i < LINKS; i++) begin
      credit_period[i] = 2;
      credit_phase[i]  = 0;
    end
    tick(200);
    ring_idle();
    ring_write(1, ADDRESS_SCRATCH, 16'h1111);
    ring_write(2, ADDRESS_DEQ_COUNT, 16'h2222);

    // read in flight, then the reset with the links busy
    ring_settle();
    void'(ring_send_raw(ring_request(0, 3, ADDRESS_OCCUPANCY, 0)));
    ring_wait_cycles(2);
    core_reset(60);

    // transfers and ring accesses in the first cycle after the reset
    credit_on_rise = links;
    void'(ring_start(1, 0, ADDRESS_SCRATCH, 16'h5a00));
    void'(ring_start(1, 3, ADDRESS_SCRATCH, 16'h5a03));
    void'(ring_start(1, 7, ADDRESS_SCRATCH, 16'h5a07));
    while (enq_ready !== 8'hff)
      tick();
    rise_cycle = cycle;
    for (int i = 0; i < LINKS; i++)
      if (links[i] && (last_transfer_cycle[i] != rise_cycle || last_credit_cycle[i] != rise_cycle))
        fail($sformatf("core_reset: link %0d took a descriptor in cycle %0d and a credit in cycle %0d, not in %0d",
                       i, last_transfer_cycle[i], last_credit_cycle[i], rise_cycle));
    credit_on_rise = 0;
    ring_idle();
    ring_expect(0, ADDRESS_SCRATCH, 16'h5a00);
    ring_expect(3, ADDRESS_SCRATCH, 16'h5a03);
    ring_expect(7, ADDRESS_SCRATCH, 16'h5a07);
    ring_expect(1, ADDRESS_SCRATCH, 16'h0000);
    ring_read(2, ADDRESS_DEQ_COUNT, value);
    tick(100);

    // short resets, which leave the tiles running for two cycles after the top
    ring_background = 1;
    for (int length = 1; length <= 3; length++) begin
      core_reset(length);
      tick(60);
    end
    ring_idle();
    stop_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset in mid-traffic, and core reset across the acknowledge
  // ---------------------------------------------------------------------------
  task automatic test_ring_reset();
    startup();
    send_low     = -16;
    send_high    = 64;
    auto_enqueue = 8'hff;
    for (int i = 0; i < LINKS; i++) begin
      credit_period[i] = 2;
      credit_phase[i]  = 1;
    end
    tick(100);

    for (int delay = 0; delay < 10; delay++) begin
      int        tile;
      bit [15:0] value;
      tile = (delay * 5) % LINKS;
      value = 16'hc000 + 16'(delay);
      ring_settle();
      void'(ring_send_raw(ring_request(0, tile, ADDRESS_ENQ_COUNT, 0)));
      ring_wait_cycles(1 + delay);
      ring_reset_hold = 1;
      void'(ring_start(1, tile, ADDRESS_SCRATCH, value));
      ring_idle();
      ring_expect(tile, ADDRESS_SCRATCH, value);
      if (delay != 0)
        ring_expect(((delay - 1) * 5) % LINKS, ADDRESS_SCRATCH, value - 16'd1);
    end

    for (int delay = 0; delay < 12; delay++) begin
      int        tile;
      bit [15:0] value;
      tile = (delay * 3) % LINKS;
      value = 16'hd000 + 16'(delay);
      ring_settle();
      void'(ring_send_raw(ring_request(0, 7 - tile, ADDRESS_OCCUPANCY, 0)));
      ring_wait_cycles(1);
      tick(4 * delay);
      core_reset(delay == 11 ? 40 : 1 + delay % 4);
      void'(ring_start(1, tile, ADDRESS_SCRATCH, value));
      ring_idle();
      ring_expect(tile, ADDRESS_SCRATCH, value);
    end
    stop_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Every register of every tile
  // ---------------------------------------------------------------------------
  task automatic test_ring();
    ring_access burst[4];
    startup();

    // quiet tiles
    for (int tile = 0; tile < LINKS; tile++) begin
      bit [3:0] unlisted;
      unlisted = 4'(6 + tile);
      ring_expect(tile, ADDRESS_ENTRIES, 16'(entries));
      ring_write(tile, ADDRESS_SCRATCH, 16'ha500 + 16'(tile * 16'h111));
      ring_write(tile, ADDRESS_ENQ_COUNT, 16'h1000 + 16'(tile));
      ring_write(tile, ADDRESS_DEQ_COUNT, 16'hfffe - 16'(tile));
      ring_write(tile, ADDRESS_OCCUPANCY, 16'hffff);
      ring_write(tile, ADDRESS_CREDITS, 16'h0021);
      ring_write(tile, ADDRESS_ENTRIES, 16'h0000);
      ring_write(tile, unlisted, 16'hbeef);
      if (tile == 7)
        ring_write(tile, 4'hf, 16'h1234);
    end
    for (int tile = 0; tile < LINKS; tile++) begin
      ring_expect(tile, ADDRESS_SCRATCH, 16'ha500 + 16'(tile * 16'h111));
      ring_expect(tile, ADDRESS_ENQ_COUNT, 16'h1000 + 16'(tile));
      ring_expect(tile, ADDRESS_DEQ_COUNT, 16'hfffe - 16'(tile));
      ring_expect(tile, ADDRESS_OCCUPANCY, 0);
      ring_expect(tile, ADDRESS_CREDITS, 0);
      ring_expect(tile, ADDRESS_ENTRIES, 16'(entries));
      ring_expect(tile, 4'(6 + tile), 0);
    end
    ring_expect(7, 4'hf, 0);

    // accesses while one is in flight
    ring_settle();
    for (int k = 0; k < 4; k++)
      burst[k] = ring_send_raw(ring_request(k == 3, 4, k == 0 ? ADDRESS_SCRATCH : 4'(k), 16'h7700 + 16'(k)));
    ring_idle();
    if (burst[0].state != ACCESS_EXECUTED || burst[0].data !== 16'ha500 + 16'(4 * 16'h111))
      fail($sformatf("ring: access in flight ended as %s with %h", burst[0].state.name(), burst[0].data));
    for (int k = 1; k < 4; k++)
      if (burst[k].state != ACCESS_NOT_EXECUTED)
        fail($sformatf("ring: access %0d sent during one in flight ended as %s", k, burst[k].state.name()));

    // counters and occupancy under traffic
    send_low     = -4;
    send_high    = 30;
    auto_enqueue = 8'hff;
    enq_probability = 40;
    for (int i = 0; i < LINKS; i++) begin
      credit_period[i] = 3;
      credit_phase[i]  = i % 3;
    end
    for (int tile = 0; tile < LINKS; tile++) begin
      bit [15:0] value;
      ring_read(tile, ADDRESS_OCCUPANCY, value);
      ring_read(tile, ADDRESS_CREDITS, value);
      ring_write(tile, tile % 2 ? ADDRESS_ENQ_COUNT : ADDRESS_DEQ_COUNT, 16'h8000 + 16'(tile));
      ring_read(tile, ADDRESS_ENQ_COUNT, value);
      ring_read(tile, ADDRESS_DEQ_COUNT, value);
    end
    stop_traffic();
    wait_quiet();
    for (int tile = 0; tile < LINKS; tile++) begin
      bit [15:0] value;
      ring_read(tile, ADDRESS_ENQ_COUNT, value);
      ring_read(tile, ADDRESS_DEQ_COUNT, value);
      ring_read(tile, ADDRESS_OCCUPANCY, value);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Idle gaps before a descriptor reuses a slot
  // ---------------------------------------------------------------------------
  task automatic test_idle_gaps();
    int gaps[2][LINKS] = '{'{1, 2, 3, 50, 4, 5, 6, 7}, '{8, 9, 10, 11, 12, 13, 14, 30}};
    startup();
    for (int round = 0; round < 2; round++) begin
      int  start;
      bit  done[LINKS];
      for (int i = 0; i < LINKS; i++) begin
        void'(enqueue(i, 16'(random_word()), ts_now));
        done[i] = 0;
      end
      wait_quiet();
      credit_once = 8'hff;
      start = cycle + 1;
      tick();
      for (int step = 0; step < 80; step++) begin
        for (int i = 0; i < LINKS; i++)
          if (!done[i] && cycle + 1 == start + gaps[round][i]) begin
            void'(enqueue(i, 16'(random_word()), ts_now + 16'd100));
            credit_once[i] = 1;
            done[i]        = 1;
          end
        tick();
      end
      while (tags_out < 16 * (round + 1) && cycle < start + 400)
        tick();
      if (tags_out != 16 * (round + 1))
        fail($sformatf("idle_gaps: %0d tags left after round %0d", tags_out, round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Credits into empty tiles
  // ---------------------------------------------------------------------------
  task automatic test_credit_empty();
    descriptor_t low[LINKS];
    descriptor_t first[LINKS];
    int          start;
    startup();

    // four credits before any descriptor
    for (int k = 0; k < 4; k++) begin
      credit_once = 8'hff;
      tick(1 + k);
    end
    tick(20);
    for (int i = 0; i < LINKS; i++)
      for (int k = 0; k < 8; k++)
        void'(enqueue(i, 16'(random_word()), ts_now + 16'd100));
    start = cycle;
    while (tags_out < 32 && cycle < start + 300)
      tick();
    tick(10);
    if (tags_out != 32)
      fail($sformatf("credit_empty: %0d tags for 32 credits", tags_out));
    for (int k = 0; k < 4; k++) begin
      credit_once = 8'hff;
      tick(2);
    end
    tick(20);
    if (tags_out != 64)
      fail($sformatf("credit_empty: %0d tags after credits every two cycles", tags_out));

    // one credit with ranks 10 to 50 waiting, then a rank 1 entry
    for (int i = 0; i < LINKS; i++)
      for (int rank = 50; rank >= 10; rank -= 10)
        first[i] = enqueue(i, 16'(rank), ts_now);
    wait_quiet();
    credit_once = 8'hff;
    tick(20);
    for (int i = 0; i < LINKS; i++) begin
      if (last_tag_value[i] !== first[i].tag)
        fail($sformatf("credit_empty: link %0d sent %h first, not rank 10", i, last_tag_value[i]));
      low[i] = enqueue(i, 16'd1, ts_now);
    end
    wait_quiet();
    credit_once = 8'hff;
    tick(20);
    for (int i = 0; i < LINKS; i++)
      if (last_tag_value[i] !== low[i].tag)
        fail($sformatf("credit_empty: link %0d sent %h second, not rank 1", i, last_tag_value[i]));
  endtask

  // ---------------------------------------------------------------------------
  // Equal ranks at full rate
  // ---------------------------------------------------------------------------
  task automatic test_equal_ranks();
    startup();
    rank_fixed   = 1;
    rank_value   = 16'h0440;
    send_low     = -2;
    send_high    = 0;
    auto_enqueue = 8'hff;
    while (min_occupancy() < entries - 4 && cycle < 1000)
      tick();
    for (int i = 0; i < LINKS; i++) begin
      credit_period[i] = 2;
      credit_phase[i]  = i % 2;
    end
    tick(1200);
    $display("FIGURE equal_rank_wait_max %0d", wait_max);
    stop_traffic();
    tick(20);
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors that wait longer than half the time range
  // ---------------------------------------------------------------------------
  task automatic test_long_wait();
    bit [15:0]   start_ts;
    descriptor_t held[LINKS];
    descriptor_t late[LINKS];
    startup();
    start_ts = ts_now;

    // tiles full of descriptors due in 0x4000 ticks
    for (int i = 0; i < LINKS; i++)
      for (int k = 0; k < entries; k++)
        void'(enqueue(i, 16'hf000 + 16'(k), start_ts + 16'h4000));
    tick(entries + 30);
    for (int i = 0; i < LINKS; i++) begin
      held[i] = enqueue(i, 16'd5, ts_now);
      late[i] = enqueue(i, 16'd6, ts_now + 16'h0100);
    end
    tick(12);
    for (int i = 0; i < LINKS; i++) begin
      bit found;
      found = 0;
      foreach (model.enq_links[i].fifo_data[k])
        found |= model.enq_links[i].fifo_data[k].tag == held[i].tag;
      if (!found)
        fail($sformatf("long_wait: descriptor %h is not held in the FIFO of link %0d", held[i].tag, i));
    end

    // The stamp moves 0x9000 ahead. The fillers become due, the held
    // descriptor stays due by its sticky bit alone, and the late one is
    // 0x8f00 behind, so not due.
    ts_jump       = 1;
    ts_jump_value = ts_now + 16'h9000;
    tick(10);
    for (int i = 0; i < LINKS; i++) begin
      credit_period[i] = 2;
      credit_phase[i]  = i % 2;
    end
    tick(80);
    for (int i = 0; i < LINKS; i++) begin
      if (tag_reserved[i][held[i].tag])
        fail($sformatf("long_wait: held descriptor %h on link %0d did not leave", held[i].tag, i));
      if (!tag_live[i][late[i].tag])
        fail($sformatf("long_wait: descriptor %h on link %0d left before it was due", late[i].tag, i));
    end

    // Another 0x7000 brings the stamp back below every send time. The
    // fillers in the tiles stay eligible.
    ts_jump       = 1;
    ts_jump_value = ts_now + 16'h7000;
    tick(60);
    for (int i = 0; i < LINKS; i++)
      if (!tag_live[i][late[i].tag])
        fail($sformatf("long_wait: descriptor %h on link %0d left before it was due", late[i].tag, i));

    // the late descriptor becomes due when the stamp reaches its send time
    ts_jump       = 1;
    ts_jump_value = late[0].send;
    tick(entries + 60);
    stop_traffic();
    tick(20);
    for (int i = 0; i < LINKS; i++)
      if (tag_reserved[i][late[i].tag])
        fail($sformatf("long_wait: descriptor %h on link %0d did not leave", late[i].tag, i));
  endtask

  // ---------------------------------------------------------------------------
  // Credit corner cases
  // ---------------------------------------------------------------------------
  task automatic test_credit_edges();
    credit_while_not_ready = 8'hff;
    credit_on_rise         = 8'h0f;
    startup();
    credit_while_not_ready = 0;
    credit_on_rise         = 0;
    ring_expect(0, ADDRESS_CREDITS, 1);
    ring_expect(4, ADDRESS_CREDITS, 0);

    // credits at both phases against a stream of extractions
    for (int i = 0; i < LINKS; i++)
      for (int k = 0; k < 30; k++)
        void'(enqueue(i, 16'(random_word()), ts_now));
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < LINKS; i++) begin
        credit_period[i] = 2 + round % 3;
        credit_phase[i]  = (i + round) % credit_period[i];
      end
      tick(24);
    end
    stop_traffic();
    tick(40);
    for (int i = 0; i < LINKS; i++)
      if (model.registers[i].credit_with_extract == 0)
        fail($sformatf("credit_edges: no credit met an extraction in tile %0d", i));

    // The count saturates at 63. The bench goes past the egress limit of 63
    // credits here on purpose, and expects 63 tags for 70 credits.
    credit_over_limit = 1;
    for (int k = 0; k < 70; k++) begin
      credit_once = 8'hff;
      tick();
    end
    credit_over_limit = 0;
    tick(10);
    ring_expect(2, ADDRESS_CREDITS, 63);
    for (int i = 0; i < LINKS; i++)
      for (int k = 0; k < 70; k++)
        void'(enqueue(i, 16'(random_word()), ts_now));
    tick(240);
    ring_expect(5, ADDRESS_CREDITS, 0);
    ring_expect(5, ADDRESS_OCCUPANCY, 16'd7);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------
  task automatic test_random();
    startup();
    ring_background = 1;
    for (int segment = 0; segment < 24; segment++) begin
      rank_fixed      = random_range(0, 3) == 0;
      rank_value      = 16'(random_range(0, 3));
      send_low        = -random_range(0, 40);
      send_high       = random_range(0, 200);
      enq_probability = random_range(20, 100);
      credit_probability = random_range(30, 100);
      auto_enqueue    = 8'(random_word());
      ts_step         = random_range(0, 3);
      for (int i = 0; i < LINKS; i++) begin
        credit_period[i] = random_range(0, 4);
        credit_phase[i]  = credit_period[i] != 0 ? random_range(0, credit_period[i] - 1) : 0;
      end
      if (random_range(0, 5) == 0) begin
        ts_jump       = 1;
        ts_jump_value = ts_now + 16'(random_word());
      end
      if (seed % 2 == 0 && segment == 12)
        core_reset(random_range(1, 8));
      tick(random_range(40, 140));
    end
    stop_traffic();
    ring_idle();
    tick(40);
  endtask

  // ---------------------------------------------------------------------------
  // Runner-ups of the comparator tree
  // ---------------------------------------------------------------------------
  // Each pass fills every tile in slot order and makes the groups of slots due
  // one after another. With credits banked, every extraction hits the
  // selection in flight, which must then take the runner-up of that group.
  bit [15:0] sweep_rank[LINKS][160];

  task automatic sweep_pass(string name, int group_size, int spacing);
    descriptor_t data;
    bit [11:0]   tags[LINKS][160];
    bit [15:0]   start_ts;
    int          expected;
    int          stop;

    // fill in slot order
    start_ts = ts_now + 16'd240;
    for (int i = 0; i < LINKS; i++)
      for (int slot = 0; slot < entries; slot++) begin
        data = enqueue(i, sweep_rank[i][slot], start_ts + 16'(spacing * (slot / group_size)));
        tags[i][slot] = data.tag;
      end
    expected = tags_out + LINKS * entries;
    tick(entries + 40);
    for (int i = 0; i < LINKS; i++)
      for (int slot = 0; slot < entries; slot++)
        if (tile_slot_of(model.tiles[i], tags[i][slot]) != slot) begin
          fail($sformatf("group_sweep: %s descriptor %0d of link %0d is not in its slot", name, slot, i));
          break;
        end

    // groups in turn
    stop = cycle + 240 + spacing * (entries / group_size) + 60;
    while (tags_out < expected && cycle < stop)
      tick();
    if (tags_out != expected)
      fail($sformatf("group_sweep: %s pass left %0d descriptors", name, expected - tags_out));
    tick(4);
  endtask

  task automatic test_group_sweep();
    int role[LINKS][160];
    int order[4];

    startup();
    ts_step            = 1;
    ts_jump            = 0;
    credit_probability = 100;
    for (int i = 0; i < LINKS; i++) begin
      credit_period[i] = 2;
      credit_phase[i]  = i % 2;
    end

    // Random order of the leaves of every group of four
    for (int i = 0; i < LINKS; i++)
      for (int quad = 0; quad < entries / 4; quad++) begin
        order = '{0, 1, 2, 3};
        for (int k = 3; k > 0; k--) begin
          int pick;
          int kept;
          pick        = random_range(0, k);
          kept        = order[k];
          order[k]    = order[pick];
          order[pick] = kept;
        end
        for (int k = 0; k < 4; k++)
          role[i][4 * quad + order[k]] = k;
      end

    // Groups of four, random ranks. The leaf of role 1 holds the lowest rank,
    // so that the leaves of roles 0, 2 and 3 are each a runner-up here.
    for (int i = 0; i < LINKS; i++)
      for (int quad = 0; quad < entries / 4; quad++) begin
        bit [15:0] value[4];
        int        next;
        foreach (value[k])
          value[k] = 16'(random_word());
        value.sort();
        next = 1;
        for (int k = 0; k < 4; k++)
          if (role[i][4 * quad + k] == 1)
            sweep_rank[i][4 * quad + k] = value[0];
          else
            sweep_rank[i][4 * quad + k] = value[next++];
      end
    sweep_pass("four", 4, 14);

    // Groups of eight, ranks 0xfff8 to 0xffff in the order L0 L1 U0 L2 U1 U2
    // L3 U3 (lower and upper group of four, by role). Each runner-up then
    // meets the best of the other group one rank below it, and a cleared rank
    // bit from 3 up turns the comparison. The second pass reverses the roles,
    // so every leaf is a runner-up in one of the two.
    for (int pass = 0; pass < 2; pass++) begin
      int position[2][4] = '{'{0, 1, 3, 6}, '{2, 4, 5, 7}};
      for (int i = 0; i < LINKS; i++)
        for (int slot = 0; slot < entries; slot++) begin
          int leaf_role;
          leaf_role = pass == 0 ? role[i][slot] : 3 - role[i][slot];
          sweep_rank[i][slot] = 16'hfff8 + 16'(position[(slot / 4) % 2][leaf_role]);
        end
      sweep_pass(pass == 0 ? "eight" : "eight reversed", 8, 22);
    end
    stop_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Credit overflow flag
  // ---------------------------------------------------------------------------
  // Credits past the egress limit into tiles that hold no descriptor
  task automatic overflow_tiles(bit [7:0] links);
    credit_past_limit = links;
    for (int k = 0; k <= CREDIT_LIMIT + 1; k++) begin
      credit_once = links;
      tick();
    end
    credit_past_limit = 0;
    tick(8);
    for (int i = 0; i < LINKS; i++)
      if (links[i] && (model.registers[i].state.errors_unknown || !model.registers[i].state.errors))
        fail($sformatf("errors: no credit dropped at the limit in tile %0d", i));
  endtask

  task automatic expect_errors(bit [7:0] links);
    for (int tile = 0; tile < LINKS; tile++)
      ring_expect(tile, ADDRESS_ERRORS, 16'(links[tile]));
  endtask

  // Rising ring_clk edges from the last rise of deq_credit_ready to the one
  // that takes the word of the ring cycle
  function automatic int ring_edges_after_rise(int ring_cycle);
    int edges;
    edges = 0;
    for (int k = ring_cycle; k >= 0 && ring_edge_time[k] > credit_ready_rise_time; k--)
      edges++;
    return edges;
  endfunction

  task automatic test_errors_ring();
    bit [7:0] links;
    links = 8'b0010_0100;
    startup();
    expect_errors(0);

    // Set in two tiles, seen at address 0x6 only
    overflow_tiles(links);
    expect_errors(links);
    for (int tile = 0; tile < LINKS; tile++) begin
      ring_expect(tile, 4'h7, 0);
      ring_expect(tile, 4'he, 0);
    end
    ring_expect(5, ADDRESS_CREDITS, 16'(CREDIT_LIMIT));

    // Writes with bit 0 low leave the flag
    ring_write(5, ADDRESS_ERRORS, 16'hfffe);
    ring_write(2, ADDRESS_ERRORS, 16'h0000);
    ring_write(5, 4'he, 16'hffff);
    expect_errors(links);

    // Clearing writes, one tile at a time
    ring_write(5, ADDRESS_ERRORS, 16'h0001);
    expect_errors(8'b0000_0100);
    ring_write(2, ADDRESS_ERRORS, 16'hffff);
    expect_errors(0);

    // Set again at the limit
    overflow_tiles(8'b0000_0100);
    expect_errors(8'b0000_0100);
    ring_write(2, ADDRESS_ERRORS, 16'h0001);
    expect_errors(0);
  endtask

  task automatic test_errors_extract();
    bit started[LINKS];
    int lifts[LINKS];
    int meets[LINKS];
    startup();
    for (int i = 0; i < LINKS; i++) begin
      started[i] = 0;
      lifts[i]   = 0;
      meets[i]   = 0;
      for (int k = 0; k < 100; k++)
        void'(enqueue(i, 16'(random_word()), ts_now));
    end
    wait_quiet();
    tick(8);

    // A credit sent now reaches the tile's input register three cycles on,
    // when the tile is in the other phase. Credits for phase-0 cycles each
    // meet an extraction. The first of them finds a count of zero and the
    // credits for phase-1 cycles lift the count to the limit, so the rest
    // meet extractions at 63.
    credit_past_limit = 8'hff;
    for (int k = 0; k < 2 * (CREDIT_LIMIT + 24); k++) begin
      for (int i = 0; i < LINKS; i++) begin
        if (model.tiles[i].phase) begin
          credit_once[i] = 1;
          started[i]     = 1;
        end else if (started[i] && lifts[i] < CREDIT_LIMIT - 1) begin
          credit_once[i] = 1;
          lifts[i]++;
        end
      end
      tick();
    end
    credit_past_limit = 0;
    tick(20);

    for (int i = 0; i < LINKS; i++)
      if (model.registers[i].limit_with_extract < 16)
        fail($sformatf("errors_extract: %0d credits met an extraction at 63 in tile %0d",
                       model.registers[i].limit_with_extract, i));
    expect_errors(0);
    wait_quiet();
    tick(200);
    expect_errors(0);
  endtask

  task automatic test_errors_resets();
    bit [7:0] links;
    links = 8'b1000_0010;
    startup();
    overflow_tiles(links);
    expect_errors(links);

    // traffic with background accesses of every register
    send_low        = -8;
    send_high       = 40;
    auto_enqueue    = 8'hff;
    ring_background = 1;
    for (int i = 0; i < LINKS; i++) begin
      credit_period[i] = 2;
      credit_phase[i]  = i % 2;
    end
    tick(150);

    // ring reset alone
    ring_reset_hold = 3;
    tick(120);
    ring_idle();
    expect_errors(links);

    // core reset alone
    ring_background = 1;
    tick(100);
    core_reset(30);
    tick(150);
    ring_idle();
    expect_errors(0);
    stop_traffic();
    wait_quiet();
  endtask

  task automatic test_errors_first_access();
    ring_operation operation;
    ring_access    early;
    ring_access    first;
    int            edges;
    int            tile;

    startup();
    for (int round = 0; round < 3; round++) begin
      tile = 6 - 3 * round;

      // core reset, with the read repeated until the core is ready
      overflow_tiles(8'(1 << tile));
      ring_expect(tile, ADDRESS_ERRORS, 1);
      ring_settle();
      rst_n_request  = 0;
      tick(20 + 7 * round);
      credit_on_rise = 8'(1 << tile);
      operation      = ring_start(0, tile, ADDRESS_ERRORS, 16'hffff);
      rst_n_request  = 1;
      ring_wait(operation);
      credit_on_rise = 0;
      // deq_credit_ready and the core-ready level rise at one clk edge, and
      // the ring side sees the level two ring edges later, so the word taken
      // at the third ring edge is the first that can execute.
      edges = ring_edges_after_rise(operation.attempt.take_ring_cycle);
      if (operation.data !== 16'h0000)
        fail($sformatf("errors_first_access: ERRORS of tile %0d read %h after a core reset", tile, operation.data));
      if (edges != 3)
        fail($sformatf("errors_first_access: read executed at ring edge %0d after the core became ready, not 3",
                       edges));
      if (last_credit_cycle[tile] != credit_ready_rise_cycle)
        fail($sformatf("errors_first_access: credit of link %0d taken in cycle %0d, not %0d", tile,
                       last_credit_cycle[tile], credit_ready_rise_cycle));
      ring_expect(tile, ADDRESS_CREDITS, 1);

      // ring reset, with a word in the last ignored ring cycle and one in the first taken
      overflow_tiles(8'(1 << tile));
      ring_expect(tile, ADDRESS_ERRORS, 1);
      ring_settle();
      ring_reset_hold = 1 + round;
      for (int k = 0; k < ring_reset_hold + 1; k++)
        ring_raw.push_back(null);
      early = ring_send_raw(ring_request(1, tile, ADDRESS_ERRORS, 16'h0001));
      first = ring_send_raw(ring_request(round == 2, tile, ADDRESS_ERRORS, round == 2 ? 16'h0001 : 16'h0000));
      ring_idle();
      if (early.state != ACCESS_IGNORED)
        fail($sformatf("errors_first_access: word before the first ring cycle ended as %s", early.state.name()));
      if (first.state != ACCESS_EXECUTED)
        fail($sformatf("errors_first_access: word in the first ring cycle ended as %s", first.state.name()));
      else if (round != 2 && first.data !== 16'h0001)
        fail($sformatf("errors_first_access: ERRORS of tile %0d read %h after a ring reset", tile, first.data));
      ring_expect(tile, ADDRESS_ERRORS, round == 2 ? 16'h0000 : 16'h0001);
    end
  endtask

  task automatic test_errors_reset_write();
    ring_access access;
    int         trip;
    int         start;
    int         last_delay;
    int         delay;
    int         reset_length;
    realtime    reset_time;
    realtime    reply_time;
    int         executed;
    int         not_executed;
    int         before_reset;
    int         kept;
    int         cleared;
    int         tile;
    bit [15:0]  value;

    startup();

    // ring cycles from a write to its executed reply
    overflow_tiles(8'h01);
    ring_settle();
    access = ring_send_raw(ring_request(1, 0, ADDRESS_ERRORS, 16'h0001));
    start  = ring.ring_cycle;
    while (access.state != ACCESS_EXECUTED && ring.ring_cycle < start + 40)
      tick();
    trip = ring.ring_cycle - start;
    $display("clearing write answered after %0d ring cycles", trip);
    if (access.state != ACCESS_EXECUTED) begin
      fail($sformatf("errors_reset_write: clearing write ended as %s", access.state.name()));
      return;
    end
    ring_expect(0, ADDRESS_ERRORS, 0);

    // core reset during the write
    // The delay is in clk cycles and runs past the reply at any clock ratio,
    // so that the sweep crosses the point where the write completes first.
    // The reset is held long enough for the ring side to see it, as the ring
    // model judges an executed reply only against such a reset.
    last_delay   = (trip + 2) * (clk_per_ring + 1);
    reset_length = 5 * clk_per_ring > 40 ? 5 * clk_per_ring : 40;
    executed     = 0;
    not_executed = 0;
    before_reset = 0;
    for (int k = 0; k < 10; k++) begin
      delay = k * last_delay / 9;
      tile  = k % LINKS;
      overflow_tiles(8'(1 << tile));
      ring_settle();
      access             = ring_send_raw(ring_request(1, tile, ADDRESS_ERRORS, 16'h0001));
      ring_watched       = access;
      ring_watched_reply = -1;
      ring_wait_cycles(1);
      tick(delay);
      rst_n_request = 0;
      tick();
      reset_time = $realtime;
      tick(reset_length - 1);
      rst_n_request = 1;
      ring_idle();
      ring_watched = null;

      if (!(access.state inside {ACCESS_EXECUTED, ACCESS_NOT_EXECUTED})) begin
        fail($sformatf("errors_reset_write: write before a core reset %0d cycles on ended as %s",
                       delay, access.state.name()));
      end else begin
        reply_time = ring_edge_time[ring_watched_reply - 1];
        if (access.state == ACCESS_EXECUTED)
          executed++;
        else
          not_executed++;
        if (reply_time < reset_time)
          before_reset++;
        if (access.state == ACCESS_NOT_EXECUTED && reply_time <= reset_time)
          fail($sformatf("errors_reset_write: not-executed reply %0d ps before a core reset %0d cycles after the write",
                         $rtoi(reset_time - reply_time), delay));

        // A reset can end an access but never speed it up, so an executed
        // reply takes the whole trip, less a ring cycle for the crossings.
        if (access.state == ACCESS_EXECUTED && ring_watched_reply - access.take_ring_cycle < trip - 2)
          fail($sformatf("errors_reset_write: executed reply %0d ring cycles after a write with a core reset %0d cycles on",
                         ring_watched_reply - access.take_ring_cycle, delay));
      end
      ring_expect(tile, ADDRESS_ERRORS, 0);
      overflow_tiles(8'(1 << tile));
      ring_expect(tile, ADDRESS_ERRORS, 1);
      ring_write(tile, ADDRESS_ERRORS, 16'h0001);
      ring_expect(tile, ADDRESS_ERRORS, 0);
    end
    $display("core reset during a clearing write: %0d executed, %0d not executed, %0d replies before the reset",
             executed, not_executed, before_reset);
    if (before_reset == 0 || before_reset == 10)
      fail($sformatf("errors_reset_write: resets 0 to %0d cycles after the write do not span its reply",
                     last_delay));

    // ring reset during the write
    // The trip varies by a ring cycle with the clock phase, so the last delay
    // can meet the reply. A reply that leaves before the ring side takes the
    // reset stands, and the ring model fails any later one.
    last_delay = trip > 5 ? trip - 5 : 0;
    kept       = 0;
    cleared    = 0;
    executed   = 0;
    for (int k = 0; k < 5; k++) begin
      delay = k * last_delay / 4;
      tile  = (3 * k) % LINKS;
      overflow_tiles(8'(1 << tile));
      ring_settle();
      access = ring_send_raw(ring_request(1, tile, ADDRESS_ERRORS, 16'h0001));
      ring_wait_cycles(1 + delay);
      ring_reset_hold = 2;
      ring_idle();
      if (access.state == ACCESS_EXECUTED) begin
        executed++;
        ring_expect(tile, ADDRESS_ERRORS, 0);
      end else if (access.state == ACCESS_LOST) begin
        ring_read(tile, ADDRESS_ERRORS, value);
        if (value == 16'h0000)
          cleared++;
        else
          kept++;
      end else begin
        fail($sformatf("errors_reset_write: write before a ring reset %0d ring cycles on ended as %s",
                       delay, access.state.name()));
      end
      overflow_tiles(8'(1 << tile));
      ring_expect(tile, ADDRESS_ERRORS, 1);
      ring_write(tile, ADDRESS_ERRORS, 16'h0001);
      ring_expect(tile, ADDRESS_ERRORS, 0);
    end
    $display("ring reset during a clearing write: %0d kept, %0d cleared, %0d executed", kept, cleared, executed);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  function automatic void finish_run();
    ring_background = 0;
    if (ring != null)
      $display("ring: %0d executed, %0d not executed, %0d lost", ring.executed, ring.not_executed, ring.lost);
    $display("cycles %0d, descriptors %0d, tags %0d", cycle, transfers, tags_out);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %s", failures, test_name);
    $finish;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "latency":      test_latency();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "ring":         test_ring();
      "idle_gaps":    test_idle_gaps();
      "credit_empty": test_credit_empty();
      "equal_ranks":  test_equal_ranks();
      "long_wait":    test_long_wait();
      "credit_edges": test_credit_edges();
      "random":       test_random();
      "group_sweep":  test_group_sweep();
      "errors_ring":         test_errors_ring();
      "errors_extract":      test_errors_extract();
      "errors_resets":       test_errors_resets();
      "errors_first_access": test_errors_first_access();
      "errors_reset_write":  test_errors_reset_write();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    #3;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    model = new(128, 0);
    ring  = new(model, clk_per_ring);
    for (int i = 0; i < LINKS; i++) begin
      next_tag[i]            = 12'(i * 512);
      credit_period[i]       = 0;
      credit_phase[i]        = 0;
      credits_outstanding[i] = 0;
      last_tag_value[i]      = 0;
    end
    $display("test %s, seed %0d, clk %0d ps, ring_clk %0d ps", test_name, seed, clk_period_ps, ring_period_ps);

    // A run may list several tests, separated by commas
    begin
      int start;
      start = 0;
      for (int k = 0; k <= test_name.len(); k++)
        if (k == test_name.len() || test_name[k] == ",") begin
          run_test(test_name.substr(start, k - 1));
          start = k + 1;
        end
    end

    ring_idle();
    tick(20);
    finish_run();
  end

endmodule

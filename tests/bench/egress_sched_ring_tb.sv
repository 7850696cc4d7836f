// =============================================================================
// egress_sched_ring_tb.sv  Ring port replies under streams and core resets
// =============================================================================
module egress_sched_ring_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LINKS = 8;

  // Register addresses of a tile
  localparam bit [3:0] OCCUPANCY = 4'h0;
  localparam bit [3:0] CREDITS   = 4'h1;
  localparam bit [3:0] ENQ_COUNT = 4'h2;
  localparam bit [3:0] DEQ_COUNT = 4'h3;
  localparam bit [3:0] SCRATCH   = 4'h4;
  localparam bit [3:0] ENTRIES   = 4'h5;
  localparam bit [3:0] ERRORS    = 4'h6;

  localparam bit [3:0] RW_REGISTERS [4] = '{ENQ_COUNT, DEQ_COUNT, SCRATCH, ERRORS};

  // Reply words
  localparam bit [1:0]  EXECUTED      = 2'b01;
  localparam bit [1:0]  NOT_EXECUTED  = 2'b10;
  localparam int        REPLY_CYCLES  = 8;
  localparam int        ACCESS_CYCLES = 10;
  localparam bit [15:0] ENTRIES_VALUE = 16'd160;

  // Requesters
  localparam int IDLE   = 0;
  localparam int STREAM = 1;
  localparam int ONE    = 2;
  localparam int GENTLE = 3;

  // Outcomes of a word
  localparam int REFUSED = 0;
  localparam int DONE    = 1;
  localparam int ENDED   = 2;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic         clk = 0;
  logic         rst_n = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic [15:0]  ts_now = 16'h0400;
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
  // Run settings and clocks
  // ===========================================================================
  string test_name          = "stream";
  int    seed               = 1;
  real   period_ns          = 0.833;
  int    clk_period_ps;
  int    ring_half_ps       = 2500;
  int    ring_first_rise_ps = 2500;
  bit    ring_running       = 1;
  bit    ring_stopped       = 0;
  int    ring_cycle         = 0;
  int    errors             = 0;

  task automatic core_clock();
    forever begin
      #(clk_period_ps / 2) clk = 1;
      #(clk_period_ps - clk_period_ps / 2) clk = 0;
    end
  endtask

  // A stopped ring clock rests low and starts again with a low half period
  task automatic ring_clock();
    #(ring_first_rise_ps - ring_half_ps);
    forever begin
      if (!ring_running) begin
        ring_stopped = 1;
        wait (ring_running);
        ring_stopped = 0;
      end
      #(ring_half_ps) ring_clk = 1;
      #(ring_half_ps) ring_clk = 0;
    end
  endtask

  always @(posedge ring_clk)
    ring_cycle++;

  task automatic stop_ring_clock();
    ring_running = 0;
    wait (ring_stopped);
  endtask

  // The run stops with a failure if it has not ended in 150 us
  initial begin
    #150_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("FAIL %0t ps ring cycle %0d: %s", $time, ring_cycle, text);
  endfunction

  // ===========================================================================
  // Register model
  // ===========================================================================
  bit [15:0] registers [LINKS][16];

  function automatic void reset_registers();
    foreach (registers[t, a])
      registers[t][a] = a == int'(ENTRIES) ? ENTRIES_VALUE : 16'h0000;
  endfunction

  function automatic void write_register(int tile, bit [3:0] address, bit [15:0] data);
    if (address == ENQ_COUNT || address == DEQ_COUNT || address == SCRATCH)
      registers[tile][address] = data;
  endfunction

  function automatic bit [31:0] request_word(bit write, int tile, bit [3:0] address, bit [15:0] data);
    return {write, 3'(tile), address, 8'h00, data};
  endfunction

  // ===========================================================================
  // Requests, words and accesses
  // ===========================================================================
  typedef struct {
    bit [31:0] word;
    int        queued;
    int        next_send;
    bit        waiting;
    int        words;
  } request_t;

  request_t queue [$];
  int       requester   = IDLE;
  bit       refill      = 0;
  bit       reads_only  = 0;
  int       next_slot   = -1000;
  int       stall_limit = 100;
  int       longest     = 0;

  typedef struct {
    bit [31:0] word;
    int        cycle;
    bit [15:0] expected;
  } word_t;

  word_t pending [$];
  word_t access;
  bit    access_open    = 0;
  bit    monitor_on     = 0;
  bit    previous_reply = 0;
  bit    spacing_check  = 0;
  int    reset_fall     = -1000;
  int    recovery_from  = -1;
  int    last_access    = -1000;
  bit    last_executed  = 0;

  // Counts
  int words_sent      = 0;
  int executed        = 0;
  int refused         = 0;
  int refused_late    = 0;
  int ended_by_reset  = 0;
  int executed_early  = 0;
  int executed_window = 0;
  int reset_hits      = 0;
  int accesses        = 0;
  int last_hit_fall   = -1000;

  // ===========================================================================
  // Reply checks
  // ===========================================================================
  function automatic bit echoes(bit [31:0] reply, bit [31:0] word);
    return reply[31:24] == word[31:24] && reply[21:16] == 6'd0;
  endfunction

  function automatic bit is_refusal(bit [31:0] reply, word_t sent);
    return echoes(reply, sent.word) && reply[23:22] == NOT_EXECUTED && reply[15:0] == sent.word[15:0];
  endfunction

  // A core reset ends the access of a word sent up to two ring cycles after the
  // fall of rst_n whose executed reply was not due before the fall
  function automatic bit reset_affects(word_t started);
    return started.cycle <= reset_fall + 2 && started.cycle + REPLY_CYCLES > reset_fall;
  endfunction

  function automatic void note_reset_hit();
    if (last_hit_fall != reset_fall) begin
      last_hit_fall = reset_fall;
      reset_hits++;
    end
  endfunction

  function automatic void close_access(int outcome, int r);
    access_open   = 0;
    last_executed = outcome == DONE;
    if (reset_affects(access))
      note_reset_hit();

    // Ring cycles from a core reset to the next executed access do not count
    // towards an access's wait
    if (outcome == DONE && recovery_from >= 0) begin
      foreach (queue[i])
        queue[i].queued += r - recovery_from;
      recovery_from = -1;
    end
    if (outcome == DONE && access.word[31] && reset_fall < access.cycle)
      write_register(int'(access.word[30:28]), access.word[27:24], access.word[15:0]);
    report_outcome(access.word, outcome, r);
  endfunction

  function automatic void open_access(word_t started);
    if (access_open) begin
      fail($sformatf("word %h of ring cycle %0d got no reply while the access of %h from ring cycle %0d is open",
                     started.word, started.cycle, access.word, access.cycle));
      report_outcome(started.word, ENDED, ring_cycle);
      return;
    end
    if (spacing_check && last_executed && reset_fall < last_access && started.cycle != last_access + ACCESS_CYCLES)
      fail($sformatf("access %h starts in ring cycle %0d, %0d after the one before",
                     started.word, started.cycle, started.cycle - last_access));
    access      = started;
    access_open = 1;
    accesses++;
    last_access = started.cycle;
    next_slot   = started.cycle + ACCESS_CYCLES;
    if (reset_affects(started))
      note_reset_hit();
  endfunction

  task automatic check_reply();
    int        r     = ring_cycle;
    bit        valid = ring_out_valid === 1'b1;
    bit [31:0] reply = ring_out_data;
    bit        taken = 0;
    int        k     = -1;

    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid is unknown");

    // The open access: executed in the eighth ring cycle, or ended by a core reset
    if (valid && access_open && echoes(reply, access.word)) begin
      if (reply[23:22] == EXECUTED && r == access.cycle + REPLY_CYCLES) begin
        if (reply[15:0] !== (access.word[31] ? access.word[15:0] : access.expected))
          fail($sformatf("access %h replied %h, expected data %h", access.word, reply,
                         access.word[31] ? access.word[15:0] : access.expected));
        executed++;
        if (reset_affects(access)) begin
          if (r < reset_fall + 3) begin
            executed_early++;
            $display("note: access %h of ring cycle %0d executed in ring cycle %0d, rst_n fell in ring cycle %0d",
                     access.word, access.cycle, r, reset_fall);
          end else
            executed_window++;
        end
        taken = 1;
        close_access(DONE, r);
      end else if (reply[23:22] == NOT_EXECUTED && reply[15:0] == access.word[15:0] && reset_affects(access) &&
                   (r == reset_fall + 3 || r == reset_fall + 4)) begin
        ended_by_reset++;
        taken = 1;
        close_access(ENDED, r);
      end
    end

    // Refusals, oldest word first, at most one ring cycle late
    if (valid && !taken) begin
      if (pending.size() > 0 && is_refusal(reply, pending[0]) &&
          (pending[0].cycle == r - 1 || (pending[0].cycle == r - 2 && previous_reply)))
        k = 0;
      else if (pending.size() > 1 && pending[1].cycle == r - 1 && is_refusal(reply, pending[1]))
        k = 1;
      else if (pending.size() > 0 && pending[0].cycle == r - 2 && is_refusal(reply, pending[0])) begin
        fail($sformatf("word %h of ring cycle %0d refused one ring cycle late after a ring cycle without a reply",
                       pending[0].word, pending[0].cycle));
        k = 0;
      end
      if (k >= 0) begin
        if (pending[k].cycle == r - 2)
          refused_late++;
        refused++;
        taken = 1;
        report_outcome(pending[k].word, REFUSED, r);
        pending.delete(k);
      end
    end
    if (valid && !taken)
      fail($sformatf("reply %h answers no word", reply));

    // A word with no reply in the two ring cycles after it started an access
    while (pending.size() > 0 && pending[0].cycle <= r - 2) begin
      open_access(pending[0]);
      void'(pending.pop_front());
    end

    if (access_open) begin
      if (reset_affects(access)) begin
        if (r >= reset_fall + 4 && r >= access.cycle + 2) begin
          fail($sformatf("access %h of ring cycle %0d still open in the fourth ring cycle after rst_n fell in ring cycle %0d",
                         access.word, access.cycle, reset_fall));
          close_access(ENDED, r);
        end
      end else if (r >= access.cycle + REPLY_CYCLES) begin
        fail($sformatf("access %h of ring cycle %0d has no executed reply in ring cycle %0d",
                       access.word, access.cycle, access.cycle + REPLY_CYCLES));
        close_access(ENDED, r);
      end
    end

    previous_reply = valid;
  endtask

  // ===========================================================================
  // Requesters
  // ===========================================================================

  function automatic bit in_queue(int tile, bit [3:0] address);
    foreach (queue[i])
      if (queue[i].word[30:28] == 3'(tile) && queue[i].word[27:24] == address)
        return 1;
    return 0;
  endfunction

  function automatic void enqueue(bit [31:0] word);
    request_t entry;
    entry.word      = word;
    entry.queued    = ring_cycle;
    entry.next_send = ring_cycle;
    entry.waiting   = 0;
    entry.words     = 0;
    queue.push_back(entry);
  endfunction

  // A new access to a register that no queued access names: mostly reads of
  // any address, some writes of the RW registers and of unlisted addresses
  function automatic void enqueue_new();
    int       tile;
    bit [3:0] address;
    bit       write;
    do begin
      tile  = $urandom_range(LINKS - 1);
      write = !reads_only && $urandom_range(3) == 0;
      if (!write)
        address = 4'($urandom_range(15));
      else
        case ($urandom_range(5))
          0:       address = ERRORS;
          1:       address = 4'($urandom_range(15, 7));
          default: address = 4'($urandom_range(int'(SCRATCH), int'(ENQ_COUNT)));
        endcase
    end while (in_queue(tile, address));
    enqueue(request_word(write, tile, address, 16'($urandom)));
  endfunction

  function automatic void report_outcome(bit [31:0] word, int outcome, int r);
    int i;
    for (i = 0; i < queue.size(); i++)
      if (queue[i].word[31:24] == word[31:24])
        break;
    if (i == queue.size()) begin
      if (requester == STREAM || requester == GENTLE)
        fail($sformatf("outcome for %h, which no queued access sent", word));
      return;
    end
    if (outcome != DONE) begin
      queue[i].waiting   = 0;
      queue[i].next_send = requester == STREAM ? r + 2 : r + 1;
      return;
    end
    if (r - queue[i].queued > longest)
      longest = r - queue[i].queued;
    queue.delete(i);
    if (requester == GENTLE && queue.size() > 0)
      queue[0].next_send = r + 2;
    if (refill)
      enqueue_new();
  endfunction

  task automatic drive_word();
    int        r    = ring_cycle;
    int        pick = -1;
    word_t     sent;

    case (requester)
      // Each access goes again as soon as it may, the one ready longest first.
      // The word two ring cycles after an executed reply starts the next access,
      // and the longest waiting access is kept free for it: left to the order
      // of refusals, one access can stay locked into the refused cycles.
      STREAM: begin
        int oldest = 0;
        foreach (queue[i])
          if (queue[i].queued < queue[oldest].queued)
            oldest = i;
        foreach (queue[i])
          if (!queue[i].waiting && queue[i].next_send <= r && !(i == oldest && r >= next_slot - 3 && r < next_slot))
            if (pick < 0 || queue[i].next_send < queue[pick].next_send)
              pick = i;
        if (r == next_slot && !queue[oldest].waiting && queue[oldest].next_send <= r)
          pick = oldest;
      end
      ONE:
        if (queue.size() > 0)
          pick = 0;
      GENTLE:
        if (queue.size() > 0 && !queue[0].waiting && queue[0].next_send <= r)
          pick = 0;
      default: ;
    endcase

    if (requester == STREAM) begin
      if (pick < 0 && queue.size() > 0)
        fail("stream requester has no access ready to send");
      foreach (queue[i])
        if (r - queue[i].queued == stall_limit)
          fail($sformatf("access %h not executed %0d ring cycles after it was queued", queue[i].word, stall_limit));
    end

    if (pick < 0) begin
      ring_in_valid = 0;
      ring_in_data  = '0;
      return;
    end

    // A read carries the number of the word in its ignored data field, so that
    // every refusal names the word it answers
    if (!queue[pick].word[31])
      queue[pick].word[15:0] = 16'(words_sent);
    queue[pick].waiting = 1;
    queue[pick].words++;
    sent.word     = queue[pick].word;
    sent.cycle    = r;
    sent.expected = registers[sent.word[30:28]][sent.word[27:24]];
    ring_in_valid = 1;
    ring_in_data  = sent.word;
    pending.push_back(sent);
    words_sent++;
  endtask

  task automatic ring_port();
    forever begin
      @(negedge ring_clk);
      if (monitor_on)
        check_reply();
      drive_word();
    end
  endtask

  // Reads the queued registers one after the other
  task automatic gentle_reads(string when);
    int waited     = 0;
    refill         = 0;
    previous_reply = 0;
    monitor_on     = 1;
    requester      = GENTLE;
    while (queue.size() > 0 && waited < 40 * LINKS * 4) begin
      @(negedge ring_clk);
      waited++;
    end
    if (queue.size() > 0)
      fail($sformatf("%s: %0d reads not executed, the first %h after %0d words", when, queue.size(), queue[0].word, queue[0].words));
    drain();
    monitor_on = 0;
  endtask

  // Waits until every word has its reply and no access is open
  task automatic drain(int limit = 30);
    requester = IDLE;
    for (int n = 0; n < limit && (pending.size() > 0 || access_open); n++)
      @(negedge ring_clk);
    @(negedge ring_clk);
    if (pending.size() > 0 || access_open)
      fail($sformatf("%0d words without a reply and %0d access open after the requester stopped", pending.size(), access_open));
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Waits until the ring side takes words: the third rising edge after
  // ring_rst_n rises ends the first ring cycle whose word is taken
  task automatic ring_reset_release();
    ring_rst_n = 1;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (enq_ready !== 8'hff || deq_credit_ready !== 8'hff) begin
      @(negedge clk);
      if (++waited > 1000) begin
        fail("links not ready 1000 core cycles after the reset");
        break;
      end
    end
  endtask

  task automatic both_resets();
    rst_n      = 0;
    ring_rst_n = 0;
    reset_registers();
    repeat (20) @(negedge clk);
    rst_n = 1;
    ring_reset_release();
    wait_core_ready();
  endtask

  // A fall of rst_n on a rising edge of ring_clk would leave its ring cycle open
  // to either reading, so it moves one core cycle later
  task automatic core_reset_pulse(int length);
    @(negedge clk);
    while (($time - ring_first_rise_ps) % (2 * ring_half_ps) == 0)
      @(negedge clk);
    rst_n         = 0;
    reset_fall    = ring_cycle;
    recovery_from = ring_cycle;
    reset_registers();
    repeat (length) @(negedge clk);
    rst_n = 1;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  function automatic void summary(string name);
    $display("%s: %0d ring cycles, %0d words, %0d executed, %0d not executed (%0d one cycle late), %0d ended by a core reset, longest wait %0d ring cycles",
             name, ring_cycle, words_sent, executed, refused, refused_late, ended_by_reset, longest);
  endfunction

  // ---------------------------------------------------------------------------
  // Streams with a word in every ring cycle
  // ---------------------------------------------------------------------------
  task automatic test_stream();
    both_resets();
    queue.delete();
    enqueue(request_word(0, 2, ENTRIES, 16'h1102));
    enqueue(request_word(0, 5, ENTRIES, 16'h1105));
    enqueue(request_word(0, 6, ENTRIES, 16'h1106));
    enqueue(request_word(1, 0, SCRATCH, 16'hc0de));
    enqueue(request_word(0, 7, OCCUPANCY, 16'h2207));
    refill        = 1;
    spacing_check = 1;
    monitor_on    = 1;
    requester     = STREAM;
    wait_ring_cycles(420);
    drain();
    summary("stream");
    if (executed < 40)
      fail($sformatf("%0d accesses executed in 420 ring cycles with a word in each", executed));
  endtask

  task automatic test_stream_one();
    both_resets();
    queue.delete();
    enqueue(request_word(0, 5, ENTRIES, 16'h0505));
    refill        = 1;
    reads_only    = 1;
    spacing_check = 1;
    monitor_on    = 1;
    requester     = ONE;
    wait_ring_cycles(320);
    drain();
    summary("stream_one");
    if (executed < 30)
      fail($sformatf("%0d reads executed in 320 ring cycles with a word in each", executed));
  endtask

  // ---------------------------------------------------------------------------
  // Core resets in a stream
  // ---------------------------------------------------------------------------

  // Each fall of rst_n comes a number of ring cycles, plus a random part of
  // one, after an access is seen to start in the second ring cycle after its
  // word. Offsets five and six are left out: they can put the fall in the
  // cycle of the reply, where the next word may find the core-ready level
  // already low, and then the reset meets no access.
  task automatic test_stream_reset();
    int lengths [$]  = '{1, 2, 3, 5, 13, 20};
    int offsets [10] = '{0, 3, 7, 1, 4, 8, 2, 9, 4, 0};
    int seen;
    int waited;
    int delay_ps;
    repeat (4)
      lengths.push_back($urandom_range(1, 24));

    both_resets();
    queue.delete();
    enqueue(request_word(0, 2, ENTRIES, 16'h1102));
    enqueue(request_word(0, 5, ENTRIES, 16'h1105));
    enqueue(request_word(0, 6, ENTRIES, 16'h1106));
    enqueue(request_word(1, 0, SCRATCH, 16'ha000));
    enqueue(request_word(1, 4, SCRATCH, 16'ha004));
    refill        = 1;
    spacing_check = 1;
    stall_limit   = 150;
    monitor_on    = 1;
    requester     = STREAM;

    foreach (lengths[k]) begin
      seen   = accesses;
      waited = 0;
      while (accesses == seen && waited < 40) begin
        @(negedge ring_clk);
        waited++;
      end
      delay_ps = offsets[k] * 2 * ring_half_ps + $urandom_range(2 * ring_half_ps - 1);
      repeat (delay_ps / clk_period_ps) @(negedge clk);
      core_reset_pulse(lengths[k]);

      // Accesses are executed again
      seen   = executed;
      waited = 0;
      while (executed < seen + 2 && waited < 60) begin
        @(negedge ring_clk);
        waited++;
      end
      if (executed < seen + 2)
        fail($sformatf("%0d accesses executed in the 60 ring cycles after a core reset of %0d cycles",
                       executed - seen, lengths[k]));
    end

    wait_ring_cycles(30);
    drain();
    summary("stream_reset");
    $display("stream_reset: %0d core resets, %0d met an open access, %0d of these accesses executed before the third ring cycle, %0d in the third or fourth",
             lengths.size(), reset_hits, executed_early, executed_window);
    if (reset_hits < lengths.size())
      fail($sformatf("only %0d of %0d core resets met an open access", reset_hits, lengths.size()));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'(period_ns * 1000.0);
    void'($urandom(seed));
    $display("%s: clk %0d ps, ring_clk %0d ps, seed %0d", test_name, clk_period_ps, 2 * ring_half_ps, seed);

    ring_running = 1;
    fork
      core_clock();
      ring_clock();
      ring_port();
    join_none

    case (test_name)
      "stream":       test_stream();
      "stream_one":   test_stream_one();
      "stream_reset": test_stream_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
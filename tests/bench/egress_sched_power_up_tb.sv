// =============================================================================
// egress_sched_power_up_tb.sv  Ring port from forced power-up states
// =============================================================================
module egress_sched_power_up_tb;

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
  string test_name          = "power_up_b";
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
  // Power-up with a write held in the ring side
  // ---------------------------------------------------------------------------

  task automatic test_power_up_a();
    force dut.u_ring_master.request                      = 1'b1;
    force dut.u_ring_master.held_write                   = 1'b1;
    force dut.u_ring_master.held_hops                    = 3'd0;
    force dut.u_ring_master.held_address                 = SCRATCH;
    force dut.u_ring_master.held_data                    = 16'hbeef;
    force dut.u_ring_master.acknowledge                  = 1'b0;
    force dut.u_ring_master.u_acknowledge_sync.capture   = 1'b0;
    force dut.u_ring_master.u_acknowledge_sync.data_out  = 1'b0;
    // The core-ready synchronizer starts high too, so that the ring reset alone
    // clears the request and the ring side does not first end it as an access
    // that the core reset cut off
    force dut.u_ring_master.u_core_ready_sync.capture    = 1'b1;
    force dut.u_ring_master.u_core_ready_sync.data_out   = 1'b1;
    force dut.u_ring_reset_sync.u_sync.capture           = 1'b1;
    force dut.u_ring_reset_sync.u_sync.data_out          = 1'b1;
    #1;
    release dut.u_ring_master.request;
    release dut.u_ring_master.held_write;
    release dut.u_ring_master.held_hops;
    release dut.u_ring_master.held_address;
    release dut.u_ring_master.held_data;
    release dut.u_ring_master.acknowledge;
    release dut.u_ring_master.u_acknowledge_sync.capture;
    release dut.u_ring_master.u_acknowledge_sync.data_out;
    release dut.u_ring_master.u_core_ready_sync.capture;
    release dut.u_ring_master.u_core_ready_sync.data_out;
    release dut.u_ring_reset_sync.u_sync.capture;
    release dut.u_ring_reset_sync.u_sync.data_out;

    reset_registers();
    fork
      begin
        repeat (12) @(negedge clk);
        rst_n = 1;
      end
      begin
        #15_000;
        ring_rst_n = 1;
      end
    join
    #240_000;

    queue.delete();
    enqueue(request_word(0, 0, SCRATCH, 16'h0000));
    gentle_reads("power_up_a");
    summary("power_up_a");
  endtask

  // ---------------------------------------------------------------------------
  // Power-up states with ring_clk stopped through the core reset
  // ---------------------------------------------------------------------------
  task automatic check_links_ready(bit expected, string when);
    bit [7:0] level = expected ? 8'hff : 8'h00;
    if (enq_ready !== level || deq_credit_ready !== level)
      fail($sformatf("%s: enq_ready %h, deq_credit_ready %h, expected %h", when, enq_ready, deq_credit_ready, level));
  endtask

  // Ring place of a tile, in the ring order 0, 1, 2, 3, 7, 6, 5, 4
  function automatic bit [2:0] ring_place(int tile);
    return 3'(tile < 4 ? tile : 11 - tile);
  endfunction

  // Every register of the ring master without a reset, its synchronizers and
  // both reset synchronizers take random values. Its ring-side registers with
  // a reset are drawn too: with ring_clk stopped that reset cannot act. The
  // request, its write bit and the acknowledge step through their eight
  // combinations, and the held address names ENQ_COUNT, DEQ_COUNT or SCRATCH
  // in three states of four.
  bit [31:0] draw [12];

  function automatic void draw_power_up_state(int state);
    int tile = $urandom_range(LINKS - 1);
    foreach (draw[i])
      draw[i] = $urandom;
    draw[0][0]     = state[0];
    draw[0][1]     = state[1];
    draw[0][2]     = state[2];
    draw[0][7:4]   = state % 32 < 24 ? RW_REGISTERS[(state / 8) % 3] : draw[0][7:4];
    draw[0][10:8]  = ring_place(tile);
    draw[0][31:16] = draw[0][31:16] == 0 ? 16'h0001 : draw[0][31:16];
  endfunction

  task automatic force_power_up_state();
    force dut.u_ring_master.request                      = draw[0][0];
    force dut.u_ring_master.request_low                  = draw[11][1:0];
    force dut.u_ring_master.held_write                   = draw[0][1];
    force dut.u_ring_master.held_hops                    = draw[0][10:8];
    force dut.u_ring_master.held_address                 = draw[0][7:4];
    force dut.u_ring_master.held_data                    = draw[0][31:16];
    force dut.u_ring_master.late_valid                   = draw[1][0];
    force dut.u_ring_master.late_write                   = draw[1][1];
    force dut.u_ring_master.late_tile                    = draw[1][4:2];
    force dut.u_ring_master.late_address                 = draw[1][8:5];
    force dut.u_ring_master.late_data                    = draw[2][15:0];
    force dut.u_ring_master.reply_valid                  = draw[3][0];
    force dut.u_ring_master.reply_write                  = draw[3][1];
    force dut.u_ring_master.reply_tile                   = draw[3][4:2];
    force dut.u_ring_master.reply_address                = draw[3][8:5];
    force dut.u_ring_master.reply_executed               = draw[3][9];
    force dut.u_ring_master.reply_data                   = draw[4][15:0];
    force dut.u_ring_master.request_armed                = draw[5][0];
    force dut.u_ring_master.ready_hold                   = draw[6][22:0];
    force dut.u_ring_master.core_ready                   = draw[5][1];
    force dut.u_ring_master.in_flight                    = draw[5][2];
    force dut.u_ring_master.request_kept                 = draw[5][3];
    force dut.u_ring_master.acknowledge                  = draw[0][2];
    force dut.u_ring_master.acknowledge_data             = draw[7][15:0];
    force dut.u_ring_master.return_valid                 = draw[5][4];
    force dut.u_ring_master.frame_out_valid              = draw[5][5];
    force dut.u_ring_master.launch_write                 = draw[8][0];
    force dut.u_ring_master.launch_hops                  = draw[8][3:1];
    force dut.u_ring_master.launch_address               = draw[8][7:4];
    force dut.u_ring_master.launch_data                  = draw[9][15:0];
    force dut.u_ring_master.u_request_sync.capture       = draw[10][0];
    force dut.u_ring_master.u_request_sync.data_out      = draw[10][1];
    force dut.u_ring_master.u_acknowledge_sync.capture   = draw[10][2];
    force dut.u_ring_master.u_acknowledge_sync.data_out  = draw[10][3];
    force dut.u_ring_master.u_core_ready_sync.capture    = draw[10][4];
    force dut.u_ring_master.u_core_ready_sync.data_out   = draw[10][5];
    force dut.u_core_reset_sync.u_sync.capture           = draw[10][6];
    force dut.u_core_reset_sync.u_sync.data_out          = draw[10][7];
    force dut.u_ring_reset_sync.u_sync.capture           = draw[10][8];
    force dut.u_ring_reset_sync.u_sync.data_out          = draw[10][9];
    #1;
    release dut.u_ring_master.request;
    release dut.u_ring_master.request_low;
    release dut.u_ring_master.held_write;
    release dut.u_ring_master.held_hops;
    release dut.u_ring_master.held_address;
    release dut.u_ring_master.held_data;
    release dut.u_ring_master.late_valid;
    release dut.u_ring_master.late_write;
    release dut.u_ring_master.late_tile;
    release dut.u_ring_master.late_address;
    release dut.u_ring_master.late_data;
    release dut.u_ring_master.reply_valid;
    release dut.u_ring_master.reply_write;
    release dut.u_ring_master.reply_tile;
    release dut.u_ring_master.reply_address;
    release dut.u_ring_master.reply_executed;
    release dut.u_ring_master.reply_data;
    release dut.u_ring_master.request_armed;
    release dut.u_ring_master.ready_hold;
    release dut.u_ring_master.core_ready;
    release dut.u_ring_master.in_flight;
    release dut.u_ring_master.request_kept;
    release dut.u_ring_master.acknowledge;
    release dut.u_ring_master.acknowledge_data;
    release dut.u_ring_master.return_valid;
    release dut.u_ring_master.frame_out_valid;
    release dut.u_ring_master.launch_write;
    release dut.u_ring_master.launch_hops;
    release dut.u_ring_master.launch_address;
    release dut.u_ring_master.launch_data;
    release dut.u_ring_master.u_request_sync.capture;
    release dut.u_ring_master.u_request_sync.data_out;
    release dut.u_ring_master.u_acknowledge_sync.capture;
    release dut.u_ring_master.u_acknowledge_sync.data_out;
    release dut.u_ring_master.u_core_ready_sync.capture;
    release dut.u_ring_master.u_core_ready_sync.data_out;
    release dut.u_core_reset_sync.u_sync.capture;
    release dut.u_core_reset_sync.u_sync.data_out;
    release dut.u_ring_reset_sync.u_sync.capture;
    release dut.u_ring_reset_sync.u_sync.data_out;
  endtask

  task automatic test_power_up_b();
    int states = 48;
    void'($value$plusargs("states=%d", states));

    for (int s = 0; s < states; s++) begin
      stop_ring_clock();
      @(negedge clk);
      rst_n      = 0;
      ring_rst_n = 0;
      reset_registers();
      draw_power_up_state(s);
      force_power_up_state();

      // Links follow the ready level from the third edge of the reset on
      repeat (2) @(negedge clk);
      repeat (10) begin
        @(negedge clk);
        check_links_ready(0, $sformatf("state %0d, core reset", s));
      end
      rst_n = 1;
      for (int k = 1; k <= 7; k++) begin
        @(negedge clk);
        check_links_ready(k == 7, $sformatf("state %0d, edge %0d after rst_n rose", s, k));
      end
      repeat (93) @(negedge clk);

      // Ring clock and its reset
      ring_running = 1;
      #15_000;
      ring_rst_n = 1;
      repeat (2) @(posedge ring_clk);
      @(negedge ring_clk);

      // Every RW register of every tile reads zero
      queue.delete();
      for (int t = 0; t < LINKS; t++)
        foreach (RW_REGISTERS[i])
          enqueue(request_word(0, t, RW_REGISTERS[i], 16'h0000));
      gentle_reads($sformatf("state %0d", s));
    end
    summary("power_up_b");
    $display("power_up_b: %0d power-up states", states);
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

    // In power_up_a the held request must outlive the core reset. With its
    // reset synchronizer out of reset, the ring side clears the request at its
    // third edge, and the core is ready six core cycles after rst_n rises. At
    // 769 ps the ring clock first rises at 4.37 ns and the core is ready at
    // 13.5 ns, 0.9 ns before the clearing edge at 14.37 ns. At 833 ps the core
    // is ready 1.1 ns later, so the first rise moves 1.2 ns later, to 5.57 ns,
    // which keeps that order.
    if (test_name == "power_up_a")
      ring_first_rise_ps = clk_period_ps > 800 ? 5570 : 4370;
    ring_running = test_name != "power_up_b";
    fork
      core_clock();
      ring_clock();
      ring_port();
    join_none

    case (test_name)
      "power_up_a":   test_power_up_a();
      "power_up_b":   test_power_up_b();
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
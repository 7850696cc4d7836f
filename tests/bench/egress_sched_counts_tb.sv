// =============================================================================
// egress_sched_counts_tb.sv  Ring registers of every tile after a core reset
// =============================================================================
// A port-level bench of egress_sched for the reset values and the counts of
// the tile registers (doc/interface.rst, section 4). After a core reset every
// tile's OCCUPANCY, CREDITS, ENQ_COUNT, DEQ_COUNT, SCRATCH and ERRORS must
// read zero over the ring before any write. Each link then takes a number of
// descriptors of its own, is given as many credits, and must return as many
// tags; its tile's ENQ_COUNT and DEQ_COUNT must then read that number and
// OCCUPANCY zero. A SCRATCH write and read close the run. The bench holds no
// model: each expected value follows from the register map.
module egress_sched_counts_tb;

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
  // Clocks, at the period that the run names
  // ===========================================================================
  real period_ns = 0.833;
  int  clk_period_ps;
  int  ring_half_ps = 2500;
  int  errors = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    clk_period_ps = int'(period_ns * 1000.0);
    forever begin
      #(clk_period_ps / 2) clk = 1;
      #(clk_period_ps - clk_period_ps / 2) clk = 0;
    end
  end

  initial
    forever begin
      #(ring_half_ps) ring_clk = 1;
      #(ring_half_ps) ring_clk = 0;
    end

  // The run stops with a failure if it has not ended in 200 us
  initial begin
    #200_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic void fail(string text);
    errors++;
    $display("FAIL %s", text);
  endfunction

  // ===========================================================================
  // Ring accesses: one word a request, repeated while it is not executed
  // ===========================================================================
  task automatic ring_access(bit write, int tile, bit [3:0] address, bit [15:0] data, output bit [15:0] value);
    bit [31:0] word;
    bit [31:0] reply;
    int        waited;
    word = {write, 3'(tile), address, 8'h00, data};
    for (int attempt = 0; attempt < 64; attempt++) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data  = word;
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data  = '0;
      waited = 0;
      while (!ring_out_valid) begin
        @(negedge ring_clk);
        if (++waited > 400) begin
          fail($sformatf("ring: no reply to %h", word));
          value = '0;
          return;
        end
      end
      reply = ring_out_data;
      if (reply[31:24] !== word[31:24] || reply[21:16] !== 6'd0)
        fail($sformatf("ring: reply %h to request %h", reply, word));
      if (reply[23:22] == 2'b01) begin
        value = reply[15:0];
        if (write && value !== data)
          fail($sformatf("ring: write reply %h carries other data than %h", reply, word));
        return;
      end
      if (reply[23:22] != 2'b10)
        fail($sformatf("ring: reply %h has status %b", reply, reply[23:22]));
    end
    fail($sformatf("ring: request %h not executed in 64 attempts", word));
    value = '0;
  endtask

  task automatic ring_expect(int tile, bit [3:0] address, bit [15:0] expected, string when);
    bit [15:0] value;
    ring_access(0, tile, address, 16'h5a5a, value);
    if (value !== expected)
      fail($sformatf("%s: tile %0d address %0d reads %h, expected %h", when, tile, address, value, expected));
  endtask

  task automatic ring_write(int tile, bit [3:0] address, bit [15:0] data);
    bit [15:0] value;
    ring_access(1, tile, address, data, value);
  endtask

  // ===========================================================================
  // Links: descriptors in, credits in, tags out
  // ===========================================================================
  int tags_seen [LINKS];

  always @(posedge clk)
    for (int i = 0; i < LINKS; i++)
      if (rst_n && deq_valid[i] === 1'b1) begin
        tags_seen[i]++;
        if (deq_tag[12*i +: 12] >> 8 !== 12'(i))
          fail($sformatf("link %0d returned tag %h of another link", i, deq_tag[12*i +: 12]));
      end

  // Descriptor i of link k: rank from the index, due now, tag 256k + i
  task automatic enqueue_all(int count [LINKS]);
    int sent [LINKS];
    int busy;
    foreach (sent[i]) sent[i] = 0;
    do begin
      @(negedge clk);
      busy = 0;
      for (int i = 0; i < LINKS; i++) begin
        // A descriptor offered at the last edge was taken if ready was high
        if (enq_valid[i] && enq_ready_q[i])
          sent[i]++;
        enq_valid[i] = sent[i] < count[i];
        enq_data[44*i +: 44] = {16'(1000 - 7 * sent[i]), ts_now, 12'(256 * i + sent[i])};
        busy += enq_valid[i];
      end
    end while (busy != 0);
  endtask

  // enq_ready as seen at the last rising edge
  logic [7:0] enq_ready_q = 0;
  always @(posedge clk)
    enq_ready_q <= enq_ready;

  task automatic give_credits(int count [LINKS]);
    int given [LINKS];
    int busy;
    foreach (given[i]) given[i] = 0;
    do begin
      @(negedge clk);
      busy = 0;
      for (int i = 0; i < LINKS; i++) begin
        deq_credit[i] = given[i] < count[i] && deq_credit_ready[i] === 1'b1;
        given[i] += deq_credit[i];
        busy += given[i] < count[i];
      end
    end while (busy != 0);
    @(negedge clk);
    deq_credit = '0;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    int        count [LINKS];
    bit [15:0] entries;
    bit [15:0] value;
    int        waited;

    $display("counts: clk %0d ps, ring_clk %0d ps", clk_period_ps, 2 * ring_half_ps);
    foreach (tags_seen[i]) tags_seen[i] = 0;

    // Both resets, the core's for 20 cycles
    repeat (20) @(negedge clk);
    ring_rst_n = 1;
    rst_n      = 1;
    waited = 0;
    while (enq_ready !== 8'hff || deq_credit_ready !== 8'hff) begin
      @(negedge clk);
      if (++waited > 1000) begin
        fail("links not ready 1000 cycles after the reset");
        break;
      end
    end

    // Reset values, read before any write
    ring_access(0, 0, ENTRIES, 16'h0000, entries);
    if (entries < 64 || entries > 160)
      fail($sformatf("ENTRIES reads %0d", entries));
    for (int t = 0; t < LINKS; t++) begin
      ring_expect(t, OCCUPANCY, 16'h0000, "after reset");
      ring_expect(t, CREDITS,   16'h0000, "after reset");
      ring_expect(t, ENQ_COUNT, 16'h0000, "after reset");
      ring_expect(t, DEQ_COUNT, 16'h0000, "after reset");
      ring_expect(t, SCRATCH,   16'h0000, "after reset");
      ring_expect(t, ERRORS,    16'h0000, "after reset");
      ring_expect(t, ENTRIES,   entries,  "after reset");
    end

    // A different number of descriptors on each link, then as many credits
    for (int i = 0; i < LINKS; i++)
      count[i] = 3 + 2 * i;
    enqueue_all(count);
    repeat (40) @(negedge clk);
    for (int t = 0; t < LINKS; t++) begin
      ring_expect(t, ENQ_COUNT, 16'(count[t]), "after the descriptors");
      ring_expect(t, OCCUPANCY, 16'(count[t]), "after the descriptors");
      ring_expect(t, DEQ_COUNT, 16'h0000,      "after the descriptors");
    end
    give_credits(count);
    repeat (200) @(negedge clk);
    for (int i = 0; i < LINKS; i++)
      if (tags_seen[i] != count[i])
        fail($sformatf("link %0d returned %0d tags for %0d descriptors and credits", i, tags_seen[i], count[i]));
    for (int t = 0; t < LINKS; t++) begin
      ring_expect(t, ENQ_COUNT, 16'(count[t]), "after the tags");
      ring_expect(t, DEQ_COUNT, 16'(count[t]), "after the tags");
      ring_expect(t, OCCUPANCY, 16'h0000,      "after the tags");
      ring_expect(t, CREDITS,   16'h0000,      "after the tags");
    end

    // SCRATCH holds what is written
    for (int t = 0; t < LINKS; t++)
      ring_write(t, SCRATCH, 16'(16'hc300 + t));
    for (int t = 0; t < LINKS; t++)
      ring_expect(t, SCRATCH, 16'(16'hc300 + t), "after a write");

    repeat (10) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule

diff -ruN a/model/egress_model_pkg.sv b/model/egress_model_pkg.sv
--- a/model/egress_model_pkg.sv
+++ b/model/egress_model_pkg.sv
@@ -20,6 +20,7 @@
   localparam bit [3:0] ADDRESS_DEQ_COUNT = 4'h3;
   localparam bit [3:0] ADDRESS_SCRATCH   = 4'h4;
   localparam bit [3:0] ADDRESS_ENTRIES   = 4'h5;
+  localparam bit [3:0] ADDRESS_ERRORS    = 4'h6;
 
   localparam bit [1:0] REPLY_EXECUTED     = 2'b01;
   localparam bit [1:0] REPLY_NOT_EXECUTED = 2'b10;
@@ -219,7 +220,10 @@
   // ===========================================================================
   // The ring accesses are not cycle exact, so each register keeps its value in
   // every cycle. Counters written over the ring keep an interval, because the
-  // write lands somewhere in the access window while the count steps.
+  // write lands somewhere in the access window while the count steps. The
+  // overflow flag is unknown after a clearing write whose window held an
+  // overflow, or after one that may or may not have landed, until the next
+  // overflow sets it.
   typedef struct {
     int occupancy;
     int credits;
@@ -231,8 +235,11 @@
     bit deq_unknown;
     int scratch;
     bit scratch_unknown;
+    bit errors;
+    bit errors_unknown;
     int enq_steps;
     int deq_steps;
+    int overflows;
   } register_state_t;
 
   class tile_registers;
@@ -245,6 +252,7 @@
     bit              credit_register;
     int              last_reset_cycle;
     int              credit_with_extract;
+    int              limit_with_extract;
 
     // entries is -1 until the ENTRIES register has been read
     function new(int slots, int entries);
@@ -256,6 +264,7 @@
       credit_register  = 0;
       last_reset_cycle = 0;
       credit_with_extract = 0;
+      limit_with_extract  = 0;
     endfunction
 
     // One edge, with the tile port inputs of the cycle and the extraction
@@ -274,6 +283,8 @@
         state.deq_unknown     = 0;
         state.scratch         = 0;
         state.scratch_unknown = 0;
+        state.errors          = 0;
+        state.errors_unknown  = 0;
         last_reset_cycle      = cycle;
       end else begin
         if (enq_register && state.occupancy >= slots)
@@ -292,6 +303,13 @@
         end
         if (credit_register && extract)
           credit_with_extract++;
+        if (credit_register && extract && state.credits == CREDIT_LIMIT)
+          limit_with_extract++;
+        if (credit_register && !extract && state.credits == CREDIT_LIMIT) begin
+          state.errors         = 1;
+          state.errors_unknown = 0;
+          state.overflows++;
+        end
         if (credit_register && !extract && state.credits < CREDIT_LIMIT)
           state.credits++;
         else if (!credit_register && extract)
@@ -332,16 +350,23 @@
           state.scratch         = data;
           state.scratch_unknown = reset_inside;
         end
+        ADDRESS_ERRORS: begin
+          if (data[0]) begin
+            state.errors         = 0;
+            state.errors_unknown = state.overflows != first.overflows;
+          end
+        end
         default: ;
       endcase
     endfunction
 
     // A write that may or may not have landed
-    function void write_unsure(bit [3:0] address);
+    function void write_unsure(bit [3:0] address, bit [15:0] data);
       case (address)
         ADDRESS_ENQ_COUNT: state.enq_unknown = 1;
         ADDRESS_DEQ_COUNT: state.deq_unknown = 1;
         ADDRESS_SCRATCH:   state.scratch_unknown = 1;
+        ADDRESS_ERRORS:    state.errors_unknown = state.errors_unknown || data[0];
         default: ;
       endcase
     endfunction
@@ -360,6 +385,7 @@
         ADDRESS_DEQ_COUNT: return sample.deq_unknown || in_interval(value, sample.deq_low, sample.deq_high);
         ADDRESS_SCRATCH:   return sample.scratch_unknown || value == 16'(sample.scratch);
         ADDRESS_ENTRIES:   return entries < 0 || value == 16'(entries);
+        ADDRESS_ERRORS:    return sample.errors_unknown ? value[15:1] == 0 : value == 16'(sample.errors);
         default:           return value == 16'h0000;
       endcase
     endfunction
@@ -732,7 +758,7 @@
             fail($sformatf("ring: not-executed reply %h to request %h in flight", reply, access.request));
           access.state = ACCESS_NOT_EXECUTED;
           if (access.write())
-            model.registers[access.tile()].write_unsure(access.address());
+            model.registers[access.tile()].write_unsure(access.address(), access.request[15:0]);
           not_executed++;
         end else begin
           fail($sformatf("ring: not-executed reply %h in ring cycle %0d answers no word", reply, ring_cycle));
@@ -811,7 +837,8 @@
         foreach (in_flight[k]) begin
           in_flight[k].state = ACCESS_LOST;
           if (in_flight[k].write())
-            model.registers[in_flight[k].tile()].write_unsure(in_flight[k].address());
+            model.registers[in_flight[k].tile()].write_unsure(in_flight[k].address(),
+                                                              in_flight[k].request[15:0]);
           lost++;
         end
         taken.delete();
diff -ruN a/model/sched_model_pkg.sv b/model/sched_model_pkg.sv
--- a/model/sched_model_pkg.sv
+++ b/model/sched_model_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [3:0]  REG_DEQ_COUNT   = 4'h3;
   localparam logic [3:0]  REG_SCRATCH     = 4'h4;
   localparam logic [3:0]  REG_ENTRIES     = 4'h5;
+  localparam logic [3:0]  REG_ERRORS      = 4'h6;
 
   typedef struct packed {
     logic        rst_n;
@@ -74,9 +75,10 @@
   //                           out means nothing while it is low
   //
   // Events of the last tick, for scoreboards: inserted and inserted_slot,
-  // dropped (no free slot), extracted and extracted_slot. State that can be
-  // read in the current cycle: valid, elig, rank, send, tag (per slot),
-  // occupancy, credits, phase, enq_count, deq_count, scratch.
+  // dropped (no free slot), extracted and extracted_slot, overflow (a
+  // credit dropped at the count limit). State that can be read in the
+  // current cycle: valid, elig, rank, send, tag (per slot), occupancy,
+  // credits, phase, enq_count, deq_count, scratch, credit_overflow.
   //
   // An edge that ends a cycle with the registered rst_n low resets the
   // model, input registers included, so port inputs of that cycle are
@@ -96,6 +98,7 @@
     bit          dropped;
     bit          extracted;
     int          extracted_slot;
+    bit          overflow;
 
     // Input registers
     bit          rst_q;
@@ -135,6 +138,7 @@
     logic [15:0] enq_count;
     logic [15:0] deq_count;
     logic [15:0] scratch;
+    bit          credit_overflow;
 
     function new(int entries);
       this.entries = entries;
@@ -156,6 +160,7 @@
       dropped        = 0;
       extracted      = 0;
       extracted_slot = -1;
+      overflow       = 0;
     endfunction
 
     // Reset cycle
@@ -178,6 +183,7 @@
       enq_count    = '0;
       deq_count    = '0;
       scratch      = '0;
+      credit_overflow = 0;
       enq_valid_q  = 0;
       credit_q     = 0;
       ring_valid_q = 0;
@@ -205,6 +211,7 @@
         REG_DEQ_COUNT: return deq_count;
         REG_SCRATCH:   return scratch;
         REG_ENTRIES:   return 16'(entries);
+        REG_ERRORS:    return {15'd0, credit_overflow};
         default:       return '0;
       endcase
     endfunction
@@ -216,6 +223,7 @@
       bit          write_enq_count;
       bit          write_deq_count;
       bit          write_scratch;
+      bit          write_errors;
       logic [31:0] ring_frame;
       logic [15:0] ring_write_data;
 
@@ -252,6 +260,7 @@
       write_enq_count = 0;
       write_deq_count = 0;
       write_scratch   = 0;
+      write_errors    = 0;
       if (ring_valid_q && ring_frame[23:22] == STATUS_PENDING) begin
         if (ring_frame[30:28] == 3'd0) begin
           ring_frame[23:22] = STATUS_EXECUTED;
@@ -259,6 +268,7 @@
             write_enq_count = ring_frame[27:24] == REG_ENQ_COUNT;
             write_deq_count = ring_frame[27:24] == REG_DEQ_COUNT;
             write_scratch   = ring_frame[27:24] == REG_SCRATCH;
+            write_errors    = ring_frame[27:24] == REG_ERRORS;
           end else begin
             ring_frame[15:0] = read_register(ring_frame[27:24]);
           end
@@ -326,6 +336,7 @@
       end
 
       // Counts
+      overflow  = credit_q && !extract && credits == CREDIT_MAX;
       occupancy = occupancy + int'(inserted) - int'(extract);
       credits   = credits + int'(credit_q) - int'(extract);
       if (credits > CREDIT_MAX) credits = CREDIT_MAX;
@@ -338,6 +349,10 @@
       else if (extract)         deq_count = deq_count + 16'd1;
       if (write_scratch)        scratch   = ring_write_data;
 
+      // Overflow flag, where an overflow wins over a clearing write
+      if (overflow)                                credit_overflow = 1;
+      else if (write_errors && ring_write_data[0]) credit_overflow = 0;
+
       // Input registers and phase
       phase        = !phase;
       rst_q        = in.rst_n;
diff -ruN a/rtl/sched_tile.sv b/rtl/sched_tile.sv
--- a/rtl/sched_tile.sv
+++ b/rtl/sched_tile.sv
@@ -181,6 +181,7 @@
   // ==========================================================================
 
   logic [5:0] credits;
+  logic       overflow;
 
   tile_extract #(
     .ENTRIES (ENTRIES)
@@ -195,6 +196,7 @@
     .extract   (extract),
     .clear     (clear),
     .credits   (credits),
+    .overflow  (overflow),
     .deq_valid (deq_valid),
     .deq_tag   (deq_tag)
   );
@@ -212,6 +214,7 @@
     .frame          (ring_in_data_q),
     .occupancy      (occupancy),
     .credits        (credits),
+    .overflow       (overflow),
     .inserted       (inserted),
     .extract        (extract),
     .ring_out_valid (ring_out_valid),
diff -ruN a/rtl/tile_extract.sv b/rtl/tile_extract.sv
--- a/rtl/tile_extract.sv
+++ b/rtl/tile_extract.sv
@@ -15,6 +15,7 @@
   output logic                       extract,
   output logic [ENTRIES-1:0]         clear,
   output logic [5:0]                 credits,
+  output logic                       overflow,
   output logic                       deq_valid,
   output logic [11:0]                deq_tag
 );
@@ -39,6 +40,9 @@
       tag_read = tag_read | (tag[i] & {12{clear[i]}});
   end
 
+  // A credit at the top of the count with no extraction is dropped
+  assign overflow = credit & ~extract & (credits == 6'd63);
+
   // Credit count
   always_ff @(posedge clk) begin
     if (!rst_n)
diff -ruN a/rtl/tile_ring_node.sv b/rtl/tile_ring_node.sv
--- a/rtl/tile_ring_node.sv
+++ b/rtl/tile_ring_node.sv
@@ -11,6 +11,7 @@
   input  logic [31:0]                  frame,
   input  logic [$clog2(ENTRIES+1)-1:0] occupancy,
   input  logic [5:0]                   credits,
+  input  logic                         overflow,
   input  logic                         inserted,
   input  logic                         extract,
   output logic                         ring_out_valid,
@@ -23,6 +24,7 @@
   localparam logic [3:0] DEQ_COUNT_ADDRESS = 4'h3;
   localparam logic [3:0] SCRATCH_ADDRESS   = 4'h4;
   localparam logic [3:0] ENTRIES_ADDRESS   = 4'h5;
+  localparam logic [3:0] ERRORS_ADDRESS    = 4'h6;
 
   localparam logic [1:0] PENDING  = 2'b00;
   localparam logic [1:0] EXECUTED = 2'b01;
@@ -40,6 +42,7 @@
   logic [15:0] enq_count;
   logic [15:0] deq_count;
   logic [15:0] scratch;
+  logic        credit_overflow;
 
   // Frame fields
   assign write   = frame[31];
@@ -61,6 +64,7 @@
       DEQ_COUNT_ADDRESS: read_value = deq_count;
       SCRATCH_ADDRESS:   read_value = scratch;
       ENTRIES_ADDRESS:   read_value = 16'(ENTRIES);
+      ERRORS_ADDRESS:    read_value = {15'd0, credit_overflow};
       default:           read_value = 16'd0;
     endcase
   end
@@ -97,6 +101,16 @@
     end
   end
 
+  // Overflow flag, where an overflow wins over a clearing write
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      credit_overflow <= 1'b0;
+    else if (overflow)
+      credit_overflow <= 1'b1;
+    else if (store && address == ERRORS_ADDRESS && data[0])
+      credit_overflow <= 1'b0;
+  end
+
   // Output register, zero between frames
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/tb/egress_sched_tb.sv b/tb/egress_sched_tb.sv
--- a/tb/egress_sched_tb.sv
+++ b/tb/egress_sched_tb.sv
@@ -158,9 +158,12 @@
   bit [7:0]    credit_on_rise = 0;
   bit [7:0]    credit_while_not_ready = 0;
   bit          credit_over_limit = 0;
+  bit [7:0]    credit_past_limit = 0;
   int          credits_outstanding[LINKS];
   int          credit_cycles[LINKS][$];
   bit [7:0]    last_credit_ready = 0;
+  realtime     credit_ready_rise_time = 0;
+  int          credit_ready_rise_cycle = 0;
   bit [7:0]    last_deq_valid = 0;
 
   // records
@@ -345,13 +348,18 @@
     // egress
     credit_ready_rise = deq_credit_ready & ~last_credit_ready;
     last_credit_ready = deq_credit_ready;
+    if (credit_ready_rise != 0) begin
+      credit_ready_rise_time  = $realtime - clk_period_ps / 2;
+      credit_ready_rise_cycle = cycle;
+    end
     for (int i = 0; i < LINKS; i++) begin
       bit want;
       want = credit_once[i]
           || (credit_on_rise[i] && credit_ready_rise[i])
           || (credit_period[i] != 0 && cycle % credit_period[i] == credit_phase[i]
               && random_range(1, 100) <= credit_probability);
-      if ((credits_outstanding[i] >= CREDIT_LIMIT && !credit_over_limit) || deq_credit_ready[i] !== 1'b1)
+      if ((credits_outstanding[i] >= CREDIT_LIMIT && !credit_over_limit && !credit_past_limit[i])
+          || deq_credit_ready[i] !== 1'b1)
         want = 0;
       if (credit_while_not_ready[i] && deq_credit_ready[i] !== 1'b1)
         want = 1;
@@ -397,6 +405,7 @@
   // Ring driver
   // ===========================================================================
   ring_access    ring_raw[$];
+  realtime       ring_edge_time[$];
   ring_operation ring_operations[$];
   ring_operation ring_current;
   int            ring_reset_hold = 4;
@@ -453,6 +462,7 @@
 
     ring_in_valid = offered != null;
     ring_in_data  = offered != null ? offered.request : random_word();
+    ring_edge_time.push_back($realtime + ring_period_ps / 2);
     ring.offer(ring_rst_n, offered);
   end
 
@@ -539,6 +549,15 @@
 
   task automatic startup();
     bit [15:0] value;
+
+    // Descriptors left over from an earlier test in the same run would
+    // enter the tiles after the reset, so they are dropped before it.
+    for (int i = 0; i < LINKS; i++) begin
+      foreach (pending[i][k])
+        tag_reserved[i][pending[i][k].tag] = 0;
+      pending[i].delete();
+    end
+
     rst_n_request = 0;
     tick(12);
     rst_n_request = 1;
@@ -1193,13 +1212,6 @@
     int role[LINKS][160];
     int order[4];
 
-    // Descriptors left over from an earlier test in the same run would take
-    // the first slots after the reset, so they are dropped before it.
-    for (int i = 0; i < LINKS; i++) begin
-      foreach (pending[i][k])
-        tag_reserved[i][pending[i][k].tag] = 0;
-      pending[i].delete();
-    end
     startup();
     ts_step            = 1;
     ts_jump            = 0;
@@ -1261,6 +1273,279 @@
     stop_traffic();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Credit overflow flag
+  // ---------------------------------------------------------------------------
+  // Credits past the egress limit into tiles that hold no descriptor
+  task automatic overflow_tiles(bit [7:0] links);
+    credit_past_limit = links;
+    for (int k = 0; k <= CREDIT_LIMIT + 1; k++) begin
+      credit_once = links;
+      tick();
+    end
+    credit_past_limit = 0;
+    tick(8);
+    for (int i = 0; i < LINKS; i++)
+      if (links[i] && (model.registers[i].state.errors_unknown || !model.registers[i].state.errors))
+        fail($sformatf("errors: no credit dropped at the limit in tile %0d", i));
+  endtask
+
+  task automatic expect_errors(bit [7:0] links);
+    for (int tile = 0; tile < LINKS; tile++)
+      ring_expect(tile, ADDRESS_ERRORS, 16'(links[tile]));
+  endtask
+
+  // Rising ring_clk edges from the last rise of deq_credit_ready to the one
+  // that takes the word of the ring cycle
+  function automatic int ring_edges_after_rise(int ring_cycle);
+    int edges;
+    edges = 0;
+    for (int k = ring_cycle; k >= 0 && ring_edge_time[k] > credit_ready_rise_time; k--)
+      edges++;
+    return edges;
+  endfunction
+
+  task automatic test_errors_ring();
+    bit [7:0] links;
+    links = 8'b0010_0100;
+    startup();
+    expect_errors(0);
+
+    // Set in two tiles, seen at address 0x6 only
+    overflow_tiles(links);
+    expect_errors(links);
+    for (int tile = 0; tile < LINKS; tile++) begin
+      ring_expect(tile, 4'h7, 0);
+      ring_expect(tile, 4'he, 0);
+    end
+    ring_expect(5, ADDRESS_CREDITS, 16'(CREDIT_LIMIT));
+
+    // Writes with bit 0 low leave the flag
+    ring_write(5, ADDRESS_ERRORS, 16'hfffe);
+    ring_write(2, ADDRESS_ERRORS, 16'h0000);
+    ring_write(5, 4'he, 16'hffff);
+    expect_errors(links);
+
+    // Clearing writes, one tile at a time
+    ring_write(5, ADDRESS_ERRORS, 16'h0001);
+    expect_errors(8'b0000_0100);
+    ring_write(2, ADDRESS_ERRORS, 16'hffff);
+    expect_errors(0);
+
+    // Set again at the limit
+    overflow_tiles(8'b0000_0100);
+    expect_errors(8'b0000_0100);
+    ring_write(2, ADDRESS_ERRORS, 16'h0001);
+    expect_errors(0);
+  endtask
+
+  task automatic test_errors_extract();
+    bit started[LINKS];
+    int lifts[LINKS];
+    int meets[LINKS];
+    startup();
+    for (int i = 0; i < LINKS; i++) begin
+      started[i] = 0;
+      lifts[i]   = 0;
+      meets[i]   = 0;
+      for (int k = 0; k < 100; k++)
+        void'(enqueue(i, 16'(random_word()), ts_now));
+    end
+    wait_quiet();
+    tick(8);
+
+    // A credit sent now reaches the tile's input register three cycles on,
+    // when the tile is in the other phase. Credits for phase-0 cycles each
+    // meet an extraction. The first of them finds a count of zero and the
+    // credits for phase-1 cycles lift the count to the limit, so the rest
+    // meet extractions at 63.
+    credit_past_limit = 8'hff;
+    for (int k = 0; k < 2 * (CREDIT_LIMIT + 24); k++) begin
+      for (int i = 0; i < LINKS; i++) begin
+        if (model.tiles[i].phase) begin
+          credit_once[i] = 1;
+          started[i]     = 1;
+        end else if (started[i] && lifts[i] < CREDIT_LIMIT - 1) begin
+          credit_once[i] = 1;
+          lifts[i]++;
+        end
+      end
+      tick();
+    end
+    credit_past_limit = 0;
+    tick(20);
+
+    for (int i = 0; i < LINKS; i++)
+      if (model.registers[i].limit_with_extract < 16)
+        fail($sformatf("errors_extract: %0d credits met an extraction at 63 in tile %0d",
+                       model.registers[i].limit_with_extract, i));
+    expect_errors(0);
+    wait_quiet();
+    tick(200);
+    expect_errors(0);
+  endtask
+
+  task automatic test_errors_resets();
+    bit [7:0] links;
+    links = 8'b1000_0010;
+    startup();
+    overflow_tiles(links);
+    expect_errors(links);
+
+    // traffic with background accesses of every register
+    send_low        = -8;
+    send_high       = 40;
+    auto_enqueue    = 8'hff;
+    ring_background = 1;
+    for (int i = 0; i < LINKS; i++) begin
+      credit_period[i] = 2;
+      credit_phase[i]  = i % 2;
+    end
+    tick(150);
+
+    // ring reset alone
+    ring_reset_hold = 3;
+    tick(120);
+    ring_idle();
+    expect_errors(links);
+
+    // core reset alone
+    ring_background = 1;
+    tick(100);
+    core_reset(30);
+    tick(150);
+    ring_idle();
+    expect_errors(0);
+    stop_traffic();
+    wait_quiet();
+  endtask
+
+  task automatic test_errors_first_access();
+    ring_operation operation;
+    ring_access    early;
+    ring_access    first;
+    int            edges;
+    int            tile;
+
+    startup();
+    for (int round = 0; round < 3; round++) begin
+      tile = 6 - 3 * round;
+
+      // core reset, with the read repeated until the core is ready
+      overflow_tiles(8'(1 << tile));
+      ring_expect(tile, ADDRESS_ERRORS, 1);
+      ring_settle();
+      rst_n_request  = 0;
+      tick(20 + 7 * round);
+      credit_on_rise = 8'(1 << tile);
+      operation      = ring_start(0, tile, ADDRESS_ERRORS, 16'hffff);
+      rst_n_request  = 1;
+      ring_wait(operation);
+      credit_on_rise = 0;
+      // deq_credit_ready and the core-ready level rise at one clk edge, and
+      // the ring side sees the level two ring edges later, so the word taken
+      // at the third ring edge is the first that can execute.
+      edges = ring_edges_after_rise(operation.attempt.take_ring_cycle);
+      if (operation.data !== 16'h0000)
+        fail($sformatf("errors_first_access: ERRORS of tile %0d read %h after a core reset", tile, operation.data));
+      if (edges != 3)
+        fail($sformatf("errors_first_access: read executed at ring edge %0d after the core became ready, not 3",
+                       edges));
+      if (last_credit_cycle[tile] != credit_ready_rise_cycle)
+        fail($sformatf("errors_first_access: credit of link %0d taken in cycle %0d, not %0d", tile,
+                       last_credit_cycle[tile], credit_ready_rise_cycle));
+      ring_expect(tile, ADDRESS_CREDITS, 1);
+
+      // ring reset, with a word in the last ignored ring cycle and one in the first taken
+      overflow_tiles(8'(1 << tile));
+      ring_expect(tile, ADDRESS_ERRORS, 1);
+      ring_settle();
+      ring_reset_hold = 1 + round;
+      for (int k = 0; k < ring_reset_hold + 1; k++)
+        ring_raw.push_back(null);
+      early = ring_send_raw(ring_request(1, tile, ADDRESS_ERRORS, 16'h0001));
+      first = ring_send_raw(ring_request(round == 2, tile, ADDRESS_ERRORS, round == 2 ? 16'h0001 : 16'h0000));
+      ring_idle();
+      if (early.state != ACCESS_IGNORED)
+        fail($sformatf("errors_first_access: word before the first ring cycle ended as %s", early.state.name()));
+      if (first.state != ACCESS_EXECUTED)
+        fail($sformatf("errors_first_access: word in the first ring cycle ended as %s", first.state.name()));
+      else if (round != 2 && first.data !== 16'h0001)
+        fail($sformatf("errors_first_access: ERRORS of tile %0d read %h after a ring reset", tile, first.data));
+      ring_expect(tile, ADDRESS_ERRORS, round == 2 ? 16'h0000 : 16'h0001);
+    end
+  endtask
+
+  task automatic test_errors_reset_write();
+    ring_access access;
+    int         trip;
+    int         start;
+    int         kept;
+    int         cleared;
+    int         tile;
+    bit [15:0]  value;
+
+    startup();
+
+    // ring cycles from a write to its executed reply
+    overflow_tiles(8'h01);
+    ring_settle();
+    access = ring_send_raw(ring_request(1, 0, ADDRESS_ERRORS, 16'h0001));
+    start  = ring.ring_cycle;
+    while (access.state != ACCESS_EXECUTED && ring.ring_cycle < start + 40)
+      tick();
+    trip = ring.ring_cycle - start;
+    $display("clearing write answered after %0d ring cycles", trip);
+    ring_expect(0, ADDRESS_ERRORS, 0);
+
+    // core reset during the write. The last start leaves the ring side time
+    // to see the reset before the acknowledge would come.
+    for (int delay = 0; delay < 4 * trip - 8; delay += 3) begin
+      tile = delay % LINKS;
+      overflow_tiles(8'(1 << tile));
+      ring_settle();
+      access = ring_send_raw(ring_request(1, tile, ADDRESS_ERRORS, 16'h0001));
+      ring_wait_cycles(1);
+      tick(delay);
+      core_reset(40);
+      ring_idle();
+      if (access.state != ACCESS_NOT_EXECUTED)
+        fail($sformatf("errors_reset_write: write before a core reset %0d cycles on ended as %s",
+                       delay, access.state.name()));
+      ring_expect(tile, ADDRESS_ERRORS, 0);
+      overflow_tiles(8'(1 << tile));
+      ring_expect(tile, ADDRESS_ERRORS, 1);
+      ring_write(tile, ADDRESS_ERRORS, 16'h0001);
+      ring_expect(tile, ADDRESS_ERRORS, 0);
+    end
+
+    // ring reset during the write
+    kept    = 0;
+    cleared = 0;
+    for (int delay = 0; delay < trip - 4; delay++) begin
+      tile = (3 * delay) % LINKS;
+      overflow_tiles(8'(1 << tile));
+      ring_settle();
+      access = ring_send_raw(ring_request(1, tile, ADDRESS_ERRORS, 16'h0001));
+      ring_wait_cycles(1 + delay);
+      ring_reset_hold = 2;
+      ring_idle();
+      if (access.state != ACCESS_LOST)
+        fail($sformatf("errors_reset_write: write before a ring reset %0d ring cycles on ended as %s",
+                       delay, access.state.name()));
+      ring_read(tile, ADDRESS_ERRORS, value);
+      if (value == 16'h0000)
+        cleared++;
+      else
+        kept++;
+      overflow_tiles(8'(1 << tile));
+      ring_expect(tile, ADDRESS_ERRORS, 1);
+      ring_write(tile, ADDRESS_ERRORS, 16'h0001);
+      ring_expect(tile, ADDRESS_ERRORS, 0);
+    end
+    $display("ring reset during a clearing write: %0d kept, %0d cleared", kept, cleared);
+  endtask
+
   // ===========================================================================
   // Run
   // ===========================================================================
@@ -1290,6 +1575,11 @@
       "credit_edges": test_credit_edges();
       "random":       test_random();
       "group_sweep":  test_group_sweep();
+      "errors_ring":         test_errors_ring();
+      "errors_extract":      test_errors_extract();
+      "errors_resets":       test_errors_resets();
+      "errors_first_access": test_errors_first_access();
+      "errors_reset_write":  test_errors_reset_write();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/sched_tile_tb.sv b/tb/sched_tile_tb.sv
--- a/tb/sched_tile_tb.sv
+++ b/tb/sched_tile_tb.sv
@@ -96,6 +96,7 @@
   int          next_tag;
   int          present_tag_q;
   int          tags_seen;
+  int          tags_earlier;
   int          last_tag;
   int          last_tag_cycle;
   int          tag_cycles[$];
@@ -1066,6 +1067,253 @@
   endtask
 
   // ==========================================================================
+  // errors_*
+  // ==========================================================================
+
+  // Credits into the emptied tile until one is dropped at the limit
+  task automatic force_overflow();
+    int guard;
+    drain(400);
+    guard = 0;
+    while (!model.credit_overflow && guard < 2 * CREDIT_MAX) begin
+      stim.deq_credit = 1'b1;
+      step();
+      guard++;
+    end
+    idle(2);
+    check(model.credit_overflow, "no credit dropped at the limit");
+  endtask
+
+  // Credits into the empty tile up to the limit
+  task automatic credits_to_limit();
+    credits(CREDIT_MAX - model.credits, 1);
+    idle(2);
+    check(model.credits == CREDIT_MAX, "credit count not at the limit");
+  endtask
+
+  // A winner stands fresh in the next cycle, so a credit sent now meets it
+  function automatic bit extract_ahead();
+    return model.phase && model.result_busy && model.result_found;
+  endfunction
+
+  task automatic test_errors_clear();
+    logic [31:0] reply;
+
+    // Limit reached without an overflow
+    expect_register(REG_ERRORS, 0);
+    credits_to_limit();
+    expect_register(REG_CREDITS, CREDIT_MAX);
+    expect_register(REG_ERRORS, 0);
+
+    // One credit more
+    credits(1, 1);
+    idle(1);
+    check(model.credit_overflow, "no overflow at the limit");
+    expect_register(REG_ERRORS, 1);
+    expect_register(REG_CREDITS, CREDIT_MAX);
+
+    // Writes with bit 0 low leave the flag
+    ring_write(REG_ERRORS, 16'hFFFE);
+    expect_register(REG_ERRORS, 1);
+    ring_write(REG_ERRORS, 16'h0000);
+    expect_register(REG_ERRORS, 1);
+    idle(20);
+    expect_register(REG_ERRORS, 1);
+
+    // Clearing write
+    ring_access(frame(1, 0, REG_ERRORS, STATUS_PENDING, 16'h0001), reply);
+    check(reply === frame(1, 0, REG_ERRORS, STATUS_EXECUTED, 16'h0001), $sformatf("clearing write reply %08h", reply));
+    expect_register(REG_ERRORS, 0);
+    idle(20);
+    expect_register(REG_ERRORS, 0);
+
+    // Set again, cleared by a write of all ones
+    credits(3, 2);
+    idle(1);
+    expect_register(REG_ERRORS, 1);
+    ring_write(REG_ERRORS, 16'hFFFF);
+    expect_register(REG_ERRORS, 0);
+    expect_register(REG_CREDITS, CREDIT_MAX);
+  endtask
+
+  task automatic test_errors_meet_write();
+    logic [31:0] reply;
+
+    credits_to_limit();
+
+    // Overflow and clearing write in one cycle, first with the flag clear,
+    // then with it set
+    for (int k = 0; k < 2; k++) begin
+      check(model.credit_overflow == k[0], "flag not as expected before the write");
+      stim.deq_credit    = 1'b1;
+      stim.ring_in_valid = 1'b1;
+      stim.ring_in_data  = frame(1, 0, REG_ERRORS, STATUS_PENDING, 16'h0001);
+      step();
+      check(model.credit_q && model.ring_valid_q && model.credits == CREDIT_MAX && model.occupancy == 0,
+            "credit and write not in the input registers together");
+      step();
+      check(model.overflow, "no overflow in the cycle of the write");
+      reply = ring_out_data;
+      check(ring_out_valid === 1'b1 && reply === frame(1, 0, REG_ERRORS, STATUS_EXECUTED, 16'h0001),
+            $sformatf("clearing write reply %08h", reply));
+      expect_register(REG_ERRORS, 1);
+    end
+
+    // Write one cycle after the overflow
+    stim.deq_credit = 1'b1;
+    step();
+    stim.ring_in_valid = 1'b1;
+    stim.ring_in_data  = frame(1, 0, REG_ERRORS, STATUS_PENDING, 16'h0001);
+    step();
+    check(model.overflow, "no overflow before the write");
+    step();
+    expect_register(REG_ERRORS, 0);
+
+    // Write one cycle before the overflow
+    stim.ring_in_valid = 1'b1;
+    stim.ring_in_data  = frame(1, 0, REG_ERRORS, STATUS_PENDING, 16'h0001);
+    step();
+    stim.deq_credit = 1'b1;
+    step();
+    step();
+    check(model.overflow, "no overflow after the write");
+    expect_register(REG_ERRORS, 1);
+  endtask
+
+  task automatic test_errors_extract();
+    int          tag;
+    int          meets;
+    int          start;
+    logic [15:0] send;
+
+    credits_to_limit();
+
+    // Entries not yet due, so the count stays at the limit
+    send = now_ts + 16'd400;
+    for (int i = 0; i < 24; i++) enqueue(16'($urandom), send, 1'b0, tag);
+    idle(4);
+    check(model.credits == CREDIT_MAX, "credit count left the limit");
+    expect_register(REG_ERRORS, 0);
+
+    // Every extraction meets a credit at the limit, with ERRORS read in every cycle
+    now_ts = send;
+    meets  = 0;
+    start  = cycle;
+    while (live.size() > 0 && cycle - start < 200) begin
+      if (extract_ahead()) begin
+        stim.deq_credit = 1'b1;
+        if (model.credits == CREDIT_MAX) meets++;
+      end
+      stim.ring_in_valid = 1'b1;
+      stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, '0);
+      step();
+      check(!model.overflow, "credit with an extraction taken as an overflow");
+    end
+    idle(4);
+    expect_drained();
+    check(meets == 24, $sformatf("%0d of 24 extractions met a credit at the limit", meets));
+    expect_register(REG_CREDITS, CREDIT_MAX);
+    expect_register(REG_ERRORS, 0);
+
+    // The same credit without an extraction
+    credits(1, 1);
+    idle(1);
+    expect_register(REG_ERRORS, 1);
+  endtask
+
+  task automatic test_errors_read();
+    logic [31:0] reply;
+
+    for (int k = 0; k < 3; k++) begin
+      credits_to_limit();
+      if (k > 0) ring_write(REG_ERRORS, 16'h0001);
+      expect_register(REG_ERRORS, 0);
+
+      // Reads in the cycle of the overflow and in the one after
+      stim.deq_credit    = 1'b1;
+      stim.ring_in_valid = 1'b1;
+      stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, 16'h5555);
+      step();
+      stim.ring_in_valid = 1'b1;
+      stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, 16'h5555);
+      step();
+      check(model.overflow, "no overflow in the cycle of the read");
+      reply = ring_out_data;
+      check(ring_out_valid === 1'b1 && reply === frame(0, 0, REG_ERRORS, STATUS_EXECUTED, 16'h0000),
+            $sformatf("read in the cycle of the overflow replied %08h", reply));
+      step();
+      reply = ring_out_data;
+      check(ring_out_valid === 1'b1 && reply === frame(0, 0, REG_ERRORS, STATUS_EXECUTED, 16'h0001),
+            $sformatf("read in the cycle after the overflow replied %08h", reply));
+      idle(k);
+    end
+  endtask
+
+  task automatic test_errors_reset();
+    int lengths[3] = '{1, 2, 4};
+    int tag;
+
+    foreach (lengths[k]) begin
+      force_overflow();
+      expect_register(REG_ERRORS, 1);
+      traffic(80 + 9 * k);
+      check(model.credit_overflow, "flag lost in traffic");
+
+      // Reset with traffic going on
+      rst_level = 1'b0;
+      for (int i = 0; i < lengths[k] + 1; i++) begin
+        if (i == lengths[k]) rst_level = 1'b1;
+        if (ready_rule()) tag = present(16'($urandom), now_ts, 1'($urandom));
+        stim.deq_credit    = 1'b1;
+        stim.ring_in_valid = 1'b1;
+        stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, '0);
+        step();
+      end
+      check(!model.credit_overflow, "flag kept by the model across reset");
+
+      // Traffic again, without credits past the limit
+      for (int i = 0; i < 60; i++) begin
+        if (ready_rule() && i % 3 == 0) tag = present(16'($urandom), now_ts, 1'b0);
+        if (i % 4 == 0) stim.deq_credit = 1'b1;
+        step();
+      end
+      expect_register(REG_ERRORS, 0);
+    end
+    drain(300);
+    expect_drained();
+  endtask
+
+  task automatic test_errors_after_reset();
+    int          lengths[4] = '{1, 2, 3, 5};
+    logic [31:0] request;
+    logic [31:0] reply;
+
+    foreach (lengths[k]) begin
+      force_overflow();
+      expect_register(REG_ERRORS, 1);
+
+      // Frames in the reset cycles are ignored
+      rst_level = 1'b0;
+      for (int i = 0; i < lengths[k] + 1; i++) begin
+        if (i == lengths[k]) rst_level = 1'b1;
+        stim.deq_credit    = 1'b1;
+        stim.ring_in_valid = 1'b1;
+        stim.ring_in_data  = frame(0, 0, REG_ERRORS, STATUS_PENDING, '0);
+        step();
+      end
+
+      // Read, or clearing write, in the first cycle after reset
+      request = frame(k[0], 0, REG_ERRORS, STATUS_PENDING, k[0] ? 16'h0001 : 16'h1234);
+      stim.deq_credit = 1'b1;
+      ring_access(request, reply);
+      check(reply === frame(k[0], 0, REG_ERRORS, STATUS_EXECUTED, k[0] ? 16'h0001 : 16'h0000),
+            $sformatf("ERRORS access in the first cycle after reset replied %08h", reply));
+      expect_register(REG_ERRORS, 0);
+      expect_register(REG_CREDITS, 1);
+    end
+  endtask
+
+  // ==========================================================================
   // random
   // ==========================================================================
 
@@ -1115,6 +1363,44 @@
   // Run
   // ==========================================================================
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":           test_workload();
+      "idle_gaps":          test_idle_gaps();
+      "credit_empty":       test_credit_empty();
+      "equal_ranks":        test_equal_ranks();
+      "late_credit":        test_late_credit();
+      "time_wrap":          test_time_wrap();
+      "credit_limits":      test_credit_limits();
+      "ring":               test_ring();
+      "reset":              test_reset();
+      "random":             test_random();
+      "errors_clear":       test_errors_clear();
+      "errors_meet_write":  test_errors_meet_write();
+      "errors_extract":     test_errors_extract();
+      "errors_read":        test_errors_read();
+      "errors_reset":       test_errors_reset();
+      "errors_after_reset": test_errors_after_reset();
+      default:              fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // A test after the first in a run starts from a core reset, like the one
+  // at the end of the bootstrap, and with the tag records cleared.
+  task automatic restart(string name);
+    idle(4);
+    $display("test %s from cycle %0d", name, cycle);
+    tile_reset(3);
+    tags_earlier  += tags_seen;
+    tags_seen      = 0;
+    last_tag       = -1;
+    last_tag_cycle = -1;
+    wait_max       = 0;
+    reuse_count    = 0;
+    ts_step        = 16'd1;
+    tag_cycles.delete();
+  endtask
+
   initial begin
     checking            = 1'b0;
     errors              = 0;
@@ -1124,6 +1410,7 @@
     ts_step             = 16'd1;
     next_tag            = 0;
     tags_seen           = 0;
+    tags_earlier        = 0;
     last_tag            = -1;
     last_tag_cycle      = -1;
     wait_max            = 0;
@@ -1144,22 +1431,20 @@
     @(negedge clk);
     bootstrap();
 
-    case (test)
-      "workload":      test_workload();
-      "idle_gaps":     test_idle_gaps();
-      "credit_empty":  test_credit_empty();
-      "equal_ranks":   test_equal_ranks();
-      "late_credit":   test_late_credit();
-      "time_wrap":     test_time_wrap();
-      "credit_limits": test_credit_limits();
-      "ring":          test_ring();
-      "reset":         test_reset();
-      "random":        test_random();
-      default:         fail($sformatf("unknown test %s", test));
-    endcase
+    // A run may list several tests, separated by commas
+    begin
+      int start;
+      start = 0;
+      for (int k = 0; k <= test.len(); k++)
+        if (k == test.len() || test[k] == ",") begin
+          if (start > 0) restart(test.substr(start, k - 1));
+          run_test(test.substr(start, k - 1));
+          start = k + 1;
+        end
+    end
 
     idle(4);
-    $display("%0d cycles, %0d tags", cycle, tags_seen);
+    $display("%0d cycles, %0d tags", cycle, tags_earlier + tags_seen);
     if (errors > 0) $display("BENCH FAIL %0d errors", errors);
     else $display("BENCH PASS");
     $finish;

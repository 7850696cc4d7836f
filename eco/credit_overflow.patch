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

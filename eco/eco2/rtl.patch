--- a/rtl/davos_ssd.sv
+++ b/rtl/davos_ssd.sv
@@ -116,6 +116,7 @@
   logic                count_promote;
   logic                count_refused;
   logic                count_drop;
+  logic                report_blocked;
   logic                offer;
   logic [63:0]         offer_word0;
   logic                verdict_new;
@@ -280,6 +281,7 @@
     .over_threshold    (over_threshold),
     .promote_enable    (promote_enable),
     .report_enable     (report_enable),
+    .report_blocked    (report_blocked),
     .epoch_count       (epoch_count),
     .count_new_pair    (count_new_pair),
     .count_promote     (count_promote),
@@ -309,6 +311,7 @@
     .offer_word0  (offer_word0),
     .offer_source (update_source),
     .drop         (count_drop),
+    .blocked      (report_blocked),
     .head_valid   (head_valid),
     .head_word0   (head_word0),
     .head_word1   (head_word1),
--- a/rtl/report_fifo.sv
+++ b/rtl/report_fifo.sv
@@ -11,6 +11,7 @@
   input  logic [63:0]  offer_word0,
   input  logic [127:0] offer_source,
   output logic         drop,
+  output logic         blocked,
 
   output logic         head_valid,
   output logic [63:0]  head_word0,
@@ -28,11 +29,11 @@
 
   // Records held count from staging until the loader reads their last word.
   // At most 63 of the 64 words are then in use, and a write never meets the
-  // read address.
+  // read address. Blocked is decoded from the count flops alone; the watch
+  // table stores it in a promotion's unreported bit.
   logic [1:0]  staged_count;
   logic [4:0]  held_count;
   logic [4:0]  complete_count;
-  logic        blocked;
   logic        accept;
 
   assign blocked = staged_count == STAGING_RECORDS || held_count == HELD_RECORDS;
--- a/rtl/watch_table.sv
+++ b/rtl/watch_table.sv
@@ -19,6 +19,7 @@
   input  logic         over_threshold,
   input  logic         promote_enable,
   input  logic         report_enable,
+  input  logic         report_blocked,
   input  logic [31:0]  epoch_count,
 
   output logic         count_new_pair,
@@ -375,6 +376,7 @@
   logic allowed;
   logic eligible;
   logic write_drop;
+  logic unreported;
 
   assign stored_hit     = take_stored & (captured_tag == update_source);
   assign newer_blocked  = newer_valid & newer_state[48] & (newer_state[31:0] == epoch_count);
@@ -387,12 +389,17 @@
   assign promote    = eligible & allowed;
   assign ring_write = write_pending & ~promote;
 
+  // A promotion that stages no record writes the state's bit 49 set. The
+  // term comes from flops (REPORT_EN and the report queue's counts) into the
+  // data input of the state mux; the promote select gains no gate.
+  assign unreported = ~report_enable | report_blocked;
+
   // Flush drops the write
   assign write_drop   = flush_clear | read_clear;
   assign write_enable = (promote | ring_write) & ~write_drop;
   assign write_slot   = promote ? update_slot : command_slot;
   assign write_tag    = promote ? update_source : command_tag;
-  assign write_state  = promote ? {14'd0, entry_valid, minimum, epoch_count} : command_state[62:0];
+  assign write_state  = promote ? {13'd0, unreported, entry_valid, minimum, epoch_count} : command_state[62:0];
   assign write_valid  = promote | command_state[63];
 
   // ==========================================================================

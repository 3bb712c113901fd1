diff -ruN a/rtl/kimberlite.sv b/rtl/kimberlite.sv
--- a/rtl/kimberlite.sv
+++ b/rtl/kimberlite.sv
@@ -48,6 +48,7 @@
   kml_pkg::descriptor_t desc;
 
   logic inject_enable;
+  logic discard_beyond;
   logic [31:0] lfsr_seed;
   logic lfsr_seed_write;
   logic [15:0] sweep_interval;
@@ -172,6 +173,7 @@
     .desc_valid(desc_valid),
     .desc(desc),
     .sweep_interval(sweep_interval),
+    .discard_beyond(discard_beyond),
     .reg_request(tracker_request),
     .reg_write(reg_write),
     .reg_address(reg_address),
@@ -234,6 +236,7 @@
     .init_active(init_active),
     .init_row(init_row),
     .inject_enable(inject_enable),
+    .discard_beyond(discard_beyond),
     .lfsr_seed(lfsr_seed),
     .lfsr_seed_write(lfsr_seed_write),
     .sweep_interval(sweep_interval),
diff -ruN a/rtl/kml_regfile.sv b/rtl/kml_regfile.sv
--- a/rtl/kml_regfile.sv
+++ b/rtl/kml_regfile.sv
@@ -24,6 +24,7 @@
   output logic [7:0] init_row,
 
   output logic inject_enable,
+  output logic discard_beyond,
   output logic [31:0] lfsr_seed,
   output logic lfsr_seed_write,
   output logic [15:0] sweep_interval,
@@ -258,7 +259,7 @@
         local_error = reg_write;
       end
       ADDRESS_CONTROL: begin
-        local_read_data = {31'd0, inject_enable};
+        local_read_data = {30'd0, discard_beyond, inject_enable};
       end
       ADDRESS_STATUS: begin
         local_read_data = {16'd0, verdict_occupancy, hold_occupancy, core_ready};
@@ -294,8 +295,7 @@
   end
 
   // CONTROL
-  // Bits 31:1 are reserved. A later control bit is meant to join this
-  // register on the same gated clock.
+  // Bits 31:2 are reserved.
   kml_clock_gate u_control_gate (
     .clk(regfile_clk),
     .enable(!reset_n || write_control),
@@ -306,8 +306,10 @@
   always_ff @(posedge control_clk) begin
     if (!reset_n) begin
       inject_enable <= 1'b0;
+      discard_beyond <= 1'b0;
     end else begin
       inject_enable <= reg_write_data[0];
+      discard_beyond <= reg_write_data[1];
     end
   end
 
diff -ruN a/rtl/kml_tracker.sv b/rtl/kml_tracker.sv
--- a/rtl/kml_tracker.sv
+++ b/rtl/kml_tracker.sv
@@ -16,6 +16,7 @@
   input  logic desc_valid,
   input  descriptor_t desc,
   input  logic [15:0] sweep_interval,
+  input  logic discard_beyond,
   input  logic reg_request,
   input  logic reg_write,
   input  logic [13:0] reg_address,
@@ -55,7 +56,8 @@
     SLOT_INSPECT = 3'd2,
     SLOT_RESTART = 3'd3,
     SLOT_FCS = 3'd4,
-    SLOT_FORMAT = 3'd5
+    SLOT_FORMAT = 3'd5,
+    SLOT_DISCARD = 3'd6
   } slot_kind_t;
 
   // Thermometer decode in two levels of eight
@@ -567,6 +569,7 @@
     .high_less_two(loop_high_less_two),
     .next_expected(loop_next_expected),
     .slide_base(loop_slide_base),
+    .discard_beyond(discard_beyond),
     .current_window(current),
     .next_window(window_next),
     .late(late),
@@ -652,6 +655,15 @@
     end
   end
 
+  // A fragment beyond the window that the loop kept for discard_beyond goes
+  // on as a discard slot. Deciding it in the loop's cycle means that a write
+  // to CONTROL never splits a fragment's window update from its count. A
+  // fragment slot is kind 0, so setting the two upper bits gives SLOT_DISCARD
+  // and leaves the register of the lowest kind bit as it was.
+  logic loop_discard;
+
+  assign loop_discard = discard_beyond & (loop_kind == SLOT_FRAGMENT) & current.synchronized & ~late & ~in_window;
+
   // ---------------------------------------------------------------------
   // Classify stage, from registered copies of the loop's inputs
 
@@ -689,7 +701,7 @@
   );
 
   always_ff @(posedge classify_clock) begin
-    classify_kind <= loop_kind;
+    classify_kind <= slot_kind_t'(loop_kind | {loop_discard, loop_discard, 1'b0});
     classify_bundle <= loop_bundle;
     classify_length <= loop_length;
     classify_unsynchronized <= ~current.synchronized;
@@ -711,6 +723,7 @@
   logic classify_slide;
   logic classify_timeout;
   logic classify_error;
+  logic classify_discard;
   logic [5:0] highest_offset;
   logic reordered;
   fragment_class_t fragment_class;
@@ -726,6 +739,7 @@
   assign classify_slide = classify_fragment & ~classify_unsynchronized & ~classify_late & ~classify_in_window;
   assign classify_timeout = (classify_kind == SLOT_SWEEP) & classify_mark_valid;
   assign classify_error = (classify_kind == SLOT_FCS) | (classify_kind == SLOT_FORMAT);
+  assign classify_discard = classify_kind == SLOT_DISCARD;
 
   // A later number already received
   assign highest_offset = classify_highest - classify_expected_low;
@@ -771,7 +785,7 @@
     if (classify_slide && classify_far) begin
       count_base = classify_offset - 24'd127;
       count_base_high_next = offset_next[23:7];
-    end else if (classify_error) begin
+    end else if (classify_error || classify_discard) begin
       count_base = 24'd1;
       count_base_high_next = 17'd1;
     end else begin
@@ -780,7 +794,8 @@
     end
   end
 
-  assign classify_event = classify_error | ((classify_slide | classify_timeout) & ((classify_slide & classify_far) | (|holes)));
+  assign classify_event = classify_error | classify_discard
+                          | ((classify_slide | classify_timeout) & ((classify_slide & classify_far) | (|holes)));
 
   always_comb begin
     case (classify_kind)
diff -ruN a/rtl/kml_tracker_loop.sv b/rtl/kml_tracker_loop.sv
--- a/rtl/kml_tracker_loop.sv
+++ b/rtl/kml_tracker_loop.sv
@@ -21,6 +21,7 @@
   input  logic [17:0] high_less_two,
   input  logic [23:0] next_expected,
   input  logic [23:0] slide_base,
+  input  logic discard_beyond,
   output logic [95:0] current_window,
   output logic [95:0] next_window,
   output logic late,
@@ -452,7 +453,10 @@
   // selects from its own copies of the slot kind, so that no select drives
   // more than one slice. keep_window and the keep selects stay nets of their
   // own, so that a term added to keep_window reaches every slice.
-  assign keep_window = late | duplicate;
+  // With discard_beyond set, a fragment beyond the window keeps it as well.
+  // The term waits only for in_window, which the duplicate term waits for
+  // already.
+  assign keep_window = late | duplicate | (discard_beyond & ~in_window);
 
   for (genvar k = 0; k < SLICES; k++) begin : g_merge
     (* keep *)

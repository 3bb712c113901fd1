--- a/design.json
+++ b/design.json
@@ -70,6 +70,7 @@
       "+test=window",
       "+test=injector",
       "+test=registers",
+      "+test=discard",
       "+test=hold_wait"
     ]
   },
--- a/tb/kimberlite_tb.sv
+++ b/tb/kimberlite_tb.sv
@@ -1239,7 +1239,7 @@
     model = new();
     random = new(64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'd7);
     ready_source = new(64'(seed) + 64'd99);
-    if (!(test_name inside {"workload", "idle", "resets", "deframer", "tracker", "window", "injector", "registers", "hold_wait"})) begin
+    if (!(test_name inside {"workload", "idle", "resets", "deframer", "tracker", "window", "injector", "registers", "discard", "hold_wait"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1310,6 +1310,14 @@
       end_run();
     end
   end
+
+  initial begin
+    wait (set_up);
+    if (test_name == "discard") begin
+      test_discard();
+      end_run();
+    end
+  end
 
   initial begin
     wait (set_up);
--- a/tb/kimberlite_tb_tests.svh
+++ b/tb/kimberlite_tb_tests.svh
@@ -2918,3 +2918,256 @@
     end
   end
 endtask
+
+//----------------------------------------------------------------------
+// CONTROL.discard_beyond: set, a fragment beyond the window counts one
+// loss and leaves the window as it was; clear, the window slides as before
+
+localparam int DISCARD_RULE_BUNDLE = 22;
+
+task automatic test_discard();
+  logic [23:0] e;
+  logic [23:0] number;
+  logic [31:0] data;
+  longint unsigned seen_edge;
+  int channels[$];
+  kml_frame frames[$];
+  int first_channel;
+  int b;
+  int pick;
+  int run;
+  watchdog_cycles = 200000;
+  start_up();
+
+  // Reset value and read-back; aresetn alone leaves the bit, rst_n clears it
+  check_register(ADDRESS_CONTROL);
+  write_register(ADDRESS_CONTROL, 32'h0000_0002);
+  check_register(ADDRESS_CONTROL);
+  write_register(ADDRESS_CONTROL, 32'hFFFF_FFFD);
+  check_register(ADDRESS_CONTROL);
+  write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
+  check_register(ADDRESS_CONTROL);
+  axi_reset(4);
+  check_register(ADDRESS_CONTROL);
+  core_reset(4);
+  wait_ready();
+  check_register(ADDRESS_CONTROL);
+  check_globals();
+
+  // Bundles 10 (long) and 11 (short) on one channel each, 12 (long) on
+  // channels 12 to 15, 13 (short) on 16 to 19, 20, 21 and 30 on their own
+  // channels, 22 on channels 22 to 29
+  write_register(ADDRESS_SWEEP_INTERVAL, 0);
+  channel_entry(10, 10, 1, 1, 0, 0);
+  channel_entry(11, 11, 1, 1, 1, 1);
+  for (int c = 12; c < 16; c++) begin
+    channel_entry(c, 12, 1, 1, c % 2, 0);
+  end
+  for (int c = 16; c < 20; c++) begin
+    channel_entry(c, 13, 1, 1, c % 2, 1);
+  end
+  channel_entry(20, 20, 1, 1, 0, 0);
+  channel_entry(21, 21, 1, 1, 1, 0);
+  for (int c = 22; c < 30; c++) begin
+    channel_entry(c, DISCARD_RULE_BUNDLE, 1, 1, c % 3 == 0, 0);
+  end
+  channel_entry(30, 30, 1, 1, 0, 0);
+  framer_mode = FRAMER_SEQUENCE;
+  for (int c = 10; c <= 30; c++) begin
+    send_flag(c);
+  end
+
+  // Bit clear: slides with losses, as in the base revision
+  send_fragment(10, 24'd1000);
+  send_fragment(10, 24'd1005);
+  send_fragment(10, 24'd1071);
+  send_fragment(10, 24'd1000);
+  send_fragment(10, 24'd1300);
+  drain();
+  check_bundle(10);
+
+  // Bit set: each fragment beyond the window is one loss, and the ones
+  // after it are classed against the window that it left
+  write_register(ADDRESS_CONTROL, 32'h0000_0002);
+  e = model.window_expected[10];
+  send_fragment(10, e + 24'd3);
+  send_fragment(10, e + 24'd70);
+  send_fragment(10, e + 24'd63);
+  send_fragment(10, e + 24'd64);
+  send_fragment(10, e + 24'd200);
+  send_fragment(10, e);
+  send_fragment(10, e + 24'd64);
+  send_fragment(10, e - 24'd1);
+  send_fragment(10, e + 24'd3);
+  send_fragment(10, e + 24'd1);
+  send_fragment(10, e + 24'd2);
+  drain();
+  check_bundle(10);
+
+  // E = 1000 with nothing received: 1070 and 1064 are discarded, 1000
+  // moves E by one, and 1064 then falls inside the window
+  send_fragment(30, 24'd999);
+  send_fragment(30, 24'd1070);
+  send_fragment(30, 24'd1064);
+  send_fragment(30, 24'd1000);
+  send_fragment(30, 24'd1064);
+  send_fragment(30, 24'd999);
+  drain();
+  check_bundle(30);
+
+  // Edges of the half range, long format
+  e = model.window_expected[10];
+  send_fragment(10, e + 24'h7F_FFFF);
+  send_fragment(10, e + 24'h80_0000);
+  send_fragment(10, e + 24'd127);
+  send_fragment(10, e + 24'd128);
+  send_fragment(10, e + 24'd63);
+  drain();
+  check_bundle(10);
+
+  // Short format, synchronized by its first fragment with the bit set,
+  // then beyond the window across the wrap and at the half range
+  send_fragment(11, 24'h000FF0);
+  drain();
+  check_bundle(11);
+  e = model.window_expected[11];
+  send_fragment(11, short_number(e + 24'd80));
+  send_fragment(11, short_number(e + 24'd63));
+  send_fragment(11, short_number(e + 24'd2047));
+  send_fragment(11, short_number(e + 24'd2048));
+  send_fragment(11, short_number(e - 24'd1));
+  send_fragment(11, e);
+  send_fragment(11, short_number(e + 24'd64));
+  drain();
+  check_bundle(11);
+
+  // First fragment after reset and after a restart: it synchronizes the
+  // bundle and counts no loss, however far it lies
+  send_fragment(20, 24'h0A1F30);
+  send_fragment(20, 24'h0A1F71);
+  drain();
+  check_bundle(20);
+  write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_0114);
+  check_register(ADDRESS_WINDOW + 14'(4 * 20));
+  send_fragment(20, 24'h000123);
+  send_fragment(20, 24'h000124);
+  send_fragment(20, 24'h000318);
+  send_fragment(20, 24'h000125);
+  drain();
+  check_bundle(20);
+
+  // Exact spacing, 1 to 5 cycles: a discard and the fragments around it,
+  // each seeing the window that the one before left
+  send_fragment(12, 24'h004000);
+  send_fragment(16, 24'h000FC0);
+  drain();
+  for (int gap = 1; gap <= 5; gap++) begin
+    for (int form = 0; form < 2; form++) begin
+      first_channel = form ? 16 : 12;
+      b = form ? 13 : 12;
+      e = model.window_expected[b];
+      send_timed('{first_channel, first_channel + 1}, '{format_wrap(first_channel, e + 24'd64), e}, '{0, gap});
+      drain();
+      e = model.window_expected[b];
+      send_timed('{first_channel, first_channel + 1}, '{e, format_wrap(first_channel, e + 24'd64)}, '{0, gap});
+      drain();
+      e = model.window_expected[b];
+      send_timed('{first_channel, first_channel + 1, first_channel + 2},
+                 '{format_wrap(first_channel, e + 24'd1), format_wrap(first_channel, e + 24'd100),
+                   format_wrap(first_channel, e + 24'd1)}, '{0, gap, 2 * gap});
+      drain();
+      e = model.window_expected[b];
+      send_timed('{first_channel + 2, first_channel + 3}, '{format_wrap(first_channel, e + 24'd90),
+                 format_wrap(first_channel, e + 24'd90)}, '{0, gap});
+      drain();
+      check_bundle(b);
+    end
+  end
+
+  // Back-to-back closes of one bundle, all beyond the window and dropped
+  // by a rule: one loss each, and the verdicts are the rule's as before.
+  // The last group falls inside the window kept.
+  rule_entry(0, 0, .bundle(DISCARD_RULE_BUNDLE));
+  write_register(ADDRESS_CONTROL, 32'h0000_0003);
+  send_fragment(22, 24'h00A000);
+  drain();
+  e = model.window_expected[DISCARD_RULE_BUNDLE];
+  for (int group = 0; group < 5; group++) begin
+    channels = {};
+    frames = {};
+    for (int i = 0; i < 8; i++) begin
+      channels.push_back(22 + i);
+      number = (group < 4) ? e + 24'(64 + 40 * group + i) : e + 24'(i ^ 1);
+      frames.push_back(fragment(22 + i, number, 3));
+    end
+    send_interleaved(channels, frames);
+  end
+  drain();
+  check_bundle(DISCARD_RULE_BUNDLE);
+  check_rule_counters();
+  rule_off(0);
+  write_register(ADDRESS_CONTROL, 32'h0000_0002);
+
+  // Random fragments around E at many ring positions
+  for (int step = 0; step < 48; step++) begin
+    e = model.window_expected[12];
+    for (int i = 0; i < 6; i++) begin
+      pick = random.range(0, 99);
+      if (pick < 40) begin
+        number = e + 24'(random.range(1, 63));
+      end else if (pick < 50) begin
+        number = e;
+      end else if (pick < 75) begin
+        number = e + 24'(random.range(64, 140));
+      end else if (pick < 88) begin
+        number = e + 24'(random.range(141, 100000));
+      end else begin
+        number = e - 24'(random.range(1, 100));
+      end
+      send_small(12 + random.range(0, 3), number);
+    end
+    run = random.range(1, 10);
+    for (int n = 0; n < run; n++) begin
+      send_small(12 + n % 4, e + 24'(n));
+    end
+  end
+  drain();
+  check_bundle(12);
+
+  // Only received numbers and timeouts move the window: once the holes
+  // below E + 5 time out, a number that was discarded lies inside it
+  send_fragment(21, 24'd5000);
+  drain();
+  e = model.window_expected[21];
+  send_fragment(21, e + 24'd5);
+  send_fragment(21, e + 24'd66);
+  drain();
+  write_register(ADDRESS_SWEEP_INTERVAL, 64);
+  poll_window(21, e, 200 * 64, seen_edge, data);
+  cycles(130 * 64);
+  model.age_all(cycle);
+  write_register(ADDRESS_SWEEP_INTERVAL, 0);
+  check_register(ADDRESS_WINDOW + 14'(4 * 21));
+  send_fragment(21, e + 24'd66);
+  drain();
+  check_bundle(21);
+
+  // Bit clear again: the next fragment beyond the window slides it
+  write_register(ADDRESS_CONTROL, 32'h0000_0000);
+  e = model.window_expected[10];
+  send_fragment(10, e + 24'd80);
+  send_fragment(11, short_number(model.window_expected[11] + 24'd300));
+  drain();
+  for (int k = 10; k <= 13; k++) begin
+    check_bundle(k);
+  end
+  check_bundle(20);
+  check_bundle(21);
+  check_bundle(DISCARD_RULE_BUNDLE);
+  check_bundle(30);
+  check_globals();
+  note($sformatf("%0d fragments discarded beyond the window", model.discards_counted));
+  if (model.discards_counted < 100) begin
+    fail("too few fragments were discarded for the test to judge the bit");
+  end
+endtask
--- a/tb/kml_model_pkg.sv
+++ b/tb/kml_model_pkg.sv
@@ -307,6 +307,7 @@
 
     // Global registers
     bit inject;
+    bit discard_beyond;
     logic [15:0] sweep_interval;
     logic [31:0] lfsr_seed;
     logic [1:0] irq_status;
@@ -347,6 +348,7 @@
     longint unsigned last_flag_edge;
     int class_count [4];
     longint unsigned losses_counted;
+    longint unsigned discards_counted;
     longint unsigned timeouts_counted;
     bit status_exact;
 
@@ -374,6 +376,7 @@
         line_crc32[c] = 32'hFFFF_FFFF;
       end
       inject = 0;
+      discard_beyond = 0;
       sweep_interval = 16'd4096;
       lfsr_seed = 32'h0000_0001;
       irq_status = '0;
@@ -722,6 +725,7 @@
       int lost;
       int passed;
       int kind;
+      bit discard;
       b = frame.bundle;
       window_short[b] = frame.short_format;
       if (sweep_interval != 0) begin
@@ -729,6 +733,7 @@
       end
       kind = CLASS_IN_ORDER;
       lost = 0;
+      discard = 0;
       if (!window_synchronized[b]) begin
         window_synchronized[b] = 1;
         window_expected_known[b] = 1;
@@ -760,6 +765,11 @@
             end
             window_received[b][d] = 1'b1;
           end
+        end else if (discard_beyond) begin
+          // Beyond the window with CONTROL.discard_beyond set: one loss, no
+          // fragment count, and the window stays as it is
+          discard = 1;
+          lost = 1;
         end else begin
           passed = int'(distance) - 63;
           if (passed >= 64) begin
@@ -774,9 +784,13 @@
           clear_mark_if_passed(b, old_expected, moved);
         end
       end
-      class_count[kind]++;
-      statistics[b][STAT_FRAGMENTS + kind].add(clock_edge, 1);
-      statistics[b][STAT_BYTES + kind].add(clock_edge, longint'(frame.length));
+      if (discard) begin
+        discards_counted++;
+      end else begin
+        class_count[kind]++;
+        statistics[b][STAT_FRAGMENTS + kind].add(clock_edge, 1);
+        statistics[b][STAT_BYTES + kind].add(clock_edge, longint'(frame.length));
+      end
       if (lost > 0) begin
         statistics[b][STAT_LOSSES].add(clock_edge, longint'(lost));
         losses_counted += longint'(lost);
@@ -927,7 +941,7 @@
       case (address)
         ADDRESS_ID: value = ID_VALUE;
         ADDRESS_CONFIG: value = {8'h00, 8'd255, 8'd63, 3'b000, 5'(RULES)};
-        ADDRESS_CONTROL: value = {31'h0, inject};
+        ADDRESS_CONTROL: value = {30'h0, discard_beyond, inject};
         ADDRESS_STATUS: begin
           value = {16'h0000, 5'd0, 10'(hold_count), 1'b1};
           if (!status_exact) begin
@@ -1052,7 +1066,10 @@
         return 2'b00;
       end
       case (address)
-        ADDRESS_CONTROL: inject = data[0];
+        ADDRESS_CONTROL: begin
+          inject = data[0];
+          discard_beyond = data[1];
+        end
         ADDRESS_IRQ_STATUS: irq_status = irq_status & ~data[1:0];
         ADDRESS_IRQ_ENABLE: irq_enable = data[1:0];
         ADDRESS_SWEEP_INTERVAL: sweep_interval = data[15:0];

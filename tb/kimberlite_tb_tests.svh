// Test sequences of the Kimberlite-MLM testbench, included by its top

//----------------------------------------------------------------------
// Common stimulus

// Stop generating and let every channel finish its frame
task automatic stop_traffic();
  traffic(0);
  drain();
endtask

// Frames of several channels with their bytes interleaved, so that their
// closing flags fall on consecutive cycles
function automatic void send_interleaved(int channels[$], kml_frame frames[$]);
  byte_queue_t lines[$];
  int longest;
  longest = 0;
  foreach (frames[i]) begin
    lines.push_back(frames[i].line());
    longest = (lines[i].size() > longest) ? lines[i].size() : longest;
  end
  foreach (lines[i]) begin
    while (lines[i].size() < longest) begin
      lines[i].push_front(8'h7E);
    end
  end
  for (int j = 0; j < longest; j++) begin
    foreach (lines[i]) begin
      sequence_queue.push_back('{channel: channels[i][7:0], data: lines[i][j]});
    end
  end
endfunction

task automatic send_fragment(int channel, logic [23:0] sequence_number, int payload_length = 4);
  kml_frame frame;
  frame = fragment(channel, sequence_number, payload_length);
  send_sequence(channel, frame);
endtask

// The shortest fragment: ACFC, PFC and no payload
task automatic send_small(int channel, logic [23:0] sequence_number);
  kml_frame frame;
  frame = fragment(channel, sequence_number, 0);
  frame.compress_address = 1;
  frame.compress_protocol = 1;
  send_sequence(channel, frame);
endtask

function automatic void open_channels(int channels[$]);
  foreach (channels[i]) begin
    send_flag(channels[i]);
  end
endfunction

task automatic all_channels(int bundle_of_channel, bit short_format, bit fcs32);
  for (int c = 0; c < CHANNELS; c++) begin
    channel_entry(c, (bundle_of_channel < 0) ? (c % BUNDLES) : bundle_of_channel, 1, 1, fcs32, short_format);
  end
endtask

//----------------------------------------------------------------------
// Burst of back-to-back closes: every channel, one bundle, one round

int burst_rate_worst = 1000000;

task automatic burst_round(logic [23:0] sequences[CHANNELS]);
  kml_frame frames [CHANNELS];
  bit present [CHANNELS];
  for (int c = 0; c < CHANNELS; c++) begin
    frames[c] = fragment(c, sequences[c], 6);
    present[c] = 1;
  end
  send_aligned(frames, present);
  wait_aligned();
endtask

// Verdict rate over a burst: verdicts taken between the first and the last
// one of the burst, per thousand cycles
task automatic measure_burst(int expected);
  longint unsigned start_taken;
  longint unsigned first_edge;
  longint unsigned deadline;
  int rate;
  start_taken = verdicts_taken;
  deadline = cycle + 20000;
  while (verdicts_taken == start_taken && cycle < deadline) begin
    @(posedge clk);
  end
  first_edge = last_verdict_edge;
  while (verdicts_taken < start_taken + longint'(expected) && cycle < deadline) begin
    @(posedge clk);
  end
  if (verdicts_taken < start_taken + longint'(expected)) begin
    fail("burst verdicts missing");
    return;
  end
  rate = int'((1000 * longint'(expected)) / (last_verdict_edge - first_edge + 1));
  note($sformatf("burst of %0d closes: verdicts from %0d to %0d, %0d per 1000 cycles", expected, first_edge, last_verdict_edge, rate));
  burst_rate_worst = (rate < burst_rate_worst) ? rate : burst_rate_worst;
endtask

//----------------------------------------------------------------------
// Workload: all channels at one byte per cycle, then bursts of one bundle

task automatic workload_rules();
  rule_entry(0, 0, .bundle(3), .nth(5));
  rule_entry(1, 1, .rate(16'h0CCD));
  rule_entry(2, 2, .rate(16'h0A00), .low(0), .high(24'hFFFFFF), .delay(2));
  rule_entry(3, 0, .channel(17), .rate(16'h4000));
  rule_entry(4, 2, .bundle(10), .nth(3), .delay(0));
  rule_entry(5, 0, .low(24'h000100), .high(24'h0001FF));
  rule_entry(6, 1, .bundle(20), .channel(20));
  rule_entry(7, 2, .bundle(33), .rate(16'h8000), .delay(5));
  write_register(ADDRESS_LFSR_SEED, 32'h1234_ABCD);
  write_register(ADDRESS_CONTROL, 1);
  write_register(ADDRESS_IRQ_ENABLE, 3);
endtask

task automatic test_workload();
  logic [23:0] sequences [CHANNELS];
  logic [23:0] base;
  logic [31:0] data;
  int phase_cycles;
  phase_cycles = 50000;
  void'($value$plusargs("cycles=%d", phase_cycles));
  watchdog_cycles = phase_cycles + 200000;
  start_up();

  // Channel map: bundle c mod 64, odd bundles short, FCS-32 on half of each
  // bundle's links, one unmapped and one disabled channel
  for (int c = 0; c < CHANNELS; c++) begin
    channel_entry(c, c % BUNDLES, c != 254, c != 255, (c / BUNDLES) % 2, (c % BUNDLES) % 2);
  end
  workload_rules();

  // Sustained traffic
  start_senders();
  framer_mode = FRAMER_ROUND;
  ready_random = 1;
  traffic(1);
  $display("FIGURE load_start_ns %0d", longint'($realtime));
  for (int part = 0; part < 10; part++) begin
    cycles(phase_cycles / 10);
    check_register(ADDRESS_FRAGMENTS + 14'(16 * random.range(0, 63)));
    check_register(ADDRESS_BYTES + 14'(16 * random.range(0, 63) + 4 * random.range(0, 3)));
  end
  $display("FIGURE load_end_ns %0d", longint'($realtime));
  stop_traffic();
  ready_random = 0;
  wait_releases();

  // Bursts: every channel on bundle 40, closes on 256 consecutive cycles
  framer_mode = FRAMER_QUIET;
  for (int c = 0; c < CHANNELS; c++) begin
    channel_entry(c, 40, 1, 1, 0, 0);
  end
  framer_mode = FRAMER_ROUND;
  cycles(2 * CHANNELS);

  // In order
  base = model.window_synchronized[40] ? model.window_expected[40] : 24'h00F000;
  for (int c = 0; c < CHANNELS; c++) begin
    sequences[c] = base + 24'(c);
  end
  burst_round(sequences);
  measure_burst(CHANNELS);

  // Reordered in pairs, a duplicate, a late one and a slide in every group
  base = base + 24'd256;
  for (int c = 0; c < CHANNELS; c++) begin
    sequences[c] = base + 24'(c ^ 1);
    if (c % 8 == 7) begin
      sequences[c] = sequences[c - 1];
    end
    if (c % 32 == 13) begin
      sequences[c] = base - 24'd10;
    end
    if (c == 100) begin
      sequences[c] = base + 24'd180;
    end
  end
  burst_round(sequences);
  measure_burst(CHANNELS);

  // Random offsets around the window
  drain();
  base = model.window_expected[40];
  for (int c = 0; c < CHANNELS; c++) begin
    sequences[c] = base + 24'(c / 2) + 24'(random.range(0, 90)) - 24'd20;
  end
  burst_round(sequences);
  measure_burst(CHANNELS);
  drain();
  wait_releases();

  // Unrelated 24-bit numbers on every channel, so that each channel's upper
  // sequence bits differ from its neighbours' while their headers interleave
  for (int c = 0; c < CHANNELS; c++) begin
    sequences[c] = 24'(random.next());
  end
  burst_round(sequences);
  measure_burst(CHANNELS);
  drain();
  wait_releases();

  // Every fragment beyond the window and dropped by rule 0
  rule_entry(0, 0, .bundle(40));
  base = model.window_expected[40];
  for (int c = 0; c < CHANNELS; c++) begin
    sequences[c] = base + 24'(64 * (c + 1)) + 24'd70;
  end
  burst_round(sequences);
  measure_burst(CHANNELS);
  drain();
  wait_releases();

  // Every counter
  check_all_bundles();
  check_rule_counters();
  check_globals();
  check_irq();

  if (latency_samples == 0) begin
    fail("no uncontended verdict was measured");
  end
  $display("FIGURE fragments_per_kcycle %0d", burst_rate_worst);
  $display("FIGURE flag_to_verdict_cycles %0d", latency_max);
  if (burst_rate_worst < 1000) begin
    fail($sformatf("back-to-back closes gave %0d verdicts per 1000 cycles", burst_rate_worst));
  end
endtask

//----------------------------------------------------------------------
// Idle: flags on every channel, rules armed, sweep running, AXI quiet

task automatic test_idle();
  int idle_cycles;
  idle_cycles = 20000;
  void'($value$plusargs("cycles=%d", idle_cycles));
  watchdog_cycles = idle_cycles + 80000;
  start_up();
  for (int c = 0; c < CHANNELS; c++) begin
    channel_entry(c, c % BUNDLES, 1, 1, (c / BUNDLES) % 2, (c % BUNDLES) % 2);
  end
  workload_rules();

  // Some traffic first on one link of every bundle, so that the windows
  // hold state, then flags on every channel
  start_senders();
  round_size = BUNDLES;
  round_pointer = 0;
  framer_mode = FRAMER_ROUND;
  traffic(1, 0, BUNDLES - 1);
  cycles(6000);
  stop_traffic();
  wait_releases();
  round_size = CHANNELS;
  cycles(500);

  $display("FIGURE idle_start_ns %0d", longint'($realtime));
  cycles(idle_cycles);
  $display("FIGURE idle_end_ns %0d", longint'($realtime));
  if (model.verdicts.size() != 0 || verdicts_taken != model.frames_closed) begin
    fail("verdicts during the idle window");
  end

  check_all_bundles();
  check_globals();
endtask

//----------------------------------------------------------------------
// Deframer: escapes, aborts, FCS, ACFC, PFC, statuses, lengths, remapping

task automatic test_deframer();
  kml_frame frame;
  byte_queue_t line;
  int channels[$];
  kml_frame frames[$];
  watchdog_cycles = 120000;
  start_up();
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  channel_entry(1, 1, 1, 1, 0, 0);
  channel_entry(2, 2, 1, 1, 1, 1);
  channel_entry(3, 3, 1, 0, 0, 0);
  channel_entry(4, 4, 1, 1, 0, 1);
  channel_entry(5, 5, 1, 1, 1, 0);
  channel_entry(7, 7, 1, 1, 0, 0);
  framer_mode = FRAMER_SEQUENCE;

  // Leave hunting, with flags back to back
  open_channels('{1, 2, 3, 4, 5, 7, 1, 1, 2});

  // ACFC and PFC in both formats and both FCS
  for (int form = 0; form < 4; form++) begin
    for (int c = 1; c <= 5; c++) begin
      if (c == 3) begin
        continue;
      end
      frame = fragment(c, 24'(16 * form + c), 5 + form);
      frame.compress_address = form[0];
      frame.compress_protocol = form[1];
      send_sequence(c, frame);
    end
  end

  // Escapes: flag and escape bytes in header, payload and FCS, and every
  // byte escaped (including 0x7D 0x7D)
  frame = fragment(1, 24'h7E7D7E, 0);
  frame.payload = '{8'h7E, 8'h7D, 8'h11, 8'h5D, 8'h5E, 8'h20, 8'h00, 8'h7E};
  send_sequence(1, frame);
  frame = fragment(2, 24'h07E, 0);
  frame.payload = '{8'h7D, 8'h7D, 8'h7E, 8'h03};
  frame.escape_extra = 1;
  send_sequence(2, frame);
  for (int i = 0; i < 12; i++) begin
    frame = fragment(1 + (i % 2), 24'(100 + i), random.range(1, 20));
    frame.escape_extra = (i % 3 == 0);
    send_sequence(1 + (i % 2), frame);
  end
  send_bytes(4, escaped_everything(fragment(4, 24'h05D, 3)));

  // Aborts, each followed by a spare flag
  frame = fragment(1, 24'd300, 8);
  frame.abort_after = 5;
  send_sequence(1, frame);
  send_flag(1);
  frame = fragment(2, 24'd301, 8);
  frame.abort_after = 1;
  send_sequence(2, frame);
  send_flag(2);
  frame = fragment(5, 24'd302, 8);
  frame.abort_after = 12;
  send_sequence(5, frame);
  send_flag(5);

  // FCS errors
  frame = fragment(1, 24'd310, 6);
  frame.corrupt_fcs = 1;
  send_sequence(1, frame);
  frame = fragment(2, 24'd311, 6);
  frame.corrupt_fcs = 1;
  send_sequence(2, frame);
  frame = fragment(5, 24'd312, 6);
  frame.corrupt_fcs = 1;
  send_sequence(5, frame);

  // Not MP
  frame = fragment(1, 0, 10);
  frame.multilink = 0;
  frame.protocol = 16'h0021;
  send_sequence(1, frame);
  frame = fragment(2, 0, 10);
  frame.multilink = 0;
  frame.protocol = 16'h0021;
  frame.compress_protocol = 1;
  frame.compress_address = 1;
  send_sequence(2, frame);
  frame = fragment(4, 0, 10);
  frame.multilink = 0;
  frame.protocol = 16'hC021;
  send_sequence(4, frame);
  frame = fragment(5, 0, 3);
  frame.multilink = 0;
  frame.protocol = 16'h003F;
  frame.compress_protocol = 1;
  send_sequence(5, frame);

  // Unmapped channel: fragment, not MP, FCS error, too short
  send_sequence(3, fragment(3, 24'h000123, 4));
  frame = fragment(3, 0, 4);
  frame.multilink = 0;
  frame.protocol = 16'h0057;
  send_sequence(3, frame);
  frame = fragment(3, 24'h000124, 4);
  frame.corrupt_fcs = 1;
  send_sequence(3, frame);
  frame = new();
  frame.raw = 1;
  send_sequence(3, frame);

  // Too short: no content, and headers cut short
  frame = new();
  frame.raw = 1;
  send_sequence(1, frame);
  frame = new();
  frame.raw = 1;
  frame.fcs32 = 1;
  send_sequence(5, frame);
  frame = fragment(1, 24'h123456, 0);
  frame.header_cut = 3;
  send_sequence(1, frame);
  frame = fragment(1, 24'h123456, 0);
  frame.header_cut = 0;
  frame.compress_address = 1;
  frame.compress_protocol = 1;
  send_sequence(1, frame);
  frame = fragment(4, 24'h000456, 0);
  frame.header_cut = 1;
  send_sequence(4, frame);
  frame = fragment(2, 24'h000457, 0);
  frame.header_cut = 1;
  send_sequence(2, frame);
  frame = fragment(4, 24'h000458, 0);
  send_sequence(4, frame);

  // Protocol cut short by the FCS: not MP; an address alone: not MP
  frame = new();
  frame.raw = 1;
  frame.raw_content = '{8'hFF, 8'h03, 8'h00};
  send_sequence(1, frame);
  frame = new();
  frame.raw = 1;
  frame.raw_content = '{8'hFF, 8'h03};
  send_sequence(1, frame);
  frame = new();
  frame.raw = 1;
  frame.raw_content = '{8'hFF};
  frame.fcs32 = 1;
  send_sequence(5, frame);
  frame = new();
  frame.raw = 1;
  frame.raw_content = '{8'h00};
  send_sequence(4, frame);

  // The control byte and the MP header's reserved bits are not checked
  frame = fragment(1, 24'h00ABCD, 3);
  frame.control = 8'h13;
  frame.reserved_bits = 6'h2A;
  send_sequence(1, frame);
  frame = fragment(4, 24'h000BCD, 3);
  frame.reserved_bits = 6'h03;
  send_sequence(4, frame);
  frame = fragment(2, 24'h000ACE, 2);
  frame.reserved_bits = 6'h02;
  frame.compress_protocol = 1;
  send_sequence(2, frame);

  // Longest frame and one byte more
  frame = fragment(1, 24'd400, 2047 - 8);
  send_sequence(1, frame);
  frame = fragment(5, 24'd401, 2047 - 8);
  send_sequence(5, frame);
  frame = fragment(1, 24'd402, 2048 - 8);
  send_sequence(1, frame);
  frame = fragment(5, 24'd403, 2048 - 8 + 1000);
  send_sequence(5, frame);
  drain();

  // Channels interleaved byte by byte, closing on consecutive cycles
  for (int round = 0; round < 4; round++) begin
    channels = '{1, 2, 4, 5};
    frames = {};
    foreach (channels[i]) begin
      frames.push_back(fragment(channels[i], 24'(500 + 4 * round + i), random.range(2, 12)));
    end
    if (round == 2) begin
      frames[1].corrupt_fcs = 1;
      frames[3].abort_after = 3;
    end
    send_interleaved(channels, frames);
    if (round == 2) begin
      send_flag(5);
    end
  end
  drain();

  // Remapping between frames to the other format: C0 A5 21 45 reads as long
  // 0xA52145, then as short 0x0A5 with payload 21 45
  frame = new();
  frame.raw = 1;
  frame.raw_content = '{8'hFF, 8'h03, 8'h00, 8'h3D, 8'hC0, 8'hA5, 8'h21, 8'h45, 8'h10};
  send_sequence(7, frame);
  drain();
  framer_mode = FRAMER_QUIET;
  channel_entry(7, 8, 1, 1, 0, 1);
  framer_mode = FRAMER_SEQUENCE;
  send_flag(7);
  send_sequence(7, frame);
  drain();
  framer_mode = FRAMER_QUIET;
  channel_entry(7, 9, 1, 1, 1, 0);
  framer_mode = FRAMER_SEQUENCE;
  send_flag(7);
  frame.fcs32 = 1;
  send_sequence(7, frame);
  drain();

  // Errored frames on unmapped channels count on no bundle: neither on
  // bundle 0 nor on the bundle that the entry names (3 and 0 here)
  framer_mode = FRAMER_QUIET;
  channel_entry(8, 0, 1, 0, 1, 0);
  framer_mode = FRAMER_SEQUENCE;
  send_flag(8);
  check_bundle(0);
  check_bundle(3);
  for (int c = 3; c <= 8; c += 5) begin
    frame = fragment(c, 24'h000130, 6);
    frame.corrupt_fcs = 1;
    send_sequence(c, frame);
    frame = fragment(c, 24'h000131, 6);
    frame.abort_after = 4;
    send_sequence(c, frame);
    send_flag(c);
    frame = fragment(c, 24'h000132, 0);
    frame.header_cut = 2;
    send_sequence(c, frame);
    frame = new();
    frame.raw = 1;
    frame.fcs32 = (c == 8);
    send_sequence(c, frame);
    frame = new();
    frame.raw = 1;
    frame.fcs32 = (c == 8);
    frame.raw_content = '{8'hFF, 8'h03, 8'h00, 8'h21, 8'h45, 8'h00};
    send_sequence(c, frame);
  end
  drain();
  check_bundle(0);
  check_bundle(3);

  // Disabled channel: nothing; enabled: hunts for a flag first
  send_sequence(6, fragment(6, 24'd1, 4));
  drain();
  framer_mode = FRAMER_QUIET;
  channel_entry(6, 6, 1, 1, 0, 0);
  framer_mode = FRAMER_SEQUENCE;
  send_bytes(6, '{8'h11, 8'h22});
  send_sequence(6, fragment(6, 24'd2, 4));
  send_sequence(6, fragment(6, 24'd3, 4));
  drain();

  // Disabled in the middle of a frame: the frame is lost, the channel hunts
  frame = fragment(6, 24'd4, 10);
  line = frame.line();
  for (int i = 0; i < 6; i++) begin
    send_bytes(6, '{line[i]});
  end
  drain();
  framer_mode = FRAMER_QUIET;
  channel_entry(6, 6, 0, 1, 0, 0);
  channel_entry(6, 6, 1, 1, 0, 0);
  framer_mode = FRAMER_SEQUENCE;
  for (int i = 6; i < line.size(); i++) begin
    send_bytes(6, '{line[i]});
  end
  send_sequence(6, fragment(6, 24'd5, 4));
  drain();

  for (int b = 1; b <= 9; b++) begin
    check_bundle(b);
  end
  check_globals();
endtask

// Every byte of the line escaped
function automatic byte_queue_t escaped_everything(kml_frame frame);
  byte_queue_t plain;
  byte_queue_t line;
  plain = frame.line();
  line = {};
  for (int i = 0; i + 1 < plain.size(); i++) begin
    if (plain[i] == 8'h7D) begin
      line.push_back(plain[i]);
      line.push_back(plain[i + 1]);
      i++;
    end else begin
      line.push_back(8'h7D);
      line.push_back(plain[i] ^ 8'h20);
    end
  end
  line.push_back(8'h7E);
  return line;
endfunction

//----------------------------------------------------------------------
// Tracker: synchronization, restart, wrap, slides, duplicates, late,
// back-to-back closes of one bundle, and the sweep

task automatic test_tracker();
  int channels[$];
  kml_frame frames[$];
  logic [31:0] data;
  logic [1:0] response;
  logic [23:0] expected;
  longint unsigned hole_edge;
  longint unsigned seen_edge;
  longint unsigned visit_edge;
  int interval;
  watchdog_cycles = 250000;
  start_up();
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  channel_entry(10, 10, 1, 1, 0, 0);
  channel_entry(11, 11, 1, 1, 0, 1);
  channel_entry(12, 12, 1, 1, 1, 1);
  channel_entry(13, 13, 1, 1, 0, 0);
  channel_entry(14, 14, 1, 1, 0, 1);
  channel_entry(16, 16, 1, 1, 0, 0);
  channel_entry(30, 16, 1, 1, 1, 0);
  for (int c = 20; c < 28; c++) begin
    channel_entry(c, 15, 1, 1, c % 2, 0);
  end
  for (int c = 100; c < 120; c++) begin
    channel_entry(c, 40 + (c - 100) / 4, 1, 1, c % 3 == 0, c >= 104 && c < 108);
  end
  channel_entry(120, 17, 1, 1, 0, 0);
  channel_entry(121, 33, 1, 1, 1, 0);
  channel_entry(122, 49, 1, 1, 0, 0);
  channel_entry(123, 18, 1, 1, 0, 0);
  channel_entry(124, 18, 1, 1, 1, 0);
  channel_entry(125, 45, 1, 1, 0, 0);
  channel_entry(132, 25, 1, 1, 0, 0);
  for (int c = 126; c < 132; c++) begin
    channel_entry(c, (c < 129) ? 46 : 47, 1, 1, c % 2, c >= 129);
  end
  framer_mode = FRAMER_SEQUENCE;
  open_channels('{10, 11, 12, 13, 14, 16, 30, 20, 21, 22, 23, 24, 25, 26, 27});
  for (int c = 100; c < 133; c++) begin
    send_flag(c);
  end

  // First fragment after reset, both formats
  check_register(ADDRESS_WINDOW + 14'(4 * 10));
  send_fragment(10, 24'h0A1F30);
  send_fragment(11, 24'h0007FF);
  drain();
  check_register(ADDRESS_WINDOW + 14'(4 * 10));
  check_register(ADDRESS_WINDOW + 14'(4 * 11));

  // Restart: unsynchronized again, counters kept
  send_fragment(10, 24'h0A1F32);
  drain();
  write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_010A);
  check_register(ADDRESS_WINDOW + 14'(4 * 10));
  send_fragment(10, 24'h000123);
  send_fragment(10, 24'h000124);
  drain();
  check_bundle(10);

  // Short-format wrap: 0xFFE, then 0x001, then the two numbers between
  send_fragment(12, 24'h000FFE);
  send_fragment(12, 24'h000001);
  send_fragment(12, 24'h000FFF);
  send_fragment(12, 24'h000000);
  send_fragment(12, 24'h000002);
  drain();
  check_bundle(12);

  // Long-format wrap
  send_fragment(10, 24'hFFFFFE);
  send_fragment(10, 24'hFFFFFF);
  send_fragment(10, 24'h000000);
  send_fragment(10, 24'h000002);
  send_fragment(10, 24'h000001);
  drain();
  check_bundle(10);

  // Slides beyond the window with losses, duplicates and late ones
  send_fragment(13, 24'd1000);
  send_fragment(13, 24'd1005);
  send_fragment(13, 24'd1010);
  send_fragment(13, 24'd1071);
  send_fragment(13, 24'd1010);
  send_fragment(13, 24'd1071);
  send_fragment(13, 24'd1000);
  send_fragment(13, 24'd1007);
  send_fragment(13, 24'd1008);
  send_fragment(13, 24'd1008 + 24'd5000);
  drain();
  check_bundle(13);

  // Edges of the half range, long format
  expected = model.window_expected[13];
  send_fragment(13, expected + 24'h7F_FFFF);
  drain();
  expected = model.window_expected[13];
  send_fragment(13, expected + 24'h80_0000);
  send_fragment(13, expected + 24'd63);
  send_fragment(13, expected + 24'd64);
  drain();
  check_bundle(13);

  // Edges of the half range, short format
  expected = model.window_expected[12];
  send_fragment(12, (expected + 24'd2047) & 24'hFFF);
  drain();
  expected = model.window_expected[12];
  send_fragment(12, (expected + 24'd2048) & 24'hFFF);
  send_fragment(12, (expected + 24'd200) & 24'hFFF);
  send_fragment(12, (expected - 24'd1) & 24'hFFF);
  drain();
  check_bundle(12);

  // Slides at many ring positions: numbers received beyond the slide stay
  // received (duplicates), and filling the gap moves the window past them
  for (int step = 0; step < 24; step++) begin
    int first;
    int second;
    int shift;
    expected = model.window_expected[13];
    first = random.range(2, 40);
    second = random.range(first + 1, 63);
    shift = random.range(1, first - 1);
    send_fragment(13, expected + 24'(first));
    send_fragment(13, expected + 24'(second));
    send_fragment(13, expected + 24'(63 + shift));
    send_fragment(13, expected + 24'(second));
    send_fragment(13, expected + 24'(first));
    for (int n = shift; n < first; n++) begin
      send_fragment(13, expected + 24'(n));
    end
    send_fragment(13, expected + 24'(random.range(70, 200)));
  end
  drain();
  check_bundle(13);

  // Slides over a half-full window at many ring positions: the numbers
  // passed over leave the ring, the others stay, and filling the first gap
  // moves the window past the run that follows it
  for (int step = 0; step < 32; step++) begin
    int shift;
    expected = model.window_expected[13];
    shift = random.range(1, 62);
    for (int n = 1; n < 64; n++) begin
      if (random.chance(50)) begin
        send_small(13, expected + 24'(n));
      end
    end
    send_small(13, expected + 24'(63 + shift));
    send_small(13, expected + 24'(shift));
    for (int n = 0; n < 4; n++) begin
      send_small(13, expected + 24'(shift + random.range(1, 62)));
      send_small(13, expected + 24'(64 + random.range(0, shift)));
    end
    if (step % 4 == 3) begin
      send_small(13, expected + 24'(200 + random.range(0, 100)));
    end
  end
  drain();
  check_bundle(13);

  // Reordering depth
  send_fragment(14, 24'd40);
  send_fragment(14, 24'd44);
  send_fragment(14, 24'd43);
  send_fragment(14, 24'd60);
  send_fragment(14, 24'd42);
  send_fragment(14, 24'd41);
  send_fragment(14, 24'd45);
  send_fragment(14, 24'd61);
  drain();
  check_bundle(14);

  // Back-to-back closes of one bundle with every class in a row
  expected = 24'h003000;
  send_fragment(20, expected - 24'd1);
  drain();
  for (int group = 0; group < 8; group++) begin
    channels = {};
    frames = {};
    for (int i = 0; i < 8; i++) begin
      channels.push_back(20 + i);
    end
    case (group)
      0: foreach (channels[i]) frames.push_back(fragment(channels[i], expected + 24'(i), 3));
      1: foreach (channels[i]) frames.push_back(fragment(channels[i], expected + 24'(8 + (i ^ 1)), 3));
      2: foreach (channels[i]) frames.push_back(fragment(channels[i], expected + 24'(16 + 7 - i), 2 + i));
      3: foreach (channels[i]) frames.push_back(fragment(channels[i], expected + 24'(24 + ((i < 4) ? i : i - 4)), 3));
      4: foreach (channels[i]) frames.push_back(fragment(channels[i], expected + 24'(28 + 70 * (i % 2) + i), 3));
      5: foreach (channels[i]) frames.push_back(fragment(channels[i], expected + 24'(200 + 100 * i), 3));
      6: foreach (channels[i]) frames.push_back(fragment(channels[i], expected + 24'(900 - 3 * i), 3));
      default: foreach (channels[i]) frames.push_back(fragment(channels[i], expected + 24'(830 + i * 2), 3));
    endcase
    send_interleaved(channels, frames);
  end
  drain();
  check_bundle(15);

  // Exact spacing between the fragments of one bundle
  tracker_pipeline_cases();

  // Repeats of numbers that E has passed
  repeat_cases();

  // Sweep stopped: holes stay
  cycles(5000);
  check_bundle(13);
  check_bundle(14);

  // A hole ages out between 64 and 128 visit intervals after it appears
  interval = 64;
  send_fragment(16, 24'd5000);
  drain();
  write_register(ADDRESS_SWEEP_INTERVAL, interval);
  send_fragment(16, 24'd5002);
  drain();
  hole_edge = model.last_flag_edge;
  expected = model.window_expected[16];
  poll_window(16, expected, 200 * interval, seen_edge, data);
  note($sformatf("hole of bundle 16 timed out %0d cycles after it appeared, interval %0d", seen_edge - hole_edge, interval));
  if (seen_edge - hole_edge < longint'(64 * interval) || seen_edge - hole_edge > longint'(128 * interval + 2 * interval + 64)) begin
    fail($sformatf("hole timed out after %0d cycles, outside %0d to %0d", seen_edge - hole_edge, 64 * interval, 128 * interval));
  end
  visit_edge = seen_edge;
  model.age(16, cycle);
  check_register(ADDRESS_WINDOW + 14'(4 * 16));

  // Two links, every second fragment missing: every hole times out at the
  // second visit after the fragments, all at once
  expected = model.window_expected[16];
  for (int i = 0; i < 16; i++) begin
    send_fragment((i % 2) ? 30 : 16, expected + 24'(2 * i + 1));
  end
  drain();
  if (cycle > visit_edge + longint'(60 * interval)) begin
    fail("the two-link fragments were not sent before the next visit");
  end
  check_register(ADDRESS_WINDOW + 14'(4 * 16));
  poll_window(16, expected, 200 * interval, seen_edge, data);
  if (data[23:0] != expected + 24'd32) begin
    fail($sformatf("bundle 16 window moved to %h, expected every hole timed out at once (to %h)", data[23:0], expected + 24'd32));
  end
  note($sformatf("two-link holes timed out %0d cycles after the previous timeout", seen_edge - visit_edge));
  if (seen_edge - visit_edge < longint'(127 * interval) || seen_edge - visit_edge > longint'(130 * interval + 64)) begin
    fail($sformatf("two-link holes timed out %0d cycles after the previous visit, expected 128 intervals", seen_edge - visit_edge));
  end
  model.age(16, cycle);
  visit_edge = seen_edge;

  // A timeout moves the window past the mark only: numbers received after
  // the mark was taken stay received. Visits of bundle 16 now fall about
  // every 64 intervals after visit_edge.
  expected = model.window_expected[16];
  for (int i = 1; i <= 5; i++) begin
    send_fragment(16, expected + 24'(i));
  end
  drain();
  while (cycle < visit_edge + longint'(64 * interval + 4 * interval)) begin
    @(posedge clk);
  end
  model.visit(16, cycle);
  send_fragment(16, expected + 24'd7);
  send_fragment(16, expected + 24'd8);
  drain();
  poll_window(16, expected, 200 * interval, seen_edge, data);
  model.visit(16, cycle);
  send_fragment(16, expected + 24'd7);
  send_fragment(16, expected + 24'd6);
  for (int i = 65; i < 70; i++) begin
    send_fragment(16, expected + 24'(i));
  end
  drain();
  if (cycle > seen_edge + longint'(60 * interval)) begin
    fail("the fragments after the timeout came too late");
  end
  check_bundle(16);

  // The same with the far end of the window filled after the mark
  visit_edge = seen_edge;
  expected = model.window_expected[16];
  for (int i = 1; i <= 10; i++) begin
    send_small(16, expected + 24'(i));
  end
  drain();
  while (cycle < visit_edge + longint'(64 * interval + 4 * interval)) begin
    @(posedge clk);
  end
  model.visit(16, cycle);
  for (int i = 12; i < 64; i++) begin
    if (i % 3 != 0) begin
      send_small(16, expected + 24'(i));
    end
  end
  drain();
  poll_window(16, expected, 200 * interval, seen_edge, data);
  model.visit(16, cycle);
  send_small(16, expected + 24'd11);
  for (int i = 12; i < 64; i += 3) begin
    send_small(16, expected + 24'(i + 1));
    send_small(16, expected + 24'(i));
  end
  send_small(16, expected + 24'd70);
  drain();
  check_bundle(16);

  // Every other bundle had no traffic for two rounds of visits
  cycles(130 * interval);
  model.age_all(cycle);
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  for (int b = 10; b <= 16; b++) begin
    check_bundle(b);
  end

  // Sweep visits one by one, and a sweep due in every free cycle
  tracker_sweep_cases();
  check_globals();

  // Windows left behind by traffic, then a core reset
  tracker_after_reset();
  check_globals();
endtask

// Every bundle gets a synchronized window with received numbers in both
// bitmap words, then a core reset. The pass must leave each row empty: the
// windows read back unsynchronized at 0, sweep visits find nothing to time
// out, and the first fragment of every bundle is in-order with no loss.
task automatic tracker_after_reset();
  logic [23:0] first;

  // Dirty rows
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  for (int b = 0; b < BUNDLES; b++) begin
    channel_entry(b, b, 1, 1, 0, 0);
    write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_0100 | 32'(b));
  end
  for (int b = 0; b < BUNDLES; b++) begin
    send_flag(b);
  end
  for (int b = 0; b < BUNDLES; b++) begin
    first = 24'h5A0000 + 24'(256 * b);
    send_fragment(b, first);
    send_fragment(b, first + 24'd2);
    send_fragment(b, first + 24'd40);
  end
  drain();
  for (int b = 0; b < BUNDLES; b++) begin
    check_register(ADDRESS_WINDOW + 14'(4 * b));
  end

  // Core reset at its minimum length
  core_reset(4);
  wait_ready();

  // Read back after three rounds of visits
  for (int b = 0; b < BUNDLES; b++) begin
    model.window_expected_known[b] = 1;
  end
  // A new interval only takes effect at the next tick, so we stop the
  // sweep first rather than wait out the default of 4096.
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  write_register(ADDRESS_SWEEP_INTERVAL, 1);
  cycles(3 * 64 + 100);
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  check_all_bundles();

  // First fragment of every bundle
  for (int b = 0; b < BUNDLES; b++) begin
    channel_entry(b, b, 1, 1, 0, 0);
    send_flag(b);
  end
  for (int b = 0; b < BUNDLES; b++) begin
    send_fragment(b, 24'h000010);
  end
  drain();
  check_all_bundles();
endtask

// Closing flags at chosen cycles: the frames' other bytes go first, then
// each closing flag at its offset, with bytes of a disabled channel in the
// cycles between, so that no other tracker slot falls between the flags.
localparam int FILLER_CHANNEL = 200;

function automatic void send_timed(int channels[$], logic [23:0] sequences[$], int offsets[$]);
  kml_frame frames[$];
  byte_queue_t lines[$];
  int longest;
  int last;
  int found;
  foreach (channels[i]) begin
    frames.push_back(fragment(channels[i], sequences[i], 1 + i));
  end
  foreach (frames[i]) begin
    lines.push_back(frames[i].line());
  end
  longest = 0;
  last = 0;
  foreach (lines[i]) begin
    longest = (lines[i].size() > longest) ? lines[i].size() : longest;
    last = (offsets[i] > last) ? offsets[i] : last;
  end
  for (int j = 0; j < longest; j++) begin
    foreach (lines[i]) begin
      if (j + 1 < lines[i].size()) begin
        sequence_queue.push_back('{channel: channels[i][7:0], data: lines[i][j]});
      end
    end
  end
  for (int t = 0; t <= last; t++) begin
    found = -1;
    foreach (offsets[i]) begin
      if (offsets[i] == t) begin
        found = i;
      end
    end
    if (found >= 0) begin
      sequence_queue.push_back('{channel: channels[found][7:0], data: 8'h7E});
    end else begin
      sequence_queue.push_back('{channel: 8'(FILLER_CHANNEL), data: 8'h00});
    end
  end
endfunction

// Cases from the tracker models' counterexamples that need exact spacing
// between the fragments of one bundle. The sweep is stopped.
task automatic tracker_pipeline_cases();
  logic [23:0] e;

  // Loop feedback: consecutive cycles, the first after reset, then every
  // class back to back
  send_timed('{100, 101}, '{24'h000500, 24'h000501}, '{0, 1});
  drain();
  check_register(ADDRESS_WINDOW + 14'(4 * 40));
  send_timed('{100, 101, 102}, '{24'h000504, 24'h000503, 24'h000502}, '{0, 1, 2});
  drain();
  e = model.window_expected[40];
  send_timed('{100, 101, 102, 103}, '{e + 24'd1, e + 24'd1, e - 24'd40, e + 24'd75}, '{0, 1, 2, 3});
  drain();
  e = model.window_expected[40];
  send_timed('{100, 101, 102}, '{e + 24'd2, e + 24'd1, e}, '{0, 1, 2});
  drain();
  check_bundle(40);

  // Bypass of the row being written: two fragments of one bundle 3 cycles
  // apart with nothing between, the first after reset, then every distance
  // from 1 to 5 with a class that depends on the first fragment's update
  send_timed('{104, 105}, '{24'h000FFE, 24'h000FFF}, '{0, 3});
  drain();
  check_register(ADDRESS_WINDOW + 14'(4 * 41));
  for (int gap = 1; gap <= 5; gap++) begin
    e = model.window_expected[41];
    send_timed('{104, 105}, '{short_number(e + 24'd1), e}, '{0, gap});
    drain();
    e = model.window_expected[41];
    send_timed('{106, 107}, '{short_number(e + 24'd3), short_number(e + 24'd3)}, '{0, gap});
    drain();
    e = model.window_expected[41];
    send_timed('{104, 105}, '{short_number(e + 24'd2), short_number(e + 24'd1)}, '{0, gap});
    drain();
    e = model.window_expected[41];
    send_timed('{106, 107}, '{e, e}, '{0, gap});
    drain();
    e = model.window_expected[41];
    send_timed('{104, 105}, '{short_number(e + 24'd80), short_number(e + 24'd80)}, '{0, gap});
    drain();
    check_bundle(41);
  end

  // Newest bypass source first: fragments of one bundle on cycles t, t+1
  // and t+3, where the update of t+1 decides the class at t+3
  send_fragment(108, 24'h001000);
  drain();
  for (int round = 0; round < 3; round++) begin
    e = model.window_expected[42];
    send_timed('{108, 109, 110}, '{e + 24'd2, e + 24'd3, e + 24'd3}, '{0, 1, 3});
    drain();
    send_timed('{108, 109, 110}, '{e + 24'd1, e, e + 24'd1}, '{0, 1, 3});
    drain();
    e = model.window_expected[42];
    send_timed('{108, 109, 110}, '{e + 24'd70, e + 24'd71, e + 24'd70}, '{0, 1, 3});
    drain();
    check_bundle(42);
  end

  // A slide of one: S = E + 64, then S again (duplicate) and S - 1
  // (reordered), spaced, back to back and 3 cycles apart, over an empty
  // window and over one with E + 1 received
  send_fragment(112, 24'h002000);
  drain();
  for (int form = 0; form < 6; form++) begin
    e = model.window_expected[43];
    if (form >= 3) begin
      send_fragment(112, e + 24'd1);
      drain();
    end
    case (form % 3)
      0: begin
        send_fragment(112, e + 24'd64);
        send_fragment(113, e + 24'd64);
        send_fragment(114, e + 24'd63);
      end
      1: send_timed('{112, 113, 114}, '{e + 24'd64, e + 24'd64, e + 24'd63}, '{0, 1, 2});
      default: send_timed('{112, 113, 114}, '{e + 24'd64, e + 24'd64, e + 24'd63}, '{0, 3, 6});
    endcase
    drain();
    check_bundle(43);
  end

  // Every ring position of E
  ring_walk();

  // Class and depth of each reordered fragment, read after each one
  send_fragment(116, 24'h003000);
  drain();
  e = model.window_expected[44];
  send_fragment(116, e + 24'd5);
  drain();
  foreach (reorder_steps[i]) begin
    send_fragment(116, e + 24'(reorder_steps[i]));
    drain();
    check_bundle(44);
  end
  for (int round = 0; round < 4; round++) begin
    e = model.window_expected[44];
    send_timed('{116, 117, 118, 119}, '{e + 24'(9 + round), e + 24'd2, e + 24'(8 - round), e}, '{0, 1, 2 + round, 6});
    drain();
    check_bundle(44);
  end
endtask

int reorder_steps[5] = '{1, 3, 0, 2, 4};

// A repeat of a number that E has already passed is late, however near E
// it lies, because the window keeps nothing below E. Bundle 46 (long) and
// bundle 47 (short) each start a few numbers short of the wrap.
task automatic repeat_cases();
  logic [23:0] e;
  int first_channel;
  int b;
  int late_before;
  int repeats;
  late_before = model.class_count[CLASS_LATE];
  repeats = 0;
  for (int form = 0; form < 2; form++) begin
    first_channel = form ? 129 : 126;
    b = form ? 47 : 46;
    send_fragment(first_channel, form ? 24'h000FF8 : 24'hFFFFF8);
    drain();

    // E - 1 right after it moved E: spaced, then 1 to 5 cycles behind it
    e = model.window_expected[b];
    send_fragment(first_channel, e);
    send_fragment(first_channel + 1, e);
    repeats++;
    drain();
    for (int gap = 1; gap <= 5; gap++) begin
      e = model.window_expected[b];
      send_timed('{first_channel, first_channel + 1}, '{e, e}, '{0, gap});
      repeats++;
      drain();
    end
    check_bundle(b);

    // E + 1 first, then E, which moves E by two across the wrap; then E - 1
    // in the next cycle and E - 2 after it
    e = model.window_expected[b];
    send_timed('{first_channel, first_channel + 1, first_channel + 2},
               '{format_wrap(first_channel, e + 24'd1), e, format_wrap(first_channel, e + 24'd1)}, '{0, 1, 2});
    send_fragment(first_channel, e);
    repeats += 2;
    drain();
    check_bundle(b);

    // E - 10: ten in order, then the first of them again, spaced and in the
    // cycle after the tenth
    e = model.window_expected[b];
    for (int i = 0; i < 10; i++) begin
      send_fragment(first_channel, format_wrap(first_channel, e + 24'(i)));
    end
    drain();
    send_fragment(first_channel + 1, e);
    repeats++;
    drain();
    e = model.window_expected[b];
    for (int i = 0; i < 9; i++) begin
      send_fragment(first_channel, format_wrap(first_channel, e + 24'(i)));
    end
    drain();
    send_timed('{first_channel, first_channel + 1}, '{format_wrap(first_channel, e + 24'd9), e}, '{0, 1});
    repeats++;
    drain();
    check_bundle(b);
  end
  if (model.class_count[CLASS_LATE] - late_before != repeats) begin
    fail($sformatf("the model classed %0d of %0d repeats late", model.class_count[CLASS_LATE] - late_before, repeats));
  end
  note($sformatf("%0d repeats of numbers below E classed late", repeats));
endtask

// The window at every ring position of E: a restart and one fragment put E
// at position p, a run of numbers after E arrives in descending order (each
// reordered against the first), then E itself moves the window past the
// run, or a slide passes part of it and the numbers that re-enter the ring
// at the passed positions must be new again.
task automatic ring_walk();
  logic [23:0] e;
  logic [23:0] base;
  int run;
  int passed;
  base = 24'h5A0000 + 24'(64 * random.range(0, 1000));
  for (int p = 0; p < 64; p++) begin
    write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_012D);
    e = base + 24'(64 * p + p);
    send_small(125, e - 24'd1);
    run = 1 + (p * 29 + 7) % 62;
    for (int n = run; n >= 1; n--) begin
      send_small(125, e + 24'(n));
    end
    case (p % 3)
      0: send_small(125, e);
      1: begin
        passed = 1 + (p * 13) % (run + 1);
        send_small(125, e + 24'(63 + passed));
        for (int j = 0; j < passed; j++) begin
          send_small(125, e + 24'(64 + j));
        end
      end
      default: begin
        passed = run + 1 + (p % 7);
        send_small(125, e + 24'(63 + passed));
        for (int j = passed - 1; j >= 0; j -= 3) begin
          send_small(125, e + 24'(64 + j));
        end
        send_small(125, e + 24'(62 + passed));
      end
    endcase
    drain(3000);
    check_register(ADDRESS_WINDOW + 14'(4 * 45));
    if (p % 8 == 7) begin
      check_bundle(45);
    end
  end
endtask

function automatic logic [23:0] short_number(logic [23:0] value);
  return {12'h000, value[11:0]};
endfunction

// Wait for an edge that the sweep cases planned, and complain when an
// earlier step overran it
task automatic wait_until(longint unsigned edge_number);
  if (cycle > edge_number + 64) begin
    fail($sformatf("sweep case step planned for edge %0d started at %0d", edge_number, cycle));
  end
  while (cycle < edge_number) begin
    @(posedge clk);
  end
endtask

// Sweep cases against the model, visit by visit. The first visit that
// marks bundle 17 is found by polling its window (bit 25). Bundle b is then
// visited (b - 17) x N cycles after each visit of bundle 17, so every step
// acts 150 to 200 cycles after a visit and well before the next one.
task automatic tracker_sweep_cases();
  localparam int N = 64;
  localparam logic [23:0] WRAPPED_MARK_BASE = 24'h000328;
  longint unsigned first;
  longint unsigned visit;
  logic [31:0] data;
  logic [1:0] response;
  kml_frame pair_frames[$];

  // Bundle 17: E 0x101 and 0x102 received; bundle 33: E 0x201; bundle 49:
  // E 7, all with the sweep stopped
  send_fragment(120, 24'h000100);
  send_fragment(120, 24'h000102);
  send_fragment(121, 24'h000200);
  send_fragment(122, 24'h000006);
  send_fragment(132, WRAPPED_MARK_BASE - 24'd1);
  drain();
  check_register(ADDRESS_WINDOW + 14'(4 * 17));
  check_register(ADDRESS_WINDOW + 14'(4 * 33));
  check_register(ADDRESS_WINDOW + 14'(4 * 49));
  write_register(ADDRESS_SWEEP_INTERVAL, N);
  first = 0;
  visit = cycle + 80 * N;
  while (first == 0 && cycle < visit) begin
    read_raw(ADDRESS_WINDOW + 14'(4 * 17), data, response);
    if (response != 2'b00) begin
      fail("window read failed");
      return;
    end
    if (data[25]) begin
      first = cycle;
    end
  end
  if (first == 0) begin
    fail("no sweep visit marked bundle 17");
    return;
  end
  note($sformatf("bundle 17 marked by a visit before edge %0d", first));
  model.visit(17, first);
  model.window_mark_known[17] = 1;
  check_register(ADDRESS_WINDOW + 14'(4 * 17));

  // Bundle 25: E at ring position 40 and the mark M = E + 29 at ring
  // position 5, past the top of the ring. Then E + 63 at position 39 with
  // E + 62 missing, so the hole after the mark sits at position 38 and the
  // visit that times out E to M - 1 must leave the mark valid.
  send_fragment(132, WRAPPED_MARK_BASE + 24'd29);
  drain();
  wait_until(first + 8 * N + 150);
  model.visit(25, first + 8 * N);
  send_fragment(132, WRAPPED_MARK_BASE + 24'd63);
  drain();
  model.window_mark_known[25] = 1;
  check_register(ADDRESS_WINDOW + 14'(4 * 25));

  // Bundle 33: mark M = 0x202 at its next visit, then fragment M + 64,
  // whose slide passes the mark and sets the bit at its ring position
  send_fragment(121, 24'h000202);
  drain();
  wait_until(first + 16 * N + 150);
  model.visit(33, first + 16 * N);
  send_fragment(121, 24'h000242);
  drain();
  model.window_mark_known[33] = 1;
  check_register(ADDRESS_WINDOW + 14'(4 * 33));

  // Bundle 49: E = 7, a visit, then fragment 8. Number 7 becomes a hole
  // after that visit and is timed out at the third, not the second.
  wait_until(first + 32 * N + 150);
  model.visit(49, first + 32 * N);
  send_fragment(122, 24'h000008);
  drain();
  model.window_mark_known[49] = 1;
  check_register(ADDRESS_WINDOW + 14'(4 * 49));

  // Two more rounds of visits. Bundle 17: the second visit times out 0x101
  // and leaves no mark behind, the third changes nothing. Bundle 25: the
  // second visit times out 29 numbers and marks E + 63, the third times out
  // the 33 numbers below that mark.
  for (int round = 1; round <= 2; round++) begin
    visit = first + longint'(round * 64 * N);
    wait_until(visit + 200);
    model.visit(17, visit);
    check_bundle(17);
    wait_until(visit + 8 * N + 200);
    model.visit(25, visit + 8 * N);
    check_bundle(25);
    wait_until(visit + 16 * N + 200);
    model.visit(33, visit + 16 * N);
    check_bundle(33);
    wait_until(visit + 32 * N + 200);
    model.visit(49, visit + 32 * N);
    check_bundle(49);
  end
  write_register(ADDRESS_SWEEP_INTERVAL, 0);

  // A visit due in every free cycle must not hold back register accesses:
  // SWEEP_INTERVAL of 1 under traffic on bundle 18, then a restart of
  // bundle 17 and a read of its window
  write_register(ADDRESS_SWEEP_INTERVAL, 1);
  for (int i = 0; i < 40; i++) begin
    pair_frames = {};
    pair_frames.push_back(fragment(123, 24'h000700 + 24'(2 * i), 8));
    pair_frames.push_back(fragment(124, 24'h000701 + 24'(2 * i), 8));
    send_interleaved('{123, 124}, pair_frames);
  end
  cycles(300);
  visit = cycle;
  write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_0111);
  check_register(ADDRESS_WINDOW + 14'(4 * 17));
  note($sformatf("restart and window read with SWEEP_INTERVAL 1 under traffic took %0d cycles", cycle - visit));
  if (sequence_queue.size() == 0) begin
    fail("the traffic on bundle 18 ended before the register accesses");
  end
  drain();
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  cycles(200);
  model.age_all(cycle);
  for (int b = 17; b <= 18; b++) begin
    check_bundle(b);
  end
  check_bundle(25);
  check_bundle(33);
  check_bundle(49);
  for (int b = 40; b <= 45; b++) begin
    check_bundle(b);
  end
endtask

// Poll the window of a bundle until its expected number leaves the given
// value; returns the edge at which the change was seen
task automatic poll_window(input int b, input logic [23:0] from, input int limit, output longint unsigned seen,
                           output logic [31:0] data);
  logic [1:0] response;
  longint unsigned deadline;
  deadline = cycle + limit;
  seen = 0;
  while (cycle < deadline) begin
    read_raw(ADDRESS_WINDOW + 14'(4 * b), data, response);
    if (response != 2'b00) begin
      fail("window read failed");
      return;
    end
    if (data[23:0] != from) begin
      seen = cycle;
      return;
    end
  end
  fail($sformatf("bundle %0d window stayed at %h for %0d cycles", b, from, limit));
  seen = cycle;
endtask

//----------------------------------------------------------------------
// Injector: priority, every-Nth, ranges, random rules, holds, flow control

task automatic test_injector();
  kml_frame frames [CHANNELS];
  bit present [CHANNELS];
  logic [31:0] data;
  int count[4];
  int pairs[4];
  int total;
  int rule_of[$];
  logic [1:0] response;
  logic [23:0] range_sequences[$];
  int phase [3];
  watchdog_cycles = 200000;
  range_sequences = '{24'd99, 24'd100, 24'd150, 24'd200, 24'd201, 24'hFFFF00};
  start_up();
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  all_channels(-1, 0, 0);
  write_register(ADDRESS_CONTROL, 1);
  write_register(ADDRESS_IRQ_ENABLE, 3);
  framer_mode = FRAMER_ROUND;
  cycles(2 * CHANNELS);
  framer_mode = FRAMER_SEQUENCE;

  // Priority: rule 0 drops channel 50, rule 1 duplicates its bundle
  rule_entry(0, 0, .channel(50));
  rule_entry(1, 1, .bundle(50 % BUNDLES));
  for (int i = 0; i < 6; i++) begin
    send_fragment(50, 24'(i * 2));
    send_fragment(50 + BUNDLES, 24'(i * 2 + 1));
  end
  drain();
  check_rule_counters();

  // Every-Nth, restarted by a write, and N of 0 and 1
  rule_off(0);
  rule_off(1);
  rule_entry(2, 0, .channel(52), .nth(3));
  for (int i = 0; i < 8; i++) begin
    send_fragment(52, 24'(i));
  end
  drain();
  write_register(rule_address(2, RULE_NTH), 3);
  for (int i = 8; i < 16; i++) begin
    send_fragment(52, 24'(i));
  end
  drain();
  write_register(rule_address(2, RULE_NTH), 1);
  for (int i = 16; i < 19; i++) begin
    send_fragment(52, 24'(i));
  end
  drain();
  write_register(rule_address(2, RULE_NTH), 0);
  for (int i = 19; i < 22; i++) begin
    send_fragment(52, 24'(i));
  end
  drain();
  check_rule_counters();
  rule_off(2);

  // Sequence range, both ends
  rule_entry(3, 1, .channel(53), .low(100), .high(200));
  foreach (range_sequences[i]) begin
    send_fragment(53, range_sequences[i]);
  end
  drain();
  check_rule_counters();
  rule_off(3);

  // Inject off: every fragment passes, the rules count matches and advance
  // their every-Nth counts but count no actions
  rule_entry(4, 0, .nth(3));
  write_register(ADDRESS_CONTROL, 0);
  for (int i = 0; i < 4; i++) begin
    send_fragment(54, 24'(i));
  end
  drain();
  write_register(ADDRESS_CONTROL, 1);
  for (int i = 4; i < 8; i++) begin
    send_fragment(54, 24'(i));
  end
  drain();
  rule_off(4);
  check_rule_counters();

  // Two overlapping random rules on one bundle, short frames of a
  // short-format channel to keep the run brief
  framer_mode = FRAMER_QUIET;
  channel_entry(55, 55, 1, 1, 0, 1);
  framer_mode = FRAMER_SEQUENCE;
  write_register(ADDRESS_LFSR_SEED, 32'hC0FF_EE01);
  rule_entry(0, 0, .bundle(55), .rate(16'h2000));
  rule_entry(1, 1, .bundle(55), .rate(16'h4000));
  record_verdicts = 1;
  recorded.delete();
  for (int i = 0; i < 2000; i++) begin
    send_small(55, 24'(i));
    if (i % 200 == 199) begin
      drain();
    end
  end
  drain();
  record_verdicts = 0;
  check_rule_counters();
  rule_of = {};
  foreach (recorded[i]) begin
    if (!recorded[i].release_flag) begin
      rule_of.push_back(recorded[i].rule_hit ? int'(recorded[i].rule) : -1);
    end
  end
  total = rule_of.size();
  count = '{0, 0, 0, 0};
  pairs = '{0, 0, 0, 0};
  for (int i = 0; i < total; i++) begin
    count[0] += (rule_of[i] == 0);
    count[1] += (rule_of[i] == 1);
    if (i + 1 < total) begin
      count[2] += (rule_of[i] == 1);
      pairs[2] += (rule_of[i] == 1 && rule_of[i + 1] == 0);
      count[3] += (rule_of[i] == 0);
      pairs[3] += (rule_of[i] == 0 && rule_of[i + 1] == 1);
    end
  end
  check_rate("rule 0", count[0], total, 0.125);
  check_rate("rule 1 where rule 0 did not fire", count[1], total - count[0], 0.25);
  check_rate("rule 0 one fragment after rule 1", pairs[2], count[2], 0.125);
  check_rate("rule 1 one fragment after rule 0", pairs[3], count[3], 0.25 * 0.875);
  rule_off(0);
  rule_off(1);

  // Seed 0 is taken as 1, and reads 0
  write_register(ADDRESS_LFSR_SEED, 0);
  check_register(ADDRESS_LFSR_SEED);
  rule_entry(5, 0, .channel(56), .rate(16'h8000));
  for (int i = 0; i < 40; i++) begin
    send_fragment(56, 24'(i), 1);
  end
  drain();
  rule_off(5);

  // Delays: released in the order of the holds, each after its delay
  rule_entry(6, 2, .channel(57), .delay(4));
  rule_entry(7, 2, .channel(58), .delay(1));
  rule_entry(8, 2, .channel(59), .delay(0));
  send_fragment(57, 24'd1);
  send_fragment(58, 24'd1);
  send_fragment(59, 24'd1);
  send_fragment(58, 24'd2);
  drain();
  wait_releases();
  send_fragment(59, 24'd2);
  send_fragment(59, 24'd3);
  send_fragment(58, 24'd3);
  drain();
  wait_releases();
  check_register(ADDRESS_STATUS);

  // Releases while the link is busy with back-to-back verdicts
  for (int c = 0; c < CHANNELS; c++) begin
    present[c] = 1;
    frames[c] = fragment(c, 24'(1000 + c), 4);
  end
  send_fragment(59, 24'd10);
  send_fragment(58, 24'd10);
  drain();
  framer_mode = FRAMER_ROUND;
  send_aligned(frames, present);
  wait_aligned();
  drain();
  wait_releases();
  rule_off(6);
  rule_off(7);
  rule_off(8);

  // Head of line: a delay of 1 tick held right behind one of 10 ticks
  // leaves just after it, about 9 ticks later than its own delay; in the
  // other order it is not held back
  framer_mode = FRAMER_SEQUENCE;
  rule_entry(6, 2, .channel(61), .delay(10));
  rule_entry(7, 2, .channel(62), .delay(1));
  head_of_line(61, 62, 1);
  head_of_line(62, 61, 0);
  rule_off(6);
  rule_off(7);

  // vd_ready low for 16 cycles within 256 back-to-back closes: nothing lost
  flow_burst(2000, 16, 0, 0, 0);
  check_register(ADDRESS_VERDICT_OVERFLOW);
  check_register(ADDRESS_IRQ_STATUS);
  check_irq();

  // 17 cycles: one verdict lost, counted, irq raised
  losses_allowed = 1;
  flow_burst(3000, 17, 0, 0, 0);
  if (losses_seen != 1) begin
    fail($sformatf("%0d verdicts lost with vd_ready low for 17 cycles, expected 1", losses_seen));
  end
  check_irq();
  check_register(ADDRESS_IRQ_STATUS);
  check_register(ADDRESS_VERDICT_OVERFLOW);
  check_register(ADDRESS_VERDICT_OVERFLOW);
  write_register(ADDRESS_IRQ_STATUS, 1);
  check_irq();

  // Two runs of closes with a short gap in which the link stays busy: the
  // low cycles add up past 16 (10 + 11), and the backlog that the gap does
  // not drain (10 - 4 + 11 = 17) loses one verdict
  losses_allowed = 1;
  losses_seen = 0;
  flow_burst(4000, 10, 11, 4, 1);
  if (losses_seen != 1) begin
    fail($sformatf("%0d verdicts lost with 10 and 11 low cycles across a short gap, expected 1", losses_seen));
  end
  check_register(ADDRESS_VERDICT_OVERFLOW);
  write_register(ADDRESS_IRQ_STATUS, 1);

  // The same with a long gap: the link empties in between, nothing lost
  losses_seen = 0;
  flow_burst(5000, 10, 11, 40, 1);
  if (losses_seen != 0) begin
    fail("verdict lost although the link was idle between two runs of closes");
  end
  check_register(ADDRESS_VERDICT_OVERFLOW);
  check_irq();

  // The 513th hold: with 512 holds waiting, two more delays pass with
  // rule_hit set and are counted, and only the 512 held are released
  framer_mode = FRAMER_SEQUENCE;
  hold_overflow_case();

  // Full hold queue: 512 holds, then delays pass and are counted
  framer_mode = FRAMER_SEQUENCE;
  rule_entry(9, 2, .channel(60), .delay(13'h1FFF));
  model.status_exact = 1;
  for (int i = 0; i < HOLD_DEPTH + 3; i++) begin
    send_small(60, 24'(i));
  end
  drain();
  check_register(ADDRESS_STATUS);
  check_register(ADDRESS_HOLD_OVERFLOW);
  check_irq();
  check_register(ADDRESS_IRQ_STATUS);
  write_register(ADDRESS_IRQ_STATUS, 2);
  check_irq();
  check_register(ADDRESS_HOLD_OVERFLOW);
  check_rule_counters();
  check_globals();
  for (int b = 0; b < BUNDLES; b++) begin
    check_register(ADDRESS_FRAGMENTS + 14'(16 * b));
  end

  // The tick counter restarts with every initialization pass
  tick_phase(0, phase[0]);
  tick_phase(37, phase[1]);
  tick_phase(90, phase[2]);
  if (phase[1] != phase[0] || phase[2] != phase[0]) begin
    fail($sformatf("hold ticks do not restart with the initialization pass: phases %0d, %0d and %0d", phase[0], phase[1], phase[2]));
  end
endtask

// Two holds on channels first and second, closing a few cycles apart, and
// their releases. With blocked set the second has the shorter delay, and
// its release must wait for the first one's and then follow it at once.
localparam int RELEASE_FOLLOW = 1;

task automatic head_of_line(int first, int second, bit blocked);
  longint unsigned held_for[2];
  longint unsigned own_due;
  release_edges.delete();
  release_holds.delete();
  send_fragment(first, 24'd1);
  send_fragment(second, 24'd1);
  drain();
  wait_releases();
  if (release_edges.size() != 2) begin
    fail($sformatf("%0d releases for two holds", release_edges.size()));
    return;
  end
  foreach (held_for[i]) begin
    held_for[i] = release_edges[i] - release_holds[i].flag_edge;
  end
  note($sformatf("delays of %0d and %0d ticks, flags %0d cycles apart: released %0d and %0d cycles after their flags",
                 release_holds[0].delay, release_holds[1].delay, release_holds[1].flag_edge - release_holds[0].flag_edge, held_for[0],
                 held_for[1]));
  if (blocked) begin
    own_due = release_holds[1].flag_edge + 8 + longint'(release_holds[1].delay) * 64 + RELEASE_SLACK;
    if (release_edges[1] <= release_holds[0].due_first || release_edges[1] > release_edges[0] + RELEASE_FOLLOW) begin
      fail($sformatf("release of delay %0d behind delay %0d at edge %0d, expected right after the first at %0d",
                     release_holds[1].delay, release_holds[0].delay, release_edges[1], release_edges[0]));
    end
    if (release_edges[1] <= own_due) begin
      fail("the second release left within its own delay, so the case shows nothing");
    end
  end else begin
    own_due = release_holds[0].flag_edge + 8 + longint'(release_holds[0].delay) * 64 + RELEASE_SLACK;
    if (release_edges[0] > own_due || release_edges[0] >= release_holds[1].due_first) begin
      fail($sformatf("release of delay %0d after %0d cycles with nothing ahead of it", release_holds[0].delay, held_for[0]));
    end
  end
endtask

// Fills the hold queue with delays long enough that nothing leaves while it
// fills, then lets every held fragment go and holds one more, which takes
// the first one's slot again
task automatic hold_overflow_case();
  int held;
  int passed;
  int first_passed;
  rule_entry(10, 2, .channel(63), .delay(200));
  record_verdicts = 1;
  recorded.delete();
  for (int i = 0; i < HOLD_DEPTH + 2; i++) begin
    send_small(63, 24'(i));
  end
  drain();
  check_register(ADDRESS_STATUS);
  check_register(ADDRESS_HOLD_OVERFLOW);
  check_register(ADDRESS_IRQ_STATUS);
  check_irq();
  held = 0;
  passed = 0;
  first_passed = -1;
  foreach (recorded[i]) begin
    if (recorded[i].action == ACTION_HOLD) begin
      held++;
    end else if (recorded[i].action == ACTION_PASS && recorded[i].rule_hit && recorded[i].rule == 5'd10) begin
      first_passed = (passed == 0) ? int'(recorded[i].sequence_number) : first_passed;
      passed++;
    end
  end
  if (held != HOLD_DEPTH || passed != 2 || first_passed != HOLD_DEPTH) begin
    fail($sformatf("%0d holds and %0d passes with rule_hit from number %0d, expected %0d and 2 from number %0d", held, passed,
                   first_passed, HOLD_DEPTH, HOLD_DEPTH));
  end
  recorded.delete();
  wait_releases(30000);
  record_verdicts = 0;
  if (recorded.size() != HOLD_DEPTH || recorded[HOLD_DEPTH - 1].sequence_number != 24'(HOLD_DEPTH - 1)) begin
    fail($sformatf("%0d releases after the queue was full, expected %0d", recorded.size(), HOLD_DEPTH));
  end
  note($sformatf("%0d delays: %0d held, %0d passed for a full queue from number %0d on, %0d released", HOLD_DEPTH + 2, held, passed,
                 first_passed, recorded.size()));
  check_register(ADDRESS_STATUS);
  send_small(63, 24'(HOLD_DEPTH + 2));
  drain();
  wait_releases();
  check_rule_counters();
  check_register(ADDRESS_HOLD_OVERFLOW);
  write_register(ADDRESS_IRQ_STATUS, 2);
  check_irq();
  rule_off(10);
endtask

// Phase of the hold ticks against the end of a core reset: holds of delay 1
// on every fourth of 80 channels close over 80 cycles, so a tick boundary
// splits them, and the first release after the gap marks a boundary
task automatic tick_phase(input int wait_before, output int phase);
  kml_frame frames [CHANNELS];
  bit present [CHANNELS];
  longint unsigned boundary;
  cycles(wait_before);
  core_reset_request = 4;
  @(posedge clk);
  while (!rst_n) begin
    @(posedge clk);
  end
  core_down = 1'b0;
  wait_ready();
  framer_mode = FRAMER_QUIET;
  for (int c = 0; c < 80; c += 4) begin
    channel_entry(c, 0, 1, 1, 0, 0);
  end
  rule_entry(0, 2, .bundle(0), .delay(1));
  write_register(ADDRESS_CONTROL, 1);
  round_size = 80;
  round_pointer = 0;
  framer_mode = FRAMER_ROUND;
  cycles(2 * 80);
  for (int c = 0; c < CHANNELS; c++) begin
    present[c] = (c < 80 && c % 4 == 0);
    frames[c] = fragment(c, 24'(c / 4), 2);
  end
  release_edges.delete();
  send_aligned(frames, present);
  wait_aligned();
  drain();
  wait_releases();
  boundary = 0;
  for (int i = 1; i < release_edges.size(); i++) begin
    if (boundary == 0 && release_edges[i] > release_edges[i - 1] + 8) begin
      boundary = release_edges[i];
    end
  end
  if (boundary == 0) begin
    fail("no tick boundary found among the releases");
  end
  phase = int'((boundary - core_rise_edge) % 64);
  note($sformatf("releases after a tick boundary start %0d cycles after the core reset ended, %0d modulo 64",
                 boundary - core_rise_edge, phase));
  round_size = CHANNELS;
endtask

//----------------------------------------------------------------------
// Hold wait: an entry stays due however long it waits behind others
// (interface specification, Injector rules and Hold queue). Forty holds of
// 8,191 ticks close on channels 16 to 55 on consecutive cycles, and a hold
// of 0 ticks on channel 1 in the next cycle, so it waits behind them. Just
// before the forty fall due, closes on the 240 channels 16 to 255 keep the
// link busy through the tick in which they fall due, so the last of them
// leaves more than 8,192 ticks after the hold of 0 ticks was due. That one
// must follow them in the next cycle.

task automatic test_hold_wait();
  kml_frame frames [CHANNELS];
  bit present [CHANNELS];
  int channels[$];
  kml_frame held_frames[$];
  int longest;
  longint unsigned first_close;
  longint unsigned start;
  longint unsigned reached;
  watchdog_cycles = 600000;
  start_up();
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  channel_entry(1, 1, 1, 1, 0, 0);
  for (int c = 16; c < CHANNELS; c++) begin
    channel_entry(c, c % BUNDLES, 1, 1, 0, 0);
  end
  write_register(ADDRESS_CONTROL, 1);
  rule_entry(0, 2, .low(24'h000800), .high(24'h0008FF), .delay(13'h1FFF));
  rule_entry(1, 2, .channel(1), .delay(0));
  framer_mode = FRAMER_ROUND;
  cycles(2 * CHANNELS);
  framer_mode = FRAMER_SEQUENCE;

  // 41 holds, slots 0 to 40, closing on consecutive cycles
  release_edges.delete();
  release_holds.delete();
  for (int i = 0; i < 40; i++) begin
    channels.push_back(16 + i);
    held_frames.push_back(fragment(16 + i, 24'h000800 + 24'(i), 4));
  end
  channels.push_back(1);
  held_frames.push_back(fragment(1, 24'h000100, 4));
  send_interleaved(channels, held_frames);
  drain();
  if (model.releases.size() != 41) begin
    fail($sformatf("%0d holds, expected 41", model.releases.size()));
    return;
  end

  // The burst: one close a cycle on channels 16 to 255, the first of them
  // 20 cycles before the edge from which the first long hold may leave.
  // Its closing flags are the last row of rounds that start at channel 0.
  longest = 0;
  for (int c = 0; c < CHANNELS; c++) begin
    present[c] = (c >= 16);
    frames[c] = fragment(c, 24'h001000 + 24'(c), 4);
    if (present[c] && frames[c].line().size() > longest) begin
      longest = frames[c].line().size();
    end
  end
  first_close = model.releases[0].due_first - 20;
  start = first_close - 16 - 256 * longint'(longest - 1);
  framer_mode = FRAMER_QUIET;
  while (cycle + 1 < start) begin
    @(posedge clk);
  end
  round_pointer = 0;
  send_aligned(frames, present);
  framer_mode = FRAMER_ROUND;
  wait_aligned();
  drain();
  wait_releases(5000);
  if (release_edges.size() != 41) begin
    fail($sformatf("%0d releases for 41 holds", release_edges.size()));
    return;
  end
  reached = release_edges[39] - (release_holds[40].flag_edge + 8);
  note($sformatf("long holds released %0d to %0d cycles after the first could leave; the hold of 0 ticks reached the head %0d cycles after it was held and left %0d cycles later",
                 release_edges[0] - release_holds[0].due_first, release_edges[39] - release_holds[0].due_first, reached,
                 release_edges[40] - release_edges[39]));
  if (reached < 64 * 8193) begin
    fail("the hold of 0 ticks reached the head within 8,192 ticks of its hold, so the case shows nothing");
  end
  if (release_edges[40] > release_edges[39] + RELEASE_FOLLOW) begin
    fail($sformatf("release of the hold of 0 ticks at edge %0d, expected right after the long ones at %0d", release_edges[40],
                   release_edges[39]));
  end
  check_register(ADDRESS_STATUS);
  check_register(ADDRESS_HOLD_OVERFLOW);
  check_rule_counters();
endtask

task automatic check_rate(string what, int hits, int trials, real expected);
  real measured;
  real bound;
  if (trials < 50) begin
    fail($sformatf("%s: only %0d trials", what, trials));
    return;
  end
  measured = real'(hits) / real'(trials);
  bound = 4.5 * $sqrt(expected * (1.0 - expected) / real'(trials));
  note($sformatf("%s: %0d of %0d, rate %0.4f, expected %0.4f within %0.4f", what, hits, trials, measured, expected, bound));
  if (measured < expected - bound || measured > expected + bound) begin
    fail($sformatf("%s: rate %0.4f outside %0.4f +- %0.4f", what, measured, expected, bound));
  end
endtask

// Back-to-back closes on every channel with vd_ready held low: first_low
// cycles after 60 verdicts, then second_low cycles after the gap. A gap of
// gap channels without a frame splits the closes into two runs.
task automatic flow_burst(int base, int first_low, int second_low, int gap, bit split);
  kml_frame frames [CHANNELS];
  bit present [CHANNELS];
  longint unsigned start_taken;
  framer_mode = FRAMER_ROUND;
  for (int c = 0; c < CHANNELS; c++) begin
    present[c] = !(split && c >= 128 && c < 128 + gap);
    frames[c] = fragment(c, 24'(base + c), 4);
  end
  send_aligned(frames, present);
  wait_aligned();
  start_taken = verdicts_taken;
  while (verdicts_taken < start_taken + 60) begin
    @(posedge clk);
  end
  ready_low_ticks = first_low;
  if (split) begin
    while (verdicts_taken < start_taken + 128 - 8) begin
      @(posedge clk);
    end
    while (!(last_valid && round_pointer > 128 + gap + 16)) begin
      @(posedge clk);
    end
    ready_low_ticks = second_low;
  end
  drain();
endtask

//----------------------------------------------------------------------
// Registers: reset values, every register, SLVERR, AXI forms, clear on read

task automatic test_registers();
  logic [31:0] data;
  logic [1:0] response;
  axi_access write_first;
  axi_access read_second;
  logic [13:0] target;
  int channels[$];
  kml_frame frames[$];
  logic [13:0] unlisted[$];
  logic [13:0] read_only[$];
  watchdog_cycles = 200000;
  start_up();

  // Reset values
  check_globals();
  check_register(ADDRESS_BUNDLE_COMMAND);
  for (int c = 0; c < CHANNELS; c++) begin
    check_register(ADDRESS_CHANNEL + 14'(4 * c));
  end
  for (int r = 0; r < RULES; r++) begin
    for (int k = 0; k < 8; k++) begin
      check_register(rule_address(r, k));
    end
  end
  check_all_bundles();

  // Every writable register, reserved bits set
  write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF);
  check_register(ADDRESS_CONTROL);
  write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
  check_register(ADDRESS_CONTROL);
  write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFD);
  check_register(ADDRESS_IRQ_ENABLE);
  write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0002);
  check_register(ADDRESS_IRQ_ENABLE);
  check_irq();
  write_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
  check_register(ADDRESS_IRQ_STATUS);
  write_register(ADDRESS_SWEEP_INTERVAL, 32'hABCD_1234);
  check_register(ADDRESS_SWEEP_INTERVAL);
  write_register(ADDRESS_SWEEP_INTERVAL, 32'h5432_EDCB);
  check_register(ADDRESS_SWEEP_INTERVAL);
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  check_register(ADDRESS_SWEEP_INTERVAL);
  write_register(ADDRESS_LFSR_SEED, 32'hDEAD_BEEF);
  check_register(ADDRESS_LFSR_SEED);
  write_register(ADDRESS_LFSR_SEED, 32'h8000_0000);
  check_register(ADDRESS_LFSR_SEED);
  write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_013F);
  check_register(ADDRESS_BUNDLE_COMMAND);
  for (int c = 0; c < CHANNELS; c++) begin
    data = random.next();
    write_register(ADDRESS_CHANNEL + 14'(4 * c), {data[31:12], 12'(c * 37 + 5)} | 32'h0000_00C0);
  end
  for (int c = 0; c < CHANNELS; c++) begin
    check_register(ADDRESS_CHANNEL + 14'(4 * c));
  end
  for (int r = 0; r < RULES; r++) begin
    for (int k = 0; k < 6; k++) begin
      write_register(rule_address(r, k), random.next() & ((k == RULE_CONTROL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF));
    end
  end
  for (int r = 0; r < RULES; r++) begin
    for (int k = 0; k < 8; k++) begin
      check_register(rule_address(r, k));
    end
  end
  for (int r = 0; r < RULES; r++) begin
    for (int k = 0; k < 6; k++) begin
      write_register(rule_address(r, k), (k == RULE_CONTROL) ? 32'h0 : ~model.rule_register[r][k]);
    end
  end
  for (int r = 0; r < RULES; r++) begin
    for (int k = 0; k < 6; k++) begin
      check_register(rule_address(r, k));
    end
  end
  for (int c = 0; c < CHANNELS; c++) begin
    write_register(ADDRESS_CHANNEL + 14'(4 * c), 0);
  end

  // Read-only, clear-on-read and unlisted addresses: SLVERR, nothing changes
  read_only = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_VERDICT_OVERFLOW, ADDRESS_HOLD_OVERFLOW,
                14'h1000, 14'h13FC, 14'h1400, 14'h17FC, 14'h1800, 14'h1BFC, 14'h1C00, 14'h1CFC, 14'h1D00, 14'h1DFC};
  for (int r = 0; r < RULES; r += 5) begin
    read_only.push_back(rule_address(r, RULE_MATCHES));
    read_only.push_back(rule_address(r, RULE_ACTIONS));
  end
  foreach (read_only[i]) begin
    write_register(read_only[i], 32'hFFFF_FFFF);
  end
  unlisted = '{14'h002C, 14'h0030, 14'h0100, 14'h03FC, 14'h1E00, 14'h1F00, 14'h2000, 14'h3000, 14'h3FFC};
  if (32 * RULES < 14'h0800) begin
    unlisted.push_back(ADDRESS_RULE + 14'(32 * RULES));
    unlisted.push_back(ADDRESS_RULE + 14'(32 * RULES + 4));
    unlisted.push_back(14'h0FFC);
  end
  foreach (unlisted[i]) begin
    write_register(unlisted[i], 32'hFFFF_FFFF);
    check_register(unlisted[i]);
  end
  check_globals();
  for (int r = 0; r < RULES; r++) begin
    for (int k = 0; k < 8; k++) begin
      check_register(rule_address(r, k));
    end
  end
  check_bundle(0);
  check_bundle(63);

  // Address bits 1:0 are ignored
  write_register(ADDRESS_CONTROL + 14'd1, 32'h0000_0001);
  check_register(ADDRESS_CONTROL + 14'd3);
  write_register(ADDRESS_CONTROL + 14'd2, 32'h0000_0000);
  check_register(ADDRESS_CONTROL);
  write_register(ADDRESS_CHANNEL + 14'(4 * 5 + 1), 32'h0000_0A05);
  check_register(ADDRESS_CHANNEL + 14'(4 * 5 + 2));
  write_register(ADDRESS_CHANNEL + 14'(4 * 5 + 3), 32'h0000_0000);
  write_register(rule_address(2, RULE_RATE) + 14'd3, 32'h0000_1234);
  check_register(rule_address(2, RULE_RATE) + 14'd2);
  check_register(ADDRESS_ID + 14'd1);
  check_register(14'h002D);
  write_register(14'h002E, 32'h1);
  check_register(ADDRESS_FRAGMENTS + 14'd2);
  check_register(ADDRESS_WINDOW + 14'd7);

  // AXI forms: address before data, data before address, slow responses,
  // and a write and a read presented together (the write goes first)
  for (int form = 0; form < 6; form++) begin
    axi_access access;
    // A function call as a constructor argument reads as 0 in Verilator 5.046
    target = rule_address(form, RULE_SEQ_LOW);
    access = new(1, target, 32'h0055_0000 + form);
    access.address_wait = (form == 1) ? 3 : (form == 4) ? 1 : 0;
    access.data_wait = (form == 2) ? 3 : (form == 5) ? 2 : 0;
    access.answer_wait = (form == 3) ? 4 : 0;
    axi_run(access);
    if (access.response != model.write(access.address, access.data)) begin
      fail($sformatf("write form %0d answered %0d", form, access.response));
    end
    access = new(0, target, 0);
    access.answer_wait = form;
    axi_run(access);
    if (model.check_read(access.address, access.read_data, access.response, 0) != "") begin
      fail(model.check_read(access.address, access.read_data, access.response, 0));
    end
  end
  target = rule_address(7, RULE_RATE);
  write_first = new(1, target, 32'h0000_7777);
  read_second = new(0, target, 0);
  axi_push(write_first);
  axi_run(read_second);
  while (!write_first.done) begin
    @(posedge clk);
  end
  if (write_first.response != model.write(write_first.address, write_first.data)) begin
    fail("write presented with a read answered wrongly");
  end
  if (read_second.read_data != 32'h0000_7777) begin
    fail($sformatf("read presented with a write gave %h, expected the written 7777 (the write goes first)", read_second.read_data));
  end

  // Clear on read while the counter is being updated: closes of one bundle
  // on consecutive cycles while its counters are read and cleared
  for (int c = 60; c < 68; c++) begin
    channel_entry(c, 20, 1, 1, 0, 0);
  end
  framer_mode = FRAMER_SEQUENCE;
  open_channels('{60, 61, 62, 63, 64, 65, 66, 67});
  fork
    begin
      for (int group = 0; group < 60; group++) begin
        channels = {};
        frames = {};
        for (int i = 0; i < 8; i++) begin
          channels.push_back(60 + i);
          frames.push_back(fragment(60 + i, 24'(8 * group + ((i % 3 == 0) ? i : i ^ 1)), random.range(1, 5)));
        end
        send_interleaved(channels, frames);
      end
    end
    begin
      for (int i = 0; i < 80; i++) begin
        check_register(ADDRESS_FRAGMENTS + 14'(16 * 20 + 4 * (i % 2)));
        check_register(ADDRESS_BYTES + 14'(16 * 20 + 4 * (i % 2)));
      end
    end
  join
  drain();
  check_bundle(20);

  // Writes to statistics that hold values: SLVERR, and nothing is cleared
  for (int c = 60; c < 68; c++) begin
    send_fragment(c, 24'(1000 + 7 * (c % 3) + c));
  end
  drain();
  for (int k = 0; k < 4; k++) begin
    write_register(ADDRESS_FRAGMENTS + 14'(16 * 20 + 4 * k), 32'hFFFF_FFFF);
    write_register(ADDRESS_BYTES + 14'(16 * 20 + 4 * k), 32'hFFFF_FFFF);
    write_register(ADDRESS_EVENTS + 14'(16 * 20 + 4 * k), 32'hFFFF_FFFF);
  end
  write_register(ADDRESS_DEPTH + 14'(4 * 20), 32'hFFFF_FFFF);
  write_register(ADDRESS_WINDOW + 14'(4 * 20), 32'hFFFF_FFFF);
  check_bundle(20);
  check_bundle(20);
  check_globals();
endtask

//----------------------------------------------------------------------
// Resets: each alone in mid-traffic, minimum lengths alone and together,
// asserted in every cycle of a transfer, and an AXI reset during a held read

task automatic reset_setup();
  framer_mode = FRAMER_QUIET;
  for (int c = 0; c < 16; c++) begin
    channel_entry(c, c % 4, 1, 1, c % 3 == 0, c % 2);
  end
  rule_entry(0, 0, .bundle(1), .nth(4));
  rule_entry(1, 2, .bundle(2), .nth(2), .delay(1));
  write_register(ADDRESS_CONTROL, 1);
  write_register(ADDRESS_IRQ_ENABLE, 3);
endtask

// Generated traffic on 16 channels, each with a byte every 16 cycles
task automatic reset_traffic(int length);
  round_size = 16;
  round_pointer = 0;
  framer_mode = FRAMER_ROUND;
  traffic(1, 0, 15);
  cycles(length);
endtask

// A write and a read in the first cycle after a core reset ends
task automatic first_access_after_core(int length);
  axi_access write_now;
  axi_access read_now;
  longint unsigned rise;
  core_reset_request = length;
  @(posedge clk);
  while (!rst_n) begin
    @(posedge clk);
  end
  rise = core_rise_edge;
  write_now = new(1, ADDRESS_SWEEP_INTERVAL, 32'h0000_0123);
  read_now = new(0, ADDRESS_CONTROL, 0);
  axi_push(write_now);
  axi_push(read_now);
  core_down = 1'b0;
  while (!write_now.done || !read_now.done) begin
    @(posedge clk);
  end
  if (write_now.start_edge > rise + 3 || read_now.start_edge > rise + 3) begin
    fail("the first access did not start right after the reset");
  end
  if (write_now.lost || write_now.response != 2'b00 || read_now.lost || read_now.response != 2'b00 || read_now.read_data != 0) begin
    fail($sformatf("first access after a core reset: write %0d, read %0d data %h", write_now.response, read_now.response, read_now.read_data));
  end
  if (write_now.answer_edge < rise + 250) begin
    fail($sformatf("write answered %0d cycles after the core reset ended, inside the initialization pass", write_now.answer_edge - rise));
  end
  void'(model.write(ADDRESS_SWEEP_INTERVAL, 32'h0000_0123));
  check_register(ADDRESS_SWEEP_INTERVAL);
  check_globals();
endtask

// A read in the first cycle after an AXI reset ends; a read in flight is lost
task automatic first_access_after_axi(int length, logic [13:0] address_in_flight, bit with_flight);
  axi_access flight;
  axi_access read_now;
  string complaint;
  if (with_flight) begin
    flight = new(0, address_in_flight, 0);
    axi_push(flight);
    while (!flight.address_sent && !flight.done) begin
      @(posedge clk);
    end
    cycles(2);
  end
  axi_reset_request = length;
  @(posedge clk);
  while (!aresetn) begin
    @(posedge clk);
  end
  read_now = new(0, ADDRESS_ID, 0);
  axi_push(read_now);
  while (!read_now.done) begin
    @(posedge clk);
  end
  if (read_now.lost || read_now.response != 2'b00 || read_now.read_data != ID_VALUE) begin
    fail($sformatf("first read after an AXI reset: response %0d data %h", read_now.response, read_now.read_data));
  end
  if (with_flight) begin
    if (flight.done && !flight.lost) begin
      complaint = model.check_read(flight.address, flight.read_data, flight.response, certain_edge(flight));
      if (complaint != "") begin
        fail(complaint);
      end
    end else begin
      model.lost_read(flight.address, certain_edge(flight));
    end
  end
endtask

task automatic test_resets();
  watchdog_cycles = 300000;
  start_up();
  check_globals();
  reset_setup();
  start_senders();

  // Core reset alone in mid-traffic, with verdicts in flight
  reset_traffic(3000);
  while (model.verdicts.size() < 2) begin
    @(posedge clk);
  end
  first_access_after_core(6);
  traffic(0);
  reset_setup();
  reset_traffic(3000);
  traffic(0);
  drain();

  // AXI reset alone in mid-traffic, with a counter read in flight; irq
  // (held high by hold overflows) must drop during the reset
  fill_hold_queue(3);
  check_irq();
  reset_traffic(1500);
  first_access_after_axi(4, ADDRESS_FRAGMENTS + 14'(16 * 1), 1);
  reset_traffic(1500);
  first_access_after_axi(6, ADDRESS_BYTES + 14'(16 * 2 + 4), 1);
  check_irq();
  traffic(0);
  drain();
  check_bundle(1);
  check_bundle(2);

  // Minimum lengths, alone and together
  first_access_after_core(4);
  first_access_after_axi(4, 0, 0);
  core_reset_request = 4;
  axi_reset_request = 4;
  cycles(2);
  while (!rst_n || !aresetn) begin
    @(posedge clk);
  end
  core_down = 1'b0;
  wait_ready();
  check_globals();
  reset_setup();
  reset_traffic(2000);
  traffic(0);
  drain();
  check_bundle(0);
  check_bundle(3);

  // Each reset asserted in each cycle of a write and of a read, over more
  // cycles than an undisturbed access takes
  transfer_length();
  for (int kind = 0; kind < 3; kind++) begin
    for (int operation = 0; operation < 2; operation++) begin
      outcome = '{0, 0, 0, 0};
      for (int offset = 0; offset < 18; offset++) begin
        reset_in_transfer(kind, operation, offset);
      end
      note($sformatf("%s reset in a %s: %0d answered before it, %0d lost, %0d answered after it; %0d made", reset_names[kind],
                     operation ? "read" : "write", outcome[0], outcome[1], outcome[2], outcome[3]));
      for (int r = 0; r < RULES; r++) begin
        for (int k = 0; k < 6; k++) begin
          check_register(rule_address(r, k));
        end
      end
    end
  end

  // AXI reset while a counter read waits for back-to-back closes
  held_read_reset();

  // Reset timing at the ports
  reset_edges();
endtask

// A pin that falls reaches the registers at the third rising edge of their
// clock, so the two edges after the fall still transfer, and a pin that
// rises releases them at the third edge, so nothing is accepted before.
task automatic reset_edges();
  kml_frame frames [CHANNELS];
  bit present [CHANNELS];
  longint unsigned start_taken;
  axi_access held;

  // rst_n falls in a run of back-to-back verdicts: the words at the edge of
  // the fall and the two after it are the expected ones
  framer_mode = FRAMER_ROUND;
  round_size = CHANNELS;
  for (int c = 0; c < CHANNELS; c++) begin
    present[c] = 1;
    frames[c] = fragment(c, 24'h000900 + 24'(c), 6);
  end
  send_aligned(frames, present);
  wait_aligned();
  start_taken = verdicts_taken;
  while (verdicts_taken < start_taken + 100) begin
    @(posedge clk);
  end
  strict_core_fall = 1;
  strict_core_words = 0;
  core_reset_request = 4;
  @(posedge clk);
  while (!rst_n) begin
    @(posedge clk);
  end
  strict_core_fall = 0;
  if (strict_core_words != 3) begin
    fail($sformatf("%0d verdicts taken at the edge of the rst_n fall and the two after it, expected 3", strict_core_words));
  end
  core_down = 1'b0;

  // The first access after the release waits for the initialization pass
  first_accept_edge = 0;
  wait_ready();
  note($sformatf("first AXI transfer after rst_n rose accepted at edge %0d after it", first_accept_edge - core_rise_edge + 1));
  framer_mode = FRAMER_QUIET;
  drain();

  // aresetn falls while a read response and then a write response wait for
  // ready, which rises in time for the second aclk edge after the fall
  for (int operation = 0; operation < 2; operation++) begin
    held = new(operation == 1, ADDRESS_SWEEP_INTERVAL, 32'h0000_0234);
    held.hold_answer = 1;
    axi_push(held);
    while (!(operation == 1 ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1)) begin
      @(posedge clk);
    end
    cycles(4);
    axi_reset_aligned = 1;
    axi_reset_request = 4;
    @(posedge clk);
    while (aresetn || axi_reset_request > 0) begin
      @(posedge clk);
    end
    while (!aresetn) begin
      @(posedge clk);
    end
    axi_reset_aligned = 0;
    if (!held.done || held.lost) begin
      fail($sformatf("%s response waiting when aresetn fell was not given in the two aclk edges after the fall",
                     operation ? "write" : "read"));
    end else begin
      judge(held);
    end

    // An access presented right after the release is accepted from the
    // fourth aclk edge on, which the bench checks at every edge
    check_register(ADDRESS_SWEEP_INTERVAL);
  end
  check_globals();
endtask

// Hold overflows with a delay that outlasts the run, to raise irq
task automatic fill_hold_queue(int extra);
  wait_releases();
  framer_mode = FRAMER_SEQUENCE;
  rule_entry(2, 2, .channel(15), .delay(13'h1FFF));
  send_flag(15);
  for (int i = 0; i < HOLD_DEPTH + extra - model.hold_count; i++) begin
    send_small(15, 24'(i));
  end
  drain();
  rule_off(2);
  check_register(ADDRESS_HOLD_OVERFLOW);
endtask

// Outcomes of the accesses that a reset met: answered before it, lost,
// answered after it, and writes made
int outcome [4];
string reset_names [3] = '{"AXI", "core", "both"};

task automatic transfer_length();
  axi_access access;
  access = axi_submit(1, rule_address(3, RULE_SEQ_HIGH), 32'h0000_0042);
  axi_wait(access);
  judge(access);
  note($sformatf("an undisturbed write takes %0d cycles from its first valid to its response", access.answer_edge - access.start_edge));
  access = axi_submit(0, rule_address(3, RULE_SEQ_HIGH), 0);
  axi_wait(access);
  judge(access);
  note($sformatf("an undisturbed read takes %0d cycles from its first valid to its response", access.answer_edge - access.start_edge));
endtask

// kind: 0 AXI reset, 1 core reset, 2 both
task automatic reset_in_transfer(int kind, int operation, int offset);
  axi_access access;
  axi_access follow;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] seen;
  logic [1:0] response;
  logic [31:0] follow_expected;
  bit core;
  bit axi;
  bit done_before;
  logic [13:0] target;
  logic [13:0] other;
  core = (kind != 0);
  axi = (kind != 1);
  target = rule_address(3, RULE_SEQ_LOW);
  other = rule_address(2, RULE_SEQ_HIGH);
  old_value = 32'h0010_0000 + 32'(kind * 256 + operation * 64 + offset);
  new_value = 32'h00A0_0000 + 32'(kind * 256 + operation * 64 + offset);
  write_register(target, old_value);
  write_register(other, 32'h005A_5A5A);
  follow_expected = core ? 32'h0 : 32'h005A_5A5A;

  access = new(operation == 0, target, new_value);
  axi_push(access);
  while (!access.started) begin
    @(posedge clk);
  end
  cycles(offset);
  done_before = access.done;
  if (core) begin
    core_reset_request = 4;
  end
  if (axi) begin
    axi_reset_request = 4;
  end
  cycles(2);
  while (!rst_n || !aresetn) begin
    @(posedge clk);
  end
  follow = new(0, other, 0);
  axi_push(follow);
  core_down = 1'b0;
  while (!follow.done || !access.done) begin
    @(posedge clk);
  end
  if (follow.lost || follow.response != 2'b00 || follow.read_data != follow_expected) begin
    fail($sformatf("reset %0d in cycle %0d of a %s: the next read gave %h (response %0d), expected %h", kind, offset,
                   operation ? "read" : "write", follow.read_data, follow.response, follow_expected));
  end

  read_raw(target, seen, response);
  if (access.done && !access.lost) begin
    outcome[(access.answer_edge < (core ? core_fall_edge : axi_fall_edge)) ? 0 : 2]++;
  end else begin
    outcome[1]++;
  end
  outcome[3] += (operation == 0 && seen == new_value);
  if (operation == 0) begin
    if (seen != new_value && seen != (core ? 32'h0 : old_value)) begin
      fail($sformatf("reset %0d in cycle %0d of a write: register holds %h, neither old %h nor new %h", kind, offset, seen,
                     core ? 32'h0 : old_value, new_value));
    end
    if (access.done && !access.lost) begin
      if (access.response != 2'b00) begin
        fail($sformatf("reset %0d in cycle %0d of a write: response %0d", kind, offset, access.response));
      end
      if (!core && seen != new_value) begin
        fail($sformatf("reset %0d in cycle %0d: write answered OKAY but not made", kind, offset));
      end
      if (core && access.answer_edge > core_rise_edge + 250 && seen != new_value) begin
        fail($sformatf("reset %0d in cycle %0d: write answered after the initialization but not made", kind, offset));
      end
      if (core && access.answer_edge < core_fall_edge && seen != 0) begin
        fail($sformatf("reset %0d in cycle %0d: write answered before the reset survived it", kind, offset));
      end
    end
    if (seen == new_value) begin
      void'(model.write(target, new_value));
    end
  end else begin
    if (access.done && !access.lost) begin
      if (access.response != 2'b00) begin
        fail($sformatf("reset %0d in cycle %0d of a read: response %0d", kind, offset, access.response));
      end else if (access.read_data != old_value && !(core && access.read_data == 0)) begin
        fail($sformatf("reset %0d in cycle %0d of a read: data %h, expected %h", kind, offset, access.read_data, old_value));
      end else if (core && access.answer_edge > core_rise_edge + 250 && access.read_data != 0) begin
        fail($sformatf("reset %0d in cycle %0d of a read: answered after the initialization with old data", kind, offset));
      end
    end
  end
  check_register(target);
  check_register(other);
  check_register(rule_address(3, RULE_SEQ_HIGH));
  check_register(rule_address(4, RULE_SEQ_LOW));
  check_register(ADDRESS_CONTROL);
endtask

// An AXI reset while the core holds a FRAGMENTS read for back-to-back closes
task automatic held_read_reset();
  kml_frame frames [CHANNELS];
  bit present [CHANNELS];
  axi_access held;
  axi_access next;
  logic [23:0] base;
  longint unsigned closes_edge;
  string complaint;
  framer_mode = FRAMER_QUIET;
  channel_entry(9, 9, 1, 1, 0, 0);
  framer_mode = FRAMER_SEQUENCE;
  send_flag(9);
  for (int i = 0; i < 7; i++) begin
    send_fragment(9, 24'(i));
  end
  drain();
  framer_mode = FRAMER_QUIET;
  all_channels(5, 0, 0);
  round_size = CHANNELS;
  round_pointer = 0;
  framer_mode = FRAMER_ROUND;
  cycles(2 * CHANNELS);
  base = 24'h000500;
  for (int c = 0; c < CHANNELS; c++) begin
    present[c] = 1;
    frames[c] = fragment(c, base + 24'(c), 6);
  end
  send_aligned(frames, present);
  wait_aligned();
  closes_edge = aligned_start_edge + longint'(aligned_length - 1) * CHANNELS;
  while (cycle < closes_edge + 16) begin
    @(posedge clk);
  end
  held = new(0, ADDRESS_FRAGMENTS + 14'(16 * 5), 0);
  axi_push(held);
  while (!held.address_sent && !held.done) begin
    @(posedge clk);
  end
  cycles(12);
  if (held.done) begin
    fail("the FRAGMENTS read was not held by back-to-back closes");
  end
  axi_reset_request = 4;
  @(posedge clk);
  while (!aresetn) begin
    @(posedge clk);
  end
  next = new(0, ADDRESS_FRAGMENTS + 14'(16 * 9), 0);
  axi_push(next);
  while (!next.done) begin
    @(posedge clk);
  end
  complaint = model.check_read(next.address, next.read_data, next.lost ? 2'b11 : next.response, certain_edge(next));
  if (complaint != "") begin
    fail({"read after an AXI reset during a held read: ", complaint});
  end
  note($sformatf("read held from %0d by closes from %0d to %0d; AXI reset at %0d; next read answered at %0d with %0d",
                 held.request_edge, closes_edge, closes_edge + CHANNELS, axi_fall_edge, next.answer_edge, next.read_data));
  model.lost_read(held.address, certain_edge(held));
  drain();
  check_bundle(5);
  check_bundle(9);
endtask

//----------------------------------------------------------------------
// Window: dense windows at every ring position, then marks at many ring
// positions against fragments, slides and sweep visits

// A full window but for one hole at offset h, E at ring position p: E
// itself moves the window to the hole, then a slide passes the hole and
// part of the run, and E moves past the rest. Every received number sits
// beside a position boundary of some trial, so a bit cleared or kept in
// error stops or moves E at the window read.
task automatic dense_windows();
  logic [23:0] base;
  logic [23:0] e;
  int hole;
  int passed;
  base = 24'h3C0000;
  for (int p = 0; p < 64; p++) begin
    write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_0100 + 32'(DENSE_BUNDLE));
    e = base + 24'(64 * p + p);
    send_small(DENSE_CHANNEL, e - 24'd1);
    hole = 1 + (p * 37) % 63;
    for (int n = 63; n >= 1; n--) begin
      if (n != hole) begin
        send_small(DENSE_CHANNEL, e + 24'(n));
      end
    end
    send_small(DENSE_CHANNEL, e);
    drain(3000);
    check_register(ADDRESS_WINDOW + 14'(4 * DENSE_BUNDLE));
    e = model.window_expected[DENSE_BUNDLE];
    passed = 1 + (p * 23) % 63;
    send_small(DENSE_CHANNEL, e + 24'(63 + passed));
    drain(3000);
    check_register(ADDRESS_WINDOW + 14'(4 * DENSE_BUNDLE));

    // The numbers that re-enter the ring at the passed positions are new
    for (int j = 0; j + 1 < passed; j++) begin
      send_small(DENSE_CHANNEL, e + 24'(64 + j));
    end
    drain(3000);
    check_register(ADDRESS_WINDOW + 14'(4 * DENSE_BUNDLE));
    e = model.window_expected[DENSE_BUNDLE];
    send_small(DENSE_CHANNEL, e);
    send_small(DENSE_CHANNEL, e + 24'd1);
    drain(3000);
    check_register(ADDRESS_WINDOW + 14'(4 * DENSE_BUNDLE));
    if (p % 4 == 3) begin
      check_bundle(DENSE_BUNDLE);
    end
  end
endtask

localparam int DENSE_BUNDLE = 40;
localparam int DENSE_CHANNEL = 140;

// Eight bundles, N cycles apart in the visit order, each with its own
// channel. After every visit of a bundle the bench reads its window (the
// visit's timeouts and new mark), sends a few random fragments around E
// and reads the window again, so the mark's bit 25 is judged after every
// fragment pattern and each visit's timeouts are judged at the next.
task automatic test_window();
  localparam int N = 64;
  localparam int ROUNDS = 10;
  int bundles[8];
  int b;
  longint unsigned first;
  longint unsigned deadline;
  longint unsigned due;
  logic [31:0] data;
  logic [1:0] response;
  watchdog_cycles = 250000;
  start_up();
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  for (int j = 0; j < 8; j++) begin
    bundles[j] = 2 + 8 * j;
    channel_entry(bundles[j], bundles[j], 1, 1, j % 3 == 0, j % 2);
  end
  for (int j = 0; j < 16; j++) begin
    channel_entry(3 + 4 * j, 3 + 4 * j, 1, 1, j % 3 == 1, j % 4 == 2);
  end
  foreach (EDGE_BUNDLES[j]) begin
    channel_entry(EDGE_BUNDLES[j], EDGE_BUNDLES[j], 1, 1, j >= 2, j % 2);
  end
  channel_entry(DENSE_CHANNEL, DENSE_BUNDLE, 1, 1, 0, 0);
  framer_mode = FRAMER_SEQUENCE;
  send_flag(DENSE_CHANNEL);
  dense_windows();

  for (int j = 0; j < 8; j++) begin
    send_flag(bundles[j]);
  end
  for (int j = 0; j < 16; j++) begin
    send_flag(3 + 4 * j);
  end
  foreach (EDGE_BUNDLES[j]) begin
    send_flag(EDGE_BUNDLES[j]);
  end
  for (int j = 0; j < 8; j++) begin
    send_small(bundles[j], sweep_number(bundles[j], random.next()));
  end
  drain();
  send_small(bundles[0], sweep_number(bundles[0], model.window_expected[bundles[0]] + 24'd2));
  drain();

  // The visit that marks the first bundle gives the phase of all eight
  write_register(ADDRESS_SWEEP_INTERVAL, N);
  first = 0;
  deadline = cycle + 80 * N;
  while (first == 0 && cycle < deadline) begin
    read_raw(ADDRESS_WINDOW + 14'(4 * bundles[0]), data, response);
    if (response == 2'b00 && data[25]) begin
      first = cycle;
    end
  end
  if (first == 0) begin
    fail("no sweep visit marked the first bundle");
    return;
  end

  for (int k = 0; k < 8 * ROUNDS; k++) begin
    b = bundles[k % 8];
    due = first + longint'((k % 8) * 8 * N + (k / 8) * 64 * N);
    wait_until(due + 150);
    model.visit(b, due);
    model.window_mark_known[b] = 1;
    check_register(ADDRESS_WINDOW + 14'(4 * b));
    sweep_actions(b);
    drain();
    model.window_mark_known[b] = 1;
    check_register(ADDRESS_WINDOW + 14'(4 * b));
  end
  note($sformatf("%0d timeouts and %0d losses over %0d visits", model.timeouts_counted, model.losses_counted, 8 * ROUNDS));

  // Marks at every ring position, each passed or kept by a fragment that
  // moves E to it or just short of it. Sixteen bundles take turns, and
  // each trial is set up after one visit and moved after the next.
  first = first + longint'(ROUNDS * 64 * N);
  for (int k = 0; k < 16 * (MARK_TRIALS / 16 + 1); k++) begin
    b = 3 + 4 * (k % 16);
    due = first + longint'(((b - bundles[0]) % 64) * N + (k / 16) * 64 * N);
    wait_until(due + 150);
    model.visit(b, due);
    model.window_mark_known[b] = 1;
    check_register(ADDRESS_WINDOW + 14'(4 * b));
    if (k >= 16) begin
      mark_move(b, k - 16);
      drain();
      model.window_mark_known[b] = 1;
      check_register(ADDRESS_WINDOW + 14'(4 * b));
    end
    if (k < MARK_TRIALS) begin
      mark_setup(b, k);
    end
  end

  // Marks kept or cleared by a single ring position. Four bundles 16
  // intervals apart leave room for setups of up to 60 fragments. One more
  // round of visits judges the timeouts of the last four trials.
  first = first + longint'((MARK_TRIALS / 16 + 1) * 64 * N);
  for (int k = 0; k < EDGE_TRIALS + 8; k++) begin
    b = EDGE_BUNDLES[k % 4];
    due = first + longint'(((b - bundles[0] + 64) % 64) * N + (k / 4) * 64 * N);
    wait_until(due + 150);
    model.visit(b, due);
    model.window_mark_known[b] = 1;
    check_register(ADDRESS_WINDOW + 14'(4 * b));
    if (k >= 4 && k < EDGE_TRIALS + 4) begin
      edge_move(b, k - 4);
      drain();
      model.window_mark_known[b] = 1;
      check_register(ADDRESS_WINDOW + 14'(4 * b));
    end
    if (k < EDGE_TRIALS) begin
      edge_setup(b, k);
    end
  end
  write_register(ADDRESS_SWEEP_INTERVAL, 0);
  drain();

  // The bundles of the visit rounds and the mark trials were left alone for
  // more than two visits
  for (int j = 0; j < 8; j++) begin
    model.age(bundles[j], first);
  end
  for (int j = 0; j < 16; j++) begin
    model.age(3 + 4 * j, first);
  end
  for (int j = 0; j < 8; j++) begin
    check_bundle(bundles[j]);
  end
  for (int j = 0; j < 16; j++) begin
    check_bundle(3 + 4 * j);
  end
  foreach (EDGE_BUNDLES[j]) begin
    check_bundle(EDGE_BUNDLES[j]);
  end
  check_globals();
endtask

localparam int MARK_TRIALS = 128;

// Trial k: the mark M at ring position 5k mod 64, E at distance m below it
function automatic int mark_distance(int k);
  return 2 + (3 * k) % 7;
endfunction

function automatic logic [23:0] mark_base(int b, int k);
  int position;
  position = (5 * k - mark_distance(k)) & 63;
  return sweep_number(b, 24'h010000 * 24'(k % 7) + 24'(64 * k + position));
endfunction

// Restart, then E = e and the numbers that the variant needs received
task automatic mark_setup(int b, int k);
  logic [23:0] e;
  int m;
  e = mark_base(b, k);
  m = mark_distance(k);
  write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_0100 + 32'(b));
  send_small(b, sweep_number(b, e - 24'd1));
  send_small(b, sweep_number(b, e + 24'(m)));
  case (k % 4)
    0: begin
      for (int n = 1; n < m; n++) begin
        send_small(b, sweep_number(b, e + 24'(n)));
      end
    end
    1: begin
      for (int n = 1; n < m - 1; n++) begin
        send_small(b, sweep_number(b, e + 24'(n)));
      end
    end
    default: begin
    end
  endcase
endtask

// E itself moves the window past the mark or stops one short of it, or a
// slide passes the mark or stops one short of it
task automatic mark_move(int b, int k);
  logic [23:0] e;
  int m;
  e = mark_base(b, k);
  m = mark_distance(k);
  case (k % 4)
    0, 1: send_small(b, e);
    2: send_small(b, sweep_number(b, e + 24'(63 + m + 1 + (k / 4) % 3)));
    default: send_small(b, sweep_number(b, e + 24'(63 + m - 1)));
  endcase
endtask

// Edge trials. E sits at ring position p, the mark M at E + m, and h is an
// offset from E. A fill trial receives E + 1 to M except E + h, then E,
// which moves the window to the hole and keeps the mark. A hole trial
// receives E + 1 to M, then M + 1 with E still missing, which keeps the mark
// too. A slide trial receives E + h to M, then E + 63 + h, so that E passes
// M and the mark clears while M + 1 onwards are missing. In every trial the
// mark turns on a single ring position of the range from E (or the new E)
// to M, and we pick the positions for both forms of that range, unwrapped
// and wrapped. For example, trial 1 has E at 20, M at 6 and the hole at 28.
localparam int EDGE_TRIALS = 12;
localparam int EDGE_FILL = 0;
localparam int EDGE_HOLE = 1;
localparam int EDGE_SLIDE = 2;
localparam int EDGE_BUNDLES[4] = '{17, 33, 49, 1};

int edge_kind[EDGE_TRIALS] = '{EDGE_FILL, EDGE_FILL, EDGE_SLIDE, EDGE_SLIDE, EDGE_HOLE, EDGE_FILL, EDGE_SLIDE, EDGE_FILL,
                               EDGE_SLIDE, EDGE_FILL, EDGE_HOLE, EDGE_SLIDE};
int edge_position[EDGE_TRIALS] = '{0, 20, 60, 9, 2, 44, 62, 30, 25, 23, 50, 58};
int edge_mark[EDGE_TRIALS] = '{5, 50, 6, 59, 3, 40, 4, 20, 10, 41, 20, 8};
int edge_offset[EDGE_TRIALS] = '{2, 8, 6, 1, 0, 30, 2, 12, 10, 5, 0, 7};

function automatic logic [23:0] edge_base(int b, int k);
  return sweep_number(b, 24'h100000 * 24'(k % 5) + 24'(64 * (11 * k + 3) + edge_position[k]));
endfunction

task automatic edge_setup(int b, int k);
  logic [23:0] e;
  int lowest;
  e = edge_base(b, k);
  lowest = (edge_kind[k] == EDGE_SLIDE) ? edge_offset[k] : 1;
  write_register(ADDRESS_BUNDLE_COMMAND, 32'h0000_0100 + 32'(b));
  send_small(b, sweep_number(b, e - 24'd1));
  for (int n = lowest; n <= edge_mark[k]; n++) begin
    if (edge_kind[k] != EDGE_FILL || n != edge_offset[k]) begin
      send_small(b, sweep_number(b, e + 24'(n)));
    end
  end
endtask

task automatic edge_move(int b, int k);
  logic [23:0] e;
  e = edge_base(b, k);
  case (edge_kind[k])
    EDGE_FILL: send_small(b, e);
    EDGE_HOLE: send_small(b, sweep_number(b, e + 24'(edge_mark[k] + 1)));
    default: send_small(b, sweep_number(b, e + 24'(63 + edge_offset[k])));
  endcase
endtask

function automatic logic [23:0] sweep_number(int b, logic [23:0] value);
  return model.channel_short[b] ? {12'h000, value[11:0]} : value;
endfunction

// A few fragments around E: new numbers in the window, E itself, a run
// from E, a slide beyond the window, a late one, or nothing
task automatic sweep_actions(int b);
  logic [23:0] e;
  int pick;
  int count;
  int run;
  e = model.window_expected[b];
  count = random.range(1, 4);
  for (int i = 0; i < count; i++) begin
    pick = random.range(0, 99);
    if (pick < 35) begin
      send_small(b, sweep_number(b, e + 24'(random.range(1, 63))));
    end else if (pick < 47) begin
      send_small(b, e);
    end else if (pick < 62) begin
      send_small(b, sweep_number(b, e + 24'(63 + random.range(1, 70))));
    end else if (pick < 77) begin
      run = random.range(1, 8);
      for (int n = 0; n < run; n++) begin
        send_small(b, sweep_number(b, e + 24'(n)));
      end
    end else if (pick < 85) begin
      send_small(b, sweep_number(b, e - 24'(random.range(1, 100))));
    end
  end
endtask

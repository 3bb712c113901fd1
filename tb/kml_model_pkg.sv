// Reference model of Kimberlite-MLM at its ports and registers
package kml_model_pkg;

  // Sizes of this build
  localparam int RULES = kml_pkg::RULES;
  localparam int CHANNELS = 256;
  localparam int BUNDLES = 64;
  localparam int HOLD_DEPTH = 512;
  localparam logic [31:0] ID_VALUE = 32'h4B4D_4C01;

  // Frame status
  localparam logic [2:0] STATUS_FRAGMENT = 3'd0;
  localparam logic [2:0] STATUS_NOT_MP = 3'd1;
  localparam logic [2:0] STATUS_FCS_ERROR = 3'd2;
  localparam logic [2:0] STATUS_ABORT = 3'd3;
  localparam logic [2:0] STATUS_FORMAT_ERROR = 3'd4;
  localparam logic [2:0] STATUS_UNMAPPED = 3'd5;

  // Verdict actions
  localparam logic [2:0] ACTION_PASS = 3'd0;
  localparam logic [2:0] ACTION_DROP = 3'd1;
  localparam logic [2:0] ACTION_DUPLICATE = 3'd2;
  localparam logic [2:0] ACTION_HOLD = 3'd3;
  localparam logic [2:0] ACTION_DISCARD = 3'd4;

  // Fragment classes
  localparam int CLASS_IN_ORDER = 0;
  localparam int CLASS_REORDERED = 1;
  localparam int CLASS_DUPLICATE = 2;
  localparam int CLASS_LATE = 3;

  // Verdict word
  typedef struct packed {
    logic release_flag;
    logic [2:0] action;
    logic [2:0] status;
    logic rule_hit;
    logic [4:0] rule;
    logic [8:0] slot;
    logic [7:0] channel;
    logic [5:0] bundle;
    logic short_format;
    logic begin_flag;
    logic end_flag;
    logic spare;
    logic [23:0] sequence_number;
  } verdict_t;

  // A closed frame as the deframer and parser see it
  typedef struct packed {
    logic [2:0] status;
    logic [7:0] channel;
    logic [5:0] bundle;
    logic short_format;
    logic begin_flag;
    logic end_flag;
    logic [10:0] length;
    logic [23:0] sequence_number;
  } descriptor_t;

  // Register map
  localparam logic [13:0] ADDRESS_ID = 14'h0000;
  localparam logic [13:0] ADDRESS_CONFIG = 14'h0004;
  localparam logic [13:0] ADDRESS_CONTROL = 14'h0008;
  localparam logic [13:0] ADDRESS_STATUS = 14'h000C;
  localparam logic [13:0] ADDRESS_IRQ_STATUS = 14'h0010;
  localparam logic [13:0] ADDRESS_IRQ_ENABLE = 14'h0014;
  localparam logic [13:0] ADDRESS_VERDICT_OVERFLOW = 14'h0018;
  localparam logic [13:0] ADDRESS_HOLD_OVERFLOW = 14'h001C;
  localparam logic [13:0] ADDRESS_SWEEP_INTERVAL = 14'h0020;
  localparam logic [13:0] ADDRESS_LFSR_SEED = 14'h0024;
  localparam logic [13:0] ADDRESS_BUNDLE_COMMAND = 14'h0028;
  localparam logic [13:0] ADDRESS_CHANNEL = 14'h0400;
  localparam logic [13:0] ADDRESS_RULE = 14'h0800;
  localparam logic [13:0] ADDRESS_FRAGMENTS = 14'h1000;
  localparam logic [13:0] ADDRESS_BYTES = 14'h1400;
  localparam logic [13:0] ADDRESS_EVENTS = 14'h1800;
  localparam logic [13:0] ADDRESS_DEPTH = 14'h1C00;
  localparam logic [13:0] ADDRESS_WINDOW = 14'h1D00;

  localparam logic [31:0] CHANNEL_MASK = 32'h0000_0F3F;
  localparam logic [31:0] RULE_CONTROL_MASK = 32'h00FF_3F7F;

  // Rule register offsets
  localparam int RULE_CONTROL = 0;
  localparam int RULE_SEQ_LOW = 1;
  localparam int RULE_SEQ_HIGH = 2;
  localparam int RULE_NTH = 3;
  localparam int RULE_RATE = 4;
  localparam int RULE_DELAY = 5;
  localparam int RULE_MATCHES = 6;
  localparam int RULE_ACTIONS = 7;

  // Statistics rows of one bundle: 0-3 fragments, 4-7 bytes, 8-11 events, 12 depth
  localparam int STAT_FRAGMENTS = 0;
  localparam int STAT_BYTES = 4;
  localparam int STAT_LOSSES = 8;
  localparam int STAT_TIMEOUTS = 9;
  localparam int STAT_FCS = 10;
  localparam int STAT_FORMAT = 11;
  localparam int STAT_DEPTH = 12;
  localparam int STAT_ROWS = 13;

  localparam int LFSR_BITS = 521;
  localparam int LFSR_STEP = 16 * RULES;
  localparam int MAX_FRAME_LENGTH = 2047;
  localparam longint unsigned COUNTER_MAX = 64'h0000_0000_FFFF_FFFF;
  localparam longint unsigned LOG_SPAN = 4096;

  typedef enum int {LINE_HUNT, LINE_IDLE, LINE_FRAME} line_state_t;

  typedef struct {
    verdict_t word;
    longint unsigned flag_edge;
  } expected_verdict_t;

  // A release may not leave before due_first or after due_last, both counted
  // from the flag and raised to those of the hold ahead, since releases
  // leave in the order of the holds.
  typedef struct {
    verdict_t word;
    longint unsigned flag_edge;
    int delay;
    longint unsigned verdict_edge;
    longint unsigned due_first;
    longint unsigned due_last;
  } expected_release_t;

  // FCS-16 and FCS-32, reflected
  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 16'h8408) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h000000, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic int count_ones(logic [63:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 64; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  function automatic int highest_one(logic [63:0] value);
    for (int i = 63; i >= 0; i--) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic longint unsigned saturate(longint unsigned value);
    return (value > COUNTER_MAX) ? COUNTER_MAX : value;
  endfunction

  function automatic void add_unique(ref longint unsigned list[$], input longint unsigned value);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return;
      end
    end
    list.push_back(value);
  endfunction

  // A clear-on-read counter. Reads that overlap updates are judged against
  // every split of the recent updates into "in the value read" and "after
  // the clear", so candidates holds each value that the counter may have.
  class kml_counter;
    longint unsigned candidates[$];
    longint unsigned log_edge[$];
    longint unsigned log_amount[$];
    bit keeps_maximum;

    function new(bit maximum = 0);
      keeps_maximum = maximum;
      clear();
    endfunction

    function void clear();
      candidates.delete();
      candidates.push_back(0);
      log_edge.delete();
      log_amount.delete();
    endfunction

    function void add(longint unsigned clock_edge, longint unsigned amount);
      foreach (candidates[i]) begin
        if (keeps_maximum) begin
          candidates[i] = (amount > candidates[i]) ? amount : candidates[i];
        end else begin
          candidates[i] = saturate(candidates[i] + amount);
        end
      end
      log_edge.push_back(clock_edge);
      log_amount.push_back(amount);
      while (log_edge.size() > 0 && log_edge[0] + LOG_SPAN < clock_edge) begin
        void'(log_edge.pop_front());
        void'(log_amount.pop_front());
      end
    endfunction

    function bit is_exact();
      return candidates.size() == 1;
    endfunction

    function longint unsigned value();
      return candidates[0];
    endfunction

    longint unsigned next[$];

    // Updates with a flag edge below certain_edge are in the value read.
    // Returns 0 when no split explains the value seen.
    function bit read(longint unsigned certain_edge, bit seen, longint unsigned value_seen, bit maybe_not_done);
      longint unsigned suffix[$];
      longint unsigned captured;
      int first;
      int total;
      bit found;
      bit possible;
      total = log_edge.size();
      first = 0;
      while (first < total && log_edge[first] < certain_edge) begin
        first++;
      end
      suffix = {};
      for (int j = 0; j <= total; j++) begin
        suffix.push_back(0);
      end
      for (int j = total - 1; j >= 0; j--) begin
        suffix[j] = keeps_maximum ? ((log_amount[j] > suffix[j + 1]) ? log_amount[j] : suffix[j + 1]) : suffix[j + 1] + log_amount[j];
      end
      found = 0;
      next = {};
      foreach (candidates[i]) begin
        for (int j = first; j <= total; j++) begin
          // The maximum is only judged when no update is in doubt.
          possible = keeps_maximum ? (j == total) : (candidates[i] >= suffix[j]);
          captured = keeps_maximum ? candidates[i] : candidates[i] - suffix[j];
          if (possible && (!seen || captured == value_seen)) begin
            found = 1;
            add_unique(next, suffix[j]);
          end
        end
        if (maybe_not_done) begin
          add_unique(next, candidates[i]);
        end
      end
      if (seen && !found) begin
        next.delete();
        for (int j = first; j <= total; j++) begin
          add_unique(next, suffix[j]);
        end
      end
      candidates = next;
      if (candidates.size() == 0) begin
        candidates.push_back(0);
      end
      return !seen || found;
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (candidates[i]) begin
        if (i < 6) begin
          text = {text, (i == 0) ? "" : " or ", $sformatf("%0d", candidates[i])};
        end
      end
      if (candidates.size() > 6) begin
        text = {text, $sformatf(" (and %0d more)", candidates.size() - 6)};
      end
      return text;
    endfunction
  endclass

  class kml_model;

    // Channel table
    logic [5:0] channel_bundle [CHANNELS];
    bit channel_enable [CHANNELS];
    bit channel_mapped [CHANNELS];
    bit channel_fcs32 [CHANNELS];
    bit channel_short [CHANNELS];

    // Deframer per channel
    line_state_t line_state [CHANNELS];
    bit line_escape [CHANNELS];
    int line_count [CHANNELS];
    logic [15:0] line_crc16 [CHANNELS];
    logic [31:0] line_crc32 [CHANNELS];
    logic [7:0] line_head [CHANNELS][8];

    // Global registers
    bit inject;
    logic [15:0] sweep_interval;
    logic [31:0] lfsr_seed;
    logic [1:0] irq_status;
    logic [1:0] irq_enable;
    longint unsigned verdict_overflow;
    longint unsigned hold_overflow;

    // Rules
    logic [31:0] rule_register [RULES][6];
    int nth_count [RULES];
    longint unsigned rule_matches [RULES];
    longint unsigned rule_actions [RULES];
    logic [LFSR_BITS-1:0] lfsr;
    logic [15:0] last_draw [RULES];

    // Hold queue
    int next_slot;
    int hold_count;

    // Tracker per bundle
    bit window_synchronized [BUNDLES];
    logic [23:0] window_expected [BUNDLES];
    logic [63:0] window_received [BUNDLES];
    bit window_mark_valid [BUNDLES];
    logic [23:0] window_mark [BUNDLES];
    bit window_mark_known [BUNDLES];
    bit window_expected_known [BUNDLES];
    bit window_short [BUNDLES];

    // Statistics
    kml_counter statistics [BUNDLES][STAT_ROWS];

    // Predictions
    expected_verdict_t verdicts[$];
    expected_release_t releases[$];
    longint unsigned fragments_seen;
    longint unsigned frames_closed;
    longint unsigned last_flag_edge;
    int class_count [4];
    longint unsigned losses_counted;
    longint unsigned timeouts_counted;
    bit status_exact;

    function new();
      for (int b = 0; b < BUNDLES; b++) begin
        for (int k = 0; k < STAT_ROWS; k++) begin
          statistics[b][k] = new(k == STAT_DEPTH);
        end
      end
      reset();
    endfunction

    // Core reset and initialization pass
    function void reset();
      for (int c = 0; c < CHANNELS; c++) begin
        channel_bundle[c] = '0;
        channel_enable[c] = 0;
        channel_mapped[c] = 0;
        channel_fcs32[c] = 0;
        channel_short[c] = 0;
        line_state[c] = LINE_HUNT;
        line_escape[c] = 0;
        line_count[c] = 0;
        line_crc16[c] = 16'hFFFF;
        line_crc32[c] = 32'hFFFF_FFFF;
      end
      inject = 0;
      sweep_interval = 16'd4096;
      lfsr_seed = 32'h0000_0001;
      irq_status = '0;
      irq_enable = '0;
      verdict_overflow = 0;
      hold_overflow = 0;
      for (int r = 0; r < RULES; r++) begin
        for (int k = 0; k < 6; k++) begin
          rule_register[r][k] = '0;
        end
        nth_count[r] = 0;
        rule_matches[r] = 0;
        rule_actions[r] = 0;
        last_draw[r] = '0;
      end
      load_seed(32'h0000_0001);
      next_slot = 0;
      hold_count = 0;
      // These loops call nothing but clear, since the simulator (Verilator
      // 5.046) drops an assignment that a method call follows in a loop body.
      for (int b = 0; b < BUNDLES; b++) begin
        window_synchronized[b] = 0;
        window_expected[b] = '0;
        window_received[b] = '0;
        window_mark_valid[b] = 0;
        window_mark[b] = '0;
        window_mark_known[b] = 1;
        window_expected_known[b] = 0;
        window_short[b] = 0;
      end
      for (int b = 0; b < BUNDLES; b++) begin
        for (int k = 0; k < STAT_ROWS; k++) begin
          statistics[b][k].clear();
        end
      end
      verdicts.delete();
      releases.delete();
      status_exact = 1;
    endfunction

    // LFSR seed: each state bit is the seed bit XOR bit 31 of (i + 1) x 0x9E3779B9
    function void load_seed(logic [31:0] value);
      logic [31:0] seed;
      logic [31:0] scramble;
      seed = (value == 0) ? 32'h0000_0001 : value;
      for (int i = 0; i < LFSR_BITS; i++) begin
        scramble = 32'(i + 1) * 32'h9E37_79B9;
        lfsr[i] = seed[i % 32] ^ scramble[31];
      end
    endfunction

    function void advance_lfsr();
      logic [LFSR_STEP-1:0] fresh;
      logic [LFSR_BITS-1:0] next;
      for (int j = 0; j < LFSR_STEP; j++) begin
        fresh[j] = lfsr[488 - j] ^ lfsr[520 - j];
      end
      for (int i = 0; i < LFSR_BITS; i++) begin
        next[i] = (i < LFSR_STEP) ? fresh[LFSR_STEP - 1 - i] : lfsr[i - LFSR_STEP];
      end
      lfsr = next;
      for (int r = 0; r < RULES; r++) begin
        last_draw[r] = fresh[16 * r +: 16];
      end
    endfunction

    // Sequence arithmetic of a format
    function logic [23:0] wrap(logic [23:0] value, bit short_format);
      return short_format ? {12'h000, value[11:0]} : value;
    endfunction

    function logic [23:0] half_range(bit short_format);
      return short_format ? 24'd2048 : 24'h80_0000;
    endfunction

    // Framer byte, sampled at edge
    function void byte_in(int channel, logic [7:0] data, longint unsigned clock_edge);
      logic [7:0] value;
      if (!channel_enable[channel]) begin
        return;
      end
      if (line_state[channel] == LINE_HUNT) begin
        if (data == 8'h7E) begin
          open_line(channel);
        end
        return;
      end
      if (data == 8'h7E) begin
        if (line_state[channel] == LINE_FRAME) begin
          close_frame(channel, clock_edge, line_escape[channel]);
        end
        open_line(channel);
        return;
      end
      line_state[channel] = LINE_FRAME;
      if (data == 8'h7D && !line_escape[channel]) begin
        line_escape[channel] = 1;
        return;
      end
      value = line_escape[channel] ? (data ^ 8'h20) : data;
      line_escape[channel] = 0;
      if (line_count[channel] < 8) begin
        line_head[channel][line_count[channel]] = value;
      end
      if (line_count[channel] < 100000) begin
        line_count[channel]++;
      end
      line_crc16[channel] = crc16_update(line_crc16[channel], value);
      line_crc32[channel] = crc32_update(line_crc32[channel], value);
    endfunction

    function void open_line(int channel);
      line_state[channel] = LINE_IDLE;
      line_escape[channel] = 0;
      line_count[channel] = 0;
      line_crc16[channel] = 16'hFFFF;
      line_crc32[channel] = 32'hFFFF_FFFF;
    endfunction

    function void close_frame(int channel, longint unsigned clock_edge, bit aborted);
      descriptor_t frame;
      int fcs_length;
      int length;
      int position;
      bit fcs_good;
      bit multilink;
      logic [15:0] protocol;
      frame = '0;
      frame.channel = channel[7:0];
      frame.bundle = channel_bundle[channel];
      frame.short_format = channel_short[channel];
      fcs_length = channel_fcs32[channel] ? 4 : 2;
      length = line_count[channel] - fcs_length;
      frame.length = (length > 0) ? length[10:0] : 11'd0;
      fcs_good = channel_fcs32[channel] ? (line_crc32[channel] == 32'hDEBB_20E3) : (line_crc16[channel] == 16'hF0B8);
      multilink = 0;
      if (aborted) begin
        frame.status = STATUS_ABORT;
      end else if (!fcs_good) begin
        frame.status = STATUS_FCS_ERROR;
      end else if (length < 1 || length > MAX_FRAME_LENGTH) begin
        frame.status = STATUS_FORMAT_ERROR;
      end else begin
        // Address and control, then the protocol with PFC
        position = (line_head[channel][0] == 8'hFF) ? 2 : 0;
        protocol = 16'hFFFF;
        if (position < length && position < 8) begin
          if (line_head[channel][position][0]) begin
            protocol = {8'h00, line_head[channel][position]};
            position += 1;
          end else if (position + 1 < length) begin
            protocol = {line_head[channel][position], line_head[channel][position + 1]};
            position += 2;
          end
        end
        multilink = (protocol == 16'h003D);
        if (multilink && length - position < (channel_short[channel] ? 2 : 4)) begin
          frame.status = STATUS_FORMAT_ERROR;
        end else if (!channel_mapped[channel]) begin
          frame.status = STATUS_UNMAPPED;
        end else if (!multilink) begin
          frame.status = STATUS_NOT_MP;
        end else begin
          frame.status = STATUS_FRAGMENT;
          frame.begin_flag = line_head[channel][position][7];
          frame.end_flag = line_head[channel][position][6];
          if (channel_short[channel]) begin
            frame.sequence_number = {12'h000, line_head[channel][position][3:0], line_head[channel][position + 1]};
          end else begin
            frame.sequence_number = {line_head[channel][position + 1], line_head[channel][position + 2], line_head[channel][position + 3]};
          end
        end
      end
      frames_closed++;
      last_flag_edge = clock_edge;
      deliver(frame, channel_mapped[channel], clock_edge);
    endfunction

    // Injector, tracker and statistics for one closed frame
    function void deliver(descriptor_t frame, bit mapped, longint unsigned clock_edge);
      verdict_t word;
      word = '0;
      word.status = frame.status;
      word.channel = frame.channel;
      word.bundle = mapped ? frame.bundle : 6'd0;
      word.short_format = frame.short_format;
      case (frame.status)
        STATUS_FRAGMENT: begin
          word = injector(frame, clock_edge);
          tracker(frame, clock_edge);
          fragments_seen++;
        end
        STATUS_ABORT, STATUS_FCS_ERROR: begin
          word.action = ACTION_DISCARD;
          if (mapped) begin
            statistics[frame.bundle][STAT_FCS].add(clock_edge, 1);
          end
        end
        STATUS_FORMAT_ERROR: begin
          word.action = ACTION_DISCARD;
          if (mapped) begin
            statistics[frame.bundle][STAT_FORMAT].add(clock_edge, 1);
          end
        end
        STATUS_NOT_MP: begin
          word.action = ACTION_PASS;
          statistics[frame.bundle][STAT_FORMAT].add(clock_edge, 1);
        end
        default: begin
          word.action = ACTION_PASS;
        end
      endcase
      verdicts.push_back('{word: word, flag_edge: clock_edge});
    endfunction

    function verdict_t injector(descriptor_t frame, longint unsigned clock_edge);
      verdict_t word;
      int decided;
      logic [31:0] control;
      logic [15:0] nth;
      bit match;
      bit nth_passes;
      bit draw_passes;
      expected_release_t held;
      word = '0;
      word.status = STATUS_FRAGMENT;
      word.channel = frame.channel;
      word.bundle = frame.bundle;
      word.short_format = frame.short_format;
      word.begin_flag = frame.begin_flag;
      word.end_flag = frame.end_flag;
      word.sequence_number = frame.sequence_number;
      word.action = ACTION_PASS;
      advance_lfsr();
      decided = -1;
      for (int r = 0; r < RULES; r++) begin
        control = rule_register[r][RULE_CONTROL];
        if (!control[0]) begin
          continue;
        end
        match = 1;
        if (control[3] && frame.bundle != control[13:8]) begin
          match = 0;
        end
        if (control[4] && frame.channel != control[23:16]) begin
          match = 0;
        end
        if (control[5] && (frame.sequence_number < rule_register[r][RULE_SEQ_LOW][23:0] || frame.sequence_number > rule_register[r][RULE_SEQ_HIGH][23:0])) begin
          match = 0;
        end
        if (!match) begin
          continue;
        end
        rule_matches[r] = saturate(rule_matches[r] + 1);
        nth = rule_register[r][RULE_NTH][15:0];
        nth_passes = 1;
        if (nth > 1) begin
          nth_count[r] = (nth_count[r] >= int'(nth)) ? 1 : nth_count[r] + 1;
          nth_passes = (nth_count[r] == int'(nth));
        end
        draw_passes = !control[6] || (last_draw[r] < rule_register[r][RULE_RATE][15:0]);
        if (nth_passes && draw_passes && decided < 0) begin
          decided = r;
        end
      end
      if (!inject || decided < 0) begin
        return word;
      end
      control = rule_register[decided][RULE_CONTROL];
      word.rule_hit = 1;
      word.rule = decided[4:0];
      rule_actions[decided] = saturate(rule_actions[decided] + 1);
      case (control[2:1])
        2'd1: begin
          word.action = ACTION_DUPLICATE;
        end
        2'd2: begin
          if (hold_count < HOLD_DEPTH) begin
            word.action = ACTION_HOLD;
            word.slot = next_slot[8:0];
            next_slot = (next_slot + 1) % HOLD_DEPTH;
            hold_count++;
            held.word = word;
            held.word.release_flag = 1;
            held.word.action = ACTION_PASS;
            held.word.rule_hit = 0;
            held.word.rule = '0;
            held.flag_edge = clock_edge;
            held.delay = int'(rule_register[decided][RULE_DELAY][12:0]);
            held.verdict_edge = 0;
            held.due_first = clock_edge + ((held.delay > 0) ? longint'(held.delay - 1) * 64 : 0);
            held.due_last = clock_edge + 8 + longint'(held.delay) * 64;
            if (releases.size() > 0) begin
              held.due_first = (releases[$].due_first > held.due_first) ? releases[$].due_first : held.due_first;
              held.due_last = (releases[$].due_last > held.due_last) ? releases[$].due_last : held.due_last;
            end
            releases.push_back(held);
          end else begin
            word.action = ACTION_PASS;
            hold_overflow = saturate(hold_overflow + 1);
            irq_status[1] = 1;
          end
        end
        default: begin
          word.action = ACTION_DROP;
        end
      endcase
      return word;
    endfunction

    // Advance the window of bundle b by amount numbers, then past every received one
    function int move_window(int b, int amount);
      logic [63:0] received;
      int moved;
      received = window_received[b];
      received = (amount >= 64) ? 64'd0 : (received >> amount);
      moved = amount;
      while (received[0]) begin
        received = received >> 1;
        moved++;
      end
      window_received[b] = received;
      window_expected[b] = wrap(window_expected[b] + moved[23:0], window_short[b]);
      return moved;
    endfunction

    function void clear_mark_if_passed(int b, logic [23:0] old_expected, int moved);
      logic [23:0] offset;
      if (!window_mark_valid[b]) begin
        return;
      end
      offset = wrap(window_mark[b] - old_expected, window_short[b]);
      if (int'(offset) < moved) begin
        window_mark_valid[b] = 0;
      end
    endfunction

    function void tracker(descriptor_t frame, longint unsigned clock_edge);
      int b;
      logic [23:0] distance;
      logic [23:0] old_expected;
      logic [63:0] received;
      int d;
      int highest;
      int moved;
      int lost;
      int passed;
      int kind;
      b = frame.bundle;
      window_short[b] = frame.short_format;
      if (sweep_interval != 0) begin
        window_mark_known[b] = 0;
      end
      kind = CLASS_IN_ORDER;
      lost = 0;
      if (!window_synchronized[b]) begin
        window_synchronized[b] = 1;
        window_expected_known[b] = 1;
        window_expected[b] = wrap(frame.sequence_number + 24'd1, frame.short_format);
        window_received[b] = '0;
        window_mark_valid[b] = 0;
      end else begin
        old_expected = window_expected[b];
        distance = wrap(frame.sequence_number - old_expected, frame.short_format);
        received = window_received[b];
        highest = highest_one(received);
        if (distance >= half_range(frame.short_format)) begin
          kind = CLASS_LATE;
        end else if (distance == 0) begin
          if (highest > 0) begin
            kind = CLASS_REORDERED;
            statistics[b][STAT_DEPTH].add(clock_edge, longint'(highest));
          end
          moved = move_window(b, 1);
          clear_mark_if_passed(b, old_expected, moved);
        end else if (distance < 64) begin
          d = int'(distance);
          if (received[d]) begin
            kind = CLASS_DUPLICATE;
          end else begin
            if (highest > d) begin
              kind = CLASS_REORDERED;
              statistics[b][STAT_DEPTH].add(clock_edge, longint'(highest - d));
            end
            window_received[b][d] = 1'b1;
          end
        end else begin
          passed = int'(distance) - 63;
          if (passed >= 64) begin
            lost = passed - count_ones(received);
          end else begin
            lost = passed - count_ones(received & ((64'd1 << passed) - 64'd1));
          end
          window_received[b] = (passed >= 64) ? 64'd0 : (received >> passed);
          window_expected[b] = wrap(old_expected + passed[23:0], frame.short_format);
          window_received[b][63] = 1'b1;
          moved = passed + move_window(b, 0);
          clear_mark_if_passed(b, old_expected, moved);
        end
      end
      class_count[kind]++;
      statistics[b][STAT_FRAGMENTS + kind].add(clock_edge, 1);
      statistics[b][STAT_BYTES + kind].add(clock_edge, longint'(frame.length));
      if (lost > 0) begin
        statistics[b][STAT_LOSSES].add(clock_edge, longint'(lost));
        losses_counted += longint'(lost);
      end
    endfunction

    // One sweep visit of bundle b
    function void visit(int b, longint unsigned clock_edge);
      logic [23:0] offset;
      int holes;
      int moved;
      logic [23:0] old_expected;
      if (!window_synchronized[b]) begin
        return;
      end
      if (window_mark_valid[b]) begin
        old_expected = window_expected[b];
        offset = wrap(window_mark[b] - old_expected, window_short[b]);
        if (offset < 64) begin
          holes = int'(offset) - count_ones(window_received[b] & ((64'd1 << offset) - 64'd1));
          moved = move_window(b, int'(offset) + 1);
          if (holes > 0) begin
            statistics[b][STAT_TIMEOUTS].add(clock_edge, longint'(holes));
            timeouts_counted += longint'(holes);
          end
        end
        window_mark_valid[b] = 0;
      end
      if (window_received[b] != 0) begin
        window_mark_valid[b] = 1;
        window_mark[b] = wrap(window_expected[b] + 24'(highest_one(window_received[b])), window_short[b]);
      end
    endfunction

    // Traffic of bundle b stopped for at least two sweep visits: every hole
    // below the highest received number is timed out, whatever the phase.
    function void age(int b, longint unsigned clock_edge);
      visit(b, clock_edge);
      visit(b, clock_edge);
      window_mark_known[b] = 1;
    endfunction

    function void age_all(longint unsigned clock_edge);
      for (int b = 0; b < BUNDLES; b++) begin
        age(b, clock_edge);
      end
    endfunction

    function void restart(int b);
      window_synchronized[b] = 0;
      window_expected[b] = '0;
      window_expected_known[b] = 1;
      window_received[b] = '0;
      window_mark_valid[b] = 0;
      window_mark_known[b] = 1;
    endfunction

    // Complaint about verdicts that never came; they are dropped
    function string missing();
      string text;
      text = $sformatf("%0d verdicts missing, the first for channel %0d, status %0d, sequence %h, flag at %0d", verdicts.size(),
                       verdicts[0].word.channel, verdicts[0].word.status, verdicts[0].word.sequence_number, verdicts[0].flag_edge);
      verdicts.delete();
      return text;
    endfunction

    // The edge at which the hold verdict of a frame was offered
    function void hold_seen(longint unsigned flag_edge, longint unsigned offered);
      foreach (releases[i]) begin
        if (releases[i].flag_edge == flag_edge) begin
          releases[i].verdict_edge = offered;
        end
      end
    endfunction

    function void release_seen();
      if (hold_count > 0) begin
        hold_count--;
      end
    endfunction

    function void verdict_lost();
      verdict_overflow = saturate(verdict_overflow + 1);
      irq_status[0] = 1;
    endfunction

    function bit irq_level();
      return |(irq_status & irq_enable);
    endfunction

    // Address decode
    function bit is_rule_address(logic [13:0] address, output int r, output int k);
      r = int'((address - ADDRESS_RULE) >> 5);
      k = int'(address[4:2]);
      return address >= ADDRESS_RULE && address < ADDRESS_RULE + 14'(32 * RULES);
    endfunction

    function kml_counter counter_at(logic [13:0] byte_address);
      logic [13:0] address;
      int b;
      int k;
      address = {byte_address[13:2], 2'b00};
      if (address >= ADDRESS_FRAGMENTS && address < ADDRESS_DEPTH) begin
        b = int'(address[9:4]);
        k = int'(address[3:2]) + 4 * int'((address - ADDRESS_FRAGMENTS) >> 10);
        return statistics[b][k];
      end
      if (address >= ADDRESS_DEPTH && address < ADDRESS_WINDOW) begin
        return statistics[int'(address[7:2])][STAT_DEPTH];
      end
      return null;
    endfunction

    // Expected answer to a read in a quiet period. mask marks the bits that
    // are judged, and address bits 1:0 are ignored.
    function bit expected_read(logic [13:0] byte_address, output logic [31:0] value, output logic [31:0] mask);
      logic [13:0] address;
      int r;
      int k;
      int b;
      address = {byte_address[13:2], 2'b00};
      value = '0;
      mask = 32'hFFFF_FFFF;
      if (is_rule_address(address, r, k)) begin
        case (k)
          RULE_MATCHES: value = rule_matches[r][31:0];
          RULE_ACTIONS: value = rule_actions[r][31:0];
          default: value = rule_register[r][k];
        endcase
        return 1;
      end
      if (address >= ADDRESS_CHANNEL && address < ADDRESS_RULE) begin
        k = int'(address[9:2]);
        value = {20'h00000, channel_short[k], channel_fcs32[k], channel_mapped[k], channel_enable[k], 2'b00, channel_bundle[k]};
        return 1;
      end
      if (address >= ADDRESS_WINDOW && address < ADDRESS_WINDOW + 14'h0100) begin
        b = int'(address[7:2]);
        value = {6'h00, window_mark_valid[b], window_synchronized[b], window_expected[b]};
        if (!window_synchronized[b] && !window_expected_known[b]) begin
          mask[23:0] = '0;
        end
        if (!window_mark_known[b]) begin
          mask[25] = 0;
        end
        return 1;
      end
      case (address)
        ADDRESS_ID: value = ID_VALUE;
        ADDRESS_CONFIG: value = {8'h00, 8'd255, 8'd63, 3'b000, 5'(RULES)};
        ADDRESS_CONTROL: value = {31'h0, inject};
        ADDRESS_STATUS: begin
          value = {16'h0000, 5'd0, 10'(hold_count), 1'b1};
          if (!status_exact) begin
            mask[15:1] = '0;
          end
        end
        ADDRESS_IRQ_STATUS: value = {30'h0, irq_status};
        ADDRESS_IRQ_ENABLE: value = {30'h0, irq_enable};
        ADDRESS_VERDICT_OVERFLOW: value = verdict_overflow[31:0];
        ADDRESS_HOLD_OVERFLOW: value = hold_overflow[31:0];
        ADDRESS_SWEEP_INTERVAL: value = {16'h0000, sweep_interval};
        ADDRESS_LFSR_SEED: value = lfsr_seed;
        ADDRESS_BUNDLE_COMMAND: value = '0;
        default: return 0;
      endcase
      return 1;
    endfunction

    // Judge a read answer. Updates with a flag edge below certain_edge must
    // be in a counter value. Returns an empty string or the complaint.
    function string check_read(logic [13:0] byte_address, logic [31:0] data, logic [1:0] response, longint unsigned certain_edge);
      logic [13:0] address;
      logic [31:0] value;
      logic [31:0] mask;
      kml_counter counter;
      bit listed;
      int r;
      int k;
      string expected;
      address = {byte_address[13:2], 2'b00};
      counter = counter_at(address);
      if (counter != null) begin
        if (response != 2'b00) begin
          return $sformatf("read of 0x%04h answered %0d, expected OKAY", byte_address, response);
        end
        expected = counter.describe();
        if (!counter.read(certain_edge, 1, longint'(data), 0)) begin
          return $sformatf("read of 0x%04h gave %0d, expected %s", byte_address, data, expected);
        end
        return "";
      end
      listed = expected_read(address, value, mask);
      if (!listed) begin
        if (response != 2'b10) begin
          return $sformatf("read of unlisted 0x%04h answered %0d, expected SLVERR", byte_address, response);
        end
        return "";
      end
      if (response != 2'b00) begin
        return $sformatf("read of 0x%04h answered %0d, expected OKAY", byte_address, response);
      end
      if ((data & mask) != (value & mask)) begin
        return $sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", byte_address, data, value, mask);
      end
      // Clear on read
      if (is_rule_address(address, r, k)) begin
        if (k == RULE_MATCHES) begin
          rule_matches[r] = 0;
        end
        if (k == RULE_ACTIONS) begin
          rule_actions[r] = 0;
        end
      end
      if (address == ADDRESS_VERDICT_OVERFLOW) begin
        verdict_overflow = 0;
      end
      if (address == ADDRESS_HOLD_OVERFLOW) begin
        hold_overflow = 0;
      end
      return "";
    endfunction

    // A read whose answer was lost. The access may have been made inside
    // the core, so a counter may have been cleared.
    function void lost_read(logic [13:0] address, longint unsigned certain_edge);
      kml_counter counter;
      counter = counter_at(address);
      if (counter != null) begin
        void'(counter.read(certain_edge, 0, 0, 1));
      end
    endfunction

    // Expected response of a write, applied to the model
    function logic [1:0] write(logic [13:0] byte_address, logic [31:0] data);
      logic [13:0] address;
      int r;
      int k;
      int c;
      address = {byte_address[13:2], 2'b00};
      if (is_rule_address(address, r, k)) begin
        case (k)
          RULE_CONTROL: begin
            rule_register[r][k] = data & RULE_CONTROL_MASK;
            nth_count[r] = 0;
          end
          RULE_SEQ_LOW, RULE_SEQ_HIGH: begin
            rule_register[r][k] = data & 32'h00FF_FFFF;
            nth_count[r] = 0;
          end
          RULE_NTH: begin
            rule_register[r][k] = data & 32'h0000_FFFF;
            nth_count[r] = 0;
          end
          RULE_RATE: rule_register[r][k] = data & 32'h0000_FFFF;
          RULE_DELAY: rule_register[r][k] = data & 32'h0000_1FFF;
          default: return 2'b10;
        endcase
        return 2'b00;
      end
      if (address >= ADDRESS_CHANNEL && address < ADDRESS_RULE) begin
        c = int'(address[9:2]);
        if (!data[8] || !channel_enable[c]) begin
          line_state[c] = LINE_HUNT;
          line_escape[c] = 0;
          line_count[c] = 0;
        end
        channel_bundle[c] = data[5:0];
        channel_enable[c] = data[8];
        channel_mapped[c] = data[9];
        channel_fcs32[c] = data[10];
        channel_short[c] = data[11];
        return 2'b00;
      end
      case (address)
        ADDRESS_CONTROL: inject = data[0];
        ADDRESS_IRQ_STATUS: irq_status = irq_status & ~data[1:0];
        ADDRESS_IRQ_ENABLE: irq_enable = data[1:0];
        ADDRESS_SWEEP_INTERVAL: sweep_interval = data[15:0];
        ADDRESS_LFSR_SEED: begin
          lfsr_seed = data;
          load_seed(data);
        end
        ADDRESS_BUNDLE_COMMAND: begin
          if (data[8]) begin
            restart(int'(data[5:0]));
          end
        end
        default: return 2'b10;
      endcase
      return 2'b00;
    endfunction

  endclass

endpackage

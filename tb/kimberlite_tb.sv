`timescale 1ns/1ps

// Self-checking top-level testbench of Kimberlite-MLM
module kimberlite_tb;

  import kml_model_pkg::*;
  import kml_stimulus_pkg::*;

  // Limits that the bench itself judges. The interface's 6 cycles count to
  // the edge that registers vd_valid; the buffer manager takes the word one
  // edge later, which is the count that the bench prints and judges.
  localparam int VERDICT_LATENCY = 7;
  localparam int MAX_FLAG_TO_VERDICT = 8;
  localparam int VERDICT_BUDGET = 16;
  localparam int RELEASE_SLACK = 32;
  localparam int AXI_TIMEOUT = 4000;

  // Ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic fr_valid = 1'b0;
  logic [7:0] fr_chan = '0;
  logic [7:0] fr_data = '0;
  logic vd_valid;
  logic [63:0] vd_data;
  logic vd_ready = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  kimberlite dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .fr_valid(fr_valid),
    .fr_chan(fr_chan),
    .fr_data(fr_data),
    .vd_valid(vd_valid),
    .vd_data(vd_data),
    .vd_ready(vd_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 12.0;
  int seed = 1;
  int watchdog_cycles = 300000;
  longint unsigned trace_from = 1;
  longint unsigned trace_to = 0;

  kml_model model;
  kml_random random;
  bit set_up = 1'b0;

  // Bench state
  longint unsigned cycle = 0;

  int core_reset_request = 0;
  int core_reset_left = 0;
  int axi_reset_request = 0;
  int axi_reset_left = 0;
  longint unsigned core_fall_edge = 0;
  longint unsigned core_rise_edge = 0;
  longint unsigned axi_fall_edge = 0;
  longint unsigned axi_rise_edge = 0;
  int axi_low_rises = 0;
  bit core_down = 1'b1;
  bit judging = 1'b0;

  // Reset timing at the ports. The registers behind a pin take their reset
  // at the third rising edge of their clock after it falls and leave it at
  // the third after it rises, so the two edges after a fall still transfer.
  bit strict_core_fall = 1'b0;
  int strict_core_words = 0;
  bit axi_reset_aligned = 1'b0;
  int axi_high_rises = 1000;
  longint unsigned first_accept_edge = 0;

  // Verdicts that may still appear after a core reset, in order
  expected_verdict_t optional_verdicts[$];
  longint unsigned optional_until = 0;

  typedef enum int {FRAMER_QUIET, FRAMER_ROUND, FRAMER_SEQUENCE} framer_mode_t;
  typedef struct {
    logic [7:0] channel;
    logic [7:0] data;
  } line_byte_t;

  framer_mode_t framer_mode = FRAMER_QUIET;
  logic [7:0] line_queue [CHANNELS][$];
  line_byte_t sequence_queue[$];
  int round_pointer = 0;
  int round_size = CHANNELS;
  bit generate_traffic [CHANNELS] = '{default: 1'b0};
  bit aligned_pending = 1'b0;
  logic [7:0] aligned_lines [CHANNELS][$];
  longint unsigned aligned_start_edge = 0;
  longint unsigned bytes_sent = 0;

  int aligned_length = 0;
  int line_bytes = 0;

  bit ready_random = 1'b0;
  int ready_low_ticks = 0;
  int ready_low_count = 0;
  int ready_high_run = 0;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [63:0] last_word = '0;
  longint unsigned offer_edge = 0;
  bit offer_clean = 1'b0;
  int losses_allowed = 0;
  int losses_seen = 0;
  longint unsigned verdicts_taken = 0;
  longint unsigned releases_taken = 0;
  longint unsigned last_release_edge = 0;
  longint unsigned last_verdict_edge = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int latency_samples = 0;
  kml_random ready_source;

  // Words kept for tests that study the stream
  bit record_verdicts = 1'b0;
  verdict_t recorded[$];
  longint unsigned release_edges[$];
  expected_release_t release_holds[$];

  axi_access axi_queue[$];
  axi_access write_access = null;
  axi_access read_access = null;
  bit shake_aw = 1'b0;
  bit shake_w = 1'b0;
  bit shake_b = 1'b0;
  bit shake_ar = 1'b0;
  bit shake_r = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic [1:0] seen_rresp = '0;
  logic [31:0] seen_rdata = '0;
  bit last_bvalid = 1'b0;
  bit last_bready = 1'b0;
  bit last_rvalid = 1'b0;
  bit last_rready = 1'b0;
  logic [1:0] last_bresp = '0;
  logic [33:0] last_r = '0;

  // Errors
  kml_report report = new();

  function automatic void fail(string text);
    report.fail(text, cycle, $realtime);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Clocks: aclk rises on every other rising edge of clk
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Every input changes and every output is sampled at the falling edge of
  // clk, half a period away from both clocks' rising edges.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    tick();
  end

  //--------------------------------------------------------------------
  // Resets

  function automatic void drive_resets(longint unsigned clock_edge);
    if (core_reset_request > 0) begin
      if (rst_n) begin
        core_fall_edge = clock_edge;
        core_down = 1'b1;
        on_core_reset(clock_edge);
      end
      rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end else if (!rst_n && core_reset_left == 0) begin
      rst_n = 1'b1;
      core_rise_edge = clock_edge;
    end
    if (!rst_n) begin
      core_reset_left--;
    end

    if (axi_reset_request > 0 && !(axi_reset_aligned && aclk == 1'b1)) begin
      if (aresetn) begin
        axi_fall_edge = clock_edge;
        axi_low_rises = 0;
      end
      aresetn = 1'b0;
      axi_reset_left = axi_reset_request;
      axi_reset_request = 0;
    end else if (!aresetn && axi_reset_left == 0 && axi_reset_request == 0) begin
      aresetn = 1'b1;
      axi_rise_edge = clock_edge;
      axi_high_rises = 0;
    end
    if (!aresetn && aclk == 1'b0) begin
      axi_reset_left--;
      axi_low_rises++;
    end
    if (aresetn && aclk == 1'b0 && axi_high_rises < 1000) begin
      axi_high_rises++;
    end
  endfunction

  // A core reset loses every frame, verdict and held fragment in flight.
  // The framer goes on sending.
  function automatic void on_core_reset(longint unsigned clock_edge);
    foreach (model.verdicts[i]) begin
      optional_verdicts.push_back(model.verdicts[i]);
    end
    optional_until = clock_edge + 3;
    note($sformatf("core reset with %0d verdicts and %0d releases outstanding", model.verdicts.size(), model.releases.size()));
    model.reset();
  endfunction

  //--------------------------------------------------------------------
  // Framer stream

  function automatic void drive_framer(longint unsigned clock_edge);
    int channel;
    logic [7:0] data;
    fr_valid = 1'b0;
    if (framer_mode == FRAMER_ROUND) begin
      if (round_pointer == 0 && aligned_pending) begin
        for (int c = 0; c < CHANNELS; c++) begin
          foreach (aligned_lines[c][i]) begin
            line_queue[c].push_back(aligned_lines[c][i]);
            line_bytes++;
          end
          aligned_lines[c].delete();
        end
        aligned_pending = 1'b0;
        aligned_start_edge = clock_edge;
      end
      channel = round_pointer;
      round_pointer = (round_pointer + 1) % round_size;
      if (line_queue[channel].size() == 0 && generate_traffic[channel]) begin
        refill(channel);
      end
      data = 8'h7E;
      if (line_queue[channel].size() > 0) begin
        data = line_queue[channel].pop_front();
        line_bytes--;
      end
      fr_valid = 1'b1;
      fr_chan = channel[7:0];
      fr_data = data;
    end else if (framer_mode == FRAMER_SEQUENCE && sequence_queue.size() > 0) begin
      line_byte_t next;
      next = sequence_queue.pop_front();
      fr_valid = 1'b1;
      fr_chan = next.channel;
      fr_data = next.data;
    end
    if (fr_valid) begin
      bytes_sent++;
      model.byte_in(int'(fr_chan), fr_data, clock_edge);
    end
  endfunction

  //--------------------------------------------------------------------
  // Verdict link

  function automatic bit choose_ready();
    if (ready_low_ticks > 0) begin
      ready_low_ticks--;
      return 1'b0;
    end
    if (ready_random && ready_low_count < VERDICT_BUDGET - 4 && ready_source.chance(3)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void watch_verdicts(longint unsigned clock_edge);
    bit valid;
    logic [63:0] word;
    vd_ready = choose_ready();
    valid = vd_valid;
    word = vd_data;
    if (!judging) begin
      last_valid = 1'b0;
      return;
    end
    if (strict_core_fall && !rst_n && clock_edge <= core_fall_edge + 2) begin
      if (valid !== 1'b1 || !vd_ready || optional_verdicts.size() == 0 || word != optional_verdicts[0].word) begin
        fail($sformatf("verdict link at edge %0d after rst_n fell: valid %b data %h, expected %s", clock_edge - core_fall_edge + 1,
                       valid, word, (optional_verdicts.size() > 0) ? show(optional_verdicts[0].word) : "a verdict"));
      end else begin
        strict_core_words++;
      end
    end
    if (core_held(clock_edge)) begin
      if (valid !== 1'b0) begin
        fail("vd_valid is not low during a core reset or the initialization pass");
      end
      last_valid = 1'b0;
      ready_low_count = 0;
      return;
    end
    if ($isunknown(valid) || (valid && $isunknown(word))) begin
      fail($sformatf("verdict link unknown: vd_valid %b vd_data %h", valid, word));
      return;
    end
    if (last_valid && !last_ready && (!valid || word != last_word)) begin
      fail($sformatf("verdict link changed while held: was %h, now valid %b data %h", last_word, valid, word));
    end
    if (valid && (!last_valid || last_ready)) begin
      offer_edge = clock_edge;
      offer_clean = (ready_low_count == 0) && (clock_edge > last_release_edge + 3);
    end
    if (!valid) begin
      ready_low_count = 0;
    end else if (!vd_ready) begin
      ready_low_count++;
    end
    if (valid && vd_ready) begin
      take_word(word, clock_edge);
    end
    last_valid = valid;
    last_ready = vd_ready;
    last_word = word;
    watch_releases(clock_edge, valid);
  endfunction

  function automatic bit core_held(longint unsigned clock_edge);
    if (core_fall_edge == 0 || clock_edge < core_fall_edge + 3) begin
      return 1'b0;
    end
    return !rst_n || clock_edge <= core_rise_edge + 250;
  endfunction

  function automatic string show(logic [63:0] word);
    verdict_t v;
    v = word;
    return $sformatf("%h (rel %0d act %0d st %0d hit %0d rule %0d slot %0d ch %0d bun %0d sh %0d B%0d E%0d seq %h)", word,
                     v.release_flag, v.action, v.status, v.rule_hit, v.rule, v.slot, v.channel, v.bundle, v.short_format,
                     v.begin_flag, v.end_flag, v.sequence_number);
  endfunction

  function automatic void take_word(logic [63:0] word, longint unsigned clock_edge);
    expected_verdict_t head;
    expected_release_t held;
    int latency;
    verdict_t seen;
    seen = word;
    if (seen.release_flag) begin
      releases_taken++;
      last_release_edge = clock_edge;
      if (model.releases.size() == 0) begin
        if (clock_edge >= optional_until) begin
          fail($sformatf("release with none expected: %s", show(word)));
        end
        return;
      end
      held = model.releases.pop_front();
      model.release_seen();
      release_edges.push_back(offer_edge);
      release_holds.push_back(held);
      if (word != held.word) begin
        fail($sformatf("release mismatch: expected %s, seen %s", show(held.word), show(word)));
      end
      if (clock_edge <= held.due_first) begin
        fail($sformatf("release of slot %0d after %0d cycles, before its delay of %0d ticks or that of a hold ahead of it", held.word.slot,
                       clock_edge - held.flag_edge, held.delay));
      end
      if (losses_allowed == 0 && model.verdicts.size() > 0 && model.verdicts[0].flag_edge <= held.flag_edge) begin
        fail($sformatf("release of slot %0d ahead of its hold verdict", held.word.slot));
      end
      if (held.verdict_edge != 0 && offer_edge < held.verdict_edge + 4) begin
        fail($sformatf("release of slot %0d %0d cycles after its hold verdict, 4 at the earliest", held.word.slot,
                       offer_edge - held.verdict_edge));
      end
      if (record_verdicts) begin
        recorded.push_back(seen);
      end
      return;
    end
    while (optional_verdicts.size() > 0) begin
      head = optional_verdicts.pop_front();
      if (clock_edge < optional_until && head.word == word) begin
        return;
      end
    end
    forever begin
      if (model.verdicts.size() == 0) begin
        fail($sformatf("verdict with none expected: %s", show(word)));
        return;
      end
      head = model.verdicts.pop_front();
      if (head.word == word) begin
        break;
      end
      if (losses_allowed > 0) begin
        losses_allowed--;
        losses_seen++;
        model.verdict_lost();
        note($sformatf("verdict lost to a full queue: %s", show(head.word)));
        continue;
      end
      fail($sformatf("verdict mismatch: expected %s (flag at %0d), seen %s", show(head.word), head.flag_edge, show(word)));
      return;
    end
    verdicts_taken++;
    last_verdict_edge = clock_edge;
    if (seen.action == ACTION_HOLD) begin
      model.hold_seen(head.flag_edge, offer_edge);
    end
    if (record_verdicts) begin
      recorded.push_back(seen);
    end
    latency = int'(offer_edge - head.flag_edge);
    if (offer_clean && ready_high_run >= 24) begin
      latency_samples++;
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
    end
    if (offer_clean && ready_high_run >= 24 && (latency != VERDICT_LATENCY || latency > MAX_FLAG_TO_VERDICT)) begin
      fail($sformatf("uncontended verdict taken %0d cycles after its flag, expected %0d: %s", latency, VERDICT_LATENCY, show(word)));
    end
  endfunction

  // A release that is due must go out the first time the link is free
  function automatic void watch_releases(longint unsigned clock_edge, bit valid);
    longint unsigned due;
    if (vd_ready) begin
      ready_high_run++;
    end else begin
      ready_high_run = 0;
    end
    if (model.releases.size() == 0) begin
      return;
    end
    due = model.releases[0].due_last + RELEASE_SLACK;
    if (clock_edge > due && !valid) begin
      fail($sformatf("release of slot %0d overdue: held at %0d with delay %0d, link idle at %0d", model.releases[0].word.slot,
                     model.releases[0].flag_edge, model.releases[0].delay, clock_edge));
      void'(model.releases.pop_front());
      model.release_seen();
    end
  endfunction

  //--------------------------------------------------------------------
  // AXI4-Lite master

  // Before an aclk rising edge: the handshakes that it will make
  function automatic void axi_before_rise(longint unsigned clock_edge);
    bit writing;
    bit reading;
    shake_aw = s_axi_awvalid && s_axi_awready;
    shake_w = s_axi_wvalid && s_axi_wready;
    shake_b = s_axi_bvalid && s_axi_bready;
    shake_ar = s_axi_arvalid && s_axi_arready;
    shake_r = s_axi_rvalid && s_axi_rready;
    seen_bresp = s_axi_bresp;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
    if (!judging) begin
      return;
    end
    if (axi_held()) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0
          || irq !== 1'b0) begin
        fail($sformatf("AXI outputs not low in an AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end
    end
    if (core_held(clock_edge) && clock_edge >= core_fall_edge + 8) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail("the AXI slave accepts a transfer while the core is in reset or initialization");
      end
    end
    if (shake_aw || shake_w || shake_ar) begin
      if (axi_high_rises <= 3) begin
        fail($sformatf("AXI transfer accepted at aclk edge %0d after aresetn rose, before the slave leaves reset at the third",
                       axi_high_rises));
      end
      if (clock_edge > core_rise_edge && clock_edge <= core_rise_edge + 2 + 255) begin
        fail($sformatf("AXI transfer accepted at edge %0d after rst_n rose, inside the initialization pass that follows the third",
                       clock_edge - core_rise_edge + 1));
      end
      if (first_accept_edge < core_rise_edge) begin
        first_accept_edge = clock_edge;
      end
    end
    if (aresetn && clock_edge > axi_rise_edge + 8) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq})) begin
        fail("AXI control output unknown");
      end
      writing = (write_access != null);
      reading = (read_access != null);
      if (s_axi_bvalid && !writing) begin
        fail("write response with no write outstanding");
      end
      if (s_axi_rvalid && !reading) begin
        fail("read response with no read outstanding");
      end
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp)) begin
        fail("write response withdrawn or changed before it was taken");
      end
      if (last_rvalid && !last_rready && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != last_r)) begin
        fail("read response withdrawn or changed before it was taken");
      end
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_r = {s_axi_rresp, s_axi_rdata};
  endfunction

  // The synchronizer takes the pin at two rises, and the slave's registers
  // clear at the third
  function automatic bit axi_held();
    return !aresetn && axi_low_rises >= 4;
  endfunction

  // After an aclk rising edge: finish the handshakes that it made, drive the next
  function automatic void axi_after_rise(longint unsigned clock_edge);
    longint unsigned rise;
    bit writing;
    bit reading;
    rise = clock_edge - 1;
    if (!aresetn && axi_low_rises >= 3) begin
      if (write_access != null) begin
        write_access.lost = 1;
        write_access.done = 1;
        write_access = null;
      end
      if (read_access != null) begin
        read_access.lost = 1;
        read_access.done = 1;
        read_access = null;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      shake_aw = 0;
      shake_w = 0;
      shake_b = 0;
      shake_ar = 0;
      shake_r = 0;
      last_bvalid = 0;
      last_rvalid = 0;
      return;
    end
    if (write_access != null) begin
      if (shake_aw) begin
        write_access.address_sent = 1;
      end
      if (shake_w) begin
        write_access.data_sent = 1;
      end
      if ((shake_aw || shake_w) && write_access.address_sent && write_access.data_sent) begin
        write_access.request_edge = rise;
      end
      if (shake_b) begin
        write_access.response = seen_bresp;
        write_access.answer_edge = rise;
        write_access.done = 1;
        write_access = null;
      end
    end
    if (read_access != null) begin
      if (shake_ar) begin
        read_access.address_sent = 1;
        read_access.request_edge = rise;
      end
      if (shake_r) begin
        read_access.response = seen_rresp;
        read_access.read_data = seen_rdata;
        read_access.answer_edge = rise;
        read_access.done = 1;
        read_access = null;
      end
    end
    shake_aw = 0;
    shake_w = 0;
    shake_b = 0;
    shake_ar = 0;
    shake_r = 0;
    writing = (write_access != null);
    reading = (read_access != null);

    if (writing && cycle > write_access.limit) begin
      fail($sformatf("AXI write of 0x%04h did not complete", write_access.address));
      write_access.lost = 1;
      write_access.done = 1;
      write_access = null;
    end
    if (reading && cycle > read_access.limit) begin
      fail($sformatf("AXI read of 0x%04h did not complete", read_access.address));
      read_access.lost = 1;
      read_access.done = 1;
      read_access = null;
    end

    while (aresetn && axi_queue.size() > 0) begin
      if (axi_queue[0].write && (write_access == null)) begin
        write_access = axi_queue.pop_front();
        write_access.started = 1;
        write_access.start_edge = clock_edge;
      end else if (!axi_queue[0].write && (read_access == null)) begin
        read_access = axi_queue.pop_front();
        read_access.started = 1;
        read_access.start_edge = clock_edge;
      end else begin
        break;
      end
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (write_access != null) begin
      s_axi_awaddr = write_access.address;
      s_axi_wdata = write_access.data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = !write_access.address_sent && write_access.address_wait == 0;
      s_axi_wvalid = !write_access.data_sent && write_access.data_wait == 0;
      if (write_access.address_wait > 0) begin
        write_access.address_wait--;
      end
      if (write_access.data_wait > 0) begin
        write_access.data_wait--;
      end
      if (write_access.hold_answer && aresetn) begin
        s_axi_bready = 1'b0;
      end else if (s_axi_bvalid && write_access.answer_wait > 0) begin
        write_access.answer_wait--;
      end else begin
        s_axi_bready = write_access.answer_wait == 0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (read_access != null) begin
      s_axi_araddr = read_access.address;
      s_axi_arvalid = !read_access.address_sent && read_access.address_wait == 0;
      if (read_access.address_wait > 0) begin
        read_access.address_wait--;
      end
      if (read_access.hold_answer && aresetn) begin
        s_axi_rready = 1'b0;
      end else if (s_axi_rvalid && read_access.answer_wait > 0) begin
        read_access.answer_wait--;
      end else begin
        s_axi_rready = read_access.answer_wait == 0;
      end
    end
  endfunction

  //--------------------------------------------------------------------
  // The tick

  function automatic void tick();
    longint unsigned clock_edge;
    clock_edge = cycle + 1;

    // Pin trace for debugging, with +trace_from=N +trace_to=M
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("TRACE %0d aclk %b rst %b/%b fr %b %h %h vd %b %b %h aw %b%b w %b%b b %b%b %0d ar %b%b %h r %b%b %h %0d irq %b", cycle, aclk,
               rst_n, aresetn, fr_valid, fr_chan, fr_data, vd_valid, vd_ready, vd_data, s_axi_awvalid, s_axi_awready, s_axi_wvalid,
               s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid,
               s_axi_rready, s_axi_rdata, s_axi_rresp, irq);
    end
    drive_resets(clock_edge);
    watch_verdicts(clock_edge);
    drive_framer(clock_edge);
    if (aclk == 1'b0) begin
      axi_before_rise(clock_edge);
    end else begin
      axi_after_rise(clock_edge);
    end
    if (judging && aresetn && clock_edge > axi_rise_edge + 8 && $isunknown(irq)) begin
      fail("irq unknown");
    end
    if (cycle > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end
  endfunction

  //--------------------------------------------------------------------
  // Generated traffic

  // Sender state per bundle for the generated traffic
  logic [23:0] next_sequence [BUNDLES];
  logic [23:0] recent_sequence [BUNDLES];
  int packet_left [BUNDLES];

  function automatic logic [23:0] format_wrap(int channel, logic [23:0] value);
    return model.channel_short[channel] ? {12'h000, value[11:0]} : value;
  endfunction

  // Next frame of a channel in the generated traffic: mostly fragments in
  // their bundle's order, with the usual faults in small numbers
  function automatic void refill(int channel);
    kml_frame frame;
    byte_queue_t line;
    int b;
    int pick;
    int length;
    logic [23:0] sequence_number;
    b = int'(model.channel_bundle[channel]);
    frame = new();
    frame.fcs32 = model.channel_fcs32[channel];
    frame.short_format = model.channel_short[channel];
    frame.compress_address = random.chance(30);
    frame.compress_protocol = random.chance(40);
    length = random.range(4, 56);
    for (int i = 0; i < length; i++) begin
      frame.payload.push_back(random.next() & 8'hFF);
    end
    pick = random.range(0, 999);
    if (!model.channel_mapped[channel] && pick < 500 || pick < 20) begin
      frame.multilink = 0;
      case (random.range(0, 3))
        0: frame.protocol = 16'h0021;
        1: frame.protocol = 16'h0057;
        2: frame.protocol = 16'hC021;
        default: frame.protocol = 16'h8021;
      endcase
    end else begin
      if (pick >= 20 && pick < 35) begin
        frame.corrupt_fcs = 1;
      end
      if (pick >= 35 && pick < 45) begin
        frame.abort_after = random.range(2, length);
      end
      pick = random.range(0, 999);
      if (pick < 8) begin
        sequence_number = next_sequence[b] + 24'(random.range(64, 400));
        next_sequence[b] = sequence_number + 24'd1;
      end else if (pick < 20) begin
        sequence_number = recent_sequence[b];
      end else if (pick < 26) begin
        sequence_number = next_sequence[b] - 24'(random.range(70, 1000));
      end else if (pick < 34) begin
        sequence_number = next_sequence[b] + 24'd1;
        next_sequence[b] = sequence_number + 24'd1;
      end else begin
        sequence_number = next_sequence[b];
        next_sequence[b] = sequence_number + 24'd1;
      end
      sequence_number = format_wrap(channel, sequence_number);
      next_sequence[b] = format_wrap(channel, next_sequence[b]);
      recent_sequence[b] = sequence_number;
      frame.sequence_number = sequence_number;
      if (packet_left[b] <= 0) begin
        packet_left[b] = random.range(1, 4);
        frame.begin_flag = 1;
      end else begin
        frame.begin_flag = 0;
      end
      packet_left[b]--;
      frame.end_flag = (packet_left[b] == 0);
    end
    line = frame.line();
    if (frame.abort_after >= 0) begin
      line.push_back(8'h7E);
    end
    if (random.chance(5)) begin
      line.push_back(8'h7E);
    end
    foreach (line[i]) begin
      line_queue[channel].push_back(line[i]);
      line_bytes++;
    end
  endfunction

  function automatic void start_senders();
    for (int b = 0; b < BUNDLES; b++) begin
      next_sequence[b] = 24'(random.next());
      recent_sequence[b] = next_sequence[b];
      packet_left[b] = 0;
    end
  endfunction

  function automatic void traffic(bit on, int first = 0, int last = CHANNELS - 1);
    for (int c = first; c <= last; c++) begin
      generate_traffic[c] = on;
    end
  endfunction

  //--------------------------------------------------------------------
  // Verdict of a run

  function automatic void finish_run();
    if (report.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, the first at %s", report.errors, report.first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  //--------------------------------------------------------------------
  // Register access. Verilator copies a task or function into every place
  // that calls it, so these stay small and the judging is left to class
  // methods, which it calls.

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic axi_access axi_submit(bit write, logic [13:0] address, logic [31:0] data);
    axi_access access;
    access = new(write, address, data);
    access.limit = cycle + AXI_TIMEOUT;
    axi_queue.push_back(access);
    return access;
  endfunction

  function automatic void axi_push(axi_access access);
    access.limit = cycle + AXI_TIMEOUT;
    axi_queue.push_back(access);
  endfunction

  task automatic axi_wait(axi_access access);
    while (!access.done) begin
      @(posedge clk);
    end
  endtask

  task automatic axi_run(axi_access access);
    access.limit = cycle + AXI_TIMEOUT;
    axi_queue.push_back(access);
    axi_wait(access);
  endtask

  function automatic void judge(axi_access access);
    string complaint;
    complaint = access.judge(model);
    if (complaint != "") begin
      fail(complaint);
    end
  endfunction

  function automatic longint unsigned certain_edge(axi_access access);
    return access.certain_edge();
  endfunction

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    axi_access access;
    access = axi_submit(1, address, data);
    axi_wait(access);
    judge(access);
  endtask

  task automatic check_register(logic [13:0] address);
    axi_access access;
    access = axi_submit(0, address, 0);
    axi_wait(access);
    judge(access);
  endtask

  // A read judged by the test itself
  task automatic read_raw(logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access access;
    access = axi_submit(0, address, 0);
    axi_wait(access);
    data = access.read_data;
    response = access.lost ? 2'b11 : access.response;
  endtask

  // Several accesses queued back to back, judged in order once all are done
  function automatic void submit_read(ref axi_access list[$], input logic [13:0] address);
    list.push_back(axi_submit(0, address, 0));
    list[list.size() - 1].limit = cycle + AXI_TIMEOUT * list.size();
  endfunction

  function automatic void submit_write(ref axi_access list[$], input logic [13:0] address, input logic [31:0] data);
    list.push_back(axi_submit(1, address, data));
    list[list.size() - 1].limit = cycle + AXI_TIMEOUT * list.size();
  endfunction

  task automatic axi_wait_all(axi_access list[$]);
    while (!list[list.size() - 1].done) begin
      @(posedge clk);
    end
  endtask

  function automatic void judge_all(axi_access list[$]);
    foreach (list[i]) begin
      judge(list[i]);
    end
  endfunction

  task automatic run_all(axi_access list[$]);
    axi_wait_all(list);
    judge_all(list);
  endtask

  task automatic channel_entry(int channel, int bundle, bit enable, bit mapped, bit fcs32, bit short_format);
    write_register(ADDRESS_CHANNEL + 14'(4 * channel),
                   {20'h00000, short_format, fcs32, mapped, enable, 2'b00, 6'(bundle)});
  endtask

  function automatic logic [13:0] rule_address(int rule, int offset);
    return ADDRESS_RULE + 14'(32 * rule + 4 * offset);
  endfunction

  // action: 0 drop, 1 duplicate, 2 delay
  function automatic void rule_writes(ref axi_access list[$], input int rule, input int action, input int bundle, input int channel,
                                      input int low, input int high, input int nth, input int rate, input int delay);
    logic [31:0] control;
    control = '0;
    control[0] = 1'b1;
    control[2:1] = action[1:0];
    if (bundle >= 0) begin
      control[3] = 1'b1;
      control[13:8] = bundle[5:0];
    end
    if (channel >= 0) begin
      control[4] = 1'b1;
      control[23:16] = channel[7:0];
    end
    if (low >= 0) begin
      control[5] = 1'b1;
      submit_write(list, rule_address(rule, RULE_SEQ_LOW), low);
      submit_write(list, rule_address(rule, RULE_SEQ_HIGH), high);
    end
    if (rate >= 0) begin
      control[6] = 1'b1;
      submit_write(list, rule_address(rule, RULE_RATE), rate);
    end
    submit_write(list, rule_address(rule, RULE_NTH), nth);
    submit_write(list, rule_address(rule, RULE_DELAY), delay);
    submit_write(list, rule_address(rule, RULE_CONTROL), control);
  endfunction

  task automatic rule_entry(int rule, int action, int bundle = -1, int channel = -1, int low = -1, int high = -1, int nth = 0,
                            int rate = -1, int delay = 0);
    axi_access list[$];
    rule_writes(list, rule, action, bundle, channel, low, high, nth, rate, delay);
    run_all(list);
  endtask

  task automatic rule_off(int rule);
    write_register(rule_address(rule, RULE_CONTROL), 0);
  endtask

  // Resets from the start: hold both, then wait for the initialization pass
  task automatic start_up();
    logic [31:0] data;
    core_reset_request = 8;
    axi_reset_request = 4;
    core_fall_edge = 1;
    cycles(12);
    judging = 1'b1;
    core_down = 1'b0;
    wait_ready();
  endtask

  // The first access after a core reset waits for the initialization pass
  task automatic wait_ready();
    logic [31:0] data;
    check_register(ADDRESS_STATUS);
  endtask

  task automatic core_reset(int length);
    core_reset_request = length;
    @(posedge clk);
    while (!rst_n) begin
      @(posedge clk);
    end
    core_down = 1'b0;
  endtask

  task automatic axi_reset(int length);
    axi_reset_request = length;
    @(posedge clk);
    while (!aresetn) begin
      @(posedge clk);
    end
  endtask

  // Stimulus
  function automatic void send_round(int channel, kml_frame frame);
    byte_queue_t line;
    line = frame.line();
    foreach (line[i]) begin
      line_queue[channel].push_back(line[i]);
      line_bytes++;
    end
  endfunction

  function automatic void send_sequence(int channel, kml_frame frame);
    byte_queue_t line;
    line = frame.line();
    send_bytes(channel, line);
  endfunction

  function automatic void send_bytes(int channel, byte_queue_t line);
    foreach (line[i]) begin
      sequence_queue.push_back('{channel: channel[7:0], data: line[i]});
    end
  endfunction

  function automatic void send_flag(int channel);
    sequence_queue.push_back('{channel: channel[7:0], data: 8'h7E});
  endfunction

  function automatic kml_frame fragment(int channel, logic [23:0] sequence_number, int payload_length, bit begin_flag = 1, bit end_flag = 1);
    kml_frame frame;
    frame = new();
    frame.short_format = model.channel_short[channel];
    frame.fcs32 = model.channel_fcs32[channel];
    frame.sequence_number = sequence_number;
    frame.begin_flag = begin_flag;
    frame.end_flag = end_flag;
    for (int i = 0; i < payload_length; i++) begin
      frame.payload.push_back(random.next() & 8'hFF);
    end
    return frame;
  endfunction

  // Lines of equal length for every channel that has one, so that the
  // closing flags meet in one round of the round-robin stream.
  function automatic void send_aligned(kml_frame frames[CHANNELS], bit present[CHANNELS]);
    byte_queue_t lines [CHANNELS];
    int longest;
    longest = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (present[c]) begin
        lines[c] = frames[c].line();
        longest = (lines[c].size() > longest) ? lines[c].size() : longest;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      aligned_lines[c].delete();
      if (present[c]) begin
        for (int i = lines[c].size(); i < longest; i++) begin
          aligned_lines[c].push_back(8'h7E);
        end
        foreach (lines[c][i]) begin
          aligned_lines[c].push_back(lines[c][i]);
        end
      end
    end
    aligned_length = longest;
    aligned_pending = 1'b1;
  endfunction

  task automatic wait_aligned();
    while (aligned_pending) begin
      @(posedge clk);
    end
  endtask

  // Wait until every queued byte is sent and every expected verdict seen
  task automatic drain(int limit = 3000);
    longint unsigned deadline;
    deadline = cycle + 200000;
    while ((sequence_queue.size() > 0 || aligned_pending || line_bytes > 0) && cycle < deadline) begin
      @(posedge clk);
    end
    deadline = cycle + limit;
    while (model.verdicts.size() > 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (model.verdicts.size() > 0) begin
      fail(model.missing());
    end
    cycles(24);
  endtask

  task automatic wait_releases(int limit = 20000);
    longint unsigned deadline;
    deadline = cycle + limit;
    while (model.releases.size() > 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (model.releases.size() > 0) begin
      fail($sformatf("%0d releases missing", model.releases.size()));
    end
  endtask

  // Every counter of a bundle, its depth and its window
  function automatic void bundle_reads(ref axi_access list[$], input int b);
    for (int k = 0; k < 4; k++) begin
      submit_read(list, ADDRESS_FRAGMENTS + 14'(16 * b + 4 * k));
      submit_read(list, ADDRESS_BYTES + 14'(16 * b + 4 * k));
      submit_read(list, ADDRESS_EVENTS + 14'(16 * b + 4 * k));
    end
    submit_read(list, ADDRESS_DEPTH + 14'(4 * b));
    submit_read(list, ADDRESS_WINDOW + 14'(4 * b));
  endfunction

  task automatic check_bundle(int b);
    axi_access list[$];
    bundle_reads(list, b);
    run_all(list);
  endtask

  task automatic check_all_bundles();
    for (int b = 0; b < BUNDLES; b++) begin
      check_bundle(b);
    end
  endtask

  task automatic check_rule_counters();
    axi_access list[$];
    for (int r = 0; r < RULES; r++) begin
      submit_read(list, rule_address(r, RULE_MATCHES));
      submit_read(list, rule_address(r, RULE_ACTIONS));
    end
    run_all(list);
  endtask

  task automatic check_globals();
    axi_access list[$];
    submit_read(list, ADDRESS_ID);
    submit_read(list, ADDRESS_CONFIG);
    submit_read(list, ADDRESS_CONTROL);
    submit_read(list, ADDRESS_STATUS);
    submit_read(list, ADDRESS_IRQ_STATUS);
    submit_read(list, ADDRESS_IRQ_ENABLE);
    submit_read(list, ADDRESS_VERDICT_OVERFLOW);
    submit_read(list, ADDRESS_HOLD_OVERFLOW);
    submit_read(list, ADDRESS_SWEEP_INTERVAL);
    submit_read(list, ADDRESS_LFSR_SEED);
    run_all(list);
  endtask

  // irq follows the enabled status bits within three aclk cycles
  task automatic check_irq();
    cycles(8);
    if (irq !== model.irq_level()) begin
      fail($sformatf("irq is %b, expected %b (status %b, enable %b)", irq, model.irq_level(), model.irq_status, model.irq_enable));
    end
  endtask

  //--------------------------------------------------------------------
  // End of a run


  task automatic end_run();
    drain();
    if (optional_verdicts.size() > 0 && cycle < optional_until) begin
      cycles(4);
    end
    foreach (model.releases[i]) begin
      if (model.releases[i].due_last + RELEASE_SLACK < cycle) begin
        fail($sformatf("release of slot %0d never came", model.releases[i].word.slot));
        break;
      end
    end
    if (losses_allowed > 0) begin
      fail($sformatf("%0d verdict losses expected but not seen", losses_allowed));
    end
    note($sformatf("%0d bytes, %0d frames, %0d fragments, %0d verdicts and %0d releases checked", bytes_sent, model.frames_closed,
                   model.fragments_seen, verdicts_taken, releases_taken));
    if (latency_samples > 0) begin
      note($sformatf("uncontended flag to verdict: %0d to %0d cycles over %0d verdicts", latency_min, latency_max, latency_samples));
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------
  // Tests

  `include "kimberlite_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    random = new(64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'd7);
    ready_source = new(64'(seed) + 64'd99);
    if (!(test_name inside {"workload", "idle", "resets", "deframer", "tracker", "window", "injector", "registers", "hold_wait"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    set_up = 1'b1;
  end

  // One process per test, so that each is compiled as a function of its own
  initial begin
    wait (set_up);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "idle") begin
      test_idle();
      end_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "deframer") begin
      test_deframer();
      end_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "tracker") begin
      test_tracker();
      end_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "window") begin
      test_window();
      end_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "injector") begin
      test_injector();
      end_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "registers") begin
      test_registers();
      end_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "hold_wait") begin
      test_hold_wait();
      end_run();
    end
  end

endmodule

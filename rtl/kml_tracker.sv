// Reorder tracker. Every slot (a descriptor, a sweep visit or a register
// access) reads its bundle's window from T0, T1 and T2, updates it in one
// cycle in kml_tracker_loop and writes it back, with the last three updates
// bypassed. The receive bitmap is a ring indexed by the low six sequence
// bits, so the update needs decoders, priority encoders and masks but no
// shifter. Classes and counts for the statistics are derived in the two
// stages after the loop.
module kml_tracker
  import kml_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic init_active,
  input  logic [7:0] init_row,
  input  logic desc_valid,
  input  descriptor_t desc,
  input  logic [15:0] sweep_interval,
  input  logic reg_request,
  input  logic reg_write,
  input  logic [13:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,
  output logic reg_error,
  output logic stat_valid,
  output logic [5:0] stat_bundle,
  output logic stat_fragment,
  output logic [1:0] stat_class,
  output logic [10:0] stat_length,
  output logic stat_event,
  output logic [1:0] stat_event_kind,
  output logic [23:0] stat_event_count,
  output logic stat_depth_valid,
  output logic [5:0] stat_depth
);

  // The loop works on slices of the window, each with its own bypass and
  // case selects
  localparam int SLICE_WIDTH = 8;
  localparam int SLICES = 96 / SLICE_WIDTH;

  // Window of one bundle, T0 in bits 31:0, T1 and T2 above
  typedef struct packed {
    logic [63:0] bitmap;
    logic [5:0] mark;
    logic mark_valid;
    logic synchronized;
    logic [23:0] expected;
  } window_t;

  typedef enum logic [2:0] {
    SLOT_FRAGMENT = 3'd0,
    SLOT_SWEEP = 3'd1,
    SLOT_INSPECT = 3'd2,
    SLOT_RESTART = 3'd3,
    SLOT_FCS = 3'd4,
    SLOT_FORMAT = 3'd5
  } slot_kind_t;

  // Thermometer decode in two levels of eight
  function automatic logic [63:0] at_or_above(input logic [5:0] position);
    logic [7:0] group_above;
    logic [7:0] group_equal;
    logic [7:0] low_at_or_above;
    logic [63:0] result;
    for (int k = 0; k < 8; k++) begin
      group_above[k] = 3'(k) > position[5:3];
      group_equal[k] = 3'(k) == position[5:3];
      low_at_or_above[k] = 3'(k) >= position[2:0];
    end
    for (int i = 0; i < 64; i++) begin
      result[i] = group_above[i / 8] | (group_equal[i / 8] & low_at_or_above[i % 8]);
    end
    return result;
  endfunction

  // Ring positions from first up to, not including, last
  function automatic logic [63:0] ring_range(input logic [5:0] first, input logic [5:0] last);
    logic [63:0] result;
    if (first <= last) begin
      result = at_or_above(first) & ~at_or_above(last);
    end else begin
      result = at_or_above(first) | ~at_or_above(last);
    end
    return result;
  endfunction

  // Ring positions from first up to and including last
  function automatic logic [63:0] ring_range_inclusive(input logic [5:0] first, input logic [5:0] last);
    logic [63:0] result;
    logic [63:0] beyond_last;
    beyond_last = at_or_above(last) << 1;
    if (first <= last) begin
      result = at_or_above(first) & ~beyond_last;
    end else begin
      result = at_or_above(first) | ~beyond_last;
    end
    return result;
  endfunction

  // Count tree, summed in pairs: ones in each group of eight, then the sum
  // of the groups
  function automatic logic [31:0] count_groups(input logic [63:0] value);
    logic [1:0] level1 [32];
    logic [2:0] level2 [16];
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      level1[i] = {1'b0, value[2 * i]} + {1'b0, value[2 * i + 1]};
    end
    for (int i = 0; i < 16; i++) begin
      level2[i] = {1'b0, level1[2 * i]} + {1'b0, level1[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      result[4 * i +: 4] = {1'b0, level2[2 * i]} + {1'b0, level2[2 * i + 1]};
    end
    return result;
  endfunction

  function automatic logic [6:0] sum_groups(input logic [31:0] counts);
    logic [4:0] level4 [4];
    logic [5:0] level5 [2];
    for (int i = 0; i < 4; i++) begin
      level4[i] = {1'b0, counts[8 * i +: 4]} + {1'b0, counts[8 * i + 4 +: 4]};
    end
    for (int i = 0; i < 2; i++) begin
      level5[i] = {1'b0, level4[2 * i]} + {1'b0, level4[2 * i + 1]};
    end
    return {1'b0, level5[0]} + {1'b0, level5[1]};
  endfunction

  function automatic logic touches_window(input slot_kind_t kind);
    return (kind == SLOT_FRAGMENT) | (kind == SLOT_SWEEP) | (kind == SLOT_INSPECT) | (kind == SLOT_RESTART);
  endfunction

  function automatic logic [23:0] sequence_wrap(input logic short_format, input logic [23:0] value);
    return short_format ? {12'd0, value[11:0]} : value;
  endfunction

  // Upper bits, above the six bits of a window position
  function automatic logic [17:0] high_wrap(input logic short_format, input logic [17:0] value);
    return short_format ? {12'd0, value[5:0]} : value;
  endfunction

  // ---------------------------------------------------------------------
  // Sweep timer

  logic sweep_running;
  logic [15:0] sweep_remaining;
  logic sweep_tick;
  logic sweep_pending;
  logic sweep_take;
  logic sweep_clock;
  logic [5:0] sweep_bundle;

  // Counts down from the interval and ticks on 1. A new interval takes effect
  // at the next tick.
  assign sweep_running = (sweep_interval != 16'd0) & ~init_active;
  assign sweep_tick = sweep_running & (sweep_remaining[15:1] == 15'd0);

  always_ff @(posedge clk) begin
    if (!reset_n || !sweep_running || sweep_tick) begin
      sweep_remaining <= sweep_interval;
    end else begin
      sweep_remaining <= sweep_remaining - 16'd1;
    end
  end

  // Tracker clock. Only the interval counter above runs on the free clock, and
  // the rest of the tracker sees edges while a slot is waiting or in flight.
  logic register_pending;
  logic register_immediate;
  logic read_valid;
  logic loop_valid;
  logic update_valid;
  logic history_valid;
  logic classify_valid;
  logic count_valid;
  logic tracker_active;
  logic tracker_clk;

  assign tracker_active = ~reset_n | desc_valid | reg_request | register_pending | register_immediate | sweep_tick
                          | sweep_pending | read_valid | loop_valid | update_valid | history_valid | classify_valid
                          | count_valid | stat_valid | reg_done;

  kml_clock_gate u_tracker_gate (
    .clk(clk),
    .enable(tracker_active),
    .test_enable(test_mode),
    .gated_clk(tracker_clk)
  );

  // A visit that finds the pending flag still set is merged with it
  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      sweep_pending <= 1'b0;
    end else if (sweep_tick) begin
      sweep_pending <= 1'b1;
    end else if (sweep_take) begin
      sweep_pending <= 1'b0;
    end
  end

  kml_clock_gate u_sweep_gate (
    .clk(tracker_clk),
    .enable(sweep_take | ~reset_n),
    .test_enable(test_mode),
    .gated_clk(sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (!reset_n) begin
      sweep_bundle <= '0;
    end else begin
      sweep_bundle <= sweep_bundle + 6'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Register requests

  logic register_accept;
  logic register_inspect;
  logic register_command;
  logic register_restart;
  logic register_needs_slot;
  logic register_take;
  logic register_immediate_error;

  assign register_accept = reg_request & ~init_active;
  assign register_inspect = ~reg_write & (reg_address[13:8] == 6'h1D);
  assign register_command = reg_address[13:2] == 12'h00A;
  assign register_restart = reg_write & register_command & reg_write_data[8];
  assign register_needs_slot = register_inspect | register_restart;

  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      register_pending <= 1'b0;
    end else if (register_accept & register_needs_slot) begin
      register_pending <= 1'b1;
    end else if (register_take) begin
      register_pending <= 1'b0;
    end
  end

  // Accesses that need no window are answered in the next cycle
  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      register_immediate <= 1'b0;
      register_immediate_error <= 1'b0;
    end else begin
      register_immediate <= register_accept & ~register_needs_slot;
      register_immediate_error <= register_accept & ~register_needs_slot & ~register_command;
    end
  end

  // ---------------------------------------------------------------------
  // Slot choice: descriptor, then register access, then sweep visit.
  // A sweep interval of 1 would otherwise hold a register access off for ever.

  logic slot_valid;
  slot_kind_t slot_kind;
  logic [5:0] slot_bundle;
  logic slot_short;
  logic slot_window;
  logic [63:0] short_format_table;

  always_comb begin
    slot_valid = 1'b0;
    slot_kind = SLOT_FRAGMENT;
    slot_bundle = desc.bundle;
    slot_short = desc.short_format;
    sweep_take = 1'b0;
    register_take = 1'b0;
    if (desc_valid && !init_active) begin
      case (desc.status)
        STATUS_FRAGMENT: begin
          slot_valid = 1'b1;
          slot_kind = SLOT_FRAGMENT;
        end
        STATUS_FCS_ERROR, STATUS_ABORT: begin
          slot_valid = desc.mapped;
          slot_kind = SLOT_FCS;
        end
        STATUS_FORMAT_ERROR, STATUS_NOT_MP: begin
          slot_valid = desc.mapped;
          slot_kind = SLOT_FORMAT;
        end
        default: begin
          slot_valid = 1'b0;
        end
      endcase
    end else if (register_pending) begin
      slot_valid = 1'b1;
      if (reg_write) begin
        slot_kind = SLOT_RESTART;
        slot_bundle = reg_write_data[5:0];
      end else begin
        slot_kind = SLOT_INSPECT;
        slot_bundle = reg_address[7:2];
      end
      register_take = 1'b1;
    end else if (sweep_pending) begin
      slot_valid = 1'b1;
      slot_kind = SLOT_SWEEP;
      slot_bundle = sweep_bundle;
      slot_short = short_format_table[sweep_bundle];
      sweep_take = 1'b1;
    end
  end

  assign slot_window = slot_valid & touches_window(slot_kind);

  // Sequence format of each bundle's last fragment, for the sweep's arithmetic
  logic format_clock;

  kml_clock_gate u_format_gate (
    .clk(tracker_clk),
    .enable(slot_valid & (slot_kind == SLOT_FRAGMENT)),
    .test_enable(test_mode),
    .gated_clk(format_clock)
  );

  always_ff @(posedge format_clock) begin
    for (int b = 0; b < 64; b++) begin
      if (slot_bundle == 6'(b)) begin
        short_format_table[b] <= slot_short;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Read stage: T0, T1 and T2 take the address at the edge that loads it

  slot_kind_t read_kind;
  logic [5:0] read_bundle;
  logic read_short;
  logic [23:0] read_sequence;
  logic [10:0] read_length;
  logic read_clock;
  logic read_window_slot;

  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_valid;
    end
  end

  kml_clock_gate u_read_gate (
    .clk(tracker_clk),
    .enable(slot_valid),
    .test_enable(test_mode),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_kind <= slot_kind;
    read_bundle <= slot_bundle;
    read_short <= slot_short;
    read_sequence <= sequence_wrap(slot_short, desc.sequence_number);
    read_length <= desc.length;
  end

  assign read_window_slot = read_valid & touches_window(read_kind);

  // Window memories
  logic table_write;
  logic [5:0] table_write_row;
  window_t table_write_window;
  window_t table_read_window;
  logic update_write;
  logic [5:0] update_bundle;
  window_t update_window;

  // The initialization pass leaves every bundle unsynchronized with an empty window
  assign table_write = init_active | (update_valid & update_write);
  assign table_write_row = init_active ? init_row[5:0] : update_bundle;
  assign table_write_window = init_active ? window_t'('0) : update_window;

  kml_sram_256x32 u_t0 (
    .clk(clk),
    .write_enable(table_write),
    .write_address({2'b00, table_write_row}),
    .write_data(table_write_window[31:0]),
    .read_enable(slot_window),
    .read_address({2'b00, slot_bundle}),
    .read_data(table_read_window[31:0])
  );

  kml_sram_256x32 u_t1 (
    .clk(clk),
    .write_enable(table_write),
    .write_address({2'b00, table_write_row}),
    .write_data(table_write_window[63:32]),
    .read_enable(slot_window),
    .read_address({2'b00, slot_bundle}),
    .read_data(table_read_window[63:32])
  );

  kml_sram_256x32 u_t2 (
    .clk(clk),
    .write_enable(table_write),
    .write_address({2'b00, table_write_row}),
    .write_data(table_write_window[95:64]),
    .read_enable(slot_window),
    .read_address({2'b00, slot_bundle}),
    .read_data(table_read_window[95:64])
  );

  // ---------------------------------------------------------------------
  // Fetch stage: the two older updates are merged into the read word as it
  // is registered, so only the newest one stands in the loop. The SRAM data
  // still pass a single 2:1 mux, since the other side is decided from
  // registers.

  slot_kind_t loop_kind;
  logic [5:0] loop_bundle;
  logic loop_short;
  logic [23:0] loop_sequence;
  logic [23:0] loop_next_expected;
  logic [23:0] loop_slide_base;
  logic [17:0] loop_high_less_one;
  logic [17:0] loop_high_less_two;
  logic [10:0] loop_length;
  logic [SLICES-1:0] loop_fragment;
  logic [SLICES-1:0] loop_sweep;
  logic [SLICES-1:0] loop_inspect;
  logic [63:0] loop_set_bit;
  logic loop_window_slot;
  logic loop_clock;
  logic fetch_clock;
  window_t fetch_window;
  logic [5:0] history_bundle;
  window_t history_window;
  logic fetch_from_update;
  logic fetch_from_history;
  window_t fetch_bypass_window;
  logic read_from_update;
  logic [SLICES-1:0] loop_from_update;
  logic loop_offset_from_update;

  // The newer of the two copies wins. T0 to T2 were written from the history
  // copy in the cycle of this read, so the read data of that row are unknown.
  assign fetch_from_update = update_valid & (update_bundle == read_bundle);
  assign fetch_from_history = history_valid & (history_bundle == read_bundle);
  assign fetch_bypass_window = fetch_from_update ? update_window : history_window;

  kml_clock_gate u_fetch_gate (
    .clk(tracker_clk),
    .enable(read_window_slot),
    .test_enable(test_mode),
    .gated_clk(fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_window <= (fetch_from_update | fetch_from_history) ? fetch_bypass_window : table_read_window;
  end

  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= read_valid;
    end
  end

  kml_clock_gate u_loop_gate (
    .clk(tracker_clk),
    .enable(read_valid),
    .test_enable(test_mode),
    .gated_clk(loop_clock)
  );

  always_ff @(posedge loop_clock) begin
    loop_kind <= read_kind;
    loop_bundle <= read_bundle;
    loop_short <= read_short;
    loop_sequence <= read_sequence;
    loop_next_expected <= sequence_wrap(read_short, read_sequence + 24'd1);
    loop_slide_base <= sequence_wrap(read_short, read_sequence - 24'd63);
    loop_length <= read_length;

    // Upper bits of S - 64 and S - 128, for the window test
    loop_high_less_one <= high_wrap(read_short, read_sequence[23:6] - 18'd1);
    loop_high_less_two <= high_wrap(read_short, read_sequence[23:6] - 18'd2);
  end

  assign loop_window_slot = loop_valid & touches_window(loop_kind);
  assign read_from_update = loop_window_slot & (loop_bundle == read_bundle);

  // Bypass select and slot kind, one copy per slice of the window. The copies
  // are kept apart in synthesis, so that no select in the loop has to be
  // buffered to all 96 bits.
  for (genvar k = 0; k < SLICES; k++) begin : g_slice_select
    logic from_update;
    logic fragment;
    logic sweep;
    logic inspect;

    (* keep *)
    always_ff @(posedge loop_clock) begin
      from_update <= read_from_update;
    end

    (* keep *)
    always_ff @(posedge loop_clock) begin
      fragment <= read_kind == SLOT_FRAGMENT;
    end

    (* keep *)
    always_ff @(posedge loop_clock) begin
      sweep <= read_kind == SLOT_SWEEP;
    end

    (* keep *)
    always_ff @(posedge loop_clock) begin
      inspect <= read_kind == SLOT_INSPECT;
    end

    assign loop_from_update[k] = from_update;
    assign loop_fragment[k] = fragment;
    assign loop_sweep[k] = sweep;
    assign loop_inspect[k] = inspect;
  end

  // A copy of its own for the choice of the offset flags
  (* keep *)
  always_ff @(posedge loop_clock) begin
    loop_offset_from_update <= read_from_update;
  end

  // Bit of the fragment in the window ring, decoded a stage ahead
  always_ff @(posedge loop_clock) begin
    loop_set_bit <= (read_kind == SLOT_FRAGMENT) ? 64'd1 << read_sequence[5:0] : 64'd0;
  end

  // ---------------------------------------------------------------------
  // Window update loop

  window_t current;
  window_t window_next;
  logic late;
  logic in_window;
  logic duplicate;
  logic far;
  logic [23:0] offset;
  logic [5:0] highest;
  logic any_received;

  kml_tracker_loop #(
    .SLICE_WIDTH(SLICE_WIDTH),
    .SLICES(SLICES)
  ) u_loop (
    .from_update(loop_from_update),
    .offset_from_update(loop_offset_from_update),
    .fragment(loop_fragment),
    .sweep(loop_sweep),
    .inspect(loop_inspect),
    .update_window(update_window),
    .fetch_window(fetch_window),
    .set_bit(loop_set_bit),
    .short_format(loop_short),
    .sequence_number(loop_sequence),
    .high_less_one(loop_high_less_one),
    .high_less_two(loop_high_less_two),
    .next_expected(loop_next_expected),
    .slide_base(loop_slide_base),
    .current_window(current),
    .next_window(window_next),
    .late(late),
    .in_window(in_window),
    .duplicate(duplicate),
    .far(far),
    .offset(offset),
    .highest(highest),
    .any_received(any_received)
  );

  // ---------------------------------------------------------------------
  // Update stage: drives the write port and the bypass

  logic update_clock;
  logic history_clock;

  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      update_valid <= loop_window_slot;
      history_valid <= update_valid;
    end
  end

  kml_clock_gate u_update_gate (
    .clk(tracker_clk),
    .enable(loop_window_slot),
    .test_enable(test_mode),
    .gated_clk(update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_window <= window_next;
    update_bundle <= loop_bundle;
    update_write <= loop_kind != SLOT_INSPECT;
  end

  kml_clock_gate u_history_gate (
    .clk(tracker_clk),
    .enable(update_valid),
    .test_enable(test_mode),
    .gated_clk(history_clock)
  );

  always_ff @(posedge history_clock) begin
    history_window <= update_window;
    history_bundle <= update_bundle;
  end

  // ---------------------------------------------------------------------
  // Register answer

  logic answer_slot;
  logic answer_clock;

  assign answer_slot = loop_valid & ((loop_kind == SLOT_INSPECT) | (loop_kind == SLOT_RESTART));

  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_done <= register_immediate | answer_slot;
      reg_error <= register_immediate_error;
    end
  end

  kml_clock_gate u_answer_gate (
    .clk(tracker_clk),
    .enable(register_immediate | answer_slot),
    .test_enable(test_mode),
    .gated_clk(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (answer_slot && loop_kind == SLOT_INSPECT) begin
      reg_read_data <= {6'd0, current.mark_valid, current.synchronized, current.expected};
    end else begin
      reg_read_data <= '0;
    end
  end

  // ---------------------------------------------------------------------
  // Classify stage, from registered copies of the loop's inputs

  logic classify_clock;
  slot_kind_t classify_kind;
  logic [5:0] classify_bundle;
  logic [10:0] classify_length;
  logic classify_unsynchronized;
  logic classify_late;
  logic classify_in_window;
  logic classify_duplicate;
  logic classify_far;
  logic [23:0] classify_offset;
  logic [5:0] classify_expected_low;
  logic [5:0] classify_sequence_low;
  logic [5:0] classify_highest;
  logic classify_any_received;
  logic [5:0] classify_mark;
  logic classify_mark_valid;
  logic [63:0] classify_bitmap;

  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      classify_valid <= 1'b0;
    end else begin
      classify_valid <= loop_valid;
    end
  end

  kml_clock_gate u_classify_gate (
    .clk(tracker_clk),
    .enable(loop_valid),
    .test_enable(test_mode),
    .gated_clk(classify_clock)
  );

  always_ff @(posedge classify_clock) begin
    classify_kind <= loop_kind;
    classify_bundle <= loop_bundle;
    classify_length <= loop_length;
    classify_unsynchronized <= ~current.synchronized;
    classify_late <= late;
    classify_in_window <= in_window;
    classify_duplicate <= duplicate;
    classify_far <= far;
    classify_offset <= offset;
    classify_expected_low <= current.expected[5:0];
    classify_sequence_low <= loop_sequence[5:0];
    classify_highest <= highest;
    classify_any_received <= any_received;
    classify_mark <= current.mark;
    classify_mark_valid <= current.mark_valid;
    classify_bitmap <= current.bitmap;
  end

  logic classify_fragment;
  logic classify_slide;
  logic classify_timeout;
  logic classify_error;
  logic [5:0] highest_offset;
  logic reordered;
  fragment_class_t fragment_class;
  logic [63:0] hole_mask;
  logic [63:0] holes;
  logic [23:0] count_base;
  logic [16:0] count_base_high_next;
  logic classify_event;
  event_kind_t classify_event_kind;
  logic classify_update;

  assign classify_fragment = classify_kind == SLOT_FRAGMENT;
  assign classify_slide = classify_fragment & ~classify_unsynchronized & ~classify_late & ~classify_in_window;
  assign classify_timeout = (classify_kind == SLOT_SWEEP) & classify_mark_valid;
  assign classify_error = (classify_kind == SLOT_FCS) | (classify_kind == SLOT_FORMAT);

  // A later number already received
  assign highest_offset = classify_highest - classify_expected_low;
  assign reordered = classify_any_received & (highest_offset > classify_offset[5:0]);

  always_comb begin
    if (classify_unsynchronized) begin
      fragment_class = CLASS_IN_ORDER;
    end else if (classify_late) begin
      fragment_class = CLASS_LATE;
    end else if (classify_duplicate) begin
      fragment_class = CLASS_DUPLICATE;
    end else if (classify_in_window && reordered) begin
      fragment_class = CLASS_REORDERED;
    end else begin
      fragment_class = CLASS_IN_ORDER;
    end
  end

  // Holes passed over: offsets below d - 63 on a slide, below the mark on a
  // visit. A slide that is not far passes the ring positions from E up to
  // that of S, so the range ends are registers and no adder stands before
  // the decode.
  always_comb begin
    if (classify_slide && classify_far) begin
      hole_mask = '1;
    end else if (classify_slide) begin
      hole_mask = ring_range_inclusive(classify_expected_low, classify_sequence_low);
    end else if (classify_timeout) begin
      hole_mask = ring_range(classify_expected_low, classify_mark);
    end else begin
      hole_mask = '0;
    end
  end

  assign holes = ~classify_bitmap & hole_mask;

  // Numbers beyond the old window are all lost. The upper bits of the count
  // are prepared with and without the carry out of the hole count.
  always_comb begin
    logic [23:0] offset_next;
    offset_next = classify_offset + 24'd1;
    if (classify_slide && classify_far) begin
      count_base = classify_offset - 24'd127;
      count_base_high_next = offset_next[23:7];
    end else if (classify_error) begin
      count_base = 24'd1;
      count_base_high_next = 17'd1;
    end else begin
      count_base = 24'd0;
      count_base_high_next = 17'd1;
    end
  end

  assign classify_event = classify_error | ((classify_slide | classify_timeout) & ((classify_slide & classify_far) | (|holes)));

  always_comb begin
    case (classify_kind)
      SLOT_FCS: classify_event_kind = EVENT_FCS_ERROR;
      SLOT_FORMAT: classify_event_kind = EVENT_FORMAT_ERROR;
      SLOT_SWEEP: classify_event_kind = EVENT_TIMEOUT;
      default: classify_event_kind = EVENT_LOSS;
    endcase
  end

  assign classify_update = classify_valid & (classify_fragment | classify_event);

  // ---------------------------------------------------------------------
  // Count stage

  logic count_clock;
  logic [5:0] count_bundle;
  logic count_fragment;
  fragment_class_t count_class;
  logic [10:0] count_length;
  logic count_event;
  event_kind_t count_event_kind;
  logic [31:0] count_hole_groups;
  logic [23:0] count_base_value;
  logic [16:0] count_base_high_next_value;
  logic [7:0] count_low;
  logic count_depth_valid;
  logic [5:0] count_depth;

  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= classify_update;
    end
  end

  kml_clock_gate u_count_gate (
    .clk(tracker_clk),
    .enable(classify_update),
    .test_enable(test_mode),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock) begin
    count_bundle <= classify_bundle;
    count_fragment <= classify_fragment;
    count_class <= fragment_class;
    count_length <= classify_length;
    count_event <= classify_event;
    count_event_kind <= classify_event_kind;
    count_hole_groups <= count_groups(holes);
    count_base_value <= count_base;
    count_base_high_next_value <= count_base_high_next;
    count_depth_valid <= classify_fragment & (fragment_class == CLASS_REORDERED);
    count_depth <= classify_highest - classify_sequence_low;
  end

  // ---------------------------------------------------------------------
  // Statistics update bus

  logic output_clock;

  // The holes were counted by groups of eight a stage earlier
  assign count_low = {1'b0, count_base_value[6:0]} + {1'b0, sum_groups(count_hole_groups)};

  always_ff @(posedge tracker_clk) begin
    if (!reset_n) begin
      stat_valid <= 1'b0;
      stat_fragment <= 1'b0;
      stat_event <= 1'b0;
      stat_depth_valid <= 1'b0;
    end else begin
      stat_valid <= count_valid;
      stat_fragment <= count_valid & count_fragment;
      stat_event <= count_valid & count_event;
      stat_depth_valid <= count_valid & count_depth_valid;
    end
  end

  kml_clock_gate u_output_gate (
    .clk(tracker_clk),
    .enable(count_valid),
    .test_enable(test_mode),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    stat_bundle <= count_bundle;
    stat_class <= count_class;
    stat_length <= count_length;
    stat_event_kind <= count_event_kind;
    stat_event_count <= {count_low[7] ? count_base_high_next_value : count_base_value[23:7], count_low[6:0]};
    stat_depth <= count_depth;
  end

endmodule

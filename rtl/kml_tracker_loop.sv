// Window update of the reorder tracker, the one-cycle loop from the update
// register back to itself. It takes the newest copy of the window, finds the
// fragment's offset, builds the window that each case leaves and picks one
// with a keep mux last. The whole loop sits in this one module, so that
// synthesis sees its full depth and maps it for speed.
module kml_tracker_loop #(
  parameter int SLICE_WIDTH = 8,
  parameter int SLICES = 12
) (
  input  logic [SLICES-1:0] from_update,
  input  logic offset_from_update,
  input  logic [SLICES-1:0] fragment,
  input  logic [SLICES-1:0] sweep,
  input  logic [SLICES-1:0] inspect,
  input  logic [95:0] update_window,
  input  logic [95:0] fetch_window,
  input  logic [63:0] set_bit,
  input  logic short_format,
  input  logic [23:0] sequence_number,
  input  logic [17:0] high_less_one,
  input  logic [17:0] high_less_two,
  input  logic [23:0] next_expected,
  input  logic [23:0] slide_base,
  output logic [95:0] current_window,
  output logic [95:0] next_window,
  output logic late,
  output logic in_window,
  output logic duplicate,
  output logic far,
  output logic [23:0] offset,
  output logic [5:0] highest,
  output logic any_received
);

  // Same layout as the tracker's window word
  typedef struct packed {
    logic [63:0] bitmap;
    logic [5:0] mark;
    logic mark_valid;
    logic synchronized;
    logic [23:0] expected;
  } window_t;

  typedef struct packed {
    logic [23:0] expected;
    logic [63:0] run;
  } search_t;

  typedef struct packed {
    logic late;
    logic in_window;
    logic far;
    logic hit;
    logic [23:0] difference;
  } flags_t;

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

  function automatic logic [2:0] encode_one_hot(input logic [7:0] one_hot);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        result = result | 3'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] highest_place(input logic [7:0] value);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] lowest_place(input logic [7:0] value);
    logic [2:0] result;
    result = '0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  // Highest one as its group and its place in the group
  function automatic logic [5:0] highest_one(input logic [63:0] value);
    logic [7:0] group_any;
    logic [7:0] top_group;
    logic [5:0] result;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |value[8 * g +: 8];
    end
    for (int g = 0; g < 8; g++) begin
      top_group[g] = group_any[g] & ~|(group_any >> (g + 1));
    end
    result = {encode_one_hot(top_group), 3'd0};
    for (int g = 0; g < 8; g++) begin
      result[2:0] = result[2:0] | (top_group[g] ? highest_place(value[8 * g +: 8]) : 3'd0);
    end
    return result;
  endfunction

  // Offset subtract with a Kogge-Stone borrow tree
  function automatic logic [23:0] subtract_fast(input logic [23:0] minuend, input logic [23:0] subtrahend);
    logic [23:0] propagate_bits;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    propagate_bits = ~(minuend ^ subtrahend);
    group_generate = minuend & ~subtrahend;
    group_generate[0] = group_generate[0] | propagate_bits[0];
    group_propagate = propagate_bits;
    group_propagate[0] = 1'b0;
    for (int step = 1; step < 24; step = step * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << step));
      group_propagate = group_propagate & (group_propagate << step);
    end
    return propagate_bits ^ {group_generate[22:0], 1'b1};
  endfunction

  // Upper bits of E against a value given for S, in the fragment's format
  function automatic logic high_equal(input logic short_sequence, input logic [17:0] expected_high, input logic [17:0] value);
    return short_sequence ? (expected_high[5:0] == value[5:0]) : (expected_high == value);
  endfunction

  // Position of S against one copy of the window. With a borrow out of the
  // low six bits, the upper bits of S count one less.
  function automatic flags_t offset_flags(input logic [23:0] fragment_number, input logic [17:0] fragment_less_one,
                                         input logic [17:0] fragment_less_two, input logic short_sequence,
                                         input logic [63:0] fragment_bit, input logic [23:0] expected,
                                         input logic [63:0] bitmap);
    flags_t result;
    logic borrow;
    logic next_turn;
    borrow = fragment_number[5:0] < expected[5:0];
    result.difference = subtract_fast(fragment_number, expected);
    result.late = short_sequence ? result.difference[11] : result.difference[23];
    if (borrow) begin
      result.in_window = high_equal(short_sequence, expected[23:6], fragment_less_one);
      next_turn = high_equal(short_sequence, expected[23:6], fragment_less_two);
    end else begin
      result.in_window = high_equal(short_sequence, expected[23:6], fragment_number[23:6]);
      next_turn = high_equal(short_sequence, expected[23:6], fragment_less_one);
    end
    result.far = ~result.in_window & ~next_turn;
    result.hit = |(bitmap & fragment_bit);
    return result;
  endfunction

  function automatic logic [23:0] sequence_wrap(input logic short_sequence, input logic [23:0] value);
    return short_sequence ? {12'd0, value[11:0]} : value;
  endfunction

  // First zero of the ring at or after the start, and the run of ones before
  // it. The ring is searched in eight groups of eight with an OR prefix over
  // the groups. The start comes also as the mask of the positions at or
  // above it. The upper bits of the result are given for a search that stays
  // in the turn and for one that wraps, so the choice between them is last.
  function automatic search_t zero_search(input logic [63:0] bits, input logic [5:0] start,
                                          input logic [63:0] from_start, input logic [17:0] upper,
                                          input logic [17:0] upper_wrapped);
    logic [63:0] zeros;
    logic [63:0] zeros_after;
    logic [7:0] group_after;
    logic [7:0] group_any;
    logic [7:0] before_after;
    logic [7:0] before_any;
    logic [7:0] from_group_after;
    logic [63:0] local_after;
    logic [63:0] local_any;
    logic [63:0] run;
    logic [7:0] first_group_after;
    logic [7:0] first_group_any;
    logic [2:0] place_after [8];
    logic [2:0] place_any [8];
    logic [5:0] position_after;
    logic [5:0] position_any;
    logic [5:0] position;
    search_t result;

    zeros = ~bits;
    zeros_after = zeros & from_start;

    // Zeros per group, and in the groups below and from it up
    for (int g = 0; g < 8; g++) begin
      group_after[g] = |zeros_after[8 * g +: 8];
      group_any[g] = |zeros[8 * g +: 8];
    end
    for (int g = 0; g < 8; g++) begin
      before_after[g] = 1'b0;
      before_any[g] = 1'b0;
      from_group_after[g] = 1'b0;
      for (int h = 0; h < 8; h++) begin
        if (h < g) begin
          before_after[g] = before_after[g] | group_after[h];
          before_any[g] = before_any[g] | group_any[h];
        end else begin
          from_group_after[g] = from_group_after[g] | group_after[h];
        end
      end
    end

    // Zeros inside the group up to each position
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < 8; k++) begin
        local_after[8 * g + k] = |(zeros_after[8 * g +: 8] & ~(8'hFE << k));
        local_any[8 * g + k] = |(zeros[8 * g +: 8] & ~(8'hFE << k));
      end
    end

    // A position below the start is reached only when no zero lies from the
    // start to the top, and those zeros all sit in its own group or above.
    for (int i = 0; i < 64; i++) begin
      if (from_start[i]) begin
        run[i] = ~(before_after[i / 8] | local_after[i]);
      end else begin
        run[i] = ~(from_group_after[i / 8] | before_any[i / 8] | local_any[i]);
      end
    end
    result.run = run;

    // The first zero is found as its group and its place in the group
    for (int g = 0; g < 8; g++) begin
      first_group_after[g] = group_after[g] & ~before_after[g];
      first_group_any[g] = group_any[g] & ~before_any[g];
      place_after[g] = lowest_place(zeros_after[8 * g +: 8]);
      place_any[g] = lowest_place(zeros[8 * g +: 8]);
    end
    position_after = {encode_one_hot(first_group_after), 3'd0};
    position_any = {encode_one_hot(first_group_any), 3'd0};
    for (int g = 0; g < 8; g++) begin
      position_after[2:0] = position_after[2:0] | (first_group_after[g] ? place_after[g] : 3'd0);
      position_any[2:0] = position_any[2:0] | (first_group_any[g] ? place_any[g] : 3'd0);
    end

    // A ring of ones only leaves the start where it was, one full turn later
    if (|group_after) begin
      position = position_after;
    end else if (|group_any) begin
      position = position_any;
    end else begin
      position = start;
    end
    result.expected = {(|group_after) ? upper : upper_wrapped, position};
    return result;
  endfunction

  window_t current;
  logic [5:0] expected_low;
  logic [5:0] sequence_low;
  (* keep *)
  logic keep_window;
  logic [63:0] received;
  flags_t update_flags;
  flags_t fetch_flags;
  flags_t flags;
  logic [23:0] difference;
  logic hit;
  logic [63:0] expected_at_or_above;
  logic [63:0] above_mark;
  logic [17:0] expected_high;
  logic [17:0] expected_high_next;
  logic [63:0] advance_from_start;
  search_t advance;
  search_t slide;
  logic [63:0] slide_clear;
  logic slide_passes_mark;
  logic [63:0] sweep_clear;
  logic sweep_crosses;
  logic [63:0] beyond_mark;
  logic [63:0] hole_then_received;
  window_t in_window_next;
  window_t slide_next;
  window_t far_next;
  window_t first_next;
  window_t sweep_next;

  // Newest copy of the window, each slice on its own bypass select
  for (genvar k = 0; k < SLICES; k++) begin : g_current
    assign current[SLICE_WIDTH * k +: SLICE_WIDTH] = from_update[k] ? update_window[SLICE_WIDTH * k +: SLICE_WIDTH]
                                                                    : fetch_window[SLICE_WIDTH * k +: SLICE_WIDTH];
  end

  assign current_window = current;
  assign expected_low = current.expected[5:0];
  assign sequence_low = sequence_number[5:0];

  assign received = current.bitmap | set_bit;

  // Offset of the fragment, worked out against both copies of the window and
  // chosen afterwards, so that the bypass does not stand before it. Whether
  // S is inside the window or the next 64 numbers is found by comparing the
  // upper bits of E with those of S, S - 64 and S - 128 (given by the read
  // stage), so only the late test waits for the subtract.
  assign update_flags = offset_flags(sequence_number, high_less_one, high_less_two, short_format, set_bit,
                                     update_window[23:0], update_window[95:32]);
  assign fetch_flags = offset_flags(sequence_number, high_less_one, high_less_two, short_format, set_bit,
                                    fetch_window[23:0], fetch_window[95:32]);
  assign flags = offset_from_update ? update_flags : fetch_flags;

  assign difference = flags.difference;
  assign late = flags.late;
  assign in_window = flags.in_window;
  assign far = flags.far;
  assign hit = flags.hit;
  assign offset = sequence_wrap(short_format, difference);
  assign duplicate = in_window & hit;

  assign expected_high = short_format ? {12'd0, current.expected[11:6]} : current.expected[23:6];
  assign expected_high_next = short_format ? {12'd0, current.expected[11:6] + 6'd1} : current.expected[23:6] + 18'd1;

  // Advance from E after a fragment, or from the mark on a sweep visit. The
  // search takes the start also as a mask, which for the mark is the mark's
  // own mask moved up by one, so no increment stands before the decode. The
  // mask is chosen bit by bit with the slot kind copy of the slice that holds
  // the bit. On a visit E also moves up a turn when the mark lies below E.
  assign expected_at_or_above = at_or_above(expected_low);
  assign above_mark = (current.mark == 6'd63) ? '1 : at_or_above(current.mark) << 1;
  assign sweep_crosses = current.mark + 6'd1 <= expected_low;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      advance_from_start[i] = sweep[(32 + i) / SLICE_WIDTH] ? above_mark[i] : expected_at_or_above[i];
    end
  end

  assign advance = zero_search(received, sweep[0] ? current.mark + 6'd1 : expected_low, advance_from_start,
                               (sweep[0] & sweep_crosses) ? expected_high_next : expected_high, expected_high_next);

  // Advance from the new window start after a slide
  assign slide = zero_search(received, next_expected[5:0], at_or_above(next_expected[5:0]),
                             slide_base[23:6], next_expected[23:6]);

  // Highest received number, the sweep's next mark. Numbers below E in the
  // ring are the newest ones, so they are searched first.
  always_comb begin
    logic [63:0] below_expected;
    below_expected = current.bitmap & ~expected_at_or_above;
    any_received = |current.bitmap;
    if (|below_expected) begin
      highest = highest_one(below_expected);
    end else begin
      highest = highest_one(current.bitmap);
    end
  end

  // Fragment inside the window. E passes the mark unless a number from E up
  // to the mark is still missing, which is known before the search ends.
  always_comb begin
    in_window_next = current;
    in_window_next.synchronized = 1'b1;
    in_window_next.bitmap = received & ~advance.run;
    in_window_next.expected = advance.expected;
    in_window_next.mark_valid = current.mark_valid & |(~received & ring_range_inclusive(expected_low, current.mark));
  end

  // Fragment beyond the window, old bits still inside the new one are kept
  assign slide_clear = ring_range(expected_low, sequence_low);
  assign slide_passes_mark = (current.mark - expected_low) <= difference[5:0];

  always_comb begin
    slide_next = current;
    slide_next.synchronized = 1'b1;
    slide_next.bitmap = received & ~slide_clear & ~slide.run;
    slide_next.expected = slide.expected;
    slide_next.mark_valid = current.mark_valid & ~slide_passes_mark & |(~received & ring_range_inclusive(next_expected[5:0], current.mark));
  end

  // Fragment 128 or more beyond E keeps nothing of the old window
  always_comb begin
    far_next = current;
    far_next.synchronized = 1'b1;
    far_next.bitmap = set_bit;
    far_next.expected = slide_base;
    far_next.mark_valid = 1'b0;
  end

  // First fragment of an unsynchronized bundle
  always_comb begin
    first_next = current;
    first_next.synchronized = 1'b1;
    first_next.bitmap = '0;
    first_next.expected = next_expected;
    first_next.mark_valid = 1'b0;
  end

  // Sweep visit: time out the holes below the mark, then mark the highest.
  // A received number is left after the visit if one follows a hole beyond
  // the mark, which needs no search result.
  assign sweep_clear = current.mark_valid ? (ring_range_inclusive(expected_low, current.mark) | advance.run) : 64'd0;
  assign beyond_mark = ring_range(current.mark + 6'd1, expected_low);
  assign hole_then_received = current.bitmap & ~{current.bitmap[62:0], current.bitmap[63]} & {beyond_mark[62:0], beyond_mark[63]};

  always_comb begin
    sweep_next = current;
    sweep_next.bitmap = current.bitmap & ~sweep_clear;
    sweep_next.mark = highest;
    sweep_next.mark_valid = current.mark_valid ? |hole_then_received : any_received;
    if (current.mark_valid) begin
      sweep_next.expected = advance.expected;
    end
  end

  // Candidates merge in one AND-OR level and the keep mux comes last. Late
  // and duplicate fragments and register reads keep the window, a restart
  // selects no candidate and leaves it empty. Each slice decodes its own
  // selects from its own copies of the slot kind, so that no select drives
  // more than one slice. keep_window and the keep selects stay nets of their
  // own, so that a term added to keep_window reaches every slice.
  assign keep_window = late | duplicate;

  for (genvar k = 0; k < SLICES; k++) begin : g_merge
    (* keep *)
    logic keep_select;
    logic select_first;
    logic select_in_window;
    logic select_far;
    logic select_slide;
    logic [SLICE_WIDTH-1:0] changed;

    assign keep_select = inspect[k] | (fragment[k] & current.synchronized & keep_window);
    assign select_first = fragment[k] & ~current.synchronized;
    assign select_in_window = fragment[k] & current.synchronized & in_window;
    assign select_far = fragment[k] & current.synchronized & ~in_window & far;
    assign select_slide = fragment[k] & current.synchronized & ~in_window & ~far;

    assign changed = ({SLICE_WIDTH{sweep[k]}} & sweep_next[SLICE_WIDTH * k +: SLICE_WIDTH])
                   | ({SLICE_WIDTH{select_first}} & first_next[SLICE_WIDTH * k +: SLICE_WIDTH])
                   | ({SLICE_WIDTH{select_in_window}} & in_window_next[SLICE_WIDTH * k +: SLICE_WIDTH])
                   | ({SLICE_WIDTH{select_far}} & far_next[SLICE_WIDTH * k +: SLICE_WIDTH])
                   | ({SLICE_WIDTH{select_slide}} & slide_next[SLICE_WIDTH * k +: SLICE_WIDTH]);

    assign next_window[SLICE_WIDTH * k +: SLICE_WIDTH] = keep_select ? current[SLICE_WIDTH * k +: SLICE_WIDTH] : changed;
  end

endmodule

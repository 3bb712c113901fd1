// First zero of a 64-bit ring at or after a start position, and the run of ones before it
module kml_tracker_zero_search (
  input  logic [63:0] bits,
  input  logic [5:0] start,
  output logic [5:0] position,
  output logic wrapped,
  output logic [63:0] run
);

  logic [63:0] from_start;
  logic [63:0] zeros;
  logic [63:0] zeros_after;
  logic [63:0] seen_after;
  logic [63:0] seen_any;
  logic [63:0] first_after;
  logic [63:0] first_any;
  logic found_after;
  logic found_any;
  logic [5:0] index_after;
  logic [5:0] index_any;

  // Inclusive prefix OR, log depth
  function automatic logic [63:0] prefix_or(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 1; step < 64; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      if (one_hot[i]) begin
        result = result | 6'(i);
      end
    end
    return result;
  endfunction

  // Thermometer decode in two levels of eight
  always_comb begin
    logic [7:0] group_above;
    logic [7:0] group_equal;
    logic [7:0] low_at_or_above;
    for (int k = 0; k < 8; k++) begin
      group_above[k] = 3'(k) > start[5:3];
      group_equal[k] = 3'(k) == start[5:3];
      low_at_or_above[k] = 3'(k) >= start[2:0];
    end
    for (int i = 0; i < 64; i++) begin
      from_start[i] = group_above[i / 8] | (group_equal[i / 8] & low_at_or_above[i % 8]);
    end
  end

  // Zeros at or after the start, else the first zero from position 0
  assign zeros = ~bits;
  assign zeros_after = zeros & from_start;
  assign seen_after = prefix_or(zeros_after);
  assign seen_any = prefix_or(zeros);
  assign found_after = seen_after[63];
  assign found_any = seen_any[63];
  assign first_after = zeros_after & ~(seen_after << 1);
  assign first_any = zeros & ~(seen_any << 1);
  assign index_after = encode(first_after);
  assign index_any = encode(first_any);

  // A ring of ones only leaves the start where it was, one full turn later
  assign position = found_after ? index_after : (found_any ? index_any : start);
  assign wrapped = ~found_after;
  assign run = found_after ? (from_start & ~seen_after) : (from_start | ~seen_any);

endmodule

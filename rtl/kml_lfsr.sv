// Random draws for the rules from a 521-bit Fibonacci LFSR
//
// The LFSR runs the recurrence x[t] = x[t-489] ^ x[t-521]. The state holds
// the 521 newest bits, state[0] the newest, and one advance produces STEPS
// new bits at once, each the XOR of two old state bits. The new bits are
// the draws, draws[j] = x[t+j], and they shift in at the low end.
module kml_lfsr #(
  parameter int STEPS = 16 * kml_pkg::RULES
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic advance,
  input  logic [31:0] seed,
  input  logic seed_write,
  output logic [STEPS-1:0] draws
);

  // STEPS must not exceed TAP, so that every new bit comes from the old state
  localparam int WIDTH = 521;
  localparam int TAP = 489;

  logic [WIDTH-1:0] state;
  logic [WIDTH-1:0] advanced;
  logic [WIDTH-1:0] seeded;
  logic [31:0] seed_value;
  logic load;
  logic state_clk;

  // New bits
  always_comb begin
    for (int j = 0; j < STEPS; j++) begin
      draws[j] = state[TAP - 1 - j] ^ state[WIDTH - 1 - j];
    end
  end

  // Advanced state, newest bit lowest
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      if (i < STEPS) begin
        advanced[i] = draws[STEPS - 1 - i];
      end else begin
        advanced[i] = state[i - STEPS];
      end
    end
  end

  // Seed pattern
  // In reset the seed is forced to 1, the reset value of LFSR_SEED, and a
  // seed of 0 is taken as 1 because the all-zero state never leaves itself.
  always_comb begin
    seed_value = seed;
    if (!reset_n) begin
      seed_value = 32'd1;
    end else if (seed == 32'd0) begin
      seed_value = 32'd1;
    end
  end

  // The seed repeats every 32 bits, which is exactly the distance between the
  // two taps, so a bare copy would make the first 489 new bits all zero. A
  // fixed scramble pattern breaks that period.
  function automatic logic [WIDTH-1:0] scramble_pattern();
    logic [31:0] product;
    for (int i = 0; i < WIDTH; i++) begin
      product = 32'(i + 1) * 32'h9E37_79B9;
      scramble_pattern[i] = product[31];
    end
  endfunction

  localparam logic [WIDTH-1:0] SCRAMBLE = scramble_pattern();

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      seeded[i] = seed_value[i % 32] ^ SCRAMBLE[i];
    end
  end

  assign load = seed_write | ~reset_n;

  kml_clock_gate u_state_gate (
    .clk(clk),
    .enable(load | advance),
    .test_enable(test_mode),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      state <= seeded;
    end else begin
      state <= advanced;
    end
  end

endmodule

// Injector rule engine
//
// One rule matches the fragment at the rule stage against its bundle,
// channel and sequence range, and fires when its every-Nth count and its
// random draw also allow it. The configuration sits behind one clock gate
// that opens only for a register write to this rule or for reset, with one
// registered write enable per register. The every-Nth count and the MATCHES
// and ACTIONS counters have gates of their own.
module kml_rule (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,

  // Rule stage
  input  logic fragment_valid,
  input  logic [5:0] bundle,
  input  logic [7:0] channel,
  input  logic [23:0] sequence_number,
  input  logic [15:0] draw,
  output logic fire,
  output logic [1:0] action,
  output logic [12:0] delay,

  // Decision stage
  input  logic decided,

  // Register access, write_data holds zero in reset
  input  logic [5:0] write_enable,
  input  logic read_select,
  input  logic [7:0] register_select,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  localparam int INDEX_CONTROL = 0;
  localparam int INDEX_SEQ_LOW = 1;
  localparam int INDEX_SEQ_HIGH = 2;
  localparam int INDEX_NTH = 3;
  localparam int INDEX_RATE = 4;
  localparam int INDEX_DELAY = 5;
  localparam int INDEX_MATCHES = 6;
  localparam int INDEX_ACTIONS = 7;

  // Configuration
  logic enable;
  logic [1:0] rule_action;
  logic match_bundle;
  logic match_channel;
  logic match_range;
  logic random_enable;
  logic [5:0] rule_bundle;
  logic [7:0] rule_channel;
  logic [23:0] seq_low;
  logic [23:0] seq_high;
  logic [15:0] nth;
  logic [15:0] rate;
  logic [12:0] rule_delay;

  logic config_clk;
  logic nth_clk;
  logic matches_clk;
  logic actions_clk;

  // Configuration registers
  kml_clock_gate u_config_gate (
    .clk(clk),
    .enable((|write_enable) | ~reset_n),
    .test_enable(test_mode),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n || write_enable[INDEX_CONTROL]) begin
      enable <= write_data[0];
      rule_action <= write_data[2:1];
      match_bundle <= write_data[3];
      match_channel <= write_data[4];
      match_range <= write_data[5];
      random_enable <= write_data[6];
      rule_bundle <= write_data[13:8];
      rule_channel <= write_data[23:16];
    end
    if (!reset_n || write_enable[INDEX_SEQ_LOW]) begin
      seq_low <= write_data[23:0];
    end
    if (!reset_n || write_enable[INDEX_SEQ_HIGH]) begin
      seq_high <= write_data[23:0];
    end
    if (!reset_n || write_enable[INDEX_NTH]) begin
      nth <= write_data[15:0];
    end
    if (!reset_n || write_enable[INDEX_RATE]) begin
      rate <= write_data[15:0];
    end
    if (!reset_n || write_enable[INDEX_DELAY]) begin
      rule_delay <= write_data[12:0];
    end
  end

  assign action = rule_action;
  assign delay = rule_delay;

  // Match
  logic bundle_ok;
  logic channel_ok;
  logic range_ok;
  logic match;

  assign bundle_ok = ~match_bundle | (bundle == rule_bundle);
  assign channel_ok = ~match_channel | (channel == rule_channel);
  assign range_ok = ~match_range | ((sequence_number >= seq_low) & (sequence_number <= seq_high));
  assign match = fragment_valid & enable & bundle_ok & channel_ok & range_ok;

  // Random rate
  logic random_ok;

  assign random_ok = ~random_enable | (draw < rate);

  // Every-Nth count
  // The count holds the matches since the last one that passed, so the
  // match that brings it to nth passes. Writes to the match fields or to
  // NTH restart it, and a restart wins over a match in the same cycle.
  logic [15:0] nth_count;
  logic [15:0] nth_count_next;
  logic nth_ok;
  logic restart;

  assign nth_count_next = nth_count + 16'd1;
  assign nth_ok = (nth[15:1] == 15'd0) | (nth_count_next == nth);
  assign restart = ~reset_n | (|write_enable[INDEX_NTH:INDEX_CONTROL]);

  kml_clock_gate u_nth_gate (
    .clk(clk),
    .enable(match | restart),
    .test_enable(test_mode),
    .gated_clk(nth_clk)
  );

  always_ff @(posedge nth_clk) begin
    if (restart || nth_ok) begin
      nth_count <= 16'd0;
    end else begin
      nth_count <= nth_count_next;
    end
  end

  assign fire = match & nth_ok & random_ok;

  // Saturating counters
  // A read clears the counter, and an event in the same cycle is kept as a
  // count of 1 so that every event is counted exactly once.
  logic [31:0] match_count;
  logic [31:0] action_count;
  logic clear_matches;
  logic clear_actions;

  assign clear_matches = ~reset_n | (read_select & register_select[INDEX_MATCHES]);
  assign clear_actions = ~reset_n | (read_select & register_select[INDEX_ACTIONS]);

  kml_clock_gate u_matches_gate (
    .clk(clk),
    .enable(match | clear_matches),
    .test_enable(test_mode),
    .gated_clk(matches_clk)
  );

  always_ff @(posedge matches_clk) begin
    if (clear_matches) begin
      match_count <= {31'd0, match & reset_n};
    end else if (match_count != 32'hFFFF_FFFF) begin
      match_count <= match_count + 32'd1;
    end
  end

  kml_clock_gate u_actions_gate (
    .clk(clk),
    .enable(decided | clear_actions),
    .test_enable(test_mode),
    .gated_clk(actions_clk)
  );

  always_ff @(posedge actions_clk) begin
    if (clear_actions) begin
      action_count <= {31'd0, decided & reset_n};
    end else if (action_count != 32'hFFFF_FFFF) begin
      action_count <= action_count + 32'd1;
    end
  end

  // Read data, zero unless selected
  logic [31:0] control_word;

  always_comb begin
    control_word = 32'd0;
    control_word[0] = enable;
    control_word[2:1] = rule_action;
    control_word[3] = match_bundle;
    control_word[4] = match_channel;
    control_word[5] = match_range;
    control_word[6] = random_enable;
    control_word[13:8] = rule_bundle;
    control_word[23:16] = rule_channel;
  end

  always_comb begin
    read_data = 32'd0;
    if (read_select) begin
      read_data = ({32{register_select[INDEX_CONTROL]}} & control_word)
                  | ({32{register_select[INDEX_SEQ_LOW]}} & {8'd0, seq_low})
                  | ({32{register_select[INDEX_SEQ_HIGH]}} & {8'd0, seq_high})
                  | ({32{register_select[INDEX_NTH]}} & {16'd0, nth})
                  | ({32{register_select[INDEX_RATE]}} & {16'd0, rate})
                  | ({32{register_select[INDEX_DELAY]}} & {19'd0, rule_delay})
                  | ({32{register_select[INDEX_MATCHES]}} & match_count)
                  | ({32{register_select[INDEX_ACTIONS]}} & action_count);
    end
  end

endmodule

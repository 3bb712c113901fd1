// Impairment injector: rule array, decision, hold queue and verdict link
//
// Each descriptor is registered again at the rule array (edge 4), in one
// copy per group of rules, the rules' fire bits are registered at edge 5,
// and the lowest-numbered firing rule decides the verdict that is registered
// at the output at edge 6. Frames that are not fragments pass through the
// same stages, so every descriptor gets exactly one verdict, in order. The
// rules, the LFSR and these stages share one gated clock branch that opens
// only for a descriptor in flight, a register access or a seed write.
module kml_injector
  import kml_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic init_active,

  input  logic desc_valid,
  input  descriptor_t desc,

  input  logic inject_enable,
  input  logic [31:0] lfsr_seed,
  input  logic lfsr_seed_write,

  input  logic reg_request,
  input  logic reg_write,
  input  logic [13:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,
  output logic reg_error,

  output logic vd_valid,
  output logic [63:0] vd_data,
  input  logic vd_ready,

  output logic verdict_overflow,
  output logic hold_overflow,
  output logic [9:0] hold_occupancy,
  output logic [4:0] verdict_occupancy
);

  // Rules per copy of the rule stage register
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (RULES + GROUP_SIZE - 1) / GROUP_SIZE;

  // Rule stage (edge 4)
  // Every group of rules gets its own copy of the match fields behind its
  // own clock gate, which also keeps synthesis from merging the copies.
  logic accept;
  logic valid_1;
  logic fragment_1;
  frame_status_t status_1;
  logic mapped_1;
  logic short_1;
  logic begin_1;
  logic end_1;
  logic [GROUPS-1:0] key_clk;

  assign accept = desc_valid & ~init_active;

  // Rule array clock
  logic access_pending;
  logic valid_2;
  logic rules_active;
  logic rules_clk;

  assign rules_active = ~reset_n | desc_valid | valid_1 | valid_2 | hold_overflow | reg_request | access_pending
                        | reg_done | lfsr_seed_write;

  kml_clock_gate u_rules_gate (
    .clk(clk),
    .enable(rules_active),
    .test_enable(test_mode),
    .gated_clk(rules_clk)
  );

  always_ff @(posedge rules_clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
      fragment_1 <= 1'b0;
    end else begin
      valid_1 <= accept;
      fragment_1 <= accept & (desc.status == STATUS_FRAGMENT);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_key
    kml_clock_gate u_key_gate (
      .clk(rules_clk),
      .enable(accept),
      .test_enable(test_mode),
      .gated_clk(key_clk[g])
    );

    logic [5:0] bundle;
    logic [7:0] channel;
    logic [23:0] sequence_number;

    always_ff @(posedge key_clk[g]) begin
      bundle <= desc.bundle;
      channel <= desc.channel;
      sequence_number <= desc.sequence_number;
    end
  end

  always_ff @(posedge key_clk[0]) begin
    status_1 <= desc.status;
    mapped_1 <= desc.mapped;
    short_1 <= desc.short_format;
    begin_1 <= desc.begin_flag;
    end_1 <= desc.end_flag;
  end

  // Random draws
  logic [16*RULES-1:0] draws;

  kml_lfsr #(
    .STEPS(16 * RULES)
  ) u_lfsr (
    .clk(rules_clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .advance(fragment_1),
    .seed(lfsr_seed),
    .seed_write(lfsr_seed_write),
    .draws(draws)
  );

  // Register access
  // The request is decoded into registered write enables per rule and
  // register, and a register select per group of rules to keep its fanout
  // small. The write data register holds zero in reset, when every rule
  // loads it, which gives the reset values without a reset term per bit.
  logic [5:0] rule_index;
  logic [2:0] request_index;
  logic [5:0] request_match;
  logic [GROUPS-1:0] select_clk;
  logic request_ok;
  logic address_error;
  logic access_error;
  // Packed, so that synthesis keeps one plain flip-flop per bit. An unpacked
  // array becomes a memory whose write ports synthesis merges four rules
  // wide, and the flops then carry other rules' names.
  logic [RULES-1:0][5:0] write_enable;
  logic [RULES-1:0] read_select;
  logic [31:0] rule_write_data;
  logic write_data_clk;
  logic [31:0] rule_read_data [RULES];
  logic [31:0] read_data_all;
  logic read_data_clk;

  assign rule_index = reg_address[10:5];
  assign request_index = reg_address[4:2];
  assign request_ok = reg_request & ~init_active;
  assign address_error = (rule_index >= 6'(RULES)) | (reg_write & (request_index[2:1] == 2'b11));

  for (genvar k = 0; k < 6; k++) begin : g_match
    assign request_match[k] = request_index == 3'(k);
  end

  always_ff @(posedge rules_clk) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
      access_error <= 1'b0;
      for (int r = 0; r < RULES; r++) begin
        write_enable[r] <= 6'd0;
      end
      read_select <= '0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      access_pending <= request_ok;
      access_error <= request_ok & address_error;
      for (int r = 0; r < RULES; r++) begin
        write_enable[r] <= {6{request_ok & ~address_error & reg_write & (rule_index == 6'(r))}} & request_match;
        read_select[r] <= request_ok & ~address_error & ~reg_write & (rule_index == 6'(r));
      end
      reg_done <= access_pending;
      reg_error <= access_error;
    end
  end

  kml_clock_gate u_write_data_gate (
    .clk(rules_clk),
    .enable(request_ok | ~reset_n),
    .test_enable(test_mode),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (!reset_n) begin
      rule_write_data <= 32'd0;
    end else begin
      rule_write_data <= reg_write_data;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    logic [7:0] register_select;

    kml_clock_gate u_select_gate (
      .clk(rules_clk),
      .enable(request_ok),
      .test_enable(test_mode),
      .gated_clk(select_clk[g])
    );

    always_ff @(posedge select_clk[g]) begin
      for (int k = 0; k < 8; k++) begin
        register_select[k] <= (request_index == 3'(k));
      end
    end
  end

  always_comb begin
    read_data_all = 32'd0;
    for (int r = 0; r < RULES; r++) begin
      read_data_all = read_data_all | rule_read_data[r];
    end
  end

  kml_clock_gate u_read_data_gate (
    .clk(rules_clk),
    .enable(access_pending),
    .test_enable(test_mode),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    reg_read_data <= read_data_all;
  end

  // Rules
  logic [RULES-1:0] fire;
  logic [1:0] rule_action [RULES];
  logic [12:0] rule_delay [RULES];
  logic [RULES-1:0] decided;

  for (genvar r = 0; r < RULES; r++) begin : g_rule
    kml_rule u_rule (
      .clk(rules_clk),
      .reset_n(reset_n),
      .test_mode(test_mode),
      .fragment_valid(fragment_1),
      .bundle(g_key[r / GROUP_SIZE].bundle),
      .channel(g_key[r / GROUP_SIZE].channel),
      .sequence_number(g_key[r / GROUP_SIZE].sequence_number),
      .draw(draws[16 * r +: 16]),
      .fire(fire[r]),
      .action(rule_action[r]),
      .delay(rule_delay[r]),
      .decided(decided[r]),
      .write_enable(write_enable[r]),
      .read_select(read_select[r]),
      .register_select(g_select[r / GROUP_SIZE].register_select),
      .write_data(rule_write_data),
      .read_data(rule_read_data[r])
    );
  end

  // Match stage (edge 5)
  // The action is registered with the fire bit, so that a fragment never
  // sees its match fields and its action from two different writes of
  // RULE_CONTROL.
  logic fragment_2;
  frame_status_t status_2;
  logic [7:0] channel_2;
  logic [5:0] bundle_2;
  logic short_2;
  logic begin_2;
  logic end_2;
  logic [23:0] sequence_2;
  logic [RULES-1:0] fire_2;
  logic [RULES-1:0][1:0] action_2;
  logic stage_2_clk;
  logic match_2_clk;

  always_ff @(posedge rules_clk) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
      fragment_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      fragment_2 <= fragment_1;
    end
  end

  kml_clock_gate u_stage_2_gate (
    .clk(rules_clk),
    .enable(valid_1),
    .test_enable(test_mode),
    .gated_clk(stage_2_clk)
  );

  // Fields a frame does not have are cleared here
  always_ff @(posedge stage_2_clk) begin
    status_2 <= status_1;
    channel_2 <= g_key[0].channel;
    bundle_2 <= mapped_1 ? g_key[0].bundle : 6'd0;
    short_2 <= short_1;
    begin_2 <= fragment_1 & begin_1;
    end_2 <= fragment_1 & end_1;
    sequence_2 <= fragment_1 ? g_key[0].sequence_number : 24'd0;
  end

  kml_clock_gate u_match_2_gate (
    .clk(rules_clk),
    .enable(fragment_1),
    .test_enable(test_mode),
    .gated_clk(match_2_clk)
  );

  always_ff @(posedge match_2_clk) begin
    fire_2 <= fire;
    for (int r = 0; r < RULES; r++) begin
      action_2[r] <= rule_action[r];
    end
  end

  // Decision stage
  logic [RULES-1:0] firing;
  logic [RULES-1:0] earlier;
  logic any_fire;
  logic [4:0] winner;
  logic [1:0] winner_action;
  logic [12:0] winner_delay;
  logic delay_action;
  logic hold;
  logic hold_full;
  logic [8:0] hold_slot;
  verdict_t verdict;

  assign firing = fire_2 & {RULES{fragment_2 & inject_enable}};

  // Lowest-numbered firing rule
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int r = 0; r < RULES; r++) begin
      earlier[r] = seen;
      seen = seen | firing[r];
    end
  end

  assign decided = firing & ~earlier;
  assign any_fire = |firing;

  always_comb begin
    winner = 5'd0;
    winner_action = 2'd0;
    winner_delay = 13'd0;
    for (int r = 0; r < RULES; r++) begin
      winner = winner | ({5{decided[r]}} & 5'(r));
      winner_action = winner_action | ({2{decided[r]}} & action_2[r]);
      winner_delay = winner_delay | ({13{decided[r]}} & rule_delay[r]);
    end
  end

  assign delay_action = any_fire & (winner_action == RULE_DELAY);
  assign hold = delay_action & ~hold_full;

  always_comb begin
    verdict = '0;
    verdict.status = status_2;
    verdict.rule_hit = any_fire;
    verdict.rule = winner;
    verdict.slot = hold ? hold_slot : 9'd0;
    verdict.channel = channel_2;
    verdict.bundle = bundle_2;
    verdict.short_format = short_2;
    verdict.begin_flag = begin_2;
    verdict.end_flag = end_2;
    verdict.sequence_number = sequence_2;
    if (!fragment_2) begin
      if (status_2 == STATUS_NOT_MP || status_2 == STATUS_UNMAPPED) begin
        verdict.action = ACTION_PASS;
      end else begin
        verdict.action = ACTION_DISCARD;
      end
    end else if (!any_fire) begin
      verdict.action = ACTION_PASS;
    end else if (hold) begin
      verdict.action = ACTION_HOLD;
    end else if (delay_action) begin
      verdict.action = ACTION_PASS;
    end else if (winner_action == RULE_DUPLICATE) begin
      verdict.action = ACTION_DUPLICATE;
    end else begin
      verdict.action = ACTION_DROP;
    end
  end

  always_ff @(posedge rules_clk) begin
    if (!reset_n) begin
      hold_overflow <= 1'b0;
    end else begin
      hold_overflow <= delay_action & hold_full;
    end
  end

  // Hold queue
  logic release_valid;
  logic release_waiting;
  verdict_t release_verdict;
  logic release_taken;

  kml_hold_queue u_hold_queue (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .decision_valid(valid_2),
    .push(hold),
    .push_verdict(verdict),
    .push_delay(winner_delay),
    .full(hold_full),
    .push_slot(hold_slot),
    .release_valid(release_valid),
    .release_waiting(release_waiting),
    .release_verdict(release_verdict),
    .pop(release_taken),
    .occupancy(hold_occupancy)
  );

  // Verdict link (edge 6)
  kml_verdict_queue u_verdict_queue (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .verdict_valid(valid_2),
    .verdict(verdict),
    .release_valid(release_valid),
    .release_waiting(release_waiting),
    .release_verdict(release_verdict),
    .release_taken(release_taken),
    .vd_valid(vd_valid),
    .vd_data(vd_data),
    .vd_ready(vd_ready),
    .overflow(verdict_overflow),
    .occupancy(verdict_occupancy)
  );

endmodule

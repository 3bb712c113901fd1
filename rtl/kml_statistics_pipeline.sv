// Read-modify-write pipeline of one statistics SRAM
//
// Each operation reads its row, adds its increment with saturation and
// writes the sum back, or for a clear-on-read returns the value and writes 0.
// A clear enters only in a cycle without an update, so every update lands
// either in the value read or in the counter after the clear. The last three
// writes are bypassed, because a read issued in the cycle of a write to the
// same row returns unknown data. The two older ones are merged into the read
// word as it is registered, so only the newest stands in the adder loop.
module kml_statistics_pipeline (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic init_active,
  input  logic [7:0] init_row,

  input  logic update_valid,
  input  logic [7:0] update_row,
  input  logic [23:0] update_increment,

  input  logic clear_start,
  input  logic [7:0] clear_row,
  output logic clear_result_valid,
  output logic [31:0] clear_result,

  output logic sram_read_enable,
  output logic [7:0] sram_read_address,
  input  logic [31:0] sram_read_data,
  output logic sram_write_enable,
  output logic [7:0] sram_write_address,
  output logic [31:0] sram_write_data,

  output logic busy
);

  logic clear_pending;
  logic clear_enter;
  logic stage1_load;

  logic stage1_valid;
  logic stage1_clear;
  logic [7:0] stage1_row;
  logic [23:0] stage1_increment;

  logic stage2_valid;
  logic stage2_clear;
  logic [7:0] stage2_row;
  logic [23:0] stage2_increment;

  logic stage3_valid;
  logic stage3_clear;
  logic [7:0] stage3_row;
  logic [23:0] stage3_increment;
  logic [31:0] stage3_read_word;
  logic stage3_hit_write;

  logic write_valid;
  logic [7:0] write_row;
  logic [31:0] write_value;

  logic history_valid;
  logic [7:0] history_row;
  logic [31:0] history_value;

  logic older_hit_write;
  logic older_hit_history;
  logic [31:0] older_value;

  logic [31:0] operand;
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [16:0] high_sum_carry;
  logic [32:0] sum;
  logic [31:0] saturated_sum;

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic write_clk;
  logic history_clk;

  // Clear admission
  // An update always has the slot. A clear waits for a cycle in which this
  // SRAM gets no update.
  assign clear_enter = (clear_start || clear_pending) && !update_valid;
  assign stage1_load = update_valid || clear_enter;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (clear_start || clear_pending) && update_valid;
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      write_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_load;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      write_valid <= stage3_valid;
      history_valid <= write_valid;
    end
  end

  assign busy = clear_pending | stage1_valid | stage2_valid | stage3_valid | write_valid | history_valid;

  // Stage 1, read address to the SRAM
  kml_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_load),
    .test_enable(test_mode),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_clear <= !update_valid;
    stage1_row <= update_valid ? update_row : clear_row;
    stage1_increment <= update_increment;
  end

  assign sram_read_enable = stage1_valid;
  assign sram_read_address = stage1_row;

  // Stage 2, SRAM read in progress
  kml_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(test_mode),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_clear <= stage1_clear;
    stage2_row <= stage1_row;
    stage2_increment <= stage1_increment;
  end

  // Stage 3, read word merged with the two older writes
  // A row written one or two operations earlier is taken from the write or
  // history register in place of the SRAM word, through the single 2:1 mux
  // that the read path allows.
  assign older_hit_write = write_valid && write_row == stage2_row;
  assign older_hit_history = history_valid && history_row == stage2_row;
  assign older_value = older_hit_write ? write_value : history_value;

  kml_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(test_mode),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_clear <= stage2_clear;
    stage3_row <= stage2_row;
    stage3_increment <= stage2_increment;
    stage3_read_word <= (older_hit_write || older_hit_history) ? older_value : sram_read_data;
    stage3_hit_write <= stage3_valid && stage3_row == stage2_row;
  end

  // Newest write bypass
  assign operand = stage3_hit_write ? write_value : stage3_read_word;

  // Saturating add
  // The upper half is added for both carries in parallel with the lower half,
  // because this add closes a one-cycle loop through the newest-write bypass.
  assign low_sum = {1'b0, operand[15:0]} + {1'b0, stage3_increment[15:0]};
  assign high_sum = {1'b0, operand[31:16]} + {9'd0, stage3_increment[23:16]};
  assign high_sum_carry = {1'b0, operand[31:16]} + {9'd0, stage3_increment[23:16]} + 17'd1;
  assign sum = low_sum[16] ? {high_sum_carry, low_sum[15:0]} : {high_sum, low_sum[15:0]};
  assign saturated_sum = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  assign clear_result_valid = stage3_valid && stage3_clear;
  assign clear_result = operand;

  // Write register, drives the SRAM write port
  kml_clock_gate u_write_gate (
    .clk(clk),
    .enable(stage3_valid),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= stage3_row;
    write_value <= stage3_clear ? 32'd0 : saturated_sum;
  end

  // The initialization pass owns the write port while the pipeline is empty
  assign sram_write_enable = init_active || write_valid;
  assign sram_write_address = init_active ? init_row : write_row;
  assign sram_write_data = init_active ? 32'd0 : write_value;

  // Write history for the bypass
  kml_clock_gate u_history_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(test_mode),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_row <= write_row;
    history_value <= write_value;
  end

endmodule

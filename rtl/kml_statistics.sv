// Per-bundle statistics counters and maximum reorder depth
//
// S0 counts fragments and S1 bytes by class, S2 losses, timeouts, FCS and
// format errors, each row being 4 x bundle + class or kind. Every SRAM has a
// read-modify-write pipeline of its own, and a clear-on-read from the register
// bus travels through the same pipeline. The maximum reorder depth of each
// bundle is kept in flip-flops and cleared when read.
module kml_statistics (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic init_active,
  input  logic [7:0] init_row,

  input  logic stat_valid,
  input  logic [5:0] stat_bundle,
  input  logic stat_fragment,
  input  logic [1:0] stat_class,
  input  logic [10:0] stat_length,
  input  logic stat_event,
  input  logic [1:0] stat_event_kind,
  input  logic [23:0] stat_event_count,
  input  logic stat_depth_valid,
  input  logic [5:0] stat_depth,

  input  logic reg_request,
  input  logic reg_write,
  input  logic [13:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,
  output logic reg_error
);

  localparam int BUNDLES = kml_pkg::BUNDLES;

  logic fragment_update;
  logic event_update;
  logic [7:0] fragment_row;
  logic [7:0] event_row;
  logic [7:0] clear_row;

  logic [2:0] clear_start;
  logic [2:0] clear_result_valid;
  logic [31:0] clear_result [3];

  logic [2:0] sram_read_enable;
  logic [7:0] sram_read_address [3];
  logic [31:0] sram_read_data [3];
  logic [2:0] sram_write_enable;
  logic [7:0] sram_write_address [3];
  logic [31:0] sram_write_data [3];

  logic depth_read;
  logic [5:0] depth_read_bundle;
  logic depth_update_load;
  logic depth_update_valid;
  logic [5:0] depth_update_bundle;
  logic [5:0] depth_update_value;
  logic [5:0] depth [BUNDLES];
  logic [BUNDLES-1:0] depth_clk;
  logic depth_update_clk;

  logic answer_load;
  logic [31:0] answer_value;
  logic answer_clk;

  // Unit clock, open for an update, a register access, the initialization
  // pass and while any pipeline still holds an operation
  logic [2:0] pipeline_busy;
  logic statistics_active;
  logic statistics_clk;

  assign statistics_active = ~reset_n | init_active | stat_valid | reg_request | reg_done | depth_update_valid
                             | (|pipeline_busy);

  kml_clock_gate u_statistics_gate (
    .clk(clk),
    .enable(statistics_active),
    .test_enable(test_mode),
    .gated_clk(statistics_clk)
  );

  // Update decode
  assign fragment_update = stat_valid && stat_fragment;
  assign event_update = stat_valid && stat_event;
  assign fragment_row = {stat_bundle, stat_class};
  assign event_row = {stat_bundle, stat_event_kind};

  // Register requests
  // Every register here is read-clear, so a write is refused. Address bits
  // 11:10 select S0, S1, S2 or the depth registers.
  assign clear_row = reg_address[9:2];
  assign depth_read = reg_request && !reg_write && reg_address[11:10] == 2'd3;
  assign depth_read_bundle = reg_address[7:2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      clear_start[i] = reg_request && !reg_write && reg_address[11:10] == 2'(i);
    end
  end

  // Counter pipelines
  kml_statistics_pipeline u_fragment_pipeline (
    .clk(statistics_clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .init_row(init_row),
    .update_valid(fragment_update),
    .update_row(fragment_row),
    .update_increment(24'd1),
    .clear_start(clear_start[0]),
    .clear_row(clear_row),
    .clear_result_valid(clear_result_valid[0]),
    .clear_result(clear_result[0]),
    .sram_read_enable(sram_read_enable[0]),
    .sram_read_address(sram_read_address[0]),
    .sram_read_data(sram_read_data[0]),
    .sram_write_enable(sram_write_enable[0]),
    .sram_write_address(sram_write_address[0]),
    .sram_write_data(sram_write_data[0]),
    .busy(pipeline_busy[0])
  );

  kml_statistics_pipeline u_byte_pipeline (
    .clk(statistics_clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .init_row(init_row),
    .update_valid(fragment_update),
    .update_row(fragment_row),
    .update_increment({13'd0, stat_length}),
    .clear_start(clear_start[1]),
    .clear_row(clear_row),
    .clear_result_valid(clear_result_valid[1]),
    .clear_result(clear_result[1]),
    .sram_read_enable(sram_read_enable[1]),
    .sram_read_address(sram_read_address[1]),
    .sram_read_data(sram_read_data[1]),
    .sram_write_enable(sram_write_enable[1]),
    .sram_write_address(sram_write_address[1]),
    .sram_write_data(sram_write_data[1]),
    .busy(pipeline_busy[1])
  );

  kml_statistics_pipeline u_event_pipeline (
    .clk(statistics_clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .init_row(init_row),
    .update_valid(event_update),
    .update_row(event_row),
    .update_increment(stat_event_count),
    .clear_start(clear_start[2]),
    .clear_row(clear_row),
    .clear_result_valid(clear_result_valid[2]),
    .clear_result(clear_result[2]),
    .sram_read_enable(sram_read_enable[2]),
    .sram_read_address(sram_read_address[2]),
    .sram_read_data(sram_read_data[2]),
    .sram_write_enable(sram_write_enable[2]),
    .sram_write_address(sram_write_address[2]),
    .sram_write_data(sram_write_data[2]),
    .busy(pipeline_busy[2])
  );

  // Counter SRAMs
  kml_sram_256x32 u_s0 (
    .clk(clk),
    .write_enable(sram_write_enable[0]),
    .write_address(sram_write_address[0]),
    .write_data(sram_write_data[0]),
    .read_enable(sram_read_enable[0]),
    .read_address(sram_read_address[0]),
    .read_data(sram_read_data[0])
  );

  kml_sram_256x32 u_s1 (
    .clk(clk),
    .write_enable(sram_write_enable[1]),
    .write_address(sram_write_address[1]),
    .write_data(sram_write_data[1]),
    .read_enable(sram_read_enable[1]),
    .read_address(sram_read_address[1]),
    .read_data(sram_read_data[1])
  );

  kml_sram_256x32 u_s2 (
    .clk(clk),
    .write_enable(sram_write_enable[2]),
    .write_address(sram_write_address[2]),
    .write_data(sram_write_data[2]),
    .read_enable(sram_read_enable[2]),
    .read_address(sram_read_address[2]),
    .read_data(sram_read_data[2])
  );

  // Depth update register
  // The depth arrives on the same bus but is compared one cycle later from a
  // local copy, which keeps the long wire from the tracker out of the compare.
  assign depth_update_load = stat_valid && stat_depth_valid;

  always_ff @(posedge statistics_clk) begin
    if (!reset_n) begin
      depth_update_valid <= 1'b0;
    end else begin
      depth_update_valid <= depth_update_load;
    end
  end

  kml_clock_gate u_depth_update_gate (
    .clk(statistics_clk),
    .enable(depth_update_load),
    .test_enable(test_mode),
    .gated_clk(depth_update_clk)
  );

  always_ff @(posedge depth_update_clk) begin
    depth_update_bundle <= stat_bundle;
    depth_update_value <= stat_depth;
  end

  // Maximum depth per bundle
  // Each entry compares against its own value, which keeps a 64-way mux out
  // of the clock gate enable. A read and an update of one bundle in the same
  // cycle return the old maximum and leave the update's depth behind, so the
  // update is counted after the clear.
  for (genvar b = 0; b < BUNDLES; b++) begin : g_depth
    logic update_hit;
    logic update_larger;
    logic clear_hit;
    logic [5:0] value;

    assign update_hit = depth_update_valid && depth_update_bundle == 6'(b);
    assign update_larger = depth_update_value > value;
    assign clear_hit = depth_read && depth_read_bundle == 6'(b);

    kml_clock_gate u_gate (
      .clk(statistics_clk),
      .enable(init_active || clear_hit || (update_hit && update_larger)),
      .test_enable(test_mode),
      .gated_clk(depth_clk[b])
    );

    always_ff @(posedge depth_clk[b]) begin
      value <= update_hit ? depth_update_value : 6'd0;
    end

    assign depth[b] = value;
  end

  // Register answer
  assign answer_load = depth_read || (|clear_result_valid);

  always_comb begin
    if (clear_result_valid[0]) begin
      answer_value = clear_result[0];
    end else if (clear_result_valid[1]) begin
      answer_value = clear_result[1];
    end else if (clear_result_valid[2]) begin
      answer_value = clear_result[2];
    end else begin
      answer_value = {26'd0, depth[depth_read_bundle]};
    end
  end

  always_ff @(posedge statistics_clk) begin
    if (!reset_n) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_done <= answer_load || (reg_request && reg_write);
      reg_error <= reg_request && reg_write;
    end
  end

  kml_clock_gate u_answer_gate (
    .clk(statistics_clk),
    .enable(answer_load),
    .test_enable(test_mode),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_read_data <= answer_value;
  end

endmodule

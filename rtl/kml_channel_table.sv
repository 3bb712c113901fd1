// Channel table: configuration, frame state and the upper 12 bits of a long
// sequence number for each channel, in flip-flops. Each of the three groups
// of an entry has its own clock gate, since they are written at different
// times by different sources and one common gate would need a hold mux on
// every bit. Nothing is clocked while the links are idle.
module kml_channel_table (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic init_active,

  // Input stage lookup, the byte also updates the frame state
  input  logic lookup_valid,
  input  logic [7:0] lookup_channel,
  input  logic lookup_flag,
  output logic lookup_enable,
  output logic lookup_mapped,
  output logic lookup_fcs32,
  output logic lookup_short,
  output logic [5:0] lookup_bundle,
  output logic [1:0] lookup_state,

  // Upper sequence bits
  input  logic upper_write,
  input  logic [7:0] upper_write_channel,
  input  logic [11:0] upper_write_value,
  input  logic [7:0] upper_read_channel,
  output logic [11:0] upper_read_value,

  // Register bus
  input  logic reg_request,
  input  logic reg_write,
  input  logic [13:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,
  output logic reg_error
);

  localparam int CHANNELS = kml_pkg::CHANNELS;
  // Frame states: hunt 0, idle 1, in frame 2
  localparam logic [1:0] STATE_HUNT = 2'd0;

  // Configuration as {short, fcs32, mapped, enable, bundle}
  logic [9:0] config_table [CHANNELS];
  logic [1:0] state_table [CHANNELS];
  logic [11:0] upper_table [CHANNELS];

  // Register access decode
  logic address_error;
  logic [7:0] access_channel;
  logic config_write;
  logic [9:0] config_value;

  assign address_error = reg_address[13:10] != 4'b0001;
  assign access_channel = reg_address[9:2];
  assign config_write = reg_request & reg_write & ~address_error & ~init_active;
  assign config_value = reset_n ? {reg_write_data[11:8], reg_write_data[5:0]} : 10'd0;

  logic flag_arrives;
  logic byte_arrives;

  assign flag_arrives = lookup_valid & lookup_flag;
  assign byte_arrives = lookup_valid & ~lookup_flag;

  // Entries
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_entry
    logic config_load;
    logic state_force;
    logic state_change;
    logic state_load;
    logic upper_load;
    logic config_clk;
    logic state_clk;
    logic upper_clk;
    logic [9:0] config_entry;
    logic [1:0] state_entry;
    logic [11:0] upper_entry;

    // A reset or a write that clears enable sends the channel to hunt
    assign config_load = ~reset_n | (config_write & (access_channel == channel));
    assign state_force = config_load & ~config_value[6];

    // Each entry updates its own state, which keeps the read mux out of the
    // loop. Hunt and in frame end on a flag and idle ends on any other byte,
    // so bit 0 alone selects both the event and the next state.
    assign state_change = (lookup_channel == channel) & config_entry[6] & (state_entry[0] ? byte_arrives : flag_arrives);
    assign state_load = state_force | state_change;
    assign upper_load = upper_write & (upper_write_channel == channel);

    kml_clock_gate u_config_gate (
      .clk(clk),
      .enable(config_load),
      .test_enable(test_mode),
      .gated_clk(config_clk)
    );

    kml_clock_gate u_state_gate (
      .clk(clk),
      .enable(state_load),
      .test_enable(test_mode),
      .gated_clk(state_clk)
    );

    kml_clock_gate u_upper_gate (
      .clk(clk),
      .enable(upper_load),
      .test_enable(test_mode),
      .gated_clk(upper_clk)
    );

    always_ff @(posedge config_clk) begin
      config_entry <= config_value;
    end

    always_ff @(posedge state_clk) begin
      if (state_force) begin
        state_entry <= STATE_HUNT;
      end else begin
        state_entry <= {state_entry[0], ~state_entry[0]};
      end
    end

    always_ff @(posedge upper_clk) begin
      upper_entry <= upper_write_value;
    end

    assign config_table[channel] = config_entry;
    assign state_table[channel] = state_entry;
    assign upper_table[channel] = upper_entry;
  end

  // Reads
  assign {lookup_short, lookup_fcs32, lookup_mapped, lookup_enable, lookup_bundle} = config_table[lookup_channel];
  assign lookup_state = state_table[lookup_channel];
  assign upper_read_value = upper_table[upper_read_channel];

  // Register response
  logic response_load;
  logic response_clk;
  logic [9:0] response_config;

  assign response_load = ~reset_n | reg_request;

  kml_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_request & ~init_active;
    end
  end

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      reg_error <= 1'b0;
      response_config <= 10'd0;
    end else begin
      reg_error <= address_error;
      response_config <= config_table[access_channel];
    end
  end

  assign reg_read_data = {20'd0, response_config[9:6], 2'd0, response_config[5:0]};

endmodule

// Channel table: configuration, frame state and the upper 12 bits of a long
// sequence number for each channel, in flip-flops. Each of the three groups
// of an entry has its own clock gate, since they are written at different
// times by different sources and one common gate would need a hold mux on
// every bit. The entry gates sit behind one table gate that opens for a data
// byte, for a flag while an enabled channel hunts or is in a frame, for an
// upper write, a register access or reset, so nothing is clocked while the
// links are idle. Only the enable and frame state are read
// at the input stage. The rest of the configuration is read one stage later
// by the read-stage channel, which changes only when a byte is accepted.
module kml_channel_table (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic init_active,

  // Input stage lookup, the byte also updates the frame state
  input  logic lookup_valid,
  input  logic [7:0] lookup_channel,
  input  logic lookup_flag,
  input  logic lookup_accept,
  output logic lookup_enable,
  output logic [1:0] lookup_state,
  output logic flag_watch,

  // Read stage lookup
  input  logic [7:0] read_channel,
  output logic read_mapped,
  output logic read_fcs32,
  output logic read_short,
  output logic [5:0] read_bundle,
  output logic [11:0] read_upper,

  // Upper sequence bits
  input  logic upper_write,
  input  logic [7:0] upper_write_channel,
  input  logic [11:0] upper_write_value,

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

  // Table clock
  // The gate sits at the root of the clock tree, where the clock arrives
  // well before it reaches the registers, so its enable must not wait for the
  // state lookup. Opening for every data byte, and for every flag while some
  // enabled channel waits for one, covers each accepted byte.
  logic [CHANNELS-1:0] flag_waiting;
  logic table_active;
  logic table_clk;

  assign flag_watch = |flag_waiting;
  assign table_active = ~reset_n | reg_request | reg_done | upper_write | (lookup_valid & (~lookup_flag | flag_watch));

  kml_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_active),
    .test_enable(test_mode),
    .gated_clk(table_clk)
  );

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
      .clk(table_clk),
      .enable(config_load),
      .test_enable(test_mode),
      .gated_clk(config_clk)
    );

    kml_clock_gate u_state_gate (
      .clk(table_clk),
      .enable(state_load),
      .test_enable(test_mode),
      .gated_clk(state_clk)
    );

    kml_clock_gate u_upper_gate (
      .clk(table_clk),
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

    assign flag_waiting[channel] = config_entry[6] & ~state_entry[0];
    assign config_table[channel] = config_entry;
    assign state_table[channel] = state_entry;
    assign upper_table[channel] = upper_entry;
  end

  // Input stage reads
  assign lookup_enable = config_table[lookup_channel][6];
  assign lookup_state = state_table[lookup_channel];

  // Register response
  logic response_load;
  logic response_clk;
  logic [9:0] response_config;

  assign response_load = ~reset_n | reg_request;

  kml_clock_gate u_response_gate (
    .clk(table_clk),
    .enable(response_load),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  // Read stage reads. A configuration write in the cycle in which the byte
  // was looked up has already replaced the entry, so we take the old value
  // from the response register, which the write loaded at the same edge.
  logic written_load;
  logic written_clk;
  logic read_written;
  logic [9:0] read_config;

  assign written_load = ~reset_n | lookup_accept;

  kml_clock_gate u_written_gate (
    .clk(table_clk),
    .enable(written_load),
    .test_enable(test_mode),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!reset_n) begin
      read_written <= 1'b0;
    end else begin
      read_written <= config_write & (access_channel == lookup_channel);
    end
  end

  assign read_config = read_written ? response_config : config_table[read_channel];
  assign {read_short, read_fcs32, read_mapped, read_bundle} = {read_config[9:7], read_config[5:0]};
  assign read_upper = upper_table[read_channel];

  always_ff @(posedge table_clk) begin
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

// HDLC deframer for 256 time-multiplexed channels, with the parser behind it.
// A byte sampled at edge 0 is filtered by its channel's frame state, so idle
// flags stop at the input stage. An accepted byte reads its 64-bit context
// (CRC in D0, parse state in D1) at edge 1 and registers it at edge 2, taking
// a write still in flight from the update logic or the last-write register
// instead. At edge 3 the updated context is written back and a closing flag
// registers a descriptor. The pipeline behind the input stage runs on its own
// gated clock branch, which opens only while a byte is accepted or still on
// its way, so idle flags clock nothing but the input stage.
module kml_deframer
  import kml_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic init_active,
  input  logic [7:0] init_row,

  // Framer stream
  input  logic fr_valid,
  input  logic [7:0] fr_chan,
  input  logic [7:0] fr_data,

  // Register bus
  input  logic reg_request,
  input  logic reg_write,
  input  logic [13:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,
  output logic reg_error,

  // Descriptor bus
  output logic desc_valid,
  output descriptor_t desc
);

  localparam logic [1:0] STATE_HUNT = 2'd0;
  localparam logic [1:0] STATE_IDLE = 2'd1;
  localparam logic [1:0] STATE_FRAME = 2'd2;
  localparam logic [7:0] FLAG = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  // Context word in D1
  typedef struct packed {
    logic spare;
    logic escape;
    logic [3:0] phase;
    logic [11:0] count;
    logic begin_flag;
    logic end_flag;
    logic [11:0] sequence_low;
  } frame_context_t;

  // Idle context, written at every close and by the initialization pass
  localparam logic [31:0] IDLE_CRC = 32'hFFFF_FFFF;
  localparam frame_context_t IDLE_CONTEXT = '0;

  // Input stage, edge 0
  logic input_valid;
  logic [7:0] input_channel;
  logic [7:0] input_data;
  logic input_clk;

  kml_clock_gate u_input_gate (
    .clk(clk),
    .enable(fr_valid),
    .test_enable(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fr_valid & ~init_active;
    end
  end

  always_ff @(posedge input_clk) begin
    input_channel <= fr_chan;
    input_data <= fr_data;
  end

  // Channel table
  logic entry_enable;
  logic [1:0] entry_state;
  logic flag_watch;
  logic input_flag;
  logic accept;
  logic upper_write;
  logic [11:0] upper_value;
  logic table_upper_write;
  logic [7:0] table_upper_channel;
  logic [11:0] table_upper_value;

  logic [7:0] read_channel;
  logic read_fcs32;
  logic read_short;
  logic read_mapped;
  logic [5:0] read_bundle;
  logic [11:0] read_upper;
  logic update_valid;
  logic [7:0] update_channel;
  logic update_take;

  kml_channel_table u_channel_table (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .lookup_valid(input_valid),
    .lookup_channel(input_channel),
    .lookup_flag(input_flag),
    .lookup_accept(accept),
    .lookup_enable(entry_enable),
    .lookup_state(entry_state),
    .flag_watch(flag_watch),
    .read_channel(read_channel),
    .read_mapped(read_mapped),
    .read_fcs32(read_fcs32),
    .read_short(read_short),
    .read_bundle(read_bundle),
    .read_upper(read_upper),
    .upper_write(table_upper_write),
    .upper_write_channel(table_upper_channel),
    .upper_write_value(table_upper_value),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error)
  );

  // Frame state filter, the same rules by which the table moves the state.
  // A flag while hunting ends the hunt and passes on as a clear, which
  // rewrites the context left behind by a disabled frame.
  logic input_live;
  logic accept_clear;
  logic accept_open;
  logic accept_data;
  logic accept_close;

  assign input_flag = input_data == FLAG;
  assign input_live = input_valid & entry_enable;
  assign accept_clear = input_live & (entry_state == STATE_HUNT) & input_flag;
  assign accept_open = input_live & (entry_state == STATE_IDLE) & ~input_flag;
  assign accept_data = input_live & (entry_state == STATE_FRAME) & ~input_flag;
  assign accept_close = input_live & (entry_state == STATE_FRAME) & input_flag;
  assign accept = accept_clear | accept_open | accept_data | accept_close;

  // Pipeline clock
  logic pipeline_active;
  logic pipeline_clk;

  kml_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_active),
    .test_enable(test_mode),
    .gated_clk(pipeline_clk)
  );

  // Read stage, edge 1
  logic read_valid;
  logic [7:0] read_data;
  logic read_close;
  logic read_clear;
  logic read_from_update;
  logic read_from_written;
  logic read_clk;

  kml_clock_gate u_read_gate (
    .clk(pipeline_clk),
    .enable(accept),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= accept;
    end
  end

  // The byte now in the read stage writes its row at edge 2 and the one in
  // the update stage at edge 1, both too late for this byte's SRAM read.
  always_ff @(posedge read_clk) begin
    read_channel <= input_channel;
    read_data <= input_data;
    read_close <= accept_close;
    read_clear <= accept_clear;
    read_from_update <= read_valid & (read_channel == input_channel);
    read_from_written <= update_valid & (update_channel == input_channel);
  end

  // Context memories. The read address holds while nothing is accepted, so
  // idle flags leave the macro pins still.
  logic context_write;
  logic [7:0] context_write_address;
  logic [7:0] context_read_address;
  logic [31:0] write_crc;
  frame_context_t write_context;
  logic [31:0] sram_crc;
  logic [31:0] sram_context;

  assign context_write = update_valid | init_active;
  assign context_write_address = init_active ? init_row : update_channel;
  assign context_read_address = accept ? input_channel : read_channel;

  kml_sram_256x32 u_d0 (
    .clk(clk),
    .write_enable(context_write),
    .write_address(context_write_address),
    .write_data(write_crc),
    .read_enable(accept),
    .read_address(context_read_address),
    .read_data(sram_crc)
  );

  kml_sram_256x32 u_d1 (
    .clk(clk),
    .write_enable(context_write),
    .write_address(context_write_address),
    .write_data(write_context),
    .read_enable(accept),
    .read_address(context_read_address),
    .read_data(sram_context)
  );

  // Bypass of the last two writes
  logic [31:0] written_crc;
  frame_context_t written_context;
  logic [31:0] bypass_crc;
  frame_context_t bypass_context;
  logic bypass;

  assign bypass = read_from_update | read_from_written;
  assign bypass_crc = read_from_update ? write_crc : written_crc;
  assign bypass_context = read_from_update ? write_context : written_context;

  // Update stage, edge 2
  logic update_close;
  logic update_clear;
  logic [7:0] update_data;
  logic update_fcs32;
  logic update_short;
  logic update_mapped;
  logic [5:0] update_bundle;
  logic [11:0] update_upper;
  logic [31:0] update_crc;
  frame_context_t update_context;
  logic update_clk;

  kml_clock_gate u_update_gate (
    .clk(pipeline_clk),
    .enable(read_valid),
    .test_enable(test_mode),
    .gated_clk(update_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge update_clk) begin
    update_channel <= read_channel;
    update_data <= read_data;
    update_close <= read_close;
    update_clear <= read_clear;
    update_fcs32 <= read_fcs32;
    update_short <= read_short;
    update_mapped <= read_mapped;
    update_bundle <= read_bundle;
    update_upper <= read_upper;
    update_crc <= bypass ? bypass_crc : sram_crc;
    update_context <= bypass ? bypass_context : sram_context;
  end

  // Destuff
  logic update_byte;
  logic escape_byte;
  logic [7:0] destuffed;

  assign update_byte = ~update_close & ~update_clear;
  assign escape_byte = (update_data == ESCAPE) & ~update_context.escape;
  assign update_take = update_valid & update_byte & ~escape_byte;
  assign destuffed = update_data ^ {2'b00, update_context.escape, 5'b00000};

  // CRC
  logic [31:0] next_crc;
  logic fcs_good;

  kml_crc u_crc (
    .crc_in(update_crc),
    .data(destuffed),
    .fcs32(update_fcs32),
    .crc_out(next_crc),
    .residue_good(fcs_good)
  );

  // Parser
  logic [3:0] next_phase;
  logic [11:0] next_sequence_low;
  logic next_begin_flag;
  logic next_end_flag;
  frame_status_t close_status;
  logic [10:0] close_length;

  kml_parser u_parser (
    .take(update_take),
    .data(destuffed),
    .short_format(update_short),
    .phase(update_context.phase),
    .sequence_low(update_context.sequence_low),
    .begin_flag(update_context.begin_flag),
    .end_flag(update_context.end_flag),
    .next_phase(next_phase),
    .next_sequence_low(next_sequence_low),
    .next_begin_flag(next_begin_flag),
    .next_end_flag(next_end_flag),
    .upper_write(upper_write),
    .upper_value(upper_value),
    .fcs32(update_fcs32),
    .mapped(update_mapped),
    .abort(update_context.escape),
    .fcs_good(fcs_good),
    .count(update_context.count),
    .status(close_status),
    .length(close_length)
  );

  // Next context. The byte count saturates, which keeps too long frames
  // recognisable however long they run.
  logic [11:0] next_count;
  logic force_idle;
  frame_context_t next_context;

  always_comb begin
    next_count = update_context.count;
    if (update_take && update_context.count != 12'hFFF) begin
      next_count = update_context.count + 12'd1;
    end
  end

  always_comb begin
    next_context.spare = 1'b0;
    next_context.escape = update_byte & escape_byte;
    next_context.phase = next_phase;
    next_context.count = next_count;
    next_context.begin_flag = next_begin_flag;
    next_context.end_flag = next_end_flag;
    next_context.sequence_low = next_sequence_low;
  end

  assign force_idle = init_active | ~update_byte;
  assign write_crc = force_idle ? IDLE_CRC : (update_take ? next_crc : update_crc);
  assign write_context = force_idle ? IDLE_CONTEXT : next_context;

  // Upper sequence bits go to the table one cycle late, from registers,
  // since they fan out to every entry. The close of a fragment follows at
  // least four bytes later (low byte, FCS) and reads them in its read stage,
  // after the write.
  logic table_upper_clk;

  kml_clock_gate u_table_upper_gate (
    .clk(pipeline_clk),
    .enable(upper_write),
    .test_enable(test_mode),
    .gated_clk(table_upper_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      table_upper_write <= 1'b0;
    end else begin
      table_upper_write <= upper_write;
    end
  end

  always_ff @(posedge table_upper_clk) begin
    table_upper_channel <= update_channel;
    table_upper_value <= upper_value;
  end

  // Last write, edge 3
  logic written_clk;

  kml_clock_gate u_written_gate (
    .clk(pipeline_clk),
    .enable(update_valid),
    .test_enable(test_mode),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_crc <= write_crc;
    written_context <= write_context;
  end

  // Descriptor, edge 3. Fields that a frame other than a fragment does not
  // have are cleared here, the bundle only for an unmapped channel.
  logic descriptor_load;
  logic descriptor_clk;
  logic fragment;
  logic desc_mapped;
  frame_status_t desc_status;
  logic [7:0] desc_channel;
  logic [5:0] desc_bundle;
  logic desc_short;
  logic desc_begin;
  logic desc_end;
  logic [10:0] desc_length;
  logic [23:0] desc_sequence;

  assign descriptor_load = update_valid & update_close;
  assign fragment = close_status == STATUS_FRAGMENT;

  kml_clock_gate u_descriptor_gate (
    .clk(pipeline_clk),
    .enable(descriptor_load),
    .test_enable(test_mode),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= descriptor_load;
    end
  end

  always_ff @(posedge descriptor_clk) begin
    desc_mapped <= update_mapped;
    desc_status <= close_status;
    desc_channel <= update_channel;
    desc_bundle <= update_mapped ? update_bundle : 6'd0;
    desc_short <= update_short;
    desc_begin <= fragment & update_context.begin_flag;
    desc_end <= fragment & update_context.end_flag;
    desc_length <= close_length;
    if (!fragment) begin
      desc_sequence <= 24'd0;
    end else if (update_short) begin
      desc_sequence <= {12'd0, update_context.sequence_low};
    end else begin
      desc_sequence <= {update_upper, update_context.sequence_low};
    end
  end

  // Every stage and the table's upper write keep the branch open until they
  // empty. The gate sits at the root of the clock tree, so a byte opens it
  // without waiting for the state lookup: any data byte, and any flag while
  // some enabled channel waits for one, which covers every accepted byte.
  assign pipeline_active = ~reset_n | (input_valid & (~input_flag | flag_watch)) | read_valid | update_valid
    | table_upper_write | desc_valid;

  // Packed in field order, reserved bits first
  assign desc = {8'd0, desc_mapped, desc_status, desc_channel, desc_bundle, desc_short, desc_begin, desc_end, desc_length, desc_sequence};

endmodule

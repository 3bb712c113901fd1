// Register file of the core domain
//
// The regfile takes one access at a time from the AXI slave over a four-phase
// handshake of levels, performs it on a global register or passes it to the
// unit that owns the address, and answers when that unit is done. It also runs
// the initialization pass after a core reset and drives the interrupt level.
module kml_regfile (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,

  input  logic request,
  input  logic request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_data,
  output logic answer,
  output logic [31:0] answer_data,
  output logic answer_error,
  output logic busy,
  output logic core_ready,
  output logic irq_level,

  output logic init_active,
  output logic [7:0] init_row,

  output logic inject_enable,
  output logic [31:0] lfsr_seed,
  output logic lfsr_seed_write,
  output logic [15:0] sweep_interval,

  input  logic verdict_overflow,
  input  logic hold_overflow,
  input  logic [9:0] hold_occupancy,
  input  logic [4:0] verdict_occupancy,

  output logic reg_write,
  output logic [13:0] reg_address,
  output logic [31:0] reg_write_data,

  output logic deframer_request,
  input  logic deframer_done,
  input  logic [31:0] deframer_read_data,
  input  logic deframer_error,

  output logic injector_request,
  input  logic injector_done,
  input  logic [31:0] injector_read_data,
  input  logic injector_error,

  output logic tracker_request,
  input  logic tracker_done,
  input  logic [31:0] tracker_read_data,
  input  logic tracker_error,

  output logic statistics_request,
  input  logic statistics_done,
  input  logic [31:0] statistics_read_data,
  input  logic statistics_error
);

  // Global register word addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h001;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h005;
  localparam logic [11:0] ADDRESS_VERDICT_OVERFLOW = 12'h006;
  localparam logic [11:0] ADDRESS_HOLD_OVERFLOW = 12'h007;
  localparam logic [11:0] ADDRESS_SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] ADDRESS_LFSR_SEED = 12'h009;
  localparam logic [11:0] ADDRESS_BUNDLE_COMMAND = 12'h00A;

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(kml_pkg::CHANNELS - 1), 8'(kml_pkg::BUNDLES - 1),
                                          3'd0, 5'(kml_pkg::RULES)};

  logic take;
  logic [11:0] request_word;
  logic target_deframer;
  logic target_injector;
  logic target_statistics;
  logic target_tracker;
  logic target_local;
  logic local_request;
  logic finishing;
  logic unit_done;
  logic [31:0] unit_read_data;
  logic unit_error;
  logic answer_load;
  logic [11:0] access_word;

  logic local_read;
  logic local_write;
  logic write_control;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_sweep_interval;
  logic write_lfsr_seed;
  logic read_verdict_overflow;
  logic read_hold_overflow;
  logic [31:0] local_read_data;
  logic local_error;

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [31:0] verdict_overflow_count;
  logic [31:0] hold_overflow_count;
  logic verdict_overflow_clear;
  logic hold_overflow_clear;
  logic verdict_overflow_load;
  logic hold_overflow_load;

  logic init_clk;
  logic access_clk;
  logic answer_clk;
  logic control_clk;
  logic sweep_interval_clk;
  logic lfsr_seed_clk;
  logic verdict_overflow_clk;
  logic hold_overflow_clk;

  // Register file clock, open for reset, the initialization pass, an access,
  // an overflow and the interrupt level that follows a change of status
  logic irq_change;
  logic regfile_active;
  logic regfile_clk;

  assign irq_change = irq_level != (|(irq_status & irq_enable));
  assign regfile_active = ~reset_n | init_active | request | busy | verdict_overflow | hold_overflow | lfsr_seed_write
                          | irq_change;

  kml_clock_gate u_regfile_gate (
    .clk(clk),
    .enable(regfile_active),
    .test_enable(test_mode),
    .gated_clk(regfile_clk)
  );

  // Initialization pass
  kml_clock_gate u_init_gate (
    .clk(regfile_clk),
    .enable(!reset_n || init_active),
    .test_enable(test_mode),
    .gated_clk(init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_row <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      init_active <= init_row != 8'd255;
      init_row <= init_row + 8'd1;
      core_ready <= init_row == 8'd255;
    end
  end

  // Address decode of a new request
  // BUNDLE_COMMAND is a global address, but its write is performed by the tracker.
  assign request_word = request_address[13:2];
  assign take = request && !busy && core_ready;

  assign target_deframer = request_address[13:10] == 4'b0001;
  assign target_injector = request_address[13:11] == 3'b001;
  assign target_statistics = request_address[13:12] == 2'b01 && request_address[11:8] <= 4'hC;
  assign target_tracker = request_address[13:8] == 6'h1D || (request_write && request_word == ADDRESS_BUNDLE_COMMAND);
  assign target_local = !(target_deframer || target_injector || target_statistics || target_tracker);

  // Handshake with the AXI slave
  // The answer falls once the request has fallen, and busy falls one cycle
  // later, so the slave never sees a low answer with a stale busy.
  always_ff @(posedge regfile_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      answer <= 1'b0;
      finishing <= 1'b0;
      local_request <= 1'b0;
      deframer_request <= 1'b0;
      injector_request <= 1'b0;
      tracker_request <= 1'b0;
      statistics_request <= 1'b0;
    end else begin
      busy <= take || (busy && !finishing);
      answer <= answer_load || (answer && request);
      finishing <= answer && !request;
      local_request <= take && target_local;
      deframer_request <= take && target_deframer;
      injector_request <= take && target_injector;
      tracker_request <= take && target_tracker;
      statistics_request <= take && target_statistics;
    end
  end

  // Access held for the units
  // The slave may be reset during an access, so the core keeps its own copy.
  kml_clock_gate u_access_gate (
    .clk(regfile_clk),
    .enable(take),
    .test_enable(test_mode),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    reg_write <= request_write;
    reg_address <= request_address;
    reg_write_data <= request_data;
  end

  assign access_word = reg_address[13:2];

  // Unit answers
  assign unit_done = deframer_done || injector_done || tracker_done || statistics_done;
  assign unit_read_data = ({32{deframer_done}} & deframer_read_data)
                        | ({32{injector_done}} & injector_read_data)
                        | ({32{tracker_done}} & tracker_read_data)
                        | ({32{statistics_done}} & statistics_read_data);
  assign unit_error = (deframer_done && deframer_error)
                    || (injector_done && injector_error)
                    || (tracker_done && tracker_error)
                    || (statistics_done && statistics_error);

  assign answer_load = local_request || unit_done;

  kml_clock_gate u_answer_gate (
    .clk(regfile_clk),
    .enable(answer_load),
    .test_enable(test_mode),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= local_request ? local_read_data : unit_read_data;
    answer_error <= local_request ? local_error : unit_error;
  end

  // Global register access
  assign local_read = local_request && !reg_write;
  assign local_write = local_request && reg_write;
  assign write_control = local_write && access_word == ADDRESS_CONTROL;
  assign write_irq_status = local_write && access_word == ADDRESS_IRQ_STATUS;
  assign write_irq_enable = local_write && access_word == ADDRESS_IRQ_ENABLE;
  assign write_sweep_interval = local_write && access_word == ADDRESS_SWEEP_INTERVAL;
  assign write_lfsr_seed = local_write && access_word == ADDRESS_LFSR_SEED;
  assign read_verdict_overflow = local_read && access_word == ADDRESS_VERDICT_OVERFLOW;
  assign read_hold_overflow = local_read && access_word == ADDRESS_HOLD_OVERFLOW;

  always_comb begin
    local_read_data = 32'd0;
    local_error = 1'b0;
    case (access_word)
      ADDRESS_ID: begin
        local_read_data = kml_pkg::ID_VALUE;
        local_error = reg_write;
      end
      ADDRESS_CONFIG: begin
        local_read_data = CONFIG_VALUE;
        local_error = reg_write;
      end
      ADDRESS_CONTROL: begin
        local_read_data = {31'd0, inject_enable};
      end
      ADDRESS_STATUS: begin
        local_read_data = {16'd0, verdict_occupancy, hold_occupancy, core_ready};
        local_error = reg_write;
      end
      ADDRESS_IRQ_STATUS: begin
        local_read_data = {30'd0, irq_status};
      end
      ADDRESS_IRQ_ENABLE: begin
        local_read_data = {30'd0, irq_enable};
      end
      ADDRESS_VERDICT_OVERFLOW: begin
        local_read_data = verdict_overflow_count;
        local_error = reg_write;
      end
      ADDRESS_HOLD_OVERFLOW: begin
        local_read_data = hold_overflow_count;
        local_error = reg_write;
      end
      ADDRESS_SWEEP_INTERVAL: begin
        local_read_data = {16'd0, sweep_interval};
      end
      ADDRESS_LFSR_SEED: begin
        local_read_data = lfsr_seed;
      end
      ADDRESS_BUNDLE_COMMAND: begin
        local_read_data = 32'd0;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  // CONTROL
  // Bits 31:1 are reserved. A later control bit is meant to join this
  // register on the same gated clock.
  kml_clock_gate u_control_gate (
    .clk(regfile_clk),
    .enable(!reset_n || write_control),
    .test_enable(test_mode),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      inject_enable <= 1'b0;
    end else begin
      inject_enable <= reg_write_data[0];
    end
  end

  // SWEEP_INTERVAL
  kml_clock_gate u_sweep_interval_gate (
    .clk(regfile_clk),
    .enable(!reset_n || write_sweep_interval),
    .test_enable(test_mode),
    .gated_clk(sweep_interval_clk)
  );

  always_ff @(posedge sweep_interval_clk) begin
    if (!reset_n) begin
      sweep_interval <= 16'd4096;
    end else begin
      sweep_interval <= reg_write_data[15:0];
    end
  end

  // LFSR_SEED
  kml_clock_gate u_lfsr_seed_gate (
    .clk(regfile_clk),
    .enable(!reset_n || write_lfsr_seed),
    .test_enable(test_mode),
    .gated_clk(lfsr_seed_clk)
  );

  always_ff @(posedge lfsr_seed_clk) begin
    if (!reset_n) begin
      lfsr_seed <= 32'd1;
    end else begin
      lfsr_seed <= reg_write_data;
    end
  end

  always_ff @(posedge regfile_clk) begin
    if (!reset_n) begin
      lfsr_seed_write <= 1'b0;
    end else begin
      lfsr_seed_write <= write_lfsr_seed;
    end
  end

  // Interrupt status and enable
  // An overflow in the cycle of a clearing write leaves its bit set.
  always_ff @(posedge regfile_clk) begin
    if (!reset_n) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~({2{write_irq_status}} & reg_write_data[1:0]))
                  | {hold_overflow, verdict_overflow};
      if (write_irq_enable) begin
        irq_enable <= reg_write_data[1:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Overflow counters, saturating and cleared by a read
  // An overflow in the cycle of the read is left in the counter.
  assign verdict_overflow_clear = read_verdict_overflow;
  assign hold_overflow_clear = read_hold_overflow;
  assign verdict_overflow_load = !reset_n || verdict_overflow || verdict_overflow_clear;
  assign hold_overflow_load = !reset_n || hold_overflow || hold_overflow_clear;

  kml_clock_gate u_verdict_overflow_gate (
    .clk(regfile_clk),
    .enable(verdict_overflow_load),
    .test_enable(test_mode),
    .gated_clk(verdict_overflow_clk)
  );

  always_ff @(posedge verdict_overflow_clk) begin
    if (!reset_n) begin
      verdict_overflow_count <= 32'd0;
    end else if (verdict_overflow_clear) begin
      verdict_overflow_count <= {31'd0, verdict_overflow};
    end else if (verdict_overflow_count != 32'hFFFF_FFFF) begin
      verdict_overflow_count <= verdict_overflow_count + 32'd1;
    end
  end

  kml_clock_gate u_hold_overflow_gate (
    .clk(regfile_clk),
    .enable(hold_overflow_load),
    .test_enable(test_mode),
    .gated_clk(hold_overflow_clk)
  );

  always_ff @(posedge hold_overflow_clk) begin
    if (!reset_n) begin
      hold_overflow_count <= 32'd0;
    end else if (hold_overflow_clear) begin
      hold_overflow_count <= {31'd0, hold_overflow};
    end else if (hold_overflow_count != 32'hFFFF_FFFF) begin
      hold_overflow_count <= hold_overflow_count + 32'd1;
    end
  end

endmodule

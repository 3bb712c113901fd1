// AXI4-Lite slave on aclk
//
// The slave collects one access at a time, a write when a write and a read
// are both offered, and passes it to the core as a request level that is held
// until the core's answer rises. It opens its ready outputs only while the
// core is ready and has finished any earlier access, which also covers an
// access that the core took just before an AXI reset.
module kml_axi_slave (
  input  logic aclk,
  input  logic reset_n,
  input  logic test_mode,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic irq,

  output logic request,
  output logic request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  input  logic answer,
  input  logic [31:0] answer_data,
  input  logic answer_error,
  input  logic busy,
  input  logic core_ready,
  input  logic irq_level
);

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE,
    STATE_READ,
    STATE_REQUEST,
    STATE_RESPONSE
  } state_t;

  state_t state;
  logic core_free;
  logic address_taken;
  logic data_taken;
  logic address_held;
  logic data_held;
  logic write_address_load;
  logic read_address_load;
  logic data_load;
  logic answer_taken;

  logic address_clk;
  logic data_clk;
  logic read_data_clk;

  assign core_free = core_ready && !busy && !answer;
  assign address_taken = s_axi_awvalid && s_axi_awready;
  assign data_taken = s_axi_wvalid && s_axi_wready;
  assign write_address_load = state == STATE_WRITE && address_taken;
  assign read_address_load = state == STATE_READ && s_axi_arvalid && s_axi_arready;
  assign data_load = state == STATE_WRITE && data_taken;
  assign answer_taken = state == STATE_REQUEST && request && answer;

  // Access control
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      case (state)
        STATE_IDLE: begin
          address_held <= 1'b0;
          data_held <= 1'b0;
          if (core_free && (s_axi_awvalid || s_axi_wvalid)) begin
            state <= STATE_WRITE;
            request_write <= 1'b1;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (core_free && s_axi_arvalid) begin
            state <= STATE_READ;
            request_write <= 1'b0;
            s_axi_arready <= 1'b1;
          end
        end

        // Address and data in either order, readies closed while the core is
        // not ready
        STATE_WRITE: begin
          address_held <= address_held || address_taken;
          data_held <= data_held || data_taken;
          s_axi_awready <= !(address_held || address_taken) && core_ready;
          s_axi_wready <= !(data_held || data_taken) && core_ready;
          if ((address_held || address_taken) && (data_held || data_taken)) begin
            state <= STATE_REQUEST;
          end
        end

        STATE_READ: begin
          s_axi_arready <= !(s_axi_arvalid && s_axi_arready) && core_ready;
          if (s_axi_arvalid && s_axi_arready) begin
            state <= STATE_REQUEST;
          end
        end

        // Request level, raised only while the core is free
        STATE_REQUEST: begin
          if (!request && core_free) begin
            request <= 1'b1;
          end
          if (answer_taken) begin
            request <= 1'b0;
            state <= STATE_RESPONSE;
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= !request_write;
            s_axi_bresp <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rresp <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
          end
        end

        STATE_RESPONSE: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Address and write data
  kml_clock_gate u_address_gate (
    .clk(aclk),
    .enable(write_address_load || read_address_load),
    .test_enable(test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address <= write_address_load ? s_axi_awaddr : s_axi_araddr;
  end

  kml_clock_gate u_data_gate (
    .clk(aclk),
    .enable(data_load),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= s_axi_wdata;
  end

  // Read data
  kml_clock_gate u_read_data_gate (
    .clk(aclk),
    .enable(answer_taken && !request_write),
    .test_enable(test_mode),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axi_rdata <= answer_data;
  end

  // Interrupt
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule

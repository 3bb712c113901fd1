// Kimberlite-MLM multilink PPP reassembly monitor and impairment injector
module kimberlite (
  input  logic clk,
  input  logic rst_n,
  input  logic aclk,
  input  logic aresetn,

  input  logic fr_valid,
  input  logic [7:0] fr_chan,
  input  logic [7:0] fr_data,

  output logic vd_valid,
  output logic [63:0] vd_data,
  input  logic vd_ready,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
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

  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic core_reset_n;
  logic axi_reset_n;

  logic init_active;
  logic [7:0] init_row;

  logic desc_valid;
  kml_pkg::descriptor_t desc;

  logic inject_enable;
  logic [31:0] lfsr_seed;
  logic lfsr_seed_write;
  logic [15:0] sweep_interval;
  logic verdict_overflow;
  logic hold_overflow;
  logic [9:0] hold_occupancy;
  logic [4:0] verdict_occupancy;

  logic stat_valid;
  logic [5:0] stat_bundle;
  logic stat_fragment;
  logic [1:0] stat_class;
  logic [10:0] stat_length;
  logic stat_event;
  logic [1:0] stat_event_kind;
  logic [23:0] stat_event_count;
  logic stat_depth_valid;
  logic [5:0] stat_depth;

  logic reg_write;
  logic [13:0] reg_address;
  logic [31:0] reg_write_data;
  logic deframer_request;
  logic deframer_done;
  logic [31:0] deframer_read_data;
  logic deframer_error;
  logic injector_request;
  logic injector_done;
  logic [31:0] injector_read_data;
  logic injector_error;
  logic tracker_request;
  logic tracker_done;
  logic [31:0] tracker_read_data;
  logic tracker_error;
  logic statistics_request;
  logic statistics_done;
  logic [31:0] statistics_read_data;
  logic statistics_error;

  logic request;
  logic request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic answer;
  logic [31:0] answer_data;
  logic answer_error;
  logic busy;
  logic core_ready;
  logic irq_level;

  // Scan chains are inserted in the flow
  assign scan_out = 8'd0;

  // Resets
  kml_reset_sync u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  kml_reset_sync u_axi_reset (
    .clk(aclk),
    .reset_pin_n(aresetn),
    .test_mode(test_mode),
    .reset_n(axi_reset_n)
  );

  // Framer path
  kml_deframer u_deframer (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .init_row(init_row),
    .fr_valid(fr_valid),
    .fr_chan(fr_chan),
    .fr_data(fr_data),
    .reg_request(deframer_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(deframer_done),
    .reg_read_data(deframer_read_data),
    .reg_error(deframer_error),
    .desc_valid(desc_valid),
    .desc(desc)
  );

  kml_injector u_injector (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .desc_valid(desc_valid),
    .desc(desc),
    .inject_enable(inject_enable),
    .lfsr_seed(lfsr_seed),
    .lfsr_seed_write(lfsr_seed_write),
    .reg_request(injector_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(injector_done),
    .reg_read_data(injector_read_data),
    .reg_error(injector_error),
    .vd_valid(vd_valid),
    .vd_data(vd_data),
    .vd_ready(vd_ready),
    .verdict_overflow(verdict_overflow),
    .hold_overflow(hold_overflow),
    .hold_occupancy(hold_occupancy),
    .verdict_occupancy(verdict_occupancy)
  );

  kml_tracker u_tracker (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .init_row(init_row),
    .desc_valid(desc_valid),
    .desc(desc),
    .sweep_interval(sweep_interval),
    .reg_request(tracker_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(tracker_done),
    .reg_read_data(tracker_read_data),
    .reg_error(tracker_error),
    .stat_valid(stat_valid),
    .stat_bundle(stat_bundle),
    .stat_fragment(stat_fragment),
    .stat_class(stat_class),
    .stat_length(stat_length),
    .stat_event(stat_event),
    .stat_event_kind(stat_event_kind),
    .stat_event_count(stat_event_count),
    .stat_depth_valid(stat_depth_valid),
    .stat_depth(stat_depth)
  );

  kml_statistics u_statistics (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .init_active(init_active),
    .init_row(init_row),
    .stat_valid(stat_valid),
    .stat_bundle(stat_bundle),
    .stat_fragment(stat_fragment),
    .stat_class(stat_class),
    .stat_length(stat_length),
    .stat_event(stat_event),
    .stat_event_kind(stat_event_kind),
    .stat_event_count(stat_event_count),
    .stat_depth_valid(stat_depth_valid),
    .stat_depth(stat_depth),
    .reg_request(statistics_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(statistics_done),
    .reg_read_data(statistics_read_data),
    .reg_error(statistics_error)
  );

  // Register access
  kml_regfile u_regfile (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .answer(answer),
    .answer_data(answer_data),
    .answer_error(answer_error),
    .busy(busy),
    .core_ready(core_ready),
    .irq_level(irq_level),
    .init_active(init_active),
    .init_row(init_row),
    .inject_enable(inject_enable),
    .lfsr_seed(lfsr_seed),
    .lfsr_seed_write(lfsr_seed_write),
    .sweep_interval(sweep_interval),
    .verdict_overflow(verdict_overflow),
    .hold_overflow(hold_overflow),
    .hold_occupancy(hold_occupancy),
    .verdict_occupancy(verdict_occupancy),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .deframer_request(deframer_request),
    .deframer_done(deframer_done),
    .deframer_read_data(deframer_read_data),
    .deframer_error(deframer_error),
    .injector_request(injector_request),
    .injector_done(injector_done),
    .injector_read_data(injector_read_data),
    .injector_error(injector_error),
    .tracker_request(tracker_request),
    .tracker_done(tracker_done),
    .tracker_read_data(tracker_read_data),
    .tracker_error(tracker_error),
    .statistics_request(statistics_request),
    .statistics_done(statistics_done),
    .statistics_read_data(statistics_read_data),
    .statistics_error(statistics_error)
  );

  kml_axi_slave u_axi_slave (
    .aclk(aclk),
    .reset_n(axi_reset_n),
    .test_mode(test_mode),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .answer(answer),
    .answer_data(answer_data),
    .answer_error(answer_error),
    .busy(busy),
    .core_ready(core_ready),
    .irq_level(irq_level)
  );

endmodule

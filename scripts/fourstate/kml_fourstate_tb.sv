`timescale 1ns/1ps

// Four-state check: no control output of kimberlite is unknown after reset
module kml_fourstate_tb;

  localparam real CORE_PERIOD_NS = 12.0;
  localparam int RESET_CYCLES = 4;
  localparam int AXI_TIMEOUT = 2000;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic fr_valid = 1'b0;
  logic [7:0] fr_chan = 8'h00;
  logic [7:0] fr_data = 8'h7E;
  logic vd_valid;
  logic [63:0] vd_data;
  logic vd_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [13:0] s_axi_awaddr = 14'h0000;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0000_0000;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [13:0] s_axi_araddr = 14'h0000;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'hA5;
  logic [7:0] scan_out;

  kimberlite dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .fr_valid(fr_valid),
    .fr_chan(fr_chan),
    .fr_data(fr_data),
    .vd_valid(vd_valid),
    .vd_data(vd_data),
    .vd_ready(vd_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: aclk rises on every other rising edge of clk
  always begin
    #(CORE_PERIOD_NS / 2.0);
    clk = 1'b1;
    aclk = ~aclk;
    #(CORE_PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  // Unknown control outputs
  //
  // A domain is judged from the third rising edge of its clock after its
  // reset pin first falls, where the registers behind the synchronizer take
  // their reset values. After that every sample counts, through the later
  // resets too.
  int core_edges = 0;
  int axi_edges = 0;
  int core_cycles = 0;
  int samples = 0;
  int failures = 0;

  always @(posedge clk) begin
    core_cycles++;
    if (rst_n === 1'b0 && core_edges < 3) begin
      core_edges++;
    end
  end

  always @(posedge aclk) begin
    if (aresetn === 1'b0 && axi_edges < 3) begin
      axi_edges++;
    end
  end

  // The value comes padded with known zeros to eight bits
  function automatic void judge(string name, logic [7:0] value, int width);
    string bits;
    samples++;
    if ($isunknown(value)) begin
      failures++;
      bits = $sformatf("%b", value);
      if (failures <= 20) begin
        $display("FAIL fourstate: %s is %s at %0.1f ns (clk cycle %0d)", name, bits.substr(8 - width, 7), $realtime, core_cycles);
      end
    end
  endfunction

  // Power-up state, to show that the run starts unknown
  initial begin
    @(negedge clk);
    $display("fourstate: at %0.1f ns vd_valid is %b and s_axi_bvalid %b", $realtime, vd_valid, s_axi_bvalid);
  end

  always @(negedge clk) begin
    if (core_edges == 3) begin
      judge("vd_valid", {7'b0, vd_valid}, 1);
      judge("scan_out", scan_out, 8);
    end
    if (axi_edges == 3) begin
      judge("s_axi_awready", {7'b0, s_axi_awready}, 1);
      judge("s_axi_wready", {7'b0, s_axi_wready}, 1);
      judge("s_axi_bvalid", {7'b0, s_axi_bvalid}, 1);
      judge("s_axi_bresp", {6'b0, s_axi_bresp}, 2);
      judge("s_axi_arready", {7'b0, s_axi_arready}, 1);
      judge("s_axi_rvalid", {7'b0, s_axi_rvalid}, 1);
      judge("s_axi_rresp", {6'b0, s_axi_rresp}, 2);
      judge("irq", {7'b0, irq}, 1);
    end
  end

  // Framer and verdict link
  //
  // Bytes on channels 0 to 15, a quarter of them flags, so that the enabled
  // channels close short frames that mostly fail their FCS. vd_ready is low in
  // one cycle of four. Inputs change at the falling edge of clk.
  integer seed = 7;
  int verdicts = 0;

  always @(negedge clk) begin
    if (vd_valid === 1'b1 && vd_ready === 1'b1) begin
      verdicts++;
    end
    fr_valid = ($random(seed) & 3) != 0;
    fr_chan = 8'($random(seed) & 15);
    fr_data = (($random(seed) & 3) == 0) ? 8'h7E : 8'($random(seed));
    vd_ready = ($random(seed) & 3) != 0;
    scan_in = 8'($random(seed));
  end

  // AXI4-Lite
  //
  // A slot is a falling edge of clk just ahead of a rising edge of aclk, so
  // what is seen in a slot is taken at that edge.
  task automatic next_slot();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b0);
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [1:0] expected);
    bit address_done;
    bit data_done;
    bit taken;
    int waited;
    address_done = 0;
    data_done = 0;
    taken = 0;
    waited = 0;
    next_slot();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      address_done = address_done || s_axi_awready === 1'b1;
      data_done = data_done || s_axi_wready === 1'b1;
      next_slot();
      waited++;
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    while (!taken && waited < AXI_TIMEOUT) begin
      if (s_axi_bvalid === 1'b1) begin
        taken = 1;
        if (s_axi_bresp !== expected) begin
          failures++;
          $display("FAIL fourstate: write of 0x%04h answered %b, expected %b", address, s_axi_bresp, expected);
        end
      end
      next_slot();
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!taken) begin
      failures++;
      $display("FAIL fourstate: write of 0x%04h got no response within %0d aclk cycles", address, AXI_TIMEOUT);
    end
  endtask

  task automatic axi_read(input logic [13:0] address, input logic [1:0] expected);
    bit address_done;
    bit taken;
    int waited;
    address_done = 0;
    taken = 0;
    waited = 0;
    next_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!address_done && waited < AXI_TIMEOUT) begin
      address_done = s_axi_arready === 1'b1;
      next_slot();
      waited++;
      s_axi_arvalid = !address_done;
    end
    while (!taken && waited < AXI_TIMEOUT) begin
      if (s_axi_rvalid === 1'b1) begin
        taken = 1;
        if (s_axi_rresp !== expected) begin
          failures++;
          $display("FAIL fourstate: read of 0x%04h answered %b, expected %b", address, s_axi_rresp, expected);
        end
      end
      next_slot();
      waited++;
    end
    s_axi_arvalid = 1'b0;
    if (!taken) begin
      failures++;
      $display("FAIL fourstate: read of 0x%04h got no response within %0d aclk cycles", address, AXI_TIMEOUT);
    end
  endtask

  // Resets at their minimum length
  //
  // The pins fall together just ahead of a rising edge of both clocks and
  // each rises again after exactly four rising edges of its own clock.
  task automatic reset_pulse(input bit core, input bit axi);
    next_slot();
    fork
      if (core) begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      if (axi) begin
        aresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
    join
  endtask

  task automatic core_cycles_wait(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Accesses that use every response: OKAY and SLVERR on both channels
  task automatic register_traffic();
    axi_read(14'h0000, 2'b00);
    axi_write(14'h0014, 32'h0000_0003, 2'b00);
    // CONTROL bit 1 is reserved in the base and discard_beyond in the change
    // order, so the change order's run has its new flop set
    axi_write(14'h0008, 32'h0000_0002, 2'b00);
    for (int c = 0; c < 8; c++) begin
      axi_write(14'h0400 + 14'(4 * c), 32'h0000_0300 | 32'(c) | (32'(c & 1) << 10), 2'b00);
    end
    axi_write(14'h0000, 32'h1234_5678, 2'b10);
    axi_read(14'h000C, 2'b00);
    axi_read(14'h0FF0, 2'b10);
    axi_read(14'h1000 + 14'(16 * 3), 2'b00);
  endtask

  initial begin
    // Power-up: both resets from time 0 for four cycles of their clocks
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
    join

    // Initialization pass, then configuration and traffic
    core_cycles_wait(300);
    register_traffic();
    core_cycles_wait(300);

    // Each reset alone, then both together, each at its minimum length
    reset_pulse(0, 1);
    core_cycles_wait(20);
    axi_read(14'h0004, 2'b00);
    reset_pulse(1, 0);
    core_cycles_wait(300);
    register_traffic();
    reset_pulse(1, 1);
    core_cycles_wait(300);
    register_traffic();
    core_cycles_wait(200);

    $display("fourstate: %0d clk cycles, %0d samples of control outputs, %0d verdicts taken", core_cycles, samples, verdicts);
    if (core_edges != 3 || axi_edges != 3 || samples == 0) begin
      $display("FAIL fourstate: the outputs were never judged");
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "FOURSTATE FAIL: %0d failures", failures);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule

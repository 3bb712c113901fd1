`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module kml_scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 512;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (chain_length(chain) > longest) ? chain_length(chain) : longest;
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + COMPARED_BITS;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic vd_valid;
  logic [63:0] vd_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  // Shift mode: test_mode and scan_en high, resets released, functional
  // inputs quiet
  kimberlite dut (
    .clk(clk),
    .rst_n(1'b1),
    .aclk(aclk),
    .aresetn(1'b1),
    .fr_valid(1'b0),
    .fr_chan(8'h00),
    .fr_data(8'h00),
    .vd_valid(vd_valid),
    .vd_data(vd_data),
    .vd_ready(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(14'h0000),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(14'h0000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both shift clocks at 25 MHz with rising edges aligned
  always begin
    #(SHIFT_PERIOD_NS / 2.0);
    clk = 1'b1;
    aclk = 1'b1;
    #(SHIFT_PERIOD_NS / 2.0);
    clk = 1'b0;
    aclk = 1'b0;
  end

  // Pattern bit i enters at rising edge i + 1. Every flop starts unknown, so
  // the first known bit at scan_out shows the chain's length, and every bit
  // after it must be the pattern delayed by that length.
  logic [CHAINS - 1:0] pattern [SHIFT_CYCLES];
  logic [CHAINS - 1:0] seen [SHIFT_CYCLES];
  logic [15:0] lfsr [CHAINS];

  initial begin
    int failures;
    int first_known;
    int mismatches;
    int first_mismatch;
    int length;
    logic [CHAINS - 1:0] sent;
    logic [CHAINS - 1:0] received;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end

    // Shift: drive at the falling edge, and read scan_out there too, one
    // sample after each rising edge
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      pattern[cycle] = scan_in;
      @(negedge clk);
      seen[cycle] = scan_out;
    end

    // Compare each chain against its traced length. Words are copied out of
    // the arrays first, because Icarus misreads a bit of an array word.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      first_known = -1;
      for (int cycle = 0; cycle < SHIFT_CYCLES && first_known < 0; cycle++) begin
        received = seen[cycle];
        if (!$isunknown(received[chain])) begin
          first_known = cycle + 1;
        end
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length - 1; cycle >= 0 && cycle < SHIFT_CYCLES; cycle++) begin
        received = seen[cycle];
        sent = pattern[cycle - length + 1];
        if (received[chain] !== sent[chain]) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle + 1;
          end
        end
      end
      if (length == 0) begin
        $display("FAIL scan_shift: chain %0d has no traced flops", chain);
        failures++;
      end else if (first_known != length || mismatches > 0) begin
        $display("FAIL scan_shift: chain %0d of %0d flops: first known bit after %0d edges, %0d of %0d bits wrong from edge %0d",
                 chain, length, first_known, mismatches, SHIFT_CYCLES - length + 1, first_mismatch);
        failures++;
      end else begin
        $display("scan_shift: chain %0d: %0d flops, %0d bits arrived intact after exactly %0d shift edges", chain, length,
                 SHIFT_CYCLES - length + 1, length);
      end
    end

    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

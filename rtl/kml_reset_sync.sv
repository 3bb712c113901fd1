// Reset synchronizer, synchronous assertion and release
module kml_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1_n;
  logic stage2_n;

  // Both edges of the pin are taken through two stages, so every reset
  // transition starts on a clock edge and is timed as an ordinary path.
  always_ff @(posedge clk) begin
    stage1_n <= reset_pin_n;
    stage2_n <= stage1_n;
  end

  // Scan capture drives the reset from the pin
  assign reset_n = test_mode ? reset_pin_n : stage2_n;

endmodule

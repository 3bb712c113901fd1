`timescale 1ns/1ps

// Switching activity of the design under the testbench, over one window
module kml_power_trace;

  kimberlite_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // Without a window the bench runs alone, to print its window figures
  initial begin
    from_ns = 0.0;
    to_ns = 0.0;
    file = "activity.saif";
    void'($value$plusargs("trace_from_ns=%f", from_ns));
    void'($value$plusargs("trace_to_ns=%f", to_ns));
    void'($value$plusargs("trace_file=%s", file));
    if (to_ns > from_ns) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpoff;
      $display("TRACE %s from %0.1f to %0.1f ns", file, from_ns, to_ns);
      $finish;
    end
  end

endmodule

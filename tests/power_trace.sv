`timescale 1ns/1ps

module power_trace;

  yamba_acq_tb bench ();

  // The SAIF writer counts its duration from time 0 and ignores $dumpoff, so the run ends with the window
  // and the power script sets the duration to the window.
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("trace_file=%s", file))
        file = "activity.saif";
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("TRACE %0s from %0.0f ns to %0.0f ns", file, from_ns, to_ns);
      $finish;
    end
  end

endmodule

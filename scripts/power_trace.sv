`timescale 1ns/1ps

module power_trace;

  mookaite_tb bench ();

  `include "power_trace_signals.svh"

  string trace_file;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file))
      trace_file = "power_trace.vcd";
    $dumpfile(trace_file);
    $dumpvars(1, power_trace);
  end

endmodule

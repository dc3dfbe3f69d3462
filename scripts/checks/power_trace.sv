// Top bench wrapper that dumps the design's activity over a window of the run.
`timescale 1ns/1ps

module power_trace;

  snoop_filter_tb bench ();

  // The dump starts at +from_ns and the run ends at +to_ns, so the file spans exactly the window.
  initial begin
    string file;
    real from_ns;
    real to_ns;
    file = "activity.vcd";
    from_ns = 1200.0;
    to_ns = 3300.0;
    void'($value$plusargs("vcd=%s", file));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("TRACE window %0.1f to %0.1f ns, cycle %0d", from_ns, to_ns, bench.cycle);
    $dumpflush;
    $finish;
  end

endmodule

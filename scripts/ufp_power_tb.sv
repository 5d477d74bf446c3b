`timescale 1ns / 1ps

module ufp_power_tb;

  ufp_tb bench ();

  string dump_file = "activity.vcd";
  real dump_from_ns = -1.0;
  real dump_to_ns = -1.0;

  // The dump starts late rather than at time zero, so that the file holds the window alone and the
  // power tool averages over nothing else. Depth 2 reaches the pins of every cell, which is where the
  // power tool takes activity from: it matches none of the netlist's nets by name.
  initial begin : dump
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
    if (dump_from_ns < 0.0 || dump_to_ns <= dump_from_ns) begin
      $display("BENCH FAIL dump window %0.3f to %0.3f ns: give +dump_from_ns and +dump_to_ns", dump_from_ns,
               dump_to_ns);
      $finish;
    end
    #(dump_from_ns);
    $dumpfile(dump_file);
    $dumpvars(2, bench.dut);
    #(dump_to_ns - dump_from_ns);
    $dumpflush;
    $display("dump of %0.3f to %0.3f ns in %s", dump_from_ns, dump_to_ns, dump_file);
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Activity of the fabric netlist over one bench run's measurement window
module activity_top;

  fabric_tb bench ();

  // The dump starts when the window opens; the run's FIGURE lines give its
  // end, where the file is cut afterwards, since Verilator's VCD writer
  // ignores $dumpoff.
  string dump_name;

  initial begin
    if (!$value$plusargs("dump=%s", dump_name))
      dump_name = "activity.vcd";
    wait (bench.window_on === 1'b1);
    $display("ACTIVITY dump from %0.3f ns to %s", $realtime, dump_name);
    $dumpfile(dump_name);
    $dumpvars(0, bench.dut);
    wait (bench.window_on === 1'b0);
    $display("ACTIVITY window closed at %0.3f ns", $realtime);
  end

endmodule

// Activity dump of a testbench run

`timescale 1ns/1ps

module power_dump;

  realtime from_ns;
  realtime window_ns;
  string file_name;

  initial begin
    // Take the window from the command line
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_window_ns=%f", window_ns)
        || !$value$plusargs("power_vcd=%s", file_name)) begin
      $display("power: FAIL +power_from_ns, +power_window_ns and +power_vcd are needed");
      $fatal(1);
    end
    $dumpfile(file_name);

    // Dump the nets of the flat netlist, not those inside the cells, over the window alone
    #(from_ns);
    $display("power: dumping lpc_tb.dut to %s from %0.0f ns for %0.0f ns", file_name, from_ns, window_ns);
    $dumpvars(1, lpc_tb.dut);
    #(window_ns);
    $dumpflush;
    $display("power: window ends at %0.0f ns", $realtime);
    $finish;
  end

endmodule

// Map clock gate held open

`timescale 1ns/1ps

// Hold the enable of the map's clock gate high from time zero when +map_gate_open is given.
// The block works as before, so only the map clock watch of the idle run can see it.
module map_gate_open;

  initial
    if ($test$plusargs("map_gate_open")) begin
      $display("[fault] map clock gate enable held high");
      force lpc_tb.dut.u_gate_map.enable = 1'b1;
    end

endmodule

bind lpc_tb map_gate_open fault_map_gate ();

// Map clock watch

`timescale 1ns/1ps

// This file reaches inside the design, so it stays out of the bench files in design.json.
// Sign-off's runs leave it out and see the ports alone, also on flattened netlists where the
// map clock has no name of its own.
module lpc_tb_map_clock;

  longint edges      = 0;
  longint first_edge = -1;
  int     phase      = 0;

  initial
    $display("[map clock] watching lpc_tb.dut.u_map.clk_map");

  always @(posedge lpc_tb.dut.u_map.clk_map) begin
    if (edges == 0)
      first_edge = lpc_tb.cyc;
    edges++;
  end

  // Judge each phase as it ends, then count afresh
  always @(lpc_tb.map_clock_phase) begin
    if (lpc_tb.map_clock_phase != phase) begin
      if (phase == lpc_tb.MAP_CLOCK_STOPPED) begin
        if (edges != 0)
          lpc_tb.fail($sformatf("map clock ran %0d edges in the idle window, the first in cycle %0d",
                                edges, first_edge));
        else
          lpc_tb.note("map clock stopped through the idle window");
      end
      if (phase == lpc_tb.MAP_CLOCK_WAKE) begin
        if (edges == 0)
          lpc_tb.fail("map clock never ran for the map update after the idle window");
        else
          lpc_tb.note($sformatf("map clock ran %0d edges for the map update, the first in cycle %0d",
                                edges, first_edge));
      end
      edges      = 0;
      first_edge = -1;
      phase      = lpc_tb.map_clock_phase;
    end
  end

endmodule

bind lpc_tb lpc_tb_map_clock map_clock ();

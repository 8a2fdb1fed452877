// Sweep clock kept by a message at the pins

`timescale 1ns/1ps

// With +pins_keep_sweep, keep the sweep clock running while stream 3 is held with a message
// at its pins, as a block would whose inserter shared the sweep gate. The net is forced, not
// the gate's pin, so that STATUS bit 1 reads it too.
module pins_keep_sweep;

  bit active = 1'b0;

  initial
    if ($test$plusargs("pins_keep_sweep")) begin
      $display("[fault] sweep clock kept while stream 3 holds a message at its pins");
      active = 1'b1;
    end

  always @(negedge lpc_tb.clk)
    if (active && lpc_tb.fr_tx_valid[3] && lpc_tb.tx_mode[3] == lpc_tb.TX_HOLD)
      force lpc_tb.dut.sweep_enable = 1'b1;
    else
      release lpc_tb.dut.sweep_enable;

endmodule

bind lpc_tb pins_keep_sweep fault_pins ();

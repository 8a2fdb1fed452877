// Reset synchroniser

module lpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  // Assert at once, release after two edges of clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Pass the pin straight through in test mode so that scan controls every reset
  assign rst_sync_n = scan_mode ? rst_n : second;

endmodule

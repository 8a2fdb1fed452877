// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam time HALF_PERIOD = 20ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold the resets released and every other input at rest, in scan mode with shift enabled
  lpc_top dut (
    .clk(clk), .rst_n(1'b1),
    .fr_rx_valid(4'b0), .fr_rx_last(4'b0), .fr_rx_data(128'b0), .fr_rx_ready(),
    .fr_tx_valid(), .fr_tx_last(), .fr_tx_data(), .fr_tx_ready(4'b0),
    .fab_rd_en(1'b0), .fab_rd_addr(9'b0), .fab_swap_ack(1'b0),
    .fab_rd_valid(), .fab_rd_data(), .fab_swap_req(),
    .ring_clk(ring_clk), .ring_rst_n(1'b1), .ring_in_valid(1'b0), .ring_in_data(8'b0),
    .ring_out_valid(), .ring_out_data(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // Run both clocks at the shift period, in phase
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  int length [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int longest = 0;
  int seed = 1;
  int errors = 0;

  initial begin
    // Take the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan: FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    $display("scan: %0d chains, longest %0d flops, %0d pattern bits, seed %0d", CHAINS, longest, PATTERN_BITS, seed);

    // Draw a pattern for each chain
    void'($urandom(seed));
    foreach (pattern[chain, index]) pattern[chain][index] = 1'($urandom);

    // Present bit k before edge k+1. After edge k, chain c shows bit k - length[c].
    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (edge_count <= PATTERN_BITS) ? pattern[chain][edge_count - 1] : 1'b0;
      @(posedge clk);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = edge_count - length[chain];
        if (index >= 0 && index < PATTERN_BITS && scan_out[chain] !== pattern[chain][index]) begin
          errors++;
          if (errors <= 20)
            $display("scan: FAIL chain %0d after %0d edges: scan_out %b, expected %b (bit %0d)",
                     chain, edge_count, scan_out[chain], pattern[chain][index], index);
        end
      end
    end

    if (errors != 0) begin
      $display("scan: FAIL %0d mismatches", errors);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d passed, %0d flops, %0d bits through", chain, length[chain], PATTERN_BITS);
    $display("scan: PASS");
    $finish;
  end

endmodule

// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  // Wait past the initial sweep, which ends at most 520 cycles after the release
  localparam int SWEEP_CYCLES = 600;
  localparam int WINDOW_CYCLES = 2048;
  localparam time CORE_HALF = 4ns;
  localparam time RING_HALF = 20ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic fab_rd_en = 1'b0;
  logic [8:0] fab_rd_addr = '0;

  wire [3:0] fr_rx_ready;
  wire [3:0] fr_tx_valid;
  wire [3:0] fr_tx_last;
  wire [127:0] fr_tx_data;
  wire fab_rd_valid;
  wire [127:0] fab_rd_data;
  wire fab_swap_req;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [15:0] scan_out;

  // Hold every other input at its resting value, with the framers ready to take data
  lpc_top dut (
    .clk(clk), .rst_n(rst_n),
    .fr_rx_valid(4'b0), .fr_rx_last(4'b0), .fr_rx_data(128'b0), .fr_rx_ready(fr_rx_ready),
    .fr_tx_valid(fr_tx_valid), .fr_tx_last(fr_tx_last), .fr_tx_data(fr_tx_data), .fr_tx_ready(4'hf),
    .fab_rd_en(fab_rd_en), .fab_rd_addr(fab_rd_addr), .fab_swap_ack(1'b0),
    .fab_rd_valid(fab_rd_valid), .fab_rd_data(fab_rd_data), .fab_swap_req(fab_swap_req),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(1'b0), .ring_in_data(8'b0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'b0), .scan_out(scan_out));

  // Run the clocks at their functional periods, the ring clock out of phase
  always #CORE_HALF clk = ~clk;
  initial begin
    #7ns;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  bit checking = 1'b0;
  int unknown [string];
  int samples = 0;
  int reads = 0;
  int unknown_reads = 0;

  task automatic look(string name, logic [127:0] value, int width);
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) begin
        string bit_name = $sformatf("%s[%0d]", name, index);
        if (!unknown.exists(bit_name)) begin
          unknown[bit_name] = 0;
          $display("xprop: FAIL %s is %b at %0t", bit_name, value[index], $time);
        end
        unknown[bit_name]++;
      end
    end
  endtask

  // Sample the core outputs mid-cycle
  always @(negedge clk) if (checking) begin
    samples++;
    look("fr_rx_ready", 128'(fr_rx_ready), 4);
    look("fr_tx_valid", 128'(fr_tx_valid), 4);
    look("fr_tx_last", 128'(fr_tx_last), 4);
    look("fab_rd_valid", 128'(fab_rd_valid), 1);
    look("fab_swap_req", 128'(fab_swap_req), 1);
  end

  // Count the fabric reads that return unknown data
  always @(negedge clk) if (checking && fab_rd_valid === 1'b1) begin
    reads++;
    if ($isunknown(fab_rd_data)) begin
      unknown_reads++;
      if (unknown_reads == 1)
        $display("xprop: FAIL fab_rd_data is %h at %0t", fab_rd_data, $time);
    end
  end

  // Sample the ring outputs mid-cycle of their own clock
  always @(negedge ring_clk) if (checking) begin
    look("ring_out_valid", 128'(ring_out_valid), 1);
    look("ring_out_data", 128'(ring_out_data), 8);
  end

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Assert both resets from an unknown level before the first clock edge, and hold them
    // for ten ring cycles, well past their minimum lengths
    #1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xprop: resets asserted");
    repeat (10) @(posedge ring_clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    $display("xprop: resets released at %0t", $time);

    // Let the initial sweep finish, then watch the control outputs
    repeat (SWEEP_CYCLES) @(posedge clk);
    $display("xprop: initial sweep over at %0t, checking %0d cycles", $time, WINDOW_CYCLES);
    checking = 1'b1;

    // Read every map word once, since the initial sweep must leave both banks known
    for (int word = 0; word < 512; word++) begin
      @(negedge clk);
      fab_rd_en = 1'b1;
      fab_rd_addr = 9'(word);
    end
    @(negedge clk) fab_rd_en = 1'b0;
    repeat (WINDOW_CYCLES - 513) @(posedge clk);
    checking = 1'b0;

    if (samples == 0) begin
      $display("xprop: FAIL no sample taken");
      $fatal(1);
    end
    if (unknown.size() != 0)
      $display("xprop: FAIL %0d output bits unknown after reset", unknown.size());
    if (reads != 512)
      $display("xprop: FAIL %0d of 512 fabric reads returned", reads);
    if (unknown_reads != 0)
      $display("xprop: FAIL %0d of %0d fabric reads unknown", unknown_reads, reads);
    if (unknown.size() != 0 || reads != 512 || unknown_reads != 0)
      $fatal(1);
    $display("xprop: %0d core cycles sampled, every control output known, %0d fabric reads known", samples, reads);
    $display("xprop: PASS");
    $finish;
  end

endmodule

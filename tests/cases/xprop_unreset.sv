// Top with unreset control outputs

module lpc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   fr_rx_valid,
  input  logic [3:0]   fr_rx_last,
  input  logic [127:0] fr_rx_data,
  output logic [3:0]   fr_rx_ready,
  output logic [3:0]   fr_tx_valid,
  output logic [3:0]   fr_tx_last,
  output logic [127:0] fr_tx_data,
  input  logic [3:0]   fr_tx_ready,
  input  logic         fab_rd_en,
  input  logic [8:0]   fab_rd_addr,
  input  logic         fab_swap_ack,
  output logic         fab_rd_valid,
  output logic [127:0] fab_rd_data,
  output logic         fab_swap_req,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [3:0] tx_valid_q;
  logic swap_q;
  logic [8:0] ring_q;

  // Reset every control register but stream 2's valid
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_valid_q[1:0] <= '0;
      tx_valid_q[3] <= 1'b0;
    end else begin
      tx_valid_q[1:0] <= '0;
      tx_valid_q[3] <= 1'b0;
    end

  // Leave stream 2's valid to hold its own value, which stays unknown
  always_ff @(posedge clk)
    tx_valid_q[2] <= tx_valid_q[2];

  // Hold the swap request until an acknowledge, with no reset
  always_ff @(posedge clk)
    if (fab_swap_ack) swap_q <= 1'b0;

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) ring_q <= '0;
    else ring_q <= {ring_in_valid, ring_in_data};

  assign fr_rx_ready = '0;
  assign fr_tx_valid = tx_valid_q;
  assign fr_tx_last = '0;
  assign fr_tx_data = '0;
  assign fab_rd_valid = 1'b0;
  assign fab_rd_data = '0;
  assign fab_swap_req = swap_q;
  assign ring_out_valid = ring_q[8];
  assign ring_out_data = ring_q[7:0];
  assign scan_out = '0;

endmodule

// APS inserter

module lpc_apsi
  import lpc_pkg::*;
(
  input  logic                                clk,
  input  logic                                clk_apsi,
  input  logic                                rst_n,

  input  logic [LANES-1:0][STREAMS-1:0]       aps_valid,
  output logic [LANES-1:0][STREAMS-1:0]       aps_ready,
  input  aps_update_t [LANES-1:0][STREAMS-1:0] aps_update,

  output logic [STREAMS-1:0]                  fr_tx_valid,
  output logic [STREAMS-1:0]                  fr_tx_last,
  output logic [32*STREAMS-1:0]               fr_tx_data,
  input  logic [STREAMS-1:0]                  fr_tx_ready,

  output logic                                gate_enable
);

  logic [STREAMS-1:0] message_valid;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream

    logic [LANES-1:0]     request;
    logic [LANE_W-1:0]    last_lane;
    logic [LANE_W-1:0]    pick;
    logic                 any_request;
    logic                 take;
    logic [CONN_W-1:0]    connection;
    logic [3:0]           request_code;
    logic                 arch_bit;
    logic                 revertive_bit;
    logic                 signal;
    logic                 bridged;
    logic [7:0]           tx_high;
    logic                 tx_signal;
    logic [11:0]          tx_low;
    logic                 accept;
    logic                 send_header;
    logic                 send_body;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request[l] = aps_valid[l][s];
      assign aps_ready[l][s] = take && (pick == LANE_W'(l));
    end

    // Search from the lane after the last one served
    always_comb begin
      pick = last_lane;
      any_request = 1'b0;
      for (int offset = LANES; offset >= 1; offset--) begin
        if (request[LANE_W'(32'(last_lane) + offset)]) begin
          pick = LANE_W'(32'(last_lane) + offset);
          any_request = 1'b1;
        end
      end
    end

    assign take = !message_valid[s] && any_request;

    // Message buffer, freed when beat 1 goes to the pins
    always_ff @(posedge clk_apsi or negedge rst_n) begin
      if (!rst_n) begin
        message_valid[s] <= 1'b0;
        last_lane <= '0;
      end else if (take) begin
        message_valid[s] <= 1'b1;
        last_lane <= pick;
      end else if (send_body) begin
        message_valid[s] <= 1'b0;
      end
    end

    // Keep only what a lane can vary: the type always has A and D set, and the
    // signal fields are 0 or 1
    always_ff @(posedge clk_apsi) begin
      if (take) begin
        connection <= {aps_update[pick][s].index, pick};
        request_code <= aps_update[pick][s].aps.request;
        arch_bit <= aps_update[pick][s].aps.prot_type[2];
        revertive_bit <= aps_update[pick][s].aps.prot_type[0];
        signal <= aps_update[pick][s].aps.signal[0];
        bridged <= aps_update[pick][s].aps.bridged[0];
      end
    end

    // Output registers at the pins
    assign accept = fr_tx_valid[s] && fr_tx_ready[s];
    assign send_body = accept && !fr_tx_last[s];
    assign send_header = message_valid[s] && !(fr_tx_valid[s] && !fr_tx_last[s])
                         && (!fr_tx_valid[s] || fr_tx_ready[s]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fr_tx_valid[s] <= 1'b0;
        fr_tx_last[s] <= 1'b0;
      end else if (send_body) begin
        fr_tx_last[s] <= 1'b1;
      end else if (send_header) begin
        fr_tx_valid[s] <= 1'b1;
        fr_tx_last[s] <= 1'b0;
      end else if (accept) begin
        fr_tx_valid[s] <= 1'b0;
        fr_tx_last[s] <= 1'b0;
      end
    end

    // Register only the bits that can be 1 in either beat
    always_ff @(posedge clk) begin
      if (send_body) begin
        tx_high <= {request_code, 1'b1, arch_bit, 1'b1, revertive_bit};
        tx_signal <= signal;
        tx_low <= {3'd0, bridged, 8'h00};
      end else if (send_header) begin
        tx_high <= {TX_CODE, 4'h0};
        tx_signal <= 1'b0;
        tx_low <= connection;
      end
    end

    assign fr_tx_data[32*s +: 32] = {tx_high, 7'd0, tx_signal, 4'd0, tx_low};

  end

  // Clock the buffers while a lane offers an update or a message waits
  assign gate_enable = (|aps_valid) || (|message_valid);

endmodule

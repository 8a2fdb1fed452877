// APS inserter

module lpc_apsi
  import lpc_pkg::*;
(
  input  logic                                clk,
  input  logic                                clk_apsi,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    aps_valid,
  input  aps_update_t [LANES-1:0]             aps_update,
  output logic [LANES-1:0][STREAMS-1:0]       aps_release,

  output logic [STREAMS-1:0]                  fr_tx_valid,
  output logic [STREAMS-1:0]                  fr_tx_last,
  output logic [32*STREAMS-1:0]               fr_tx_data,
  input  logic [STREAMS-1:0]                  fr_tx_ready,

  output logic                                gate_enable
);

  localparam int HOLD_INDEX_W = INDEX_W - 2;

  // Holding registers, one per lane and stream, so that a held stream never
  // blocks the others. Each lands its lane's update bus with only its load
  // enable between, and keeps the index without the stream bits.
  logic [LANES-1:0][STREAMS-1:0]                   hold_load;
  logic [LANES-1:0][STREAMS-1:0]                   hold_take;
  logic [LANES-1:0][STREAMS-1:0]                   hold_valid;
  logic [LANES-1:0][STREAMS-1:0][HOLD_INDEX_W-1:0] hold_index;
  logic [LANES-1:0][STREAMS-1:0][3:0]              hold_request;
  logic [LANES-1:0][STREAMS-1:0]                   hold_arch;
  logic [LANES-1:0][STREAMS-1:0]                   hold_revertive;
  logic [LANES-1:0][STREAMS-1:0]                   hold_signal;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STREAMS; s++) begin
        hold_load[l][s] = aps_valid[l] & (aps_update[l].index[INDEX_W-1:HOLD_INDEX_W] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk_apsi or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= hold_load | (hold_valid & ~hold_take);
    end
  end

  always_ff @(posedge clk_apsi) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (hold_load[l][s]) begin
          hold_index[l][s] <= aps_update[l].index[HOLD_INDEX_W-1:0];
          hold_request[l][s] <= aps_update[l].request;
          hold_arch[l][s] <= aps_update[l].arch;
          hold_revertive[l][s] <= aps_update[l].revertive;
          hold_signal[l][s] <= aps_update[l].signal;
        end
      end
    end
  end

  // Release each holding register to its lane in the cycle after the take.
  // The message buffer that the take fills keeps this clock running for it.
  always_ff @(posedge clk_apsi or negedge rst_n) begin
    if (!rst_n) begin
      aps_release <= '0;
    end else begin
      aps_release <= hold_take;
    end
  end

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
    logic [7:0]           tx_high;
    logic                 tx_signal;
    logic [11:0]          tx_low;
    logic                 accept;
    logic                 send_header;
    logic                 send_body;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request[l] = hold_valid[l][s];
      assign hold_take[l][s] = take && (pick == LANE_W'(l));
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

    always_ff @(posedge clk_apsi) begin
      if (take) begin
        connection <= {2'(s), hold_index[pick][s], pick};
        request_code <= hold_request[pick][s];
        arch_bit <= hold_arch[pick][s];
        revertive_bit <= hold_revertive[pick][s];
        signal <= hold_signal[pick][s];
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
        tx_low <= {3'd0, signal, 8'h00};
      end else if (send_header) begin
        tx_high <= {TX_CODE, 4'h0};
        tx_signal <= 1'b0;
        tx_low <= connection;
      end
    end

    assign fr_tx_data[32*s +: 32] = {tx_high, 7'd0, tx_signal, 4'd0, tx_low};

  end

  // Clock the buffers while a lane sends, an update is held or a message waits
  assign gate_enable = (|aps_valid) || (|hold_valid) || (|message_valid);

endmodule

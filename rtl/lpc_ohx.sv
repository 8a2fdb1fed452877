// Overhead extractor

module lpc_ohx
  import lpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_ohx,
  input  logic                          rst_n,
  input  logic                          ready,

  input  logic [STREAMS-1:0]            fr_rx_valid,
  input  logic [STREAMS-1:0]            fr_rx_last,
  input  logic [32*STREAMS-1:0]         fr_rx_data,
  output logic [STREAMS-1:0]            fr_rx_ready,

  output logic [LANES-1:0]              push_valid,
  input  logic [LANES-1:0]              push_ready,
  output event_t [LANES-1:0]            push_event,

  output logic [STREAMS-1:0][15:0]      malformed_count,
  output logic [STREAMS-1:0][15:0]      misrouted_count,
  input  logic [STREAMS-1:0]            drop_clear,

  output logic                          gate_enable
);

  localparam int SKID_DEPTH = 3;
  localparam int STREAM_W = $clog2(STREAMS);

  typedef enum logic [1:0] {
    PHASE_HEADER  = 2'd0,
    PHASE_BODY    = 2'd1,
    PHASE_DISCARD = 2'd2
  } phase_t;

  // Pin registers
  logic [STREAMS-1:0]      pin_valid;
  logic [STREAMS-1:0]      pin_last;
  logic [STREAMS-1:0][31:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= fr_rx_valid & fr_rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_last <= fr_rx_last;
    pin_data <= fr_rx_data;
  end

  // Per-stream requests towards the lanes
  logic [STREAMS-1:0]              complete;
  logic [STREAMS-1:0][LANE_W-1:0]  target;
  logic [STREAMS-1:0]              granted;
  logic [STREAMS-1:0]              skid_busy;
  event_t [STREAMS-1:0]            message;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream

    // Skid buffer on the free-running clock, with one-hot slot pointers
    logic [32:0]                    skid_entry [SKID_DEPTH];
    logic [SKID_DEPTH-1:0]          write_slot;
    logic [SKID_DEPTH-1:0]          read_slot;
    logic [1:0]                     count;
    logic [1:0]                     count_next;
    logic                           pop;
    logic                           head_valid;
    logic [32:0]                    head;
    logic                           head_last;
    logic [31:0]                    head_data;

    always_comb begin
      head = '0;
      for (int e = 0; e < SKID_DEPTH; e++) begin
        if (read_slot[e]) begin
          head = head | skid_entry[e];
        end
      end
    end

    assign head_valid = (count != 2'd0);
    assign head_last = head[32];
    assign head_data = head[31:0];
    assign count_next = count + {1'b0, pin_valid[s]} - {1'b0, pop};
    assign skid_busy[s] = head_valid;

    always_ff @(posedge clk) begin
      for (int e = 0; e < SKID_DEPTH; e++) begin
        if (pin_valid[s] && write_slot[e]) begin
          skid_entry[e] <= {pin_last[s], pin_data[s]};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot <= SKID_DEPTH'(1);
        read_slot <= SKID_DEPTH'(1);
        count <= '0;
        fr_rx_ready[s] <= 1'b0;
      end else begin
        if (pin_valid[s]) begin
          write_slot <= {write_slot[SKID_DEPTH-2:0], write_slot[SKID_DEPTH-1]};
        end
        if (pop) begin
          read_slot <= {read_slot[SKID_DEPTH-2:0], read_slot[SKID_DEPTH-1]};
        end
        count <= count_next;
        // Open only with room for the beat in the pin register and one more,
        // because ready reaches the framer one cycle late.
        fr_rx_ready[s] <= ready && ({1'b0, count_next} + {2'b0, fr_rx_ready[s]} <= 3'(SKID_DEPTH - 1));
      end
    end

    // The ready rule leaves room for every beat already on its way
    assert property (@(posedge clk) !(pin_valid[s] && !pop && (count == 2'(SKID_DEPTH))));

    // Message assembly
    phase_t                         phase;
    logic [CONN_W-1:0]              connection;
    logic [3:0]                     level;
    logic                           aps_valid;
    logic                           header_bad;
    logic                           misrouted;
    logic                           malformed_beat;
    logic                           misrouted_beat;

    assign header_bad = (head_data[31:28] != RX_CODE) || (head_data[27:17] != '0);
    assign misrouted = (connection[CONN_W-1:CONN_W-STREAM_W] != STREAM_W'(s));
    assign complete[s] = head_valid && (phase == PHASE_BODY) && head_last && !misrouted;
    assign target[s] = connection[LANE_W-1:0];
    assign pop = head_valid && !(complete[s] && !granted[s]);

    assign malformed_beat = head_valid && (((phase == PHASE_HEADER) && (head_last || header_bad))
                                           || ((phase == PHASE_BODY) && !head_last));
    assign misrouted_beat = head_valid && (phase == PHASE_BODY) && head_last && misrouted;

    assign message[s].index = connection[CONN_W-1:LANE_W];
    assign message[s].level = level;
    assign message[s].aps_valid = aps_valid;
    assign message[s].aps = head_data[31:8];

    always_ff @(posedge clk_ohx or negedge rst_n) begin
      if (!rst_n) begin
        phase <= PHASE_HEADER;
      end else if (head_valid) begin
        case (phase)
          PHASE_HEADER: begin
            if (!head_last) begin
              phase <= header_bad ? PHASE_DISCARD : PHASE_BODY;
            end
          end
          PHASE_BODY: begin
            if (!head_last) begin
              phase <= PHASE_DISCARD;
            end else if (pop) begin
              phase <= PHASE_HEADER;
            end
          end
          default: begin
            if (head_last) begin
              phase <= PHASE_HEADER;
            end
          end
        endcase
      end
    end

    // Hold beat 0 until beat 1 arrives
    always_ff @(posedge clk_ohx) begin
      if (head_valid && (phase == PHASE_HEADER)) begin
        connection <= head_data[CONN_W-1:0];
        level <= head_data[15:12];
        aps_valid <= head_data[16];
      end
    end

    // Drop counters, saturating
    always_ff @(posedge clk_ohx or negedge rst_n) begin
      if (!rst_n) begin
        malformed_count[s] <= '0;
        misrouted_count[s] <= '0;
      end else if (drop_clear[s]) begin
        malformed_count[s] <= {15'd0, malformed_beat};
        misrouted_count[s] <= {15'd0, misrouted_beat};
      end else begin
        if (malformed_beat && (malformed_count[s] != '1)) begin
          malformed_count[s] <= malformed_count[s] + 16'd1;
        end
        if (misrouted_beat && (misrouted_count[s] != '1)) begin
          misrouted_count[s] <= misrouted_count[s] + 16'd1;
        end
      end
    end

  end

  // Lane push registers, one stream a lane in round-robin order
  logic [LANES-1:0][STREAMS-1:0] lane_grant;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_push

    logic [STREAMS-1:0]   request;
    logic [STREAM_W-1:0]  last_stream;
    logic [STREAM_W-1:0]  pick;
    logic                 any_request;

    for (genvar s = 0; s < STREAMS; s++) begin : g_request
      assign request[s] = complete[s] && (target[s] == LANE_W'(l));
    end

    // Search from the stream after the last one served
    always_comb begin
      pick = last_stream;
      any_request = 1'b0;
      for (int offset = STREAMS; offset >= 1; offset--) begin
        if (request[STREAM_W'(32'(last_stream) + offset)]) begin
          pick = STREAM_W'(32'(last_stream) + offset);
          any_request = 1'b1;
        end
      end
    end

    // Load only an empty register, so push_ready never reaches the streams
    always_comb begin
      lane_grant[l] = '0;
      if (!push_valid[l] && any_request) begin
        lane_grant[l][pick] = 1'b1;
      end
    end

    always_ff @(posedge clk_ohx or negedge rst_n) begin
      if (!rst_n) begin
        push_valid[l] <= 1'b0;
        last_stream <= '0;
      end else if (!push_valid[l]) begin
        push_valid[l] <= any_request;
        if (any_request) begin
          last_stream <= pick;
        end
      end else if (push_ready[l]) begin
        push_valid[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk_ohx) begin
      if (!push_valid[l] && any_request) begin
        push_event[l] <= message[pick];
      end
    end

  end

  // Grant back to the streams
  always_comb begin
    granted = '0;
    for (int l = 0; l < LANES; l++) begin
      granted = granted | lane_grant[l];
    end
  end

  // Clock the assembly while beats, pushes or clears wait
  assign gate_enable = (|skid_busy) || (|push_valid) || (|drop_clear);

endmodule

// Register-ring node

module lpc_ring_node
  import lpc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        access_req,
  input  logic        access_ack,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic [1:0]  access_status,
  input  logic        core_ready
);

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // Cycle of a served frame, counted from the cycle its byte 7 sits in stage 1,
  // in which byte 0 moves into the output register and bytes 4 to 7 into stages 12 to 9
  localparam logic [2:0] ANSWER_AGE = 3'd7;

  // Core acknowledge and ready into the ring clock
  logic ack_sync;
  logic ready_sync;

  lpc_sync #(.RESET_VALUE(1'b0)) u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (access_ack),
    .q     (ack_sync)
  );

  lpc_sync #(.RESET_VALUE(1'b0)) u_sync_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // Delay line, stage RING_DELAY is the output register
  logic [RING_DELAY:1] line_valid;
  logic [7:0]          line_data [RING_DELAY:1];
  logic [7:0]          line_next [RING_DELAY:1];
  logic [3:0]          position;
  logic                hop_zero;

  // Frame decision when byte 7 is in stage 1 and byte 0 in stage 8
  logic       decide;
  logic       served;
  logic       idle;
  logic       start;
  logic [2:0] age;
  logic       refused;
  logic       frame_read;
  logic       ack_seen;
  logic       answered;
  logic [1:0] answer_status;
  logic       answer;

  assign decide = line_valid[1] && (position == 4'd7);
  assign served = decide && hop_zero && (line_data[8][7:6] == STATUS_NONE)
                  && ((line_data[8][1:0] == OP_READ) || (line_data[8][1:0] == OP_WRITE));
  assign idle = !access_req && !ack_sync;
  assign start = served && ready_sync && idle;
  assign answer = (age == ANSWER_AGE);
  assign answered = ack_seen || (access_req && ack_sync);

  always_comb begin
    if (refused || !answered) begin
      answer_status = STATUS_NOT_READY;
    end else begin
      answer_status = access_status;
    end
  end

  // Forward every byte, changing only the hop count and a served frame
  always_comb begin
    line_next[1] = ring_in_data;
    for (int stage = 2; stage <= RING_DELAY; stage++) begin
      line_next[stage] = line_data[stage-1];
    end
    if (line_valid[1] && (position == 4'd1)) begin
      line_next[2] = line_data[1] - 8'd1;
    end
    if (answer) begin
      line_next[RING_DELAY][7:6] = answer_status;
      if (frame_read && !refused && answered && (access_status == STATUS_DONE)) begin
        line_next[12] = access_rdata[31:24];
        line_next[11] = access_rdata[23:16];
        line_next[10] = access_rdata[15:8];
        line_next[9] = access_rdata[7:0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int stage = 1; stage <= RING_DELAY; stage++) begin
      line_data[stage] <= line_next[stage];
    end
  end

  // Take bytes only from a frame that starts after reset, so a frame cut by the
  // reset release is dropped whole rather than forwarded in part
  logic listening;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      listening <= 1'b0;
    end else if (!ring_in_valid) begin
      listening <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      line_valid <= '0;
      position <= '0;
      hop_zero <= 1'b0;
    end else begin
      line_valid <= {line_valid[RING_DELAY-1:1], ring_in_valid && listening};
      if (!line_valid[1]) begin
        position <= '0;
      end else if (position != 4'd8) begin
        position <= position + 4'd1;
      end
      if (line_valid[1] && (position == 4'd1)) begin
        hop_zero <= (line_data[1] == 8'd0);
      end
    end
  end

  assign ring_out_valid = line_valid[RING_DELAY];
  assign ring_out_data = line_data[RING_DELAY];

  // Served frame and four-phase handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      age <= '0;
      refused <= 1'b0;
      frame_read <= 1'b0;
      ack_seen <= 1'b0;
      access_req <= 1'b0;
    end else begin
      if (served) begin
        age <= 3'd1;
        refused <= !start;
        frame_read <= (line_data[8][1:0] == OP_READ);
      end else if (age != 3'd0) begin
        age <= (age == ANSWER_AGE) ? 3'd0 : age + 3'd1;
      end

      if (start) begin
        access_req <= 1'b1;
        ack_seen <= 1'b0;
      end else if (access_req && ack_sync) begin
        access_req <= 1'b0;
        ack_seen <= 1'b1;
      end else if (access_req && answer) begin
        // Give up on a core that has not answered by the time byte 0 leaves
        access_req <= 1'b0;
      end
    end
  end

  // Crossing registers, loaded only with request and acknowledge both low
  always_ff @(posedge ring_clk) begin
    if (start) begin
      access_write <= (line_data[8][1:0] == OP_WRITE);
      access_addr <= {line_data[6], line_data[5]};
      access_wdata <= {line_data[4], line_data[3], line_data[2], line_data[1]};
    end
  end

endmodule

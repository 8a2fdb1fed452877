// Map unit

module lpc_map
  import lpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_map,
  input  logic                    rst_n,
  input  logic                    init,
  input  logic                    step_write,
  input  logic [INDEX_W-1:0]      step_write_index,
  input  logic                    ready,
  input  logic [LANES-1:0]        map_valid,
  output logic [LANES-1:0]        map_ready,
  input  map_update_t [LANES-1:0] map_update,
  input  logic                    prov_valid,
  output logic                    prov_ready,
  input  logic [CONN_W-1:0]       prov_connection,
  input  logic [13:0]             prov_data,
  input  logic                    fab_rd_en,
  input  logic [8:0]              fab_rd_addr,
  output logic                    fab_rd_valid,
  output logic [127:0]            fab_rd_data,
  output logic                    fab_swap_req,
  input  logic                    fab_swap_ack,
  output logic                    log_copy,
  output logic [6:0]              log_entries,
  output logic                    gate_enable
);

  localparam int WORD_W = 9;
  localparam int LOG_W = $clog2(MAP_LOG_DEPTH);
  localparam int COUNT_W = $clog2(MAP_LOG_DEPTH + 1);
  localparam logic [COUNT_W-1:0] LOG_FULL = COUNT_W'(MAP_LOG_DEPTH);
  localparam logic [15:0] LANE_BITS = 16'h0003;
  localparam logic [15:0] PROVISION_BITS = 16'hFFFC;

  // One masked entry write. Lane data sits in bits 1:0 (bridge, selector).
  typedef struct packed {
    logic [WORD_W-1:0] word;
    logic [2:0]        slot;
    logic              provision;
    logic [13:0]       data;
  } map_write_t;

  // Roles and swap handshake, on the free-running clock

  logic active;
  logic swap_taken;
  logic append;
  logic replay_last;

  assign swap_taken = fab_swap_req & fab_swap_ack;

  // Take the acknowledge straight from the pin so that the request falls and
  // the roles change in the cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_swap_req <= 1'b0;
      active <= 1'b0;
      log_copy <= 1'b0;
    end else begin
      fab_swap_req <= ~swap_taken & (fab_swap_req | append);
      active <= active ^ swap_taken;
      log_copy <= swap_taken | (log_copy & ~replay_last);
    end
  end

  // Update arbitration, the ring first, then round-robin over the lanes

  logic                   accept;
  logic [LANES-1:0]       lane_turn;
  logic [LANES-1:0]       lane_masked;
  logic [LANES-1:0]       lane_pick;
  logic [LANES-1:0]       lane_grant;
  logic [WORD_W-1:0]      lane_word;
  logic [2:0]             lane_slot;
  logic [1:0]             lane_bits;
  logic [COUNT_W-1:0]     log_count;
  map_write_t             update;

  assign accept = ready & ~log_copy & (log_count != LOG_FULL);
  assign lane_masked = map_valid & lane_turn;
  assign lane_pick = (lane_masked != '0) ? (lane_masked & (~lane_masked + 1'b1)) : (map_valid & (~map_valid + 1'b1));
  assign lane_grant = (accept & ~prov_valid) ? lane_pick : '0;
  assign map_ready = lane_grant;
  assign prov_ready = accept & prov_valid;
  assign append = prov_ready | (|lane_grant);

  always_comb begin
    lane_word = '0;
    lane_slot = '0;
    lane_bits = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_pick[l]) begin
        lane_word = lane_word | map_update[l].index;
        lane_slot = lane_slot | 3'(l);
        lane_bits = lane_bits | {map_update[l].bridge, map_update[l].selector};
      end
    end
  end

  always_comb begin
    if (prov_valid) begin
      update = '{word: prov_connection[CONN_W-1:3], slot: prov_connection[2:0], provision: 1'b1, data: prov_data};
    end else begin
      update = '{word: lane_word, slot: lane_slot, provision: 1'b0, data: {12'd0, lane_bits}};
    end
  end

  // Start the next turn after the granted lane
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      lane_turn <= '1;
    end else if (lane_grant != '0) begin
      lane_turn <= ~(lane_pick | (lane_pick - 1'b1));
    end
  end

  // Replay log

  map_write_t       log_entry [MAP_LOG_DEPTH];
  logic [LOG_W-1:0] replay_index;
  logic             write_valid;
  logic             write_bank;
  logic             write_copy;
  logic [LOG_W-1:0] write_slot;
  map_write_t       write_entry;

  assign replay_last = log_copy & ({1'b0, replay_index} == log_count - 1'b1);

  // Fill the log from the write stage, one cycle after the grant, to keep the
  // wide write of the log off the arbitration path. An update granted in the
  // acknowledge cycle is never the first entry, because the request rises
  // only after one, so the copy reaches it after it is written.
  always_ff @(posedge clk_map) begin
    if (write_valid && !write_copy) begin
      log_entry[write_slot] <= write_entry;
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      log_count <= '0;
      replay_index <= '0;
    end else if (replay_last) begin
      log_count <= '0;
      replay_index <= '0;
    end else if (log_copy) begin
      replay_index <= replay_index + 1'b1;
    end else if (append) begin
      log_count <= log_count + 1'b1;
    end
  end

  assign log_entries = log_count;

  // Write stage. Each write goes to the bank that is shadow in the cycle it is
  // loaded; after an acknowledge in that cycle it lands in the new active bank
  // one cycle before the first fabric read of that bank, and the log copy
  // repeats it in the new shadow bank.
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= append | log_copy;
    end
  end

  // Load the data every cycle, so that the grant drives only the valid bit
  always_ff @(posedge clk_map) begin
    write_bank <= ~active;
    write_copy <= log_copy;
    write_slot <= log_count[LOG_W-1:0];
    write_entry <= log_copy ? log_entry[replay_index] : update;
  end

  assign gate_enable = (|map_valid) | prov_valid | write_valid | log_copy;

  // Fabric read path: pin registers, macro read, capture, bank select. Reads
  // presented before ready are dropped at the pins.

  logic              rd_en;
  logic [WORD_W-1:0] rd_addr;
  logic              rd_bank;
  logic              read_valid;
  logic              read_bank;
  logic              select_valid;
  logic              select_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_bank <= 1'b0;
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      select_valid <= 1'b0;
      select_bank <= 1'b0;
      fab_rd_valid <= 1'b0;
    end else begin
      rd_en <= fab_rd_en & ready;
      rd_bank <= active;
      read_valid <= rd_en;
      read_bank <= rd_bank;
      select_valid <= read_valid;
      select_bank <= read_bank;
      fab_rd_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= fab_rd_addr;
  end

  // Banks A and B, each a low (slots 0 to 3) and a high (slots 4 to 7) macro

  logic        clear;
  logic [15:0] entry_bits;
  logic [15:0] entry_mask;
  logic [63:0] bank_din;
  logic [63:0] bank_mask;
  logic [63:0] rd_data [2][2];

  assign clear = init & step_write;
  assign entry_bits = clear ? 16'd0 : {write_entry.data, write_entry.data[1:0]};
  assign entry_mask = write_entry.provision ? PROVISION_BITS : LANE_BITS;
  assign bank_din = {4{entry_bits}};

  for (genvar s = 0; s < 4; s++) begin : g_mask
    assign bank_mask[16*s +: 16] = (clear | (write_entry.slot[1:0] == 2'(s))) ? (entry_mask | {16{clear}}) : 16'd0;
  end

  // Bank controls; a bank is either read or written in one cycle
  logic [WORD_W-1:0] address [2];
  logic [1:0]        read_hit;
  logic [1:0]        write_hit [2];
  logic [63:0]       bank_dout [2][2];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic bank_write;

    assign bank_write = write_valid & (write_bank == 1'(k));
    assign read_hit[k] = rd_en & (rd_bank == 1'(k));
    assign address[k] = clear ? step_write_index : (bank_write ? write_entry.word : rd_addr);

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign write_hit[k][h] = clear | (bank_write & (write_entry.slot[2] == 1'(h)));
    end
  end

  lpc_sram u_bank_a_low (
    .clk  (clk),
    .men  (write_hit[0][0] | read_hit[0]),
    .wen  (write_hit[0][0]),
    .addr (address[0]),
    .din  (bank_din),
    .bm   (bank_mask),
    .dout (bank_dout[0][0])
  );

  lpc_sram u_bank_a_high (
    .clk  (clk),
    .men  (write_hit[0][1] | read_hit[0]),
    .wen  (write_hit[0][1]),
    .addr (address[0]),
    .din  (bank_din),
    .bm   (bank_mask),
    .dout (bank_dout[0][1])
  );

  lpc_sram u_bank_b_low (
    .clk  (clk),
    .men  (write_hit[1][0] | read_hit[1]),
    .wen  (write_hit[1][0]),
    .addr (address[1]),
    .din  (bank_din),
    .bm   (bank_mask),
    .dout (bank_dout[1][0])
  );

  lpc_sram u_bank_b_high (
    .clk  (clk),
    .men  (write_hit[1][1] | read_hit[1]),
    .wen  (write_hit[1][1]),
    .addr (address[1]),
    .din  (bank_din),
    .bm   (bank_mask),
    .dout (bank_dout[1][1])
  );

  // Capture the read data at the macro pins
  always_ff @(posedge clk) begin
    rd_data <= bank_dout;
  end

  // Select the bank that was active when the read was presented
  always_ff @(posedge clk) begin
    fab_rd_data <= {rd_data[select_bank][1], rd_data[select_bank][0]};
  end

  // Handshake rules
  assert property (@(posedge clk) !(fab_swap_req && log_count == '0));
  assert property (@(posedge clk) !(append && log_copy));
  assert property (@(posedge clk) !(log_copy && write_valid && !write_copy && write_slot == replay_index));

endmodule

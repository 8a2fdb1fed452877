// Timer unit

module lpc_timer
  import lpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_sweep,
  input  logic                    rst_n,
  input  logic [23:0]             tick_period,
  input  logic                    init,
  input  logic                    step_read,
  input  logic                    step_write,
  input  logic [INDEX_W-1:0]      step_write_index,
  input  logic                    step_search,
  input  logic [INDEX_W-1:0]      step_search_index,
  output timer_flag_t [LANES-1:0] timer_flag,
  input  timer_op_t [LANES-1:0]   timer_op,
  input  logic [LANES-1:0]        timer_op_valid,
  output logic                    tick,
  output logic                    timers_running,
  output logic [WHEEL_W-1:0]      tick_position,
  output logic [WHEEL_W-1:0]      minute_position
);

  localparam int TIMER_BANKS = 2;
  localparam int SLOTS = 4;
  localparam int PAIR_W = INDEX_W - 1;
  localparam int COUNT_W = $clog2(CONNECTIONS + 1);
  localparam logic [23:0] PERIOD_FLOOR = 24'd64;
  localparam logic [9:0] MINUTE_LAST = 10'(MINUTE_TICKS - 1);

  // Tick and wheels, on the free-running clock

  logic [23:0] period;
  logic [23:0] cycle_count;
  logic        tick_next;
  logic [9:0]  minute_ticks;

  // Count from 1 and compare with the current period, so that a shorter
  // period written in mid-interval ends the interval at once
  assign period = (tick_period[23:6] == '0) ? PERIOD_FLOOR : tick_period;
  assign tick_next = cycle_count >= period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 24'd1;
      tick <= 1'b0;
    end else begin
      cycle_count <= tick_next ? 24'd1 : cycle_count + 1'b1;
      tick <= tick_next;
    end
  end

  // Advance the wheels in the cycle after the tick, so that every slot pair
  // that starts after the tick compares with the new positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_position <= '0;
      minute_ticks <= '0;
      minute_position <= '0;
    end else if (tick) begin
      tick_position <= tick_position + 1'b1;
      if (minute_ticks == MINUTE_LAST) begin
        minute_ticks <= '0;
        minute_position <= minute_position + 1'b1;
      end else begin
        minute_ticks <= minute_ticks + 1'b1;
      end
    end
  end

  // Index i is read in the cycle that searches it, one cycle before the lanes
  // read it, and compared in the cycle before its lane write. The entries that
  // the lanes return for a slot pair are held and written in the next slot
  // pair, in the two cycles without a search (read of the odd index, write of
  // the even index).

  logic                     write_even;
  logic                     write_odd;
  logic                     clear;
  logic [PAIR_W-1:0]        held_pair;
  logic [LANES-1:0]         held_enable [2];
  timer_entry_t [LANES-1:0] held_entry [2];
  logic [TIMER_BANKS-1:0]   held_dirty [2];
  logic                     held_set;
  logic [INDEX_W-1:0]       bank_address;
  logic [63:0]              bank_din [TIMER_BANKS];
  logic [63:0]              bank_mask [TIMER_BANKS];
  logic [63:0]              bank_dout [TIMER_BANKS];
  logic [63:0]              rd_data [TIMER_BANKS];

  assign write_even = step_read & ~step_search;
  assign write_odd = step_write & ~step_write_index[0] & ~init;
  assign clear = init & step_write;
  assign held_set = write_odd;

  always_comb begin
    if (clear) begin
      bank_address = step_write_index;
    end else if (step_search) begin
      bank_address = step_search_index;
    end else begin
      bank_address = {held_pair, held_set};
    end
  end

  for (genvar b = 0; b < TIMER_BANKS; b++) begin : g_bank
    logic bank_enable;
    logic bank_write;

    assign bank_write = clear | write_even | write_odd;
    assign bank_enable = clear | step_search | (write_even & held_dirty[0][b]) | (write_odd & held_dirty[1][b]);

    // Place the held entries of this bank's four lanes
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign bank_din[b][16*s +: 16] = clear ? 16'd0 : held_entry[held_set][SLOTS*b + s];
      assign bank_mask[b][16*s +: 16] = {16{clear | held_enable[held_set][SLOTS*b + s]}};
    end

    lpc_sram u_bank (
      .clk  (clk_sweep),
      .men  (bank_enable),
      .wen  (bank_write),
      .addr (bank_address),
      .din  (bank_din[b]),
      .bm   (bank_mask[b]),
      .dout (bank_dout[b])
    );

    // Capture the read data at the macro pins
    always_ff @(posedge clk_sweep) begin
      rd_data[b] <= bank_dout[b];
    end
  end

  // Compare with the wheel in the cycle before the lane's write
  for (genvar l = 0; l < LANES; l++) begin : g_flag
    timer_entry_t       entry;
    logic [WHEEL_W-1:0] position;
    logic [WHEEL_W-1:0] elapsed;
    logic               expired;

    assign entry = timer_entry_t'(rd_data[l / SLOTS][16*(l % SLOTS) +: 16]);
    assign position = (entry.kind == TIMER_WTR) ? minute_position : tick_position;
    assign elapsed = position - entry.deadline;
    assign expired = (entry.kind != TIMER_NONE) & ~elapsed[WHEEL_W-1];

    always_ff @(posedge clk_sweep) begin
      timer_flag[l] <= '{expired: expired, kind: entry.kind, gen: entry.gen};
    end
  end

  // Timer operations, one cycle after each lane write

  logic                     op_cycle;
  logic                     op_odd;
  logic [PAIR_W-1:0]        op_pair;
  logic [LANES-1:0]         op_enable;
  timer_entry_t [LANES-1:0] op_entry;
  logic [LANES-1:0]         was_running;
  logic [LANES-1:0]         now_running;

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      op_cycle <= 1'b0;
    end else begin
      op_cycle <= step_write & ~init;
    end
  end

  always_ff @(posedge clk_sweep) begin
    op_odd <= step_write_index[0];
    op_pair <= step_write_index[INDEX_W-1:1];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_op
    timer_entry_t       entry;
    logic [WHEEL_W-1:0] position;

    assign op_enable[l] = op_cycle & timer_op_valid[l] & (timer_op[l].action != TOP_KEEP);
    assign position = (timer_op[l].kind == TIMER_WTR) ? minute_position : tick_position;

    // Set the deadline one step beyond the duration, so a timer never expires early
    always_comb begin
      entry = '0;
      if (timer_op[l].action == TOP_START) begin
        entry.kind = timer_op[l].kind;
        entry.gen = timer_op[l].gen;
        entry.deadline = position + WHEEL_W'(timer_op[l].duration) + 1'b1;
      end
    end

    assign op_entry[l] = entry;

    // Keep the old kind for one more cycle, until the operation arrives
    always_ff @(posedge clk_sweep) begin
      was_running[l] <= timer_flag[l].kind != TIMER_NONE;
    end

    always_comb begin
      now_running[l] = was_running[l];
      if (op_enable[l]) begin
        now_running[l] = timer_op[l].action == TOP_START;
      end
    end
  end

  // Hold the returned entries until the next slot pair writes them
  always_ff @(posedge clk_sweep) begin
    if (op_cycle) begin
      held_entry[op_odd] <= op_entry;
    end
  end

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      held_enable[0] <= '0;
      held_enable[1] <= '0;
      held_dirty[0] <= '0;
      held_dirty[1] <= '0;
    end else if (op_cycle) begin
      held_enable[op_odd] <= op_enable;
      for (int b = 0; b < TIMER_BANKS; b++) begin
        held_dirty[op_odd][b] <= |op_enable[SLOTS*b +: SLOTS];
      end
    end
  end

  // Both operations of a slot pair carry its pair index
  always_ff @(posedge clk_sweep) begin
    if (op_cycle) begin
      held_pair <= op_pair;
    end
  end

  // Count running timers from each operation, not at the bank write, so that a
  // timer started just before the sweep stops is seen by the next tick. The
  // changes are registered first to keep the sum off the path from the lanes.
  logic [COUNT_W-1:0] running_count;
  logic [LANES-1:0]   started_lanes;
  logic [LANES-1:0]   stopped_lanes;
  logic [3:0]         started;
  logic [3:0]         stopped;

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      started_lanes <= '0;
      stopped_lanes <= '0;
    end else begin
      started_lanes <= now_running & ~was_running;
      stopped_lanes <= was_running & ~now_running;
    end
  end

  always_comb begin
    started = '0;
    stopped = '0;
    for (int l = 0; l < LANES; l++) begin
      started = started + {3'd0, started_lanes[l]};
      stopped = stopped + {3'd0, stopped_lanes[l]};
    end
  end

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      running_count <= '0;
    end else if (init) begin
      running_count <= '0;
    end else begin
      running_count <= running_count + COUNT_W'(started) - COUNT_W'(stopped);
    end
  end

  assign timers_running = running_count != '0;

endmodule

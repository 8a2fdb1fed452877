// Protection lane evaluation

module lpc_lane_eval
  import lpc_pkg::*;
(
  // The old top request and the spare fields are rewritten without being read
  /* verilator lint_off UNUSEDSIGNAL */
  input  state_t      old_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        event_hit,
  input  logic [3:0]  event_level,
  input  logic [3:0]  event_rise,
  input  logic        event_aps_valid,
  input  aps_t        event_aps,
  input  logic        command_hit,
  input  conn_op_t    command_op,
  input  logic [13:0] command_data,
  input  timer_flag_t timer_flag,
  input  logic        aps_free,
  input  logic        map_free,
  output state_t      new_word,
  output timer_op_t   timer_op,
  output logic        aps_load,
  output logic        map_load
);

  // Local request steps, highest priority first
  localparam int STEPS = 11;
  localparam int STEP_LO = 0;
  localparam int STEP_SF_P = 1;
  localparam int STEP_FS = 2;
  localparam int STEP_SF_W = 3;
  localparam int STEP_SD_W = 4;
  localparam int STEP_SD_P = 5;
  localparam int STEP_MS = 6;
  localparam int STEP_WTR = 7;
  localparam int STEP_EXER = 8;
  localparam int STEP_DNR = 9;
  localparam int STEP_NR = 10;

  localparam logic [STEPS-1:0][3:0] STEP_CODE = {
    REQ_NR, REQ_DNR, REQ_EXER, REQ_WTR, REQ_MS, REQ_SD, REQ_SD, REQ_SF, REQ_FS, REQ_SFP, REQ_LO
  };
  localparam logic [STEPS-1:0] STEP_SIGNAL = 11'b010_1101_1100;

  // Command
  logic       config_write;
  logic       operator_write;
  logic       clear;
  logic       enable;
  logic       arch;
  logic       revertive;
  logic [6:0] holdoff;
  logic [3:0] wtr_minutes;
  operator_t  command;
  logic       enable_rise;

  assign config_write = command_hit & (command_op == OP_CONFIG);
  assign operator_write = command_hit & (command_op == OP_OPERATOR) & (command_data[2:0] <= 3'd4);
  assign clear = operator_write & (command_data[2:0] == 3'd0);

  assign enable = config_write ? command_data[0] : old_word.enable;
  assign arch = config_write ? command_data[1] : old_word.arch;
  assign revertive = config_write ? command_data[2] : old_word.revertive;
  assign holdoff = config_write ? command_data[9:3] : old_word.holdoff;
  assign wtr_minutes = config_write ? command_data[13:10] : old_word.wtr_minutes;
  assign command = operator_write ? operator_t'(command_data[2:0]) : old_word.command;
  assign enable_rise = enable & ~old_word.enable;

  // Event levels and kept rises
  logic [3:0] level;
  logic [3:0] rise;

  assign level = event_hit ? event_level : old_word.level;
  assign rise = event_hit ? event_rise : 4'b0000;

  // Timer expiry, valid only for the timer that this word started
  logic timer_expired;
  logic holdoff_running;
  logic holdoff_expired;
  logic wtr_running;
  logic wtr_expired;
  logic timer_running;

  assign timer_expired = timer_flag.expired & (timer_flag.kind == old_word.timer_kind) & (timer_flag.gen == old_word.timer_gen);
  assign holdoff_running = old_word.timer_kind == TIMER_HOLDOFF;
  assign holdoff_expired = holdoff_running & timer_expired;
  assign wtr_running = old_word.timer_kind == TIMER_WTR;
  assign wtr_expired = wtr_running & timer_expired;
  assign timer_running = old_word.timer_kind != TIMER_NONE;

  // Effective defects and hold-off
  logic       holdoff_zero;
  logic [3:0] effective;
  logic       waiting;
  logic       recheck;

  assign holdoff_zero = config_write ? (command_data[9:3] == 7'd0) : (old_word.holdoff == 7'd0);

  always_comb begin
    if (!enable) begin
      effective = 4'b0000;
    end else if (holdoff_zero) begin
      effective = level | rise;
    end else if (holdoff_expired) begin
      effective = level;
    end else begin
      effective = old_word.effective & level;
    end
  end

  assign waiting = enable & |(level & ~effective);
  assign recheck = enable & holdoff_zero & |(rise & ~level);

  // Far-end acceptance
  logic       code_valid;
  logic       signal_valid;
  logic       type_match;
  logic       received;
  logic       accepted;
  logic [3:0] far_request;
  logic [3:0] far_type;
  logic       far_signal;
  logic       far_bridged;
  logic       far_valid;
  logic       fop_inv;
  logic       fop_pm;
  logic       far_active;

  always_comb begin
    case (event_aps.request)
      REQ_NR, REQ_DNR, REQ_RR, REQ_EXER, REQ_WTR, REQ_MS, REQ_SD, REQ_SF, REQ_FS, REQ_SFP, REQ_LO: code_valid = 1'b1;
      default: code_valid = 1'b0;
    endcase
  end

  assign signal_valid = (event_aps.signal[7:1] == 7'd0) & (event_aps.bridged[7:1] == 7'd0);
  assign type_match = event_aps.prot_type[3] & event_aps.prot_type[1] & (event_aps.prot_type[2] == arch);
  assign received = event_hit & event_aps_valid;
  assign accepted = received & code_valid & signal_valid & type_match;

  assign far_request = accepted ? event_aps.request : old_word.far_request;
  assign far_type = accepted ? event_aps.prot_type : old_word.far_type;
  assign far_signal = accepted ? event_aps.signal[0] : old_word.far_signal;
  assign far_bridged = accepted ? event_aps.bridged[0] : old_word.far_bridged;
  assign far_valid = accepted | old_word.far_valid;
  assign fop_inv = ~accepted & (old_word.fop_inv | (received & ~(code_valid & signal_valid)));
  assign fop_pm = ~accepted & (old_word.fop_pm | (received & ~type_match));
  assign far_active = enable & far_valid & ~fop_inv & ~fop_pm;

  // Wait-to-restore and do-not-revert states
  logic last_switched;
  logic wtr_state;
  logic dnr_state;

  assign last_switched = ((old_word.tx_request == REQ_SF) | (old_word.tx_request == REQ_SD)) & old_word.signal;
  assign wtr_state = revertive & ~clear & (last_switched | ((old_word.tx_request == REQ_WTR) & ~wtr_expired));
  assign dnr_state = ~revertive & ~clear & (last_switched | (old_word.tx_request == REQ_DNR));

  // Local request as one step, first that holds
  logic [STEPS-1:0] condition;
  logic [STEPS-1:0] step;
  logic [STEPS-1:0] higher;

  assign condition[STEP_LO] = enable & (command == CMD_LO);
  assign condition[STEP_SF_P] = effective[DEF_SF_P];
  assign condition[STEP_FS] = enable & (command == CMD_FS);
  assign condition[STEP_SF_W] = effective[DEF_SF_W];
  assign condition[STEP_SD_W] = effective[DEF_SD_W];
  assign condition[STEP_SD_P] = effective[DEF_SD_P];
  assign condition[STEP_MS] = enable & (command == CMD_MS);
  assign condition[STEP_WTR] = enable & wtr_state;
  assign condition[STEP_EXER] = enable & (command == CMD_EXER);
  assign condition[STEP_DNR] = enable & dnr_state;
  assign condition[STEP_NR] = 1'b1;

  assign higher[0] = 1'b0;

  for (genvar s = 1; s < STEPS; s++) begin : g_higher
    assign higher[s] = |condition[s-1:0];
  end

  assign step = condition & ~higher;

  // Top request as one of twelve candidates, the eleven steps and the far end.
  // Every output is precomputed per candidate from early inputs, so that the
  // priority result only drives the final AND-OR.
  logic [STEPS-1:0] far_above;
  logic [STEPS-1:0] top_step;
  logic             top_far;

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      far_above[s] = far_active & (far_request > STEP_CODE[s]);
    end
  end

  assign top_step = step & ~far_above;
  assign top_far = |(step & far_above);

  // Transmitted APS and map entry of each candidate against the old word
  logic [STEPS-1:0] step_bridge;
  logic [STEPS-1:0] step_tx_changed;
  logic [STEPS-1:0] step_map_changed;
  logic             far_bridge;
  logic             far_tx_changed;
  logic             far_map_changed;
  logic             type_changed;

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      step_bridge[s] = arch ? STEP_SIGNAL[s] : enable;
      step_tx_changed[s] = (STEP_CODE[s] != old_word.tx_request) | (STEP_SIGNAL[s] != old_word.signal);
      step_map_changed[s] = (STEP_SIGNAL[s] != old_word.selector) | (step_bridge[s] != old_word.bridge);
    end
  end

  assign far_bridge = arch ? far_signal : enable;
  assign far_tx_changed = (old_word.tx_request != REQ_NR) | (far_signal != old_word.signal);
  assign far_map_changed = (far_signal != old_word.selector) | (far_bridge != old_word.bridge);
  assign type_changed = (arch != old_word.arch) | (revertive != old_word.revertive);

  // Select the top candidate
  logic [3:0] tx_request;
  logic [3:0] request;
  logic       signal;
  logic       bridge;
  logic       tx_changed;
  logic       map_changed;

  always_comb begin
    tx_request = 4'b0000;
    for (int s = 0; s < STEPS; s++) begin
      tx_request = tx_request | (STEP_CODE[s] & {4{top_step[s]}});
    end
  end

  assign request = tx_request | (far_request & {4{top_far}});
  assign signal = |(top_step & STEP_SIGNAL) | (top_far & far_signal);
  assign bridge = |(top_step & step_bridge) | (top_far & far_bridge);
  assign tx_changed = |(top_step & step_tx_changed) | (top_far & far_tx_changed) | type_changed;
  assign map_changed = |(top_step & step_map_changed) | (top_far & far_map_changed);

  // Pending updates, handed over at once where the output register is free
  logic tx_pending;
  logic map_pending;

  assign tx_pending = enable & (old_word.tx_pending | tx_changed | enable_rise);
  assign map_pending = old_word.map_pending | map_changed | enable_rise;
  assign aps_load = tx_pending & aps_free;
  assign map_load = map_pending & map_free;

  // Timer action
  logic        wtr_needed;
  logic        start_holdoff;
  logic        start_wtr;
  logic        stop;
  timer_kind_t timer_kind;
  logic        timer_gen;

  assign wtr_needed = top_step[STEP_WTR];
  assign start_holdoff = waiting & ~holdoff_running;
  assign start_wtr = ~waiting & wtr_needed & ~wtr_running;
  assign stop = timer_running & ~waiting & ~wtr_needed;

  always_comb begin
    if (start_holdoff) begin
      timer_kind = TIMER_HOLDOFF;
    end else if (start_wtr) begin
      timer_kind = TIMER_WTR;
    end else if (stop) begin
      timer_kind = TIMER_NONE;
    end else begin
      timer_kind = old_word.timer_kind;
    end
  end

  assign timer_gen = old_word.timer_gen ^ (start_holdoff | start_wtr);

  // Timer request to the timer unit
  always_comb begin
    if (start_holdoff | start_wtr) begin
      timer_op.action = TOP_START;
    end else if (stop) begin
      timer_op.action = TOP_STOP;
    end else begin
      timer_op.action = TOP_KEEP;
    end
  end

  assign timer_op.kind = timer_kind;
  assign timer_op.gen = timer_gen;

  // Send a wait-to-restore setting of 0 as one minute
  always_comb begin
    if (!start_holdoff) begin
      timer_op.duration = {3'b000, wtr_minutes | {3'b000, wtr_minutes == 4'd0}};
    end else begin
      timer_op.duration = holdoff;
    end
  end

  // New state word
  assign new_word.reserved = 6'd0;
  assign new_word.recheck = recheck;
  assign new_word.map_pending = map_pending & ~map_free;
  assign new_word.tx_pending = tx_pending & ~aps_free;
  assign new_word.timer_kind = timer_kind;
  assign new_word.timer_gen = timer_gen;
  assign new_word.fop_inv = fop_inv;
  assign new_word.fop_pm = fop_pm;
  assign new_word.command = command;
  assign new_word.far_valid = far_valid;
  assign new_word.far_bridged = far_bridged;
  assign new_word.far_signal = far_signal;
  assign new_word.far_type = far_type;
  assign new_word.far_request = far_request;
  assign new_word.tx_request = tx_request;
  assign new_word.bridge = bridge;
  assign new_word.selector = signal;
  assign new_word.signal = signal;
  assign new_word.request = request;
  assign new_word.effective = effective;
  assign new_word.level = level;
  assign new_word.wtr_minutes = wtr_minutes;
  assign new_word.holdoff = holdoff;
  assign new_word.revertive = revertive;
  assign new_word.arch = arch;
  assign new_word.config_spare = 3'd0;
  assign new_word.enable = enable;

endmodule

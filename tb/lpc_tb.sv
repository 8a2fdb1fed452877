// Top-level testbench of lpc_top

`timescale 1ns/1ps

module lpc_tb;
  import lpc_model_pkg::*;

  // Clocks and resets
  logic    clk        = 1'b0;
  logic    ring_clk   = 1'b0;
  logic    rst_n      = 1'b1;
  logic    ring_rst_n = 1'b1;
  realtime clk_half   = 4.0;
  realtime ring_half  = 20.02;

  // Block ports
  logic [3:0]   fr_rx_valid   = '0;
  logic [3:0]   fr_rx_last    = '0;
  logic [127:0] fr_rx_data    = '0;
  wire  [3:0]   fr_rx_ready;
  wire  [3:0]   fr_tx_valid;
  wire  [3:0]   fr_tx_last;
  wire  [127:0] fr_tx_data;
  logic [3:0]   fr_tx_ready   = '0;
  logic         fab_rd_en     = 1'b0;
  logic [8:0]   fab_rd_addr   = '0;
  wire          fab_rd_valid;
  wire  [127:0] fab_rd_data;
  wire          fab_swap_req;
  logic         fab_swap_ack  = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  lpc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fr_rx_valid    (fr_rx_valid),
    .fr_rx_last     (fr_rx_last),
    .fr_rx_data     (fr_rx_data),
    .fr_rx_ready    (fr_rx_ready),
    .fr_tx_valid    (fr_tx_valid),
    .fr_tx_last     (fr_tx_last),
    .fr_tx_data     (fr_tx_data),
    .fr_tx_ready    (fr_tx_ready),
    .fab_rd_en      (fab_rd_en),
    .fab_rd_addr    (fab_rd_addr),
    .fab_rd_valid   (fab_rd_valid),
    .fab_rd_data    (fab_rd_data),
    .fab_swap_req   (fab_swap_req),
    .fab_swap_ack   (fab_swap_ack),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Core clock from +period_ns
  initial begin
    real period;
    period = 8.0;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // Ring clock, slightly off 40 ns so that its phase to clk drifts
  initial begin
    #(13.3);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  longint  cyc           = 0;
  longint  rcyc          = 0;
  realtime rst_fall_time = 0.0;

  always @(negedge rst_n)
    rst_fall_time = $realtime;
  always @(posedge clk)
    cyc <= cyc + 1;

  always @(posedge ring_clk)
    rcyc <= rcyc + 1;

  // Timing margins of the checks
  localparam longint MAP_SETTLE   = 2 * SWEEP + 256;
  localparam int     RING_DELAY   = 16;
  localparam int     RESET_CYCLES = 10;

  // Acknowledge policies
  localparam int ACK_NONE      = 0;
  localparam int ACK_IMMEDIATE = 1;
  localparam int ACK_ALWAYS    = 2;
  localparam int ACK_DELAYED   = 3;
  localparam int ACK_MANUAL    = 4;

  // Read policies
  localparam int READ_OFF    = 0;
  localparam int READ_SEQ    = 1;
  localparam int READ_RANDOM = 2;
  localparam int READ_FIXED  = 3;

  // Transmit ready policies
  localparam int TX_READY  = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_HOLD   = 2;

  // Receive beat kinds
  localparam int BEAT_OTHER = 0;
  localparam int BEAT_HEAD  = 1;
  localparam int BEAT_TAIL  = 2;

  string  test_name  = "";
  int     errors      = 0;
  int     error_limit = 40;
  longint test_limit  = 3_000_000;
  longint seed_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cyc, text);
  endfunction

  function automatic void note(string text);
    $display("[%s] cycle %0d: %s", test_name, cyc, text);
  endfunction

  // Own generator, so that a run repeats from its seed
  function automatic int unsigned rnd(int unsigned range);
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 7);
    seed_state = seed_state ^ (seed_state << 17);
    if (range == 0)
      return 0;
    return int'(seed_state[47:16] % range);
  endfunction

  // Scoreboard
  track_settings settings = new();
  conn_track     trk[CONNECTIONS];
  bit            busy_set[int];
  longint        bound_msg = SWEEP + 64;

  int trace_conn = -1;
  bit trace_tx   = 1'b0;

  function automatic void new_trackers();
    wheel_model w;
    w = new();
    settings.wheel = w;
    for (int c = 0; c < CONNECTIONS; c++)
      trk[c] = new(c, settings);
    if (trace_conn >= 0)
      trk[trace_conn].trace = 1'b1;
    busy_set.delete();
  endfunction

  function automatic void touch(int c);
    busy_set[c] = 1'b1;
  endfunction

  // Core state as seen from the ports
  bit     core_up           = 1'b0;
  longint core_up_cycle     = 0;
  longint rst_release_cycle = 0;
  longint ready_delay       = 0;

  // Receive streams
  typedef struct {
    logic [31:0] data;
    logic        last;
    int          kind;
    int          c;
    logic [3:0]  flags;
    logic        aps_valid;
    logic [31:0] aps;
    longint      not_before;
  } rx_beat_t;

  rx_beat_t rx_queue[STREAMS][$];
  rx_beat_t rx_urgent[STREAMS][$];
  bit       rx_from_urgent[STREAMS] = '{default: 1'b0};
  bit       rx_mid[STREAMS]         = '{default: 1'b0};
  bit       rx_shown[STREAMS]       = '{default: 1'b0};
  longint   rx_messages[STREAMS]    = '{default: 0};
  longint   rx_head_cycle[CONNECTIONS];
  longint   rx_tail_cycle[CONNECTIONS];
  longint   rx_stall_cycle          = -1_000_000;
  longint   rx_stall_at[STREAMS]    = '{default: -1_000_000};
  longint   rx_stall_cycles[STREAMS] = '{default: 0};
  longint   rx_first_take           = -1;

  // Transmit streams
  int          tx_mode[STREAMS]       = '{default: TX_READY};
  int          tx_percent[STREAMS]    = '{default: 100};
  bit          tx_prev_valid[STREAMS] = '{default: 1'b0};
  bit          tx_prev_ready[STREAMS] = '{default: 1'b0};
  logic [31:0] tx_prev_data[STREAMS]  = '{default: '0};
  logic        tx_prev_last[STREAMS]  = '{default: 1'b0};
  bit          tx_mid[STREAMS]        = '{default: 1'b0};
  int          tx_conn[STREAMS]       = '{default: 0};
  longint      tx_messages[STREAMS]   = '{default: 0};
  longint      aps_cycle[CONNECTIONS];
  longint      aps_head_cycle[CONNECTIONS];
  logic [31:0] aps_last[CONNECTIONS];
  int          aps_count[CONNECTIONS];
  logic [4:0]  aps_history[int][$];

  // Interval watch on chosen connections. A message counts as isolated when its stream
  // carried nothing else for QUIET cycles on either side and its beats left back to back,
  // because only then is the delay from the visit to the port the same every time.
  localparam int QUIET = 16;

  bit     watch_on[CONNECTIONS];
  longint watch_max[CONNECTIONS];
  longint watch_min[CONNECTIONS];
  longint watch_from = 64'h7FFF_FFFF_FFFF;
  longint watch_to   = 64'h7FFF_FFFF_FFFF;
  longint watch_last[CONNECTIONS];
  bit     watch_last_clean[CONNECTIONS];
  longint clean_max[CONNECTIONS];
  longint clean_min[CONNECTIONS];
  int     clean_count[CONNECTIONS];
  int     unclean_count[CONNECTIONS];
  longint tx_busy_cycle[STREAMS] = '{default: -1_000_000};
  longint tx_head_cycle[STREAMS] = '{default: -1};
  bit     tx_head_quiet[STREAMS] = '{default: 1'b0};
  int     quiet_conn[STREAMS]    = '{default: -1};
  longint quiet_cycle[STREAMS];
  bit     quiet_ok[STREAMS];

  initial begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      rx_head_cycle[c] = -1;
      rx_tail_cycle[c] = -1;
      aps_cycle[c]     = -1;
      aps_last[c]      = '0;
      aps_count[c]     = 0;
      watch_on[c]      = 1'b0;
      watch_max[c]     = 0;
      watch_min[c]     = 0;
      watch_last[c]    = -1;
      clean_max[c]     = 0;
      clean_min[c]     = 0;
      clean_count[c]   = 0;
      unclean_count[c] = 0;
    end
  end

  // Fabric port
  typedef struct {
    longint     cycle;
    logic [8:0] addr;
    int         epoch;
    int         expect_data;
  } read_t;

  int           rd_mode         = READ_OFF;
  logic [8:0]   rd_next         = '0;
  logic [8:0]   rd_fixed        = '0;
  read_t        rd_pipe[$];
  bit           reads_started   = 1'b0;
  longint       reads_checked   = 0;
  int           epoch           = 0;
  longint       swap_time[$];
  logic [127:0] snap_word[2][MAP_WORDS];
  bit           snap_valid[2][MAP_WORDS];
  bit           final_exact     = 1'b0;
  bit           map_exact_on    = 1'b1;
  int           ack_mode        = ACK_NONE;
  int           ack_min         = 1;
  int           ack_max         = 40;
  bit           ack_armed       = 1'b0;
  longint       ack_due         = 0;
  bit           ack_pulse       = 1'b0;
  bit           swap_fall_due   = 1'b0;
  longint       swaps           = 0;
  longint       last_swap_cycle = 0;
  longint       swap_rise_cycle = -1;
  longint       read_log_cycle[$];
  logic [127:0] read_log_data[$];
  bit           read_log_on     = 1'b0;
  logic [127:0] last_word[MAP_WORDS];
  longint       last_word_cycle[MAP_WORDS];

  initial begin
    for (int p = 0; p < 2; p++)
      for (int a = 0; a < MAP_WORDS; a++) begin
        snap_word[p][a]  = '0;
        snap_valid[p][a] = 1'b0;
      end
    for (int a = 0; a < MAP_WORDS; a++) begin
      last_word[a]       = '0;
      last_word_cycle[a] = -1;
    end
  end

  // Register ring
  typedef struct {
    int          id;
    logic [63:0] bytes;
    int          gap;
    bit          hook;
    int          conn;
    logic [2:0]  op;
    logic [31:0] data;
    realtime     start_at;
  } ring_req_t;

  ring_req_t   ring_q[$];
  bit          ring_hold     = 1'b0;
  bit          ring_busy     = 1'b0;
  ring_req_t   ring_cur;
  int          ring_byte     = 0;
  int          ring_gap_left = 0;
  int          ring_next_id  = 1;
  bit          rh_valid[64];
  logic [7:0]  rh_data[64];
  int          rh_id[64];
  int          rh_byte[64];
  longint      rh_cycle[64];
  logic [63:0] frame_in[int];
  longint      frame_start[int];
  logic [63:0] frame_out[int];
  int          frame_out_count[int];
  bit          frame_done[int];
  longint      frame_done_cycle[int];
  longint      frame_sent_cycle[int];
  realtime     frame_start_time[int];
  bit          frame_uncertain[int];
  longint      ring_reset_from[$];
  longint      ring_reset_to[$];
  bit          ring_rst_prev  = 1'b0;
  longint      ring_frames    = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      rh_valid[i] = 1'b0;
      rh_data[i]  = '0;
      rh_id[i]    = 0;
      rh_byte[i]  = 0;
      rh_cycle[i] = -100;
    end
  end

  // Register values the bench expects
  logic [31:0] reg_tick      = TICK_PERIOD_RESET;
  logic [31:0] reg_select    = '0;
  logic [31:0] reg_data_lo   = '0;
  logic [31:0] reg_data_hi   = '0;
  logic [31:0] reg_command   = '0;
  int          drop_bad[STREAMS]   = '{default: 0};
  int          drop_route[STREAMS] = '{default: 0};

  function automatic void reset_expectations();
    reg_tick    = TICK_PERIOD_RESET;
    reg_select  = '0;
    reg_data_lo = '0;
    reg_data_hi = '0;
    reg_command = '0;
    foreach (drop_bad[k]) begin
      drop_bad[k]   = 0;
      drop_route[k] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // Per-cycle drivers and monitors, all acting at the falling edge of clk
  // ---------------------------------------------------------------------------------------

  function automatic void core_step();
    if (!rst_n) begin
      core_up = 1'b0;
      return;
    end
    if (!core_up && fr_rx_ready != 4'd0) begin
      core_up       = 1'b1;
      core_up_cycle = cyc;
      ready_delay   = cyc - rst_release_cycle;
      if (fr_rx_ready != 4'hF)
        fail($sformatf("receive ready rose as %b after reset, not on every stream",
                       fr_rx_ready));
      if (ready_delay < 512)
        fail($sformatf("ready %0d cycles after reset, before a 512-cycle initial sweep",
                       ready_delay));
    end
    if (!core_up) begin
      if (fr_tx_valid != 4'd0)
        fail("transmit valid during reset or the initial sweep");
      if (fab_swap_req)
        fail("swap request during reset or the initial sweep");
    end
  endfunction

  function automatic void rx_step();
    for (int k = 0; k < STREAMS; k++) begin
      rx_beat_t b;
      bit       have;
      if (!rst_n) begin
        fr_rx_valid[k] = 1'b0;
        rx_mid[k]      = 1'b0;
        rx_shown[k]    = 1'b0;
        continue;
      end
      if (!rx_shown[k] && !rx_mid[k])
        rx_from_urgent[k] = rx_urgent[k].size() != 0;
      have = rx_from_urgent[k] ? rx_urgent[k].size() != 0 : rx_queue[k].size() != 0;
      if (have)
        b = rx_from_urgent[k] ? rx_urgent[k][0] : rx_queue[k][0];
      if (have && (rx_shown[k] || b.not_before <= cyc)) begin
        fr_rx_valid[k]           = 1'b1;
        fr_rx_last[k]            = b.last;
        fr_rx_data[32 * k +: 32] = b.data;
        rx_shown[k]              = 1'b1;
        if (fr_rx_ready[k]) begin
          if (rx_from_urgent[k])
            void'(rx_urgent[k].pop_front());
          else
            void'(rx_queue[k].pop_front());
          rx_shown[k] = 1'b0;
          rx_mid[k]   = b.kind == BEAT_HEAD;
          if (rx_first_take < 0)
            rx_first_take = cyc;
          if (b.kind == BEAT_HEAD)
            rx_head_cycle[b.c] = cyc;
          if (b.kind == BEAT_TAIL) begin
            rx_tail_cycle[b.c] = cyc;

            // A message may wait behind a full buffer only on a stream that has stalled
            trk[b.c].add_message(b.flags, b.aps_valid, b.aps, cyc,
                                 (cyc - rx_stall_at[k] < 2 * SWEEP) ? 2 * SWEEP + 128 :
                                                                      SWEEP + 64);
            touch(b.c);
            rx_messages[k]++;
          end
        end else if (core_up) begin
          rx_stall_cycle     = cyc;
          rx_stall_at[k]     = cyc;
          rx_stall_cycles[k]++;
        end
      end else begin
        fr_rx_valid[k] = 1'b0;
      end
    end
    if (cyc - rx_stall_cycle < 2 * SWEEP)
      bound_msg = 2 * SWEEP + 128;
    else
      bound_msg = SWEEP + 64;
  endfunction

  // Far ends of the manual and exercise runs. Each is a model connection that takes the
  // block's transmitted APS and answers at fr_rx with its own, under the rules of its release.
  // Every message carries the block's own defect flags of the connection (near_flags). The
  // block's APS reaches the far end far_delay cycles after it left. A muted far end sends
  // nothing and a deaf one hears nothing, until the link is restored.
  bit          far_on[int];
  int          far_release[int];
  state_t      far_state[int];
  logic [3:0]  near_flags[int];
  logic [4:0]  far_history[int][$];
  int          far_delay[int];
  bit          far_mute[int];
  bit          far_deaf[int];
  int          far_inbox_conn[$];
  longint      far_inbox_due[$];
  logic [31:0] far_inbox_aps[$];

  // Selectors held while an exercise runs or ends: every APS that the block sends and every
  // visit of the far end must keep hold_value. With hold_revert set, the end that waits to
  // restore may return both to working when its timer expires. The block's timer may expire
  // only a minute after it sent WTR (setting 1), so that a WTR ended early still fails.
  bit          hold_on[int];
  bit          hold_block[int];
  bit          hold_far[int];
  logic        hold_value[int];
  bit          hold_revert[int];
  string       hold_name[int];
  longint      wtr_sent[int];

  function automatic void far_check(int c);
    if (!hold_on.exists(c) || !hold_on[c] || !hold_far[c] || !far_state[c].enable)
      return;
    if (far_state[c].selector != hold_value[c] ||
        (far_state[c].arch && far_state[c].bridge != hold_value[c]))
      fail($sformatf("%s: connection %0d far end selects %0d and bridges %0d, held at %0d",
                     hold_name[c], c, far_state[c].selector, far_state[c].bridge, hold_value[c]));
  endfunction

  // A wait-to-restore of N minutes expires on the N+1-th minute boundary, so never before
  // N minutes
  function automatic longint wtr_shortest(int c);
    int minutes;
    minutes = config_of[c][13:10] == 0 ? 1 : config_of[c][13:10];
    return settings.wheel.period * MINUTE * minutes - 2 * SWEEP;
  endfunction

  function automatic void near_check(int c, logic [31:0] aps, logic [31:0] previous);
    if (aps[31:28] == REQ_WTR && previous[31:28] != REQ_WTR)
      wtr_sent[c] = cyc;
    if (!hold_on.exists(c) || !hold_on[c] || !hold_block[c] || aps[16] == hold_value[c])
      return;
    if (hold_revert[c] && !aps[16] && previous[31:28] == REQ_WTR && previous[16] &&
        wtr_sent.exists(c) && cyc - wtr_sent[c] >= wtr_shortest(c)) begin
      hold_value[c] = 1'b0;
      note($sformatf("%s: connection %0d returns to working as its wait-to-restore expires",
                     hold_name[c], c));
      return;
    end
    fail($sformatf("%s: connection %0d sent %s after %s, held at %0d", hold_name[c], c,
                   aps_text(aps), aps_text(previous), hold_value[c]));
  endfunction

  function automatic void far_visit(int c, bit aps_valid, logic [31:0] aps, command_t cmd,
                                    bit expired = 1'b0, bit counted = 1'b0);
    event_t e;
    state_t n;
    visit_t v;
    e = '0;
    if (aps_valid) begin
      e.valid     = 1'b1;
      e.level     = far_state[c].level;
      e.seen      = far_state[c].level;
      e.aps_valid = 1'b1;
      e.aps       = aps;
    end
    evaluate_release(far_state[c], e, cmd, expired, counted, 1'b0, far_release[c], n, v);
    far_state[c] = n;
    if (v.send_aps) begin
      far_history[c].push_back({v.aps[31:28], v.aps[16]});
      if (!far_mute[c])
        send_message(c, near_flags.exists(c) ? near_flags[c] : 4'd0, 1'b1, v.aps);
    end
    far_check(c);
  endfunction

  // A block APS on its way to the far end
  function automatic void far_receive(int c, logic [31:0] aps);
    if (far_deaf[c])
      return;
    if (far_delay[c] == 0) begin
      far_visit(c, 1'b1, aps, '0);
      return;
    end
    far_inbox_conn.push_back(c);
    far_inbox_due.push_back(cyc + far_delay[c]);
    far_inbox_aps.push_back(aps);
  endfunction

  // Delays differ between connections, so every entry is looked at. One connection's delay
  // only changes while none of its APS is in flight, which keeps its own order.
  function automatic void far_step();
    int i;
    i = 0;
    while (i < far_inbox_due.size()) begin
      int          c;
      logic [31:0] aps;
      if (far_inbox_due[i] > cyc) begin
        i++;
        continue;
      end
      c   = far_inbox_conn[i];
      aps = far_inbox_aps[i];
      far_inbox_conn.delete(i);
      far_inbox_aps.delete(i);
      far_inbox_due.delete(i);
      if (!far_deaf[c])
        far_visit(c, 1'b1, aps, '0);
    end
  endfunction

  function automatic void far_command(int c, logic [2:0] op, logic [31:0] data);
    command_t cmd;
    cmd.valid = 1'b1;
    cmd.op    = op;
    cmd.data  = data;
    far_visit(c, 1'b0, '0, cmd);
  endfunction

  // Ends of the pairs runs, both of them connections of the block. Every APS that leaves one
  // end reaches the other after loop_delay cycles, with the receiving end's own flags.
  int          loop_peer[int];
  int          loop_delay[int];
  logic [3:0]  loop_flags[int];
  int          loop_conn[$];
  longint      loop_due[$];
  logic [31:0] loop_aps[$];

  function automatic void loop_receive(int c, logic [31:0] aps);
    loop_conn.push_back(loop_peer[c]);
    loop_due.push_back(cyc + loop_delay[c]);
    loop_aps.push_back(aps);
  endfunction

  // Send as urgent, so that a flag message held back for its time does not stretch the line
  function automatic void loop_step();
    int i;
    i = 0;
    while (i < loop_due.size()) begin
      if (loop_due[i] > cyc) begin
        i++;
        continue;
      end
      send_message(loop_conn[i], loop_flags[loop_conn[i]], 1'b1, loop_aps[i], 0, 1'b1);
      loop_conn.delete(i);
      loop_due.delete(i);
      loop_aps.delete(i);
    end
  endfunction

  // Connections whose every APS must be the latest that a visit made
  bit latest_on[int];

  function automatic void latest_check(int c, logic [31:0] aps);
    if (trk[c].failed)
      return;
    foreach (trk[c].cands[i])
      if (trk[c].cands[i].next == trk[c].inputs.size() && trk[c].cands[i].owed.size() != 0)
        fail($sformatf("connection %0d sent %s while %s still waited to leave", c, aps_text(aps),
                       aps_text(trk[c].cands[i].owed[trk[c].cands[i].owed.size() - 1])));
  endfunction


  // APS of one connection with their departure cycles, since the list was emptied
  int          seen_conn = -1;
  longint      seen_cycle[$];
  logic [4:0]  seen_value[$];

  // One watched message: the interval from the last one, and the isolated interval where
  // both ends were isolated
  function automatic void watch_record(int c, longint t, bit isolated);
    longint gap;
    if (!isolated)
      unclean_count[c]++;
    if (watch_last[c] >= 0) begin
      gap = t - watch_last[c];
      if (gap > watch_max[c])
        watch_max[c] = gap;
      if (watch_min[c] == 0 || gap < watch_min[c])
        watch_min[c] = gap;
      if (isolated && watch_last_clean[c]) begin
        clean_count[c]++;
        if (gap > clean_max[c])
          clean_max[c] = gap;
        if (clean_min[c] == 0 || gap < clean_min[c])
          clean_min[c] = gap;
      end
    end
    watch_last[c]       = t;
    watch_last_clean[c] = isolated;
  endfunction

  function automatic void tx_step();
    for (int k = 0; k < STREAMS; k++) begin
      bit          ready;
      logic [31:0] d;
      logic [31:0] aps_before;
      int          c;
      case (tx_mode[k])
        TX_RANDOM: ready = rnd(100) < tx_percent[k];
        TX_HOLD:   ready = 1'b0;
        default:   ready = 1'b1;
      endcase
      fr_tx_ready[k] = ready;
      d = fr_tx_data[32 * k +: 32];
      if (!rst_n || !core_up) begin
        tx_prev_valid[k] = 1'b0;
        tx_mid[k]        = 1'b0;
        continue;
      end
      // Close the isolation window of the last watched message
      if (quiet_conn[k] >= 0) begin
        if (fr_tx_valid[k] && cyc > quiet_cycle[k])
          quiet_ok[k] = 1'b0;
        if (!quiet_ok[k] || cyc >= quiet_cycle[k] + QUIET) begin
          watch_record(quiet_conn[k], quiet_cycle[k], quiet_ok[k]);
          quiet_conn[k] = -1;
        end
      end

      if (tx_prev_valid[k] && !tx_prev_ready[k]) begin
        if (!fr_tx_valid[k] || d != tx_prev_data[k] || fr_tx_last[k] != tx_prev_last[k])
          fail($sformatf("transmit stream %0d dropped or changed a beat before it was taken",
                         k));
      end
      if (fr_tx_valid[k] && ready) begin
        if (!tx_mid[k]) begin
          if (fr_tx_last[k] || d[31:28] != 4'hB || d[27:12] != 16'd0 || d[11:10] != k[1:0])
            fail($sformatf("transmit stream %0d beat 0 %h last %b is not a header for it", k,
                           d, fr_tx_last[k]));
          tx_conn[k]       = d[11:0];
          tx_mid[k]        = 1'b1;
          tx_head_cycle[k] = cyc;
          tx_head_quiet[k] = cyc - tx_busy_cycle[k] > QUIET;
        end else begin
          c = tx_conn[k];
          if (!fr_tx_last[k] || d[7:0] != 8'd0)
            fail($sformatf("transmit stream %0d beat 1 %h last %b malformed", k, d,
                           fr_tx_last[k]));
          if (watch_on[c] && cyc >= watch_from && cyc <= watch_to) begin
            if (quiet_conn[k] >= 0)
              watch_record(quiet_conn[k], quiet_cycle[k], 1'b0);
            quiet_conn[k]  = c;
            quiet_cycle[k] = cyc;
            quiet_ok[k]    = tx_head_quiet[k] && tx_head_cycle[k] == cyc - 1;
          end
          if (trace_tx)
            $display("TX %0d stream %0d: %s at %0d", c, k, aps_text(d), cyc);
          aps_before   = aps_last[c];
          aps_cycle[c] = cyc;
          aps_head_cycle[c] = tx_head_cycle[k];
          aps_last[c]  = d;
          aps_count[c]++;
          if (aps_history.exists(c))
            aps_history[c].push_back({d[31:28], d[16]});
          trk[c].see_aps(d, cyc);
          touch(c);
          near_check(c, d, aps_before);
          if (far_on.exists(c))
            far_receive(c, d);
          if (loop_peer.exists(c))
            loop_receive(c, d);
          if (latest_on.exists(c))
            latest_check(c, d);
          if (c == seen_conn) begin
            seen_cycle.push_back(cyc);
            seen_value.push_back({d[31:28], d[16]});
          end
          tx_mid[k] = 1'b0;
          tx_messages[k]++;
        end
      end
      if (fr_tx_valid[k])
        tx_busy_cycle[k] = cyc;
      tx_prev_valid[k] = fr_tx_valid[k];
      tx_prev_ready[k] = ready;
      tx_prev_data[k]  = d;
      tx_prev_last[k]  = fr_tx_last[k];
    end
  endfunction

  // Check one map word against the scoreboard, or against its first read since the swap
  function automatic void check_word(logic [8:0] addr, int ep, logic [127:0] data);
    int          p;
    longint      t_swap;
    bit          exact;
    logic [1:0]  value;
    logic [1:0]  allowed[$];
    logic [15:0] e;
    bit          found;
    if (ep >= swap_time.size())
      return;
    p = ep & 1;
    last_word[addr]       = data;
    last_word_cycle[addr] = cyc;
    if (snap_valid[p][addr]) begin
      if (snap_word[p][addr] != data)
        fail($sformatf("map word %0d read %h, earlier %h in the same active bank", addr, data,
                       snap_word[p][addr]));
      return;
    end
    t_swap = swap_time[ep];
    for (int s = 0; s < 8; s++) begin
      int c;
      c = addr * 8 + s;
      e = data[16 * s +: 16];
      trk[c].closure(cyc);
      trk[c].map_values(t_swap, MAP_SETTLE, final_exact, exact, value, allowed);
      exact = exact && (map_exact_on || final_exact);
      if (exact) begin
        if (e[1:0] != value)
          fail($sformatf("connection %0d map entry bridge/selector %b, expected %b", c, e[1:0],
                         value));
        else if (final_exact)
          trk[c].map_confirm();
      end else begin
        found = 1'b0;
        foreach (allowed[i])
          if (allowed[i] == e[1:0])
            found = 1'b1;
        if (!found)
          fail($sformatf("connection %0d map entry bridge/selector %b never held", c, e[1:0]));
      end
      if (trk[c].prov_exact(t_swap, final_exact)) begin
        if (e[15:2] != trk[c].prov_latest())
          fail($sformatf("connection %0d map provision %h, expected %h", c, e[15:2],
                         trk[c].prov_latest()));
        else if (final_exact)
          trk[c].prov_confirm();
      end else if (!trk[c].prov_allowed(e[15:2])) begin
        fail($sformatf("connection %0d map provision %h never written", c, e[15:2]));
      end
    end
    snap_word[p][addr]  = data;
    snap_valid[p][addr] = 1'b1;
    reads_checked++;
  endfunction

  function automatic void fabric_step();
    bit         en;
    logic [8:0] addr;
    bit         ack;
    read_t      r;
    int         expect_data;

    // Present this cycle's read
    en   = 1'b0;
    addr = '0;
    if (rd_mode != READ_OFF) begin
      en = 1'b1;
      case (rd_mode)
        READ_SEQ: begin
          addr    = rd_next;
          rd_next = rd_next + 1;
        end
        READ_RANDOM: addr = rnd(MAP_WORDS);
        default: addr = rd_fixed;
      endcase
    end
    fab_rd_en   = en;
    fab_rd_addr = addr;
    if (!rst_n)
      foreach (rd_pipe[i])
        rd_pipe[i].expect_data = 0;
    if (en) begin
      if (!rst_n)
        expect_data = 0;
      else if (core_up && cyc > core_up_cycle + 4)
        expect_data = 1;
      else if (core_up || cyc > rst_release_cycle + 500)
        expect_data = 2;
      else
        expect_data = 0;
      rd_pipe.push_back('{cyc, addr, epoch, expect_data});
    end

    // Check the read from four cycles ago
    if (!rst_n) begin
      if (fab_rd_valid)
        fail($sformatf("read valid during reset, %0.2f ns after rst_n fell",
                       $realtime - rst_fall_time));
      reads_started = 1'b0;
    end
    begin
      while (rd_pipe.size() != 0 && rd_pipe[0].cycle < cyc - 4)
        void'(rd_pipe.pop_front());
      if (rd_pipe.size() != 0 && rd_pipe[0].cycle == cyc - 4) begin
        r = rd_pipe.pop_front();
        if (r.expect_data == 1 || (r.expect_data == 2 && reads_started)) begin
          if (!fab_rd_valid)
            fail($sformatf("read of word %0d from cycle %0d gave no data 4 cycles later",
                           r.addr, r.cycle));
        end else if (r.expect_data == 0 && fab_rd_valid) begin
          fail($sformatf("read of word %0d in cycle %0d answered during reset or the initial sweep",
                         r.addr, r.cycle));
        end
        if (fab_rd_valid) begin
          reads_started = 1'b1;
          check_word(r.addr, r.epoch, fab_rd_data);
          if (read_log_on && r.addr == rd_fixed) begin
            read_log_cycle.push_back(r.cycle);
            read_log_data.push_back(fab_rd_data);
          end
        end
      end else if (fab_rd_valid) begin
        fail("read valid without a read 4 cycles earlier");
      end
    end

    // Swap handshake
    ack = 1'b0;
    if (rst_n) begin
      case (ack_mode)
        ACK_IMMEDIATE: ack = fab_swap_req;
        ACK_ALWAYS:    ack = 1'b1;
        ACK_DELAYED: begin
          if (fab_swap_req && !ack_armed) begin
            ack_armed = 1'b1;
            ack_due   = cyc + ack_min + rnd(ack_max - ack_min + 1);
          end
          ack = ack_armed && cyc >= ack_due;
        end
        ACK_MANUAL: begin
          ack       = ack_pulse;
          ack_pulse = 1'b0;
        end
        default: ack = 1'b0;
      endcase
    end
    fab_swap_ack = ack;
    if (swap_fall_due) begin
      if (fab_swap_req)
        fail("swap request still high in the cycle after the acknowledge");
      swap_fall_due = 1'b0;
    end
    if (fab_swap_req && swap_rise_cycle < 0)
      swap_rise_cycle = cyc;
    if (ack && fab_swap_req && core_up) begin
      epoch++;
      swap_time.push_back(cyc);
      for (int a = 0; a < MAP_WORDS; a++)
        snap_valid[epoch & 1][a] = 1'b0;
      swaps++;
      last_swap_cycle = cyc;
      swap_fall_due   = 1'b1;
      swap_rise_cycle = -1;
      ack_armed       = 1'b0;
    end
  endfunction

  function automatic void reset_fabric_model();
    epoch = 0;
    swap_time.delete();
    swap_time.push_back(cyc);
    for (int p = 0; p < 2; p++)
      for (int a = 0; a < MAP_WORDS; a++)
        snap_valid[p][a] = 1'b0;
    rd_pipe.delete();
    swap_fall_due   = 1'b0;
    swap_rise_cycle = -1;
    ack_armed       = 1'b0;
  endfunction

  // Periodic scoreboard sweep for outputs that never came
  longint next_track_check = 0;

  function automatic void track_step();
    int drop[$];
    if (cyc < next_track_check)
      return;
    next_track_check = cyc + 256;
    foreach (busy_set[c]) begin
      trk[c].check(cyc);
      if (!trk[c].busy() || trk[c].failed)
        drop.push_back(c);
    end
    foreach (drop[i])
      busy_set.delete(drop[i]);
  endfunction

  initial begin
    new_trackers();
    reset_fabric_model();
  end

  always @(negedge clk) begin
    core_step();
    rx_step();
    tx_step();
    far_step();
    loop_step();
    fabric_step();
    track_step();
    if (errors + settings.errors > error_limit) begin
      $display("BENCH FAIL: too many errors");
      $error("%0d errors", errors + settings.errors);
      $finish;
    end
    if (cyc > test_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", test_limit));
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Ring driver and monitor, at the falling edge of ring_clk
  // ---------------------------------------------------------------------------------------

  function automatic bit ring_uncertain(longint r);
    foreach (ring_reset_from[i]) begin
      longint to;
      to = (i < ring_reset_to.size()) ? ring_reset_to[i] : rcyc + 1000;
      if (r >= ring_reset_from[i] - RING_DELAY - 2 && r <= to + 3)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void ring_check_byte(int id, int b, logic [7:0] in, logic [7:0] out);
    logic [63:0] f;
    logic [1:0]  status;
    bit          served;
    f      = frame_in[id];
    served = served_frame(f);
    status = frame_out.exists(id) ? frame_status(frame_out[id]) : RING_NOT_SERVED;
    case (b)
      0: begin
        if (!served && out != in)
          fail($sformatf("ring frame %0d byte 0 changed from %h to %h though not served", id, in,
                         out));
        if (served && (out[5:0] != in[5:0] || out[7:6] == RING_NOT_SERVED))
          fail($sformatf("ring frame %0d byte 0 %h after service, sent %h", id, out, in));
      end
      1: begin
        if (out != in - 8'd1)
          fail($sformatf("ring frame %0d hop count %0d, expected %0d", id, out, in - 8'd1));
      end
      2, 3: begin
        if (out != in)
          fail($sformatf("ring frame %0d address byte %0d changed from %h to %h", id, b, in,
                         out));
      end
      default: begin
        if (!served || status == RING_NOT_READY || (status == RING_DONE && f[57:56] == RING_WRITE)) begin
          if (out != in)
            fail($sformatf("ring frame %0d data byte %0d changed from %h to %h", id, b, in, out));
        end
      end
    endcase
    if (!frame_out.exists(id))
      frame_out[id] = '0;
    frame_out[id][63 - 8 * b -: 8] = out;
    frame_out_count[id]++;
    if (b == 7) begin
      frame_done[id]       = 1'b1;
      frame_done_cycle[id] = cyc;
      ring_frames++;
    end
  endfunction

  always @(negedge ring_clk) begin
    bit         v;
    logic [7:0] d;
    int         id;
    int         b;
    int         slot;
    longint     r;
    r = rcyc;

    // Record ring reset intervals
    if (!ring_rst_n && ring_rst_prev)
      ring_reset_from.push_back(r);
    if (ring_rst_n && !ring_rst_prev && ring_reset_from.size() > ring_reset_to.size())
      ring_reset_to.push_back(r);
    ring_rst_prev = ring_rst_n;

    // Drive this cycle's byte
    v  = 1'b0;
    d  = '0;
    id = 0;
    b  = 0;
    if (ring_busy) begin
      v  = 1'b1;
      id = ring_cur.id;
      b  = ring_byte;
      d  = frame_byte(ring_cur.bytes, ring_byte);
      ring_byte++;
    end else if (ring_gap_left > 0) begin
      ring_gap_left--;
    end else if (ring_q.size() != 0 && !ring_hold && $realtime >= ring_q[0].start_at) begin
      ring_cur  = ring_q.pop_front();
      ring_busy = 1'b1;
      v         = 1'b1;
      id        = ring_cur.id;
      b         = 0;
      d         = frame_byte(ring_cur.bytes, 0);
      ring_byte = 1;
      frame_start[id] = r;
      frame_start_time[id] = $realtime;
    end
    if (ring_busy && ring_byte == 8) begin
      ring_busy     = 1'b0;
      ring_gap_left = ring_cur.gap;
      frame_sent_cycle[ring_cur.id] = cyc;
      if (ring_cur.hook && ring_cur.op != OP_PROVISION) begin
        trk[ring_cur.conn].add_command(ring_cur.op, ring_cur.data, cyc, cyc + 160, bound_msg + 160);
        touch(ring_cur.conn);
      end
    end
    ring_in_valid = v;
    ring_in_data  = d;
    slot = int'(r % 64);
    rh_valid[slot] = v;
    rh_data[slot]  = d;
    rh_id[slot]    = id;
    rh_byte[slot]  = b;
    rh_cycle[slot] = r;

    // Check the byte that entered 16 cycles ago
    slot = int'((r - RING_DELAY) % 64);
    if (r >= RING_DELAY) begin
      bit in_v;
      in_v = rh_cycle[slot] == r - RING_DELAY && rh_valid[slot];
      if (!ring_rst_n) begin
        if (ring_out_valid)
          fail("ring output valid during ring reset");
      end else if (ring_out_valid && !in_v) begin
        fail($sformatf("ring byte %h leaves with no byte 16 cycles earlier", ring_out_data));
      end else if (!ring_out_valid && in_v) begin
        if (rh_byte[slot] == 0 && ring_uncertain(r - RING_DELAY))
          frame_uncertain[rh_id[slot]] = 1'b1;
        if (!ring_uncertain(r - RING_DELAY) && !frame_uncertain.exists(rh_id[slot]))
          fail($sformatf("ring frame %0d byte %0d lost", rh_id[slot], rh_byte[slot]));
      end else if (ring_out_valid && in_v) begin
        ring_check_byte(rh_id[slot], rh_byte[slot], rh_data[slot], ring_out_data);
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Ring accesses
  // ---------------------------------------------------------------------------------------

  task automatic ring_post(input logic [1:0] op, input logic [7:0] hop, input logic [15:0] address,
                           input logic [31:0] data, input bit hook, input int conn,
                           output int id);
    ring_req_t q;
    id = ring_next_id++;
    q.id    = id;
    q.bytes = make_frame(op, hop, address, data);
    q.gap   = 1;
    q.hook  = hook;
    q.conn  = conn;
    q.op    = data[2:0];
    q.data  = reg_data_lo;
    q.start_at = 0.0;
    frame_in[id]        = q.bytes;
    frame_done[id]      = 1'b0;
    frame_out_count[id] = 0;
    ring_q.push_back(q);
  endtask

  task automatic ring_post_raw(input logic [63:0] bytes, input int gap, output int id);
    ring_req_t q;
    id = ring_next_id++;
    q.id    = id;
    q.bytes = bytes;
    q.gap   = gap;
    q.hook  = 1'b0;
    q.conn  = 0;
    q.op    = '0;
    q.data  = '0;
    q.start_at = 0.0;
    frame_in[id]        = bytes;
    frame_done[id]      = 1'b0;
    frame_out_count[id] = 0;
    ring_q.push_back(q);
  endtask

  // Wait for a frame to come back; got is 0 if it was lost
  task automatic ring_wait(input int id, output logic [63:0] f, output bit got);
    got = 1'b0;
    f   = '0;
    forever begin
      @(posedge clk);
      if (frame_done[id]) begin
        got = 1'b1;
        f   = frame_out[id];
        break;
      end
      if (frame_start.exists(id) && rcyc > frame_start[id] + 8 + RING_DELAY + 4)
        break;
    end
  endtask

  task automatic reg_access_i(input logic [1:0] op, input logic [15:0] address,
                            input logic [31:0] data, output logic [1:0] status,
                            output logic [31:0] value);
    int          id;
    logic [63:0] f;
    bit          got;
    ring_post(op, 8'd0, address, data, 1'b0, 0, id);
    ring_wait(id, f, got);
    if (!got) begin
      fail($sformatf("ring access to %h lost", address));
      status = RING_NOT_SERVED;
      value  = '0;
      return;
    end
    status = frame_status(f);
    value  = frame_data(f);
  endtask

  task automatic reg_read_i(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    reg_access_i(RING_READ, address, '0, status, value);
    if (status != RING_DONE)
      fail($sformatf("read of register %h ended with status %0d", address, status));
  endtask

  task automatic reg_write_i(input logic [15:0] address, input logic [31:0] value);
    logic [1:0]  status;
    logic [31:0] back;
    reg_access_i(RING_WRITE, address, value, status, back);
    if (status != RING_DONE)
      fail($sformatf("write of register %h ended with status %0d", address, status));
    case (address)
      REG_TICK_PERIOD:  reg_tick    = {8'd0, value[23:0]};
      REG_CONN_SELECT:  reg_select  = {20'd0, value[11:0]};
      REG_CONN_DATA_LO: reg_data_lo = value;
      REG_CONN_DATA_HI: reg_data_hi = value;
      default: ;
    endcase
  endtask

  task automatic reg_expect_i(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read_i(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  // Ring timing of register reads. A frame started at a ring negedge is counted from the first
  // clk cycle after the ring edge that follows the sampling of its last byte, 17 ring half
  // periods after the start (its anchor). The offset from the anchor to the cycle whose value
  // the read returns is learnt at the ports from the swap request (calibrate_ring_i).
  int ring_read_offset = -100;

  function automatic realtime next_ring_negedge(realtime t);
    int n;
    n = $rtoi((t - 13.3) / (2.0 * ring_half)) + 1;
    return 13.3 + 2 * n * ring_half;
  endfunction

  function automatic longint cycle_after(realtime t);
    return longint'($rtoi((t / clk_half + 1.0) / 2.0)) + 1;
  endfunction

  task automatic timed_read_i(input logic [15:0] address, input realtime start,
                              output logic [31:0] value, output longint anchor);
    int          id;
    logic [63:0] f;
    bit          got;
    value  = '0;
    anchor = cycle_after(start + 17 * ring_half);
    ring_post(RING_READ, 8'd0, address, '0, 1'b0, 0, id);
    ring_q[ring_q.size() - 1].start_at = start - 1.0;
    ring_wait(id, f, got);
    if (!got || frame_status(f) != RING_DONE) begin
      fail($sformatf("timed read of register %h lost or refused", address));
      return;
    end
    if (frame_start_time[id] > start + 1.0)
      fail($sformatf("timed read of register %h started at %0.2f ns, planned %0.2f ns", address,
                     frame_start_time[id], start));
    value = frame_data(f);
  endtask

  // Acknowledge in cycle n, so that the swap request is low from cycle n + 1
  task automatic ack_in_cycle(input longint n);
    if (cyc >= n - 1) begin
      fail($sformatf("acknowledge for cycle %0d planned too late", n));
      return;
    end
    forever begin
      @(negedge clk);
      if (cyc >= n - 1)
        break;
    end
    #(1.0);
    ack_pulse = 1'b1;
  endtask

  // Find the read offset: with the swap request falling at anchor + j, STATUS bit 2 reads 1
  // exactly when the offset is below j. Each step raises the request with a provisioning write.
  task automatic calibrate_ring_i(input int c);
    int          old_ack;
    bit          seen[9];
    int          offset;
    string       pattern;
    old_ack  = ack_mode;
    ack_mode = ACK_MANUAL;
    for (int j = -2; j <= 6; j++) begin
      logic [63:0] word;
      logic [31:0] value;
      realtime     start;
      longint      anchor;
      longint      since;
      conn_op_i(c, OP_PROVISION, {18'd0, 14'h0100 + 14'(j + 2)}, word);
      since = cyc;
      while (!fab_swap_req && cyc - since < 4 * SWEEP)
        @(posedge clk);
      if (!fab_swap_req) begin
        fail("no swap request for the ring calibration");
        ack_mode = old_ack;
        return;
      end
      start  = next_ring_negedge($realtime + 200.0);
      anchor = cycle_after(start + 17 * ring_half);
      fork
        ack_in_cycle(anchor + j - 1);
      join_none
      timed_read_i(REG_STATUS, start, value, anchor);
      seen[j + 2] = value[2];
      wait_cycles(MAP_WORDS + 64);
    end
    ack_mode = old_ack;

    // Expect 0 up to the offset and 1 after it
    offset  = -100;
    pattern = "";
    for (int j = -2; j <= 6; j++) begin
      pattern = {pattern, seen[j + 2] ? "1" : "0"};
      if (seen[j + 2] && offset == -100)
        offset = j - 1;
      if (!seen[j + 2] && offset != -100)
        offset = -200;
    end
    if (offset < -2) begin
      fail($sformatf("ring read timing not found, STATUS bit 2 against the swap request %s", pattern));
      return;
    end
    ring_read_offset = offset;
    note($sformatf("ring reads return the value of cycle anchor + %0d (STATUS bit 2 %s)", offset,
                   pattern));
  endtask

  // Per-connection operation, polled until done; word is the state for a status read
  task automatic conn_op_i(input int c, input logic [2:0] op, input logic [31:0] data,
                         output logic [63:0] word);
    int          ids[$];
    int          id;
    logic [63:0] f;
    bit          got;
    logic [31:0] value;
    int          polls;
    word = '0;
    if (reg_select != c) begin
      ring_post(RING_WRITE, 8'd0, REG_CONN_SELECT, c, 1'b0, 0, id);
      ids.push_back(id);
      reg_select = c;
    end
    if (op != OP_STATUS && reg_data_lo != data) begin
      ring_post(RING_WRITE, 8'd0, REG_CONN_DATA_LO, data, 1'b0, 0, id);
      ids.push_back(id);
      reg_data_lo = data;
    end
    if (op == OP_PROVISION)
      trk[c].provision(data[13:0], cyc);
    ring_post(RING_WRITE, 8'd0, REG_CONN_COMMAND, {29'd0, op}, 1'b1, c, id);
    ids.push_back(id);
    foreach (ids[i]) begin
      ring_wait(ids[i], f, got);
      if (!got || frame_status(f) != RING_DONE) begin
        fail($sformatf("connection %0d op %0d: ring write ended with status %0d", c, op,
                       got ? frame_status(f) : 0));
        if (i == ids.size() - 1 && op != OP_PROVISION)
          trk[c].retract_command(cyc);
        return;
      end
    end
    polls = 0;
    forever begin
      reg_read_i(REG_CONN_COMMAND, value);
      polls++;
      if (value[29:3] != 0 || value[2:0] != op)
        fail($sformatf("CONN_COMMAND read %h during op %0d", value, op));
      if (value[31]) begin
        if (value[30])
          fail($sformatf("CONN_COMMAND read %h: done and busy together", value));
        break;
      end
      if (!value[30])
        fail($sformatf("CONN_COMMAND read %h: neither busy nor done after a start", value));
      if (polls > 60) begin
        fail($sformatf("connection %0d op %0d never completed", c, op));
        return;
      end
    end
    reg_command = value;
    case (op)
      OP_STATUS: begin
        reg_read_i(REG_CONN_DATA_HI, value);
        word[63:32] = value;
        reg_read_i(REG_CONN_DATA_LO, value);
        word[31:0]  = value;
        reg_data_hi = word[63:32];
        reg_data_lo = word[31:0];
        trk[c].see_done(1'b1, word, cyc);
      end
      OP_PROVISION: trk[c].provision_done(cyc);
      default: trk[c].see_done(1'b0, '0, cyc);
    endcase
  endtask

  task automatic configure(input int c, input bit enable, input bit arch, input bit revertive,
                           input int holdoff, input int wtr);
    logic [63:0] word;
    conn_op(c, OP_CONFIG, config_data(enable, arch, revertive, holdoff, wtr), word);
  endtask

  task automatic operator_command(input int c, input logic [2:0] command);
    logic [63:0] word;
    conn_op(c, OP_OPERATOR, {29'd0, command}, word);
  endtask

  task automatic provision(input int c, input logic [13:0] value);
    logic [63:0] word;
    conn_op(c, OP_PROVISION, {18'd0, value}, word);
  endtask

  // A string variable, because a conditional between string literals pads the shorter one
  function automatic string set_text(bit value);
    if (value)
      return "set";
    return "clear";
  endfunction

  // Status read compared exactly with the model, pending bits included, and bits 63 and 3:1
  // as 0. The failure mark is compared by meaning only (mark_agrees), because the layout of
  // bits 62:58 is the block's.
  task automatic status_check_i(input int c);
    logic [63:0] word;
    state_t      expected;
    logic [63:0] mask;
    conn_op_i(c, OP_STATUS, '0, word);
    if (trk[c].failed || trk[c].cands.size() != 1)
      return;
    expected = trk[c].state();
    mask = expected.enable ? ~MARK_MASK : DISABLED_MASK;
    if (((word ^ status_view(expected)) & mask) != 0)
      fail($sformatf("connection %0d status %h, expected %h (differs in %h)", c, word,
                     status_view(expected), (word ^ status_view(expected)) & mask));
    if (!mark_agrees(expected, word))
      fail($sformatf("connection %0d status %h: failure mark bits %b, expected the mark %s", c,
                     word, word[62:58], set_text(expected.fail_mark)));
  endtask

  // ---------------------------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------------------------

  // Build the two beats of a message, each a plain function of its inputs
  function automatic rx_beat_t head_beat(input int c, input logic [3:0] flags,
                                         input logic aps_valid, input logic [31:0] aps,
                                         input longint not_before);
    rx_beat_t h;
    h.data       = rx_beat0(c[11:0], flags, aps_valid);
    h.last       = 1'b0;
    h.kind       = BEAT_HEAD;
    h.c          = c;
    h.flags      = flags;
    h.aps_valid  = aps_valid;
    h.aps        = aps;
    h.not_before = not_before;
    return h;
  endfunction

  function automatic rx_beat_t tail_beat(input rx_beat_t h);
    rx_beat_t t;
    t            = h;
    t.data       = h.aps_valid ? h.aps : 32'h0;
    t.last       = 1'b1;
    t.kind       = BEAT_TAIL;
    t.not_before = 0;
    return t;
  endfunction

  function automatic void send_message(int c, logic [3:0] flags, logic aps_valid,
                                       logic [31:0] aps, longint not_before = 0,
                                       bit urgent = 1'b0);
    rx_beat_t h;
    rx_beat_t t;
    h = head_beat(c, flags, aps_valid, aps, not_before);
    t = tail_beat(h);
    if (urgent) begin
      rx_urgent[c / 1024].push_back(h);
      rx_urgent[c / 1024].push_back(t);
    end else begin
      rx_queue[c / 1024].push_back(h);
      rx_queue[c / 1024].push_back(t);
    end
  endfunction

  // A beat that the block must drop
  function automatic void send_raw(int k, logic [31:0] data, logic last, longint not_before = 0);
    rx_beat_t b;
    b.data       = data;
    b.last       = last;
    b.kind       = BEAT_OTHER;
    b.c          = 0;
    b.flags      = '0;
    b.aps_valid  = 1'b0;
    b.aps        = '0;
    b.not_before = not_before;
    rx_queue[k].push_back(b);
  endfunction

  function automatic logic [31:0] far_aps(int c, logic [3:0] code, logic signal);
    return aps_word(code, protection_type(trk[c].state().arch, 1'b1), {7'd0, signal},
                    {7'd0, signal});
  endfunction

  function automatic bit rx_idle();
    for (int k = 0; k < STREAMS; k++)
      if (rx_queue[k].size() != 0 || rx_urgent[k].size() != 0 || rx_shown[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(input longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_rx_idle(input longint limit);
    longint start;
    start = cyc;
    while (!rx_idle()) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail("receive queues did not drain");
        return;
      end
    end
  endtask

  task automatic wait_ring_idle();
    while (ring_q.size() != 0 || ring_busy)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------
  // Common procedures
  // ---------------------------------------------------------------------------------------

  task automatic wait_core_up(input longint limit);
    longint start;
    start = cyc;
    while (!core_up) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail("block never became ready after reset");
        return;
      end
    end
  endtask

  // Wait until a connection has sent count APS messages in all
  task automatic wait_aps(input int c, input int count, input longint limit);
    longint start;
    start = cyc;
    while (aps_count[c] < count && cyc - start < limit)
      @(posedge clk);
    if (aps_count[c] != count)
      fail($sformatf("connection %0d: %0d APS messages within %0d cycles, expected %0d", c,
                     aps_count[c], limit, count));
  endtask

  task automatic expect_sweep_clock(input string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail($sformatf("STATUS %h %s: the sweep clock is off", value, what));
  endtask

  task automatic expect_sweep_stopped(input string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[1])
      fail($sformatf("STATUS %h %s: the sweep clock still runs, so the block is not quiet", value,
                     what));
  endtask

  // Both resets from time zero, then the initial sweep
  task automatic bring_up();
    logic [31:0] value;

    // Assert with an edge, so that asynchronous resets act before the first clock edge
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    new_trackers();
    reset_fabric_model();
    reset_expectations();
    #(200);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n             = 1'b1;
    rst_release_cycle = cyc;
    wait_core_up(2000);
    note($sformatf("ready %0d cycles after reset", ready_delay));
    reg_expect(REG_ID, ID_VALUE, "identity");
    reg_read(REG_STATUS, value);
    if (!value[0])
      fail($sformatf("STATUS %h without ready after the initial sweep", value));
  endtask

  function automatic string describe(int c);
    string text;
    text = $sformatf("connection %0d: %0d histories, %0d inputs waiting", c,
                     trk[c].cands.size(), trk[c].inputs.size());
    if (trk[c].cands.size() != 0) begin
      state_t s;
      s = trk[c].cands[0].s;
      text = {text, $sformatf(", state %h, owed %0d, timer %0d", s, trk[c].cands[0].owed.size(),
                              s.timer_kind)};
    end
    return text;
  endfunction

  // Wait until every connection has settled, timers included
  task automatic wait_quiet_i(input longint limit);
    longint start;
    start = cyc;
    wait_rx_idle(limit);
    forever begin
      int busy[$];
      foreach (busy_set[c]) begin
        trk[c].check(cyc);
        if (trk[c].busy() && !trk[c].failed)
          busy.push_back(c);
      end
      if (busy.size() == 0 && fr_tx_valid == 4'd0)
        break;
      if (cyc - start > limit) begin
        fail($sformatf("%0d connections still busy after %0d cycles", busy.size(), limit));
        for (int i = 0; i < busy.size() && i < 5; i++)
          $display("  %s", describe(busy[i]));
        return;
      end
      wait_cycles(256);
    end
  endtask

  // Take every swap the block asks for, then compare the whole active bank exactly
  task automatic settle_map_i();
    int     old_ack;
    int     old_read;
    longint low_since;
    longint start;
    old_ack  = ack_mode;
    old_read = rd_mode;
    ack_mode = ACK_IMMEDIATE;
    start     = cyc;
    low_since = cyc;
    while (cyc - low_since < 2 * SWEEP) begin
      @(posedge clk);
      if (fab_swap_req)
        low_since = cyc;
      if (cyc - start > 20 * SWEEP) begin
        fail("swap requests did not stop");
        break;
      end
    end
    final_exact = 1'b1;
    for (int a = 0; a < MAP_WORDS; a++)
      snap_valid[epoch & 1][a] = 1'b0;
    rd_mode = READ_SEQ;
    rd_next = '0;
    wait_cycles(MAP_WORDS + 8);
    final_exact = 1'b0;
    ack_mode    = old_ack;
    rd_mode     = old_read;
  endtask

  // Status reads in index order, so that each one is visited soon after the last
  task automatic status_sweep_i(input int conns[$]);
    int order[$];
    order = conns;
    for (int i = 0; i < order.size(); i++)
      for (int j = i + 1; j < order.size(); j++)
        if (index_of(order[j]) < index_of(order[i])) begin
          int t;
          t        = order[i];
          order[i] = order[j];
          order[j] = t;
        end
    foreach (order[i])
      status_check_i(order[i]);
  endtask

  task automatic check_drop_counters_i();
    for (int k = 0; k < STREAMS; k++) begin
      logic [31:0] expected;
      expected = {drop_route[k] > 65535 ? 16'hFFFF : 16'(drop_route[k]),
                  drop_bad[k] > 65535 ? 16'hFFFF : 16'(drop_bad[k])};
      reg_expect_i(REG_RX_DROP_0 + 16'(4 * k), expected, $sformatf("RX_DROP_%0d", k));
    end
  endtask

  // STATUS once the block has nothing left to do
  task automatic check_status_idle_i(input bit sweep_stopped);
    logic [31:0] value;
    reg_read_i(REG_STATUS, value);
    if (!value[0] || value[2] || value[3] || value[14:8] != 0 || value[31:15] != 0 ||
        value[7:4] != 0)
      fail($sformatf("STATUS %h when idle (ready, no swap request, no copy, empty log expected)",
                     value));
    if (sweep_stopped && value[1])
      fail($sformatf("STATUS %h: sweep clock still running with no work left", value));
  endtask

  // End of every run: outputs settled, map and state words exact, counters
  task automatic final_check_i(input int conns[$], input bit sweep_stopped);
    note("final checks");
    wait_quiet_i(200_000);
    settle_map_i();
    status_sweep_i(conns);
    wait_quiet_i(20_000);
    wait_cycles(3 * SWEEP);
    check_status_idle_i(sweep_stopped);
    check_drop_counters_i();
  endtask

  task automatic finish_run();
    int total;
    total = errors + settings.errors;
    note($sformatf("%0d APS messages, %0d swaps, %0d map words checked, %0d ring frames, most histories %0d",
                   tx_messages[0] + tx_messages[1] + tx_messages[2] + tx_messages[3], swaps,
                   reads_checked, ring_frames, settings.max_candidates));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("%0d errors", total);
    end
    $finish;
  endtask

  // Set the tick and wait until the wheel moves at the new rate
  task automatic set_tick_i(input int period);
    logic [31:0] first;
    logic [31:0] value;
    longint      start;
    longint      effective;
    effective = period < 64 ? 64 : period;
    reg_write_i(REG_TICK_PERIOD, period);
    reg_read_i(REG_WHEEL, first);
    start = cyc;
    forever begin
      reg_read_i(REG_WHEEL, value);
      if (value[12:0] - first[12:0] >= 2)
        break;
      if (cyc - start > 3 * effective + 2000) begin
        fail($sformatf("wheel did not advance within %0d cycles after TICK_PERIOD = %0d",
                       cyc - start, period));
        break;
      end
    end
    settings.wheel.period       = effective;
    settings.wheel.phase        = cyc;
    settings.wheel.err          = effective + 200;
    settings.wheel.minute_phase = cyc;
    settings.wheel.minute_err   = effective * MINUTE + 200;
  endtask

  // Locate a tick (or minute) boundary by polling WHEEL; the window is the span in which
  // the two reads that straddle it were taken
  task automatic measure_wheel_i(input bit minute, input longint limit);
    int          id[2];
    logic [63:0] f[2];
    bit          got[2];
    logic [12:0] previous;
    logic [12:0] now_pos;
    longint      lo;
    longint      hi;
    longint      start;
    bit          have;
    have  = 1'b0;
    start = cyc;
    forever begin
      longint sent0;
      ring_post(RING_READ, 8'd0, REG_WHEEL, '0, 1'b0, 0, id[0]);
      ring_post(RING_READ, 8'd0, REG_WHEEL, '0, 1'b0, 0, id[1]);
      ring_wait(id[0], f[0], got[0]);
      ring_wait(id[1], f[1], got[1]);
      if (!got[0] || !got[1]) begin
        fail("WHEEL read lost");
        return;
      end
      for (int i = 0; i < 2; i++) begin
        now_pos = minute ? f[i][28:16] : f[i][12:0];
        if (have && now_pos != previous) begin
          hi = frame_done_cycle[id[i]];
          if (minute) begin
            settings.wheel.minute_phase = (lo + hi) / 2;
            settings.wheel.minute_err   = (hi - lo) / 2 + 16;
          end else begin
            settings.wheel.phase = (lo + hi) / 2;
            settings.wheel.err   = (hi - lo) / 2 + 16;
          end
          note($sformatf("%s boundary at cycle %0d +- %0d", minute ? "minute" : "tick",
                         (lo + hi) / 2, (hi - lo) / 2 + 16));
          return;
        end
        previous = now_pos;
        have   = 1'b1;
        lo     = frame_sent_cycle[id[i]] - 40;
      end
      if (cyc - start > limit) begin
        fail("wheel boundary not found");
        return;
      end
    end
  endtask

  function automatic longint next_tick(longint t);
    return wheel_model::nth_after(t, 1, settings.wheel.period, settings.wheel.phase);
  endfunction

  // ---------------------------------------------------------------------------------------
  // Shared traffic pieces
  // ---------------------------------------------------------------------------------------

  bit     traffic_on  = 1'b0;
  bit     probes_on   = 1'b0;
  int     probe_list[$];
  bit     is_enabled[CONNECTIONS];
  logic [31:0] config_of[int];
  bit     is_probe[CONNECTIONS];

  initial begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      is_enabled[c] = 1'b0;
      is_probe[c]   = 1'b0;
    end
  end

  // Configure a set of connections in index order, so that the stopped sweep resumes
  // just before each of them
  task automatic configure_list_i(input int conns[$]);
    int order[$];
    order = conns;
    for (int i = 0; i < order.size(); i++)
      for (int j = i + 1; j < order.size(); j++)
        if (index_of(order[j]) < index_of(order[i])) begin
          int t;
          t        = order[i];
          order[i] = order[j];
          order[j] = t;
        end
    foreach (order[i]) begin
      logic [63:0] word;
      conn_op_i(order[i], OP_CONFIG, config_of[order[i]], word);
      is_enabled[order[i]] = config_of[order[i]][0];
    end
  endtask

  // A probe toggles its far-end request at every visit, so that each visit sends an APS
  task automatic probe_driver();
    while (probes_on) begin
      foreach (probe_list[i]) begin
        int          c;
        logic [31:0] aps;
        c = probe_list[i];
        if (rx_urgent[stream_of(c)].size() != 0)
          continue;
        if (aps_cycle[c] >= 0 && aps_last[c][31:28] == REQ_NR && aps_last[c][16])
          aps = far_aps(c, REQ_NR, 1'b0);
        else
          aps = far_aps(c, REQ_SF, 1'b1);
        send_message(c, 4'd0, 1'b1, aps, 0, 1'b1);
      end
      wait_cycles(64);
    end
  endtask

  function automatic logic [3:0] pattern_flags(int c, int pass);
    logic [3:0] table_of[8];
    int         h;
    table_of = '{4'b0000, 4'b0001, 4'b0000, 4'b0010, 4'b0100, 4'b0001, 4'b1000, 4'b1001};
    h = (c * 7 + pass * 13 + (c >> 3)) % 8;
    return table_of[h];
  endfunction

  // Sustained receive traffic on one stream: enabled connections in turn with disabled
  // ones in between, one message every gap cycles
  task automatic stream_traffic(input int k, input int gap, input int enabled[$]);
    int pass;
    int e;
    int j;
    pass = 0;
    e    = 0;
    j    = 0;
    while (traffic_on) begin
      int c;
      if (rx_queue[k].size() < 6) begin
        if (enabled.size() != 0 && (j % 2) == 0) begin
          c = enabled[e];
          e++;
          if (e == enabled.size()) begin
            e = 0;
            pass++;
          end
          if (rnd(8) == 0)
            send_message(c, pattern_flags(c, pass), 1'b1,
                         far_aps(c, rnd(2) ? REQ_NR : REQ_SD, 1'b0));
          else
            send_message(c, pattern_flags(c, pass), 1'b0, '0);
        end else begin
          c = k * 1024 + ((j * 37) % 1024);
          if (!is_enabled[c] && !is_probe[c])
            send_message(c, 4'(rnd(16)), 1'b0, '0);
        end
        j++;
      end
      wait_cycles(gap);
    end
  endtask

  // Register reads in the background, as a ring master polling status would do
  task automatic ring_poller(input int period);
    while (traffic_on) begin
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      if (!value[0])
        fail($sformatf("STATUS %h lost ready in operation", value));
      if (cyc > watch_from && cyc < watch_to && !value[1])
        fail($sformatf("STATUS %h: sweep clock stopped inside the steady window", value));
      reg_read(REG_WHEEL, value);
      wait_cycles(period);
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // workload: sustained traffic on every port, sweep interval, full-load activity
  // ---------------------------------------------------------------------------------------

  localparam int GUARD = 12;

  task automatic test_workload();
    int          enabled[STREAMS][$];
    int          all[$];
    int          checks[$];
    longint      steady_start;
    longint      steady_end;
    longint      worst;
    longint      best;
    int          per_stream;
    per_stream = 32;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_DELAYED;
    ack_min  = 4;
    ack_max  = 160;
    set_tick(64);

    // Probes, one a stream, on different lanes
    for (int k = 0; k < STREAMS; k++) begin
      int c;
      c = connection_at(k * 128 + 64 + 3 * k, (2 * k + 1) % LANES);
      probe_list.push_back(c);
      is_probe[c] = 1'b1;
      all.push_back(c);
      config_of[c] = config_data(1'b1, 1'b1, 1'b1, 0, 1);
    end

    // Non-revertive connections with short hold-offs, so that no timer outlives the run.
    // They are spread over the stream's 128 indexes but keep GUARD indexes clear on either
    // side of the probe, so that nothing else leaves on the probe's stream near its visit.
    for (int k = 0; k < STREAMS; k++)
      for (int j = 0; j < per_stream; j++) begin
        int c;
        int position;
        position = j * (128 - 2 * GUARD - 1) / per_stream;
        if (position >= index_of(probe_list[k]) % 128 - GUARD)
          position += 2 * GUARD + 1;
        c = connection_at(k * 128 + position, j % LANES);
        enabled[k].push_back(c);
        all.push_back(c);
        config_of[c] = config_data(1'b1, j[0], 1'b0, (j % 4 == 3) ? 2 : 0, 1);
      end
    note($sformatf("configuring %0d connections", all.size()));
    configure_list(all);

    // Traffic on every stream, probes, ring polling
    note("traffic starts");
    traffic_on = 1'b1;
    probes_on  = 1'b1;
    foreach (probe_list[i])
      watch_on[probe_list[i]] = 1'b1;
    fork
      stream_traffic(0, 24, enabled[0]);
      stream_traffic(1, 24, enabled[1]);
      stream_traffic(2, 24, enabled[2]);
      stream_traffic(3, 24, enabled[3]);
      probe_driver();
      ring_poller(2000);
    join_none

    // Measure the sweep over a steady window
    wait_cycles(4 * SWEEP);
    watch_from   = cyc;
    steady_start = cyc;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    wait_cycles(24 * SWEEP);
    steady_end = cyc;
    watch_to   = cyc;
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    traffic_on = 1'b0;
    probes_on  = 1'b0;
    wait_cycles(QUIET + 2);

    // Sweep interval from isolated visits only; every probe message must have been isolated
    worst = 0;
    best  = 0;
    foreach (probe_list[i]) begin
      int c;
      c = probe_list[i];
      watch_on[c] = 1'b0;
      note($sformatf("probe %0d: %0d isolated intervals of %0d to %0d cycles, all intervals %0d to %0d, %0d messages not isolated",
                     c, clean_count[c], clean_min[c], clean_max[c], watch_min[c], watch_max[c],
                     unclean_count[c]));
      if (clean_max[c] > worst)
        worst = clean_max[c];
      if (best == 0 || clean_min[c] < best)
        best = clean_min[c];
      if (clean_count[c] < 20)
        fail($sformatf("probe %0d: %0d isolated intervals in the steady window, expected 20 or more",
                       c, clean_count[c]));
      if (unclean_count[c] != 0)
        fail($sformatf("probe %0d: %0d messages shared the stream near the visit", c,
                       unclean_count[c]));
      if (watch_max[c] > SWEEP + 64 || watch_min[c] < SWEEP - 64)
        fail($sformatf("probe %0d: visit interval %0d to %0d cycles at the port", c,
                       watch_min[c], watch_max[c]));
    end
    note($sformatf("received %0d/%0d/%0d/%0d messages, stalled %0d/%0d/%0d/%0d cycles",
                   rx_messages[0], rx_messages[1], rx_messages[2], rx_messages[3],
                   rx_stall_cycles[0], rx_stall_cycles[1], rx_stall_cycles[2],
                   rx_stall_cycles[3]));
    $display("FIGURE sweep_cycles %0d", worst);
    if (worst != SWEEP || best != SWEEP)
      fail($sformatf("isolated visit interval %0d to %0d cycles, the sweep is %0d", best, worst,
                     SWEEP));

    // Settle and check every enabled connection's state word
    checks = all;
    checks.push_back(5);
    checks.push_back(1024 + 37);
    final_check(checks, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // latency: SF flag at the receive port to the swapped map at the fabric port, hold-off
  // zero (DR-10)
  // ---------------------------------------------------------------------------------------

  task automatic test_latency();
    int          trial_conn[$];
    int          primer;
    int          base;
    longint      worst;
    int          all[$];
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_IMMEDIATE;
    base     = 300;
    primer   = connection_at(base, 7);
    // The sweep resumes just past the primer, so the index before that is visited last
    for (int i = -1; i < 8; i++)
      trial_conn.push_back(connection_at(base + i, (i + 9) % 7));
    trial_conn.push_back(connection_at(base + 200, 5));
    foreach (trial_conn[i]) begin
      all.push_back(trial_conn[i]);
      config_of[trial_conn[i]] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    end
    configure_list(all);
    wait_quiet(20_000);
    settle_map();
    worst = 0;
    foreach (trial_conn[i]) begin
      int     c;
      longint start;
      longint latency;
      bit     seen;
      c = trial_conn[i];

      // Leave the sweep stopped just after the primer's index
      send_message(primer, 4'(i + 1), 1'b0, '0);
      wait_quiet(10_000);
      wait_cycles(2 * SWEEP);
      rd_mode  = READ_FIXED;
      rd_fixed = c / 8;
      wait_cycles(8);

      // Signal fail on working, hold-off zero
      send_message(c, 4'b0001, 1'b0, '0);
      wait_rx_idle(100);
      start = rx_head_cycle[c];
      seen  = 1'b0;
      while (cyc - start < 4000) begin
        @(posedge clk);
        if (last_word_cycle[c / 8] > start && last_word[c / 8][16 * (c % 8)]) begin
          seen = 1'b1;
          break;
        end
      end
      latency = last_word_cycle[c / 8] - start;
      if (!seen) begin
        fail($sformatf("connection %0d: selector never reached the fabric port", c));
      end else begin
        note($sformatf("connection %0d (index %0d): %0d cycles", c, index_of(c), latency));
        if (latency > 1600)
          fail($sformatf("connection %0d: protection latency %0d cycles, limit 1600", c,
                         latency));
        if (latency > worst)
          worst = latency;
      end
      rd_mode = READ_SEQ;
      wait_quiet(10_000);
    end
    $display("FIGURE protection_latency_cycles %0d", worst);
    all.push_back(primer);
    final_check(all, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // idle: no traffic, no timer, fabric reading; the sweep clock must stop (DR-7), and a
  // provisioning write after the window must reach the fabric port
  // ---------------------------------------------------------------------------------------

  // Phases of the map clock. Only make bench judges them, with the watch that it binds into
  // this module, because sign-off's bench stays at the ports.
  localparam int MAP_CLOCK_FREE    = 0;
  localparam int MAP_CLOCK_STOPPED = 1;
  localparam int MAP_CLOCK_WAKE    = 2;

  localparam logic [13:0] IDLE_PROVISION = 14'h2A5C;

  int map_clock_phase = MAP_CLOCK_FREE;

  task automatic test_idle();
    int          conns[$];
    longint      idle_start;
    longint      aps_before;
    longint      swaps_before;
    logic [31:0] value;
    logic [15:0] entry;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_IMMEDIATE;
    for (int i = 0; i < 8; i++) begin
      int c;
      c = connection_at(40 + 61 * i, i);
      conns.push_back(c);
      config_of[c] = config_data(1'b1, i[0], 1'b0, 0, 1);
    end
    configure_list(conns);

    // Some work first, ending without any timer
    foreach (conns[i])
      send_message(conns[i], 4'b0001, 1'b0, '0);
    wait_cycles(3 * SWEEP);
    foreach (conns[i])
      send_message(conns[i], 4'b0000, 1'b1, far_aps(conns[i], REQ_NR, 1'b0));
    operator_command(conns[2], CMD_FS);
    operator_command(conns[2], CMD_CLEAR);
    final_check(conns, 1'b1);

    // Idle window
    aps_before = tx_messages[0] + tx_messages[1] + tx_messages[2] + tx_messages[3];
    idle_start = cyc;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    map_clock_phase = MAP_CLOCK_STOPPED;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(4000);
      reg_read(REG_STATUS, value);
      if (value[1] || value[2] || value[3] || !value[0])
        fail($sformatf("STATUS %h in the idle window", value));
      if (fab_swap_req)
        fail("swap request in the idle window");
    end
    map_clock_phase = MAP_CLOCK_FREE;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (tx_messages[0] + tx_messages[1] + tx_messages[2] + tx_messages[3] != aps_before)
      fail("APS sent in the idle window");
    note($sformatf("idle window of %0d cycles", cyc - idle_start));

    // Wake the map with one provisioning write
    note($sformatf("provisioning write to connection %0d after the idle window", conns[3]));
    swaps_before    = swaps;
    map_clock_phase = MAP_CLOCK_WAKE;
    provision(conns[3], IDLE_PROVISION);
    settle_map();
    map_clock_phase = MAP_CLOCK_FREE;
    if (swaps == swaps_before)
      fail("no swap after the provisioning write");

    // Check the entry at the fabric port after the swap
    entry = last_word[conns[3] / 8][16 * (conns[3] % 8) +: 16];
    if (entry[15:2] != IDLE_PROVISION)
      fail($sformatf("connection %0d map provision %h after the idle window, expected %h",
                     conns[3], entry[15:2], IDLE_PROVISION));
    note($sformatf("map entry %h read after %0d swap(s)", entry, swaps - swaps_before));

    // Take a connection whose visit ends its sweep pair late, so that it uses the whole margin
    status_margin(conns[4]);
    settle_map();
    check_status_idle(1'b1);
  endtask

  // STATUS bit 1 after the last update of a quiet block reached the transmit pins. It may stay
  // high for STATUS_MARGIN cycles after the cycle in which beat 0 first shows fr_tx_valid, and
  // must read 0 from the next cycle on. The read is aimed at that first cycle: a first update
  // parks the sweep behind the connection, a second one measures the delay from the message
  // to its update at the pins, and a third is sent so that its update reaches the pins
  // STATUS_MARGIN + 1 cycles before the read samples.
  localparam int STATUS_MARGIN = 3;

  task automatic status_margin(input int c);
    int          margin;
    longint      delay;
    longint      planned;
    longint      sample;
    longint      anchor;
    longint      pins;
    realtime     start;
    logic [31:0] value;
    int          count;
    margin = STATUS_MARGIN;
    if ($test$plusargs("status_margin_short")) begin
      $display("[fault] STATUS bit 1 margin taken one cycle short");
      margin = STATUS_MARGIN - 1;
    end
    note($sformatf("STATUS bit 1 margin on connection %0d", c));
    calibrate_ring(c);
    settle_map();
    if (ring_read_offset < -2)
      return;

    // Park the sweep, then measure the delay to the pins
    delay = 0;
    for (int trial = 0; trial < 2; trial++) begin
      wait_quiet(20_000);
      wait_cycles(2 * SWEEP);
      count = aps_count[c];
      send_message(c, F_NONE, 1'b1, far_aps(c, trial == 0 ? REQ_SF : REQ_NR, trial == 0));
      wait_aps(c, count + 1, 3 * SWEEP);
      delay = aps_head_cycle[c] - rx_tail_cycle[c];
    end
    note($sformatf("update at the pins %0d cycles after its message", delay));

    // Send the third message so that the read samples margin + 1 cycles after the pins
    wait_quiet(20_000);
    wait_cycles(2 * SWEEP);
    expect_sweep_stopped("before the timed update");
    start   = next_ring_negedge($realtime + (delay + 400) * 2.0 * clk_half);
    sample  = cycle_after(start + 17 * ring_half) + ring_read_offset;
    planned = sample - (margin + 1) - delay;
    count = aps_count[c];
    send_message(c, F_NONE, 1'b1, far_aps(c, REQ_SF, 1'b1), planned - 1);
    timed_read(REG_STATUS, start, value, anchor);
    wait_aps(c, count + 1, 2 * SWEEP);
    pins = aps_head_cycle[c];
    if (rx_tail_cycle[c] != planned || pins != planned + delay) begin
      fail($sformatf("timed update taken in cycle %0d and at the pins in cycle %0d, planned %0d and %0d",
                     rx_tail_cycle[c], pins, planned, planned + delay));
      return;
    end
    note($sformatf("STATUS %h read in cycle %0d, %0d cycles after the update reached the pins",
                   value, sample, sample - pins));
    if (value[1])
      fail($sformatf("STATUS %h %0d cycles after the update reached the pins: the sweep clock still runs",
                     value, sample - pins));
  endtask

  // ---------------------------------------------------------------------------------------
  // scenarios: G.873.1 request logic, one script a connection, all scripts side by side
  // ---------------------------------------------------------------------------------------

  localparam logic [3:0] F_NONE = 4'b0000;
  localparam logic [3:0] F_SFW  = 4'b0001;
  localparam logic [3:0] F_SDW  = 4'b0010;
  localparam logic [3:0] F_SFP  = 4'b0100;
  localparam logic [3:0] F_SDP  = 4'b1000;

  // Directed outcomes, judged from the ports without the model
  function automatic logic [4:0] sent(logic [3:0] code, logic signal);
    return {code, signal};
  endfunction

  function automatic string sent_text(logic [4:0] value);
    return $sformatf("%s %0d", code_name(value[4:1]), value[0]);
  endfunction

  // Last APS and map entry of a connection; the selector takes the signal, and the bridge
  // does too in 1:1
  function automatic void expect_outcome(int c, logic [4:0] value, string what);
    logic [1:0] entry;
    logic [1:0] wanted;
    entry  = last_word[c / 8][16 * (c % 8) +: 2];
    wanted = {config_of[c][1] ? value[0] : 1'b1, value[0]};
    if (aps_last[c][31:28] != value[4:1] || aps_last[c][23:16] != {7'd0, value[0]} ||
        aps_last[c][15:8] != {7'd0, value[0]})
      fail($sformatf("%s: connection %0d sent %s last, expected %s", what, c,
                     aps_text(aps_last[c]), sent_text(value)));
    if (entry != wanted)
      fail($sformatf("%s: connection %0d map bridge/selector %b, expected %b", what, c, entry,
                     wanted));
  endfunction

  // Every APS a connection sent, in order
  function automatic void expect_history(int c, logic [4:0] values[$], string what);
    string seen;
    string wanted;
    seen   = "";
    wanted = "";
    foreach (aps_history[c][i])
      seen = {seen, " ", sent_text(aps_history[c][i])};
    foreach (values[i])
      wanted = {wanted, " ", sent_text(values[i])};
    if (seen != wanted)
      fail($sformatf("%s: connection %0d sent%s, expected%s", what, c, seen, wanted));
  endfunction

  task automatic test_scenarios();
    int          sc[string];
    int          conns[$];
    int          round_cycles;
    logic [3:0]  mismatch;
    logic [4:0]  after_round[string][$];
    logic [4:0]  history[string][$];
    string       directed[$];
    round_cycles = 2600;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_DELAYED;
    ack_min  = 1;
    ack_max  = 300;

    // Scripts and their configuration
    sc["sf_revert"]  = connection_at(10, 0);
    sc["sd_revert"]  = connection_at(23, 1);
    sc["sfp"]        = connection_at(36, 2);
    sc["sdp"]        = connection_at(49, 3);
    sc["holdoff"]    = connection_at(62, 4);
    sc["ho_short"]   = connection_at(75, 5);
    sc["lockout"]    = connection_at(140, 6);
    sc["forced"]     = connection_at(153, 7);
    sc["manual"]     = connection_at(166, 0);
    sc["exercise"]   = connection_at(179, 1);
    sc["far_end"]    = connection_at(192, 2);
    sc["fop"]        = connection_at(205, 3);
    sc["dnr"]        = connection_at(270, 4);
    sc["one_plus"]   = connection_at(283, 5);
    sc["sf_sd"]      = connection_at(296, 6);
    sc["sf_fs"]      = connection_at(309, 7);
    sc["disabled"]   = connection_at(322, 0);
    sc["reconfig"]   = connection_at(400, 1);
    sc["disable"]    = connection_at(413, 2);
    sc["lo_far"]     = connection_at(426, 3);
    sc["sfp_far"]    = connection_at(439, 4);
    sc["sd_both"]    = connection_at(452, 5);
    sc["wtr_again"]  = connection_at(465, 6);

    // Directed cases from the APS exchange model: the SD tie in both orders of arrival and
    // in one message, the far end's NR with signal 1, a far-end FS during WTR, exercise
    // inside and outside the do-not-revert state. No APS reaches the exercise cases, so their
    // exercise stays stored without being requested, and its Clear keeps DNR.
    directed = '{"tie_local", "tie_local_1p1", "tie_far", "tie_far_1p1", "tie_one",
                 "tie_one_1p1", "sdw_local", "sdw_local_1p1", "sdw_far", "sdw_far_1p1",
                 "sdp_sd_null", "sdw_sd_normal", "nr_far", "wtr_far_fs", "exer_dnr",
                 "exer_dnr_1p1", "exer_nr"};
    foreach (directed[i])
      sc[directed[i]] = connection_at(100 + 2 * i, i % LANES);
    foreach (sc[name]) begin
      conns.push_back(sc[name]);
      config_of[sc[name]] = config_data(1'b1, 1'b1, 1'b1, 0, 1);
    end

    // Names ending in _1p1 are 1+1, and the exercise cases are non-revertive
    foreach (directed[i]) begin
      string name;
      bit    one_plus_one;
      name         = directed[i];
      one_plus_one = name.substr(name.len() - 4, name.len() - 1) == "_1p1";
      aps_history[sc[name]] = {};
      config_of[sc[name]]   = config_data(1'b1, !one_plus_one, name.substr(0, 3) != "exer", 0,
                                          1);
    end

    // Last APS after each of rounds 1 to 5, and every APS sent
    after_round["tie_local"]     = '{sent(REQ_SD, 0), sent(REQ_NR, 1), sent(REQ_NR, 1),
                                     sent(REQ_NR, 0), sent(REQ_NR, 0)};
    history["tie_local"]         = '{sent(REQ_NR, 0), sent(REQ_SD, 0), sent(REQ_NR, 1),
                                     sent(REQ_NR, 0)};
    after_round["tie_far"]       = '{sent(REQ_NR, 1), sent(REQ_NR, 1), sent(REQ_NR, 1),
                                     sent(REQ_NR, 0), sent(REQ_NR, 0)};
    history["tie_far"]           = '{sent(REQ_NR, 0), sent(REQ_NR, 1), sent(REQ_NR, 0)};
    after_round["tie_one"]       = after_round["tie_far"];
    history["tie_one"]           = history["tie_far"];
    after_round["sdw_local"]     = '{sent(REQ_SD, 1), sent(REQ_SD, 1), sent(REQ_SD, 1),
                                     sent(REQ_SD, 1), sent(REQ_SD, 1)};
    history["sdw_local"]         = '{sent(REQ_NR, 0), sent(REQ_SD, 1)};
    after_round["sdw_far"]       = '{sent(REQ_NR, 0), sent(REQ_SD, 1), sent(REQ_SD, 1),
                                     sent(REQ_SD, 1), sent(REQ_SD, 1)};
    history["sdw_far"]           = history["sdw_local"];
    after_round["sdp_sd_null"]   = '{sent(REQ_SD, 0), sent(REQ_SD, 0), sent(REQ_SD, 0),
                                     sent(REQ_SD, 0), sent(REQ_SD, 0)};
    history["sdp_sd_null"]       = '{sent(REQ_NR, 0), sent(REQ_SD, 0)};
    after_round["sdw_sd_normal"] = after_round["sdw_local"];
    history["sdw_sd_normal"]     = history["sdw_local"];
    after_round["nr_far"]        = '{sent(REQ_NR, 1), sent(REQ_NR, 0), sent(REQ_NR, 0),
                                     sent(REQ_NR, 0), sent(REQ_NR, 0)};
    history["nr_far"]            = '{sent(REQ_NR, 0), sent(REQ_NR, 1), sent(REQ_NR, 0)};
    after_round["wtr_far_fs"]    = '{sent(REQ_SF, 1), sent(REQ_WTR, 1), sent(REQ_NR, 1),
                                     sent(REQ_NR, 0), sent(REQ_NR, 0)};
    history["wtr_far_fs"]        = '{sent(REQ_NR, 0), sent(REQ_SF, 1), sent(REQ_WTR, 1),
                                     sent(REQ_NR, 1), sent(REQ_NR, 0)};
    after_round["exer_dnr"]      = '{sent(REQ_SF, 1), sent(REQ_DNR, 1), sent(REQ_DNR, 1),
                                     sent(REQ_DNR, 1), sent(REQ_DNR, 1)};
    history["exer_dnr"]          = '{sent(REQ_NR, 0), sent(REQ_SF, 1), sent(REQ_DNR, 1)};
    after_round["exer_nr"]       = '{sent(REQ_NR, 0), sent(REQ_NR, 0), sent(REQ_NR, 0),
                                     sent(REQ_NR, 0), sent(REQ_NR, 0)};
    history["exer_nr"]           = '{sent(REQ_NR, 0)};
    foreach (directed[i]) begin
      string name;
      string base;
      name = directed[i];
      base = name.substr(0, name.len() - 5);
      if (!after_round.exists(name)) begin
        after_round[name] = after_round[base];
        history[name]     = history[base];
      end
    end
    config_of[sc["holdoff"]]  = config_data(1'b1, 1'b1, 1'b1, 3, 1);
    config_of[sc["ho_short"]] = config_data(1'b1, 1'b1, 1'b1, 20, 1);
    config_of[sc["dnr"]]      = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    config_of[sc["one_plus"]] = config_data(1'b1, 1'b0, 1'b1, 0, 0);
    config_of[sc["disabled"]] = config_data(1'b0, 1'b1, 1'b1, 0, 1);
    config_of[sc["disable"]]  = config_data(1'b1, 1'b0, 1'b1, 0, 1);
    configure_list(conns);
    set_tick(64);

    // Round 1
    note("round 1");
    send_message(sc["sf_revert"], F_SFW, 1'b0, '0);
    send_message(sc["sd_revert"], F_SDW, 1'b0, '0);
    send_message(sc["sfp"], F_SFP, 1'b0, '0);
    send_message(sc["sdp"], F_SDP, 1'b0, '0);
    send_message(sc["holdoff"], F_SFW, 1'b0, '0);
    send_message(sc["ho_short"], F_SFW, 1'b0, '0);
    send_message(sc["ho_short"], F_NONE, 1'b0, '0, cyc + 300);
    send_message(sc["far_end"], F_NONE, 1'b1, far_aps(sc["far_end"], REQ_SF, 1'b1));
    mismatch = protection_type(1'b0, 1'b1);
    send_message(sc["fop"], F_NONE, 1'b1, aps_word(REQ_SF, mismatch, 8'd1, 8'd1));
    send_message(sc["dnr"], F_SFW, 1'b0, '0);
    send_message(sc["one_plus"], F_SFW, 1'b0, '0);
    send_message(sc["sf_sd"], F_SFW | F_SDW, 1'b0, '0);
    send_message(sc["sf_fs"], F_SFW, 1'b0, '0);
    send_message(sc["disabled"], F_SFW | F_SDP, 1'b1, far_aps(sc["disabled"], REQ_SF, 1'b1));
    send_message(sc["sfp_far"], F_NONE, 1'b1, far_aps(sc["sfp_far"], REQ_FS, 1'b1));
    send_message(sc["sd_both"], F_SDW | F_SDP, 1'b0, '0);
    send_message(sc["wtr_again"], F_SFW, 1'b0, '0);
    send_message(sc["tie_local"], F_SDP, 1'b0, '0);
    send_message(sc["tie_local_1p1"], F_SDP, 1'b0, '0);
    send_message(sc["tie_far"], F_NONE, 1'b1, far_aps(sc["tie_far"], REQ_SD, 1'b1));
    send_message(sc["tie_far_1p1"], F_NONE, 1'b1, far_aps(sc["tie_far_1p1"], REQ_SD, 1'b1));
    send_message(sc["tie_one"], F_SDP, 1'b1, far_aps(sc["tie_one"], REQ_SD, 1'b1));
    send_message(sc["tie_one_1p1"], F_SDP, 1'b1, far_aps(sc["tie_one_1p1"], REQ_SD, 1'b1));
    send_message(sc["sdw_local"], F_SDW, 1'b0, '0);
    send_message(sc["sdw_local_1p1"], F_SDW, 1'b0, '0);
    send_message(sc["sdw_far"], F_NONE, 1'b1, far_aps(sc["sdw_far"], REQ_SD, 1'b0));
    send_message(sc["sdw_far_1p1"], F_NONE, 1'b1, far_aps(sc["sdw_far_1p1"], REQ_SD, 1'b0));
    send_message(sc["sdp_sd_null"], F_SDP, 1'b1, far_aps(sc["sdp_sd_null"], REQ_SD, 1'b0));
    send_message(sc["sdw_sd_normal"], F_SDW, 1'b1, far_aps(sc["sdw_sd_normal"], REQ_SD, 1'b1));
    send_message(sc["nr_far"], F_NONE, 1'b1, far_aps(sc["nr_far"], REQ_FS, 1'b1));
    send_message(sc["wtr_far_fs"], F_SFW, 1'b0, '0);
    send_message(sc["exer_dnr"], F_SFW, 1'b0, '0);
    send_message(sc["exer_dnr_1p1"], F_SFW, 1'b0, '0);
    operator_command(sc["lockout"], CMD_LO);
    operator_command(sc["forced"], CMD_FS);
    operator_command(sc["manual"], CMD_MS);
    operator_command(sc["exercise"], CMD_EXER);
    operator_command(sc["lo_far"], CMD_LO);
    operator_command(sc["exer_nr"], CMD_EXER);
    wait_cycles(round_cycles);
    foreach (directed[i])
      expect_outcome(sc[directed[i]], after_round[directed[i]][0], "round 1");

    // Round 2
    note("round 2");
    send_message(sc["sf_revert"], F_NONE, 1'b0, '0);
    send_message(sc["sd_revert"], F_NONE, 1'b0, '0);
    send_message(sc["sfp"], F_NONE, 1'b0, '0);
    send_message(sc["sdp"], F_NONE, 1'b0, '0);
    send_message(sc["holdoff"], F_NONE, 1'b0, '0);
    send_message(sc["lockout"], F_SFW, 1'b0, '0);
    send_message(sc["forced"], F_SFP, 1'b0, '0);
    send_message(sc["manual"], F_SDW, 1'b0, '0);
    send_message(sc["far_end"], F_NONE, 1'b1, far_aps(sc["far_end"], REQ_NR, 1'b0));
    send_message(sc["fop"], F_NONE, 1'b1,
                 aps_word(REQ_SF, protection_type(1'b1, 1'b0), 8'd1, 8'd1));
    send_message(sc["dnr"], F_NONE, 1'b0, '0);
    send_message(sc["one_plus"], F_NONE, 1'b0, '0);
    send_message(sc["sf_sd"], F_SDW, 1'b0, '0);
    send_message(sc["disabled"], F_SDW, 1'b0, '0);
    send_message(sc["sfp_far"], F_SFP, 1'b0, '0);
    send_message(sc["lo_far"], F_NONE, 1'b1, far_aps(sc["lo_far"], REQ_SF, 1'b1));
    send_message(sc["sd_both"], F_SDP, 1'b0, '0);
    send_message(sc["wtr_again"], F_NONE, 1'b0, '0);
    // The far end's SD reaches tie_local now, and the other tie cases see SD-P again
    foreach (directed[i])
      if (directed[i].substr(0, 3) == "tie_")
        send_message(sc[directed[i]], F_SDP, directed[i].substr(0, 8) == "tie_local",
                     far_aps(sc[directed[i]], REQ_SD, 1'b1));
    send_message(sc["sdw_local"], F_SDW, 1'b1, far_aps(sc["sdw_local"], REQ_SD, 1'b0));
    send_message(sc["sdw_local_1p1"], F_SDW, 1'b1, far_aps(sc["sdw_local_1p1"], REQ_SD, 1'b0));
    send_message(sc["sdw_far"], F_SDW, 1'b0, '0);
    send_message(sc["sdw_far_1p1"], F_SDW, 1'b0, '0);
    send_message(sc["nr_far"], F_NONE, 1'b1, far_aps(sc["nr_far"], REQ_NR, 1'b1));
    send_message(sc["wtr_far_fs"], F_NONE, 1'b0, '0);
    send_message(sc["exer_dnr"], F_NONE, 1'b0, '0);
    send_message(sc["exer_dnr_1p1"], F_NONE, 1'b0, '0);
    send_message(sc["exer_nr"], F_NONE, 1'b0, '0);
    operator_command(sc["exercise"], CMD_CLEAR);
    operator_command(sc["sf_fs"], CMD_FS);
    configure(sc["reconfig"], 1'b1, 1'b0, 1'b1, 0, 1);
    configure(sc["disable"], 1'b0, 1'b0, 1'b1, 0, 1);
    wait_cycles(round_cycles);
    foreach (directed[i])
      expect_outcome(sc[directed[i]], after_round[directed[i]][1], "round 2");

    // Round 3
    note("round 3");
    send_message(sc["forced"], F_NONE, 1'b0, '0);
    send_message(sc["manual"], F_NONE, 1'b0, '0);
    send_message(sc["far_end"], F_NONE, 1'b1, far_aps(sc["far_end"], REQ_FS, 1'b1));
    send_message(sc["fop"], F_NONE, 1'b1, aps_word(4'b0011, protection_type(1'b1, 1'b1),
                                                   8'd0, 8'd0));
    send_message(sc["sf_sd"], F_NONE, 1'b0, '0);
    send_message(sc["sfp_far"], F_NONE, 1'b0, '0);
    send_message(sc["sd_both"], F_NONE, 1'b0, '0);
    send_message(sc["wtr_again"], F_SFW, 1'b0, '0);
    operator_command(sc["holdoff"], CMD_CLEAR);
    operator_command(sc["lockout"], CMD_CLEAR);
    operator_command(sc["dnr"], CMD_CLEAR);
    operator_command(sc["sf_fs"], CMD_CLEAR);
    operator_command(sc["lo_far"], CMD_CLEAR);
    configure(sc["disable"], 1'b1, 1'b0, 1'b1, 0, 1);
    foreach (directed[i])
      if (directed[i].substr(0, 3) == "tie_")
        send_message(sc[directed[i]], F_NONE, 1'b0, '0);
    send_message(sc["wtr_far_fs"], F_NONE, 1'b1, far_aps(sc["wtr_far_fs"], REQ_FS, 1'b1));
    operator_command(sc["exer_dnr"], CMD_EXER);
    operator_command(sc["exer_dnr_1p1"], CMD_EXER);
    operator_command(sc["exer_nr"], CMD_CLEAR);
    wait_cycles(round_cycles);
    foreach (directed[i])
      expect_outcome(sc[directed[i]], after_round[directed[i]][2], "round 3");

    // Round 4
    note("round 4");
    send_message(sc["lockout"], F_NONE, 1'b0, '0);
    send_message(sc["far_end"], F_NONE, 1'b1, far_aps(sc["far_end"], REQ_SD, 1'b0));
    send_message(sc["fop"], F_NONE, 1'b1, far_aps(sc["fop"], REQ_NR, 1'b0));
    send_message(sc["sf_fs"], F_NONE, 1'b0, '0);
    send_message(sc["sfp_far"], F_NONE, 1'b1, far_aps(sc["sfp_far"], REQ_NR, 1'b0));
    send_message(sc["wtr_again"], F_NONE, 1'b0, '0);
    operator_command(sc["forced"], CMD_CLEAR);
    operator_command(sc["manual"], CMD_CLEAR);
    foreach (directed[i])
      if (directed[i].substr(0, 3) == "tie_")
        send_message(sc[directed[i]], F_NONE, 1'b1, far_aps(sc[directed[i]], REQ_NR, 1'b0));
    send_message(sc["wtr_far_fs"], F_NONE, 1'b1, far_aps(sc["wtr_far_fs"], REQ_NR, 1'b0));
    send_message(sc["exer_dnr"], F_NONE, 1'b0, '0);
    send_message(sc["exer_dnr_1p1"], F_NONE, 1'b0, '0);
    wait_cycles(round_cycles);
    foreach (directed[i])
      expect_outcome(sc[directed[i]], after_round[directed[i]][3], "round 4");

    // Round 5
    note("round 5");
    send_message(sc["far_end"], F_SDP, 1'b1, far_aps(sc["far_end"], REQ_SF, 1'b1));
    send_message(sc["fop"], F_NONE, 1'b1, aps_word(REQ_SF, protection_type(1'b1, 1'b1),
                                                   8'd2, 8'd1));
    operator_command(sc["exer_dnr"], CMD_CLEAR);
    operator_command(sc["exer_dnr_1p1"], CMD_CLEAR);
    wait_cycles(round_cycles);
    foreach (directed[i])
      expect_outcome(sc[directed[i]], after_round[directed[i]][4], "round 5");

    // Round 6
    note("round 6");
    send_message(sc["far_end"], F_SDP, 1'b1, far_aps(sc["far_end"], REQ_NR, 1'b0));
    send_message(sc["fop"], F_NONE, 1'b1, aps_word(4'b0011, protection_type(1'b0, 1'b1),
                                                   8'd1, 8'd1));
    wait_cycles(round_cycles);

    // Round 7
    note("round 7");
    send_message(sc["far_end"], F_NONE, 1'b0, '0);
    send_message(sc["fop"], F_NONE, 1'b1, far_aps(sc["fop"], REQ_SF, 1'b1));
    wait_cycles(round_cycles);

    final_check(conns, 1'b1);
    foreach (directed[i])
      expect_history(sc[directed[i]], history[directed[i]], directed[i]);
  endtask

  // ---------------------------------------------------------------------------------------
  // timers: tick offsets, stopped sweep, hold-off against wait-to-restore, wheel wrap
  // ---------------------------------------------------------------------------------------

  bit     keepalive_on = 1'b0;
  int     keepalive_conn = 0;

  task automatic keepalive();
    int n;
    n = 0;
    while (keepalive_on) begin
      send_message(keepalive_conn, 4'(n % 3), 1'b0, '0);
      n++;
      wait_cycles(64);
    end
  endtask

  // DR-6: a whole block of hold-offs expires on one tick that falls inside the block while
  // the sweep is running; every one of them must be acted on in the sweep after the tick
  task automatic tick_offsets(input int period, input int block[$], input int first_index,
                              input int shift);
    longint t_a;
    longint t_k;
    longint wake;
    longint late;
    int     stop_index;
    int     target;
    int     d;
    int     ka2;
    longint first_seen;
    int     first_pos;
    longint count_at_wake[int];
    stop_index = first_index + block.size();
    target     = first_index + block.size() / 2;
    set_tick(period);
    measure_wheel(1'b0, 40 * period);
    t_a = next_tick(cyc + 400);
    t_k = t_a + 2 * period;
    d   = (target - stop_index + 2 * INDEXES) % INDEXES;
    wake = -1;
    for (int m = 0; m < 12; m++) begin
      longint w;
      w = t_k - 2 * d - SWEEP * m - shift;
      if (w >= t_a + 100 + settings.wheel.err && w <= t_a + period - 1500)
        wake = w;
    end
    if (wake < 0) begin
      fail("no wake time places the tick inside the block");
      return;
    end
    note($sformatf("tick expected at %0d +- %0d, block woken at %0d", t_k, settings.wheel.err,
                   wake));
    while (cyc < wake)
      @(posedge clk);
    foreach (block[i]) begin
      count_at_wake[block[i]] = aps_count[block[i]];
      send_message(block[i], F_SFW, 1'b0, '0);
    end
    keepalive_on = 1'b1;
    fork
      keepalive();
    join_none
    while (cyc < t_k - 1100)
      @(posedge clk);
    keepalive_on = 1'b0;
    while (cyc < t_k - 600)
      @(posedge clk);
    ka2 = connection_at((target + 150) % INDEXES, 7);
    send_message(ka2, 4'b0010, 1'b0, '0);

    // Every expiry in the sweep that follows the tick. Its APS may wait one more sweep for
    // a full lane register, which is still far short of the next tick that a miss would cost.
    while (cyc < t_k + settings.wheel.err + 2 * SWEEP + 200)
      @(posedge clk);
    first_seen = -1;
    first_pos  = -1;
    late       = 0;
    foreach (block[i]) begin
      int c;
      c = block[i];
      if (aps_count[c] == count_at_wake[c]) begin
        fail($sformatf("connection %0d (index %0d): hold-off not acted on within a sweep of the tick",
                       c, index_of(c)));
        continue;
      end
      if (first_seen < 0 || aps_cycle[c] < first_seen) begin
        first_seen = aps_cycle[c];
        first_pos  = i;
      end
      if (aps_cycle[c] - t_k > late)
        late = aps_cycle[c] - t_k;
    end
    note($sformatf("first expiry at block position %0d of %0d, last %0d cycles after the tick",
                   first_pos, block.size(), late));
    if (first_pos <= 0 || first_pos >= block.size() - 1)
      fail($sformatf("tick fell at block position %0d, outside the block: offsets not exercised",
                     first_pos));
    wait_quiet(20_000);
  endtask

  task automatic test_timers();
    int          block[$];
    int          all[$];
    int          h;
    int          h2;
    int          h3;
    int          w;
    int          z;
    logic [31:0] value;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_IMMEDIATE;

    // Block of 96 consecutive indexes on stream 1, one connection each
    for (int i = 0; i < 96; i++) begin
      int c;
      c = connection_at(160 + i, i % LANES);
      block.push_back(c);
      config_of[c] = config_data(1'b1, 1'b1, 1'b0, 1, 1);
    end
    keepalive_conn = connection_at(20, 0);
    h  = connection_at(330, 2);
    h2 = connection_at(340, 3);
    h3 = connection_at(350, 4);
    w  = connection_at(470, 5);
    z  = connection_at(30, 6);
    config_of[h]  = config_data(1'b1, 1'b1, 1'b1, 2, 1);
    config_of[h2] = config_data(1'b1, 1'b1, 1'b1, 0, 1);
    config_of[h3] = config_data(1'b1, 1'b1, 1'b1, 0, 1);
    config_of[w]  = config_data(1'b1, 1'b1, 1'b1, 50, 2);
    config_of[z]  = config_data(1'b1, 1'b1, 1'b0, 40, 1);
    all = block;
    configure_list(all);

    // Tick offsets around the visits of the block, two cycle phases
    note("tick offsets");
    tick_offsets(4501, block, 160, 0);
    foreach (block[i])
      send_message(block[i], F_NONE, 1'b0, '0);
    wait_quiet(20_000);
    status_check(block[block.size() - 1]);
    tick_offsets(4501, block, 160, 1);

    // DR-1: a stopped sweep must still see ticks, events and commands
    note("stopped sweep");
    all.delete();
    all.push_back(h);
    all.push_back(h2);
    all.push_back(h3);
    all.push_back(w);
    all.push_back(z);
    configure_list(all);
    set_tick(3000);
    wait_quiet(20_000);
    wait_cycles(2 * SWEEP);
    reg_read(REG_STATUS, value);
    if (value[1])
      fail($sformatf("STATUS %h: sweep clock running with nothing to do", value));
    send_message(h, F_SFW, 1'b0, '0);
    wait_cycles(4 * SWEEP);
    reg_read(REG_STATUS, value);
    if (value[1])
      note("sweep clock running between ticks with a hold-off waiting");
    wait_quiet(30_000);
    reg_read(REG_STATUS, value);
    if (value[1])
      fail($sformatf("STATUS %h: sweep clock running after the hold-off", value));
    operator_command(h2, CMD_FS);
    wait_quiet(10_000);
    wait_cycles(2 * SWEEP);
    send_message(h3, F_SFW, 1'b0, '0);
    wait_quiet(10_000);

    // R2-3: a hold-off replacing a wait-to-restore with two minutes left, the defect gone
    // before the hold-off expires. The full wait-to-restore restarts, so the connection
    // reverts one minute step after the old deadline. A 500 ms hold-off is 5 ticks, which
    // at the shortest tick passes inside one sweep and could never be seen cleared before
    // it expires. The case therefore runs at ten times the times (hold-off 5 s, cleared
    // after 2 s), which keeps the order of the events.
    note("hold-off against wait-to-restore");
    set_tick(64);
    send_message(w, F_SFW, 1'b0, '0);
    measure_wheel(1'b1, 45_000);
    wait_quiet(20_000);
    begin
      longint minute;
      longint err;
      longint b1;
      longint old_end;
      longint new_end;
      longint visit;
      int     count;
      minute = settings.wheel.period * MINUTE;
      err    = settings.wheel.minute_err;
      b1     = wheel_model::nth_after(cyc + err + 2 * SWEEP, 1, minute,
                                      settings.wheel.minute_phase);

      // Start the wait-to-restore before boundary b1, so that it ends on the third
      // boundary from there on
      while (cyc < b1 - err - 3 * SWEEP)
        @(posedge clk);
      count = aps_count[w];
      send_message(w, F_NONE, 1'b0, '0);
      wait_aps(w, count + 1, 2 * SWEEP);
      if (aps_last[w][31:28] != REQ_WTR)
        fail($sformatf("connection %0d: %s after SF cleared, expected WTR", w, aps_text(aps_last[w])));
      if (aps_cycle[w] > b1 - err)
        fail("wait-to-restore started too close to the minute boundary");
      old_end = b1 + 2 * minute;
      new_end = b1 + 3 * minute;

      // A timer runs and the tick is far shorter than a sweep, so the sweep runs without a
      // stop and the connection's visits stay on the phase of its last APS
      visit = aps_cycle[w];
      while (visit < b1 + err + 400)
        visit += SWEEP;
      while (cyc < visit - 300)
        @(posedge clk);
      send_message(w, F_SFW, 1'b0, '0);
      while (cyc < visit + 20 * settings.wheel.period)
        @(posedge clk);
      send_message(w, F_NONE, 1'b0, '0);
      note($sformatf("hold-off started near %0d with the wait-to-restore due at %0d, SF cleared at %0d",
                     visit, old_end, cyc));

      // Nothing until the restarted wait-to-restore ends, then NR
      count = aps_count[w];
      while (aps_count[w] == count && cyc < new_end + err + 3 * SWEEP)
        @(posedge clk);
      if (aps_count[w] != count + 1 || aps_last[w][31:28] != REQ_NR)
        fail($sformatf("connection %0d: %0d APS after the hold-off stopped, last %s, expected NR",
                       w, aps_count[w] - count, aps_text(aps_last[w])));
      else if (aps_cycle[w] < old_end + err + SWEEP)
        fail($sformatf("connection %0d: wait-to-restore ended at cycle %0d, by the old deadline %0d, not restarted",
                       w, aps_cycle[w], old_end));
      else
        note($sformatf("wait-to-restore restarted, ended at %0d (old deadline %0d, new %0d)",
                       aps_cycle[w], old_end, new_end));
      wait_quiet(20_000);
    end

    // Deadline across the wrap of the 100 ms wheel
    note("wheel wrap");
    rd_mode = READ_OFF;
    reg_read(REG_WHEEL, value);
    begin
      longint to_wrap;
      to_wrap = 8192 - 20 - value[12:0];
      if (to_wrap < 0)
        to_wrap += 8192;
      note($sformatf("wheel at %0d, waiting %0d ticks", value[12:0], to_wrap));
      wait_cycles(to_wrap * 64);
    end
    reg_read(REG_WHEEL, value);
    note($sformatf("hold-off of 40 started near wheel position %0d", value[12:0]));
    send_message(z, F_SFW, 1'b0, '0);
    wait_quiet(20_000);
    reg_read(REG_WHEEL, value);
    note($sformatf("hold-off over at wheel position %0d", value[12:0]));
    rd_mode = READ_SEQ;

    all.delete();
    for (int i = 0; i < 96; i += 19)
      all.push_back(block[i]);
    all.push_back(h);
    all.push_back(h2);
    all.push_back(h3);
    all.push_back(w);
    all.push_back(z);
    final_check(all, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // events: merging in the event buffer and pushes around a connection's visit
  // ---------------------------------------------------------------------------------------

  // Lane pipeline finding L1: one lane's buffer full with 16 waiting connections, and a
  // further push for the first of them at each offset around its search. A push in the
  // search cycle cannot merge and must wait for a free entry, which the write of that
  // connection gives. The fill carries far SF and the push far NR, so a merged push sends
  // nothing and one that missed the search sends NR 1 at this visit and NR 0 at the next.
  // A running wait-to-restore keeps the sweep going, so that every visit stays on one phase.
  localparam int EVENT_DEPTH    = 16;
  localparam int SEARCH_FIRST   = -18;
  localparam int SEARCH_OFFSETS = 16;

  // Receive stall once the entry's write frees one: the lane takes the message at its
  // stream's next offer, after up to three other streams' offers at one every other cycle,
  // and the head moves and the ready register rises one cycle later
  localparam int FREE_STALL = 10;

  task automatic full_buffer_search(input int first[$], input int timer_conn);
    longint phase[$];
    int     count[$];
    int     merged_max[$];
    int     split_min[$];
    int     stall_max[$];

    // Start a wait-to-restore
    send_message(timer_conn, F_SFW, 1'b0, '0);
    wait_aps(timer_conn, aps_count[timer_conn] + 1, 2 * SWEEP);
    send_message(timer_conn, F_NONE, 1'b0, '0);
    wait_aps(timer_conn, aps_count[timer_conn] + 1, 2 * SWEEP);

    // Phase of each first connection from an isolated visit
    foreach (first[g]) begin
      count.push_back(aps_count[first[g]]);
      send_message(first[g], F_NONE, 1'b1, far_aps(first[g], REQ_SF, 1'b1));
    end
    foreach (first[g]) begin
      wait_aps(first[g], count[g] + 1, 2 * SWEEP);
      phase.push_back(aps_cycle[first[g]]);
      merged_max.push_back(-1000);
      split_min.push_back(1000);
      stall_max.push_back(0);
      send_message(first[g], F_NONE, 1'b1, far_aps(first[g], REQ_NR, 1'b0));
    end
    wait_cycles(2 * SWEEP);

    for (int t = 0; t < SEARCH_OFFSETS; t++) begin
      int     offset;
      longint due[$];
      longint stalls[$];
      longint last_due;
      offset   = SEARCH_FIRST + t;
      last_due = 0;
      count.delete();

      // Fill each buffer, then the push and messages behind it on the same stream, for a
      // lane that no group uses
      foreach (first[g]) begin
        longint d;
        d = phase[g];
        while (d < cyc + 600)
          d += SWEEP;
        due.push_back(d);
        if (d > last_due)
          last_due = d;
        count.push_back(aps_count[first[g]]);
        stalls.push_back(rx_stall_cycles[stream_of(first[g])]);
        send_message(first[g], F_NONE, 1'b1, far_aps(first[g], REQ_SF, 1'b1), d - 400);
        for (int i = 1; i < EVENT_DEPTH; i++)
          send_message(first[g] + LANES * i, 4'(t % 3), 1'b0, '0);
        send_message(first[g], F_NONE, 1'b1, far_aps(first[g], REQ_NR, 1'b0), d + offset);
        for (int i = 0; i < 6; i++)
          send_message(connection_at(index_of(first[g]) + i, LANES - 1), 4'(t % 3), 1'b0, '0);
      end
      while (cyc < last_due + SWEEP + 300)
        @(posedge clk);

      // Merged pushes send nothing, the others NR 1 at this visit and NR 0 at the next
      foreach (first[g]) begin
        int     c;
        int     sent_now;
        longint arrival;
        longint late;
        c        = first[g];
        sent_now = aps_count[c] - count[g];
        arrival  = rx_tail_cycle[c] - due[g];
        late     = aps_cycle[c] - due[g] - SWEEP;
        if (rx_stall_cycles[stream_of(c)] - stalls[g] > stall_max[g])
          stall_max[g] = rx_stall_cycles[stream_of(c)] - stalls[g];
        if (sent_now == 0) begin
          if (arrival > merged_max[g])
            merged_max[g] = arrival;
        end else if (sent_now == 2 && aps_last[c][31:28] == REQ_NR && !aps_last[c][16]) begin
          if (arrival < split_min[g])
            split_min[g] = arrival;
          if (late > 4 || late < -4)
            fail($sformatf("connection %0d: APS %0d cycles off its visit phase", c, late));
        end else begin
          fail($sformatf("connection %0d: %0d APS after a push at offset %0d, last %s", c,
                         sent_now, arrival, aps_text(aps_last[c])));
        end
      end
    end

    // Merged below one arrival offset, evaluated at the next sweep from there on
    foreach (first[g]) begin
      note($sformatf("lane %0d index %0d: merged up to offset %0d, next sweep from %0d, %s %0d",
                     first[g] % LANES, index_of(first[g]), merged_max[g], split_min[g],
                     "longest receive stall", stall_max[g]));
      if (merged_max[g] < -900 || split_min[g] > 900)
        fail($sformatf("connection %0d: offsets %0d to %0d stay on one side of the search",
                       first[g], SEARCH_FIRST, SEARCH_FIRST + SEARCH_OFFSETS - 1));
      else if (merged_max[g] >= split_min[g])
        fail($sformatf("connection %0d: a push at offset %0d merged, one at %0d missed %s",
                       first[g], merged_max[g], split_min[g], "the search"));
      if (stall_max[g] > FREE_STALL)
        fail($sformatf("connection %0d: receive ready low for %0d cycles, %s %0d", first[g],
                       stall_max[g], "though the entry's write frees one within", FREE_STALL));
    end
    operator_command(timer_conn, CMD_CLEAR);
  endtask

  task automatic test_events();
    int          block[$];
    int          all[$];
    int          e1;
    int          e2;
    int          e3;
    int          q;
    int          primer;
    longint      t_seen[int];
    longint      times[$];
    int          who[$];
    bit          is_final[$];
    int          count_at_pulse;
    int          buffered[LANES];
    int          pulsed[LANES];
    int          primer_late;
    int          searched[$];
    int          timer_conn;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_IMMEDIATE;
    e1     = connection_at(12, 0);
    e2     = connection_at(25, 1);
    e3     = connection_at(38, 2);
    primer = connection_at(400, 5);
    q      = connection_at(144, 3);
    keepalive_conn = connection_at(20, 0);
    config_of[e1] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    config_of[e2] = config_data(1'b1, 1'b1, 1'b1, 0, 1);
    config_of[e3] = config_data(1'b1, 1'b1, 1'b1, 0, 1);
    config_of[q]  = config_data(1'b1, 1'b1, 1'b1, 0, 1);
    for (int i = 0; i < 64; i++) begin
      int c;
      c = connection_at(320 + i, i % LANES);
      block.push_back(c);
      config_of[c] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    end
    primer_late = connection_at(252, 0);
    searched    = '{connection_at(440, 6), connection_at(161, 5)};
    timer_conn  = connection_at(470, 2);
    foreach (searched[i])
      config_of[searched[i]] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    config_of[timer_conn] = config_data(1'b1, 1'b1, 1'b1, 0, 8);
    for (int l = 0; l < LANES; l++) begin
      buffered[l] = connection_at(299, l);
      pulsed[l]   = connection_at(250, l);
      config_of[buffered[l]] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
      config_of[pulsed[l]]   = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    end
    all = block;
    all.push_back(e1);
    all.push_back(e2);
    all.push_back(e3);
    all.push_back(q);
    all.push_back(timer_conn);
    for (int l = 0; l < LANES; l++) begin
      all.push_back(buffered[l]);
      all.push_back(pulsed[l]);
    end
    foreach (searched[i])
      all.push_back(searched[i]);
    configure_list(all);
    set_tick(64);

    // Two messages of one connection before its visit
    note("merging");
    send_message(e1, F_SFW, 1'b0, '0);
    send_message(e1, F_NONE, 1'b0, '0);
    send_message(e2, F_NONE, 1'b1, far_aps(e2, REQ_SF, 1'b1));
    send_message(e2, F_NONE, 1'b1, far_aps(e2, REQ_NR, 1'b0));
    send_message(e3, F_SDP, 1'b0, '0);
    send_message(e3, F_SDW, 1'b0, '0);
    wait_quiet(20_000);
    send_message(e3, F_NONE, 1'b0, '0);
    send_message(e3, F_SFP, 1'b0, '0);
    send_message(e3, F_NONE, 1'b0, '0);
    wait_quiet(20_000);

    // Every entry of each lane's event buffer keeps its own APS. Sixteen messages fill each
    // buffer before the sweep reaches them, the enabled connection takes another place in
    // every round, and a merge into another entry with another APS comes last.
    note("full event buffers");
    send_message(connection_at(300, 0), F_SDW, 1'b0, '0);
    wait_quiet(10_000);
    for (int round = 0; round < 16; round++) begin
      int counts[LANES];
      foreach (buffered[l])
        counts[l] = aps_count[buffered[l]];
      for (int place = 0; place < 16; place++)
        for (int l = 0; l < LANES; l++) begin
          int c;
          if (place == round) begin
            c = buffered[l];
            send_message(c, F_NONE, 1'b1, far_aps(c, round[0] ? REQ_NR : REQ_FS, !round[0]));
          end else begin
            c = connection_at(284 + (place < round ? place : place - 1), l);
            send_message(c, F_NONE, 1'b1, far_aps(c, REQ_SD, 1'b0));
          end
        end
      for (int l = 0; l < LANES; l++)
        send_message(connection_at(284, l), F_NONE, 1'b1,
                     far_aps(connection_at(284, l), REQ_SF, 1'b1));
      foreach (buffered[l])
        wait_aps(buffered[l], counts[l] + 1, 3 * SWEEP);
      wait_cycles(64);
    end
    wait_quiet(20_000);

    // DR-5: a push for each connection of the block at one offset from its visit, the
    // offsets running through every cycle from before the search to after the write
    note("pushes around the visit");
    keepalive_on = 1'b1;
    fork
      keepalive();
    join_none
    foreach (block[i])
      send_message(block[i], F_SFW, 1'b0, '0);
    begin
      longint start;
      start = cyc;
      while (cyc - start < 3 * SWEEP) begin
        int done;
        done = 0;
        foreach (block[i])
          if (aps_count[block[i]] != 0 && aps_last[block[i]][31:28] == REQ_SF)
            done++;
        if (done == block.size())
          break;
        @(posedge clk);
      end
    end
    foreach (block[i]) begin
      t_seen[block[i]] = aps_cycle[block[i]];
      times.push_back(aps_cycle[block[i]] + 300);
      who.push_back(block[i]);
      is_final.push_back(1'b0);
      times.push_back(aps_cycle[block[i]] + SWEEP - 44 + i);
      who.push_back(block[i]);
      is_final.push_back(1'b1);
    end
    for (int i = 0; i < times.size(); i++)
      for (int j = i + 1; j < times.size(); j++)
        if (times[j] < times[i]) begin
          longint tt;
          int     ww;
          bit     ff;
          tt = times[i];
          times[i] = times[j];
          times[j] = tt;
          ww = who[i];
          who[i] = who[j];
          who[j] = ww;
          ff = is_final[i];
          is_final[i] = is_final[j];
          is_final[j] = ff;
        end
    foreach (times[i])
      send_message(who[i], is_final[i] ? (F_SFW | F_SFP) : F_SFW, 1'b0, '0, times[i]);
    wait_rx_idle(4 * SWEEP);
    wait_cycles(3 * SWEEP);
    keepalive_on = 1'b0;
    wait_quiet(20_000);
    foreach (block[i])
      if (aps_last[block[i]][31:28] != REQ_SFP)
        fail($sformatf("connection %0d: last APS %s after the SF-P push", block[i],
                       aps_text(aps_last[block[i]])));

    note("full buffer around the search");
    full_buffer_search(searched, timer_conn);
    wait_quiet(20_000);

    // R2-1: a 100-cycle SF pulse merged before the visit, on a quiet block, revertive with a
    // hold-off of zero. Protection, then wait-to-restore at the recheck visit one sweep
    // later, then NR when it expires.
    note("short pulse");
    send_message(primer, F_SDW, 1'b0, '0);
    wait_quiet(10_000);
    wait_cycles(2 * SWEEP);
    expect_sweep_stopped("before the short pulse");
    count_at_pulse = aps_count[q];
    send_message(q, F_SFW, 1'b0, '0);
    send_message(q, F_NONE, 1'b0, '0, cyc + 100);
    begin
      longint switched;
      wait_aps(q, count_at_pulse + 1, 2 * SWEEP);
      switched = aps_cycle[q];
      wait_aps(q, count_at_pulse + 2, 2 * SWEEP);
      if (aps_count[q] == count_at_pulse + 2 && aps_cycle[q] - switched > SWEEP + 16)
        fail($sformatf("connection %0d: WTR %0d cycles after SF, not at the next visit", q,
                       aps_cycle[q] - switched));
    end
    wait_quiet(200_000);
    if (aps_count[q] != count_at_pulse + 3 || aps_last[q][31:28] != REQ_NR)
      fail($sformatf("connection %0d: %0d APS after the pulse, last %s; expected SF, WTR, NR", q,
                     aps_count[q] - count_at_pulse, aps_text(aps_last[q])));

    // Pulses of each flag alone, and a Clear, on each lane in turn with the block quiet.
    // Any other work would keep the sweep running and hide a lost recheck. The connections
    // share index 250 and the sweep always stops just past it, so each pulse is merged
    // before its visit.
    note("pulses on each lane");
    send_message(primer_late, F_SDW, 1'b0, '0);
    wait_quiet(10_000);
    for (int l = 0; l < LANES; l++) begin
      int          c;
      logic [3:0]  flags[5];
      logic [3:0]  final_code[5];
      c          = pulsed[l];
      flags      = '{F_SFW, F_NONE, F_SDW, F_SFP, F_SDP};
      final_code = '{REQ_DNR, REQ_NR, REQ_DNR, REQ_NR, REQ_NR};
      for (int step = 0; step < 5; step++) begin
        int count;
        expect_sweep_stopped($sformatf("before step %0d on lane %0d", step, l));
        count = aps_count[c];
        if (flags[step] == F_NONE) begin
          operator_command(c, CMD_CLEAR);
          wait_aps(c, count + 1, 2 * SWEEP);
        end else begin
          send_message(c, flags[step], 1'b0, '0);
          send_message(c, F_NONE, 1'b0, '0, cyc + 100);
          wait_aps(c, count + 2, 3 * SWEEP);
        end
        if (aps_last[c][31:28] != final_code[step])
          fail($sformatf("connection %0d, step %0d: last APS %s, expected %s", c, step,
                         aps_text(aps_last[c]), code_name(final_code[step])));
        wait_cycles(64);
      end
    end
    wait_quiet(10_000);

    all.delete();
    all.push_back(e1);
    all.push_back(e2);
    all.push_back(e3);
    all.push_back(q);
    all.push_back(primer);
    all.push_back(block[0]);
    all.push_back(block[31]);
    all.push_back(block[63]);
    all.push_back(buffered[2]);
    all.push_back(buffered[5]);
    all.push_back(pulsed[0]);
    all.push_back(pulsed[7]);
    final_check(all, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // map: swaps, replay of the log, reads at the role change, provisioning
  // ---------------------------------------------------------------------------------------

  task automatic toggle_far(input int conns[$], input bit on);
    foreach (conns[i])
      send_message(conns[i], F_NONE, 1'b1, far_aps(conns[i], on ? REQ_SF : REQ_NR, on));
  endtask

  task automatic test_map();
    int          all[$];
    int          same_index[$];
    int          spread[$];
    logic [31:0] value;
    longint      swaps_before;
    longint      t_ack;
    int          r;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_NONE;

    // 72 connections, enabled with the acknowledge held back, fill the 64-entry log
    for (int i = 0; i < 9; i++)
      for (int l = 0; l < LANES; l++) begin
        int c;
        c = connection_at(50 + 50 * i, l);
        all.push_back(c);
        config_of[c] = config_data(1'b1, 1'b0, 1'b0, 0, 1);
        if (i == 4)
          same_index.push_back(c);
        if (l == i % LANES)
          spread.push_back(c);
      end
    note("filling the log");
    configure_list(all);
    wait_cycles(MAP_SETTLE);
    reg_read(REG_STATUS, value);
    note($sformatf("STATUS %h with the log full", value));
    if (!value[2] || value[14:8] != 64)
      fail($sformatf("STATUS %h: expected a swap request and 64 log entries", value));

    // One swap, then the rest of the updates; each bank compared after its swap. The
    // updates refused by the full log are not in the first bank, so that bank is held only
    // to values each entry has had.
    note("swaps after settling");
    map_exact_on = 1'b0;
    ack_mode     = ACK_MANUAL;
    ack_pulse    = 1'b1;
    wait_cycles(MAP_SETTLE);
    if (!fab_swap_req)
      fail("no swap request for the updates that waited for the replay");
    map_exact_on = 1'b1;
    ack_pulse    = 1'b1;
    wait_cycles(MAP_WORDS + 200);
    toggle_far(spread, 1'b1);
    wait_quiet(20_000);
    wait_cycles(MAP_SETTLE);
    ack_pulse = 1'b1;
    wait_cycles(MAP_WORDS + 200);

    // A read in the cycle of the role change and around it
    note("read at the role change");
    r = spread[3];
    begin
      int one[$];
      one.push_back(r);
      toggle_far(one, 1'b0);
    end
    wait_quiet(20_000);
    wait_cycles(MAP_SETTLE);
    rd_mode  = READ_FIXED;
    rd_fixed = r / 8;
    read_log_cycle.delete();
    read_log_data.delete();
    read_log_on = 1'b1;
    wait_cycles(10);
    ack_pulse = 1'b1;
    wait_cycles(1);
    @(posedge clk);
    t_ack = last_swap_cycle;
    wait_cycles(12);
    read_log_on = 1'b0;
    foreach (read_log_cycle[i]) begin
      logic expect_sel;
      expect_sel = read_log_cycle[i] <= t_ack;
      if (read_log_cycle[i] >= t_ack - 3 && read_log_cycle[i] <= t_ack + 3 &&
          read_log_data[i][16 * (r % 8)] != expect_sel)
        fail($sformatf("read presented %0d cycles from the acknowledge returned the %s bank",
                       read_log_cycle[i] - t_ack, expect_sel ? "new" : "old"));
    end
    rd_mode = READ_SEQ;

    // DR-2: eight updates in one visit with an immediate acknowledge
    note("immediate acknowledge");
    ack_mode     = ACK_IMMEDIATE;
    swaps_before = swaps;
    toggle_far(same_index, 1'b1);
    wait_quiet(20_000);
    wait_cycles(MAP_SETTLE);
    note($sformatf("%0d swaps for 8 updates", swaps - swaps_before));
    settle_map();
    toggle_far(same_index, 1'b0);
    toggle_far(spread, 1'b0);
    wait_quiet(20_000);
    settle_map();

    // Acknowledge offered in every cycle, through every replay
    note("acknowledge every cycle");
    ack_mode = ACK_ALWAYS;
    toggle_far(all, 1'b1);
    wait_quiet(40_000);
    wait_cycles(MAP_SETTLE);
    toggle_far(same_index, 1'b0);
    wait_quiet(20_000);
    settle_map();

    // Lane update and provisioning write on one entry, and provisioning alone
    note("provisioning");
    ack_mode = ACK_DELAYED;
    ack_min  = 1;
    ack_max  = 100;
    send_message(spread[5], F_NONE, 1'b1, far_aps(spread[5], REQ_NR, 1'b0));
    provision(spread[5], 14'h1A5);
    provision(connection_at(7, 7), 14'h3FFF);
    provision(connection_at(500, 0), 14'h0001);
    provision(spread[1], 14'h2AAA);
    send_message(spread[1], F_SFW, 1'b0, '0);
    provision(spread[1], 14'h1555);
    wait_quiet(20_000);
    settle_map();

    all.delete();
    all = spread;
    all.push_back(same_index[0]);
    all.push_back(same_index[7]);
    final_check(all, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // backpressure: transmit ready held or random, bursts, receive stalls
  // ---------------------------------------------------------------------------------------

  task automatic test_backpressure();
    int          all[$];
    int          burst[$];
    longint      stalls_before;
    int          counts[int];
    int          held[$];
    int          single;
    longint      start;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_DELAYED;
    ack_min  = 1;
    ack_max  = 200;
    for (int k = 0; k < STREAMS; k++)
      for (int l = 0; l < LANES; l++) begin
        int c;
        c = connection_at(k * 128 + 10 + 13 * l, l);
        all.push_back(c);
        config_of[c] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
      end
    for (int l = 0; l < LANES; l++) begin
      int c;
      c = connection_at(77, l);
      burst.push_back(c);
      config_of[c] = config_data(1'b1, l[0], 1'b0, 0, 1);
    end
    held = '{connection_at(450, 4), connection_at(452, 4), connection_at(453, 4)};
    foreach (held[i])
      config_of[held[i]] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    single = connection_at(460, 2);
    config_of[single] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    begin
      int both[$];
      both = all;
      foreach (burst[i])
        both.push_back(burst[i]);
      foreach (held[i])
        both.push_back(held[i]);
      both.push_back(single);
      configure_list(both);
    end

    // DR-3: stream 2 held while the others must keep flowing
    note("stream 2 held");
    tx_mode[2]              = TX_HOLD;
    settings.hold_output[2] = 1'b1;
    settings.coalesce[2]    = 1'b1;
    for (int round = 0; round < 6; round++) begin
      toggle_far(all, round[0] == 0);
      wait_cycles(2 * SWEEP + 300);
    end
    note("stream 2 released");
    tx_mode[2]              = TX_READY;
    settings.hold_output[2] = 1'b0;
    settings.released[2]    = cyc;
    wait_quiet(40_000);
    settings.coalesce[2] = 1'b0;

    // Random ready on every stream
    note("random ready");
    for (int k = 0; k < STREAMS; k++) begin
      tx_mode[k]    = TX_RANDOM;
      tx_percent[k] = 30;
    end
    for (int round = 0; round < 4; round++) begin
      toggle_far(all, round[0] == 0);
      wait_cycles(2 * SWEEP + 300);
    end
    wait_quiet(40_000);
    for (int k = 0; k < STREAMS; k++)
      tx_mode[k] = TX_READY;

    // Receive stalls: lane 0 flooded from streams 0 and 2, lane 1 lightly from stream 1
    note("receive stalls");
    stalls_before = rx_stall_cycles[1];
    for (int i = 0; i < 48; i++) begin
      send_message(connection_at(2 * i + 1, 0), 4'(i % 16), 1'b0, '0);
      send_message(connection_at(256 + 2 * i + 1, 0), 4'(i % 16), 1'b0, '0);
    end
    for (int i = 0; i < 10; i++)
      send_message(connection_at(128 + 11 * i, 1), 4'(i % 16), 1'b0, '0);
    wait_rx_idle(20 * SWEEP);
    note($sformatf("stall cycles by stream: %0d %0d %0d %0d", rx_stall_cycles[0],
                   rx_stall_cycles[1], rx_stall_cycles[2], rx_stall_cycles[3]));
    if (rx_stall_cycles[0] == 0 && rx_stall_cycles[2] == 0)
      fail("flooding one lane never stalled a stream");
    if (rx_stall_cycles[1] != stalls_before)
      fail("stream 1 stalled though its lane had room");
    wait_quiet(40_000);

    // DR-4: a burst of changes on one index of all lanes as the last traffic
    note("burst on one index");
    foreach (burst[i])
      counts[burst[i]] = aps_count[burst[i]];
    toggle_far(burst, 1'b1);
    wait_quiet(20_000);
    foreach (burst[i])
      if (aps_count[burst[i]] != counts[burst[i]] + 1)
        fail($sformatf("connection %0d: %0d APS after the burst, expected 1", burst[i],
                       aps_count[burst[i]] - counts[burst[i]]));

    // One update waiting at the pins of a held stream. The inserter has its own clock gate, so
    // the sweep clock stops and STATUS bit 1 reads 0 while fr_tx_valid[3] stays high.
    note("one update at the pins of a held stream");
    wait_cycles(2 * SWEEP);
    expect_sweep_stopped("before the single held update");
    counts[single]          = aps_count[single];
    tx_mode[3]              = TX_HOLD;
    settings.hold_output[3] = 1'b1;
    send_message(single, F_NONE, 1'b1, far_aps(single, REQ_SF, 1'b1));
    start = cyc;
    while (!fr_tx_valid[3] && cyc - start < 2 * SWEEP)
      @(posedge clk);
    wait_cycles(3 * SWEEP);
    if (!fr_tx_valid[3] || fr_tx_last[3] || fr_tx_data[96 +: 12] != single[11:0])
      fail($sformatf("stream 3 valid %b last %b beat %h, expected the header of connection %0d",
                     fr_tx_valid[3], fr_tx_last[3], fr_tx_data[96 +: 32], single));
    expect_sweep_stopped("with one update at the pins of a held stream");
    if (!fr_tx_valid[3])
      fail("stream 3 valid fell while its ready was held low");
    if (aps_count[single] != counts[single])
      fail($sformatf("connection %0d: APS left a held stream", single));

    // Release the stream and check the message
    note("stream 3 released");
    tx_mode[3]              = TX_READY;
    settings.hold_output[3] = 1'b0;
    settings.released[3]    = cyc;
    wait_aps(single, counts[single] + 1, 64);
    wait_quiet(20_000);
    wait_cycles(2 * SWEEP);
    if (aps_count[single] != counts[single] + 1)
      fail($sformatf("connection %0d: %0d APS after the release, expected 1", single,
                     aps_count[single] - counts[single]));
    expect_outcome(single, sent(REQ_NR, 1'b1), "single held update");

    // Lane pipeline cases: three connections of one lane and stream changed while the stream
    // is held. The first update waits at the pins and the second behind it for the inserter,
    // which must keep the sweep clock running after the sweep stops. The third push meets
    // that stopped sweep and full register, and its update, made by the last write of a slot
    // pair, must wait in its word with no other work left. A second change of the first
    // connection must leave as its latest state.
    note("three connections of one lane held");
    wait_cycles(2 * SWEEP);
    expect_sweep_stopped("before the held stream");
    foreach (held[i])
      counts[held[i]] = aps_count[held[i]];
    tx_mode[3]              = TX_HOLD;
    settings.hold_output[3] = 1'b1;
    settings.coalesce[3]    = 1'b1;
    foreach (held[i]) begin
      send_message(held[i], F_NONE, 1'b1, far_aps(held[i], REQ_SF, 1'b1));
      wait_cycles(3 * SWEEP);
      if (i > 0)
        expect_sweep_clock($sformatf("with %0d updates waiting for a held stream", i + 1));
    end
    send_message(held[0], F_NONE, 1'b1, far_aps(held[0], REQ_NR, 1'b0));
    wait_cycles(3 * SWEEP);
    foreach (held[i])
      if (aps_count[held[i]] != counts[held[i]])
        fail($sformatf("connection %0d: APS left a held stream", held[i]));
    note("stream 3 released");
    tx_mode[3]              = TX_READY;
    settings.hold_output[3] = 1'b0;
    settings.released[3]    = cyc;
    wait_quiet(20_000);
    settings.coalesce[3] = 1'b0;
    wait_cycles(2 * SWEEP);
    expect_sweep_stopped("after the held updates left");
    foreach (held[i])
      if (aps_count[held[i]] - counts[held[i]] != (i == 0 ? 2 : 1))
        fail($sformatf("connection %0d: %0d APS after the release, expected %0d", held[i],
                       aps_count[held[i]] - counts[held[i]], i == 0 ? 2 : 1));
    expect_outcome(held[0], sent(REQ_NR, 1'b0), "held stream");
    expect_outcome(held[1], sent(REQ_NR, 1'b1), "held stream");
    expect_outcome(held[2], sent(REQ_NR, 1'b1), "held stream");

    all.delete();
    for (int i = 0; i < 32; i += 5)
      all.push_back(connection_at((i / 8) * 128 + 10 + 13 * (i % 8), i % 8));
    foreach (burst[i])
      all.push_back(burst[i]);
    all.push_back(connection_at(1, 0));
    foreach (held[i])
      all.push_back(held[i]);
    all.push_back(single);
    final_check(all, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // malformed: dropped and misrouted messages and the RX_DROP counters
  // ---------------------------------------------------------------------------------------

  task automatic test_malformed();
    int          good[STREAMS];
    int          all[$];
    logic [31:0] value;
    int          saturate;
    saturate = 65_540;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_IMMEDIATE;
    for (int k = 0; k < STREAMS; k++) begin
      good[k] = connection_at(k * 128 + 40, k + 2);
      all.push_back(good[k]);
      config_of[good[k]] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    end
    configure_list(all);

    // Each kind of bad input between good messages
    for (int k = 0; k < STREAMS; k++) begin
      int c;
      int other;
      c     = good[k];
      other = good[(k + 1) % STREAMS];
      send_message(c, F_SDP, 1'b0, '0);
      send_raw(k, rx_beat0(c[11:0], F_SFW, 1'b0) ^ 32'h6000_0000, 1'b0);
      send_raw(k, 32'h0, 1'b1);
      drop_bad[k]++;
      send_raw(k, rx_beat0(c[11:0], F_SFW, 1'b0) | 32'h0010_0000, 1'b0);
      send_raw(k, 32'h0, 1'b1);
      drop_bad[k]++;
      send_raw(k, rx_beat0(c[11:0], F_SFW, 1'b0), 1'b1);
      drop_bad[k]++;
      send_message(c, F_SDW, 1'b0, '0);
      send_raw(k, rx_beat0(c[11:0], F_SFW, 1'b0), 1'b0);
      send_raw(k, 32'h0, 1'b0);
      send_raw(k, rx_beat0(c[11:0], F_SFP, 1'b0), 1'b0);
      send_raw(k, 32'h0, 1'b0);
      send_raw(k, 32'h0, 1'b1);
      drop_bad[k]++;
      send_raw(k, rx_beat0(other[11:0], F_SFW, 1'b0), 1'b0);
      send_raw(k, 32'h0, 1'b1);
      drop_route[k]++;
    end
    wait_rx_idle(10_000);
    wait_quiet(20_000);
    check_drop_counters();

    // Reads leave the counters, writes clear them
    check_drop_counters();
    for (int k = 0; k < STREAMS; k++) begin
      reg_write(REG_RX_DROP_0 + 16'(4 * k), 32'h1234_5678);
      drop_bad[k]   = 0;
      drop_route[k] = 0;
    end
    check_drop_counters();

    // Good traffic after the drops
    foreach (good[k])
      send_message(good[k], F_SFW, 1'b0, '0);
    wait_quiet(20_000);

    // Saturation: single-beat drops on streams 0 and 1, misrouted messages on 2 and 3
    note("saturating the counters");
    for (int i = 0; i < saturate; i++) begin
      send_raw(0, rx_beat0(good[0][11:0], F_NONE, 1'b0), 1'b1);
      send_raw(1, rx_beat0(good[1][11:0], F_NONE, 1'b0), 1'b1);
      send_raw(2, rx_beat0(good[3][11:0], F_SFW, 1'b0), 1'b0);
      send_raw(2, 32'h0, 1'b1);
      send_raw(3, rx_beat0(good[2][11:0], F_SFW, 1'b0), 1'b0);
      send_raw(3, 32'h0, 1'b1);
    end
    drop_bad[0]   = saturate;
    drop_bad[1]   = saturate;
    drop_route[2] = saturate;
    drop_route[3] = saturate;
    wait_rx_idle(4 * saturate);
    final_check(all, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // ring: registers, per-connection operations, errors, forwarding
  // ---------------------------------------------------------------------------------------

  // Reads posted one after another until the block is ready; each must be not ready or done
  // by its place relative to the ready edge
  task automatic reads_through_init_i(input longint limit);
    longint start;
    int     not_ready;
    int     done_after;
    start      = cyc;
    not_ready  = 0;
    done_after = 0;
    while (cyc - start < limit) begin
      int          id;
      logic [63:0] f;
      bit          got;
      ring_post(RING_READ, 8'd0, REG_ID, 32'hDEAD_BEEF, 1'b0, 0, id);
      ring_wait(id, f, got);
      if (!got) begin
        fail("ring read lost while the core starts");
        continue;
      end
      if (frame_status(f) == RING_NOT_READY) begin
        not_ready++;
        if (core_up && frame_sent_cycle[id] - 60 > core_up_cycle)
          fail($sformatf("read answered not ready %0d cycles after the block became ready",
                         frame_sent_cycle[id] - core_up_cycle));
      end else if (frame_status(f) == RING_DONE) begin
        if (!core_up || frame_done_cycle[id] < core_up_cycle)
          fail("read served before the initial sweep ended");
        if (frame_data(f) != ID_VALUE)
          fail($sformatf("ID read %h", frame_data(f)));
        done_after++;
        if (done_after > 2)
          break;
      end else begin
        fail($sformatf("read ended with status %0d while the core starts", frame_status(f)));
      end
    end
    if (not_ready == 0)
      fail("no read saw the core not ready");
    note($sformatf("%0d reads not ready while the core started", not_ready));
  endtask

  task automatic test_ring();
    logic [1:0]  status;
    logic [31:0] value;
    int          c;
    int          c2;
    int          id;
    int          id2;
    logic [63:0] f;
    bit          got;
    logic [63:0] word;
    int          conns[$];

    // Reset, with reads through the reset and the initial sweep
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    new_trackers();
    reset_fabric_model();
    reset_expectations();
    rd_mode = READ_SEQ;
    #(200);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(30);
    for (int i = 0; i < 3; i++) begin
      reg_access(RING_READ, REG_ID, '0, status, value);
      if (status != RING_NOT_READY)
        fail($sformatf("read with the core in reset ended with status %0d", status));
    end
    fork
      begin
        wait_cycles(40);
        @(negedge clk);
        rst_n             = 1'b1;
        rst_release_cycle = cyc;
      end
    join_none
    reads_through_init(3000);
    wait_core_up(100);
    ack_mode = ACK_IMMEDIATE;

    // Every register at its reset value
    note("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD");
    reg_expect(REG_WHEEL, 32'h0, "WHEEL");
    for (int k = 0; k < STREAMS; k++)
      reg_expect(REG_RX_DROP_0 + 16'(4 * k), 32'h0, "RX_DROP");
    reg_expect(REG_CONN_SELECT, 32'h0, "CONN_SELECT");
    reg_expect(REG_CONN_DATA_LO, 32'h0, "CONN_DATA_LO");
    reg_expect(REG_CONN_DATA_HI, 32'h0, "CONN_DATA_HI");
    reg_expect(REG_CONN_COMMAND, 32'h0, "CONN_COMMAND");

    // Read-write registers keep only their bits
    note("read-write registers");
    reg_write(REG_TICK_PERIOD, 32'hFF12_3456);
    reg_expect(REG_TICK_PERIOD, 32'h0012_3456, "TICK_PERIOD");
    reg_write(REG_TICK_PERIOD, 32'd10);
    reg_expect(REG_TICK_PERIOD, 32'd10, "TICK_PERIOD below 64");
    begin
      logic [31:0] w0;
      logic [31:0] w1;
      longint      t0;
      reg_read(REG_WHEEL, w0);
      t0 = cyc;
      wait_cycles(64 * 100);
      reg_read(REG_WHEEL, w1);
      if (w1[12:0] - w0[12:0] < 95 || w1[12:0] - w0[12:0] > 105)
        fail($sformatf("%0d ticks in %0d cycles with TICK_PERIOD 10, expected 64 cycles a tick",
                       w1[12:0] - w0[12:0], cyc - t0));
    end
    reg_write(REG_TICK_PERIOD, TICK_PERIOD_RESET);
    reg_write(REG_CONN_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_CONN_SELECT, 32'h0000_0FFF, "CONN_SELECT");
    reg_write(REG_CONN_DATA_LO, 32'hA5A5_5A5A);
    reg_expect(REG_CONN_DATA_LO, 32'hA5A5_5A5A, "CONN_DATA_LO");
    reg_write(REG_CONN_DATA_HI, 32'h0123_4567);
    reg_expect(REG_CONN_DATA_HI, 32'h0123_4567, "CONN_DATA_HI");

    // Writes to read-only registers change nothing
    note("read-only registers");
    for (int i = 0; i < 3; i++) begin
      logic [15:0] a;
      a = (i == 0) ? REG_ID : (i == 1) ? REG_STATUS : REG_WHEEL;
      reg_access(RING_WRITE, a, 32'hFFFF_FFFF, status, value);
      if (status != RING_DONE && status != RING_ERROR)
        fail($sformatf("write to read-only %h ended with status %0d", a, status));
    end
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_read(REG_WHEEL, value);
    if (value[28:16] != 0)
      fail($sformatf("WHEEL %h after a write", value));

    // Undefined addresses
    note("undefined addresses");
    for (int i = 0; i < 7; i++) begin
      logic [15:0] a;
      case (i)
        0: a = 16'h0030;
        1: a = 16'h0034;
        2: a = 16'h0002;
        3: a = 16'h0101;
        4: a = 16'h1000;
        5: a = 16'h8000;
        default: a = 16'hFFFC;
      endcase
      reg_access(RING_READ, a, 32'h1111_2222, status, value);
      if (status != RING_ERROR)
        fail($sformatf("read of undefined %h ended with status %0d", a, status));
      reg_access(RING_WRITE, a, 32'h0, status, value);
      if (status != RING_ERROR)
        fail($sformatf("write of undefined %h ended with status %0d", a, status));
    end
    reg_expect(REG_CONN_SELECT, 32'h0000_0FFF, "CONN_SELECT after errors");
    reg_expect(REG_CONN_DATA_LO, 32'hA5A5_5A5A, "CONN_DATA_LO after errors");
    reg_expect(REG_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD after errors");

    // Frames for other hops, and frames this hop must not serve
    note("forwarding");
    for (int i = 0; i < 48; i++) begin
      logic [63:0] raw;
      logic [7:0]  hop;
      logic [1:0]  st;
      logic [1:0]  op;
      hop = 8'(1 + rnd(255));
      st  = RING_NOT_SERVED;
      op  = 2'(rnd(4));
      if (i % 4 == 1) begin
        hop = 8'd0;
        st  = 2'(1 + rnd(3));
      end
      if (i % 4 == 2) begin
        hop = 8'd0;
        op  = rnd(2) ? 2'd0 : 2'd3;
      end
      raw = {st, 4'd0, op, hop, REG_TICK_PERIOD, 32'(rnd(32'hFFFF_FFFF))};
      ring_post_raw(raw, 1 + rnd(4), id);
    end
    wait_ring_idle();
    wait_cycles(40 * 5);
    reg_expect(REG_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD after foreign frames");

    // Per-connection operations 1 to 4
    note("per-connection operations");
    ack_mode = ACK_IMMEDIATE;
    c = connection_at(100, 3);
    configure(c, 1'b1, 1'b1, 1'b1, 0, 1);
    status_check(c);
    operator_command(c, CMD_FS);
    conn_op(c, OP_OPERATOR, 32'd5, word);
    status_check(c);
    operator_command(c, CMD_CLEAR);
    provision(c, 14'h0ABC);
    status_check(c);

    // Undefined operations leave CONN_COMMAND as it was
    note("undefined operations");
    reg_read(REG_CONN_COMMAND, value);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] op;
      logic [31:0] after;
      op = (i == 0) ? 0 : 4 + i;
      reg_access(RING_WRITE, REG_CONN_COMMAND, op, status, after);
      if (status != RING_ERROR)
        fail($sformatf("CONN_COMMAND write of op %0d ended with status %0d", op, status));
      reg_expect(REG_CONN_COMMAND, value, "CONN_COMMAND after an undefined op");
    end

    // A command while another is busy is refused
    note("command while busy");
    c2 = connection_at(357, 2);
    ring_post(RING_WRITE, 8'd0, REG_CONN_SELECT, c2, 1'b0, 0, id);
    ring_wait(id, f, got);
    reg_select = c2;
    reg_write(REG_CONN_DATA_LO, config_data(1'b1, 1'b0, 1'b1, 0, 1));
    ring_post(RING_WRITE, 8'd0, REG_CONN_COMMAND, {29'd0, OP_CONFIG}, 1'b1, c2, id);
    ring_post(RING_WRITE, 8'd0, REG_CONN_COMMAND, {29'd0, OP_OPERATOR}, 1'b0, 0, id2);
    ring_wait(id, f, got);
    if (!got || frame_status(f) != RING_DONE)
      fail("first command refused");
    ring_wait(id2, f, got);
    if (!got || frame_status(f) != RING_ERROR)
      fail($sformatf("command while busy ended with status %0d, expected error",
                     got ? frame_status(f) : 0));
    begin
      int polls;
      polls = 0;
      forever begin
        reg_read(REG_CONN_COMMAND, value);
        polls++;
        if (value[31] || polls > 40)
          break;
      end
      if (value != {1'b1, 28'd0, OP_CONFIG})
        fail($sformatf("CONN_COMMAND %h after the refused command, expected done with op 1",
                       value));
      trk[c2].see_done(1'b0, '0, cyc);
    end

    // Core reset alone: the ring forwards and answers not ready
    note("core reset under ring traffic");
    fork
      begin
        wait_cycles(25);
        rst_n = 1'b0;
        new_trackers();
        reset_fabric_model();
        reset_expectations();
        wait_cycles(RESET_CYCLES);
        @(negedge clk);
        rst_n             = 1'b1;
        rst_release_cycle = cyc;
      end
    join_none
    reads_through_init(3000);
    wait_core_up(100);
    reg_expect(REG_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD after core reset");
    reg_expect(REG_CONN_SELECT, 32'h0, "CONN_SELECT after core reset");
    reg_expect(REG_CONN_DATA_LO, 32'h0, "CONN_DATA_LO after core reset");
    reg_expect(REG_CONN_COMMAND, 32'h0, "CONN_COMMAND after core reset");

    conns.push_back(c);
    conns.push_back(c2);
    final_check(conns, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // resets: each alone in traffic, together, at minimum length, across ring transfers
  // ---------------------------------------------------------------------------------------

  bit background_on = 1'b0;
  int background[$];

  bit background_running = 1'b0;

  task automatic background_traffic();
    int n;
    n = 0;
    background_running = 1'b1;
    while (background_on) begin
      int c;
      c = background[n % background.size()];
      if (core_up && rx_queue[stream_of(c)].size() < 4)
        send_message(c, pattern_flags(c, n / background.size()), 1'b0, '0);
      n++;
      wait_cycles(200);
    end
    background_running = 1'b0;
  endtask

  task automatic start_background();
    while (background_running)
      @(posedge clk);
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  // Core reset for the given time; valid is kept on every stream so that the first ready
  // cycle must take a beat
  task automatic core_reset(input realtime length, input bit check_first);
    int      waiting[STREAMS];
    realtime phase;
    background_on = 1'b0;

    // Keep the edge off clk's edges, where the bench would sample in the same time step
    phase = $realtime - $floor($realtime / clk_half) * clk_half;
    if (phase < 0.05 || phase > clk_half - 0.05)
      #(0.5);
    rst_n = 1'b0;
    #(0.1);
    new_trackers();
    reset_fabric_model();
    reset_expectations();
    for (int k = 0; k < STREAMS; k++) begin
      rx_queue[k].delete();
      rx_urgent[k].delete();
      rx_shown[k] = 1'b0;
      rx_mid[k]   = 1'b0;
      waiting[k]  = connection_at(k * 128 + 5, k);
      if (check_first)
        send_message(waiting[k], F_SDP, 1'b0, '0);
    end
    rx_first_take = -1;
    #(length);
    rst_n             = 1'b1;
    rst_release_cycle = cyc;
    wait_core_up(2000);
    if (check_first && rx_first_take != core_up_cycle)
      fail($sformatf("first beat taken in cycle %0d, ready rose in cycle %0d", rx_first_take,
                     core_up_cycle));
  endtask

  // Everything at its reset state after a core reset
  task automatic check_after_core_reset_i(input int conns[$]);
    reg_expect_i(REG_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD after core reset");
    reg_expect_i(REG_CONN_SELECT, 32'h0, "CONN_SELECT after core reset");
    reg_expect_i(REG_CONN_DATA_LO, 32'h0, "CONN_DATA_LO after core reset");
    reg_expect_i(REG_CONN_DATA_HI, 32'h0, "CONN_DATA_HI after core reset");
    reg_expect_i(REG_CONN_COMMAND, 32'h0, "CONN_COMMAND after core reset");
    reg_expect_i(REG_WHEEL, 32'h0, "WHEEL after core reset");
    check_drop_counters_i();
    settle_map_i();
    status_sweep_i(conns);
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #(7.0);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b1;
  endtask

  // Register contents the bench expects, by address
  function automatic logic [31:0] register_mask(logic [15:0] address);
    case (address)
      REG_TICK_PERIOD: return 32'h00FF_FFFF;
      REG_CONN_SELECT: return 32'h0000_0FFF;
      default:         return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] expected_register(logic [15:0] address);
    case (address)
      REG_TICK_PERIOD:  return reg_tick;
      REG_CONN_SELECT:  return reg_select;
      REG_CONN_DATA_LO: return reg_data_lo;
      REG_CONN_DATA_HI: return reg_data_hi;
      REG_CONN_COMMAND: return reg_command;
      default:          return '0;
    endcase
  endfunction

  function automatic void set_expected_register(logic [15:0] address, logic [31:0] value);
    case (address)
      REG_TICK_PERIOD:  reg_tick    = value;
      REG_CONN_SELECT:  reg_select  = value;
      REG_CONN_DATA_LO: reg_data_lo = value;
      REG_CONN_DATA_HI: reg_data_hi = value;
      default: ;
    endcase
  endfunction

  // Read every register in one burst of frames. Each must hold what the bench expects,
  // except target, whose value is returned for the caller to judge.
  task automatic read_all_registers(input logic [15:0] target, output logic [31:0] target_value);
    int          ids[12];
    logic [15:0] addresses[12];
    logic [63:0] f;
    bit          got;
    for (int i = 0; i < 12; i++) begin
      addresses[i] = 16'(4 * i);
      ring_post(RING_READ, 8'd0, addresses[i], '0, 1'b0, 0, ids[i]);
    end
    target_value = '0;
    for (int i = 0; i < 12; i++) begin
      logic [31:0] value;
      logic [31:0] expected;
      int          k;
      ring_wait(ids[i], f, got);
      if (!got || frame_status(f) != RING_DONE) begin
        fail($sformatf("read of register %h lost or refused", addresses[i]));
        continue;
      end
      value = frame_data(f);
      if (addresses[i] == target) begin
        target_value = value;
        continue;
      end
      k = (addresses[i] - REG_RX_DROP_0) / 4;
      case (addresses[i])
        REG_ID: expected = ID_VALUE;
        REG_STATUS: begin
          value    = value & 32'h1;
          expected = 32'h1;
        end
        REG_WHEEL: expected = value;
        REG_RX_DROP_0, REG_RX_DROP_0 + 16'd4, REG_RX_DROP_0 + 16'd8, REG_RX_DROP_0 + 16'd12:
          expected = {16'(drop_route[k]), 16'(drop_bad[k])};
        default: expected = expected_register(addresses[i]);
      endcase
      if (value != expected)
        fail($sformatf("register %h read %h after a ring reset, expected %h", addresses[i], value,
                       expected));
    end
  endtask

  // Enable a connection through the ring and time its APS from the command frame. The
  // connection must send its current APS at the visit that applies the command.
  task automatic enable_at_once(input int c, input string what);
    int          id;
    logic [63:0] f;
    bit          got;
    int          count;
    logic [31:0] value;
    count = aps_count[c];
    reg_write(REG_CONN_SELECT, c);
    reg_write(REG_CONN_DATA_LO, config_of[c]);
    ring_post(RING_WRITE, 8'd0, REG_CONN_COMMAND, {29'd0, OP_CONFIG}, 1'b1, c, id);
    ring_wait(id, f, got);
    if (!got || frame_status(f) != RING_DONE) begin
      fail($sformatf("%s: command frame ended with status %0d", what, got ? frame_status(f) : 0));
      return;
    end
    while (aps_count[c] == count && cyc < frame_sent_cycle[id] + 4 * SWEEP)
      @(posedge clk);
    if (aps_count[c] == count)
      fail($sformatf("%s: connection %0d sent no APS", what, c));
    else if (aps_cycle[c] > frame_sent_cycle[id] + 200)
      fail($sformatf("%s: connection %0d sent its APS %0d cycles after the command, limit 200",
                     what, c, aps_cycle[c] - frame_sent_cycle[id]));
    else
      note($sformatf("%s: APS %0d cycles after the command", what,
                     aps_cycle[c] - frame_sent_cycle[id]));
    is_enabled[c] = 1'b1;

    // Wait for done, so that the next command is not refused as busy
    value = '0;
    for (int polls = 0; polls < 40 && !value[31]; polls++)
      reg_read(REG_CONN_COMMAND, value);
    reg_command = value;
    if (!value[31])
      fail($sformatf("%s: command never completed", what));
    else
      trk[c].see_done(1'b0, '0, cyc);
  endtask

  task automatic test_resets();
    int          conns[$];
    logic [31:0] value;
    logic [1:0]  status;
    int          id;
    logic [63:0] f;
    bit          got;
    bring_up();

    // Test mode takes rst_n past the synchroniser, so the block is ready two cycles sooner
    note("core reset in test mode");
    begin
      longint functional;
      functional = ready_delay;
      scan_mode  = 1'b1;
      core_reset(80.0, 1'b0);
      scan_mode = 1'b0;
      if (ready_delay != functional - 2)
        fail($sformatf("ready %0d cycles after a reset in test mode, %0d in operation",
                       ready_delay, functional));
    end

    rd_mode  = READ_SEQ;
    ack_mode = ACK_DELAYED;
    ack_min  = 1;
    ack_max  = 60;
    for (int i = 0; i < 8; i++) begin
      int c;
      c = connection_at(17 + 63 * i, i);
      conns.push_back(c);
      config_of[c] = config_data(1'b1, i[0], 1'b0, 0, 1);
    end
    configure_list(conns);
    reg_write(REG_TICK_PERIOD, 32'd5000);
    reg_write(REG_CONN_DATA_HI, 32'hCAFE_0001);
    background = conns;
    start_background();
    wait_cycles(3 * SWEEP);

    // Ring reset alone in traffic; registers keep their values
    note("ring reset alone");
    fork
      repeat (6) begin
        int i;
        ring_post(RING_READ, 8'd0, REG_STATUS, '0, 1'b0, 0, i);
      end
    join_none
    wait_cycles(30);
    ring_reset_pulse(4 + rnd(4));
    wait_ring_idle();
    wait_cycles(40 * 5);
    reg_expect(REG_TICK_PERIOD, 32'd5000, "TICK_PERIOD after ring reset");
    reg_expect(REG_CONN_DATA_HI, 32'hCAFE_0001, "CONN_DATA_HI after ring reset");

    // An access in the first ring cycle after the ring reset ends
    note("access right after a ring reset");
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      ring_hold = 1'b1;
      @(posedge ring_clk);
      #(5.0);
      ring_rst_n = 1'b0;
      ring_post(RING_READ, 8'd0, REG_CONN_DATA_HI, '0, 1'b0, 0, id);
      repeat (4) @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;

      // Release the frame so that its byte 0 is sampled by the chosen edge after the release
      repeat (edge_count - 1) @(posedge ring_clk);
      #(1.0);
      ring_hold = 1'b0;
      ring_wait(id, f, got);
      wait_cycles(20 * 5);
      if (frame_out_count[id] != 0 && frame_out_count[id] != 8)
        fail($sformatf("frame at edge %0d after a ring reset left with %0d of 8 bytes",
                       edge_count, frame_out_count[id]));
      if (got && frame_status(f) == RING_DONE && frame_data(f) != 32'hCAFE_0001)
        fail($sformatf("read at edge %0d after a ring reset returned %h", edge_count,
                       frame_data(f)));
      note($sformatf("frame at edge %0d after the ring reset %s", edge_count,
                     got ? $sformatf("left with status %0d", frame_status(f)) : "dropped whole"));

      // The synchroniser holds the node in reset through edge 2. A byte at edge 3 may belong
      // to a frame cut by the reset, which the node can tell only after one idle cycle, so a
      // frame starting there is lost and the first one it can take starts at edge 4.
      if (edge_count <= 3 && got)
        fail($sformatf("frame with byte 0 at edge %0d after the ring reset was forwarded",
                       edge_count));
      if (edge_count == 4 && (!got || frame_status(f) != RING_DONE))
        fail("frame with byte 0 at edge 4 after the ring reset, after an idle cycle, not served");
      reg_expect(REG_CONN_DATA_HI, 32'hCAFE_0001, "read after a ring reset");
    end

    // Ring reset in each cycle of a write's transfer to the core
    note("ring reset across a transfer");
    begin
      logic [15:0] targets[4];
      targets = '{REG_CONN_DATA_HI, REG_CONN_DATA_LO, REG_CONN_SELECT, REG_TICK_PERIOD};
      for (int o = 0; o < 28; o++) begin
        logic [15:0] target;
        logic [31:0] old_value;
        logic [31:0] new_value;
        target    = targets[o % 4];
        old_value = expected_register(target);

        // Every bit of the new value differs from the old one, so a mix of the two shows
        new_value = ~old_value & register_mask(target);
        ring_post(RING_WRITE, 8'd0, target, new_value, 1'b0, 0, id);
        while (!frame_start.exists(id))
          @(posedge ring_clk);
        while (rcyc < frame_start[id] + o)
          @(posedge ring_clk);
        #(11.0);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #(2.0);
        ring_rst_n = 1'b1;
        wait_cycles(20 * 5);
        read_all_registers(target, value);
        if (value != old_value && value != new_value)
          fail($sformatf("ring reset at offset %0d left register %h at %h, neither %h nor %h", o,
                         target, value, old_value, new_value));
        if (o >= 8 + RING_DELAY && value != new_value)
          fail($sformatf("ring reset at offset %0d, after the frame left, lost the write", o));
        set_expected_register(target, value);
      end
    end

    // Core reset alone in traffic, then a connection enabled again
    note("core reset alone");
    wait_cycles(rnd(3000));
    core_reset(80.0 + rnd(40), 1'b1);
    check_after_core_reset(conns);
    begin
      int count;
      count = aps_count[conns[0]];
      configure(conns[0], 1'b1, 1'b1, 1'b1, 0, 1);
      wait_quiet(10_000);
      if (aps_count[conns[0]] != count + 1 || aps_last[conns[0]][31:28] != REQ_NR)
        fail($sformatf("connection %0d enabled again after a core reset sent %0d APS, last %s",
                       conns[0], aps_count[conns[0]] - count, aps_text(aps_last[conns[0]])));
    end

    // Core reset in each cycle of a write's transfer; the ring keeps forwarding. Resets that
    // begin before the node can hand the access over must leave status not ready, and the
    // long ones outlast the node's wait for the core's answer.
    note("core reset across a transfer");
    for (int o = 0; o < 32; o++) begin
      int      offset;
      realtime length;
      offset = (o < 28) ? o : o - 20;
      length = (o < 28) ? 80.0 : 480.0;
      ring_post(RING_WRITE, 8'd0, REG_CONN_DATA_HI, 32'h7700_0000 | o, 1'b0, 0, id);
      while (!frame_start.exists(id))
        @(posedge ring_clk);
      while (rcyc < frame_start[id] + offset)
        @(posedge ring_clk);
      #(9.0);
      core_reset(length, 1'b0);
      ring_wait(id, f, got);
      if (!got)
        fail($sformatf("frame lost on a core reset at offset %0d", offset));
      else if (frame_status(f) != RING_DONE && frame_status(f) != RING_NOT_READY)
        fail($sformatf("frame across a core reset ended with status %0d", frame_status(f)));
      else if (offset <= 8 && frame_status(f) != RING_NOT_READY)
        fail($sformatf("core reset at offset %0d, before the frame was whole, left status %0d",
                       offset, frame_status(f)));
      reg_expect(REG_CONN_DATA_HI, 32'h0, "CONN_DATA_HI after a core reset");
    end

    // The reset clears the sweep position, so the first sweep after it starts at index 0 and
    // a command for index 2 is applied within a few slot pairs
    note("first visit after a core reset");
    begin
      int c;
      int count;
      c = connection_at(2, 5);
      config_of[c] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
      enable_at_once(c, "first command after a core reset");

      // R2-2: a connection that failed over, then a core reset, then enabled again
      note("failed-over connection enabled again after a core reset");
      send_message(c, F_SFW, 1'b0, '0);
      wait_quiet(10_000);
      if (aps_last[c][31:28] != REQ_SF)
        fail($sformatf("connection %0d did not fail over: last APS %s", c, aps_text(aps_last[c])));
      count = aps_count[c];
      core_reset(80.0, 1'b0);
      enable_at_once(c, "enable after a core reset");
      wait_quiet(10_000);
      if (aps_count[c] != count + 1 || aps_last[c][31:28] != REQ_NR)
        fail($sformatf("connection %0d sent %0d APS after it was enabled again, last %s", c,
                       aps_count[c] - count, aps_text(aps_last[c])));
    end

    // Both resets together at the minimum length, from random traffic states
    note("both resets at minimum length");
    background = conns;
    for (int round = 0; round < 3; round++) begin
      configure_list(conns);
      start_background();
      wait_cycles(500 + rnd(4000));
      fork
        ring_reset_pulse(4);
      join_none
      #(rnd(7) * 1.0);
      core_reset(80.0, 1'b1);
      wait_cycles(100);
      check_after_core_reset(conns);
      reg_write(REG_CONN_DATA_HI, 32'hCAFE_0002);
      reg_expect(REG_CONN_DATA_HI, 32'hCAFE_0002, "write after both resets");
    end

    background_on = 1'b0;
    wait_cycles(400);
    configure(conns[3], 1'b1, 1'b1, 1'b0, 0, 1);
    final_check(conns, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // manual: manual switch to working, pre-emption of manual switches, opposite manual
  // switches and exercise against a far end that answers through the ports
  // ---------------------------------------------------------------------------------------

  // Block-side defect flags, kept for the far end's messages
  function automatic void near_defect(int c, logic [3:0] flags);
    near_flags[c] = flags;
    send_message(c, flags, 1'b0, '0);
  endfunction

  task automatic attach_far(input int c, input int version, input bit muted = 1'b0);
    far_on[c]      = 1'b1;
    far_release[c] = version;
    far_state[c]   = '0;
    far_history[c] = {};
    far_delay[c]   = 0;
    far_mute[c]    = muted;
    far_deaf[c]    = 1'b0;
    near_flags[c]  = F_NONE;
    far_command(c, OP_CONFIG, config_of[c]);
  endtask

  // Far end's APS sent again, as its framer repeats it. The block takes it as new, so a
  // protocol failure or a missing far-end request at the block is cleared.
  function automatic void far_repeat(int c);
    if (far_state[c].enable)
      send_message(c, near_flags[c], 1'b1, tx_aps(far_state[c]));
  endfunction

  // Defect levels at the far end
  function automatic void far_defect(int c, logic [3:0] flags);
    command_t cmd;
    event_t   e;
    state_t   n;
    visit_t   v;
    cmd     = '0;
    e       = '0;
    e.valid = 1'b1;
    e.level = flags;
    e.seen  = flags;
    evaluate_release(far_state[c], e, cmd, 1'b0, 1'b0, 1'b0, far_release[c], n, v);
    far_state[c] = n;
    if (v.send_aps) begin
      far_history[c].push_back({v.aps[31:28], v.aps[16]});
      if (!far_mute[c])
        send_message(c, near_flags[c], 1'b1, v.aps);
    end
    far_check(c);
  endfunction

  // Wait-to-restore expiry at the far end, whose timers the bench runs by hand
  function automatic void far_expire(int c);
    state_t n;
    visit_t v;
    if (far_state[c].timer_kind != TIMER_WTR) begin
      fail($sformatf("connection %0d: far end has no wait-to-restore timer to expire", c));
      return;
    end
    evaluate_release(far_state[c], '0, '0, 1'b1, 1'b0, 1'b0, far_release[c], n, v);
    if (hold_on.exists(c) && hold_on[c] && hold_revert[c] && hold_value[c] && !n.selector) begin
      hold_value[c] = 1'b0;
      note($sformatf("%s: connection %0d returns to working as the far end's wait-to-restore expires",
                     hold_name[c], c));
    end
    far_visit(c, 1'b0, '0, '0, 1'b1);
  endfunction

  // A tick boundary counted at the far end, whose failure mark the bench confirms by hand
  function automatic void far_tick(int c);
    far_visit(c, 1'b0, '0, '0, 1'b0, 1'b1);
  endfunction

  // Links between the ends; a restored link carries the last APS again
  function automatic void far_link(int c, bit to_block, bit from_block);
    bit was_mute;
    bit was_deaf;
    was_mute     = far_mute[c];
    was_deaf     = far_deaf[c];
    far_mute[c]  = !to_block;
    far_deaf[c]  = !from_block;
    if (was_mute && to_block)
      far_repeat(c);
    if (was_deaf && from_block && aps_count[c] != 0)
      far_visit(c, 1'b1, aps_last[c], '0);
  endfunction

  // Hold both ends' selectors from now on
  function automatic void hold(int c, string name, logic value, bit revert);
    hold_on[c]     = 1'b1;
    hold_block[c]  = 1'b1;
    hold_far[c]    = 1'b1;
    hold_name[c]   = name;
    hold_value[c]  = value;
    hold_revert[c] = revert;
    far_check(c);
    if (aps_count[c] != 0 && aps_last[c][16] != value)
      fail($sformatf("%s: connection %0d last sent %s, held at %0d", name, c,
                     aps_text(aps_last[c]), value));
  endfunction

  function automatic void release_hold(int c);
    hold_on[c] = 1'b0;
  endfunction

  // Judge the block's APS against the hold or leave them out, the far end staying held
  function automatic void hold_at_block(int c, bit on);
    hold_block[c] = on;
    if (on && aps_count[c] != 0 && aps_last[c][16] != hold_value[c])
      fail($sformatf("%s: connection %0d last sent %s, held at %0d", hold_name[c], c,
                     aps_text(aps_last[c]), hold_value[c]));
  endfunction

  // The same for the far end's visits, the block staying held
  function automatic void hold_at_far(int c, bit on);
    hold_far[c] = on;
    far_check(c);
  endfunction

  task automatic expect_command(input int c, input logic [2:0] command, input string what);
    logic [63:0] word;
    conn_op(c, OP_STATUS, '0, word);
    if (word[49:47] != command)
      fail($sformatf("%s: connection %0d command field %0d, expected %0d", what, c, word[49:47],
                     command));
  endtask

  // Both ends select and bridge the same entity
  function automatic void expect_pair(int c, logic selector, string what);
    logic [1:0] entry;
    entry = last_word[c / 8][16 * (c % 8) +: 2];
    if (entry[0] != selector || far_state[c].selector != selector)
      fail($sformatf("%s: connection %0d selects %0d here and %0d at the far end, expected %0d",
                     what, c, entry[0], far_state[c].selector, selector));
    if (config_of[c][1] && (entry[1] != selector || far_state[c].bridge != selector))
      fail($sformatf("%s: connection %0d bridges %0d here and %0d at the far end, expected %0d",
                     what, c, entry[1], far_state[c].bridge, selector));
  endfunction

  task automatic test_manual();
    int          mc[string];
    int          conns[$];
    string       names[$];
    string       opposite[$];
    int          round_cycles;
    logic [4:0]  history[string][$];
    logic [1:0]  before_exercise[string];
    round_cycles = 6000;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_DELAYED;
    ack_min  = 1;
    ack_max  = 200;

    // Pre-emption: command at the block (p_) or at the far end (pf_)
    names = '{"p_rev_msp", "p_rev_msw", "p_nrev_msp", "p_nrev_msw", "pf_rev_msp", "pf_rev_msw",
              "pf_nrev_msp", "pf_nrev_msw", "p_disabled", "p_commands", "p_same_defect",
              "p_same_far",
              // Opposite manual switches: block MS-W against a Release 1.1 (rel) or changed
              // (new) far MS-P, block MS-P against a far MS-W, and MS-W on both ends
              "o_rel_near_first", "o_rel_far_first", "o_rel_one", "o_new_near_first",
              "o_new_far_first", "o_new_one", "o_msp_near_first", "o_msp_far_first",
              "o_msp_one", "o_msw_both",
              // Exercise in a non-revertive pair in DNR, at the leading (block) or following
              // (far) end, and in revertive operation
              "x_lead", "x_lead_1p1", "x_follow", "x_follow_1p1", "x_rev", "x_rev_far"};
    foreach (names[i]) begin
      string name;
      bit    revertive;
      name = names[i];
      mc[name] = connection_at(60 + 9 * i, i % LANES);
      conns.push_back(mc[name]);
      revertive = name.substr(0, 1) == "o_" || name == "x_rev" || name == "x_rev_far" ||
                  (name.len() > 6 && name.substr(0, 5) == "p_rev_") ||
                  (name.len() > 7 && name.substr(0, 6) == "pf_rev_");
      config_of[mc[name]] = config_data(1'b1, name.substr(name.len() - 4, name.len() - 1) != "_1p1",
                                        revertive, 0, 1);
    end
    foreach (names[i]) begin
      string name;
      name = names[i];
      if (name.substr(0, 2) == "pf_" || name.substr(0, 1) == "o_" || name.substr(0, 1) == "x_")
        attach_far(mc[name], name.substr(0, 5) == "o_rel_" ? RELEASE_1_1 : RELEASE_2_0);
      aps_history[mc[name]] = {};
    end
    configure_list(conns);

    // Repeat each far end's first APS, which reached a block end still disabled and of the
    // other architecture and so marked it with a type mismatch
    foreach (names[i])
      if (far_on.exists(mc[names[i]]))
        far_repeat(mc[names[i]]);
    set_tick(64);
    opposite = '{"o_rel_near_first", "o_rel_far_first", "o_rel_one", "o_new_near_first",
                 "o_new_far_first", "o_new_one", "o_msp_near_first", "o_msp_far_first",
                 "o_msp_one"};

    // Round 1: manual switches stored, the exercise pairs fail over
    note("round 1: manual switches stored");
    operator_command(mc["p_rev_msp"], CMD_MS);
    operator_command(mc["p_rev_msw"], CMD_MSW);
    operator_command(mc["p_nrev_msp"], CMD_MS);
    operator_command(mc["p_nrev_msw"], CMD_MSW);
    far_command(mc["pf_rev_msp"], OP_OPERATOR, CMD_MS);
    far_command(mc["pf_rev_msw"], OP_OPERATOR, CMD_MSW);
    far_command(mc["pf_nrev_msp"], OP_OPERATOR, CMD_MS);
    far_command(mc["pf_nrev_msw"], OP_OPERATOR, CMD_MSW);
    operator_command(mc["p_disabled"], CMD_MSW);
    operator_command(mc["p_commands"], CMD_FS);
    operator_command(mc["o_rel_near_first"], CMD_MSW);
    operator_command(mc["o_new_near_first"], CMD_MSW);
    operator_command(mc["o_msp_near_first"], CMD_MS);
    far_command(mc["o_rel_far_first"], OP_OPERATOR, CMD_MS);
    far_command(mc["o_new_far_first"], OP_OPERATOR, CMD_MS);
    far_command(mc["o_msp_far_first"], OP_OPERATOR, CMD_MSW);
    operator_command(mc["o_msw_both"], CMD_MSW);
    far_command(mc["o_msw_both"], OP_OPERATOR, CMD_MSW);

    // Aim both commands at one visit: the far end's APS goes first and the ring command
    // follows within its sweep
    far_command(mc["o_rel_one"], OP_OPERATOR, CMD_MS);
    operator_command(mc["o_rel_one"], CMD_MSW);
    far_command(mc["o_new_one"], OP_OPERATOR, CMD_MS);
    operator_command(mc["o_new_one"], CMD_MSW);
    far_command(mc["o_msp_one"], OP_OPERATOR, CMD_MSW);
    operator_command(mc["o_msp_one"], CMD_MS);
    foreach (names[i])
      if (names[i].substr(0, 1) == "x_" && names[i].substr(0, 4) != "x_rev")
        near_defect(mc[names[i]], F_SFW);
    wait_cycles(round_cycles);

    // Round 2: the other command of each opposite pair, defects rise
    note("round 2: defects rise, opposite commands");
    far_command(mc["o_rel_near_first"], OP_OPERATOR, CMD_MS);
    far_command(mc["o_new_near_first"], OP_OPERATOR, CMD_MS);
    far_command(mc["o_msp_near_first"], OP_OPERATOR, CMD_MSW);
    operator_command(mc["o_rel_far_first"], CMD_MSW);
    operator_command(mc["o_new_far_first"], CMD_MSW);
    operator_command(mc["o_msp_far_first"], CMD_MS);
    near_defect(mc["p_rev_msp"], F_SFW);
    near_defect(mc["p_rev_msw"], F_SDW);
    near_defect(mc["p_nrev_msp"], F_SDW);
    near_defect(mc["p_nrev_msw"], F_SFW);
    near_defect(mc["pf_rev_msp"], F_SFW);
    near_defect(mc["pf_rev_msw"], F_SDW);
    near_defect(mc["pf_nrev_msp"], F_SDW);
    near_defect(mc["pf_nrev_msw"], F_SFW);
    configure(mc["p_disabled"], 1'b0, 1'b1, 1'b0, 0, 1);
    near_defect(mc["p_disabled"], F_SFW);
    operator_command(mc["p_commands"], CMD_MSW);
    foreach (names[i])
      if (names[i].substr(0, 1) == "x_" && names[i].substr(0, 4) != "x_rev")
        near_defect(mc[names[i]], F_NONE);

    // Pre-emption written in the same visit as the manual switch
    near_defect(mc["p_same_defect"], F_SFW);
    operator_command(mc["p_same_defect"], CMD_MS);
    send_message(mc["p_same_far"], F_NONE, 1'b1, far_aps(mc["p_same_far"], REQ_SF, 1'b1));
    operator_command(mc["p_same_far"], CMD_MSW);
    wait_cycles(round_cycles);
    foreach (opposite[i])
      expect_pair(mc[opposite[i]], 1'b1, "opposite manual switches");
    expect_pair(mc["o_msw_both"], 1'b0, "manual switch to working at both ends");

    // Round 3: defects clear; the manual switches must not come back
    note("round 3: defects clear");
    near_defect(mc["p_rev_msp"], F_NONE);
    near_defect(mc["p_rev_msw"], F_NONE);
    near_defect(mc["p_nrev_msp"], F_NONE);
    near_defect(mc["p_nrev_msw"], F_NONE);
    near_defect(mc["pf_rev_msp"], F_NONE);
    near_defect(mc["pf_rev_msw"], F_NONE);
    near_defect(mc["pf_nrev_msp"], F_NONE);
    near_defect(mc["pf_nrev_msw"], F_NONE);
    near_defect(mc["p_disabled"], F_NONE);
    near_defect(mc["p_same_defect"], F_NONE);
    send_message(mc["p_same_far"], F_NONE, 1'b1, far_aps(mc["p_same_far"], REQ_NR, 1'b0));
    operator_command(mc["p_commands"], 3'd6);
    operator_command(mc["p_commands"], 3'd7);

    // Exercise at the leading end, at the following end, and in revertive operation
    foreach (names[i])
      if (names[i].substr(0, 1) == "x_") begin
        before_exercise[names[i]] = {far_state[mc[names[i]]].selector,
                                     last_word[mc[names[i]] / 8][16 * (mc[names[i]] % 8)]};
        hold(mc[names[i]], names[i], before_exercise[names[i]][0], 1'b0);
      end
    operator_command(mc["x_lead"], CMD_EXER);
    operator_command(mc["x_lead_1p1"], CMD_EXER);
    operator_command(mc["x_rev"], CMD_EXER);
    far_command(mc["x_follow"], OP_OPERATOR, CMD_EXER);
    far_command(mc["x_follow_1p1"], OP_OPERATOR, CMD_EXER);
    far_command(mc["x_rev_far"], OP_OPERATOR, CMD_EXER);
    wait_cycles(round_cycles);
    foreach (names[i])
      if (names[i].substr(0, 2) == "p_r" || names[i].substr(0, 2) == "p_n" ||
          names[i].substr(0, 3) == "p_sa")
        expect_command(mc[names[i]], 3'd0, "pre-empted manual switch");
    foreach (names[i])
      if (names[i].substr(0, 2) == "pf_" && far_state[mc[names[i]]].command != 3'd0)
        fail($sformatf("%s: far end command field %0d after pre-emption, expected 0", names[i],
                       far_state[mc[names[i]]].command));
    expect_command(mc["p_disabled"], CMD_MSW, "disabled connection");
    expect_command(mc["p_commands"], CMD_MSW, "op 2 values 6 and 7");

    // The answer to an exercise at the far end is RR with its signal
    expect_outcome(mc["x_follow"], sent(REQ_RR, 1'b1), "far exercise in DNR");
    expect_outcome(mc["x_follow_1p1"], sent(REQ_RR, 1'b1), "far exercise in DNR");
    expect_outcome(mc["x_rev_far"], sent(REQ_RR, 1'b0), "far exercise, revertive");
    expect_outcome(mc["x_lead"], sent(REQ_EXER, 1'b1), "exercise in DNR");
    expect_outcome(mc["x_rev"], sent(REQ_EXER, 1'b0), "exercise, revertive");

    // Round 4: exercises end, Clear removes the stored MS-W
    note("round 4: exercises cleared");
    operator_command(mc["x_lead"], CMD_CLEAR);
    operator_command(mc["x_lead_1p1"], CMD_CLEAR);
    operator_command(mc["x_rev"], CMD_CLEAR);
    far_command(mc["x_follow"], OP_OPERATOR, CMD_CLEAR);
    far_command(mc["x_follow_1p1"], OP_OPERATOR, CMD_CLEAR);
    far_command(mc["x_rev_far"], OP_OPERATOR, CMD_CLEAR);
    operator_command(mc["p_commands"], CMD_CLEAR);
    wait_cycles(round_cycles);
    expect_command(mc["p_commands"], 3'd0, "Clear after MS-W");

    // A Clear that removes an exercise keeps the do-not-revert state, so every pair selects
    // what it selected before its exercise. +exercise_end_strict is still taken and changes
    // nothing.
    foreach (names[i])
      if (names[i].substr(0, 1) == "x_")
        expect_pair(mc[names[i]], before_exercise[names[i]][0], "after the exercise");

    // Expected APS of the pre-empted manual switches, every one in order
    history["p_rev_msp"]   = '{sent(REQ_NR, 0), sent(REQ_MS, 1), sent(REQ_SF, 1), sent(REQ_WTR, 1),
                               sent(REQ_NR, 0)};
    history["p_rev_msw"]   = '{sent(REQ_NR, 0), sent(REQ_MS, 0), sent(REQ_SD, 1), sent(REQ_WTR, 1),
                               sent(REQ_NR, 0)};
    history["p_nrev_msp"]  = '{sent(REQ_NR, 0), sent(REQ_MS, 1), sent(REQ_SD, 1), sent(REQ_DNR, 1)};
    history["p_nrev_msw"]  = '{sent(REQ_NR, 0), sent(REQ_MS, 0), sent(REQ_SF, 1), sent(REQ_DNR, 1)};
    history["pf_rev_msp"]  = '{sent(REQ_NR, 0), sent(REQ_NR, 1), sent(REQ_SF, 1), sent(REQ_WTR, 1),
                               sent(REQ_NR, 0)};
    history["pf_nrev_msp"] = '{sent(REQ_NR, 0), sent(REQ_NR, 1), sent(REQ_SD, 1), sent(REQ_DNR, 1)};
    history["pf_rev_msw"]  = '{sent(REQ_NR, 0), sent(REQ_SD, 1), sent(REQ_WTR, 1), sent(REQ_NR, 0)};
    history["pf_nrev_msw"] = '{sent(REQ_NR, 0), sent(REQ_SF, 1), sent(REQ_DNR, 1)};
    history["p_same_defect"] = '{sent(REQ_NR, 0), sent(REQ_SF, 1), sent(REQ_DNR, 1)};
    history["p_same_far"]  = '{sent(REQ_NR, 0), sent(REQ_NR, 1), sent(REQ_NR, 0)};
    history["o_rel_one"]   = '{sent(REQ_NR, 0), sent(REQ_NR, 1)};
    history["o_new_one"]   = history["o_rel_one"];
    history["o_msp_one"]   = '{sent(REQ_NR, 0), sent(REQ_MS, 1)};

    final_check(conns, 1'b1);
    foreach (history[name])
      expect_history(mc[name], history[name], name);
    foreach (names[i])
      if (far_on.exists(mc[names[i]]))
        note($sformatf("%s: block sent%s, far end sent%s", names[i], history_text(aps_history[mc[names[i]]]),
                       history_text(far_history[mc[names[i]]])));
  endtask

  function automatic string history_text(logic [4:0] values[$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, " ", sent_text(values[i])};
    return text;
  endfunction

  // ---------------------------------------------------------------------------------------
  // exercise: exercise and do-not-revert rules between two ends that both run them, with
  // both ends' selectors held at every visit
  // ---------------------------------------------------------------------------------------

  localparam int XR = 4000;

  int          xc[string];
  string       label_of[int];
  string       case_of[int];
  int          stories_left;
  logic [2:0]  switch_command[int];
  bit          switch_at_block[int];
  int          switch_exit[int];
  int          clear_order[int];
  bit          race_at_block[int];
  int          race_order[int];
  int          latch_order[int];
  int          exercise_offset[int];
  bit          cross_lead[string];
  bit          cross_far_first[string];
  int          cross_offset[string];

  function automatic void expect_far(int c, logic [3:0] code, logic signal, string what);
    if (far_state[c].tx_request != code || far_state[c].signal != signal)
      fail($sformatf("%s: connection %0d far end sends %s %0d, expected %s", what, c,
                     code_name(far_state[c].tx_request), far_state[c].signal,
                     sent_text(sent(code, signal))));
  endfunction

  // Block's last APS is one of two
  function automatic void expect_either(int c, logic [4:0] first, logic [4:0] second,
                                        string what);
    logic [4:0] last;
    last = {aps_last[c][31:28], aps_last[c][16]};
    if (last != first && last != second)
      fail($sformatf("%s: connection %0d sent %s last, expected %s or %s", what, c,
                     aps_text(aps_last[c]), sent_text(first), sent_text(second)));
  endfunction

  // APS that the block and the far end sent since the last mark
  int history_mark[int];
  int far_history_mark[int];

  function automatic void mark(int c);
    history_mark[c]     = aps_history[c].size();
    far_history_mark[c] = far_history[c].size();
  endfunction

  function automatic string far_sent_since(int c);
    string seen;
    seen = "";
    for (int i = far_history_mark[c]; i < far_history[c].size(); i++)
      seen = {seen, " ", sent_text(far_history[c][i])};
    return seen;
  endfunction

  function automatic string sent_since(int c);
    string seen;
    seen = "";
    for (int i = history_mark[c]; i < aps_history[c].size(); i++)
      seen = {seen, " ", sent_text(aps_history[c][i])};
    return seen;
  endfunction

  function automatic void expect_sent_since(int c, logic [4:0] values[$], string what);
    string wanted;
    wanted = "";
    foreach (values[i])
      wanted = {wanted, " ", sent_text(values[i])};
    if (sent_since(c) != wanted)
      fail($sformatf("%s: connection %0d sent%s since, expected%s", what, c, sent_since(c),
                     wanted));
  endfunction

  function automatic void expect_quiet_since(int c, string what);
    if (sent_since(c) != "")
      fail($sformatf("%s: connection %0d sent%s since, expected nothing", what, c, sent_since(c)));
  endfunction

  function automatic void expect_far_quiet_since(int c, string what);
    if (far_sent_since(c) != "")
      fail($sformatf("%s: connection %0d far end sent%s since, expected nothing", what, c,
                     far_sent_since(c)));
  endfunction

  function automatic void expect_far_sent_since(int c, logic [4:0] values[$], string what);
    string wanted;
    wanted = "";
    foreach (values[i])
      wanted = {wanted, " ", sent_text(values[i])};
    if (far_sent_since(c) != wanted)
      fail($sformatf("%s: connection %0d far end sent%s since, expected%s", what, c,
                     far_sent_since(c), wanted));
  endfunction

  function automatic bit pair_dnr(int c);
    return case_of[c].substr(0, 8) != "cross_wor";
  endfunction

  // Signal fail on working rises and clears at one end, which then leads in DNR or WTR
  task automatic fail_over(input int c, input bit at_block);
    if (at_block)
      near_defect(c, F_SFW);
    else
      far_defect(c, F_SFW);
    wait_cycles(XR);
    if (at_block)
      near_defect(c, F_NONE);
    else
      far_defect(c, F_NONE);
    wait_cycles(XR);
  endtask

  task automatic command_at(input int c, input bit at_block, input logic [2:0] command);
    if (at_block)
      operator_command(c, command);
    else
      far_command(c, OP_OPERATOR, command);
  endtask

  task automatic mode_at(input int c, input bit at_block, input bit revertive);
    logic [31:0] data;
    data = config_data(1'b1, config_of[c][1], revertive, 0, 1);
    if (at_block) begin
      config_of[c] = data;
      configure(c, 1'b1, data[1], revertive, 0, 1);
    end else begin
      far_command(c, OP_CONFIG, data);
    end
  endtask

  task automatic enable_at(input int c, input bit at_block, input bit enable);
    logic [31:0] data;
    data = {config_of[c][31:1], enable};
    if (at_block) begin
      logic [63:0] word;
      config_of[c] = data;
      conn_op(c, OP_CONFIG, data, word);
    end else begin
      far_command(c, OP_CONFIG, data);
    end
  endtask

  // The held pair returns to working when the end in WTR sees its timer expire
  task automatic wait_revert(input int c);
    longint start;
    start = cyc;
    while (hold_value[c] && cyc - start < 5 * MINUTE * settings.wheel.period)
      @(posedge clk);
    if (hold_value[c])
      fail($sformatf("%s: connection %0d did not return to working within %0d cycles",
                     label_of[c], c, cyc - start));
    wait_cycles(XR);
    expect_pair(c, 1'b0, label_of[c]);
  endtask

  task automatic wait_sent(input int c, input logic [4:0] value, input longint limit);
    longint start;
    start = cyc;
    while ({aps_last[c][31:28], aps_last[c][16]} != value && cyc - start < limit)
      @(posedge clk);
    if ({aps_last[c][31:28], aps_last[c][16]} != value)
      fail($sformatf("connection %0d: %s not sent within %0d cycles", c, sent_text(value), limit));
  endtask

  // Both ends exercise, in a DNR pair led by the block or the far end, with the far end's
  // command at an offset from the block's
  task automatic crossing(input int c, input bit block_leads, input bit far_first,
                          input int offset);
    if (far_first) begin
      far_command(c, OP_OPERATOR, CMD_EXER);
      wait_cycles(offset);
      operator_command(c, CMD_EXER);
    end else begin
      operator_command(c, CMD_EXER);
      wait_sent(c, sent(REQ_EXER, 1'b1), 2 * SWEEP);
      wait_cycles(offset);
      far_command(c, OP_OPERATOR, CMD_EXER);
    end
    wait_cycles(XR);
    expect_pair(c, 1'b1, label_of[c]);
    expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
    expect_far(c, REQ_EXER, 1'b1, label_of[c]);
  endtask

  // Strings are read from the tables at each use, because a string local of a task that
  // runs in several threads at once was seen shared between them in the simulator.
  task automatic exercise_story(input int c);
    case (case_of[c])

      // Revertive bit written in DNR, with and without an exercise (ECO2-1)
      "mode_lead": begin
        fail_over(c, 1'b1);
        hold(c, case_of[c], 1'b1, 1'b1);
        mode_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_WTR, 1'b1), case_of[c]);
        expect_far(c, REQ_NR, 1'b1, case_of[c]);
        wait_revert(c);
        expect_outcome(c, sent(REQ_NR, 1'b0), case_of[c]);
      end
      "mode_follow": begin
        fail_over(c, 1'b0);
        hold(c, case_of[c], 1'b1, 1'b1);
        mode_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), case_of[c]);
        mode_at(c, 1'b0, 1'b1);
        wait_cycles(XR);
        expect_far(c, REQ_WTR, 1'b1, case_of[c]);
        expect_pair(c, 1'b1, case_of[c]);
        far_expire(c);
        wait_revert(c);
        expect_outcome(c, sent(REQ_NR, 1'b0), case_of[c]);
      end
      "mode_exer_lead": begin
        fail_over(c, 1'b1);
        hold(c, case_of[c], 1'b1, 1'b1);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), case_of[c]);
        expect_far(c, REQ_RR, 1'b1, case_of[c]);
        mode_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_WTR, 1'b1), case_of[c]);
        wait_revert(c);
        expect_outcome(c, sent(REQ_EXER, 1'b0), case_of[c]);
        expect_far(c, REQ_RR, 1'b0, case_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b0, case_of[c]);
      end
      "mode_exer_follow": begin
        fail_over(c, 1'b1);
        hold(c, case_of[c], 1'b1, 1'b1);
        far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_RR, 1'b1), case_of[c]);
        mode_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_WTR, 1'b1), case_of[c]);
        expect_far(c, REQ_NR, 1'b1, case_of[c]);
        wait_revert(c);
        expect_outcome(c, sent(REQ_RR, 1'b0), case_of[c]);
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b0, case_of[c]);
      end
      "mode_exer_far": begin
        fail_over(c, 1'b1);
        hold(c, case_of[c], 1'b1, 1'b1);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        mode_at(c, 1'b0, 1'b1);
        wait_cycles(XR);
        expect_far(c, REQ_WTR, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), case_of[c]);
        far_expire(c);
        wait_revert(c);
        expect_outcome(c, sent(REQ_EXER, 1'b0), case_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b0, case_of[c]);
      end

      // Non-revertive written during WTR (R3-7)
      "wtr_to_dnr": begin
        fail_over(c, 1'b1);
        expect_outcome(c, sent(REQ_WTR, 1'b1), case_of[c]);
        hold(c, case_of[c], 1'b1, 1'b0);
        mode_at(c, 1'b1, 1'b0);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
        wait_cycles(2 * MINUTE * settings.wheel.period);
        expect_pair(c, 1'b1, case_of[c]);
      end
      "wtr_to_dnr_far": begin
        fail_over(c, 1'b0);
        expect_far(c, REQ_WTR, 1'b1, case_of[c]);
        hold(c, case_of[c], 1'b1, 1'b0);
        mode_at(c, 1'b0, 1'b0);
        wait_cycles(XR);
        expect_far(c, REQ_DNR, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), case_of[c]);
      end

      // Exercises written at both ends in one visit (ECO2-2, R3-2)
      "cross_lead_one", "cross_follow_one", "cross_working", "cross_working_rev": begin
        if (pair_dnr(c))
          fail_over(c, case_of[c] == "cross_lead_one");
        hold(c, case_of[c], pair_dnr(c), 1'b0);
        far_command(c, OP_OPERATOR, CMD_EXER);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_pair(c, pair_dnr(c), case_of[c]);
        expect_outcome(c, sent(REQ_EXER, pair_dnr(c)), case_of[c]);
        expect_far(c, REQ_EXER, pair_dnr(c), case_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, pair_dnr(c), case_of[c]);
        expect_outcome(c, pair_dnr(c) ? sent(REQ_DNR, 1'b1) : sent(REQ_NR, 1'b0), case_of[c]);
      end

      // Enabling with an exercise stored (ECO2-2, R3-6)
      "enable_block", "enable_block_exer": begin
        fail_over(c, 1'b0);
        enable_at(c, 1'b1, 1'b0);
        hold(c, case_of[c], 1'b1, 1'b0);
        operator_command(c, CMD_EXER);
        if (case_of[c] == "enable_block_exer")
          far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_far(c, case_of[c] == "enable_block_exer" ? REQ_EXER : REQ_DNR, 1'b1, case_of[c]);
        mark(c);
        enable_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_pair(c, 1'b1, case_of[c]);
        expect_sent_since(c, '{sent(REQ_EXER, 1'b1)}, case_of[c]);
      end
      "enable_far": begin
        fail_over(c, 1'b1);
        enable_at(c, 1'b0, 1'b0);
        hold(c, case_of[c], 1'b1, 1'b0);
        far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
        enable_at(c, 1'b0, 1'b1);
        wait_cycles(XR);
        expect_pair(c, 1'b1, case_of[c]);
        expect_far(c, REQ_EXER, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_RR, 1'b1), case_of[c]);
      end
      "enable_rev": begin
        enable_at(c, 1'b1, 1'b0);
        hold(c, case_of[c], 1'b0, 1'b0);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        enable_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_pair(c, 1'b0, case_of[c]);
        expect_outcome(c, sent(REQ_EXER, 1'b0), case_of[c]);
        expect_far(c, REQ_RR, 1'b0, case_of[c]);
      end

      // Exercise written while the far end is not active, at the block (ECO2-2, ECO2-3)
      "fop_pm", "fop_inv", "fop_none": begin
        logic [31:0] bad;
        fail_over(c, 1'b0);
        if (case_of[c] == "fop_pm")
          bad = aps_word(REQ_DNR, protection_type(!config_of[c][1], 1'b0), 8'd1, 8'd1);
        else
          bad = aps_word(4'b0011, protection_type(config_of[c][1], 1'b0), 8'd1, 8'd1);
        // The failing APS sets its flag at the third counted tick, a few sweeps later
        if (case_of[c] != "fop_none") begin
          send_message(c, near_flags[c], 1'b1, bad);
          wait_cycles(2 * XR);
        end
        expect_outcome(c, sent(REQ_NR, 1'b0), case_of[c]);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), case_of[c]);
        expect_far(c, REQ_DNR, 1'b1, case_of[c]);
        if (far_state[c].selector != 1'b1)
          fail($sformatf("%s: connection %0d far end left protection", case_of[c], c));
        far_link(c, 1'b1, 1'b1);
        if (case_of[c] != "fop_none")
          far_repeat(c);
        wait_cycles(XR);
        hold(c, case_of[c], 1'b1, 1'b0);
        expect_pair(c, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_EXER, 1'b1), case_of[c]);
        expect_far(c, REQ_RR, 1'b1, case_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
        expect_far(c, REQ_DNR, 1'b1, case_of[c]);
      end

      // The same at the far end
      "fop_pm_far", "fop_none_far": begin
        fail_over(c, 1'b1);
        // The far end has no ticks of its own, so its three counted ticks are given here
        if (case_of[c] == "fop_pm_far") begin
          far_visit(c, 1'b1, aps_word(REQ_DNR, protection_type(!config_of[c][1], 1'b0), 8'd1,
                                      8'd1), '0);
          repeat (3)
            far_tick(c);
        end
        wait_cycles(XR);
        expect_far(c, REQ_NR, 1'b0, case_of[c]);
        far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_far(c, REQ_NR, 1'b0, case_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
        if (case_of[c] == "fop_pm_far")
          far_visit(c, 1'b1, aps_last[c], '0);
        else
          far_link(c, 1'b1, 1'b1);
        wait_cycles(XR);
        hold(c, case_of[c], 1'b1, 1'b0);
        expect_pair(c, 1'b1, case_of[c]);
        expect_far(c, REQ_EXER, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_RR, 1'b1), case_of[c]);
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
      end

      // Exercise stored under SF-W in a revertive pair, WTR expiring (ECO2-4, R3-1)
      "wtr_exer", "wtr_exer_far", "wtr_exer_both": begin
        near_defect(c, F_SFW);
        wait_cycles(XR);
        if (case_of[c] != "wtr_exer_far")
          operator_command(c, CMD_EXER);
        if (case_of[c] != "wtr_exer")
          far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_SF, 1'b1), case_of[c]);
        expect_far(c, REQ_NR, 1'b1, case_of[c]);
        hold(c, case_of[c], 1'b1, 1'b1);
        near_defect(c, F_NONE);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_WTR, 1'b1), case_of[c]);
        wait_revert(c);
        case (case_of[c])
          "wtr_exer": begin
            expect_outcome(c, sent(REQ_EXER, 1'b0), case_of[c]);
            expect_far(c, REQ_RR, 1'b0, case_of[c]);
          end
          "wtr_exer_far": begin
            expect_outcome(c, sent(REQ_RR, 1'b0), case_of[c]);
            expect_far(c, REQ_EXER, 1'b0, case_of[c]);
          end
          default: begin
            expect_outcome(c, sent(REQ_EXER, 1'b0), case_of[c]);
            expect_far(c, REQ_EXER, 1'b0, case_of[c]);
          end
        endcase
        operator_command(c, CMD_CLEAR);
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b0, case_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b0), case_of[c]);
      end
      "wtr_exer_far_wtr": begin
        far_defect(c, F_SFW);
        wait_cycles(XR);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), case_of[c]);
        hold(c, case_of[c], 1'b1, 1'b1);
        far_defect(c, F_NONE);
        wait_cycles(XR);
        expect_far(c, REQ_WTR, 1'b1, case_of[c]);
        far_expire(c);
        wait_revert(c);
        expect_outcome(c, sent(REQ_EXER, 1'b0), case_of[c]);
        expect_far(c, REQ_RR, 1'b0, case_of[c]);
      end

      // Clear during WTR with an exercise stored only removes the exercise (ECO2-5)
      "wtr_clear": begin
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b0), case_of[c]);
        fail_over(c, 1'b1);
        expect_outcome(c, sent(REQ_WTR, 1'b1), case_of[c]);
        hold(c, case_of[c], 1'b1, 1'b1);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_WTR, 1'b1), case_of[c]);
        expect_command(c, 3'd0, case_of[c]);
        wait_revert(c);
        expect_outcome(c, sent(REQ_NR, 1'b0), case_of[c]);
      end

      // Clear at one and at both ends of a DNR pair after an exercise, MS-W from DNR (ECO2-5)
      "clear_one", "clear_one_far", "clear_both", "msw", "msw_far": begin
        fail_over(c, 1'b1);
        hold(c, case_of[c], 1'b1, 1'b0);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), case_of[c]);
        expect_far(c, REQ_RR, 1'b1, case_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
        expect_far(c, REQ_DNR, 1'b1, case_of[c]);
        case (case_of[c])
          "clear_one", "clear_one_far": begin
            command_at(c, case_of[c] == "clear_one", CMD_CLEAR);
            wait_cycles(XR);
            expect_pair(c, 1'b1, case_of[c]);
            if (case_of[c] == "clear_one") begin
              expect_outcome(c, sent(REQ_NR, 1'b1), case_of[c]);
              expect_far(c, REQ_DNR, 1'b1, case_of[c]);
            end else begin
              expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
              expect_far(c, REQ_NR, 1'b1, case_of[c]);
            end
            release_hold(c);
            command_at(c, case_of[c] != "clear_one", CMD_CLEAR);
          end
          "clear_both": begin
            release_hold(c);
            far_command(c, OP_OPERATOR, CMD_CLEAR);
            operator_command(c, CMD_CLEAR);
          end
          default: begin
            release_hold(c);
            command_at(c, case_of[c] == "msw", CMD_MSW);
            wait_cycles(XR);
            expect_pair(c, 1'b0, case_of[c]);
            command_at(c, case_of[c] == "msw", CMD_CLEAR);
          end
        endcase
        wait_cycles(XR);
        hold(c, case_of[c], 1'b0, 1'b0);
        expect_pair(c, 1'b0, case_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b0), case_of[c]);
        expect_far(c, REQ_NR, 1'b0, case_of[c]);
      end

      // An exercise in DNR cleared at the leading or the following end (M3-1)
      "m3_1_lead", "m3_1_follow": begin
        fail_over(c, case_of[c] == "m3_1_lead");
        hold(c, case_of[c], 1'b1, 1'b0);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), case_of[c]);
        expect_far(c, REQ_RR, 1'b1, case_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
        expect_far(c, REQ_DNR, 1'b1, case_of[c]);
      end

      // Both ends exercise and clear with the other's EXER in flight (M3-2)
      "m3_2_one", "m3_2_flight": begin
        fail_over(c, 1'b1);
        hold(c, case_of[c], 1'b1, 1'b0);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), case_of[c]);
        expect_far(c, REQ_EXER, 1'b1, case_of[c]);
        if (case_of[c] == "m3_2_one") begin
          far_command(c, OP_OPERATOR, CMD_CLEAR);
          operator_command(c, CMD_CLEAR);
        end else begin
          operator_command(c, CMD_CLEAR);
          wait_sent(c, sent(REQ_RR, 1'b1), 2 * SWEEP);
          wait_cycles(100);
          far_command(c, OP_OPERATOR, CMD_CLEAR);
        end
        wait_cycles(XR);
        expect_pair(c, 1'b1, case_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), case_of[c]);
        expect_far(c, REQ_DNR, 1'b1, case_of[c]);
      end

      // Protocol model traces. Both ends exercise, the block applying its command and the far
      // EXER with signal 1 at one visit. It joins with EXER 1 at once, or answers RR 1 first
      // where the far APS came a visit earlier, and a later visit changes nothing.
      "model_join": begin
        fail_over(c, 1'b0);
        hold(c, label_of[c], 1'b1, 1'b0);
        mark(c);
        far_command(c, OP_OPERATOR, CMD_EXER);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        expect_far(c, REQ_EXER, 1'b1, label_of[c]);
        if (sent_since(c) == " EXER 1")
          note($sformatf("%s: connection %0d joined the far exercise at one visit", label_of[c], c));
        else
          expect_sent_since(c, '{sent(REQ_RR, 1'b1), sent(REQ_EXER, 1'b1)}, label_of[c]);
        mark(c);
        far_repeat(c);
        wait_cycles(XR);
        expect_quiet_since(c, label_of[c]);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
      end

      // Exercise stored and cleared while the far end is not active, then an accepted APS
      "model_fop_clear": begin
        fail_over(c, 1'b0);
        send_message(c, near_flags[c], 1'b1,
                     aps_word(REQ_DNR, protection_type(!config_of[c][1], 1'b0), 8'd1, 8'd1));
        wait_cycles(2 * XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        if (far_state[c].selector != 1'b1)
          fail($sformatf("%s: connection %0d far end left protection", label_of[c], c));
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_command(c, 3'd0, label_of[c]);
        far_repeat(c);
        wait_cycles(XR);
        hold(c, label_of[c], 1'b1, 1'b0);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
      end

      // Revertive written from DNR and taken back during WTR
      "model_mode_back": begin
        fail_over(c, 1'b1);
        hold(c, label_of[c], 1'b1, 1'b0);
        mode_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_WTR, 1'b1), label_of[c]);
        expect_far(c, REQ_NR, 1'b1, label_of[c]);
        mode_at(c, 1'b1, 1'b0);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
        wait_cycles(2 * MINUTE * settings.wheel.period);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
        expect_far(c, REQ_NR, 1'b1, label_of[c]);
      end

      // Exercise replacing a forced switch in a revertive pair, at the block or the far end.
      // The pair returns to working with the exercise, as revertive operation does.
      "model_fs_exer", "model_fs_exer_far": begin
        command_at(c, case_of[c] == "model_fs_exer", CMD_FS);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        if (case_of[c] == "model_fs_exer") begin
          expect_outcome(c, sent(REQ_FS, 1'b1), label_of[c]);
          expect_far(c, REQ_NR, 1'b1, label_of[c]);
        end else begin
          expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
          expect_far(c, REQ_FS, 1'b1, label_of[c]);
        end
        command_at(c, case_of[c] == "model_fs_exer", CMD_EXER);
        wait_cycles(XR);
        expect_pair(c, 1'b0, label_of[c]);
        if (case_of[c] == "model_fs_exer") begin
          expect_outcome(c, sent(REQ_EXER, 1'b0), label_of[c]);
          expect_far(c, REQ_RR, 1'b0, label_of[c]);
        end else begin
          expect_outcome(c, sent(REQ_RR, 1'b0), label_of[c]);
          expect_far(c, REQ_EXER, 1'b0, label_of[c]);
        end
        command_at(c, case_of[c] == "model_fs_exer", CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b0, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_far(c, REQ_NR, 1'b0, label_of[c]);
      end

      // A revertive block end follows a non-revertive far end in DNR and exercises. The
      // exercise takes signal 1 from the far DNR and keeps it from the far RR with signal 1
      // that answers it, so both ends stay on protection (R20-3). At the Clear that RR ranks
      // as DNR, so the block answers NR 1 and never selects working, and the far end rests in
      // DNR from its RR.
      "model_mixed_modes": begin
        fail_over(c, 1'b0);
        expect_pair(c, 1'b1, label_of[c]);
        hold(c, label_of[c], 1'b1, 1'b0);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        expect_far(c, REQ_RR, 1'b1, label_of[c]);
        mark(c);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        expect_sent_since(c, '{sent(REQ_NR, 1'b1)}, label_of[c]);
        expect_far_sent_since(c, '{sent(REQ_DNR, 1'b1)}, label_of[c]);
      end

      // The same settings the other way round: the block leads in DNR and the revertive far
      // end exercises. At the far end's Clear the block's RR 1 ranks as DNR, so the far end
      // answers NR 1 and stays on protection.
      "mixed_modes_far": begin
        fail_over(c, 1'b1);
        expect_pair(c, 1'b1, label_of[c]);
        hold(c, label_of[c], 1'b1, 1'b0);
        far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_RR, 1'b1), label_of[c]);
        expect_far(c, REQ_EXER, 1'b1, label_of[c]);
        mark(c);
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
        expect_far(c, REQ_NR, 1'b1, label_of[c]);
        expect_sent_since(c, '{sent(REQ_DNR, 1'b1)}, label_of[c]);
        expect_far_sent_since(c, '{sent(REQ_NR, 1'b1)}, label_of[c]);
      end

      // The same pair with the block's exercise written again at an offset from the NR 1 of
      // its Clear, while that NR 1 and the far DNR that answers it are in flight (R20-3). The
      // far RR with signal 1 ranks as DNR at the Clear and gives the new exercise signal 1,
      // so both ends stay held on protection throughout.
      "r20_3": begin
        fail_over(c, 1'b0);
        hold(c, label_of[c], 1'b1, 1'b0);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        expect_far(c, REQ_RR, 1'b1, label_of[c]);
        mark(c);
        operator_command(c, CMD_CLEAR);
        wait_sent(c, sent(REQ_NR, 1'b1), 2 * SWEEP);
        wait_cycles(exercise_offset[c]);
        operator_command(c, CMD_EXER);
        wait_sent(c, sent(REQ_EXER, 1'b1), 3 * SWEEP);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        expect_far(c, REQ_RR, 1'b1, label_of[c]);
        expect_sent_since(c, '{sent(REQ_NR, 1'b1), sent(REQ_EXER, 1'b1)}, label_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(2 * XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
      end

      // A far RR with signal 1 sets the exercise signal only from a non-revertive far end
      // (R20-3). The far end is muted, and its APS are written here with either R bit.
      "r20_3_rr_rev": begin
        send_message(c, F_NONE, 1'b1, aps_word(REQ_RR, protection_type(config_of[c][1], 1'b1),
                                               8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b0), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_RR, protection_type(config_of[c][1], 1'b0),
                                               8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_RR, protection_type(config_of[c][1], 1'b1),
                                               8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b0), label_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
      end

      // FS or MS-P cleared at the end that holds it (R20-1). A revertive pair returns to
      // working at once without WTR. A non-revertive pair rests in DNR on protection, the end
      // that followed with NR 1 taking DNR from it when the other end's DNR arrives. A Clear
      // at that end ends its own DNR, and it follows on protection with NR 1. A second Clear
      // at the holding end or MS-W at either end returns the pair to working.
      "r20_1": begin
        command_at(c, switch_at_block[c], switch_command[c]);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        if (switch_at_block[c]) begin
          expect_outcome(c, sent(switch_command[c] == CMD_FS ? REQ_FS : REQ_MS, 1'b1),
                         label_of[c]);
          expect_far(c, REQ_NR, 1'b1, label_of[c]);
        end else begin
          expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
          expect_far(c, switch_command[c] == CMD_FS ? REQ_FS : REQ_MS, 1'b1, label_of[c]);
        end
        mark(c);
        if (config_of[c][2]) begin
          command_at(c, switch_at_block[c], CMD_CLEAR);
          wait_cycles(XR);
          hold(c, label_of[c], 1'b0, 1'b0);
          expect_pair(c, 1'b0, label_of[c]);
          expect_sent_since(c, '{sent(REQ_NR, 1'b0)}, label_of[c]);
          if (far_sent_since(c) != " NR 0")
            fail($sformatf("%s: connection %0d far end sent%s since the Clear, expected NR 0",
                           label_of[c], c, far_sent_since(c)));
        end else begin
          hold(c, label_of[c], 1'b1, 1'b0);
          command_at(c, switch_at_block[c], CMD_CLEAR);
          wait_cycles(XR);
          expect_pair(c, 1'b1, label_of[c]);
          expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
          expect_far(c, REQ_DNR, 1'b1, label_of[c]);
          mark(c);
          command_at(c, !switch_at_block[c], CMD_CLEAR);
          wait_cycles(XR);
          expect_pair(c, 1'b1, label_of[c]);
          if (switch_at_block[c]) begin
            expect_quiet_since(c, label_of[c]);
            expect_far_sent_since(c, '{sent(REQ_NR, 1'b1)}, label_of[c]);
          end else begin
            expect_sent_since(c, '{sent(REQ_NR, 1'b1)}, label_of[c]);
            expect_far_quiet_since(c, label_of[c]);
          end
          release_hold(c);
          case (switch_exit[c])
            0:       command_at(c, switch_at_block[c], CMD_CLEAR);
            1:       command_at(c, 1'b1, CMD_MSW);
            default: command_at(c, 1'b0, CMD_MSW);
          endcase
          wait_cycles(XR);
          hold(c, label_of[c], 1'b0, 1'b0);
          expect_pair(c, 1'b0, label_of[c]);
          if (switch_exit[c] != 0) begin
            expect_outcome(c, sent(switch_exit[c] == 1 ? REQ_MS : REQ_NR, 1'b0), label_of[c]);
            expect_far(c, switch_exit[c] == 1 ? REQ_NR : REQ_MS, 1'b0, label_of[c]);
            command_at(c, switch_exit[c] == 1, CMD_CLEAR);
            wait_cycles(XR);
            expect_pair(c, 1'b0, label_of[c]);
          end
        end
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_far(c, REQ_NR, 1'b0, label_of[c]);
      end

      // Far end on Release 1.2 rules, revertive. Its exercise replaces a forced switch and
      // keeps its selector, so the pair rests on protection with no wait-to-restore until the
      // far end clears it.
      "model_against_1_2": begin
        far_command(c, OP_OPERATOR, CMD_FS);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        mark(c);
        hold(c, label_of[c], 1'b1, 1'b0);
        far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_far(c, REQ_EXER, 1'b1, label_of[c]);
        wait_cycles(2 * MINUTE * settings.wheel.period);
        expect_sent_since(c, '{sent(REQ_RR, 1'b1)}, label_of[c]);
        expect_pair(c, 1'b1, label_of[c]);
        note($sformatf("%s: connection %0d rests on protection, revertive, while the far exercise is stored",
                       label_of[c], c));
        release_hold(c);
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b0, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_far(c, REQ_NR, 1'b0, label_of[c]);
      end

      // Far end on Release 1.1 rules. The block leads in DNR, and the far exercise takes
      // signal 0 from its own state, so both ends move to working.
      "model_against_1_1": begin
        fail_over(c, 1'b1);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
        expect_far(c, REQ_NR, 1'b1, label_of[c]);
        mark(c);
        far_command(c, OP_OPERATOR, CMD_EXER);
        wait_cycles(XR);
        expect_far(c, REQ_EXER, 1'b0, label_of[c]);
        expect_sent_since(c, '{sent(REQ_RR, 1'b0)}, label_of[c]);
        expect_pair(c, 1'b0, label_of[c]);
        note($sformatf("%s: connection %0d far exercise moved both ends to working", label_of[c], c));
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b0, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_far(c, REQ_NR, 1'b0, label_of[c]);
      end

      // The leading end of a DNR pair disabled and enabled again. Disabled, it selects and
      // bridges working and sends nothing. The disabled visit ends its DNR state, so it sends
      // NR 0 when enabled and both ends return to working.
      "enable_lead": begin
        fail_over(c, 1'b1);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
        mark(c);
        enable_at(c, 1'b1, 1'b0);
        wait_cycles(XR);
        expect_quiet_since(c, label_of[c]);
        if (last_word[c / 8][16 * (c % 8) +: 2] != 2'b00)
          fail($sformatf("%s: connection %0d disabled with map bridge/selector %b, expected 00",
                         label_of[c], c, last_word[c / 8][16 * (c % 8) +: 2]));
        expect_far(c, REQ_NR, 1'b1, label_of[c]);
        if (far_state[c].selector != 1'b1)
          fail($sformatf("%s: connection %0d far end left protection", label_of[c], c));
        enable_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_sent_since(c, '{sent(REQ_NR, 1'b0)}, label_of[c]);
        expect_pair(c, 1'b0, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_far(c, REQ_NR, 1'b0, label_of[c]);
        hold(c, label_of[c], 1'b0, 1'b0);
        wait_cycles(XR);
      end

      // Forced or manual switch at both ends of a non-revertive pair, cleared at both ends
      // with each end's APS in flight to the other: the block first, the far end first, or
      // both at once. The block's APS takes 2,000 cycles to the far end. A far end that
      // clears first or at once is muted until the block has applied its Clear, so that its
      // NR 1 arrives after it. Each end answers the stale far switch with NR 1 and takes DNR
      // from it, so the pair rests in DNR on protection. A Clear at both ends then returns it
      // to working.
      "keep": begin
        command_at(c, 1'b1, switch_command[c]);
        wait_cycles(XR);
        command_at(c, 1'b0, switch_command[c]);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(switch_command[c] == CMD_FS ? REQ_FS : REQ_MS, 1'b1), label_of[c]);
        expect_far(c, switch_command[c] == CMD_FS ? REQ_FS : REQ_MS, 1'b1, label_of[c]);
        hold(c, label_of[c], 1'b1, 1'b0);
        far_delay[c] = XR / 2;
        mark(c);
        case (clear_order[c])
          0: begin
            operator_command(c, CMD_CLEAR);
            far_command(c, OP_OPERATOR, CMD_CLEAR);
          end
          1: begin
            far_link(c, 1'b0, 1'b1);
            far_command(c, OP_OPERATOR, CMD_CLEAR);
            wait_cycles(SWEEP);
            operator_command(c, CMD_CLEAR);
            far_link(c, 1'b1, 1'b1);
          end
          default: begin
            far_link(c, 1'b0, 1'b1);
            far_command(c, OP_OPERATOR, CMD_CLEAR);
            operator_command(c, CMD_CLEAR);
            far_link(c, 1'b1, 1'b1);
          end
        endcase
        wait_cycles(2 * XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        expect_sent_since(c, '{sent(REQ_NR, 1'b1), sent(REQ_DNR, 1'b1)}, label_of[c]);
        expect_far_sent_since(c, '{sent(REQ_NR, 1'b1), sent(REQ_DNR, 1'b1)}, label_of[c]);
        far_delay[c] = 0;
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        release_hold(c);
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        wait_cycles(XR);
        hold(c, label_of[c], 1'b0, 1'b0);
        expect_pair(c, 1'b0, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_far(c, REQ_NR, 1'b0, label_of[c]);
      end

      // A follower that takes DNR from its NR 1 against a far FS or MS-P, with the far APS
      // written here. Neither a far SF nor a revertive setting gives that DNR.
      "keep_written": begin
        logic [3:0] own;
        own = protection_type(config_of[c][1], 1'b0);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_FS, own, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, own, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_MS, own, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_DNR, own, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, own, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_SF, own, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, own, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        mode_at(c, 1'b1, 1'b1);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_FS, own, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, own, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
      end

      // A non-revertive pair in DNR on protection, a Clear at the end A that leads and an
      // exercise at the end B that follows. Where B's EXER 1 reaches A before the Clear,
      // nothing moves. Where A's NR 0 reaches B before the exercise, both ends go to working
      // with the Clear and the exercise takes 0. Where both are in flight, in either order,
      // B keeps EXER 1 from its own DNR, and A selects working from its Clear until B's
      // EXER 1 reaches it and it answers RR 1. Once B's exercise is cleared, the pair rests
      // in DNR on protection in every order but the second.
      "race": begin
        bit a_block;
        a_block = race_at_block[c];
        fail_over(c, a_block);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(a_block ? REQ_DNR : REQ_NR, 1'b1), label_of[c]);
        expect_far(c, a_block ? REQ_NR : REQ_DNR, 1'b1, label_of[c]);
        hold(c, label_of[c], 1'b1, 1'b0);
        case (race_order[c])
          0: begin
            command_at(c, !a_block, CMD_EXER);
            wait_cycles(XR);
            expect_outcome(c, sent(a_block ? REQ_RR : REQ_EXER, 1'b1), label_of[c]);
            expect_far(c, a_block ? REQ_EXER : REQ_RR, 1'b1, label_of[c]);
            mark(c);
            command_at(c, a_block, CMD_CLEAR);
            wait_cycles(XR);
            expect_quiet_since(c, label_of[c]);
            expect_far_quiet_since(c, label_of[c]);
          end
          1: begin
            release_hold(c);
            command_at(c, a_block, CMD_CLEAR);
            wait_cycles(XR);
            hold(c, label_of[c], 1'b0, 1'b0);
            expect_pair(c, 1'b0, label_of[c]);
            mark(c);
            command_at(c, !a_block, CMD_EXER);
            wait_cycles(XR);
            expect_outcome(c, sent(a_block ? REQ_RR : REQ_EXER, 1'b0), label_of[c]);
            expect_far(c, a_block ? REQ_EXER : REQ_RR, 1'b0, label_of[c]);
          end
          default: begin
            far_delay[c] = XR / 2;
            mark(c);
            if (a_block)
              hold_at_block(c, 1'b0);
            else
              hold_at_far(c, 1'b0);
            if (race_order[c] == 2 && a_block) begin
              operator_command(c, CMD_CLEAR);
              far_command(c, OP_OPERATOR, CMD_EXER);
            end else if (race_order[c] == 2) begin
              far_link(c, 1'b0, 1'b1);
              far_command(c, OP_OPERATOR, CMD_CLEAR);
              operator_command(c, CMD_EXER);
              far_link(c, 1'b1, 1'b1);
            end else if (a_block) begin
              far_link(c, 1'b0, 1'b1);
              far_command(c, OP_OPERATOR, CMD_EXER);
              operator_command(c, CMD_CLEAR);
              far_link(c, 1'b1, 1'b1);
            end else begin
              operator_command(c, CMD_EXER);
              far_command(c, OP_OPERATOR, CMD_CLEAR);
            end
            wait_cycles(2 * XR);
            if (a_block) begin
              hold_at_block(c, 1'b1);
              expect_sent_since(c, '{sent(REQ_NR, 1'b0), sent(REQ_RR, 1'b1)}, label_of[c]);
              expect_far_sent_since(c, '{sent(REQ_EXER, 1'b1)}, label_of[c]);
            end else begin
              hold_at_far(c, 1'b1);
              expect_sent_since(c, '{sent(REQ_EXER, 1'b1)}, label_of[c]);
              expect_far_sent_since(c, '{sent(REQ_NR, 1'b0), sent(REQ_RR, 1'b1)}, label_of[c]);
            end
            note($sformatf("%s: connection %0d end A selected working between its Clear and B's EXER 1",
                           label_of[c], c));
            far_delay[c] = 0;
          end
        endcase
        command_at(c, !a_block, CMD_CLEAR);
        wait_cycles(XR);
        if (race_order[c] == 1) begin
          expect_pair(c, 1'b0, label_of[c]);
          expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
          expect_far(c, REQ_NR, 1'b0, label_of[c]);
        end else begin
          expect_pair(c, 1'b1, label_of[c]);
          expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
          expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        end
      end

      // A revertive block end exercising with EXER 1 against a non-revertive far end in DNR,
      // whose Clear sends NR 0 with the block's EXER 1 in flight, in either order, or comes
      // after its RR 1 and changes nothing. The block keeps EXER 1 while the far end stays
      // non-revertive and active, so it never selects working. Its Clear then answers the
      // far RR 1 with NR 1, and the pair rests on protection with the far end in DNR.
      "latch": begin
        fail_over(c, 1'b0);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        hold(c, label_of[c], 1'b1, 1'b0);
        mark(c);
        case (latch_order[c])
          0: begin
            far_delay[c] = XR / 2;
            hold_at_far(c, 1'b0);
            far_link(c, 1'b0, 1'b1);
            far_command(c, OP_OPERATOR, CMD_CLEAR);
            operator_command(c, CMD_EXER);
            far_link(c, 1'b1, 1'b1);
          end
          1: begin
            far_delay[c] = XR / 2;
            hold_at_far(c, 1'b0);
            operator_command(c, CMD_EXER);
            far_command(c, OP_OPERATOR, CMD_CLEAR);
          end
          default: begin
            operator_command(c, CMD_EXER);
            wait_cycles(XR);
            expect_far(c, REQ_RR, 1'b1, label_of[c]);
            far_command(c, OP_OPERATOR, CMD_CLEAR);
          end
        endcase
        wait_cycles(2 * XR);
        hold_at_far(c, 1'b1);
        far_delay[c] = 0;
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        expect_far(c, REQ_RR, 1'b1, label_of[c]);
        expect_sent_since(c, '{sent(REQ_EXER, 1'b1)}, label_of[c]);
        if (latch_order[c] < 2)
          expect_far_sent_since(c, '{sent(REQ_NR, 1'b0), sent(REQ_RR, 1'b1)}, label_of[c]);
        else
          expect_far_sent_since(c, '{sent(REQ_RR, 1'b1)}, label_of[c]);
        mark(c);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        expect_sent_since(c, '{sent(REQ_NR, 1'b1)}, label_of[c]);
      end

      // The exercise signal of a revertive block end against far APS written here: kept from
      // its last EXER 1 against a non-revertive far NR 0, lost against a revertive one
      "latch_written": begin
        logic [3:0] steady;
        logic [3:0] revertive;
        steady    = protection_type(config_of[c][1], 1'b0);
        revertive = protection_type(config_of[c][1], 1'b1);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_DNR, steady, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, steady, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, revertive, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b0), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, steady, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b0), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_DNR, revertive, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, steady, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
      end

      // The same with the far end dropping out under the block's EXER 1 on a type mismatch.
      // The block sends the request below EXER while the far end is not active, and after a
      // revertive far NR 0 it exercises with 0.
      "latch_fop_written": begin
        logic [3:0] steady;
        logic [3:0] revertive;
        logic [3:0] mismatch;
        steady    = protection_type(config_of[c][1], 1'b0);
        revertive = protection_type(config_of[c][1], 1'b1);
        mismatch  = protection_type(!config_of[c][1], 1'b0);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_DNR, steady, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        operator_command(c, CMD_EXER);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, steady, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b1), label_of[c]);

        // Wait for the third counted tick, which sets fop_pm
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, mismatch, 8'd0, 8'd0));
        wait_cycles(2 * XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, revertive, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b0), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_NR, steady, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_EXER, 1'b0), label_of[c]);
        operator_command(c, CMD_CLEAR);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
      end

      // A far RR with signal 1 ranks as DNR only from a non-revertive far end, and the block
      // then answers NR 1. The status read checks the top request, which holds the far RR.
      "rank_written": begin
        logic [3:0] steady;
        logic [3:0] revertive;
        steady    = protection_type(config_of[c][1], 1'b0);
        revertive = protection_type(config_of[c][1], 1'b1);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_RR, steady, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        status_check(c);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_RR, revertive, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_RR, steady, 8'd1, 8'd1));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        send_message(c, F_NONE, 1'b1, aps_word(REQ_RR, steady, 8'd0, 8'd0));
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        status_check(c);
      end

      default: begin
        if (!cross_offset.exists(label_of[c])) begin
          fail($sformatf("no exercise case named %s", label_of[c]));
        end else begin
          fail_over(c, cross_lead[label_of[c]]);
          hold(c, label_of[c], 1'b1, 1'b0);
          crossing(c, cross_lead[label_of[c]], cross_far_first[label_of[c]], cross_offset[label_of[c]]);
        end
      end
    endcase
    note($sformatf("%s: block sent%s, far end sent%s", label_of[c], history_text(aps_history[c]),
                   history_text(far_history[c])));
    stories_left--;
  endtask

  // One story in a thread of its own; set_up only takes a crossing case to its DNR pair
  task automatic start_story(input int c, input bit set_up);
    stories_left++;
    fork
      if (set_up) begin
        fail_over(c, cross_lead[label_of[c]]);
        hold(c, label_of[c], 1'b1, 1'b0);
        stories_left--;
      end else begin
        exercise_story(c);
      end
    join_none
  endtask

  // Case name without the lane of a copy
  function automatic string lane_stem(string name);
    if (name.len() > 6 && name.substr(name.len() - 6, name.len() - 2) == "_lane")
      return name.substr(0, name.len() - 7);
    return name;
  endfunction

  function automatic int story_phase(string name);
    if (lane_stem(name) != name)
      return 6;
    if (cross_far_first.exists(name) && cross_far_first[name])
      return 0;
    if (name == "model_join")
      return 1;
    if (name == "model_join_1p1")
      return 2;
    if (name.len() > 6 && name.substr(0, 5) == "r20_3_")
      return 5;
    if (name.len() > 6 && name.substr(0, 5) == "r20_1_")
      return 4;
    if (name.len() > 5 && (name.substr(0, 4) == "keep_" || name.substr(0, 4) == "race_") &&
        !ends_with(name, "written") && !ends_with(name, "written_1p1"))
      return 4;
    if (name.len() > 6 && name.substr(0, 5) == "latch_" && !ends_with(name, "written") &&
        !ends_with(name, "written_1p1"))
      return 4;
    return 3;
  endfunction

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  task automatic test_exercise();
    string names[$];
    string timed[$];
    string switch_cases[$];
    string follow_cases[$];
    string copied[$];
    int    conns[$];
    int    lane_of[string];
    int    index_of[string];
    int    copies;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_DELAYED;
    ack_min  = 1;
    ack_max  = 200;

    // Cases that run side by side. Names ending in _1p1 are 1+1, and the revertive ones are
    // listed below.
    names = '{"mode_lead", "mode_lead_1p1", "mode_follow", "mode_exer_lead", "mode_exer_follow",
              "mode_exer_far", "wtr_to_dnr", "wtr_to_dnr_far", "cross_lead_one",
              "cross_follow_one", "cross_follow_one_1p1", "cross_working", "cross_working_rev",
              "enable_block", "enable_block_exer", "enable_far", "enable_rev", "fop_pm",
              "fop_inv", "fop_none", "fop_pm_far", "fop_none_far", "wtr_exer", "wtr_exer_1p1",
              "wtr_exer_far", "wtr_exer_both", "wtr_exer_far_wtr", "wtr_clear", "clear_one",
              "clear_one_1p1", "clear_one_far", "clear_both", "msw", "msw_far", "m3_1_lead",
              "m3_1_lead_1p1", "m3_1_follow", "m3_2_one", "m3_2_flight", "model_mixed_modes",
              "model_fop_clear", "model_mode_back", "model_fs_exer_1p1", "model_fs_exer_far_1p1",
              "model_against_1_2", "model_against_1_2_1p1", "model_against_1_1",
              "model_against_1_1_1p1", "enable_lead", "enable_lead_1p1", "model_join",
              "model_join_1p1", "r20_3_rr_rev"};

    // Forced or manual switch cleared at the end that holds it: the command, the holding end,
    // and for a non-revertive pair the way out of DNR (a second Clear at the holding end, or
    // MS-W at the block or the far end)
    switch_cases = '{"r20_1_fs_near_clear", "r20_1_fs_far_clear", "r20_1_msp_near_clear",
                     "r20_1_msp_far_clear", "r20_1_fs_near_clear_1p1", "r20_1_fs_far_clear_1p1",
                     "r20_1_msp_near_clear_1p1", "r20_1_msp_far_clear_1p1",
                     "r20_1_fs_near_msw_near", "r20_1_fs_near_msw_far", "r20_1_fs_far_msw_near",
                     "r20_1_fs_far_msw_far", "r20_1_msp_near_msw_near", "r20_1_msp_near_msw_far",
                     "r20_1_msp_far_msw_near", "r20_1_msp_far_msw_far", "r20_1_rev_fs_near",
                     "r20_1_rev_fs_far", "r20_1_rev_msp_near", "r20_1_rev_msp_far",
                     "r20_1_rev_fs_near_1p1", "r20_1_rev_msp_far_1p1"};
    foreach (switch_cases[i])
      names.push_back(switch_cases[i]);

    // Exercise written again at an offset from the NR 1 of the block's Clear, which takes
    // 2,048 cycles to reach the far end
    for (int k = 0; k < 4; k++)
      names.push_back($sformatf("r20_3_%0d", 512 * k));

    // Switches at both ends cleared in flight, a Clear in DNR against an exercise, and the
    // exercise signal and far RR ranking of ends with different revertive settings
    follow_cases = '{"keep_fs_near_first", "keep_fs_far_first", "keep_fs_one",
                     "keep_msp_near_first", "keep_msp_far_first", "keep_msp_one",
                     "keep_fs_near_first_1p1", "keep_fs_far_first_1p1", "keep_fs_one_1p1",
                     "keep_msp_near_first_1p1", "keep_msp_far_first_1p1", "keep_msp_one_1p1",
                     "keep_written", "keep_written_1p1",
                     "race_near_exercise_seen", "race_near_clear_seen", "race_near_clear_first",
                     "race_near_exercise_first", "race_far_exercise_seen", "race_far_clear_seen",
                     "race_far_clear_first", "race_far_exercise_first",
                     "race_near_clear_first_1p1", "race_far_exercise_first_1p1",
                     "model_mixed_modes_1p1", "mixed_modes_far", "mixed_modes_far_1p1",
                     "latch_clear_first", "latch_exercise_first", "latch_clear_after",
                     "latch_clear_first_1p1", "latch_written", "latch_written_1p1",
                     "rank_written", "rank_written_1p1"};

    // Crossing exercises in a DNR pair led by either end: the block's command first with the
    // far end's at an offset from the block's EXER, which takes 512 cycles to reach the far
    // end, or the far end's first with the block's ring command at an offset
    for (int k = 0; k < 8; k++)
      for (int lead = 0; lead < 2; lead++)
        for (int far_first = 0; far_first < 2; far_first++) begin
          string name;
          string role;
          string first;
          role  = lead ? "lead" : "follow";
          first = far_first ? "far" : "near";
          name  = $sformatf("cross_%s_%s_%0d", role, first, 160 * k);
          cross_lead[name]      = lead;
          cross_far_first[name] = far_first;
          cross_offset[name]    = 160 * k;
          if (far_first)
            timed.push_back(name);
          else
            names.push_back(name);
        end
    foreach (timed[i])
      names.push_back(timed[i]);
    foreach (follow_cases[i])
      names.push_back(follow_cases[i]);
    foreach (names[i]) begin
      lane_of[names[i]]  = i % LANES;
      index_of[names[i]] = 20 + 3 * i;
    end

    // Copy the cases that tell a revertive from a non-revertive far end under a sent EXER 1
    // into every lane, because each lane keeps the exercise signal in logic of its own. The
    // copies take indexes that no other case here uses. They run in a phase of their own,
    // because side by side with the other cases they delayed model_mode_back, which then
    // left WTR for NR 0 instead of DNR.
    copied = '{"latch_written", "latch_written_1p1", "latch_fop_written"};
    copies = 0;
    foreach (copied[k])
      for (int lane = 0; lane < LANES; lane++)
        if (!lane_of.exists(copied[k]) || lane != lane_of[copied[k]]) begin
          string name;
          name           = $sformatf("%s_lane%0d", copied[k], lane);
          lane_of[name]  = lane;
          index_of[name] = 100 + 3 * copies;
          names.push_back(name);
          copies++;
        end

    foreach (names[i]) begin
      string name;
      string stem;
      string base;
      bit    one_plus_one;
      bit    revertive;
      name         = names[i];
      stem         = lane_stem(name);
      one_plus_one = ends_with(stem, "_1p1");
      base         = one_plus_one ? stem.substr(0, stem.len() - 5) : stem;
      revertive    = base == "wtr_to_dnr" || base == "wtr_to_dnr_far" || base == "cross_working_rev" ||
                     base == "enable_rev" || base == "wtr_clear" || base == "model_mixed_modes" ||
                     base == "model_fs_exer" || base == "model_fs_exer_far" ||
                     base == "model_against_1_2" ||
                     (base.len() >= 8 && base.substr(0, 7) == "wtr_exer") ||
                     (base.len() > 6 && base.substr(0, 5) == "latch_") ||
                     (base.len() > 6 && base.substr(0, 5) == "r20_3_") ||
                     (base.len() > 10 && base.substr(0, 9) == "r20_1_rev_");
      xc[name] = connection_at(index_of[name], lane_of[name]);
      label_of[xc[name]] = name;
      case_of[xc[name]]  = base;
      if (base.len() > 6 && base.substr(0, 5) == "r20_1_") begin
        string rest;
        rest = base.substr(6, base.len() - 1);
        if (rest.substr(0, 3) == "rev_")
          rest = rest.substr(4, rest.len() - 1);
        case_of[xc[name]]         = "r20_1";
        switch_command[xc[name]]  = rest.substr(0, 2) == "fs_" ? CMD_FS : CMD_MS;
        rest = rest.substr(rest.substr(0, 2) == "fs_" ? 3 : 4, rest.len() - 1);
        switch_at_block[xc[name]] = rest.substr(0, 3) == "near";
        switch_exit[xc[name]]     = ends_with(rest, "msw_near") ? 1 :
                                    ends_with(rest, "msw_far") ? 2 : 0;
      end
      if (base.len() > 6 && base.substr(0, 5) == "r20_3_" && base != "r20_3_rr_rev") begin
        case_of[xc[name]]         = "r20_3";
        exercise_offset[xc[name]] = base.substr(6, base.len() - 1).atoi();
      end
      if (base.len() > 5 && base.substr(0, 4) == "keep_" && base != "keep_written") begin
        case_of[xc[name]]        = "keep";
        switch_command[xc[name]] = base.substr(5, 6) == "fs" ? CMD_FS : CMD_MS;
        clear_order[xc[name]]    = ends_with(base, "near_first") ? 0 :
                                   ends_with(base, "far_first") ? 1 : 2;
      end
      if (base.len() > 5 && base.substr(0, 4) == "race_") begin
        case_of[xc[name]]       = "race";
        race_at_block[xc[name]] = base.substr(5, 8) == "near";
        race_order[xc[name]]    = ends_with(base, "exercise_seen") ? 0 :
                                  ends_with(base, "clear_seen") ? 1 :
                                  ends_with(base, "clear_first") ? 2 : 3;
      end
      if (base.len() > 6 && base.substr(0, 5) == "latch_" && !ends_with(base, "written")) begin
        case_of[xc[name]]     = "latch";
        latch_order[xc[name]] = ends_with(base, "clear_first") ? 0 :
                                ends_with(base, "exercise_first") ? 1 : 2;
      end
      conns.push_back(xc[name]);
      config_of[xc[name]] = config_data(1'b1, !one_plus_one, revertive, 0, base == "wtr_clear" ? 3 : 1);
    end

    // Far ends: a muted one for no accepted APS at the block, a deaf one for none at the far
    // end, and 512 or 256 cycles in flight to the far end where a crossing is aimed
    foreach (names[i]) begin
      int c;
      c = xc[names[i]];
      case (case_of[c])
        "model_against_1_2": attach_far(c, RELEASE_1_2);
        "model_against_1_1": attach_far(c, RELEASE_1_1);
        default:             attach_far(c, RELEASE_2_0, names[i] == "fop_none" ||
                                                    names[i] == "r20_3_rr_rev" ||
                                                    ends_with(case_of[c], "written"));
      endcase
      if (names[i] == "fop_none_far")
        far_link(c, 1'b1, 1'b0);
      if (cross_offset.exists(names[i]))
        far_delay[c] = cross_far_first[names[i]] ? 256 : 512;
      if (names[i] == "m3_2_flight")
        far_delay[c] = 512;
      if (case_of[c] == "model_mixed_modes" || case_of[c] == "r20_3" || case_of[c] == "latch")
        far_command(c, OP_CONFIG, config_data(1'b1, config_of[c][1], 1'b0, 0, 1));
      if (case_of[c] == "mixed_modes_far")
        far_command(c, OP_CONFIG, config_data(1'b1, config_of[c][1], 1'b1, 0, 1));
      if (case_of[c] == "r20_3")
        far_delay[c] = 2048;
      aps_history[c] = {};
    end
    configure_list(conns);
    foreach (names[i])
      if (!far_mute[xc[names[i]]])
        far_repeat(xc[names[i]]);
    set_tick(64);

    // Phases: the timed crossings' DNR pairs, each joining exercise alone, then every other
    // case side by side. The timed crossings and the joins run with no other ring access, so
    // that nothing delays the block's command. Stories start from one place only, because the
    // simulator expands a task at each call and the story is large.
    for (int phase = 0; phase < 7; phase++) begin
      case (phase)
        0: note("crossings with the far end's exercise first");
        1: begin
          foreach (timed[i]) begin
            crossing(xc[timed[i]], cross_lead[timed[i]], 1'b1, cross_offset[timed[i]]);
            note($sformatf("%s: block sent%s, far end sent%s", timed[i],
                           history_text(aps_history[xc[timed[i]]]),
                           history_text(far_history[xc[timed[i]]])));
          end
          note("exercises joined at one visit");
        end
        3: note("cases side by side");
        4: note("forced and manual switches cleared, and Clears and exercises in flight, side by side");
        5: note("exercises between revertive and non-revertive ends");
        6: note("exercise signal under EXER 1 on every lane");
        default: ;
      endcase
      stories_left = 0;
      foreach (names[i])
        if (story_phase(names[i]) == phase)
          start_story(xc[names[i]], phase == 0);
      while (stories_left != 0)
        @(posedge clk);
    end

    final_check(conns, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // acceptance: failing APS confirmed in time, and disable and enable in mid-traffic, against
  // far ends that run the block's rules
  // ---------------------------------------------------------------------------------------

  // A tick of 4,096 cycles keeps one count a tick and leaves room for a status read between
  // boundaries
  localparam int ACCEPT_TICK = 4096;

  // Ways for an APS to fail acceptance
  localparam int BAD_CODE   = 0;
  localparam int BAD_SIGNAL = 1;
  localparam int BAD_TYPE   = 2;
  localparam int BAD_BOTH   = 3;

  localparam longint ANY_TIME = 64'h7FFF_FFFF_FFFF;

  int first_bad[int];
  int second_bad[int];

  // The far end's DNR with signal 1, spoilt
  function automatic logic [31:0] bad_aps(int c, int kind);
    logic [3:0] own;
    logic [3:0] other;
    own   = protection_type(config_of[c][1], 1'b0);
    other = protection_type(!config_of[c][1], 1'b0);
    case (kind)
      BAD_CODE:   return aps_word(4'b0011, own, 8'd1, 8'd1);
      BAD_SIGNAL: return aps_word(REQ_DNR, own, 8'd2, 8'd1);
      BAD_TYPE:   return aps_word(REQ_DNR, other, 8'd1, 8'd1);
      default:    return aps_word(4'b0011, other, 8'd1, 8'd1);
    endcase
  endfunction

  function automatic bit bad_pm(int kind);
    return kind == BAD_TYPE || kind == BAD_BOTH;
  endfunction

  function automatic bit bad_inv(int kind);
    return kind != BAD_TYPE;
  endfunction

  function automatic longint boundary_after(longint t, int count);
    return wheel_model::nth_after(t, count, settings.wheel.period, settings.wheel.phase);
  endfunction

  // Earliest and latest cycle at which the flags of a mark can change the block's APS. The
  // mark's visit follows the failing APS within a sweep, and the flags are set at the third
  // tick boundary that the connection counts after that visit.
  function automatic longint confirm_earliest(longint arrival);
    return boundary_after(arrival, 3) - settings.wheel.err;
  endfunction

  function automatic longint confirm_latest(longint arrival);
    return boundary_after(arrival + SWEEP + 64, 3) + settings.wheel.err + SWEEP + 200;
  endfunction

  task automatic wait_until(input longint t);
    while (cyc < t)
      @(posedge clk);
  endtask

  // Send a far APS at the block and wait until the block has taken it
  task automatic send_taken(input int c, input logic [31:0] aps, output longint taken);
    longint since;
    since = cyc;
    send_message(c, near_flags[c], 1'b1, aps);
    while (rx_tail_cycle[c] < since)
      @(posedge clk);
    taken = rx_tail_cycle[c];
  endtask

  // The block's APS after the far end dropped out came within the confirmation window
  function automatic void expect_confirmed(int c, longint arrival, string what);
    if (aps_cycle[c] < confirm_earliest(arrival) || aps_cycle[c] > confirm_latest(arrival))
      fail($sformatf("%s: connection %0d dropped the far end %0d cycles after the failing APS, expected %0d to %0d",
                     what, c, aps_cycle[c] - arrival, confirm_earliest(arrival) - arrival,
                     confirm_latest(arrival) - arrival));
    else
      note($sformatf("%s: connection %0d dropped the far end %0d cycles after the failing APS",
                     what, c, aps_cycle[c] - arrival));
  endfunction

  // Flags and failure mark in a status word; a mark of -1 is not judged
  task automatic expect_flags(input int c, input bit pm, input bit inv, input int marked,
                              input longint deadline, input string what);
    logic [63:0] word;
    conn_op(c, OP_STATUS, '0, word);
    if (cyc > deadline)
      fail($sformatf("%s: connection %0d status read done at cycle %0d, after %0d", what, c,
                     cyc, deadline));
    if (word[50] != pm || word[51] != inv)
      fail($sformatf("%s: connection %0d status %h with fop_pm %0d fop_inv %0d, expected %0d %0d",
                     what, c, word, word[50], word[51], pm, inv));
    if (marked >= 0 && (word[62:58] != 5'd0) != (marked == 1))
      fail($sformatf("%s: connection %0d status %h with failure mark bits %b, expected the mark %s",
                     what, c, word, word[62:58], set_text(marked == 1)));
  endtask

  // A disabled connection: nothing sent since the mark, working in the map, and a state word
  // that holds NR 0, no effective defect and no timer. With marked 0 or 1 the word also holds
  // no flag, and the failure mark clear or set.
  task automatic expect_disabled(input int c, input int marked, input string what);
    logic [63:0] word;
    longint      start;
    start = cyc;
    conn_op(c, OP_STATUS, '0, word);

    // Give the map entry the time of a swap and a read of the whole bank
    while (last_word[c / 8][16 * (c % 8) +: 2] != 2'b00 && cyc < start + MAP_SETTLE)
      @(posedge clk);
    if (last_word[c / 8][16 * (c % 8) +: 2] != 2'b00)
      fail($sformatf("%s: connection %0d disabled with map bridge/selector %b, expected 00", what,
                     c, last_word[c / 8][16 * (c % 8) +: 2]));
    expect_quiet_since(c, what);
    if (word[0] || word[31:30] != 2'b00 || word[35:32] != REQ_NR || word[29] ||
        word[24:21] != 4'd0 || word[54:53] != TIMER_NONE)
      fail($sformatf("%s: connection %0d disabled with status %h, expected NR 0 on working with no effective defect and no timer",
                     what, c, word));
    if (marked >= 0 && (word[51:50] != 2'b00 || (word[62:58] != 5'd0) != (marked == 1)))
      fail($sformatf("%s: connection %0d disabled with status %h, expected no flag and the failure mark %s",
                     what, c, word, set_text(marked == 1)));
  endtask

  task automatic expect_timer(input int c, input logic [1:0] kind, input string what);
    logic [63:0] word;
    conn_op(c, OP_STATUS, '0, word);
    if (word[54:53] != kind)
      fail($sformatf("%s: connection %0d timer kind %0d, expected %0d", what, c, word[54:53], kind));
  endtask

  task automatic acceptance_story(input int c);
    longint arrival;
    longint second;
    longint start;
    case (case_of[c])

      // One failing APS and the far end's APS again: nothing moves, no flag, mark cleared
      // (R20-2, R4-5)
      "once_code", "once_type": begin
        fail_over(c, 1'b0);
        hold(c, label_of[c], 1'b1, 1'b0);
        send_taken(c, bad_aps(c, first_bad[c]), arrival);
        expect_flags(c, 1'b0, 1'b0, 1, confirm_earliest(arrival), label_of[c]);
        far_repeat(c);
        wait_until(confirm_latest(arrival) + SWEEP);
        expect_flags(c, 1'b0, 1'b0, 0, ANY_TIME, label_of[c]);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
      end

      // A failing APS sent again a tick later, with the same or other reasons. The count goes
      // on, the far end drops out at the third counted tick with the flags of the latest
      // reasons, and from then on each failing APS sets its own flags at once (R20-2, R4-5,
      // R20-6).
      "steady_code", "steady_signal", "steady_type", "pm_then_inv", "inv_then_pm",
      "both_reasons": begin
        fail_over(c, 1'b0);
        hold(c, label_of[c], 1'b1, 1'b0);
        send_taken(c, bad_aps(c, first_bad[c]), arrival);
        wait_cycles(ACCEPT_TICK);
        send_taken(c, bad_aps(c, second_bad[c]), second);
        expect_flags(c, 1'b0, 1'b0, 1, confirm_earliest(arrival), label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        wait_until(confirm_earliest(arrival));
        release_hold(c);
        wait_sent(c, sent(REQ_NR, 1'b0), confirm_latest(arrival) - cyc + SWEEP);
        expect_confirmed(c, arrival, label_of[c]);
        expect_flags(c, bad_pm(second_bad[c]), bad_inv(second_bad[c]), -1, ANY_TIME, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        if (far_state[c].selector != 1'b1)
          fail($sformatf("%s: connection %0d far end left protection", label_of[c], c));
        send_taken(c, bad_aps(c, first_bad[c]), second);
        expect_flags(c, bad_pm(first_bad[c]), bad_inv(first_bad[c]), -1, ANY_TIME, label_of[c]);
        far_repeat(c);
        wait_cycles(XR);
        expect_flags(c, 1'b0, 1'b0, 0, ANY_TIME, label_of[c]);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
      end

      // An accepted APS between two failing ones: the count starts again at the second
      // (R20-2, R4-5)
      "valid_between": begin
        fail_over(c, 1'b0);
        hold(c, label_of[c], 1'b1, 1'b0);
        send_taken(c, bad_aps(c, BAD_CODE), arrival);
        wait_cycles(ACCEPT_TICK);
        far_repeat(c);
        expect_flags(c, 1'b0, 1'b0, 0, confirm_earliest(arrival), label_of[c]);
        wait_cycles(ACCEPT_TICK);
        send_taken(c, bad_aps(c, BAD_CODE), second);
        wait_until(confirm_earliest(second));
        release_hold(c);
        wait_sent(c, sent(REQ_NR, 1'b0), confirm_latest(second) - cyc + SWEEP);
        expect_confirmed(c, second, label_of[c]);
        expect_flags(c, 1'b0, 1'b1, -1, ANY_TIME, label_of[c]);
        far_repeat(c);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
      end

      // The far end leads in DNR and is written to the other architecture, so its APS fail
      // the type check. Its Clear then sends NR 0, still failing. The block follows the far
      // DNR until fop_pm is set, and then returns to working (R20-2).
      "r20_2": begin
        fail_over(c, 1'b0);
        expect_pair(c, 1'b1, label_of[c]);
        start = cyc;
        far_command(c, OP_CONFIG, config_data(1'b1, !config_of[c][1], 1'b0, 0, 1));
        while (rx_tail_cycle[c] < start)
          @(posedge clk);
        arrival = rx_tail_cycle[c];
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        far_command(c, OP_OPERATOR, CMD_CLEAR);
        expect_far(c, REQ_NR, 1'b0, label_of[c]);
        expect_flags(c, 1'b0, 1'b0, 1, confirm_earliest(arrival), label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
        wait_sent(c, sent(REQ_NR, 1'b0), confirm_latest(arrival) - cyc + SWEEP);
        expect_confirmed(c, arrival, label_of[c]);
        expect_flags(c, 1'b1, 1'b0, -1, ANY_TIME, label_of[c]);
        wait_cycles(XR);
        if (last_word[c / 8][16 * (c % 8)] != 1'b0 || far_state[c].selector != 1'b0)
          fail($sformatf("%s: connection %0d selects %0d here and %0d at the far end, expected 0",
                         label_of[c], c, last_word[c / 8][16 * (c % 8)], far_state[c].selector));
      end

      // Disabled with a defect, enabled with it still high: SF 1 at once (R4-6)
      "dis_defect": begin
        near_defect(c, F_SFW);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_SF, 1'b1), label_of[c]);
        mark(c);
        enable_at(c, 1'b1, 1'b0);
        wait_cycles(XR);
        expect_disabled(c, -1, label_of[c]);
        expect_far(c, REQ_NR, 1'b1, label_of[c]);
        near_defect(c, F_SFW);
        wait_cycles(XR);
        expect_quiet_since(c, label_of[c]);
        enable_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_sent_since(c, '{sent(REQ_SF, 1'b1)}, label_of[c]);
        expect_pair(c, 1'b1, label_of[c]);
        near_defect(c, F_NONE);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
      end

      // Disabled while the hold-off runs: the timer stops, and the enable starts a new
      // hold-off of its own, so SF 1 follows NR 0 by the full hold-off (R4-6)
      "dis_holdoff": begin
        near_defect(c, F_SFW);
        wait_cycles(ACCEPT_TICK);
        expect_outcome(c, sent(REQ_NR, 1'b0), label_of[c]);
        expect_timer(c, TIMER_HOLDOFF, label_of[c]);
        mark(c);
        enable_at(c, 1'b1, 1'b0);
        wait_cycles(4 * ACCEPT_TICK);
        expect_disabled(c, -1, label_of[c]);
        start = cyc;
        enable_at(c, 1'b1, 1'b1);
        expect_timer(c, TIMER_HOLDOFF, label_of[c]);
        expect_sent_since(c, '{sent(REQ_NR, 1'b0)}, label_of[c]);
        wait_sent(c, sent(REQ_SF, 1'b1), 6 * ACCEPT_TICK);
        if (aps_cycle[c] < boundary_after(start, 4) - settings.wheel.err)
          fail($sformatf("%s: connection %0d sent SF 1 %0d cycles after the enable, before its hold-off",
                         label_of[c], c, aps_cycle[c] - start));
        expect_sent_since(c, '{sent(REQ_NR, 1'b0), sent(REQ_SF, 1'b1)}, label_of[c]);
        near_defect(c, F_NONE);
        wait_cycles(XR);
        expect_outcome(c, sent(REQ_DNR, 1'b1), label_of[c]);
      end

      // Disabled during WTR: the timer stops, and the enabled end sends NR 0 (R4-6)
      "dis_wtr": begin
        fail_over(c, 1'b1);
        expect_outcome(c, sent(REQ_WTR, 1'b1), label_of[c]);
        expect_far(c, REQ_NR, 1'b1, label_of[c]);
        mark(c);
        enable_at(c, 1'b1, 1'b0);
        wait_cycles(XR);
        expect_disabled(c, -1, label_of[c]);
        enable_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_sent_since(c, '{sent(REQ_NR, 1'b0)}, label_of[c]);
        expect_pair(c, 1'b0, label_of[c]);
        expect_timer(c, TIMER_NONE, label_of[c]);
      end

      // Disabled with the mark set, enabled before or after its flag (R4-6). The mark counts
      // on while disabled.
      "dis_mark_early", "dis_mark_late": begin
        fail_over(c, 1'b0);
        send_taken(c, bad_aps(c, BAD_CODE), arrival);
        mark(c);
        enable_at(c, 1'b1, 1'b0);
        expect_disabled(c, 1, label_of[c]);
        if (case_of[c] == "dis_mark_early") begin
          enable_at(c, 1'b1, 1'b1);
          wait_cycles(SWEEP);
          if (cyc > confirm_earliest(arrival))
            fail($sformatf("%s: connection %0d enabled too late to see the mark", label_of[c], c));
          expect_sent_since(c, '{sent(REQ_NR, 1'b1)}, label_of[c]);
          expect_pair(c, 1'b1, label_of[c]);
          wait_sent(c, sent(REQ_NR, 1'b0), confirm_latest(arrival) - cyc + SWEEP);
          expect_confirmed(c, arrival, label_of[c]);
        end else begin
          wait_until(confirm_latest(arrival) + SWEEP);
          expect_flags(c, 1'b0, 1'b1, -1, ANY_TIME, label_of[c]);
          expect_quiet_since(c, label_of[c]);
          enable_at(c, 1'b1, 1'b1);
          wait_cycles(XR);
          expect_sent_since(c, '{sent(REQ_NR, 1'b0)}, label_of[c]);
          expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        end
        far_repeat(c);
        wait_cycles(XR);
        expect_pair(c, 1'b1, label_of[c]);
        expect_outcome(c, sent(REQ_NR, 1'b1), label_of[c]);
      end

      // Disabled while it follows a far DNR: the far end stays in DNR on the repeated NR 1,
      // and the enabled end follows it again with one NR 1 (R4-6)
      "dis_far_dnr": begin
        fail_over(c, 1'b0);
        expect_pair(c, 1'b1, label_of[c]);
        mark(c);
        enable_at(c, 1'b1, 1'b0);
        wait_cycles(XR);
        expect_disabled(c, -1, label_of[c]);
        expect_far(c, REQ_DNR, 1'b1, label_of[c]);
        if (far_state[c].selector != 1'b1)
          fail($sformatf("%s: connection %0d far end left protection", label_of[c], c));
        enable_at(c, 1'b1, 1'b1);
        wait_cycles(XR);
        expect_sent_since(c, '{sent(REQ_NR, 1'b1)}, label_of[c]);
        expect_pair(c, 1'b1, label_of[c]);
      end

      default: fail($sformatf("no acceptance case named %s", label_of[c]));
    endcase
    note($sformatf("%s: block sent%s, far end sent%s", label_of[c], history_text(aps_history[c]),
                   history_text(far_history[c])));
    stories_left--;
  endtask

  // One case in a thread of its own, after a delay
  task automatic start_acceptance(input int c, input longint delay);
    stories_left++;
    fork
      begin
        wait_cycles(delay);
        acceptance_story(c);
      end
    join_none
  endtask

  task automatic test_acceptance();
    string names[$];
    string copied[$];
    int    conns[$];
    int    lane_of[string];
    int    index_of[string];
    int    copies;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_DELAYED;
    ack_min  = 1;
    ack_max  = 200;

    // Every pair is 1:1 and non-revertive with a hold-off of 0 unless listed below
    names = '{"once_code", "once_type", "steady_code", "steady_signal", "steady_type",
              "steady_type_1p1", "pm_then_inv", "inv_then_pm", "both_reasons", "valid_between",
              "r20_2", "dis_defect", "dis_holdoff", "dis_wtr", "dis_mark_early",
              "dis_mark_late", "dis_far_dnr"};
    foreach (names[i]) begin
      lane_of[names[i]]  = i % LANES;
      index_of[names[i]] = 30 + 7 * i;
    end

    // Copy the cases that tell a type mismatch from a bad code into every other lane, because
    // each lane judges the reasons in logic of its own
    copied = '{"steady_code", "steady_type", "pm_then_inv", "inv_then_pm"};
    copies = 0;
    foreach (copied[k])
      for (int lane = 0; lane < LANES; lane++)
        if (lane != lane_of[copied[k]]) begin
          string name;
          name           = $sformatf("%s_lane%0d", copied[k], lane);
          lane_of[name]  = lane;
          index_of[name] = 160 + 3 * copies;
          names.push_back(name);
          copies++;
        end

    foreach (names[i]) begin
      string name;
      string base;
      bit    one_plus_one;
      int    c;
      name         = names[i];
      one_plus_one = ends_with(name, "_1p1");
      base         = one_plus_one ? name.substr(0, name.len() - 5) : name;
      if (name.len() > 6 && name.substr(name.len() - 6, name.len() - 2) == "_lane")
        base = name.substr(0, name.len() - 7);
      c            = connection_at(index_of[name], lane_of[name]);
      xc[name]    = c;
      label_of[c] = name;
      case_of[c]  = base;
      conns.push_back(c);
      config_of[c] = config_data(1'b1, !one_plus_one, base == "dis_wtr",
                                 base == "dis_holdoff" ? 3 : 0, 1);
      first_bad[c]  = BAD_CODE;
      second_bad[c] = BAD_CODE;
      case (base)
        "once_type", "steady_type": begin
          first_bad[c]  = BAD_TYPE;
          second_bad[c] = BAD_TYPE;
        end
        "steady_signal": begin
          first_bad[c]  = BAD_SIGNAL;
          second_bad[c] = BAD_SIGNAL;
        end
        "pm_then_inv":  first_bad[c] = BAD_TYPE;
        "inv_then_pm":  second_bad[c] = BAD_TYPE;
        "both_reasons": begin
          first_bad[c]  = BAD_BOTH;
          second_bad[c] = BAD_BOTH;
        end
        default: ;
      endcase
    end
    foreach (conns[i]) begin
      attach_far(conns[i], RELEASE_2_0);
      aps_history[conns[i]] = {};
    end
    configure_list(conns);
    foreach (conns[i])
      far_repeat(conns[i]);
    set_tick(ACCEPT_TICK);
    measure_wheel(1'b0, 4 * ACCEPT_TICK);

    // Start the cases a tick and a half apart, so that their status reads do not queue on
    // the ring behind each other
    stories_left = 0;
    foreach (conns[i])
      start_acceptance(conns[i], i * (ACCEPT_TICK * 3 / 2));
    while (stories_left != 0)
      @(posedge clk);

    final_check(conns, 1'b1);
  endtask

  // A long wait-to-restore on a connection of stream 3 keeps the sweep running on one phase,
  // at a tick of 100 cycles
  int     keeper_conn      = connection_at(500, 7);
  longint keeper_departure = 0;

  task automatic start_keeper();
    int count;
    config_of[keeper_conn] = config_data(1'b1, 1'b1, 1'b1, 0, 15);
    set_tick(100);
    count = aps_count[keeper_conn];
    configure(keeper_conn, 1'b1, 1'b1, 1'b1, 0, 15);
    wait_aps(keeper_conn, count + 1, 2 * SWEEP);
    send_message(keeper_conn, F_SFW, 1'b0, '0);
    wait_aps(keeper_conn, count + 2, 2 * SWEEP);
    send_message(keeper_conn, F_NONE, 1'b0, '0);
    wait_aps(keeper_conn, count + 3, 2 * SWEEP);
    keeper_departure = aps_cycle[keeper_conn];
    if (aps_last[keeper_conn][31:28] != REQ_WTR)
      fail($sformatf("connection %0d sent %s, expected WTR 1 to keep the sweep running",
                     keeper_conn, aps_text(aps_last[keeper_conn])));
  endtask

  task automatic stop_keeper();
    operator_command(keeper_conn, CMD_CLEAR);
  endtask

  // ---------------------------------------------------------------------------------------
  // pairs: two connections of the block looped as the two ends of one protection group, with
  // a defect on working that clears at both ends at once or more than a round trip apart
  // ---------------------------------------------------------------------------------------

  string      pair_name[$];
  int         pair_a[$];
  int         pair_b[$];
  logic [3:0] pair_defect[$];
  bit         pair_apart[$];
  longint     pair_clear[$];

  function automatic void add_pair(string name, int index, int lane, bit streams, bit arch,
                                   bit revertive, logic [3:0] defect, int delay, bit apart);
    int a;
    int b;
    a = connection_at(index, lane);
    b = connection_at(streams ? index + 128 : index, (lane + 3) % LANES);
    pair_name.push_back(name);
    pair_a.push_back(a);
    pair_b.push_back(b);
    pair_defect.push_back(defect);
    pair_apart.push_back(apart);
    pair_clear.push_back(0);
    loop_peer[a]   = b;
    loop_peer[b]   = a;
    loop_delay[a]  = delay;
    loop_delay[b]  = delay;
    loop_flags[a]  = F_NONE;
    loop_flags[b]  = F_NONE;
    config_of[a]   = config_data(1'b1, arch, revertive, 0, 1);
    config_of[b]   = config_of[a];
    aps_history[a] = {};
    aps_history[b] = {};
  endfunction

  // Flags at one end from cycle not_before on, carried by every later message to it
  function automatic void loop_defect(int c, logic [3:0] flags, longint not_before);
    loop_flags[c] = flags;
    send_message(c, flags, 1'b0, '0, not_before);
  endfunction

  // First cycle after time t at which the write of an index lies half a sweep ahead, from
  // the departure of an APS written at index origin. The sweep must run without a stop.
  function automatic longint half_sweep_before(int index, int origin, longint departure,
                                               longint t);
    longint write;
    write = departure + 4 * (index / 2 - origin / 2) + index % 2 - origin % 2 - SWEEP / 2;
    while (write < t)
      write += SWEEP;
    while (write - SWEEP >= t)
      write -= SWEEP;
    return write;
  endfunction

  // NR 1 and WTR 1 after the clear, then NR 0, with NR 1 between where the end's timer
  // expired while the other end's WTR 1 still stood
  function automatic void expect_restored(int c, string what);
    string seen;
    seen = sent_since(c);
    if (seen != " NR 1 WTR 1 NR 0" && seen != " NR 1 WTR 1 NR 1 NR 0")
      fail($sformatf("%s: connection %0d sent%s since, expected NR 1 WTR 1 NR 0, %s", what, c,
                     seen, "with NR 1 before NR 0 at most"));
  endfunction

  // Order a list of cases by a time of each
  function automatic void sort_by(ref int order[$], input longint key[$]);
    for (int i = 1; i < order.size(); i++)
      for (int j = i; j > 0 && key[order[j]] < key[order[j - 1]]; j--) begin
        int t;
        t            = order[j];
        order[j]     = order[j - 1];
        order[j - 1] = t;
      end
  endfunction

  task automatic test_pairs();
    int     conns[$];
    int     order[$];
    longint due[$];
    longint left[int];
    longint earliest;
    longint start;
    bit     waiting;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_IMMEDIATE;

    // Ends cleared in one cycle, one index in two lanes, at line delays of 10 to 2,000 cycles
    for (int k = 0; k < 4; k++) begin
      int delay;
      delay = k == 0 ? 10 : k == 1 ? 300 : k == 2 ? 1000 : 2000;
      add_pair($sformatf("both_nrev_sf_d%0d", delay), 10 + 4 * pair_name.size(), k, 1'b0, 1'b1,
               1'b0, F_SFW, delay, 1'b0);
      add_pair($sformatf("both_nrev_sf_d%0d_1p1", delay), 10 + 4 * pair_name.size(), k + 4,
               1'b0, 1'b0, 1'b0, F_SFW, delay, 1'b0);
    end
    for (int k = 0; k < 3; k++) begin
      int delay;
      delay = k == 0 ? 10 : k == 1 ? 1000 : 2000;
      add_pair($sformatf("both_rev_sf_d%0d", delay), 10 + 4 * pair_name.size(), k + 1, 1'b0,
               1'b1, 1'b1, F_SFW, delay, 1'b0);
      add_pair($sformatf("both_rev_sf_d%0d_1p1", delay), 10 + 4 * pair_name.size(), k + 5,
               1'b0, 1'b0, 1'b1, F_SFW, delay, 1'b0);
    end
    add_pair("both_nrev_sd_d100", 10 + 4 * pair_name.size(), 2, 1'b0, 1'b1, 1'b0, F_SDW, 100,
             1'b0);
    add_pair("both_nrev_sd_d1200_1p1", 10 + 4 * pair_name.size(), 6, 1'b0, 1'b0, 1'b0, F_SDW,
             1200, 1'b0);
    add_pair("both_rev_sd_d600", 10 + 4 * pair_name.size(), 3, 1'b0, 1'b1, 1'b1, F_SDW, 600,
             1'b0);
    add_pair("both_rev_sd_d1800_1p1", 10 + 4 * pair_name.size(), 7, 1'b0, 1'b0, 1'b1, F_SDW,
             1800, 1'b0);

    // Ends on two streams, cleared in one cycle and visited 256 cycles apart
    add_pair("both_nrev_sf_d1500_streams", 130, 0, 1'b1, 1'b1, 1'b0, F_SFW, 1500, 1'b0);
    add_pair("both_nrev_sd_d2000_streams_1p1", 134, 1, 1'b1, 1'b0, 1'b0, F_SDW, 2000, 1'b0);
    add_pair("both_rev_sf_d1500_streams", 138, 2, 1'b1, 1'b1, 1'b1, F_SFW, 1500, 1'b0);

    // Ends cleared more than a round trip apart, end A first
    add_pair("apart_nrev_sf_d200", 150, 4, 1'b0, 1'b1, 1'b0, F_SFW, 200, 1'b1);
    add_pair("apart_rev_sf_d200", 154, 5, 1'b0, 1'b1, 1'b1, F_SFW, 200, 1'b1);
    add_pair("apart_nrev_sd_d1000_1p1", 158, 6, 1'b0, 1'b0, 1'b0, F_SDW, 1000, 1'b1);
    add_pair("apart_rev_sd_d50_1p1", 162, 7, 1'b0, 1'b0, 1'b1, F_SDW, 50, 1'b1);

    foreach (pair_name[p]) begin
      conns.push_back(pair_a[p]);
      conns.push_back(pair_b[p]);
    end
    configure_list(conns);
    start_keeper();
    conns.push_back(keeper_conn);
    wait_cycles(2 * 2000 + 2 * SWEEP);

    // Defect on working at both ends
    note("defect on working at both ends of every pair");
    foreach (pair_name[p]) begin
      loop_defect(pair_a[p], pair_defect[p], 0);
      loop_defect(pair_b[p], pair_defect[p], 0);
    end
    wait_cycles(2 * 2000 + 4 * SWEEP);
    foreach (pair_name[p]) begin
      logic [4:0] value;
      value = sent(pair_defect[p] == F_SFW ? REQ_SF : REQ_SD, 1'b1);
      expect_outcome(pair_a[p], value, pair_name[p]);
      expect_outcome(pair_b[p], value, pair_name[p]);
      mark(pair_a[p]);
      mark(pair_b[p]);
    end

    // Clear both ends in one cycle, half a sweep before their visit, in time order
    note("defect cleared at both ends in one cycle, or at end A alone");
    foreach (pair_name[p]) begin
      due.push_back(half_sweep_before(index_of(pair_a[p]), index_of(keeper_conn), keeper_departure,
                                      cyc + 64));
      order.push_back(p);
    end
    sort_by(order, due);
    foreach (order[i]) begin
      int p;
      p = order[i];
      loop_defect(pair_a[p], F_NONE, due[p]);
      if (!pair_apart[p])
        loop_defect(pair_b[p], F_NONE, due[p]);
      pair_clear[p] = due[p];
    end
    wait_cycles(2 * 2000 + 4 * SWEEP);

    // End B of the other pairs later, more than a round trip after end A
    note("defect cleared at end B, more than a round trip after end A");
    order.delete();
    due.delete();
    foreach (pair_name[p]) begin
      due.push_back(half_sweep_before(index_of(pair_b[p]), index_of(keeper_conn), keeper_departure,
                                      cyc + 64));
      if (pair_apart[p])
        order.push_back(p);
    end
    sort_by(order, due);
    foreach (order[i]) begin
      int p;
      p = order[i];
      loop_defect(pair_b[p], F_NONE, due[p]);
      pair_clear[p] = due[p];
    end
    wait_cycles(2 * 2000 + 4 * SWEEP);

    // Both ends rest in DNR or WTR on protection, each after NR 1 while the other's SF or SD
    // was its far request. Ends cleared apart: A follows with NR 1, B sends DNR or WTR.
    foreach (pair_name[p]) begin
      logic [4:0] rest;
      int         a;
      int         b;
      a    = pair_a[p];
      b    = pair_b[p];
      rest = sent(config_of[a][2] ? REQ_WTR : REQ_DNR, 1'b1);
      if (pair_apart[p]) begin
        expect_sent_since(a, '{sent(REQ_NR, 1'b1)}, pair_name[p]);
        expect_sent_since(b, '{rest}, pair_name[p]);
        expect_outcome(a, sent(REQ_NR, 1'b1), pair_name[p]);
        expect_outcome(b, rest, pair_name[p]);
      end else begin
        expect_sent_since(a, '{sent(REQ_NR, 1'b1), rest}, pair_name[p]);
        expect_sent_since(b, '{sent(REQ_NR, 1'b1), rest}, pair_name[p]);
        expect_outcome(a, rest, pair_name[p]);
        expect_outcome(b, rest, pair_name[p]);
      end
    end

    // Revertive pairs return to working only when wait-to-restore expires, a minute after
    // the last clear at the earliest
    note("revertive pairs wait to restore");
    earliest = MINUTE * settings.wheel.period - SWEEP;
    start    = cyc;
    waiting  = 1'b1;
    while (waiting && cyc - start < 3 * MINUTE * settings.wheel.period) begin
      waiting = 1'b0;
      foreach (pair_name[p]) begin
        if (!config_of[pair_a[p]][2])
          continue;
        for (int e = 0; e < 2; e++) begin
          int c;
          c = e ? pair_b[p] : pair_a[p];
          if (!left.exists(c) && aps_cycle[c] > pair_clear[p] && !aps_last[c][16]) begin
            left[c] = aps_cycle[c];
            if (left[c] - pair_clear[p] < earliest)
              fail($sformatf("%s: connection %0d sent %s %0d cycles after the clear, %s %0d",
                             pair_name[p], c, aps_text(aps_last[c]), left[c] - pair_clear[p],
                             "before a wait-to-restore of", earliest + SWEEP));
          end
          if (!left.exists(c))
            waiting = 1'b1;
        end
      end
      wait_cycles(64);
    end
    wait_cycles(2 * 2000 + 2 * SWEEP);
    foreach (pair_name[p]) begin
      int a;
      int b;
      a = pair_a[p];
      b = pair_b[p];
      if (config_of[a][2]) begin
        expect_outcome(a, sent(REQ_NR, 1'b0), pair_name[p]);
        expect_outcome(b, sent(REQ_NR, 1'b0), pair_name[p]);
        if (pair_apart[p]) begin
          expect_sent_since(a, '{sent(REQ_NR, 1'b1), sent(REQ_NR, 1'b0)}, pair_name[p]);
          expect_sent_since(b, '{sent(REQ_WTR, 1'b1), sent(REQ_NR, 1'b0)}, pair_name[p]);
        end else begin
          expect_restored(a, pair_name[p]);
          expect_restored(b, pair_name[p]);
        end
      end else begin
        expect_outcome(a, sent(pair_apart[p] ? REQ_NR : REQ_DNR, 1'b1), pair_name[p]);
        expect_outcome(b, sent(REQ_DNR, 1'b1), pair_name[p]);
      end
      note($sformatf("%s: connections %0d and %0d sent%s and%s", pair_name[p], a, b,
                     history_text(aps_history[a]), history_text(aps_history[b])));
    end
    stop_keeper();
    final_check(conns, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // pair_rules: looped pairs for switch_kept, with a second defect, a Clear at the visit of
  // the switch, Clears, disables, commands and wait-to-restore expiries at both ends
  // ---------------------------------------------------------------------------------------

  int         change_conn[$];
  logic [3:0] change_flags[$];
  longint     change_due[$];

  // Flag changes of several pairs, sent in time order
  function automatic void plan_change(int c, logic [3:0] flags, longint due);
    change_conn.push_back(c);
    change_flags.push_back(flags);
    change_due.push_back(due);
  endfunction

  function automatic void send_changes();
    int order[$];
    foreach (change_due[i])
      order.push_back(i);
    sort_by(order, change_due);
    foreach (order[i])
      loop_defect(change_conn[order[i]], change_flags[order[i]], change_due[order[i]]);
    change_conn.delete();
    change_flags.delete();
    change_due.delete();
  endfunction

  function automatic longint due_at(int c, longint t);
    return half_sweep_before(index_of(c), index_of(keeper_conn), keeper_departure, t);
  endfunction

  function automatic bit sent_code_since(int c, logic [3:0] code);
    for (int i = history_mark[c]; i < aps_history[c].size(); i++)
      if (aps_history[c][i][4:1] == code)
        return 1'b1;
    return 1'b0;
  endfunction

  // Selector on working: any APS with signal 0 since the mark
  function automatic void expect_protected_since(int c, string what);
    for (int i = history_mark[c]; i < aps_history[c].size(); i++)
      if (!aps_history[c][i][0]) begin
        fail($sformatf("%s: connection %0d sent%s since, expected signal 1 throughout", what, c,
                       sent_since(c)));
        return;
      end
  endfunction

  function automatic void expect_none_since(int c, logic [3:0] code, string what);
    if (sent_code_since(c, code))
      fail($sformatf("%s: connection %0d sent%s since, expected no %s", what, c, sent_since(c),
                     code_name(code)));
  endfunction

  function automatic bit rule_case(int p, string kind);
    return pair_name[p].substr(0, kind.len() - 1) == kind;
  endfunction

  task automatic test_pair_rules();
    int     conns[$];
    int     timed[$];
    longint left[int];
    longint earliest;
    longint start;
    longint t;
    bit     waiting;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_IMMEDIATE;

    // Drop the pairs of an earlier phase
    pair_name.delete();
    pair_a.delete();
    pair_b.delete();
    pair_defect.delete();
    pair_apart.delete();
    pair_clear.delete();
    loop_peer.delete();
    loop_delay.delete();
    loop_flags.delete();
    loop_conn.delete();
    loop_due.delete();
    loop_aps.delete();

    // Cases, named by the finding that each comes from
    add_pair("h2_nrev_d2000", 220, 0, 1'b0, 1'b1, 1'b0, F_SFW, 2000, 1'b0);
    add_pair("h2_rev_d2000_1p1", 220, 1, 1'b0, 1'b0, 1'b1, F_SFW, 2000, 1'b0);
    add_pair("r1_rev_d2000", 224, 0, 1'b0, 1'b1, 1'b1, F_SFW, 2000, 1'b0);
    add_pair("r1_rev_d1500_streams_1p1", 226, 1, 1'b1, 1'b0, 1'b1, F_SFW, 1500, 1'b0);
    add_pair("clears_wtr_d2000", 228, 2, 1'b0, 1'b1, 1'b1, F_SFW, 2000, 1'b0);
    add_pair("clears_dnr_d2000_1p1", 228, 3, 1'b0, 1'b0, 1'b0, F_SDW, 2000, 1'b0);
    add_pair("disable_dnr_d2000", 232, 2, 1'b0, 1'b1, 1'b0, F_SFW, 2000, 1'b0);
    add_pair("r24_1_rev_d2000", 236, 4, 1'b0, 1'b1, 1'b1, F_SFW, 2000, 1'b1);
    add_pair("r24_2_rev_d2000", 240, 4, 1'b0, 1'b1, 1'b1, F_SFW, 2000, 1'b0);
    add_pair("r24_2_nrev_d3000_1p1", 240, 5, 1'b0, 1'b0, 1'b0, F_SFW, 3000, 1'b0);
    add_pair("k1_nrev_d2000", 244, 6, 1'b0, 1'b1, 1'b0, F_SFW, 2000, 1'b0);
    add_pair("k1_rev_d1000_1p1", 248, 7, 1'b0, 1'b0, 1'b1, F_SFW, 1000, 1'b0);

    foreach (pair_name[p]) begin
      conns.push_back(pair_a[p]);
      conns.push_back(pair_b[p]);
    end
    configure_list(conns);
    start_keeper();
    conns.push_back(keeper_conn);
    wait_cycles(2 * 3000 + 2 * SWEEP);

    // Apply a Clear at the visit that takes the SF-W of end A of the k1 pairs. The command
    // leaves 300 cycles ahead of the message, so that both wait for the same visit. End B
    // rises later, so that its SF 1 cannot carry the flag to A early.
    note("pair_rules: defect on working at both ends, with a Clear at end A of k1");
    foreach (pair_name[p])
      if (rule_case(p, "k1_")) begin
        t = due_at(pair_a[p], cyc + 600);
        loop_defect(pair_a[p], F_SFW, t);
        wait_cycles(t - 300 - cyc);
        operator_command(pair_a[p], CMD_CLEAR);
        note($sformatf("%s: Clear at connection %0d done %0d cycles after its SF-W", pair_name[p],
                       pair_a[p], cyc - t));
      end

    // Raise the other defects, SF-W and SD-W at end A of the h2 pairs
    foreach (pair_name[p]) begin
      if (!rule_case(p, "k1_"))
        loop_defect(pair_a[p], rule_case(p, "h2_") ? F_SFW | F_SDW : pair_defect[p], 0);
      loop_defect(pair_b[p], pair_defect[p], 0);
    end
    wait_cycles(2 * 3000 + 4 * SWEEP);
    foreach (pair_name[p]) begin
      logic [4:0] value;
      value = sent(pair_defect[p] == F_SFW ? REQ_SF : REQ_SD, 1'b1);
      expect_outcome(pair_a[p], value, pair_name[p]);
      expect_outcome(pair_b[p], value, pair_name[p]);
      mark(pair_a[p]);
      mark(pair_b[p]);
    end

    // Clear both ends in one cycle. End A of the h2 pairs clears SF-W a sweep earlier, and
    // end B of the r24_1 pair clears alone.
    note("pair_rules: defects cleared at both ends, at end A of h2 a sweep ahead");
    t = cyc + 64;
    foreach (pair_name[p]) begin
      longint due;
      due = due_at(pair_a[p], t);
      if (rule_case(p, "h2_")) begin
        plan_change(pair_a[p], F_SDW, due);
        due += SWEEP;
      end
      if (rule_case(p, "r24_1_"))
        plan_change(pair_b[p], F_NONE, due);
      else begin
        plan_change(pair_a[p], F_NONE, due);
        plan_change(pair_b[p], F_NONE, due);
      end
      pair_clear[p] = due;
    end
    send_changes();

    // Store an exercise at end A of the r24_2 pairs while its far request is still SF 1
    foreach (pair_name[p])
      if (rule_case(p, "r24_2_")) begin
        wait_cycles(pair_clear[p] + SWEEP / 2 + 64 - cyc);
        operator_command(pair_a[p], CMD_EXER);
        note($sformatf("%s: exercise at connection %0d done %0d cycles after the clear",
                       pair_name[p], pair_a[p], cyc - pair_clear[p]));
      end
    wait_cycles(2 * 3000 + 4 * SWEEP);

    // End A of the r24_1 pair more than a round trip later
    foreach (pair_name[p])
      if (rule_case(p, "r24_1_")) begin
        t = due_at(pair_a[p], cyc + 64);
        loop_defect(pair_a[p], F_NONE, t);
        pair_clear[p] = t;
      end
    wait_cycles(2 * 3000 + 4 * SWEEP);

    // Every pair rests on protection: both ends in WTR or DNR after NR 1, except the r24_1
    // pair (A in WTR, B following) and the non-revertive r24_2 pair (EXER 1 answered by RR 1)
    note("pair_rules: pairs at rest on protection");
    foreach (pair_name[p]) begin
      logic [4:0] rest;
      int         a;
      int         b;
      a    = pair_a[p];
      b    = pair_b[p];
      rest = sent(config_of[a][2] ? REQ_WTR : REQ_DNR, 1'b1);
      expect_protected_since(a, pair_name[p]);
      expect_protected_since(b, pair_name[p]);
      if (rule_case(p, "r24_1_")) begin
        expect_outcome(a, rest, pair_name[p]);
        expect_outcome(b, sent(REQ_NR, 1'b1), pair_name[p]);
      end else if (rule_case(p, "r24_2_") && !config_of[a][2]) begin
        expect_outcome(a, sent(REQ_EXER, 1'b1), pair_name[p]);
        expect_outcome(b, sent(REQ_RR, 1'b1), pair_name[p]);
      end else begin
        expect_sent_since(a, '{sent(REQ_NR, 1'b1), rest}, pair_name[p]);
        expect_sent_since(b, '{sent(REQ_NR, 1'b1), rest}, pair_name[p]);
        expect_outcome(a, rest, pair_name[p]);
        expect_outcome(b, rest, pair_name[p]);
      end
      note($sformatf("%s: connections %0d and %0d sent%s and%s", pair_name[p], a, b,
                     history_text(aps_history[a]), history_text(aps_history[b])));
      mark(a);
      mark(b);
    end

    // FS at end B of the r24_1 pair, then a Clear that crosses A's NR 1 on the line
    note("pair_rules: FS and Clear at the follower, Clears and disables at both ends");
    foreach (pair_name[p])
      if (rule_case(p, "r24_1_")) begin
        operator_command(pair_b[p], CMD_FS);
        t = cyc;
        operator_command(pair_b[p], CMD_CLEAR);
        note($sformatf("%s: FS and Clear at connection %0d done %0d cycles apart", pair_name[p],
                       pair_b[p], cyc - t));
      end

    // Clears at both ends in WTR or DNR, back to back
    foreach (pair_name[p])
      if (rule_case(p, "clears_")) begin
        operator_command(pair_a[p], CMD_CLEAR);
        operator_command(pair_b[p], CMD_CLEAR);
      end

    // Disable and enable both ends in DNR, back to back
    foreach (pair_name[p])
      if (rule_case(p, "disable_")) begin
        logic [63:0] word;
        conn_op(pair_a[p], OP_CONFIG, config_of[pair_a[p]] & ~32'd1, word);
        conn_op(pair_b[p], OP_CONFIG, config_of[pair_b[p]] & ~32'd1, word);
        conn_op(pair_a[p], OP_CONFIG, config_of[pair_a[p]], word);
        conn_op(pair_b[p], OP_CONFIG, config_of[pair_b[p]], word);
      end

    // Revertive pairs left alone return to working only when wait-to-restore expires
    note("pair_rules: revertive pairs wait to restore");
    foreach (pair_name[p])
      if (config_of[pair_a[p]][2] && !rule_case(p, "r24_1_") && !rule_case(p, "clears_"))
        timed.push_back(p);
    earliest = MINUTE * settings.wheel.period - SWEEP;
    start    = cyc;
    waiting  = 1'b1;
    while (waiting && cyc - start < 3 * MINUTE * settings.wheel.period) begin
      waiting = 1'b0;
      foreach (timed[i]) begin
        int p;
        p = timed[i];
        for (int e = 0; e < 2; e++) begin
          int c;
          c = e ? pair_b[p] : pair_a[p];
          if (!left.exists(c) && aps_cycle[c] > pair_clear[p] && !aps_last[c][16]) begin
            left[c] = aps_cycle[c];
            if (left[c] - pair_clear[p] < earliest)
              fail($sformatf("%s: connection %0d sent %s %0d cycles after the clear, %s %0d",
                             pair_name[p], c, aps_text(aps_last[c]), left[c] - pair_clear[p],
                             "before a wait-to-restore of", earliest + SWEEP));
          end
          if (!left.exists(c))
            waiting = 1'b1;
        end
      end
      wait_cycles(64);
    end
    wait_cycles(2 * 3000 + 2 * SWEEP);

    // Outcomes: revertive pairs and pairs cleared or disabled on working, with no WTR or DNR
    // sent again, and the non-revertive h2, k1 and r24_2 pairs still at rest
    foreach (pair_name[p]) begin
      int a;
      int b;
      a = pair_a[p];
      b = pair_b[p];
      if (rule_case(p, "r24_2_") && config_of[a][2]) begin
        expect_outcome(a, sent(REQ_EXER, 1'b0), pair_name[p]);
        expect_outcome(b, sent(REQ_RR, 1'b0), pair_name[p]);
      end else if (config_of[a][2] || rule_case(p, "clears_") || rule_case(p, "disable_")) begin
        expect_outcome(a, sent(REQ_NR, 1'b0), pair_name[p]);
        expect_outcome(b, sent(REQ_NR, 1'b0), pair_name[p]);
        expect_none_since(a, REQ_WTR, pair_name[p]);
        expect_none_since(b, REQ_WTR, pair_name[p]);
        expect_none_since(a, REQ_DNR, pair_name[p]);
        expect_none_since(b, REQ_DNR, pair_name[p]);
      end else begin
        expect_quiet_since(a, pair_name[p]);
        expect_quiet_since(b, pair_name[p]);
      end
      note($sformatf("%s: connections %0d and %0d sent%s and%s", pair_name[p], a, b,
                     history_text(aps_history[a]), history_text(aps_history[b])));
    end
    stop_keeper();
    final_check(conns, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // fairness: APS and map updates of a connection whose lane register another connection of
  // the lane fills at every visit, just before it
  // ---------------------------------------------------------------------------------------

  // Far APS SF 1 and NR 0 in turn, so that every visit changes the APS and the selector
  function automatic void toggle_far_aps(int conns[$], int turn, longint not_before);
    foreach (conns[i])
      send_message(conns[i], F_NONE, 1'b1,
                   far_aps(conns[i], turn % 2 ? REQ_NR : REQ_SF, turn % 2 == 0), not_before);
  endfunction

  function automatic logic map_selector(int c);
    return last_word[c / 8][16 * (c % 8)];
  endfunction

  // Ten sweeps of changes at a and at other lanes of its index, with b's far SF 1 in the
  // first. Returns b's visit (at most 4 cycles after a's first APS, or its own APS where b is
  // on a stream of its own), b's APS and the first read of b's map entry on protection.
  task automatic starve_sweeps(input int a, input int b, input int others[$], input bit own,
                               output longint visit, output longint departure,
                               output longint selected);
    int     toggled[$];
    int     count_a;
    int     count_b;
    longint due;
    toggled = '{a};
    foreach (others[i])
      toggled.push_back(others[i]);
    count_a   = aps_count[a];
    count_b   = aps_count[b];
    visit     = -1;
    departure = -1;
    selected  = -1;
    rd_mode   = READ_FIXED;
    rd_fixed  = 9'(b / 8);
    due = half_sweep_before(index_of(a), index_of(keeper_conn), keeper_departure, cyc + 64);
    send_message(b, F_NONE, 1'b1, far_aps(b, REQ_SF, 1'b1), due);
    for (int turn = 0; turn < 10; turn++) begin
      toggle_far_aps(toggled, turn, due);
      while (cyc < due + SWEEP) begin
        @(posedge clk);
        if (visit < 0 && !own && aps_count[a] > count_a)
          visit = aps_cycle[a] + 4;
        if (visit < 0 && own && aps_count[b] > count_b)
          visit = aps_cycle[b];
        if (departure < 0 && aps_count[b] > count_b)
          departure = aps_cycle[b];
        if (selected < 0 && map_selector(b) && last_word_cycle[b / 8] > due)
          selected = last_word_cycle[b / 8];
      end
      due += SWEEP;
    end
    rd_mode = READ_SEQ;
    if (aps_count[b] > count_b + 1)
      fail($sformatf("connection %0d sent %0d APS after one far SF 1", b, aps_count[b] - count_b));
  endtask

  task automatic test_fairness();
    int     conns[$];
    int     aps_others[$];
    int     map_others[$];
    int     close_others[$];
    int     aps_a;
    int     aps_b;
    int     map_a;
    int     map_b;
    int     close_first;
    int     close_second;
    int     count_first;
    int     count_second;
    longint visit;
    longint departure;
    longint selected;
    longint due;
    bring_up();
    ack_mode = ACK_IMMEDIATE;
    rd_mode  = READ_SEQ;
    settings.out_max = 3 * SWEEP + 128;
    for (int k = 0; k < STREAMS; k++)
      settings.coalesce[k] = 1'b1;

    // Holding register of stream 0: a at lane 3 index 40 and four other lanes at index 40
    // change at every visit, b at lane 3 index 42 once
    aps_a = connection_at(40, 3);
    aps_b = connection_at(42, 3);
    aps_others = '{connection_at(40, 0), connection_at(40, 1), connection_at(40, 2),
                   connection_at(40, 4)};

    // Map output register of lane 3 alone: b on stream 1, the others on stream 0
    map_a = connection_at(126, 3);
    map_b = connection_at(128, 3);
    map_others = '{connection_at(126, 0), connection_at(126, 1), connection_at(126, 2),
                   connection_at(126, 4)};

    // Two updates of lane 5 four cycles apart, the first behind four other lanes
    close_first  = connection_at(200, 5);
    close_second = connection_at(202, 5);
    close_others = '{connection_at(200, 0), connection_at(200, 1), connection_at(200, 2),
                     connection_at(200, 3)};

    conns = '{aps_a, aps_b, map_a, map_b, close_first, close_second};
    foreach (aps_others[i])
      conns.push_back(aps_others[i]);
    foreach (map_others[i])
      conns.push_back(map_others[i]);
    foreach (close_others[i])
      conns.push_back(close_others[i]);
    foreach (conns[i]) begin
      config_of[conns[i]] = config_data(1'b1, 1'b1, 1'b1, 0, 1);
      latest_on[conns[i]] = 1'b1;
    end
    configure_list(conns);
    start_keeper();
    conns.push_back(keeper_conn);

    // The holding register of stream 0 in lane 3
    note("ten sweeps of APS updates at lanes 0 to 4 just ahead of a connection in lane 3");
    starve_sweeps(aps_a, aps_b, aps_others, 1'b0, visit, departure, selected);
    if (departure < 0)
      fail($sformatf("aps_starve: connection %0d sent no APS in ten sweeps, due by cycle %0d",
                     aps_b, visit + 2 * SWEEP + 32));
    else if (departure > visit + 2 * SWEEP + 32)
      fail($sformatf("aps_starve: connection %0d sent its APS %0d cycles after its visit, %s",
                     aps_b, departure - visit, "more than two sweeps"));
    else
      note($sformatf("aps_starve: connection %0d sent its APS %0d cycles after its visit", aps_b,
                     departure - visit));
    if (selected < 0)
      fail($sformatf("aps_starve: connection %0d map entry not on protection in ten sweeps",
                     aps_b));
    else if (selected > visit + 2 * SWEEP + 160)
      fail($sformatf("aps_starve: connection %0d map entry read %0d cycles after its visit, %s",
                     aps_b, selected - visit, "more than two sweeps"));

    // The map output register of lane 3, with b's APS on a stream of its own
    note("ten sweeps of map updates at lanes 0 to 4 just ahead of a connection in lane 3");
    starve_sweeps(map_a, map_b, map_others, 1'b1, visit, departure, selected);
    if (visit < 0)
      fail($sformatf("map_starve: connection %0d sent no APS in ten sweeps", map_b));
    else if (selected < 0)
      fail($sformatf("map_starve: connection %0d map entry not on protection in ten sweeps, %s %0d",
                     map_b, "due by cycle", visit + 2 * SWEEP + 160));
    else if (selected > visit + 2 * SWEEP + 160)
      fail($sformatf("map_starve: connection %0d map entry read %0d cycles after its visit, %s",
                     map_b, selected - visit, "more than two sweeps"));
    else
      note($sformatf("map_starve: connection %0d map entry read %0d cycles after its visit",
                     map_b, selected - visit));

    // The later of two updates made four cycles apart leaves at its next visit at the latest
    note("two updates of one lane four cycles apart");
    count_first  = aps_count[close_first];
    count_second = aps_count[close_second];
    due = half_sweep_before(200, index_of(keeper_conn), keeper_departure, cyc + 64);
    foreach (close_others[i])
      send_message(close_others[i], F_NONE, 1'b1, far_aps(close_others[i], REQ_SF, 1'b1), due);
    send_message(close_first, F_NONE, 1'b1, far_aps(close_first, REQ_SF, 1'b1), due);
    send_message(close_second, F_NONE, 1'b1, far_aps(close_second, REQ_SF, 1'b1), due);
    wait_aps(close_first, count_first + 1, 2 * SWEEP);
    wait_aps(close_second, count_second + 1, 3 * SWEEP);
    if (aps_cycle[close_second] - aps_cycle[close_first] > SWEEP + 64)
      fail($sformatf("close_updates: connection %0d sent its APS %0d cycles after connection %0d, %s",
                     close_second, aps_cycle[close_second] - aps_cycle[close_first],
                     close_first, "later than its next visit"));
    else
      note($sformatf("close_updates: connection %0d sent its APS %0d cycles after connection %0d",
                     close_second, aps_cycle[close_second] - aps_cycle[close_first],
                     close_first));
    stop_keeper();
    final_check(conns, 1'b1);
    latest_on.delete();
    settings.out_max = SWEEP + 128;
    for (int k = 0; k < STREAMS; k++)
      settings.coalesce[k] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------
  // extractor: messages that can merge into a waiting entry of a lane whose buffer is full,
  // behind messages of other streams that wait for a free entry
  // ---------------------------------------------------------------------------------------

  localparam int EXTRACT_ROUNDS = 8;
  localparam int EXTRACT_MARGIN = 40;

  int extract_early = 0;

  // Cycles from x's first message at the port to its visit. Most are near 200, where the
  // later messages most often meet another stream's push that waits for a free entry.
  int extract_lead[EXTRACT_ROUNDS] = '{200, 150, 200, 250, 200, 175, 200, 225};

  task automatic extract_round(input int x, input int fill[$], input longint x_departure,
                               input int round, input bit variant);
    int          order[$];
    int          count;
    int          taken;
    longint      lead;
    longint      visit;
    longint      judged;
    longint      last_taken;
    logic [31:0] far_nr;
    logic [31:0] far_sf;
    string       name;
    name   = variant ? "extract_nr" : "extract_sf";
    far_nr = far_aps(x, REQ_NR, 1'b0);
    far_sf = far_aps(x, REQ_SF, 1'b1);

    // Two messages with random flags to each fill connection, in random order
    foreach (fill[i]) begin
      order.push_back(fill[i]);
      order.push_back(fill[i]);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int t;
      j        = rnd(i + 1);
      t        = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    taken = 0;
    for (int k = 0; k < 3; k++)
      taken += int'(rx_messages[k]);
    foreach (order[i])
      send_message(order[i], 4'(rnd(16)), 1'b0, '0);

    // After the first hundred, three messages of x back to back, lead cycles before a visit
    count = 0;
    while (count < order.size() / 2) begin
      @(posedge clk);
      count = -taken;
      for (int k = 0; k < 3; k++)
        count += int'(rx_messages[k]);
    end
    lead  = extract_lead[round % EXTRACT_ROUNDS];
    visit = x_departure;
    while (visit - lead < cyc + 8)
      visit += SWEEP;
    seen_conn = x;
    seen_cycle.delete();
    seen_value.delete();
    if (variant) begin
      send_message(x, F_NONE, 1'b1, far_nr, visit - lead);
      send_message(x, F_NONE, 1'b1, far_sf);
      send_message(x, F_NONE, 1'b1, far_sf);
    end else begin
      send_message(x, F_NONE, 1'b0, '0, visit - lead);
      send_message(x, F_SFW, 1'b0, '0);
      send_message(x, F_SFW, 1'b0, '0);
    end
    wait_rx_idle(100 * SWEEP);
    last_taken = rx_tail_cycle[x];
    judged = x_departure;
    while (judged - last_taken < EXTRACT_MARGIN)
      judged += SWEEP;
    while (cyc < judged + SWEEP + 64)
      @(posedge clk);

    // The visit after all three were taken sends SF 1 (the NR 1 already sent in the variant
    // stays), and no visit from then on sends DNR 1 (NR 0)
    foreach (seen_cycle[i])
      if (seen_cycle[i] >= judged - 8 &&
          seen_value[i] == (variant ? sent(REQ_NR, 1'b0) : sent(REQ_DNR, 1'b1)))
        fail($sformatf("%s: connection %0d sent %s at cycle %0d, %0d cycles after all three %s %0d",
                       name, x, sent_text(seen_value[i]), seen_cycle[i],
                       seen_cycle[i] - last_taken, "messages were taken, round", round));
    begin
      logic [4:0] at_visit;
      string      text;
      at_visit = variant ? sent(REQ_NR, 1'b1) : 5'd0;
      text     = variant ? sent_text(at_visit) : "nothing";
      foreach (seen_cycle[i])
        if (seen_cycle[i] <= judged + 8) begin
          at_visit = seen_value[i];
          text     = sent_text(at_visit);
        end
      if (at_visit != (variant ? sent(REQ_NR, 1'b1) : sent(REQ_SF, 1'b1)))
        fail($sformatf("%s: connection %0d sent %s last by its visit at cycle %0d, %0d %s %0d",
                       name, x, text, judged, judged - last_taken,
                       "cycles after all three messages were taken, round", round));
    end
    if (seen_cycle.size() != 0 && seen_cycle[0] < judged - 8)
      extract_early++;
    seen_conn = -1;

    // x back to SD 1
    if (!variant) begin
      send_message(x, F_SDW | F_SDP, 1'b0, '0);
      wait_aps(x, aps_count[x] + 1, 2 * SWEEP);
    end
  endtask

  // A full buffer of lane l and three streams that wait on it: a on stream 1 refused first,
  // then one connection each on streams 2 and 3. One entry frees 20 indexes ahead of a's
  // visit and the next 50 indexes after it, so a's message is evaluated at that visit only if
  // the first free entry goes to a. The three messages come 2 cycles later in each round,
  // which moves the turn of the streams that meets the free entry.
  localparam int OWED_ROUNDS = 3;

  function automatic void owed_connections(input int lane, output int a, output int fill[$],
                                           output int others[$]);
    a    = connection_at(150, lane);
    fill = '{connection_at(130, lane)};
    for (int j = 0; j < EVENT_DEPTH - 1; j++)
      fill.push_back(connection_at(200 + 8 * j, lane));
    others = '{connection_at(330, lane), connection_at(400, lane)};
  endfunction

  task automatic owed_round(input int lane, input longint a_departure, input int round);
    int         a;
    int         fill[$];
    int         others[$];
    longint     due;
    int         count;
    logic [3:0] code;
    owed_connections(lane, a, fill, others);
    due = a_departure;
    while (due - 450 < cyc + 8)
      due += SWEEP;
    count = aps_count[a];
    code  = round[0] ? REQ_SF : REQ_DNR;

    // Fill first, then a, then the other two streams
    foreach (fill[i])
      send_message(fill[i], F_NONE, 1'b0, '0, due - 450);
    send_message(a, round[0] ? F_SFW : F_NONE, 1'b0, '0, due - 200 + 2 * round);
    foreach (others[i])
      send_message(others[i], F_NONE, 1'b0, '0, due - 190 + 2 * round);
    while (cyc < due + 64)
      @(posedge clk);

    if (aps_count[a] != count + 1 || aps_last[a][31:28] != code)
      fail($sformatf("owed_entry: connection %0d sent %0d APS by cycle %0d, last %s, %s %s, round %0d",
                     a, aps_count[a] - count, due + 64, aps_text(aps_last[a]),
                     "expected one with", code_name(code), round));
    else
      note($sformatf("owed_entry: connection %0d sent %s at cycle %0d, visit due by %0d, round %0d",
                     a, aps_text(aps_last[a]), aps_cycle[a], due, round));
  endtask

  // Only a is configured, because a message of a disabled connection takes an entry all the
  // same, and each configuration costs a ring access
  task automatic owed_entry(input int lanes[$]);
    int     conns[$];
    longint departure[$];
    foreach (lanes[n]) begin
      conns.push_back(connection_at(150, lanes[n]));
      config_of[conns[n]] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    end
    configure_list(conns);

    // a rests in SF 1, and its departures give the visits
    foreach (lanes[n]) begin
      int a;
      int count;
      a     = connection_at(150, lanes[n]);
      count = aps_count[a];
      send_message(a, F_SFW, 1'b0, '0);
      wait_aps(a, count + 1, 2 * SWEEP);
      departure.push_back(aps_cycle[a]);
      if (aps_last[a][31:28] != REQ_SF)
        fail($sformatf("owed_entry: connection %0d sent %s, expected SF 1", a,
                       aps_text(aps_last[a])));
    end

    foreach (lanes[n]) begin
      note($sformatf("owed_entry: %0d rounds of a full buffer in lane %0d, connection %0d refused first",
                     OWED_ROUNDS, lanes[n], connection_at(150, lanes[n])));
      for (int round = 0; round < OWED_ROUNDS; round++)
        owed_round(lanes[n], departure[n], round);
    end
    wait_cycles(SWEEP);
  endtask

  task automatic test_extractor();
    int     conns[$];
    int     checked[$];
    int     fill[$];
    int     x;
    int     follower;
    longint x_departure;
    longint follower_departure;
    bring_up();
    rd_mode  = READ_SEQ;
    ack_mode = ACK_IMMEDIATE;

    // A hundred connections of lane 5 at even indexes on streams 0 to 2, and x and the
    // follower on stream 3
    for (int n = 0; n < 100; n++)
      fill.push_back(connection_at(128 * (n % 3) + 2 * (n / 3), 5));
    x        = connection_at(385, 5);
    follower = connection_at(389, 5);
    conns    = fill;
    conns.push_back(x);
    conns.push_back(follower);
    foreach (conns[i])
      config_of[conns[i]] = config_data(1'b1, 1'b1, 1'b0, 0, 1);
    configure_list(conns);
    start_keeper();
    conns.push_back(keeper_conn);

    // x rests in SD 1 from SD-W and SD-P, the follower in NR 1 behind a far SF 1
    send_message(x, F_SDW | F_SDP, 1'b0, '0);
    wait_aps(x, aps_count[x] + 1, 2 * SWEEP);
    x_departure = aps_cycle[x];
    send_message(follower, F_NONE, 1'b1, far_aps(follower, REQ_SF, 1'b1));
    wait_aps(follower, aps_count[follower] + 1, 2 * SWEEP);
    follower_departure = aps_cycle[follower];
    wait_cycles(MAP_SETTLE);
    expect_outcome(x, sent(REQ_SD, 1'b1), "extract_sf");
    expect_outcome(follower, sent(REQ_NR, 1'b1), "extract_nr");

    note($sformatf("%0d rounds of a full buffer in lane 5 with three messages of x", EXTRACT_ROUNDS));
    extract_early = 0;
    for (int round = 0; round < EXTRACT_ROUNDS; round++)
      extract_round(x, fill, x_departure, round, 1'b0);
    note($sformatf("extract_sf: %0d rounds, %0d with an APS at a visit before all three %s",
                   EXTRACT_ROUNDS, extract_early, "messages were taken"));
    extract_early = 0;
    for (int round = 0; round < EXTRACT_ROUNDS; round++)
      extract_round(follower, fill, follower_departure, round, 1'b1);
    note($sformatf("extract_nr: %0d rounds, %0d with an APS at a visit before all three %s",
                   EXTRACT_ROUNDS, extract_early, "messages were taken"));
    wait_cycles(MAP_SETTLE);
    expect_outcome(x, sent(REQ_SD, 1'b1), "extract_sf");
    expect_outcome(follower, sent(REQ_NR, 1'b1), "extract_nr");
    owed_entry('{1, 4});
    stop_keeper();

    // Status reads of a tenth of the fill, because each costs a ring access
    for (int i = 0; i < fill.size(); i += 10)
      checked.push_back(fill[i]);
    checked.push_back(x);
    checked.push_back(follower);
    checked.push_back(keeper_conn);
    final_check(checked, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------
  // Procedures that use the ring run in one server thread. Tests reach them through the
  // small wrappers below, because the simulator expands every task at each call.
  // ---------------------------------------------------------------------------------------

  localparam int K_REG_ACCESS     = 1;
  localparam int K_REG_READ       = 2;
  localparam int K_REG_WRITE      = 3;
  localparam int K_REG_EXPECT     = 4;
  localparam int K_CONN_OP        = 5;
  localparam int K_STATUS_CHECK   = 6;
  localparam int K_WAIT_QUIET     = 7;
  localparam int K_SETTLE_MAP     = 8;
  localparam int K_STATUS_SWEEP   = 9;
  localparam int K_FINAL_CHECK    = 10;
  localparam int K_SET_TICK       = 11;
  localparam int K_MEASURE_WHEEL  = 12;
  localparam int K_CONFIGURE_LIST = 13;
  localparam int K_STATUS_IDLE    = 14;
  localparam int K_CHECK_DROPS    = 15;
  localparam int K_AFTER_RESET    = 16;
  localparam int K_READS_INIT     = 17;
  localparam int K_CALIBRATE_RING = 18;
  localparam int K_TIMED_READ     = 19;

  typedef struct {
    int          id;
    int          kind;
    longint      a;
    longint      b;
    logic [63:0] d;
  } call_t;

  call_t       call_q[$];
  int          call_next = 1;
  bit          call_done[int];
  logic [63:0] call_r0[int];
  logic [63:0] call_r1[int];
  int          call_list[int][$];
  string       call_text[int];

  task automatic call(input int kind, input longint a, input longint b, input logic [63:0] d,
                      input int list[$], input string text, output logic [63:0] r0,
                      output logic [63:0] r1);
    call_t q;
    int    id;
    id = call_next++;
    q.id   = id;
    q.kind = kind;
    q.a    = a;
    q.b    = b;
    q.d    = d;
    call_list[id] = list;
    call_text[id] = text;
    call_done[id] = 1'b0;
    call_q.push_back(q);
    while (!call_done[id])
      @(posedge clk);
    r0 = call_r0[id];
    r1 = call_r1[id];
    call_done.delete(id);
    call_r0.delete(id);
    call_r1.delete(id);
    call_list.delete(id);
    call_text.delete(id);
  endtask

  task automatic server();
    forever begin
      call_t       q;
      logic [63:0] r0;
      logic [63:0] r1;
      int          list[$];
      logic [1:0]  status;
      logic [31:0] value;
      while (call_q.size() == 0)
        @(posedge clk);
      q    = call_q.pop_front();
      list = call_list[q.id];
      r0   = '0;
      r1   = '0;
      case (q.kind)
        K_REG_ACCESS: begin
          reg_access_i(q.a[1:0], q.b[15:0], q.d[31:0], status, value);
          r0 = {62'd0, status};
          r1 = {32'd0, value};
        end
        K_REG_READ: begin
          reg_read_i(q.b[15:0], value);
          r1 = {32'd0, value};
        end
        K_REG_WRITE:      reg_write_i(q.b[15:0], q.d[31:0]);
        K_REG_EXPECT:     reg_expect_i(q.b[15:0], q.d[31:0], call_text[q.id]);
        K_CONN_OP:        conn_op_i(int'(q.a), q.b[2:0], q.d[31:0], r0);
        K_STATUS_CHECK:   status_check_i(int'(q.a));
        K_WAIT_QUIET:     wait_quiet_i(q.a);
        K_SETTLE_MAP:     settle_map_i();
        K_STATUS_SWEEP:   status_sweep_i(list);
        K_FINAL_CHECK:    final_check_i(list, q.a[0]);
        K_SET_TICK:       set_tick_i(int'(q.a));
        K_MEASURE_WHEEL:  measure_wheel_i(q.a[0], q.b);
        K_CONFIGURE_LIST: configure_list_i(list);
        K_STATUS_IDLE:    check_status_idle_i(q.a[0]);
        K_CHECK_DROPS:    check_drop_counters_i();
        K_AFTER_RESET:    check_after_core_reset_i(list);
        K_READS_INIT:     reads_through_init_i(q.a);
        K_CALIBRATE_RING: calibrate_ring_i(int'(q.a));
        K_TIMED_READ: begin
          longint anchor;
          timed_read_i(q.b[15:0], real'(q.a) / 1000.0, value, anchor);
          r0 = anchor;
          r1 = {32'd0, value};
        end
        default:          fail($sformatf("unknown call %0d", q.kind));
      endcase
      call_r0[q.id]   = r0;
      call_r1[q.id]   = r1;
      call_done[q.id] = 1'b1;
    end
  endtask

  initial
    server();

  int no_list[$];

  task automatic reg_access(input logic [1:0] op, input logic [15:0] address,
                            input logic [31:0] data, output logic [1:0] status,
                            output logic [31:0] value);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_REG_ACCESS, op, address, data, no_list, "", r0, r1);
    status = r0[1:0];
    value  = r1[31:0];
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_REG_READ, 0, address, '0, no_list, "", r0, r1);
    value = r1[31:0];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_REG_WRITE, 0, address, value, no_list, "", r0, r1);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_REG_EXPECT, 0, address, expected, no_list, what, r0, r1);
  endtask

  task automatic conn_op(input int c, input logic [2:0] op, input logic [31:0] data,
                         output logic [63:0] word);
    logic [63:0] r1;
    call(K_CONN_OP, c, op, data, no_list, "", word, r1);
  endtask

  task automatic status_check(input int c);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_STATUS_CHECK, c, 0, '0, no_list, "", r0, r1);
  endtask

  task automatic wait_quiet(input longint limit);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_WAIT_QUIET, limit, 0, '0, no_list, "", r0, r1);
  endtask

  task automatic settle_map();
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_SETTLE_MAP, 0, 0, '0, no_list, "", r0, r1);
  endtask

  task automatic status_sweep(input int conns[$]);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_STATUS_SWEEP, 0, 0, '0, conns, "", r0, r1);
  endtask

  task automatic final_check(input int conns[$], input bit sweep_stopped);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_FINAL_CHECK, sweep_stopped, 0, '0, conns, "", r0, r1);
  endtask

  task automatic set_tick(input int period);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_SET_TICK, period, 0, '0, no_list, "", r0, r1);
  endtask

  task automatic measure_wheel(input bit minute, input longint limit);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_MEASURE_WHEEL, minute, limit, '0, no_list, "", r0, r1);
  endtask

  task automatic configure_list(input int conns[$]);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_CONFIGURE_LIST, 0, 0, '0, conns, "", r0, r1);
  endtask

  task automatic check_status_idle(input bit sweep_stopped);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_STATUS_IDLE, sweep_stopped, 0, '0, no_list, "", r0, r1);
  endtask

  task automatic check_drop_counters();
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_CHECK_DROPS, 0, 0, '0, no_list, "", r0, r1);
  endtask

  task automatic check_after_core_reset(input int conns[$]);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_AFTER_RESET, 0, 0, '0, conns, "", r0, r1);
  endtask

  task automatic reads_through_init(input longint limit);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_READS_INIT, limit, 0, '0, no_list, "", r0, r1);
  endtask

  task automatic calibrate_ring(input int c);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_CALIBRATE_RING, c, 0, '0, no_list, "", r0, r1);
  endtask

  task automatic timed_read(input logic [15:0] address, input realtime start,
                            output logic [31:0] value, output longint anchor);
    logic [63:0] r0;
    logic [63:0] r1;
    call(K_TIMED_READ, longint'(start * 1000.0), address, '0, no_list, "", r0, r1);
    anchor = r0;
    value  = r1[31:0];
  endtask

  // ---------------------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------------------

  // Design review cases with a bench test: DR-1 timers (event, command and ticks with the
  // sweep stopped; wait-to-restore with no other traffic), DR-2 map, DR-3 and DR-4
  // backpressure, DR-5 events, DR-6 timers, DR-7 idle, DR-10 latency, R2-1 events (short
  // pulse, pulses on each lane), R2-2 resets (failed-over connection enabled again), R2-3
  // timers (hold-off against wait-to-restore), R2-4 resets (ring reset across a transfer).
  // DR-8, DR-9 and DR-11 are layout cases with no bench test. Protocol model cases: A1 to A3
  // and exercise in the do-not-revert state in scenarios, L1 in events, and the lane output
  // register cases of the lane pipeline model in backpressure. Cases of the change after
  // Release 1.1: ECO-1 to ECO-3 in manual. Cases of the change after Release 1.2 in exercise:
  // ECO2-1 and R3-7 (mode_, wtr_to_dnr), ECO2-2, R3-2 and R3-6 (cross_, enable_, fop_), ECO2-3
  // (fop_), ECO2-4 and R3-1 (wtr_exer), ECO2-5 (clear_, msw, wtr_clear), M3-1 (m3_1_ and the
  // x_ cases of manual), M3-2 (m3_2_), and the APS exchange model's traces (model_). Cases of
  // Release 2.0: R20-1 (r20_1_) and R20-3 (r20_3_, model_mixed_modes) in exercise, R20-2, R4-5
  // and R20-6 (once_, steady_, valid_between, pm_then_inv, inv_then_pm, both_reasons, r20_2)
  // and R4-6 (dis_) in acceptance, which runs in malformed, and R20-4 in ring (reset values)
  // and at every bring-up. Rules that the two-ended model added to Release 2.0, in exercise:
  // the follower of a far FS or MS-P keeping DNR (keep_ and the r20_1_ Clears), a far RR with
  // signal 1 from a non-revertive end ranking as DNR (rank_written, model_mixed_modes,
  // mixed_modes_far, r20_3_), the exercise signal kept from the last EXER 1 (latch_), and a
  // Clear in DNR against an exercise in flight (race_). Cases of Release 2.1, in scenarios: a
  // defect on working cleared at both ends of a looped pair at once or apart (both_, apart_),
  // and switch_kept through a second defect (h2_), a Clear at the visit of the switch (k1_),
  // wait-to-restore expiries at both ends (r1_), Clears or a disable and enable at both ends
  // at rest (clears_, disable_), a FS and Clear at the follower of a WTR (r24_1_) and an
  // exercise stored during the crossing (r24_2_). In backpressure: the hand-over of APS
  // and map updates in a lane (aps_starve, map_starve, close_updates). In latency: messages
  // that merge behind a full event buffer (extract_sf, extract_nr), and the entry owed to the
  // first stream that a full buffer refuses (owed_entry).
  initial begin
    string name;
    int    seed;
    name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("trace=%d", trace_conn))
      trk[trace_conn].trace = 1'b1;
    trace_tx = $test$plusargs("trace_tx");
    void'($value$plusargs("error_limit=%d", error_limit));
    seed_state = seed_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    test_name  = name;
    $display("[%s] seed %0d, clock half period %0.3f ns", name, seed, clk_half);
    case (name)
      "workload":     begin test_limit = 400_000;   test_workload();     end
      "latency":      begin test_limit = 800_000;   test_latency(); test_extractor(); end
      "idle":         begin test_limit = 200_000;   test_idle();         end
      "scenarios":    begin test_limit = 1_800_000; test_scenarios(); test_pairs(); test_pair_rules(); end
      "timers":       begin test_limit = 1_500_000; test_timers();       end
      "events":       begin test_limit = 500_000;   test_events();       end
      "map":          begin test_limit = 400_000;   test_map();          end
      "backpressure": begin test_limit = 600_000;   test_backpressure(); test_fairness(); end
      "malformed":    begin test_limit = 1_000_000; test_malformed(); test_acceptance(); end
      "ring":         begin test_limit = 400_000;   test_ring();         end
      "resets":       begin test_limit = 600_000;   test_resets();       end
      "manual":       begin test_limit = 600_000;   test_manual();       end
      "exercise":     begin test_limit = 800_000;   test_exercise();     end
      "pairs":        begin test_limit = 1_200_000; test_pairs(); test_pair_rules(); end
      "fairness":     begin test_limit = 200_000;   test_fairness();     end
      "extractor":    begin test_limit = 1_500_000; test_extractor();    end
      "protection":   begin test_limit = 1_400_000; test_manual(); test_exercise(); end
      default: fail($sformatf("no run named %s", name));
    endcase
    finish_run();
  end

endmodule

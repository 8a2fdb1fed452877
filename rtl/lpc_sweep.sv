// Sweep sequencer

module lpc_sweep
  import lpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES-1:0]   lane_work,
  input  logic [LANES-1:0]   lane_busy,
  input  logic [LANES-1:0]   push_valid,
  input  logic [LANES-1:0]   cmd_valid,
  input  logic [LANES-1:0]   mark_rise,
  input  logic [LANES-1:0]   mark_fall,
  input  logic               tick,
  input  logic               timers_running,
  output logic               init,
  output logic               ready,
  output logic               running,
  output logic               step_read,
  output logic [INDEX_W-1:0] step_read_index,
  output logic               step_write,
  output logic [INDEX_W-1:0] step_write_index,
  output logic               step_search,
  output logic [INDEX_W-1:0] step_search_index,
  output logic               pair_after_tick,
  output logic               init_next,
  output logic               write_next,
  output logic               gate_enable
);

  localparam int PAIR_W = INDEX_W - 1;
  localparam logic [PAIR_W:0] SWEEP_PAIRS = (PAIR_W + 1)'(INDEXES / 2);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(INDEXES - 1);
  localparam int MARKED_W = $clog2(CONNECTIONS + 1);

  typedef enum logic [2:0] {
    IDLE,
    START,
    READ_EVEN,
    READ_ODD,
    WRITE_EVEN,
    WRITE_ODD,
    TAIL,
    SETTLE
  } phase_t;

  phase_t              phase;
  phase_t              phase_next;
  logic [PAIR_W-1:0]   pair;
  logic [PAIR_W-1:0]   pair_next;
  logic [PAIR_W-1:0]   pair_after;
  logic [PAIR_W:0]     post_tick;
  logic                run;
  logic                marked;
  logic                tick_armed;
  logic                read_next;
  logic                search_next;
  logic [INDEX_W-1:0]  access_index;
  logic [INDEX_W-1:0]  access_next;
  logic [INDEX_W-1:0]  search_index_next;

  // Run rule
  assign run = (|lane_work) | (post_tick != '0);
  assign tick_armed = tick & (timers_running | marked);
  assign pair_after = pair + 1'b1;

  // Next step
  always_comb begin
    phase_next = phase;
    pair_next = pair;
    init_next = init;
    read_next = 1'b0;
    write_next = 1'b0;
    search_next = 1'b0;
    access_next = access_index;
    search_index_next = step_search_index;

    if (init) begin
      // Write every index once, starting one cycle after reset
      write_next = 1'b1;
      if (!step_write) begin
        access_next = '0;
      end else if (access_index == LAST_INDEX) begin
        write_next = 1'b0;
        init_next = 1'b0;
      end else begin
        access_next = access_index + 1'b1;
      end
    end else begin
      unique case (phase)
        IDLE, TAIL, SETTLE: begin
          phase_next = (phase == TAIL) ? SETTLE : IDLE;
          if (run) begin
            phase_next = START;
            search_next = 1'b1;
            search_index_next = {pair, 1'b0};
          end
        end

        START: begin
          phase_next = READ_EVEN;
          read_next = 1'b1;
          access_next = {pair, 1'b0};
          search_next = 1'b1;
          search_index_next = {pair, 1'b1};
        end

        READ_EVEN: begin
          phase_next = READ_ODD;
          read_next = 1'b1;
          access_next = {pair, 1'b1};
        end

        READ_ODD: begin
          phase_next = WRITE_EVEN;
          write_next = 1'b1;
          access_next = {pair, 1'b0};
        end

        // Decide here whether the next pair follows, because its first search
        // shares the cycle with the last write of this pair
        WRITE_EVEN: begin
          phase_next = WRITE_ODD;
          write_next = 1'b1;
          access_next = {pair, 1'b1};
          if (run) begin
            search_next = 1'b1;
            search_index_next = {pair_after, 1'b0};
          end
        end

        WRITE_ODD: begin
          pair_next = pair_after;
          phase_next = TAIL;
          if (step_search) begin
            phase_next = READ_EVEN;
            read_next = 1'b1;
            access_next = {pair_after, 1'b0};
            search_next = 1'b1;
            search_index_next = {pair_after, 1'b1};
          end
        end

        default: begin
          phase_next = IDLE;
        end
      endcase
    end
  end

  // Step registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init <= 1'b1;
      ready <= 1'b0;
      phase <= IDLE;
      pair <= '0;
      step_read <= 1'b0;
      step_write <= 1'b0;
      step_search <= 1'b0;
      access_index <= '0;
      step_search_index <= '0;
    end else begin
      init <= init_next;
      ready <= ~init;
      phase <= phase_next;
      pair <= pair_next;
      step_read <= read_next;
      step_write <= write_next;
      step_search <= search_next;
      access_index <= access_next;
      step_search_index <= search_index_next;
    end
  end

  // Reads and writes never share a cycle, so one register serves both
  assign step_read_index = access_index;
  assign step_write_index = access_index;

  // Count the pairs of the post-tick sweep, starting with the next pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_tick <= '0;
    end else if (tick_armed) begin
      post_tick <= SWEEP_PAIRS;
    end else if (phase == READ_EVEN && post_tick != '0) begin
      post_tick <= post_tick - 1'b1;
    end
  end

  // Count the marked words of all lanes from the lanes' registered changes.
  // A rise arms the tick before it reaches the count, so that no tick is missed.
  logic [MARKED_W-1:0] marked_count;
  logic [3:0]          marks_set;
  logic [3:0]          marks_cleared;

  always_comb begin
    marks_set = '0;
    marks_cleared = '0;
    for (int l = 0; l < LANES; l++) begin
      marks_set = marks_set + {3'd0, mark_rise[l]};
      marks_cleared = marks_cleared + {3'd0, mark_fall[l]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_count <= '0;
    end else if (init) begin
      marked_count <= '0;
    end else begin
      marked_count <= marked_count + MARKED_W'(marks_set) - MARKED_W'(marks_cleared);
    end
  end

  assign marked = (|mark_rise) | (marked_count != '0);

  // Flag the pairs that the post-tick count covers, valid from the second read
  // of the pair to the first read of the next. A pair that starts with a new
  // tick still counts for the tick before, so that a period of exactly one
  // sweep counts every connection once a tick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_after_tick <= 1'b0;
    end else if (phase == READ_EVEN) begin
      pair_after_tick <= post_tick != '0;
    end
  end

  // Keep the clock running for every request, until ready is set, and for two
  // cycles after the last write, in which the timer unit takes the last timer
  // operation and counts it
  assign running = init | (phase != IDLE);
  assign gate_enable = running | ~ready | run | tick_armed | (|push_valid) | (|cmd_valid) | (|lane_busy);

  // Step rules
  assert property (@(posedge clk) !(step_read && step_write));
  assert property (@(posedge clk) !(init && (step_read || step_search)));

endmodule

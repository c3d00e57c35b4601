// Sweep sequencer with the LO output register and the handoff outputs.
module korhogo_seq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        axi_rst_n,
    input  logic        aclk_phase,

    input  korhogo_pkg::config_t axi_config,
    input  logic        axi_hold,
    input  logic        axi_start,
    input  logic        axi_stop,
    output korhogo_pkg::config_t core_config,
    output korhogo_pkg::status_t core_status,
    output korhogo_pkg::events_t core_events,

    output logic [23:0] lo_word,
    output logic        lo_valid,
    input  logic        lo_ready,

    output logic [23:0] ho_freq,
    output logic        ho_valid,
    output logic        ho_lock,
    input  logic        ho_pll_lock,
    input  logic        ho_release,

    output logic [23:0] step_word,
    output logic        dwell_start,
    input  logic        dwell_done,
    input  korhogo_pkg::peak_t peak_result,

    output logic        fll_run,
    output logic [23:0] fll_base,
    input  logic [23:0] fll_word,
    input  logic        fll_locked
);

  // PULL-IN PHASES
  typedef enum logic [1:0] {
    PULL_BASE   = 2'd0,     // base word pipeline filling
    PULL_OFFER  = 2'd1,     // base word on the LO port
    PULL_SETTLE = 2'd2,
    PULL_TRACK  = 2'd3      // FLL running
  } pull_phase_t;

  // Cycles from the detecting dwell_done to valid fll_base: peak copy,
  // product, sum, limit flags, limited word.
  localparam logic [19:0] BASE_CYCLES = 20'd5;

  korhogo_pkg::state_t state;
  korhogo_pkg::state_t state_next;
  pull_phase_t pull_phase;
  pull_phase_t pull_phase_next;
  logic [19:0] count;                // settle, base and timeout counter
  logic [19:0] count_next;
  logic        count_expired;
  logic        axi_reset_seen;       // registered AXI reset
  logic        start_command;
  logic        stop_command;
  logic        sweep_stop;
  logic        stop_pending;         // STOP or AXI reset during a dwell
  logic        stop_pending_next;
  logic        config_load;
  logic        config_clk;
  logic        lo_taken;
  logic        settle_zero;
  logic        step_enter;
  logic        offer_enter;
  logic        fll_run_next;
  logic        fll_continue;
  logic [23:0] step_word_next;
  logic        dwell_completed;
  logic        dwell_completed_next;
  logic        detected_next;
  logic        window_open_next;
  logic        ho_valid_next;
  logic        detected;
  logic        window_open;
  logic [23:0] detect_word;          // step word of the last detecting dwell
  korhogo_pkg::peak_t   peak_copy;      // last dwell's decision
  korhogo_pkg::events_t event_set;
  korhogo_pkg::events_t event_first;    // first cycle of each event pulse

  logic [24:0]        next_step_sum;
  logic               next_beyond;   // next step word lies above W_hi
  logic signed [23:0] bin_offset;    // ks * BIN_WORD
  logic signed [25:0] base_sum;
  logic               base_below;
  logic               base_above;

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_reset_seen <= 1'b1;
    end else begin
      axi_reset_seen <= !axi_rst_n;
    end
  end

  assign start_command = aclk_phase && axi_start && !axi_reset_seen;
  assign stop_command  = aclk_phase && axi_stop && !axi_reset_seen;
  assign sweep_stop    = stop_command || axi_reset_seen;

  // NEXT STEP WORD
  // Both are ready long before a dwell ends, because the step word is held
  // for the whole step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_step_sum <= '0;
      next_beyond   <= 1'b0;
    end else begin
      next_step_sum <= {1'b0, step_word} + {1'b0, core_config.step};
      next_beyond   <= next_step_sum > {1'b0, core_config.win_hi};
    end
  end

  // PULL-IN BASE WORD
  // The inputs hold still from the detecting dwell_done to the end of
  // pull-in, so the limit flags and the sum they came from always agree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_offset    <= '0;
      base_sum      <= '0;
      base_below    <= 1'b0;
      base_above    <= 1'b0;
      fll_base      <= '0;
    end else begin
      bin_offset    <= $signed(peak_copy.bin) * $signed({1'b0, core_config.bin_word});
      base_sum      <= $signed({2'b00, step_word}) + 26'(bin_offset);
      base_below    <= base_sum < $signed({2'b00, core_config.win_lo});
      base_above    <= base_sum > $signed({2'b00, core_config.win_hi});
      if (base_below) begin
        fll_base <= core_config.win_lo;
      end else if (base_above) begin
        fll_base <= core_config.win_hi;
      end else begin
        fll_base <= base_sum[23:0];
      end
    end
  end

  // STATE TRANSITIONS
  assign lo_taken      = lo_valid && lo_ready;
  assign count_expired = count[19:1] == '0;
  assign settle_zero   = core_config.settle == '0;

  always_comb begin
    state_next        = state;
    pull_phase_next   = pull_phase;
    count_next        = count;
    stop_pending_next = stop_pending;
    step_word_next    = step_word;
    detected_next     = detected;
    config_load       = 1'b0;
    step_enter        = 1'b0;
    offer_enter       = 1'b0;
    event_set         = '0;

    case (state)
      korhogo_pkg::STATE_IDLE: begin
        if (start_command) begin
          state_next        = korhogo_pkg::STATE_STEP;
          step_word_next    = axi_config.win_lo;
          stop_pending_next = 1'b0;
          detected_next     = 1'b0;
          config_load       = 1'b1;
          step_enter        = 1'b1;
        end
      end

      korhogo_pkg::STATE_STEP: begin
        if (sweep_stop) begin
          state_next = korhogo_pkg::STATE_IDLE;
        end else if (lo_taken) begin
          if (settle_zero) begin
            state_next = korhogo_pkg::STATE_DWELL;
          end else begin
            state_next = korhogo_pkg::STATE_SETTLE;
            count_next = 20'(core_config.settle);
          end
        end
      end

      korhogo_pkg::STATE_SETTLE: begin
        if (sweep_stop) begin
          state_next = korhogo_pkg::STATE_IDLE;
        end else if (count_expired) begin
          state_next = korhogo_pkg::STATE_DWELL;
        end else begin
          count_next = count - 20'd1;
        end
      end

      korhogo_pkg::STATE_DWELL: begin
        if (dwell_done) begin
          if (peak_result.detect) begin
            event_set.detect = 1'b1;
            detected_next    = 1'b1;
          end
          if (stop_pending || sweep_stop) begin
            state_next = korhogo_pkg::STATE_IDLE;
          end else if (peak_result.detect) begin
            state_next      = korhogo_pkg::STATE_PULLIN;
            pull_phase_next = PULL_BASE;
            count_next      = BASE_CYCLES;
          end else if (axi_hold) begin
            state_next     = korhogo_pkg::STATE_HELD;
            event_set.held = 1'b1;
          end else if (next_beyond) begin
            state_next           = korhogo_pkg::STATE_IDLE;
            event_set.sweep_done = 1'b1;
          end else begin
            state_next     = korhogo_pkg::STATE_STEP;
            step_word_next = next_step_sum[23:0];
            step_enter     = 1'b1;
          end
        end else if (sweep_stop) begin
          stop_pending_next = 1'b1;
        end
      end

      korhogo_pkg::STATE_HELD: begin
        if (sweep_stop) begin
          state_next = korhogo_pkg::STATE_IDLE;
        end else if (!axi_hold) begin
          if (next_beyond) begin
            state_next           = korhogo_pkg::STATE_IDLE;
            event_set.sweep_done = 1'b1;
          end else begin
            state_next     = korhogo_pkg::STATE_STEP;
            step_word_next = next_step_sum[23:0];
            step_enter     = 1'b1;
          end
        end
      end

      korhogo_pkg::STATE_PULLIN: begin
        if (stop_command) begin
          state_next = korhogo_pkg::STATE_IDLE;
        end else begin
          case (pull_phase)
            PULL_BASE: begin
              if (count_expired) begin
                pull_phase_next = PULL_OFFER;
                offer_enter     = 1'b1;
              end else begin
                count_next = count - 20'd1;
              end
            end

            PULL_OFFER: begin
              if (lo_taken) begin
                if (settle_zero) begin
                  pull_phase_next = PULL_TRACK;
                  count_next      = core_config.timeout;
                end else begin
                  pull_phase_next = PULL_SETTLE;
                  count_next      = 20'(core_config.settle);
                end
              end
            end

            PULL_SETTLE: begin
              if (count_expired) begin
                pull_phase_next = PULL_TRACK;
                count_next      = core_config.timeout;
              end else begin
                count_next = count - 20'd1;
              end
            end

            default: begin
              if (fll_locked) begin
                state_next     = korhogo_pkg::STATE_HANDOFF;
                event_set.lock = 1'b1;
              end else if (count_expired) begin
                event_set.timeout = 1'b1;
                if (axi_reset_seen) begin
                  state_next = korhogo_pkg::STATE_IDLE;
                end else if (next_beyond) begin
                  state_next           = korhogo_pkg::STATE_IDLE;
                  event_set.sweep_done = 1'b1;
                end else begin
                  state_next     = korhogo_pkg::STATE_STEP;
                  step_word_next = next_step_sum[23:0];
                  step_enter     = 1'b1;
                end
              end else begin
                count_next = count - 20'd1;
              end
            end
          endcase
        end
      end

      korhogo_pkg::STATE_HANDOFF: begin
        if (ho_release) begin
          state_next         = korhogo_pkg::STATE_IDLE;
          event_set.released = 1'b1;
        end else if (stop_command) begin
          state_next = korhogo_pkg::STATE_IDLE;
        end else if (ho_pll_lock) begin
          state_next = korhogo_pkg::STATE_TRACKING;
        end
      end

      korhogo_pkg::STATE_TRACKING: begin
        if (ho_release) begin
          state_next         = korhogo_pkg::STATE_IDLE;
          event_set.released = 1'b1;
        end else if (stop_command) begin
          state_next = korhogo_pkg::STATE_IDLE;
        end
      end

      default: begin
        state_next = korhogo_pkg::STATE_IDLE;
      end
    endcase
  end

  // OUTPUT CONDITIONS
  assign fll_run_next         = (state_next == korhogo_pkg::STATE_PULLIN && pull_phase_next == PULL_TRACK)
                              || state_next == korhogo_pkg::STATE_HANDOFF;
  assign fll_continue         = fll_run && fll_run_next;
  assign ho_valid_next        = state_next == korhogo_pkg::STATE_HANDOFF || state_next == korhogo_pkg::STATE_TRACKING;
  assign dwell_completed_next = dwell_completed || (state == korhogo_pkg::STATE_DWELL && dwell_done);
  assign window_open_next     = dwell_completed_next
                              && state_next != korhogo_pkg::STATE_STEP
                              && state_next != korhogo_pkg::STATE_SETTLE
                              && state_next != korhogo_pkg::STATE_DWELL;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_phase      <= PULL_BASE;
      count           <= '0;
      stop_pending    <= 1'b0;
      step_word       <= '0;
      dwell_start     <= 1'b0;
      dwell_completed <= 1'b0;
      fll_run         <= 1'b0;
      event_first     <= '0;
    end else begin
      pull_phase      <= pull_phase_next;
      count           <= count_next;
      stop_pending    <= stop_pending_next;
      step_word       <= step_word_next;
      dwell_start     <= state != korhogo_pkg::STATE_DWELL && state_next == korhogo_pkg::STATE_DWELL;
      dwell_completed <= dwell_completed_next;
      fll_run         <= fll_run_next;
      event_first     <= event_set;
    end
  end

  // CONFIGURATION COPY
  korhogo_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_config <= '0;
    end else begin
      core_config <= axi_config;
    end
  end

  // PORT AND STATUS REGISTERS
  // These drive output ports or the aclk domain, so they are cleared through
  // D from the registered core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= korhogo_pkg::STATE_IDLE;
      lo_word     <= '0;
      lo_valid    <= 1'b0;
      ho_freq     <= '0;
      ho_valid    <= 1'b0;
      ho_lock     <= 1'b0;
      core_events <= '0;
      detected    <= 1'b0;
      window_open <= 1'b0;
      detect_word <= '0;
      peak_copy   <= '0;
    end else begin
      state       <= state_next;
      lo_valid    <= state_next == korhogo_pkg::STATE_STEP
                     || (state_next == korhogo_pkg::STATE_PULLIN && pull_phase_next == PULL_OFFER)
                     || fll_continue;
      ho_valid    <= ho_valid_next;
      core_events <= event_set | event_first;
      detected    <= detected_next;
      window_open <= window_open_next;

      if (fll_continue) begin
        lo_word <= fll_word;
      end else if (step_enter) begin
        lo_word <= step_word_next;
      end else if (offer_enter) begin
        lo_word <= fll_base;
      end

      if (fll_continue && ho_valid_next) begin
        ho_freq <= fll_word;
      end

      if (!ho_valid_next) begin
        ho_lock <= 1'b0;
      end else if (fll_run_next) begin
        ho_lock <= fll_locked;
      end

      if (state == korhogo_pkg::STATE_DWELL && dwell_done) begin
        peak_copy <= peak_result;
      end

      if (event_set.detect) begin
        detect_word <= step_word;
      end
    end
  end

  assign core_status.state       = state;
  assign core_status.locked      = ho_lock;
  assign core_status.detected    = detected;
  assign core_status.window_open = window_open;
  assign core_status.lo_word     = lo_word;
  assign core_status.detect_word = detect_word;
  assign core_status.peak        = peak_copy;

endmodule

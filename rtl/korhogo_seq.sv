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
    output logic        dwell_abort,
    input  logic        dwell_done,
    input  logic        capture_done,
    input  korhogo_pkg::peak_t peak_result,

    output logic        fll_run,
    output logic [23:0] fll_base,
    input  logic [23:0] fll_word,
    input  logic        fll_locked
);

  // Cycles from the detecting dwell_done to valid fll_base: peak copy,
  // product, sum, limit flags, limited word.
  localparam logic [19:0] BASE_CYCLES = 20'd5;

  // STATE FLAGS
  // One flag for each state and each pull-in phase, registered beside the
  // state code. The late inputs (lo_ready, the handoff inputs, dwell_done)
  // then meet only a gate or two of registered terms before each register.
  logic at_idle;
  logic at_step;
  logic at_settle;
  logic at_dwell;
  logic at_held;
  logic at_base;                     // pull-in, base word pipeline filling
  logic at_offer;                    // pull-in, base word on the LO port
  logic at_pull_settle;              // pull-in, settling after the offer
  logic at_track;                    // pull-in, FLL running
  logic at_handoff;
  logic at_tracking;

  logic idle_next;
  logic step_next;
  logic settle_next;
  logic dwell_next;
  logic held_next;
  logic base_next;
  logic offer_next;
  logic pull_settle_next;
  logic track_next;
  logic handoff_next;
  logic tracking_next;
  logic pullin_next;
  logic sweep_busy_next;             // next state is step, settle or dwell

  korhogo_pkg::state_t state;
  logic [3:0]  state_code_next;
  logic [19:0] count;                // settle, base and timeout counter
  logic [19:0] count_next;
  logic        count_expired;
  logic        settle_zero;
  logic        axi_reset_seen;       // registered AXI reset
  logic        start_command;
  logic        stop_command;
  logic        sweep_stop;
  logic        stop_pending;         // STOP or AXI reset during a dwell
  logic        config_clk;
  logic        lo_taken;
  logic        dwell_completed;
  logic        detected;
  logic        window_open;
  logic [23:0] detect_word;          // step word of the last detecting dwell
  korhogo_pkg::peak_t   peak_copy;      // last dwell's decision
  korhogo_pkg::events_t event_set;
  korhogo_pkg::events_t event_first;    // first cycle of each event pulse

  // Transitions
  logic        sweep_start;
  logic        step_stay;
  logic        step_taken;
  logic        settle_stay;
  logic        settle_end;
  logic        dwell_end;
  logic        dwell_stop;
  logic        dwell_stay;
  logic        dwell_go;
  logic        dwell_detect;
  logic        dwell_hold;
  logic        dwell_last;
  logic        held_resume;
  logic        held_last;
  logic        base_stay;
  logic        base_end;
  logic        offer_stay;
  logic        offer_taken;
  logic        pull_settle_stay;
  logic        pull_settle_end;
  logic        track_stay;
  logic        track_lock;
  logic        track_timeout;
  logic        track_last;
  logic        handoff_stay;
  logic        handoff_lock;
  logic        tracking_stay;
  logic        step_enter;
  logic        fll_continue;
  logic        fll_run_next;
  logic [23:0] step_word_next;
  logic [23:0] lo_word_next;
  logic        lo_word_hold;

  logic [24:0]        next_step_sum;
  logic               next_beyond;   // next step word lies above W_hi
  logic signed [7:0]  peak_offset;   // ks of the peak bin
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
  // Bin 64 is +64 or -64 as the peak detector chose its side.
  assign peak_offset = {peak_copy.bin[6] && !(peak_copy.upper && (peak_copy.bin[5:0] == 6'd0)), peak_copy.bin};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_offset    <= '0;
      base_sum      <= '0;
      base_below    <= 1'b0;
      base_above    <= 1'b0;
      fll_base      <= '0;
    end else begin
      bin_offset    <= peak_offset * $signed({1'b0, core_config.bin_word});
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

  // TRANSITIONS
  assign lo_taken      = lo_valid && lo_ready;
  assign count_expired = count[19:1] == '0;
  assign settle_zero   = core_config.settle == '0;

  assign sweep_start = at_idle && start_command;

  assign step_stay  = at_step && !sweep_stop && !lo_taken;
  assign step_taken = at_step && !sweep_stop && lo_taken;

  assign settle_stay = at_settle && !sweep_stop && !count_expired;
  assign settle_end  = at_settle && !sweep_stop && count_expired;

  // A dwell with a record still to capture ends at once on a stop. One whose
  // capture is complete runs to its decision, so its time to idle is bounded.
  assign dwell_end    = at_dwell && dwell_done;
  assign dwell_stop   = at_dwell && sweep_stop && !capture_done;
  assign dwell_stay   = at_dwell && !dwell_done && !dwell_stop;
  assign dwell_go     = dwell_end && !stop_pending && !sweep_stop;
  assign dwell_detect = dwell_go && peak_result.detect;
  assign dwell_hold   = dwell_go && !peak_result.detect && axi_hold;
  assign dwell_last   = dwell_go && !peak_result.detect && !axi_hold && next_beyond;

  assign held_resume = at_held && !sweep_stop && !axi_hold;
  assign held_last   = held_resume && next_beyond;

  assign base_stay = at_base && !stop_command && !count_expired;
  assign base_end  = at_base && !stop_command && count_expired;

  assign offer_stay  = at_offer && !stop_command && !lo_taken;
  assign offer_taken = at_offer && !stop_command && lo_taken;

  assign pull_settle_stay = at_pull_settle && !stop_command && !count_expired;
  assign pull_settle_end  = at_pull_settle && !stop_command && count_expired;

  assign track_stay    = at_track && !stop_command && !fll_locked && !count_expired;
  assign track_lock    = at_track && !stop_command && fll_locked;
  assign track_timeout = at_track && !stop_command && !fll_locked && count_expired;
  assign track_last    = track_timeout && !axi_reset_seen && next_beyond;

  assign handoff_stay  = at_handoff && !ho_release && !stop_command && !ho_pll_lock;
  assign handoff_lock  = at_handoff && !ho_release && !stop_command && ho_pll_lock;
  assign tracking_stay = at_tracking && !ho_release && !stop_command;

  // A new step from a dwell, from held or after a pull-in timeout. The stop
  // and the W_hi test are taken out in front because every one shares them.
  assign step_enter = sweep_start
                   || (!sweep_stop && !next_beyond
                       && ((at_dwell && dwell_done && !stop_pending && !peak_result.detect && !axi_hold)
                           || (at_held && !axi_hold)
                           || (at_track && count_expired && !fll_locked)));

  // NEXT STATE
  assign step_next        = step_enter || step_stay;
  assign settle_next      = (step_taken && !settle_zero) || settle_stay;
  assign dwell_next       = (step_taken && settle_zero) || settle_end || dwell_stay;
  assign held_next        = dwell_hold || (at_held && !sweep_stop && axi_hold);
  assign base_next        = dwell_detect || base_stay;
  assign offer_next       = base_end || offer_stay;
  assign pull_settle_next = (offer_taken && !settle_zero) || pull_settle_stay;
  assign track_next       = (offer_taken && settle_zero) || pull_settle_end || track_stay;
  assign handoff_next     = track_lock || handoff_stay;
  assign tracking_next    = handoff_lock || tracking_stay;
  assign pullin_next      = base_next || offer_next || pull_settle_next || track_next;
  assign idle_next        = !(step_next || settle_next || dwell_next || held_next || pullin_next
                              || handoff_next || tracking_next);

  // Step, settle and dwell are left only through a dwell or a stop, so
  // lo_ready has no part in this.
  assign sweep_busy_next = step_enter
                        || (at_step && !sweep_stop)
                        || (at_settle && !sweep_stop)
                        || dwell_stay;

  // STATE CODE
  assign state_code_next[0] = step_next || dwell_next || pullin_next || tracking_next;
  assign state_code_next[1] = settle_next || dwell_next || handoff_next || tracking_next;
  assign state_code_next[2] = held_next || pullin_next || handoff_next || tracking_next;
  assign state_code_next[3] = 1'b0;

  // EVENTS
  always_comb begin
    event_set            = '0;
    event_set.detect     = dwell_end && peak_result.detect;
    event_set.held       = dwell_hold;
    event_set.sweep_done = dwell_last || held_last || track_last;
    event_set.lock       = track_lock;
    event_set.timeout    = track_timeout;
    event_set.released   = (at_handoff || at_tracking) && ho_release;
  end

  // OUTPUT CONDITIONS
  // fll_run is high in the track phase and in handoff alone, so a run that
  // goes on is read from those two flags.
  assign fll_run_next   = track_next || handoff_next;
  assign fll_continue   = track_stay || track_lock || handoff_stay;
  assign step_word_next = at_idle ? axi_config.win_lo : next_step_sum[23:0];
  assign lo_word_hold   = !(fll_continue || step_enter || base_end);

  // The three loads never meet, so the next word is a plain AND-OR.
  assign lo_word_next = ({24{fll_continue}} & fll_word)
                      | ({24{step_enter}} & step_word_next)
                      | ({24{base_end}} & fll_base)
                      | ({24{lo_word_hold}} & lo_word);

  // COUNTER
  // The count is read only in settle, base, pull-in settle and track, and
  // every one of them is entered with a fresh load. It is therefore loaded
  // in every cycle of the state before, and never waits for lo_ready or
  // dwell_done.
  always_comb begin
    count_next = count;
    if (at_step) begin
      count_next = 20'(core_config.settle);
    end else if (at_dwell) begin
      count_next = BASE_CYCLES;
    end else if (at_offer) begin
      if (settle_zero) begin
        count_next = core_config.timeout;
      end else begin
        count_next = 20'(core_config.settle);
      end
    end else if (at_pull_settle && count_expired) begin
      count_next = core_config.timeout;
    end else if (at_settle || at_base || at_pull_settle || at_track) begin
      count_next = count - 20'd1;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count           <= '0;
      stop_pending    <= 1'b0;
      step_word       <= '0;
      dwell_start     <= 1'b0;
      dwell_abort     <= 1'b0;
      dwell_completed <= 1'b0;
      fll_run         <= 1'b0;
      event_first     <= '0;
    end else begin
      count           <= count_next;
      dwell_start     <= (step_taken && settle_zero) || settle_end;
      dwell_abort     <= dwell_stop;
      dwell_completed <= dwell_completed || dwell_end;
      fll_run         <= fll_run_next;
      event_first     <= event_set;

      if (sweep_start) begin
        stop_pending <= 1'b0;
      end else if (dwell_stay && sweep_stop) begin
        stop_pending <= 1'b1;
      end

      if (step_enter) begin
        step_word <= step_word_next;
      end
    end
  end

  // CONFIGURATION COPY
  korhogo_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (sweep_start),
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
  // D from the registered core reset. The state flags are cleared the same
  // way to stay in step with the state code.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= korhogo_pkg::STATE_IDLE;
      at_idle        <= 1'b1;
      at_step        <= 1'b0;
      at_settle      <= 1'b0;
      at_dwell       <= 1'b0;
      at_held        <= 1'b0;
      at_base        <= 1'b0;
      at_offer       <= 1'b0;
      at_pull_settle <= 1'b0;
      at_track       <= 1'b0;
      at_handoff     <= 1'b0;
      at_tracking    <= 1'b0;
      lo_word        <= '0;
      lo_valid       <= 1'b0;
      ho_freq        <= '0;
      ho_valid       <= 1'b0;
      ho_lock        <= 1'b0;
      core_events    <= '0;
      detected       <= 1'b0;
      window_open    <= 1'b0;
      detect_word    <= '0;
      peak_copy      <= '0;
    end else begin
      state          <= korhogo_pkg::state_t'(state_code_next);
      at_idle        <= idle_next;
      at_step        <= step_next;
      at_settle      <= settle_next;
      at_dwell       <= dwell_next;
      at_held        <= held_next;
      at_base        <= base_next;
      at_offer       <= offer_next;
      at_pull_settle <= pull_settle_next;
      at_track       <= track_next;
      at_handoff     <= handoff_next;
      at_tracking    <= tracking_next;
      lo_valid       <= step_next || offer_next || fll_continue;
      ho_valid       <= handoff_next || tracking_next;
      core_events    <= event_set | event_first;
      window_open    <= (dwell_completed || dwell_end) && !sweep_busy_next;

      lo_word <= lo_word_next;

      if (track_lock || handoff_stay) begin
        ho_freq <= fll_word;
      end

      if (handoff_next) begin
        ho_lock <= fll_locked;
      end else if (!tracking_next) begin
        ho_lock <= 1'b0;
      end

      if (sweep_start) begin
        detected <= 1'b0;
      end else if (dwell_end && peak_result.detect) begin
        detected <= 1'b1;
      end

      if (dwell_end) begin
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

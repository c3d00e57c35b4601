  // SCENARIOS

  // COMMON SWEEP STEPS
  // A START forgets the takes before it
  task automatic start_sweep(int control);
    if (control & CTRL_START)
      take_cursor = takes.size();
    write_register(ADDR_CTRL, control);
  endtask

  task automatic stop_sweep();
    write_register(ADDR_CTRL, CTRL_STOP);
    wait_state(STATE_IDLE, 20000, "STOP");
    clk_cycles(4);
    if (lo_valid !== 1'b0 || ho_valid !== 1'b0)
      fail($sformatf("after STOP lo_valid %b ho_valid %b", lo_valid, ho_valid));
  endtask

  function automatic longint step_of(int index);
    return config_now.win_lo + longint'(index) * config_now.step;
  endfunction

  task automatic set_tone(longint word, real amplitude, int noise);
    tone_word       = word;
    tone_amplitude  = amplitude;
    noise_amplitude = noise;
    tone_on         = 1'b1;
    adc_source      = SOURCE_TONE;
  endtask

  // Waits until the offered word is taken and returns the take
  task automatic take_step(input int index, input string what, output take_t entry,
                           input bit check_constant = 1'b1);
    expect_step_take(-1, step_of(index), int'(dwell_cycles(config_now)) + 4000, what, entry, check_constant);
  endtask

  // WORKLOAD
  task automatic test_workload();
    sweep_config_t setting;
    take_t         entry;
    longint        offer_edge;
    longint        duration [2];
    longint        difference;
    peak_t         peak;

    watchdog_cycles = 120000;
    reset_both();
    enable_irq(IRQ_ALL);
    set_tone(24'h40_0000 + 17 * 256 + 77, 60.0, 8);

    // record_cycles from two sweeps of 8 and 16 records with adc_valid held high
    for (int pass = 0; pass < 2; pass++) begin
      setting = default_config();
      setting.win_hi     = setting.win_lo + setting.step;
      setting.threshold  = 12'hFFF;
      setting.records_m1 = (pass == 0) ? 7 : 15;
      write_config(setting);
      clear_irq();
      start_sweep(CTRL_START);
      take_step(0, "workload step 0", entry);
      wait_offer(entry.edge_number, dwell_cycles(setting) + 8192, offer_edge);
      if (offer_edge < 0) begin
        fail("workload: the second step was never offered");
        finish_test();
      end
      duration[pass] = offer_edge - entry.edge_number;
      $display("workload: %0d records, step word taken at %0d, next step offered %0d cycles later",
               setting.records_m1 + 1, entry.edge_number, duration[pass]);
      take_step(1, "workload step 1", entry);
      begin
        logic [31:0] status;
        read_register(ADDR_IRQ_STATUS, status);
        if (status & IRQ_SWEEP_DONE)
          fail("workload: SWEEP_DONE raised before the dwell of the last step ended");
      end
      wait_state(STATE_IDLE, int'(dwell_cycles(setting)) + 8192, "workload sweep end");
      expect_irq_bits(IRQ_SWEEP_DONE, "workload sweep end");
      clear_irq();
      clk_cycles(8);
      expect_register(ADDR_IRQ_STATUS, 0, "workload IRQ_STATUS cleared in idle");
      if (irq !== 1'b0)
        fail("workload: irq high in idle after W1C");
    end
    difference = duration[1] - duration[0];
    $display("FIGURE record_cycles %0d", difference / 8);
    if (difference % 8 != 0 || difference / 8 != 512)
      fail($sformatf("record_cycles: 16-record dwell is %0d cycles longer than the 8-record dwell, expected 8 x 512",
                     difference));

    // spectrum of multi-record dwells, records aligned to ADC bursts
    setting = default_config();
    setting.win_hi     = setting.win_lo + 3 * setting.step;
    setting.threshold  = 12'hFFF;
    setting.records_m1 = 3;
    write_config(setting);
    adc_mode = ADC_BURST;
    clear_irq();
    start_sweep(CTRL_START | CTRL_HOLD);
    take_step(0, "workload held step 0", entry);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "workload HOLD");
    expect_irq_bits(IRQ_HELD, "workload HOLD");
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "workload dwell 0", peak);

    // resume, and hold again at the end of the next dwell
    start_sweep(0);
    take_step(1, "workload resumed step 1", entry);
    start_sweep(CTRL_HOLD);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "workload second HOLD");
    check_stopped_dwell(entry.edge_number, step_of(1), 1'b0, "workload dwell 1", peak);
    stop_sweep();
    if (overflow_count != 0)
      fail($sformatf("model: %0d FFT words left 16 bits", overflow_count));
  endtask

  // DETECTION
  task automatic test_detect();
    sweep_config_t setting;
    take_t         entry;
    take_t         base_take;
    longint        detect_step;
    longint        base;
    peak_t         peak;
    int            state;

    watchdog_cycles = 60000;
    reset_both();
    enable_irq(IRQ_ALL);
    setting = default_config();
    setting.win_hi     = setting.win_lo + 4 * setting.step;
    setting.records_m1 = 1;
    setting.timeout    = 20'hF_FFFF;
    write_config(setting);
    adc_mode = ADC_BURST;
    set_tone(step_of(2) + 20 * 256 + 77, 40.0, 3);

    start_sweep(CTRL_START);
    take_step(0, "detect step 0", entry);
    take_step(1, "detect step 1", entry);
    take_step(2, "detect step 2", entry);
    detect_step = step_of(2);

    // base word of pull-in
    base = pullin_base(detect_step, 20, setting.bin_word, setting.win_lo, setting.win_hi);
    expect_step_take(entry.edge_number, base, int'(dwell_cycles(setting)) + 4096, "detect pull-in base", base_take);
    read_state(state);
    if (state != STATE_PULLIN && state != STATE_HANDOFF)
      fail($sformatf("detect: state %0d after the detection", state));
    expect_irq_bits(IRQ_DETECT, "detect");
    if (irq !== 1'b1)
      fail("detect: irq low with DETECT enabled");
    check_stopped_dwell(entry.edge_number, detect_step, 1'b0, "detect dwell", peak);
    if (!peak.detect || peak.bin != 20)
      fail($sformatf("detect: the model gives detect %0d in bin %0d for this scenario", peak.detect, peak.bin));

    // no further step word
    foreach (takes[index])
      if (takes[index].edge_number > base_take.edge_number && takes[index].word == 24'(step_of(3)))
        fail("detect: the sweep went on to the next step after the detection");
    stop_sweep();
  endtask

  // FLL PULL-IN AND HANDOFF
  task automatic check_handoff_outputs(int cycles, string what);
    logic [23:0] previous;
    previous = lo_word;
    repeat (cycles) begin
      @(negedge clk);
      if (ho_valid !== 1'b1)
        fail({what, ": ho_valid fell in handoff"});
      if (lo_valid !== 1'b1)
        fail({what, ": lo_valid low in handoff"});
      if (ho_freq !== lo_word && ho_freq !== previous)
        fail($sformatf("%s: ho_freq 0x%06h does not follow lo_word 0x%06h", what, ho_freq, lo_word));
      previous = lo_word;
    end
  endtask

  task automatic run_pullin(input string what, input longint detect_step, input int peak_bin,
                            input take_t detect_take, output take_t base_take, output longint handoff_edge);
    longint base;
    base = pullin_base(detect_step, peak_bin, config_now.bin_word, config_now.win_lo, config_now.win_hi);
    expect_step_take(detect_take.edge_number, base, int'(dwell_cycles(config_now)) + 4096,
                     {what, " pull-in base"}, base_take);
    wait_handoff(config_now.timeout + 2000, handoff_edge);
    if (handoff_edge < 0)
      fail({what, ": no handoff"});
  endtask

  task automatic check_lock_timing(string what, longint lock_edge, longint handoff_edge, int latency);
    if (lock_edge < 0)
      fail({what, ": the model never locks before the handoff"});
    else if (handoff_edge < lock_edge + 3 || handoff_edge > lock_edge + latency + 4)
      fail($sformatf("%s: ho_valid rose at %0d, model lock on the error of ADC edge %0d", what, handoff_edge, lock_edge));
  endtask

  task automatic test_fll();
    sweep_config_t setting;
    take_t         entry;
    take_t         base_take;
    longint        handoff_edge;
    longint        pll_edge;
    longint        start_edge;
    longint        lock_edge;
    int            latency;
    int            largest_age;
    int            state;
    logic [23:0]   held_word;
    logic [31:0]   data;

    watchdog_cycles = 60000;
    reset_both();
    enable_irq(IRQ_ALL);
    setting = default_config();
    write_config(setting);
    ready_mode = READY_STRETCH;
    set_tone(step_of(1) + 10 * 256 + 77, 90.0, 1);

    // detection in bin 10 of step 1, pull-in with lo_ready low in stretches
    start_sweep(CTRL_START);
    take_step(0, "fll step 0", entry);
    take_step(1, "fll step 1", entry);
    run_pullin("fll", step_of(1), 10, entry, base_take, handoff_edge);
    clk_cycles(1);
    if (ho_lock !== 1'b1)
      fail("fll: ho_lock low at the handoff");
    ready_mode = READY_ALWAYS;
    check_handoff_outputs(200, "fll handoff");
    ready_mode = READY_STRETCH;
    check_handoff_outputs(200, "fll handoff");
    expect_irq_bits(IRQ_DETECT | IRQ_LOCK, "fll handoff");
    read_register(ADDR_STATUS, data);
    expect_equal("fll handoff state", data[3:0], STATE_HANDOFF);
    expect_equal("fll handoff STATUS.LOCKED", data[5], 1);

    // tracking
    ho_pll_lock = 1'b1;
    pll_edge = cycle + 1;
    clk_cycles(8);
    held_word = lo_word;
    repeat (200) begin
      @(negedge clk);
      if (lo_valid !== 1'b0 || ho_valid !== 1'b1 || lo_word !== held_word || ho_freq !== held_word)
        fail($sformatf("fll tracking: lo_valid %b ho_valid %b lo_word 0x%06h ho_freq 0x%06h, held 0x%06h",
                       lo_valid, ho_valid, lo_word, ho_freq, held_word));
    end
    read_state(state);
    expect_equal("fll tracking state", state, STATE_TRACKING);

    check_fll(base_take.edge_number, pll_edge, base_take.word, "fll pull-in", latency, start_edge, lock_edge);
    if (fll_latencies != 1)
      fail($sformatf("fll: %0d register counts reproduce the LO words, so the age is not determined", fll_latencies));
    check_lock_timing("fll", lock_edge, handoff_edge, latency);
    report_fll_age(start_edge, pll_edge, latency, largest_age);
    $display("FIGURE fll_latency_cycles %0d", largest_age);
    if (largest_age > 8 || largest_age <= 0)
      fail($sformatf("fll_latency_cycles %0d against the limit of 8", largest_age));

    // release
    ho_release = 1'b1;
    clk_cycles(8);
    if (lo_valid !== 1'b0 || ho_valid !== 1'b0 || ho_lock !== 1'b0)
      fail($sformatf("fll release: lo_valid %b ho_valid %b ho_lock %b", lo_valid, ho_valid, ho_lock));
    ho_release  = 1'b0;
    ho_pll_lock = 1'b0;
    read_state(state);
    expect_equal("fll release state", state, STATE_IDLE);
    expect_irq_bits(IRQ_RELEASE, "fll release");
    clear_irq();

    // band-edge tone in bin 64, release and phase lock together
    set_tone(step_of(2) - 63 * 256 - 205, 90.0, 1);
    start_sweep(CTRL_START);
    take_step(0, "fll edge step 0", entry);
    take_step(1, "fll edge step 1", entry);
    take_step(2, "fll edge step 2", entry);
    run_pullin("fll band edge", step_of(2), 64, entry, base_take, handoff_edge);
    read_register(ADDR_PEAK_BIN, data);
    expect_equal("fll band edge PEAK_BIN", data[6:0], 64);
    check_handoff_outputs(100, "fll band edge");
    if (ho_freq > tone_word + 128 || ho_freq + 128 < tone_word)
      fail($sformatf("fll band edge: handed-off word 0x%06h, tone 0x%06h", ho_freq, tone_word));
    pll_edge = cycle + 1;
    ho_release  = 1'b1;
    ho_pll_lock = 1'b1;
    clk_cycles(8);
    if (lo_valid !== 1'b0 || ho_valid !== 1'b0)
      fail($sformatf("fll release with phase lock: lo_valid %b ho_valid %b", lo_valid, ho_valid));
    ho_release  = 1'b0;
    ho_pll_lock = 1'b0;
    read_state(state);
    expect_equal("fll release with phase lock state", state, STATE_IDLE);
    expect_irq_bits(IRQ_RELEASE, "fll release with phase lock");
    check_fll(base_take.edge_number, pll_edge, base_take.word, "fll band edge", latency, start_edge, lock_edge);
    check_lock_timing("fll band edge", lock_edge, handoff_edge, latency);
  endtask

  // RESETS
  // Starts a sweep of random ADC data and waits until it is in a dwell
  task automatic busy_sweep(int control);
    sweep_config_t setting;
    setting = default_config();
    setting.records_m1 = 1;
    setting.threshold  = 12'hFFF;
    write_config(setting);
    adc_mode   = ADC_ALWAYS;
    adc_source = SOURCE_RANDOM;
    start_sweep(CTRL_START | control);
    wait_state(STATE_DWELL, 4000, "busy sweep");
    clk_cycles(lfsr_range(1, 200));
  endtask

  // Releases a reset at a sample point and checks the register reset values
  task automatic expect_reset_values(string what);
    expect_register(ADDR_ID, ID_VALUE, {what, " ID"});
    expect_register(ADDR_CTRL, 0, {what, " CTRL"});
    expect_register(ADDR_IRQ_ENABLE, 0, {what, " IRQ_ENABLE"});
    expect_register(ADDR_WIN_LO, 0, {what, " WIN_LO"});
    expect_register(ADDR_WIN_HI, 0, {what, " WIN_HI"});
    expect_register(ADDR_STEP, 0, {what, " STEP"});
    expect_register(ADDR_SETTLE, 0, {what, " SETTLE"});
    expect_register(ADDR_RECORDS, 0, {what, " RECORDS"});
    expect_register(ADDR_THRESHOLD, 0, {what, " THRESHOLD"});
    expect_register(ADDR_BIN_WORD, 0, {what, " BIN_WORD"});
    expect_register(ADDR_FLL_GAIN, 0, {what, " FLL_GAIN"});
    expect_register(ADDR_LOCK_CTRL, 0, {what, " LOCK_CTRL"});
    expect_register(ADDR_TIMEOUT, 0, {what, " TIMEOUT"});
  endtask

  task automatic expect_no_offer(int cycles, string what);
    repeat (cycles) begin
      @(negedge clk);
      if (lo_valid !== 1'b0) begin
        fail({what, ": lo_valid rose"});
        return;
      end
    end
  endtask

  // Core reset at the minimum length, asserted at a chosen clk phase of the aclk cycle
  task automatic pulse_core_reset(int phase, int length);
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'(phase));
    rst_n = 1'b0;
    clk_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int phase, int length_aclk);
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'(phase));
    s_axi_aresetn = 1'b0;
    clk_cycles(2 * length_aclk);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic check_ctrl_outcome(int response, logic [31:0] previous_value, logic [31:0] written, string what);
    logic [31:0] data;
    read_register(ADDR_CTRL, data);
    if (response == RESP_OKAY)
      expect_equal({what, " CTRL after OKAY"}, data & 32'hC, written & 32'hC);
    else if (response == RESP_SLVERR)
      expect_equal({what, " CTRL after SLVERR"}, data & 32'hC, previous_value & 32'hC);
    else
      fail($sformatf("%s: CTRL write answered %0d", what, response));
  endtask

  task automatic test_resets();
    int          response;
    logic [31:0] data;
    int          state;
    take_t       entry;
    longint      reset_edge;
    bit          offered;

    watchdog_cycles = 300000;
    reset_both();

    // core reset alone, minimum length, from a busy sweep, at both clk phases of an aclk cycle
    for (int phase = 0; phase < 2; phase++) begin
      busy_sweep(0);
      pulse_core_reset(phase, CORE_RESET_CYCLES);
      // access in the first aclk cycle after the reset ends
      axi_write(ADDR_CTRL, CTRL_HOLD | CTRL_DC_EXCL, response, 1'b1);
      check_ctrl_outcome(response, 0, CTRL_HOLD | CTRL_DC_EXCL, $sformatf("core reset phase %0d", phase));
      write_register(ADDR_CTRL, 0);
      expect_register(ADDR_WIN_LO, 32'(config_now.win_lo), "core reset keeps WIN_LO");
      axi_read(ADDR_SPECTRUM, data, response);
      if (response != RESP_SLVERR || data != 0)
        fail($sformatf("core reset: window read answered %0d with 0x%0h before any dwell", response, data));
      read_state(state);
      expect_equal("core reset state", state, STATE_IDLE);
      expect_no_offer(300, "after core reset");
    end

    // long core reset: STATUS, command writes, window and ignored inputs
    busy_sweep(CTRL_HOLD);
    write_register(ADDR_CTRL, CTRL_HOLD);
    rst_n = 1'b0;
    lo_ready    = 1'b1;
    ho_pll_lock = 1'b1;
    ho_release  = 1'b1;
    clk_cycles(8);
    read_register(ADDR_STATUS, data);
    expect_equal("STATUS.CORE_RESET in reset", data[4], 1);
    axi_write(ADDR_CTRL, CTRL_DC_EXCL | CTRL_START, response);
    expect_equal("CTRL write in core reset", response, RESP_SLVERR);
    expect_register(ADDR_CTRL, CTRL_HOLD, "CTRL after a refused write");
    axi_write(ADDR_WIN_HI, 32'h12_3456, response);
    expect_equal("WIN_HI write in core reset", response, RESP_OKAY);
    axi_read(ADDR_SPECTRUM + 12'h10, data, response);
    if (response != RESP_SLVERR || data != 0)
      fail($sformatf("window read in core reset answered %0d with 0x%0h", response, data));
    ho_pll_lock = 1'b0;
    ho_release  = 1'b0;
    rst_n = 1'b1;
    clk_cycles(8);
    read_register(ADDR_STATUS, data);
    expect_equal("STATUS.CORE_RESET after release", data[4], 0);
    expect_equal("state after release", data[3:0], STATE_IDLE);
    write_register(ADDR_CTRL, 0);

    // AXI reset alone, minimum length, at both phases: the sweep ends after its dwell
    for (int phase = 0; phase < 2; phase++) begin
      busy_sweep(0);
      reset_edge = cycle;
      pulse_axi_reset(phase, AXI_RESET_CYCLES);
      axi_write(ADDR_WIN_LO, 32'h00_1234, response, 1'b1);
      expect_equal($sformatf("first write after AXI reset phase %0d", phase), response, RESP_OKAY);
      expect_register(ADDR_WIN_LO, 32'h00_1234, "WIN_LO after the first write");
      write_register(ADDR_WIN_LO, 0);
      expect_reset_values($sformatf("AXI reset phase %0d", phase));
      expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after AXI reset");
      wait_state(STATE_IDLE, int'(dwell_cycles(config_now)) + 2000, "AXI reset ends the sweep");
      foreach (takes[index])
        if (takes[index].edge_number > reset_edge)
          fail($sformatf("AXI reset phase %0d: a step word was taken after the reset", phase));
      axi_read(ADDR_SPECTRUM, data, response);
      expect_equal("window after the dwell that AXI reset let finish", response, RESP_OKAY);
      expect_no_offer(200, "after AXI reset");
    end

    // both resets together at their minimum lengths
    busy_sweep(0);
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    clk_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    clk_cycles(2 * AXI_RESET_CYCLES - CORE_RESET_CYCLES);
    s_axi_aresetn = 1'b1;
    axi_read(ADDR_SPECTRUM, data, response, 1'b1);
    if (response != RESP_SLVERR || data != 0)
      fail($sformatf("both resets: window read answered %0d with 0x%0h", response, data));
    expect_reset_values("both resets");
    read_state(state);
    expect_equal("both resets state", state, STATE_IDLE);
    expect_no_offer(500, "after both resets");

    // core reset across a CTRL write, swept over the clk cycles of the transfer
    for (int offset = 0; offset < 8; offset++) begin
      write_register(ADDR_CTRL, 0);
      fork
        axi_write(ADDR_CTRL, CTRL_HOLD | CTRL_DC_EXCL, response);
        begin
          clk_cycles(offset);
          rst_n = 1'b0;
          clk_cycles(CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end
      join
      clk_cycles(8);
      check_ctrl_outcome(response, 0, CTRL_HOLD | CTRL_DC_EXCL, $sformatf("core reset %0d cycles into a write", offset));
    end

    // AXI reset across a CTRL write and a register read
    for (int offset = 0; offset < 8; offset++) begin
      fork
        if (offset % 2 == 0)
          axi_write(ADDR_CTRL, CTRL_HOLD, response);
        else
          axi_read(ADDR_ID, data, response);
        begin
          clk_cycles(offset);
          s_axi_aresetn = 1'b0;
          clk_cycles(2 * AXI_RESET_CYCLES);
          s_axi_aresetn = 1'b1;
        end
      join
      clk_cycles(2);
      expect_register(ADDR_CTRL, 0, $sformatf("CTRL after AXI reset %0d cycles into a transfer", offset));
      if (offset % 2 == 1 && response == RESP_OKAY)
        expect_equal("ID read across AXI reset", data, ID_VALUE);
    end

    // core reset across a window read of a held sweep
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] good;
      busy_sweep(CTRL_HOLD);
      wait_state(STATE_HELD, int'(dwell_cycles(config_now)) + 2000, "held for the window");
      read_register(ADDR_SPECTRUM + 12'h20, good);
      fork
        axi_read(ADDR_SPECTRUM + 12'h20, data, response);
        begin
          clk_cycles(offset);
          rst_n = 1'b0;
          clk_cycles(CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end
      join
      if (!((response == RESP_OKAY && data == good) || (response == RESP_SLVERR && data == 0)))
        fail($sformatf("window read with a core reset %0d cycles in answered %0d with 0x%0h (word 0x%0h)",
                       offset, response, data, good));
      clk_cycles(8);
      write_register(ADDR_CTRL, 0);
    end

    // AXI reset held long: no channel accepts, irq low
    enable_irq(IRQ_ALL);
    write_register(ADDR_IRQ_ENABLE, IRQ_ALL);
    busy_sweep(CTRL_HOLD);
    wait_state(STATE_HELD, int'(dwell_cycles(config_now)) + 2000, "held before AXI reset");
    s_axi_aresetn = 1'b0;
    clk_cycles(2);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    clk_cycles(40);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    aclk_sample();
    s_axi_aresetn = 1'b1;
    irq_enable_now = 0;
    expect_reset_values("long AXI reset");
    // held counts as a sweep, which the AXI reset stops
    wait_state(STATE_IDLE, 2000, "AXI reset stops a held sweep");
  endtask

  // SPECTRUM WINDOW
  task automatic test_window();
    sweep_config_t setting;
    take_t         entry;
    longint        offer_edge;
    longint        duration [2];
    logic [31:0]   data;
    int            response;
    int            refused;
    peak_t         peak;
    spectrum_t     words;
    spectrum_t     scan_words;

    watchdog_cycles = 100000;
    reset_both();

    // no dwell since reset
    axi_read(ADDR_SPECTRUM + 12'h1FC, data, response);
    if (response != RESP_SLVERR || data != 0 || last_read_waited)
      fail($sformatf("window before any dwell answered %0d with 0x%0h", response, data));

    // reads against a dwell leave its timing unchanged
    setting = default_config();
    setting.records_m1 = 1;
    setting.threshold  = 12'hFFF;
    write_config(setting);
    set_tone(step_of(0) + 5 * 256, 50.0, 4);
    start_sweep(CTRL_START);
    take_step(0, "window step 0", entry);
    wait_offer(entry.edge_number, int'(dwell_cycles(setting)) + 4096, offer_edge);
    duration[0] = offer_edge - entry.edge_number;
    take_step(1, "window step 1", entry);
    refused = 0;
    forever begin
      axi_read(ADDR_SPECTRUM + 12'(4 * (refused % 128)), data, response);
      if (response != RESP_SLVERR || data != 0 || last_read_waited)
        fail($sformatf("window read in a dwell answered %0d with 0x%0h, waited %b", response, data, last_read_waited));
      refused++;
      if (offers.size() > 0 && offers[$].edge_number > entry.edge_number)
        break;
    end
    wait_offer(entry.edge_number, 10, offer_edge);
    duration[1] = offer_edge - entry.edge_number;
    $display("window: %0d refused reads, dwell %0d cycles against %0d without reads", refused, duration[1], duration[0]);
    expect_equal("dwell length with window reads", duration[1], duration[0]);
    stop_sweep();

    // held sweep shows the last completed dwell
    adc_mode = ADC_BURST;
    start_sweep(CTRL_START | CTRL_HOLD);
    take_step(0, "window held step 0", entry);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "window HOLD");
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "window held dwell", peak);

    // across a core reset
    read_register(ADDR_SPECTRUM + 12'h14, data);
    rst_n = 1'b0;
    clk_cycles(6);
    axi_read(ADDR_SPECTRUM + 12'h14, data, response);
    if (response != RESP_SLVERR || data != 0)
      fail($sformatf("window read during core reset answered %0d with 0x%0h", response, data));
    rst_n = 1'b1;
    clk_cycles(8);
    axi_read(ADDR_SPECTRUM + 12'h14, data, response);
    if (response != RESP_SLVERR || data != 0)
      fail($sformatf("window read after core reset answered %0d with 0x%0h", response, data));
    read_register(ADDR_STATUS, data);
    expect_equal("STATUS.WINDOW_OPEN after core reset", data[7], 0);

    // a new dwell opens it again
    write_config(setting);
    start_sweep(CTRL_START | CTRL_HOLD);
    take_step(0, "window step 0 after reset", entry);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "window HOLD after reset");
    read_register(ADDR_STATUS, data);
    expect_equal("STATUS.WINDOW_OPEN when held", data[7], 1);
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "window dwell after reset", peak);
    stop_sweep();
    read_window(words, refused);
    if (refused != 0)
      fail("window: reads refused in idle after STOP");

    // dwell in scan mode
    // Scan mode holds every SRAM enable off, so a dwell run in it writes nothing into its bank.
    // Banks alternate, so that bank still holds the dwell two before, and the window, which
    // shows the bank of the last completed dwell, must read exactly those words again.
    start_sweep(CTRL_START | CTRL_HOLD);
    take_step(0, "window step 0 before scan mode", entry);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "window HOLD before scan mode");
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "window dwell before scan mode", peak);
    scan_mode = 1'b1;
    start_sweep(0);
    take_step(1, "window step 1 in scan mode", entry);
    start_sweep(CTRL_HOLD);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "window HOLD after the scan-mode dwell");
    scan_mode = 1'b0;
    clk_cycles(4);
    read_window(scan_words, refused);
    if (refused != 0)
      fail($sformatf("window: %0d reads refused after the scan-mode dwell", refused));
    for (int k = 0, shown = 0; k < 128 && shown < 4; k++)
      if (scan_words[k] != words[k]) begin
        fail($sformatf("window after the scan-mode dwell: bin %0d reads 0x%0h, the bank held 0x%0h", k, scan_words[k], words[k]));
        shown++;
      end
    stop_sweep();
  endtask

  // WINDOW EDGES AND LOCK TIMEOUT
  task automatic test_edges();
    sweep_config_t setting;
    take_t         entry;
    take_t         base_take;
    peak_t         peak;
    peak_t         unmasked;
    spectrum_t     window;
    longint        offer_edge;
    longint        start_edge;
    longint        lock_edge;
    int            latency;
    int            state;

    watchdog_cycles = 80000;
    reset_both();
    enable_irq(IRQ_ALL);
    adc_mode = ADC_BURST;

    // tone below the lower edge, held at the first step
    setting = default_config();
    setting.step      = 100 * 256;
    setting.win_hi    = setting.win_lo + 200 * 256;
    setting.threshold = 128;               // 8.0
    write_config(setting);
    set_tone(setting.win_lo - 30 * 256 - 128, 20.0, 3);
    start_sweep(CTRL_START | CTRL_HOLD);
    take_step(0, "edges lower step", entry);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "edges lower HOLD");
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "edges lower", peak);
    if (peak.count != 64 || peak.detect)
      fail($sformatf("edges lower: model n %0d detect %0d", peak.count, peak.detect));
    stop_sweep();
    clear_irq();

    // tone above the upper edge, whole sweep
    set_tone(setting.win_hi + 30 * 256 + 128, 20.0, 3);
    start_sweep(CTRL_START);
    take_step(0, "edges upper step 0", entry);
    take_step(1, "edges upper step 1", entry);
    take_step(2, "edges upper step 2", entry);
    wait_state(STATE_IDLE, int'(dwell_cycles(setting)) + 4096, "edges upper sweep end");
    expect_irq_bits(IRQ_SWEEP_DONE, "edges upper");
    expect_register(ADDR_IRQ_STATUS, IRQ_SWEEP_DONE, "edges upper IRQ_STATUS");
    check_stopped_dwell(entry.edge_number, step_of(2), 1'b0, "edges upper", peak);
    if (peak.count != 65 || peak.detect)
      fail($sformatf("edges upper: model n %0d detect %0d", peak.count, peak.detect));
    clear_irq();

    // tone just above the window: detection at the edge bin, no lock, timeout
    adc_mode = ADC_ALWAYS;
    setting = default_config();
    setting.step      = 20 * 256;
    setting.win_hi    = setting.win_lo + 40 * 256;
    setting.timeout   = 1500;
    setting.threshold = 128;
    write_config(setting);
    set_tone(setting.win_hi + 102, 90.0, 1);
    start_sweep(CTRL_START);
    take_step(0, "edges timeout step 0", entry);
    expect_step_take(entry.edge_number, setting.win_hi, int'(dwell_cycles(setting)) + 4096,
                     "edges timeout pull-in base", base_take);
    // the tone goes away when the sweep resumes, so the next steps see noise only
    wait_word(24'(step_of(1)), setting.settle + setting.timeout + 2000, offer_edge);
    tone_on = 1'b0;
    if (offer_edge < 0)
      fail("edges timeout: the sweep did not resume");
    foreach (takes[index])
      if (takes[index].edge_number > base_take.edge_number && takes[index].edge_number < offer_edge &&
          ho_valid === 1'b1)
        fail("edges timeout: handoff for a tone outside the window");
    expect_step_take(offer_edge, step_of(1), 4000, "edges step after timeout", entry, 1'b0);
    if (offer_edge - base_take.edge_number < setting.settle + setting.timeout ||
        offer_edge - base_take.edge_number > setting.settle + setting.timeout + 40)
      fail($sformatf("edges timeout: next step offered %0d cycles after the base word was taken, SETTLE %0d TIMEOUT %0d",
                     offer_edge - base_take.edge_number, setting.settle, setting.timeout));
    check_fll(base_take.edge_number, offer_edge - 8, base_take.word, "edges timeout", latency, start_edge, lock_edge);
    if (lock_edge >= 0)
      fail("edges timeout: the model locks in this scenario");
    expect_irq_bits(IRQ_DETECT | IRQ_TIMEOUT, "edges timeout");
    begin
      logic [31:0] data;
      read_register(ADDR_IRQ_STATUS, data);
      if (data & IRQ_LOCK)
        fail("edges timeout: LOCK raised");
    end
    take_step(2, "edges step 2 after timeout", entry);
    wait_state(STATE_IDLE, int'(dwell_cycles(setting)) + 4096, "edges sweep end after timeout");
    expect_irq_bits(IRQ_SWEEP_DONE, "edges sweep end after timeout");
  endtask

  // SATURATION
  task automatic test_saturate();
    sweep_config_t setting;
    take_t         entry;
    take_t         base_take;
    peak_t         peak;
    longint        handoff_edge;
    logic [31:0]   data;

    watchdog_cycles = 60000;
    reset_both();
    adc_mode = ADC_BURST;
    setting = default_config();
    setting.step       = 100 * 256;
    setting.win_hi     = setting.win_lo + 200 * 256;
    setting.records_m1 = 15;
    setting.timeout    = 20'hF_FFFF;
    write_config(setting);
    // clipped full-scale tone exactly on bin 5
    set_tone(setting.win_lo + 5 * 256, 180.0, 0);
    start_sweep(CTRL_START);
    take_step(0, "saturate step 0", entry);
    expect_step_take(entry.edge_number, setting.win_lo + 5 * 256, int'(dwell_cycles(setting)) + 4096,
                     "saturate pull-in base", base_take);
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "saturate dwell", peak);
    if (peak.value != SATURATION || peak.bin != 5)
      fail($sformatf("saturate: model peak 0x%0h in bin %0d", peak.value, peak.bin));
    read_register(ADDR_SPECTRUM + 12'(4 * 5), data);
    expect_equal("saturate window bin 5", data, 32'hFFFF_FFFF);
    stop_sweep();
  endtask

  // DC EXCLUSION
  task automatic test_dcexcl();
    sweep_config_t setting;
    take_t         entry;
    take_t         base_take;
    peak_t         peak;
    peak_t         with_dc;
    spectrum_t     window;
    int            refused;

    watchdog_cycles = 60000;
    reset_both();
    enable_irq(IRQ_ALL);
    adc_mode = ADC_BURST;
    setting = default_config();
    setting.step    = 100 * 256;
    setting.win_hi  = setting.win_lo + 300 * 256;
    setting.timeout = 20'hF_FFFF;
    write_config(setting);
    set_tone(setting.win_lo + setting.step, 40.0, 3);

    // DC excluded: n = 63 at the first step, 127 in the middle of the window
    start_sweep(CTRL_START | CTRL_HOLD | CTRL_DC_EXCL);
    take_step(0, "dcexcl step 0", entry);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "dcexcl HOLD 0");
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b1, "dcexcl step 0", peak);
    expect_equal("dcexcl model n at the lower edge", peak.count, 63);
    start_sweep(CTRL_DC_EXCL);
    take_step(1, "dcexcl step 1", entry);
    start_sweep(CTRL_HOLD | CTRL_DC_EXCL);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "dcexcl HOLD 1");
    check_stopped_dwell(entry.edge_number, step_of(1), 1'b1, "dcexcl DC tone excluded", peak);
    expect_equal("dcexcl model n", peak.count, 127);
    if (peak.detect)
      fail("dcexcl: the model detects with DC excluded");
    read_window(window, refused);
    with_dc = peak_decision(window, 1'b0, setting.win_lo, setting.win_hi, step_of(1), setting.bin_word, setting.threshold);
    if (!with_dc.detect || with_dc.bin != 0)
      fail("dcexcl: this DC tone would not detect with DC included");
    stop_sweep();
    clear_irq();

    // DC included: the same tone detects in bin 0
    start_sweep(CTRL_START | CTRL_HOLD);
    take_step(0, "dcexcl included step 0", entry);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "dcexcl included HOLD");
    start_sweep(0);
    take_step(1, "dcexcl included step 1", entry);
    expect_step_take(entry.edge_number, step_of(1), int'(dwell_cycles(setting)) + 4096, "dcexcl pull-in base", base_take);
    expect_irq_bits(IRQ_DETECT, "dcexcl included");
    check_stopped_dwell(entry.edge_number, step_of(1), 1'b0, "dcexcl DC tone included", peak);
    if (!peak.detect || peak.bin != 0 || peak.count != 128)
      fail($sformatf("dcexcl: model detect %0d bin %0d n %0d", peak.detect, peak.bin, peak.count));
    stop_sweep();
  endtask

  // AXI RESET DURING PULL-IN, HANDOFF AND TRACKING
  task automatic test_axireset();
    sweep_config_t setting;
    take_t         entry;
    take_t         base_take;
    longint        handoff_edge;
    longint        pll_edge;
    longint        start_edge;
    longint        lock_edge;
    int            latency;
    int            state;
    logic [23:0]   held_word;

    watchdog_cycles = 80000;
    reset_both();
    setting = default_config();
    setting.lock_count = 200;
    write_config(setting);
    set_tone(step_of(1) - 12 * 256 + 40, 90.0, 1);

    start_sweep(CTRL_START);
    take_step(0, "axireset step 0", entry);
    take_step(1, "axireset step 1", entry);
    begin
      longint base;
      base = pullin_base(step_of(1), 116, setting.bin_word, setting.win_lo, setting.win_hi);
      expect_step_take(entry.edge_number, base, int'(dwell_cycles(setting)) + 4096, "axireset pull-in base", base_take);
    end

    // in pull-in
    clk_cycles(setting.settle + 40);
    pulse_axi_reset(0, AXI_RESET_CYCLES);
    wait_handoff(setting.timeout, handoff_edge);
    if (handoff_edge < 0)
      fail("axireset: no handoff after an AXI reset in pull-in");

    // in handoff
    clk_cycles(20);
    pulse_axi_reset(1, AXI_RESET_CYCLES);
    check_handoff_outputs(100, "axireset handoff");
    read_state(state);
    expect_equal("axireset handoff state", state, STATE_HANDOFF);

    // in tracking
    ho_pll_lock = 1'b1;
    pll_edge = cycle + 1;
    clk_cycles(8);
    held_word = lo_word;
    pulse_axi_reset(0, AXI_RESET_CYCLES);
    repeat (100) begin
      @(negedge clk);
      if (lo_valid !== 1'b0 || ho_valid !== 1'b1 || lo_word !== held_word)
        fail("axireset: tracking disturbed by an AXI reset");
    end
    read_state(state);
    expect_equal("axireset tracking state", state, STATE_TRACKING);
    check_fll(base_take.edge_number, pll_edge, base_take.word, "axireset pull-in", latency, start_edge, lock_edge);
    check_lock_timing("axireset", lock_edge, handoff_edge, latency);
    ho_release = 1'b1;
    clk_cycles(8);
    ho_release  = 1'b0;
    ho_pll_lock = 1'b0;
    read_state(state);
    expect_equal("axireset release state", state, STATE_IDLE);
    if (ho_valid !== 1'b0 || lo_valid !== 1'b0)
      fail("axireset: outputs after release");

    // in a sweep: stops after the dwell
    busy_sweep(0);
    pulse_axi_reset(1, AXI_RESET_CYCLES);
    entry.edge_number = cycle;
    wait_state(STATE_IDLE, int'(dwell_cycles(config_now)) + 2000, "axireset sweep");
    foreach (takes[index])
      if (takes[index].edge_number > entry.edge_number)
        fail("axireset: a step word was taken after the AXI reset");

    // in step, with the word never taken, and in a long settle: the sweep ends at once,
    // because only a dwell in progress is completed
    setting = default_config();
    setting.settle    = 4000;
    setting.threshold = 12'hFFF;
    for (int state_index = 0; state_index < 2; state_index++) begin
      write_config(setting);
      ready_mode = (state_index == 0) ? READY_NEVER : READY_ALWAYS;
      start_sweep(CTRL_START);
      wait_state((state_index == 0) ? STATE_STEP : STATE_SETTLE, 2000, "axireset before the reset");
      clk_cycles(lfsr_range(1, 40));
      pulse_axi_reset(state_index, AXI_RESET_CYCLES);
      entry.edge_number = cycle;
      ready_mode = READY_ALWAYS;
      wait_state(STATE_IDLE, 64, (state_index == 0) ? "axireset in step" : "axireset in settle");
      expect_no_offer(setting.settle + 1500, (state_index == 0) ? "axireset after step" : "axireset after settle");
      foreach (takes[index])
        if (takes[index].edge_number > entry.edge_number)
          fail("axireset: a step word was taken after the AXI reset in step or settle");
      read_state(state);
      expect_equal("axireset state after step or settle", state, STATE_IDLE);
    end
  endtask

  // ADC GAPS
  task automatic test_adcgap();
    sweep_config_t setting;
    take_t         entry;
    take_t         base_take;
    record_t       rows;
    spectrum_t     model;
    spectrum_t     window;
    peak_t         peak;
    int            refused;
    longint        gap_edge;
    longint        handoff_edge;
    longint        pll_edge;
    longint        start_edge;
    longint        lock_edge;
    int            latency;

    watchdog_cycles = 60000;
    reset_both();
    setting = default_config();
    setting.threshold = 12'hFFF;
    write_config(setting);
    set_tone(step_of(0) + 7 * 256 + 50, 50.0, 6);

    // one lost word, then five, in the middle of a record
    for (int gap_length = 1; gap_length <= 5; gap_length += 4) begin
      start_sweep(CTRL_START | CTRL_HOLD);
      take_step(0, "adcgap step 0", entry);
      gap_edge = entry.edge_number + setting.settle + 150;
      for (int offset = 0; offset < gap_length; offset++)
        adc_gap[gap_edge + offset] = 1'b1;
      wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "adcgap HOLD");
      for (int row = 0; row < 256; row++)
        rows[row] = adc_log[slot(gap_edge + gap_length + row)];
      record_spectrum(rows, model);
      for (int k = 0; k < 128; k++)
        if (model[k] > SATURATION)
          model[k] = SATURATION;
      read_window(window, refused);
      for (int k = 0, shown = 0; k < 128 && shown < 4; k++)
        if (window[k] != model[k]) begin
          fail($sformatf("adcgap %0d: bin %0d window 0x%0h, model of the record after the gap 0x%0h",
                         gap_length, k, window[k], model[k]));
          shown++;
        end
      peak = peak_decision(model, 1'b0, setting.win_lo, setting.win_hi, step_of(0), setting.bin_word, setting.threshold);
      check_peak_registers(peak, step_of(0), 1'b0, "adcgap");
      stop_sweep();
    end

    // pull-in with lost words
    setting = default_config();
    write_config(setting);
    set_tone(step_of(1) + 3 * 256 + 90, 90.0, 1);
    start_sweep(CTRL_START);
    take_step(0, "adcgap fll step 0", entry);
    take_step(1, "adcgap fll step 1", entry);
    expect_step_take(entry.edge_number, step_of(1) + 3 * 256, int'(dwell_cycles(setting)) + 4096,
                     "adcgap fll pull-in base", base_take);
    gap_percent = 5;
    wait_handoff(setting.timeout, handoff_edge);
    if (handoff_edge < 0)
      fail("adcgap fll: no handoff");
    clk_cycles(100);
    pll_edge = cycle + 1;
    ho_pll_lock = 1'b1;
    clk_cycles(8);
    gap_percent = 0;
    check_fll(base_take.edge_number, pll_edge, base_take.word, "adcgap fll", latency, start_edge, lock_edge);
    check_lock_timing("adcgap fll", lock_edge, handoff_edge, latency);
    ho_release = 1'b1;
    clk_cycles(8);
    ho_release  = 1'b0;
    ho_pll_lock = 1'b0;
  endtask

  // REGISTERS
  task automatic test_registers();
    sweep_config_t setting;
    take_t         entry;
    logic [31:0]   data;
    int            response;
    int            state;
    logic [11:0]   unmapped [6];
    logic [11:0]   address  [12];
    logic [31:0]   mask     [12];
    logic [31:0]   value;
    peak_t         peak;
    longint        take_edge;
    longint        irq_edge;
    longint        event_offset;
    bit            irq_seen;

    watchdog_cycles = 200000;
    reset_both();

    // identity and reset values
    expect_reset_values("registers");
    expect_register(ADDR_STATUS, 0, "STATUS after reset");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after reset");
    expect_register(ADDR_LO_WORD, 0, "LO_WORD after reset");
    expect_register(ADDR_DETECT_WORD, 0, "DETECT_WORD after reset");
    expect_register(ADDR_PEAK_BIN, 0, "PEAK_BIN after reset");
    expect_register(ADDR_PEAK_VALUE, 0, "PEAK_VALUE after reset");
    expect_register(ADDR_PEAK_SUM_LO, 0, "PEAK_SUM_LO after reset");
    expect_register(ADDR_PEAK_SUM_HI, 0, "PEAK_SUM_HI after reset");
    expect_register(ADDR_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // read-back of every writable field
    address = '{ADDR_IRQ_ENABLE, ADDR_WIN_LO, ADDR_WIN_HI, ADDR_STEP, ADDR_SETTLE, ADDR_RECORDS,
                ADDR_THRESHOLD, ADDR_BIN_WORD, ADDR_FLL_GAIN, ADDR_LOCK_CTRL, ADDR_TIMEOUT, ADDR_CTRL};
    mask    = '{32'h3F, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF, 32'hF,
                32'hFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hF_FFFF, 32'hC};
    for (int pattern = 0; pattern < 3; pattern++)
      for (int index = 0; index < 12; index++) begin
        value = (pattern == 0) ? 32'hFFFF_FFFF : (pattern == 1) ? 32'h5A5A_A5A5 : lfsr_next();
        if (address[index] == ADDR_CTRL)
          value = value & ~32'(CTRL_START);
        write_register(address[index], value);
        expect_register(address[index], value & mask[index], $sformatf("read-back of 0x%03h", address[index]));
      end
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_IRQ_ENABLE, 0);
    write_register(ADDR_WIN_LO | 12'h1, 32'h00_0ABC);
    expect_register(ADDR_WIN_LO, 32'h00_0ABC, "write with address bits 1:0 set");

    // unmapped addresses
    unmapped = '{12'h03C, 12'h058, 12'h100, 12'h7FC, 12'hA00, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], data, response);
      if (response != RESP_SLVERR || data != 0)
        fail($sformatf("read of unmapped 0x%03h answered %0d with 0x%0h", unmapped[index], response, data));
      axi_write(unmapped[index], 32'hFFFF_FFFF, response);
      expect_equal($sformatf("write to unmapped 0x%03h", unmapped[index]), response, RESP_SLVERR);
    end
    expect_register(ADDR_WIN_LO, 32'h00_0ABC, "WIN_LO after unmapped writes");
    expect_register(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after unmapped writes");
    expect_register(ADDR_CTRL, 0, "CTRL after unmapped writes");
    expect_register(ADDR_ID, ID_VALUE, "ID after unmapped writes");

    // START and STOP in one write
    setting = default_config();
    setting.threshold = 12'hFFF;
    write_config(setting);
    adc_source = SOURCE_RANDOM;
    start_sweep(CTRL_START | CTRL_STOP);
    expect_no_offer(600, "START with STOP");
    read_state(state);
    expect_equal("state after START with STOP", state, STATE_IDLE);

    // START outside idle is ignored
    start_sweep(CTRL_START);
    take_step(0, "registers step 0", entry);
    wait_state(STATE_DWELL, 2000, "registers dwell");
    axi_write(ADDR_CTRL, CTRL_START, response);
    expect_equal("START in a dwell", response, RESP_OKAY);
    take_step(1, "registers step 1 after a second START", entry);

    // HOLD and resume
    enable_irq(IRQ_HELD);
    start_sweep(CTRL_HOLD);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "registers HOLD");
    expect_irq_bits(IRQ_HELD, "registers HOLD");
    if (irq !== 1'b1)
      fail("registers: irq low with HELD set and enabled");
    write_register(ADDR_IRQ_STATUS, IRQ_HELD);
    clk_cycles(4);
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after W1C");
    if (irq !== 1'b0)
      fail("registers: irq high after W1C");
    expect_register(ADDR_LO_WORD, 32'(step_of(1)), "LO_WORD when held");
    start_sweep(0);
    take_step(2, "registers step 2 after resume", entry);

    // STOP in a dwell: the dwell completes with its spectrum
    adc_mode = ADC_BURST;
    wait_state(STATE_IDLE, int'(dwell_cycles(setting)) + 8192, "registers sweep end");
    write_config(setting);
    start_sweep(CTRL_START);
    take_step(0, "registers step 0 before STOP", entry);
    wait_state(STATE_DWELL, 2000, "registers dwell before STOP");
    write_register(ADDR_CTRL, CTRL_STOP);
    wait_state(STATE_IDLE, int'(dwell_cycles(setting)) + 4096, "registers STOP");
    if (cycle - entry.edge_number < shortest_dwell(setting))
      fail($sformatf("registers: idle %0d cycles after the take, before the dwell could complete",
                     cycle - entry.edge_number));
    expect_no_offer(200, "after STOP");
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "registers dwell ended by STOP", peak);

    // W1C against the hardware set of SWEEP_DONE, swept over the cycles around the event
    adc_mode   = ADC_ALWAYS;
    setting    = default_config();
    setting.win_hi    = setting.win_lo;
    setting.threshold = 12'hFFF;
    write_config(setting);
    enable_irq(IRQ_SWEEP_DONE);
    clear_irq();
    start_sweep(CTRL_START);
    take_step(0, "registers W1C reference", entry);
    take_edge = entry.edge_number;
    while (irq !== 1'b1 && cycle < take_edge + dwell_cycles(setting) + 4096)
      @(negedge clk);
    event_offset = cycle - take_edge;
    $display("registers: irq rises %0d cycles after the take of a one-step sweep", event_offset);
    for (int offset = -14; offset <= 2; offset++) begin
      wait_state(STATE_IDLE, 4000, "registers W1C idle");
      clear_irq();
      start_sweep(CTRL_START);
      take_step(0, "registers W1C trial", entry);
      while (cycle < entry.edge_number + event_offset + offset)
        @(negedge clk);
      irq_seen = 1'b0;
      fork
        axi_write(ADDR_IRQ_STATUS, IRQ_SWEEP_DONE, response);
        begin
          repeat (12) begin
            @(negedge clk);
            if (irq === 1'b1)
              irq_seen = 1'b1;
          end
        end
      join
      clk_cycles(8);
      read_register(ADDR_IRQ_STATUS, data);
      if (!data[1] && !irq_seen)
        fail($sformatf("registers: SWEEP_DONE lost to a W1C written %0d cycles from the event", offset));
    end
    write_register(ADDR_IRQ_ENABLE, 0);
  endtask

  // TWIDDLE ROUNDING
  // The records of the data file put products of every twiddle multiplier of both lanes exactly
  // on, or one below, the rounding half, where random data almost never lands. A rounding
  // constant that is off by a few LSBs then shows in the window, which must match the model
  // bit for bit.
  task automatic test_rounding();
    sweep_config_t setting;
    take_t         entry;
    peak_t         peak;

    watchdog_cycles = 40000;
    for (int index = 0; index < 256 * FILE_RECORDS; index++)
      file_rows[index] = 64'hDEAD_BEEF_DEAD_BEEF;
    $readmemh("tests/cases/rounding_records.hex", file_rows);
    foreach (file_rows[index])
      if (file_rows[index] == 64'hDEAD_BEEF_DEAD_BEEF) begin
        fail($sformatf("rounding: row %0d of the record file was not loaded", index));
        finish_test();
      end
    reset_both();
    setting = default_config();
    setting.threshold  = 12'hFFF;
    setting.records_m1 = FILE_RECORDS - 1;
    write_config(setting);
    adc_mode   = ADC_BURST;
    adc_source = SOURCE_FILE;

    // a dwell of consecutive bursts holds every file record once
    start_sweep(CTRL_START | CTRL_HOLD);
    take_step(0, "rounding step 0", entry);
    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "rounding HOLD");
    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "rounding dwell", peak);
    stop_sweep();
    if (overflow_count != 0)
      fail($sformatf("model: %0d FFT words left 16 bits", overflow_count));
  endtask

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,10 +69,10 @@
       "+test=window",
       "+test=edges",
       "+test=saturate",
-      "+test=dcexcl",
-      "+test=axireset",
+      "+test=dcexcl,dcwidth",
+      "+test=axireset,dcreset",
       "+test=adcgap",
-      "+test=registers",
+      "+test=registers,dcctrl",
       "+test=rounding"
     ]
   },
diff -ruN a/tb/korhogo_tb.sv b/tb/korhogo_tb.sv
--- a/tb/korhogo_tb.sv
+++ b/tb/korhogo_tb.sv
@@ -27,12 +27,13 @@
   localparam logic [11:0] ADDR_PEAK_SUM_HI = 12'h054;
   localparam logic [11:0] ADDR_SPECTRUM    = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B41_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4B41_0012;
 
   localparam int CTRL_START   = 1;
   localparam int CTRL_STOP    = 2;
   localparam int CTRL_HOLD    = 4;
   localparam int CTRL_DC_EXCL = 8;
+  localparam int CTRL_DC_WIDTH = 16;     // lowest bit of the two-bit field
 
   localparam int IRQ_DETECT     = 1;
   localparam int IRQ_SWEEP_DONE = 2;
@@ -834,8 +835,8 @@
   endtask
 
   // Reads the window while the sweep is stopped and checks it and the peak registers against the model
-  task automatic check_stopped_dwell(longint take_edge, longint step_word, bit dc_exclude, string what,
-                                     output peak_t peak);
+  task automatic check_stopped_dwell(input longint take_edge, input longint step_word, input bit dc_exclude,
+                                     input string what, output peak_t peak, input int dc_width = 0);
     spectrum_t window;
     spectrum_t model;
     int        refused;
@@ -845,7 +846,7 @@
       fail($sformatf("%s: %0d window reads refused while stopped", what, refused));
     check_burst_dwell(take_edge, window, model, found, what);
     peak = peak_decision(model, dc_exclude, config_now.win_lo, config_now.win_hi, step_word,
-                         config_now.bin_word, config_now.threshold);
+                         config_now.bin_word, config_now.threshold, dc_width);
     check_peak_registers(peak, step_word, peak.detect, what);
   endtask
 
@@ -1184,6 +1185,9 @@
       "fllstart":  test_fllstart();
       "dwellstop": test_dwellstop();
       "upperbin":  test_upperbin();
+      "dcwidth":   test_dcwidth();
+      "dcctrl":    test_dcctrl();
+      "dcreset":   test_dcreset();
       default:     fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/korhogo_tb_tests.svh b/tb/korhogo_tb_tests.svh
--- a/tb/korhogo_tb_tests.svh
+++ b/tb/korhogo_tb_tests.svh
@@ -1040,7 +1040,7 @@
     address = '{ADDR_IRQ_ENABLE, ADDR_WIN_LO, ADDR_WIN_HI, ADDR_STEP, ADDR_SETTLE, ADDR_RECORDS,
                 ADDR_THRESHOLD, ADDR_BIN_WORD, ADDR_FLL_GAIN, ADDR_LOCK_CTRL, ADDR_TIMEOUT, ADDR_CTRL};
     mask    = '{32'h3F, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF, 32'hF,
-                32'hFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hF_FFFF, 32'hC};
+                32'hFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hF_FFFF, 32'h3C};
     for (int pattern = 0; pattern < 3; pattern++)
       for (int index = 0; index < 12; index++) begin
         value = (pattern == 0) ? 32'hFFFF_FFFF : (pattern == 1) ? 32'h5A5A_A5A5 : lfsr_next();
@@ -1592,3 +1592,299 @@
     if (overflow_count != 0)
       fail($sformatf("model: %0d FFT words left 16 bits", overflow_count));
   endtask
+
+  // DC WIDTH (REVISION B)
+  // Two steps: the second sees every bin inside the window, and the anti-alias filter removes a
+  // tone near the second step's word from the first, whose beat is then 68 bins or more.
+  function automatic sweep_config_t dc_width_config();
+    sweep_config_t setting;
+    setting = default_config();
+    setting.step      = 72 * 256;
+    setting.win_hi    = setting.win_lo + setting.step + 64 * 256;
+    setting.threshold = 256;               // 16.0
+    setting.timeout   = 20'hF_FFFF;
+    return setting;
+  endfunction
+
+  function automatic bit dc_masked(int width, bit exclude, int signed_bin);
+    return exclude && signed_bin <= width && signed_bin >= -width;
+  endfunction
+
+  task automatic wait_dwell_end(input int limit_cycles, input string what, output int state);
+    longint deadline;
+    deadline = cycle + limit_cycles;
+    forever begin
+      read_state(state);
+      if (state != STATE_STEP && state != STATE_SETTLE && state != STATE_DWELL)
+        return;
+      if (cycle > deadline) begin
+        fail($sformatf("%s: state %0d, the dwell did not end", what, state));
+        return;
+      end
+      clk_cycles(16);
+    end
+  endtask
+
+  // Detection shows as pull-in with DETECT, no detection at the last step as idle with SWEEP_DONE
+  task automatic check_dwell_outcome(int state, peak_t peak, string what);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    expect_equal({what, " STATUS.DETECTED"}, data[6], peak.detect);
+    if (peak.detect && state != STATE_PULLIN && state != STATE_HANDOFF)
+      fail($sformatf("%s: state %0d after a detecting dwell", what, state));
+    if (!peak.detect)
+      expect_equal({what, " state"}, state, STATE_IDLE);
+    read_register(ADDR_IRQ_STATUS, data);
+    expect_equal({what, " IRQ_STATUS DETECT and SWEEP_DONE"}, data & (IRQ_DETECT | IRQ_SWEEP_DONE),
+                 peak.detect ? IRQ_DETECT : IRQ_SWEEP_DONE);
+  endtask
+
+  // One sweep of the two-step setting, with its second dwell checked against the model
+  task automatic dc_width_sweep(input int width, input bit exclude, input int tone_bin, input string what,
+                                output peak_t peak);
+    take_t entry;
+    int    state;
+    set_tone(step_of(1) + tone_bin * 256, 40.0, 3);
+    clear_irq();
+    start_sweep(CTRL_START | (exclude ? CTRL_DC_EXCL : 0) | width * CTRL_DC_WIDTH);
+    take_step(0, {what, " step 0"}, entry);
+    take_step(1, {what, " step 1"}, entry);
+    wait_dwell_end(int'(dwell_cycles(config_now)) + 4096, what, state);
+    check_stopped_dwell(entry.edge_number, step_of(1), exclude, what, peak, width);
+    check_dwell_outcome(state, peak, what);
+    stop_sweep();
+  endtask
+
+  task automatic test_dcwidth();
+    sweep_config_t setting;
+    take_t         entry;
+    peak_t         peak;
+    string         what;
+    bit            masked;
+    int            state;
+
+    watchdog_cycles = 420000;
+    reset_both();
+    adc_mode = ADC_BURST;
+    setting = dc_width_config();
+    write_config(setting);
+
+    // each width, a tone in each bin from -4 to 4, DC exclusion on and off
+    for (int exclude = 1; exclude >= 0; exclude--)
+      for (int width = 0; width < 4; width++)
+        for (int tone_bin = -4; tone_bin <= 4; tone_bin++) begin
+          what = $sformatf("dcwidth %0d exclusion %0d tone in bin %0d", width, exclude, tone_bin);
+          dc_width_sweep(width, exclude, tone_bin, what, peak);
+          masked = dc_masked(width, exclude, tone_bin);
+          if (peak.detect == masked || (!masked && peak.bin != (tone_bin & 127)))
+            fail($sformatf("%s: the model gives detect %0d in bin %0d for this scenario", what, peak.detect, peak.bin));
+          expect_equal({what, " model n"}, peak.count, exclude ? 127 - 2 * width : 128);
+        end
+
+    // every bin masked: the window of step 1 holds bins -2 to 2, and DC_WIDTH is 2
+    setting = default_config();
+    setting.step      = 2 * 256;
+    setting.win_hi    = setting.win_lo + 4 * 256;
+    setting.threshold = 256;
+    write_config(setting);
+    set_tone(step_of(1), 40.0, 3);
+    clear_irq();
+    start_sweep(CTRL_START | CTRL_HOLD | CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH);
+    take_step(0, "dcwidth bins 0 to 4", entry);
+    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "dcwidth bins 0 to 4 HOLD");
+    check_stopped_dwell(entry.edge_number, step_of(0), 1'b1, "dcwidth bins 0 to 4", peak, 2);
+    expect_equal("dcwidth bins 0 to 4 model n", peak.count, 2);
+    start_sweep(CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH);
+    take_step(1, "dcwidth bins -2 to 2", entry);
+    start_sweep(CTRL_HOLD | CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH);
+    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "dcwidth bins -2 to 2 HOLD");
+    check_stopped_dwell(entry.edge_number, step_of(1), 1'b1, "dcwidth every bin masked", peak, 2);
+    expect_equal("dcwidth every bin masked model n", peak.count, 0);
+    expect_register(ADDR_PEAK_BIN, 0, "dcwidth every bin masked PEAK_BIN");
+    expect_register(ADDR_PEAK_VALUE, 0, "dcwidth every bin masked PEAK_VALUE");
+    expect_register(ADDR_PEAK_SUM_HI, 0, "dcwidth every bin masked PEAK_SUM_HI");
+    expect_register(ADDR_IRQ_STATUS, IRQ_HELD, "dcwidth every bin masked IRQ_STATUS");
+    begin
+      logic [31:0] data;
+      read_register(ADDR_STATUS, data);
+      expect_equal("dcwidth every bin masked STATUS", data[6:0], STATE_HELD);
+    end
+    start_sweep(CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH);
+    take_step(2, "dcwidth bins -4 to 0", entry);
+    start_sweep(CTRL_HOLD | CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH);
+    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "dcwidth bins -4 to 0 HOLD");
+    check_stopped_dwell(entry.edge_number, step_of(2), 1'b1, "dcwidth bins -4 to 0", peak, 2);
+    expect_equal("dcwidth bins -4 to 0 model n", peak.count, 2);
+
+    // a resume at the last step ends the sweep
+    clear_irq();
+    start_sweep(CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH);
+    expect_no_offer(setting.settle + 600, "dcwidth resume at the last step");
+    read_state(state);
+    expect_equal("dcwidth state after a resume at the last step", state, STATE_IDLE);
+    expect_irq_bits(IRQ_SWEEP_DONE, "dcwidth resume at the last step");
+  endtask
+
+  task automatic test_dcctrl();
+    sweep_config_t setting;
+    take_t         entry;
+    peak_t         peak;
+    logic [31:0]   data;
+    int            response;
+    int            state;
+    int            width [2];
+    string         what;
+
+    watchdog_cycles = 60000;
+    reset_both();
+
+    // reset value, and read-back beside the other CTRL bits, with STOP and bits 31:6 in the writes
+    expect_register(ADDR_CTRL, 0, "dcctrl CTRL after reset");
+    expect_register(ADDR_ID, ID_VALUE, "dcctrl ID");
+    for (int value = 0; value < 64; value += 2) begin
+      write_register(ADDR_CTRL, 32'hFFFF_FFC0 | value);
+      expect_register(ADDR_CTRL, value & 32'h3C, $sformatf("dcctrl read-back after writing 0x%02h", value));
+    end
+    write_register(ADDR_CTRL, 0);
+
+    // a write during a sweep shows in CTRL at once, and the sweep keeps the copy of its START
+    adc_mode = ADC_BURST;
+    setting = dc_width_config();
+    write_config(setting);
+    set_tone(step_of(1) + 2 * 256, 40.0, 3);
+    width = '{0, 3};
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      what = $sformatf("dcctrl DC_WIDTH %0d written in a sweep started with %0d", width[1 - sweep], width[sweep]);
+      clear_irq();
+      start_sweep(CTRL_START | CTRL_DC_EXCL | width[sweep] * CTRL_DC_WIDTH);
+      take_step(0, {what, ", step 0"}, entry);
+      wait_state(STATE_DWELL, 2000, {what, ", dwell 0"});
+      write_register(ADDR_CTRL, CTRL_DC_EXCL | width[1 - sweep] * CTRL_DC_WIDTH);
+      expect_register(ADDR_CTRL, CTRL_DC_EXCL | width[1 - sweep] * CTRL_DC_WIDTH, {what, ", CTRL in dwell 0"});
+      take_step(1, {what, ", step 1"}, entry);
+      wait_dwell_end(int'(dwell_cycles(config_now)) + 4096, what, state);
+      check_stopped_dwell(entry.edge_number, step_of(1), 1'b1, what, peak, width[sweep]);
+      check_dwell_outcome(state, peak, what);
+      if (peak.detect != (width[sweep] < 2))
+        fail($sformatf("%s: the model gives detect %0d for this scenario", what, peak.detect));
+      expect_register(ADDR_CTRL, CTRL_DC_EXCL | width[1 - sweep] * CTRL_DC_WIDTH, {what, ", CTRL after the dwell"});
+      stop_sweep();
+      expect_register(ADDR_CTRL, 0, {what, ", CTRL after STOP"});
+    end
+
+    // a core reset alone keeps DC_WIDTH, and a CTRL write refused in core reset leaves it
+    write_register(ADDR_CTRL, CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH);
+    rst_n = 1'b0;
+    clk_cycles(8);
+    axi_write(ADDR_CTRL, CTRL_HOLD | 1 * CTRL_DC_WIDTH, response);
+    expect_equal("dcctrl CTRL write in core reset", response, RESP_SLVERR);
+    expect_register(ADDR_CTRL, CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH, "dcctrl CTRL after a write refused in core reset");
+    rst_n = 1'b1;
+    clk_cycles(8);
+    expect_register(ADDR_CTRL, CTRL_DC_EXCL | 2 * CTRL_DC_WIDTH, "dcctrl CTRL after a core reset");
+    write_register(ADDR_CTRL, 0);
+  endtask
+
+  // AXI reset alone in the second dwell, while a CTRL write of another width is on the bus
+  // Waits until the dwell after the take at take_edge has captured its one record, which is the
+  // first ADC burst that starts after the settle time.
+  task automatic wait_captured(longint take_edge, string what);
+    longint first_row;
+    longint deadline;
+    first_row = -1;
+    deadline  = cycle + 2000;
+    while (first_row < 0) begin
+      foreach (burst_starts[index])
+        if (first_row < 0 && burst_starts[index] > take_edge + config_now.settle)
+          first_row = burst_starts[index];
+      if (first_row < 0) begin
+        if (cycle > deadline) begin
+          fail($sformatf("%s: no ADC burst after the settle time", what));
+          return;
+        end
+        clk_cycles(1);
+      end
+    end
+    while (cycle <= first_row + 256)
+      clk_cycles(1);
+  endtask
+
+  task automatic test_dcreset();
+    sweep_config_t setting;
+    take_t         entry;
+    peak_t         peak;
+    logic [31:0]   data;
+    int            response;
+    int            state;
+    longint        reset_edge;
+    string         what;
+
+    watchdog_cycles = 60000;
+    reset_both();
+    adc_mode = ADC_BURST;
+    setting = dc_width_config();
+    setting.win_hi = setting.win_lo + 3 * setting.step + 64 * 256;
+    set_tone(setting.win_lo + setting.step - 3 * 256, 40.0, 3);
+
+    // The AXI reset clears the whole configuration, so every sweep writes it again.
+    for (int phase = 0; phase < 2; phase++) begin
+      what = $sformatf("dcreset phase %0d", phase);
+      write_config(setting);
+      clear_irq();
+      start_sweep(CTRL_START | CTRL_DC_EXCL | 3 * CTRL_DC_WIDTH);
+      take_step(0, {what, " step 0"}, entry);
+      take_step(1, {what, " step 1"}, entry);
+      wait_state(STATE_DWELL, 2000, {what, " dwell 1"});
+
+      // An AXI reset before the record is captured would end the dwell at once, so it comes after.
+      wait_captured(entry.edge_number, {what, " dwell 1"});
+      clk_cycles(lfsr_range(1, 200));
+      fork
+        axi_write(ADDR_CTRL, CTRL_DC_EXCL | 1 * CTRL_DC_WIDTH, response);
+        begin
+          do
+            @(negedge clk);
+          while (s_axi_aclk !== 1'(phase));
+          clk_cycles(2 + phase);
+          s_axi_aresetn = 1'b0;
+          clk_cycles(2 * AXI_RESET_CYCLES);
+          s_axi_aresetn = 1'b1;
+        end
+      join
+      reset_edge = cycle;
+
+      // access in the first cycle after the reset ends
+      axi_read(ADDR_CTRL, data, response, 1'b1);
+      expect_equal({what, " first read after the AXI reset"}, response, RESP_OKAY);
+      expect_equal({what, " CTRL after the AXI reset"}, data, 0);
+      expect_register(ADDR_IRQ_STATUS, 0, {what, " IRQ_STATUS after the AXI reset"});
+
+      // the dwell completes with the copied width, and the sweep then stops
+      wait_state(STATE_IDLE, int'(dwell_cycles(config_now)) + 2000, {what, " sweep end"});
+      foreach (takes[index])
+        if (takes[index].edge_number > reset_edge)
+          fail($sformatf("%s: a step word was taken after the AXI reset", what));
+      check_stopped_dwell(entry.edge_number, step_of(1), 1'b1, what, peak, 3);
+      if (peak.detect || peak.count != 121)
+        fail($sformatf("%s: the model gives detect %0d with n %0d for this scenario", what, peak.detect, peak.count));
+      read_register(ADDR_STATUS, data);
+      expect_equal({what, " STATUS.DETECTED"}, data[6], 0);
+      expect_register(ADDR_IRQ_STATUS, 0, {what, " IRQ_STATUS at the sweep end"});
+      expect_register(ADDR_CTRL, 0, {what, " CTRL at the sweep end"});
+      stop_sweep();
+    end
+
+    // the next START copies the cleared width when the write leaves it 0
+    write_config(setting);
+    clear_irq();
+    start_sweep(CTRL_START | CTRL_DC_EXCL);
+    take_step(0, "dcreset START after the AXI reset, step 0", entry);
+    take_step(1, "dcreset START after the AXI reset, step 1", entry);
+    wait_dwell_end(int'(dwell_cycles(config_now)) + 4096, "dcreset START after the AXI reset", state);
+    check_stopped_dwell(entry.edge_number, step_of(1), 1'b1, "dcreset START after the AXI reset", peak, 0);
+    if (!peak.detect || peak.bin != 125)
+      fail($sformatf("dcreset: the model gives detect %0d in bin %0d after the AXI reset", peak.detect, peak.bin));
+    read_register(ADDR_STATUS, data);
+    expect_equal("dcreset START after the AXI reset STATUS.DETECTED", data[6], 1);
+    stop_sweep();
+  endtask

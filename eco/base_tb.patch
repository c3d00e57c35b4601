diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,9 +63,9 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=detect",
-      "+test=fll",
-      "+test=resets",
+      "+test=detect,upperbin",
+      "+test=fll,fllstart",
+      "+test=resets,dwellstop",
       "+test=window",
       "+test=edges",
       "+test=saturate",
diff -ruN a/tb/korhogo_tb.sv b/tb/korhogo_tb.sv
--- a/tb/korhogo_tb.sv
+++ b/tb/korhogo_tb.sv
@@ -63,6 +63,9 @@
   // Window read latency limit in aclk cycles
   localparam int WINDOW_LATENCY = 4;
 
+  // Bound on the end of activity after a STOP, in clk cycles
+  localparam int STOP_CYCLES = 1100;
+
   // PORTS
   logic        clk;
   logic        rst_n;
@@ -267,6 +270,21 @@
   logic [63:0] file_rows [256 * FILE_RECORDS];
   longint      burst_starts [$];
   logic [63:0] dc_word;
+  bit          tone_follows_lo;      // the beat stays at tone_beat whatever the laser does
+  real         tone_beat;            // in bins
+  longint      tone_change_edge;     // from the word of this edge, the tone is on at tone_next_beat
+  real         tone_next_beat;
+  int          tone_change_after_take;   // the next take at edge T sets tone_change_edge to T + this
+  real         filter_pass_bins;     // receiver filter: full amplitude up to this beat,
+  real         filter_stop_bins;     // then falling linearly to nothing at this one
+  int          laser_delay;          // cycles from a take at the port to the laser
+
+  typedef struct {
+    longint      edge_number;        // edge at which the laser takes the word
+    logic [23:0] word;
+  } laser_step_t;
+
+  laser_step_t laser_steps [$];
 
   function automatic int clip8(int value);
     if (value > 127)
@@ -276,14 +294,28 @@
     return value;
   endfunction
 
+  // Gain of the receiver and anti-alias filters ahead of the ADC. With both edges at 64 bins,
+  // only beats within half the sample rate reach the ADC.
+  function automatic real filter_gain(real beat);
+    real magnitude;
+    magnitude = (beat < 0.0) ? -beat : beat;
+    if (magnitude <= filter_pass_bins)
+      return 1.0;
+    if (magnitude >= filter_stop_bins)
+      return 0.0;
+    return (filter_stop_bins - magnitude) / (filter_stop_bins - filter_pass_bins);
+  endfunction
+
   function automatic logic [63:0] tone_sample_word();
     logic [63:0] word;
     real beat;
     real amplitude;
     int  re, im;
-    beat      = real'(tone_word - lo_taken) / real'(laser_bin_word);
-    // Anti-alias filter ahead of the ADC: only beats within half the sample rate reach it.
-    amplitude = (tone_on && beat <= 64.0 && beat >= -64.0) ? tone_amplitude : 0.0;
+    if (tone_follows_lo)
+      beat = tone_beat;
+    else
+      beat = real'(tone_word - lo_taken) / real'(laser_bin_word);
+    amplitude = tone_on ? tone_amplitude * filter_gain(beat) : 0.0;
     for (int m = 0; m < 4; m++) begin
       tone_phase = tone_phase + 2.0 * PI * beat / 128.0;
       if (tone_phase > PI)
@@ -376,6 +408,10 @@
       takes.push_back(entry);
       if (verbose)
         $display("[%0d] take 0x%06h", next_edge, lo_word);
+      if (tone_change_after_take >= 0) begin
+        tone_change_edge       = next_edge + tone_change_after_take;
+        tone_change_after_take = -1;
+      end
       sweep_word_changed = 1'b0;
     end
     if (lo_valid !== 1'b1)
@@ -388,6 +424,14 @@
     lo_vlog[slot(next_edge)]   = (lo_valid === 1'b1);
     ready_log[slot(next_edge)] = ready;
 
+    // laser and tone changes that reach the ADC word of the next edge
+    while (laser_steps.size() > 0 && laser_steps[0].edge_number < next_edge)
+      lo_taken = laser_steps.pop_front().word;
+    if (next_edge == tone_change_edge) begin
+      tone_on   = 1'b1;
+      tone_beat = tone_next_beat;
+    end
+
     // ADC word for the next edge
     case (adc_mode)
       ADC_ALWAYS: valid = 1'b1;
@@ -417,8 +461,10 @@
     adc_log[slot(next_edge)]  = word;
     adc_vlog[slot(next_edge)] = valid;
 
-    if (take)
+    if (take && laser_delay == 0)
       lo_taken = lo_word;
+    else if (take)
+      laser_steps.push_back('{next_edge + laser_delay, lo_word});
   end
 
   // AXI RESET MONITOR
@@ -803,6 +849,38 @@
     check_peak_registers(peak, step_word, peak.detect, what);
   endtask
 
+  // Window and peak registers, for checks that a dwell left them as they were
+  typedef struct {
+    spectrum_t   window;
+    logic [31:0] peak [5];
+  } results_t;
+
+  task automatic read_results(output results_t results, input string what);
+    int refused;
+    read_window(results.window, refused);
+    if (refused != 0)
+      fail($sformatf("%s: %0d window reads refused", what, refused));
+    read_register(ADDR_PEAK_BIN, results.peak[0]);
+    read_register(ADDR_PEAK_VALUE, results.peak[1]);
+    read_register(ADDR_PEAK_SUM_LO, results.peak[2]);
+    read_register(ADDR_PEAK_SUM_HI, results.peak[3]);
+    read_register(ADDR_DETECT_WORD, results.peak[4]);
+  endtask
+
+  task automatic expect_kept_results(results_t kept, string what);
+    results_t now;
+    string    names [5];
+    names = '{"PEAK_BIN", "PEAK_VALUE", "PEAK_SUM_LO", "PEAK_SUM_HI", "DETECT_WORD"};
+    read_results(now, what);
+    for (int k = 0, shown = 0; k < 128 && shown < 4; k++)
+      if (now.window[k] != kept.window[k]) begin
+        fail($sformatf("%s: window bin %0d reads 0x%0h, before 0x%0h", what, k, now.window[k], kept.window[k]));
+        shown++;
+      end
+    foreach (names[index])
+      expect_equal({what, " ", names[index]}, now.peak[index], kept.peak[index]);
+  endtask
+
   // TAKES
   // First take after an edge, or the next unconsumed take for after_edge < 0
   task automatic wait_take(input longint after_edge, input int limit_cycles, output int index, output bit seen);
@@ -1056,6 +1134,14 @@
     burst_count      = 0;
     burst_row        = 0;
     dc_word          = '0;
+    tone_follows_lo  = 1'b0;
+    tone_beat        = 0.0;
+    tone_change_edge = -1;
+    tone_next_beat   = 0.0;
+    tone_change_after_take = -1;
+    filter_pass_bins = 64.0;
+    filter_stop_bins = 64.0;
+    laser_delay      = 0;
     ready_mode       = READY_ALWAYS;
     ready_low_left   = 0;
     valid_before     = 1'b0;
@@ -1081,16 +1167,8 @@
 
 `include "korhogo_tb_tests.svh"
 
-  initial begin
-    int seed;
-    initialise();
-    if ($value$plusargs("seed=%d", seed))
-      lfsr = 32'(seed) ^ 32'h1234_5679;
-    verbose = $test$plusargs("verbose");
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    $display("test %s, clk period %f ns", test_name, period_ns);
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload":  test_workload();
       "detect":    test_detect();
       "fll":       test_fll();
@@ -1103,8 +1181,54 @@
       "adcgap":    test_adcgap();
       "registers": test_registers();
       "rounding":  test_rounding();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "fllstart":  test_fllstart();
+      "dwellstop": test_dwellstop();
+      "upperbin":  test_upperbin();
+      default:     fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // A test after the first in one run starts from a fresh bench. Its mismatches add to the
+  // earlier ones, and the noise source runs on.
+  task automatic next_test(string name);
+    int          kept_failures;
+    logic [31:0] kept_lfsr;
+    kept_failures = failures;
+    kept_lfsr     = lfsr;
+    takes.delete();
+    offers.delete();
+    burst_starts.delete();
+    adc_gap.delete();
+    laser_steps.delete();
+    initialise();
+    failures = kept_failures;
+    lfsr     = kept_lfsr;
+    $display("test %s", name);
+  endtask
+
+  // +test takes one name or a comma-separated list, run in turn
+  initial begin
+    int    seed;
+    int    first;
+    string names [$];
+    initialise();
+    if ($value$plusargs("seed=%d", seed))
+      lfsr = 32'(seed) ^ 32'h1234_5679;
+    verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    $display("test %s, clk period %f ns", test_name, period_ns);
+    first = 0;
+    for (int position = 0; position <= test_name.len(); position++)
+      if (position == test_name.len() || test_name[position] == ",") begin
+        names.push_back(test_name.substr(first, position - 1));
+        first = position + 1;
+      end
+    foreach (names[index]) begin
+      if (index > 0)
+        next_test(names[index]);
+      run_test(names[index]);
+    end
     finish_test();
   end
 
diff -ruN a/tb/korhogo_tb_tests.svh b/tb/korhogo_tb_tests.svh
--- a/tb/korhogo_tb_tests.svh
+++ b/tb/korhogo_tb_tests.svh
@@ -421,7 +421,8 @@
     expect_equal("state after release", data[3:0], STATE_IDLE);
     write_register(ADDR_CTRL, 0);
 
-    // AXI reset alone, minimum length, at both phases: the sweep ends after its dwell
+    // AXI reset alone, minimum length, at both phases: the dwell has a record still to capture,
+    // so it ends at once and no dwell has completed since the core reset
     for (int phase = 0; phase < 2; phase++) begin
       busy_sweep(0);
       reset_edge = cycle;
@@ -437,7 +438,7 @@
         if (takes[index].edge_number > reset_edge)
           fail($sformatf("AXI reset phase %0d: a step word was taken after the reset", phase));
       axi_read(ADDR_SPECTRUM, data, response);
-      expect_equal("window after the dwell that AXI reset let finish", response, RESP_OKAY);
+      expect_equal("window after the dwell that AXI reset ended", response, RESP_SLVERR);
       expect_no_offer(200, "after AXI reset");
     end
 
@@ -675,7 +676,7 @@
     take_step(0, "edges lower step", entry);
     wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "edges lower HOLD");
     check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "edges lower", peak);
-    if (peak.count != 64 || peak.detect)
+    if (peak.count != 64 + int'(peak.upper) || peak.detect)
       fail($sformatf("edges lower: model n %0d detect %0d", peak.count, peak.detect));
     stop_sweep();
     clear_irq();
@@ -690,7 +691,7 @@
     expect_irq_bits(IRQ_SWEEP_DONE, "edges upper");
     expect_register(ADDR_IRQ_STATUS, IRQ_SWEEP_DONE, "edges upper IRQ_STATUS");
     check_stopped_dwell(entry.edge_number, step_of(2), 1'b0, "edges upper", peak);
-    if (peak.count != 65 || peak.detect)
+    if (peak.count != 64 + int'(!peak.upper) || peak.detect)
       fail($sformatf("edges upper: model n %0d detect %0d", peak.count, peak.detect));
     clear_irq();
 
@@ -794,7 +795,7 @@
     take_step(0, "dcexcl step 0", entry);
     wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "dcexcl HOLD 0");
     check_stopped_dwell(entry.edge_number, step_of(0), 1'b1, "dcexcl step 0", peak);
-    expect_equal("dcexcl model n at the lower edge", peak.count, 63);
+    expect_equal("dcexcl model n at the lower edge", peak.count, 63 + int'(peak.upper));
     start_sweep(CTRL_DC_EXCL);
     take_step(1, "dcexcl step 1", entry);
     start_sweep(CTRL_HOLD | CTRL_DC_EXCL);
@@ -1012,6 +1013,7 @@
     logic [31:0]   mask     [12];
     logic [31:0]   value;
     peak_t         peak;
+    results_t      kept;
     longint        take_edge;
     longint        irq_edge;
     longint        event_offset;
@@ -1100,20 +1102,19 @@
     start_sweep(0);
     take_step(2, "registers step 2 after resume", entry);
 
-    // STOP in a dwell: the dwell completes with its spectrum
+    // STOP in a dwell whose record is still to capture: the dwell ends at once, and the window and
+    // the peak registers keep the last completed dwell
     adc_mode = ADC_BURST;
     wait_state(STATE_IDLE, int'(dwell_cycles(setting)) + 8192, "registers sweep end");
+    read_results(kept, "registers before STOP");
     write_config(setting);
     start_sweep(CTRL_START);
     take_step(0, "registers step 0 before STOP", entry);
     wait_state(STATE_DWELL, 2000, "registers dwell before STOP");
     write_register(ADDR_CTRL, CTRL_STOP);
     wait_state(STATE_IDLE, int'(dwell_cycles(setting)) + 4096, "registers STOP");
-    if (cycle - entry.edge_number < shortest_dwell(setting))
-      fail($sformatf("registers: idle %0d cycles after the take, before the dwell could complete",
-                     cycle - entry.edge_number));
     expect_no_offer(200, "after STOP");
-    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "registers dwell ended by STOP", peak);
+    expect_kept_results(kept, "registers dwell ended by STOP");
 
     // W1C against the hardware set of SWEEP_DONE, swept over the cycles around the event
     adc_mode   = ADC_ALWAYS;
@@ -1156,6 +1157,405 @@
     write_register(ADDR_IRQ_ENABLE, 0);
   endtask
 
+  // FLL START AFTER THE SETTLE TIME
+  // From the row after the settle time the tone stays 20 bins above the laser, whatever the loop
+  // does, so no counted error is small. The rows before it are quiet, or carry the tone 20 bins
+  // below the laser, and none of them may reach the lock detector or the loop filter.
+  task automatic test_fllstart();
+    sweep_config_t setting;
+    take_t         entry;
+    take_t         base_take;
+    fll_filter     filter;
+    logic [31:0]   data;
+    longint        base;
+    longint        quiet_edge;
+    longint        first_row;
+    longint        last_word_edge;
+    int            smallest;
+    int            words;
+    int            mismatches;
+    int            state;
+    bit            handed_off;
+    string         settle_rows;
+    string         what;
+
+    watchdog_cycles = 40000;
+    reset_both();
+    setting = default_config();
+    setting.win_lo         = 24'h30_0000;
+    setting.win_hi         = 24'h30_4000;
+    setting.step           = 24'h10_0000;
+    setting.settle         = 20;
+    setting.lock_threshold = 1000;
+    setting.timeout        = 200;
+
+    for (int sweep = 0; sweep < 6; sweep++) begin
+      setting.lock_count = (sweep < 5) ? sweep + 1 : 1;
+      settle_rows = (sweep < 5) ? "quiet" : "tone 20 bins below the LO in the";
+      what = $sformatf("fllstart LOCK_COUNT %0d, %s settle time", setting.lock_count, settle_rows);
+      write_config(setting);
+      clear_irq();
+      tone_follows_lo  = 1'b0;
+      tone_change_edge = -1;
+      set_tone(setting.win_lo + 9 * setting.bin_word, 60.0, 2);
+      start_sweep(CTRL_START);
+      take_step(0, {what, ", step"}, entry);
+
+      // the record of the dwell is captured by now
+      clk_cycles(setting.settle + 400);
+      quiet_edge      = cycle;
+      noise_amplitude = 0;
+      tone_amplitude  = 100.0;
+      tone_follows_lo = 1'b1;
+      tone_beat       = -20.0;
+      tone_on         = (sweep == 5);
+      tone_next_beat  = 20.0;
+      tone_change_after_take = setting.settle + 1;
+      base = pullin_base(step_of(0), 9, setting.bin_word, setting.win_lo, setting.win_hi);
+      expect_step_take(entry.edge_number, base, int'(dwell_cycles(setting)) + 4096, {what, ", pull-in base"}, base_take);
+      first_row      = base_take.edge_number + setting.settle + 1;
+      last_word_edge = base_take.edge_number + setting.settle + setting.timeout;
+      if (base_take.edge_number <= quiet_edge + 1 || tone_change_edge != first_row) begin
+        fail($sformatf("%s: the base word was taken at %0d, before the ADC rows were set up at %0d",
+                       what, base_take.edge_number, quiet_edge));
+        stop_sweep();
+        continue;
+      end
+
+      // no lock and no handoff up to the timeout
+      handed_off = 1'b0;
+      while (cycle < last_word_edge + 40) begin
+        @(negedge clk);
+        if (!handed_off && (ho_valid !== 1'b0 || ho_lock !== 1'b0)) begin
+          fail($sformatf("%s: ho_valid %b ho_lock %b %0d cycles after the base word was taken",
+                         what, ho_valid, ho_lock, cycle - base_take.edge_number));
+          handed_off = 1'b1;
+        end
+      end
+
+      // no word in the settle time, then TIMEOUT - 1 FLL words, the first six of them the base word
+      for (longint port_edge = base_take.edge_number + 1; port_edge <= first_row; port_edge++)
+        if (lo_vlog[slot(port_edge)]) begin
+          fail($sformatf("%s: lo_valid high %0d cycles after the base word was taken, in the settle time",
+                         what, port_edge - 1 - base_take.edge_number));
+          break;
+        end
+      if (lo_vlog[slot(last_word_edge + 1)])
+        fail($sformatf("%s: lo_valid still high %0d cycles after the FLL start", what, setting.timeout));
+      filter     = new(base, setting.win_lo, setting.win_hi, setting.kp, setting.ki);
+      words      = 0;
+      mismatches = 0;
+      smallest   = 1 << 30;
+      for (longint row = first_row - 6; row + 7 <= last_word_edge; row++) begin
+        bit counted;
+        bit port_high;
+        bit port_low;
+        int error;
+        counted   = row >= first_row && adc_vlog[slot(row)];
+        port_high = row - 3 >= first_row && fll_sum[slot(row - 3)] > setting.win_hi;
+        port_low  = row - 3 >= first_row && fll_sum[slot(row - 3)] < setting.win_lo;
+        error     = fll_error(adc_log[slot(row)], adc_log[slot(row - 1)], adc_vlog[slot(row - 1)]);
+        filter.step(counted, error, ready_log[slot(row + 4)], port_high, port_low);
+        fll_sum[slot(row)] = filter.sum;
+        if (counted && (error < 0 ? -error : error) < smallest)
+          smallest = (error < 0) ? -error : error;
+        words++;
+        if (!lo_vlog[slot(row + 7)] || lo_log[slot(row + 7)] != 24'(filter.word)) begin
+          if (mismatches == 0)
+            fail($sformatf("%s: %0d cycles after the base word was taken the LO port shows 0x%06h valid %b, the FLL from row %0d on gives 0x%06h",
+                           what, row + 6 - base_take.edge_number, lo_log[slot(row + 7)], lo_vlog[slot(row + 7)],
+                           setting.settle + 1, 24'(filter.word)));
+          mismatches++;
+        end
+      end
+      if (smallest < setting.lock_threshold)
+        fail($sformatf("%s: the model gives a counted error of %0d, below LOCK_THRESHOLD", what, smallest));
+      $display("%s: %0d LO words against the FLL from row %0d after the take, %0d mismatches, smallest counted error %0d",
+               what, words, setting.settle + 1, mismatches, smallest);
+
+      // timeout at the last step ends the sweep
+      read_register(ADDR_STATUS, data);
+      expect_equal({what, ", state"}, data[3:0], STATE_IDLE);
+      expect_equal({what, ", STATUS.LOCKED"}, data[5], 0);
+      expect_equal({what, ", STATUS.DETECTED"}, data[6], 1);
+      expect_register(ADDR_IRQ_STATUS, IRQ_DETECT | IRQ_TIMEOUT | IRQ_SWEEP_DONE, {what, ", IRQ_STATUS"});
+      read_register(ADDR_PEAK_BIN, data);
+      expect_equal({what, ", PEAK_BIN"}, data[6:0], 9);
+      read_state(state);
+      if (state != STATE_IDLE)
+        stop_sweep();
+    end
+  endtask
+
+  // STOP AND AXI RESET IN A DWELL
+  // Edge that raised BVALID for a write of STOP, which is no earlier than the edge that took it
+  task automatic write_stop(output longint command_edge, input string what);
+    int response;
+    command_edge = -1;
+    fork
+      axi_write(ADDR_CTRL, CTRL_STOP, response);
+      begin
+        do
+          @(negedge clk);
+        while (s_axi_bvalid !== 1'b1);
+        command_edge = cycle;
+      end
+    join
+    expect_equal({what, ", STOP response"}, response, RESP_OKAY);
+  endtask
+
+  // Polls STATUS until idle. A read that starts after the bound and still shows activity fails.
+  task automatic wait_stopped(input longint command_edge, input string what, output bit stopped);
+    int     state;
+    longint started;
+    stopped = 1'b0;
+    forever begin
+      started = cycle;
+      read_state(state);
+      if (state == STATE_IDLE) begin
+        $display("%s: idle within %0d cycles of the command", what, cycle - command_edge);
+        stopped = 1'b1;
+        break;
+      end
+      if (started >= command_edge + STOP_CYCLES) begin
+        fail($sformatf("%s: state %0d %0d cycles after the command, beyond the bound of %0d",
+                       what, state, started - command_edge, STOP_CYCLES));
+        break;
+      end
+    end
+    if (lo_valid !== 1'b0 || ho_valid !== 1'b0 || ho_lock !== 1'b0)
+      fail($sformatf("%s: lo_valid %b ho_valid %b ho_lock %b after the command",
+                     what, lo_valid, ho_valid, ho_lock));
+  endtask
+
+  task automatic test_dwellstop();
+    sweep_config_t setting;
+    take_t         first;
+    take_t         entry;
+    take_t         base_take;
+    peak_t         peak;
+    logic [31:0]   data;
+    longint        command_edge;
+    longint        offer_edge;
+    longint        base;
+    bit            stopped;
+    string         what;
+    int            state;
+
+    watchdog_cycles = 60000;
+    reset_both();
+    setting = default_config();
+    setting.settle         = 5;
+    setting.lock_threshold = 0;            // no error is small, so pull-in times out
+    setting.timeout        = 64;
+
+    // a detecting dwell at step 0 and a pull-in timeout, then a dwell at step 1 that never gets a
+    // whole record, ended 2,000 cycles in
+    for (int variant = 0; variant < 3; variant++) begin
+      what = (variant == 0) ? "dwellstop STOP, ADC off" :
+             (variant == 1) ? "dwellstop STOP, one ADC word in 200 lost" : "dwellstop AXI reset, ADC off";
+      adc_gap.delete();
+      write_config(setting);
+      clear_irq();
+      adc_mode = ADC_BURST;
+      set_tone(step_of(0) + 10 * setting.bin_word, 40.0, 3);
+      start_sweep(CTRL_START);
+      take_step(0, {what, ", step 0"}, first);
+      base = pullin_base(step_of(0), 10, setting.bin_word, setting.win_lo, setting.win_hi);
+      expect_step_take(first.edge_number, base, int'(dwell_cycles(setting)) + 4096, {what, ", pull-in base"}, base_take);
+      if (variant == 1) begin
+        adc_mode = ADC_ALWAYS;
+        for (longint gap_edge = cycle + 2; gap_edge < cycle + 8000; gap_edge += 200)
+          adc_gap[gap_edge] = 1'b1;
+      end else
+        adc_mode = ADC_OFF;
+      wait_word(24'(step_of(1)), setting.settle + setting.timeout + 2000, offer_edge);
+      if (offer_edge < 0) begin
+        fail({what, ": the sweep did not resume after the pull-in timeout"});
+        reset_both();
+        continue;
+      end
+      expect_step_take(offer_edge, step_of(1), 4000, {what, ", step 1"}, entry, 1'b0);
+      clear_irq();
+      while (cycle < entry.edge_number + setting.settle + 2000)
+        @(negedge clk);
+      read_state(state);
+      expect_equal({what, ", state before the command"}, state, STATE_DWELL);
+
+      // The bound on the AXI reset counts from the end of the pulse, which is later than the edge
+      // at which the core sees the reset.
+      if (variant < 2)
+        write_stop(command_edge, what);
+      else begin
+        pulse_axi_reset(0, AXI_RESET_CYCLES);
+        command_edge = cycle;
+      end
+      wait_stopped(command_edge, what, stopped);
+      if (!stopped) begin
+        reset_both();
+        continue;
+      end
+
+      // no decision and no event: step 0's results stay
+      expect_no_offer(300, what);
+      if (ho_valid !== 1'b0 || ho_lock !== 1'b0)
+        fail($sformatf("%s: ho_valid %b ho_lock %b in idle", what, ho_valid, ho_lock));
+      expect_register(ADDR_IRQ_STATUS, 0, {what, ", IRQ_STATUS"});
+      read_register(ADDR_STATUS, data);
+      expect_equal({what, ", STATUS.DETECTED"}, data[6], 1);
+      expect_equal({what, ", STATUS.WINDOW_OPEN"}, data[7], 1);
+      check_stopped_dwell(first.edge_number, step_of(0), 1'b0, {what, ", step 0 results"}, peak);
+      if (!peak.detect || peak.bin != 10)
+        fail($sformatf("%s: the model gives detect %0d in bin %0d at step 0", what, peak.detect, peak.bin));
+    end
+    adc_gap.delete();
+
+    // a STOP after the dwell's record is captured lets the dwell complete, without pull-in
+    what = "dwellstop STOP, record captured";
+    write_config(setting);
+    clear_irq();
+    adc_mode = ADC_BURST;
+    set_tone(step_of(0) + 10 * setting.bin_word, 40.0, 3);
+    ready_mode = READY_NEVER;
+    start_sweep(CTRL_START);
+    // the step word is taken about 190 cycles ahead of a burst, which is then the dwell's record
+    do
+      @(negedge clk);
+    while (lo_valid !== 1'b1 || burst_phase != 320);
+    ready_mode = READY_ALWAYS;
+    take_step(0, {what, ", step 0"}, entry);
+    while (burst_starts[$] < entry.edge_number || cycle < burst_starts[$] + 256 + 16)
+      @(negedge clk);
+    read_state(state);
+    expect_equal({what, ", state before the STOP"}, state, STATE_DWELL);
+    write_stop(command_edge, what);
+    wait_stopped(command_edge, what, stopped);
+    expect_no_offer(300, what);
+    foreach (offers[index])
+      if (offers[index].edge_number > entry.edge_number)
+        fail($sformatf("%s: LO word 0x%06h offered after the STOP", what, offers[index].word));
+    expect_register(ADDR_IRQ_STATUS, IRQ_DETECT, {what, ", IRQ_STATUS"});
+    read_register(ADDR_STATUS, data);
+    expect_equal({what, ", STATUS.DETECTED"}, data[6], 1);
+    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, what, peak);
+    if (!peak.detect || peak.bin != 10)
+      fail($sformatf("%s: the model gives detect %0d in bin %0d", what, peak.detect, peak.bin));
+  endtask
+
+  // TONE ENTERING AT THE UPPER BAND EDGE
+  // A receiver filter ahead of the ADC passes beats up to 58 bins in full and nothing from 64 bins
+  // on, and the laser takes each word two cycles after the port. The tone is 143.82 bins above
+  // W_lo, so the third step sees it 63.82 bins up, at 3% of its amplitude, in bin 64.
+  task automatic test_upperbin();
+    sweep_config_t setting;
+    take_t         entry;
+    take_t         base_take;
+    peak_t         peak;
+    longint        base;
+    longint        handoff_edge;
+    longint        pll_edge;
+    longint        start_edge;
+    longint        lock_edge;
+    int            latency;
+    int            state;
+
+    watchdog_cycles = 40000;
+    reset_both();
+    enable_irq(IRQ_ALL);
+    setting = default_config();
+    setting.bin_word       = 24'h400;
+    setting.win_lo         = 24'h20_0000;
+    setting.win_hi         = 24'h23_2000;
+    setting.step           = 24'h00_A000;
+    setting.settle         = 8;
+    setting.records_m1     = 1;
+    setting.threshold      = 64;           // 4.0
+    setting.kp             = 8;
+    setting.ki             = 24;
+    setting.lock_threshold = 700;
+    setting.lock_count     = 24;
+    setting.timeout        = 6000;
+    write_config(setting);
+    laser_bin_word   = setting.bin_word;
+    laser_delay      = 2;
+    filter_pass_bins = 58.0;
+    filter_stop_bins = 64.0;
+    adc_mode = ADC_BURST;
+    set_tone(24'h22_3F43, 100.0, 0);
+
+    start_sweep(CTRL_START);
+    take_step(0, "upperbin step 0", entry);
+    take_step(1, "upperbin step 1", entry);
+    take_step(2, "upperbin step 2", entry);
+    base = step_of(2) + 64 * setting.bin_word;
+    expect_step_take(entry.edge_number, base, int'(dwell_cycles(setting)) + 4096, "upperbin pull-in base", base_take);
+    adc_mode = ADC_ALWAYS;
+
+    // handoff close to the tone
+    wait_handoff(setting.timeout + 2000, handoff_edge);
+    if (handoff_edge < 0)
+      fail("upperbin: no handoff");
+    clk_cycles(1);
+    if (ho_lock !== 1'b1)
+      fail("upperbin: ho_lock low at the handoff");
+    check_handoff_outputs(100, "upperbin handoff");
+    $display("upperbin: base word 0x%06h, handed-off word 0x%06h, tone 0x%06h", base_take.word, ho_freq, tone_word);
+    if (ho_freq > tone_word + setting.bin_word / 2 || ho_freq + setting.bin_word / 2 < tone_word)
+      fail($sformatf("upperbin: handed-off word 0x%06h, tone 0x%06h", ho_freq, tone_word));
+    expect_irq_bits(IRQ_DETECT | IRQ_LOCK, "upperbin handoff");
+
+    // tracking, then the pull-in against the model
+    ho_pll_lock = 1'b1;
+    pll_edge = cycle + 1;
+    clk_cycles(8);
+    read_state(state);
+    expect_equal("upperbin tracking state", state, STATE_TRACKING);
+    check_fll(base_take.edge_number, pll_edge, base_take.word, "upperbin pull-in", latency, start_edge, lock_edge);
+    check_lock_timing("upperbin", lock_edge, handoff_edge, latency);
+
+    // the detecting dwell, with bin 64 on the side of bin 63
+    check_stopped_dwell(entry.edge_number, step_of(2), 1'b0, "upperbin dwell", peak);
+    if (!peak.detect || peak.bin != 64 || !peak.upper)
+      fail($sformatf("upperbin: the model gives detect %0d in bin %0d, upper %0d", peak.detect, peak.bin, peak.upper));
+    expect_equal("upperbin model pull-in base",
+                 pullin_base(step_of(2), peak.bin, setting.bin_word, setting.win_lo, setting.win_hi, peak.upper), base);
+
+    ho_release = 1'b1;
+    clk_cycles(8);
+    ho_release  = 1'b0;
+    ho_pll_lock = 1'b0;
+    read_state(state);
+    expect_equal("upperbin release state", state, STATE_IDLE);
+
+    // A tone exactly in bin 64 leaves bins 63 and 65 equal, which puts bin 64 on the upper side.
+    // At W_lo only that side is inside the window, so n shows the side.
+    setting = default_config();
+    setting.step      = 100 * setting.bin_word;
+    setting.win_hi    = setting.win_lo + setting.step;
+    setting.threshold = 12'hFFF;
+    write_config(setting);
+    laser_bin_word   = setting.bin_word;
+    laser_delay      = 0;
+    filter_pass_bins = 64.0;
+    filter_stop_bins = 64.0;
+    adc_mode = ADC_BURST;
+    set_tone(setting.win_lo + 64 * setting.bin_word, 60.0, 0);
+    start_sweep(CTRL_START | CTRL_HOLD);
+    take_step(0, "upperbin tie step 0", entry);
+    wait_state(STATE_HELD, int'(dwell_cycles(setting)) + 4096, "upperbin tie HOLD");
+    check_stopped_dwell(entry.edge_number, step_of(0), 1'b0, "upperbin tie", peak);
+    begin
+      logic [31:0] below;
+      logic [31:0] above;
+      read_register(ADDR_SPECTRUM + 12'(4 * 63), below);
+      read_register(ADDR_SPECTRUM + 12'(4 * 65), above);
+      if (below != above || !peak.upper || peak.count != 65 || peak.bin != 64)
+        fail($sformatf("upperbin tie: bins 63 and 65 hold 0x%0h and 0x%0h, the model gives n %0d, bin %0d, upper %0d",
+                       below, above, peak.count, peak.bin, peak.upper));
+    end
+    stop_sweep();
+  endtask
+
   // TWIDDLE ROUNDING
   // The records of the data file put products of every twiddle multiplier of both lanes exactly
   // on, or one below, the rounding half, where random data almost never lands. A rounding

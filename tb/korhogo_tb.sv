`timescale 1ns/1ps
// Self-checking top-level testbench of the acquisition block, from its documents only.
module korhogo_tb;
  import korhogo_model::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_WIN_LO      = 12'h014;
  localparam logic [11:0] ADDR_WIN_HI      = 12'h018;
  localparam logic [11:0] ADDR_STEP        = 12'h01C;
  localparam logic [11:0] ADDR_SETTLE      = 12'h020;
  localparam logic [11:0] ADDR_RECORDS     = 12'h024;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h028;
  localparam logic [11:0] ADDR_BIN_WORD    = 12'h02C;
  localparam logic [11:0] ADDR_FLL_GAIN    = 12'h030;
  localparam logic [11:0] ADDR_LOCK_CTRL   = 12'h034;
  localparam logic [11:0] ADDR_TIMEOUT     = 12'h038;
  localparam logic [11:0] ADDR_LO_WORD     = 12'h040;
  localparam logic [11:0] ADDR_DETECT_WORD = 12'h044;
  localparam logic [11:0] ADDR_PEAK_BIN    = 12'h048;
  localparam logic [11:0] ADDR_PEAK_VALUE  = 12'h04C;
  localparam logic [11:0] ADDR_PEAK_SUM_LO = 12'h050;
  localparam logic [11:0] ADDR_PEAK_SUM_HI = 12'h054;
  localparam logic [11:0] ADDR_SPECTRUM    = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4B41_0002;

  localparam int CTRL_START   = 1;
  localparam int CTRL_STOP    = 2;
  localparam int CTRL_HOLD    = 4;
  localparam int CTRL_DC_EXCL = 8;

  localparam int IRQ_DETECT     = 1;
  localparam int IRQ_SWEEP_DONE = 2;
  localparam int IRQ_LOCK       = 4;
  localparam int IRQ_TIMEOUT    = 8;
  localparam int IRQ_RELEASE    = 16;
  localparam int IRQ_HELD       = 32;
  localparam int IRQ_ALL        = 63;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_STEP     = 1;
  localparam int STATE_SETTLE   = 2;
  localparam int STATE_DWELL    = 3;
  localparam int STATE_HELD     = 4;
  localparam int STATE_PULLIN   = 5;
  localparam int STATE_HANDOFF  = 6;
  localparam int STATE_TRACKING = 7;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_NONE    = -1;      // no ready within the wait limit
  localparam int RESP_ABORTED = -2;      // AXI reset during the transfer

  // Minimum reset lengths from the Resets table
  localparam int CORE_RESET_CYCLES = 4;  // clk cycles
  localparam int AXI_RESET_CYCLES  = 4;  // aclk cycles

  // Window read latency limit in aclk cycles
  localparam int WINDOW_LATENCY = 4;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic [63:0] adc_data;
  logic        adc_valid;
  logic [23:0] lo_word;
  logic        lo_valid;
  logic        lo_ready;
  logic [23:0] ho_freq;
  logic        ho_valid;
  logic        ho_lock;
  logic        ho_pll_lock;
  logic        ho_release;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  korhogo_acq dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .adc_data      (adc_data),
      .adc_valid     (adc_valid),
      .lo_word       (lo_word),
      .lo_valid      (lo_valid),
      .lo_ready      (lo_ready),
      .ho_freq       (ho_freq),
      .ho_valid      (ho_valid),
      .ho_lock       (ho_lock),
      .ho_pll_lock   (ho_pll_lock),
      .ho_release    (ho_release),
      .s_axi_aclk    (s_axi_aclk),
      .s_axi_aresetn (s_axi_aresetn),
      .s_axi_awaddr  (s_axi_awaddr),
      .s_axi_awvalid (s_axi_awvalid),
      .s_axi_awready (s_axi_awready),
      .s_axi_wdata   (s_axi_wdata),
      .s_axi_wstrb   (s_axi_wstrb),
      .s_axi_wvalid  (s_axi_wvalid),
      .s_axi_wready  (s_axi_wready),
      .s_axi_bresp   (s_axi_bresp),
      .s_axi_bvalid  (s_axi_bvalid),
      .s_axi_bready  (s_axi_bready),
      .s_axi_araddr  (s_axi_araddr),
      .s_axi_arvalid (s_axi_arvalid),
      .s_axi_arready (s_axi_arready),
      .s_axi_rdata   (s_axi_rdata),
      .s_axi_rresp   (s_axi_rresp),
      .s_axi_rvalid  (s_axi_rvalid),
      .s_axi_rready  (s_axi_rready),
      .irq           (irq),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  // RUN CONTROL
  string  test_name;
  int     failures;
  longint cycle;
  longint watchdog_cycles;
  bit     finished;

  function automatic void fail(string message);
    $display("BENCH FAIL [%0d] %s", cycle, message);
    failures++;
  endfunction

  function automatic void expect_equal(string what, longint observed, longint expected);
    if (observed != expected)
      fail($sformatf("%s: observed 0x%0h, expected 0x%0h", what, observed, expected));
  endfunction

  task automatic finish_test();
    finished = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", failures);
    $finish;
  endtask

  // CLOCKS
  // aclk toggles in the same statement group as the clk rising edge, so both come from one source.
  real period_ns;

  initial begin
    clk        = 1'b0;
    s_axi_aclk = 1'b0;
    period_ns  = 7.518;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk        = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk        = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_test();
    end
  end

  // NOISE SOURCE
  logic [31:0] lfsr;

  function automatic int unsigned lfsr_next();
    lfsr = {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h0400_0007 : 32'h0);
    return lfsr;
  endfunction

  function automatic int lfsr_range(int low, int high);
    int unsigned value = lfsr_next();
    return low + int'(value % (high - low + 1));
  endfunction

  // LOGS, INDEXED BY THE CLK EDGE THAT SAMPLES THE PORT
  localparam int LOG_SIZE = 65536;

  logic [63:0] adc_log   [LOG_SIZE];
  bit          adc_vlog  [LOG_SIZE];
  logic [23:0] lo_log    [LOG_SIZE];
  bit          lo_vlog   [LOG_SIZE];
  bit          ready_log [LOG_SIZE];

  function automatic int slot(longint edge_number);
    return int'(edge_number % LOG_SIZE);
  endfunction

  typedef struct {
    longint      edge_number;
    logic [23:0] word;
    bit          valid_after;       // lo_valid in the cycle after the take
    bit          changed;           // the word moved while it waited
  } take_t;

  take_t  takes [$];
  int     take_cursor;              // takes already consumed by the scenario
  typedef struct {
    longint      edge_number;       // edge that raised lo_valid
    logic [23:0] word;
  } offer_t;

  offer_t offers [$];

  // LASER AND ADC MODEL
  localparam int ADC_ALWAYS = 0;
  localparam int ADC_BURST  = 1;
  localparam int ADC_OFF    = 2;

  localparam int SOURCE_TONE   = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_DC     = 2;
  localparam int SOURCE_FILE   = 3;      // records of a data file, one a burst

  localparam int FILE_RECORDS = 3;

  int          adc_mode;
  int          adc_source;
  longint      tone_word;
  real         tone_amplitude;
  bit          tone_on;
  int          noise_amplitude;
  longint      laser_bin_word;       // LO word change of one bin at the laser
  real         tone_phase;
  longint      lo_taken;
  int          gap_percent;          // chance of a lost ADC word, in percent
  bit          adc_gap [longint];    // edges with adc_valid forced low
  int          burst_phase;
  int          burst_count;
  int          burst_row;
  logic [63:0] file_rows [256 * FILE_RECORDS];
  longint      burst_starts [$];
  logic [63:0] dc_word;

  function automatic int clip8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic logic [63:0] tone_sample_word();
    logic [63:0] word;
    real beat;
    real amplitude;
    int  re, im;
    beat      = real'(tone_word - lo_taken) / real'(laser_bin_word);
    // Anti-alias filter ahead of the ADC: only beats within half the sample rate reach it.
    amplitude = (tone_on && beat <= 64.0 && beat >= -64.0) ? tone_amplitude : 0.0;
    for (int m = 0; m < 4; m++) begin
      tone_phase = tone_phase + 2.0 * PI * beat / 128.0;
      if (tone_phase > PI)
        tone_phase = tone_phase - 2.0 * PI * $floor((tone_phase + PI) / (2.0 * PI));
      if (tone_phase < -PI)
        tone_phase = tone_phase + 2.0 * PI * $floor((PI - tone_phase) / (2.0 * PI));
      re = clip8(round_away(amplitude * $cos(tone_phase)) + lfsr_range(-noise_amplitude, noise_amplitude));
      im = clip8(round_away(amplitude * $sin(tone_phase)) + lfsr_range(-noise_amplitude, noise_amplitude));
      word[16 * m +: 8]     = 8'(re);
      word[16 * m + 8 +: 8] = 8'(im);
    end
    return word;
  endfunction

  // LO DRIVER
  localparam int READY_ALWAYS  = 0;
  localparam int READY_STRETCH = 1;
  localparam int READY_NEVER   = 2;

  int ready_mode;
  int ready_low_left;

  // PHASE-LOOP SIDE
  // ho_pll_lock and ho_release are driven by the scenarios.

  // CLK-SIDE DRIVER AND MONITOR
  // Outputs are read and inputs driven at the falling edge, half a cycle from the edges that use them.
  bit          valid_before;
  bit          taken_before;
  logic [23:0] word_before;
  bit          reset_acted;          // outputs are judged only after a reset has acted
  int          core_reset_edges;     // clk edges since rst_n fell
  bit          verbose;
  int          axi_reset_edges;      // aclk edges since s_axi_aresetn fell
  bit          sweep_word_changed;

  always @(negedge clk) begin
    longint      next_edge;
    bit          ready;
    bit          take;
    logic [63:0] word;
    bit          valid;
    next_edge = cycle + 1;

    // reset monitors
    if (!rst_n) begin
      if (core_reset_edges >= 3 && reset_acted &&
          (lo_valid !== 1'b0 || lo_word !== 24'd0 || ho_freq !== 24'd0 || ho_valid !== 1'b0 || ho_lock !== 1'b0))
        fail($sformatf("core reset: LO and handoff outputs not cleared (lo_valid %b lo_word %h ho_valid %b ho_lock %b ho_freq %h)",
                       lo_valid, lo_word, ho_valid, ho_lock, ho_freq));
    end

    // ready
    case (ready_mode)
      READY_STRETCH: begin
        if (ready_low_left > 0) begin
          ready = 1'b0;
          ready_low_left--;
        end else if (lfsr_range(0, 99) < 20) begin
          ready = 1'b0;
          ready_low_left = lfsr_range(0, 2);
        end else
          ready = 1'b1;
      end
      READY_NEVER: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    lo_ready = ready;
    take = reset_acted && lo_valid === 1'b1 && ready;

    // offers and the sweep word rule
    if (reset_acted && lo_valid === 1'b1 && !valid_before) begin
      offer_t offer;
      offer.edge_number = cycle;
      offer.word        = lo_word;
      offers.push_back(offer);
      if (verbose)
        $display("[%0d] offer 0x%06h", cycle, lo_word);
    end
    if (valid_before && !taken_before && lo_valid === 1'b1 && lo_word !== word_before)
      sweep_word_changed = 1'b1;
    if (takes.size() > 0 && takes[$].edge_number == cycle)
      takes[$].valid_after = (lo_valid === 1'b1);
    if (take) begin
      take_t entry;
      entry.edge_number = next_edge;
      entry.word        = lo_word;
      entry.valid_after = 1'b0;
      entry.changed     = sweep_word_changed;
      takes.push_back(entry);
      if (verbose)
        $display("[%0d] take 0x%06h", next_edge, lo_word);
      sweep_word_changed = 1'b0;
    end
    if (lo_valid !== 1'b1)
      sweep_word_changed = 1'b0;
    valid_before = (lo_valid === 1'b1);
    taken_before = take;
    word_before  = lo_word;

    lo_log[slot(next_edge)]    = lo_word;
    lo_vlog[slot(next_edge)]   = (lo_valid === 1'b1);
    ready_log[slot(next_edge)] = ready;

    // ADC word for the next edge
    case (adc_mode)
      ADC_ALWAYS: valid = 1'b1;
      ADC_BURST: begin
        valid = (burst_phase < 256);
        burst_row = burst_phase % 256;
        if (burst_phase == 0) begin
          burst_starts.push_back(next_edge);
          burst_count++;
        end
        burst_phase = (burst_phase + 1) % 512;
      end
      default: valid = 1'b0;
    endcase
    if (adc_gap.exists(next_edge))
      valid = 1'b0;
    if (gap_percent > 0 && lfsr_range(0, 99) < gap_percent)
      valid = 1'b0;
    case (adc_source)
      SOURCE_RANDOM: word = {lfsr_next(), lfsr_next()};
      SOURCE_DC:     word = dc_word;
      SOURCE_FILE:   word = file_rows[((burst_count + FILE_RECORDS - 1) % FILE_RECORDS) * 256 + burst_row];
      default:       word = tone_sample_word();
    endcase
    adc_data  = word;
    adc_valid = valid;
    adc_log[slot(next_edge)]  = word;
    adc_vlog[slot(next_edge)] = valid;

    if (take)
      lo_taken = lo_word;
  end

  // AXI RESET MONITOR
  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn)
      axi_reset_edges++;
    else
      axi_reset_edges = 0;
  end

  always @(negedge clk) begin
    if (s_axi_aclk == 1'b0 && !s_axi_aresetn && axi_reset_edges >= 3 && reset_acted) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0)
        fail($sformatf("AXI reset: a channel or irq is active (awready %b wready %b arready %b bvalid %b rvalid %b irq %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
    end
  end

  // CLOCK WAITS
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A sample point is the falling clk edge ahead of a rising aclk edge.
  task automatic aclk_sample();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b0);
  endtask

  task automatic aclk_cycles(int count);
    repeat (count) aclk_sample();
  endtask

  // AXI4-LITE MASTER
  int  axi_wait_limit;
  bit  last_read_waited;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int response,
                           input bit immediate = 1'b0);
    int waited;
    waited = 0;
    if (!immediate)
      aclk_sample();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    forever begin
      if (!s_axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        response = RESP_ABORTED;
        return;
      end
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
        break;
      waited++;
      if (waited > axi_wait_limit) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        response = RESP_NONE;
        return;
      end
      aclk_sample();
    end
    if (s_axi_awready !== s_axi_wready)
      fail($sformatf("write 0x%03h: AWREADY %b and WREADY %b not together", address, s_axi_awready, s_axi_wready));
    aclk_sample();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (!s_axi_aresetn) begin
      response = RESP_ABORTED;
      return;
    end
    if (s_axi_awready === 1'b1)
      fail($sformatf("write 0x%03h: AWREADY high for more than one cycle", address));
    if (s_axi_bvalid !== 1'b1)
      fail($sformatf("write 0x%03h: BVALID not in the cycle after the handshake", address));
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      waited++;
      if (!s_axi_aresetn || waited > axi_wait_limit) begin
        response = RESP_ABORTED;
        return;
      end
      aclk_sample();
    end
    response = int'(s_axi_bresp);
    aclk_sample();
    if (s_axi_bvalid === 1'b1 && s_axi_aresetn)
      fail($sformatf("write 0x%03h: BVALID stayed high after BREADY", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response,
                          input bit immediate = 1'b0);
    int waited;
    int latency;
    waited = 0;
    data = '0;
    if (!immediate)
      aclk_sample();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    forever begin
      if (!s_axi_aresetn) begin
        s_axi_arvalid = 1'b0;
        response = RESP_ABORTED;
        return;
      end
      if (s_axi_arready === 1'b1)
        break;
      waited++;
      if (waited > axi_wait_limit) begin
        s_axi_arvalid = 1'b0;
        response = RESP_NONE;
        return;
      end
      aclk_sample();
    end
    latency = 0;
    do begin
      aclk_sample();
      s_axi_arvalid = 1'b0;
      latency++;
      if (!s_axi_aresetn) begin
        response = RESP_ABORTED;
        return;
      end
    end while (s_axi_rvalid !== 1'b1 && latency <= WINDOW_LATENCY + 1);
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("read 0x%03h: no RVALID within %0d cycles", address, WINDOW_LATENCY));
      response = RESP_NONE;
      return;
    end
    last_read_waited = (latency > 1);
    if (address < ADDR_SPECTRUM && latency != 1)
      fail($sformatf("read 0x%03h: RVALID %0d cycles after ARREADY", address, latency));
    data     = s_axi_rdata;
    response = int'(s_axi_rresp);
    aclk_sample();
    if (s_axi_rvalid === 1'b1 && s_axi_aresetn)
      fail($sformatf("read 0x%03h: RVALID stayed high after RREADY", address));
  endtask

  // Register access that must answer OKAY
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("write 0x%03h = 0x%08h answered %0d", address, data, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read 0x%03h answered %0d", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    expect_equal(what, data, expected);
  endtask

  task automatic read_state(output int state);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    state = int'(data[3:0]);
  endtask

  task automatic wait_state(int state, int limit_cycles, string what);
    int     observed;
    longint deadline;
    deadline = cycle + limit_cycles;
    forever begin
      read_state(observed);
      if (observed == state)
        return;
      if (cycle > deadline) begin
        fail($sformatf("%s: state %0d, expected %0d", what, observed, state));
        return;
      end
      clk_cycles(16);
    end
  endtask

  // SWEEP CONFIGURATION
  typedef struct {
    longint win_lo;
    longint win_hi;
    longint step;
    int     settle;
    int     records_m1;
    int     threshold;
    int     bin_word;
    int     kp;
    int     ki;
    int     lock_threshold;
    int     lock_count;
    int     timeout;
  } sweep_config_t;

  sweep_config_t config_now;
  int            irq_enable_now;

  task automatic write_config(sweep_config_t setting);
    config_now = setting;
    write_register(ADDR_WIN_LO, 32'(setting.win_lo));
    write_register(ADDR_WIN_HI, 32'(setting.win_hi));
    write_register(ADDR_STEP, 32'(setting.step));
    write_register(ADDR_SETTLE, 32'(setting.settle));
    write_register(ADDR_RECORDS, 32'(setting.records_m1));
    write_register(ADDR_THRESHOLD, 32'(setting.threshold));
    write_register(ADDR_BIN_WORD, 32'(setting.bin_word));
    write_register(ADDR_FLL_GAIN, 32'((setting.ki << 8) | setting.kp));
    write_register(ADDR_LOCK_CTRL, 32'((setting.lock_count << 16) | setting.lock_threshold));
    write_register(ADDR_TIMEOUT, 32'(setting.timeout));
  endtask

  task automatic enable_irq(int bits);
    irq_enable_now = bits;
    write_register(ADDR_IRQ_ENABLE, 32'(bits));
  endtask

  function automatic sweep_config_t default_config();
    sweep_config_t setting;
    setting.win_lo         = 24'h40_0000;
    setting.bin_word       = 256;
    setting.step           = 128 * 256;
    setting.win_hi         = setting.win_lo + 3 * setting.step;
    setting.settle         = 24;
    setting.records_m1     = 0;
    setting.threshold      = 64;          // 4.0
    setting.kp             = 8;
    setting.ki             = 64;
    setting.lock_threshold = 400;
    setting.lock_count     = 32;
    setting.timeout        = 4000;
    return setting;
  endfunction

  // RESETS
  task automatic reset_both(int length_cycles = 8);
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    clk_cycles(length_cycles);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    clk_cycles(8);
    reset_acted = 1'b1;
  endtask

  // IRQ CHECKS
  task automatic expect_irq_bits(int bits, string what);
    logic [31:0] status;
    read_register(ADDR_IRQ_STATUS, status);
    if ((status & bits) != bits)
      fail($sformatf("%s: IRQ_STATUS 0x%02h lacks 0x%02h", what, status, bits));
    clk_cycles(2);
    if (irq !== ((status & irq_enable_now) != 0))
      fail($sformatf("%s: irq %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", what, irq, status, irq_enable_now));
  endtask

  task automatic clear_irq();
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  // SPECTRUM WINDOW
  task automatic read_window(output spectrum_t words, output int refused);
    logic [31:0] data;
    int response;
    refused = 0;
    for (int k = 0; k < 128; k++) begin
      axi_read(ADDR_SPECTRUM + 12'(4 * k), data, response);
      words[k] = longint'(data);
      if (response != RESP_OKAY)
        refused++;
    end
  endtask

  // Builds the model spectrum of a dwell whose records are whole ADC bursts. The capture starts at
  // the first valid row after the sequencer asks, so every record is one burst. The first burst is
  // searched among those that begin after the step word was taken.
  function automatic void burst_record(longint start_edge, output record_t rows);
    for (int row = 0; row < 256; row++)
      rows[row] = adc_log[slot(start_edge + row)];
  endfunction

  function automatic void dwell_from_bursts(int first, int records, output spectrum_t total);
    record_t   rows;
    spectrum_t power;
    clear_spectrum(total);
    for (int r = 0; r < records; r++) begin
      burst_record(burst_starts[first + r], rows);
      record_spectrum(rows, power);
      accumulate(total, power);
    end
  endfunction

  task automatic check_burst_dwell(input longint take_edge, input spectrum_t window, output spectrum_t model,
                                   output bit found, input string what);
    spectrum_t candidate;
    int        differences;
    int        first_candidate;
    found = 1'b0;
    first_candidate = -1;
    for (int index = 0; index + config_now.records_m1 < burst_starts.size(); index++) begin
      if (burst_starts[index] < take_edge)
        continue;
      if (burst_starts[index] > take_edge + config_now.settle + 1600)
        break;
      dwell_from_bursts(index, config_now.records_m1 + 1, candidate);
      if (first_candidate < 0) begin
        first_candidate = index;
        model = candidate;
      end
      differences = 0;
      for (int k = 0; k < 128; k++)
        if (candidate[k] != window[k])
          differences++;
      if (differences == 0) begin
        found = 1'b1;
        model = candidate;
        $display("%s: window matches the model with the record starting %0d cycles after the take",
                 what, burst_starts[index] - take_edge);
        if (burst_starts[index] - take_edge < config_now.settle - 2)
          fail($sformatf("%s: capture began %0d cycles after the take, before SETTLE %0d had passed",
                         what, burst_starts[index] - take_edge, config_now.settle));
        return;
      end
    end
    if (first_candidate < 0) begin
      fail($sformatf("%s: no ADC burst after the take at %0d", what, take_edge));
      return;
    end
    for (int k = 0, shown = 0; k < 128 && shown < 6; k++)
      if (model[k] != window[k]) begin
        fail($sformatf("%s: bin %0d window 0x%0h, model 0x%0h (first candidate record)", what, k, window[k], model[k]));
        shown++;
      end
    fail($sformatf("%s: no record alignment reproduces the window", what));
  endtask

  task automatic check_peak_registers(peak_t expected, longint step_word, bit detecting, string what);
    logic [31:0] data;
    read_register(ADDR_PEAK_BIN, data);
    expect_equal({what, " PEAK_BIN n"}, data[23:16], expected.count);
    if (expected.count > 0)
      expect_equal({what, " PEAK_BIN bin"}, data[6:0], expected.bin);
    read_register(ADDR_PEAK_VALUE, data);
    if (expected.count > 0)
      expect_equal({what, " PEAK_VALUE"}, data, expected.value);
    read_register(ADDR_PEAK_SUM_LO, data);
    expect_equal({what, " PEAK_SUM_LO"}, data, expected.sum & 64'hFFFF_FFFF);
    read_register(ADDR_PEAK_SUM_HI, data);
    expect_equal({what, " PEAK_SUM_HI"}, data & 32'h7F, (expected.sum >> 32) & 64'h7F);
    if (detecting) begin
      read_register(ADDR_DETECT_WORD, data);
      expect_equal({what, " DETECT_WORD"}, data, step_word);
    end
  endtask

  // Reads the window while the sweep is stopped and checks it and the peak registers against the model
  task automatic check_stopped_dwell(longint take_edge, longint step_word, bit dc_exclude, string what,
                                     output peak_t peak);
    spectrum_t window;
    spectrum_t model;
    int        refused;
    bit        found;
    read_window(window, refused);
    if (refused != 0)
      fail($sformatf("%s: %0d window reads refused while stopped", what, refused));
    check_burst_dwell(take_edge, window, model, found, what);
    peak = peak_decision(model, dc_exclude, config_now.win_lo, config_now.win_hi, step_word,
                         config_now.bin_word, config_now.threshold);
    check_peak_registers(peak, step_word, peak.detect, what);
  endtask

  // TAKES
  // First take after an edge, or the next unconsumed take for after_edge < 0
  task automatic wait_take(input longint after_edge, input int limit_cycles, output int index, output bit seen);
    longint deadline;
    deadline = cycle + limit_cycles;
    seen = 1'b0;
    index = -1;
    while (cycle < deadline) begin
      if (after_edge < 0) begin
        if (takes.size() > take_cursor)
          index = take_cursor;
      end else
        for (int position = takes.size() - 1; position >= 0 && takes[position].edge_number > after_edge; position--)
          index = position;
      if (index >= 0) begin
        seen = 1'b1;
        take_cursor = index + 1;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic expect_step_take(input longint after_edge, input longint word, input int limit_cycles,
                                  input string what, output take_t entry, input bit check_constant = 1'b1);
    bit seen;
    int index;
    wait_take(after_edge, limit_cycles, index, seen);
    if (!seen) begin
      fail($sformatf("%s: no LO word 0x%06h taken", what, word));
      entry.edge_number = cycle;
      entry.word        = '0;
      return;
    end
    while (cycle < takes[index].edge_number + 1)
      @(negedge clk);
    entry = takes[index];
    expect_equal({what, " LO word"}, entry.word, word);
    if (check_constant && entry.changed)
      fail($sformatf("%s: the offered word changed before it was taken", what));
    if (entry.valid_after)
      fail($sformatf("%s: lo_valid stayed high after the word was taken", what));
  endtask

  // Generous bound on a dwell, for waits only
  function automatic longint dwell_cycles(sweep_config_t setting);
    return longint'(setting.settle) + 1024 + 1024 * longint'(setting.records_m1 + 1);
  endfunction

  // Shortest possible dwell: one capture and the transform of every record
  function automatic longint shortest_dwell(sweep_config_t setting);
    return longint'(setting.settle) + 256 + 512 * longint'(setting.records_m1 + 1);
  endfunction

  // FLL REPLAY
  // Replays the loop filter on the logged ADC words and compares every word at the LO port from the
  // FLL start on. The start edge and the register count from ADC port to LO port are searched. The
  // integrator update of ADC edge E is taken at edge E + latency - 3 (integrator, sum, output register).
  longint fll_sum [LOG_SIZE];
  int     fll_latencies;            // register counts that reproduced the last replay

  task automatic check_fll(input longint base_take_edge, input longint end_edge, input longint base,
                           input string what, output int latency, output longint start_edge,
                           output longint lock_edge);
    int     best_errors;
    int     best_latency;
    longint best_start;
    string  best_report;
    best_errors = 1 << 30;
    fll_latencies = 0;
    latency     = -1;
    start_edge  = -1;
    lock_edge   = -1;
    for (int try_latency = 5; try_latency <= 10; try_latency++) begin
      bit matched;
      matched = 1'b0;
      for (longint try_start = base_take_edge + 1; try_start <= base_take_edge + config_now.settle + 24; try_start++) begin
        fll_filter filter;
        int     errors;
        int     compared;
        string  report;
        filter   = new(base, config_now.win_lo, config_now.win_hi, config_now.kp, config_now.ki);
        errors   = 0;
        compared = 0;
        report   = "";
        for (longint adc_edge = try_start; adc_edge + try_latency <= end_edge; adc_edge++) begin
          longint hold_edge;
          longint port_source;
          bit     port_high;
          bit     port_low;
          int     error;
          hold_edge   = adc_edge + try_latency - 3;
          port_source = hold_edge - try_latency;
          port_high   = (port_source >= try_start) && fll_sum[slot(port_source)] > config_now.win_hi;
          port_low    = (port_source >= try_start) && fll_sum[slot(port_source)] < config_now.win_lo;
          error = fll_error(adc_log[slot(adc_edge)], adc_log[slot(adc_edge - 1)], adc_vlog[slot(adc_edge - 1)]);
          filter.step(adc_vlog[slot(adc_edge)], error, ready_log[slot(hold_edge)], port_high, port_low);
          fll_sum[slot(adc_edge)] = filter.sum;
          if (adc_edge >= try_start + 2) begin
            compared++;
            if (!lo_vlog[slot(adc_edge + try_latency)] || lo_log[slot(adc_edge + try_latency)] != 24'(filter.word)) begin
              if (errors == 0)
                report = $sformatf("edge %0d: port 0x%06h valid %b, model 0x%06h",
                                   adc_edge + try_latency, lo_log[slot(adc_edge + try_latency)],
                                   lo_vlog[slot(adc_edge + try_latency)], 24'(filter.word));
              errors++;
              if (errors > best_errors)
                break;
            end
          end
        end
        if (compared < 32)
          continue;
        if (errors < best_errors) begin
          best_errors  = errors;
          best_latency = try_latency;
          best_start   = try_start;
          best_report  = report;
        end
        if (errors == 0) begin
          matched = 1'b1;
          break;
        end
      end
      if (matched)
        fll_latencies++;
    end
    if (best_errors != 0) begin
      fail($sformatf("%s: no FLL start and latency reproduce the LO words (best: latency %0d, start %0d cycles after the take, %0d mismatches, first at %s)",
                     what, best_latency, best_start - base_take_edge, best_errors, best_report));
      return;
    end
    latency    = best_latency;
    start_edge = best_start;
    if (fll_latencies == 1)
      $display("%s: LO words match the FLL model, start %0d cycles after the base word was taken, %0d registers from ADC port to LO port",
               what, start_edge - base_take_edge, latency);
    else
      $display("%s: LO words match the FLL model, start %0d cycles after the base word was taken; %0d register counts fit these words",
               what, start_edge - base_take_edge, fll_latencies);

    // lock detector over the same errors
    begin
      int count;
      count = 0;
      for (longint adc_edge = start_edge; adc_edge <= end_edge; adc_edge++) begin
        int error;
        if (!adc_vlog[slot(adc_edge)])
          continue;
        error = fll_error(adc_log[slot(adc_edge)], adc_log[slot(adc_edge - 1)], adc_vlog[slot(adc_edge - 1)]);
        if (error < config_now.lock_threshold && error > -config_now.lock_threshold)
          count++;
        else
          count = 0;
        if (count >= config_now.lock_count) begin
          lock_edge = adc_edge;
          break;
        end
      end
    end
  endtask

  // Largest age of a taken LO word, from the edge that registered its newest ADC word
  task automatic report_fll_age(longint from_edge, longint to_edge, int latency, output int largest);
    largest = 0;
    foreach (takes[index])
      if (takes[index].edge_number >= from_edge + latency && takes[index].edge_number <= to_edge)
        if (latency > largest)
          largest = latency;
  endtask

  // Waits for ho_valid and checks the lock against the model's lock detector
  task automatic wait_handoff(input int limit_cycles, output longint handoff_edge);
    longint deadline;
    deadline = cycle + limit_cycles;
    handoff_edge = -1;
    while (cycle < deadline) begin
      @(negedge clk);
      if (ho_valid === 1'b1) begin
        handoff_edge = cycle;
        return;
      end
    end
  endtask

  // STATE AFTER A DWELL
  task automatic wait_offer(input longint after_edge, input int limit_cycles, output longint offer_edge);
    longint deadline;
    deadline = cycle + limit_cycles;
    offer_edge = -1;
    while (cycle < deadline) begin
      for (int position = offers.size() - 1; position >= 0 && offers[position].edge_number > after_edge; position--)
        offer_edge = offers[position].edge_number;
      if (offer_edge >= 0)
        return;
      @(negedge clk);
    end
  endtask

  // Waits for a given word at the LO port with lo_valid high
  task automatic wait_word(input logic [23:0] word, input int limit_cycles, output longint seen_edge);
    longint deadline;
    deadline = cycle + limit_cycles;
    seen_edge = -1;
    while (cycle < deadline) begin
      @(negedge clk);
      if (lo_valid === 1'b1 && lo_word === word) begin
        seen_edge = cycle;
        return;
      end
    end
  endtask

  // INITIAL STATE
  task automatic initialise();
    failures         = 0;
    finished         = 1'b0;
    cycle            = 0;
    watchdog_cycles  = 400000;
    lfsr             = 32'h1234_5679;
    rst_n            = 1'b0;
    s_axi_aresetn    = 1'b0;
    adc_data         = '0;
    adc_valid        = 1'b0;
    lo_ready         = 1'b0;
    ho_pll_lock      = 1'b0;
    ho_release       = 1'b0;
    s_axi_awaddr     = '0;
    s_axi_awvalid    = 1'b0;
    s_axi_wdata      = '0;
    s_axi_wstrb      = '0;
    s_axi_wvalid     = 1'b0;
    s_axi_bready     = 1'b0;
    s_axi_araddr     = '0;
    s_axi_arvalid    = 1'b0;
    s_axi_rready     = 1'b0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    adc_mode         = ADC_ALWAYS;
    adc_source       = SOURCE_TONE;
    tone_word        = 0;
    tone_amplitude   = 0.0;
    tone_on          = 1'b0;
    noise_amplitude  = 2;
    laser_bin_word   = 256;
    tone_phase       = 0.0;
    lo_taken         = 0;
    gap_percent      = 0;
    burst_phase      = 0;
    burst_count      = 0;
    burst_row        = 0;
    dc_word          = '0;
    ready_mode       = READY_ALWAYS;
    ready_low_left   = 0;
    valid_before     = 1'b0;
    taken_before     = 1'b0;
    word_before      = '0;
    reset_acted      = 1'b0;
    core_reset_edges = 0;
    axi_reset_edges  = 0;
    sweep_word_changed = 1'b0;
    axi_wait_limit   = 64;
    take_cursor      = 0;
    irq_enable_now   = 0;
    config_now       = default_config();
    for (int index = 0; index < LOG_SIZE; index++) begin
      adc_log[index]   = '0;
      adc_vlog[index]  = 1'b0;
      lo_log[index]    = '0;
      lo_vlog[index]   = 1'b0;
      ready_log[index] = 1'b0;
      fll_sum[index]   = 0;
    end
  endtask

`include "korhogo_tb_tests.svh"

  initial begin
    int seed;
    initialise();
    if ($value$plusargs("seed=%d", seed))
      lfsr = 32'(seed) ^ 32'h1234_5679;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk period %f ns", test_name, period_ns);
    case (test_name)
      "workload":  test_workload();
      "detect":    test_detect();
      "fll":       test_fll();
      "resets":    test_resets();
      "window":    test_window();
      "edges":     test_edges();
      "saturate":  test_saturate();
      "dcexcl":    test_dcexcl();
      "axireset":  test_axireset();
      "adcgap":    test_adcgap();
      "registers": test_registers();
      "rounding":  test_rounding();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule

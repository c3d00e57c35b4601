// Doppler acquisition block: sweep, capture, FFT lanes, integration, peak, FLL and AXI registers.
module korhogo_acq #(
    parameter int NUM_LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [63:0] adc_data,
    input  logic        adc_valid,

    output logic [23:0] lo_word,
    output logic        lo_valid,
    input  logic        lo_ready,

    output logic [23:0] ho_freq,
    output logic        ho_valid,
    output logic        ho_lock,
    input  logic        ho_pll_lock,
    input  logic        ho_release,

    input  logic        s_axi_aclk,
    input  logic        s_axi_aresetn,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // RESETS AND CLOCK PHASE
  logic core_rst_n;       // clk domain, from its synchroniser
  logic axi_rst_n;        // aclk domain, from its synchroniser
  logic aclk_phase;       // clk cycle that follows an aclk edge

  // CONFIGURATION FROM THE REGISTER FILE (aclk domain)
  korhogo_pkg::config_t axi_config;
  logic                 axi_hold;
  logic                 axi_start;      // one aclk cycle
  logic                 axi_stop;       // one aclk cycle

  // CORE STATUS TO THE REGISTER FILE (clk domain)
  korhogo_pkg::status_t core_status;
  korhogo_pkg::events_t core_events;    // two-cycle pulses

  // SPECTRUM WINDOW
  logic        window_request;          // aclk level, held until acknowledged
  logic [6:0]  window_bin;
  logic        window_acknowledge;      // clk level, held while the request stays
  logic [31:0] window_data;

  // SEQUENCER CONTROL
  korhogo_pkg::config_t core_config;    // copied at START
  logic        dwell_start;             // one cycle
  logic        dwell_abort;             // one cycle, dwell stopped before its capture was complete
  logic        dwell_done;              // one cycle, peak decision valid
  logic        capture_done;            // every record of the dwell written
  logic        fll_run;
  logic [23:0] fll_base;
  logic [23:0] fll_word;
  logic        fll_locked;
  logic [23:0] step_word;

  // ADC WORD AFTER THE INPUT REGISTER
  logic [63:0] adc_word;
  logic        adc_word_valid;

  // LANE FEED AND OUTPUT
  logic                              lane_run;
  logic [NUM_LANES-1:0]              feed_valid;
  logic                              feed_first;
  logic [NUM_LANES-1:0][15:0]        feed_sample;
  korhogo_pkg::tag_t                 feed_tag;
  logic [NUM_LANES-1:0]              lane_valid;
  logic [NUM_LANES-1:0]              lane_first;
  logic [NUM_LANES-1:0][26:0]        lane_power;
  korhogo_pkg::tag_t [NUM_LANES-1:0] lane_tag;

  // FINAL SUMS TO THE PEAK DETECTOR
  logic        final_valid;
  logic        final_first;
  logic [6:0]  final_bin;
  logic [31:0] final_value;
  korhogo_pkg::peak_t peak_result;
  logic        peak_done;

  korhogo_clkrst u_clkrst (
      .clk          (clk),
      .aclk         (s_axi_aclk),
      .rst_n        (rst_n),
      .aresetn      (s_axi_aresetn),
      .scan_mode    (scan_mode),
      .core_rst_n   (core_rst_n),
      .axi_rst_n    (axi_rst_n),
      .aclk_phase   (aclk_phase)
  );

  korhogo_regs #(
      .NUM_LANES (NUM_LANES)
  ) u_regs (
      .aclk               (s_axi_aclk),
      .axi_rst_n          (axi_rst_n),
      .core_rst_n         (core_rst_n),
      .s_axi_awaddr       (s_axi_awaddr),
      .s_axi_awvalid      (s_axi_awvalid),
      .s_axi_awready      (s_axi_awready),
      .s_axi_wdata        (s_axi_wdata),
      .s_axi_wstrb        (s_axi_wstrb),
      .s_axi_wvalid       (s_axi_wvalid),
      .s_axi_wready       (s_axi_wready),
      .s_axi_bresp        (s_axi_bresp),
      .s_axi_bvalid       (s_axi_bvalid),
      .s_axi_bready       (s_axi_bready),
      .s_axi_araddr       (s_axi_araddr),
      .s_axi_arvalid      (s_axi_arvalid),
      .s_axi_arready      (s_axi_arready),
      .s_axi_rdata        (s_axi_rdata),
      .s_axi_rresp        (s_axi_rresp),
      .s_axi_rvalid       (s_axi_rvalid),
      .s_axi_rready       (s_axi_rready),
      .irq                (irq),
      .axi_config         (axi_config),
      .axi_hold           (axi_hold),
      .axi_start          (axi_start),
      .axi_stop           (axi_stop),
      .core_status        (core_status),
      .core_events        (core_events),
      .window_request     (window_request),
      .window_bin         (window_bin),
      .window_acknowledge (window_acknowledge),
      .window_data        (window_data)
  );

  korhogo_seq u_seq (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .axi_rst_n      (axi_rst_n),
      .aclk_phase     (aclk_phase),
      .scan_en        (scan_en),
      .axi_config     (axi_config),
      .axi_hold       (axi_hold),
      .axi_start      (axi_start),
      .axi_stop       (axi_stop),
      .core_config    (core_config),
      .core_status    (core_status),
      .core_events    (core_events),
      .lo_word        (lo_word),
      .lo_valid       (lo_valid),
      .lo_ready       (lo_ready),
      .ho_freq        (ho_freq),
      .ho_valid       (ho_valid),
      .ho_lock        (ho_lock),
      .ho_pll_lock    (ho_pll_lock),
      .ho_release     (ho_release),
      .step_word      (step_word),
      .dwell_start    (dwell_start),
      .dwell_abort    (dwell_abort),
      .dwell_done     (dwell_done),
      .capture_done   (capture_done),
      .peak_result    (peak_result),
      .fll_run        (fll_run),
      .fll_base       (fll_base),
      .fll_word       (fll_word),
      .fll_locked     (fll_locked)
  );

  korhogo_capture #(
      .NUM_LANES (NUM_LANES)
  ) u_capture (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .adc_data       (adc_data),
      .adc_valid      (adc_valid),
      .adc_word       (adc_word),
      .adc_word_valid (adc_word_valid),
      .dwell_start    (dwell_start),
      .dwell_done     (dwell_done),
      .dwell_abort    (dwell_abort),
      .records_m1     (core_config.records_m1),
      .capture_done   (capture_done),
      .lane_run       (lane_run),
      .feed_valid     (feed_valid),
      .feed_first     (feed_first),
      .feed_sample    (feed_sample),
      .feed_tag       (feed_tag)
  );

  // FFT LANES
  korhogo_fft_lane u_lane_0 (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_mode  (scan_mode),
      .scan_en    (scan_en),
      .run        (lane_run),
      .in_valid   (feed_valid[0]),
      .in_first   (feed_first),
      .in_sample  (feed_sample[0]),
      .in_tag     (feed_tag),
      .out_valid  (lane_valid[0]),
      .out_first  (lane_first[0]),
      .out_power  (lane_power[0]),
      .out_tag    (lane_tag[0])
  );

  korhogo_fft_lane u_lane_1 (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_mode  (scan_mode),
      .scan_en    (scan_en),
      .run        (lane_run),
      .in_valid   (feed_valid[1]),
      .in_first   (feed_first),
      .in_sample  (feed_sample[1]),
      .in_tag     (feed_tag),
      .out_valid  (lane_valid[1]),
      .out_first  (lane_first[1]),
      .out_power  (lane_power[1]),
      .out_tag    (lane_tag[1])
  );

  if (NUM_LANES == 3) begin : g_third_lane
    korhogo_fft_lane u_lane_2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .run        (lane_run),
        .in_valid   (feed_valid[2]),
        .in_first   (feed_first),
        .in_sample  (feed_sample[2]),
        .in_tag     (feed_tag),
        .out_valid  (lane_valid[2]),
        .out_first  (lane_first[2]),
        .out_power  (lane_power[2]),
        .out_tag    (lane_tag[2])
    );
  end

  korhogo_power #(
      .NUM_LANES (NUM_LANES)
  ) u_power (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_mode          (scan_mode),
      .lane_run           (lane_run),
      .lane_valid         (lane_valid),
      .lane_first         (lane_first[0]),
      .lane_power         (lane_power),
      .lane_tag           (lane_tag[0]),
      .final_valid        (final_valid),
      .final_first        (final_first),
      .final_bin          (final_bin),
      .final_value        (final_value),
      .window_request     (window_request),
      .window_bin         (window_bin),
      .window_acknowledge (window_acknowledge),
      .window_data        (window_data)
  );

  korhogo_peak u_peak (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .core_config  (core_config),
      .step_word    (step_word),
      .final_valid  (final_valid),
      .final_first  (final_first),
      .final_bin    (final_bin),
      .final_value  (final_value),
      .peak_done    (peak_done),
      .peak_result  (peak_result)
  );

  assign dwell_done = peak_done;

  korhogo_fll u_fll (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .core_config    (core_config),
      .run            (fll_run),
      .base           (fll_base),
      .adc_word       (adc_word),
      .adc_word_valid (adc_word_valid),
      .lo_ready       (lo_ready),
      .fll_word       (fll_word),
      .locked         (fll_locked)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule

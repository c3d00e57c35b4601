// 128-point radix-2^2 single-delay-feedback FFT lane with bin power output.
module korhogo_fft_lane (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_mode,
    input  logic              scan_en,
    input  logic              run,
    input  logic              in_valid,
    input  logic              in_first,
    input  logic [15:0]       in_sample,        // Q in 15:8, I in 7:0
    input  korhogo_pkg::tag_t in_tag,
    output logic              out_valid,
    output logic              out_first,
    output logic [26:0]       out_power,
    output korhogo_pkg::tag_t out_tag
);

  // PIPELINE POSITIONS
  // Each LAG is the number of cycles from a sample at in_sample to the same sequence index
  // at a unit's input: the register cycles before it plus the feedback delays of the stages
  // before it. LATENCY runs from in_first to out_first.
  localparam int LAG_STAGE_1     = 1;
  localparam int LAG_STAGE_2     = LAG_STAGE_1 + 1 + 64;
  localparam int LAG_TWIDDLE_128 = LAG_STAGE_2 + 1 + 32;
  localparam int LAG_STAGE_3     = LAG_TWIDDLE_128 + 2;
  localparam int LAG_STAGE_4     = LAG_STAGE_3 + 1 + 16;
  localparam int LAG_TWIDDLE_32  = LAG_STAGE_4 + 1 + 8;
  localparam int LAG_STAGE_5     = LAG_TWIDDLE_32 + 2;
  localparam int LAG_STAGE_6     = LAG_STAGE_5 + 1 + 4;
  localparam int LAG_W8          = LAG_STAGE_6 + 1 + 2;
  localparam int LAG_STAGE_7     = LAG_W8 + 2;
  localparam int LAG_POWER       = LAG_STAGE_7 + 1 + 1;
  localparam int LATENCY         = LAG_POWER + 2;

  // The output marker is loaded in the cycle before out_first, from the frame captured one
  // frame earlier, which holds while LATENCY lies between 129 and 255 (it is 143).
  localparam logic [6:0] OUTPUT_COUNT = 7'((LATENCY - 1) % 128);

  // LANE CLOCK
  // The gate stays open for one cycle after run falls, so that the count and the frame
  // state are cleared before the clock stops and the next run starts from sample 0.
  logic run_delayed;
  logic lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed <= 1'b0;
    end else begin
      run_delayed <= run;
    end
  end

  korhogo_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (run | run_delayed),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
  );

  // SAMPLE COUNT AND FRAME TAGS
  logic [6:0]        sample_count;
  logic              frame_present;     // frame now entering
  logic              frame_valid;
  korhogo_pkg::tag_t frame_tag;
  logic              held_present;      // frame before it
  logic              held_valid;
  korhogo_pkg::tag_t held_tag;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      frame_present <= 1'b0;
      frame_valid <= 1'b0;
      frame_tag <= '0;
      held_present <= 1'b0;
      held_valid <= 1'b0;
      held_tag <= '0;
      out_first <= 1'b0;
      out_valid <= 1'b0;
      out_tag <= '0;
    end else if (!run) begin
      sample_count <= '0;
      frame_present <= 1'b0;
      frame_valid <= 1'b0;
      frame_tag <= '0;
      held_present <= 1'b0;
      held_valid <= 1'b0;
      held_tag <= '0;
      out_first <= 1'b0;
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      sample_count <= sample_count + 7'd1;
      if (in_first) begin
        frame_present <= 1'b1;
        frame_valid <= in_valid;
        frame_tag <= in_tag;
        held_present <= frame_present;
        held_valid <= frame_valid;
        held_tag <= frame_tag;
      end
      out_first <= held_present && sample_count == OUTPUT_COUNT;
      if (sample_count == OUTPUT_COUNT) begin
        out_valid <= held_valid;
        out_tag <= held_tag;
      end
    end
  end

  // in_first and the lane's own count mark the same sample.
  always_ff @(posedge clk) begin
    if (rst_n && run) begin
      assert (in_first == (sample_count == 7'd0));
    end
  end

  // INPUT REGISTER
  logic [31:0] input_word;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_word <= '0;
    end else begin
      input_word <= {{8{in_sample[7]}}, in_sample[7:0], {8{in_sample[15]}}, in_sample[15:8]};
    end
  end

  // STAGE PAIR 1
  logic [31:0] stage_1_out;
  logic [31:0] stage_2_out;
  logic [31:0] twiddle_128_out;
  logic [7:0]  delay_64_read_address;
  logic [31:0] delay_64_read_data;
  logic [7:0]  delay_64_write_address;
  logic [31:0] delay_64_write_data;
  logic [7:0]  delay_32_read_address;
  logic [31:0] delay_32_read_data;
  logic [7:0]  delay_32_write_address;
  logic [31:0] delay_32_write_data;

  korhogo_fft_stage_sram #(
      .SPAN_LOG2 (6),
      .ROTATE    (1'b0),
      .LAG       (LAG_STAGE_1)
  ) u_stage_1 (
      .clk           (lane_clk),
      .rst_n         (rst_n),
      .sample_count  (sample_count),
      .data_in       (input_word),
      .data_out      (stage_1_out),
      .read_address  (delay_64_read_address),
      .read_data     (delay_64_read_data),
      .write_address (delay_64_write_address),
      .write_data    (delay_64_write_data)
  );

  korhogo_sram_2p u_delay_64 (
      .clk           (lane_clk),
      .scan_mode     (scan_mode),
      .read_enable   (1'b1),
      .read_address  (delay_64_read_address),
      .read_data     (delay_64_read_data),
      .write_enable  (1'b1),
      .write_address (delay_64_write_address),
      .write_data    (delay_64_write_data)
  );

  korhogo_fft_stage_sram #(
      .SPAN_LOG2 (5),
      .ROTATE    (1'b1),
      .LAG       (LAG_STAGE_2)
  ) u_stage_2 (
      .clk           (lane_clk),
      .rst_n         (rst_n),
      .sample_count  (sample_count),
      .data_in       (stage_1_out),
      .data_out      (stage_2_out),
      .read_address  (delay_32_read_address),
      .read_data     (delay_32_read_data),
      .write_address (delay_32_write_address),
      .write_data    (delay_32_write_data)
  );

  korhogo_sram_2p u_delay_32 (
      .clk           (lane_clk),
      .scan_mode     (scan_mode),
      .read_enable   (1'b1),
      .read_address  (delay_32_read_address),
      .read_data     (delay_32_read_data),
      .write_enable  (1'b1),
      .write_address (delay_32_write_address),
      .write_data    (delay_32_write_data)
  );

  // Words here are sums and differences of four input components, from -512 to 510.
  korhogo_fft_twiddle #(
      .POINTS    (128),
      .DATA_BITS (10),
      .LAG       (LAG_TWIDDLE_128)
  ) u_twiddle_128 (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_count (sample_count),
      .data_in      (stage_2_out),
      .data_out     (twiddle_128_out)
  );

  // STAGE PAIR 2
  logic [31:0] stage_3_out;
  logic [31:0] stage_4_out;
  logic [31:0] twiddle_32_out;

  korhogo_fft_stage_flop #(
      .SPAN_LOG2 (4),
      .ROTATE    (1'b0),
      .LAG       (LAG_STAGE_3)
  ) u_stage_3 (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_count (sample_count),
      .data_in      (twiddle_128_out),
      .data_out     (stage_3_out)
  );

  korhogo_fft_stage_flop #(
      .SPAN_LOG2 (3),
      .ROTATE    (1'b1),
      .LAG       (LAG_STAGE_4)
  ) u_stage_4 (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_count (sample_count),
      .data_in      (stage_3_out),
      .data_out     (stage_4_out)
  );

  // Words here are sums of four rotated words of at most 725 in magnitude, so below 2,900.
  korhogo_fft_twiddle #(
      .POINTS    (32),
      .DATA_BITS (13),
      .LAG       (LAG_TWIDDLE_32)
  ) u_twiddle_32 (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_count (sample_count),
      .data_in      (stage_4_out),
      .data_out     (twiddle_32_out)
  );

  // STAGE PAIR 3 AND LAST STAGE
  logic [31:0] stage_5_out;
  logic [31:0] stage_6_out;
  logic [31:0] w8_out;
  logic [31:0] stage_7_out;

  korhogo_fft_stage_flop #(
      .SPAN_LOG2 (2),
      .ROTATE    (1'b0),
      .LAG       (LAG_STAGE_5)
  ) u_stage_5 (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_count (sample_count),
      .data_in      (twiddle_32_out),
      .data_out     (stage_5_out)
  );

  korhogo_fft_stage_flop #(
      .SPAN_LOG2 (1),
      .ROTATE    (1'b1),
      .LAG       (LAG_STAGE_6)
  ) u_stage_6 (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_count (sample_count),
      .data_in      (stage_5_out),
      .data_out     (stage_6_out)
  );

  korhogo_fft_w8 #(
      .LAG (LAG_W8)
  ) u_w8 (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_count (sample_count),
      .data_in      (stage_6_out),
      .data_out     (w8_out)
  );

  korhogo_fft_stage_flop #(
      .SPAN_LOG2 (0),
      .ROTATE    (1'b0),
      .LAG       (LAG_STAGE_7)
  ) u_stage_7 (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_count (sample_count),
      .data_in      (w8_out),
      .data_out     (stage_7_out)
  );

  // BIN POWER
  korhogo_fft_power u_bin_power (
      .clk     (lane_clk),
      .rst_n   (rst_n),
      .data_in (stage_7_out),
      .power   (out_power)
  );

endmodule

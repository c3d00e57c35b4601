// Frequency-locked loop: cross-product discriminator, PI filter and lock detector.
module korhogo_fll (
    input  logic                 clk,
    input  logic                 rst_n,
    input  korhogo_pkg::config_t core_config,
    input  logic                 run,
    input  logic [23:0]          base,
    input  logic [63:0]          adc_word,
    input  logic                 adc_word_valid,
    input  logic                 lo_ready,
    output logic [23:0]          fll_word,
    output logic                 locked
);

  // SAMPLES
  // Sample m - 1 of pair m. The last sample of an invalid word is kept as zero,
  // which leaves the pair across the cycle boundary out of the next error.
  logic signed [7:0] sample_i [4];
  logic signed [7:0] sample_q [4];
  logic signed [7:0] previous_i [4];
  logic signed [7:0] previous_q [4];
  logic        [15:0] last_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sample <= '0;
    end else begin
      last_sample <= adc_word_valid ? adc_word[63:48] : 16'd0;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sample_i[m] = adc_word[16*m +: 8];
      sample_q[m] = adc_word[16*m+8 +: 8];
    end
    previous_i[0] = last_sample[7:0];
    previous_q[0] = last_sample[15:8];
    for (int m = 1; m < 4; m++) begin
      previous_i[m] = sample_i[m-1];
      previous_q[m] = sample_q[m-1];
    end
  end

  // EDGE 2: PRODUCTS
  // A row counts only if the ADC input register took it after the edge that
  // raised run. Gating the valid bit here, with run one edge late, keeps every
  // row of the settle time out of the lock count, the integrator and the
  // proportional term without a stage more.
  logic signed [15:0] product_iq [4];
  logic signed [15:0] product_qi [4];
  logic               product_valid;
  logic               run_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        product_iq[m] <= '0;
        product_qi[m] <= '0;
      end
      product_valid <= 1'b0;
      run_delayed   <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        product_iq[m] <= previous_i[m] * sample_q[m];
        product_qi[m] <= previous_q[m] * sample_i[m];
      end
      product_valid <= adc_word_valid && run_delayed;
      run_delayed   <= run;
    end
  end

  // EDGE 3: ERROR
  // An invalid word gives an error of zero, so its LO word carries no
  // proportional term and the integrator and lock count skip it by the valid bit.
  logic signed [18:0] error_sum;
  logic signed [18:0] error;
  logic               error_valid;

  // The eight terms are summed in a carry-save tree: each 3:2 compressor turns
  // three words into a sum word and a carry word without carry propagation,
  // and one adder ends the tree. A difference adds the inverted product and
  // one, so the four ones enter as the constant 4. Every word is taken modulo
  // 2^19, where the sum of the four differences always fits.
  function automatic logic [37:0] compress(logic [18:0] a, logic [18:0] b, logic [18:0] c);
    logic [18:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  logic [18:0] term [9];
  logic [18:0] level_1 [6];
  logic [18:0] level_2 [4];
  logic [18:0] level_3 [3];
  logic [18:0] level_4 [2];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      term[m]     = 19'(product_iq[m]);
      term[4 + m] = ~19'(product_qi[m]);
    end
    term[8] = 19'd4;
    {level_1[1], level_1[0]} = compress(term[0], term[1], term[2]);
    {level_1[3], level_1[2]} = compress(term[3], term[4], term[5]);
    {level_1[5], level_1[4]} = compress(term[6], term[7], term[8]);
    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    level_3[2]               = level_2[3];
    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    error_sum = $signed(level_4[0] + level_4[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error       <= '0;
      error_valid <= 1'b0;
    end else begin
      error       <= product_valid ? error_sum : '0;
      error_valid <= product_valid;
    end
  end

  // EDGE 4: GAIN PRODUCTS
  logic signed [26:0] kp_product;
  logic signed [26:0] ki_product;
  logic signed [18:0] proportional;
  logic signed [14:0] integral_step;
  logic               step_valid;

  assign kp_product = $signed({1'b0, core_config.kp}) * error;
  assign ki_product = $signed({1'b0, core_config.ki}) * error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional  <= '0;
      integral_step <= '0;
      step_valid    <= 1'b0;
    end else begin
      proportional  <= kp_product[26:8];
      integral_step <= ki_product[26:12];
      step_valid    <= error_valid;
    end
  end

  // INTEGRATOR LIMITS
  logic signed [24:0] low_bound;
  logic signed [24:0] high_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_bound  <= '0;
      high_bound <= '0;
    end else begin
      low_bound  <= $signed({1'b0, core_config.win_lo}) - $signed({1'b0, base});
      high_bound <= $signed({1'b0, core_config.win_hi}) - $signed({1'b0, base});
    end
  end

  // EDGE 5: INTEGRATOR AND ALIGNED PROPORTIONAL TERM
  logic signed [24:0] integrator;
  logic signed [18:0] aligned_proportional;
  logic signed [25:0] integrator_sum;
  logic signed [25:0] integrator_over;
  logic signed [25:0] integrator_under;
  logic               saturated_high;
  logic               saturated_low;
  logic               integrator_hold;

  assign integrator_sum   = 26'(integrator) + 26'(integral_step);
  assign integrator_over  = 26'(high_bound) - 26'(integrator) - 26'(integral_step);
  assign integrator_under = 26'(integrator) + 26'(integral_step) - 26'(low_bound);

  // Anti-windup: no step while the word at the port is not taken, or is held at
  // the window edge that the step pushes towards.
  assign integrator_hold = !lo_ready
                        || (saturated_high && !integral_step[14])
                        || (saturated_low && integral_step[14]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator           <= '0;
      aligned_proportional <= '0;
    end else begin
      aligned_proportional <= proportional;
      if (!run) begin
        integrator <= '0;
      end else if (step_valid && !integrator_hold) begin
        if (integrator_over[25]) begin
          integrator <= high_bound;
        end else if (integrator_under[25]) begin
          integrator <= low_bound;
        end else begin
          integrator <= integrator_sum[24:0];
        end
      end
    end
  end

  // EDGE 6: LO WORD SUM
  logic signed [25:0] word_sum;
  logic               word_above;
  logic               word_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= '0;
    end else begin
      word_sum <= $signed({2'b00, base}) + 26'(aligned_proportional) + 26'(integrator);
    end
  end

  // SATURATION, REGISTERED AT EDGE 7 BY THE LO OUTPUT REGISTER
  assign word_above = word_sum > $signed({2'b00, core_config.win_hi});
  assign word_below = word_sum < $signed({2'b00, core_config.win_lo});
  assign fll_word   = word_above ? core_config.win_hi
                    : word_below ? core_config.win_lo
                    : word_sum[23:0];

  // Copy of the saturation of the word that the LO output register takes at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_high <= 1'b0;
      saturated_low  <= 1'b0;
    end else begin
      saturated_high <= word_above;
      saturated_low  <= word_below;
    end
  end

  // LOCK DETECTOR
  logic       error_small;
  logic       small_valid;
  logic [7:0] small_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_small <= 1'b0;
      small_valid <= 1'b0;
    end else begin
      if (error[18]) begin
        error_small <= error > -$signed({3'b000, core_config.lock_threshold});
      end else begin
        error_small <= error < $signed({3'b000, core_config.lock_threshold});
      end
      small_valid <= error_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_count <= '0;
      locked   <= 1'b0;
    end else begin
      if (!run) begin
        small_count <= '0;
      end else if (small_valid) begin
        if (!error_small) begin
          small_count <= '0;
        end else if (small_count != 8'd255) begin
          small_count <= small_count + 8'd1;
        end
      end
      locked <= run && (small_count >= core_config.lock_count);
    end
  end

endmodule

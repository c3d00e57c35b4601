// Bin mask, peak search and threshold decision over the final sums of a dwell.
module korhogo_peak (
    input  logic                 clk,
    input  logic                 rst_n,
    input  korhogo_pkg::config_t core_config,
    input  logic [23:0]          step_word,
    input  logic                 final_valid,
    input  logic                 final_first,
    input  logic [6:0]           final_bin,
    input  logic [31:0]          final_value,
    output logic                 peak_done,
    output korhogo_pkg::peak_t   peak_result
);

  // WINDOW LIMITS RELATIVE TO THE STEP WORD
  logic signed [24:0] low_offset;
  logic signed [24:0] high_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_offset  <= '0;
      high_offset <= '0;
    end else begin
      low_offset  <= $signed({1'b0, core_config.win_lo}) - $signed({1'b0, step_word});
      high_offset <= $signed({1'b0, core_config.win_hi}) - $signed({1'b0, step_word});
    end
  end

  // BIN OFFSET PRODUCTS
  // ks * BIN_WORD is split on the bin's three signed top bits and four low bits.
  logic        [19:0] product_low;
  logic signed [18:0] product_high;
  logic               stage1_valid;
  logic               stage1_first;
  logic        [6:0]  stage1_bin;
  logic        [31:0] stage1_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_bin   <= '0;
      stage1_value <= '0;
    end else begin
      product_low  <= final_bin[3:0] * core_config.bin_word;
      product_high <= 19'($signed(final_bin[6:4]) * $signed({1'b0, core_config.bin_word}));
      stage1_valid <= final_valid;
      stage1_first <= final_valid && final_first;
      stage1_bin   <= final_bin;
      stage1_value <= final_value;
    end
  end

  // MASK
  // The products give bin 64 the side -64. Its +64 side has a window test of
  // its own, which depends only on the configuration and the step word.
  logic signed [25:0] edge_offset;      // +64 * BIN_WORD
  logic               edge_in_window;
  logic               stage1_edge;      // bin 64 in stage 1
  logic        [31:0] edge_value;
  logic               edge_upper_compared;
  logic               edge_lower_compared;
  logic        [31:0] neighbour_value;  // bin 65
  logic               edge_upper;       // bin 64 takes +64
  logic               edge_compared;
  logic               edge_slot;        // bin 64 enters the search
  logic signed [25:0] bin_offset;
  logic signed [25:0] above_low;
  logic signed [25:0] below_high;
  logic               in_window;
  logic               dc_allowed;
  logic               stage2_last;
  logic               stage2_compared;
  logic        [6:0]  stage2_bin;
  logic        [31:0] stage2_value;

  assign edge_offset     = $signed({4'd0, core_config.bin_word, 6'd0});
  assign edge_in_window  = (edge_offset >= 26'(low_offset)) && (edge_offset <= 26'(high_offset));
  assign stage1_edge     = stage1_bin == 7'd64;

  assign bin_offset = 26'(product_high) * 26'sd16 + $signed({6'd0, product_low});
  assign above_low  = bin_offset - 26'(low_offset);
  assign below_high = 26'(high_offset) - bin_offset;
  assign in_window  = !above_low[25] && !below_high[25];
  assign dc_allowed = !core_config.dc_exclude || (stage1_bin != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_last     <= 1'b0;
      stage2_compared <= 1'b0;
      stage2_bin      <= '0;
      stage2_value    <= '0;
    end else begin
      stage2_last <= edge_slot;
      if (edge_slot) begin
        stage2_compared <= edge_compared;
        stage2_bin      <= 7'd64;
        stage2_value    <= edge_value;
      end else begin
        stage2_compared <= stage1_valid && in_window && dc_allowed && !stage1_edge;
        stage2_bin      <= stage1_bin;
        stage2_value    <= stage1_value;
      end
    end
  end

  // BIN 64
  // Bin 64 passes at position 1, before both neighbours (bin 65 at position
  // 65, bin 63 at 126). Its value and the masks of both sides are held, and it
  // enters the search in a slot of its own after the last bin, with the mask
  // of the side of its larger neighbour.
  assign edge_compared = edge_upper ? edge_upper_compared : edge_lower_compared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_value          <= '0;
      edge_upper_compared <= 1'b0;
      edge_lower_compared <= 1'b0;
      neighbour_value     <= '0;
      edge_upper          <= 1'b0;
      edge_slot           <= 1'b0;
    end else begin
      if (stage1_valid && stage1_edge) begin
        edge_value          <= stage1_value;
        edge_upper_compared <= edge_in_window && dc_allowed;
        edge_lower_compared <= in_window && dc_allowed;
      end
      if (stage1_valid && (stage1_bin == 7'd65)) begin
        neighbour_value <= stage1_value;
      end
      if (stage1_valid && (stage1_bin == 7'd63)) begin
        edge_upper <= stage1_value >= neighbour_value;
      end
      edge_slot <= stage1_valid && !final_valid;
    end
  end

  // MAXIMUM, COUNT AND SUM
  // The sums clear as the first word enters the mask stage, which keeps the
  // restart out of the compare and add below.
  logic [31:0] peak_value;
  logic [6:0]  peak_bin;
  logic [7:0]  compared_count;
  logic [38:0] compared_sum;
  logic        better;
  logic        search_done;

  // Bins arrive in bit-reversed order, so a tie goes to the lower bin number.
  assign better = stage2_compared
               && ((compared_count == 8'd0)
                || (stage2_value > peak_value)
                || ((stage2_value == peak_value) && (stage2_bin < peak_bin)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value     <= '0;
      peak_bin       <= '0;
      compared_count <= '0;
      compared_sum   <= '0;
      search_done    <= 1'b0;
    end else begin
      if (stage1_first) begin
        peak_value     <= '0;
        peak_bin       <= '0;
        compared_count <= '0;
        compared_sum   <= '0;
      end else if (stage2_compared) begin
        compared_count <= compared_count + 8'd1;
        compared_sum   <= compared_sum + {7'd0, stage2_value};
        if (better) begin
          peak_value <= stage2_value;
          peak_bin   <= stage2_bin;
        end
      end
      search_done <= stage2_last;
    end
  end

  // THRESHOLD PRODUCTS
  // (n * 16) * max and K * sum by shift and add, one bit of max and of sum a
  // step, so each adder is only 13 bits wide. The product bits below bit 39 leave
  // the adders lowest first and are compared serially, and the top 12 bits are
  // compared at the end. With n = 0 both products are 0, so the strict compare
  // also covers the n > 0 condition.
  logic [11:0] left_high;
  logic [38:0] left_multiplier;
  logic [11:0] right_high;
  logic [38:0] right_multiplier;
  logic [12:0] left_partial;
  logic [12:0] right_partial;
  logic [11:0] left_multiplicand;
  logic [5:0]  step;
  logic        multiply_busy;
  logic        low_greater;
  logic        decide;

  assign left_multiplicand = {compared_count, 4'd0};
  assign left_partial      = {1'b0, left_high} + (left_multiplier[0] ? {1'b0, left_multiplicand} : 13'd0);
  assign right_partial     = {1'b0, right_high} + (right_multiplier[0] ? {1'b0, core_config.threshold} : 13'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_high        <= '0;
      left_multiplier  <= '0;
      right_high       <= '0;
      right_multiplier <= '0;
      step             <= '0;
      multiply_busy    <= 1'b0;
      low_greater      <= 1'b0;
      decide           <= 1'b0;
    end else begin
      decide <= multiply_busy && (step == 6'd38);
      if (search_done) begin
        left_high        <= '0;
        left_multiplier  <= {7'd0, peak_value};
        right_high       <= '0;
        right_multiplier <= compared_sum;
        step             <= '0;
        multiply_busy    <= 1'b1;
        low_greater      <= 1'b0;
      end else if (multiply_busy) begin
        left_high        <= left_partial[12:1];
        left_multiplier  <= left_multiplier >> 1;
        right_high       <= right_partial[12:1];
        right_multiplier <= right_multiplier >> 1;
        low_greater      <= (left_partial[0] && !right_partial[0])
                         || ((left_partial[0] == right_partial[0]) && low_greater);
        step             <= step + 6'd1;
        multiply_busy    <= step != 6'd38;
      end
    end
  end

  // DECISION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_done   <= 1'b0;
      peak_result <= '0;
    end else begin
      peak_done <= decide;
      if (decide) begin
        peak_result.detect <= (left_high > right_high) || ((left_high == right_high) && low_greater);
        peak_result.upper  <= edge_upper;
        peak_result.bin    <= peak_bin;
        peak_result.count  <= compared_count;
        peak_result.value  <= peak_value;
        peak_result.sum    <= compared_sum;
      end
    end
  end

endmodule

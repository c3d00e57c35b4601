// Self-test of the reference model against floating-point arithmetic.
module korhogo_model_test;
  import korhogo_model::*;

  int failures = 0;

  // FLOATING-POINT DFT
  function automatic void float_dft(input segment_t in_i, input segment_t in_q,
                                    output real out_i [128], output real out_q [128]);
    real angle;
    for (int k = 0; k < 128; k++) begin
      out_i[k] = 0.0;
      out_q[k] = 0.0;
      for (int n = 0; n < 128; n++) begin
        angle = -2.0 * PI * n * k / 128.0;
        out_i[k] += in_i[n] * $cos(angle) - in_q[n] * $sin(angle);
        out_q[k] += in_i[n] * $sin(angle) + in_q[n] * $cos(angle);
      end
    end
  endfunction

  function automatic int random_sample();
    return $urandom_range(255) - 128;
  endfunction

  initial begin
    segment_t in_i, in_q, out_i, out_q;
    real ref_i [128];
    real ref_q [128];
    real error, worst, energy_in, energy_out;
    int frequency, amplitude;
    int overflows;

    // twiddle table corners
    if (twiddle_cos(0, 128) != 16384 || twiddle_sin(0, 128) != 0) begin
      $display("FAIL W^0 is (%0d, %0d)", twiddle_cos(0, 128), twiddle_sin(0, 128));
      failures++;
    end
    if (twiddle_cos(32, 128) != 0 || twiddle_sin(32, 128) != -16384) begin
      $display("FAIL W128^32 is (%0d, %0d)", twiddle_cos(32, 128), twiddle_sin(32, 128));
      failures++;
    end
    if (twiddle_cos(16, 128) != 11585 || twiddle_sin(16, 128) != -11585) begin
      $display("FAIL W128^16 is (%0d, %0d)", twiddle_cos(16, 128), twiddle_sin(16, 128));
      failures++;
    end
    if (bitrev7(1) != 64 || bitrev7(6) != 48 || bitrev7(127) != 127) begin
      $display("FAIL bitrev7");
      failures++;
    end

    // random segments against the DFT
    worst = 0.0;
    for (int trial = 0; trial < 200; trial++) begin
      for (int n = 0; n < 128; n++) begin
        in_i[n] = random_sample();
        in_q[n] = random_sample();
      end
      fft128(in_i, in_q, out_i, out_q, overflows);
      overflow_count += overflows;
      float_dft(in_i, in_q, ref_i, ref_q);
      energy_in  = 0.0;
      energy_out = 0.0;
      for (int k = 0; k < 128; k++) begin
        error = (out_i[k] - ref_i[k]) ** 2 + (out_q[k] - ref_q[k]) ** 2;
        if (error > worst)
          worst = error;
        energy_in  += in_i[k] * in_i[k] + in_q[k] * in_q[k];
        energy_out += real'(out_i[k]) * out_i[k] + real'(out_q[k]) * out_q[k];
      end
      // Parseval within rounding
      if (energy_out / 128.0 > energy_in * 1.001 || energy_out / 128.0 < energy_in * 0.999) begin
        $display("FAIL Parseval trial %0d: %f against %f", trial, energy_out / 128.0, energy_in);
        failures++;
      end
    end
    $display("largest squared error against the DFT: %f", worst);
    if (worst > 150.0) begin
      $display("FAIL rounding error too large");
      failures++;
    end

    // full-scale tones in every bin
    for (frequency = 0; frequency < 128; frequency++) begin
      amplitude = 127;
      for (int n = 0; n < 128; n++) begin
        in_i[n] = round_away(amplitude * $cos(2.0 * PI * frequency * n / 128.0));
        in_q[n] = round_away(amplitude * $sin(2.0 * PI * frequency * n / 128.0));
      end
      fft128(in_i, in_q, out_i, out_q, overflows);
      overflow_count += overflows;
      for (int k = 0; k < 128; k++) begin
        if (k == frequency && (out_i[k] * out_i[k] + out_q[k] * out_q[k]) < 250000000) begin
          $display("FAIL tone %0d peak (%0d, %0d)", frequency, out_i[k], out_q[k]);
          failures++;
        end
        if (k != frequency && (out_i[k] * out_i[k] + out_q[k] * out_q[k]) > 40000) begin
          $display("FAIL tone %0d leaks into bin %0d (%0d, %0d)", frequency, k, out_i[k], out_q[k]);
          failures++;
        end
      end
    end

    // largest inputs
    for (int n = 0; n < 128; n++) begin
      in_i[n] = -128;
      in_q[n] = -128;
    end
    fft128(in_i, in_q, out_i, out_q, overflows);
      overflow_count += overflows;
    if (out_i[0] != -16384 || out_q[0] != -16384) begin
      $display("FAIL DC of -128 is (%0d, %0d)", out_i[0], out_q[0]);
      failures++;
    end
    if (bin_power(-16384, -16384) != 67108864) begin
      $display("FAIL bin power");
      failures++;
    end
    if (overflow_count != 0) begin
      $display("FAIL %0d words left 16 bits", overflow_count);
      failures++;
    end

    // peak decision
    begin
      spectrum_t total;
      peak_t peak;
      for (int k = 0; k < 128; k++)
        total[k] = 100;
      total[5]  = 1000;
      total[9]  = 1000;
      total[0]  = 5000;
      peak = peak_decision(total, 1'b1, 1000, 2000, 1000, 4, 16 * 9);
      // window keeps bins 0..64 at the low edge, DC excluded; bins 63 and 65 are equal,
      // so bin 64 takes +64
      if (peak.count != 64 || peak.bin != 5 || peak.value != 1000 || peak.sum != 62 * 100 + 2000 || !peak.upper) begin
        $display("FAIL peak count %0d bin %0d value %0d sum %0d upper %0d", peak.count, peak.bin, peak.value,
                 peak.sum, peak.upper);
        failures++;
      end
      // 1000 * 64 * 16 = 1024000 against 144 * 8200 = 1180800
      if (peak.detect) begin
        $display("FAIL detection below threshold");
        failures++;
      end
      peak = peak_decision(total, 1'b0, 0, 100000, 50000, 4, 16 * 9);
      if (peak.count != 128 || peak.bin != 0 || !peak.detect) begin
        $display("FAIL peak with DC: count %0d bin %0d detect %0d", peak.count, peak.bin, peak.detect);
        failures++;
      end
      if (pullin_base(1000, 64, 4, 900, 2000) != 900 || pullin_base(1000, 63, 4, 900, 2000) != 1252) begin
        $display("FAIL pull-in base");
        failures++;
      end
    end

    // bin 64 takes the side of its larger neighbour
    begin
      spectrum_t total;
      peak_t peak;
      for (int k = 0; k < 128; k++)
        total[k] = 100;
      total[64] = 900;

      if (signed_bin(64) != -64 || signed_bin(64, 1'b1) != 64 || signed_bin(63, 1'b1) != 63 ||
          signed_bin(65, 1'b1) != -63 || signed_bin(0, 1'b1) != 0) begin
        $display("FAIL signed bins");
        failures++;
      end

      // bin 63 above bin 65: +64, compared at the lower window edge, where -64 is outside
      total[63] = 300;
      total[65] = 200;
      peak = peak_decision(total, 1'b0, 1000, 2000, 1000, 4, 16 * 9);
      if (!peak.upper || peak.bin != 64 || peak.count != 65 || peak.value != 900 ||
          peak.sum != 62 * 100 + 300 + 900 + 100) begin
        $display("FAIL bin 64 upper side: upper %0d bin %0d count %0d value %0d sum %0d", peak.upper,
                 peak.bin, peak.count, peak.value, peak.sum);
        failures++;
      end
      // at the upper window edge its +64 side is outside
      peak = peak_decision(total, 1'b0, 1000, 2000, 2000, 4, 16 * 9);
      if (!peak.upper || peak.bin == 64 || peak.count != 64) begin
        $display("FAIL bin 64 upper side at the upper edge: upper %0d bin %0d count %0d", peak.upper, peak.bin,
                 peak.count);
        failures++;
      end

      // bin 65 above bin 63: -64, compared at the upper window edge only
      total[63] = 200;
      total[65] = 300;
      peak = peak_decision(total, 1'b0, 1000, 2000, 2000, 4, 16 * 9);
      if (peak.upper || peak.bin != 64 || peak.count != 65) begin
        $display("FAIL bin 64 lower side: upper %0d bin %0d count %0d", peak.upper, peak.bin, peak.count);
        failures++;
      end
      peak = peak_decision(total, 1'b0, 1000, 2000, 1000, 4, 16 * 9);
      if (peak.upper || peak.bin == 64 || peak.count != 64) begin
        $display("FAIL bin 64 lower side at the lower edge: upper %0d bin %0d count %0d", peak.upper, peak.bin,
                 peak.count);
        failures++;
      end

      // equal neighbours give +64
      total[65] = 200;
      peak = peak_decision(total, 1'b0, 1000, 2000, 1000, 4, 16 * 9);
      if (!peak.upper || peak.bin != 64) begin
        $display("FAIL bin 64 with equal neighbours: upper %0d bin %0d", peak.upper, peak.bin);
        failures++;
      end

      // among equal values the lowest bin number wins, bin 64 included
      total[100] = 900;
      peak = peak_decision(total, 1'b0, 0, 100000, 50000, 4, 16 * 9);
      if (peak.bin != 64) begin
        $display("FAIL tie of bins 64 and 100 gives bin %0d", peak.bin);
        failures++;
      end
      total[10] = 900;
      peak = peak_decision(total, 1'b0, 0, 100000, 50000, 4, 16 * 9);
      if (peak.bin != 10) begin
        $display("FAIL tie of bins 10, 64 and 100 gives bin %0d", peak.bin);
        failures++;
      end

      // a tone met at the upper band edge: step 0x214000, BIN_WORD 0x400, window 0x200000 to 0x232000
      if (pullin_base(24'h21_4000, 64, 24'h400, 24'h20_0000, 24'h23_2000, 1'b1) != 24'h22_4000 ||
          pullin_base(24'h21_4000, 64, 24'h400, 24'h20_0000, 24'h23_2000) != 24'h20_4000) begin
        $display("FAIL pull-in base of bin 64");
        failures++;
      end
      if (pullin_base(24'h22_4000, 64, 24'h400, 24'h20_0000, 24'h23_2000, 1'b1) != 24'h23_2000 ||
          pullin_base(24'h21_4000, 100, 24'h400, 24'h20_0000, 24'h23_2000, 1'b1) != 24'h20_D000) begin
        $display("FAIL pull-in base limits or side of other bins");
        failures++;
      end
    end

    // FLL discriminator sign
    begin
      logic [63:0] word, previous;
      int error;
      for (int m = 0; m < 4; m++) begin
        previous[16 * m +: 8]     = 8'(round_away(100.0 * $cos(0.1 * (m - 4))));
        previous[16 * m + 8 +: 8] = 8'(round_away(100.0 * $sin(0.1 * (m - 4))));
        word[16 * m +: 8]         = 8'(round_away(100.0 * $cos(0.1 * m)));
        word[16 * m + 8 +: 8]     = 8'(round_away(100.0 * $sin(0.1 * m)));
      end
      error = fll_error(word, previous, 1'b1);
      if (error <= 0) begin
        $display("FAIL positive beat gives error %0d", error);
        failures++;
      end
      if (fll_error(word, previous, 1'b0) >= error) begin
        $display("FAIL invalid previous word still counted");
        failures++;
      end
    end

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", failures);
    $finish;
  end
endmodule

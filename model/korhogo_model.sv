// Bit-exact reference model of the acquisition arithmetic and the sweep decisions.
package korhogo_model;

  typedef int          segment_t  [128];
  typedef longint      spectrum_t [128];
  typedef logic [63:0] record_t   [256];

  typedef struct {
    bit     detect;
    bit     upper;          // bin 64 is taken as +64
    int     bin;
    int     count;
    longint value;
    longint sum;
  } peak_t;

  localparam real    PI             = 3.14159265358979323846;
  localparam longint SATURATION     = 64'h0000_0000_FFFF_FFFF;
  localparam int     W8_CONSTANT    = 11585;
  localparam int     WORD_MAX       = 32767;
  localparam int     WORD_MIN       = -32768;

  // Incremented whenever an FFT word leaves the 16-bit range, which the arithmetic must never do.
  int overflow_count = 0;

  // TWIDDLES
  function automatic int round_away(real value);
    /*verilator no_inline_task*/
    if (value >= 0.0)
      return $rtoi($floor(value + 0.5));
    return -$rtoi($floor(-value + 0.5));
  endfunction

  function automatic int twiddle_cos(int exponent, int points);
    /*verilator no_inline_task*/
    return round_away(16384.0 * $cos(2.0 * PI * exponent / points));
  endfunction

  function automatic int twiddle_sin(int exponent, int points);
    /*verilator no_inline_task*/
    return round_away(-16384.0 * $sin(2.0 * PI * exponent / points));
  endfunction

  function automatic int bitrev7(int value);
    /*verilator no_inline_task*/
    int result = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++)
      if (value[bit_index])
        result |= 1 << (6 - bit_index);
    return result;
  endfunction

  function automatic int out_of_range(int value);
    /*verilator no_inline_task*/
    return (value > WORD_MAX || value < WORD_MIN) ? 1 : 0;
  endfunction

  function automatic int round_shift(longint product);
    /*verilator no_inline_task*/
    longint shifted = (product + 64'sd8192) >>> 14;
    return int'(shifted);
  endfunction

  // GENERAL TWIDDLE MULTIPLY
  function automatic void twiddle_multiply(inout int re, inout int im, input int exponent, input int points);
    /*verilator no_inline_task*/
    longint a = longint'(re);
    longint b = longint'(im);
    longint c = longint'(twiddle_cos(exponent, points));
    longint s = longint'(twiddle_sin(exponent, points));
    re = round_shift(a * c - b * s);
    im = round_shift(a * s + b * c);
  endfunction

  // PAIR 3 TWIDDLES
  function automatic void w8_multiply(inout int re, inout int im, input int exponent);
    /*verilator no_inline_task*/
    longint a = longint'(re);
    longint b = longint'(im);
    case (exponent)
      0: ;
      1: begin
        re = round_shift((a + b) * W8_CONSTANT);
        im = round_shift((b - a) * W8_CONSTANT);
      end
      2: begin
        re = int'(b);
        im = int'(-a);
      end
      default: begin
        re = round_shift((b - a) * W8_CONSTANT);
        im = round_shift((-a - b) * W8_CONSTANT);
      end
    endcase
  endfunction

  // 128-POINT LANE FFT
  // Returns the bins in natural order. The lane emits position p with bin bitrev7(p).
  function automatic void fft128(input segment_t in_i, input segment_t in_q,
                                 output segment_t out_i, output segment_t out_q, output int overflows);
    /*verilator no_inline_task*/
    int vi [128];
    int vq [128];
    int ui, uq, wi, wq, swap;
    int size, half, quarter, offset, index;
    overflows = 0;

    for (int p = 0; p < 128; p++) begin
      vi[p] = in_i[p];
      vq[p] = in_q[p];
    end

    for (int level = 0; level < 3; level++) begin
      size    = 128 >> (2 * level);
      half    = size / 2;
      quarter = size / 4;
      for (int base = 0; base < 128; base += size) begin

        // span size/2
        for (int n = 0; n < half; n++) begin
          ui = vi[base + n];
          uq = vq[base + n];
          wi = vi[base + n + half];
          wq = vq[base + n + half];
          vi[base + n] = ui + wi;
          vq[base + n] = uq + wq;
          vi[base + n + half] = ui - wi;
          vq[base + n + half] = uq - wq;
          overflows += out_of_range(vi[base + n]);
          overflows += out_of_range(vq[base + n]);
          overflows += out_of_range(vi[base + n + half]);
          overflows += out_of_range(vq[base + n + half]);
        end

        // span size/4, -j on the k1 = 1 half
        for (int k1 = 0; k1 < 2; k1++) begin
          offset = base + k1 * half;
          for (int n = 0; n < quarter; n++) begin
            ui = vi[offset + n];
            uq = vq[offset + n];
            wi = vi[offset + n + quarter];
            wq = vq[offset + n + quarter];
            if (k1 == 1) begin
              swap = wi;
              wi = wq;
              wq = -swap;
            end
            vi[offset + n] = ui + wi;
            vq[offset + n] = uq + wq;
            vi[offset + n + quarter] = ui - wi;
            vq[offset + n + quarter] = uq - wq;
            overflows += out_of_range(vi[offset + n]);
            overflows += out_of_range(vq[offset + n]);
            overflows += out_of_range(vi[offset + n + quarter]);
            overflows += out_of_range(vq[offset + n + quarter]);
          end
        end

        // twiddles W^(n3 * (k1 + 2 k2))
        for (int k1 = 0; k1 < 2; k1++)
          for (int k2 = 0; k2 < 2; k2++)
            for (int n3 = 0; n3 < quarter; n3++) begin
              index = base + k1 * half + k2 * quarter + n3;
              if (level < 2)
                twiddle_multiply(vi[index], vq[index], n3 * (k1 + 2 * k2), size);
              else
                w8_multiply(vi[index], vq[index], n3 * (k1 + 2 * k2));
              overflows += out_of_range(vi[index]);
              overflows += out_of_range(vq[index]);
            end
      end
    end

    // stage 7
    for (int p = 0; p < 128; p += 2) begin
      ui = vi[p];
      uq = vq[p];
      wi = vi[p + 1];
      wq = vq[p + 1];
      vi[p] = ui + wi;
      vq[p] = uq + wq;
      vi[p + 1] = ui - wi;
      vq[p + 1] = uq - wq;
      overflows += out_of_range(vi[p]);
      overflows += out_of_range(vq[p]);
      overflows += out_of_range(vi[p + 1]);
      overflows += out_of_range(vq[p + 1]);
    end

    for (int p = 0; p < 128; p++) begin
      out_i[bitrev7(p)] = vi[p];
      out_q[bitrev7(p)] = vq[p];
    end
  endfunction

  // BIN POWER
  function automatic longint bin_power(int re, int im);
    /*verilator no_inline_task*/
    longint square = longint'(re) * longint'(re) + longint'(im) * longint'(im);
    return square >> 3;
  endfunction

  // SAMPLES OF AN ADC WORD
  function automatic int sample_i(logic [63:0] word, int index);
    /*verilator no_inline_task*/
    return int'($signed(word[16 * index +: 8]));
  endfunction

  function automatic int sample_q(logic [63:0] word, int index);
    /*verilator no_inline_task*/
    return int'($signed(word[16 * index + 8 +: 8]));
  endfunction

  // RECORD SPECTRUM
  // Sum of the eight segments' bin powers, before saturation.
  function automatic void record_spectrum(input record_t rows, output spectrum_t power);
    segment_t in_i, in_q, out_i, out_q;
    int sample;
    int overflows;
    for (int k = 0; k < 128; k++)
      power[k] = 0;
    for (int segment = 0; segment < 8; segment++) begin
      for (int n = 0; n < 128; n++) begin
        sample = segment * 128 + n;
        in_i[n] = sample_i(rows[sample / 4], sample % 4);
        in_q[n] = sample_q(rows[sample / 4], sample % 4);
      end
      fft128(in_i, in_q, out_i, out_q, overflows);
      overflow_count += overflows;
      for (int k = 0; k < 128; k++)
        power[k] += bin_power(out_i[k], out_q[k]);
    end
  endfunction

  // INTEGRATION
  // Every addend is positive, so saturating each pass equals saturating the total.
  function automatic void accumulate(inout spectrum_t total, input spectrum_t power);
    /*verilator no_inline_task*/
    for (int k = 0; k < 128; k++) begin
      total[k] += power[k];
      if (total[k] > SATURATION)
        total[k] = SATURATION;
    end
  endfunction

  function automatic void clear_spectrum(output spectrum_t total);
    /*verilator no_inline_task*/
    for (int k = 0; k < 128; k++)
      total[k] = 0;
  endfunction

  // PEAK DECISION
  // Bin 64 lies at both band edges, and upper gives its side.
  function automatic int signed_bin(int bin, bit upper = 1'b0);
    /*verilator no_inline_task*/
    if (bin == 64)
      return upper ? 64 : -64;
    return (bin < 64) ? bin : bin - 128;
  endfunction

  function automatic bit bin_compared(int bin, bit dc_exclude, longint win_lo, longint win_hi,
                                      longint step_word, longint bin_word, bit upper = 1'b0);
    /*verilator no_inline_task*/
    longint frequency = step_word + longint'(signed_bin(bin, upper)) * bin_word;
    if (dc_exclude && bin == 0)
      return 1'b0;
    return (frequency >= win_lo) && (frequency <= win_hi);
  endfunction

  function automatic peak_t peak_decision(spectrum_t total, bit dc_exclude, longint win_lo,
                                          longint win_hi, longint step_word, longint bin_word,
                                          longint threshold);
    /*verilator no_inline_task*/
    peak_t result;
    result.detect = 1'b0;
    result.upper  = total[63] >= total[65];
    result.bin    = 0;
    result.count  = 0;
    result.value  = 0;
    result.sum    = 0;
    for (int k = 0; k < 128; k++) begin
      if (bin_compared(k, dc_exclude, win_lo, win_hi, step_word, bin_word, result.upper)) begin
        if (result.count == 0 || total[k] > result.value) begin
          result.value = total[k];
          result.bin   = k;
        end
        result.count++;
        result.sum += total[k];
      end
    end
    result.detect = (result.count > 0) &&
                    (result.value * longint'(result.count) * 16 > threshold * result.sum);
    return result;
  endfunction

  // SEQUENCER DECISIONS
  function automatic bit sweep_done(longint step_word, longint step, longint win_hi);
    /*verilator no_inline_task*/
    return step_word + step > win_hi;
  endfunction

  function automatic longint pullin_base(longint step_word, int bin, longint bin_word,
                                         longint win_lo, longint win_hi, bit upper = 1'b0);
    /*verilator no_inline_task*/
    longint base = step_word + longint'(signed_bin(bin, upper)) * bin_word;
    if (base < win_lo)
      base = win_lo;
    if (base > win_hi)
      base = win_hi;
    return base;
  endfunction

  // FLL DISCRIMINATOR
  // A cycle whose word is not valid gives no error, which the caller must check first.
  function automatic int fll_error(logic [63:0] word, logic [63:0] previous, bit previous_valid);
    /*verilator no_inline_task*/
    int error = 0;
    int last_i, last_q;
    for (int m = 0; m < 4; m++) begin
      if (m == 0) begin
        last_i = sample_i(previous, 3);
        last_q = sample_q(previous, 3);
      end else begin
        last_i = sample_i(word, m - 1);
        last_q = sample_q(word, m - 1);
      end
      if (m > 0 || previous_valid)
        error += last_i * sample_q(word, m) - last_q * sample_i(word, m);
    end
    return error;
  endfunction

  // PI FILTER
  function automatic longint fll_proportional(int kp, int error);
    /*verilator no_inline_task*/
    return (longint'(kp) * longint'(error)) >>> 8;
  endfunction

  function automatic longint fll_increment(int ki, int error);
    /*verilator no_inline_task*/
    return (longint'(ki) * longint'(error)) >>> 12;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    /*verilator no_inline_task*/
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // One sample of the loop filter. The integrator holds when the word at the port was not
  // taken or was saturated in the direction of the error.
  class fll_filter;
    longint base;
    longint win_lo;
    longint win_hi;
    int     kp;
    int     ki;
    longint integrator;
    longint sum;            // base + p + i before saturation
    longint word;           // after saturation

    function new(longint base, longint win_lo, longint win_hi, int kp, int ki);
      this.base       = base;
      this.win_lo     = win_lo;
      this.win_hi     = win_hi;
      this.kp         = kp;
      this.ki         = ki;
      this.integrator = 0;
      this.sum        = base;
      this.word       = base;
    endfunction

    function void step(bit has_error, int error, bit taken, bit port_high, bit port_low);
      longint proportional = 0;
      bit hold;
      if (has_error) begin
        proportional = fll_proportional(kp, error);
        hold = !taken || (port_high && error > 0) || (port_low && error < 0);
        if (!hold)
          integrator = clamp(integrator + fll_increment(ki, error), win_lo - base, win_hi - base);
      end
      sum  = base + proportional + integrator;
      word = clamp(sum, win_lo, win_hi);
    endfunction
  endclass

endpackage

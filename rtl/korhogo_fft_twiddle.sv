// General twiddle multiplier with its coefficient ROM, unsigned products and rounded sums in two stages.
module korhogo_fft_twiddle #(
    parameter int POINTS    = 128,      // 128 or 32
    parameter int DATA_BITS = 16,       // significant bits of the input words
    parameter int LAG       = 1            // cycles from sample_count to the index of data_in
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  sample_count,
    input  logic [31:0] data_in,
    output logic [31:0] data_out
);

  localparam logic [6:0] NEXT_OFFSET = 7'((LAG - 1) % 128);

  // COEFFICIENT
  logic [6:0]         index_next;
  logic [31:0]        coefficient;
  logic               cosine_negative;
  logic [14:0]        cosine_magnitude;
  logic               sine_negative;
  logic [14:0]        sine_magnitude;

  assign index_next = sample_count - NEXT_OFFSET;

  if (POINTS == 128) begin : g_rom_128
    korhogo_fft_rom_128 u_rom (
        .address     (index_next),
        .coefficient (coefficient)
    );
  end else begin : g_rom_32
    korhogo_fft_rom_32 u_rom (
        .address     (index_next[4:0]),
        .coefficient (coefficient)
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_negative <= 1'b0;
      cosine_magnitude <= '0;
      sine_negative <= 1'b0;
      sine_magnitude <= '0;
    end else begin
      cosine_negative <= coefficient[31];
      cosine_magnitude <= coefficient[30:16];
      sine_negative <= coefficient[15];
      sine_magnitude <= coefficient[14:0];
    end
  end

  // PRODUCTS
  // Each word is multiplied by the high (bits 14:7) and low (bits 6:0) parts of both
  // magnitudes, so that one stage holds a DATA_BITS by 8 bit product. The sign bit of a
  // word weighs -2**(DATA_BITS-1), so its row enters inverted and the sums below make up the
  // difference. Every product is then unsigned, with no sign extension.
  localparam int HIGH_BITS = DATA_BITS + 8;
  localparam int LOW_BITS  = DATA_BITS + 7;

  function automatic logic [HIGH_BITS-1:0] product_high(
      input logic [DATA_BITS-1:0] operand,
      input logic [7:0]           magnitude
  );
    logic [7:0] sign_row;
    sign_row = ~(magnitude & {8{operand[DATA_BITS-1]}});
    return HIGH_BITS'(operand[DATA_BITS-2:0] * magnitude) + {sign_row, (DATA_BITS - 1)'(0)};
  endfunction

  function automatic logic [LOW_BITS-1:0] product_low(
      input logic [DATA_BITS-1:0] operand,
      input logic [6:0]           magnitude
  );
    logic [6:0] sign_row;
    sign_row = ~(magnitude & {7{operand[DATA_BITS-1]}});
    return LOW_BITS'(operand[DATA_BITS-2:0] * magnitude) + {sign_row, (DATA_BITS - 1)'(0)};
  endfunction

  logic [DATA_BITS-1:0] input_real;
  logic [DATA_BITS-1:0] input_imag;
  logic [HIGH_BITS-1:0] real_cosine_high;
  logic [LOW_BITS-1:0]  real_cosine_low;
  logic [HIGH_BITS-1:0] imag_sine_high;
  logic [LOW_BITS-1:0]  imag_sine_low;
  logic [HIGH_BITS-1:0] real_sine_high;
  logic [LOW_BITS-1:0]  real_sine_low;
  logic [HIGH_BITS-1:0] imag_cosine_high;
  logic [LOW_BITS-1:0]  imag_cosine_low;
  logic                 cosine_negative_delayed;
  logic                 sine_negative_delayed;

  assign input_real = data_in[16 +: DATA_BITS];
  assign input_imag = data_in[0 +: DATA_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_cosine_high <= '0;
      real_cosine_low <= '0;
      imag_sine_high <= '0;
      imag_sine_low <= '0;
      real_sine_high <= '0;
      real_sine_low <= '0;
      imag_cosine_high <= '0;
      imag_cosine_low <= '0;
      cosine_negative_delayed <= 1'b0;
      sine_negative_delayed <= 1'b0;
    end else begin
      real_cosine_high <= product_high(input_real, cosine_magnitude[14:7]);
      real_cosine_low <= product_low(input_real, cosine_magnitude[6:0]);
      imag_sine_high <= product_high(input_imag, sine_magnitude[14:7]);
      imag_sine_low <= product_low(input_imag, sine_magnitude[6:0]);
      real_sine_high <= product_high(input_real, sine_magnitude[14:7]);
      real_sine_low <= product_low(input_real, sine_magnitude[6:0]);
      imag_cosine_high <= product_high(input_imag, cosine_magnitude[14:7]);
      imag_cosine_low <= product_low(input_imag, cosine_magnitude[6:0]);
      cosine_negative_delayed <= cosine_negative;
      sine_negative_delayed <= sine_negative;
    end
  end

  // ROUNDED SUMS
  // With P = 128 P_high + P_low and K the weight of the two inverted sign rows, a word times
  // a magnitude is P - K. A negative coefficient takes ~P_high and ~P_low, which gives
  // -(P - K) after adding NEGATIVE_STEP = 129 + 2 K. Both terms of a sum carry -K, so BASE
  // holds -2 K and the rounding constant 8192. A rotated word fits DATA_BITS + 1 bits, so the
  // sums are taken modulo 2**SUM_BITS.
  localparam int SUM_BITS = DATA_BITS + 15;
  localparam longint SIGN_WEIGHT = (longint'(255) << (DATA_BITS + 6)) + (longint'(127) << (DATA_BITS - 1));
  localparam logic [SUM_BITS-1:0] BASE = SUM_BITS'(8192 - 2 * SIGN_WEIGHT);
  localparam logic [SUM_BITS-1:0] NEGATIVE_STEP = SUM_BITS'(129 + 2 * SIGN_WEIGHT);

  logic                real_cosine_negative;    // a * C
  logic                imag_sine_negative;      // -b * S
  logic                real_sine_negative;      // a * S
  logic                imag_cosine_negative;    // b * C
  logic [SUM_BITS-1:0] real_sum;
  logic [SUM_BITS-1:0] imag_sum;
  logic [SUM_BITS-1:0] real_rounded;
  logic [SUM_BITS-1:0] imag_rounded;

  assign real_cosine_negative = cosine_negative_delayed;
  assign imag_sine_negative   = !sine_negative_delayed;
  assign real_sine_negative   = sine_negative_delayed;
  assign imag_cosine_negative = cosine_negative_delayed;

  assign real_sum = ((SUM_BITS'(real_cosine_high) ^ {SUM_BITS{real_cosine_negative}}) << 7)
                  + (SUM_BITS'(real_cosine_low) ^ {SUM_BITS{real_cosine_negative}})
                  + ((SUM_BITS'(imag_sine_high) ^ {SUM_BITS{imag_sine_negative}}) << 7)
                  + (SUM_BITS'(imag_sine_low) ^ {SUM_BITS{imag_sine_negative}})
                  + (real_cosine_negative ? NEGATIVE_STEP : '0)
                  + (imag_sine_negative ? NEGATIVE_STEP : '0)
                  + BASE;
  assign imag_sum = ((SUM_BITS'(real_sine_high) ^ {SUM_BITS{real_sine_negative}}) << 7)
                  + (SUM_BITS'(real_sine_low) ^ {SUM_BITS{real_sine_negative}})
                  + ((SUM_BITS'(imag_cosine_high) ^ {SUM_BITS{imag_cosine_negative}}) << 7)
                  + (SUM_BITS'(imag_cosine_low) ^ {SUM_BITS{imag_cosine_negative}})
                  + (real_sine_negative ? NEGATIVE_STEP : '0)
                  + (imag_cosine_negative ? NEGATIVE_STEP : '0)
                  + BASE;

  assign real_rounded = SUM_BITS'($signed(real_sum) >>> 14);
  assign imag_rounded = SUM_BITS'($signed(imag_sum) >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= {real_rounded[15:0], imag_rounded[15:0]};
    end
  end

endmodule

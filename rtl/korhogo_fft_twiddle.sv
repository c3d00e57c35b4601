// General twiddle multiplier with its coefficient ROM, partial products and rounded sums in two stages.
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
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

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
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= coefficient[31:16];
      sine <= coefficient[15:0];
    end
  end

  // PRODUCTS
  // Each coefficient is split into a signed high byte and an unsigned low byte, so that every
  // product is DATA_BITS by 9 bits and fits one register stage. The words that reach this
  // multiplier fit DATA_BITS bits, and the bits above are copies of the sign.
  localparam int PRODUCT_BITS = DATA_BITS + 9;

  logic signed [DATA_BITS-1:0]    input_real;
  logic signed [DATA_BITS-1:0]    input_imag;
  logic signed [7:0]              cosine_high;
  logic signed [8:0]              cosine_low;
  logic signed [7:0]              sine_high;
  logic signed [8:0]              sine_low;
  logic signed [PRODUCT_BITS-1:0] real_cosine_high;
  logic signed [PRODUCT_BITS-1:0] real_cosine_low;
  logic signed [PRODUCT_BITS-1:0] imag_sine_high;
  logic signed [PRODUCT_BITS-1:0] imag_sine_low;
  logic signed [PRODUCT_BITS-1:0] real_sine_high;
  logic signed [PRODUCT_BITS-1:0] real_sine_low;
  logic signed [PRODUCT_BITS-1:0] imag_cosine_high;
  logic signed [PRODUCT_BITS-1:0] imag_cosine_low;

  assign input_real  = data_in[16 +: DATA_BITS];
  assign input_imag  = data_in[0 +: DATA_BITS];
  assign cosine_high = cosine[15:8];
  assign cosine_low  = {1'b0, cosine[7:0]};
  assign sine_high   = sine[15:8];
  assign sine_low    = {1'b0, sine[7:0]};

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
    end else begin
      real_cosine_high <= input_real * cosine_high;
      real_cosine_low <= input_real * cosine_low;
      imag_sine_high <= input_imag * sine_high;
      imag_sine_low <= input_imag * sine_low;
      real_sine_high <= input_real * sine_high;
      real_sine_low <= input_real * sine_low;
      imag_cosine_high <= input_imag * cosine_high;
      imag_cosine_low <= input_imag * cosine_low;
    end
  end

  // ROUNDED SUMS
  // Only bits 29:14 are kept, so the sums are taken modulo 2**30.
  logic signed [29:0] real_sum;
  logic signed [29:0] imag_sum;

  assign real_sum = ((real_cosine_high - imag_sine_high) <<< 8) + real_cosine_low - imag_sine_low + 30'sd8192;
  assign imag_sum = ((real_sine_high + imag_cosine_high) <<< 8) + real_sine_low + imag_cosine_low + 30'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= {real_sum[29:14], imag_sum[29:14]};
    end
  end

endmodule

// Constant W8 twiddle multiplier of the third stage pair.
module korhogo_fft_w8 #(
    parameter int LAG = 1               // cycles from sample_count to the index of data_in
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  sample_count,
    input  logic [31:0] data_in,
    output logic [31:0] data_out
);

  localparam logic [6:0] NEXT_OFFSET = 7'((LAG - 1) % 128);

  // EXPONENT
  // The exponent n3 * (k1 + 2 k2) is index bit 0 times (bit 2 + 2 * bit 1).
  logic [6:0] index_next;
  logic [1:0] exponent;

  assign index_next = sample_count - NEXT_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else begin
      exponent <= {index_next[1] & index_next[0], index_next[2] & index_next[0]};
    end
  end

  // OPERANDS
  // A word after stage 6 is below 11,600 in magnitude (64 samples of at most 181), so
  // a + b and b - a stay below 16,400 and fit 16 bits.
  logic signed [15:0] input_real;
  logic signed [15:0] input_imag;
  logic signed [15:0] sum;
  logic signed [15:0] difference;
  logic signed [15:0] negative_sum;
  logic signed [15:0] negative_real;
  logic signed [15:0] operand_real;     // a + b for W8^1, b - a for W8^3
  logic signed [15:0] operand_imag;     // b - a for W8^1, -a - b for W8^3
  logic [31:0]        passed;           // W8^0 as is, W8^2 as the exact -j
  logic               scaled;           // odd exponent

  assign input_real    = data_in[31:16];
  assign input_imag    = data_in[15:0];
  assign sum           = input_real + input_imag;
  assign difference    = input_imag - input_real;
  assign negative_sum  = -input_real - input_imag;
  assign negative_real = -input_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_real <= '0;
      operand_imag <= '0;
      passed <= '0;
      scaled <= 1'b0;
    end else begin
      operand_real <= exponent[1] ? difference : sum;
      operand_imag <= exponent[1] ? negative_sum : difference;
      passed <= exponent[1] ? {input_imag, negative_real} : data_in;
      scaled <= exponent[0];
    end
  end

  // CONSTANT PRODUCTS
  // 11585 is round(16384 / sqrt(2)). The operand is multiplied in offset binary (sign bit
  // inverted, so o + 32768), and OFFSET removes 32768 * 11585 and adds the rounding 8192.
  // Bits 29:14 are kept, so the sums are taken modulo 2**30.
  localparam logic [29:0] OFFSET = 30'(8192 - 32768 * 11585);

  logic [15:0] biased_real;
  logic [15:0] biased_imag;
  logic [29:0] real_product;
  logic [29:0] imag_product;

  assign biased_real  = {~operand_real[15], operand_real[14:0]};
  assign biased_imag  = {~operand_imag[15], operand_imag[14:0]};
  assign real_product = 30'(biased_real * 30'd11585) + OFFSET;
  assign imag_product = 30'(biased_imag * 30'd11585) + OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= scaled ? {real_product[29:14], imag_product[29:14]} : passed;
    end
  end

endmodule

// Bin power (I*I + Q*Q) >> 3, partial products and sum in two stages.
module korhogo_fft_power (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] data_in,
    output logic [26:0] power
);

  // PARTIAL PRODUCTS
  // Each square is split as x * x_high * 256 + x * x_low, with x_high the signed high byte and
  // x_low the unsigned low byte, so that every product fits one register stage.
  logic signed [15:0] input_real;
  logic signed [15:0] input_imag;
  logic signed [7:0]  real_high;
  logic signed [8:0]  real_low;
  logic signed [7:0]  imag_high;
  logic signed [8:0]  imag_low;
  logic signed [24:0] real_high_product;
  logic signed [24:0] real_low_product;
  logic signed [24:0] imag_high_product;
  logic signed [24:0] imag_low_product;

  assign input_real = data_in[31:16];
  assign input_imag = data_in[15:0];
  assign real_high  = input_real[15:8];
  assign real_low   = {1'b0, input_real[7:0]};
  assign imag_high  = input_imag[15:8];
  assign imag_low   = {1'b0, input_imag[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_high_product <= '0;
      real_low_product <= '0;
      imag_high_product <= '0;
      imag_low_product <= '0;
    end else begin
      real_high_product <= input_real * real_high;
      real_low_product <= input_real * real_low;
      imag_high_product <= input_imag * imag_high;
      imag_low_product <= input_imag * imag_low;
    end
  end

  // SUM
  // The power fits 27 bits after the shift, so the sum is taken modulo 2**30.
  logic signed [29:0] square_sum;

  assign square_sum = ((real_high_product + imag_high_product) <<< 8) + real_low_product + imag_low_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= square_sum[29:3];
    end
  end

endmodule

// Bin power (I*I + Q*Q) >> 3, squares and sum in two stages.
module korhogo_fft_power (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] data_in,
    output logic [26:0] power
);

  // SQUARES
  // With x = l - 32768 s (s the sign bit, l the low 15 bits), x * x = l * l - 65536 s l
  // modulo 2**30. The l * l matrix is folded on its diagonal (bit pairs i < j once, at
  // weight 2**(i+j+1)), and the row s l enters inverted, with 65536 to make up for it.
  // The power fits 27 bits after the shift, so everything is taken modulo 2**30.
  function automatic logic [29:0] square(input logic [15:0] value);
    logic [29:0] total;
    total = 30'd65536 + {~(value[14:0] & {15{value[15]}}), 16'd0};
    for (int i = 0; i < 15; i++) begin
      total = total + (30'(value[i]) << (2 * i));
      for (int j = i + 1; j < 15; j++) begin
        total = total + (30'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

  logic [29:0] real_square;
  logic [29:0] imag_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_square <= '0;
      imag_square <= '0;
    end else begin
      real_square <= square(data_in[31:16]);
      imag_square <= square(data_in[15:0]);
    end
  end

  // SUM
  logic [29:0] square_sum;

  assign square_sum = real_square + imag_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= square_sum[29:3];
    end
  end

endmodule

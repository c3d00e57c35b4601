// Single-delay-feedback butterfly stage with its delay in flip-flops.
module korhogo_fft_stage_flop #(
    parameter int SPAN_LOG2 = 4,        // delay of 2**SPAN_LOG2 words
    parameter bit ROTATE    = 1'b0,     // second stage of a pair
    parameter int LAG       = 1         // cycles from sample_count to the index of data_in
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  sample_count,
    input  logic [31:0] data_in,
    output logic [31:0] data_out
);

  localparam int DELAY = 2 ** SPAN_LOG2;
  localparam logic [6:0] NEXT_OFFSET = 7'((LAG - 1) % 128);

  // CONTROL
  logic [6:0] index_next;
  logic       phase;                    // second half of the span
  logic       rotate;                   // second input times -j

  assign index_next = sample_count - NEXT_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= index_next[SPAN_LOG2];
    end
  end

  if (ROTATE) begin : g_rotate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotate <= 1'b0;
      end else begin
        rotate <= index_next[SPAN_LOG2] & index_next[SPAN_LOG2 + 1];
      end
    end
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // DELAY LINE
  logic [DELAY-1:0][31:0] delay_line;
  logic [31:0]            feedback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else begin
      delay_line[0] <= feedback;
      for (int position = 1; position < DELAY; position++) begin
        delay_line[position] <= delay_line[position - 1];
      end
    end
  end

  // BUTTERFLY
  logic signed [15:0] input_real;
  logic signed [15:0] input_imag;
  logic signed [15:0] delayed_real;
  logic signed [15:0] delayed_imag;
  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imag;
  logic signed [15:0] difference_real;
  logic signed [15:0] difference_imag;

  assign input_real   = data_in[31:16];
  assign input_imag   = data_in[15:0];
  assign delayed_real = delay_line[DELAY-1][31:16];
  assign delayed_imag = delay_line[DELAY-1][15:0];

  // With rotate the second input is (imag, -real), so the add and subtract swap on the imaginary part.
  assign sum_real        = rotate ? delayed_real + input_imag : delayed_real + input_real;
  assign sum_imag        = rotate ? delayed_imag - input_real : delayed_imag + input_imag;
  assign difference_real = rotate ? delayed_real - input_imag : delayed_real - input_real;
  assign difference_imag = rotate ? delayed_imag + input_real : delayed_imag - input_imag;

  assign feedback = phase ? {difference_real, difference_imag} : data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= phase ? {sum_real, sum_imag} : delay_line[DELAY-1];
    end
  end

endmodule

// Single-delay-feedback butterfly stage whose delay is a two-port SRAM outside it.
module korhogo_fft_stage_sram #(
    parameter int SPAN_LOG2 = 6,        // delay of 2**SPAN_LOG2 words
    parameter bit ROTATE    = 1'b0,     // second stage of a pair
    parameter int LAG       = 1         // cycles from sample_count to the index of data_in
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  sample_count,
    input  logic [31:0] data_in,
    output logic [31:0] data_out,

    output logic [7:0]  read_address,
    input  logic [31:0] read_data,
    output logic [7:0]  write_address,
    output logic [31:0] write_data
);

  // The loop through the SRAM is the write register, the write, a later read and the read
  // register. The read address leads the write address by 3 words, so the word written for
  // index n is in read_register when index n + 2**SPAN_LOG2 arrives, and a word is never
  // read and written in the same cycle.
  localparam logic [6:0] NEXT_OFFSET  = 7'((LAG - 1) % 128);
  localparam logic [6:0] INDEX_OFFSET = 7'(LAG % 128);
  localparam logic [6:0] READ_LEAD    = 7'd3;

  // CONTROL
  logic [6:0] index_next;
  logic [6:0] index;
  logic [6:0] index_read;
  logic       phase;                    // second half of the span
  logic       rotate;                   // second input times -j

  assign index_next = sample_count - NEXT_OFFSET;
  assign index      = sample_count - INDEX_OFFSET;
  assign index_read = index + READ_LEAD;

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

  // SRAM INTERFACE REGISTERS
  logic [31:0] read_register;           // first register after the macro
  logic [31:0] feedback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      write_address <= '0;
      write_data <= '0;
      read_register <= '0;
    end else begin
      read_address <= 8'(index_read[SPAN_LOG2-1:0]);
      write_address <= 8'(index[SPAN_LOG2-1:0]);
      write_data <= feedback;
      read_register <= read_data;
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
  assign delayed_real = read_register[31:16];
  assign delayed_imag = read_register[15:0];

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
      data_out <= phase ? {sum_real, sum_imag} : read_register;
    end
  end

endmodule

// Lane power sum, accumulator read-modify-write and spectrum window reads.
module korhogo_power #(
    parameter int NUM_LANES = 2
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_mode,
    input  logic                       lane_run,
    input  logic [NUM_LANES-1:0]       lane_valid,
    input  logic                       lane_first,
    input  logic [NUM_LANES-1:0][26:0] lane_power,
    input  korhogo_pkg::tag_t          lane_tag,
    output logic                       final_valid,
    output logic                       final_first,
    output logic [6:0]                 final_bin,
    output logic [31:0]                final_value,
    input  logic                       window_request,
    input  logic [6:0]                 window_bin,
    output logic                       window_acknowledge,
    output logic [31:0]                window_data
);

  localparam int SUM_WIDTH = 27 + $clog2(NUM_LANES);

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      bitrev7[bit_index] = value[6 - bit_index];
    end
  endfunction

  // LANE INPUT AND FRAME STATE
  logic [NUM_LANES-1:0][26:0] power_in;
  logic [NUM_LANES-1:0]       frame_mask;
  korhogo_pkg::tag_t          frame_tag;
  logic [6:0]                 frame_position;
  logic                       bank;
  logic                       spectrum_bank;
  logic                       frame_active;
  logic                       accumulate_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_in       <= '0;
      frame_mask     <= '0;
      frame_tag      <= '0;
      frame_position <= '0;
      bank           <= 1'b0;
    end else begin
      power_in <= lane_power;
      if (!lane_run) begin
        frame_mask <= '0;
      end else if (lane_first) begin
        frame_mask     <= lane_valid;
        frame_tag      <= lane_tag;
        frame_position <= '0;
      end else begin
        frame_position <= frame_position + 7'd1;
      end
      if (lane_first && lane_tag.first_pass && (|lane_valid)) begin
        bank <= !spectrum_bank;
      end
    end
  end

  assign frame_active    = |frame_mask;
  assign accumulate_read = frame_active && !frame_tag.first_pass;

  // LANE SUM
  logic [SUM_WIDTH-1:0] lane_sum;
  logic [SUM_WIDTH-1:0] masked_sum;
  logic                 sum_write;
  logic                 sum_first_pass;
  logic                 sum_last_pass;
  logic [7:0]           sum_address;

  always_comb begin
    masked_sum = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (frame_mask[lane]) begin
        masked_sum = masked_sum + SUM_WIDTH'(power_in[lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum       <= '0;
      sum_write      <= 1'b0;
      sum_first_pass <= 1'b0;
      sum_last_pass  <= 1'b0;
      sum_address    <= '0;
    end else begin
      lane_sum       <= masked_sum;
      sum_write      <= frame_active;
      sum_first_pass <= frame_tag.first_pass;
      sum_last_pass  <= frame_tag.last_pass;
      sum_address    <= {bank, frame_position};
    end
  end

  // SPECTRUM WINDOW SEQUENCE
  logic [2:0] window_phase;         // read issued, data at the macro, data registered
  logic [7:0] window_address;
  logic       window_start;

  assign window_start = window_request && !window_acknowledge && !(|window_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_phase   <= '0;
      window_address <= '0;
    end else begin
      window_phase <= {window_phase[1:0], window_start};
      if (window_start) begin
        window_address <= {spectrum_bank, bitrev7(window_bin)};
      end
    end
  end

  // ACCUMULATOR
  logic [31:0] accumulator_dout;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  // The window is read only while the sweep is stopped, so it never meets a
  // frame on port A.
  korhogo_sram_2p u_accumulator (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .read_enable   (accumulate_read || window_phase[0]),
      .read_address  (window_phase[0] ? window_address : {bank, frame_position}),
      .read_data     (accumulator_dout),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
  );

  // READ DATA AND ALIGNED SUM
  logic [SUM_WIDTH-1:0] aligned_sum;
  logic                 aligned_write;
  logic                 aligned_first_pass;
  logic                 aligned_last_pass;
  logic [7:0]           aligned_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data          <= '0;
      aligned_sum        <= '0;
      aligned_write      <= 1'b0;
      aligned_first_pass <= 1'b0;
      aligned_last_pass  <= 1'b0;
      aligned_address    <= '0;
    end else begin
      read_data          <= accumulator_dout;
      aligned_sum        <= lane_sum;
      aligned_write      <= sum_write;
      aligned_first_pass <= sum_first_pass;
      aligned_last_pass  <= sum_last_pass;
      aligned_address    <= sum_address;
    end
  end

  // ADD AND SATURATE
  logic [32:0] total;
  logic [31:0] saturated;

  assign total     = {1'b0, aligned_first_pass ? 32'd0 : read_data} + 33'(aligned_sum);
  assign saturated = total[32] ? 32'hFFFF_FFFF : total[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      final_valid   <= 1'b0;
      final_first   <= 1'b0;
    end else begin
      write_enable  <= aligned_write;
      write_address <= aligned_address;
      write_data    <= saturated;
      final_valid   <= aligned_write && aligned_last_pass;
      final_first   <= aligned_write && aligned_last_pass && (aligned_address[6:0] == 7'd0);
    end
  end

  assign final_bin   = bitrev7(write_address[6:0]);
  assign final_value = write_data;

  // SPECTRUM BANK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_bank <= 1'b0;
    end else if (final_valid && (write_address[6:0] == 7'd127)) begin
      spectrum_bank <= write_address[7];
    end
  end

  // WINDOW RESPONSE
  // Both registers are read in the aclk domain, so they clear through D.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_data        <= '0;
      window_acknowledge <= 1'b0;
    end else begin
      if (window_phase[2]) begin
        window_data <= read_data;
      end
      window_acknowledge <= window_request && (window_acknowledge || window_phase[2]);
    end
  end

endmodule

// ADC input register, ping-pong record capture and sample feed of the FFT lanes.
module korhogo_capture #(
    parameter int NUM_LANES = 2
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                       scan_en,      // no clock gate in this unit
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0]                adc_data,
    input  logic                       adc_valid,
    output logic [63:0]                adc_word,
    output logic                       adc_word_valid,
    input  logic                       dwell_start,
    input  logic                       dwell_done,
    input  logic                       dwell_abort,
    input  logic [3:0]                 records_m1,
    output logic                       capture_done,
    output logic                       lane_run,
    output logic [NUM_LANES-1:0]       feed_valid,
    output logic                       feed_first,
    output logic [NUM_LANES-1:0][15:0] feed_sample,
    output korhogo_pkg::tag_t          feed_tag
);

  localparam int PASSES = (8 + NUM_LANES - 1) / NUM_LANES;

  // Read counter value at which a feed frame starts. The reads run this far ahead
  // of the feed: two cycles to the buffer data register, one to the lane row
  // register and one to the first output register, plus the lane stagger.
  localparam int FEED_DELAY = NUM_LANES + 4;

  // ADC INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_word       <= '0;
      adc_word_valid <= 1'b0;
    end else begin
      adc_word       <= adc_data;
      adc_word_valid <= adc_valid;
    end
  end

  // DWELL AND READ TIMELINE
  logic       dwell_end;                // decision made, or dwell aborted
  logic       read_run;
  logic [6:0] read_count;
  logic       frame_end;

  assign dwell_end = dwell_done || dwell_abort;
  assign frame_end = read_run && (read_count == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run   <= 1'b0;
      read_count <= '0;
    end else if (dwell_start) begin
      read_run   <= 1'b1;
      read_count <= '0;
    end else if (dwell_end) begin
      read_run   <= 1'b0;
    end else if (read_run) begin
      read_count <= read_count + 7'd1;
    end
  end

  // RECORD WRITE
  logic [4:0] record_total;
  logic [4:0] write_record;
  logic [7:0] write_row;
  logic [4:0] read_record;
  logic [4:0] write_ahead;
  logic       write_open;
  logic       write;

  assign record_total = {1'b0, records_m1} + 5'd1;
  assign write_ahead  = write_record - read_record;

  // Record r+2 goes into the buffer of record r, so it waits until record r is read.
  assign write_open = read_run && (write_record != record_total) && (write_ahead < 5'd2);
  assign write      = write_open && adc_word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_record <= '0;
      write_row    <= '0;
    end else begin
      if (dwell_start || !adc_word_valid) begin
        write_row <= '0;
      end else if (write_open) begin
        write_row <= write_row + 8'd1;
      end

      if (dwell_start) begin
        write_record <= '0;
      end else if (write && (write_row == 8'd255)) begin
        write_record <= write_record + 5'd1;
      end
    end
  end

  // CAPTURE COMPLETE
  // Set by the last row of the last record and cleared when the dwell ends.
  // write_record still holds the last dwell's count in the first cycle of
  // the next one, so it cannot serve as this flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done <= 1'b0;
    end else if (dwell_end) begin
      capture_done <= 1'b0;
    end else if (write && (write_row == 8'd255) && (write_record == {1'b0, records_m1})) begin
      capture_done <= 1'b1;
    end
  end

  // FRAME SCHEDULE
  logic       frame_valid;
  logic [1:0] read_pass;
  logic       record_read;
  logic [4:0] next_record;

  assign record_read = frame_valid && (read_pass == 2'(PASSES - 1));
  assign next_record = read_record + {4'd0, record_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      read_pass   <= '0;
      read_record <= '0;
    end else if (dwell_start) begin
      frame_valid <= 1'b0;
      read_pass   <= '0;
      read_record <= '0;
    end else if (frame_end) begin
      if (frame_valid && !record_read) begin
        read_pass <= read_pass + 2'd1;
      end else begin
        frame_valid <= next_record < write_record;
        read_pass   <= '0;
        read_record <= next_record;
      end
    end
  end

  // ROW READ
  logic [1:0] read_lane;
  logic [4:0] read_group;
  logic [3:0] read_segment;
  logic       read_hit;
  logic [7:0] read_address;
  logic [1:0] read_enable;
  logic [1:0] read_enable_access;
  logic [1:0] read_enable_data;

  assign read_lane    = read_count[1:0];
  assign read_group   = read_count[6:2];
  assign read_segment = 4'(read_pass * NUM_LANES) + {2'd0, read_lane};
  assign read_hit     = read_run && frame_valid && (read_lane < 2'(NUM_LANES)) && (read_segment < 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address       <= '0;
      read_enable        <= '0;
      read_enable_access <= '0;
      read_enable_data   <= '0;
    end else begin
      read_address       <= {read_segment[2:0], read_group};
      read_enable        <= {read_hit && read_record[0], read_hit && !read_record[0]};
      read_enable_access <= read_enable;
      read_enable_data   <= read_enable_access;
    end
  end

  // BUFFERS
  logic [1:0]       buffer_write;
  logic [1:0][63:0] buffer_dout;
  logic [1:0][63:0] buffer_data;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign buffer_write[buffer] = write && (write_record[0] == 1'(buffer));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_data[buffer] <= '0;
      end else begin
        buffer_data[buffer] <= buffer_dout[buffer];
      end
    end
  end

  korhogo_sram_1p u_buffer_0 (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (buffer_write[0] || read_enable[0]),
      .write      (buffer_write[0]),
      .address    (buffer_write[0] ? write_row : read_address),
      .write_data (adc_word),
      .read_data  (buffer_dout[0])
  );

  korhogo_sram_1p u_buffer_1 (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (buffer_write[1] || read_enable[1]),
      .write      (buffer_write[1]),
      .address    (buffer_write[1] ? write_row : read_address),
      .write_data (adc_word),
      .read_data  (buffer_dout[1])
  );

  // A row slot with no read loads zeros, which is how invalid frames are fed.
  logic [63:0] row_data;

  assign row_data = ({64{read_enable_data[0]}} & buffer_data[0])
                  | ({64{read_enable_data[1]}} & buffer_data[1]);

  // LANE ROWS AND SAMPLE ALIGNMENT
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int DEPTH = NUM_LANES - lane;

    logic [63:0] row;
    logic [1:0]  sample_index;
    logic [15:0] sample_delay [DEPTH];

    assign sample_index = read_count[1:0] - 2'(lane);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
        for (int stage = 0; stage < DEPTH; stage++) begin
          sample_delay[stage] <= '0;
        end
      end else begin
        if (read_count[1:0] == 2'(lane + 3)) begin
          row <= row_data;
        end
        sample_delay[0] <= row[16*sample_index +: 16];
        for (int stage = 1; stage < DEPTH; stage++) begin
          sample_delay[stage] <= sample_delay[stage-1];
        end
      end
    end

    assign feed_sample[lane] = sample_delay[DEPTH-1];
  end

  // FEED FRAME
  logic feed_start;

  assign feed_start = read_run && !dwell_end && (read_count == 7'(FEED_DELAY - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run   <= 1'b0;
      feed_first <= 1'b0;
      feed_valid <= '0;
      feed_tag   <= '0;
    end else begin
      lane_run   <= !dwell_end && (lane_run || feed_start);
      feed_first <= feed_start;
      if (feed_start) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          feed_valid[lane] <= frame_valid && (4'(read_pass * NUM_LANES + lane) < 4'd8);
        end
        feed_tag.first_pass <= frame_valid && (read_record == 5'd0) && (read_pass == 2'd0);
        feed_tag.last_pass  <= record_read && (read_record == {1'b0, records_m1});
      end
    end
  end

endmodule

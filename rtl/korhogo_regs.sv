// AXI4-Lite slave with the register file, spectrum window and interrupt.
module korhogo_regs #(
    parameter int NUM_LANES = 2
) (
    input  logic        aclk,
    input  logic        axi_rst_n,
    input  logic        core_rst_n,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,

    output korhogo_pkg::config_t axi_config,
    output logic        axi_hold,
    output logic        axi_start,
    output logic        axi_stop,
    input  korhogo_pkg::status_t core_status,
    input  korhogo_pkg::events_t core_events,

    output logic        window_request,
    output logic [6:0]  window_bin,
    input  logic        window_acknowledge,
    input  logic [31:0] window_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] BLOCK_ID = 32'h4B41_0000 | 32'(NUM_LANES);

  // REGISTER INDEX (byte address bits 11:2)
  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_CTRL        = 10'h001;
  localparam logic [9:0] INDEX_STATUS      = 10'h002;
  localparam logic [9:0] INDEX_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] INDEX_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] INDEX_WIN_LO      = 10'h005;
  localparam logic [9:0] INDEX_WIN_HI      = 10'h006;
  localparam logic [9:0] INDEX_STEP        = 10'h007;
  localparam logic [9:0] INDEX_SETTLE      = 10'h008;
  localparam logic [9:0] INDEX_RECORDS     = 10'h009;
  localparam logic [9:0] INDEX_THRESHOLD   = 10'h00A;
  localparam logic [9:0] INDEX_BIN_WORD    = 10'h00B;
  localparam logic [9:0] INDEX_FLL_GAIN    = 10'h00C;
  localparam logic [9:0] INDEX_LOCK_CTRL   = 10'h00D;
  localparam logic [9:0] INDEX_TIMEOUT     = 10'h00E;
  localparam logic [9:0] INDEX_LO_WORD     = 10'h010;
  localparam logic [9:0] INDEX_DETECT_WORD = 10'h011;
  localparam logic [9:0] INDEX_PEAK_BIN    = 10'h012;
  localparam logic [9:0] INDEX_PEAK_VALUE  = 10'h013;
  localparam logic [9:0] INDEX_PEAK_SUM_LO = 10'h014;
  localparam logic [9:0] INDEX_PEAK_SUM_HI = 10'h015;

  localparam int EVENT_BITS = $bits(core_events);

  logic                  write_ready;      // drives AWREADY and WREADY
  logic                  write_accept;
  logic [9:0]            write_index;
  logic                  write_window;
  logic                  write_mapped;
  logic                  write_ctrl;
  logic                  write_refused;
  logic                  write_enable;
  logic                  read_ready;
  logic                  read_accept;
  logic [9:0]            read_index;
  logic                  read_window;
  logic                  read_mapped;
  logic [31:0]           read_word;
  logic                  window_refused;
  logic                  core_in_reset;
  logic [EVENT_BITS-1:0] irq_status;
  logic [EVENT_BITS-1:0] irq_enable;
  logic [EVENT_BITS-1:0] irq_status_next;
  logic [EVENT_BITS-1:0] irq_enable_next;
  logic [EVENT_BITS-1:0] irq_clear;

  // The core reset is taken from its synchroniser output at every aclk edge,
  // so one value decides both the response and whether the write acts.
  assign core_in_reset = !core_rst_n;

  // WRITE ADDRESS DECODE
  assign write_index  = s_axi_awaddr[11:2];
  assign write_window = s_axi_awaddr[11:9] == 3'b100;

  always_comb begin
    case (write_index)
      INDEX_ID,
      INDEX_CTRL,
      INDEX_STATUS,
      INDEX_IRQ_STATUS,
      INDEX_IRQ_ENABLE,
      INDEX_WIN_LO,
      INDEX_WIN_HI,
      INDEX_STEP,
      INDEX_SETTLE,
      INDEX_RECORDS,
      INDEX_THRESHOLD,
      INDEX_BIN_WORD,
      INDEX_FLL_GAIN,
      INDEX_LOCK_CTRL,
      INDEX_TIMEOUT,
      INDEX_LO_WORD,
      INDEX_DETECT_WORD,
      INDEX_PEAK_BIN,
      INDEX_PEAK_VALUE,
      INDEX_PEAK_SUM_LO,
      INDEX_PEAK_SUM_HI: write_mapped = 1'b1;
      default:           write_mapped = write_window;
    endcase
  end

  assign write_accept  = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign write_ctrl    = write_index == INDEX_CTRL;
  assign write_refused = !write_mapped || (write_ctrl && core_in_reset);
  assign write_enable  = write_accept && !write_refused;

  // WRITE CHANNEL
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      write_ready  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_refused ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Readies are masked by the registered reset, because a ready raised at the edge where the reset
  // asserts would otherwise stay high for one cycle while the register file is in reset.
  assign s_axi_awready = write_ready & axi_rst_n;
  assign s_axi_wready  = write_ready & axi_rst_n;

  // CONFIGURATION AND COMMANDS
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      axi_config <= '0;
      axi_hold   <= 1'b0;
      axi_start  <= 1'b0;
      axi_stop   <= 1'b0;
    end else begin
      axi_start <= write_enable && write_ctrl && s_axi_wdata[0] && !s_axi_wdata[1];
      axi_stop  <= write_enable && write_ctrl && s_axi_wdata[1];
      if (write_enable) begin
        case (write_index)
          INDEX_CTRL: begin
            axi_hold              <= s_axi_wdata[2];
            axi_config.dc_exclude <= s_axi_wdata[3];
          end
          INDEX_WIN_LO: axi_config.win_lo <= s_axi_wdata[23:0];
          INDEX_WIN_HI: axi_config.win_hi <= s_axi_wdata[23:0];
          INDEX_STEP: axi_config.step <= s_axi_wdata[23:0];
          INDEX_SETTLE: axi_config.settle <= s_axi_wdata[15:0];
          INDEX_RECORDS: axi_config.records_m1 <= s_axi_wdata[3:0];
          INDEX_THRESHOLD: axi_config.threshold <= s_axi_wdata[11:0];
          INDEX_BIN_WORD: axi_config.bin_word <= s_axi_wdata[15:0];
          INDEX_FLL_GAIN: begin
            axi_config.kp <= s_axi_wdata[7:0];
            axi_config.ki <= s_axi_wdata[15:8];
          end
          INDEX_LOCK_CTRL: begin
            axi_config.lock_threshold <= s_axi_wdata[15:0];
            axi_config.lock_count     <= s_axi_wdata[23:16];
          end
          INDEX_TIMEOUT: axi_config.timeout <= s_axi_wdata[19:0];
          default: ;
        endcase
      end
    end
  end

  // INTERRUPT
  // A hardware set wins over a software clear of the same bit.
  assign irq_clear       = (write_enable && write_index == INDEX_IRQ_STATUS) ? s_axi_wdata[EVENT_BITS-1:0] : '0;
  assign irq_status_next = (irq_status & ~irq_clear) | core_events;
  assign irq_enable_next = (write_enable && write_index == INDEX_IRQ_ENABLE) ? s_axi_wdata[EVENT_BITS-1:0] : irq_enable;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ ADDRESS DECODE
  assign read_index  = s_axi_araddr[11:2];
  assign read_window = s_axi_araddr[11:9] == 3'b100;

  always_comb begin
    read_mapped = 1'b1;
    read_word   = '0;
    case (read_index)
      INDEX_ID:          read_word = BLOCK_ID;
      INDEX_CTRL:        read_word = {28'd0, axi_config.dc_exclude, axi_hold, 2'b00};
      INDEX_STATUS:      read_word = {24'd0, core_status.window_open, core_status.detected, core_status.locked,
                                      core_in_reset, core_status.state};
      INDEX_IRQ_STATUS:  read_word = 32'(irq_status);
      INDEX_IRQ_ENABLE:  read_word = 32'(irq_enable);
      INDEX_WIN_LO:      read_word = {8'd0, axi_config.win_lo};
      INDEX_WIN_HI:      read_word = {8'd0, axi_config.win_hi};
      INDEX_STEP:        read_word = {8'd0, axi_config.step};
      INDEX_SETTLE:      read_word = {16'd0, axi_config.settle};
      INDEX_RECORDS:     read_word = {28'd0, axi_config.records_m1};
      INDEX_THRESHOLD:   read_word = {20'd0, axi_config.threshold};
      INDEX_BIN_WORD:    read_word = {16'd0, axi_config.bin_word};
      INDEX_FLL_GAIN:    read_word = {16'd0, axi_config.ki, axi_config.kp};
      INDEX_LOCK_CTRL:   read_word = {8'd0, axi_config.lock_count, axi_config.lock_threshold};
      INDEX_TIMEOUT:     read_word = {12'd0, axi_config.timeout};
      INDEX_LO_WORD:     read_word = {8'd0, core_status.lo_word};
      INDEX_DETECT_WORD: read_word = {8'd0, core_status.detect_word};
      INDEX_PEAK_BIN:    read_word = {8'd0, core_status.peak.count, 9'd0, core_status.peak.bin};
      INDEX_PEAK_VALUE:  read_word = core_status.peak.value;
      INDEX_PEAK_SUM_LO: read_word = core_status.peak.sum[31:0];
      INDEX_PEAK_SUM_HI: read_word = {25'd0, core_status.peak.sum[38:32]};
      default:           read_mapped = 1'b0;
    endcase
  end

  assign read_accept    = read_ready && s_axi_arvalid;
  assign window_refused = core_in_reset || !core_status.window_open;

  // READ CHANNEL
  // A new read is taken only once the last window acknowledge has fallen, so
  // that a late acknowledge is never matched to the wrong request. A pending
  // window read is dropped as soon as the core reset is seen, while the core
  // side is still held in reset and cannot start on it.
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      read_ready     <= 1'b0;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= RESP_OKAY;
      s_axi_rdata    <= '0;
      window_request <= 1'b0;
      window_bin     <= '0;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !s_axi_rvalid && !window_request && !window_acknowledge;
      if (read_accept) begin
        if (read_window) begin
          if (window_refused) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= RESP_SLVERR;
            s_axi_rdata  <= '0;
          end else begin
            window_request <= 1'b1;
            window_bin     <= s_axi_araddr[8:2];
          end
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
          s_axi_rdata  <= read_word;
        end
      end else if (window_request) begin
        if (core_in_reset) begin
          window_request <= 1'b0;
          s_axi_rvalid   <= 1'b1;
          s_axi_rresp    <= RESP_SLVERR;
          s_axi_rdata    <= '0;
        end else if (window_acknowledge) begin
          window_request <= 1'b0;
          s_axi_rvalid   <= 1'b1;
          s_axi_rresp    <= RESP_OKAY;
          s_axi_rdata    <= window_data;
        end
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready & axi_rst_n;

endmodule

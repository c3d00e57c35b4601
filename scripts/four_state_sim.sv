`timescale 1ns/1ps

// Four-state reset bench: no control output may be unknown once both resets have acted.
module four_state_tb;

  parameter integer CLOCK_PERIOD_PS = 7518;
  // Minimum reset lengths of the specification's Resets table
  parameter integer CORE_RESET_CYCLES = 4;
  parameter integer AXI_RESET_CYCLES = 4;
  parameter integer IDLE_CYCLES = 400;
  parameter integer AFTER_ACCESS_CYCLES = 200;

  // CLOCKS
  // aclk is clk divided by two with rising edges together.
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  always begin
    #(CLOCK_PERIOD_PS / 2000.0);
    clk = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #(CLOCK_PERIOD_PS / 2000.0);
    clk = 1'b0;
  end

  // INPUTS, IDLE FROM THE START
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic [63:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        lo_ready = 1'b1;
  logic        ho_pll_lock = 1'b0;
  logic        ho_release = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  // OUTPUTS
  logic [23:0] lo_word;
  logic        lo_valid;
  logic [23:0] ho_freq;
  logic        ho_valid;
  logic        ho_lock;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic [7:0]  scan_out;

  korhogo_acq dut (.*);

  // UNKNOWN OUTPUT CHECK
  // Outputs are sampled on the falling clk edge, half a cycle from any change.
  logic checking = 1'b0;
  integer checked_cycles = 0;
  integer unknown_cycles = 0;

  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input logic [31:0] value);
    if (unknown(value) && unknown_cycles < 20)
      $display("FOUR-STATE FAIL: %s is %h at %0.3f ns", name, value, $realtime);
  endtask

  // The start state shows in the outputs before the resets have acted.
  initial begin
    @(negedge clk);
    $display("at %0.3f ns, before reset: lo_valid %b, s_axi_bresp %b, irq %b, lo_word %h",
             $realtime, lo_valid, s_axi_bresp, irq, lo_word);
  end

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (unknown({lo_valid, ho_valid, ho_lock, s_axi_awready, s_axi_wready, s_axi_bvalid,
                   s_axi_arready, s_axi_rvalid, irq}) || unknown(lo_word) || unknown(ho_freq)
          || unknown(s_axi_bresp) || unknown(s_axi_rresp)
          || (s_axi_rvalid === 1'b1 && unknown(s_axi_rdata))) begin
        report_unknown("lo_valid", lo_valid);
        report_unknown("ho_valid", ho_valid);
        report_unknown("ho_lock", ho_lock);
        report_unknown("s_axi_awready", s_axi_awready);
        report_unknown("s_axi_wready", s_axi_wready);
        report_unknown("s_axi_bvalid", s_axi_bvalid);
        report_unknown("s_axi_arready", s_axi_arready);
        report_unknown("s_axi_rvalid", s_axi_rvalid);
        report_unknown("irq", irq);
        report_unknown("lo_word", lo_word);
        report_unknown("ho_freq", ho_freq);
        report_unknown("s_axi_bresp", s_axi_bresp);
        report_unknown("s_axi_rresp", s_axi_rresp);
        if (s_axi_rvalid === 1'b1)
          report_unknown("s_axi_rdata while s_axi_rvalid", s_axi_rdata);
        unknown_cycles = unknown_cycles + 1;
      end
    end
  end

  // AXI ACCESSES
  // Inputs change a quarter period after the aclk rising edge.
  task automatic axi_step;
    @(posedge s_axi_aclk);
    #(CLOCK_PERIOD_PS / 4000.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    integer waited;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < 50) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      waited = waited + 1;
      #(CLOCK_PERIOD_PS / 4000.0);
    end
    while (s_axi_bvalid !== 1'b1 && waited < 50) begin
      axi_step();
      waited = waited + 1;
    end
    if (waited >= 50)
      $display("FOUR-STATE FAIL: write to 0x%03h not answered", address);
    else
      $display("write 0x%03h = 0x%08h, bresp %b", address, data, s_axi_bresp);
    axi_step();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    integer waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < 50) begin
      @(posedge s_axi_aclk);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 1'b0;
      waited = waited + 1;
      #(CLOCK_PERIOD_PS / 4000.0);
    end
    while (s_axi_rvalid !== 1'b1 && waited < 50) begin
      axi_step();
      waited = waited + 1;
    end
    data = s_axi_rdata;
    if (waited >= 50)
      $display("FOUR-STATE FAIL: read of 0x%03h not answered", address);
    else
      $display("read 0x%03h = 0x%08h, rresp %b", address, data, s_axi_rresp);
    axi_step();
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  initial begin
    // Each reset is held for exactly its minimum length from time zero, so
    // that it ends between rising edges.
    fork
      #(CORE_RESET_CYCLES * CLOCK_PERIOD_PS / 1000.0) rst_n = 1'b1;
      #(AXI_RESET_CYCLES * 2 * CLOCK_PERIOD_PS / 1000.0) s_axi_aresetn = 1'b1;
    join
    checking = 1'b1;
    $display("both resets released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLOCK_PERIOD_PS / 4000.0);

    axi_write(12'h014, 32'h0012_3456);
    axi_read(12'h014, read_data);
    if (read_data !== 32'h0012_3456)
      $display("FOUR-STATE FAIL: WIN_LO reads 0x%08h after writing 0x00123456", read_data);
    axi_read(12'h000, read_data);
    axi_read(12'h008, read_data);

    repeat (AFTER_ACCESS_CYCLES) @(posedge clk);
    @(negedge clk);
    #(CLOCK_PERIOD_PS / 4000.0);
    $display("checked %0d clk cycles, %0d with an unknown output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

  initial begin
    #(CLOCK_PERIOD_PS * (IDLE_CYCLES + AFTER_ACCESS_CYCLES + 1000) / 1000.0);
    $display("FOUR-STATE FAIL: watchdog expired");
    $finish;
  end

endmodule

// Clock gate model: the enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

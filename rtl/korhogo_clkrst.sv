// Reset synchronisers, scan-mode reset bypass and the aclk phase flag.
module korhogo_clkrst (
    input  logic clk,
    input  logic aclk,
    input  logic rst_n,
    input  logic aresetn,
    input  logic scan_mode,
    output logic core_rst_n,
    output logic axi_rst_n,
    output logic aclk_phase
);

  logic core_sync_n;
  logic axi_sync_n;
  logic aclk_toggle;        // aclk domain, inverts on every aclk edge
  logic aclk_toggle_seen;   // clk domain copy, one clk edge behind

  // RESET SYNCHRONISERS
  // Each port is sampled as data, not used as the synchroniser's clear, so
  // that the internal reset both asserts and releases on a clock edge. The
  // synchroniser's own flops therefore have no clear.
  korhogo_sync u_core_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .data_in  (rst_n),
      .data_out (core_sync_n)
  );

  korhogo_sync u_axi_sync (
      .clk      (aclk),
      .rst_n    (1'b1),
      .data_in  (aresetn),
      .data_out (axi_sync_n)
  );

  // SCAN BYPASS
  assign core_rst_n = scan_mode ? rst_n : core_sync_n;
  assign axi_rst_n  = scan_mode ? aresetn : axi_sync_n;

  // ACLK PHASE
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      aclk_toggle <= 1'b0;
    end else begin
      aclk_toggle <= !aclk_toggle;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aclk_toggle_seen <= 1'b0;
    end else begin
      aclk_toggle_seen <= aclk_toggle;
    end
  end

  // The two differ only in the clk cycle that follows an aclk edge. The flag
  // is left combinational so that it is right one clk edge after the core
  // reset releases. No strobe can come earlier, because a command write is
  // refused while the core reset is seen.
  assign aclk_phase = aclk_toggle ^ aclk_toggle_seen;

endmodule

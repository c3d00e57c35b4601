// Sequential cells for the scan shift simulation, written from the kit's Liberty functions.
`timescale 1ns/10ps

// The kit's own models give Q no delay, so a flop behind a deeper branch of
// the clock tree would take the new value of its neighbour. Q and the lockup
// latch therefore switch 100 ps after the edge, and the clock path has no
// delay except in the clock gate. The gate's 300 ps is longer than the flops'
// 100 ps, so that a missing or transparent-high lockup latch in front of a
// gated branch loses a bit here.

module sg13g2_sdfrbpq_1 (
    output reg Q,
    input      CLK,
    input      D,
    input      RESET_B,
    input      SCD,
    input      SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (RESET_B === 1'b0) begin
      Q <= #0.1 1'b0;
    end else if (RESET_B !== 1'b1 || CLK !== 1'b1) begin
      Q <= #0.1 1'bx;
    end else if (SCE === 1'b1) begin
      Q <= #0.1 SCD;
    end else if (SCE === 1'b0) begin
      Q <= #0.1 D;
    end else begin
      Q <= #0.1 (SCD === D) ? D : 1'bx;
    end
  end

endmodule

module sg13g2_sdfrbpq_2 (
    output Q,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

  sg13g2_sdfrbpq_1 u_flop (
      .Q       (Q),
      .CLK     (CLK),
      .D       (D),
      .RESET_B (RESET_B),
      .SCD     (SCD),
      .SCE     (SCE)
  );

endmodule

module sg13g2_dllrq_1 (
    output reg Q,
    input      D,
    input      GATE_N,
    input      RESET_B
);

  always @(D or GATE_N or RESET_B) begin
    if (RESET_B === 1'b0) begin
      Q <= #0.1 1'b0;
    end else if (RESET_B !== 1'b1) begin
      Q <= #0.1 1'bx;
    end else if (GATE_N === 1'b0) begin
      Q <= #0.1 D;
    end else if (GATE_N !== 1'b1) begin
      Q <= #0.1 1'bx;
    end
  end

endmodule

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (CLK === 1'b0) begin
      enable = GATE | SCE;
    end else if (CLK !== 1'b1) begin
      enable = 1'bx;
    end
  end

  assign #0.3 GCLK = CLK & enable;

endmodule

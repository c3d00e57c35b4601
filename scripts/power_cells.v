// Two-state models of the kit cells whose Verilog rests on table primitives, for the activity simulation in Verilator.

module sg13g2_sdfrbpq_1 (
    output reg Q,
    input      CLK,
    input      D,
    input      RESET_B,
    input      SCD,
    input      SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
  end

endmodule

// Transparent while GATE_N is low
module sg13g2_dllrq_1 (
    output reg Q,
    input      D,
    input      GATE_N,
    input      RESET_B
);

  always_latch begin
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
  end

endmodule

// The enable latch is written as a falling-edge flop. It holds the latch's
// value at the rising edge for any enable that is steady while the clock is low.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

  reg enable = 1'b0;

  always @(negedge CLK)
    enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_1 (
    output X,
    input  A0,
    input  A1,
    input  S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  sg13g2_mux2_1 mux (.X(X), .A0(A0), .A1(A1), .S(S));
endmodule

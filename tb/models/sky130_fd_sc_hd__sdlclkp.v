module sky130_fd_sc_hd__sdlclkp_1 (
  GCLK,
  SCE,
  GATE,
  CLK
);

  output GCLK;
  input SCE;
  input GATE;
  input CLK;

  reg enable;

  // latch open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  GCLK,
  SCE,
  GATE,
  CLK
);

  output GCLK;
  input SCE;
  input GATE;
  input CLK;

  sky130_fd_sc_hd__sdlclkp_1 gate (
    .GCLK(GCLK),
    .SCE(SCE),
    .GATE(GATE),
    .CLK(CLK)
  );

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  GCLK,
  SCE,
  GATE,
  CLK
);

  output GCLK;
  input SCE;
  input GATE;
  input CLK;

  sky130_fd_sc_hd__sdlclkp_1 gate (
    .GCLK(GCLK),
    .SCE(SCE),
    .GATE(GATE),
    .CLK(CLK)
  );

endmodule

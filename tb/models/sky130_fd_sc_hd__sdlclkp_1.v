// Drive-strength 1 variant of the clock gate cell.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  sky130_fd_sc_hd__sdlclkp u_cell (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
  );

endmodule

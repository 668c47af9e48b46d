// Behavioural model of the scan-enabled clock gate cell.
module sky130_fd_sc_hd__sdlclkp (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

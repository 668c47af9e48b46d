// Memory of 512 words by 32 bits with one write port and one registered read port.
module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  logic        read_pending;
  logic [31:0] macro_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!we),
    .web0   (!we),
    .wmask0 (4'hF),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!re),
    .addr1  (raddr),
    .dout1  (macro_dout)
  );

  // READ DATA REGISTER
  // The macro drives dout1 after the falling edge, so it is taken at the next rising edge.
  // The register is clocked only in the cycle after a read, through a gate in
  // place of its hold multiplexer.
  logic read_clock;

  always_ff @(posedge clk) begin
    read_pending <= re;
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rdata <= macro_dout;
  end

endmodule

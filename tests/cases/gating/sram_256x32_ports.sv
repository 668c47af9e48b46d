// Gated read data register of the 256-word memory with the ports of release 1.3.
module sram_256x32_ports (
  input  logic        clk,
  input  logic        we,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  sram_256x32 u_memory (
    .scan_en (1'b0),
    .*
  );

endmodule

// History macro seen from its read port, returning a free word for every read.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  logic        csb1_q;
  logic [7:0]  addr1_q;
  (* anyseq *) logic [31:0] read_word;
  logic [31:0] dout1_held;

  assign dout0 = 32'd0;

  // PORT 1 INPUT REGISTERS
  always_ff @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // PORT 1 READ
  // The macro drives dout1 after the falling edge, and only the next rising
  // edge samples it, so the word is given for the whole cycle.
  assign dout1 = csb1_q ? dout1_held : read_word;

  always_ff @(posedge clk1) begin
    dout1_held <= dout1;
  end

endmodule

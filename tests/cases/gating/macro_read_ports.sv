// Memory macros seen from their read ports, returning a free word for every read.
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
  wire  [31:0] read_word;       // left undriven, a free value in every cycle
  logic [31:0] dout1_held;

  assign dout0 = 32'd0;

  always_ff @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // The word read at a rising edge is driven until the next read.
  assign dout1 = csb1_q ? dout1_held : read_word;

  always_ff @(posedge clk1) begin
    dout1_held <= dout1;
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  logic        csb1_q;
  logic [8:0]  addr1_q;
  wire  [31:0] read_word;
  logic [31:0] dout1_held;

  assign dout0 = 32'd0;

  always_ff @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  assign dout1 = csb1_q ? dout1_held : read_word;

  always_ff @(posedge clk1) begin
    dout1_held <= dout1;
  end

endmodule

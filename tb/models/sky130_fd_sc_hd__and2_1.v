// Behavioural model of the two-input AND cell.
module sky130_fd_sc_hd__and2_1 (
  input  wire A,
  input  wire B,
  output wire X
);

  assign X = A & B;

endmodule

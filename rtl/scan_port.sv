// Scan outputs forced to 0 outside scan mode.
module scan_port (
  input  logic       scan_mode,
  input  logic [7:0] chain_tail,
  output logic [7:0] scan_out
);

  // Kit cells rather than inferred gates, because the scan stitching rewires their A pins after placement.
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    sky130_fd_sc_hd__and2_1 u_gate (
      .A (chain_tail[chain]),
      .B (scan_mode),
      .X (scan_out[chain])
    );
  end

endmodule

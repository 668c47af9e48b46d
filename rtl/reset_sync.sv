// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic       arst_gated_n;
  logic [1:0] stages;

  // Scan mode keeps the reset released so the chains shift and capture.
  assign arst_gated_n = arst_n | scan_mode;

  always_ff @(posedge clk or negedge arst_gated_n) begin
    if (!arst_gated_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_n = stages[1] | scan_mode;

endmodule

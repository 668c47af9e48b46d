// Readout formatter whose reset, once asserted, stays asserted for at least twelve clk cycles.
module formatter_reset_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rq_valid,
  input  logic [2:0]  rq_slot,
  input  logic [3:0]  rq_start,
  input  logic [2:0]  rq_strip,
  input  logic [2:0]  rq_quality,
  input  logic [11:0] rq_bx,
  output logic        rq_take,
  output logic        rq_done,
  output logic [2:0]  rq_done_slot,
  output logic        eb_re,
  output logic [8:0]  eb_raddr,
  input  logic [63:0] eb_rdata,
  output logic [2:0]  ped_layer,
  output logic [3:0]  ped_start,
  input  logic [59:0] ped_window,
  output logic        ev_event,
  output logic [31:0] ro_data,
  output logic        ro_valid,
  output logic        ro_last,
  input  logic        ro_ready
);

  logic [3:0] hold_count;
  logic       held_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 4'd11;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign held_rst_n = rst_n && (hold_count == 4'd0);

  readout_formatter u_formatter (
    .rst_n (held_rst_n),
    .*
  );

endmodule

// Gated register file with the ports of release 1.3.
module register_file_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [15:0] acc_wdata,
  output logic [15:0] acc_rdata,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [15:0] bank_rdata,
  output logic        pt_enable,
  output logic [2:0]  pt_level,
  output logic [3:0]  pt_holdoff,
  output logic [7:0]  l1a_latency,
  output logic [3:0]  l1a_window,
  input  logic        ev_pt_taken,
  input  logic        ev_pt_dropped,
  input  logic [2:0]  pt_lost,
  input  logic        ev_l1a,
  input  logic        ev_l1a_miss,
  input  logic        ev_event,
  input  logic [7:0]  slot_alloc,
  input  logic        capture_busy,
  input  logic [3:0]  queue_depth,
  input  logic        capture_end,
  input  logic [6:0]  capture_len
);

  register_file u_register_file (
    .scan_en (1'b0),
    .*
  );

endmodule

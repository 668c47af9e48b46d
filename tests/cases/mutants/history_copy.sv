// Copy engine and charge history joined as in the capture unit, with slot write data shown only while it is written.
module history_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [191:0] write_data,
  input  logic         capture_start,
  input  logic [2:0]   capture_slot,
  input  logic [2:0]   pt_strip,
  input  logic [6:0]   pt_ring,
  output logic [3:0]   window_start,
  output logic         capture_busy,
  output logic         capture_end,
  output logic [6:0]   capture_len,
  output logic         eb_we,
  output logic [8:0]   eb_waddr,
  output logic [63:0]  eb_wdata
);

  logic        read_enable;
  logic [7:0]  read_address;
  logic        slice_active;
  logic        load_first;
  logic        load_second;
  logic        load_window;
  logic [5:0]  layer_select;
  logic [59:0] window;
  logic [63:0] copy_wdata;

  charge_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .active        (slice_active),
    .load_first    (load_first),
    .load_second   (load_second),
    .load_window   (load_window),
    .window_start  (window_start),
    .layer_select  (layer_select),
    .window        (window)
  );

  copy_engine u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture_start (capture_start),
    .capture_slot  (capture_slot),
    .pt_strip      (pt_strip),
    .pt_ring       (pt_ring),
    .window_start  (window_start),
    .capture_busy  (capture_busy),
    .capture_end   (capture_end),
    .capture_len   (capture_len),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .slice_active  (slice_active),
    .load_first    (load_first),
    .load_second   (load_second),
    .load_window   (load_window),
    .layer_select  (layer_select),
    .window        (window),
    .eb_we         (eb_we),
    .eb_waddr      (eb_waddr),
    .eb_wdata      (copy_wdata)
  );

  // The event buffers take write data only with eb_we, and the register
  // behind it has no reset, so it is compared only while it is written.
  assign eb_wdata = eb_we ? copy_wdata : 64'd0;

endmodule

// Capture side of the core: input packer, charge history, slot queue and copy engine.
module capture_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [143:0] adc_data,
  input  logic         adc_frame,
  input  logic         fc_l1a,
  input  logic         fc_bc0,
  output logic         sample_valid,
  output logic         sample_load,
  output logic [575:0] sample_data,
  output logic [6:0]   sample_ring,
  output logic [1:0]   sample_count,
  output logic [11:0]  sample_bx,
  input  logic         pt_valid,
  input  logic [2:0]   pt_strip,
  input  logic [2:0]   pt_quality,
  input  logic [6:0]   pt_ring,
  input  logic [11:0]  pt_bx,
  input  logic [7:0]   l1a_latency,
  input  logic [3:0]   l1a_window,
  output logic         ev_pt_taken,
  output logic         ev_pt_dropped,
  output logic         ev_l1a,
  output logic         ev_l1a_miss,
  output logic [7:0]   slot_alloc,
  output logic         capture_busy,
  output logic [3:0]   queue_depth,
  output logic         capture_end,
  output logic [6:0]   capture_len,
  output logic         rq_valid,
  output logic [2:0]   rq_slot,
  output logic [3:0]   rq_start,
  output logic [2:0]   rq_strip,
  output logic [2:0]   rq_quality,
  output logic [11:0]  rq_bx,
  input  logic         rq_take,
  input  logic         rq_done,
  input  logic [2:0]   rq_done_slot,
  output logic         eb_we,
  output logic [8:0]   eb_waddr,
  output logic [63:0]  eb_wdata
);

  // CROSSINGS AND HISTORY WRITES
  logic         crossing_start;
  logic         crossing_reset;
  logic [11:0]  crossing_number;
  logic         history_we;
  logic [7:0]   history_waddr;
  logic [191:0] history_wdata;

  // COPY CONTROL
  logic         capture_start;
  logic [2:0]   capture_slot;
  logic [3:0]   window_start;
  logic         read_enable;
  logic [7:0]   read_address;
  logic         slice_active;
  logic         load_first;
  logic         load_second;
  logic         load_window;
  logic [5:0]   layer_select;
  logic [59:0]  window;

  input_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .adc_data        (adc_data),
    .adc_frame       (adc_frame),
    .fc_bc0          (fc_bc0),
    .sample_valid    (sample_valid),
    .sample_load     (sample_load),
    .sample_data     (sample_data),
    .sample_ring     (sample_ring),
    .sample_count    (sample_count),
    .sample_bx       (sample_bx),
    .crossing_start  (crossing_start),
    .crossing_reset  (crossing_reset),
    .crossing_number (crossing_number),
    .history_we      (history_we),
    .history_waddr   (history_waddr),
    .history_wdata   (history_wdata)
  );

  charge_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (history_we),
    .write_address (history_waddr),
    .write_data    (history_wdata),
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

  queue_manager u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .fc_l1a          (fc_l1a),
    .crossing_start  (crossing_start),
    .crossing_reset  (crossing_reset),
    .crossing_number (crossing_number),
    .pt_valid        (pt_valid),
    .pt_strip        (pt_strip),
    .pt_quality      (pt_quality),
    .pt_bx           (pt_bx),
    .l1a_latency     (l1a_latency),
    .l1a_window      (l1a_window),
    .capture_busy    (capture_busy),
    .capture_end     (capture_end),
    .window_start    (window_start),
    .capture_start   (capture_start),
    .capture_slot    (capture_slot),
    .ev_pt_taken     (ev_pt_taken),
    .ev_pt_dropped   (ev_pt_dropped),
    .ev_l1a          (ev_l1a),
    .ev_l1a_miss     (ev_l1a_miss),
    .slot_alloc      (slot_alloc),
    .queue_depth     (queue_depth),
    .rq_valid        (rq_valid),
    .rq_slot         (rq_slot),
    .rq_start        (rq_start),
    .rq_strip        (rq_strip),
    .rq_quality      (rq_quality),
    .rq_bx           (rq_bx),
    .rq_take         (rq_take),
    .rq_done         (rq_done),
    .rq_done_slot    (rq_done_slot)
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
    .eb_wdata      (eb_wdata)
  );

endmodule

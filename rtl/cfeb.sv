// Digital core of the 48-strip cathode strip chamber front end.
module cfeb #(
  parameter int NUM_SHAPES = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] adc_data,
  input  logic         adc_frame,
  input  logic         fc_l1a,
  input  logic         fc_bc0,
  output logic         tp_valid,
  output logic [3:0]   tp_key,
  output logic [3:0]   tp_shape,
  output logic [2:0]   tp_quality,
  output logic [31:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  output logic         reg_ack,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  // SAMPLES AND CROSSINGS
  logic         sample_valid;
  logic         sample_load;
  logic [575:0] sample_data;
  logic [6:0]   sample_ring;
  logic [1:0]   sample_count;
  logic [11:0]  sample_bx;

  // PRETRIGGER
  logic         pt_valid;
  logic [2:0]   pt_strip;
  logic [2:0]   pt_quality;
  logic [6:0]   pt_ring;
  logic [11:0]  pt_bx;
  logic [2:0]   pt_lost;

  // CONFIGURATION BUS
  logic         acc_valid;
  logic         acc_we;
  logic [7:0]   acc_addr;
  logic [15:0]  acc_wdata;
  logic [15:0]  acc_rdata;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [15:0]  cfg_wdata;
  logic [15:0]  bank_rdata;
  logic         pt_enable;
  logic [2:0]   pt_level;
  logic [3:0]   pt_holdoff;
  logic [7:0]   l1a_latency;
  logic [3:0]   l1a_window;

  // EVENTS AND STATUS
  logic         ev_pt_taken;
  logic         ev_pt_dropped;
  logic         ev_l1a;
  logic         ev_l1a_miss;
  logic         ev_event;
  logic [7:0]   slot_alloc;
  logic         capture_busy;
  logic [3:0]   queue_depth;
  logic         capture_end;
  logic [6:0]   capture_len;

  // READOUT QUEUE AND EVENT BUFFERS
  logic         rq_valid;
  logic [2:0]   rq_slot;
  logic [3:0]   rq_start;
  logic [2:0]   rq_strip;
  logic [2:0]   rq_quality;
  logic [11:0]  rq_bx;
  logic         rq_take;
  logic         rq_done;
  logic [2:0]   rq_done_slot;
  logic         eb_we;
  logic [8:0]   eb_waddr;
  logic [63:0]  eb_wdata;
  logic         eb_re;
  logic [8:0]   eb_raddr;
  logic [63:0]  eb_rdata;

  // PEDESTAL WINDOW
  logic [2:0]   ped_layer;
  logic [3:0]   ped_start;
  logic [59:0]  ped_window;

  // CAPTURE SIDE: PACKER, HISTORY, QUEUE AND COPY ENGINE
  capture_unit u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .adc_data      (adc_data),
    .adc_frame     (adc_frame),
    .fc_l1a        (fc_l1a),
    .fc_bc0        (fc_bc0),
    .sample_valid  (sample_valid),
    .sample_load   (sample_load),
    .sample_data   (sample_data),
    .sample_ring   (sample_ring),
    .sample_count  (sample_count),
    .sample_bx     (sample_bx),
    .pt_valid      (pt_valid),
    .pt_strip      (pt_strip),
    .pt_quality    (pt_quality),
    .pt_ring       (pt_ring),
    .pt_bx         (pt_bx),
    .l1a_latency   (l1a_latency),
    .l1a_window    (l1a_window),
    .ev_pt_taken   (ev_pt_taken),
    .ev_pt_dropped (ev_pt_dropped),
    .ev_l1a        (ev_l1a),
    .ev_l1a_miss   (ev_l1a_miss),
    .slot_alloc    (slot_alloc),
    .capture_busy  (capture_busy),
    .queue_depth   (queue_depth),
    .capture_end   (capture_end),
    .capture_len   (capture_len),
    .rq_valid      (rq_valid),
    .rq_slot       (rq_slot),
    .rq_start      (rq_start),
    .rq_strip      (rq_strip),
    .rq_quality    (rq_quality),
    .rq_bx         (rq_bx),
    .rq_take       (rq_take),
    .rq_done       (rq_done),
    .rq_done_slot  (rq_done_slot),
    .eb_we         (eb_we),
    .eb_waddr      (eb_waddr),
    .eb_wdata      (eb_wdata)
  );

  // TRIGGER SIDE: HITS, PATTERNS AND PRETRIGGER
  trigger_unit #(
    .NUM_SHAPES (NUM_SHAPES)
  ) u_trigger (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_load  (sample_load),
    .sample_data  (sample_data),
    .sample_ring  (sample_ring),
    .sample_count (sample_count),
    .sample_bx    (sample_bx),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .bank_rdata   (bank_rdata),
    .pt_enable    (pt_enable),
    .pt_level     (pt_level),
    .pt_holdoff   (pt_holdoff),
    .ped_layer    (ped_layer),
    .ped_start    (ped_start),
    .ped_window   (ped_window),
    .tp_valid     (tp_valid),
    .tp_key       (tp_key),
    .tp_shape     (tp_shape),
    .tp_quality   (tp_quality),
    .pt_valid     (pt_valid),
    .pt_strip     (pt_strip),
    .pt_quality   (pt_quality),
    .pt_ring      (pt_ring),
    .pt_bx        (pt_bx),
    .pt_lost      (pt_lost)
  );

  // EVENT BUFFERS
  sram_512x32 u_event_buffer_low (
    .clk     (clk),
    .scan_en (scan_en),
    .we    (eb_we),
    .waddr (eb_waddr),
    .wdata (eb_wdata[31:0]),
    .re    (eb_re),
    .raddr (eb_raddr),
    .rdata (eb_rdata[31:0])
  );

  sram_512x32 u_event_buffer_high (
    .clk     (clk),
    .scan_en (scan_en),
    .we    (eb_we),
    .waddr (eb_waddr),
    .wdata (eb_wdata[63:32]),
    .re    (eb_re),
    .raddr (eb_raddr),
    .rdata (eb_rdata[63:32])
  );

  // READOUT
  readout_formatter u_formatter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rq_valid     (rq_valid),
    .rq_slot      (rq_slot),
    .rq_start     (rq_start),
    .rq_strip     (rq_strip),
    .rq_quality   (rq_quality),
    .rq_bx        (rq_bx),
    .rq_take      (rq_take),
    .rq_done      (rq_done),
    .rq_done_slot (rq_done_slot),
    .eb_re        (eb_re),
    .eb_raddr     (eb_raddr),
    .eb_rdata     (eb_rdata),
    .ped_layer    (ped_layer),
    .ped_start    (ped_start),
    .ped_window   (ped_window),
    .ev_event     (ev_event),
    .ro_data      (ro_data),
    .ro_valid     (ro_valid),
    .ro_last      (ro_last),
    .ro_ready     (ro_ready)
  );

  // REGISTER PORT AND REGISTERS
  register_port u_register_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_mode  (scan_mode),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .acc_valid  (acc_valid),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  register_file u_register_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .bank_rdata    (bank_rdata),
    .pt_enable     (pt_enable),
    .pt_level      (pt_level),
    .pt_holdoff    (pt_holdoff),
    .l1a_latency   (l1a_latency),
    .l1a_window    (l1a_window),
    .ev_pt_taken   (ev_pt_taken),
    .ev_pt_dropped (ev_pt_dropped),
    .pt_lost       (pt_lost),
    .ev_l1a        (ev_l1a),
    .ev_l1a_miss   (ev_l1a_miss),
    .ev_event      (ev_event),
    .slot_alloc    (slot_alloc),
    .capture_busy  (capture_busy),
    .queue_depth   (queue_depth),
    .capture_end   (capture_end),
    .capture_len   (capture_len)
  );

  // SCAN OUTPUTS
  scan_port u_scan_port (
    .scan_mode  (scan_mode),
    .chain_tail (8'b0),
    .scan_out   (scan_out)
  );

endmodule

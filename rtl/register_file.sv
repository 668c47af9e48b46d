// Core-domain register map with settings, status, counters and the bank bus.
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // ADDRESSES
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_PT_LEVEL     = 8'h02;
  localparam logic [7:0] ADDR_PT_HOLDOFF   = 8'h03;
  localparam logic [7:0] ADDR_L1A_LATENCY  = 8'h04;
  localparam logic [7:0] ADDR_L1A_WINDOW   = 8'h05;
  localparam logic [7:0] ADDR_STATUS       = 8'h06;
  localparam logic [7:0] ADDR_PT_COUNT     = 8'h07;
  localparam logic [7:0] ADDR_DROP_COUNT   = 8'h08;
  localparam logic [7:0] ADDR_L1A_COUNT    = 8'h09;
  localparam logic [7:0] ADDR_L1A_MISS     = 8'h0A;
  localparam logic [7:0] ADDR_EVENT_COUNT  = 8'h0B;
  localparam logic [7:0] ADDR_CLEAR        = 8'h0C;
  localparam logic [7:0] ADDR_CAPTURE_LAST = 8'h0D;
  localparam logic [7:0] ADDR_CAPTURE_MAX  = 8'h0E;

  // WRITE DECODE
  logic write;
  logic clear;
  logic bank_address;

  assign write = acc_valid && acc_we;
  assign clear = write && acc_addr == ADDR_CLEAR;
  assign bank_address = (acc_addr >= 8'h10 && acc_addr <= 8'h15) || (acc_addr >= 8'h40 && acc_addr <= 8'h6F);

  // BANK BUS
  assign cfg_we = write && bank_address;
  assign cfg_addr = acc_addr;
  assign cfg_wdata = acc_wdata;

  // SETTINGS
  // Each setting wider than one bit has a gate of its own in place of its hold
  // multiplexer, enabled by its own write.
  logic level_clock;
  logic holdoff_clock;
  logic latency_clock;
  logic window_clock;

  clock_gate u_level_gate (
    .clk     (clk),
    .enable  (write && acc_addr == ADDR_PT_LEVEL),
    .scan_en (scan_en),
    .gclk    (level_clock)
  );

  clock_gate u_holdoff_gate (
    .clk     (clk),
    .enable  (write && acc_addr == ADDR_PT_HOLDOFF),
    .scan_en (scan_en),
    .gclk    (holdoff_clock)
  );

  clock_gate u_latency_gate (
    .clk     (clk),
    .enable  (write && acc_addr == ADDR_L1A_LATENCY),
    .scan_en (scan_en),
    .gclk    (latency_clock)
  );

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (write && acc_addr == ADDR_L1A_WINDOW),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_enable <= 1'b0;
    end else if (write && acc_addr == ADDR_CONTROL) begin
      pt_enable <= acc_wdata[0];
    end
  end

  always_ff @(posedge level_clock or negedge rst_n) begin
    if (!rst_n) begin
      pt_level <= 3'd4;
    end else begin
      pt_level <= acc_wdata[2:0];
    end
  end

  always_ff @(posedge holdoff_clock or negedge rst_n) begin
    if (!rst_n) begin
      pt_holdoff <= 4'd4;
    end else begin
      pt_holdoff <= acc_wdata[3:0];
    end
  end

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      l1a_latency <= 8'd64;
    end else begin
      l1a_latency <= acc_wdata[7:0];
    end
  end

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      l1a_window <= 4'd3;
    end else begin
      l1a_window <= acc_wdata[3:0];
    end
  end

  // COUNTERS
  // A counter is clocked on its event or a clear. The drop count was clocked in
  // every cycle before its gate, so it also loads while the core reset is
  // asserted and at the first edge after it. The event counter stays on the
  // core clock, because its event comes from ro_ready and its registers are
  // port registers of that input.
  logic [15:0] pt_count;
  logic [15:0] drop_count;
  logic [15:0] l1a_count;
  logic [15:0] l1a_miss_count;
  logic [15:0] event_count;
  logic [3:0]  drop_increment;
  logic [16:0] drop_sum;
  logic [15:0] drop_next;
  logic        drop_reset_load;
  logic        drop_load;

  assign drop_increment = {3'b000, ev_pt_dropped} + {1'b0, pt_lost};
  assign drop_sum = {1'b0, drop_count} + {13'd0, drop_increment};
  assign drop_next = clear ? 16'd0 : (drop_sum[16] ? 16'hFFFF : drop_sum[15:0]);
  assign drop_load = drop_reset_load || clear || ev_pt_dropped || pt_lost != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_reset_load <= 1'b1;
    end else begin
      drop_reset_load <= 1'b0;
    end
  end

  logic pt_count_clock;
  logic drop_clock;
  logic l1a_count_clock;
  logic l1a_miss_clock;

  clock_gate u_pt_count_gate (
    .clk     (clk),
    .enable  (clear || ev_pt_taken),
    .scan_en (scan_en),
    .gclk    (pt_count_clock)
  );

  clock_gate u_drop_gate (
    .clk     (clk),
    .enable  (drop_load),
    .scan_en (scan_en),
    .gclk    (drop_clock)
  );

  clock_gate u_l1a_count_gate (
    .clk     (clk),
    .enable  (clear || ev_l1a),
    .scan_en (scan_en),
    .gclk    (l1a_count_clock)
  );

  clock_gate u_l1a_miss_gate (
    .clk     (clk),
    .enable  (clear || ev_l1a_miss),
    .scan_en (scan_en),
    .gclk    (l1a_miss_clock)
  );

  always_ff @(posedge pt_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      pt_count <= '0;
    end else if (clear) begin
      pt_count <= '0;
    end else if (pt_count != 16'hFFFF) begin
      pt_count <= pt_count + 16'd1;
    end
  end

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_next;
    end
  end

  always_ff @(posedge l1a_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      l1a_count <= '0;
    end else if (clear) begin
      l1a_count <= '0;
    end else if (l1a_count != 16'hFFFF) begin
      l1a_count <= l1a_count + 16'd1;
    end
  end

  always_ff @(posedge l1a_miss_clock or negedge rst_n) begin
    if (!rst_n) begin
      l1a_miss_count <= '0;
    end else if (clear) begin
      l1a_miss_count <= '0;
    end else if (l1a_miss_count != 16'hFFFF) begin
      l1a_miss_count <= l1a_miss_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end else if (clear) begin
      event_count <= '0;
    end else if (ev_event && event_count != 16'hFFFF) begin
      event_count <= event_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      drop_hold_check: assert (drop_load || drop_next === drop_count)
        else $error("drop count changes with its gate off");
    end
  end

  // CAPTURE LENGTH
  logic [6:0] capture_last;
  logic [6:0] capture_max;
  logic       last_clock;
  logic       max_clock;

  clock_gate u_last_gate (
    .clk     (clk),
    .enable  (capture_end),
    .scan_en (scan_en),
    .gclk    (last_clock)
  );

  clock_gate u_max_gate (
    .clk     (clk),
    .enable  (clear || capture_end),
    .scan_en (scan_en),
    .gclk    (max_clock)
  );

  always_ff @(posedge last_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_last <= '0;
    end else begin
      capture_last <= capture_len;
    end
  end

  always_ff @(posedge max_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_max <= '0;
    end else if (clear) begin
      capture_max <= '0;
    end else if (capture_len > capture_max) begin
      capture_max <= capture_len;
    end
  end

  // READ DATA
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    case (acc_addr)
      ADDR_ID:           read_data = 16'hCFEB;
      ADDR_CONTROL:      read_data = {15'd0, pt_enable};
      ADDR_PT_LEVEL:     read_data = {13'd0, pt_level};
      ADDR_PT_HOLDOFF:   read_data = {12'd0, pt_holdoff};
      ADDR_L1A_LATENCY:  read_data = {8'd0, l1a_latency};
      ADDR_L1A_WINDOW:   read_data = {12'd0, l1a_window};
      ADDR_STATUS:       read_data = {3'd0, queue_depth, capture_busy, slot_alloc};
      ADDR_PT_COUNT:     read_data = pt_count;
      ADDR_DROP_COUNT:   read_data = drop_count;
      ADDR_L1A_COUNT:    read_data = l1a_count;
      ADDR_L1A_MISS:     read_data = l1a_miss_count;
      ADDR_EVENT_COUNT:  read_data = event_count;
      ADDR_CAPTURE_LAST: read_data = {9'd0, capture_last};
      ADDR_CAPTURE_MAX:  read_data = {9'd0, capture_max};
      default:           read_data = bank_address ? bank_rdata : 16'h0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= '0;
    end else begin
      acc_rdata <= read_data;
    end
  end

endmodule

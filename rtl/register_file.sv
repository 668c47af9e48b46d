// Core-domain register map with settings, status, counters and the bank bus.
module register_file (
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_enable   <= 1'b0;
      pt_level    <= 3'd4;
      pt_holdoff  <= 4'd4;
      l1a_latency <= 8'd64;
      l1a_window  <= 4'd3;
    end else if (write) begin
      case (acc_addr)
        ADDR_CONTROL:     pt_enable   <= acc_wdata[0];
        ADDR_PT_LEVEL:    pt_level    <= acc_wdata[2:0];
        ADDR_PT_HOLDOFF:  pt_holdoff  <= acc_wdata[3:0];
        ADDR_L1A_LATENCY: l1a_latency <= acc_wdata[7:0];
        ADDR_L1A_WINDOW:  l1a_window  <= acc_wdata[3:0];
        default:          ;
      endcase
    end
  end

  // COUNTERS
  logic [15:0] pt_count;
  logic [15:0] drop_count;
  logic [15:0] l1a_count;
  logic [15:0] l1a_miss_count;
  logic [15:0] event_count;
  logic [3:0]  drop_increment;
  logic [16:0] drop_sum;

  assign drop_increment = {3'b000, ev_pt_dropped} + {1'b0, pt_lost};
  assign drop_sum = {1'b0, drop_count} + {13'd0, drop_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_count       <= '0;
      drop_count     <= '0;
      l1a_count      <= '0;
      l1a_miss_count <= '0;
      event_count    <= '0;
    end else if (clear) begin
      pt_count       <= '0;
      drop_count     <= '0;
      l1a_count      <= '0;
      l1a_miss_count <= '0;
      event_count    <= '0;
    end else begin
      if (ev_pt_taken && pt_count != 16'hFFFF) begin
        pt_count <= pt_count + 16'd1;
      end
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      if (ev_l1a && l1a_count != 16'hFFFF) begin
        l1a_count <= l1a_count + 16'd1;
      end
      if (ev_l1a_miss && l1a_miss_count != 16'hFFFF) begin
        l1a_miss_count <= l1a_miss_count + 16'd1;
      end
      if (ev_event && event_count != 16'hFFFF) begin
        event_count <= event_count + 16'd1;
      end
    end
  end

  // CAPTURE LENGTH
  logic [6:0] capture_last;
  logic [6:0] capture_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_last <= '0;
      capture_max  <= '0;
    end else begin
      if (capture_end) begin
        capture_last <= capture_len;
      end
      if (clear) begin
        capture_max <= '0;
      end else if (capture_end && capture_len > capture_max) begin
        capture_max <= capture_len;
      end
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

// Four-phase register port on reg_clk with a toggle crossing into the core domain.
module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic [15:0] acc_rdata
);

  // PORT RESETS
  logic port_rst_n;
  logic core_running_pin;
  logic core_running;
  logic core_held;

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (port_rst_n)
  );

  assign core_running_pin = rst_n | scan_mode;

  sync_2ff u_core_running (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .clear (1'b0),
    .d     (core_running_pin),
    .q     (core_running)
  );

  assign core_held = !core_running;

  // PORT SIDE
  logic        port_idle;        // crossing cleared on the port side
  logic        request_toggle;
  logic        request_busy;
  logic        ack_toggle;
  logic        ack_toggle_sync;
  logic        ack_level;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic [15:0] read_hold;
  logic        request_start;
  logic        request_finish;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .clear (core_held),
    .d     (ack_toggle),
    .q     (ack_toggle_sync)
  );

  assign request_start = !port_idle && !request_busy && !reg_ack && reg_req;
  assign request_finish = request_busy && (ack_level == request_toggle);

  // A core reset clears ack_toggle at once, but reaches core_held through two flops, while the
  // toggle passes two synchronizer flops and ack_level before it is compared. The clear is
  // therefore active no later than the cycle in which a cleared toggle could finish a request,
  // and the clear has priority.
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_idle      <= 1'b1;
      request_toggle <= 1'b0;
      request_busy   <= 1'b0;
      ack_level      <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else if (core_held) begin
      port_idle      <= 1'b1;
      request_toggle <= 1'b0;
      request_busy   <= 1'b0;
      ack_level      <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      port_idle <= 1'b0;
      ack_level <= ack_toggle_sync;
      if (request_start) begin
        request_toggle <= !request_toggle;
        request_busy   <= 1'b1;
      end
      if (request_finish) begin
        request_busy <= 1'b0;
        reg_ack      <= 1'b1;
        reg_rdata    <= held_we ? 16'h0000 : read_hold;
      end
      if (reg_ack && !reg_req) begin
        reg_ack   <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // CORE SIDE
  logic port_idle_sync;
  logic core_armed;             // port side seen idle since the core reset
  logic crossing_clear;
  logic request_toggle_sync;
  logic request_level;
  logic request_seen;
  logic request_serve;
  logic read_pending;

  sync_2ff u_port_idle (
    .clk   (clk),
    .rst_n (core_rst_n),
    .clear (1'b0),
    .d     (port_idle),
    .q     (port_idle_sync)
  );

  // After its own reset the core waits until the port side has been seen idle. A short core
  // reset can end before the port side notices it, and a request toggle left over from before
  // the reset must not be served.
  assign crossing_clear = !core_armed || port_idle_sync;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .clear (crossing_clear),
    .d     (request_toggle),
    .q     (request_toggle_sync)
  );

  assign request_serve = request_level != request_seen;

  // A port reset sets port_idle and clears request_toggle in the same instant. port_idle reaches
  // crossing_clear through two flops, and the toggle needs two synchronizer flops and
  // request_level before request_serve can see it, so the clear always blocks that access.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_armed    <= 1'b0;
      request_level <= 1'b0;
      request_seen  <= 1'b0;
      acc_valid     <= 1'b0;
      read_pending  <= 1'b0;
      ack_toggle    <= 1'b0;
    end else begin
      if (port_idle_sync) begin
        core_armed <= 1'b1;
      end
      if (crossing_clear) begin
        request_level <= 1'b0;
        request_seen  <= 1'b0;
        acc_valid     <= 1'b0;
        read_pending  <= 1'b0;
        ack_toggle    <= 1'b0;
      end else begin
        request_level <= request_toggle_sync;
        acc_valid     <= request_serve;
        read_pending  <= acc_valid;
        if (request_serve) begin
          request_seen <= request_level;
        end
        if (read_pending) begin
          ack_toggle <= request_seen;
        end
      end
    end
  end

  // ACCESS AND READ DATA
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_we    <= 1'b0;
      acc_addr  <= '0;
      acc_wdata <= '0;
    end else if (request_serve && !crossing_clear) begin
      acc_we    <= held_we;
      acc_addr  <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  // The read data has no reset because an acknowledge already on its way to the port side
  // must still find it after a core reset.
  always_ff @(posedge clk) begin
    if (read_pending && !crossing_clear) begin
      read_hold <= acc_rdata;
    end
  end

endmodule

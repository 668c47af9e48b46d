// Shift test of the eight scan chains of a cfeb netlist.
`timescale 1ns/1ps
module scan_shift_sim;

  localparam int CHAINS = 8;
  localparam int PATTERN = 512;

  logic       clk = 0;
  logic       scan_en = 1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cfeb dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .adc_data   (144'b0),
    .adc_frame  (1'b0),
    .fc_l1a     (1'b0),
    .fc_bc0     (1'b0),
    .tp_valid   (),
    .tp_key     (),
    .tp_shape   (),
    .tp_quality (),
    .ro_data    (),
    .ro_valid   (),
    .ro_last    (),
    .ro_ready   (1'b0),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'b0),
    .reg_wdata  (16'b0),
    .reg_rdata  (),
    .reg_ack    (),
    .scan_en    (scan_en),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int limit;
  int inverted = 0;
  logic [7:0] tail;

  // A chain with an odd count of inverters shifts its data out inverted.
  assign tail = scan_out ^ inverted[7:0];
  int lengths [CHAINS];
  logic [PATTERN-1:0] sent [CHAINS];
  int errors = 0;

  // SHIFT CYCLE
  // Inputs change and outputs are read at the falling edge, in 20 MHz shift.
  task automatic shift(input logic [7:0] bits);
    scan_in = bits;
    #25 clk = 1;
    #25 clk = 0;
  endtask

  initial begin
    logic [31:0] lfsr [CHAINS];
    bit          seen [CHAINS];
    logic [7:0]  bits;
    int          index;

    if (!$value$plusargs("limit=%d", limit)) begin
      $fatal(1, "give +limit=N, at least the longest chain");
    end
    void'($value$plusargs("inverted=%d", inverted));

    // FLUSH
    repeat (limit) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (tail[chain] !== 1'b0) begin
        $display("chain %0d: scan_out is %b after %0d zeros", chain, tail[chain], limit);
        errors++;
      end
    end

    // LENGTH
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain] = 0;
      lengths[chain] = -1;
    end
    shift('1);
    for (int cycle = 1; cycle <= limit + 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!seen[chain] && tail[chain] === 1'b1) begin
          seen[chain] = 1;
          lengths[chain] = cycle;
        end
      end
      shift('0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        $display("chain %0d: the marker never reached scan_out", chain);
        errors++;
      end
    end

    // PATTERN
    // Each chain gets its own pseudo-random sequence, and every bit that comes
    // out is compared with the one that went in a chain length earlier.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < PATTERN + limit; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        bits[chain] = lfsr[chain][0];
        if (cycle < PATTERN) sent[chain][cycle] = bits[chain];
      end
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle + 1 - lengths[chain];
        if (lengths[chain] > 0 && index >= 0 && index < PATTERN) begin
          if (tail[chain] !== sent[chain][index]) begin
            if (errors < 20) begin
              $display("chain %0d: bit %0d came out as %b, sent %b", chain, index, tail[chain], sent[chain][index]);
            end
            errors++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("LENGTH %0d %0d", chain, lengths[chain]);
    end
    if (errors) begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

// Event readout with pedestal subtraction, CRC-16 and a valid/ready word stream.
module readout_formatter (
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

  localparam int READS = 45;
  localparam int GROUPS = 48;
  localparam int WORDS = 90;
  localparam int READ_DEPTH = 4;
  localparam int GROUP_DEPTH = 4;
  localparam int FIFO_DEPTH = 4;

  // EVENT CONTEXT
  logic        busy;
  logic        header_pending;
  logic [2:0]  event_slot;
  logic [3:0]  event_start;
  logic [2:0]  event_strip;
  logic [2:0]  event_quality;
  logic [11:0] event_bx;
  logic [4:0]  strip_inside;    // window position within strips 0 to 7
  logic        trailer_push;
  logic [4:0]  take_inside;

  assign rq_take = !busy && rq_valid;

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      int strip;
      strip = int'($signed(rq_start)) + position;
      take_inside[position] = strip >= 0 && strip <= 7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      event_slot     <= '0;
      event_start    <= '0;
      event_strip    <= '0;
      event_quality  <= '0;
      event_bx       <= '0;
      strip_inside   <= '0;
    end else if (rq_take) begin
      busy           <= 1'b1;
      event_slot     <= rq_slot;
      event_start    <= rq_start;
      event_strip    <= rq_strip;
      event_quality  <= rq_quality;
      event_bx       <= rq_bx;
      strip_inside   <= take_inside;
    end else if (trailer_push) begin
      busy <= 1'b0;
    end
  end

  // READ ISSUE
  logic [5:0] read_index;
  logic       read_issue;
  logic       read_wait;
  logic       read_push;
  logic       read_pop;
  logic [2:0] read_count;
  logic [2:0] read_credit;

  assign read_credit = read_count + {2'b00, eb_re} + {2'b00, read_wait} + {2'b00, read_push};
  assign read_issue = busy && read_index < 6'(READS) && read_credit < 3'(READ_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      eb_re      <= 1'b0;
      eb_raddr   <= '0;
      read_wait  <= 1'b0;
      read_push  <= 1'b0;
    end else begin
      if (rq_take) begin
        read_index <= '0;
      end else if (read_issue) begin
        read_index <= read_index + 6'd1;
      end
      eb_re     <= read_issue;
      read_wait <= eb_re;
      read_push <= read_wait;
      if (read_issue) begin
        eb_raddr <= {event_slot, read_index};
      end
    end
  end

  // READ QUEUE
  logic [63:0] read_queue [READ_DEPTH];
  logic        read_clock;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_push || read_pop),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    for (int entry = 0; entry < READ_DEPTH; entry++) begin
      if (read_pop) begin
        if (read_push && 3'(entry) == read_count - 3'd1) begin
          read_queue[entry] <= eb_rdata;
        end else if (entry < READ_DEPTH - 1) begin
          read_queue[entry] <= read_queue[entry + 1];
        end
      end else if (read_push && 3'(entry) == read_count) begin
        read_queue[entry] <= eb_rdata;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + {2'b00, read_push} - {2'b00, read_pop};
    end
  end

  // GROUP EXTRACT
  // A group is one layer of one sample, 60 bits at stream bit 60g, so its five pedestals
  // are one pedestal window and need no per-value selection.
  logic [5:0]   group_index;
  logic [5:0]   group_offset;   // bit offset of the group in the oldest queued read
  logic         group_high;
  logic         group_fire;
  logic [2:0]   group_count;
  logic [2:0]   group_credit;
  logic         extract_valid;
  logic         subtract_valid;
  logic [127:0] read_window;
  logic [59:0]  extract_next;

  assign group_high = group_offset >= 6'd8;
  assign group_credit = group_count + {2'b00, extract_valid} + {2'b00, subtract_valid};
  assign group_fire = busy && group_index < 6'(GROUPS) && read_count >= (group_high ? 3'd2 : 3'd1) &&
                      group_credit < 3'(GROUP_DEPTH);
  assign read_pop = group_fire && group_offset >= 6'd4;
  assign read_window = {read_queue[1], read_queue[0]};
  assign extract_next = 60'(read_window >> group_offset);
  assign ped_start = event_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_index  <= '0;
      group_offset <= '0;
      ped_layer    <= '0;
    end else if (rq_take) begin
      group_index  <= '0;
      group_offset <= '0;
      ped_layer    <= '0;
    end else if (group_fire) begin
      group_index  <= group_index + 6'd1;
      group_offset <= group_offset - 6'd4;
      ped_layer    <= ped_layer == 3'd5 ? 3'd0 : ped_layer + 3'd1;
    end
  end

  // PEDESTAL SUBTRACTION
  // The pedestal window is registered before the subtraction because it comes from the banks
  // at the far end of the logic column.
  logic [59:0] extract_data;
  logic [59:0] subtract_data;
  logic [59:0] pedestal_data;
  logic [59:0] group_result;
  logic        extract_clock;
  logic        subtract_clock;

  clock_gate u_extract_gate (
    .clk     (clk),
    .enable  (group_fire),
    .scan_en (scan_en),
    .gclk    (extract_clock)
  );

  clock_gate u_subtract_gate (
    .clk     (clk),
    .enable  (extract_valid),
    .scan_en (scan_en),
    .gclk    (subtract_clock)
  );

  always_ff @(posedge extract_clock) begin
    extract_data <= extract_next;
  end

  always_ff @(posedge subtract_clock) begin
    subtract_data <= extract_data;
    pedestal_data <= ped_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extract_valid  <= 1'b0;
      subtract_valid <= 1'b0;
    end else begin
      extract_valid  <= group_fire;
      subtract_valid <= extract_valid;
    end
  end

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      logic [11:0] charge;
      logic [11:0] pedestal;
      charge = subtract_data[12*position +: 12];
      pedestal = pedestal_data[12*position +: 12];
      if (strip_inside[position] && charge > pedestal) begin
        group_result[12*position +: 12] = charge - pedestal;
      end else begin
        group_result[12*position +: 12] = 12'd0;
      end
    end
  end

  // GROUP QUEUE
  logic [59:0] group_queue [GROUP_DEPTH];
  logic        group_push;
  logic        group_pop;
  logic        group_clock;

  assign group_push = subtract_valid;

  clock_gate u_group_gate (
    .clk     (clk),
    .enable  (group_push || group_pop),
    .scan_en (scan_en),
    .gclk    (group_clock)
  );

  always_ff @(posedge group_clock) begin
    for (int entry = 0; entry < GROUP_DEPTH; entry++) begin
      if (group_pop) begin
        if (group_push && 3'(entry) == group_count - 3'd1) begin
          group_queue[entry] <= group_result;
        end else if (entry < GROUP_DEPTH - 1) begin
          group_queue[entry] <= group_queue[entry + 1];
        end
      end else if (group_push && 3'(entry) == group_count) begin
        group_queue[entry] <= group_result;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
    end else begin
      group_count <= group_count + {2'b00, group_push} - {2'b00, group_pop};
    end
  end

  // WORD ASSEMBLY
  logic [6:0]   word_index;
  logic [5:0]   word_offset;    // bit offset of the word in the oldest queued group
  logic         word_high;
  logic         fifo_space;
  logic         header_push;
  logic         data_push;
  logic         fifo_push;
  logic [31:0]  fifo_word;
  logic [119:0] group_window;
  logic [31:0]  data_word;
  logic [2:0]   fifo_count;
  logic [15:0]  crc;
  logic [31:0]  crc_data;
  logic         crc_pending;

  assign word_high = word_offset >= 6'd32;
  assign fifo_space = fifo_count < 3'(FIFO_DEPTH);
  assign header_push = busy && header_pending && fifo_space;
  assign data_push = busy && !header_pending && word_index < 7'(WORDS) &&
                     group_count >= (word_high ? 3'd2 : 3'd1) && fifo_space;
  assign trailer_push = busy && word_index == 7'(WORDS) && !crc_pending && fifo_space;
  assign fifo_push = header_push || data_push || trailer_push;
  assign group_pop = data_push && word_offset >= 6'd28;
  assign group_window = {group_queue[1], group_queue[0]};
  assign data_word = 32'(group_window >> word_offset);

  always_comb begin
    if (header_pending) begin
      fifo_word = {4'hA, event_start, event_strip, event_quality, 6'd0, event_bx};
    end else if (word_index == 7'(WORDS)) begin
      fifo_word = {4'hF, 12'd0, crc};
    end else begin
      fifo_word = data_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      word_index     <= '0;
      word_offset    <= '0;
    end else if (rq_take) begin
      header_pending <= 1'b1;
      word_index     <= '0;
      word_offset    <= '0;
    end else begin
      if (header_push) begin
        header_pending <= 1'b0;
      end
      if (data_push) begin
        word_index  <= word_index + 7'd1;
        word_offset <= group_pop ? word_offset - 6'd28 : word_offset + 6'd32;
      end
    end
  end

  // CRC
  function automatic logic [15:0] crc_update(input logic [15:0] state, input logic [31:0] word);
    logic [15:0] next;
    next = state;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (next[15] ^ word[bit_index]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

  // The CRC is updated from a registered copy of the pushed word to keep the XOR tree
  // away from the word shifter, so the trailer waits one cycle for the last update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc         <= '0;
      crc_pending <= 1'b0;
    end else begin
      if (rq_take) begin
        crc <= 16'hFFFF;
      end else if (crc_pending) begin
        crc <= crc_update(crc, crc_data);
      end
      crc_pending <= header_push || data_push;
    end
  end

  always_ff @(posedge clk) begin
    if (header_push || data_push) begin
      crc_data <= fifo_word;
    end
  end

  // OUTPUT FIFO
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [2:0]  fifo_slot [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic        ro_load;
  logic        fifo_pop;
  logic [2:0]  ro_slot;

  // ro_ready only selects between holding the output word and loading the next one.
  assign ro_load = !ro_valid || ro_ready;
  assign fifo_pop = ro_load && fifo_count != 3'd0;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= fifo_word;
      fifo_slot[fifo_write] <= event_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_last  <= '0;
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_last[fifo_write] <= trailer_push;
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_data  <= '0;
      ro_last  <= 1'b0;
      ro_slot  <= '0;
    end else if (ro_load) begin
      ro_valid <= fifo_count != 3'd0;
      ro_data  <= fifo_count != 3'd0 ? fifo_data[fifo_read] : 32'd0;
      ro_last  <= fifo_count != 3'd0 && fifo_last[fifo_read];
      ro_slot  <= fifo_count != 3'd0 ? fifo_slot[fifo_read] : 3'd0;
    end
  end

  // EVENT DONE
  assign ev_event = ro_valid && ro_ready && ro_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_done      <= 1'b0;
      rq_done_slot <= '0;
    end else begin
      rq_done      <= ev_event;
      rq_done_slot <= ev_event ? ro_slot : 3'd0;
    end
  end

endmodule

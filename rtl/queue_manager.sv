// Slot table, pretrigger take, L1A match and readout queue.
module queue_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fc_l1a,
  input  logic        crossing_start,
  input  logic        crossing_reset,
  input  logic [11:0] crossing_number,
  input  logic        pt_valid,
  input  logic [2:0]  pt_strip,
  input  logic [2:0]  pt_quality,
  input  logic [11:0] pt_bx,
  input  logic [7:0]  l1a_latency,
  input  logic [3:0]  l1a_window,
  input  logic        capture_busy,
  input  logic        capture_end,
  input  logic [3:0]  window_start,
  output logic        capture_start,
  output logic [2:0]  capture_slot,
  output logic        ev_pt_taken,
  output logic        ev_pt_dropped,
  output logic        ev_l1a,
  output logic        ev_l1a_miss,
  output logic [7:0]  slot_alloc,
  output logic [3:0]  queue_depth,
  output logic        rq_valid,
  output logic [2:0]  rq_slot,
  output logic [3:0]  rq_start,
  output logic [2:0]  rq_strip,
  output logic [2:0]  rq_quality,
  output logic [11:0] rq_bx,
  input  logic        rq_take,
  input  logic        rq_done,
  input  logic [2:0]  rq_done_slot
);

  localparam int SLOTS = 8;
  localparam logic [12:0] CROSSINGS = 13'd3564;
  localparam logic [11:0] LAST_AGE = 12'd3563;

  // Ages count modulo 3564, as crossing numbers do. When fc_bc0 renumbers the
  // crossings between a peak and its take, the take age can be 3562 or 3563,
  // and the age wraps to 0 in a later crossing.
  function automatic logic [11:0] following(input logic [11:0] age);
    return (age == LAST_AGE) ? 12'd0 : age + 12'd1;
  endfunction

  // FAST COMMAND REGISTER
  logic l1a;
  logic l1a_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1a <= 1'b0;
    end else begin
      l1a <= fc_l1a;
    end
  end

  assign l1a_seen = crossing_start && l1a;

  // WINDOW LIMITS
  // The limits are kept one crossing ahead (age minus one) for the flags below.
  logic [3:0] window_length;
  logic [8:0] close_age;
  logic [8:0] open_limit;
  logic [8:0] close_limit;
  logic [8:0] open_ahead;
  logic [8:0] close_ahead;
  logic       open_always;

  assign window_length = (l1a_window == 4'd0) ? 4'd1 : l1a_window;
  assign close_age = {1'b0, l1a_latency} + {5'd0, window_length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_limit  <= 9'd0;
      close_limit <= 9'd0;
      open_ahead  <= 9'd0;
      close_ahead <= 9'd0;
      open_always <= 1'b1;
    end else begin
      open_limit  <= {1'b0, l1a_latency};
      close_limit <= close_age;
      open_ahead  <= {1'b0, l1a_latency} - 9'd1;
      close_ahead <= close_age - 9'd1;
      open_always <= (l1a_latency == 8'd0);
    end
  end

  // SLOT TABLE
  logic [7:0]  valid;
  logic [7:0]  matched;
  logic [7:0]  closed;
  logic [7:0]  captured;
  logic [7:0]  fresh;
  logic [11:0] slot_bx      [SLOTS];
  logic [2:0]  slot_strip   [SLOTS];
  logic [2:0]  slot_quality [SLOTS];
  logic [3:0]  slot_start   [SLOTS];
  logic [11:0] age          [SLOTS];
  logic [11:0] reset_age    [SLOTS];   // age in a crossing that fc_bc0 numbers 0
  logic [7:0]  closing_ahead;
  logic [7:0]  window_ahead;
  logic [7:0]  closing_reset;
  logic [7:0]  window_reset;
  logic [7:0]  older        [SLOTS];   // older[s][t] is set when s beats t, for s < t

  assign slot_alloc = valid;

  // AGE STEP
  logic [11:0] age_next [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!crossing_start) begin
        age_next[slot] = age[slot];
      end else if (crossing_reset) begin
        age_next[slot] = reset_age[slot];
      end else begin
        age_next[slot] = following(age[slot]);
      end
    end
  end

  // WINDOW EVENTS OF THIS CROSSING
  // A slot taken in the previous cycle has no valid flags yet and is left out of
  // this crossing. Two crossings start that close together only after an early frame.
  logic [7:0] closing;
  logic [7:0] in_window;
  logic [7:0] match;
  logic [7:0] winner;
  logic       any_match;
  logic [2:0] winner_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      closing[slot] = crossing_start && !fresh[slot] && (crossing_reset ? closing_reset[slot] : closing_ahead[slot]);
      in_window[slot] = crossing_reset ? window_reset[slot] : window_ahead[slot];
      match[slot] = l1a_seen && valid[slot] && !matched[slot] && !closed[slot] && !fresh[slot] && in_window[slot];
    end
  end

  // OLDEST MATCH
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      winner[slot] = match[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot) begin
          winner[slot] = winner[slot] && (!match[other] || !older[other][slot]);
        end else if (other > slot) begin
          winner[slot] = winner[slot] && (!match[other] || older[slot][other]);
        end
      end
    end
  end

  always_comb begin
    any_match = |match;
    winner_slot = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (winner[slot]) begin
        winner_slot = 3'(slot);
      end
    end
  end

  // FREE SLOTS AND TAKE
  logic [7:0] free;
  logic [7:0] released;
  logic       any_free;
  logic [2:0] free_slot;
  logic       take;
  logic [7:0] taken;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      released[slot] = (rq_done && (rq_done_slot == 3'(slot)))
                    || (!matched[slot] && captured[slot] && (closed[slot] || closing[slot]));
      free[slot] = !valid[slot] || released[slot];
    end
  end

  always_comb begin
    any_free = |free;
    free_slot = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  assign take = pt_valid && !capture_busy && any_free;
  assign capture_start = take;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      taken[slot] = take && (free_slot == 3'(slot));
    end
  end

  // AGE AT TAKE
  // The take is in the crossing numbered crossing_number, and the age is that
  // number less the peak crossing, modulo 3564.
  logic [12:0] elapsed;
  logic [11:0] take_age;
  logic [11:0] take_reset_age;

  assign elapsed = {1'b0, crossing_number} - {1'b0, pt_bx};
  assign take_age = 12'(elapsed[12] ? elapsed + CROSSINGS : elapsed);
  assign take_reset_age = (pt_bx == 12'd0) ? 12'd0 : 12'(CROSSINGS - {1'b0, pt_bx});

  // SLOT UPDATE
  logic start_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid         <= 8'd0;
      matched       <= 8'd0;
      closed        <= 8'd0;
      captured      <= 8'd0;
      fresh         <= 8'd0;
      capture_slot  <= 3'd0;
      start_pending <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_bx[slot]      <= 12'd0;
        slot_strip[slot]   <= 3'd0;
        slot_quality[slot] <= 3'd0;
        slot_start[slot]   <= 4'd0;
        age[slot]          <= 12'd0;
        reset_age[slot]    <= 12'd0;
      end
    end else begin
      fresh         <= taken;
      start_pending <= take;
      if (take) begin
        capture_slot <= free_slot;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (taken[slot]) begin
          valid[slot]        <= 1'b1;
          matched[slot]      <= 1'b0;
          closed[slot]       <= 1'b0;
          captured[slot]     <= 1'b0;
          slot_bx[slot]      <= pt_bx;
          slot_strip[slot]   <= pt_strip;
          slot_quality[slot] <= pt_quality;
          age[slot]          <= take_age;
          reset_age[slot]    <= take_reset_age;
        end else begin
          age[slot] <= age_next[slot];
          if (valid[slot] && released[slot]) begin
            valid[slot] <= 1'b0;
          end
          if (winner[slot]) begin
            matched[slot] <= 1'b1;
          end
          if (closing[slot]) begin
            closed[slot] <= 1'b1;
          end
          if (capture_end && (capture_slot == 3'(slot))) begin
            captured[slot] <= 1'b1;
          end
        end
        // The window start is copied from the window control register one cycle
        // after the take, so the slot keeps whatever that register was given.
        if (start_pending && (capture_slot == 3'(slot))) begin
          slot_start[slot] <= window_start;
        end
      end
    end
  end

  // FLAGS FOR THE NEXT CROSSING
  // The next crossing's age is age_next plus one, or 0 where age_next is the
  // last age of the orbit.
  logic [7:0] wrapping;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      wrapping[slot] = age_next[slot] == LAST_AGE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_ahead <= 8'd0;
      window_ahead  <= 8'd0;
      closing_reset <= 8'd0;
      window_reset  <= 8'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        older[slot] <= 8'd0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        closing_ahead[slot] <= !wrapping[slot] && (age_next[slot] >= {3'd0, close_ahead});
        window_ahead[slot]  <= (open_always || (!wrapping[slot] && (age_next[slot] >= {3'd0, open_ahead})))
                            && (wrapping[slot] || (age_next[slot] < {3'd0, close_ahead}));
        closing_reset[slot] <= reset_age[slot] >= {3'd0, close_limit};
        window_reset[slot]  <= (reset_age[slot] >= {3'd0, open_limit}) && (reset_age[slot] < {3'd0, close_limit});
        for (int other = 0; other < SLOTS; other++) begin
          older[slot][other] <= (other > slot)
                             && (wrapping[other] || (!wrapping[slot] && (age_next[slot] >= age_next[other])));
        end
      end
    end
  end

  // READOUT QUEUE
  logic [2:0] order [SLOTS];
  logic [2:0] head;
  logic [2:0] tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= 3'd0;
      tail        <= 3'd0;
      queue_depth <= 4'd0;
      for (int entry = 0; entry < SLOTS; entry++) begin
        order[entry] <= 3'd0;
      end
    end else begin
      if (any_match) begin
        order[tail] <= winner_slot;
        tail        <= tail + 3'd1;
      end
      if (rq_take) begin
        head <= head + 3'd1;
      end
      queue_depth <= queue_depth + {3'd0, any_match} - {3'd0, rq_take};
    end
  end

  assign rq_slot    = order[head];
  assign rq_valid   = (queue_depth != 4'd0) && captured[rq_slot];
  assign rq_start   = slot_start[rq_slot];
  assign rq_strip   = slot_strip[rq_slot];
  assign rq_quality = slot_quality[rq_slot];
  assign rq_bx      = slot_bx[rq_slot];

  // EVENT PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_pt_taken   <= 1'b0;
      ev_pt_dropped <= 1'b0;
      ev_l1a        <= 1'b0;
      ev_l1a_miss   <= 1'b0;
    end else begin
      ev_pt_taken   <= take;
      ev_pt_dropped <= pt_valid && !take;
      ev_l1a        <= l1a_seen;
      ev_l1a_miss   <= l1a_seen && !any_match;
    end
  end

endmodule

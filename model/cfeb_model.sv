// Reference model of the block, stepped once per core cycle at the pins.
`timescale 1ns/1ps

package cfeb_model_pkg;

  // SIZES AND LATENCIES
  parameter int NUM_SHAPES     = 9;
  parameter int TP_LATENCY     = 10;
  parameter int PT_LATENCY     = 12;
  parameter int CAPTURE_CYCLES = 55;
  parameter int CAPTURE_LIMIT  = 64;
  parameter int NUM_SLOTS      = 8;
  parameter int NUM_CROSSINGS  = 3564;
  parameter int EVENT_WORDS    = 92;
  parameter int DATA_WORDS     = 90;
  parameter int HISTORY        = 64;     // samples kept for the peak rule
  parameter int RING_SLOTS     = 80;
  parameter int RING_WORDS     = 240;
  parameter int RESET_SYNC_CYCLES = 2;   // cycles after the release that the core still ignores

  // COUNTER INDICES
  parameter int COUNT_PT    = 0;
  parameter int COUNT_DROP  = 1;
  parameter int COUNT_L1A   = 2;
  parameter int COUNT_MISS  = 3;
  parameter int COUNT_EVENT = 4;

  typedef logic [575:0] sample_t;        // charge of layer L strip s at bits 12*(8L+s)

  typedef struct packed {
    logic       valid;
    logic [3:0] key;
    logic [3:0] shape;
    logic [2:0] quality;
  } tp_t;

  typedef enum int {SLOT_FREE, SLOT_OPEN, SLOT_QUEUED} slot_state_e;

  // Read expectation for one cycle: a value range, and for STATUS one more exact value.
  typedef struct packed {
    int          low;
    int          high;
    bit          has_other;
    logic [15:0] other;
  } read_expect_t;

  function automatic int bend(int shape);
    case (shape)
      0: return 0;
      1: return 1;
      2: return -1;
      3: return 2;
      4: return -2;
      5: return 3;
      6: return -3;
      7: return 4;
      default: return -4;
    endcase
  endfunction

  function automatic int floor_half(int value);
    if (value >= 0) begin
      return value / 2;
    end
    return -((1 - value) / 2);
  endfunction

  function automatic int charge_of(sample_t sample, int layer, int strip);
    return int'(sample[12 * (8 * layer + strip) +: 12]);
  endfunction

  function automatic logic [15:0] crc_word(logic [15:0] crc, logic [31:0] word);
    logic [15:0] value;
    value = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (value[15] ^ word[bit_index]) begin
        value = {value[14:0], 1'b0} ^ 16'h1021;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  // One position of the sample boundary of a pedestal write in flight, and the pretriggers that it gives
  class boundary_case;
    int          boundary;                 // first sample whose strip charges see the new pedestal
    int          last_raised [8];
    int          peak [$];
    int          strip [$];
    int          lost [$];
    int          qualities [$];            // bit v set where quality v is allowed
    int          offer [$];
    int          adopted;                  // pretriggers already seen in event headers
  endclass

  class cfeb_model;

    // REGISTERS
    bit          pt_enable;
    int          pt_level;
    int          pt_holdoff;
    int          l1a_latency;
    int          l1a_window;
    int          threshold [6];
    int          pedestal [6][8];
    bit          uncertain_valid;          // a write cut by a reset may or may not have been done
    int          uncertain_addr;
    int          uncertain_value;

    // COUNTERS, AS BOUNDS WHILE A CLEAR IS IN FLIGHT
    int          count_low [5];
    int          count_high [5];
    int          count_since [5];
    int          count_step [5];
    int          count_later [5];          // events of the next cycle
    bit          clear_open;
    int          clear_cycle;              // cycle a clear window last opened
    int          clear_close_cycle;

    // SAMPLE STREAM AND CROSSINGS
    int          cycle;
    bit          started;
    int          word;
    int          sample;
    sample_t     partial;
    int          crossing;
    int          crossing_of_word0;
    bit          crossing_begun;           // a crossing starts in the current cycle
    int          crossing_a [HISTORY];
    int          charge_sum [HISTORY][8];
    int          near_quality [HISTORY][8];
    int          last_raised [8];

    // PEDESTAL WRITE IN FLIGHT
    // The core performs a write in some cycle between its request and its acknowledge. Every sample completed in that
    // span, widened by the pretrigger latency, is kept with both pedestals, and each peak decision that reads one of
    // them is made for every position of the boundary between old and new values. Decisions that differ wait for the
    // event headers.
    bit          write_pending;
    int          pending_layer;
    int          pending_strip;
    int          pending_value;
    int          pending_from;             // first cycle in which a completed sample is open
    bit          charge_open [HISTORY];     // sample seen with both pedestals
    int          charge_alt [HISTORY][8];   // strip charges with the new pedestal
    int          near_alt [HISTORY][8];
    int          open_last;
    bit          cases_active;             // peak decisions still read open samples
    bit          cases_unresolved;         // some decision differs between cases
    boundary_case cases [$];
    int          l1a_cycle [$];            // L1As seen while cases are kept
    int          l1a_crossing [$];
    bit          l1a_missed [$];
    bit          unsupported;              // the level test differs between the two pedestals
    int          eval_strip;               // result of evaluate()
    int          eval_lost;
    int          eval_qualities;
    bit          eval_unsure;

    // HISTORY RING, KEPT THROUGH A RESET LIKE THE MACROS
    logic [191:0] ring [RING_WORDS];       // layer L at [32L +: 32]
    bit          ring_written [RING_WORDS];
    int          ring_slot;

    // HIT AND PATTERN WORK
    int          q [6][8];
    logic [15:0] half_strips [6];
    int          key_quality [16];
    int          key_shape [16];

    // TRIGGER PRIMITIVES DUE ON THE PINS
    int          tp_due [$];
    tp_t         tp_value [$];
    tp_t         tp_other [$];             // value with the other pedestal of a write in flight
    bit          tp_has_other [$];
    tp_t         tp_alt;                   // also allowed in the current cycle, when tp_alt_valid
    bit          tp_alt_valid;

    // PRETRIGGERS DUE AT THE QUEUE
    int          offer_due [$];
    int          offer_strip [$];
    int          offer_quality [$];
    int          offer_peak [$];
    int          offer_lost [$];

    // SLOTS AND READOUT QUEUE
    slot_state_e slot_state [NUM_SLOTS];
    bit          slot_closed [NUM_SLOTS];
    int          slot_take [NUM_SLOTS];
    int          slot_peak [NUM_SLOTS];
    int          slot_crossing [NUM_SLOTS];
    int          slot_strip [NUM_SLOTS];
    int          slot_quality [NUM_SLOTS];
    int          slot_match [NUM_SLOTS];
    logic [2879:0] slot_raw [NUM_SLOTS];
    int          readout_queue [$];
    int          last_take;
    int          first_take;
    int          free_due [$];
    int          free_slot [$];

    // HISTORY READS OF THE RUNNING CAPTURE
    int          read_due [$];
    int          read_slot [$];
    int          read_offset [$];
    int          read_word [$];
    int          read_number [$];
    logic [191:0] read_words [NUM_SLOTS][3];

    // EVENT ON THE READOUT PINS
    bit          reading;
    int          word_index;
    logic [31:0] words [EVENT_WORDS];
    int          event_take;

    // LOGS FOR THE TESTS
    int          raised_peak [$];
    int          raised_strip [$];
    int          raised_quality [$];
    int          taken_peak [$];
    int          taken_strip [$];
    int          taken_cycle [$];
    int          taken_slot [$];
    int          taken_crossing [$];
    int          taken_now [$];            // crossing number in force in the take cycle
    bit          taken_start [$];          // a crossing started in the take cycle
    int          tp_samples;              // samples with a valid best_pattern
    int          first_tp_word3;           // cycle of word 3 of the first such sample
    int          lost_candidates;
    int          late_samples;             // window samples read before their word 3 was in
    int          unwritten_reads;          // history words read that nothing wrote

    function new();
      foreach (ring[address]) begin
        ring[address] = '0;
        ring_written[address] = 0;
      end
      reset();
    endfunction

    function void clear_logs();
      raised_peak.delete();
      raised_strip.delete();
      raised_quality.delete();
      taken_peak.delete();
      taken_strip.delete();
      taken_cycle.delete();
      taken_slot.delete();
      taken_crossing.delete();
      taken_now.delete();
      taken_start.delete();
      lost_candidates = 0;
      late_samples = 0;
    endfunction

    // RESET
    function void reset();
      pt_enable = 0;
      pt_level = 4;
      pt_holdoff = 4;
      l1a_latency = 64;
      l1a_window = 3;
      foreach (threshold[layer]) threshold[layer] = 'hfff;
      foreach (pedestal[layer, strip]) pedestal[layer][strip] = 0;
      uncertain_valid = 0;
      foreach (count_low[index]) begin
        count_low[index] = 0;
        count_high[index] = 0;
        count_since[index] = 0;
        count_step[index] = 0;
        count_later[index] = 0;
      end
      clear_open = 0;
      clear_cycle = -1000000;
      clear_close_cycle = -1000000;
      started = 0;
      word = 3;
      sample = 0;
      partial = '0;
      crossing = 0;
      crossing_of_word0 = 0;
      foreach (last_raised[strip]) last_raised[strip] = -1000;
      foreach (charge_sum[index, strip]) begin
        charge_sum[index][strip] = 0;
        near_quality[index][strip] = 0;
      end
      tp_due.delete();
      tp_value.delete();
      tp_other.delete();
      tp_has_other.delete();
      write_pending = 0;
      foreach (charge_open[index]) charge_open[index] = 0;
      open_last = -1;
      cases_active = 0;
      cases_unresolved = 0;
      cases.delete();
      l1a_cycle.delete();
      l1a_crossing.delete();
      l1a_missed.delete();
      offer_due.delete();
      offer_strip.delete();
      offer_quality.delete();
      offer_peak.delete();
      offer_lost.delete();
      foreach (slot_state[slot]) begin
        slot_state[slot] = SLOT_FREE;
        slot_closed[slot] = 0;
        slot_take[slot] = -1000000;
        slot_raw[slot] = '0;
      end
      readout_queue.delete();
      last_take = -1000000;
      first_take = -1000000;
      free_due.delete();
      free_slot.delete();
      read_due.delete();
      read_slot.delete();
      read_offset.delete();
      read_word.delete();
      read_number.delete();
      ring_slot = 0;
      reading = 0;
      word_index = 0;
    endfunction

    // REGISTER ACCESS
    function void write(int addr, logic [15:0] data);
      case (addr)
        'h01: pt_enable = data[0];
        'h02: pt_level = int'(data[2:0]);
        'h03: pt_holdoff = int'(data[3:0]);
        'h04: l1a_latency = int'(data[7:0]);
        'h05: l1a_window = int'(data[3:0]);
        default: begin
          if (addr >= 'h10 && addr <= 'h15) begin
            threshold[addr - 'h10] = int'(data[11:0]);
          end
          if (addr >= 'h40 && addr <= 'h6f) begin
            pedestal[(addr - 'h40) / 8][(addr - 'h40) % 8] = int'(data[11:0]);
            if (write_pending && pending_layer == (addr - 'h40) / 8 && pending_strip == (addr - 'h40) % 8) begin
              write_pending = 0;
            end
          end
        end
      endcase
    endfunction

    // A pedestal write that the core performs before its acknowledge calls write(), and not before its request is
    // taken. A sample completed more than PT_LATENCY + 4 cycles before the request is taken had its pretriggers
    // offered before, so its strip charges keep the old pedestal. The caller gives that cycle as open_from, and calls
    // this no later.
    function bit pedestal_pending(int addr, logic [15:0] data, int open_from);
      boundary_case late;
      if (cases_active || cases_unresolved || addr < 'h40 || addr > 'h6f) return 0;
      write_pending = 1;
      pending_layer = (addr - 'h40) / 8;
      pending_strip = (addr - 'h40) % 8;
      pending_value = int'(data[11:0]);
      pending_from = open_from;
      open_last = -1;
      cases_active = 1;
      cases_unresolved = 0;
      cases.delete();
      late = new();
      late.boundary = 1 << 30;
      late.last_raised = last_raised;
      late.adopted = 0;
      cases.push_back(late);
      return 1;
    endfunction

    function logic [15:0] config_value(int addr);
      case (addr)
        'h00: return 16'hcfeb;
        'h01: return {15'b0, pt_enable};
        'h02: return 16'(pt_level);
        'h03: return 16'(pt_holdoff);
        'h04: return 16'(l1a_latency);
        'h05: return 16'(l1a_window);
        default: begin
          if (addr >= 'h10 && addr <= 'h15) begin
            return 16'(threshold[addr - 'h10]);
          end
          if (addr >= 'h40 && addr <= 'h6f) begin
            return 16'(pedestal[(addr - 'h40) / 8][(addr - 'h40) % 8]);
          end
          return 16'h0;
        end
      endcase
    endfunction

    // A write cut by a reset of the register side leaves the register at its old or new value.
    function void write_uncertain(int addr, logic [15:0] data);
      uncertain_valid = 1;
      uncertain_addr = addr;
      uncertain_value = int'(data);
    endfunction

    function void resolve_uncertain(int addr, logic [15:0] seen);
      if (uncertain_valid && uncertain_addr == addr) begin
        write(addr, seen);
        uncertain_valid = 0;
      end
    endfunction

    function void clear_begin();
      clear_open = 1;
      clear_cycle = cycle;
      foreach (count_since[index]) count_since[index] = 0;
    endfunction

    function void clear_end();
      clear_open = 0;
      clear_close_cycle = cycle;
      foreach (count_high[index]) begin
        count_high[index] = count_since[index];
        count_low[index] = 0;
      end
    endfunction

    function int capture_busy();
      return (cycle > last_take && cycle <= last_take + CAPTURE_CYCLES) ? 1 : 0;
    endfunction

    function logic [15:0] status_value(bit queue_less_one);
      logic [15:0] value;
      int depth;
      value = '0;
      foreach (slot_state[slot]) begin
        value[slot] = (slot_state[slot] != SLOT_FREE);
      end
      value[8] = capture_busy();
      depth = readout_queue.size();
      if (queue_less_one && depth > 0) begin
        depth--;
      end
      value[12:9] = 4'(depth);
      return value;
    endfunction

    // What a read of addr may return if it is done in the current cycle.
    function read_expect_t read_expect(int addr);
      read_expect_t result;
      int value;
      result.has_other = 0;
      result.other = '0;
      case (addr)
        'h06: begin
          value = int'(status_value(0));
          result.low = value;
          result.high = value;
          result.has_other = 1;
          result.other = status_value(1);
        end
        'h07, 'h08, 'h09, 'h0a, 'h0b: begin
          result.low = count_low[addr - 'h07];
          result.high = count_high[addr - 'h07];
        end
        // The length registers are loaded up to three cycles after the last slot write, and every capture is 55 long.
        'h0d: begin
          if (first_take < 0) begin
            result.low = 0;
            result.high = 0;
          end else if (cycle > first_take + CAPTURE_CYCLES + 3) begin
            result.low = CAPTURE_CYCLES;
            result.high = CAPTURE_CYCLES;
          end else begin
            result.low = 0;
            result.high = 0;
            result.has_other = 1;
            result.other = 16'(CAPTURE_CYCLES);
          end
        end
        'h0e: begin
          if (first_take < 0 || last_take + CAPTURE_CYCLES + 3 < clear_cycle) begin
            result.low = 0;
            result.high = 0;
          end else if (cycle > last_take + CAPTURE_CYCLES + 3 && last_take + CAPTURE_CYCLES > clear_close_cycle) begin
            result.low = CAPTURE_CYCLES;
            result.high = CAPTURE_CYCLES;
          end else begin
            result.low = 0;
            result.high = 0;
            result.has_other = 1;
            result.other = 16'(CAPTURE_CYCLES);
          end
        end
        default: begin
          value = int'(config_value(addr));
          result.low = value;
          result.high = value;
          if (uncertain_valid && uncertain_addr == addr) begin
            result.has_other = 1;
            result.other = 16'(uncertain_value);
          end
        end
      endcase
      return result;
    endfunction

    // COUNTERS
    function void count(int index, int amount);
      count_step[index] += amount;
    endfunction

    function void commit_counts();
      foreach (count_step[index]) begin
        count_low[index] = (count_low[index] + count_step[index] > 'hffff) ? 'hffff : count_low[index] + count_step[index];
        count_high[index] = (count_high[index] + count_step[index] > 'hffff) ? 'hffff : count_high[index] + count_step[index];
        if (clear_open) begin
          count_since[index] += count_step[index];
          count_low[index] = 0;
        end
        count_step[index] = count_later[index];
        count_later[index] = 0;
      end
    endfunction

    // HITS AND PATTERNS OF ONE SAMPLE
    function tp_t find_patterns(sample_t raw);
      tp_t best;
      int best_quality;
      int best_key;
      int charge;
      int left;
      int right;
      int centre;
      int quality;
      bit in_shape;

      for (int layer = 0; layer < 6; layer++) begin
        for (int strip = 0; strip < 8; strip++) begin
          charge = charge_of(raw, layer, strip) - pedestal[layer][strip];
          q[layer][strip] = (charge > 0) ? charge : 0;
        end
      end

      for (int layer = 0; layer < 6; layer++) begin
        half_strips[layer] = '0;
        for (int strip = 0; strip < 8; strip++) begin
          left = (strip > 0) ? q[layer][strip - 1] : 0;
          right = (strip < 7) ? q[layer][strip + 1] : 0;
          if (q[layer][strip] > threshold[layer] && q[layer][strip] >= left && q[layer][strip] > right) begin
            if (right > left) begin
              half_strips[layer][2 * strip + 1] = 1'b1;
            end else begin
              half_strips[layer][2 * strip] = 1'b1;
            end
          end
        end
      end

      for (int key = 0; key < 16; key++) begin
        key_quality[key] = -1;
        key_shape[key] = 0;
        for (int shape = 0; shape < NUM_SHAPES; shape++) begin
          quality = 0;
          for (int layer = 0; layer < 6; layer++) begin
            centre = key + floor_half(bend(shape) * (layer - 2));
            in_shape = 0;
            for (int half = centre - 1; half <= centre + 1; half++) begin
              if (half >= 0 && half <= 15 && half_strips[layer][half]) begin
                in_shape = 1;
              end
            end
            quality += in_shape;
          end
          if (quality > key_quality[key]) begin
            key_quality[key] = quality;
            key_shape[key] = shape;
          end
        end
      end

      best_quality = -1;
      best_key = 0;
      for (int key = 0; key < 16; key++) begin
        if (key_quality[key] > best_quality) begin
          best_quality = key_quality[key];
          best_key = key;
        end
      end

      best = '0;
      if (best_quality >= 1) begin
        best.valid = 1'b1;
        best.key = 4'(best_key);
        best.shape = 4'(key_shape[best_key]);
        best.quality = 3'(best_quality);
      end
      return best;
    endfunction

    // CAPTURE DATA
    // The copy reads word k of window sample i in cycle 6i + k after the take, before the
    // history writes of that cycle, like the macros' read port.
    function void schedule_reads(int slot, int peak, int take);
      for (int offset = 0; offset < 8; offset++) begin
        for (int part = 0; part < 3; part++) begin
          read_due.push_back(take + 6 * offset + part);
          read_slot.push_back(slot);
          read_offset.push_back(offset);
          read_word.push_back(part);
          read_number.push_back(peak - 2 + offset);
        end
      end
    endfunction

    function void history_reads();
      int address;
      int part;
      while (read_due.size() > 0 && read_due[0] <= cycle) begin
        part = read_word[0];
        address = 3 * (read_number[0] % RING_SLOTS) + part;
        if (!ring_written[address]) begin
          unwritten_reads++;
        end
        read_words[read_slot[0]][part] = ring[address];
        if (part == 2) begin
          if (read_number[0] >= sample) begin
            late_samples++;
          end
          fill_slot(read_slot[0], read_offset[0]);
        end
        void'(read_due.pop_front());
        void'(read_slot.pop_front());
        void'(read_offset.pop_front());
        void'(read_word.pop_front());
        void'(read_number.pop_front());
      end
    endfunction

    function void fill_slot(int slot, int offset);
      int strip;
      int index;
      int value;
      logic [95:0] layer_sample;
      for (int layer = 0; layer < 6; layer++) begin
        layer_sample = {read_words[slot][2][32 * layer +: 32], read_words[slot][1][32 * layer +: 32],
                        read_words[slot][0][32 * layer +: 32]};
        for (int position = 0; position < 5; position++) begin
          strip = slot_strip[slot] - 2 + position;
          index = (offset * 6 + layer) * 5 + position;
          value = (strip >= 0 && strip <= 7) ? int'(layer_sample[12 * strip +: 12]) : 0;
          slot_raw[slot][12 * index +: 12] = 12'(value);
        end
      end
    endfunction

    // History word k of a layer holds bits 32k to 32k+31 of its sample and is written with ADC
    // word k+1, also for a sample that a frame later cuts short.
    function void history_write();
      int address;
      address = 3 * ring_slot + word - 1;
      for (int layer = 0; layer < 6; layer++) begin
        ring[address][32 * layer +: 32] = partial[96 * layer + 32 * (word - 1) +: 32];
      end
      ring_written[address] = 1;
    endfunction

    // SAMPLE COMPLETE
    function int near_of(int strip);
      int near_best;
      near_best = 0;
      for (int key = 2 * strip - 2; key <= 2 * strip + 3; key++) begin
        if (key >= 0 && key <= 15 && key_quality[key] > near_best) begin
          near_best = key_quality[key];
        end
      end
      return near_best;
    endfunction

    function int charge_at(int number, int strip, int boundary);
      if (strip < 0 || strip > 7) return 0;
      if (charge_open[number % HISTORY] && number >= boundary) return charge_alt[number % HISTORY][strip];
      return charge_sum[number % HISTORY][strip];
    endfunction

    // Near qualities that a sample may show, as a bit per value
    function int near_choices(int number, int strip);
      int choices;
      choices = 1 << near_quality[number % HISTORY][strip];
      if (charge_open[number % HISTORY]) choices |= 1 << near_alt[number % HISTORY][strip];
      return choices;
    endfunction

    function bit [7:0] holdoff_blocked(int last [8], int peak);
      bit [7:0] blocked;
      for (int strip = 0; strip < 8; strip++) begin
        blocked[strip] = pt_holdoff > 0 && last[strip] >= peak - pt_holdoff;
      end
      return blocked;
    endfunction

    // Peak rule for one peak sample and one boundary position
    function void evaluate(int peak, int boundary, bit [7:0] blocked);
      int best_charge;
      int candidates;
      int here;
      int choices_peak;
      int choices_next;
      int qualities;
      bit pass_any;
      bit pass_all;
      eval_strip = -1;
      eval_lost = 0;
      eval_qualities = 0;
      eval_unsure = 0;
      best_charge = -1;
      candidates = 0;
      for (int strip = 0; strip < 8; strip++) begin
        here = charge_at(peak, strip, boundary);
        choices_peak = near_choices(peak, strip);
        choices_next = near_choices(peak + 1, strip);
        qualities = 0;
        for (int low = 0; low <= 6; low++) begin
          for (int high = 0; high <= 6; high++) begin
            if (choices_peak[low] && choices_next[high]) qualities |= 1 << ((low > high) ? low : high);
          end
        end
        pass_any = (qualities >> pt_level) != 0;
        pass_all = (qualities & ((1 << pt_level) - 1)) == 0;
        if (charge_at(peak - 1, strip, boundary) <= here && here > charge_at(peak + 1, strip, boundary)
            && charge_at(peak, strip - 1, boundary) <= here && here > charge_at(peak, strip + 1, boundary)
            && !blocked[strip]) begin
          if (pass_any != pass_all) eval_unsure = 1;
          if (pass_all) begin
            candidates++;
            if (here > best_charge) begin
              best_charge = here;
              eval_strip = strip;
              eval_qualities = qualities;
            end
          end
        end
      end
      if (candidates > 0) eval_lost = candidates - 1;
    endfunction

    function void raise_pretrigger(int peak, int strip, int quality, int lost);
      last_raised[strip] = peak;
      raised_peak.push_back(peak);
      raised_strip.push_back(strip);
      raised_quality.push_back(quality);
      lost_candidates += lost;
      offer_due.push_back(cycle + PT_LATENCY);
      offer_strip.push_back(strip);
      offer_quality.push_back(quality);
      offer_peak.push_back(peak);
      offer_lost.push_back(lost);
    endfunction

    function int single_quality(int qualities);
      for (int value = 0; value <= 6; value++) begin
        if (qualities == (1 << value)) return value;
      end
      return -1;
    endfunction

    // Decision of one peak for every boundary case. One that all cases share is offered now.
    function void decide_cases(int peak);
      int strips [];
      int losts [];
      int qualities [];
      bit same;
      strips = new[cases.size()];
      losts = new[cases.size()];
      qualities = new[cases.size()];
      same = 1;
      foreach (cases[index]) begin
        evaluate(peak, cases[index].boundary, holdoff_blocked(cases[index].last_raised, peak));
        if (eval_unsure) unsupported = 1;
        strips[index] = eval_strip;
        losts[index] = eval_lost;
        qualities[index] = eval_qualities;
        if (strips[index] != strips[0] || losts[index] != losts[0] || qualities[index] != qualities[0]) same = 0;
      end
      if (strips[0] >= 0 && single_quality(qualities[0]) < 0) same = 0;
      if (same) begin
        if (strips[0] >= 0) begin
          raise_pretrigger(peak, strips[0], single_quality(qualities[0]), losts[0]);
          foreach (cases[index]) cases[index].last_raised[strips[0]] = peak;
        end
        return;
      end
      cases_unresolved = 1;
      foreach (cases[index]) begin
        if (strips[index] >= 0) begin
          cases[index].peak.push_back(peak);
          cases[index].strip.push_back(strips[index]);
          cases[index].lost.push_back(losts[index]);
          cases[index].qualities.push_back(qualities[index]);
          cases[index].offer.push_back(cycle + PT_LATENCY);
          cases[index].last_raised[strips[index]] = peak;
        end
      end
    endfunction

    function void finish_sample();
      tp_t best_pattern;
      tp_t other_pattern;
      int index;
      int peak;
      int kept;
      boundary_case early;

      index = sample % HISTORY;
      crossing_a[index] = crossing_of_word0;

      // The same sample with the pedestal of a write in flight
      charge_open[index] = write_pending && cycle >= pending_from;
      other_pattern = '0;
      if (charge_open[index]) begin
        kept = pedestal[pending_layer][pending_strip];
        pedestal[pending_layer][pending_strip] = pending_value;
        other_pattern = find_patterns(partial);
        for (int strip = 0; strip < 8; strip++) begin
          charge_alt[index][strip] = 0;
          for (int layer = 0; layer < 6; layer++) begin
            charge_alt[index][strip] += q[layer][strip];
          end
          near_alt[index][strip] = near_of(strip);
        end
        pedestal[pending_layer][pending_strip] = kept;
        early = new();
        early.boundary = sample;
        early.last_raised = cases[cases.size() - 1].last_raised;
        early.adopted = 0;
        cases.insert(cases.size() - 1, early);
        open_last = sample;
      end

      best_pattern = find_patterns(partial);
      tp_due.push_back(cycle + TP_LATENCY);
      tp_value.push_back(best_pattern);
      tp_other.push_back(other_pattern);
      tp_has_other.push_back(charge_open[index]);
      if (best_pattern.valid) begin
        if (tp_samples == 0) begin
          first_tp_word3 = cycle;
        end
        tp_samples++;
      end

      for (int strip = 0; strip < 8; strip++) begin
        charge_sum[index][strip] = 0;
        for (int layer = 0; layer < 6; layer++) begin
          charge_sum[index][strip] += q[layer][strip];
        end
        near_quality[index][strip] = near_of(strip);
      end

      // Peak rule for the previous sample, now that its successor is in
      peak = sample - 1;
      if (peak >= 2 && pt_enable) begin
        if (cases_active) begin
          decide_cases(peak);
        end else begin
          evaluate(peak, 1 << 30, holdoff_blocked(last_raised, peak));
          if (eval_strip >= 0) begin
            raise_pretrigger(peak, eval_strip, single_quality(eval_qualities), eval_lost);
          end
        end
      end

      // Decisions no longer read an open sample once two samples follow the last one
      if (cases_active && !write_pending && (open_last < 0 || sample >= open_last + 2)) begin
        cases_active = 0;
        if (!cases_unresolved) cases.delete();
      end

      sample++;
    endfunction

    // OFFER AT THE QUEUE
    function void offer(int strip, int quality, int peak, int lost);
      int slot;
      slot = -1;
      for (int index = NUM_SLOTS - 1; index >= 0; index--) begin
        if (slot_state[index] == SLOT_FREE) begin
          slot = index;
        end
      end
      count(COUNT_DROP, lost);
      if (pt_enable && slot >= 0 && capture_busy() == 0) begin
        slot_state[slot] = SLOT_OPEN;
        slot_closed[slot] = 0;
        slot_take[slot] = cycle;
        slot_peak[slot] = peak;
        slot_crossing[slot] = crossing_a[peak % HISTORY];
        slot_strip[slot] = strip;
        slot_quality[slot] = quality;
        slot_raw[slot] = '0;
        schedule_reads(slot, peak, cycle);
        last_take = cycle;
        if (first_take < 0) begin
          first_take = cycle;
        end
        taken_peak.push_back(peak);
        taken_strip.push_back(strip);
        taken_cycle.push_back(cycle);
        taken_slot.push_back(slot);
        taken_crossing.push_back(slot_crossing[slot]);
        taken_now.push_back(crossing);
        taken_start.push_back(crossing_begun);
        count(COUNT_PT, 1);
      end else begin
        // The lost candidates are counted in the offer cycle and the dropped pretrigger one cycle later, so a read
        // can see the count between the two.
        count_later[COUNT_DROP] += 1;
      end
    endfunction

    function int slot_age(int slot);
      return (crossing - slot_crossing[slot] + NUM_CROSSINGS) % NUM_CROSSINGS;
    endfunction

    function int window_crossings();
      return (l1a_window == 0) ? 1 : l1a_window;
    endfunction

    // L1A MATCH
    function void level1_accept();
      int chosen;
      int chosen_age;
      int age;
      count(COUNT_L1A, 1);
      chosen = -1;
      chosen_age = -1;
      foreach (slot_state[slot]) begin
        if (slot_state[slot] == SLOT_OPEN && !slot_closed[slot]) begin
          age = slot_age(slot);
          if (age >= l1a_latency && age <= l1a_latency + window_crossings() - 1 && age > chosen_age) begin
            chosen = slot;
            chosen_age = age;
          end
        end
      end
      if (chosen >= 0) begin
        slot_state[chosen] = SLOT_QUEUED;
        slot_match[chosen] = cycle;
        readout_queue.push_back(chosen);
      end else begin
        count(COUNT_MISS, 1);
      end
      if (cases_active || cases_unresolved) begin
        l1a_cycle.push_back(cycle);
        l1a_crossing.push_back(crossing);
        l1a_missed.push_back(chosen < 0);
      end
    endfunction

    // EVENTS OF A PEDESTAL WRITE IN FLIGHT
    // An event header that the model did not expect is taken when it is the next pretrigger of some boundary case.
    // The whole header is then compared as usual.
    // The slot is made as if taken at that case's offer, its L1A is the first of the window that the model counted
    // as unmatched, and the cases that do not give this pretrigger are dropped.
    function bit adopt_event(logic [31:0] header);
      boundary_case kept [$];
      int next;
      int peak;
      int strip;
      int take;
      int age;
      int accept;
      int slot;
      int lost_low;
      int lost_high;
      int address;
      if (!cases_unresolved) return 0;
      foreach (cases[index]) begin
        next = cases[index].adopted;
        if (next < cases[index].peak.size()) begin
          if (header[31:28] == 4'ha && header[23:21] == 3'(cases[index].strip[next])
              && cases[index].qualities[next][header[20:18]]
              && header[17:0] == {6'b0, 12'(crossing_a[cases[index].peak[next] % HISTORY])}) begin
            kept.push_back(cases[index]);
          end
        end
      end
      if (kept.size() == 0) return 0;
      next = kept[0].adopted;
      peak = kept[0].peak[next];
      strip = kept[0].strip[next];
      take = kept[0].offer[next];
      lost_low = 1 << 30;
      lost_high = 0;
      foreach (kept[index]) begin
        if (kept[index].offer[next] != take) return 0;
        if (kept[index].lost[next] < lost_low) lost_low = kept[index].lost[next];
        if (kept[index].lost[next] > lost_high) lost_high = kept[index].lost[next];
      end

      // The L1A that matched it
      accept = -1;
      foreach (l1a_cycle[index]) begin
        age = (l1a_crossing[index] - crossing_a[peak % HISTORY] + NUM_CROSSINGS) % NUM_CROSSINGS;
        if (accept < 0 && l1a_cycle[index] > take && l1a_missed[index]
            && age >= l1a_latency && age <= l1a_latency + window_crossings() - 1) begin
          accept = index;
        end
      end
      if (accept < 0) return 0;
      slot = -1;
      for (int index = NUM_SLOTS - 1; index >= 0; index--) begin
        if (slot_state[index] == SLOT_FREE) slot = index;
      end
      if (slot < 0) return 0;
      l1a_missed[accept] = 0;

      // Counters, as if counted at the take and the match
      if (count_high[COUNT_MISS] < 'hffff) begin
        count_high[COUNT_MISS]--;
        if (count_low[COUNT_MISS] > 0) count_low[COUNT_MISS]--;
      end
      count_low[COUNT_PT] = (count_low[COUNT_PT] < 'hffff) ? count_low[COUNT_PT] + 1 : 'hffff;
      count_high[COUNT_PT] = (count_high[COUNT_PT] < 'hffff) ? count_high[COUNT_PT] + 1 : 'hffff;
      count_low[COUNT_DROP] = (count_low[COUNT_DROP] + lost_low > 'hffff) ? 'hffff : count_low[COUNT_DROP] + lost_low;
      count_high[COUNT_DROP] = (count_high[COUNT_DROP] + lost_high > 'hffff) ? 'hffff : count_high[COUNT_DROP] + lost_high;

      // Slot and its window, from the history as sent
      slot_state[slot] = SLOT_QUEUED;
      slot_closed[slot] = 0;
      slot_take[slot] = take;
      slot_peak[slot] = peak;
      slot_crossing[slot] = crossing_a[peak % HISTORY];
      slot_strip[slot] = strip;
      slot_quality[slot] = int'(header[20:18]);
      slot_match[slot] = l1a_cycle[accept];
      slot_raw[slot] = '0;
      for (int offset = 0; offset < 8; offset++) begin
        for (int part = 0; part < 3; part++) begin
          address = 3 * ((peak - 2 + offset) % RING_SLOTS) + part;
          if (!ring_written[address]) unwritten_reads++;
          read_words[slot][part] = ring[address];
        end
        fill_slot(slot, offset);
      end
      readout_queue.push_back(slot);
      if (take > last_take) last_take = take;
      if (first_take < 0) first_take = take;
      last_raised[strip] = peak;
      raised_peak.push_back(peak);
      raised_strip.push_back(strip);
      raised_quality.push_back(int'(header[20:18]));
      lost_candidates += lost_low;
      taken_peak.push_back(peak);
      taken_strip.push_back(strip);
      taken_cycle.push_back(take);
      taken_slot.push_back(slot);
      taken_crossing.push_back(slot_crossing[slot]);
      taken_now.push_back(-1);
      taken_start.push_back(0);
      foreach (kept[index]) kept[index].adopted++;
      cases = kept;
      return 1;
    endfunction

    // Once the events of a write are out, some case must have given exactly the events seen.
    function bit settle_cases();
      bit found;
      if (cases_active) return 0;
      found = 1;
      if (cases_unresolved) begin
        found = 0;
        foreach (cases[index]) begin
          if (cases[index].adopted == cases[index].peak.size()) found = 1;
        end
      end
      cases.delete();
      cases_unresolved = 0;
      l1a_cycle.delete();
      l1a_crossing.delete();
      l1a_missed.delete();
      return found;
    endfunction

    // ONE CORE CYCLE
    // The inputs are those registered at the end of the cycle.
    function void step(logic [143:0] adc, bit frame, bit l1a, bit bc0);
      bit live;
      bit crossing_start;
      bit first_crossing;

      // Slots freed this cycle
      for (int index = free_due.size() - 1; index >= 0; index--) begin
        if (free_due[index] <= cycle) begin
          slot_state[free_slot[index]] = SLOT_FREE;
          free_due.delete(index);
          free_slot.delete(index);
        end
      end
      foreach (slot_state[slot]) begin
        if (slot_state[slot] == SLOT_OPEN && slot_closed[slot] && cycle >= slot_take[slot] + CAPTURE_CYCLES) begin
          slot_state[slot] = SLOT_FREE;
        end
      end

      // Word and crossing phase
      crossing_begun = 0;
      live = 0;
      first_crossing = 0;
      if (frame) begin
        if (!started) begin
          first_crossing = 1;
        end
        started = 1;
        word = 0;
        partial = '0;
        live = 1;
      end else if (started) begin
        word = (word + 1) % 4;
        live = 1;
      end
      crossing_start = live && (word == 0 || word == 2);
      crossing_begun = crossing_start;

      if (crossing_start) begin
        if (first_crossing || bc0) begin
          crossing = 0;
        end else begin
          crossing = (crossing + 1) % NUM_CROSSINGS;
        end
        if (word == 0) begin
          crossing_of_word0 = crossing;
        end
        foreach (slot_state[slot]) begin
          if (slot_state[slot] == SLOT_OPEN && !slot_closed[slot] && slot_age(slot) >= l1a_latency + window_crossings()) begin
            slot_closed[slot] = 1;
            if (cycle >= slot_take[slot] + CAPTURE_CYCLES) begin
              slot_state[slot] = SLOT_FREE;
            end
          end
        end
        if (l1a) begin
          level1_accept();
        end
      end

      // Pretriggers offered this cycle
      while (offer_due.size() > 0 && offer_due[0] <= cycle) begin
        offer(offer_strip[0], offer_quality[0], offer_peak[0], offer_lost[0]);
        void'(offer_due.pop_front());
        void'(offer_strip.pop_front());
        void'(offer_quality.pop_front());
        void'(offer_peak.pop_front());
        void'(offer_lost.pop_front());
      end

      history_reads();

      // Sample assembly
      if (live) begin
        for (int layer = 0; layer < 6; layer++) begin
          partial[12 * (8 * layer + 2 * word) +: 12] = adc[24 * layer +: 12];
          partial[12 * (8 * layer + 2 * word + 1) +: 12] = adc[24 * layer + 12 +: 12];
        end
        if (word != 0) begin
          history_write();
        end
        if (word == 3) begin
          finish_sample();
          ring_slot = (ring_slot + 1) % RING_SLOTS;
        end
      end

      commit_counts();
    endfunction

    // TRIGGER PRIMITIVE EXPECTED ON THE PINS IN THE CURRENT CYCLE
    function tp_t tp_expect();
      tp_t value;
      value = '0;
      tp_alt = '0;
      tp_alt_valid = 0;
      while (tp_due.size() > 0 && tp_due[0] <= cycle) begin
        if (tp_due[0] == cycle) begin
          value = tp_value[0];
          tp_alt = tp_other[0];
          tp_alt_valid = tp_has_other[0];
        end
        void'(tp_due.pop_front());
        void'(tp_value.pop_front());
        void'(tp_other.pop_front());
        void'(tp_has_other.pop_front());
      end
      return value;
    endfunction

    // READOUT
    function bit event_available();
      return readout_queue.size() > 0;
    endfunction

    function void start_event();
      int slot;
      int strip;
      int start;
      int index;
      int value;
      logic [2879:0] stream;
      logic [15:0] crc;

      slot = readout_queue[0];
      start = slot_strip[slot] - 2;
      stream = '0;
      for (int offset = 0; offset < 8; offset++) begin
        for (int layer = 0; layer < 6; layer++) begin
          for (int position = 0; position < 5; position++) begin
            strip = start + position;
            index = (offset * 6 + layer) * 5 + position;
            value = 0;
            if (strip >= 0 && strip <= 7) begin
              value = int'(slot_raw[slot][12 * index +: 12]) - pedestal[layer][strip];
              if (value < 0) begin
                value = 0;
              end
            end
            stream[12 * index +: 12] = 12'(value);
          end
        end
      end

      words[0] = {4'ha, 4'(start), 3'(slot_strip[slot]), 3'(slot_quality[slot]), 6'b0, 12'(slot_crossing[slot])};
      for (int data_word = 0; data_word < DATA_WORDS; data_word++) begin
        words[data_word + 1] = stream[32 * data_word +: 32];
      end
      crc = 16'hffff;
      for (int data_word = 0; data_word <= DATA_WORDS; data_word++) begin
        crc = crc_word(crc, words[data_word]);
      end
      words[EVENT_WORDS - 1] = {4'hf, 12'b0, crc};
      reading = 1;
      word_index = 0;
      event_take = slot_take[slot];
    endfunction

    function logic [31:0] current_word();
      return words[word_index];
    endfunction

    // A word left on the pins in the current cycle.
    function void word_transferred();
      word_index++;
      if (word_index == EVENT_WORDS) begin
        count(COUNT_EVENT, 1);
        free_due.push_back(cycle + 1);
        free_slot.push_back(readout_queue[0]);
        void'(readout_queue.pop_front());
        reading = 0;
        word_index = 0;
      end
    endfunction

    // Whether the event at the head of the queue can be started now.
    function bit head_ready();
      return readout_queue.size() > 0 && cycle > slot_take[readout_queue[0]] + CAPTURE_CYCLES;
    endfunction

  endclass

endpackage

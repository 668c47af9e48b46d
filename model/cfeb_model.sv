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
  parameter int HISTORY        = 64;     // samples kept for the peak rule and the capture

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
    sample_t     history [HISTORY];
    int          crossing_a [HISTORY];
    int          charge_sum [HISTORY][8];
    int          near_quality [HISTORY][8];
    int          last_raised [8];

    // HIT AND PATTERN WORK
    int          q [6][8];
    logic [15:0] half_strips [6];
    int          key_quality [16];
    int          key_shape [16];

    // TRIGGER PRIMITIVES DUE ON THE PINS
    int          tp_due [$];
    tp_t         tp_value [$];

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
    int          tp_samples;              // samples with a valid best_pattern
    int          first_tp_word3;           // cycle of word 3 of the first such sample
    int          lost_candidates;

    function new();
      reset();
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
          end
        end
      endcase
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
        count_step[index] = 0;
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
    function void fill_slot(int slot, int number);
      int offset;
      int strip;
      int index;
      int value;
      offset = number - (slot_peak[slot] - 2);
      if (offset < 0 || offset > 7) begin
        return;
      end
      for (int layer = 0; layer < 6; layer++) begin
        for (int position = 0; position < 5; position++) begin
          strip = slot_strip[slot] - 2 + position;
          index = (offset * 6 + layer) * 5 + position;
          value = (strip >= 0 && strip <= 7) ? charge_of(history[number % HISTORY], layer, strip) : 0;
          slot_raw[slot][12 * index +: 12] = 12'(value);
        end
      end
    endfunction

    // SAMPLE COMPLETE
    function void finish_sample();
      tp_t best_pattern;
      int index;
      int peak;
      int best_strip;
      int best_charge;
      int candidates;
      int near_best;
      int quality;
      int left;
      int right;

      index = sample % HISTORY;
      history[index] = partial;
      crossing_a[index] = crossing_of_word0;

      best_pattern = find_patterns(partial);
      tp_due.push_back(cycle + TP_LATENCY);
      tp_value.push_back(best_pattern);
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
        near_best = 0;
        for (int key = 2 * strip - 2; key <= 2 * strip + 3; key++) begin
          if (key >= 0 && key <= 15 && key_quality[key] > near_best) begin
            near_best = key_quality[key];
          end
        end
        near_quality[index][strip] = near_best;
      end

      foreach (slot_state[slot]) begin
        if (slot_state[slot] != SLOT_FREE) begin
          fill_slot(slot, sample);
        end
      end

      // Peak rule for the previous sample, now that its successor is in
      peak = sample - 1;
      best_strip = -1;
      best_charge = -1;
      candidates = 0;
      if (peak >= 2 && pt_enable) begin
        for (int strip = 0; strip < 8; strip++) begin
          left = (strip > 0) ? charge_sum[peak % HISTORY][strip - 1] : 0;
          right = (strip < 7) ? charge_sum[peak % HISTORY][strip + 1] : 0;
          quality = near_quality[peak % HISTORY][strip];
          if (near_quality[index][strip] > quality) begin
            quality = near_quality[index][strip];
          end
          if (charge_sum[(peak - 1) % HISTORY][strip] <= charge_sum[peak % HISTORY][strip]
              && charge_sum[peak % HISTORY][strip] > charge_sum[index][strip]
              && left <= charge_sum[peak % HISTORY][strip]
              && charge_sum[peak % HISTORY][strip] > right
              && quality >= pt_level
              && !(pt_holdoff > 0 && last_raised[strip] >= peak - pt_holdoff)) begin
            candidates++;
            if (charge_sum[peak % HISTORY][strip] > best_charge) begin
              best_charge = charge_sum[peak % HISTORY][strip];
              best_strip = strip;
            end
          end
        end
      end
      if (candidates > 0) begin
        quality = near_quality[peak % HISTORY][best_strip];
        if (near_quality[index][best_strip] > quality) begin
          quality = near_quality[index][best_strip];
        end
        last_raised[best_strip] = peak;
        raised_peak.push_back(peak);
        raised_strip.push_back(best_strip);
        raised_quality.push_back(quality);
        lost_candidates += candidates - 1;
        offer_due.push_back(cycle + PT_LATENCY);
        offer_strip.push_back(best_strip);
        offer_quality.push_back(quality);
        offer_peak.push_back(peak);
        offer_lost.push_back(candidates - 1);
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
        for (int number = peak - 2; number < sample; number++) begin
          fill_slot(slot, number);
        end
        last_take = cycle;
        if (first_take < 0) begin
          first_take = cycle;
        end
        taken_peak.push_back(peak);
        taken_strip.push_back(strip);
        taken_cycle.push_back(cycle);
        taken_slot.push_back(slot);
        taken_crossing.push_back(slot_crossing[slot]);
        count(COUNT_PT, 1);
      end else begin
        count(COUNT_DROP, 1);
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

      // Sample assembly
      if (live) begin
        for (int layer = 0; layer < 6; layer++) begin
          partial[12 * (8 * layer + 2 * word) +: 12] = adc[24 * layer +: 12];
          partial[12 * (8 * layer + 2 * word + 1) +: 12] = adc[24 * layer + 12 +: 12];
        end
        if (word == 3) begin
          finish_sample();
        end
      end

      commit_counts();
    endfunction

    // TRIGGER PRIMITIVE EXPECTED ON THE PINS IN THE CURRENT CYCLE
    function tp_t tp_expect();
      tp_t value;
      value = '0;
      while (tp_due.size() > 0 && tp_due[0] <= cycle) begin
        if (tp_due[0] == cycle) begin
          value = tp_value[0];
        end
        void'(tp_due.pop_front());
        void'(tp_value.pop_front());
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

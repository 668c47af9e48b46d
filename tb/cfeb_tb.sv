// Self-checking testbench of the block against its reference model.
`timescale 1ns/1ps

module cfeb_tb;

  import cfeb_model_pkg::*;

  // PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [143:0] adc_data = '0;
  logic         adc_frame = 1'b0;
  logic         fc_l1a = 1'b0;
  logic         fc_bc0 = 1'b0;
  logic         tp_valid;
  logic [3:0]   tp_key;
  logic [3:0]   tp_shape;
  logic [2:0]   tp_quality;
  logic [31:0]  ro_data;
  logic         ro_valid;
  logic         ro_last;
  logic         ro_ready = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [15:0]  reg_wdata = '0;
  logic [15:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  cfeb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .fc_l1a     (fc_l1a),
    .fc_bc0     (fc_bc0),
    .tp_valid   (tp_valid),
    .tp_key     (tp_key),
    .tp_shape   (tp_shape),
    .tp_quality (tp_quality),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_last    (ro_last),
    .ro_ready   (ro_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  real period_ns = 12.475;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an odd offset so the two clocks drift past each other. A test that needs a request
  // taken on a chosen core cycle sets reg_rise_at, and the low phase that ends after that time is stretched to end
  // there. The clock is only ever slowed.
  real reg_rise_at = 0.0;
  bit  reg_rise_held = 0;

  initial begin
    #7.3;
    forever begin
      #25.0 reg_clk = ~reg_clk;
      if (!reg_clk && reg_rise_at > $realtime + 25.0) begin
        #(reg_rise_at - $realtime - 25.0);
        reg_rise_held = 1;
      end
    end
  end

  // ERRORS AND END OF RUN
  int    cycle = 0;
  int    error_count = 0;
  string test_name = "workload";
  bit    checks_on = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30) begin
      $error("cycle %0d: %s", cycle, text);
    end
    if (error_count == 200) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // REFERENCE MODEL
  cfeb_model model = new();

  // STIMULUS STATE
  int          sample_number = 0;        // sample on the bus, counted from the first frame after reset
  int          word = 3;                  // negative while filler words go out ahead of a frame
  int          sample_words = 4;
  bit          stream_on = 0;
  int          release_cycles = 0;
  int          release_wait = 8;          // cycles after the release before the stream starts
  int          release_edges = 0;         // rising clk edges since rst_n rose
  int          first_frame_edge = 0;      // edge that registered the first frame after the release
  bit          frame_sent = 0;
  sample_t     bus_sample;
  sample_t     sent_samples [256];
  int          checker_amplitude = 0;     // strips alternate high and low in space and time
  bit          skip_frames = 0;           // leave out some frames after the first
  bit          stream_hold = 0;           // no frames until the test is configured
  bit          early_commands = 0;        // fast commands while no frame has come
  bit          reset_seen = 0;
  int          baseline [6][8];
  int          noise_max = 0;

  // Frames out of period, by bus sample
  int          cut_words [int];           // words sent before the next frame comes early
  int          late_words [int];          // words between the last word 3 and this sample's frame
  int          burst_frames [int];        // frames in consecutive cycles ahead of this sample
  bit          missing_frame [int];
  bit          filler_frames = 0;

  // Bus samples sent as given instead of from the baseline and pulses
  sample_t     fixed_samples [int];

  // Pulses on the chamber
  class chamber_pulse;
    int start;
    int strip;
    int amplitude;
    int layers;
    int offset [6];
    int delay [6];
    int right;                            // charge share of the right neighbour, in percent
    int left;
    bit narrow;                           // three samples at 50, 100 and 50 percent, on the strip alone
  endclass

  chamber_pulse      pulses [$];

  // Fast commands
  int          l1a_target [$];            // crossing numbers that get an L1A
  bit          bc0_request = 0;
  bit          l1a_request = 0;
  bit          second_cycle_l1a = 0;
  bit          second_cycle_bc0 = 0;
  int          l1a_hold = 0;
  bit          fc_second_l1a = 0;
  bit          fc_second_bc0 = 0;
  bit          fc_second_cycle = 0;
  bit          auto_l1a = 0;
  int          auto_skip_percent = 0;
  int          auto_seen = 0;

  // Readout sink
  int          ready_mode = 0;            // 0 always, 1 random, 2 long stretches, 3 every other cycle, 4 never
  int          ready_left = 0;

  // Readout checks
  bit          previous_valid = 0;
  bit          previous_ready = 0;
  logic [31:0] previous_data = '0;
  int          header_cycle = -1;
  bit          ready_held = 0;
  bit          next_queued = 0;
  int          event_cycles_max = -1;
  int          events_read = 0;
  int          pins_word = 0;             // index of the event word on ro_data
  logic [31:0] event_words [EVENT_WORDS];
  logic [31:0] event_headers [$];
  int          events_done = 0;
  int          event_peak = 0;
  int          event_strip = 0;

  // Best shapes that the model expected on tp_*, a bit per shape for each key
  int          shapes_seen [16];

  // Set by any ro_valid, for cases that send no L1A
  bit          readout_seen = 0;

  // Latency and capture figures
  int          latency_seen = -1;
  int          capture_figure = -1;

  // REGISTER PORT STATE
  bit          read_window = 0;
  int          read_window_addr = 0;
  read_expect_t read_expected [$];
  int          acks_this_request = 0;
  bit          previous_ack = 0;
  logic [15:0] previous_rdata = '0;
  bit          previous_req = 0;
  int          core_reset_edges = 0;
  int          access_count = 0;

  // SAMPLE SOURCE
  function automatic int lateral(chamber_pulse pulse, int distance);
    if (distance == 0) return 100;
    if (distance == 1) return pulse.right;
    if (distance == -1) return pulse.left;
    if (distance == 2 || distance == -2) return 6;
    return 0;
  endfunction

  function automatic int profile(int step);
    case (step)
      0: return 30;
      1: return 70;
      2: return 100;
      3: return 80;
      4: return 55;
      5: return 35;
      6: return 18;
      7: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic sample_t make_sample(int number);
    sample_t value;
    int charge;
    int step;
    for (int layer = 0; layer < 6; layer++) begin
      for (int strip = 0; strip < 8; strip++) begin
        charge = baseline[layer][strip];
        if (noise_max > 0) begin
          charge += $urandom_range(noise_max, 0);
        end
        if (checker_amplitude > 0 && (strip + number) % 2 == 0) begin
          charge += checker_amplitude + 16 * strip;
        end
        foreach (pulses[index]) begin
          if (pulses[index].layers[layer] && pulses[index].narrow) begin
            step = number - pulses[index].start;
            if (strip == pulses[index].strip && step >= 0 && step < 3) begin
              charge += (step == 1) ? pulses[index].amplitude : pulses[index].amplitude / 2;
            end
          end else if (pulses[index].layers[layer]) begin
            step = number - pulses[index].start - pulses[index].delay[layer];
            if (step >= 0 && step < 8) begin
              charge += pulses[index].amplitude * profile(step) / 100
                        * lateral(pulses[index], strip - pulses[index].strip - pulses[index].offset[layer]) / 100;
            end
          end
        end
        if (charge > 4095) charge = 4095;
        if (charge < 0) charge = 0;
        value[12 * (8 * layer + strip) +: 12] = 12'(charge);
      end
    end
    return value;
  endfunction

  function automatic void prune_pulses();
    for (int index = pulses.size() - 1; index >= 0; index--) begin
      if (pulses[index].start + 20 < sample_number) pulses.delete(index);
    end
  endfunction

  // A track through the layers, bent by slope half-strips per layer.
  function automatic void add_pulse(int start, int strip, int amplitude, int layers = 'h3f, int slope = 0,
                                    int right = 35, int left = 35);
    chamber_pulse pulse;
    pulse = new();
    pulse.start = start;
    pulse.strip = strip;
    pulse.amplitude = amplitude;
    pulse.layers = layers;
    pulse.right = right;
    pulse.left = left;
    pulse.narrow = 0;
    for (int layer = 0; layer < 6; layer++) begin
      pulse.offset[layer] = (slope * (layer - 2)) / 2;
      pulse.delay[layer] = 0;
    end
    pulses.push_back(pulse);
  endfunction

  function automatic void add_narrow_pulse(int start, int strip, int amplitude);
    add_pulse(start, strip, amplitude);
    pulses[pulses.size() - 1].narrow = 1;
  endfunction

  function automatic void delay_layers(int layers, int delay);
    for (int layer = 0; layer < 6; layer++) begin
      if (layers[layer]) pulses[pulses.size() - 1].delay[layer] = delay;
    end
  endfunction

  function automatic void clear_pulses();
    pulses.delete();
  endfunction

  function automatic logic [143:0] bus_word(sample_t value, int index);
    logic [143:0] bus;
    for (int layer = 0; layer < 6; layer++) begin
      bus[24 * layer +: 12] = value[12 * (8 * layer + 2 * index) +: 12];
      bus[24 * layer + 12 +: 12] = value[12 * (8 * layer + 2 * index + 1) +: 12];
    end
    return bus;
  endfunction

  // CROSSING NUMBER THAT THE NEXT CROSSING START WILL GET
  function automatic int next_crossing(bit frame, bit bc0);
    if (!model.started || bc0) return 0;
    return (model.crossing + 1) % NUM_CROSSINGS;
  endfunction

  function automatic bit has_target(int number);
    foreach (l1a_target[index]) begin
      if (l1a_target[index] == number) begin
        l1a_target.delete(index);
        return 1;
      end
    end
    return 0;
  endfunction

  // CORE SIDE, ONCE PER CYCLE
  // Outputs are checked at the falling edge, then the inputs for the same cycle are driven and the model stepped.
  always @(negedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (!rst_n || reset_seen) begin
      reset_seen = 0;
      model.reset();
      clear_pulses();
      l1a_target.delete();
      stream_on = 0;
      release_cycles = 0;
      frame_sent = 0;
      word = 3;
      sample_words = 4;
      sample_number = 0;
      previous_valid = 0;
      previous_ready = 0;
      header_cycle = -1;
      check_quiet_outputs();
      adc_frame = 1'b0;
      adc_data = '0;
      fc_l1a = 1'b0;
      fc_bc0 = 1'b0;
      fc_second_cycle = 0;
      ro_ready = 1'b0;
    end else if (release_edges < RESET_SYNC_CYCLES) begin
      // The reset synchronizer still holds the core, so what is driven now is not taken at the next edge.
      model.reset();
      check_quiet_outputs();
      drive_inputs();
      previous_ready = ro_ready;
    end else begin
      check_trigger_outputs();
      check_readout_outputs();
      drive_inputs();
      if (ro_valid && ro_ready && model.reading) begin
        note_transfer();
        model.word_transferred();
      end
      previous_ready = ro_ready;
      model.step(adc_data, adc_frame, fc_l1a, fc_bc0);
      if (auto_l1a) schedule_auto_l1a();
    end
    if (read_window) begin
      read_expected.push_back(model.read_expect(read_window_addr));
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_edges <= 0;
    end else if (release_edges < 1000) begin
      release_edges <= release_edges + 1;
    end
  end

  function automatic void note_transfer();
    event_words[model.word_index] = ro_data;
    if (model.word_index == 0) begin
      event_headers.push_back(ro_data);
    end
    if (model.word_index == EVENT_WORDS - 1) begin
      events_done++;
    end
  endfunction

  function automatic void check_quiet_outputs();
    if (!checks_on) return;
    if (tp_valid !== 1'b0 || tp_key !== 4'b0 || tp_shape !== 4'b0 || tp_quality !== 3'b0) begin
      fail($sformatf("trigger outputs not 0 in core reset (%b %h %h %h)", tp_valid, tp_key, tp_shape, tp_quality));
    end
    if (ro_valid !== 1'b0 || ro_last !== 1'b0 || ro_data !== 32'b0) begin
      fail($sformatf("readout outputs not 0 in core reset (valid %b last %b data %h)", ro_valid, ro_last, ro_data));
    end
  endfunction

  function automatic void check_trigger_outputs();
    tp_t expected;
    expected = model.tp_expect();
    if (!checks_on) return;
    if (scan_out !== 8'b0) begin
      fail($sformatf("scan_out %h outside scan mode", scan_out));
    end
    if (expected.valid) begin
      shapes_seen[expected.key] |= 1 << expected.shape;
    end
    if ({tp_valid, tp_key, tp_shape, tp_quality} !== expected
        && !(model.tp_alt_valid && {tp_valid, tp_key, tp_shape, tp_quality} === model.tp_alt)) begin
      fail($sformatf("tp_* seen valid %b key %0d shape %0d quality %0d, expected valid %b key %0d shape %0d quality %0d",
                     tp_valid, tp_key, tp_shape, tp_quality, expected.valid, expected.key, expected.shape,
                     expected.quality));
    end
    if (latency_seen < 0 && model.tp_samples > 0 && tp_valid === 1'b1 && cycle > model.first_tp_word3) begin
      latency_seen = cycle - model.first_tp_word3;
    end
  endfunction

  function automatic void check_readout_outputs();
    logic [31:0] expected;
    if (!checks_on) return;
    if ($isunknown({ro_valid, ro_last, ro_data, tp_valid, tp_key, tp_shape, tp_quality})) begin
      fail("unknown value on a core output");
    end
    if (previous_valid && !previous_ready) begin
      if (ro_valid !== 1'b1) begin
        fail("ro_valid fell before the word was transferred");
      end else if (ro_data !== previous_data) begin
        fail($sformatf("ro_data changed from %h to %h before the word was transferred", previous_data, ro_data));
      end
    end
    if (ro_valid === 1'b1) begin
      readout_seen = 1;
      if (!model.reading) begin
        if (!model.event_available() && !model.adopt_event(ro_data)) begin
          fail($sformatf("ro_valid with no accepted event queued (data %h)", ro_data));
        end else begin
          model.start_event();
          note_header();
        end
      end
      if (model.reading) begin
        pins_word = model.word_index;
        expected = model.current_word();
        if (ro_data !== expected) begin
          fail($sformatf("event %0d word %0d seen %h expected %h", events_read, model.word_index, ro_data, expected));
        end
        if (ro_last !== (model.word_index == EVENT_WORDS - 1)) begin
          fail($sformatf("ro_last %b on word %0d", ro_last, model.word_index));
        end
      end
    end else begin
      if (ro_data !== 32'b0 || ro_last !== 1'b0) begin
        fail($sformatf("ro_data %h ro_last %b while ro_valid is 0", ro_data, ro_last));
      end
    end
    previous_valid = (ro_valid === 1'b1);
    previous_data = ro_data;
  endfunction

  // Header-to-header distance, counted only with the sink ready throughout and the next event already queued.
  function automatic void note_header();
    if (cycle <= model.event_take + CAPTURE_CYCLES) begin
      fail($sformatf("event header %0d cycles after its take, before the capture ended", cycle - model.event_take));
    end
    if (header_cycle >= 0 && ready_held && next_queued) begin
      if (cycle - header_cycle > event_cycles_max) begin
        event_cycles_max = cycle - header_cycle;
      end
      if (cycle - header_cycle > 128) begin
        fail($sformatf("event header %0d cycles after the previous one", cycle - header_cycle));
      end
    end
    header_cycle = cycle;
    event_peak = model.slot_peak[model.readout_queue[0]];
    event_strip = model.slot_strip[model.readout_queue[0]];
    ready_held = 1;
    next_queued = model.readout_queue.size() > 1
                  && model.slot_take[model.readout_queue[1]] + CAPTURE_CYCLES < cycle + EVENT_WORDS;
    events_read++;
  endfunction

  // INPUTS FOR THE CURRENT CYCLE
  function automatic void drive_inputs();
    bit frame;
    bit live;
    bit crossing_start;
    int next_word;
    int number;

    // ADC bus
    frame = 0;
    if (!stream_on && !stream_hold) begin
      release_cycles++;
      if (release_cycles >= release_wait) begin
        stream_on = 1;
        word = 3;
        sample_words = 4;
      end
    end
    if (stream_on) begin
      word++;
      if (word >= sample_words) begin
        if (model.started) begin
          sample_number++;
        end
        prune_pulses();
        if (fixed_samples.exists(sample_number)) begin
          bus_sample = fixed_samples[sample_number];
        end else begin
          bus_sample = make_sample(sample_number);
        end
        sent_samples[sample_number % 256] = bus_sample;
        sample_words = cut_words.exists(sample_number) ? cut_words[sample_number] : 4;
        word = 0;
        filler_frames = 0;
        if (late_words.exists(sample_number)) begin
          word = -late_words[sample_number];
        end
        if (burst_frames.exists(sample_number)) begin
          word = -burst_frames[sample_number];
          filler_frames = 1;
        end
      end
      if (word < 0) begin
        frame = filler_frames;
        for (int part = 0; part < 5; part++) begin
          adc_data[32 * part +: 32] = $urandom & 32'h0fff0fff;
        end
      end else begin
        if (word == 0) begin
          frame = !model.started
                  || (!missing_frame.exists(sample_number) && (!skip_frames || $urandom_range(3, 0) != 0));
        end
        adc_data = bus_word(bus_sample, word);
      end
    end else begin
      adc_data = '0;
    end
    adc_frame = frame;
    if (frame && !frame_sent) begin
      frame_sent = 1;
      first_frame_edge = release_edges + 1;
    end

    // Fast commands, held for both cycles of a crossing as the block counts them
    live = frame || model.started;
    next_word = frame ? 0 : (model.word + 1) % 4;
    crossing_start = live && (next_word == 0 || next_word == 2);
    if (crossing_start) begin
      fc_bc0 = bc0_request;
      bc0_request = 0;
      number = next_crossing(frame, fc_bc0);
      fc_l1a = has_target(number) || l1a_request || l1a_hold > 0;
      l1a_request = 0;
      if (l1a_hold > 0) l1a_hold--;
      fc_second_l1a = second_cycle_l1a;
      fc_second_bc0 = second_cycle_bc0;
      second_cycle_l1a = 0;
      second_cycle_bc0 = 0;
      fc_second_cycle = 1;
    end else if (fc_second_cycle) begin
      fc_l1a = fc_l1a | fc_second_l1a;
      fc_bc0 = fc_bc0 | fc_second_bc0;
      fc_second_cycle = 0;
    end else if (stream_on) begin
      fc_l1a = 0;
      fc_bc0 = 0;
    end else begin
      fc_l1a = early_commands;
      fc_bc0 = early_commands;
    end

    // Readout sink
    case (ready_mode)
      0: ro_ready = 1;
      1: ro_ready = ($urandom_range(2, 0) != 0);
      3: ro_ready = !ro_ready;
      4: ro_ready = 0;
      default: begin
        if (ready_left == 0) begin
          ro_ready = !ro_ready;
          ready_left = ro_ready ? $urandom_range(200, 20) : $urandom_range(600, 60);
        end else begin
          ready_left--;
        end
      end
    endcase
    if (!ro_ready) ready_held = 0;
  endfunction

  // An L1A for most taken pretriggers, at a random age inside the window.
  function automatic void schedule_auto_l1a();
    int age;
    while (auto_seen < model.taken_crossing.size()) begin
      if ($urandom_range(99, 0) >= auto_skip_percent) begin
        age = model.l1a_latency + $urandom_range(model.window_crossings() - 1, 0);
        l1a_target.push_back((model.taken_crossing[auto_seen] + age) % NUM_CROSSINGS);
      end
      auto_seen++;
    end
  endfunction

  // REGISTER SIDE MONITOR
  always @(negedge reg_clk) begin
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (checks_on) begin
      if ($isunknown({reg_ack, reg_rdata})) begin
        fail("unknown value on the register port");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 16'b0) begin
        fail($sformatf("reg_rdata %h while reg_ack is 0", reg_rdata));
      end
      if (reg_ack === 1'b1 && previous_ack && reg_rdata !== previous_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (!reg_rst_n && reg_ack === 1'b1) begin
        fail("reg_ack high during a register port reset");
      end
      if (core_reset_edges >= 3 && reg_ack === 1'b1) begin
        fail("reg_ack high during a core reset");
      end
      if (!previous_ack && reg_ack === 1'b1) begin
        // An acknowledge already on its way when a core reset came may still show for one cycle
        if (!reg_req && rst_n && core_reset_edges == 0) begin
          fail("reg_ack rose without a request");
        end
        acks_this_request++;
        if (acks_this_request > 1) begin
          fail("second reg_ack for one request");
        end
      end
      if (previous_ack && reg_ack !== 1'b1 && previous_req && reg_req && reg_rst_n && rst_n && core_reset_edges == 0) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (previous_req && !reg_req && previous_ack && reg_ack === 1'b1 && reg_rst_n && rst_n) begin
        fail("reg_ack still high one reg_clk cycle after reg_req fell");
      end
    end
    previous_ack = (reg_ack === 1'b1);
    previous_rdata = reg_rdata;
    previous_req = reg_req;
  end

  // REGISTER HOST
  task automatic raise_request(bit we, int addr, logic [15:0] data);
    #1;
    reg_we = we;
    reg_addr = 8'(addr);
    reg_wdata = data;
    reg_req = 1;
    acks_this_request = 0;
    access_count++;
  endtask

  task automatic drop_request();
    #1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  function automatic void open_window(bit we, int addr);
    if (we && addr == 'h0c) begin
      model.clear_begin();
    end
    if (!we) begin
      read_expected.delete();
      read_window_addr = addr;
      read_window = 1;
      read_expected.push_back(model.read_expect(addr));
    end
  endfunction

  function automatic bit check_read(int addr, logic [15:0] value);
    bit good;
    good = 0;
    foreach (read_expected[index]) begin
      if (int'(value) >= read_expected[index].low && int'(value) <= read_expected[index].high) good = 1;
      if (read_expected[index].has_other && value == read_expected[index].other) good = 1;
    end
    read_window = 0;
    if (!good && read_expected.size() > 0) begin
      fail($sformatf("read of %h gave %h, expected %0d to %0d (other %h) at the first cycle of the access", addr, value,
                     read_expected[0].low, read_expected[0].high, read_expected[0].other));
    end
    model.resolve_uncertain(addr, value);
    return good;
  endfunction

  // One process performs every access, so that each caller holds only the request below. Verilator would otherwise
  // copy the whole handshake into every call site and take many minutes to compile the bench.
  bit          host_request = 0;
  bit          host_we;
  int          host_addr;
  logic [15:0] host_wdata;
  logic [15:0] host_rdata;

  initial begin : register_host
    forever begin
      wait (host_request);
      serve_access(host_we, host_addr, host_wdata, host_rdata);
      host_request = 0;
    end
  end

  task automatic reg_access(bit we, int addr, logic [15:0] data, output logic [15:0] rdata);
    host_we = we;
    host_addr = addr;
    host_wdata = data;
    host_request = 1;
    wait (!host_request);
    rdata = host_rdata;
  endtask

  task automatic serve_access(bit we, int addr, logic [15:0] data, output logic [15:0] rdata);
    int waited;
    @(negedge reg_clk);
    while (reg_ack === 1'b1) @(negedge reg_clk);
    open_window(we, addr);
    raise_request(we, addr, data);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 60);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the access to %h", addr));
    end
    if (we) begin
      model.write(addr, data);
      if (addr == 'h0c) model.clear_end();
    end else begin
      void'(check_read(addr, rdata));
    end
    drop_request();
  endtask

  task automatic write_reg(int addr, int data);
    logic [15:0] ignored;
    reg_access(1, addr, 16'(data), ignored);
  endtask

  task automatic read_reg(int addr, output logic [15:0] data);
    reg_access(0, addr, 16'h0, data);
  endtask

  task automatic read_counters();
    logic [15:0] value;
    for (int addr = 'h06; addr <= 'h0e; addr++) begin
      if (addr != 'h0c) read_reg(addr, value);
    end
  endtask

  // TIMING HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sample(int number);
    while (!(stream_on && model.started && sample_number >= number)) @(negedge clk);
  endtask

  // Wait until every slot is free and the readout is idle.
  task automatic drain(int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = model.reading || model.readout_queue.size() > 0 || model.offer_due.size() > 0;
      foreach (model.slot_state[slot]) begin
        if (model.slot_state[slot] != SLOT_FREE) busy = 1;
      end
    end while (busy && waited < limit);
    if (busy) fail("slots or readout still busy at the end of the drain");
    wait_cycles(40);
  endtask

  // RESETS
  // The resets are pulsed twice at start-up. Flops on gated clocks reset only on a falling reset edge, and a two-state
  // simulator that starts with the synchronized reset already low never gives them one.
  task automatic start_up();
    rst_n = 0;
    reg_rst_n = 0;
    #200;
    rst_n = 1;
    reg_rst_n = 1;
    #200;
    rst_n = 0;
    reg_rst_n = 0;
    #1;
    checks_on = 1;
    #200;
    rst_n = 1;
    reg_rst_n = 1;
    wait_cycles(20);
  endtask

  task automatic core_reset(real length = 150.0);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  // CONFIGURATION
  task automatic set_thresholds(int value);
    for (int layer = 0; layer < 6; layer++) write_reg('h10 + layer, value);
  endtask

  task automatic set_pedestals(int base);
    for (int layer = 0; layer < 6; layer++) begin
      for (int strip = 0; strip < 8; strip++) begin
        baseline[layer][strip] = base + 3 * layer + strip;
        write_reg('h40 + 8 * layer + strip, base + 3 * layer + strip);
      end
    end
  endtask

  task automatic set_trigger(int threshold, int level = 4, int holdoff = 4);
    set_thresholds(threshold);
    write_reg('h02, level);
    write_reg('h03, holdoff);
    write_reg('h01, 1);
  endtask

  // Read CAPTURE_MAX and report it, for a run that captured something.
  task automatic report_capture();
    logic [15:0] value;
    read_reg('h0d, value);
    read_reg('h0e, value);
    if (model.first_take >= 0) begin
      capture_figure = int'(value);
      if (value == 0 || value > CAPTURE_LIMIT) begin
        fail($sformatf("CAPTURE_MAX is %0d", value));
      end
    end
  endtask

  // TESTS
  // BACKGROUND TRAFFIC
  bit traffic_on = 0;
  int traffic_gap_min = 11;
  int traffic_gap_max = 16;
  int traffic_strip_max = 7;
  int random_l1a_percent = 0;

  initial begin : traffic
    int next;
    next = -1;
    forever begin
      @(negedge clk);
      if (!traffic_on || !stream_on || !model.started) begin
        next = -1;
      end else begin
        if (next < 0 || next > sample_number + 60) next = sample_number + 2;
        if (sample_number >= next) begin
          add_pulse(sample_number + 1, $urandom_range(traffic_strip_max, 0), $urandom_range(3000, 250),
                    ($urandom_range(3, 0) == 0) ? ('h3f & ~(1 << $urandom_range(5, 0))) : 'h3f,
                    $urandom_range(4, 0) - 2, $urandom_range(60, 5), $urandom_range(60, 5));
          next = sample_number + $urandom_range(traffic_gap_max, traffic_gap_min);
        end
        if (random_l1a_percent > 0 && word == 3 && $urandom_range(99, 0) < random_l1a_percent) begin
          l1a_request = 1;
        end
      end
    end
  end

  // Wait until the bus carries word w of sample n.
  task automatic wait_word(int number, int index);
    while (!(stream_on && model.started && sample_number == number && word == index)) @(negedge clk);
  endtask

  // First sample of a pulse placed a few samples ahead of the bus
  function automatic int ahead(int count = 3);
    return sample_number + count;
  endfunction

  function automatic void expect_model(bit condition, string text);
    if (!condition) fail($sformatf("stimulus did not give the intended case: %s", text));
  endfunction

  // Read a counter once the traffic is quiet, so that the model's value is exact.
  task automatic expect_counter(int addr, int value);
    logic [15:0] seen;
    read_reg(addr, seen);
    if (int'(seen) != value) fail($sformatf("register %h reads %0d, expected %0d", addr, seen, value));
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [15:0] value;
    set_pedestals(30);
    noise_max = 12;
    set_trigger(60, 4, 4);
    auto_l1a = 1;
    auto_skip_percent = 10;
    random_l1a_percent = 2;
    skip_frames = 1;
    ready_mode = 1;
    traffic_on = 1;
    repeat (6) begin
      wait_cycles(600);
      read_counters();
    end
    ready_mode = 0;
    traffic_gap_min = 8;
    traffic_gap_max = 12;
    repeat (10) begin
      wait_cycles(600);
      read_reg('h06, value);
      read_reg('h0b, value);
    end
    traffic_on = 0;
    random_l1a_percent = 0;
    drain();
    read_counters();
    report_capture();
    write_reg('h0c, 1);
    read_counters();
    expect_counter('h0b, 0);
  endtask

  // RESETS IN EVERY CYCLE OF AN ACCESS
  // The access under test is to PT_HOLDOFF. The traffic keeps its pulses 18 samples apart, so the hold-off never acts
  // and a write that a reset may or may not have let through changes no output.
  task automatic configure_traffic();
    set_trigger(60, 4, 4);
    write_reg('h04, 24);
  endtask

  task automatic complete_access(bit we, int addr, logic [15:0] data, bit apply);
    if (we) begin
      if (apply) model.write(addr, data);
    end else begin
      void'(check_read(addr, reg_rdata));
    end
    drop_request();
  endtask

  task automatic cut_access(bit we, int offset, bit hold, bit core, bit regside);
    logic [15:0] data;
    logic [15:0] seen;
    int addr;
    bit completed;
    bit core_hit;
    int waited;
    addr = 'h03;
    data = 16'($urandom_range(15, 0));
    completed = 0;
    core_hit = 0;
    @(negedge reg_clk);
    while (reg_ack === 1'b1) @(negedge reg_clk);
    open_window(we, addr);
    raise_request(we, addr, data);
    for (int count = 0; count < offset; count++) begin
      @(negedge reg_clk);
      if (!completed && reg_req && reg_ack === 1'b1) begin
        complete_access(we, addr, data, 1);
        completed = 1;
      end
    end

    // Reset for the minimum length, asserted 5 ns after a falling edge of reg_clk
    #5;
    if (core) stream_hold = 1;
    if (core) rst_n = 0;
    if (regside) reg_rst_n = 0;
    fork
      begin
        #150;
        rst_n = 1;
        reg_rst_n = 1;
      end
      begin
        repeat (3) begin
          @(negedge reg_clk);
          if (!completed && reg_req && reg_ack === 1'b1) begin
            // Acknowledged before the reset reached the register side, so the core had done it first
            complete_access(we, addr, data, !core);
            completed = 1;
          end else if (!completed && !hold && reg_req) begin
            drop_request();
          end
        end
      end
    join
    if (core) core_hit = 1;

    if (!completed && we && !core) begin
      model.write_uncertain(addr, data);
    end
    if (!completed && hold) begin
      // Still requested after the release, so it is served once as a new access
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 60) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1) begin
        fail("a request held through a reset was not served after the release");
      end else begin
        complete_access(we, addr, data, 1);
      end
      completed = 1;
    end else begin
      read_window = 0;
      // First access right after the release
      #1;
      open_window(0, addr);
      raise_request(0, addr, 16'h0);
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 60) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1) begin
        fail("no reg_ack for an access started in the first cycle after a release");
      end else begin
        complete_access(0, addr, 16'h0, 0);
      end
    end
    read_reg(addr, seen);
    if (core_hit) begin
      configure_traffic();
      stream_hold = 0;
    end
  endtask

  task automatic test_reset(bit core, bit regside);
    logic [15:0] value;
    noise_max = 0;
    configure_traffic();
    auto_l1a = 1;
    ready_mode = 1;
    traffic_on = 1;
    traffic_gap_min = 18;
    traffic_gap_max = 24;
    wait_cycles(300);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 7; offset++) begin
        for (int hold = 0; hold < 2; hold++) begin
          repeat ((offset + hold + kind) % 2 + 1) read_reg('h00, value);
          cut_access(kind == 0, offset, hold, core, regside);
          wait_cycles($urandom_range(40, 5));
        end
      end
    end
    wait_cycles(600);
    if (core) begin
      // Core resets while an event is on the readout port, at its header, middle and last words
      for (int point = 0; point < 3; point++) begin
        while (!(model.reading && model.word_index == point * 45)) @(negedge clk);
        stream_hold = 1;
        #2;
        core_reset();
        configure_traffic();
        stream_hold = 0;
        wait_cycles(700);
      end
    end
    traffic_on = 0;
    ready_mode = 0;
    drain();
    read_counters();
    report_capture();
  endtask

  // PEAK RULE
  // Half-strips hit in layers 0 to 5 (-1 for none) that make key k the best key with the bent shape in the last
  // column, a shape that no key differing from k in one bit has as its best.
  int bent_tracks [15][7] = '{
    '{-1,  4,  1,  2,  2,  2, 3}, '{ 4,  4,  1, -1,  3, -1, 8}, '{ 4,  2,  1,  6,  2,  6, 2},
    '{ 6, -1,  6,  3,  1, -1, 4}, '{ 2,  1,  3,  8,  7,  8, 5}, '{ 3,  7,  5,  7,  6,  2, 3},
    '{ 7,  8,  7,  5, -1,  3, 4}, '{ 5,  9,  8, -1, 11,  4, 4}, '{ 8,  9,  9, -1,  8,  6, 2},
    '{ 7,  8,  6, -1, 11,  9, 1}, '{ 8, 14, 11, 14,  8, 12, 1}, '{ 8, 13, 10,  8,  9,  7, 6},
    '{ 9, 12, 14, 14, 11, 14, 3}, '{10, -1, 14, 13, 10, 10, 4}, '{-1, 13, 14, 14, 13, 11, 2}
  };

  task automatic test_peak();
    int start;
    int raised;
    int half;
    noise_max = 4;
    set_trigger(80, 4, 4);
    write_reg('h04, 40);
    auto_l1a = 1;
    wait_cycles(100);

    // Every key half-strip with every bend, for the trigger primitive alone
    write_reg('h01, 0);
    for (int strip = 0; strip < 8; strip++) begin
      for (int slope = -2; slope <= 2; slope++) begin
        for (int side = 0; side < 2; side++) begin
          start = ahead();
          add_pulse(start, strip, 500 + 60 * strip, 'h3f, slope, side ? 60 : 10, side ? 10 : 60);
          wait_sample(start + 8);
        end
      end
    end

    // Every key but 15 as the best key with a bent shape
    foreach (bent_tracks[key]) begin
      shapes_seen[key] = 0;
      start = ahead();
      for (int layer = 0; layer < 6; layer++) begin
        half = bent_tracks[key][layer];
        if (half >= 0) begin
          add_pulse(start, half / 2, 800, 1 << layer, 0, half[0] ? 60 : 10, half[0] ? 10 : 60);
        end
      end
      wait_sample(start + 8);
      expect_model(shapes_seen[key][bent_tracks[key][6]],
                   $sformatf("key %0d best with shape %0d", key, bent_tracks[key][6]));
    end
    wait_cycles(40);
    write_reg('h01, 1);

    // Above threshold for six samples, peak in the third
    raised = model.raised_peak.size();
    start = ahead();
    add_pulse(start, 3, 400);
    wait_sample(start + 14);
    expect_model(model.raised_peak.size() == raised + 1 && model.raised_peak[raised] == start + 2,
                 "one pretrigger at the peak of a six-sample pulse");
    drain();
    expect_counter('h07, 1);
    expect_counter('h08, 0);

    // Two tracks on different keys three samples apart
    raised = model.raised_peak.size();
    start = ahead();
    add_pulse(start, 1, 900);
    add_pulse(start + 3, 6, 1200, 'h3f, 1);
    wait_sample(start + 16);
    expect_model(model.raised_peak.size() == raised + 2, "two pretriggers for two tracks");
    drain();
    expect_counter('h07, 2);
    expect_counter('h08, 1);

    // Quality reaches the level only in the sample after the charge peak
    raised = model.raised_peak.size();
    start = ahead();
    add_pulse(start, 4, 600, 'h07);
    add_pulse(start, 4, 100, 'h38);
    delay_layers('h38, 1);
    wait_sample(start + 14);
    expect_model(model.raised_peak.size() == raised + 1 && model.raised_peak[raised] == start + 2
                 && model.near_quality[(start + 2) % HISTORY][4] < 4, "pretrigger with the level reached after the peak");
    drain();

    // Hold-off: a second peak four samples later on the same strip
    raised = model.raised_peak.size();
    start = ahead();
    add_pulse(start, 5, 800);
    add_pulse(start + 4, 5, 800);
    wait_sample(start + 18);
    expect_model(model.raised_peak.size() == raised + 1, "hold-off of four samples blocks the second peak");
    drain();
    write_reg('h03, 3);
    raised = model.raised_peak.size();
    start = ahead();
    add_pulse(start, 5, 800);
    add_pulse(start + 4, 5, 800);
    wait_sample(start + 18);
    expect_model(model.raised_peak.size() == raised + 2, "hold-off of three samples lets the second peak through");
    drain();

    // Hold-off on every strip: a peak H samples after a raised one is blocked, and one H+1 samples after is raised
    for (int holdoff = 5; holdoff <= 10; holdoff += 5) begin
      write_reg('h03, holdoff);
      for (int strip = 0; strip < 8; strip++) begin
        for (int extra = 0; extra < 2; extra++) begin
          raised = model.raised_peak.size();
          start = ahead();
          add_pulse(start, strip, 800);
          add_pulse(start + holdoff + extra, strip, 800);
          wait_sample(start + holdoff + extra + 14);
          expect_model(model.raised_peak.size() == raised + 1 + extra,
                       $sformatf("hold-off %0d on strip %0d with peaks %0d samples apart", holdoff, strip,
                                 holdoff + extra));
        end
      end
    end
    drain();
    read_counters();
    write_reg('h03, 0);
    start = ahead();
    add_pulse(start, 2, 800);
    add_pulse(start + 2, 2, 1500);
    wait_sample(start + 18);
    drain();
    read_counters();
    report_capture();
  endtask

  // PEDESTAL CHANGE BETWEEN TWO EVENTS
  task automatic test_pedestal();
    int start;
    int quality_before;
    noise_max = 0;
    set_pedestals(40);
    set_trigger(100, 4, 4);
    write_reg('h04, 30);
    auto_l1a = 1;
    wait_cycles(100);

    start = ahead();
    add_pulse(start, 3, 500);
    wait_sample(start + 14);
    drain();
    quality_before = model.raised_quality[model.raised_quality.size() - 1];

    // Raise layer 0 pedestals under the track so that layer loses its hit
    for (int strip = 2; strip <= 4; strip++) begin
      write_reg('h40 + strip, 40 + strip + 450);
    end
    start = ahead();
    add_pulse(start, 3, 500);
    wait_sample(start + 14);
    drain();
    expect_model(model.raised_quality[model.raised_quality.size() - 1] == quality_before - 1,
                 "pedestal change removes one layer");

    // Pedestals above the charge everywhere in a layer give zeros
    for (int strip = 0; strip < 8; strip++) begin
      write_reg('h48 + strip, 4095);
    end
    start = ahead();
    add_pulse(start, 5, 2500);
    wait_sample(start + 14);
    drain();
    expect_counter('h07, 3);
    read_counters();
    report_capture();
  endtask

  // PRETRIGGERS AS CLOSE AS ALLOWED
  task automatic test_busy();
    logic [15:0] value;
    int start;
    int spacing;
    int strips [10] = '{2, 5, 1, 6, 3, 0, 7, 4, 2, 5};
    noise_max = 4;
    set_trigger(60, 4, 4);
    write_reg('h04, 255);
    write_reg('h05, 15);
    auto_l1a = 1;
    wait_cycles(100);
    spacing = (CAPTURE_CYCLES + 4) / 4;
    start = ahead();
    for (int index = 0; index < 10; index++) begin
      add_pulse(start + index * spacing, strips[index], 700 + 150 * index);
    end
    // One more during the first capture, on a far strip
    add_pulse(start + spacing - 1, 7, 1800);
    wait_sample(start + 10 * spacing + 4);
    expect_model(model.taken_peak.size() == 8, "eight slots taken");
    read_reg('h06, value);
    if (value[7:0] != 8'hff) fail($sformatf("STATUS %h with every slot allocated", value));
    drain(30000);
    expect_counter('h07, 8);
    expect_counter('h08, 3);
    read_counters();
    report_capture();
  endtask

  // EVERY SLOT MATCHED WHILE THE SINK WAITS
  // The sink holds ro_ready low until all eight slots are matched, so the formatter keeps the first event and the
  // other seven wait in the readout queue.
  task automatic test_queue_full();
    logic [15:0] value;
    int start;
    int spacing;
    int strips [8] = '{0, 7, 3, 4, 1, 6, 2, 5};
    noise_max = 4;
    set_trigger(60, 4, 4);
    write_reg('h04, 10);
    write_reg('h05, 15);
    auto_l1a = 1;
    ready_mode = 4;
    wait_cycles(100);
    spacing = (CAPTURE_CYCLES + 4) / 4;
    start = ahead();
    foreach (strips[index]) begin
      add_pulse(start + index * spacing, strips[index], 800 + 200 * index);
    end
    wait_sample(start + 7 * spacing + 20);
    expect_model(model.taken_peak.size() == 8, "eight slots taken");
    read_reg('h06, value);
    if (value[7:0] != 8'hff || value[12:9] != 4'd7) begin
      fail($sformatf("STATUS %h with every slot matched and the sink waiting", value));
    end
    ready_mode = 0;
    drain(30000);
    expect_counter('h07, 8);
    expect_counter('h0b, 8);
    read_counters();
    report_capture();
  endtask

  // KEYS AT THE BAND EDGES
  task automatic test_edge();
    int start;
    int strips [6] = '{0, 1, 6, 7, 0, 7};
    noise_max = 5;
    set_trigger(60, 4, 4);
    write_reg('h04, 30);
    auto_l1a = 1;
    wait_cycles(100);
    foreach (strips[index]) begin
      start = ahead();
      add_pulse(start, strips[index], 900 + 200 * index, 'h3f, (index > 3) ? ((strips[index] == 0) ? -1 : 1) : 0);
      wait_sample(start + 16);
    end
    drain();
    expect_model(model.taken_strip.size() == 6 && model.taken_strip[0] == 0 && model.taken_strip[1] == 1
                 && model.taken_strip[2] == 6 && model.taken_strip[3] == 7, "edge keys taken");
    read_counters();
    report_capture();
  endtask

  // PULSES ON THE FIRST SAMPLES AFTER A CORE RESET
  task automatic test_after_reset();
    int start;
    for (int first = -2; first <= 0; first++) begin
      core_reset();
      stream_hold = 1;
      wait_cycles(10);
      noise_max = 3;
      early_commands = 1;
      set_trigger(60, 4, 4);
      write_reg('h04, 30);
      auto_l1a = 1;
      add_pulse(first, 4, 1500);
      early_commands = 0;
      stream_hold = 0;
      wait_sample(16);
      drain();
      expect_counter('h09, (first < 0) ? 0 : 1);
      if (first < 0) begin
        expect_model(model.raised_peak.size() == 0 || model.raised_peak[model.raised_peak.size() - 1] >= 2,
                     "no peak in sample 0 or 1");
        expect_counter('h07, 0);
      end else begin
        expect_counter('h07, 1);
        expect_counter('h0b, 1);
      end
    end
    read_counters();
    report_capture();
  endtask

  // LONG BACKPRESSURE
  task automatic test_backpressure();
    noise_max = 8;
    set_trigger(60, 4, 4);
    write_reg('h04, 20);
    auto_l1a = 1;
    ready_mode = 2;
    traffic_on = 1;
    traffic_gap_min = 12;
    traffic_gap_max = 20;
    repeat (8) begin
      wait_cycles(1000);
      read_counters();
    end
    traffic_on = 0;
    wait_cycles(400);
    ready_mode = 0;
    drain(30000);
    read_counters();
    report_capture();
  endtask

  // L1A MATCHING
  task automatic take_one(int strip, int amplitude = 1000);
    int start;
    int taken;
    taken = model.taken_peak.size();
    start = ahead();
    add_pulse(start, strip, amplitude);
    while (model.taken_peak.size() == taken) @(negedge clk);
  endtask

  // Nine narrow pulses with a window that ends before the take, so every slot must be freed when its capture ends.
  // The slot pipeline model found this case when the close compared the age for equality with the window end.
  task automatic test_window_before_take();
    int taken;
    core_reset();
    stream_hold = 1;
    wait_cycles(10);
    noise_max = 0;
    set_thresholds('h020);
    write_reg('h02, 4);
    write_reg('h03, 4);
    write_reg('h04, 4);
    write_reg('h05, 3);
    write_reg('h01, 1);
    for (int pulse = 0; pulse < 9; pulse++) begin
      add_narrow_pulse(3 + 32 * pulse, 3, 'h200);
    end
    readout_seen = 0;
    taken = model.taken_peak.size();
    stream_hold = 0;
    wait_word(261, 3);
    wait_cycles(200);
    expect_model(model.taken_peak.size() == taken + 9 && model.taken_peak[taken + 8] == 260, "nine pretriggers taken");
    expect_counter('h07, 9);
    expect_counter('h08, 0);
    expect_counter('h09, 0);
    expect_counter('h0b, 0);
    expect_counter('h06, 0);
    if (readout_seen) fail("ro_valid rose with no L1A sent");
  endtask

  task automatic test_l1a();
    int start;
    int peak;
    int crossing;
    int misses;
    noise_max = 4;
    set_trigger(60, 4, 4);
    write_reg('h04, 20);
    write_reg('h05, 4);
    wait_cycles(100);

    // Last crossing of the window matches
    take_one(3);
    crossing = model.taken_crossing[model.taken_crossing.size() - 1];
    l1a_target.push_back((crossing + 20 + 4 - 1) % NUM_CROSSINGS);
    drain();
    expect_counter('h0b, 1);

    // First crossing after the window misses and the slot is freed
    take_one(5);
    crossing = model.taken_crossing[model.taken_crossing.size() - 1];
    l1a_target.push_back((crossing + 20 + 4) % NUM_CROSSINGS);
    drain();
    expect_counter('h0a, 1);
    expect_counter('h06, 0);

    // L1A with no slot
    l1a_request = 1;
    wait_cycles(20);
    expect_counter('h0a, 2);

    // Pulses high only in the second cycle of a crossing are ignored
    second_cycle_l1a = 1;
    wait_cycles(8);
    second_cycle_bc0 = 1;
    wait_cycles(8);
    expect_counter('h09, 3);

    // A pulse held for two crossings counts twice
    l1a_hold = 2;
    wait_cycles(20);
    expect_counter('h09, 5);
    expect_counter('h0a, 4);

    // One L1A that matches two slots: crossing numbers restart under the first slot, so the two ages differ by 6
    write_reg('h05, 8);
    start = ahead(4);
    peak = start + 2;
    add_pulse(start, 2, 1200);
    wait_word(peak - 1, 3);
    bc0_request = 1;
    wait_word(peak + 10, 3);
    bc0_request = 1;
    add_pulse(peak + 12, 6, 1400);
    wait_sample(peak + 21);
    expect_model(model.taken_crossing.size() == 4 && model.taken_crossing[2] == 0 && model.taken_crossing[3] == 6,
                 $sformatf("two slots with peak crossings 0 and 6, %p %p", model.taken_crossing, model.taken_peak));
    l1a_target.push_back(26);
    l1a_target.push_back(27);
    drain();
    expect_counter('h0b, 3);

    // An L1A while the capture still runs: the formatter waits for its end
    write_reg('h04, 12);
    write_reg('h05, 2);
    take_one(3);
    crossing = model.taken_crossing[model.taken_crossing.size() - 1];
    l1a_target.push_back((crossing + 12) % NUM_CROSSINGS);
    drain();
    expect_counter('h0b, 4);
    write_reg('h04, 20);

    // A window of 0 acts as 1
    write_reg('h05, 0);
    take_one(4);
    crossing = model.taken_crossing[model.taken_crossing.size() - 1];
    l1a_target.push_back((crossing + 20) % NUM_CROSSINGS);
    drain();
    take_one(1);
    crossing = model.taken_crossing[model.taken_crossing.size() - 1];
    l1a_target.push_back((crossing + 21) % NUM_CROSSINGS);
    drain();
    expect_counter('h0b, 5);

    test_window_before_take();
    read_counters();
    report_capture();
  endtask

  // REGISTER MAP
  task automatic test_registers();
    logic [15:0] value;
    int writable [6] = '{'h01, 'h02, 'h03, 'h04, 'h05, 'h10};
    int fixed [10] = '{'h00, 'h06, 'h07, 'h08, 'h09, 'h0a, 'h0b, 'h0d, 'h0e, 'h0c};
    int unmapped [8] = '{'h0f, 'h16, 'h1f, 'h3f, 'h70, 'h80, 'hc0, 'hff};

    // Reset values of the whole map
    for (int addr = 0; addr < 256; addr++) begin
      read_reg(addr, value);
    end

    // Read and write, with unlisted bits
    foreach (writable[index]) begin
      write_reg(writable[index], 'hffff);
      read_reg(writable[index], value);
      write_reg(writable[index], 'h5a5a);
      read_reg(writable[index], value);
      write_reg(writable[index], 'ha5a5);
      read_reg(writable[index], value);
    end
    for (int addr = 'h10; addr <= 'h15; addr++) write_reg(addr, 'h100 + 17 * addr);
    for (int addr = 'h40; addr <= 'h6f; addr++) write_reg(addr, 'h800 + 37 * addr);
    for (int addr = 'h10; addr <= 'h15; addr++) read_reg(addr, value);
    for (int addr = 'h40; addr <= 'h6f; addr++) read_reg(addr, value);

    // Read-only and unmapped addresses ignore writes
    foreach (fixed[index]) begin
      if (fixed[index] != 'h0c) write_reg(fixed[index], 'hffff);
      read_reg(fixed[index], value);
    end
    foreach (unmapped[index]) begin
      write_reg(unmapped[index], 'hffff);
      read_reg(unmapped[index], value);
    end

    // CLEAR while L1As arrive in every crossing
    l1a_hold = 400;
    wait_cycles(100);
    read_counters();
    write_reg('h0c, 0);
    read_counters();
    write_reg('h0c, 0);
    wait_cycles(900);
    l1a_hold = 0;
    wait_cycles(20);
    read_counters();
    write_reg('h0c, 0);
    expect_counter('h09, 0);
    expect_counter('h0a, 0);
    expect_counter('h0e, 0);
    for (int addr = 0; addr < 'h20; addr++) begin
      read_reg(addr, value);
    end
  endtask

  // CORE RESET IN MID-TRAFFIC
  // rst_n is held for the minimum length and released just after a rising or a falling clk edge. The stream restarts
  // release_wait cycles later with both fast commands on its first frame, and the register port is used in its first
  // reg_clk cycle.
  task automatic reset_with_accesses(int frame_cycle, bit after_edge, bit late_release, bit write_first);
    logic [15:0] value;
    if (after_edge) begin
      @(posedge clk);
      #1;
    end else begin
      #2;
    end
    rst_n = 0;
    release_wait = frame_cycle;
    l1a_request = 1;
    bc0_request = 1;
    #150;
    if (late_release) begin
      @(negedge clk);
    end else begin
      @(posedge clk);
    end
    #1;
    rst_n = 1;
    if (write_first) begin
      write_reg('h03, 9);
      read_reg('h03, value);
    end else begin
      read_reg('h06, value);
    end
    read_reg('h09, value);
    release_wait = 8;
    expect_model(first_frame_edge == frame_cycle + late_release,
                 $sformatf("first frame at edge %0d after the release", frame_cycle + late_release));
  endtask

  // One event after the reset. The L1A on the first frame counts only if the core was already out of reset.
  task automatic event_after_reset(int strip);
    int start;
    int early;
    early = (first_frame_edge > RESET_SYNC_CYCLES) ? 1 : 0;
    set_trigger(60, 4, 4);
    write_reg('h04, 30);
    start = ahead();
    add_pulse(start, strip, 1300);
    wait_sample(start + 14);
    drain();
    expect_counter('h07, 1);
    expect_counter('h08, 0);
    expect_counter('h09, 1 + early);
    expect_counter('h0a, early);
    expect_counter('h0b, 1);
  endtask

  task automatic wait_until_cycle(int number);
    do begin
      @(negedge clk);
      #1;
    end while (cycle < number);
  endtask

  // CORE RESET DURING A CAPTURE
  task automatic test_reset_capture();
    int points [$] = '{1, 28, 55};
    int taken;
    int start;
    noise_max = 3;
    set_trigger(60, 4, 4);
    write_reg('h04, 30);
    auto_l1a = 1;
    ready_mode = 1;
    wait_cycles(100);
    foreach (points[index]) begin
      taken = model.taken_peak.size();
      start = ahead();
      add_pulse(start, 2 + 2 * index, 1400);
      while (model.taken_peak.size() == taken) @(negedge clk);
      wait_until_cycle(model.last_take + points[index]);
      expect_model(model.capture_busy() == 1, $sformatf("core reset in cycle %0d of a capture", points[index]));
      reset_with_accesses(index + 1, 0, 0, index[0]);
      event_after_reset(3 + index);
    end
    read_counters();
    report_capture();
  endtask

  // CORE RESET DURING A READOUT
  // The sink toggles ro_ready every cycle. The reset comes while a word waits for the sink, or just after a word
  // was taken, at the header, a middle word and the trailer. A second pulse follows the first, and its pretrigger is
  // taken by the time the middle word is on the port.
  task automatic test_reset_readout();
    int points [3] = '{0, 45, 91};
    int cases [$] = '{0, 1, 2, 3, 4, 5};
    int start;
    int done;
    noise_max = 3;
    set_trigger(60, 4, 4);
    write_reg('h04, 30);
    auto_l1a = 1;
    ready_mode = 3;
    wait_cycles(100);
    foreach (cases[index]) begin
      done = model.taken_peak.size();
      start = ahead();
      add_pulse(start, 1 + index, 1300);
      add_pulse(start + 15, 6 - index, 1500);
      do begin
        @(negedge clk);
        #1;
      end while (!(ro_valid === 1'b1 && pins_word == points[index % 3] && ro_ready == (index >= 3)));
      expect_model(model.taken_peak.size() >= done + ((points[index % 3] > 0) ? 2 : 1),
                   $sformatf("pretriggers taken by word %0d of the first event", points[index % 3]));
      reset_with_accesses(3 - index % 3, index >= 3, index % 2 == 1, index % 3 == 1);
      event_after_reset(4);
    end
    read_counters();
    report_capture();
  endtask

  // DROP_COUNT AT SATURATION
  // Four strips peak in every sample, so each sample drops three candidates and usually the raised pretrigger.
  task automatic test_drop_saturation();
    logic [15:0] value;
    write_reg('h02, 0);
    write_reg('h03, 0);
    write_reg('h01, 1);
    checker_amplitude = 300;
    while (model.count_high[COUNT_DROP] < 'hff00) begin
      wait_cycles(4000);
      read_reg('h08, value);
    end
    while (model.count_low[COUNT_DROP] < 'hffff) begin
      read_reg('h08, value);
    end
    repeat (3) begin
      wait_cycles(300);
      expect_counter('h08, 'hffff);
    end
    read_reg('h07, value);
    expect_model(model.lost_candidates > 3 * model.taken_peak.size(), "lost candidates in the drop count");

    // CLEAR starts the count again
    write_reg('h0c, 0);
    read_reg('h08, value);
    if (value > 16'h0100) fail($sformatf("DROP_COUNT %h just after CLEAR", value));
    checker_amplitude = 0;
    drain();
    read_reg('h08, value);
    if (value == 16'h0000 || value > 16'h0400) fail($sformatf("DROP_COUNT %h after CLEAR and more drops", value));
    read_counters();
    report_capture();
  endtask

  // FRAMES OUT OF PERIOD
  // Each case is one pulse with an irregular frame at sample p+offset, where p is the pulse's peak on the bus. An early
  // frame comes amount cycles early and cuts the sample before it, a late one comes amount cycles after the wrap, a
  // missing frame is left out for amount samples, and a burst is amount frames in consecutive cycles.
  string       frame_kind [$];
  int          frame_offset [$];
  int          frame_amount [$];
  int          frame_late [$];

  function automatic void add_frame_case(string kind, int offset, int amount, int late = 0);
    frame_kind.push_back(kind);
    frame_offset.push_back(offset);
    frame_amount.push_back(amount);
    frame_late.push_back(late);
  endfunction

  task automatic frame_case(int index);
    int start;
    int taken;
    int done;
    int late;
    int peak;
    int offset;
    taken = model.taken_peak.size();
    done = events_done;
    late = model.late_samples;
    start = ahead(4);
    peak = start + 2;
    offset = frame_offset[index];
    add_pulse(start, 1 + index % 6, 1200);
    case (frame_kind[index])
      "early": cut_words[peak + offset - 1] = 4 - frame_amount[index];
      "late": late_words[peak + offset] = frame_amount[index];
      "missing": begin
        for (int count = 0; count < frame_amount[index]; count++) missing_frame[peak + offset + count] = 1;
      end
      default: burst_frames[peak + offset] = frame_amount[index];
    endcase

    // Crossing numbers restart during some of the cases
    if (index % 5 == 2) bc0_request = 1;
    wait_sample(start + 16);
    drain();
    expect_model(model.taken_peak.size() == taken + 1 && events_done == done + 1,
                 $sformatf("one event with a %s frame (%0d) at sample p%s%0d", frame_kind[index], frame_amount[index],
                           (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
    expect_model(model.late_samples == late + frame_late[index],
                 $sformatf("%0d window samples read before they were in", frame_late[index]));
  endtask

  task automatic test_frame();
    set_pedestals(30);
    noise_max = 4;
    set_trigger(60, 4, 4);
    write_reg('h04, 100);
    write_reg('h05, 8);
    auto_l1a = 1;
    ready_mode = 1;
    frame_kind.delete();
    frame_offset.delete();
    frame_amount.delete();
    frame_late.delete();
    for (int amount = 1; amount <= 3; amount++) begin
      add_frame_case("early", -1, amount);
      add_frame_case("early", 1, amount);
      add_frame_case("early", 3, amount);
      add_frame_case("early", 6, amount);
      add_frame_case("late", -1, amount);
      add_frame_case("late", 2, amount);
      add_frame_case("late", 5, amount);
    end
    add_frame_case("missing", 0, 1);
    add_frame_case("missing", 3, 1);
    add_frame_case("missing", 1, 3);

    // Frames in consecutive cycles after sample p+1 hold back the rest of the window. Sample p+2 is read in cycles
    // 24 to 26 after the take, and with 35 such frames its word 3 comes after that.
    add_frame_case("burst", 2, 33, 0);
    add_frame_case("burst", 2, 35, 1);

    // Every ring slot written before the first window
    wait_sample(90);
    foreach (frame_kind[index]) begin
      frame_case(index);
    end
    read_counters();
    report_capture();
  endtask

  // WINDOW START AND PEDESTAL INDEX AT THE BAND EDGES
  // Pedestals step by 50 from strip to strip, so a pedestal taken from the wrong strip shows in every value.
  int edge_starts [8] = '{-2, -1, 0, 1, 2, 3, 4, 5};

  function automatic int edge_pedestal(int layer, int strip);
    return 20 + 50 * strip + 5 * layer;
  endfunction

  task automatic test_edge_window();
    int keys [$] = '{0, 1, 6, 7, 3};
    int done;
    int start;
    int waited;
    int window;
    int strip;
    int raw;
    int expected;
    int offset;
    int layer;
    logic [2879:0] stream;
    noise_max = 0;
    for (int index = 0; index < 48; index++) begin
      write_reg('h40 + index, edge_pedestal(index / 8, index % 8));
    end
    set_trigger(200, 4, 4);
    write_reg('h04, 30);
    auto_l1a = 1;

    // The charge at rest changes only once every pedestal is written, so the bench knows each hit decision
    for (int index = 0; index < 48; index++) begin
      baseline[index / 8][index % 8] = edge_pedestal(index / 8, index % 8) + 120 + 7 * (index % 8);
    end
    wait_cycles(100);
    foreach (keys[key]) begin
      done = events_done;
      start = ahead();
      add_pulse(start, keys[key], 1500);
      waited = 0;
      while (events_done == done && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      expect_model(events_done == done + 1 && event_strip == keys[key], $sformatf("event with key strip %0d", keys[key]));

      // Header
      window = edge_starts[keys[key]];
      if (event_words[0][27:24] !== 4'(window) || event_words[0][23:21] !== 3'(keys[key])) begin
        fail($sformatf("key strip %0d: header %h, expected window start %0d", keys[key], event_words[0], window));
      end

      // Data, from the samples sent and the pedestals written
      for (int data_word = 0; data_word < DATA_WORDS; data_word++) begin
        stream[32 * data_word +: 32] = event_words[data_word + 1];
      end
      for (int index = 0; index < 240; index++) begin
        offset = index / 30;
        layer = (index / 5) % 6;
        strip = window + index % 5;
        expected = 0;
        if (strip >= 0 && strip <= 7) begin
          raw = charge_of(sent_samples[(event_peak - 2 + offset) % 256], layer, strip);
          expected = (raw > edge_pedestal(layer, strip)) ? raw - edge_pedestal(layer, strip) : 0;
        end
        if (int'(stream[12 * index +: 12]) != expected) begin
          fail($sformatf("key strip %0d window sample %0d layer %0d position %0d: %0d, expected %0d", keys[key],
                         offset, layer, index % 5, stream[12 * index +: 12], expected));
        end
      end
    end
    drain();
    read_counters();
    report_capture();
  endtask

  // SLOT AGES ACROSS A CROSSING RENUMBERING
  // fc_bc0 in crossing A of sample p-2 makes the peak crossing X = 4, and a second fc_bc0 after the peak numbers the
  // crossings from 0 again, so the pretrigger is taken in crossing 3 and the first crossing that the slot takes part
  // in is crossing 4, at age 0. The L1A in crossing 22 is at age 18, inside the window of 16 to 30.
  task automatic slot_wrap_case(bit late);
    int start;
    int peak;
    int taken;
    int done;
    taken = model.taken_peak.size();
    done = events_done;
    start = ahead(5);
    peak = start + 2;
    add_pulse(start, 3, 1200);
    wait_word(peak - 3, 3);
    bc0_request = 1;
    if (late) begin
      // A filler cycle ahead of the frame of sample p+4 starts a crossing of one cycle, and with fc_bc0 in crossing B
      // of sample p+3 crossing 3 starts in the take cycle itself
      late_words[peak + 4] = 1;
      wait_word(peak + 3, 1);
    end else begin
      wait_word(peak + 2, 3);
    end
    bc0_request = 1;
    while (model.taken_peak.size() == taken) @(negedge clk);
    expect_model(model.taken_crossing[taken] == 4 && model.taken_now[taken] == 3 && model.taken_start[taken] == late,
                 $sformatf("peak crossing 4 taken in crossing 3%s", late ? ", which starts in the take cycle" : ""));
    l1a_target.push_back(22);
    drain();
    expect_counter('h0a, 0);
    if (events_done != done + 1 || event_words[0][11:0] != 12'd4 || event_words[0][23:21] != 3'd3) begin
      fail($sformatf("no event of peak crossing 4 and key strip 3 after the renumbering (last header %h)",
                     event_words[0]));
    end
  endtask

  task automatic test_slot_wrap();
    noise_max = 0;
    set_trigger(60, 4, 4);
    write_reg('h04, 16);
    write_reg('h05, 15);
    wait_cycles(100);
    slot_wrap_case(0);
    slot_wrap_case(1);
    read_counters();
    report_capture();
  endtask

  // WINDOW EDGES ON EVERY SLOT
  // With L1A_LATENCY at 250 and takes 34 crossings apart, all eight slots are allocated when the last one is taken, so
  // pretrigger k goes to slot k. Each slot gets one L1A, in the last crossing of its window or in the first after it.
  // The last age of the window, L1A_LATENCY + L1A_WINDOW - 1, is tried odd and even, since a wrong low bit in the
  // comparison of one slot moves its window end one crossing earlier when that age is odd and later when it is even.
  int window_strips [8] = '{3, 5, 1, 6, 2, 4, 0, 7};

  task automatic wait_age(int crossing, int age);
    while ((model.crossing - crossing + NUM_CROSSINGS) % NUM_CROSSINGS < age) @(negedge clk);
  endtask

  task automatic window_slots_pass(int window, bit after);
    int latency;
    int spacing;
    int start;
    int taken;
    int done;
    int age;
    int waited;
    int crossings [8];
    logic [7:0] open_slots;
    logic [15:0] value;
    string text;
    latency = 250;
    spacing = 17;
    age = after ? latency + window : latency + window - 1;
    text = $sformatf("L1A_LATENCY %0d, L1A_WINDOW %0d, L1A at age %0d", latency, window, age);
    write_reg('h04, latency);
    write_reg('h05, window);
    write_reg('h0c, 1);
    taken = model.taken_peak.size();
    done = event_headers.size();
    readout_seen = 0;

    // Eight takes, each into the next slot
    start = ahead();
    foreach (window_strips[slot]) begin
      add_pulse(start + spacing * slot, window_strips[slot], 1000 + 100 * slot);
    end
    foreach (crossings[slot]) begin
      wait_sample(start + spacing * slot + 8);
      if (model.taken_peak.size() != taken + slot + 1 || model.taken_slot[taken + slot] != slot
          || model.taken_strip[taken + slot] != window_strips[slot]) begin
        fail($sformatf("%s: pretrigger %0d not taken into slot %0d", text, slot, slot));
        crossings[slot] = -1;
      end else begin
        crossings[slot] = model.taken_crossing[taken + slot];
        l1a_target.push_back((crossings[slot] + age) % NUM_CROSSINGS);
      end
    end
    read_reg('h06, value);
    if (value[7:0] != 8'hff) fail($sformatf("%s: STATUS %h with every slot allocated", text, value));

    // One L1A a slot
    foreach (crossings[slot]) begin
      if (crossings[slot] < 0) continue;
      wait_age(crossings[slot], age + 1);
      wait_cycles(4);
      if (after) begin
        expect_counter('h0a, slot + 1);
        read_reg('h06, value);
        open_slots = 8'hff << (slot + 1);
        if (value != {8'd0, open_slots}) begin
          fail($sformatf("%s: STATUS %h after the L1A of slot %0d", text, value, slot));
        end
      end else begin
        waited = 0;
        while (event_headers.size() < done + slot + 1 && waited < 300) begin
          @(negedge clk);
          waited++;
        end
        if (event_headers.size() <= done + slot || event_headers[done + slot][11:0] != 12'(crossings[slot])
            || event_headers[done + slot][23:21] != 3'(window_strips[slot])) begin
          fail($sformatf("%s: no event of slot %0d (peak crossing %0d, key strip %0d)", text, slot, crossings[slot],
                         window_strips[slot]));
        end
        expect_counter('h0a, 0);
      end
    end

    drain();
    expect_counter('h07, 8);
    expect_counter('h08, 0);
    expect_counter('h09, 8);
    expect_counter('h0a, after ? 8 : 0);
    expect_counter('h0b, after ? 0 : 8);
    expect_counter('h06, 0);
    if (event_headers.size() != done + (after ? 0 : 8) || (after && readout_seen)) begin
      fail($sformatf("%s: %0d events read", text, event_headers.size() - done));
    end
  endtask

  task automatic test_window_slots();
    noise_max = 4;
    set_trigger(60, 4, 4);
    wait_cycles(100);
    for (int window = 4; window <= 5; window++) begin
      window_slots_pass(window, 0);
      window_slots_pass(window, 1);
    end
    read_counters();
    report_capture();
  endtask

  // PEDESTAL WRITES ON CHOSEN CORE CYCLES
  // The request is taken by a reg_clk edge phase ns after the clk edge that ends the cycle delay cycles after the
  // call, which must come at least PT_LATENCY + 4 cycles ahead of it.
  real write_phases [3] = '{1.5, 5.0, 9.0};

  task automatic wait_port_idle();
    while (reg_ack === 1'b1 || host_request) @(negedge clk);
  endtask

  task automatic write_pedestal_at(int addr, int value, int delay, real phase);
    if (delay < PT_LATENCY + 4 || reg_ack === 1'b1 || host_request) begin
      fail("pedestal write placed too early or over another access");
    end
    if (!model.pedestal_pending(addr, 16'(value), cycle + delay - PT_LATENCY - 5)) begin
      fail("pedestal write while the events of the last one are unresolved");
    end
    reg_rise_held = 0;
    reg_rise_at = $realtime + (delay + 0.5) * period_ns + phase;
    write_reg(addr, value);
    expect_model(reg_rise_held, "register request taken on the chosen core cycle");
  endtask

  task automatic settle_write(string text);
    if (!model.settle_cases()) begin
      fail($sformatf("%s: the pretriggers seen agree with no sample boundary of the write", text));
    end
  endtask

  // Layer 4 of strip 4 is at 2000 and the other layers at 100, so Q[4] is 2500 in every sample. A pedestal of 4000
  // lowers it to 500 from some sample s on, and whatever s is, sample s-1 is a peak. The request of each write is
  // taken one core cycle later than the one before over 32 cycles, at three points of the clock period.
  task automatic test_pedestal_write();
    int done;
    int start;
    int missed;
    logic [15:0] taken;
    logic [15:0] dropped;
    logic [15:0] value;
    string text;
    noise_max = 0;
    for (int layer = 0; layer < 6; layer++) write_reg('h10 + layer, (layer == 4) ? 1000 : 4095);
    write_reg('h02, 0);
    write_reg('h03, 0);
    write_reg('h04, 20);
    write_reg('h05, 4);
    write_reg('h01, 1);
    for (int layer = 0; layer < 6; layer++) baseline[layer][4] = (layer == 4) ? 2000 : 100;
    l1a_hold = 1 << 30;
    wait_cycles(200);
    read_reg('h07, taken);
    read_reg('h08, dropped);
    missed = 0;
    foreach (write_phases[round]) begin
      for (int delay = 0; delay < 32; delay++) begin
        text = $sformatf("PEDESTAL 0x64 to 4000, request at cycle %0d + %.1f ns", 16 + delay, write_phases[round]);
        done = events_done;
        wait_port_idle();
        wait_word(sample_number + 1, 0);
        start = cycle;
        write_pedestal_at('h64, 4000, 16 + delay, write_phases[round]);
        wait_until_cycle(start + 300);
        settle_write(text);
        wait_port_idle();
        wait_word(sample_number + 1, 0);
        write_pedestal_at('h64, 0, 16 + delay, write_phases[round]);
        wait_until_cycle(start + 600);
        settle_write("PEDESTAL 0x64 back to 0");
        if (events_done != done + 1 || event_words[0][23:21] != 3'd4) begin
          missed++;
          fail($sformatf("%s: %0d events, expected one of key strip 4", text, events_done - done));
        end
        read_reg('h07, value);
        if (value != taken + 1) fail($sformatf("%s: PT_COUNT from %0d to %0d", text, taken, value));
        taken = value;
        read_reg('h08, value);
        if (value != dropped) fail($sformatf("%s: DROP_COUNT from %0d to %0d", text, dropped, value));
        dropped = value;
      end
    end
    $display("pedestal_write: %0d of %0d steps without the one event", missed, 3 * 32);
    l1a_hold = 0;
    drain();
    read_counters();
    report_capture();
  endtask

  // Strip 5 peaks with Q[5] = 3000 in sample p and 1500 around it. Strip 4 is at 3200 in layer 4 under a pedestal of
  // 4095, which is written to 0 across the peak, so strip 5 is raised exactly when Q[4](p) is still 0. Writing the
  // pedestal back lowers Q[4] from 3200 to 0, which gives one peak of strip 4.
  task automatic test_pedestal_space();
    int done;
    int start;
    int peak;
    int rise;
    int raised;
    int missed;
    int crossing;
    logic [15:0] taken;
    logic [15:0] dropped;
    logic [15:0] value;
    sample_t bump;
    string text;
    noise_max = 0;
    for (int layer = 0; layer < 6; layer++) write_reg('h10 + layer, (layer == 4) ? 1000 : 4095);
    write_reg('h02, 0);
    write_reg('h03, 0);
    write_reg('h04, 20);
    write_reg('h05, 4);
    write_reg('h64, 4095);
    write_reg('h01, 1);
    for (int layer = 0; layer < 6; layer++) baseline[layer][5] = 250;
    baseline[4][4] = 3200;
    l1a_hold = 1 << 30;
    wait_cycles(200);
    read_reg('h07, taken);
    read_reg('h08, dropped);
    raised = 0;
    missed = 0;
    foreach (write_phases[round]) begin
      for (int delay = 0; delay < 32; delay++) begin
        text = $sformatf("PEDESTAL 0x64 to 0, request at cycle %0d + %.1f ns", 16 + delay, write_phases[round]);
        done = events_done;
        peak = sample_number + 8;
        bump = make_sample(peak);
        for (int layer = 0; layer < 6; layer++) bump[12 * (8 * layer + 5) +: 12] = 12'd500;
        fixed_samples[peak] = bump;
        wait_port_idle();
        wait_word(peak - 6, 0);
        start = cycle;
        write_pedestal_at('h64, 0, 16 + delay, write_phases[round]);
        crossing = model.crossing_a[peak % HISTORY];
        wait_until_cycle(start + 300);
        settle_write(text);
        rise = events_done - done;
        if (rise > 1 || (rise == 1 && (event_words[0][23:21] != 3'd5 || event_words[0][11:0] != 12'(crossing)))) begin
          fail($sformatf("%s: %0d events, expected at most one of key strip 5 at the peak", text, rise));
        end
        raised += rise;
        wait_port_idle();
        wait_word(sample_number + 1, 0);
        write_pedestal_at('h64, 4095, 16 + delay, write_phases[round]);
        text = $sformatf("PEDESTAL 0x64 back to 4095, request at cycle %0d + %.1f ns", 16 + delay, write_phases[round]);
        wait_until_cycle(start + 600);
        settle_write(text);
        if (events_done != done + rise + 1 || event_words[0][23:21] != 3'd4) begin
          missed++;
          fail($sformatf("%s: %0d events, expected one of key strip 4", text, events_done - done - rise));
        end
        read_reg('h07, value);
        if (value != taken + rise + 1) fail($sformatf("%s: PT_COUNT from %0d to %0d with %0d events", text, taken, value,
                                                      rise + 1));
        taken = value;
        read_reg('h08, value);
        if (value != dropped) fail($sformatf("%s: DROP_COUNT from %0d to %0d", text, dropped, value));
        dropped = value;
      end
    end
    $display("pedestal_space: strip 5 raised in %0d of %0d steps, %0d steps without the event of strip 4", raised,
             3 * 32, missed);
    l1a_hold = 0;
    drain();
    read_counters();
    report_capture();
  endtask

  // CHARGES BELOW THEIR PEDESTAL
  // Every pedestal is 200 and every threshold 0, and each listed sample sends the same row in all six layers. A strip
  // below its pedestal has q = 0, so it is never a hit, ties with a strip at its pedestal and adds nothing to Q[j].
  function automatic sample_t row_sample(int row [8]);
    sample_t value;
    for (int layer = 0; layer < 6; layer++) begin
      for (int strip = 0; strip < 8; strip++) begin
        value[12 * (8 * layer + strip) +: 12] = 12'(row[strip]);
      end
    end
    return value;
  endfunction

  task automatic test_below_pedestal();
    int first;
    int raised;
    sample_t tie;
    int alone [8] = '{200, 150, 200, 200, 200, 200, 200, 200};     // no hit and no charge anywhere
    int beside [8] = '{200, 200, 200, 200, 200, 201, 150, 200};    // strip 5 tops strip 6 with q = 1
    int lean [8] = '{200, 200, 200, 260, 150, 200, 200, 200};      // strip 3 leans to neither side: half-strip 6
    int level [8] = '{200, 200, 200, 320, 300, 200, 200, 200};
    noise_max = 0;
    for (int index = 0; index < 48; index++) write_reg('h40 + index, 200);
    foreach (baseline[layer, strip]) baseline[layer][strip] = 200;
    set_trigger(0, 4, 4);
    write_reg('h04, 30);
    auto_l1a = 1;
    wait_cycles(100);
    raised = model.raised_peak.size();
    first = ahead(4);
    fixed_samples[first] = row_sample(alone);
    fixed_samples[first + 20] = row_sample(beside);
    fixed_samples[first + 40] = row_sample(lean);

    // Layer 5 of strip 3 below its pedestal leaves Q[3] = 600 = Q[4], so strip 4 is raised and strip 3 is not
    tie = row_sample(level);
    tie[12 * (8 * 5 + 3) +: 12] = 12'd150;
    fixed_samples[first + 60] = tie;
    wait_sample(first + 64);
    drain();
    expect_model(model.raised_peak.size() == raised + 3
                 && model.raised_peak[raised] == first + 20 && model.raised_strip[raised] == 5
                 && model.raised_peak[raised + 1] == first + 40 && model.raised_strip[raised + 1] == 3
                 && model.raised_peak[raised + 2] == first + 60 && model.raised_strip[raised + 2] == 4,
                 "pretriggers of strips 5, 3 and 4 only");
    expect_counter('h07, 3);
    expect_counter('h08, 0);
    expect_counter('h0b, 3);
    read_counters();
    report_capture();
  endtask

  // TEST LISTS
  // A run may name several tests, separated by commas. Every test after the first starts from both resets and the
  // bench's defaults, as in a run of its own.
  task automatic restart();
    traffic_on = 0;
    auto_l1a = 0;
    auto_skip_percent = 0;
    random_l1a_percent = 0;
    skip_frames = 0;
    stream_hold = 0;
    early_commands = 0;
    ready_mode = 0;
    noise_max = 0;
    checker_amplitude = 0;
    release_wait = 8;
    l1a_hold = 0;
    l1a_request = 0;
    bc0_request = 0;
    second_cycle_l1a = 0;
    second_cycle_bc0 = 0;
    traffic_gap_min = 11;
    traffic_gap_max = 16;
    traffic_strip_max = 7;
    cut_words.delete();
    late_words.delete();
    burst_frames.delete();
    missing_frame.delete();
    fixed_samples.delete();
    foreach (baseline[layer, strip]) baseline[layer][strip] = 0;
    rst_n = 0;
    reg_rst_n = 0;
    #200;
    rst_n = 1;
    reg_rst_n = 1;
    wait_cycles(20);
    model.clear_logs();
    auto_seen = 0;
    readout_seen = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "reset_core":      test_reset(1, 0);
      "reset_reg":       test_reset(0, 1);
      "reset_both":      test_reset(1, 1);
      "peak":            test_peak();
      "pedestal":        test_pedestal();
      "busy":            test_busy();
      "queue_full":      test_queue_full();
      "edge":            test_edge();
      "edge_window":     test_edge_window();
      "after_reset":     test_after_reset();
      "reset_capture":   test_reset_capture();
      "reset_readout":   test_reset_readout();
      "backpressure":    test_backpressure();
      "l1a":             test_l1a();
      "frame":           test_frame();
      "registers":       test_registers();
      "drop_saturation": test_drop_saturation();
      "slot_wrap":       test_slot_wrap();
      "window_slots":    test_window_slots();
      "pedestal_write":  test_pedestal_write();
      "pedestal_space":  test_pedestal_space();
      "below_pedestal":  test_below_pedestal();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // WATCHDOG
  initial begin
    #(4ms);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    foreach (baseline[layer, strip]) baseline[layer][strip] = 0;
    start_up();
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        if (first > 0) restart();
        run_test(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    if (model.unsupported) begin
      fail("a pedestal write in flight changed the level test, which the model does not follow");
    end
    if (model.unwritten_reads > 0) begin
      fail($sformatf("%0d history words read by a capture were never written", model.unwritten_reads));
    end
    if (latency_seen >= 0) begin
      $display("FIGURE trigger_latency %0d", latency_seen);
      if (latency_seen > 14) fail($sformatf("trigger latency %0d cycles", latency_seen));
    end
    if (capture_figure >= 0) begin
      $display("FIGURE capture_cycles %0d", capture_figure);
    end
    if (test_name == "workload") begin
      $display("FIGURE event_cycles %0d", event_cycles_max);
      if (event_cycles_max < 0) fail("no back-to-back events were measured");
    end
    $display("%0d cycles, %0d events read, %0d errors", cycle, events_read, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// FIRST RESET
// The comparison starts only when the first reset ends, and the units are in reset until then.
if (!checking) assert (!unit_rst_n);

// COPY ENGINE REGISTERS
if (checking) assert (golden.u_copy.window_start == mutant.u_copy.window_start);
if (checking) assert (golden.u_copy.step == mutant.u_copy.step);
if (checking) assert (golden.u_copy.phase == mutant.u_copy.phase);
if (checking) assert (golden.u_copy.capture_busy == mutant.u_copy.capture_busy);
if (checking) assert (golden.u_copy.capture_end == mutant.u_copy.capture_end);
if (checking) assert (golden.u_copy.reading == mutant.u_copy.reading);
if (checking) assert (golden.u_copy.assembling == mutant.u_copy.assembling);
if (checking) assert (golden.u_copy.packing == mutant.u_copy.packing);
if (checking) assert (golden.u_copy.read_address == mutant.u_copy.read_address);
if (checking) assert (golden.u_copy.layer_select == mutant.u_copy.layer_select);
if (checking) assert (golden.u_copy.quarters == mutant.u_copy.quarters);
if (checking) assert (golden.u_copy.eb_we == mutant.u_copy.eb_we);
if (checking) assert (golden.u_copy.eb_waddr == mutant.u_copy.eb_waddr);
if (checking) assert (golden.u_copy.write_index == mutant.u_copy.write_index);

// CAPTURE SCHEDULE
// A load of the slices at phase k then follows a read at phase k - 3 of the same capture.
if (checking) assert (golden.u_copy.capture_busy || (golden.u_copy.step == 6'd0 && !golden.u_copy.reading && !golden.u_copy.assembling && !golden.u_copy.packing));
if (checking && golden.u_copy.capture_busy) assert (golden.u_copy.step != 6'd0 && golden.u_copy.step <= 6'd55 && 6'(golden.u_copy.phase) == (golden.u_copy.step - 6'd1) % 6'd6);
if (checking) assert (golden.u_copy.reading == (golden.u_copy.capture_busy && golden.u_copy.step <= 6'd48));
if (checking && golden.u_copy.assembling) assert (golden.u_copy.reading);
if (checking && golden.u_copy.capture_busy && golden.u_copy.step >= 6'd4 && golden.u_copy.step <= 6'd48) assert (golden.u_copy.assembling);
if (checking && golden.u_copy.packing) assert (golden.u_copy.capture_busy && golden.u_copy.step <= 6'd54);

// READ ADDRESS REGISTERS
// Layer 1 of the mutant may read while a reset is asserted.
if (checking) assert (golden.u_history.g_layer[0].macro_re == mutant.u_history.g_layer[0].macro_re);
if (checking) assert (golden.u_history.g_layer[0].macro_raddr == mutant.u_history.g_layer[0].macro_raddr);
if (checking && unit_rst_n) assert (golden.u_history.g_layer[1].macro_re == mutant.u_history.g_layer[1].macro_re);
if (checking) assert (golden.u_history.g_layer[1].macro_raddr == mutant.u_history.g_layer[1].macro_raddr);
if (checking) assert (golden.u_history.g_layer[2].macro_re == mutant.u_history.g_layer[2].macro_re);
if (checking) assert (golden.u_history.g_layer[2].macro_raddr == mutant.u_history.g_layer[2].macro_raddr);
if (checking) assert (golden.u_history.g_layer[3].macro_re == mutant.u_history.g_layer[3].macro_re);
if (checking) assert (golden.u_history.g_layer[3].macro_raddr == mutant.u_history.g_layer[3].macro_raddr);
if (checking) assert (golden.u_history.g_layer[4].macro_re == mutant.u_history.g_layer[4].macro_re);
if (checking) assert (golden.u_history.g_layer[4].macro_raddr == mutant.u_history.g_layer[4].macro_raddr);
if (checking) assert (golden.u_history.g_layer[5].macro_re == mutant.u_history.g_layer[5].macro_re);
if (checking) assert (golden.u_history.g_layer[5].macro_raddr == mutant.u_history.g_layer[5].macro_raddr);

// READ DATA WHERE THE SLICES TAKE IT
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd3) assert (golden.u_history.g_layer[0].u_memory.rdata == mutant.u_history.g_layer[0].u_memory.rdata);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd4) assert (golden.u_history.g_layer[0].u_slice.first_word == mutant.u_history.g_layer[0].u_slice.first_word);
if (checking && golden.u_copy.assembling && golden.u_copy.phase == 3'd5) assert (golden.u_history.g_layer[0].u_slice.second_word == mutant.u_history.g_layer[0].u_slice.second_word);
if (checking && golden.u_copy.layer_select != 6'd0) assert (golden.u_history.g_layer[0].u_slice.window_held == mutant.u_history.g_layer[0].u_slice.window_held);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd3) assert (golden.u_history.g_layer[1].u_memory.rdata == mutant.u_history.g_layer[1].u_memory.rdata);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd4) assert (golden.u_history.g_layer[1].u_slice.first_word == mutant.u_history.g_layer[1].u_slice.first_word);
if (checking && golden.u_copy.assembling && golden.u_copy.phase == 3'd5) assert (golden.u_history.g_layer[1].u_slice.second_word == mutant.u_history.g_layer[1].u_slice.second_word);
if (checking && golden.u_copy.layer_select != 6'd0) assert (golden.u_history.g_layer[1].u_slice.window_held == mutant.u_history.g_layer[1].u_slice.window_held);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd3) assert (golden.u_history.g_layer[2].u_memory.rdata == mutant.u_history.g_layer[2].u_memory.rdata);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd4) assert (golden.u_history.g_layer[2].u_slice.first_word == mutant.u_history.g_layer[2].u_slice.first_word);
if (checking && golden.u_copy.assembling && golden.u_copy.phase == 3'd5) assert (golden.u_history.g_layer[2].u_slice.second_word == mutant.u_history.g_layer[2].u_slice.second_word);
if (checking && golden.u_copy.layer_select != 6'd0) assert (golden.u_history.g_layer[2].u_slice.window_held == mutant.u_history.g_layer[2].u_slice.window_held);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd3) assert (golden.u_history.g_layer[3].u_memory.rdata == mutant.u_history.g_layer[3].u_memory.rdata);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd4) assert (golden.u_history.g_layer[3].u_slice.first_word == mutant.u_history.g_layer[3].u_slice.first_word);
if (checking && golden.u_copy.assembling && golden.u_copy.phase == 3'd5) assert (golden.u_history.g_layer[3].u_slice.second_word == mutant.u_history.g_layer[3].u_slice.second_word);
if (checking && golden.u_copy.layer_select != 6'd0) assert (golden.u_history.g_layer[3].u_slice.window_held == mutant.u_history.g_layer[3].u_slice.window_held);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd3) assert (golden.u_history.g_layer[4].u_memory.rdata == mutant.u_history.g_layer[4].u_memory.rdata);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd4) assert (golden.u_history.g_layer[4].u_slice.first_word == mutant.u_history.g_layer[4].u_slice.first_word);
if (checking && golden.u_copy.assembling && golden.u_copy.phase == 3'd5) assert (golden.u_history.g_layer[4].u_slice.second_word == mutant.u_history.g_layer[4].u_slice.second_word);
if (checking && golden.u_copy.layer_select != 6'd0) assert (golden.u_history.g_layer[4].u_slice.window_held == mutant.u_history.g_layer[4].u_slice.window_held);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd3) assert (golden.u_history.g_layer[5].u_memory.rdata == mutant.u_history.g_layer[5].u_memory.rdata);
if (checking && golden.u_copy.assembling && golden.u_copy.phase >= 3'd4) assert (golden.u_history.g_layer[5].u_slice.first_word == mutant.u_history.g_layer[5].u_slice.first_word);
if (checking && golden.u_copy.assembling && golden.u_copy.phase == 3'd5) assert (golden.u_history.g_layer[5].u_slice.second_word == mutant.u_history.g_layer[5].u_slice.second_word);
if (checking && golden.u_copy.layer_select != 6'd0) assert (golden.u_history.g_layer[5].u_slice.window_held == mutant.u_history.g_layer[5].u_slice.window_held);

// PACKER
if (checking && golden.u_copy.packing) assert (golden.u_copy.held == mutant.u_copy.held);
if (checking && golden.u_copy.eb_we) assert (golden.u_copy.eb_wdata == mutant.u_copy.eb_wdata);

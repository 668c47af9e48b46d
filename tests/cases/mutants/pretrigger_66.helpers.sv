// MITER RESET
if (started && !checking) assert (low_cycles != 4'd0);
assert (started || !unit_rst_n);
if (started) assert ((low_cycles == 4'd0) == unit_rst_n);

// LOAD FLOPS AGAINST THE STROBES
assert (golden.u_pretrigger.near_load == golden.load_stage[6]);
assert (golden.u_pretrigger.hold_load == golden.stage_valid[3]);
assert (golden.u_pretrigger.advance_load == golden.stage_valid[7]);
if (golden.stage_valid[6] || golden.stage_valid[7]) assert (golden.u_pretrigger.entry_load);
if (started && low_cycles != 4'd1) assert (golden.strip_charge_stage_before == golden.load_stage[4]);
if (started && low_cycles != 4'd1) assert (golden.key_quality_stage_before == golden.load_stage[6]);
assert (mutant.u_pretrigger.near_load == mutant.load_stage[6]);
assert (mutant.u_pretrigger.hold_load == mutant.stage_valid[3]);
assert (mutant.u_pretrigger.advance_load == mutant.stage_valid[7]);
if (mutant.stage_valid[6] || mutant.stage_valid[7]) assert (mutant.u_pretrigger.entry_load);
if (started && low_cycles != 4'd1) assert (mutant.strip_charge_stage_before == mutant.load_stage[4]);
if (started && low_cycles != 4'd1) assert (mutant.key_quality_stage_before == mutant.load_stage[6]);
assert (golden.u_pretrigger.decide_load == golden.stage_valid[6]);
if (checking && unit_rst_n) assert (mutant.u_pretrigger.decide_load == mutant.stage_valid[6]);

// SAMPLE SPACING AND NUMBERING
// Samples are at least four cycles apart, and the counts follow the packer's numbering.
assert (({golden.stage_valid, golden.sample_valid} & ({golden.stage_valid, golden.sample_valid} >> 1)) == 8'd0 && ({golden.stage_valid, golden.sample_valid} & ({golden.stage_valid, golden.sample_valid} >> 2)) == 8'd0 && ({golden.stage_valid, golden.sample_valid} & ({golden.stage_valid, golden.sample_valid} >> 3)) == 8'd0);
if (golden.sample_valid) assert (golden.u_packer.started && golden.u_packer.last_word == 2'd3);
if (golden.stage_valid[1]) assert (golden.u_packer.started && golden.u_packer.last_word == 2'd0);
if (golden.stage_valid[2]) assert (golden.u_packer.started && golden.u_packer.last_word <= 2'd1);
assert (golden.u_packer.count == ((4'(golden.samples) + 4'(golden.sample_valid)) >= 4'd3 ? 2'd3 : 2'((4'(golden.samples) + 4'(golden.sample_valid)))));
assert (golden.sample_count == ((4'(golden.samples) + 4'(golden.sample_valid)) == 4'd0 ? 2'd0 : ((4'(golden.samples) + 4'(golden.sample_valid)) >= 4'd4 ? 2'd3 : 2'((4'(golden.samples) + 4'(golden.sample_valid)) - 4'd1))));
assert (golden.samples >= (3'(golden.stage_valid[1]) + 3'(golden.stage_valid[2]) + 3'(golden.stage_valid[3]) + 3'(golden.stage_valid[4]) + 3'(golden.stage_valid[5]) + 3'(golden.stage_valid[6])));
assert (golden.decides == ((golden.samples - (3'(golden.stage_valid[1]) + 3'(golden.stage_valid[2]) + 3'(golden.stage_valid[3]) + 3'(golden.stage_valid[4]) + 3'(golden.stage_valid[5]) + 3'(golden.stage_valid[6]))) >= 3'd3 ? 2'd3 : 2'(golden.samples - (3'(golden.stage_valid[1]) + 3'(golden.stage_valid[2]) + 3'(golden.stage_valid[3]) + 3'(golden.stage_valid[4]) + 3'(golden.stage_valid[5]) + 3'(golden.stage_valid[6])))));
if (golden.u_pretrigger.counted) assert (golden.samples >= 3'd4);

// BOTH UNITS
if (checking) assert (golden.u_packer.frame == mutant.u_packer.frame);
if (checking) assert (golden.u_packer.bc0 == mutant.u_packer.bc0);
if (checking) assert (golden.u_packer.started == mutant.u_packer.started);
if (checking) assert (golden.u_packer.last_word == mutant.u_packer.last_word);
if (checking) assert (golden.u_packer.crossing == mutant.u_packer.crossing);
if (checking) assert (golden.u_packer.crossing_following == mutant.u_packer.crossing_following);
if (checking) assert (golden.u_packer.crossing_a == mutant.u_packer.crossing_a);
if (checking) assert (golden.u_packer.sample_valid == mutant.u_packer.sample_valid);
if (checking) assert (golden.u_packer.sample_ring == mutant.u_packer.sample_ring);
if (checking) assert (golden.u_packer.sample_count == mutant.u_packer.sample_count);
if (checking) assert (golden.u_packer.sample_bx == mutant.u_packer.sample_bx);
if (checking) assert (golden.u_packer.ring == mutant.u_packer.ring);
if (checking) assert (golden.u_packer.ring_base == mutant.u_packer.ring_base);
if (checking) assert (golden.u_packer.count == mutant.u_packer.count);
if (checking) assert (golden.u_packer.phase[0] == mutant.u_packer.phase[0]);
if (checking) assert (golden.u_packer.phase[1] == mutant.u_packer.phase[1]);
if (checking) assert (golden.u_packer.phase[2] == mutant.u_packer.phase[2]);
if (checking) assert (golden.u_packer.phase[3] == mutant.u_packer.phase[3]);
if (checking) assert (golden.u_packer.phase[4] == mutant.u_packer.phase[4]);
if (checking) assert (golden.u_packer.phase[5] == mutant.u_packer.phase[5]);
if (checking) assert (golden.stage_valid == mutant.stage_valid);
if (checking) assert (golden.load_stage == mutant.load_stage);
if (checking) assert (golden.threshold_written == mutant.threshold_written);
if (checking) assert (golden.samples == mutant.samples);
if (checking) assert (golden.decides == mutant.decides);
if (checking) assert (golden.u_pretrigger.near_load == mutant.u_pretrigger.near_load);
if (checking) assert (golden.u_pretrigger.entry_load == mutant.u_pretrigger.entry_load);
if (checking) assert (golden.u_pretrigger.pair_load == mutant.u_pretrigger.pair_load);
if (checking) assert (golden.u_pretrigger.quad_load == mutant.u_pretrigger.quad_load);
if (checking) assert (golden.u_pretrigger.hold_load == mutant.u_pretrigger.hold_load);
if (checking) assert (golden.u_pretrigger.advance_load == mutant.u_pretrigger.advance_load);
if (checking) assert (golden.u_pretrigger.counted == mutant.u_pretrigger.counted);
if (checking) assert (golden.u_pretrigger.gap == mutant.u_pretrigger.gap);
if (checking) assert (golden.u_pretrigger.pt_valid == mutant.u_pretrigger.pt_valid);
if (checking) assert (golden.u_pretrigger.pt_strip == mutant.u_pretrigger.pt_strip);
if (checking) assert (golden.u_pretrigger.pt_quality == mutant.u_pretrigger.pt_quality);
if (checking) assert (golden.u_pretrigger.pt_ring == mutant.u_pretrigger.pt_ring);
if (checking) assert (golden.u_pretrigger.pt_bx == mutant.u_pretrigger.pt_bx);
if (checking) assert (golden.u_pretrigger.pt_lost == mutant.u_pretrigger.pt_lost);
if (checking) assert (golden.strip_charge_stage_before == mutant.strip_charge_stage_before);
if (checking) assert (golden.key_quality_stage_before == mutant.key_quality_stage_before);
if (checking) assert (golden.strip_charge_before == mutant.strip_charge_before);
if (checking) assert (golden.key_quality_before == mutant.key_quality_before);
if (checking) assert (golden.u_pretrigger.near == mutant.u_pretrigger.near);
if (checking) assert (golden.u_pretrigger.candidate_q == mutant.u_pretrigger.candidate_q);
if (checking) assert (golden.u_pretrigger.entry_charge == mutant.u_pretrigger.entry_charge);
if (checking) assert (golden.u_pretrigger.entry_quality == mutant.u_pretrigger.entry_quality);
if (checking) assert (golden.u_pretrigger.pair_charge == mutant.u_pretrigger.pair_charge);
if (checking) assert (golden.u_pretrigger.pair_quality == mutant.u_pretrigger.pair_quality);
if (checking) assert (golden.u_pretrigger.pair_strip == mutant.u_pretrigger.pair_strip);
if (checking) assert (golden.u_pretrigger.others_pair == mutant.u_pretrigger.others_pair);
if (checking) assert (golden.u_pretrigger.quad_charge == mutant.u_pretrigger.quad_charge);
if (checking) assert (golden.u_pretrigger.quad_quality == mutant.u_pretrigger.quad_quality);
if (checking) assert (golden.u_pretrigger.quad_strip == mutant.u_pretrigger.quad_strip);
if (checking) assert (golden.u_pretrigger.others_quad == mutant.u_pretrigger.others_quad);

// HELD AND FALLING FLAGS
// The mutant may load the held registers in the first cycle of a reset, so they
// are equal only from the first decide after it, and the falling flags held at
// that decide only from the second.
if (checking && golden.decides != 2'd0) assert (golden.u_pretrigger.charge_held == mutant.u_pretrigger.charge_held);
if (checking && golden.decides != 2'd0) assert (golden.u_pretrigger.strip_peak_held == mutant.u_pretrigger.strip_peak_held);
if (checking && golden.decides != 2'd0) assert (golden.u_pretrigger.near_held == mutant.u_pretrigger.near_held);
if (checking && golden.decides != 2'd1) assert (golden.u_pretrigger.falling_held == mutant.u_pretrigger.falling_held);

// RING SLOT AND CROSSING
// These registers have no reset and the mutant does not reach them, so they power up equal.
if (!started) assume (golden.u_pretrigger.ring_new == mutant.u_pretrigger.ring_new);
assert (golden.u_pretrigger.ring_new == mutant.u_pretrigger.ring_new);
if (!started) assume (golden.u_pretrigger.bx_new == mutant.u_pretrigger.bx_new);
assert (golden.u_pretrigger.bx_new == mutant.u_pretrigger.bx_new);
if (!started) assume (golden.u_pretrigger.ring_held == mutant.u_pretrigger.ring_held);
assert (golden.u_pretrigger.ring_held == mutant.u_pretrigger.ring_held);
if (!started) assume (golden.u_pretrigger.bx_held == mutant.u_pretrigger.bx_held);
assert (golden.u_pretrigger.bx_held == mutant.u_pretrigger.bx_held);
if (!started) assume (golden.u_pretrigger.ring_peak == mutant.u_pretrigger.ring_peak);
assert (golden.u_pretrigger.ring_peak == mutant.u_pretrigger.ring_peak);
if (!started) assume (golden.u_pretrigger.bx_peak == mutant.u_pretrigger.bx_peak);
assert (golden.u_pretrigger.bx_peak == mutant.u_pretrigger.bx_peak);

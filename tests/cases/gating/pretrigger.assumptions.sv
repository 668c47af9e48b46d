if (started && unit_rst_n && !gated.strip_charge_stage_before) assume (strip_charge == gated.strip_charge_before);
if (started && unit_rst_n && !gated.key_quality_stage_before) assume (key_quality == gated.key_quality_before);

if (started && unit_rst_n && !gated.halfstrip_stage_before) assume (halfstrip == gated.halfstrip_before);

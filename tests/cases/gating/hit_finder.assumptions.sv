if (started && unit_rst_n && !gated.sample_load_before) assume (sample_data == gated.sample_data_before);
if (started && unit_rst_n && !gated.pedestal_write_before) assume (pedestal == gated.pedestal_before);
if (started && unit_rst_n && !gated.threshold_write_before) assume (threshold == gated.threshold_before);

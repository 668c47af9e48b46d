if (started && !checking) assert (low_cycles != 4'd0);
assert (started || !unit_rst_n);
if (started) assert ((low_cycles == 4'd0) == unit_rst_n);

if (started) assert (golden.read_pending == gated.u_memory.read_pending);
if (started) assert (golden.u_macro.csb1_q == gated.u_memory.u_macro.csb1_q);
if (started) assert (golden.u_macro.addr1_q == gated.u_memory.u_macro.addr1_q);
if (started) assert (golden.u_macro.dout1_held == gated.u_memory.u_macro.dout1_held);

assume (golden.u_macro.addr1_q != gated.u_memory.u_macro.addr1_q || golden.u_macro.read_word == gated.u_memory.u_macro.read_word);

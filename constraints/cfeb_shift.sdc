# CLOCKS
# Both clocks run at the shift rate of the tester.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# CLOCK SLEW
# The trees are built to this slew at the slow corner. Their leaves aim at
# 0.18 to 0.22 ns and their inner nets reach up to about 0.48 ns on the
# sign-off's parasitics. The tree builder gets its own aims and does not see
# the limit, because with it in view the tree came out 0.3 to 0.7 ns later.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_transition 0.50 -clock_path [all_clocks]
}

# TEST CONTROLS
# Shift holds the scan mode high, which keeps both resets released.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# INTERFACES
source constraints/cfeb_interfaces.sdc

# SCAN CHAINS
# Chains 0 to 6 hold the core and chain 7 the register port.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set host_chain [get_ports {scan_in[7]}]
set_input_delay {*}$core_clock -max 20.0 $core_chains
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_input_delay {*}$host_clock -max 20.0 $host_chain
set_input_delay {*}$host_clock -min 0.0 $host_chain

set core_tails [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set host_tail [get_ports {scan_out[7]}]
set_output_delay {*}$core_clock -max 20.0 $core_tails
set_output_delay {*}$core_clock -min 0.0 $core_tails
set_output_delay {*}$host_clock -max 20.0 $host_tail
set_output_delay {*}$host_clock -min 0.0 $host_tail

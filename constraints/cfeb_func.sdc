# CLOCKS
create_clock -name clk -period 12.475 [get_ports clk]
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
# The layout flow sets ::scan_free and leaves the test controls and chain
# inputs open, so that the shift paths get their hold repair in the same pass
# and the long scan_mode net is repaired like any other. Repair skips a net
# that case analysis holds, and sign-off still limits its slew.
if {![info exists ::scan_free] || !$::scan_free} {
    # Functional operation holds the scan mode low.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional operation holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # The chain inputs only reach scan data pins, which the flops ignore while
    # the scan enable is low, so they are held too and carry no budget.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# INTERFACES
source constraints/cfeb_interfaces.sdc


lassign $argv task output views sdc
set rtl_files [lrange $argv 4 end]
file mkdir $output

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner sets the time unit, so it is read before the macros.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# CELLS
# Flops are kept to those with a scan twin, because the scan swap in layout maps
# each one by name. Latches and clock gates only come from the RTL wrappers.
# and2_0 is barred because its poly cut lies so near its edge that a neighbour
# one site away breaks npc.2, as the first DRC run showed.
set_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__and2_0
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# RULES
# Registers keep their names and polarity so that the netlist can be compared
# with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNIT COUNT
# A second build keeps every module, so that each cell carries the path of its
# unit. It runs at one period for both clocks because the crossing exceptions
# name flat paths and would not match here.
if {$task eq "units"} {
    set_keep_hierarchy -all -across
    read_rtl -top cfeb {*}$rtl_files
    synthesize -period $::env(CORE_PERIOD)

    set counts {}
    foreach cell [get_cells *] {
        set path [lrange [split [get_name $cell] /] 0 end-1]
        set unit [expr {[llength $path] ? [lindex $path 0] : "cfeb"}]
        dict incr counts $unit
        if {[llength $path] > 1} {
            dict incr counts [join [lrange $path 0 1] /]
        }
    }
    set channel [open $output/units.rpt w]
    set total 0
    foreach unit [lsort [dict keys $counts]] {
        puts $channel [format "%-40s %8d" $unit [dict get $counts $unit]]
        if {[string first / $unit] < 0} {
            incr total [dict get $counts $unit]
        }
    }
    puts $channel [format "%-40s %8d" total $total]
    close $channel
} else {

    # NETLIST
    read_rtl -top cfeb {*}$rtl_files
    read_sdc -read_dir /opt/signoff $sdc

    # Layout swaps every flop for its scan twin, whose mux costs some 0.2 ns at
    # the slow corner, and adds the clock tree's skew. Synthesis keeps room for
    # both and builds under a late derate 5% over that of sign-off.
    set_clock_uncertainty -setup 0.6 [get_clocks clk]
    set_timing_derate -late 1.10
    synthesize -stages $output/stages

    report_results > $output/results.rpt
    report_checks -path_count 20 -group_path_count 5 > $output/paths.rpt
    report_cell_usage -flat > $output/cells.rpt
    write_register_record -flat $output/registers.tsv
    write_netlist -flat $output/cfeb.v
}

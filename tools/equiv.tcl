lassign $argv netlist work views stages
set rtl_files [lrange $argv 4 end]

# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real folder with every input one level below.
file delete -force $work
file mkdir $work/in
set work [file normalize $work]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set libraries [list $kit \
    $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set local_libraries {}
foreach library $libraries {
    file copy -force $library $work/in/
    lappend local_libraries in/[file tail $library]
}
if {[file isdirectory $stages]} {
    file copy -force $stages $work/in/stages
}

# NETLIST
# Stitching drives the scan outputs from the chain tails, which the RTL leaves
# at 0, so the outputs leave both designs and the scan enable is held low.
set channel [open $netlist r]
set text [read $channel]
close $channel
regsub -all {\mscan_out\M\s*,\s*} $text {} text
regsub -all {,\s*\mscan_out\M(\s*\))} $text {\1} text
regsub -all {output\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

# REFERENCE
set lib_options {}
foreach library $libraries {
    lappend lib_options --lib $library
}
exec gatesyn ref --top cfeb {*}$lib_options --remove-port scan_out \
    --findings $work/in/ref.findings --threads $::env(THREADS) \
    -o $work/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

# JOB
# Where the reference holds unknown values that the language leaves free, the
# netlist may take any value there.
set golden_x free
set channel [open $work/in/ref.findings r]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "reference finding: $line"
        set golden_x dont_care
    }
}
close $channel

set hints {}
if {[file isdirectory $work/in/stages]} {
    set hints "\nhints: \['in/stages'\]"
}
set channel [open $work/job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'cfeb'
verilog_design2_top: 'cfeb'
liberty_files: \[[join [lmap library $local_libraries { string cat ' $library ' }] {, }]\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk', 'reg_clk'\]
control_rule: off
constants: {scan_en: 0}
threads: $::env(THREADS)
budget_wall_s: $::env(EQUIVALENCE_WALL)
report_json: 'report.json'
log_file: 'equiv.log'$hints"
close $channel

cd $work
exec eqcheck --config job.yaml >@ stdout 2>@ stderr

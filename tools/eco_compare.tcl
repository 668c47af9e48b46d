# tclsh tools/eco_compare.tcl GOLDEN CANDIDATE WORK_FOLDER VIEWS_FOLDER [REGISTER]

package require json

lassign $argv golden candidate work views expected
set wall 900
if {[info exists ::env(EQUIVALENCE_WALL)]} {
  set wall $::env(EQUIVALENCE_WALL)
}

# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real folder with every input one level below.
file delete -force $work
file mkdir $work/in
set work [file normalize $work]
set libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set local_libraries {}
foreach library $libraries {
  file copy -force $library $work/in/
  lappend local_libraries '[file join in [file tail $library]]'
}

# TIED GATE CELLS
# The clock tree puts a gate cell with its enable tied on by a tie cell of its
# own over every ungated group. Such a cell passes every clock edge once its
# latch has opened in the clock's first low phase, and a synthesized netlist
# has no partner for it, so each becomes a buffer from its clock to its output.
proc untie_gates {text} {
  set high {}
  foreach {match net} [regexp -all -inline {sky130_fd_sc_hd__conb_1\s+\S+\s*\([^;]*\.HI\(([^()]*)\)} $text] {
    lappend high [string trim $net]
  }
  set count 0
  foreach {gate name pins} [regexp -all -inline {sky130_fd_sc_hd__sdlclkp_\d+\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {![regexp {\.GATE\(([^()]*)\)} $pins -> enable] || [string trim $enable] ni $high} continue
    regexp {\.CLK\(([^()]*)\)} $pins -> clock
    regexp {\.GCLK\(([^()]*)\)} $pins -> output
    set text [string map [list $gate "sky130_fd_sc_hd__buf_1 $name (.A($clock), .X($output));"] $text]
    incr count
  }
  puts "tied gate cells read as buffers: $count"
  return $text
}

# NETLISTS
# Stitching drives the scan outputs from the chain tails, which the RTL leaves
# at 0, so the outputs leave both designs and the scan enable is held low.
# Spare flops hold their group's tie and feed only the next scan input, which
# the held scan enable ignores. A synthesized netlist has no partner for them,
# and paired registers refuse that, so each becomes a buffer from its scan
# input to its output, which keeps the chain driven.
foreach {source name} [list $golden golden.v $candidate candidate.v] {
  set channel [open $source r]
  set text [read $channel]
  close $channel
  foreach {flop flop_name pins} [regexp -all -inline {sky130_fd_sc_hd__sdfxtp_1\s+(spare_\w+_flop)\s*\(([^;]*)\);} $text] {
    regexp {\.Q\(([^()]*)\)} $pins -> output
    regexp {\.SCD\(([^()]*)\)} $pins -> scan_input
    set text [string map [list $flop "sky130_fd_sc_hd__buf_1 $flop_name (.A($scan_input), .X($output));"] $text]
  }
  set text [untie_gates $text]
  regsub -all {,\s*\mscan_out\M(\s*\))} $text {\1} text
  regsub -all {\mscan_out\M\s*,\s*} $text {} text
  regsub -all {output\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
  set channel [open $work/in/$name w]
  puts -nonewline $channel $text
  close $channel
}

# JOB
set channel [open $work/job.yaml w]
puts $channel "input_paths:
  - \['in/golden.v'\]
  - \['in/candidate.v'\]
verilog_design1_top: 'cfeb'
verilog_design2_top: 'cfeb'
liberty_files: \[[join $local_libraries {, }]\]
registers: paired
mode: strict
clock: \['clk', 'reg_clk'\]
control_rule: off
constants: {scan_en: 0}
cloned_gates: allow
threads: $::env(THREADS)
budget_wall_s: $wall
max_reported_differences: 256
report_json: 'report.json'
log_file: 'equiv.log'"
close $channel

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
}

# RESULT
# Without a register named the two netlists must be equal. With one, they may
# differ only at the data inputs of that register's bits.
set channel [open report.json r]
set report [json::json2dict [read $channel]]
close $channel
set comparison [dict get $report comparison]
set differences [lmap difference [dict get $comparison differences] { dict get $difference golden }]
puts "compared points: [dict get $comparison compare_points_compared]"
puts "differing points: [llength $differences]"
foreach point $differences {
  puts "  $point"
}
if {$expected eq ""} {
  exit [expr {$code == 0 ? 0 : 1}]
}
if {$code != 1 || [dict get $comparison differences_truncated]} {
  puts "no complete list of differences (exit $code)"
  exit 1
}
set outside {}
foreach point $differences {
  if {![regexp {^([^\[$:]+)} $point -> register] || $register ne $expected || ![string match *:data $point]} {
    lappend outside $point
  }
}
if {[llength $outside]} {
  puts "differences outside the data inputs of $expected: [join $outside {, }]"
  exit 1
}
puts "only the data inputs of $expected differ"

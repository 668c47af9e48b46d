lassign $argv work views
set names [lrange $argv 2 end]
set threads $::env(THREADS)
set wall [expr {[info exists ::env(MUTANT_WALL)] ? $::env(MUTANT_WALL) : 300}]

# MUTANTS
# Each entry gives the unit whose ports are compared, how its registers are
# compared, and any file that the unit needs around it. A control ends in
# _differ and passes only when the checker finds the difference.
set proofs {
    scan_port_10              {unit cfeb compare paired}
    scan_port_10_control      {unit cfeb compare paired_differ}
    queue_manager_267         {unit capture_unit compare after_reset}
    queue_manager_267_control {unit capture_unit compare after_reset_differ}
    readout_formatter_218     {unit formatter_reset_hold compare after_reset around tests/cases/mutants/formatter_reset_hold.sv}
    queue_manager_216         {unit queue_manager compare after_reset}
    charge_history_31         {unit charge_history compare after_reset}
    strip_banks_110           {unit cfeb compare after_reset}
    queue_manager_311         {unit cfeb compare after_reset}
}

set channel [open design.json r]
set design_text [read $channel]
close $channel
regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list
set rtl_files [regexp -all -inline {rtl/[\w.]+} $file_list]

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set libraries [list $kit \
    $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set lib_options {}
foreach library $libraries {
    lappend lib_options --lib [file normalize $library]
}

file mkdir $work
set work [file normalize $work]

proc run {log args} {
    set status [catch {exec {*}$args > $log 2>@1} result options]
    if {$status == 0} {
        return 0
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        return [lindex $code 2]
    }
    error "$args: $result"
}

proc verdict {log} {
    set channel [open $log r]
    set found ""
    foreach line [split [read $channel] "\n"] {
        if {[string match "*Verdict:*" $line]} {
            set found [string range $line [string first "Verdict:" $line] end]
        }
    }
    close $channel
    return $found
}

# NETLIST OF A UNIT
# Flat, with registers kept under their names and polarity, so that a netlist
# can be paired with its own RTL register by register.
proc synthesize {folder unit sources} {
    global lib_options threads
    file mkdir $folder
    if {[run $folder/synth.log gatesyn --top $unit {*}$lib_options --threads $threads --same-polarity \
            --stages $folder/stages -o $folder/net.v {*}$sources] != 0} {
        error "synthesis of $unit failed, see $folder/synth.log"
    }
    if {[run $folder/ref.log gatesyn ref --top $unit {*}$lib_options --findings $folder/ref.findings \
            --threads $threads -o $folder/ref.v {*}$sources] != 0} {
        error "reference of $unit failed, see $folder/ref.log"
    }
}

# ONE CHECK
# eqcheck refuses a path through a link and inputs in its own folder, so each
# check runs in a folder of its own with copies of its inputs one level below.
proc check {folder unit golden candidate settings} {
    global libraries threads wall
    file delete -force $folder
    file mkdir $folder/in
    set inputs {}
    foreach {role files} [list golden $golden candidate $candidate] {
        set copies {}
        foreach path $files {
            set name ${role}_[file tail $path]
            if {[file isdirectory $path]} {
                file copy $path $folder/in/$name
                continue
            }
            file copy $path $folder/in/$name
            lappend copies 'in/$name'
        }
        lappend inputs "\[[join $copies {, }]\]"
    }
    set liberty {}
    foreach library $libraries {
        file copy -force $library $folder/in/
        lappend liberty 'in/[file tail $library]'
    }
    set channel [open $folder/job.yaml w]
    puts $channel "input_paths:
  - [lindex $inputs 0]
  - [lindex $inputs 1]
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: \[[join $liberty {, }]\]
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'equiv.log'
$settings"
    close $channel
    set start [clock seconds]
    set code [run $folder/run.log sh -c "cd $folder && eqcheck --config job.yaml"]
    return [list $code [expr {[clock seconds] - $start}] [verdict $folder/run.log]]
}

# The scan enable is held low where the unit has one, because the RTL has no
# chains to shift.
proc held {netlist} {
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    return [expr {[regexp {\minput\s+scan_en\M} $text] ? "constants: {scan_en: 0}\n" : ""}]
}

# RTL AGAINST ITS NETLIST
proc own_netlist {folder unit} {
    set golden_x free
    set channel [open $folder/ref.findings r]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            set golden_x dont_care
        }
    }
    close $channel
    set clocks [expr {$unit eq "cfeb" ? "\['clk', 'reg_clk'\]" : "\['clk'\]"}]
    return [check $folder/own $unit [list $folder/ref.v $folder/ref.v.boxes] \
        [list $folder/net.v $folder/ref.v.boxes $folder/stages] \
        "mode: replace\ncoarse_cells: true\ngolden_x: $golden_x\nclock: $clocks\ncontrol_rule: off\n[held $folder/net.v]hints: \['in/candidate_stages'\]"]
}

set failed 0
foreach name $names {
    if {![dict exists $proofs $name]} {
        puts "$name: no such proof"
        set failed 1
        continue
    }
    set unit [dict get $proofs $name unit]
    set compare [dict get $proofs $name compare]
    set around {}
    if {[dict exists $proofs $name around]} {
        set around [file normalize [dict get $proofs $name around]]
    }
    set folder $work/$name
    file delete -force $folder
    file mkdir $folder/rtl

    # MUTANT SOURCES
    foreach path $rtl_files {
        file copy $path $folder/rtl/
    }
    if {[run $folder/patch.log patch -d $folder -p1 -i [file normalize tests/cases/mutants/$name.patch]] != 0} {
        puts "$name: the patch does not apply, see $folder/patch.log"
        set failed 1
        continue
    }
    set original_sources [concat [lmap path $rtl_files {file normalize $path}] $around]
    set mutant_sources [concat [lmap path $rtl_files {string cat $folder/ $path}] $around]

    # NETLISTS
    set original $work/original_$unit
    if {![file exists $original/net.v]} {
        synthesize $original $unit $original_sources
        lassign [own_netlist $original $unit] code seconds text
        puts "original $unit against its netlist: exit $code, $seconds s: $text"
        if {$code != 0} {
            file delete $original/net.v
            set failed 1
            continue
        }
    }
    synthesize $folder $unit $mutant_sources
    lassign [own_netlist $folder $unit] code seconds text
    puts "$name against its netlist: exit $code, $seconds s: $text"
    if {$code != 0} {
        set failed 1
        continue
    }

    # MUTANT AGAINST THE ORIGINAL
    # After reset, the minimum reset of twelve clk cycles is applied with the
    # clears acting at clock edges, so that registers without a reset load
    # their data inputs while it lasts, as they do in the chip.
    switch -glob -- $compare {
        paired* {
            set settings "mode: strict\nclock: \['clk', 'reg_clk'\]\ncontrol_rule: off"
        }
        after_reset* {
            if {$unit eq "cfeb"} {
                set settings "mode: reset\nclock: \['clk', 'reg_clk'\]\nreset: {rst_n: 0, reg_rst_n: 0}"
            } else {
                set settings "mode: reset\nclock: \['clk'\]\nreset: {rst_n: 0}"
            }
            append settings "\nreset_cycles: 12\nclears: at_edge\ncontrol_rule: off\n[held $folder/net.v]"
        }
    }
    lassign [check $folder/mutant $unit [list $original/net.v] [list $folder/net.v] $settings] code seconds text
    puts "$name against the original $unit: exit $code, $seconds s: $text"
    set expected [expr {[string match *_differ $compare] ? 1 : 0}]
    if {$code != $expected} {
        set failed 1
    }
}

puts [expr {$failed ? "mutant proofs: FAIL" : "mutant proofs: PASS"}]
exit $failed

fconfigure stdout -buffering line
lassign $argv work views
set names [lrange $argv 2 end]
set threads $::env(THREADS)
set wall [expr {[info exists ::env(GATING_WALL)] ? $::env(GATING_WALL) : 600}]

# PROOFS
# Each gated unit is compared at the ports of its release 1.3 version, from a
# reset, with later resets free. A control moves one enable of the gated unit
# by a cycle and passes only when the difference is found.
set cases tests/cases/gating
set proofs [dict create \
    input_packer          [list golden input_packer_r13 candidate input_packer_ports wrapper input_packer_ports.sv] \
    input_packer_control  [list golden input_packer_r13 candidate input_packer_ports wrapper input_packer_ports.sv \
                               patch sample_phase_early] \
    register_file         [list golden register_file_r13 candidate register_file_ports wrapper register_file_ports.sv] \
    register_file_control [list golden register_file_r13 candidate register_file_ports wrapper register_file_ports.sv \
                               patch drop_late] \
]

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
file delete -force {*}[glob -nocomplain $work/release_*]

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
proc check {folder golden_top golden candidate_top candidate settings} {
    global libraries threads wall
    file delete -force $folder
    file mkdir $folder/in
    set inputs {}
    foreach {role files} [list golden $golden candidate $candidate] {
        set copies {}
        foreach path $files {
            set name ${role}_[file tail $path]
            file copy $path $folder/in/$name
            if {![file isdirectory $path]} {
                lappend copies 'in/$name'
            }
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
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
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
    return [check $folder/own $unit [list $folder/ref.v $folder/ref.v.boxes] \
        $unit [list $folder/net.v $folder/ref.v.boxes $folder/stages] \
        "mode: replace\ncoarse_cells: true\ngolden_x: $golden_x\nclock: \['clk'\]\ncontrol_rule: off\nhints: \['in/candidate_stages'\]"]
}

# Both versions are read with every module of the design, and the release 1.3
# copies carry their own module names.
set release_files [lsort [glob $cases/release_1_3/*.sv]]

set failed 0
foreach name $names {
    if {![dict exists $proofs $name]} {
        puts "$name: no such proof"
        set failed 1
        continue
    }
    set entry [dict merge {patch ""} [dict get $proofs $name]]
    set golden_top [dict get $entry golden]
    set candidate_top [dict get $entry candidate]
    set folder $work/$name
    file delete -force $folder
    file mkdir $folder/rtl

    # RELEASE 1.3 NETLIST
    set golden $work/release_$golden_top
    if {![file exists $golden/net.v]} {
        synthesize $golden $golden_top [lmap path [concat $rtl_files $release_files] {file normalize $path}]
        lassign [own_netlist $golden $golden_top] code seconds text
        puts "$golden_top against its netlist: exit $code, $seconds s: $text"
        if {$code != 0} {
            file delete $golden/net.v
            set failed 1
            continue
        }
    }

    # GATED NETLIST
    foreach path $rtl_files {
        file copy $path $folder/rtl/
    }
    set patch [dict get $entry patch]
    if {$patch ne "" && [run $folder/patch.log patch -d $folder -p1 -i [file normalize $cases/$patch.patch]] != 0} {
        puts "$name: the patch does not apply, see $folder/patch.log"
        set failed 1
        continue
    }
    set sources [concat [lmap path $rtl_files {string cat $folder/ $path}] [list [file normalize $cases/[dict get $entry wrapper]]]]
    synthesize $folder $candidate_top $sources
    lassign [own_netlist $folder $candidate_top] code seconds text
    puts "$name against its netlist: exit $code, $seconds s: $text"
    if {$code != 0} {
        set failed 1
        continue
    }

    # GATED AGAINST RELEASE 1.3
    # The reset is held for the minimum of twelve clk cycles. The clears act at
    # once, because a clear read as synchronous would wait for a closed gate and
    # leave a gated setting at its old value through a later reset.
    set settings "mode: reset\nclock: \['clk'\]\nreset: {rst_n: 0}\nreset_cycles: 12\nclears: at_once\ncontrol_rule: off"
    lassign [check $folder/release $golden_top [list $golden/net.v] $candidate_top [list $folder/net.v] $settings] code seconds text
    puts "$name against release 1.3: exit $code, $seconds s: $text"
    set expected [expr {$patch eq "" ? 0 : 1}]
    if {$code != $expected} {
        set failed 1
    }
}

puts [expr {$failed ? "gating proofs: FAIL" : "gating proofs: PASS"}]
exit $failed

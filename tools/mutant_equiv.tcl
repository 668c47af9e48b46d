lassign $argv work views
set names [lrange $argv 2 end]
set threads $::env(THREADS)
set wall [expr {[info exists ::env(MUTANT_WALL)] ? $::env(MUTANT_WALL) : 300}]

# MUTANTS
# Each entry gives the unit whose ports are compared, how its registers are
# compared, and any file that the unit needs around it. A control ends in
# _differ and passes only when the checker finds the difference. Revision eco
# takes the RTL with the edge-window clamp patch applied first.
set proofs {
    scan_port_10              {unit cfeb compare paired}
    scan_port_10_control      {unit cfeb compare paired_differ}
    scan_port_10_eco          {unit cfeb compare paired revision eco}
    scan_port_10_eco_control  {unit cfeb compare paired_differ revision eco}
    queue_manager_267         {unit capture_unit compare after_reset}
    queue_manager_267_control {unit capture_unit compare after_reset_differ}
    readout_formatter_218     {unit formatter_reset_hold compare after_reset around tests/cases/mutants/formatter_reset_hold.sv}
    queue_manager_216         {unit queue_manager compare after_reset}
    charge_history_31         {unit charge_history compare after_reset}
    strip_banks_110           {unit cfeb compare after_reset}
    queue_manager_311         {unit cfeb compare after_reset}
    trigger_unit_104          {unit trigger_unit compare after_reset}
    trigger_unit_104_control  {unit trigger_unit compare after_reset_differ}
}

# Attempts that the checkers answer with a difference stay out of the default
# list, and are kept so that the difference can be shown again.
dict set proofs hit_finder_53 {unit hit_finder compare after_reset}

# MUTANTS PROVED BY INDUCTION
# A miter of the unit and its mutant, from a reset held for twelve cycles,
# proved by property-directed reachability, or by k-induction where helper
# claims on both units' registers are given. With gates enables, the unit's
# clock gates are read as load enables of their registers. An assumption on the unit's
# inputs must itself be a proved claim on the unit that drives them. A proof
# without a mutant proves only its claim, and a control is expected to fail.
set window_range {$signed(%s) >= -4'sd2 && $signed(%s) <= 4'sd5}
dict set proofs queue_manager_216_induction [list method induction unit queue_manager patch queue_manager_216]
dict set proofs queue_manager_216_every_slot [list method induction unit queue_manager]
dict set proofs queue_manager_216_control [list method induction unit queue_manager patch queue_manager_267_control expect fail]
set formatter_helpers {helpers tests/cases/mutants/readout_formatter_218.helpers.sv gates enables}
dict set proofs readout_formatter_218_induction [list method induction unit readout_formatter patch readout_formatter_218 \
    {*}$formatter_helpers depth 2]
dict set proofs readout_formatter_218_control [list method induction unit readout_formatter expect fail \
    {*}$formatter_helpers depth 20]
dict set proofs window_start_range [list method induction unit copy_engine \
    claim [format $window_range golden_window_start golden_window_start]]
dict set proofs window_start_range_control [list method induction unit copy_engine expect fail \
    claim {$signed(golden_window_start) >= -4'sd2 && $signed(golden_window_start) <= 4'sd4}]
dict set proofs slot_start_range [list method induction unit queue_manager \
    assume [format $window_range window_start window_start] claim [format $window_range golden_rq_start golden_rq_start]]
dict set proofs event_start_range [list method induction unit readout_formatter \
    assume [format $window_range rq_start rq_start] claim [format $window_range golden_ped_start golden_ped_start]]
dict set proofs strip_banks_110_induction [list method induction unit strip_banks patch strip_banks_110 \
    assume [format $window_range ped_start ped_start]]
dict set proofs strip_banks_110_control [list method induction unit strip_banks expect fail \
    assume [format $window_range ped_start ped_start]]

# The charge history is read by the copy engine, so its mutant is compared in
# both joined. Each macro is seen from its read port, with a free word for
# every read, and reads of one address in the same cycle get one word in both
# units, because their write ports take the same pins.
set history_reads [join [lmap layer {0 1 2 3 4 5} {string map [list @ $layer] \
    {(golden.u_history.g_layer[@].u_memory.u_macro.addr1_q != mutant.u_history.g_layer[@].u_memory.u_macro.addr1_q || golden.u_history.g_layer[@].u_memory.u_macro.read_word == mutant.u_history.g_layer[@].u_memory.u_macro.read_word)}}] " && "]
set history_entry [list around tests/cases/mutants/history_copy.sv models tests/cases/mutants/history_read_port.sv \
    gates enables assume $history_reads helpers tests/cases/mutants/charge_history_31.helpers.sv]
dict set proofs charge_history_31_induction [list method induction unit history_copy patch charge_history_31 {*}$history_entry depth 8]
dict set proofs charge_history_31_control [list method induction unit history_copy patch charge_history_31_control expect fail \
    {*}$history_entry depth 30]

# The pretrigger is driven by the input packer through the trigger unit's
# stage strobes, because its first candidates after a reset are blocked only
# by the packer's sample count. Its charges and key qualities are free and held
# unless their stage loaded, as the gating proofs claim on the hit finder and
# the pattern finder. With the sample count free at the pretrigger's own
# inputs, pretrigger_66_ports finds the mutant different, so that entry stays
# out of the default list.
set stage_holds {(!started || !unit_rst_n || golden.strip_charge_stage_before || strip_charge == golden.strip_charge_before) && (!started || !unit_rst_n || golden.key_quality_stage_before || key_quality == golden.key_quality_before)}
set pretrigger_entry [list around tests/cases/mutants/packer_pretrigger.sv models tests/cases/gating/stage_enables.sv \
    gates enables assume $stage_holds]
dict set proofs pretrigger_66_ports [list method induction unit pretrigger_side patch pretrigger_66 \
    around tests/cases/gating/pretrigger_side.sv models tests/cases/gating/stage_enables.sv gates enables assume $stage_holds \
    helpers tests/cases/mutants/miter_reset.helpers.sv depth 32]
dict set proofs pretrigger_66_induction [list method induction unit packer_pretrigger patch pretrigger_66 {*}$pretrigger_entry \
    helpers tests/cases/mutants/pretrigger_66.helpers.sv depth 3]
dict set proofs pretrigger_66_control [list method induction unit packer_pretrigger patch pretrigger_66_control expect fail \
    {*}$pretrigger_entry helpers tests/cases/mutants/miter_reset.helpers.sv depth 40 wall 900]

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
    if {[dict exists $proofs $name method]} {
        set entry [dict merge {expect pass assume "" claim "" patch "" helpers "" depth 0 gates "" wall "" around "" models ""} [dict get $proofs $name]]
        set helpers [expr {[dict get $entry helpers] eq "" ? "" : [file normalize [dict get $entry helpers]]}]
        set around [expr {[dict get $entry around] eq "" ? "" : [file normalize [dict get $entry around]]}]
        set arguments [list $work/$name $name $unit [dict get $entry expect] [dict get $entry assume] \
            [dict get $entry claim] [dict get $entry patch] $helpers [dict get $entry depth] [dict get $entry gates] \
            $around [lmap path [dict get $entry models] {file normalize $path}]]
        set ::env(MUTANT_WALL) [expr {[dict get $entry wall] ne "" ? max($wall, [dict get $entry wall]) : $wall}]
        set status [catch {exec tclsh scripts/mutant_induction.tcl {*}$arguments 2>@1} result]
        set ::env(MUTANT_WALL) $wall
        puts $result
        if {$status != 0} {
            set failed 1
        }
        continue
    }
    set compare [dict get $proofs $name compare]
    set around {}
    if {[dict exists $proofs $name around]} {
        set around [file normalize [dict get $proofs $name around]]
    }
    set revision base
    if {[dict exists $proofs $name revision]} {
        set revision [dict get $proofs $name revision]
    }
    set folder $work/$name
    file delete -force $folder
    file mkdir $folder/rtl

    # ORIGINAL SOURCES OF AN ECO REVISION
    set original_sources [lmap path $rtl_files {file normalize $path}]
    if {$revision eq "eco"} {
        set revised $work/revision_eco
        if {![info exists eco_ready]} {
            file delete -force $revised
            file mkdir $revised/rtl
            foreach path $rtl_files {
                file copy $path $revised/rtl/
            }
            if {[run $revised/patch.log patch -d $revised -p1 -i [file normalize eco/edge_window_clamp.patch]] != 0} {
                error "the ECO patch does not apply, see $revised/patch.log"
            }
            set eco_ready 1
        }
        set original_sources [lmap path $rtl_files {string cat $revised/ $path}]
    }

    # MUTANT SOURCES
    foreach path $original_sources {
        file copy $path $folder/rtl/
    }
    set patch_name [regsub {_eco(_control)?$} $name {\1}]
    if {[run $folder/patch.log patch -d $folder -p1 -i [file normalize tests/cases/mutants/$patch_name.patch]] != 0} {
        puts "$name: the patch does not apply, see $folder/patch.log"
        set failed 1
        continue
    }
    set original_sources [concat $original_sources $around]
    set mutant_sources [concat [lmap path $rtl_files {string cat $folder/ $path}] $around]

    # NETLISTS
    set original $work/original_$unit[expr {$revision eq "eco" ? "_eco" : ""}]
    if {![file exists $original/net.v]} {
        synthesize $original $unit $original_sources
        lassign [own_netlist $original $unit] code seconds text
        puts "original $unit[expr {$revision eq "eco" ? " of revision eco" : ""}] against its netlist: exit $code, $seconds s: $text"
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

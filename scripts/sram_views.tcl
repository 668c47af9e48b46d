set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set output [lindex $argv 0]
file mkdir $output

set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {

    # LEF
    # The kit's abstract has no antenna data, so the router would leave long nets
    # into the macro unprotected. Every input pin gets a gate area for the checker.
    set lines {}
    set added 0
    foreach line [split [read_text $kit/lef/$macro.lef] "\n"] {
        lappend lines $line
        if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    if {$added == 0} {
        error "no input pin found in $macro.lef"
    }
    write_text $output/$macro.lef [join $lines "\n"]

    # LIBERTY
    # Address and mask pins carry a 0.04 ns slew limit that no driver meets. The copy
    # drops it, and the constraints bound the slew at these pins instead.
    set text [read_text $kit/lib/${macro}_TT_1p8V_25C.lib]
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
    if {$removed == 0} {
        error "no pin slew limit found in $macro Liberty"
    }
    write_text $output/${macro}_TT_1p8V_25C.lib $text

    puts "$macro: $added antenna gate areas, $removed slew limits removed"
}

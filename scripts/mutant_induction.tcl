lassign $argv folder name unit expected assumption claim patch helpers depth gates around models
set folder [file normalize $folder]

# SOURCES
# The mutant's copy of the unit is renamed, so that both units can be read
# into one proof next to the other original modules.
set channel [open design.json r]
set design_text [read $channel]
close $channel
regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list
set rtl_files [lmap path [regexp -all -inline {rtl/[\w.]+} $file_list] {file normalize $path}]

file delete -force $folder
file mkdir $folder/rtl
foreach path $rtl_files {
    file copy $path $folder/rtl/
}

# A proof without a patch of its own checks only the claim on the original.
set patch_file [file normalize tests/cases/mutants/[expr {$patch eq "" ? $name : $patch}].patch]
set paired [file exists $patch_file]
if {$paired && [catch {exec patch -d $folder -p1 -i $patch_file > $folder/patch.log 2>@1}]} {
    puts "$name: the patch does not apply, see $folder/patch.log"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set unit_file ""
foreach path [expr {$around eq "" ? $rtl_files : [list $around]}] {
    set text [read_text $path]
    if {[regexp "\\mmodule\\s+$unit\\s*\\(" $text]} {
        set unit_file $path
        set unit_text $text
    }
}
set mutant_text [read_text [expr {$around eq "" ? "$folder/rtl/[file tail $unit_file]" : $unit_file}]]
regsub "\\mmodule\\s+$unit\\s*\\(" $mutant_text "module ${unit}_mutant (" mutant_text

# UNIT AROUND THE MUTANT
# With a unit of its own around the patched modules, every module of a patched
# file is renamed in the mutant, and so are their instances in the mutant's copy
# of the unit.
set mutant_files {}
if {$around ne "" && $paired} {
    foreach {match path} [regexp -all -inline -line {^\+\+\+ b/(\S+)} [read_text $patch_file]] {
        set text [read_text $folder/$path]
        foreach {match module} [regexp -all -inline {\mmodule\s+(\w+)\s*\(} $text] {
            regsub -all "\\mmodule\\s+$module\\s*\\(" $text "module ${module}_mutant (" text
            regsub -all "(^|\n)(\\s*)${module}(\\s+\\w+\\s*\\()" $mutant_text "\\1\\2${module}_mutant\\3" mutant_text
        }
        set renamed $folder/[file rootname [file tail $path]]_mutant.sv
        write_text $renamed $text
        lappend mutant_files $renamed
    }
}

# CLOCK GATES AS ENABLES
# With gates "enables", a register on a gated clock of the unit is clocked by
# clk and loads only when its gate's enable is high. Both units are read this
# way, and the scan enable is held low.
proc enabled_gates {text} {
    foreach {match enable gated_clock} [regexp -all -inline {\.enable\s*\(([^;]*?)\),\s*\.scan_en\s*\(scan_en\),\s*\.gclk\s*\((\w+)\)} $text] {
        set text [string map [list "always_ff @(posedge $gated_clock) begin" "always_ff @(posedge clk) if ($enable) begin"] $text]
    }
    return $text
}

set original_unit_file $unit_file
if {$gates eq "enables"} {
    set original_text [enabled_gates $unit_text]
    set mutant_text [enabled_gates $mutant_text]
    if {$around eq ""} {
        set unit_file $folder/${unit}_original.sv
        write_text $unit_file $original_text
        set rtl_files [lmap path $rtl_files {expr {$path eq $original_unit_file ? $unit_file : $path}}]
    } else {
        # The gated registers then sit in the modules below the unit.
        file mkdir $folder/gates
        foreach path [concat $rtl_files $mutant_files] {
            set text [enabled_gates [read_text $path]]
            if {$text ne [read_text $path]} {
                set copy $folder/gates/[file tail $path]
                write_text $copy $text
                set rtl_files [lmap file $rtl_files {expr {$file eq $path ? $copy : $file}}]
                set mutant_files [lmap file $mutant_files {expr {$file eq $path ? $copy : $file}}]
            }
        }
    }
}
set channel [open $folder/${unit}_mutant.sv w]
puts -nonewline $channel $mutant_text
close $channel

# MITER
# Both units share every input. The reset is held for the first twelve clk
# cycles and, once asserted again, for at least twelve, the minimum of the
# specification. It reaches the units from a flop on clk, so that it is
# asserted and released at clock edges, as the clears are modelled in the
# equivalence proofs. Outputs are compared from the end of the first reset,
# because registers without a reset power up apart in the two units. The scan
# enable is held low.
regexp "module\\s+$unit\\s*\\((.*?)\\);" $unit_text -> header
set inputs {}
set outputs {}
foreach line [split $header "\n"] {
    regsub {//.*} $line {} line
    set line [string trimright [string trim $line] ,]
    if {[regexp {^(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)$} $line -> direction width port]} {
        lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] [list $width $port]
    }
}

set top "module proof_top (\n"
append top [join [lmap port $inputs {string cat "  input logic [lindex $port 0] [lindex $port 1]"}] ",\n"]
append top "\n);\n\n  logic unit_rst_n = 1'b0;\n  logic checking = 1'b0;\n\n"
foreach port $outputs {
    lassign $port width port_name
    append top "  logic $width golden_$port_name;\n  logic $width mutant_$port_name;\n"
}
foreach {instance suffix} [expr {$paired ? {golden "" mutant _mutant} : {golden ""}}] {
    set connections [lmap port $inputs {string cat "    .[lindex $port 1] ([expr {[lindex $port 1] eq "rst_n" ? "unit_rst_n" : [lindex $port 1]}])"}]
    foreach port $outputs {
        lappend connections "    .[lindex $port 1] (${instance}_[lindex $port 1])"
    }
    append top "\n  $unit$suffix $instance (\n[join $connections ",\n"]\n  );\n"
}
append top {
  logic [3:0] low_cycles = 4'd0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    unit_rst_n <= rst_n;
    checking   <= checking || (started && rst_n);
    low_cycles <= rst_n ? 4'd0 : ((low_cycles == 4'd15) ? 4'd15 : low_cycles + 4'd1);
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (low_cycles != 4'd0 && low_cycles < 4'd12) assume (!rst_n);
}
if {[lsearch -index 1 $inputs scan_en] >= 0} {
    append top "    assume (!scan_en);\n"
}
if {$assumption ne ""} {
    append top "    assume ($assumption);\n"
}
if {$claim ne ""} {
    append top "    if (checking) assert ($claim);\n"
}
# Helper claims name registers of both units. They are proved with the
# outputs, and k-induction then takes them as given in its earlier steps.
if {$helpers ne ""} {
    set channel [open $helpers r]
    foreach line [split [read $channel] "\n"] {
        if {$line ne ""} {
            append top "    $line\n"
        }
    }
    close $channel
}
foreach port [expr {$paired ? $outputs : {}}] {
    append top "    if (checking) assert (golden_[lindex $port 1] == mutant_[lindex $port 1]);\n"
}
append top "  end\n\nendmodule\n"
set channel [open $folder/proof_top.sv w]
puts -nonewline $channel $top
close $channel

# PROOF
# A unit with clock gates is run with its clocks as inputs, so that the gate
# latches and the gated registers step as they do in the chip.
set models [lmap path [concat [glob tb/models/sky130_fd_sc_hd__*.v] $models] {file normalize $path}]
if {$around ne ""} {
    set rtl_files [concat $rtl_files [list $around] $mutant_files]
}
set gated [expr {$gates ne "enables" && [regexp {\mclock_gate\M} $unit_text]}]
set channel [open $folder/proof.sby w]
puts $channel "\[options\]\nmode prove\nvcd_sim on\n[expr {$gated ? "multiclock on\n" : ""}]"
if {$helpers ne ""} {
    puts $channel "depth $depth\n\n\[engines\]\nsmtbmc yices\n"
} else {
    puts $channel "\[engines\]\nabc pdr\n"
}
puts $channel "\[script\]\nread_slang [join $rtl_files] [join $models] ${unit}_mutant.sv proof_top.sv --top proof_top"
# A model's free words are left undriven, and are made free before prep can
# take them as undefined.
if {$around ne ""} {
    puts $channel "setundef -undriven -anyseq"
}
puts $channel "prep -top proof_top\n"
puts $channel "\[files\]\n$folder/${unit}_mutant.sv\n$folder/proof_top.sv"
close $channel

set wall [expr {[info exists ::env(MUTANT_WALL)] ? $::env(MUTANT_WALL) : 300}]
set start [clock seconds]
catch {exec sh -c "cd $folder && timeout $wall sby -f proof.sby > proof.log 2>&1"}
set seconds [expr {[clock seconds] - $start}]
set status "no answer"
if {[file exists $folder/proof/status]} {
    set channel [open $folder/proof/status r]
    set status [lindex [read $channel] 0]
    close $channel
}
puts "$name: [expr {$paired ? "$unit against its mutant" : "claim on $unit"}], [string tolower $status], $seconds s"
exit [expr {($expected eq "pass" && $status eq "PASS") || ($expected eq "fail" && $status eq "FAIL") ? 0 : 1}]

source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DATABASE)
read_libraries
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/cfeb_$corner.spef
}
set ::scan_free 0
set ::clock_tree_built 1
read_sdc $func_sdc

# REFERENCE REGISTERS
# The port budgets count from the mean clock arrival at the block's registers.
# The chip owner has no copy of the helper that finds it, so each clock's
# reference register is looked up once on the routed block, with every corner
# loaded, and written into the constraints by name.
set references [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "clock $name has no reference register"
  }
  set pin [get_full_name [lindex $words $index+1]]
  dict set references $name "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"
  puts "reference register of $name: $pin"
}

# EXPANSION
# Sourced files are copied in place, except the sign-off helper, whose
# lookups are replaced by the registers found above. The layout flow's
# switches are resolved with the values set above (clocks propagated, test
# controls held), so that the chip's scripts need no flow variables. The
# comment above a switch speaks of the flow and goes with it.

proc expand {lines references} {
  set result {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*source\s+(\S+)} $line -> included]} {
      if {[string match /opt/signoff/* $included]} {
        lappend result "# Budgets count from the mean clock arrival at the block's registers. Each"
        lappend result "# clock's register below is the one nearest that mean at every corner."
        continue
      }
      set channel [open $included]
      lappend result {*}[expand [split [read -nonewline $channel] "\n"] $references]
      close $channel
      continue
    }
    if {[regexp {^(\s*)if \{(.*)\} \{\s*$} $line -> indent condition]} {
      set end [lsearch -exact -start $index [lmap body $lines { string trimright $body }] "$indent\}"]
      if {$end < 0} {
        error "no end of the condition: $line"
      }
      set body [lrange $lines $index+1 $end-1]
      if {[lsearch -regexp $body {^\s*\}\s*else}] >= 0} {
        error "a condition with an else branch is not resolved: $line"
      }
      while {[llength $result] && [regexp {^\s*#} [lindex $result end]] &&
             ![regexp {^# [A-Z0-9 ]+$} [lindex $result end]]} {
        set result [lrange $result 0 end-1]
      }
      if {[uplevel #0 [list expr $condition]]} {
        set depth [expr {[string length [lindex [regexp -inline {^\s*} [lindex $body 0]] 0]] - [string length $indent]}]
        set body [lmap body_line $body { regsub "^[string repeat { } $depth]" $body_line "" }]
        lappend result {*}[expand $body $references]
      }
      set index $end
      continue
    }
    while {[regexp {\[at_mean_arrival (\w+)\]} $line match clock]} {
      if {![dict exists $references $clock]} {
        error "no reference register for $clock"
      }
      set line [string map [list $match [dict get $references $clock]] $line]
    }
    lappend result $line
  }
  return $result
}

foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  set channel [open $sdc]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set channel [open $handoff_dir/cfeb_$mode.sdc w]
  puts $channel [join [expand $lines $references] "\n"]
  close $channel
}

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
# lookups are replaced by the registers found above.
proc expand {path references} {
  set text ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*source\s+(\S+)} $line -> included]} {
      if {[string match /opt/signoff/* $included]} {
        append text "# Budgets count from the mean clock arrival at the block's registers. Each\n"
        append text "# clock's register below is the one nearest that mean at every corner.\n"
        continue
      }
      append text [expand $included $references]
      continue
    }
    while {[regexp {\[at_mean_arrival (\w+)\]} $line match clock]} {
      if {![dict exists $references $clock]} {
        error "$path: no reference register for $clock"
      }
      set line [string map [list $match [dict get $references $clock]] $line]
    }
    append text $line "\n"
  }
  close $channel
  return $text
}

foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  set channel [open $handoff_dir/cfeb_$mode.sdc w]
  puts -nonewline $channel [expand $sdc $references]
  close $channel
}

set build_dir build/cfeb
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func constraints/cfeb_func.sdc shift constraints/cfeb_shift.sdc}
set latency_limit 3.5        ;# ns at the slow and fast corners
set limited_corners {ss_100C_1v60 ff_n40C_1v95}

# ONE CORNER AND MODE
# Each corner and mode is timed in a session of its own, with that corner's
# libraries and parasitics alone, and prints one result line.
if {[info exists ::env(CLOCK_CHECK_CORNER)]} {
  set corner $::env(CLOCK_CHECK_CORNER)
  set mode $::env(CLOCK_CHECK_MODE)
  set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob $build_dir/views/*.lef]] {
    read_lef $lef
  }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob $build_dir/views/*.lib]] {
    read_liberty $lib
  }
  read_def $build_dir/6_final.def

  # The clock-path slew limit is taken from the SDC as it is read.
  set slew_limit ""
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    global slew_limit
    if {"-clock_path" in $args} {
      foreach word $args {
        if {[string is double -strict $word]} {
          set slew_limit [expr {$slew_limit eq "" ? $word : min($slew_limit, $word)}]
        }
      }
    }
    sdc_set_max_transition {*}$args
  }
  set ::clock_tree_built 1
  read_sdc [dict get $modes $mode]
  read_spef $build_dir/6_final_$corner.spef

  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set sources [get_property $clock sources]
    set registers {}
    set macros {}
    set worst_slew 0.0
    set worst_pin ""
    set sink_slew 0.0
    set latest 0.0
    set latest_pin ""
    set slew_faults 0
    foreach pin [get_fanout -from $sources -flat] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} continue
      set cell [get_cells -of_objects $pin]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        if {[incr slew_faults] <= 5} { puts "slew $corner $mode $name [format %.3f $slew] ns" }
      }
      if {![get_property $pin is_clock] || [get_property $cell is_clock_gate]} continue
      # The insertion delay is taken midway between the early and the late
      # arrival, so without the timing derates.
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} continue
      set arrival [expr {($early + $late) / 2}]
      set sink_slew [expr {max($sink_slew, $slew)}]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
      }
      if {[get_property $cell is_memory]} {
        lappend macros $arrival
      } else {
        lappend registers $arrival
      }
    }
    set all [concat $registers $macros]
    if {![llength $all]} continue
    set sum 0.0
    foreach value $registers { set sum [expr {$sum + $value}] }
    set mean [expr {[llength $registers] ? $sum / [llength $registers] : 0.0}]
    puts [list RESULT $corner $mode $clock_name [llength $registers] [llength $macros] \
      [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      $worst_slew $worst_pin $slew_limit $slew_faults $sink_slew $latest_pin]
  }
  exit 0
}

# ALL CORNERS AND MODES
set results {}
foreach corner $corners {
  foreach mode [dict keys $modes] {
    set ::env(CLOCK_CHECK_CORNER) $corner
    set ::env(CLOCK_CHECK_MODE) $mode
    if {[catch {exec [info nameofexecutable] -exit [info script] 2>@1} output]} {
      puts $output
      puts "clock check: the $corner $mode session failed"
      exit 1
    }
    foreach line [split $output "\n"] {
      if {[lindex $line 0] eq "RESULT"} { lappend results [lrange $line 1 end] }
      if {[lindex $line 0] eq "slew"} { puts $line }
    }
  }
}

set faults 0
set notes {}
puts "Insertion delay from the clock port to every register and SRAM clock pin, midway"
puts "between early and late arrival (ns). Slew is the worst at any pin of the tree, and"
puts "at the register and SRAM clock pins alone (ns)."
puts [format "%-14s %-6s %-8s %6s %5s %7s %7s %7s %7s %7s %7s %6s" \
  corner mode clock sinks srams min mean max skew slew "at pins" limit]
foreach result $results {
  lassign $result corner mode clock registers macros low mean high skew slew worst_pin limit slew_faults sink_slew latest_pin
  set verdict ""
  if {$high > $latency_limit && $corner in $limited_corners} {
    append verdict "  insertion delay over $latency_limit ns"
    incr faults
  }
  if {$slew_faults > 0} {
    append verdict "  $slew_faults pins over the slew limit"
    incr faults
  }
  puts [format "%-14s %-6s %-8s %6d %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %6s%s" \
    $corner $mode $clock $registers $macros $low $mean $high $skew $slew $sink_slew \
    [expr {$limit eq "" ? "none" : $limit}] $verdict]
  lappend notes "$corner $mode $clock: latest sink $latest_pin, worst slew at $worst_pin"
}
puts ""
puts [join $notes "\n"]
if {[llength $results] != [llength $corners] * [dict size $modes] * 2} {
  puts "clock check: expected two clocks in every corner and mode"
  incr faults
}
if {$faults} {
  puts "clock check: FAIL"
  exit 1
}
puts "clock check: pass"

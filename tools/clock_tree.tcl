# CLOCK TREE TRIALS
# Clock gates as leaves, builds that are taken back and the builder's latency
# message are the router's own, so the trials stand here.
proc build_clock_tree {options slews aim leaf_gates} {
  if {[llength $leaf_gates]} {
    set_cts_config -leaf_gates [lmap cell $leaf_gates { get_full_name $cell }]
  }
  set best_slew ""
  set best_latency 1e9
  foreach slew $slews {
    begin_trial
    set latency [tree_trial $options $slew]
    puts [format "tree at a leaf slew of %.2f ns: latest register %.3f ns at ss" $slew $latency]
    if {$latency <= $aim} {
      end_trial -keep
      return [list $slew $latency]
    }
    end_trial -undo
    if {$latency < $best_latency} {
      set best_slew $slew
      set best_latency $latency
    }
  }
  return [list $best_slew [tree_trial $options $best_slew]]
}

# The latest register of the core clock, from CTS-0901 of the first tree.
proc tree_trial {options slew} {
  utl::teeStringBegin
  clock_tree_synthesis {*}$options -max_sink_slew $slew
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[regexp {CTS-0901\]\s+Latency ([0-9.]+) - ([0-9.]+) ps} $line -> early late]} {
      return [expr {$late / 1000.0}]
    }
  }
  error "the tree builder reported no latency"
}

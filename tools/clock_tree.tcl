# CLOCK TREE TRIALS
# Builds that are taken back are the router's own, so the trials stand here.
# Each trial is a list of options added to the common ones, and the judge is
# a command that returns the latest sink's insertion delay of the tree that
# stands.
proc build_clock_tree {options trials aim judge} {
  set best ""
  set best_latency 1e9
  foreach trial $trials {
    begin_trial
    clock_tree_synthesis {*}$options {*}$trial
    set latency [{*}$judge]
    puts [format "tree with %s: latest sink %.3f ns at ss" $trial $latency]
    if {$latency <= $aim} {
      end_trial -keep
      return [list $trial $latency]
    }
    end_trial -undo
    if {$latency < $best_latency} {
      set best $trial
      set best_latency $latency
    }
  }
  clock_tree_synthesis {*}$options {*}$best
  return [list $best [{*}$judge]]
}

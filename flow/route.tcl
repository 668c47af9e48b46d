source flow/settings.tcl

read_db $build_dir/4_groute.odb
read_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_rc
set stage_reports $report_dir/route
file mkdir $stage_reports

# DETAILED ROUTE
utl::teeStringBegin
detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -output_drc $stage_reports/drc.rpt \
  -verbose 1
set route_log [utl::teeStringEnd]

# CHECKS
# The count is the router's last one, or the markers in its report where
# those are more.
set violations 0
foreach line [split $route_log "\n"] {
  regexp {Number of violations = (\d+)} $line -> violations
}
set markers 0
if {[file exists $stage_reports/drc.rpt]} {
  set channel [open $stage_reports/drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $channel
}
set violations [expr {max($violations, $markers)}]

# REPAIR ON EXTRACTED PARASITICS
# Estimates at global route put a few long nets under the slew limit that came
# out over it after extraction. They are repaired at the slow corner's
# extraction and only the nets that changed are routed again.
# One extraction read for all corners missed a net that each corner's own
# extraction showed, so every corner gets its own.
proc limit_faults {} {
  global corners rc_rules stage_reports
  foreach corner $corners {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $stage_reports/$corner.spef
    read_spef -corner $corner $stage_reports/$corner.spef
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set limit_faults [limit_faults]
puts "after routing: $limit_faults slew and capacitance violations"
if {$limit_faults > 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  utl::teeStringBegin
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $stage_reports/drc.rpt \
    -verbose 1
  set route_log [utl::teeStringEnd]
  set violations 0
  foreach line [split $route_log "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  puts "after repair: [dict size $touched] nets routed again, [limit_faults] slew and capacitance violations"
}
set antenna_count [check_antennas -report_file $stage_reports/antenna.rpt]
puts "detailed route: $violations violations, $antenna_count antenna violations"

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max > $stage_reports/slack.rpt
report_worst_slack -min >> $stage_reports/slack.rpt
report_tns >> $stage_reports/slack.rpt
report_tns -min >> $stage_reports/slack.rpt

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

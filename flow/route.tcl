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

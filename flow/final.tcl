source flow/settings.tcl

read_db $build_dir/5_trim.odb
read_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set stage_reports $report_dir/final
file mkdir $stage_reports

# FILL
# The ECO reserve's one-row blockages are lifted and its rows filled like any
# other, because left empty they put its taps' wells closer than 1.27 um to
# their neighbours' (nwell.2a). The ECO finds the reserve in the block's
# eco_reserve property instead.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set reserve {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [$box dy] == $row_height} {
    if {![llength $reserve]} {
      set reserve [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $reserve x0 y0 x1 y1
    set reserve [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    odb::dbBlockage_destroy $blockage
  }
}
if {![llength $reserve]} {
  error "no ECO reserve blockages found"
}
odb::dbStringProperty_create $block eco_reserve [join $reserve " "]
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# Extraction drops the router's patches, so the layout is written first.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# EXTRACTED TIMING
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $build_dir/6_final_$corner.spef
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set summary [open $stage_reports/timing.rpt w]
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 > $stage_reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 > $stage_reports/hold_$corner.rpt
  with_output_to_variable setup { report_checks -path_delay max -scenes $corner -format slack_only }
  with_output_to_variable hold { report_checks -path_delay min -scenes $corner -format slack_only }
  puts $summary "$corner\n$setup$hold"
}
close $summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_reports/electrical.rpt
report_design_area

source flow/settings.tcl

read_db $build_dir/3_cts.odb
read_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_rc
set_dont_use $dont_use
set stage_reports $report_dir/groute
file mkdir $stage_reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# The cuts are smaller than the placement's. With those the logic column
# ended 56 tracks over the cut capacity on met2, though every such gcell edge
# still had free tracks. At the smaller outline, cuts of 0.2 on met1 and 0.1
# on met2 left 10 to 12 edges a track over, again all with free tracks.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_clock_layer
set route_adjustments {met1 0.15 met2 0.05 met3 0.05 met4 0.0}
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

global_route -congestion_iterations 100 -allow_congestion -verbose

# ANTENNAS
estimate_parasitics -global_routing
repair_antennas $diode_cell -iterations 5 -ratio_margin 30

# REPAIR ON GLOBAL ROUTES
# The margins are wide because a 990 um net that the global routes put under
# the limit with a margin of 20% came out at 1.0 ns after extraction.
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
# Setup repair leaves its buffers unchecked for slew, and one of them drove a
# long wire at 0.98 ns after extraction, so the limits are repaired once more.
repair_design -slew_margin 40 -cap_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental

# FINAL GLOBAL ROUTE
# All nets are routed again from the repaired placement, and the route must
# close without overflow of tracks. The router accepts a route over the
# adjusted capacity where the tracks themselves are free, so the total of its
# final congestion table is read as well. Edges over the adjusted capacity
# pass only where the router finds every one of them with free tracks (5 at
# the smaller outline, from which detailed routing ended without violations),
# and their count is reported.
set overflow_report $stage_reports/overflow.rpt
file delete $overflow_report
utl::teeStringBegin
set overflow [catch {global_route -congestion_iterations 100 -congestion_report_file $overflow_report -verbose} message]
set route_log [utl::teeStringEnd]
if {$overflow} {
  puts "global route: $message"
}
set congestion ""
foreach line [split $route_log "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> congestion
}
source tools/route_messages.tcl
set free_edges [free_track_edges $route_log]
if {$congestion eq ""} {
  set overflow 1
} elseif {$congestion > 0 && ($free_edges eq "" || $overflow)} {
  set overflow 1
}
puts "global route: final overflow [expr {$congestion eq "" ? "unknown" : $congestion}] over the adjusted capacity,\
  [expr {$free_edges eq "" ? "none reported with free tracks" : "$free_edges edges, all with free tracks"}]"

estimate_parasitics -global_routing
check_antennas -report_file $stage_reports/antenna.rpt

# CONGESTION BY REGION
# Regions follow the macro stack: the bands south and north of it, the
# channels between its rows, the gaps between the macros of a row, the west
# corridor and the logic column to the east. Usage is the guides' wire on
# each layer over the tracks in the region.
write_guides $stage_reports/route.guide

set core [$block getCoreArea]
set rows {}
set stack_west 1e12
set stack_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set stack_west [expr {min($stack_west, [$box xMin])}]
  set stack_east [expr {max($stack_east, [$box xMax])}]
  set placed 0
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] low high boxes
    if {[$box yMin] < $high && [$box yMax] > $low} {
      lset rows $i [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}] \
        [concat $boxes [list [list [$box xMin] [$box xMax]]]]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend rows [list [$box yMin] [$box yMax] [list [list [$box xMin] [$box xMax]]]] }
}
set rows [lsort -integer -index 0 $rows]

set regions {}
if {[llength $rows]} {
  set bottom [$core yMin]
  set number 0
  foreach row $rows {
    lassign $row low high boxes
    incr number
    if {$low > $bottom} {
      set name [expr {$number == 1 ? "south band" : "channel [expr {$number - 1}]-$number"}]
      lappend regions [list $name $stack_west $bottom $stack_east $low]
    }
    set west $stack_west
    set gap 0
    foreach box [lsort -integer -index 0 $boxes] {
      if {[lindex $box 0] > $west} {
        lappend regions [list "row $number gap [incr gap]" $west $low [lindex $box 0] $high]
      }
      set west [expr {max($west, [lindex $box 1])}]
    }
    if {$west < $stack_east} {
      lappend regions [list "row $number east" $west $low $stack_east $high]
    }
    set bottom $high
  }
  if {$bottom < [$core yMax]} {
    lappend regions [list "north band" $stack_west $bottom $stack_east [$core yMax]]
  }
  if {$stack_west > [$core xMin]} {
    lappend regions [list "west corridor" [$core xMin] [$core yMin] $stack_west [$core yMax]]
  }
  lappend regions [list "logic column" $stack_east [$core yMin] [$core xMax] [$core yMax]]
} else {
  lappend regions [list "core" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

set layers {}
foreach name [list met1 met2 met3 met4] {
  set layer [[ord::get_db_tech] findLayer $name]
  dict set layers $name [list [$layer getDirection] [$layer getPitch]]
}

set demand {}
set channel [open $stage_reports/route.guide]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5 || ![dict exists $layers [lindex $line 4]]} continue
  lassign $line x1 y1 x2 y2 layer
  set direction [lindex [dict get $layers $layer] 0]
  foreach region $regions {
    lassign $region name rx1 ry1 rx2 ry2
    set width [expr {min($x2, $rx2) - max($x1, $rx1)}]
    set height [expr {min($y2, $ry2) - max($y1, $ry1)}]
    if {$width <= 0 || $height <= 0} continue
    set length [expr {$direction eq "HORIZONTAL" ? $width : $height}]
    dict incr demand "$name,$layer" $length
  }
}
close $channel

set summary [open $stage_reports/congestion.rpt w]
puts $summary [format "%-16s %8s %8s  %s" region width height "usage of met1 met2 met3 met4 (%), edges over the adjusted capacity"]
set overflow_boxes {}
if {[file exists $overflow_report]} {
  set channel [open $overflow_report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
      lappend overflow_boxes [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
  close $channel
}
foreach region $regions {
  lassign $region name rx1 ry1 rx2 ry2
  set usages {}
  dict for {layer entry} $layers {
    lassign $entry direction pitch
    set along [expr {$direction eq "HORIZONTAL" ? $rx2 - $rx1 : $ry2 - $ry1}]
    set across [expr {$direction eq "HORIZONTAL" ? $ry2 - $ry1 : $rx2 - $rx1}]
    set capacity [expr {double($along) * $across / $pitch}]
    set used [expr {[dict exists $demand "$name,$layer"] ? [dict get $demand "$name,$layer"] : 0}]
    lappend usages [format %5.1f [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0}]]
  }
  set overflows 0
  foreach point $overflow_boxes {
    lassign $point x y
    if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} { incr overflows }
  }
  puts $summary [format "%-16s %8.1f %8.1f  %s  %s" $name [expr {($rx2 - $rx1) / double($dbu)}] \
    [expr {($ry2 - $ry1) / double($dbu)}] [join $usages " "] \
    $overflows]
}
close $summary
puts [read [set channel [open $stage_reports/congestion.rpt]]][close $channel]

# OVERFLOW
# Detailed routing starts only from a global route without overflow.
if {$overflow} {
  write_db $build_dir/4_groute_overflow.odb
  error "global route overflows, see $overflow_report and $stage_reports/congestion.rpt"
}

# REPORTS
report_worst_slack -max > $stage_reports/slack.rpt
report_worst_slack -min >> $stage_reports/slack.rpt
report_tns >> $stage_reports/slack.rpt
report_tns -min >> $stage_reports/slack.rpt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 > $stage_reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 > $stage_reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_reports/electrical.rpt
report_design_area

write_db $build_dir/4_groute.odb
write_def $build_dir/4_groute.def

source flow/settings.tcl

# CLOCK LEAF TRIM
# The tree stage sizes its leaves on global routes, whose estimate of a single
# leaf's arrival lies within -0.075 to +0.115 ns of extraction (Runs, r20),
# and most leaves came out at full size. On the routed and extracted layout,
# each leaf of clk that drives only registers is given the cell of the leaf
# list whose latest register comes nearest to the trim target at ss, from
# below for a leaf before it, within the register pin slew at tt, and leaving
# every hold check at those registers at its slack or above the hold floor.
# A wider cell takes a free gap nearby. Only the leaf changes; its input and
# output nets are routed again. The clock gates stay as they are: a smaller
# gate added no delay ahead of its leaf, and any change to one reroutes its
# section's net, which moved the latest leaf on that section by 22 ps.
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set stage_reports $report_dir/trim
file mkdir $stage_reports

# Arrivals are read at ss, register pin slew at tt, hold slack at every
# corner, each corner on its own extraction.
set trim_corners $corners
set slew_corner tt_025C_1v80
define_corners {*}$trim_corners
foreach corner $trim_corners {
  read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
proc extract_all {} {
  global trim_corners rc_rules stage_reports
  foreach corner $trim_corners {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $stage_reports/$corner.spef
    read_spef -corner $corner $stage_reports/$corner.spef
  }
}
extract_all

set pin_slew 0.140       ;# ns at tt at the registers, the sign-off's 0.150 less 10 ps
set target_gap 0.10      ;# ns that the trim target lies below the latest register
set hold_floor 0.05      ;# ns of hold slack that a trim may not go below
# Fastest first. Delay cells come last, since each one is slower than a
# clkbuf_1 on the same load.
set leaf_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1
}

# The arrival at a clock pin at ss, midway between early and late, so without
# the derates, as the clock check reads it.
proc mid_arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::setup_corner -digits 6 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no arrival at [get_full_name $pin]"
}

# LEAVES
# A leaf is a tree buffer whose output net reaches register clock pins alone.
set leaves {}
set register_arrivals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {_leaf_\d+_buffer$} $name] || [string match reg_clk_* $name]} continue
  set pins {}
  set data_pins {}
  set registers_only 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    set pin [sta::db_to_sta_pin $iterm]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate] || ![get_property $pin is_clock]} {
      set registers_only 0
      break
    }
    lappend pins $pin
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $data is_clock]} { lappend data_pins $data }
    }
  }
  if {!$registers_only || ![llength $pins]} continue
  lappend leaves [list $inst $pins $data_pins]
  foreach pin $pins { lappend register_arrivals [mid_arrival $pin] }
}

# The latest slew at a pin at tt, rising or falling.
proc pin_slew {pin} {
  with_output_to_variable text { report_slews -scenes $::slew_corner -digits 6 $pin }
  if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    return [expr {max($rise, $fall)}]
  }
  error "no slew at [get_full_name $pin]"
}

proc leaf_figures {pins data_pins} {
  set arrivals [lmap pin $pins { mid_arrival $pin }]
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [pin_slew $pin])}]
  }
  set hold 1e9
  foreach pin $data_pins {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_min_$edge]
      if {[string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
    }
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $slew $hold
}

proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

lassign [summary $register_arrivals] first mean last
set target [expr {$last - $target_gap}]
set report [open $stage_reports/trim.rpt w]
proc report_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}
report_line [format "before: %d leaves of clk registers; registers %.3f to %.3f ns at ss, mean %.3f, skew %.3f" \
  [llength $leaves] $first $last $mean [expr {$last - $first}]]
report_line [format "target: latest register of a trimmed leaf at most %.3f ns at ss; register pin slew %.3f ns at tt; hold floor %.2f ns" \
  $target $pin_slew $hold_floor]

# TRIM
proc short {name} { string map {sky130_fd_sc_hd__ {}} $name }

# ROOM
# A leaf may take a wider cell where a free gap lies within 25 um of its
# place, in its row or up to two rows off, between the neighbours, the row's
# ends and any hard blockage. Soft blockages hold tree cells already. A longer wire from the gate only adds to the delay
# that the leaf is given.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# Cells are kept by handle, since trimmed ones move; blockages by extent.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend row_cells [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set row_ends [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

set reach [expr {25 * [$block getDbUnitsPerMicron]}]

# The free gaps of one row near x, with the cell's own space counted free.
proc free_gaps {inst y x} {
  set taken {}
  foreach entry [dict get $::row_cells $y] {
    if {$entry eq $inst} continue
    if {[llength $entry] == 2} {
      lappend taken $entry
    } else {
      # A tie cell keeps a site free on either side (npc.2).
      set other [$entry getBBox]
      set pad [expr {[[$entry getMaster] getName] eq $::tie_cell ? $::site_width : 0}]
      lappend taken [list [expr {[$other xMin] - $pad}] [expr {[$other xMax] + $pad}]]
    }
  }
  set gaps {}
  foreach ends [dict get $::row_ends $y] {
    lassign $ends start end
    if {$start > $x + $::reach || $end < $x - $::reach} continue
    set left $start
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      if {$x1 <= $start || $x0 >= $end} continue
      if {$x0 > $left} { lappend gaps [list $left $x0] }
      set left [expr {max($left, $x1)}]
    }
    if {$end > $left} { lappend gaps [list $left $end] }
  }
  return $gaps
}

# The masters of a list that fit a free gap within reach, in the cell's row or
# the two rows on either side, each at the place nearest the cell's, on the
# row's sites and in the row's orientation.
proc fitting {names inst} {
  lassign [$inst getLocation] x y
  set rows {}
  for {set step -2} {$step <= 2} {incr step} {
    set row_y [expr {$y + $step * $::row_height}]
    if {[dict exists $::row_ends $row_y]} { lappend rows $row_y [free_gaps $inst $row_y $x] }
  }
  set options {}
  foreach name $names {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    set width [$master getWidth]
    set best ""
    foreach {row_y gaps} $rows {
      foreach gap $gaps {
        lassign $gap left right
        if {$right - $left < $width} continue
        set origin [expr {min(max($x, $left), $right - $width)}]
        # Sites count from the gap's left edge, which lies on a site.
        set origin [expr {$left + (($origin - $left) / $::site_width) * $::site_width}]
        if {abs($origin - $x) > $::reach} continue
        set distance [expr {abs($origin - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $origin $row_y] }
      }
    }
    if {$best ne ""} { lappend options [list $master {*}[lrange $best 1 2]] }
  }
  return $options
}
proc take {inst option} {
  lassign $option master x y
  set from [lindex [$inst getLocation] 1]
  $inst swapMaster $master
  $inst setOrient [dict get $::row_orients $y]
  $inst setLocation $x $y
  if {$y != $from} {
    dict set ::row_cells $from [lsearch -all -inline -not -exact [dict get $::row_cells $from] $inst]
    dict lappend ::row_cells $y $inst
  }
}
# A leaf's options are judged on the parasitics of the moment. Of those within
# the slew and hold bounds, a leaf before the target takes the latest by it,
# one after the target the earliest. Where none is within the bounds, which
# can only happen to a leaf that routing has taken past them, the fastest
# option stands.
proc choose {leaf} {
  global target pin_slew hold_floor leaf_cells limited
  lassign $leaf inst pins data_pins
  set own [list [$inst getMaster] {*}[$inst getLocation]]
  lassign [leaf_figures $pins $data_pins] early_before late_before slew_before hold_before
  set hold_bound [expr {min($hold_before, $hold_floor)}]
  set trace [expr {[info exists ::env(TRIM_TRACE)] && [string match $::env(TRIM_TRACE) [$inst getName]]}]
  set best ""
  set fastest ""
  set options [fitting $leaf_cells $inst]
  if {[lsearch -exact $options $own] < 0} { lappend options $own }
  foreach option $options {
    if {$option eq $own} {
      set figures [list $early_before $late_before $slew_before $hold_before]
    } else {
      take $inst $option
      set figures [leaf_figures $pins $data_pins]
    }
    lassign $figures early late slew hold
    if {$trace} {
      puts [format "trace %s %s at %s: %.3f ns, slew %.3f ns, hold %.3f ns" [$inst getName] \
        [short [[lindex $option 0] getName]] [lrange $option 1 2] $late $slew $hold]
    }
    if {$fastest eq "" || $late < [lindex $fastest 1]} { set fastest [list $option $late] }
    if {$late > $target && $late > $late_before} {
      dict incr limited target
    } elseif {$slew > $pin_slew} {
      dict incr limited slew
    } elseif {$hold < $hold_bound} {
      dict incr limited hold
    } elseif {$best eq "" || ($late_before <= $target ? $late > [lindex $best 1] : $late < [lindex $best 1])} {
      set best [list $option $late]
    }
  }
  if {$best eq ""} { set best $fastest }
  take $inst [lindex $best 0]
  if {[lindex $best 0] eq $own} { return "" }
  lassign [leaf_figures $pins $data_pins] early late slew hold
  format "%-16s -> %-16s %.3f -> %.3f ns, slew %.3f ns, hold %.3f -> %.3f ns" \
    [short [[lindex $own 0] getName]] [short [[$inst getMaster] getName]] $late_before $late $slew $hold_before $hold
}

# ROUTING
# Each trimmed cell stays in a row within a free gap, so the placement stays
# legal; check_placement confirms it. Their input and output nets lose their
# wires and are routed again.
proc route_leaves {insts round} {
  global block min_layer max_layer stage_reports
  set touched [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  check_placement -verbose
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
  set antenna_count [check_antennas -report_file $stage_reports/antenna.rpt]
  report_line "round $round: [llength $insts] leaves, [dict size $touched] nets routed again, $violations violations, $antenna_count antenna violations"
  if {$violations > 0 || $antenna_count > 0} {
    error "the trimmed layout does not route clean"
  }
}

# ROUNDS
# The first round judges every leaf on the routed parasitics of the tree
# stage's cells. A trimmed leaf's new wires can take its register pin slew at
# tt past the bound (0.136 ns foreseen, 0.156 ns routed for a clkbuf_1), so
# after each round the trimmed leaves are read on their own extraction, and
# those over the final bound or under the hold floor choose again.
set final_slew 0.145     ;# ns at tt, checked after routing
set predicted [dict create]
set limited [dict create]
set round_leaves $leaves
for {set round 1} {1} {incr round} {
  global_route -start_incremental
  set changed {}
  foreach leaf $round_leaves {
    set line [choose $leaf]
    if {$line ne ""} {
      lappend changed [lindex $leaf 0]
      dict set predicted [[lindex $leaf 0] getName] $line
    }
  }
  if {![llength $changed]} {
    global_route -end_incremental
    break
  }
  route_leaves $changed $round
  extract_all
  set round_leaves {}
  foreach leaf $leaves {
    lassign $leaf inst pins data_pins
    if {![dict exists $predicted [$inst getName]]} continue
    lassign [leaf_figures $pins $data_pins] early late slew hold
    if {$slew > $final_slew || $hold < $hold_floor} {
      lappend round_leaves $leaf
      report_line [format "round %d: %s routed with slew %.3f ns at tt and hold %.3f ns" $round [$inst getName] $slew $hold]
    }
  }
  if {![llength $round_leaves]} break
  if {$round == 3} {
    error "trimmed leaves still over the bounds after three rounds"
  }
}
set sizes [dict create]
foreach leaf $leaves {
  dict incr sizes [short [[[lindex $leaf 0] getMaster] getName]]
}
report_line "trimmed [dict size $predicted] of [llength $leaves] leaves; leaf cells now: $sizes"
report_line "candidates refused: $limited"

# RESULT
# Each trimmed leaf with its arrival at ss as the trim foresaw it (in the last
# round that chose it) and as routed, then the earliest and latest leaves.
set register_arrivals {}
set leaf_arrivals {}
foreach leaf $leaves {
  lassign $leaf inst pins data_pins
  set arrivals [lmap pin $pins { mid_arrival $pin }]
  lappend register_arrivals {*}$arrivals
  lappend leaf_arrivals [list [$inst getName] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [short [[$inst getMaster] getName]] [llength $pins]]
}
foreach entry $leaf_arrivals {
  lassign $entry name early late
  if {[dict exists $predicted $name]} {
    puts $report [format "  %-60s %s, routed %.3f ns" $name [dict get $predicted $name] $late]
  }
}
puts $report "earliest and latest leaves after routing (cell, registers, earliest and latest register at ss):"
foreach entry [concat [lrange [lsort -real -index 1 $leaf_arrivals] 0 9] [list {}] [lrange [lsort -real -index 2 $leaf_arrivals] end-4 end]] {
  if {$entry eq ""} {
    puts $report "  ..."
    continue
  }
  lassign $entry name early late leaf_name count
  puts $report [format "  %-60s %-16s %2d %.3f %.3f" $name $leaf_name $count $early $late]
}
lassign [summary $register_arrivals] first mean last
report_line [format "after: registers of these leaves %.3f to %.3f ns at ss, mean %.3f, skew %.3f" \
  $first $last $mean [expr {$last - $first}]]
proc clk_slack {delay corner} {
  with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format slack_only }
  if {![regexp -line {^clk\s+(-?[0-9.]+)\s*$} $text -> slack]} { error "no clk slack at $corner" }
  return $slack
}
report_line [format "after: clk setup slack %s ns at %s, clk hold slack %s ns at %s and %s ns at %s" \
  [clk_slack max $setup_corner] $setup_corner [clk_slack min $hold_corner] $hold_corner [clk_slack min $setup_corner] $setup_corner]
close $report

write_db $build_dir/5_trim.odb

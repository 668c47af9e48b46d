# CLOCK TRUNK
# The trunk is drawn from the floorplan. The root stands under the clock pin
# and drives a spine down the logic column's west edge, beside the stack's east
# strip. A spine buffer in each tier of the column drives the tier's region
# drivers and the drivers at the mouths of the channels that open in the tier.
# Every driver then has its own tap net, and the builder only clusters the
# leaves under it. Clock gates are sinks of the tap nets and keep their own
# trees below.
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_tiers 4
set trunk_columns 2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [$block findNet clk]

# FLOORPLAN BY QUERY
set stack_east 0
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set stack_east [expr {max($stack_east, [$box xMax])}]
  set merged 0
  for {set index 0} {$index < [llength $macro_rows]} {incr index} {
    lassign [lindex $macro_rows $index] low high
    if {[$box yMin] < $high && [$box yMax] > $low} {
      lset macro_rows $index [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
      set merged 1
    }
  }
  if {!$merged} { lappend macro_rows [list [$box yMin] [$box yMax]] }
}
set macro_rows [lsort -integer -index 0 $macro_rows]

set column_x0 [$core xMax]
foreach row [$block getRows] {
  set x [[$row getBBox] xMin]
  if {$x >= $stack_east && $x < $column_x0} { set column_x0 $x }
}
set column_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]

set channels {}
set bottom $core_y0
foreach row $macro_rows {
  lassign $row low high
  if {$low > $bottom} { lappend channels [list $bottom $low] }
  set bottom $high
}
if {$bottom < $core_y1} { lappend channels [list $bottom $core_y1] }

set tier_height [expr {($core_y1 - $core_y0) / double($trunk_tiers)}]
set column_width [expr {($column_x1 - $column_x0) / double($trunk_columns)}]
set spine_x [expr {$column_x0 + 2 * $dbu}]
proc tier_of {y} {
  global core_y0 tier_height trunk_tiers
  return [expr {min($trunk_tiers - 1, max(0, int(($y - $core_y0) / $tier_height)))}]
}

# SINKS BY REGION
# A sink in the stack goes to the channel that holds it, or else to the
# nearest one.
# A gate with a hundred registers or more, or whose registers spread along a
# channel, stays among them and takes an express buffer of its own on the
# spine, beside the spine at the gate's height. Under a channel's tap such a
# tree started 2.7 ns after the pin and its registers came 2 ns after the
# rest. At the mouth its tree had to span the whole channel, and on a tier net
# it came 0.5 ns later than from the spine.
set wide_gate_span [expr {400 * $dbu}]
set wide_gates {}
set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set xs {}
    set ys {}
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      lappend xs $sink_x
      lappend ys $sink_y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    if {[llength $xs] >= 100 || ($span > $wide_gate_span && [tcl::mathfunc::min {*}$xs] < $column_x0)} {
      lappend wide_gates [list $iterm $mean_y]
      continue
    }
  }
  set prefix [expr {$output ne "NULL" ? "gates " : ""}]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $column_x0} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $channels]} {incr index} {
      lassign [lindex $channels $index] low high
      set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    dict lappend region_sinks "${prefix}channel $best" [list $iterm $x $y]
  } else {
    set column [expr {min($trunk_columns - 1, int(($x - $column_x0) / $column_width))}]
    dict lappend region_sinks "${prefix}column [tier_of $y] $column" [list $iterm $x $y]
  }
}

# TRUNK CELLS
proc trunk_cell {name x y} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  return $net
}

set root [trunk_cell clock_trunk_root $spine_x [expr {$core_y1 - 4 * $dbu}]]
[$root findITerm A] connect $clock_net
set spine_net [trunk_net clock_trunk_spine $root]
set trunk_nets [list clock_trunk_spine]
set tier_nets {}
for {set tier 0} {$tier < $trunk_tiers} {incr tier} {
  set spine [trunk_cell clock_trunk_tier_$tier $spine_x [expr {$core_y0 + ($tier + 0.5) * $tier_height}]]
  [$spine findITerm A] connect $spine_net
  lappend tier_nets [trunk_net clock_trunk_tier_$tier $spine]
  lappend trunk_nets clock_trunk_tier_$tier
}

set wide_index 0
set express_nets {}
foreach entry $wide_gates {
  lassign $entry iterm mean_y
  set gate [$iterm getInst]
  lassign [$gate getLocation] gate_x gate_y
  set express [trunk_cell clock_express_$wide_index $spine_x $gate_y]
  [$express findITerm A] connect $spine_net
  $iterm disconnect
  $iterm connect [trunk_net clock_express_$wide_index $express]
  lappend trunk_nets clock_express_$wide_index
  lappend express_nets clock_express_$wide_index
  puts [format "wide gate %s at (%.1f, %.1f) um, express from the spine" [$gate getName] \
    [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}]]
  incr wide_index
}

# A channel's driver stands at its mouth, a column region's at the centre of
# its sinks. The other gates of a region share a driver of their own, which
# the builder leaves alone, so that a gate's tree starts a level earlier than
# the region's leaves.
set tap_nets {}
set gate_taps {}
set trunk_report {}
dict for {region sinks} $region_sinks {
  set name [string map {" " _} $region]
  if {[lindex $region 0] eq "gates"} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set tier [tier_of $y]
  } elseif {[lindex $region 0] eq "channel"} {
    lassign [lindex $channels [lindex $region 1]] low high
    set x [expr {$column_x0 + 4 * $dbu}]
    set y [expr {($low + $high) / 2.0}]
    set tier [tier_of $y]
  } else {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set tier [lindex $region 1]
  }
  set driver [trunk_cell clock_tap_$name $x $y]
  [$driver findITerm A] connect [lindex $tier_nets $tier]
  set net [trunk_net clock_tap_$name $driver]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {[lindex $region 0] eq "gates"} {
    lappend gate_taps clock_tap_$name
  } else {
    lappend tap_nets clock_tap_$name
  }
  lappend trunk_report [format "%-14s tier %d  driver at (%7.1f, %7.1f) um  %4d sinks" $region $tier \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $sinks]]
}
foreach line $trunk_report { puts $line }

# The gates' own trees are built with the taps.
set region_count [llength $tap_nets]
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend tap_nets [[$output getNet] getName]
  }
}

create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# BALANCE
# The builder balances each tap's tree alone, and the taps differ by the
# gates under them. Once the trees stand and are priced on global routes,
# each driver is delayed by buffers ahead of it toward the latest sink, in two
# passes: the second uses the delay that the first one's buffers showed.
proc tap_latest {tap_names} {
  global setup_corner
  set latest [dict create]
  set overall 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [rise_arrival $pin $setup_corner]
    if {$arrival eq ""} continue
    set overall [expr {max($overall, $arrival)}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [lsearch -exact $tap_names [$net getName]] < 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { set net "NULL"; break }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
      if {$input eq "NULL"} { set net "NULL"; break }
      set net [$input getNet]
    }
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
      dict set latest $name $arrival
    }
  }
  return [list $overall $latest]
}

proc delay_tap {name count} {
  global block
  set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set input [$driver findITerm A]
  set source [$input getNet]
  lassign [$driver getLocation] x y
  $input disconnect
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ${name}_delay_*]]
  for {set index $first} {$index < $first + $count} {incr index} {
    set pad [odb::dbInst_create $block $pad_master ${name}_delay_$index]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $source
    set source [odb::dbNet_create $block ${name}_delay_$index]
    $source setSigType CLOCK
    [$pad findITerm X] connect $source
  }
  $input connect $source
}

proc balance_taps {tap_names judge} {
  lassign [tap_latest $tap_names] target before
  set added [dict create]
  dict for {name latest} $before {
    set count [expr {int(floor(($target - $latest) / 0.25))}]
    dict set added $name $count
    if {$count > 0} { delay_tap $name $count }
  }
  detailed_placement
  {*}$judge
  lassign [tap_latest $tap_names] target after
  dict for {name latest} $after {
    set count [dict get $added $name]
    set step [expr {$count > 0 ? max(0.05, ([dict get $after $name] - [dict get $before $name]) / $count) : 0.25}]
    set more [expr {int(floor(($target - $latest) / $step))}]
    puts [format "%-28s %.3f ns, %d buffers, then %.3f ns, %d more" $name [dict get $before $name] $count $latest $more]
    if {$more > 0} { delay_tap $name $more }
  }
  detailed_placement
}

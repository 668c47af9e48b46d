source flow/settings.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth/cfeb.v
link_design cfeb
set_dont_use $dont_use

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir/floorplan
set report [open $report_dir/floorplan/floorplan.rpt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# MACROS BY QUERY
# History macros are told apart by the layer index in their instance path and
# the event buffers by their half of the 64-bit word.
set history [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $history_macro} {
    if {![regexp -nocase {layer[^0-9]{0,3}([0-5])} $name -> layer] && ![regexp {\[([0-5])\]} $name -> layer]} {
      error "no layer index in history macro $name"
    }
    dict set history $layer $inst
  } elseif {$master eq $buffer_macro} {
    if {[regexp -nocase {low|\[0\]|_0[._/]} $name]} {
      dict set buffers low $inst
    } elseif {[regexp -nocase {high|\[1\]|_1[._/]} $name]} {
      dict set buffers high $inst
    } else {
      error "event buffer $name is neither the low nor the high half"
    }
  }
}
if {[dict size $history] != 6 || [dict size $buffers] != 2} {
  error "expected six history macros and two event buffers, found [dict size $history] and [dict size $buffers]"
}
dict for {layer inst} $history {
  note [format "history layer %d   %s" $layer [$inst getName]]
}
dict for {half inst} $buffers {
  note [format "event buffer %-5s %s" $half [$inst getName]]
}

set history_master [$db findMaster $history_macro]
set buffer_master [$db findMaster $buffer_macro]
set history_width [um [$history_master getWidth]]
set history_height [um [$history_master getHeight]]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]

# PIN MAP
# Each macro pin is given the edge that its shape lies on in the LEF, and then
# the edge that it faces after the orientation of its row (MX swaps north and
# south). A pin on a side is counted with the channel nearer to it, since its
# net turns into that channel. Supplies and nets that only a tie cell drives
# carry no routing.
proc pin_edges {master mterm orientation} {
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set width [$master getWidth]
  set height [$master getHeight]
  set distances [list W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
  set edge W
  set nearest $x
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  set channel [expr {$y < $height / 2.0 ? "S" : "N"}]
  if {$orientation eq "MX"} {
    set swap {N S S N E E W W}
    set edge [dict get $swap $edge]
    set channel [dict get $swap $channel]
  }
  return [list $edge $channel]
}

proc routed_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return ""
  }
  return [$net getName]
}

set row_of [dict create]
set orientation_of [dict create]
foreach layer {0 1 2} {
  dict set row_of [dict get $history $layer] 1
  dict set orientation_of [dict get $history $layer] R0
  dict set row_of [dict get $history [expr {$layer + 3}]] 2
  dict set orientation_of [dict get $history [expr {$layer + 3}]] MX
}
dict for {half inst} $buffers {
  dict set row_of $inst 3
  dict set orientation_of $inst R0
}

# Nets by the edge that their pin lies on (for pin access) and by the channel
# that they run along. A history macro's read data and read address are
# registered at the pins (read slices, read address registers), so those pins
# put no net along the channel. What the registers exchange with the logic
# column is counted once for each channel instead.
set served {dout1* addr1*}
set pins_by_edge [dict create]
set nets_by_channel [dict create]
set served_channels [dict create]
dict for {inst row} $row_of {
  set orientation [dict get $orientation_of $inst]
  set master [$inst getMaster]
  set edges [dict create N {} S {} E {} W {}]
  foreach iterm [$inst getITerms] {
    set net [routed_net $iterm]
    if {$net eq ""} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    lassign [pin_edges $master [$iterm getMTerm] $orientation] edge side
    dict lappend edges $edge $net
    set channel [expr {$side eq "S" ? $row - 1 : $row}]
    set is_served 0
    if {[[$inst getMaster] getName] eq $history_macro} {
      foreach pattern $served {
        if {[string match $pattern $pin]} {
          set is_served 1
          dict set served_channels $channel [lindex [split $pattern *] 0] 1
        }
      }
    }
    if {!$is_served} {
      dict lappend nets_by_channel $channel $net
    }
  }
  dict set pins_by_edge $inst $edges
}

# The read slices send one 60-bit window bus to the copy engine, merged from
# column to column, and take their loads, window start and layer selects from
# it. The read address registers take the shared read address and enable.
set history_name [[dict get $history 0] getName]
set history_prefix [string range $history_name 0 [string first g_layer $history_name]-1]
set window_flops 0
set slice_area 0.0
set start_flops 0
set read_address_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set is_flop [expr {[scan_master [$master getName]] ne ""}]
  if {[string first $history_prefix $name] == 0} {
    set twin [expr {$is_flop ? [$db findMaster [scan_master [$master getName]]] : $master}]
    set slice_area [expr {$slice_area + [um [$twin getWidth]] * [um [$twin getHeight]]}]
    if {$is_flop && [string match *window* $name]} {
      incr window_flops
    }
  }
  if {$is_flop && [string match *u_copy.window_start* $name]} {
    incr start_flops
  }
  if {$is_flop && [string match *u_copy.read_address* $name]} {
    incr read_address_flops
  }
}
set window_bus [expr {$window_flops / 6}]
set slice_controls [expr {3 + 1 + $start_flops + 6}]   ;# loads, active, start, selects
set read_address_nets [expr {$read_address_flops + 1}]
dict for {channel kinds} $served_channels {
  set extra 0
  if {[dict exists $kinds dout1]} {
    incr extra [expr {$window_bus + $slice_controls}]
  }
  if {[dict exists $kinds addr1]} {
    incr extra $read_address_nets
  }
  dict set served_channels $channel $extra
}

# CHANNEL BUDGET
# A channel is, from each macro edge outward, the pin access keep-out, a strip
# of rows for the cells that serve the pins, and a routing strip without rows
# for the nets that run along the channel. At its busiest cross-section, the
# mouth at the logic column, every such net passes. In a routing strip met1 and
# met3 carry those nets, each at the share that the global router is left with
# there:
#
#   met1 1/0.34 * 0.8 + met3 1/0.68 * 0.8 = 3.53 tracks/um
set met1_pitch [um [[$tech findLayer met1] getPitch]]
set met2_pitch [um [[$tech findLayer met2] getPitch]]
set met3_pitch [um [[$tech findLayer met3] getPitch]]
set met4_pitch [um [[$tech findLayer met4] getPitch]]
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [um [$site_object getHeight]]
set site_width [um [$site_object getWidth]]
set strip_usable [expr {1.0 - $strip_adjustment}]
set strip_tracks [expr {$strip_usable / $met1_pitch + $strip_usable / $met3_pitch}]
set vertical_tracks [expr {(1.0 - [dict get $layer_adjustments met2]) / $met2_pitch + (1.0 - [dict get $layer_adjustments met4]) / $met4_pitch * (1.0 - 1.6 / 27.14)}]

set halo [dict create]
note ""
note "macro pins by edge and keep-out depth (um)"
dict for {inst edges} $pins_by_edge {
  set line [format "  %-48s" [$inst getName]]
  foreach edge {N S E W} {
    set count [llength [lsort -unique [dict get $edges $edge]]]
    if {$edge in {N S}} {
      set depth [expr {($count > 0 ? 2 : 1) * $row_height}]
    } else {
      set depth [expr {($count > 0 ? 10 : 4) * $site_width}]
    }
    dict set halo $inst $edge $depth
    append line [format "  %s %3d %5.2f" $edge $count $depth]
  }
  note $line
}

# The nets of every channel turn north or south along the east edge of the
# stack to reach the logic column, and met2 ran over there at the first global
# routes. The east column's keep-out on that edge is a vertical routing strip.
# At 10 um the router's tightest area, 115% of what detailed routing can fill,
# lay over it at the 46% outline.
set east_strip 20.0
foreach inst [list [dict get $history 2] [dict get $history 5] [dict get $buffers high]] {
  dict set halo $inst E [snap_up [expr {max([dict get $halo $inst E], $east_strip)}] 0 $site_width]
}

proc row_halo {row edge} {
  global halo row_of
  set depth 0
  dict for {inst inst_row} $row_of {
    if {$inst_row == $row} {
      set depth [expr {max($depth, [dict get $halo $inst $edge])}]
    }
  }
  return $depth
}

# The read slices fill a strip on each side of the read channel at 60%. The
# other channels get two rows on each macro edge for the read address
# registers, the repair buffers and the first cells of the nets.
set stack_span [expr {3 * [um [$history_master getWidth]]}]
set slice_rows [expr {int(ceil($slice_area / 2.0 / $stack_span / 0.6 / $row_height))}]
# The cells of a strip wire among themselves on its own met1 to met3, and at
# the first global route the read channel, with the slices' 12 rows, ran 9%
# over on met3 while the channels with 2 and 4 rows had room. A strip's own
# wiring is budgeted as half its height again of routing strip.
set cell_wiring 0.5
set channel_names {0 "south band" 1 "rows 1-2" 2 "rows 2-3" 3 "north band"}
set channel_edges {0 {{1 S}} 1 {{1 N} {2 S}} 2 {{2 N} {3 S}} 3 {{3 N}}}
set channel_nets [dict create]
set channel_keepout [dict create]
set channel_cells [dict create]
set channel_routing [dict create]
dict for {channel name} $channel_names {
  set nets [llength [lsort -unique [expr {[dict exists $nets_by_channel $channel] ? [dict get $nets_by_channel $channel] : {}}]]]
  if {[dict exists $served_channels $channel]} {
    incr nets [dict get $served_channels $channel]
  }
  dict set channel_nets $channel $nets
  set keepout 0.0
  set cells 0.0
  foreach edge [dict get $channel_edges $channel] {
    set keepout [expr {$keepout + [row_halo {*}$edge]}]
    set cells [expr {$cells + ($channel == 1 ? $slice_rows : 2) * $row_height}]
  }
  dict set channel_keepout $channel $keepout
  dict set channel_cells $channel $cells
  dict set channel_routing $channel [expr {$nets / $strip_tracks + $cell_wiring * $cells}]
}

# The west corridor carries the west side pins of one macro column, and the
# gaps between columns the pins of two sides.
set west_nets {}
foreach inst [list [dict get $history 0] [dict get $history 3] [dict get $buffers low]] {
  lappend west_nets {*}[dict get $pins_by_edge $inst W]
}
set west_nets [llength [lsort -unique $west_nets]]
set corridor [expr {max(25.0, 10 * $site_width + $west_nets / $vertical_tracks)}]
set corridor [snap_up $corridor 0 $site_width]
set gap_nets 0
foreach {west east} {0 1 1 2 3 4 4 5} {
  set nets [concat [dict get $pins_by_edge [dict get $history $west] E] [dict get $pins_by_edge [dict get $history $east] W]]
  set gap_nets [expr {max($gap_nets, [llength [lsort -unique $nets]])}]
}
# A gap holds no rows. With rows in 40 um gaps the placer filled them with
# slice logic and repair buffers, and their met2 and met4 ran 30 to 55% over.
set column_gap [snap_up [expr {max(24.0, 20 * $site_width + 2 * $gap_nets / $vertical_tracks)}] 0 $site_width]

# MACRO STACK
set history_width [um [$history_master getWidth]]
set history_height [um [$history_master getHeight]]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set core_x0 [expr {22 * $site_width}]
set core_y0 [expr {4 * $row_height}]
set stack_x [snap_up [expr {$core_x0 + $corridor}] $core_x0 $site_width]
set column_pitch [snap_up [expr {$history_width + $column_gap}] 0 $site_width]
# The gap between the event buffers is the only way between channel 2-3 and the
# north band west of the logic column, and at 24 um its met4 ran 28% over.
set buffer_gap [expr {2 * $column_gap}]
set buffer_pitch [snap_up [expr {$buffer_width + $buffer_gap}] 0 $site_width]
set stack_east [expr {$stack_x + 2 * $column_pitch + $history_width}]
set macro_height [expr {2 * $history_height + $buffer_height}]
set fixed_height 0.0
set routing_height 0.0
dict for {channel name} $channel_names {
  set fixed_height [expr {$fixed_height + [dict get $channel_keepout $channel] + [dict get $channel_cells $channel]}]
  set routing_height [expr {$routing_height + [dict get $channel_routing $channel]}]
}
set row_raise [expr {3 * 6.9}]   ;# each row's top edge is raised onto the 6.9 um grid
set fixed_height [expr {$fixed_height + $row_raise}]

# OUTLINE
# The core is sized so that the standard cells (flops at their scan twin's
# area) and the taps fill 46% of the core less the macros, their keep-outs and
# the routing strips, at 1.4:1. The routing strips are scaled together until
# the outline and the stack agree. The die is the locked die goal, and the
# strips share the height that is left: where that outline is larger than the
# goal, utilization rises above 46% and each channel's shortfall is reported,
# and where it is smaller, as with the gated netlist of release 1.4, the
# outline, macros and pins of the earlier releases stay and utilization falls
# below 46%.
set target_utilization 0.46
set aspect 1.4
set die_goal ""
set limits [open signoff/cfeb.limits.toml]
set in_goal 0
while {[gets $limits line] >= 0} {
  if {[regexp {^figure\s*=\s*"die_area_um2"} $line]} {
    set in_goal 1
  } elseif {$in_goal && [regexp {^max\s*=\s*([0-9.]+)} $line -> value]} {
    set die_goal $value
    break
  }
}
close $limits
if {$die_goal eq ""} {
  error "no die_area_um2 goal in the locked limits"
}
set tap_master [$db findMaster $tap_cell]
set tap_share [expr {[um [$tap_master getWidth]] / 28.0}]

set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_master [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area [expr {6 * $history_width * $history_height + 2 * $buffer_width * $buffer_height}]
set placeable_needed [expr {$cell_area / ($target_utilization * (1.0 - $tap_share))}]

# Keep-out area for a routing scale: the corridor, the side keep-outs, and the
# keep-outs and routing strips across the stack.
proc keepout_area {scale} {
  global channel_names channel_keepout channel_routing corridor stack_x stack_east core_x0
  global halo row_of history_height buffer_height fixed_height routing_height macro_height column_gap history
  set height [expr {$macro_height + $fixed_height + $scale * $routing_height}]
  set area [expr {$corridor * $height}]
  dict for {inst row} $row_of {
    set side_height [expr {$row < 3 ? $history_height : $buffer_height}]
    set area [expr {$area + ([dict get $halo $inst E] + [dict get $halo $inst W]) * $side_height}]
  }
  dict for {channel name} $channel_names {
    set strips [expr {[dict get $channel_keepout $channel] + $scale * [dict get $channel_routing $channel]}]
    set area [expr {$area + $strips * ($stack_east - $stack_x)}]
  }
  set gap_width [expr {$column_gap - 2 * [dict get $halo [dict get $history 0] E]}]
  set area [expr {$area + $gap_width * 4 * $history_height + ($gap_width + $column_gap) * $buffer_height}]
  return $area
}

proc outline {scale} {
  global macro_height fixed_height routing_height placeable_needed macro_area core_x0 core_y0
  set core_height [expr {$macro_height + $fixed_height + $scale * $routing_height}]
  set core_area [expr {$placeable_needed + $macro_area + [keepout_area $scale]}]
  set core_width [expr {$core_area / $core_height}]
  return [list $core_width $core_height]
}

proc die_aspect {scale} {
  global core_x0 core_y0
  lassign [outline $scale] width height
  return [expr {($width + 2 * $core_x0) / ($height + 2 * $core_y0)}]
}

set low 0.0
set high 4.0
for {set step 0} {$step < 60} {incr step} {
  set scale [expr {($low + $high) / 2}]
  if {[die_aspect $scale] > $aspect} {
    set low $scale
  } else {
    set high $scale
  }
}
lassign [outline $scale] core_width core_height
set die_area [expr {($core_width + 2 * $core_x0) * ($core_height + 2 * $core_y0)}]
note ""
note [format "outline at %.0f%%: core %.2f x %.2f um, die %.0f um2, routing strips at %.2f of their nets" \
  [expr {100 * $target_utilization}] $core_width $core_height $die_area $scale]
set goal_bound 1
set die_height [expr {sqrt($die_goal / $aspect)}]
set core_height [expr {$die_height - 2 * $core_y0}]
set scale [expr {($core_height - $macro_height - $fixed_height) / $routing_height}]
set core_width [expr {$die_height * $aspect - 2 * $core_x0}]
note [format "at the die goal of %.0f um2: die %.2f x %.2f um, routing strips at %.2f of their nets" \
  $die_goal [expr {$core_width + 2 * $core_x0}] $die_height $scale]

# Every channel is laid out from its parts, with its routing strip snapped to
# whole rows. Two rows of strip move from the south band, one to the read
# channel and one to channel 2-3, because at global route the read channel's
# mouth and channel 2-3 below the event buffers' write pins ran a track over in
# ten to thirty gcells while the south band used 62 to 71% of its met3.
# Three more rows move from channel 2-3 to the north band, which lowers the
# event buffers by one 6.9 um step. The formatter's read queue spreads along
# the north band from the buffers' read pins to the pocket east of them, so
# about 145 nets pass the band's east end against 68 pins counted here, and 11
# gcell edges there ran a track over while channel 2-3 used under half of its
# met1 and met3.
set strip_transfer {0 -2 1 1 2 -2 3 3}
set channel_width [dict create]
set channel_strip [dict create]
dict for {channel name} $channel_names {
  set strip [expr {$row_height * (floor($scale * [dict get $channel_routing $channel] / $row_height) + [dict get $strip_transfer $channel])}]
  dict set channel_strip $channel $strip
  dict set channel_width $channel [expr {[dict get $channel_keepout $channel] + [dict get $channel_cells $channel] + $strip}]
}
set core_height [snap_up [expr {$macro_height + [::tcl::mathop::+ {*}[dict values $channel_width]] + $row_raise}] 0 $row_height]
set spare [expr {$core_height - $macro_height - $row_raise - [::tcl::mathop::+ {*}[dict values $channel_width]]}]
set die_height [expr {$core_height + 2 * $core_y0}]
set die_width [snap_up [expr {$goal_bound ? sqrt($die_goal * $aspect) : $die_height * $aspect}] 0 $site_width]
while {$die_width * $die_height > $die_goal} {
  set die_width [expr {$die_width - $site_width}]
}
set core_width [expr {$die_width - 2 * $core_x0}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

note ""
note "channel        nets  keep-outs  cell rows  routing (needed)   width (um)"
dict for {channel name} $channel_names {
  note [format "%-13s %5d  %8.2f  %9.2f  %7.2f (%7.2f)  %8.2f" $name [dict get $channel_nets $channel] \
    [dict get $channel_keepout $channel] [dict get $channel_cells $channel] [dict get $channel_strip $channel] \
    [dict get $channel_routing $channel] [dict get $channel_width $channel]]
}
note [format "west corridor %5d  %43.2f" $west_nets $corridor]
note [format "column gaps   %5d  %43.2f" $gap_nets $column_gap]
note [format "window bus %d bits, %d slice controls, %d read address nets, slices %.0f um2 in %d rows a side" \
  $window_bus $slice_controls $read_address_nets $slice_area $slice_rows]
note ""
note [format "standard cells      %10.0f um2 (%d flops at scan area)" $cell_area $flop_count]
note [format "macros              %10.0f um2" $macro_area]
note [format "core                %8.2f x %8.2f um" $core_width $core_height]
note [format "die                 %8.2f x %8.2f um, %.0f um2 (goal %.0f), %.3f:1" $die_width $die_height [expr {$die_width * $die_height}] $die_goal [expr {$die_width / $die_height}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
if {abs([um [$core xMin]] - $core_x0) > 1e-3 || abs([um [$core yMin]] - $core_y0) > 1e-3 || abs([um [$core yMax]] - $core_y1) > 1e-3} {
  error "core snapped away from ($core_x0 $core_y0 $core_x1 $core_y1)"
}
set core_x1 [um [$core xMax]]

# MACRO PLACEMENT
# Rows stand south to north with the channels between them. Each SRAM's top
# edge is raised to lie 1.2 um above a multiple of 6.9 um, because the router
# reached the top pins of sky130 SRAMs at 0.8 to 1.5 um there and overflowed at
# 2.5 um and more. The spare height goes to the south band.
proc row_base {lower_edge height} {
  set top [expr {6.9 * ceil(($lower_edge + $height - 1.2) / 6.9) + 1.2}]
  return [expr {round(($top - $height) / 0.005) * 0.005}]
}

proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set row1_y [row_base [expr {$core_y0 + [dict get $channel_width 0] + max(0.0, $spare - 6.9)}] $history_height]
set row2_y [row_base [expr {$row1_y + $history_height + [dict get $channel_width 1]}] $history_height]
set row3_y [row_base [expr {$row2_y + $history_height + [dict get $channel_width 2]}] $buffer_height]
set stack_top [expr {$row3_y + $buffer_height}]
if {$stack_top + [dict get $channel_width 3] > $core_y1 + 1e-6} {
  set row3_y [expr {$row3_y - 6.9}]
  set stack_top [expr {$row3_y + $buffer_height}]
}
foreach layer {0 1 2} {
  set x [expr {$stack_x + $layer * $column_pitch}]
  place_at [dict get $history $layer] $x $row1_y R0
  place_at [dict get $history [expr {$layer + 3}]] $x $row2_y MX
}
place_at [dict get $buffers low] $stack_x $row3_y R0
place_at [dict get $buffers high] [expr {$stack_x + $buffer_pitch}] $row3_y R0

note ""
note [format "rows at y = %.2f, %.2f, %.2f um, stack from x = %.2f to %.2f um" $row1_y $row2_y $row3_y $stack_x $stack_east]
note [format "channels %.2f, %.2f, %.2f, %.2f um, logic column %.2f um wide" \
  [expr {$row1_y - $core_y0}] [expr {$row2_y - $row1_y - $history_height}] [expr {$row3_y - $row2_y - $history_height}] \
  [expr {$core_y1 - $stack_top}] [expr {$core_x1 - $stack_east}]]

# KEEP-OUTS
# A hard placement blockage around each macro, as deep on each side as its pin
# access needs. The west column's keep-outs take the whole corridor, which is
# left to routing.
set blocked_area 0.0
set keepouts {}
proc block_area {x0 y0 x1 y1} {
  global block keepouts blocked_area
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  lappend keepouts [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach inst [dict keys $row_of] {
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - [dict get $halo $inst W]}]
  set y0 [expr {[um [$box yMin]] - [dict get $halo $inst S]}]
  set x1 [expr {[um [$box xMax]] + [dict get $halo $inst E]}]
  set y1 [expr {[um [$box yMax]] + [dict get $halo $inst N]}]
  if {abs([um [$box xMin]] - $stack_x) < 1e-3} {
    set x0 $core_x0
  }
  block_area $x0 $y0 $x1 $y1
}

# GAPS
# The gaps between the macros of a row are left to routing.
foreach row {1 2 3} {
  set boxes {}
  dict for {inst inst_row} $row_of {
    if {$inst_row == $row} {
      lappend boxes [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]] $inst]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] - west_x1 y0 y1 west
    lassign [lindex $boxes $index] east_x0 - - - east
    set x0 [expr {$west_x1 + [dict get $halo $west E]}]
    set x1 [expr {$east_x0 - [dict get $halo $east W]}]
    if {$x1 > $x0} {
      block_area $x0 $y0 $x1 $y1
    }
  }
}

# ROUTING STRIPS
# Each channel's routing strip lies in its middle, between the cell strips,
# from the corridor to the east edge of the stack. The south band's strip runs
# along the core edge and the north band's along the top. The global router
# gives met1 and met3 a smaller adjustment there, which the later stages find
# from the block's routing_strips property.
set strip_east [expr {$stack_east + [dict get $halo [dict get $history 2] E]}]
set strips {}
set edges_y [list $core_y0 $row1_y [expr {$row1_y + $history_height}] $row2_y [expr {$row2_y + $history_height}] $row3_y $stack_top $core_y1]
dict for {channel name} $channel_names {
  set strip [dict get $channel_strip $channel]
  if {$strip < $row_height} {
    continue
  }
  set y_low [lindex $edges_y [expr {2 * $channel}]]
  set y_high [lindex $edges_y [expr {2 * $channel + 1}]]
  switch $channel {
    0 { set y0 $core_y0 }
    3 { set y0 [expr {$core_y1 - $strip}] }
    default { set y0 [snap_up [expr {($y_low + $y_high - $strip) / 2.0}] $core_y0 $row_height] }
  }
  set y1 [expr {$y0 + $strip}]
  block_area $core_x0 $y0 $strip_east $y1
  lappend strips [list $core_x0 $y0 $strip_east $y1]
}
odb::dbStringProperty_create $block routing_strips [join [lmap box $strips { join [lmap value $box { format %.3f $value }] " " }] ","]

# CHANNEL MOUTHS
# The placer packs logic into the ends of the channels that open onto the logic
# column, and the routes into the channels then overflow there. Soft blockages
# keep the first 40 um of each cell strip for repair buffers only. The north
# band got one too once it was wide enough for cell rows beside its strip.
set mouth_depth 40.0
set mouths [list \
  [list [expr {$row1_y - $core_y0 - [row_halo 1 S] > $row_height ? $core_y0 : $row1_y}] [expr {$row1_y - [row_halo 1 S]}]] \
  [list [expr {$row1_y + $history_height + [row_halo 1 N]}] [expr {$row2_y - [row_halo 2 S]}]] \
  [list [expr {$row2_y + $history_height + [row_halo 2 N]}] [expr {$row3_y - [row_halo 3 S]}]] \
  [list [expr {$stack_top + [row_halo 3 N]}] $core_y1] \
]
foreach mouth $mouths {
  lassign $mouth y0 y1
  set y0 [expr {max($y0, $core_y0)}]
  if {$y1 - $y0 < $row_height} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [dbu [expr {$stack_east - $mouth_depth}]] [dbu $y0] [dbu $strip_east] [dbu $y1]]
  $blockage setSoft
}

# ROWS AND TAPS
# Rows are cut under the keep-outs and strips, so that no tap stands in one. A
# piece under 14 um is dropped, since it would get no tap.
proc cut_intervals {pieces from to} {
  set result {}
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$to <= $x0 || $from >= $x1} {
      lappend result $piece
      continue
    }
    if {$from > $x0} {
      lappend result [list $x0 $from]
    }
    if {$to < $x1} {
      lappend result [list $to $x1]
    }
  }
  return $result
}

set site_step [dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
      set pieces [cut_intervals $pieces $x0 $x1]
    }
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  set origin_x [lindex [$row getOrigin] 0]
  odb::dbRow_destroy $row
  set count 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set x0 [expr {$origin_x + int(ceil(($x0 - $origin_x) / double($site_step))) * $site_step}]
    set sites [expr {($x1 - $x0) / $site_step}]
    if {$sites * $site_width < 14.0} {
      continue
    }
    odb::dbRow_create $block ${name}_$count $row_site $x0 [$box yMin] $orientation HORIZONTAL $sites $site_step
    incr count
  }
}

tapcell -distance 14 -tapcell_master $tap_cell

# ECO RESERVE
# The window start register of the copy engine sits where the read channel
# opens onto the logic column. An empty area of 59.8 x 27.2 um beside it holds the
# edge-window clamp of the ECO revision, which deletes these blockages first.
# They are hard, because the placer fills a soft blockage, and they leave out
# the taps, which the legalizer will not have under a blockage.
set reserve_x0 [dbu [snap_up [expr {$strip_east + 10.0}] $core_x0 $site_width]]
set reserve_y0 [dbu [snap_up [expr {($row1_y + $history_height + $row2_y) / 2.0 - 13.6}] $core_y0 $row_height]]
# Its width is a whole number of sites. Ending 0.2 um off the site grid, it left
# a sliver that no filler fits, and the wells on either side broke nwell.2a.
set reserve_x1 [expr {$reserve_x0 + [dbu [expr {130 * $site_width}]]}]
set reserve_y1 [expr {$reserve_y0 + [dbu [expr {10 * $row_height}]]}]
set reserve_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    if {[$box xMax] > $reserve_x0 && [$box xMin] < $reserve_x1 && [$box yMax] > $reserve_y0 && [$box yMin] < $reserve_y1} {
      lappend reserve_taps [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }
}
for {set y $reserve_y0} {$y < $reserve_y1} {incr y [dbu $row_height]} {
  set pieces [list [list $reserve_x0 $reserve_x1]]
  foreach tap $reserve_taps {
    lassign $tap x0 tap_y x1
    if {$tap_y == $y} {
      set pieces [cut_intervals $pieces $x0 $x1]
    }
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + [dbu $row_height]}]
    set blocked_area [expr {$blocked_area + [um [expr {$x1 - $x0}]] * $row_height}]
  }
}
note [format "ECO reserve at (%.2f %.2f), %.2f x %.2f um, %d taps kept" [um $reserve_x0] [um $reserve_y0] [um [expr {$reserve_x1 - $reserve_x0}]] [expr {10 * $row_height}] [llength $reserve_taps]]

# PINS
# Every port is given its edge by interface. The ADC bus lies in bit order (so
# layer order) along the south edge under the logic column, the trigger
# primitive beside the pattern finder and the readout stream beside the
# formatter on the east edge, and the controls along the north edge above the
# register file.
set pin_edges {
  adc_*   south
  scan_*  north
  fc_*    north
  clk     north
  rst_n   north
  reg_*   north
  tp_*    east
  ro_*    east
}

proc port_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

set edge_ports [dict create south {} north {} east {}]
foreach {pattern edge} $pin_edges {
  set matched {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend matched [list {*}[port_order $name] $name]
    }
  }
  foreach entry [lsort -index 0 -dictionary [lsort -index 1 -integer $matched]] {
    dict lappend edge_ports $edge [lindex $entry 2]
  }
}
set placed_count 0
dict for {edge names} $edge_ports {
  incr placed_count [llength $names]
}
if {$placed_count != [llength [$block getBTerms]]} {
  error "pins without an edge: [expr {[llength [$block getBTerms]] - $placed_count}]"
}

# adc_frame goes last, beside the top bits.
set adc [dict get $edge_ports south]
set adc [concat [lsearch -all -inline -not $adc adc_frame] adc_frame]
dict set edge_ports south $adc

proc spread_pins {names layer edge from to pitch offset} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set step [expr {max($pitch, floor($step / $pitch) * $pitch)}]
  set start [expr {$offset + ceil(($from + ($to - $from - $step * ($count - 1)) / 2.0 - $offset) / $pitch) * $pitch}]
  set position $start
  foreach name $names {
    switch $edge {
      south { set location [list $position 0.5] }
      north { set location [list $position [expr {$die_height - 0.5}]] }
      east  { set location [list [expr {$die_width - 0.5}] $position] }
    }
    if {$edge eq "east"} {
      set size {1.0 0.3}
    } else {
      set size {0.3 1.0}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set column_x0 [expr {$stack_east + 40.0}]
set column_x1 [expr {$core_x1 - 20.0}]
spread_pins [dict get $edge_ports south] $pin_ver_layer south $column_x0 $column_x1 $met2_pitch 0.23
spread_pins [dict get $edge_ports north] $pin_ver_layer north $column_x0 $column_x1 $met2_pitch 0.23

# The clock pin stands on the north edge over the vertical routing strip at the
# stack's east edge. From there the trunk runs down the strip, past every
# channel's mouth, with the logic column beside it. From the middle of the
# north edge it had to find its way round the event buffers, and the trees came
# out 0.2 ns later on the same placement.
set clock_x [expr {0.23 + round(($strip_east - 0.23) / $met2_pitch) * $met2_pitch}]
place_pin -pin_name clk -layer $pin_ver_layer -location [list $clock_x [expr {$die_height - 0.5}]] \
  -pin_size {0.3 1.0} -force_to_die_boundary

set trigger [lsearch -all -inline [dict get $edge_ports east] tp_*]
set readout [lsearch -all -inline [dict get $edge_ports east] ro_*]
set height [expr {$core_y1 - $core_y0}]
spread_pins $trigger $pin_hor_layer east [expr {$core_y0 + 0.35 * $height}] [expr {$core_y0 + 0.45 * $height}] $met3_pitch 0.34
spread_pins $readout $pin_hor_layer east [expr {$core_y0 + 0.70 * $height}] [expr {$core_y0 + 0.90 * $height}] $met3_pitch 0.34

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
# The constraints are read after the swap, because they name flops that the
# swap replaces.
source flow/scan_swap.tcl
read_sdc $func_sdc

# UTILIZATION
# Standard cells and taps over the core less the macros and their keep-outs.
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set placeable [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked_area}]
note ""
note [format "utilization %.1f%% (%.0f um2 of cells and taps over %.0f um2 placeable)" [expr {100.0 * $std_area / $placeable}] $std_area $placeable]
close $report

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def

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
# the edge that faces after the orientation of its row (MX swaps north and
# south). Supplies and nets that only a tie cell drives carry no routing.
proc lef_edge {master mterm} {
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    W $x \
    E [expr {[$master getWidth] - $x}] \
    S $y \
    N [expr {[$master getHeight] - $y}]]
  set edge W
  set nearest [lindex $distances 1]
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  return $edge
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

proc edge_nets {inst orientation skip} {
  set master [$inst getMaster]
  set result [dict create N {} S {} E {} W {}]
  foreach iterm [$inst getITerms] {
    if {[string match $skip [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [routed_net $iterm]
    if {$net eq ""} {
      continue
    }
    set edge [lef_edge $master [$iterm getMTerm]]
    if {$orientation eq "MX" && $edge in {N S}} {
      set edge [expr {$edge eq "N" ? "S" : "N"}]
    }
    dict lappend result $edge $net
  }
  dict for {edge nets} $result {
    dict set result $edge [lsort -unique $nets]
  }
  return $result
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

# Read data is registered in the slice beside each history macro, so dout1 of
# those macros takes no tracks along the channel.
set pins_by_edge [dict create]
dict for {inst row} $row_of {
  set skip [expr {$row < 3 ? "dout1*" : ""}]
  dict set pins_by_edge $inst [edge_nets $inst [dict get $orientation_of $inst] $skip]
}

# CHANNEL BUDGET
# Nets leave a macro edge along the channel in front of it, so each edge's
# keep-out is two rows (or ten sites) of pin access plus one track for each of
# its nets. In a keep-out the horizontal layers are met1 (less its rails) and
# met3, the vertical ones met2 and met4 (less the straps), each at the share
# that the global router is left with by its layer adjustments.
#
#   horizontal: met1 1/0.34 * (1 - 0.48/2.72) * 0.4 + met3 1/0.68 * 0.8          = 2.15 tracks/um
#   vertical:   met2 1/0.46 * 0.8 + met4 1/0.92 * (1 - 1.6/27.14) * 0.85         = 2.61 tracks/um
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
set usable [dict map {layer adjustment} $layer_adjustments { expr {1.0 - $adjustment} }]
set horizontal_tracks [expr {(1.0 / $met1_pitch) * (1.0 - 0.48 / $row_height) * [dict get $usable met1] + [dict get $usable met3] / $met3_pitch}]
set vertical_tracks [expr {[dict get $usable met2] / $met2_pitch + (1.0 / $met4_pitch) * (1.0 - 1.6 / 27.14) * [dict get $usable met4]}]
set access_depth_y [expr {2 * $row_height}]
set access_depth_x [expr {10 * $site_width}]

set halo [dict create]
note ""
note "macro edge nets and keep-out depth (um)"
dict for {inst edges} $pins_by_edge {
  set line [format "  %-48s" [$inst getName]]
  foreach edge {N S E W} {
    set count [llength [dict get $edges $edge]]
    if {$edge in {N S}} {
      set depth [expr {$access_depth_y + $count / $horizontal_tracks}]
      set depth [snap_up $depth 0 $row_height]
    } else {
      set depth [expr {$access_depth_x + $count / $vertical_tracks}]
      set depth [snap_up $depth 0 $site_width]
    }
    dict set halo $inst $edge $depth
    append line [format "  %s %3d %6.2f" $edge $count $depth]
  }
  note $line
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

proc channel_nets {lower_row upper_row} {
  global pins_by_edge row_of
  set nets {}
  dict for {inst row} $row_of {
    if {$row == $lower_row} {
      lappend nets {*}[dict get $pins_by_edge $inst N]
    }
    if {$row == $upper_row} {
      lappend nets {*}[dict get $pins_by_edge $inst S]
    }
  }
  return [llength [lsort -unique $nets]]
}

# Each channel is its two keep-outs plus a band of rows for the cells that serve
# the pins there. The packer slices (south band, channel 2-3) and the formatter's
# read stage (north band) need about 40 um. The read slices in channel 1-2 hold
# six read registers and their window assembly, about 900 scan flops and as much
# again in muxes, near 56,000 um2 along 1,560 um: 36 um of full rows, 78 um at 46%.
#
# The read channel must also carry the window bus on its horizontal tracks to
# the copy engine at its east end. Every slice drives its own window from its
# window registers, so the bus has one net for each of those flops, counted
# here by query, plus 23 controls (read address, enables, loads, window start
# and the six selects).
set history_name [[dict get $history 0] getName]
set history_prefix [string range $history_name 0 [string first g_layer $history_name]-1]
set window_bits 0
foreach inst [$block getInsts] {
  if {[string first $history_prefix [$inst getName]] == 0 && [string match *window* [$inst getName]] && [scan_master [[$inst getMaster] getName]] ne ""} {
    incr window_bits
  }
}
set read_nets [expr {$window_bits + 23}]
note ""
note [format "window bus under %s: %d flops, %d nets along the read channel" $history_prefix $window_bits $read_nets]
set band [dict create south 40.0 read 78.0 write 40.0 north 40.0]
set least_channel 60.0
set south_channel [expr {max($least_channel, [row_halo 1 S] + [dict get $band south])}]
set read_channel [expr {max($least_channel, [row_halo 1 N] + [row_halo 2 S] + [dict get $band read], $read_nets / $horizontal_tracks)}]
set write_channel [expr {max($least_channel, [row_halo 2 N] + [row_halo 3 S] + [dict get $band write])}]
set north_channel [expr {max($least_channel, [row_halo 3 N] + [dict get $band north])}]

# The west corridor carries addr0, csb0, web0 and the event buffers' clk0 from
# the west sides of one macro column.
set west_nets {}
foreach inst [list [dict get $history 0] [dict get $history 3] [dict get $buffers low]] {
  lappend west_nets {*}[dict get $pins_by_edge $inst W]
}
set west_nets [llength [lsort -unique $west_nets]]
set corridor [expr {max(25.0, $access_depth_x + $west_nets / $vertical_tracks)}]
set corridor [snap_up $corridor 0 $site_width]
set column_gap 60.0

note ""
note "channel         nets  keep-outs (um)      width (um)"
note [format "south band     %5d  %5.2f              %7.2f" [channel_nets 0 1] [row_halo 1 S] $south_channel]
note [format "rows 1-2       %5d  %5.2f + %5.2f      %7.2f" [channel_nets 1 2] [row_halo 1 N] [row_halo 2 S] $read_channel]
note [format "rows 2-3       %5d  %5.2f + %5.2f      %7.2f" [channel_nets 2 3] [row_halo 2 N] [row_halo 3 S] $write_channel]
note [format "north band     %5d  %5.2f              %7.2f" [channel_nets 3 4] [row_halo 3 N] $north_channel]
note [format "west corridor  %5d                     %7.2f" $west_nets $corridor]

# MACRO ROWS
# Rows of macros stand south to north: history layers 0 to 2, history layers 3
# to 5 mirrored, then the event buffers. Each SRAM's top edge is raised to lie
# 1.2 um above a multiple of 6.9 um, because the router reached the top pins of
# sky130 SRAMs at 0.8 to 1.5 um there and overflowed at 2.5 um and more. That
# leaves the macros off the row boundaries, on the manufacturing grid, and the
# rows they overlap are cut. The core starts 22 sites and four rows inside the
# die.
set core_x0 [expr {22 * $site_width}]
set core_y0 [expr {4 * $row_height}]

proc row_base {lower_edge height} {
  set top [expr {6.9 * ceil(($lower_edge + $height - 1.2) / 6.9) + 1.2}]
  return [expr {round(($top - $height) / 0.005) * 0.005}]
}

set stack_x [snap_up [expr {$core_x0 + $corridor}] $core_x0 $site_width]
set column_pitch [snap_up [expr {$history_width + $column_gap}] 0 $site_width]
set buffer_pitch [snap_up [expr {$buffer_width + $column_gap}] 0 $site_width]
set row1_y [row_base [expr {$core_y0 + $south_channel}] $history_height]
set row2_y [row_base [expr {$row1_y + $history_height + $read_channel}] $history_height]
set row3_y [row_base [expr {$row2_y + $history_height + $write_channel}] $buffer_height]
set stack_east [expr {$stack_x + 2 * $column_pitch + $history_width}]
set stack_top [expr {$row3_y + $buffer_height}]

# OUTLINE
# The core is sized so that the standard cells (flops at their scan twin's area)
# and the taps fill 46% of the core less the macros and their keep-outs. Taps
# stand every 28 um in each row.
set target_utilization 0.46
set aspect 1.4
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

set macro_area 0.0
set keepout_area 0.0
dict for {inst row} $row_of {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set macro_area [expr {$macro_area + $width * $height}]
  set west [expr {[dict get $halo $inst W]}]
  if {$inst in [list [dict get $history 0] [dict get $history 3] [dict get $buffers low]]} {
    set west [expr {$stack_x - $core_x0}]
  }
  set grown_width [expr {$width + [dict get $halo $inst E] + $west}]
  set grown_height [expr {$height + [dict get $halo $inst N] + [dict get $halo $inst S]}]
  set keepout_area [expr {$keepout_area + $grown_width * $grown_height - $width * $height}]
}

set placeable_needed [expr {$cell_area / ($target_utilization * (1.0 - $tap_share))}]
set core_needed [expr {$placeable_needed + $macro_area + $keepout_area}]
set core_height [expr {sqrt($core_needed / $aspect)}]
set stack_height [expr {$stack_top + $north_channel - $core_y0}]
set macro_bound 0
if {$core_height < $stack_height} {
  set core_height $stack_height
  set macro_bound 1
}
set core_height [snap_up $core_height 0 $row_height]
set die_height [expr {$core_height + 2 * $core_y0}]
set die_width [snap_up [expr {$die_height * $aspect}] 0 $site_width]
set core_width [expr {$die_width - 2 * $core_x0}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

note ""
note [format "standard cells      %10.0f um2 (%d flops at scan area)" $cell_area $flop_count]
note [format "macros              %10.0f um2" $macro_area]
note [format "keep-outs           %10.0f um2" $keepout_area]
note [format "macro stack         %8.2f x %8.2f um" [expr {$stack_east - $core_x0}] $stack_height]
note [format "core                %8.2f x %8.2f um" $core_width $core_height]
note [format "die                 %8.2f x %8.2f um" $die_width $die_height]
if {$macro_bound} {
  note "the macro stack sets the outline, so the start is below [expr {round($target_utilization * 100)}]%"
}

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
proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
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
note [format "north band %.2f um, logic column %.2f um wide" [expr {$core_y1 - $stack_top}] [expr {$core_x1 - $stack_east}]]

# KEEP-OUTS
# A hard placement blockage around each macro, as deep on each side as its pin
# map asks. The west column's keep-outs take the whole corridor, which is left
# to routing.
set blocked_area 0.0
set keepouts {}
foreach inst [dict keys $row_of] {
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - [dict get $halo $inst W]}]
  set y0 [expr {[um [$box yMin]] - [dict get $halo $inst S]}]
  set x1 [expr {[um [$box xMax]] + [dict get $halo $inst E]}]
  set y1 [expr {[um [$box yMax]] + [dict get $halo $inst N]}]
  if {abs([um [$box xMin]] - $stack_x) < 1e-3} {
    set x0 $core_x0
  }
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  lappend keepouts [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
}

# CHANNEL MOUTHS
# The placer packs logic into the ends of the channels that open onto the logic
# column, and the routes into the channels then overflow there. Soft blockages
# keep the first 40 um of each opening for repair buffers only.
set mouth_depth 40.0
set mouths [list \
  [list [expr {$row1_y - $south_channel + [row_halo 1 S]}] [expr {$row1_y - [row_halo 1 S]}]] \
  [list [expr {$row1_y + $history_height + [row_halo 1 N]}] [expr {$row2_y - [row_halo 2 S]}]] \
  [list [expr {$row2_y + $history_height + [row_halo 2 N]}] [expr {$row3_y - [row_halo 3 S]}]] \
]
foreach mouth $mouths {
  lassign $mouth y0 y1
  set y0 [expr {max($y0, $core_y0)}]
  if {$y1 - $y0 < $row_height} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [dbu [expr {$stack_east - $mouth_depth}]] [dbu $y0] [dbu [expr {$stack_east + [dict get $halo [dict get $history 2] E]}]] [dbu $y1]]
  $blockage setSoft
}

# ROWS AND TAPS
# Rows are cut under the keep-outs, which hold the macros, so that no tap stands
# in a keep-out. A piece under 14 um is dropped, since it would get no tap.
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
# opens onto the logic column. An empty area of 60 x 27 um beside it holds the
# edge-window clamp of the ECO revision, which deletes these blockages first.
# They are hard, because the placer fills a soft blockage, and they leave out
# the taps, which the legalizer will not have under a blockage.
set reserve_x0 [dbu [expr {$stack_east + [dict get $halo [dict get $history 2] E] + 10.0}]]
set reserve_y0 [dbu [snap_up [expr {($row1_y + $history_height + $row2_y) / 2.0 - 13.6}] $core_y0 $row_height]]
set reserve_x1 [expr {$reserve_x0 + [dbu 60.0]}]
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
note [format "ECO reserve at (%.2f %.2f), 60.0 x %.2f um, %d taps kept" [um $reserve_x0] [um $reserve_y0] [expr {10 * $row_height}] [llength $reserve_taps]]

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

# The clock pin stands at the middle of the north edge, not over the logic
# column. The latest clock sinks are the history macros' clock pins at the west
# end of the stack, and the tree has to be balanced to them, so the pin goes
# where the longest way to a sink is shortest.
set clock_x [expr {0.23 + round(($die_width / 2.0 - 0.23) / $met2_pitch) * $met2_pitch}]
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

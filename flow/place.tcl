source flow/settings.tcl

# DESIGN
read_db $build_dir/1_floorplan.odb
read_libraries
read_sdc $func_sdc
set_rc
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir/place

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_clock_layer
set_routing_adjustments

# GLOBAL PLACEMENT
# The target density is five points above the utilization (cells and taps over
# the core less the keep-outs), which spreads the logic almost evenly and leaves
# room for repair and the clock tree. It is never below 0.4, because a sparser
# spread pushed cells into the channels and overflowed them. Routability mode is
# left off, because it packs the rest of the cells to make room for the swollen
# ones.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set placeable [expr {double([$core dx]) * [$core dy]}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set placeable [expr {$placeable - double([$box dx]) * [$box dy]}]
  }
}
set utilization [expr {$cell_area / $placeable}]
set density [format %.2f [expr {max(0.4, $utilization + 0.05)}]]
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
  set density $::env(PLACE_DENSITY)
}
puts [format "utilization %.1f%%, target density %s" [expr {100 * $utilization}] $density]

# CHANNELS
set rows [dict create]
set stack_x0 1e12
set stack_x1 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set stack_x0 [expr {min($stack_x0, [$box xMin])}]
  set stack_x1 [expr {max($stack_x1, [$box xMax])}]
  dict lappend rows [$box yMin] [list [$box yMin] [$box yMax]]
}
set extents [lmap y [lsort -integer [dict keys $rows]] { lindex [dict get $rows $y] 0 }]
set core [$block getCoreArea]
set channels [dict create \
  "south band" [list [$core xMin] [$core yMin] $stack_x1 [lindex $extents 0 0]] \
  "rows 1-2" [list [$core xMin] [lindex $extents 0 1] $stack_x1 [lindex $extents 1 0]] \
  "rows 2-3" [list [$core xMin] [lindex $extents 1 1] $stack_x1 [lindex $extents 2 0]] \
  "north band" [list [$core xMin] [lindex $extents 2 1] $stack_x1 [$core yMax]] \
  "west corridor" [list [$core xMin] [lindex $extents 0 0] $stack_x0 [lindex $extents 2 1]] \
  "logic column" [list $stack_x1 [$core yMin] [$core xMax] [$core yMax]] \
]

# WINDOW CONTROL
# The copy engine's window start register is kept within 20 um of the ECO
# reserve, which the floorplan left as one-row hard blockages, so that the
# clamp of the ECO revision lands beside the register that it drives.
set reserve {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box dy] <= [expr {3 * $dbu}] && [$box dx] <= [expr {100 * $dbu}]} {
    if {$reserve eq ""} {
      set reserve [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $reserve x0 y0 x1 y1
    set reserve [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set window_flops {}
foreach inst [$block getInsts] {
  if {[string match *u_copy*window_start* [$inst getName]]} {
    lappend window_flops $inst
  }
}
if {$reserve eq "" || [llength $window_flops] == 0} {
  error "no ECO reserve or no window start register found"
}
lassign $reserve x0 y0 x1 y1
set margin [expr {20 * $dbu}]
set region [odb::dbRegion_create $block window_control]
odb::dbBox_create $region [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region window_control]
foreach inst $window_flops {
  $group addInst $inst
}
puts "window control: [llength $window_flops] flops beside the ECO reserve"

# ADC PIN REGISTERS
# The registers that take the ADC bus stand in a band along the south edge of
# the logic column, over their pins. Placed freely, some went 500 um north, and
# the delay cells that hold repair puts on the inputs then drove that wire at
# 0.9 ns against the 0.75 ns limit.
set stack_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_east [expr {max($stack_east, [[$inst getBBox] xMax])}]
  }
}
set pin_band [expr {40 * $dbu}]
set region [odb::dbRegion_create $block adc_registers]
odb::dbBox_create $region [expr {$stack_east + 20 * $dbu}] [$core yMin] [$core xMax] [expr {[$core yMin] + $pin_band}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region adc_registers]
set adc_flops 0
foreach inst [$block getInsts] {
  if {[string match {*u_packer.adc_word*} [$inst getName]]} {
    $group addInst $inst
    incr adc_flops
  }
}
if {$adc_flops != 144} {
  error "expected 144 ADC pin registers, found $adc_flops"
}

set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $density

# SCAN CHAINS
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $density

# SPARE CELLS
# Groups are placed after global placement, side by side in the row at their
# target point, and legalized with the rest. Gate inputs sit on the group's tie
# net, which is dont_touch so that repair never buffers it. A spare flop joins
# the scan chain beside the nearest core flop and takes the root clock net, so
# that the tree builder gives it the nearest leaf.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_targets {}
lassign [dict get $channels "logic column"] column_x0 column_y0 column_x1 column_y1
dict with spare_grid {
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set shift [expr {$stagger ? ($row % 2 ? 0.25 : -0.25) : 0.0}]
      set x [expr {$column_x0 + ($column + 0.5 + $shift) * ($column_x1 - $column_x0) / $columns}]
      set y [expr {$column_y0 + ($row + 0.5) * ($column_y1 - $column_y0) / $rows}]
      lappend spare_targets [format col_%02d_%d $row $column] light [expr {$index % $flop_every == 0}] $x $y
      incr index
    }
  }
}

set pocket_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [lindex $extents end 0]} {
    set pocket_x1 [expr {max($pocket_x1, [[$inst getBBox] xMax])}]
  }
}
if {[dict exists $spare_grid pocket] && [dict get $spare_grid pocket] && $pocket_x1 < $stack_x1} {
  lassign [lindex $extents end] pocket_y0 pocket_y1
  set rows [dict get $spare_grid rows]
  set crossing {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$column_y0 + ($row + 0.5) * ($column_y1 - $column_y0) / $rows}]
    if {$y > $pocket_y0 && $y < $pocket_y1} {
      lappend crossing $row
    }
  }
  foreach row $crossing {
    set step [expr {($pocket_y1 - $pocket_y0) / [llength $crossing]}]
    set y [expr {$pocket_y0 + ([lsearch $crossing $row] + 0.5) * $step}]
    lappend spare_targets [format col_%02d_p $row] light 0 [expr {($pocket_x1 + $stack_x1) / 2}] $y
  }
}

foreach name $spare_channels {
  lassign [dict get $channels $name] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers in channel $name for its spare group"
  }
  lappend spare_targets "chan_[string map {" " _ "-" _} $name]" light 0 [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

lassign $reserve x0 y0 x1 y1
set offset [expr {$margin + 15 * $dbu}]
set window_points [list [expr {$x0 - $offset}] [expr {($y0 + $y1) / 2}] [expr {$x1 + $offset}] [expr {($y0 + $y1) / 2}]]
for {set index 0} {$index < [dict get $spare_full window]} {incr index} {
  lappend spare_targets window_$index full 0 [lindex $window_points [expr {2 * $index}]] [lindex $window_points [expr {2 * $index + 1}]]
}

set strip_x 0.0
set strip_y 0.0
set strip_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^u_trigger\.u_pretrigger\.pt_strip\\?\[} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set strip_x [expr {$strip_x + $x}]
    set strip_y [expr {$strip_y + $y}]
    incr strip_flops
  }
}
if {$strip_flops != 3} {
  error "expected 3 strip registers, found $strip_flops"
}
for {set index 0} {$index < [dict get $spare_full strip]} {incr index} {
  set y [expr {$strip_y / 3 + (2 * $index - 1) * 8 * $dbu}]
  lappend spare_targets strip_$index full 0 [expr {$strip_x / 3}] $y
}

proc row_at {x y} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

set scan_enable [[$block findBTerm scan_en] getNet]
set root_clock [[$block findBTerm clk] getNet]
set core_flops [dict get $flops clk]
set scan_out_gates {}
# Timing-driven placement may have buffered a scan output, so each gate is
# found behind the repeaters.
foreach index {0 1 2 3 4 5 6 7} {
  set gate [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  while {[is_repeater $gate]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  lappend scan_out_gates $gate
}
set spare_cells {}
set spare_area 0.0
set spare_report [open $report_dir/place/spares.rpt w]
foreach {group mix with_flop x y} $spare_targets {
  set masters [lmap kind [dict get $spare_mixes $mix] { string cat sky130_fd_sc_hd__ $kind }]
  set names [lmap index [lsearch -all $masters *] { string cat spare_${group}_g $index }]
  set masters [linsert $masters 0 $tie_cell]
  set names [linsert $names 0 spare_${group}_tie]
  if {$with_flop} {
    lappend masters $spare_flop
    lappend names spare_${group}_flop
  }
  set width 0
  foreach master $masters {
    incr width [[$db findMaster $master] getWidth]
  }
  set row [row_at $x $y]
  set row_box [$row getBBox]
  set cursor [expr {max([$row_box xMin], min([$row_box xMax] - $width, round($x) - $width / 2))}]
  set cursor [expr {[$row_box xMin] + ($cursor - [$row_box xMin]) / $site_width * $site_width}]

  set tie_net [odb::dbNet_create $block spare_${group}_lo]
  foreach master $masters name $names {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    lappend spare_cells $inst
    if {$master eq $tie_cell} {
      [$inst findITerm LO] connect $tie_net
      $inst setDoNotTouch 1
    } elseif {$master eq $spare_flop} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm CLK] connect $root_clock
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  puts $spare_report [format "%-16s %-5s %2d cells  target (%.1f %.1f)" $group $mix [llength $masters] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# The spare flop follows its nearest core flop of a chain that is shortest
# at that point, so that the core chains stay within one flop of each other.
set chain_of [dict create]
set chain_lengths {}
for {set index 0} {$index < $core_chains} {incr index} {
  foreach flop [lindex $chains $index] { dict set chain_of $flop $index }
  lappend chain_lengths [llength [lindex $chains $index]]
}
foreach inst $spare_cells {
  if {[$inst getMaster] ne [$db findMaster $spare_flop]} {
    continue
  }
  lassign [$inst getLocation] x y
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set nearest ""
  foreach flop $core_flops {
    if {![dict exists $chain_of $flop] || [lindex $chain_lengths [dict get $chain_of $flop]] > $shortest} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  # Timing-driven placement may have put repeaters on the link, so the search
  # follows them to the next scan input.
  set next ""
  set pending [list [[$nearest findITerm Q] getNet]]
  while {$next eq "" && [llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $nearest || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "A" && $load in $scan_out_gates)} {
        set next $iterm
        set link $net
        break
      }
      if {[is_repeater $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {$next eq ""} {
    error "no chain link after [$nearest getName] for [$inst getName]"
  }
  [$inst findITerm SCD] connect $link
  $next disconnect
  set spare_q [odb::dbNet_create $block "[$inst getName]_scan_q"]
  [$inst findITerm Q] connect $spare_q
  $next connect $spare_q
  set chain [dict get $chain_of $nearest]
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  puts $spare_report "[$inst getName] follows [$nearest getName] in chain $chain"
}
close $spare_report
global_connect
odb::dbStringProperty_create $block start_cell_area [format %.1f [expr {$cell_area / $dbu / $dbu}]]
odb::dbStringProperty_create $block spare_area [format %.1f $spare_area]
puts [format "spares: %d groups, %d cells, %.0f um2" [expr {[llength $spare_targets] / 5}] [llength $spare_cells] $spare_area]

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports skips ports that
# the functional constraints hold constant, so scan_mode and the scan outputs
# get theirs by name.
buffer_ports -inputs -outputs
insert_buffer -net scan_mode -buffer_cell sky130_fd_sc_hd__buf_4 \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_port
foreach chain {0 1 2 3 4 5 6 7} {
  insert_buffer -net "scan_out\[$chain\]" -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name scan_out_port_buffer_$chain -net_name scan_out_gate_$chain
}

# REPAIR
# scan_en reaches every flop, and the fanout limit makes repair give it a tree.
estimate_parasitics -placement
set_max_fanout 20 [current_design]
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are not connected"
}
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_en drives $scan_enable_loads pins"
if {$scan_enable_loads > 20} {
  error "scan_en is not buffered ($scan_enable_loads loads)"
}

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

# TIMING
# Setup is bound by the slow corner in both modes.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place/func_setup.rpt
set func_wns [sta::worst_slack -max]
set func_tns [sta::total_negative_slack -max]

set_mode shift
read_sdc $shift_sdc
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place/shift_setup.rpt
set shift_wns [sta::worst_slack -max]
set shift_tns [sta::total_negative_slack -max]

set summary [open $report_dir/place/timing.rpt w]
foreach {mode wns tns} [list func $func_wns $func_tns shift $shift_wns $shift_tns] {
  set line [format "%-6s WNS %8.3f ns  TNS %10.3f ns" $mode $wns $tns]
  puts $line
  puts $summary $line
}
close $summary

# TRIAL GLOBAL ROUTE
# Report only, after the database is written: overflow in each macro channel.
global_route -allow_congestion -congestion_report_file $report_dir/place/congestion.rpt

set overflow [dict map {name box} $channels { expr 0 }]
set channel [open $report_dir/place/congestion.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> tracks]} {
    set excess $tracks
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    dict for {name box} $channels {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        dict incr overflow $name $excess
        break
      }
    }
  }
}
close $channel
set summary [open $report_dir/place/channel_overflow.rpt w]
dict for {name tracks} $overflow {
  set line [format "%-14s overflow %5d tracks" $name $tracks]
  puts $line
  puts $summary $line
}
close $summary

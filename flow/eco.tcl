source flow/settings.tcl

set eco_dir build/cfeb_eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
set eco_reports $eco_dir/reports
file mkdir $eco_reports

read_db $build_dir/6_final.odb
read_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_rc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Global routing follows every netlist change from here on.
global_route -start_incremental

# START POINT
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master getType]]
}

# CLAMP CELLS
set created {}
proc clamp_cell {master_name name near} {
  global block db created
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend created $inst
  return $inst
}

proc connect_power {inst} {
  global block
  foreach {pin net} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
}

source flow/eco_clamp.tcl

foreach inst $created {
  connect_power $inst
}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

# DEAD GATES
set removed_gates 0
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $cone {
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[is_signal $iterm] && [$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net eq "NULL"} {
      continue
    }
    set loads [llength [$output_net getBTerms]]
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach net [input_nets $inst] {
      dict set touched [$net getName] 1
    }
    puts $cone_report "removed $name [[$inst getMaster] getName]"
    dict unset cone $name
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      dict unset touched [$output_net getName]
      odb::dbNet_destroy $output_net
    }
    incr removed_gates
    set changed 1
  }
}
puts "clamp: $removed_gates gates left without loads removed"
close $cone_report

# PLACEMENT
# The reserve beside the window control was held by one-row blockages, which
# the final stage lifted to fill its rows and kept in the block's eco_reserve
# property; any that are left are removed. Each new cell goes to the point of
# the reserve nearest to the cells it connects to, and the fill around that
# point is taken out. Every other cell is locked while the legalizer runs.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set reserve {}
set reserve_property [odb::dbStringProperty_find $block eco_reserve]
if {$reserve_property ne "NULL"} {
  set reserve [$reserve_property getValue]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [$box dy] == $row_height} {
    if {![llength $reserve]} {
      set reserve [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $reserve x0 y0 x1 y1
      set reserve [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $reserve]} {
  lassign $reserve reserve_x0 reserve_y0 reserve_x1 reserve_y1
  puts [format "reserve: (%.2f %.2f) to (%.2f %.2f)" \
    [expr {double($reserve_x0) / $dbu}] [expr {double($reserve_y0) / $dbu}] [expr {double($reserve_x1) / $dbu}] [expr {double($reserve_y1) / $dbu}]]
} else {
  puts "reserve: none found, new cells go beside the cells they connect to"
}

set clear_x [expr {10 * $dbu}]
set clear_boxes {}
foreach inst $created {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      lassign [[$other getInst] getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  set x [expr {$x / max(1, $count)}]
  set y [expr {$y / max(1, $count)}]
  if {[llength $reserve]} {
    set x [expr {min(max($x, $reserve_x0), $reserve_x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $reserve_y0), $reserve_y1 - $row_height)}]
  }
  $inst setLocation $x $y
  lappend clear_boxes [list [expr {$x - $clear_x}] [expr {$y - $row_height}] [expr {$x + $clear_x}] [expr {$y + 2 * $row_height}]]
}

set fill_taken 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach clear $clear_boxes {
    lassign $clear x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fill_taken
      break
    }
  }
}
puts "placement: $fill_taken fill cells taken out"

# DRIVE STRENGTH
# A clamp cell may drive a long wire out of the reserve into the cone. Each one
# is sized up until the placement estimate of its output slew is under 0.5 ns,
# because that estimate read a fifth below extraction against the 0.75 ns limit.
estimate_parasitics -placement
set slew_target 0.5
foreach inst $created {
  set name [$inst getName]
  regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach larger {2 4 8} {
    if {[get_property $output slew_max] <= $slew_target} {
      break
    }
    if {$larger <= $size || [$db findMaster $family$larger] eq "NULL"} {
      continue
    }
    replace_cell $name $family$larger
    estimate_parasitics -placement
  }
  puts [format "drive: %s %s, output slew %.3f ns" $name [[$inst getMaster] getName] [get_property $output slew_max]]
}

# A clamp cell at its largest size that still misses the target hands its
# loads to a buffer beside it. On the gated base the majority cell at maj3_4
# read 0.597 ns here and 0.751 ns after extraction against the 0.75 ns limit.
set output_buffers {}
foreach inst $created {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[get_property $output slew_max] <= $slew_target} {
    continue
  }
  set net [[sta::sta_to_db_pin $output] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_8] eco_clamp_buffer_[llength $output_buffers]]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  connect_power $buffer
  set copy [odb::dbNet_create $block [$net getName]_buffered]
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      $load connect $copy
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $copy
  dict set touched [$copy getName] 1
  lappend output_buffers $buffer
  lappend created $buffer
  estimate_parasitics -placement
  puts [format "output buffer: %s takes the loads of %s, output slew %.3f ns" [$buffer getName] [$inst getName] \
    [get_property [get_pins [$buffer getName]/X] slew_max]]
}

# SOURCE BUFFERS
# The clamp's inputs hang a branch from each strip copy to the reserve. Where
# that branch is longer than 100 um or takes the slew at a clamp input over
# the target, a buffer beside the copy's driver takes over the clamp's pins,
# so that the driver sees one short load and the buffer drives the branch. The first sign-off of the ECO
# found 1.9 ns at the majority cell's input without it.
set source_buffers {}
set near_load [expr {40 * $dbu}]
set long_branch [expr {100 * $dbu}]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm] || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {[string match eco_* [$net getName]] || $driver eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![info exists source_copy([$net getName])]} {
      # The branch is the distance from the clamp cell to the nearest other
      # pin of the net. On a long branch the placement estimate is no guide:
      # a copy's input 175 um beyond its net's nearest pin read 0.481 ns here
      # and 0.782 ns on the sign-off's parasitics, over the 0.75 ns limit, as
      # its net went from 0.09 to 0.16 pF of wire.
      lassign [$inst getLocation] inst_x inst_y
      set branch 1e12
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] other_x other_y
        set branch [expr {min($branch, abs($other_x - $inst_x) + abs($other_y - $inst_y))}]
      }
      if {$branch <= $long_branch && [get_property $pin slew_max] <= $slew_target} {
        continue
      }
      set index [llength $source_buffers]
      set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_8] eco_strip_buffer_$index]
      $buffer setLocation {*}[[$driver getInst] getLocation]
      $buffer setPlacementStatus PLACED
      connect_power $buffer
      set copy [odb::dbNet_create $block eco_strip_copy_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $copy
      set source_copy([$net getName]) $copy
      dict set touched [$net getName] 1
      dict set touched [$copy getName] 1
      lappend source_buffers $buffer

      # The driver keeps only its near loads, and the buffer takes the far
      # ones too. At the die goal a strip flop that already drove a load
      # 156 um away reached 0.97 ns of slew with the buffer added beside it.
      lassign [[$driver getInst] getLocation] driver_x driver_y
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getInst] eq $buffer} {
          continue
        }
        lassign [[$load getInst] getLocation] load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $near_load} {
          $load connect $copy
          puts "source buffer [$buffer getName] takes over [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    $iterm connect $source_copy([$net getName])
  }
}
# A source buffer beside its driver needs a gap of its own width in the rows
# around it. In the logic column at the smaller outline the fill within 10 um
# left no such gap, so the fill goes from a wider window there.
set clear_source_x [expr {30 * $dbu}]
foreach buffer $source_buffers {
  lassign [$buffer getLocation] x y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $clear_source_x && [$box xMin] < $x + $clear_source_x && [$box yMax] > $y - 3 * $row_height && [$box yMin] < $y + 4 * $row_height} {
      odb::dbInst_destroy $inst
      incr fill_taken
    }
  }
}
estimate_parasitics -placement
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && ![$iterm isOutputSignal]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      puts [format "input: %s/%s slew %.3f ns" [$inst getName] [[$iterm getMTerm] getName] [get_property $pin slew_max]]
    }
  }
}
puts "source buffers: [llength $source_buffers]"

# The window start flops are kept beside the reserve by a placement group. The
# legalizer puts no other cell into a group's region, so the new cells join it.
set group [[lindex $start_flops 0] getGroup]
if {$group ne "NULL"} {
  foreach inst $created {
    $group addInst $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0 && [lsearch -exact $source_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The padding steers the legalizer only. The router of the base may set an
# antenna diode beside a tie cell (a diode has no poly, so npc.2 stays clean),
# and the check would read that as a fault of the base.
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires. The rest keep theirs, and
# the router joins the new pieces to them.
set wires_destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires_destroyed
  }
}
puts "routing: wires of $wires_destroyed nets removed"
global_route -end_incremental

set eco_route_reports $eco_reports/route
file mkdir $eco_route_reports
detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -output_drc $eco_route_reports/drc.rpt \
  -verbose 1

# Rerouted nets can break the antenna rule again, so repair and route until clean.
for {set round 1} {$round <= 3} {incr round} {
  set antenna_count [check_antennas -report_file $eco_route_reports/antenna_$round.rpt]
  puts "antenna round $round: $antenna_count violations"
  if {$antenna_count == 0} {
    break
  }
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $eco_route_reports/drc.rpt \
    -verbose 1
}

# FILL
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

# CELL COUNT
# Fill is counted apart, since it only follows the cells.
set added {}
set resized {}
set moved {}
set present [dict create]
set fill_added 0
set fill_removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  set is_fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {![dict exists $start_cells $name]} {
    if {$is_fill} {
      incr fill_added
    } else {
      lappend added "$name $master"
    }
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location start_orient
  if {$master ne $start_master} {
    lappend resized "$name $start_master $master"
  }
  if {[$inst getLocation] ne $start_location || [$inst getOrient] ne $start_orient} {
    lappend moved "$name $master"
  }
}
set removed {}
dict for {name record} $start_cells {
  lassign $record start_master start_location start_orient start_type
  if {[dict exists $present $name]} {
    continue
  }
  if {$start_type eq "CORE_SPACER"} {
    incr fill_removed
  } else {
    lappend removed "$name $start_master"
  }
}
set cell_limit 200
set channel [open $eco_reports/cells.rpt w]
foreach {title entries} [list added $added removed $removed resized $resized moved $moved] {
  puts $channel "$title [llength $entries]"
  foreach entry $entries {
    puts $channel "  $entry"
  }
}
puts $channel "fill added $fill_added, fill removed $fill_removed"
set summary [format "ECO cells: %d added, %d removed, %d resized, %d moved; added and moved %d of %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [expr {[llength $added] + [llength $moved]}] $cell_limit]
puts $channel $summary
close $channel
puts $summary
if {[llength $added] + [llength $moved] > $cell_limit} {
  error "the ECO adds or moves more than $cell_limit cells"
}

# OUTPUTS
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# TIMING
estimate_parasitics -global_routing
set clamp_nets [get_nets -quiet eco_clamped_strip_*]
if {[llength $clamp_nets]} {
  report_checks -path_delay min_max -through $clamp_nets -format full_clock_expanded > $eco_reports/clamp_paths.rpt
}
report_worst_slack -max > $eco_reports/slack.rpt
report_worst_slack -min >> $eco_reports/slack.rpt
report_tns >> $eco_reports/slack.rpt
report_tns -min >> $eco_reports/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_reports/electrical.rpt

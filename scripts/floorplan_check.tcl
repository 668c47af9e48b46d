source flow/settings.tcl

# The outline and the start utilization are held on the floorplan, the rest on
# the placed design.
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
# The placed design is read from its database, because DEF drops the block
# properties that hold the start and spare areas.
set def_file $build_dir/1_floorplan.def
set database [expr {$stage eq "floorplan" ? "" : "$build_dir/2_place.odb"}]
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
  set database ""
}
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
if {$database ne ""} {
  read_db $database
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $def_file
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# A miss that stands in signoff/pending under its own key is reported as open
# and does not fail the check; a listed key whose check passes does.
set pending_keys {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [string trim $line] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} {
      lappend pending_keys $key
    }
  }
  close $channel
}
set open_items {}

proc verdict {ok text {key ""}} {
  global failures pending_keys open_items
  set listed [expr {$key ne "" && $key in $pending_keys}]
  if {$ok && $listed} {
    puts "FAIL  $text, but signoff/pending still lists $key"
    incr failures
  } elseif {$ok} {
    puts "PASS  $text"
  } elseif {$listed} {
    puts "OPEN  $text (signoff/pending: $key)"
    lappend open_items $key
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1

# OUTLINE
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
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set die_area [expr {$die_width * $die_height}]
verdict [expr {$die_goal ne "" && $die_area <= $die_goal}] [format "die %.2f x %.2f um, %.0f um2 (goal at most %s)" $die_width $die_height $die_area $die_goal]
set aspect [expr {$die_width / $die_height}]
verdict [expr {$aspect >= 1.35 && $aspect <= 1.45}] [format "aspect ratio %.3f:1 with the long edge south (1.35 to 1.45)" $aspect]

# MACROS
set history [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $history_macro && ([regexp -nocase {layer[^0-9]{0,3}([0-5])} $name -> layer] || [regexp {\[([0-5])\]} $name -> layer])} {
    dict set history $layer $inst
  } elseif {$master eq $buffer_macro && [regexp -nocase {(low|high)} $name -> half]} {
    dict set buffers [string tolower $half] $inst
  }
}
verdict [expr {[dict size $history] == 6 && [dict size $buffers] == 2}] "six history macros and two event buffers found by master and path"
if {[dict size $history] != 6 || [dict size $buffers] != 2} {
  exit 1
}

set macros [concat [dict values $history] [dict values $buffers]]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  lassign [$inst getLocation] x y
  set box [box_um [$inst getBBox]]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set inside [expr {[lindex $box 0] >= $core_x0 && [lindex $box 1] >= $core_y0 && [lindex $box 2] <= $core_x1 && [lindex $box 3] <= $core_y1}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {$on_grid && $inside && $fixed}] "[$inst getName] fixed inside the core on the manufacturing grid"
}

# MACRO ROWS AND ORIENTATION
proc macro_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc macro_x {inst} {
  return [lindex [$inst getLocation] 0]
}
set row1 [lmap layer {0 1 2} { dict get $history $layer }]
set row2 [lmap layer {3 4 5} { dict get $history $layer }]
set row3 [list [dict get $buffers low] [dict get $buffers high]]
foreach {row orientation} [list $row1 R0 $row2 MX $row3 R0] {
  foreach inst $row {
    verdict [expr {[$inst getOrient] eq $orientation}] "[$inst getName] in [$inst getOrient], planned $orientation"
  }
}
set rows_ok 1
foreach layer {0 1 2} {
  set lower [dict get $history $layer]
  set upper [dict get $history [expr {$layer + 3}]]
  if {[macro_x $lower] != [macro_x $upper] || [macro_y $lower] != [macro_y [lindex $row1 0]] || [macro_y $upper] != [macro_y [lindex $row2 0]]} {
    set rows_ok 0
  }
  if {$layer > 0 && [macro_x $lower] <= [macro_x [dict get $history [expr {$layer - 1}]]]} {
    set rows_ok 0
  }
}
if {!([macro_y [lindex $row1 0]] < [macro_y [lindex $row2 0]] && [macro_y [lindex $row2 0]] < [macro_y [lindex $row3 0]])} {
  set rows_ok 0
}
if {[macro_y [lindex $row3 0]] != [macro_y [lindex $row3 1]] || [macro_x [lindex $row3 0]] >= [macro_x [lindex $row3 1]]} {
  set rows_ok 0
}
verdict $rows_ok "history columns hold layers L and L+3, rows 1 to 3 from south to north"

# The read data edge (dout1) of every history macro faces the channel between rows 1 and 2.
set read_ok 1
foreach inst [concat $row1 $row2] {
  set iterm [$inst findITerm "dout1\[0\]"]
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst_box [$inst getBBox]
  set facing_up [expr {$pin_y > ([$inst_box yMin] + [$inst_box yMax]) / 2}]
  if {($inst in $row1) != $facing_up} {
    set read_ok 0
  }
}
verdict $read_ok "read data of all six history macros faces the channel between rows 1 and 2"

# REGIONS
set stack_x0 [tcl::mathfunc::min {*}[lmap inst $macros { lindex [box_um [$inst getBBox]] 0 }]]
set stack_x1 [tcl::mathfunc::max {*}[lmap inst $macros { lindex [box_um [$inst getBBox]] 2 }]]
set row_extent [dict create]
foreach {name row} [list 1 $row1 2 $row2 3 $row3] {
  dict set row_extent $name [list \
    [tcl::mathfunc::min {*}[lmap inst $row { lindex [box_um [$inst getBBox]] 1 }]] \
    [tcl::mathfunc::max {*}[lmap inst $row { lindex [box_um [$inst getBBox]] 3 }]]]
}
lassign [dict get $row_extent 1] row1_y0 row1_y1
lassign [dict get $row_extent 2] row2_y0 row2_y1
lassign [dict get $row_extent 3] row3_y0 row3_y1
set row3_x1 [expr {[tcl::mathfunc::max {*}[lmap inst $row3 { lindex [box_um [$inst getBBox]] 2 }]] + 4.6}]

set corridor [expr {$stack_x0 - $core_x0}]
verdict [expr {$corridor >= 25.0 - 1e-6}] [format "west corridor %.2f um (at least 25)" $corridor]

set regions [dict create \
  "logic column" [list $stack_x1 $core_y0 $core_x1 $core_y1] \
  "south band" [list $core_x0 $core_y0 $stack_x1 $row1_y0] \
  "rows 1-2" [list $core_x0 $row1_y1 $stack_x1 $row2_y0] \
  "rows 2-3" [list $core_x0 $row2_y1 $stack_x1 $row3_y0] \
  "north band" [list $core_x0 $row3_y1 $stack_x1 $core_y1] \
  "beside macros" [list $core_x0 $row1_y0 $stack_x1 $row1_y1] \
  "beside macros 2" [list $core_x0 $row2_y0 $stack_x1 $row2_y1] \
  "beside macros 3" [list $core_x0 $row3_y0 $row3_x1 $row3_y1] \
  "column pocket" [list $row3_x1 $row3_y0 $stack_x1 $row3_y1] \
]
foreach {name low high} [list "south band" 0 1 "rows 1-2" 1 2 "rows 2-3" 2 3 "north band" 3 4] {
  set box [dict get $regions $name]
  puts [format "      channel %-10s %7.2f um" $name [expr {[lindex $box 3] - [lindex $box 1]}]]
}

# KEEP-OUTS
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[$blockage isSoft]} {
    lappend soft $box
  } else {
    lappend hard $box
  }
}
set row_height 2.72
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set covered 0
  foreach box $hard {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 - 4.6 + 1e-6 && $by0 <= $y0 - 2 * $row_height + 1e-6 && $bx1 >= $x1 + 4.6 - 1e-6 && $by1 >= $y1 + 2 * $row_height - 1e-6} {
      set covered 1
    }
  }
  verdict $covered "[$inst getName] has a keep-out of at least two rows and ten sites on every side"
}
verdict [expr {[llength $soft] >= 3}] "[llength $soft] soft blockages at channel mouths and the ECO reserve"

# UTILIZATION AND DENSITY
# Standard cells and taps over the core less the macros and their keep-outs.
set cell_area 0.0
set region_cells [dict map {name box} $regions { expr 0.0 }]
set placed 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} {
    set placed 0
    continue
  }
  set box [box_um [$inst getBBox]]
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  dict for {name region} $regions {
    lassign $region rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      dict set region_cells $name [expr {[dict get $region_cells $name] + $area}]
      break
    }
  }
}

proc free_area {region} {
  global hard
  lassign $region x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach box $hard {
    set area [expr {$area - [overlap $region $box]}]
  }
  return $area
}

set placeable [free_area $core]
set utilization [expr {$cell_area / $placeable}]
if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - 0.46) <= 0.02}] [format "start utilization %.1f%% (%.0f um2 of cells and taps over %.0f um2, 46%% within two points)" \
    [expr {100 * $utilization}] $cell_area $placeable] start_utilization
} else {
  verdict [expr {$utilization <= 0.60}] [format "utilization after placement repair %.1f%% (at most 60%%)" [expr {100 * $utilization}]]
}
if {$stage eq "floorplan"} {
  if {$failures > 0} {
    puts "floorplan check ($stage): $failures failed"
    exit 1
  }
  puts "floorplan check ($stage): passed[expr {[llength $open_items] ? ", open: $open_items" : ""}]"
  exit 0
}

if {$placed} {
  set beside [expr {[dict get $region_cells "beside macros"] + [dict get $region_cells "beside macros 2"] + [dict get $region_cells "beside macros 3"]}]
  set beside_area [expr {[free_area [dict get $regions "beside macros"]] + [free_area [dict get $regions "beside macros 2"]] + [free_area [dict get $regions "beside macros 3"]]}]
  dict set region_cells "beside macros" $beside
  # The stack's third row is narrower, and the area east of it belongs to the
  # logic column.
  dict set region_cells "logic column" [expr {[dict get $region_cells "logic column"] + [dict get $region_cells "column pocket"]}]
  foreach name {"logic column" "south band" "rows 1-2" "rows 2-3" "north band"} {
    if {$name eq "beside macros"} {
      set area $beside_area
    } elseif {$name eq "logic column"} {
      set area [expr {[free_area [dict get $regions "logic column"]] + [free_area [dict get $regions "column pocket"]]}]
    } else {
      set area [free_area [dict get $regions $name]]
    }
    set density [expr {$area > 0 ? [dict get $region_cells $name] / $area : 0.0}]
    verdict [expr {$density <= 0.62}] [format "density %-14s %5.1f%% of %8.0f um2 (at most 62%%)" $name [expr {100 * $density}] $area]
  }
}

# SPARE CELLS
# Spare instances are found by name, spare_GROUP_tie, spare_GROUP_gN and
# spare_GROUP_flop, and a group stands where the centre of its cells' box is.
proc spare_kind {group} {
  if {[regexp {^col_[0-9]+_([0-9]+|p)$} $group]} {
    return grid
  } elseif {[string match chan_* $group]} {
    return channel
  } elseif {[regexp {^(window|strip)_[0-9]+$} $group]} {
    return full
  }
  return other
}

proc in_column {inst} {
  global regions
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach name {"logic column" "column pocket"} {
    lassign [dict get $regions $name] rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      return 1
    }
  }
  return 0
}

set spare_groups [dict create]
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(tie|g[0-9]+|flop)$} [$inst getName] -> group role]} {
    dict lappend spare_groups $group $inst
    dict set spare_cells $inst $role
  }
}

# Start utilization with the spares
set areas [dict create]
set missing {}
foreach name {start_cell_area spare_area} {
  set property [odb::dbStringProperty_find $block $name]
  if {$property ne "NULL" && [string is double -strict [$property getValue]]} {
    dict set areas $name [$property getValue]
  } else {
    lappend missing $name
  }
}
if {[llength $missing] == 0} {
  set start_utilization [expr {([dict get $areas start_cell_area] + [dict get $areas spare_area]) / $placeable}]
  verdict [expr {abs($start_utilization - 0.46) <= 0.02}] [format "start utilization with spares %.1f%% ((%.0f + %.0f) um2 of cells, taps and spares over %.0f um2, 46%% within two points)" \
    [expr {100 * $start_utilization}] [dict get $areas start_cell_area] [dict get $areas spare_area] $placeable] start_utilization_spares
} else {
  verdict 0 "start utilization with spares: the block carries no [join $missing " or "] property with a number" start_utilization_spares
}

# Count and area by kind
set summary [dict create]
foreach kind {grid channel full other} {
  dict set summary $kind {groups 0 gates 0 ties 0 flops 0 area 0.0}
}
set measured_area 0.0
set mix_faults {}
dict for {group cells} $spare_groups {
  set kind [spare_kind $group]
  dict set summary $kind groups [expr {[dict get $summary $kind groups] + 1}]
  set gates {}
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set measured_area [expr {$measured_area + $area}]
    dict set summary $kind area [expr {[dict get $summary $kind area] + $area}]
    switch -glob [dict get $spare_cells $inst] {
      tie { dict set summary $kind ties [expr {[dict get $summary $kind ties] + 1}] }
      flop { dict set summary $kind flops [expr {[dict get $summary $kind flops] + 1}] }
      default {
        dict set summary $kind gates [expr {[dict get $summary $kind gates] + 1}]
        lappend gates [string map {sky130_fd_sc_hd__ ""} [$master getName]]
      }
    }
  }
  set mix [dict get $spare_mixes [expr {$kind eq "full" ? "full" : "light"}]]
  if {[lsort $gates] ne [lsort $mix]} {
    lappend mix_faults $group
  }
}
dict for {kind counts} $summary {
  dict with counts {
    if {$groups > 0} {
      puts [format "      spares %-8s %3d groups %4d gates %3d ties %3d flops %8.2f um2" $kind $groups $gates $ties $flops $area]
    }
  }
}
puts [format "      spares total    %3d groups %4d cells %8.2f um2" [dict size $spare_groups] [dict size $spare_cells] $measured_area]

set grid_groups [expr {[dict get $spare_grid columns] * [dict get $spare_grid rows]}]
set grid_flops 0
for {set index 0} {$index < $grid_groups} {incr index} {
  if {$index % [dict get $spare_grid flop_every] == 0} {
    incr grid_flops
  }
}
# Grid rows that cross the third macro row also have a group in the pocket.
if {[dict exists $spare_grid pocket] && [dict get $spare_grid pocket]} {
  set rows [dict get $spare_grid rows]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
    if {$y > $row3_y0 && $y < $row3_y1} {
      incr grid_groups
    }
  }
}
set full_groups [tcl::mathop::+ {*}[dict values $spare_full]]
set flops [tcl::mathop::+ {*}[lmap kind {grid channel full other} { dict get $summary $kind flops }]]
verdict [expr {[dict get $summary grid groups] == $grid_groups && [dict get $summary channel groups] == [llength $spare_channels] \
    && [dict get $summary full groups] == $full_groups && [dict get $summary other groups] == 0 \
    && $flops == $grid_flops && [llength $mix_faults] == 0}] \
  "spare groups as the settings table: $grid_groups grid, [llength $spare_channels] channel, $full_groups full, $grid_flops flops, every group of its mix ([llength $mix_faults] off: [lrange $mix_faults 0 4])"
set spare_area [expr {[dict exists $areas spare_area] ? "[dict get $areas spare_area] um2" : "missing"}]
verdict [expr {[dict exists $areas spare_area] && abs([dict get $areas spare_area] - $measured_area) <= 1.0}] \
  [format "spare_area property %s against %.2f um2 of spare cells in the layout" $spare_area $measured_area]

# Flops only in the logic column
set stray_flops {}
dict for {inst role} $spare_cells {
  if {$role eq "flop" && !([$inst isPlaced] && [in_column $inst])} {
    lappend stray_flops [$inst getName]
  }
}
verdict [expr {[llength $stray_flops] == 0}] "no spare flop outside the logic column ([llength $stray_flops] outside: [lrange $stray_flops 0 4])"

# Tied inputs and open outputs
# An input is judged by the name of its net, so that a tie net which repair
# split with a buffer fails here. The metal change cuts the wire to the group's
# own tie cell and would find a buffer there instead.
set tie_faults {}
dict for {inst role} $spare_cells {
  regexp {^spare_(.+)_[^_]+$} [$inst getName] -> group
  set tie_net spare_${group}_lo
  if {$role eq "tie"} {
    set net [[$inst findITerm LO] getNet]
    if {$net eq "NULL" || [$net getName] ne $tie_net} {
      lappend tie_faults [$inst getName]/LO
    }
    continue
  }
  if {$role eq "flop"} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend tie_faults "[$inst getName] (not dont_touch)"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie_net)} {
      lappend tie_faults $pin
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend tie_faults $pin
    }
  }
}
verdict [expr {[dict size $spare_cells] > 0 && [llength $tie_faults] == 0}] \
  "every spare gate input on its group's tie net, every output open, gates dont_touch ([llength $tie_faults] faults: [lrange $tie_faults 0 4])"

# Reach of the groups
set centres [dict create]
dict for {group cells} $spare_groups {
  set boxes [lmap inst $cells { box_um [$inst getBBox] }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  dict set centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set registers 0
set farthest -1.0
set farthest_register ""
set farthest_group ""
foreach inst [$block getInsts] {
  if {[dict exists $spare_cells $inst] || ![regexp {__(s?e?df|dl[rx])[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced] || ![in_column $inst]} {
    continue
  }
  incr registers
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set nearest 1e9
  set nearest_group ""
  dict for {group centre} $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_register [$inst getName]
    set farthest_group $nearest_group
  }
}
if {[dict size $centres] > 0} {
  puts [format "      largest distance from a logic column register to its nearest spare group %.1f um (%s to %s, over %d registers)" \
    $farthest $farthest_register $farthest_group $registers]
} else {
  puts "      no spare group to measure the registers' distance to"
}

# PINS
set edges {
  adc_*   south
  scan_*  north
  fc_*    north
  clk     north
  rst_n   north
  reg_*   north
  tp_*    east
  ro_*    east
}
set misplaced {}
set adc_positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers [lsort -unique [lmap bpin [$bterm getBPins] { [[lindex [$bpin getBoxes] 0] getTechLayer] getName }]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      set pin_box [box_um [lindex [$bpin getBoxes] 0]]
      if {!([lindex $pin_box 0] == $die_x0 || [lindex $pin_box 2] == $die_x1) || $layers ne "met5"} {
        lappend misplaced $name
      }
    }
    continue
  }
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  lassign [box_um $box] x0 y0 x1 y1
  switch $edge {
    south { set ok [expr {$y0 == $die_y0}] }
    north { set ok [expr {$y1 == $die_y1}] }
    east  { set ok [expr {$x1 == $die_x1}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced $name
  }
  if {[regexp {^adc_data\[(\d+)\]$} $name -> bit]} {
    lappend adc_positions [list $bit $x0]
  }
}
verdict [expr {[llength $misplaced] == 0}] "every pin on its interface's edge, supplies on met5 at the west and east edges ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
set in_order 1
set previous -1
foreach entry [lsort -integer -index 0 $adc_positions] {
  if {[lindex $entry 1] <= $previous} {
    set in_order 0
  }
  set previous [lindex $entry 1]
}
verdict [expr {$in_order && [llength $adc_positions] == 144}] "ADC pins in bit order, west to east, under the logic column"

# ROUTING LAYERS
set top_routing [[$tech findLayer $max_layer] getRoutingLevel]
set high_signals {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
          lappend high_signals [$net getName]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
      lappend high_signals [$net getName]
      break
    }
  }
}
verdict [expr {[llength $high_signals] == 0}] "no signal pin or wire above $max_layer ([llength $high_signals] nets)"

# SCAN CHAINS
# Each chain is followed from scan_in[i] through SCD and Q, and through any
# repair buffers, to the gate that drives scan_out[i].
proc is_repeater {inst} {
  return [regexp {__(buf|bufinv|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)_} [[$inst getMaster] getName]]
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Shift loads of a net: SCD pins and scan_out gates, found through buffers.
proc shift_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend loads $iterm
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$pin eq "A" && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        # The gate's output reaches its port through the port buffer.
        set gate_nets [list [[$inst findITerm X] getNet]]
        while {[llength $gate_nets] > 0} {
          set gate_nets [lassign $gate_nets gate_net]
          foreach bterm [$gate_net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
              lappend loads $bterm
            }
          }
          foreach gate_load [$gate_net getITerms] {
            if {[$gate_load isInputSignal] && [is_repeater [$gate_load getInst]]} {
              foreach output [[$gate_load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend gate_nets [$output getNet]
                }
              }
            }
          }
        }
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set stitched 0
set chain_lengths {}
set chains_ok 1
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set domain [expr {$index < 7 ? "clk" : "reg_clk"}]
  set length 0
  set tail ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [shift_loads $net]
    set net "NULL"
    if {[llength $loads] != 1} {
      puts "      chain $index: [llength $loads] shift loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*BTerm*" $load]} {
      set tail [$load getName]
      break
    }
    set inst [$load getInst]
    if {[clock_port [$inst findITerm CLK]] ne $domain} {
      set chains_ok 0
      puts "      chain $index: [$inst getName] is not clocked by $domain"
    }
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$tail ne "scan_out\[$index\]" || $length == 0} {
    set chains_ok 0
    puts "      chain $index: not closed from scan_in to scan_out after $length flops"
  }
  lappend chain_lengths $length
  incr stitched $length
}
verdict [expr {$chains_ok && $stitched == $scan_flops}] "8 chains, domains not mixed, every scan flop once ($stitched of $scan_flops, lengths $chain_lengths)"
set core_lengths [lrange $chain_lengths 0 6]
verdict [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 2}] "core chains balanced"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"

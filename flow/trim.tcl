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
# section's net, which moved the latest leaf on that section by 22 ps. Only a
# port leaf's own gate may change (PORT GATES).
# Leaves of port registers are matched to the mean of all registers instead,
# and a port register that still lies outside the port window trades its
# clock pin with a register of a nearby leaf at the mean (PORT REGISTERS).
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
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
# The layout is extracted by OpenROAD from a DEF of the moment, one process
# for each corner side by side, as the sign-off and the clock check extract
# it. The router's own extraction finds 15 to 18% less capacitance on the band
# feeds, and register clock arrivals at ss that differ from it by -0.05 to
# +0.09 ns on the same layout.
proc extract_all {} {
  global trim_corners rc_rules stage_reports macro_lefs
  set layout $stage_reports/extract.def
  write_def $layout
  set jobs {}
  foreach corner $trim_corners {
    set ::env(EXTRACT_DEF) $layout
    set ::env(EXTRACT_LEFS) $macro_lefs
    set ::env(EXTRACT_RULES) [dict get $rc_rules $corner]
    set ::env(EXTRACT_SPEF) $stage_reports/$corner.spef
    file delete $stage_reports/$corner.spef
    lappend jobs $corner [open "|openroad -no_init -threads 1 -exit scripts/extract_layout.tcl 2>@1" r]
  }
  set failed {}
  foreach {corner channel} $jobs {
    set output [read $channel]
    if {[catch {close $channel}] || ![file exists $stage_reports/$corner.spef]} {
      puts $output
      lappend failed $corner
    }
  }
  if {[llength $failed]} { error "extraction failed at $failed" }
  foreach corner $trim_corners {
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
proc mid_arrival {pin {corner ""}} {
  if {$corner eq ""} { set corner $::setup_corner }
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no arrival at [get_full_name $pin]"
}

# PORT REGISTERS
# The registers that take an input port or drive an output port, found by the
# same query as the clock check's. Port budgets count from the clk mean, and
# the specification keeps them within 0.05 ns of it at every corner.
set port_register_count 221
set register_cells [dict create]
foreach cell [all_registers -cells] {
  if {![get_property $cell is_memory]} { dict set register_cells [get_full_name $cell] 1 }
}
set port_registers [dict create]
foreach pin [concat \
    [get_fanout -from [get_ports {adc_* fc_* ro_ready}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {tp_* ro_data* ro_valid ro_last}] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_cells $name]} { dict set port_registers $name 1 }
}
if {[dict size $port_registers] != $port_register_count} {
  error "[dict size $port_registers] port registers found, $port_register_count expected"
}

# LEAVES
# A leaf is a tree buffer whose output net reaches register clock pins alone.
# Its entry holds the leaf, its register clock pins, their data pins and the
# clock pins of port registers among them.
proc leaf_entry {inst} {
  set pins {}
  set data_pins {}
  set port_pins {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate] || ![get_property $pin is_clock]} {
      return ""
    }
    lappend pins $pin
    if {[dict exists $::port_registers [get_full_name $cell]]} { lappend port_pins $pin }
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $data is_clock]} { lappend data_pins $data }
    }
  }
  if {![llength $pins]} { return "" }
  list $inst $pins $data_pins $port_pins
}
set leaves {}
set register_arrivals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {_leaf_\d+_buffer$} $name] || [string match reg_clk_* $name]} continue
  set leaf [leaf_entry $inst]
  if {$leaf eq ""} continue
  lappend leaves $leaf
  foreach pin [lindex $leaf 1] { lappend register_arrivals [mid_arrival $pin] }
}
proc refresh_leaves {} {
  set ::leaves [lmap leaf $::leaves { leaf_entry [lindex $leaf 0] }]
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
set port_rows 8          ;# rows either side in which a port leaf looks for a gap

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
proc fitting {names inst {rows_apart 2}} {
  lassign [$inst getLocation] x y
  set rows {}
  for {set step -$rows_apart} {$step <= $rows_apart} {incr step} {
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
# The largest distance of a leaf's port registers from a mean at ss.
proc port_gap {port_pins mean} {
  set gap 0.0
  foreach pin $port_pins { set gap [expr {max($gap, abs([mid_arrival $pin] - $mean))}] }
  return $gap
}

# PORT GATES
# Between the delay cells the leaf list steps by up to 0.11 ns at ss, so a
# port leaf of one or two registers can find no cell within the bound. Such
# a leaf, alone under its tied gate, may then also change the gate between
# sdlclkp_1, _2 and _4, which moves it by up to about 0.04 ns either way
# with the leaf's input load. The gate's section net is then routed again.
set gate_cells {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set changed_gates {}
proc sole_gate {inst} {
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set gate [$driver getInst]
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]] || [gating $inst] ne {HI LO}} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} { return "" }
  }
  return $gate
}

# A leaf's options are judged on the parasitics of the moment. Of those within
# the slew and hold bounds, a leaf before the target takes the latest by it,
# one after the target the earliest. A leaf of port registers, once the mean
# is known, takes instead the option that brings its port registers nearest
# the mean, its own cell where another comes no nearer by 1 ps. Where none is
# within the bounds, which can only happen to a leaf that routing has taken
# past them, the fastest option stands.
proc choose {leaf {mean ""}} {
  global target pin_slew hold_floor leaf_cells limited
  lassign $leaf inst pins data_pins port_pins
  set own [list [$inst getMaster] {*}[$inst getLocation]]
  lassign [leaf_figures $pins $data_pins] early_before late_before slew_before hold_before
  set hold_bound [expr {min($hold_before, $hold_floor)}]
  set trace [expr {[info exists ::env(TRIM_TRACE)] && [string match $::env(TRIM_TRACE) [$inst getName]]}]
  set best ""
  set fastest ""
  # A leaf of port registers looks further for a gap, since around the pins
  # the rows are full and the wider cells that it may need found no room.
  set options [fitting $leaf_cells $inst [expr {$mean eq "" ? 2 : $::port_rows}]]
  if {$mean ne ""} {
    set options [concat [list $own] [lsearch -all -inline -not -exact $options $own]]
  } elseif {[lsearch -exact $options $own] < 0} {
    lappend options $own
  }
  foreach option $options {
    if {$option eq $own} {
      set figures [list $early_before $late_before $slew_before $hold_before]
    } else {
      take $inst $option
      set figures [leaf_figures $pins $data_pins]
    }
    lassign $figures early late slew hold
    set gap [expr {$mean eq "" ? 0.0 : [port_gap $port_pins $mean]}]
    if {$trace} {
      puts [format "trace %s %s at %s: %.3f ns, slew %.3f ns, hold %.3f ns, port gap %.3f ns" [$inst getName] \
        [short [[lindex $option 0] getName]] [lrange $option 1 2] $late $slew $hold $gap]
    }
    if {$fastest eq "" || $late < [lindex $fastest 1]} { set fastest [list $option $late] }
    if {$mean eq "" && $late > $target && $late > $late_before} {
      dict incr limited target
    } elseif {$slew > $pin_slew} {
      dict incr limited slew
    } elseif {$hold < $hold_bound} {
      dict incr limited hold
    } elseif {$mean ne ""} {
      if {$best eq "" || $gap < [lindex $best 2] - 0.001} { set best [list $option $late $gap] }
    } elseif {$best eq "" || ($late_before <= $target ? $late > [lindex $best 1] : $late < [lindex $best 1])} {
      set best [list $option $late]
    }
  }
  set gate_note ""
  if {$mean ne "" && ($best eq "" || [lindex $best 2] > [lindex $::later_bounds 0])} {
    set gate [sole_gate $inst]
    if {$gate ne ""} {
      set gate_own [list [$gate getMaster] {*}[$gate getLocation]]
      set gate_best ""
      foreach gate_option [fitting $::gate_cells $gate] {
        if {$gate_option eq $gate_own} continue
        take $gate $gate_option
        foreach option [fitting $leaf_cells $inst $::port_rows] {
          take $inst $option
          lassign [leaf_figures $pins $data_pins] early late slew hold
          set gap [port_gap $port_pins $mean]
          if {$trace} {
            puts [format "trace %s %s under %s: %.3f ns, slew %.3f ns, hold %.3f ns, port gap %.3f ns" [$inst getName] \
              [short [[lindex $option 0] getName]] [short [[lindex $gate_option 0] getName]] $late $slew $hold $gap]
          }
          if {$slew > $pin_slew || $hold < $hold_bound} continue
          if {$gate_best eq "" || $gap < [lindex $gate_best 3] - 0.001} {
            set gate_best [list $gate_option $option $late $gap]
          }
        }
      }
      if {$gate_best ne "" && ($best eq "" || [lindex $gate_best 3] < [lindex $best 2] - 0.005)} {
        take $gate [lindex $gate_best 0]
        set best [lrange $gate_best 1 3]
        lappend ::changed_gates $gate
        set gate_note [format ", gate %s -> %s" [short [[lindex $gate_own 0] getName]] [short [[$gate getMaster] getName]]]
      } else {
        take $gate $gate_own
      }
    }
  }
  if {$best eq ""} { set best $fastest }
  take $inst [lindex $best 0]
  if {[lindex $best 0] eq $own && $gate_note eq ""} { return "" }
  lassign [leaf_figures $pins $data_pins] early late slew hold
  format "%-16s -> %-16s %.3f -> %.3f ns, slew %.3f ns, hold %.3f -> %.3f ns%s" \
    [short [[lindex $own 0] getName]] [short [[$inst getMaster] getName]] $late_before $late $slew $hold_before $hold $gate_note
}

# PORT REGISTER MOVES
# Where a leaf of port registers cannot bring them into the window (a full
# size leaf that is late, or an early one that a smaller cell would take over
# the slew bound), each port register outside the move bounds trades its
# clock pin with a register of another leaf: one with the same clock gating
# (ungated, or the same GATE and SCE nets), whose registers all lie within
# the move bounds of the mean at ss and tt and whose pins have slew to spare
# at tt, that has a register within 80 um of the port register and keeps the
# leaf's span within the tree's 100 um. The partner is the nearest other
# register of that leaf within the receiving bounds of the mean (the port
# register takes about its arrival) that is neither a port register nor a
# spare,
# and each register's clock then moves by the difference of the two
# arrivals: the move is taken only where every hold check at the two
# registers' inputs and outputs stays above the hold floor, and every setup
# check above the setup floor, with that shift taken at its worst. Both
# leaves keep their register count and every register its stage count.
set move_reach 80        ;# um from the port register to a register of the receiving leaf
set leaf_span 100        ;# um, the longest side of a leaf's registers
set receive_ss 0.040     ;# ns of the mean at ss for the partner register
set receive_tt 0.030     ;# ns of the mean at tt for the partner register
set receive_slew 0.135   ;# ns at tt at the receiving leaf's registers before the move
set setup_floor 0.30     ;# ns of setup slack that a move may not go below

# The gating of a leaf: its gate's GATE and SCE inputs, each a tie cell's
# output by its pin name, or else by its net.
proc gating {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set gate [$driver getInst]
  set key {}
  foreach name {GATE SCE} {
    set iterm [$gate findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set source [[$iterm getNet] getFirstOutput]
    if {$source ne "NULL" && [[$source getInst] getMaster] eq [$::db findMaster $::tie_cell]} {
      lappend key [[$source getMTerm] getName]
    } else {
      lappend key [[$iterm getNet] getName]
    }
  }
  return $key
}
proc pin_place {pin} {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}
proc span_of {places} {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}
proc worst_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${kind}_$edge]
      if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
  }
  return $worst
}
# Whether a register's checks bear its clock moving by shift ns, later where
# positive. A later clock takes from hold at its inputs and from setup on the
# paths it launches; an earlier one the other way round.
proc shift_bearable {cell shift} {
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend inputs $pin }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {$shift > 0} {
    set hold [expr {[worst_slack $inputs min] - $shift}]
    set setup [expr {[worst_slack $outputs max] - $shift}]
  } else {
    set hold [expr {[worst_slack $outputs min] + $shift}]
    set setup [expr {[worst_slack $inputs max] + $shift}]
  }
  expr {$hold >= $::hold_floor && $setup >= $::setup_floor}
}
proc corner_mean {corner} {
  set sum 0.0
  set count 0
  foreach leaf $::leaves {
    foreach pin [lindex $leaf 1] {
      set sum [expr {$sum + [mid_arrival $pin $corner]}]
      incr count
    }
  }
  expr {$sum / $count}
}
# Moves the port registers outside bound_ss or bound_tt of the mean. Returns
# the leaf nets that changed.
proc move_ports {bound_ss bound_tt round} {
  global leaves slew_corner move_reach leaf_span receive_ss receive_tt receive_slew
  set mean_ss [corner_mean $::setup_corner]
  set mean_tt [corner_mean $slew_corner]
  set figures [dict create]
  set arrival [dict create]
  set arrival_tt [dict create]
  foreach leaf $leaves {
    lassign $leaf inst pins data_pins port_pins
    set ss [lmap pin $pins { set value [mid_arrival $pin]; dict set arrival [get_full_name $pin] $value; set value }]
    set tt [lmap pin $pins { mid_arrival $pin $slew_corner }]
    set slew 0.0
    foreach pin $pins { set slew [expr {max($slew, [pin_slew $pin])}] }
    set outside {}
    foreach pin $port_pins {
      set index [lsearch -exact $pins $pin]
      set off_ss [expr {[lindex $ss $index] - $mean_ss}]
      set off_tt [expr {[lindex $tt $index] - $mean_tt}]
      if {abs($off_ss) > $bound_ss || abs($off_tt) > $bound_tt} { lappend outside [list $pin $off_ss $off_tt] }
    }
    foreach pin $pins value $tt { dict set arrival_tt [get_full_name $pin] $value }
    set receiving [expr {![llength $outside] && $slew <= $receive_slew
      && [tcl::mathfunc::max {*}[lmap value $ss { expr {abs($value - $mean_ss)} }]] <= $bound_ss
      && [tcl::mathfunc::max {*}[lmap value $tt { expr {abs($value - $mean_tt)} }]] <= $bound_tt}]
    if {[info exists ::env(TRIM_TRACE)] && [string match $::env(TRIM_TRACE) [$inst getName]]} {
      puts [format "trace %s: ss %+.3f to %+.3f, tt %+.3f to %+.3f of the means, slew %.3f ns, %d outside, gating %s" [$inst getName] \
        [expr {[tcl::mathfunc::min {*}$ss] - $mean_ss}] [expr {[tcl::mathfunc::max {*}$ss] - $mean_ss}] \
        [expr {[tcl::mathfunc::min {*}$tt] - $mean_tt}] [expr {[tcl::mathfunc::max {*}$tt] - $mean_tt}] $slew [llength $outside] [gating $inst]]
    }
    dict set figures [$inst getName] [list $leaf [gating $inst] $outside $receiving \
      [lmap pin $pins { pin_place $pin }]]
  }
  set nets [dict create]
  set taken [dict create]
  dict for {name entry} $figures {
    lassign $entry leaf key outside
    set from_inst [lindex $leaf 0]
    foreach item [lsort -real -decreasing -index 0 [lmap item $outside { list [expr {abs([lindex $item 1])}] {*}$item }]] {
      lassign $item - pin off_ss off_tt
      set place [pin_place $pin]
      set from_places [lindex [dict get $figures $name] 4]
      # Receiving leaves by the distance to their nearest register.
      set candidates {}
      set trace [expr {[info exists ::env(TRIM_TRACE)] && [string match $::env(TRIM_TRACE) [get_full_name [get_cells -of_objects $pin]]]}]
      dict for {other other_entry} $figures {
        lassign $other_entry other_leaf other_key - receiving places
        if {$other eq $name || $key eq "" || $other_key ne $key} continue
        set distance [tcl::mathfunc::min {*}[lmap spot $places {
          expr {abs([lindex $spot 0] - [lindex $place 0]) + abs([lindex $spot 1] - [lindex $place 1])} }]]
        if {$distance > $move_reach} continue
        if {$trace} {
          puts [format "trace %s: %s at %.1f um, receiving %d, span with it %.1f um" [get_full_name [get_cells -of_objects $pin]] \
            $other $distance $receiving [span_of [concat $places [list $place]]]]
        }
        if {!$receiving} continue
        if {[span_of [concat $places [list $place]]] > $leaf_span} continue
        lappend candidates [list $distance $other]
      }
      set done 0
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate - other
        lassign [dict get $figures $other] other_leaf - - - places
        lassign $other_leaf to_inst to_pins
        set partners {}
        foreach partner $to_pins spot $places {
          set cell [get_cells -of_objects $partner]
          if {[dict exists $::port_registers [get_full_name $cell]] || [string match spare_* [get_full_name $cell]]
              || [dict exists $taken [get_full_name $partner]]} continue
          lappend partners [list [expr {abs([lindex $spot 0] - [lindex $place 0]) + abs([lindex $spot 1] - [lindex $place 1])}] $partner $spot]
        }
        foreach partner_item [lsort -real -index 0 $partners] {
          lassign $partner_item - partner spot
          if {abs([dict get $arrival [get_full_name $partner]] - $mean_ss) > $receive_ss
              || abs([dict get $arrival_tt [get_full_name $partner]] - $mean_tt) > $receive_tt} continue
          set others [lsearch -all -inline -not -exact $from_places $place]
          if {[span_of [concat $others [list $spot]]] > $leaf_span} continue
          set shift [expr {[dict get $arrival [get_full_name $partner]] - [dict get $arrival [get_full_name $pin]]}]
          if {![shift_bearable [get_cells -of_objects $pin] $shift]
              || ![shift_bearable [get_cells -of_objects $partner] [expr {-$shift}]]} continue
          set from_net [[$from_inst findITerm X] getNet]
          set to_net [[$to_inst findITerm X] getNet]
          set pin_iterm [sta::sta_to_db_pin $pin]
          set partner_iterm [sta::sta_to_db_pin $partner]
          $pin_iterm disconnect
          $partner_iterm disconnect
          $pin_iterm connect $to_net
          $partner_iterm connect $from_net
          dict set nets [$from_net getName] $from_net
          dict set nets [$to_net getName] $to_net
          dict set taken [get_full_name $partner] 1
          dict set taken [get_full_name $pin] 1
          # Both entries follow the trade, for the span and partners of the
          # next port register.
          set to_entry [dict get $figures $other]
          set index [lsearch -exact $to_pins $partner]
          lset to_entry 0 1 [lreplace $to_pins $index $index $pin]
          lset to_entry 4 [lreplace $places $index $index $place]
          dict set figures $other $to_entry
          set from_entry [dict get $figures $name]
          set from_pins [lindex $from_entry 0 1]
          set index [lsearch -exact $from_pins $pin]
          lset from_entry 0 1 [lreplace $from_pins $index $index $partner]
          lset from_entry 4 [lreplace $from_places $index $index $spot]
          dict set figures $name $from_entry
          report_line [format "round %d: port register %s moved from %s to %s (%.1f um), %s the other way, clock %+.3f ns at ss" \
            $round [get_full_name [get_cells -of_objects $pin]] [$from_inst getName] [$to_inst getName] \
            [lindex $candidate 0] [get_full_name [get_cells -of_objects $partner]] $shift]
          set done 1
          break
        }
        if {$done} break
      }
      if {!$done} {
        report_line [format "round %d: port register %s at %+.3f ns of the mean at ss and %+.3f at tt stays on %s: no receiving leaf" \
          $round [get_full_name [get_cells -of_objects $pin]] $off_ss $off_tt $name]
      }
    }
  }
  return [dict values $nets]
}

# PORT LEAF SPLITS
# Early port registers that no leaf can receive (they are on leaves that a
# smaller cell would take over the slew bound, and no leaf nearby is at the
# mean) are split off onto a leaf of their own under the same gate, so they
# stay seven cells from the port. A split adds a leaf and its wire to the
# gate's load, which delays every leaf under the gate: a split of two late
# port registers under their own gate came out 0.010 ns later than before,
# where the estimate without the new wires had foreseen them at the mean. So
# late ones are split off under the nearest gate of the same gating (tied on,
# or the same GATE and SCE nets) within 160 um whose leaf lies before the
# mean: of the four whose leaves come nearest the mean, the one that brings
# them nearest it. The new leaf takes the cell of the leaf list
# and the free gap near the registers that brings them nearest the mean, and
# stays only where that brings them at least 5 ps nearer than they were.
# The new wires are not yet extracted when the cell is chosen, so the leaf is
# read again once routed.
set split_most 8         ;# port registers that one split leaf may take
proc register_floors_kept {cells floors} {
  foreach cell $cells floor $floors {
    set pins [lmap pin [get_pins -of_objects $cell] { expr {[get_property $pin is_clock] ? [continue] : $pin} }]
    if {[worst_slack $pins min] < [lindex $floor 0] || [worst_slack $pins max] < [lindex $floor 1]} { return 0 }
  }
  return 1
}
# A new leaf under the gate of host for the given port registers, put at the
# row nearest (x, y) in dbu; the registers' clock pins move onto it.
proc new_leaf {host outliers x y} {
  global block
  regexp {^(.*)_leaf_\d+_buffer$} [$host getName] -> base
  for {set index 1} {[$block findInst ${base}_leaf_${index}_buffer] ne "NULL" || [$block findNet ${base}_leaf_$index] ne "NULL"} {incr index} {}
  set row_y ""
  foreach candidate [dict keys $::row_ends] {
    if {$row_y eq "" || abs($candidate - $y) < abs($row_y - $y)} { set row_y $candidate }
  }
  set new [odb::dbInst_create $block [$host getMaster] ${base}_leaf_${index}_buffer]
  $new setOrient [dict get $::row_orients $row_y]
  $new setLocation $x $row_y
  $new setPlacementStatus PLACED
  dict lappend ::row_cells $row_y $new
  set net [odb::dbNet_create $block ${base}_leaf_$index]
  $net setSigType CLOCK
  [$new findITerm A] connect [[$host findITerm A] getNet]
  [$new findITerm X] connect $net
  foreach pin $outliers {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  return $new
}
# Takes the new leaf away and puts the registers back on their leaf.
proc remove_leaf {new outliers inst} {
  set net [[$new findITerm X] getNet]
  foreach pin $outliers {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [[$inst findITerm X] getNet]
  }
  set row [lindex [$new getLocation] 1]
  dict set ::row_cells $row [lsearch -all -inline -not -exact [dict get $::row_cells $row] $new]
  odb::dbInst_destroy $new
  odb::dbNet_destroy $net
}
# The best option of a new leaf: {option gap}, or "" where none keeps the
# bounds.
proc best_option {new names outliers data hold_before cells floors mean_ss} {
  set best ""
  foreach option [fitting $names $new] {
    take $new $option
    lassign [leaf_figures $outliers $data] early late slew hold
    if {$slew > $::pin_slew || $hold < min($hold_before, $::hold_floor) || ![register_floors_kept $cells $floors]} continue
    set gap [port_gap $outliers $mean_ss]
    if {$best eq "" || $gap < [lindex $best 1] - 0.001} { set best [list $option $gap] }
  }
  return $best
}
set split_late 0         ;# late port registers are not split off (see below)
set split_hosts 4        ;# gates tried for late port registers, latest leaf first
set host_reach 160       ;# um from the late port registers to such a gate
# Late port registers take buffers alone: a delay cell behind another gate's
# long input wire came out 0.05 ns later than foreseen without that wire.
set late_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
}
proc split_ports {bound_ss bound_tt round moved_nets} {
  global block leaves slew_corner split_most leaf_cells late_cells hold_floor setup_floor dbu split_hosts
  refresh_leaves
  set moved [lmap net $moved_nets { $net getName }]
  set mean_ss [corner_mean $::setup_corner]
  set mean_tt [corner_mean $slew_corner]
  set created {}
  foreach leaf $leaves {
    lassign $leaf inst pins data_pins port_pins
    if {[[[$inst findITerm X] getNet] getName] in $moved} continue
    set early {}
    set late {}
    foreach pin $port_pins {
      set off_ss [expr {[mid_arrival $pin] - $mean_ss}]
      set off_tt [expr {[mid_arrival $pin $slew_corner] - $mean_tt}]
      if {$off_ss < -$bound_ss || $off_tt < -$bound_tt} { lappend early $pin }
      if {$off_ss > $bound_ss || $off_tt > $bound_tt} { lappend late $pin }
    }
    # Early registers split off under their own gate, late ones under one of
    # the gates nearby of the same gating whose leaf lies before the mean.
    # A leaf whose registers are all outside on one side hands the smaller
    # half of them to a new leaf under its own gate, so that each part can
    # take a cell between the ones that its whole load allows: three port registers read
    # 0.064 ns early on clkbuf_4 and 0.059 ns late on clkdlybuf4s18_2, and on
    # clkbuf_1 0.181 ns of slew at tt.
    set own_gate [expr {[llength $early] > 0}]
    if {[llength $early]} {
      set outliers $early
    } elseif {[llength $late] == [llength $pins] && [llength $pins] >= 2} {
      set outliers $late
      set own_gate 1
    } elseif {[llength $late] && $::split_late} {
      set outliers $late
    } else {
      continue
    }
    if {[llength $outliers] == [llength $pins] && [llength $pins] >= 2} {
      set outliers [lrange $pins [expr {([llength $pins] + 1) / 2}] end]
    }
    if {[llength $outliers] > $split_most || [llength $outliers] == [llength $pins]} continue
    set data {}
    foreach pin $outliers {
      foreach data_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {![get_property $data_pin is_clock]} { lappend data $data_pin }
      }
    }
    lassign [leaf_figures $outliers $data] - - - hold_before
    set gap_before [port_gap $outliers $mean_ss]
    # Each register keeps its hold and setup slack, at inputs and outputs,
    # or at least the floors.
    set cells [lmap pin $outliers { get_cells -of_objects $pin }]
    set floors {}
    foreach cell $cells {
      set cell_pins [lmap pin [get_pins -of_objects $cell] { expr {[get_property $pin is_clock] ? [continue] : $pin} }]
      lappend floors [list [expr {min([worst_slack $cell_pins min], $hold_floor)}] \
        [expr {min([worst_slack $cell_pins max], $setup_floor)}]]
    }
    set x 0.0
    set y 0.0
    foreach pin $outliers {
      lassign [pin_place $pin] px py
      set x [expr {$x + $px / [llength $outliers]}]
      set y [expr {$y + $py / [llength $outliers]}]
    }
    if {$own_gate} {
      set hosts [list $inst]
      set names $leaf_cells
    } else {
      set key [gating $inst]
      set nearby {}
      foreach other $leaves {
        set other_inst [lindex $other 0]
        if {$other_inst eq $inst || $key eq "" || [gating $other_inst] ne $key} continue
        set gate [[[[$other_inst findITerm A] getNet] getFirstOutput] getInst]
        lassign [$gate getLocation] gx gy
        set distance [expr {abs($gx / double($dbu) - $x) + abs($gy / double($dbu) - $y)}]
        if {$distance > $::host_reach} continue
        set before [expr {$mean_ss - [tcl::mathfunc::max {*}[lmap pin [lindex $other 1] { mid_arrival $pin }]]}]
        if {$before < 0} continue
        lappend nearby [list $before $other_inst]
      }
      set hosts [lmap item [lrange [lsort -real -index 0 $nearby] 0 [expr {$split_hosts - 1}]] { lindex $item 1 }]
      set names $late_cells
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best ""
    foreach host $hosts {
      set new [new_leaf $host $outliers $x $y]
      set option [best_option $new $names $outliers $data $hold_before $cells $floors $mean_ss]
      remove_leaf $new $outliers $inst
      if {$option ne "" && ($best eq "" || [lindex $option 1] < [lindex $best 2] - 0.001)} {
        set best [list $host {*}$option]
      }
    }
    if {$best eq "" || [lindex $best 2] > $gap_before - 0.005} {
      report_line [format "round %d: %d port registers of %s not split off: no gate, cell and gap of %d brings them nearer than %.3f ns" \
        $round [llength $outliers] [$inst getName] [llength $hosts] $gap_before]
      continue
    }
    lassign $best host option gap
    set new [new_leaf $host $outliers $x $y]
    take $new $option
    lappend created $new
    report_line [format "round %d: %d port registers of %s split off onto %s (%s), %.3f -> %.3f ns from the mean at ss foreseen" \
      $round [llength $outliers] [$inst getName] [$new getName] [short [[$new getMaster] getName]] $gap_before $gap]
  }
  foreach new $created { lappend leaves [leaf_entry $new] }
  return $created
}

# EARLY LEAF SPLITS
# The register skew at ss (0.30 ns, ours) is set by heavy leaves of gates
# near the root, the readout formatter's above all, that sit 0.3 ns and more
# before the latest register and that no smaller cell can slow within the
# register pin slew: a read gate leaf of 24 registers on clkbuf_16 read
# 2.883 ns at ss with 0.095 ns of slew at tt, and on clkbuf_8 2.917 ns with
# 0.141 ns. Halves of 12 took no cell slower than clkbuf_4 and stayed at
# 2.91 to 2.94 ns, while parts of five took delay cells at about 3.05 ns
# and two parts of six only clkbuf_4 at 2.93 ns. So after the first round's
# choices, and before the port leaves are matched to the mean, each leaf whose earliest register lies more than
# skew_aim before the latest register is cut along the longer side of its
# registers into parts of at most split_size. The first part stays on the
# leaf and each other part goes to a new leaf under the same gate. Each part
# takes the option that brings its latest register nearest the mean of all
# registers, within the slew bound and each register's hold and setup
# floors: taken towards the trim target instead, the parts raised the mean by
# 0.011 ns and pushed the early port registers out of the window. The added
# load on the gate only delays its other leaves, which are early as well.
set skew_aim 0.28        ;# ns at ss from the latest register, below the 0.30 ns target
set split_least 4        ;# registers that a leaf needs before it splits
set split_size 5         ;# registers of each part: parts of five all took delay cells, two of six only clkbuf_4
# The floors of a part's registers: each keeps its hold and setup slack, or
# at least the trim's floors.
proc part_floors {part} {
  global hold_floor setup_floor
  set floors {}
  foreach pin $part {
    set cell [get_cells -of_objects $pin]
    set cell_pins [lmap item [get_pins -of_objects $cell] { expr {[get_property $item is_clock] ? [continue] : $item} }]
    lappend floors [list [expr {min([worst_slack $cell_pins min], $hold_floor)}] \
      [expr {min([worst_slack $cell_pins max], $setup_floor)}]]
  }
  return $floors
}
proc part_data {part} {
  set data {}
  foreach pin $part {
    foreach data_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {![get_property $data_pin is_clock]} { lappend data $data_pin }
    }
  }
  return $data
}
# Gives the leaf the option, its own placement included where it has one,
# nearest the aim within the bounds, and returns {late cell}, or "" with the
# leaf at its first placement where none keeps them.
proc aim_leaf {inst part aim {own ""}} {
  global leaf_cells hold_floor
  set data [part_data $part]
  set cells [lmap pin $part { get_cells -of_objects $pin }]
  set floors [part_floors $part]
  lassign [leaf_figures $part $data] - - - hold_before
  set options [fitting $leaf_cells $inst]
  if {$own ne "" && [lsearch -exact $options $own] < 0} { lappend options $own }
  set first [list [$inst getMaster] {*}[$inst getLocation]]
  set best ""
  foreach option $options {
    take $inst $option
    lassign [leaf_figures $part $data] early late slew hold
    if {$slew > $::pin_slew || $hold < min($hold_before, $hold_floor) || ![register_floors_kept $cells $floors]} continue
    if {$best eq "" || abs($late - $aim) < abs([lindex $best 1] - $aim)} { set best [list $option $late] }
  }
  if {$best eq ""} {
    take $inst $first
    return ""
  }
  take $inst [lindex $best 0]
  list [lindex $best 1] [short [[$inst getMaster] getName]]
}
proc split_early {round moved_nets} {
  global leaves skew_aim split_least split_size
  refresh_leaves
  set moved [lmap net $moved_nets { $net getName }]
  set latest 0.0
  set arrivals [dict create]
  foreach leaf $leaves {
    set values [lmap pin [lindex $leaf 1] { mid_arrival $pin }]
    dict set arrivals [[lindex $leaf 0] getName] $values
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
  }
  set floor [expr {$latest - $skew_aim}]
  set aim [corner_mean $::setup_corner]
  report_line [format "round %d: leaves with a register before %.3f ns at ss (%.2f ns before the latest) split into parts of at most %d, each aimed at the mean, %.3f ns" \
    $round $floor $skew_aim $split_size $aim]
  set created {}
  set resized {}
  foreach leaf $leaves {
    lassign $leaf inst pins data_pins port_pins
    set values [dict get $arrivals [$inst getName]]
    if {[llength $port_pins] || [[[$inst findITerm X] getNet] getName] in $moved
        || [llength $pins] < $split_least || [tcl::mathfunc::min {*}$values] >= $floor} continue
    set places [lmap pin $pins { pin_place $pin }]
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lmap item [lsort -real -index 1 [lmap pin $pins place $places { list $pin [lindex $place $axis] }]] { lindex $item 0 }]
    set count [expr {max(2, ([llength $order] + $split_size - 1) / $split_size)}]
    set parts {}
    for {set index 0} {$index < $count} {incr index} {
      lappend parts [lrange $order [expr {$index * [llength $order] / $count}] [expr {($index + 1) * [llength $order] / $count - 1}]]
    }
    set news {}
    foreach part [lrange $parts 1 end] {
      set x 0.0
      set y 0.0
      foreach pin $part {
        lassign [pin_place $pin] px py
        set x [expr {$x + $px / [llength $part]}]
        set y [expr {$y + $py / [llength $part]}]
      }
      set new [new_leaf $inst $part [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
      set result [aim_leaf $new $part $aim]
      if {$result eq ""} {
        remove_leaf $new $part $inst
        report_line [format "round %d: %d registers of %s stay: no cell and gap for a new leaf keeps the bounds" \
          $round [llength $part] [$inst getName]]
        continue
      }
      lappend created $new
      lappend news [format "%d onto %s (%s, %.3f ns)" [llength $part] [$new getName] [lindex $result 1] [lindex $result 0]]
    }
    if {![llength $news]} continue
    # The old leaf's net lost registers, so it is routed again either way.
    set own [list [$inst getMaster] {*}[$inst getLocation]]
    set result [aim_leaf $inst [lindex $parts 0] $aim $own]
    lappend resized $inst
    report_line [format "round %d: %s (%d registers from %.3f ns at ss) split: %s; the rest %s" \
      $round [$inst getName] [llength $pins] [tcl::mathfunc::min {*}$values] [join $news ", "] \
      [expr {$result eq "" ? "keep their cell" : [format "on %s, %.3f ns" [lindex $result 1] [lindex $result 0]]}]]
  }
  foreach new $created { lappend leaves [leaf_entry $new] }
  refresh_leaves
  list $created $resized
}

# ROUTING
# Each trimmed cell stays in a row within a free gap, so the placement stays
# legal; check_placement confirms it. Their input and output nets lose their
# wires and are routed again.
proc route_leaves {insts nets round} {
  global block min_layer max_layer stage_reports
  set touched [dict create]
  foreach net $nets { dict set touched [$net getName] $net }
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
  report_line "round $round: [llength $insts] leaves resized, [llength $nets] leaf nets with moved registers, [dict size $touched] nets routed again, $violations violations, $antenna_count antenna violations"
  if {$violations > 0 || $antenna_count > 0} {
    error "the trimmed layout does not route clean"
  }
}

# ROUNDS
# The first round judges every leaf on the routed parasitics of the tree
# stage's cells, the leaves of port registers last, against the mean of all
# registers with the others' new cells, and then moves the port registers
# still outside the first move bounds. A trimmed leaf's new wires can take
# its register pin slew at tt past the bound (0.136 ns foreseen, 0.156 ns
# routed for a clkbuf_1), so after each round the trimmed leaves and those
# that traded registers are read on their own extraction, and those over the
# final bound or under the hold floor choose again, and port registers still
# outside the later move bounds move again.
set final_slew 0.145     ;# ns at tt, checked after routing
set first_bounds {0.045 0.040}   ;# ns of the mean at ss and tt, foreseen
set later_bounds {0.045 0.040}   ;# ns of the mean at ss and tt, routed
set last_round 6         ;# release 1.3 took three; the early splits move the mean
set last_change 4        ;# the last round that may move or split port registers
set predicted [dict create]
set moved_leaves [dict create]
set limited [dict create]
set round_leaves $leaves
for {set round 1} {1} {incr round} {
  global_route -start_incremental
  set changed {}
  set port_leaves {}
  foreach leaf $round_leaves {
    if {$round == 1 && [llength [lindex $leaf 3]]} {
      lappend port_leaves $leaf
      continue
    }
    set line [expr {[llength [lindex $leaf 3]] ? [choose $leaf [corner_mean $setup_corner]] : [choose $leaf]}]
    if {$line ne ""} {
      lappend changed [lindex $leaf 0]
      dict set predicted [[lindex $leaf 0] getName] $line
    }
  }
  if {$round == 1} {
    lassign [split_early $round {}] created resized
    foreach new $created {
      lappend changed $new
      dict set predicted [$new getName] "split off early"
      dict set moved_leaves [$new getName] 1
    }
    foreach inst $resized {
      if {$inst ni $changed} { lappend changed $inst }
      dict set predicted [$inst getName] "split early"
      dict set moved_leaves [$inst getName] 1
    }
  }
  if {[llength $port_leaves]} {
    set mean [corner_mean $setup_corner]
    report_line [format "round %d: %d leaves of port registers matched to the mean, %.3f ns at ss" \
      $round [llength $port_leaves] $mean]
    foreach leaf $port_leaves {
      set line [choose $leaf $mean]
      if {$line ne ""} {
        lappend changed [lindex $leaf 0]
        dict set predicted [[lindex $leaf 0] getName] $line
      }
    }
  }
  # The last rounds only choose cells: a move or a split adds wires that the
  # choice cannot yet see (a split leaf foreseen 0.019 ns from the mean was
  # routed 0.076 ns after it), and leaves under one gate move each other, so
  # their choices need rounds of their own to settle.
  set bounds [expr {$round == 1 ? $first_bounds : $later_bounds}]
  set moved_nets {}
  if {$round <= $last_change} {
    set moved_nets [move_ports {*}$bounds $round]
    foreach net $moved_nets { dict set moved_leaves [[[$net getFirstOutput] getInst] getName] 1 }
    foreach new [split_ports {*}$bounds $round $moved_nets] {
      lappend changed $new
      dict set predicted [$new getName] "split off"
      dict set moved_leaves [$new getName] 1
    }
  }
  foreach gate $changed_gates {
    if {$gate ni $changed} { lappend changed $gate }
  }
  set changed_gates {}
  if {[llength $moved_nets] || [llength $changed]} { global_connect }
  if {![llength $changed] && ![llength $moved_nets]} {
    global_route -end_incremental
    break
  }
  route_leaves $changed $moved_nets $round
  extract_all
  refresh_leaves
  set round_leaves {}
  set over_bounds 0
  foreach leaf $leaves {
    lassign $leaf inst pins data_pins
    if {![dict exists $predicted [$inst getName]] && ![dict exists $moved_leaves [$inst getName]]} continue
    lassign [leaf_figures $pins $data_pins] early late slew hold
    if {$slew > $final_slew || $hold < $hold_floor} {
      lappend round_leaves $leaf
      incr over_bounds
      report_line [format "round %d: %s routed with slew %.3f ns at tt and hold %.3f ns" $round [$inst getName] $slew $hold]
    }
  }
  # Port registers outside the later bounds as routed. A leaf that holds
  # them chooses again, a trimmed or split one on its new wires and any other
  # against the mean that the early splits moved (by 0.011 ns at ss on the
  # gated base); the registers that stay outside move.
  set mean_ss [corner_mean $setup_corner]
  set mean_tt [corner_mean $slew_corner]
  foreach leaf $leaves {
    lassign $leaf inst pins data_pins port_pins
    if {$leaf in $round_leaves} continue
    foreach pin $port_pins {
      if {abs([mid_arrival $pin] - $mean_ss) > [lindex $later_bounds 0]
          || abs([mid_arrival $pin $slew_corner] - $mean_tt) > [lindex $later_bounds 1]} {
        lappend round_leaves $leaf
        report_line [format "round %d: %s routed with a port register at %+.3f ns of the mean at ss" \
          $round [$inst getName] [expr {[mid_arrival $pin] - $mean_ss}]]
        break
      }
    }
  }
  set outside 0
  foreach leaf $leaves {
    foreach pin [lindex $leaf 3] {
      if {abs([mid_arrival $pin] - $mean_ss) > [lindex $later_bounds 0]
          || abs([mid_arrival $pin $slew_corner] - $mean_tt) > [lindex $later_bounds 1]} {
        incr outside
      }
    }
  }
  report_line "round $round: $outside port registers outside the later bounds as routed"
  if {![llength $round_leaves] && !$outside} break
  if {$round == $last_round} {
    if {$over_bounds} { error "trimmed leaves still over the bounds after the last round" }
    break
  }
}
set sizes [dict create]
foreach leaf $leaves {
  dict incr sizes [short [[[lindex $leaf 0] getMaster] getName]]
}
report_line "trimmed [dict size $predicted] of [llength $leaves] leaves; leaf cells now: $sizes"
set gate_sizes [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* $name]} { dict incr gate_sizes [short $name] }
}
report_line "gate cells now: $gate_sizes"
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
foreach corner $trim_corners {
  set corner_mean_value [corner_mean $corner]
  set offsets {}
  foreach leaf $leaves {
    foreach pin [lindex $leaf 3] { lappend offsets [expr {[mid_arrival $pin $corner] - $corner_mean_value}] }
  }
  report_line [format "after: %d port registers from %+.3f to %+.3f ns of the mean (%.3f ns) at %s" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner_mean_value $corner]
}
report_line [format "after: clk setup slack %s ns at %s, clk hold slack %s ns at %s and %s ns at %s" \
  [clk_slack max $setup_corner] $setup_corner [clk_slack min $hold_corner] $hold_corner [clk_slack min $setup_corner] $setup_corner]
close $report

write_db $build_dir/5_trim.odb

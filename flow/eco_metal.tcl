source flow/settings.tcl

set metal_dir build/cfeb_metal
if {[info exists ::env(METAL_DIR)]} {
  set metal_dir $::env(METAL_DIR)
}
set eco_reports $metal_dir/reports
file mkdir $eco_reports/route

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
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
proc wire_shapes {net} {
  global shape shape_iterator
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# met5 and via4 hold only the grid and must come out unchanged.
set held_names [dict create met5 1]
foreach via [concat [[$db getTech] getVias] [$block getVias]] {
  if {[[$via getTopLayer] getName] eq "met5"} {
    dict set held_names [$via getName] 1
  }
}

proc held_shapes {} {
  global block held_names
  set shapes {}
  foreach net [$block getNets] {
    foreach item [wire_shapes $net] {
      if {[dict exists $held_names [lindex $item 0]]} {
        lappend shapes [list [$net getName] {*}$item]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set name [$via getName]
        } else {
          set name [[$box getTechLayer] getName]
        }
        if {[dict exists $held_names $name]} {
          lappend shapes [list [$net getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort $shapes]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
  dict set start_wires [$net getName] [wire_shapes $net]
}
set start_held [held_shapes]

# SPARE GATES
# A gate is free while every input sits on its group's tie net and no output
# is connected.
set free_spares [dict create]
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_g\d+$} [$inst getName] -> group]} {
    continue
  }
  dict set spare_groups [$inst getName] $group
  set tie [$block findNet spare_${group}_lo]
  set free [expr {$tie ne "NULL"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
set free_count [llength [concat {*}[dict values $free_spares]]]
puts "spares: [dict size $spare_groups] gates, $free_count free"
if {!$free_count} {
  error "the base database has no free spare gates"
}

# Spare queries
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc nearest_spare {master_name x y} {
  global free_spares
  set best ""
  if {![dict exists $free_spares $master_name]} {
    return ""
  }
  foreach inst [dict get $free_spares $master_name] {
    if {$best eq "" || [distance $inst $x $y] < [distance $best $x $y]} {
      set best $inst
    }
  }
  return $best
}

# Spares and tie nets are dont_touch, which bars any change of their pins. It
# is lifted while they are rewired and put back before the database is written.
set dont_touch_lifted {}
proc lift_dont_touch {object} {
  global dont_touch_lifted
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend dont_touch_lifted $object
  }
}

proc tie_net {inst} {
  global block spare_groups
  $block findNet spare_[dict get $spare_groups [$inst getName]]_lo
}

proc take_spare {inst} {
  global free_spares
  set master_name [[$inst getMaster] getName]
  dict set free_spares $master_name [lsearch -all -inline -not -exact [dict get $free_spares $master_name] $inst]
  lift_dont_touch $inst
  lift_dont_touch [tie_net $inst]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}

proc free_spare {inst} {
  global free_spares
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      $iterm connect [tie_net $inst]
    }
  }
  dict lappend free_spares [[$inst getMaster] getName] $inst
}

# A copied gate may take a spare of another drive strength: the one of its own
# size if free, else the next larger, else the largest below.
proc function_of {master_name} {
  regsub {__clk(inv|buf)_} $master_name {__\1_} master_name
  regexp {^(.*_)(\d+)$} $master_name -> family size
  return [list $family $size]
}

proc spare_sizes {family} {
  global free_spares
  set sizes {}
  dict for {master_name insts} $free_spares {
    lassign [function_of $master_name] spare_family size
    if {$spare_family eq $family && [llength $insts]} {
      lappend sizes $size $master_name
    }
  }
  return [lsort -integer -stride 2 -index 0 $sizes]
}

proc spare_master {master_name} {
  lassign [function_of $master_name] family size
  set sizes [spare_sizes $family]
  if {![llength $sizes]} {
    error "no free spare has the function of $master_name"
  }
  foreach {spare_size spare_master} $sizes {
    if {$spare_size >= $size} {
      return $spare_master
    }
  }
  return [lindex $sizes end]
}

# COMPOSED FUNCTIONS
# A copied gate whose function no spare has is made from several spares. Each
# entry lists its parts in order: the part's cell, the label of its output
# (the copied gate's output pin for the last part, else an internal net named
# after the copy), and its input pins with the copied gate's pin or the
# internal net that each reads. The spare table has none of these functions,
# and which of them the clamp copies depends on how synthesis shares the
# window start logic of the base.
set compositions [dict create \
  sky130_fd_sc_hd__and2_ {
    {nand2_1 t {A A B B}} {inv_1 X {A t}}
  } \
  sky130_fd_sc_hd__and3_ {
    {nand3_1 t {A A B B C C}} {inv_1 X {A t}}
  } \
  sky130_fd_sc_hd__or2_ {
    {nor2_1 t {A A B B}} {inv_1 X {A t}}
  } \
  sky130_fd_sc_hd__or3_ {
    {nor3_1 t {A A B B C C}} {inv_1 X {A t}}
  } \
  sky130_fd_sc_hd__o21ai_ {
    {nor2_1 t {A A1 B A2}} {inv_1 u {A t}} {nand2_1 Y {A u B B1}}
  } \
  sky130_fd_sc_hd__o22ai_ {
    {nor2_1 t {A A1 B A2}} {inv_1 u {A t}} {nor2_1 v {A B1 B B2}} {inv_1 w {A v}}
    {nand2_1 Y {A u B w}}
  } \
  sky130_fd_sc_hd__o221ai_ {
    {nor2_1 t {A A1 B A2}} {inv_1 u {A t}} {nor2_1 v {A B1 B B2}} {inv_1 w {A v}}
    {nand3_1 Y {A u B w C C1}}
  } \
  sky130_fd_sc_hd__xnor2_ {
    {xor2_1 t {A A B B}} {inv_1 Y {A t}}
  }]
set composed_pins [dict create]
set composed_count 0
set composed_inverters [dict create]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal output"
}

# CLAMP
# Each clamp cell first takes the spare nearest to the strip driver, where the
# all-layer revision creates it, and moves to its final spare below. Every
# part of a composed function is a role of its own.
set roles [dict create]
proc take_role {master_name role x y} {
  global roles
  set inst [nearest_spare [spare_master $master_name] $x $y]
  if {$inst eq ""} {
    error "no free spare is left for $role ($master_name)"
  }
  take_spare $inst
  dict set roles $role $inst
  return $inst
}

proc clamp_cell {master_name name near} {
  global block compositions composed_pins composed_count composed_inverters
  lassign [$near getLocation] x y
  lassign [function_of $master_name] family
  if {[llength [spare_sizes $family]] || ![dict exists $compositions $family]} {
    return [take_role $master_name $name $x $y]
  }
  set parts [dict get $compositions $family]
  set internal [dict create]
  set last [expr {[llength $parts] - 1}]
  set index 0
  foreach part $parts {
    lassign $part cell label inputs
    set role [expr {$index == $last ? $name : "${name}_$label"}]
    set inst [take_role sky130_fd_sc_hd__$cell $role $x $y]
    foreach {pin source} $inputs {
      if {[dict exists $internal $source]} {
        [$inst findITerm $pin] connect [dict get $internal $source]
        if {[string match inv_* $cell]} {
          dict set composed_inverters $role ${name}_$source
        }
      } else {
        dict set composed_pins $name $source [$inst findITerm $pin]
      }
    }
    if {$index == $last} {
      dict set composed_pins $name $label [output_iterm $inst]
      set output $inst
    } else {
      set net [odb::dbNet_create $block ${name}_$label]
      [output_iterm $inst] connect $net
      dict set internal $label $net
    }
    incr index
  }
  incr composed_count
  puts "composed: $name ($master_name) from [llength $parts] spares"
  return $output
}

# The copy loop asks for a composed copy's pins through the last part.
proc clamp_pin {cell pin} {
  global composed_pins roles
  dict for {role inst} $roles {
    if {$inst eq $cell && [dict exists $composed_pins $role $pin]} {
      return [dict get $composed_pins $role $pin]
    }
  }
  $cell findITerm $pin
}

source flow/eco_clamp.tcl
puts "composed: $composed_count copies made of several spares"

# DEAD GATES
# A gate of the old cone that nothing reads any more stays where it is, and
# only its output net goes.
set dead_gates 0
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm] || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    puts $cone_report "cut $name [[$inst getMaster] getName] from [$net getName]"
    $iterm disconnect
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    incr dead_gates
  }
}
puts "clamp: $dead_gates gates left without loads, their outputs cut"
close $cone_report

# SPARE CHOICE
# The all-layer revision puts each new cell at the point of the ECO reserve
# nearest to the cells it connects to. Each clamp cell here moves to the free
# spare nearest to that point. Two rounds let the cells that feed each other
# settle.
# Reserve box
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
  }
}
if {[llength $reserve]} {
  puts [format "reserve: (%.2f %.2f) to (%.2f %.2f)" {*}[lmap value $reserve { expr {double($value) / $dbu} }]]
} else {
  puts "reserve: none found, clamp cells go to the spares nearest the cells they connect to"
}

proc target_point {inst} {
  global reserve row_height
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
    lassign $reserve reserve_x0 reserve_y0 reserve_x1 reserve_y1
    set x [expr {min(max($x, $reserve_x0), $reserve_x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $reserve_y0), $reserve_y1 - $row_height)}]
  }
  return [list $x $y]
}

# Rewiring onto another spare
proc move_role {role inst} {
  global roles
  set old [dict get $roles $role]
  take_spare $inst
  foreach iterm [$old getITerms] {
    if {![is_signal $iterm]} {
      continue
    }
    set net [$iterm getNet]
    $iterm disconnect
    [$inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  free_spare $old
  dict set roles $role $inst
}

set targets [dict create]
foreach round {1 2} {
  dict for {role inst} $roles {
    lassign [target_point $inst] x y
    dict set targets $role [list $x $y]
    set best [nearest_spare [[$inst getMaster] getName] $x $y]
    if {$best ne "" && [distance $best $x $y] < [distance $inst $x $y]} {
      move_role $role $best
    }
  }
}

# COMPOSED INVERTERS
# An inverter inside a composed function takes the free inverter nearest to
# the part that drives it, so that the weak nor2_1 or nor3_1 ahead of it
# drives a short net and the inverter the long one. On the gated base the or3
# copy's nor3_1 lay 80 um from its inverter in another group and read 1.8 ns
# of slew at ss through the output buffer that it then took.
dict for {role driver_role} $composed_inverters {
  set inst [dict get $roles $role]
  lassign [[dict get $roles $driver_role] getLocation] x y
  set best ""
  foreach master_name {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2} {
    set candidate [nearest_spare $master_name $x $y]
    if {$candidate ne "" && ($best eq "" || [distance $candidate $x $y] < [distance $best $x $y])} {
      set best $candidate
    }
  }
  if {$best ne "" && [distance $best $x $y] < [distance $inst $x $y]} {
    move_role $role $best
    dict set targets $role [list $x $y]
  }
  puts [format "composed inverter: %s on %s, %.1f um from its driver" $role [[dict get $roles $role] getName] \
    [expr {double([distance [dict get $roles $role] $x $y]) / $dbu}]]
}

# DRIVE STRENGTH
# The all-layer revision's sizing rule, with a larger spare of the same
# function in place of a larger cell.
estimate_parasitics -placement
set slew_target 0.5
proc output_slew {inst} {
  get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slew_max
}

dict for {role inst} $roles {
  lassign [function_of [[$inst getMaster] getName]] family size
  lassign [dict get $targets $role] x y
  foreach {larger master_name} [spare_sizes $family] {
    if {[output_slew $inst] <= $slew_target} {
      break
    }
    if {$larger <= $size} {
      continue
    }
    set inst [nearest_spare $master_name $x $y]
    move_role $role $inst
    estimate_parasitics -placement
  }
  puts [format "drive: %s on %s %s, output slew %.3f ns" $role [$inst getName] [[$inst getMaster] getName] [output_slew $inst]]
}

# OUTPUT BUFFERS
# A clamp role that no spare size brings under the target hands its loads to
# the buf_8 (or buf_4) of the spare group nearest to it, as the all-layer
# revision does with a new buffer. On the gated base the majority's loads lay
# far from the window reserve, and its spare maj3_1 read 1.825 ns here.
set output_buffers [dict create]
dict for {role inst} $roles {
  if {[output_slew $inst] <= $slew_target} {
    continue
  }
  lassign [$inst getLocation] x y
  set buffer [nearest_spare sky130_fd_sc_hd__buf_8 $x $y]
  set light [nearest_spare sky130_fd_sc_hd__buf_4 $x $y]
  if {$light ne "" && ($buffer eq "" || [distance $light $x $y] < [distance $buffer $x $y])} {
    set buffer $light
  }
  if {$buffer eq ""} {
    error "no free spare buffer is left to drive the output of $role"
  }
  take_spare $buffer
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm isOutputSignal]} { set output_net [$iterm getNet] }
  }
  set copy [odb::dbNet_create $block [$output_net getName]_buffered]
  foreach load [$output_net getITerms] {
    if {![$load isOutputSignal]} {
      $load connect $copy
    }
  }
  [$buffer findITerm A] connect $output_net
  [$buffer findITerm X] connect $copy
  estimate_parasitics -placement
  # A buffer whose own output is still over the target is compared with the
  # three free buffers of each size nearest to the clamp cell and nearest to
  # the point halfway to its loads' centre, and the one with the lowest
  # estimated slew at its own output and the clamp cell's stays. On the gated
  # base a buf_4 beside the clamp's inverter read 0.631 ns here and 0.756 ns
  # at ss in the sign-off, its loads spread over three spare groups and a
  # gate of the old cone.
  if {[output_slew $buffer] > $slew_target} {
    set load_x 0
    set load_y 0
    set loads [lmap load [$copy getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
    foreach load $loads {
      lassign [[$load getInst] getLocation] lx ly
      incr load_x $lx
      incr load_y $ly
    }
    set middle_x [expr {($x + $load_x / [llength $loads]) / 2}]
    set middle_y [expr {($y + $load_y / [llength $loads]) / 2}]
    set candidates {}
    foreach master_name {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4} {
      if {![dict exists $free_spares $master_name]} {
        continue
      }
      foreach point [list [list $x $y] [list $middle_x $middle_y]] {
        lassign $point px py
        set ranked [lsort -integer -index 0 [lmap spare [dict get $free_spares $master_name] { list [distance $spare $px $py] $spare }]]
        foreach item [lrange $ranked 0 2] {
          if {[lindex $item 1] ni $candidates} {
            lappend candidates [lindex $item 1]
          }
        }
      }
    }
    set best [list [expr {max([output_slew $buffer], [output_slew $inst])}] $buffer]
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    foreach candidate $candidates {
      take_spare $candidate
      [$candidate findITerm A] connect $output_net
      [$candidate findITerm X] connect $copy
      estimate_parasitics -placement
      set worst [expr {max([output_slew $candidate], [output_slew $inst])}]
      [$candidate findITerm A] disconnect
      [$candidate findITerm X] disconnect
      free_spare $candidate
      if {$worst < [lindex $best 0]} {
        set best [list $worst $candidate]
      }
    }
    set chosen [lindex $best 1]
    if {$chosen ne $buffer} {
      free_spare $buffer
      take_spare $chosen
      set buffer $chosen
    }
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm X] connect $copy
    estimate_parasitics -placement
    # Still over the target, the loads are cut in two along the longer side
    # of their spread, and the farther half from the buffer takes a buffer of
    # its own, nearest to that half's centre, driven by the clamp cell.
    if {[output_slew $buffer] > $slew_target && [llength $loads] >= 2} {
      set places [lmap load $loads { [$load getInst] getLocation }]
      set xs [lmap place $places { lindex $place 0 }]
      set ys [lmap place $places { lindex $place 1 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set order [lmap item [lsort -integer -index 1 [lmap load $loads place $places { list $load [lindex $place $axis] }]] { lindex $item 0 }]
      set halves [list [lrange $order 0 [expr {[llength $order] / 2 - 1}]] [lrange $order [expr {[llength $order] / 2}] end]]
      lassign [$buffer getLocation] bx by
      set far ""
      foreach half $halves {
        set hx 0
        set hy 0
        foreach load $half {
          lassign [[$load getInst] getLocation] lx ly
          incr hx $lx
          incr hy $ly
        }
        set hx [expr {$hx / [llength $half]}]
        set hy [expr {$hy / [llength $half]}]
        set reach [expr {abs($hx - $bx) + abs($hy - $by)}]
        if {$far eq "" || $reach > [lindex $far 0]} {
          set far [list $reach $half $hx $hy]
        }
      }
      lassign $far - half hx hy
      set before [expr {max([output_slew $buffer], [output_slew $inst])}]
      set second [nearest_spare sky130_fd_sc_hd__buf_8 $hx $hy]
      set light [nearest_spare sky130_fd_sc_hd__buf_4 $hx $hy]
      if {$light ne "" && ($second eq "" || [distance $light $hx $hy] < [distance $second $hx $hy])} {
        set second $light
      }
      if {$second ne ""} {
        take_spare $second
        set second_net [odb::dbNet_create $block [$output_net getName]_buffered_far]
        foreach load $half {
          $load connect $second_net
        }
        [$second findITerm A] connect $output_net
        [$second findITerm X] connect $second_net
        estimate_parasitics -placement
        set after [expr {max([output_slew $buffer], [output_slew $second], [output_slew $inst])}]
        if {$after < $before} {
          set far_role eco_output_buffer_[dict size $output_buffers]_far
          dict set output_buffers $far_role $second
          dict set targets $far_role [list $hx $hy]
          puts [format "output buffer: %s takes %d far loads of %s, output slews %.3f and %.3f ns" \
            [$second getName] [llength $half] $role [output_slew $buffer] [output_slew $second]]
        } else {
          foreach load $half {
            $load connect $copy
          }
          [$second findITerm A] disconnect
          [$second findITerm X] disconnect
          odb::dbNet_destroy $second_net
          free_spare $second
          estimate_parasitics -placement
        }
      }
    }
  }
  dict set targets eco_output_buffer_[dict size $output_buffers] [list $x $y]
  dict set output_buffers eco_output_buffer_[dict size $output_buffers] $buffer
  puts [format "output buffer: %s takes the loads of %s, output slew %.3f ns" [$buffer getName] $role [output_slew $buffer]]
}

# SOURCE BUFFERS
# Where a clamp input's slew is over the target, a spare buffer takes over
# the clamp's pins on that strip copy: the buf_8 or buf_4 nearest to those
# pins. Where the copy's driver lies farther than driver_reach from them, a
# second spare buffer by the driver feeds that one, so that the long wire
# hangs on a buffer and the copy's net gains only a pin beside its driver.
# The copy's own loads stay where they are. On release 1.3's base a single
# buffer stood by the driver and took the far loads as well; on the gated
# base the composed copies put up to ten clamp pins on one copy, and such a
# buffer, a light group's buf_4 about 600 um from the clamp, read 1.10 ns of
# slew at ss. A buffer by the clamp alone, fed from a strip flop 600 um away,
# put 169 fF on the flop.
set driver_reach [expr {150 * $dbu}]
estimate_parasitics -placement
set source_buffers [dict create]
set clamp_cells [dict create]
dict for {role inst} $roles {
  dict set clamp_cells [$inst getName] 1
}
proc nearest_buffer {x y} {
  set buffer [nearest_spare sky130_fd_sc_hd__buf_8 $x $y]
  set light [nearest_spare sky130_fd_sc_hd__buf_4 $x $y]
  if {$light ne "" && ($buffer eq "" || [distance $light $x $y] < [distance $buffer $x $y])} {
    set buffer $light
  }
  if {$buffer eq ""} {
    error "no free spare buffer is left near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
  }
  take_spare $buffer
  return $buffer
}
set source_nets {}
dict for {role inst} $roles {
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm] || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[string match eco_* [$net getName]] || [net_driver $net] eq "NULL" || $net in $source_nets} {
      continue
    }
    if {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max] > $slew_target} {
      lappend source_nets $net
    }
  }
}
foreach net $source_nets {
  set pins {}
  set x 0
  set y 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || ![dict exists $clamp_cells [[$load getInst] getName]]} {
      continue
    }
    lappend pins $load
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set index [dict size $source_buffers]
  set buffer [nearest_buffer $x $y]
  dict set source_buffers eco_strip_buffer_$index $buffer
  dict set targets eco_strip_buffer_$index [list $x $y]
  set copy [odb::dbNet_create $block eco_strip_copy_$index]
  foreach pin $pins {
    $pin connect $copy
  }
  [$buffer findITerm X] connect $copy
  lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
  set feed ""
  if {abs($driver_x - $x) + abs($driver_y - $y) > $driver_reach} {
    set feed [nearest_buffer $driver_x $driver_y]
    dict set source_buffers eco_strip_feed_$index $feed
    dict set targets eco_strip_feed_$index [list $driver_x $driver_y]
    set feed_net [odb::dbNet_create $block eco_strip_feed_$index]
    [$feed findITerm A] connect $net
    [$feed findITerm X] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    # A feed whose output slew is still over the target gets a repeater
    # halfway to the buffer that it feeds: on the gated base the feeds' buf_4
    # read up to 0.92 ns at ss over about 600 um.
    estimate_parasitics -placement
    if {[output_slew $feed] > $slew_target} {
      lassign [$feed getLocation] feed_x feed_y
      lassign [$buffer getLocation] buffer_x buffer_y
      set middle_x [expr {($feed_x + $buffer_x) / 2}]
      set middle_y [expr {($feed_y + $buffer_y) / 2}]
      set repeater [nearest_buffer $middle_x $middle_y]
      dict set source_buffers eco_strip_repeater_$index $repeater
      dict set targets eco_strip_repeater_$index [list $middle_x $middle_y]
      set repeated_net [odb::dbNet_create $block eco_strip_repeated_$index]
      [$buffer findITerm A] connect $repeated_net
      [$repeater findITerm A] connect $feed_net
      [$repeater findITerm X] connect $repeated_net
      estimate_parasitics -placement
      puts [format "source buffer: %s repeats the feed of %s halfway, output slews %.3f and %.3f ns" \
        [$repeater getName] [$buffer getName] [output_slew $feed] [output_slew $repeater]]
    }
  } else {
    [$buffer findITerm A] connect $net
  }
  estimate_parasitics -placement
  puts [format "source buffer: %s takes %d clamp pins from %s%s, output slew %.3f ns" \
    [$buffer getName] [llength $pins] [$net getName] \
    [expr {$feed eq "" ? "" : [format ", fed by %s (output slew %.3f ns)" [$feed getName] [output_slew $feed]]}] \
    [output_slew $buffer]]
}

# Input slews
estimate_parasitics -placement
dict for {role inst} $roles {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && ![$iterm isOutputSignal]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      puts [format "input: %s/%s slew %.3f ns" [$inst getName] [[$iterm getMTerm] getName] [get_property $pin slew_max]]
    }
  }
}
puts "source buffers: [dict size $source_buffers]"

# An input that the clamp left open goes back to the tie net.
set used [dict merge $roles $source_buffers $output_buffers]
dict for {role inst} $used {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect [tie_net $inst]
      puts "tied: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# ROUTING
# Every net whose pins changed loses its wire, tie nets included.
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  lappend changed_nets $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "routing: [llength $changed_nets] nets with changed pins lose their wires"
global_route -end_incremental

# The router may cure antennas with bridges only, since a diode is a new cell.
detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -bridge_antennas \
  -output_drc $eco_reports/route/drc.rpt \
  -verbose 1
set route_violations [drt::detailed_route_num_drvs]

# Antennas
for {set round 1} {$round <= 3} {incr round} {
  set antenna_count [check_antennas -report_file $eco_reports/route/antenna_$round.rpt]
  puts "antenna round $round: $antenna_count violations"
  if {$antenna_count == 0} {
    break
  }
  repair_antennas $diode_cell -jumper_only
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -bridge_antennas \
    -output_drc $eco_reports/route/drc.rpt \
    -verbose 1
  set route_violations [drt::detailed_route_num_drvs]
}
if {$antenna_count} {
  puts "antenna: $antenna_count violations left that only diodes would cure, and a metal-only change adds none"
}

foreach object $dont_touch_lifted {
  $object setDoNotTouch 1
}

# CELL COUNT
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    lappend added "$name $master_name"
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location start_orient start_status
  if {$master_name ne $start_master} {
    lappend resized "$name $start_master $master_name"
  }
  if {[$inst getLocation] ne $start_location || [$inst getOrient] ne $start_orient || [$inst getPlacementStatus] ne $start_status} {
    lappend moved "$name $master_name"
  }
}
set removed {}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name [lindex [dict get $start_cells $name] 0]"
  }
}
set channel [open $eco_reports/cells.rpt w]
foreach {title entries} [list added $added removed $removed resized $resized moved $moved] {
  puts $channel "$title [llength $entries]"
  foreach entry $entries {
    puts $channel "  $entry"
  }
}
set cell_changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set summary [format "metal ECO cells: %d added, %d removed, %d resized, %d moved" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts $channel $summary
close $channel
puts $summary

# SPARES USED
set channel [open $eco_reports/spares.rpt w]
puts $channel [format "%-24s %-22s %-26s %-18s %8s" role spare cell group distance]
dict for {role inst} $used {
  lassign [dict get $targets $role] x y
  puts $channel [format "%-24s %-22s %-26s %-18s %8.1f" $role [$inst getName] [[$inst getMaster] getName] \
    [dict get $spare_groups [$inst getName]] [expr {double([distance $inst $x $y]) / $dbu}]]
}
puts $channel "Distances in um, from the point of the reserve where the all-layer revision puts the cell,"
puts $channel "for a source buffer from the clamp pins that it drives, for its feed from the strip copy's driver,"
puts $channel "for a repeater from the point halfway along its feed, and for an output buffer from its clamp cell."
close $channel
puts "spares used: [dict size $used]"

# ROUTED NETS
# A net counts as rerouted when any shape of its wire differs from the start,
# so neighbours that the router moved count too.
set rerouted {}
set moved_by_router {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq [wire_shapes $net]} {
    continue
  }
  lappend rerouted $name
  if {$name ni $changed_nets} {
    lappend moved_by_router $name
  }
}
set gone {}
foreach name [dict keys $start_wires] {
  if {[$block findNet $name] eq "NULL"} {
    lappend gone $name
  }
}
set held_same [expr {[held_shapes] eq $start_held}]
set channel [open $eco_reports/route/nets.rpt w]
puts $channel "rerouted [llength $rerouted], of them with changed pins [expr {[llength $rerouted] - [llength $moved_by_router]}], moved by the router [llength $moved_by_router]"
foreach name $rerouted {
  puts $channel "  [expr {$name in $moved_by_router ? {moved} : {pins}}] $name"
}
puts $channel "removed [llength $gone]"
foreach name $gone {
  puts $channel "  $name"
}
puts $channel "router violations $route_violations, antenna violations $antenna_count"
puts $channel "met5 and via4: [llength $start_held] shapes, [expr {$held_same ? {unchanged} : {CHANGED}}]"
close $channel
puts "routing: [llength $rerouted] nets rerouted ([llength $moved_by_router] of them moved by the router), [llength $gone] removed, $route_violations router violations"
puts "met5 and via4: [llength $start_held] shapes, [expr {$held_same ? {unchanged} : {changed}}]"

# Checks against the base
if {$cell_changes} {
  error "a metal-only change may not add, remove, resize or move a cell"
}
if {!$held_same} {
  error "met5 or via4 differ from the base"
}

# OUTPUTS
write_db $metal_dir/6_final.odb
write_def $metal_dir/6_final.def
write_verilog $metal_dir/6_final.v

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

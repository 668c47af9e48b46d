source flow/settings.tcl

read_db $build_dir/2_place.odb
read_libraries
read_sdc $func_sdc
set_rc
set_dont_use $dont_use
set stage_reports $report_dir/cts
file mkdir $stage_reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE SETTINGS
# Sizes and loads are derived in the specification (Clock tree).
set latency_limit 3.5        ;# ns at ss and ff, both clocks
set leaf_size 25             ;# registers under one leaf buffer
set port_leaf_size 4         ;# port registers under one leaf buffer
set strip_width 60           ;# um, the column's strips
set section_length 300       ;# um of a strip or band that one driver takes
set feed_sections 4          ;# sections that one band feed drives
set driver_master sky130_fd_sc_hd__clkbuf_16
set position_master sky130_fd_sc_hd__sdlclkp_2   ;# drives one leaf input, where an _4 is no faster
set leaf_master sky130_fd_sc_hd__clkbuf_8
set leaf_span 100            ;# um, the longest side of a leaf's group
set leaf_slew 0.21           ;# ns at ss, for under 0.15 ns at tt
# Arrival at ss after extraction less that on global routes, over the feed
# stage and over the section stage of each band and of the strips, measured on
# the base (Runs, r20). Gates and leaves agree within 0.01 ns. The bands are
# channels with few wires beside the tree's, where extraction finds less
# coupling than the estimate's average per um, and the sparsest lose most.
set route_bias {
  band_0 {feed -0.200 section -0.143}
  band_1 {feed -0.075 section -0.058}
  band_2 {feed -0.103 section -0.086}
  band_3 {feed -0.072 section -0.046}
  strip  {feed -0.021 section -0.005}
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "no cell $name" }
  return $found
}

proc place_cell {name master_name x y} {
  global block
  set inst [odb::dbInst_create $block [master $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Balanced bisection along the longer side, until no group holds more than
# the leaf size or spans more than the leaf span. Each member is {iterm x y}.
proc split_groups {members size span} {
  set count [llength $members]
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {int(ceil(double($count) / $size))}]
  if {$count > 1 && max($width, $height) > $span} { set groups [expr {max($groups, 2)}] }
  if {$groups <= 1} { return [list $members] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $members]
  set cut [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
  # A group that fits one leaf by count but not by span is cut at its widest
  # gap, so that a gated group spread over a few clusters takes a leaf for
  # each cluster rather than for each half.
  if {$count <= $size} {
    set widest -1
    for {set index 1} {$index < $count} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_groups [lrange $sorted $cut end] $size $span]
}

# FLOORPLAN BY QUERY
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set stack_east 0
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set stack_east [expr {max($stack_east, [$box xMax])}]
  set merged 0
  for {set index 0} {$index < [llength $macro_rows]} {incr index} {
    lassign [lindex $macro_rows $index] low high east
    if {[$box yMin] < $high && [$box yMax] > $low} {
      lset macro_rows $index [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}] \
        [expr {max($east, [$box xMax])}]]
      set merged 1
    }
  }
  if {!$merged} { lappend macro_rows [list [$box yMin] [$box yMax] [$box xMax]] }
}
set macro_rows [lsort -integer -index 0 $macro_rows]

set column_x0 [$core xMax]
foreach row [$block getRows] {
  set x [[$row getBBox] xMin]
  if {$x >= $stack_east && $x < $column_x0} { set column_x0 $x }
}
set spine_x [expr {$column_x0 + 3 * $dbu}]

# Bands are the channels between macro rows and the strips at the core's
# north and south edges.
set bands {}
set bottom $core_y0
foreach row $macro_rows {
  lassign $row low high
  if {$low > $bottom} { lappend bands [list $bottom $low] }
  set bottom $high
}
if {$bottom < $core_y1} { lappend bands [list $bottom $core_y1] }
set band_names {}
for {set index 0} {$index < [llength $bands]} {incr index} {
  lappend band_names band_$index
}

set column_x1 [$core xMax]
set strip_count [expr {max(1, int(round(($column_x1 - $column_x0) / double($strip_width * $dbu))))}]
set strip_pitch [expr {($column_x1 - $column_x0) / double($strip_count)}]

# A sink of the column goes to the strip that holds it, and one in the pocket
# east of a shorter macro row to a strip of its own. Any other sink west of
# the column goes to the nearest band.
proc region_of {x y} {
  global column_x0 macro_rows bands strip_pitch strip_count
  if {$x >= $column_x0} {
    return strip_[expr {min($strip_count - 1, int(($x - $column_x0) / $strip_pitch))}]
  }
  foreach row $macro_rows {
    lassign $row low high east
    if {$y > $low && $y < $high && $x >= $east} { return strip_$strip_count }
  }
  set best 0
  set best_distance 1e30
  for {set index 0} {$index < [llength $bands]} {incr index} {
    lassign [lindex $bands $index] low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return band_$best
}

# SINKS
# Every sink of clk is a register, an SRAM clock pin or a clock gate. A gate's
# registers are grouped by leaf and every group gets a copy of the gate, with
# all its inputs, so no gate drives more than one leaf. Ungated registers
# (spare flops included) are grouped by leaf within their strip or band, and
# each group gets the same gate cell with its enable tied on, so that gated
# and ungated registers see the same cells at every corner.
set clock_net [$block findNet clk]
set ungated [dict create]
set ungated_ports [dict create]

# Port registers take leaves of their own of at most four, so
# that the trim has cells fine enough to bring each leaf to the mean. They are
# found by the same query as in the trim stage.
set port_registers [dict create]
foreach pin [concat \
    [get_fanout -from [get_ports {adc_* fc_* ro_ready}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {tp_* ro_data* ro_valid ro_last}] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
}
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set output [$inst findITerm GCLK]
  if {$output ne "NULL"} {
    set members {}
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      lappend members [list $sink {*}[iterm_location $sink]]
    }
    lappend gates [list $inst $members]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macro_pins [list $iterm {*}[iterm_location $iterm]]
  } else {
    lassign [iterm_location $iterm] x y
    if {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
      dict lappend ungated_ports [region_of $x $y] [list $iterm $x $y]
    } else {
      dict lappend ungated [region_of $x $y] [list $iterm $x $y]
    }
  }
}

# POSITIONS
# A position is a gate cell and its leaf buffer. Each entry: name, gate
# instance or "", members, region.
set positions {}
foreach entry $gates {
  lassign $entry gate members
  set index 0
  foreach group [split_groups $members $leaf_size [expr {$leaf_span * $dbu}]] {
    lassign [centre $group] x y
    lappend positions [list [$gate getName] $gate $index $group [region_of $x $y]]
    incr index
  }
}
dict for {region members} $ungated {
  set index 0
  foreach group [split_groups $members $leaf_size [expr {$leaf_span * $dbu}]] {
    lappend positions [list clock_${region}_group_$index "" 0 $group $region]
    incr index
  }
}
dict for {region members} $ungated_ports {
  set index 0
  foreach group [split_groups $members $port_leaf_size [expr {$leaf_span * $dbu}]] {
    lappend positions [list clock_${region}_ports_$index "" 0 $group $region]
    incr index
  }
}
# An SRAM clock pin has a position and leaf of its own beside the pin.
foreach pin $macro_pins {
  lassign $pin iterm x y
  set name clock_[string map {. _ / _ \\ {} \[ _ \] _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  lappend positions [list $name "" 0 [list $pin] [region_of $x $y]]
}

# TRUNK
# The root stands under the clock pin. The spine runs from beside it down the
# west edge of the column past the mouths of the bands, and the crest runs
# east across the middle of the column over its strips. Each band has a feed
# driver at its mouth and each strip one at its middle, and each feed runs
# the length of its region. Along the feed, sections of
# about 300 um each have a driver at their middle, and a section is one net,
# never repeated, that every position in it hangs on. A clkbuf_16 at ss
# reaches the 0.5 ns slew limit at about 0.3 pF, and a whole band (1,500 um of
# wire and its positions) is about 0.47 pF, hence the sections.
set root_y [expr {$core_y1 - 4 * $dbu}]
set root [place_cell clock_root_buffer $driver_master $spine_x $root_y]
[$root findITerm A] connect $clock_net
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root} { $iterm disconnect }
}
set root_net [clock_net clock_root]
[$root findITerm X] connect $root_net
set trunk_nets [list clock_root]

proc trunk_driver {name input x y} {
  global driver_master trunk_nets
  set driver [place_cell ${name}_buffer $driver_master $x $y]
  [$driver findITerm A] connect $input
  set net [clock_net $name]
  [$driver findITerm X] connect $net
  lappend trunk_nets $name
  return $net
}

# The strips' wire is on met4 and the bands' on met3, which carries half as
# much again per um, so the bands come later. A lead cell ahead of each
# segment driver takes that up once: a buffer for the spine, and for the crest
# the delay cell that the matching below chooses.
set crest_y [expr {($core_y0 + $core_y1) / 2.0}]
set spine_lead [trunk_driver clock_spine_lead $root_net $spine_x [expr {$root_y - 8 * $dbu}]]
set crest_lead [trunk_driver clock_crest_lead $root_net [expr {$spine_x + 8 * $dbu}] $crest_y]
set segments [dict create \
  band [trunk_driver clock_spine $spine_lead $spine_x [expr {$root_y - 16 * $dbu}]] \
  strip [trunk_driver clock_crest $crest_lead [expr {$spine_x + 16 * $dbu}] $crest_y]]
# The spine is cut at the crest. Its driver under the root takes the feeds of
# the bands north of the crest, and a second driver at the mouth of the
# northernmost band south of it takes the rest, both on the spine lead's net.
# A single spine driver carries 1,380 um of wide wire and the inputs of every
# band feed, near and far, which reads 0.49 ns of slew at ss.
set south_y ""
foreach band $bands {
  set middle [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
  if {$middle < $crest_y && ($south_y eq "" || $middle > $south_y)} { set south_y $middle }
}
if {$south_y ne ""} {
  dict set segments band_south [trunk_driver clock_spine_south $spine_lead $spine_x [expr {$south_y + 8 * $dbu}]]
}
set pocket_x $column_x0
foreach row $macro_rows { set pocket_x [expr {min($pocket_x, [lindex $row 2])}] }
set pocket_x [expr {($pocket_x + $column_x0) / 2.0}]

set region_positions [dict create]
foreach position $positions {
  dict lappend region_positions [lindex $position 4] [centre [lindex $position 3]]
}
set branch_nets [dict create]
set branch_sections [dict create]
foreach region [lsort -dictionary [dict keys $region_positions]] {
  set points [dict get $region_positions $region]
  lassign [split $region _] kind index
  if {$kind eq "strip"} {
    set axis 1
    set feed_x [expr {$index < $strip_count ? $column_x0 + ($index + 0.5) * $strip_pitch : $pocket_x}]
    set feed_y $crest_y
  } else {
    set axis 0
    lassign [lindex $bands $index] low high
    set feed_x $spine_x
    set feed_y [expr {($low + $high) / 2.0}]
  }
  set segment $kind
  if {$kind eq "band" && $feed_y < $crest_y} { set segment band_south }
  set feed [trunk_driver clock_feed_$region [dict get $segments $segment] $feed_x $feed_y]
  set along [lmap point $points { lindex $point $axis }]
  set low_end [tcl::mathfunc::min {*}$along]
  set length [expr {[tcl::mathfunc::max {*}$along] - $low_end}]
  set sections [expr {max(1, int(ceil($length / double($section_length * $dbu))))}]
  set pitch [expr {max(1.0, $length / double($sections))}]
  dict set branch_sections $region [list $axis $low_end $pitch $sections]
  set used [lsort -unique -integer [lmap value $along { expr {min($sections - 1, int(($value - $low_end) / $pitch))} }]]
  # A band feed with five sections of clkbuf_16 inputs reads 0.51 to 0.54 ns
  # of slew at its far end at ss, over the 0.5 ns limit, so a band feed with
  # more than four sections gives the farthest third of them (at least one) a
  # second feed from the mouth. An even split left the near feed with half
  # the wire and 0.12 ns ahead of the others, more than its sections could
  # take up.
  set far_feed ""
  if {$kind eq "band" && [llength $used] > $feed_sections} {
    set far_feed [trunk_driver clock_feed_${region}_far [dict get $segments $segment] $feed_x [expr {$feed_y + 4 * $dbu}]]
    set far_sections [lrange $used 0 [expr {[llength $used] / 3 - 1}]]
  }
  foreach section $used {
    set middle [expr {$low_end + ($section + 0.5) * $pitch}]
    set x [expr {$axis == 0 ? $middle : $feed_x}]
    set y [expr {$axis == 0 ? $feed_y : $middle}]
    set driver [expr {$far_feed ne "" && $section in $far_sections ? $far_feed : $feed}]
    dict set branch_nets "$region $section" [trunk_driver clock_${region}_$section $driver $x $y]
  }
}

# The wide rule stands on the trunk above the feeds. Feeds and sections carry
# their positions along their whole length, where the wider wire's capacitance
# costs more than its resistance saves: with the rule on them the slowest pin
# of the tree came to 0.491 ns at ss against 0.456 ns without (Runs, r20).
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net {clock_root clock_spine_lead clock_crest_lead clock_spine clock_spine_south clock_crest} {
  assign_ndr -ndr clock_trunk -net $net
}
# The feeds keep the normal width at three times the spacing on met3 and
# met4, which takes 3 to 12% of capacitance off their long runs.
create_ndr -name clock_feed -spacing {met3:met4 *3}
foreach net [$block getNets] {
  if {[string match clock_feed_* [$net getName]]} {
    assign_ndr -ndr clock_feed -net [$net getName]
  }
}

proc section_of {region x y} {
  global branch_sections
  lassign [dict get $branch_sections $region] axis low_end pitch sections
  set value [expr {$axis == 0 ? $x : $y}]
  expr {min($sections - 1, max(0, int(($value - $low_end) / $pitch)))}
}

# GATES AND LEAVES
# Gates are copied with all their inputs. A tied position has a tie cell of
# its own beside it.
set position_count 0
set clone_count 0
set tied_count 0
set leaf_count 0
set leaf_report {}
foreach position $positions {
  lassign $position name gate index members region
  lassign [centre $members] x y
  if {$gate eq ""} {
    set cell [place_cell ${name}_gate $position_master $x $y]
    set tie [place_cell ${name}_tie $tie_cell $x $y]
    set high [odb::dbNet_create $block ${name}_on]
    set low [odb::dbNet_create $block ${name}_off]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    [$cell findITerm GATE] connect $high
    [$cell findITerm SCE] connect $low
    incr tied_count
  } elseif {$index == 0} {
    set cell $gate
    $cell swapMaster [master $position_master]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
  } else {
    set cell [place_cell ${name}_copy_$index $position_master $x $y]
    foreach pin {GATE SCE} {
      [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    incr clone_count
  }
  set clk_pin [$cell findITerm CLK]
  if {[$clk_pin getNet] ne "NULL"} { $clk_pin disconnect }
  $clk_pin connect [dict get $branch_nets "$region [section_of $region $x $y]"]

  set gate_output [$cell findITerm GCLK]
  if {$gate eq "" || $index > 0} {
    set gate_net [clock_net ${name}_gclk_$index]
    $gate_output connect $gate_net
  } else {
    set gate_net [$gate_output getNet]
  }
  set leaf [place_cell ${name}_leaf_${index}_buffer $leaf_master $x $y]
  foreach member $members {
    set sink [lindex $member 0]
    $sink disconnect
  }
  [$leaf findITerm A] connect $gate_net
  set leaf_net [clock_net ${name}_leaf_$index]
  [$leaf findITerm X] connect $leaf_net
  foreach member $members {
    [lindex $member 0] connect $leaf_net
  }
  incr position_count
  incr leaf_count
}
puts "clock tree: [dict size $port_registers] port registers"
puts [format "clock tree: %d strips, %d bands, %d positions (%d gates copied, %d tied on), %d leaves" \
  $strip_count [llength $bands] $position_count $clone_count $tied_count $leaf_count]

# REGISTER PORT CLOCK
# reg_clk keeps a tree of its own: a root under its pin and one level of
# leaves.
set port_net [$block findNet reg_clk]
set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set port_members {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend port_members [list $iterm {*}[iterm_location $iterm]] }
}
set port_root [place_cell reg_clk_root_buffer $driver_master \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {$core_y1 - 4 * $dbu}]]
foreach member $port_members { [lindex $member 0] disconnect }
[$port_root findITerm A] connect $port_net
set port_trunk [clock_net reg_clk_root]
[$port_root findITerm X] connect $port_trunk
set index 0
foreach group [split_groups $port_members $leaf_size [expr {$leaf_span * $dbu}]] {
  lassign [centre $group] x y
  set leaf [place_cell reg_clk_leaf_${index}_buffer $leaf_master $x $y]
  [$leaf findITerm A] connect $port_trunk
  set net [clock_net reg_clk_leaf_$index]
  [$leaf findITerm X] connect $net
  foreach member $group { [lindex $member 0] connect $net }
  incr index
}
puts "reg_clk: [llength $port_members] registers on $index leaves"

set_placement_padding -masters $tie_cell -left 1 -right 1
global_connect
detailed_placement
check_placement -verbose

# TIMING WITH THE TREE
# The tree is timed on global routes. The placement estimate prices the wide
# wires of the trunk as narrow ones and put the bands 0.3 ns late, where the
# extraction found them on time.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} {met1 0.15 met2 0.05 met3 0.05 met4 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc route_tree {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
route_tree

# MATCHING
# The stages of one level differ by their loads: a band's feed and halves
# carry three times a rib's wire, and leaves differ in spread. Level by level
# from the root, each driver takes the size of the list whose arrival at its
# loads at ss comes nearest to the latest arrival that the level reaches at
# its full size, within the slew bound.
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::setup_corner -digits 6 $pin }
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
  error "no arrival at [get_full_name $pin]"
}

proc load_figures {inst} {
  set arrivals {}
  set slew 0.0
  foreach iterm [[[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {[llength $arrivals] < 8} { lappend arrivals [late_arrival $pin] }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $slew
}

# The region (band_N or strip_N) that a driver of the tree serves.
proc region_served {inst} {
  set name [$inst getName]
  if {[regexp {^clock_(?:feed_)?((?:strip|band)_\d+)} $name -> region]} { return $region }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[regexp {^clock_((?:strip|band)_\d+)_\d+$} [$net getName] -> region]} { return $region }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Each driver can reach a set of arrivals, one for each size within the slew
# bound. The level's target lies midway between the latest of the earliest
# arrivals and the earliest of the latest ones, so the spread left over is
# set by the drivers that can't reach it.
# The offset at the loads of a feed is its own stage's, at those of a section
# the feed's and the section's.
proc bias {region level} {
  if {$region eq ""} { return 0.0 }
  set entry [expr {[dict exists $::route_bias $region] ? $region : [lindex [split $region _] 0]}]
  set feed [dict get $::route_bias $entry feed]
  expr {$level eq "feed" ? $feed : $feed + [dict get $::route_bias $entry section]}
}

proc match_level {insts masters slew_bound level} {
  set reach [dict create]
  set latest_early 0.0
  set earliest_late 1e9
  foreach inst $insts {
    set offset [bias [region_served $inst] $level]
    set options {}
    foreach name $masters {
      $inst swapMaster [master $name]
      lassign [load_figures $inst] arrival slew
      if {$slew <= $slew_bound || $name eq [lindex $masters end]} {
        lappend options [list $name [expr {$arrival + $offset}]]
      }
    }
    dict set reach $inst $options
    set arrivals [lmap option $options { lindex $option 1 }]
    set latest_early [expr {max($latest_early, [tcl::mathfunc::min {*}$arrivals])}]
    set earliest_late [expr {min($earliest_late, [tcl::mathfunc::max {*}$arrivals])}]
  }
  set target [expr {$latest_early > $earliest_late ? ($latest_early + $earliest_late) / 2 : $latest_early}]
  set ranked [lsort -real -decreasing -index 1 [lmap {inst options} $reach {
    list [$inst getName] [tcl::mathfunc::min {*}[lmap option $options { lindex $option 1 }]] \
      [tcl::mathfunc::max {*}[lmap option $options { lindex $option 1 }]] }]]
  foreach entry [lrange $ranked 0 4] {
    puts [format "  slowest %-50s reach %.3f to %.3f ns" {*}$entry]
  }
  foreach entry [lrange [lsort -real -index 2 $ranked] 0 4] {
    puts [format "  fastest %-50s reach %.3f to %.3f ns" {*}$entry]
  }
  set sizes [dict create]
  dict for {inst options} $reach {
    set best [lindex [lsort -real -index 1 [lmap option $options {
      list [lindex $option 0] [expr {abs([lindex $option 1] - $target)}] }]] 0 0]
    $inst swapMaster [master $best]
    dict incr sizes [string map {sky130_fd_sc_hd__ {}} $best]
  }
  return [list $target $latest_early $earliest_late $sizes]
}

set segment_drivers [list [$block findInst clock_spine_buffer] [$block findInst clock_crest_buffer]]

set feeds {}
set halves {}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_feed_*_buffer $name]} {
    lappend feeds $inst
  } elseif {[regexp {^clock_(strip|band)_\d+_\d+_buffer$} $name]} {
    lappend halves $inst
  } elseif {[regexp {_leaf_\d+_buffer$} $name] && ![string match reg_clk_* $name]} {
    lappend leaves $inst
  }
}
set lead_sizes {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
# Delay cells stand only in the leads. Below them, on sections, a delay cell's
# slew came to 0.61 ns after extraction where the global route gave under 0.40
# ns, and on leaves they moved the port registers twice as far from the mean
# (Runs, r20).
set trunk_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The two leads take the pair of cells that brings the strips' section drivers
# nearest to the bands' on average, with the route bias added, because the
# feeds are at full size and can't be matched below. Of pairs within 5 ps of
# each other the first, and so the faster, is kept.
proc feed_means {} {
  set sums {strip 0.0 band 0.0}
  set counts {strip 0 band 0}
  foreach net [$::block getNets] {
    if {![regexp {^clock_feed_((strip|band)_\d+)(?:_far)?$} [$net getName] -> region kind]} continue
    set offset [bias $region feed]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      dict set sums $kind [expr {[dict get $sums $kind] + [late_arrival [sta::db_to_sta_pin $iterm]] + $offset}]
      dict incr counts $kind
    }
  }
  list [expr {[dict get $sums strip] / [dict get $counts strip]}] [expr {[dict get $sums band] / [dict get $counts band]}]
}
set spine_lead_cell [$block findInst clock_spine_lead_buffer]
set crest_lead_cell [$block findInst clock_crest_lead_buffer]
set best ""
set best_gap 1e9
foreach spine_name $lead_sizes {
  $spine_lead_cell swapMaster [master $spine_name]
  foreach crest_name $lead_sizes {
    $crest_lead_cell swapMaster [master $crest_name]
    lassign [feed_means] strips bands
    set gap [expr {abs($strips - $bands)}]
    if {$gap < $best_gap - 0.005} {
      set best [list $spine_name $crest_name]
      set best_gap $gap
      set best_means [list $strips $bands]
    }
  }
}
$spine_lead_cell swapMaster [master [lindex $best 0]]
$crest_lead_cell swapMaster [master [lindex $best 1]]
puts [format "leads %s (spine) and %s (crest): strip sections %.3f ns, band sections %.3f ns at ss" \
  {*}[string map {sky130_fd_sc_hd__ {}} $best] {*}$best_means]

foreach {level insts sizes bound bias_level} [list feeds $feeds $trunk_sizes 0.40 feed \
  sections $halves $trunk_sizes 0.40 section leaves $leaves $leaf_sizes $leaf_slew section] {
  lassign [match_level $insts $sizes $bound $bias_level] target latest_early earliest_late counts
  puts [format "matched %-8s to %.3f ns at ss (earliest reach at most %.3f, latest at least %.3f): %s" \
    $level $target $latest_early $earliest_late $counts]
}

# Port budgets count from the mean clock arrival, so once the tree is legal
# and routed again the leaves of port registers are matched to the mean of all
# registers.
detailed_placement
route_tree
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {adc_* fc_* ro_ready}] -endpoints_only -flat] {
  dict set port_registers [[sta::sta_to_db_inst [get_property $pin instance]] getName] 1
}
foreach pin [get_fanin -to [get_ports {tp_* ro_data* ro_valid ro_last}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_registers [[sta::sta_to_db_inst [get_property $pin instance]] getName] 1
  }
}
set leaf_kinds [dict create]
foreach leaf $leaves { dict set leaf_kinds [$leaf getName] [region_served $leaf] }
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_property $pin instance] is_memory]} continue
  set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set bias 0.0
  if {$leaf ne "NULL" && [dict exists $leaf_kinds [[$leaf getInst] getName]]} {
    set bias [bias [dict get $leaf_kinds [[$leaf getInst] getName]] section]
  }
  lappend arrivals [expr {[late_arrival $pin] + $bias}]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set port_leaves {}
foreach leaf $leaves {
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      lappend port_leaves $leaf
      break
    }
  }
}
foreach leaf $port_leaves {
  set best ""
  set best_gap 1e9
  set bias [bias [dict get $leaf_kinds [$leaf getName]] section]
  foreach name $leaf_sizes {
    $leaf swapMaster [master $name]
    lassign [load_figures $leaf] arrival slew
    if {$slew > $leaf_slew && $name ne [lindex $leaf_sizes end]} continue
    if {abs($arrival + $bias - $mean_arrival) < $best_gap} {
      set best $name
      set best_gap [expr {abs($arrival + $bias - $mean_arrival)}]
    }
  }
  $leaf swapMaster [master $best]
}
puts [format "matched %d leaves of port registers to the mean, %.3f ns at ss" [llength $port_leaves] $mean_arrival]
detailed_placement
route_tree

# TREE REPORT
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc stats {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# A clock gate whose enable comes from a tie cell stands in for a gate.
proc is_functional_gate {inst} {
  set enable [$inst findITerm GATE]
  if {$enable eq "NULL"} { return 0 }
  set driver [[$enable getNet] getFirstOutput]
  expr {$driver eq "NULL" || [[$driver getInst] getMaster] ne [master $::tie_cell]}
}

# Cells from the clock port down to a sink, root first.
proc clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return $cells
}

set summary [open $stage_reports/clock_tree.rpt w]
proc report_line {line} {
  puts $line
  puts $::summary $line
}

set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_property $pin instance] is_memory]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set reg_clk_pins [all_registers -clock [get_clocks reg_clk] -clock_pins]

set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {adc_* fc_* ro_ready}] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_property $pin instance]] [get_property $pin instance]
}
foreach pin [get_fanin -to [get_ports {tp_* ro_data* ro_valid ro_last}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_property $pin instance]] [get_property $pin instance]
  }
}

# stages and spare flops
set depths [dict create]
set gated_spares {}
foreach pin [concat $register_pins $macro_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set cells [clock_cells $iterm]
  dict incr depths [llength $cells]
  if {[string match spare_*_flop [[$iterm getInst] getName]]} {
    foreach cell $cells {
      if {[is_functional_gate $cell]} { lappend gated_spares [[$iterm getInst] getName] }
    }
  }
}
report_line "clk stages from the port to the register and SRAM clock pins: [lsort -integer -stride 2 -index 0 $depths]"
report_line "spare flops with a clock gate in their clock path: [llength $gated_spares] [lrange $gated_spares 0 4]"

set latency_fault 0
foreach corner $corners {
  set values [lmap pin $register_pins { rise_arrival $pin $corner }]
  lassign [stats $values] low mean high
  set macro_values [lmap pin $macro_pins { rise_arrival $pin $corner }]
  set reg_values [lmap pin $reg_clk_pins { rise_arrival $pin $corner }]
  lassign [stats $reg_values] reg_low reg_mean reg_high
  report_line [format "%-14s clk %5d registers  min %.3f  mean %.3f  max %.3f  spread %.3f, %d SRAM pins %.3f to %.3f, reg_clk %d registers %.3f to %.3f ns" \
    $corner [llength $values] $low $mean $high [expr {$high - $low}] [llength $macro_values] \
    [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values] [llength $reg_values] $reg_low $reg_high]
  set latest [tcl::mathfunc::max $high {*}$macro_values $reg_high]
  if {$latest > $latency_limit && $corner in [list $setup_corner $hold_corner]} { set latency_fault 1 }
  set offsets {}
  dict for {name cell} $port_registers {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend offsets [expr {[rise_arrival $pin $corner] - $mean}]
      }
    }
  }
  report_line [format "%-14s %d port registers from %+.3f to %+.3f ns of the clk mean" $corner \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# arrival at each level's outputs, and each section's registers
foreach corner $corners {
  set levels [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq "clock_root_buffer"} {
      set level 1_root
    } elseif {$name in {clock_spine_lead_buffer clock_crest_lead_buffer}} {
      set level 2_lead
    } elseif {$name in {clock_spine_buffer clock_spine_south_buffer clock_crest_buffer}} {
      set level 3_segment
    } elseif {[string match clock_feed_*_buffer $name]} {
      set level 4_feed
    } elseif {[regexp {^clock_(strip|band)_\d+_\d+_buffer$} $name]} {
      set level 5_section
    } elseif {[$inst findITerm GCLK] ne "NULL" && [string match *gate* $name]} {
      set level 6_gate
    } elseif {[regexp {_leaf_\d+_buffer$} $name] && ![string match reg_clk_* $name]} {
      set level 7_leaf
    } else {
      continue
    }
    set output [$inst findITerm [expr {$level eq "6_gate" ? "GCLK" : "X"}]]
    set input [$inst findITerm [expr {$level eq "6_gate" ? "CLK" : "A"}]]
    dict lappend levels $level [list [rise_arrival [sta::db_to_sta_pin $input] $corner] \
      [rise_arrival [sta::db_to_sta_pin $output] $corner]]
  }
  set line [format "%-14s stage delays (min/mean/max ns):" $corner]
  set total 0.0
  foreach level [lsort [dict keys $levels]] {
    lassign [stats [lmap pair [dict get $levels $level] { expr {[lindex $pair 1] - [lindex $pair 0]} }]] low mean high
    set total [expr {$total + $mean}]
    append line [format " %s %.3f/%.3f/%.3f" [string range $level 2 end] $low $mean $high]
  }
  report_line [format "%s, sum of means %.3f" $line $total]
}
foreach pin $register_pins {
  set cells [clock_cells [sta::sta_to_db_pin $pin]]
  set section [lindex $cells 4]
  if {$section ne ""} { dict lappend by_section [$section getName] [rise_arrival $pin $setup_corner] }
}
foreach section [lsort -dictionary [dict keys $by_section]] {
  lassign [stats [dict get $by_section $section]] low mean high
  puts $summary [format "%-14s %-18s %4d registers  min %.3f  mean %.3f  max %.3f" \
    $setup_corner $section [llength [dict get $by_section $section]] $low $mean $high]
}
close $summary

report_cts -out_file $stage_reports/cts.rpt
if {$latency_fault} {
  error "insertion delay over $latency_limit ns, see $stage_reports/clock_tree.rpt"
}

# TIMING REPAIR
# Setup first at the slow corner, then hold with a margin, which binds at the
# fast corner. Shift paths are repaired too because the scan enable is free.
# The trim later moves each port register's clock toward the clk mean, which
# takes from the hold slack of an input's path where a leaf is early. Those
# paths are repaired with 0.15 ns of hold to spare, so that the move is not
# bound by them.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
set_input_delay {*}[at_mean_arrival clk] -min -0.15 [get_ports {adc_data[*] adc_frame fc_l1a fc_bc0 ro_ready}]
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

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

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

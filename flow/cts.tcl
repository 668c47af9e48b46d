source flow/settings.tcl

read_db $build_dir/2_place.odb
read_libraries
read_sdc $func_sdc
set_rc
set_dont_use $dont_use
set stage_reports $report_dir/cts
file mkdir $stage_reports
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# CLOCK TREE LIMITS
# The leaves aim at 0.25 ns at the slow corner. At 0.30 the leaf nets were
# slow enough to put the gated registers 0.08 ns over the insertion delay limit,
# and at 0.22 and 0.20 the builder added a level and the tree came out later.
set latency_limit 3.5        ;# ns at the slow and fast corners, where the chip balances its neighbours
set skew_limit 0.25          ;# ns, the port registers must stay within 2% of the period of the mean
set tree_slew 0.30           ;# ns at the slow corner
set root_buffer sky130_fd_sc_hd__clkbuf_16
# Inverters cut a stage's delay at the top of the tree. With buffers alone the
# trials at the 46% outline reached 3.59 ns at best, with inverters 3.31 ns.
set tree_buffers {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_size 32
set leaf_diameter 120        ;# um
set segment_length 250       ;# um of clock wire that one buffer drives at the leaf slew

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {cell} {
  expr {[get_property $cell is_sequential] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]}
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# Cells between a clock net and its source, nearest first. A clock gate is
# followed through its clock pin.
proc clock_path {net} {
  set path {}
  while {$net ne ""} {
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set driver $pin }
    }
    if {$driver eq ""} break
    set cell [get_property $driver instance]
    lappend path $cell
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [lmap pin $inputs { expr {[get_property $pin is_clock] ? $pin : [continue]} }]
    }
    set net [expr {[llength $inputs] ? [get_property [lindex $inputs 0] net] : ""}]
  }
  return $path
}

proc is_gated {net} {
  foreach cell [clock_path $net] {
    if {[get_property $cell is_clock_gate]} { return 1 }
  }
  return 0
}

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

# SRAM PORT PARTNERS
# Each SRAM port is balanced with the registers that feed its address and data
# or take its read data, found by the port number in the pin names. The read
# data leave on the falling edge, so a late read clock comes straight off that
# half-cycle path, and an early write clock off the hold of the inputs. A port
# with partners within a leaf diameter of its pin is taken off the clock net
# while the trees are built, and then gets a leaf buffer of its own beside a
# partner leaf. With all sixteen ports left on the net the builder added levels
# for them and the whole tree arrived 0.3 ns later. A port far from its
# partners stays on the net, so that the builder runs a branch out to it.
set macro_ports {}
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] && [get_property $pin net] ne ""} {
      dict set macro_ports [get_full_name $pin] [list $pin {}]
    }
  }
}

dict for {port entry} $macro_ports {
  set clock_pin [lindex $entry 0]
  regexp {(\d+)$} [get_property $clock_pin lib_pin_name] -> number
  set partners {}
  foreach pin [get_pins -of_objects [get_property $clock_pin instance]] {
    if {![regexp {^[a-z]+(\d+)(\[\d+\])?$} [get_property $pin lib_pin_name] -> pin_port]} continue
    if {$pin_port ne $number || [get_property $pin is_clock] || [get_property $pin net] eq ""} continue
    if {[get_property $pin direction] eq "input"} {
      set found [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set found [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach other $found {
      if {[get_property $other is_port]} continue
      set cell [get_property $other instance]
      if {[is_register $cell]} { dict set partners [get_full_name $cell] $cell }
    }
  }
  set nearest 1e30
  foreach cell [dict values $partners] {
    set nearest [expr {min($nearest, [distance [pin_location $clock_pin] [pin_location [register_clock_pin $cell]]])}]
  }
  set near [expr {$nearest <= $leaf_diameter * $dbu}]
  dict set macro_ports $port [list $clock_pin [dict values $partners] $near]
  if {$near} {
    [sta::sta_to_db_pin $clock_pin] disconnect
  }
  puts [format "%-32s %d partner registers, the nearest %.0f um away%s" $port [dict size $partners] \
    [expr {$nearest / double($dbu)}] [expr {$near ? "" : ", stays on the tree"}]]
}

# CLOCK TREES
# The tree is built balanced, without looking at the data paths. Built with
# timing, it spent skew on purpose and its latency moved between 3.4 and 4.2 ns
# at ss for placements that differed only slightly, while setup has over 1 ns
# to spare without it. Without timing the builder's depth still moves by up to
# three levels with small changes of the placement or of its own settings
# (3.12 to 3.86 ns at ss for the same settings, and 3.27 to 4.7 ns over leaf
# slews of 0.25 to 0.29 ns and leaf spans of 100 to 160 um on one placement).
# So the tree is built as trials at leaf slews, spans and sizes around 0.25 ns,
# 120 um and 32 sinks, each judged on a global route of the whole design, and the first
# whose latest sink is within the aim is kept, or else the earliest. The
# builder's own figure came out 0.15 to 0.28 ns under the routed one, while
# the global route's was within 0.02 ns of it. Half the levels get the wider
# wire of the non-default rule, which took 0.09 ns off the routed latency.
# Leaf slews above 0.27 ns put register clock pins over 0.15 ns at tt.
set latency_aim 3.35         ;# ns at ss on global routes
set tree_options [list \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -max_skew $skew_limit \
  -max_slew $tree_slew \
  -apply_ndr half \
  -no_timing]
set trials {}
foreach size [list $leaf_size 24 28 40] {
  foreach diameter [list $leaf_diameter 100 140 160 80] {
    foreach slew {0.25 0.27 0.23} {
      lappend trials [list -sink_clustering_size $size -sink_clustering_max_diameter $diameter -max_sink_slew $slew]
    }
  }
}

proc routed_latency {} {
  global min_layer max_layer min_clock_layer max_clock_layer setup_corner
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_clock_layer
  foreach {layer adjustment} {met1 0.15 met2 0.05 met3 0.05 met4 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [rise_arrival $pin $setup_corner]
    if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# CLOCK GATES
# The placer leaves a gate beside its enable logic, which can be far from its
# registers: the copy engine's gate stood 440 um north of its write data
# registers, and its tree ran back down to them. Each gate goes to the centre
# of its registers at the strongest size, so that its tree starts among them.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set x 0.0
  set y 0.0
  set count 0
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr count
  }
  if {!$count} continue
  $inst swapMaster $gate_master
  $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# DESIGNED TRUNK
# The trunk of flow/clock_trunk.tcl, with the builder only at the leaves, came
# out 0.15 ns later than the best trial on the same placement, because the
# gated slice and copy trees spread over 1,300 um and set its latency (runs,
# r12). The trials stand, and CLOCK_STRUCTURE=trunk builds the trunk instead.
set clock_structure [expr {[info exists ::env(CLOCK_STRUCTURE)] ? $::env(CLOCK_STRUCTURE) : "trials"}]
if {$clock_structure eq "trunk"} {
  source flow/clock_trunk.tcl
  lappend tree_options -clk_nets $tap_nets
  set trials {}
  foreach size [list $leaf_size 24] {
    foreach diameter [list $leaf_diameter 80 160] {
      lappend trials [list -sink_clustering_size $size -sink_clustering_max_diameter $diameter -max_sink_slew 0.25]
    }
  }
}

set_placement_padding -masters $tie_cell -left 1 -right 1
source tools/clock_tree.tcl
lassign [build_clock_tree $tree_options $trials $latency_aim routed_latency] kept best_latency
puts [format "tree kept: %s, latest sink %.3f ns at ss on global routes" $kept $best_latency]
if {$clock_structure eq "trunk"} {
  balance_taps [concat [lrange $tap_nets 0 [expr {$region_count - 1}]] $gate_taps $express_nets] routed_latency
  puts [format "taps balanced: latest sink %.3f ns at ss on global routes" [routed_latency]]
}

# small clock domains
# A clock of a few registers can be left without a tree, driven from its port
# alone. It gets one buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -of_objects $source]
    set sinks 0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input" && [is_register [get_property $pin instance]]} { incr sinks }
    }
    if {$sinks > 0} {
      puts "[get_full_name $source] drives $sinks registers directly, buffering"
      insert_buffer -net [get_full_name $net] -buffer_cell $root_buffer \
        -buffer_name [get_full_name $clock]_root_buffer -net_name [get_full_name $clock]_root
    }
  }
}

# SRAM CLOCKS
# Each port taken off gets a leaf buffer of its own beside the leaf buffer of
# its partner registers that lies nearest to its pin, fed from the same net so
# that it arrives with them. A gated leaf would stop the SRAM with its registers.
set free_leaves {}
set gated_leaves {}
foreach cell [all_registers -edge_triggered] {
  if {![is_register $cell]} continue
  set pin [register_clock_pin $cell]
  if {$pin eq "" || [get_property $pin net] eq ""} continue
  set net [get_full_name [get_property $pin net]]
  if {[dict exists $gated_leaves $net]} continue
  if {![dict exists $free_leaves $net] && [is_gated [get_property $pin net]]} {
    dict set gated_leaves $net 1
    continue
  }
  dict lappend free_leaves $net $pin
}

proc nearest_leaf {here nets} {
  global free_leaves
  set best ""
  set best_distance 1e30
  foreach net $nets {
    foreach sink [dict get $free_leaves $net] {
      set gap [distance $here [pin_location $sink]]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  list $best $best_distance
}

dict for {port entry} $macro_ports {
  lassign $entry clock_pin partners near
  if {!$near} continue
  set here [pin_location $clock_pin]
  set candidates {}
  foreach cell $partners {
    set net [get_full_name [get_property [register_clock_pin $cell] net]]
    if {[dict exists $free_leaves $net]} { dict set candidates $net 1 }
  }
  lassign [nearest_leaf $here [dict keys $candidates]] best best_distance
  if {$best_distance > $leaf_diameter * $dbu} {
    lassign [nearest_leaf $here [dict keys $free_leaves]] best best_distance
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  set leaf_net [sta::sta_to_db_net [get_nets $best]]

  # A longer way gets a chain of such buffers, spread evenly so that no piece
  # of the wire is longer than a segment.
  # The chain starts as many levels above the leaf as it has buffers, so that
  # it arrives with the leaf's registers.
  # The climb stops below an inverter, so that the port keeps the leaf's edge.
  set start_buffer [[$leaf_net getFirstOutput] getInst]
  set source_net [[$start_buffer findITerm A] getNet]
  if {[string match *inv* [[$start_buffer getMaster] getName]]} {
    set source_net $leaf_net
  }
  set span [distance [$start_buffer getLocation] $here]
  set count [expr {max(1, int(ceil(double($span) / ($segment_length * $dbu))) - 1)}]
  for {set level 1} {$level < $count && $source_net ne $leaf_net} {incr level} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    if {[string match *inv* [[[$driver getInst] getMaster] getName]]} break
    set start_buffer [$driver getInst]
    set source_net [[$start_buffer findITerm A] getNet]
  }
  set span [distance [$start_buffer getLocation] $here]
  set count [expr {max(1, int(ceil(double($span) / ($segment_length * $dbu))) - 1)}]
  lassign [$start_buffer getLocation] start_x start_y
  lassign $here end_x end_y
  set name [string map {/ _ . _ \[ _ \] _ \\ _} $port]
  set master [[ord::get_db] findMaster [lindex $tree_buffers end]]
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer_$index]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $net
    $buffer setLocation \
      [expr {$start_x + ($end_x - $start_x) * $index / ($count + 1)}] \
      [expr {$start_y + ($end_y - $start_y) * $index / ($count + 1)}]
    $buffer setPlacementStatus PLACED
    set source_net $net
  }
  $iterm connect $source_net
  puts [format "%-32s %d buffers from beside %s, %.1f um away" \
    $port $count [$start_buffer getName] [expr {$span / double($dbu)}]]
}
# The builder gives a port that stayed on the net a leaf buffer of its own,
# sized for the slow corner's leaf slew. Its long wire keeps the slew up at the
# typical corner too, so that buffer gets the strongest size.
set strongest [[ord::get_db] findMaster [lindex $tree_buffers end]]
dict for {port entry} $macro_ports {
  lassign $entry clock_pin partners near
  if {$near} continue
  set driver [[sta::sta_to_db_net [get_property $clock_pin net]] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    [$driver getInst] swapMaster $strongest
  }
}
global_connect
detailed_placement

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE REPORT
set port_registers {}
foreach pin [get_fanout -from [get_ports {adc_* fc_* ro_ready}] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_property $pin instance]] [get_property $pin instance]
}
foreach pin [get_fanin -to [get_ports {tp_* ro_data* ro_valid ro_last}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_property $pin instance]] [get_property $pin instance]
  }
}

set latency_fault 0
set summary [open $stage_reports/clock_tree.rpt w]
foreach corner $corners {
  foreach clock [all_clocks] {
    set values {}
    set sram_values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [rise_arrival $pin $corner]
      if {$arrival eq ""} continue
      if {[get_property [get_property $pin instance] is_memory]} {
        lappend sram_values $arrival
      } elseif {[is_register [get_property $pin instance]]} {
        lappend values $arrival
      }
    }
    if {![llength $values]} continue
    lassign [stats $values] low mean high
    set line [format "%-14s %-8s %5d registers  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
      $corner [get_full_name $clock] [llength $values] $low $mean $high [expr {$high - $low}]]
    if {[llength $sram_values]} {
      append line [format ", %d SRAM pins %.3f to %.3f ns" [llength $sram_values] \
        [tcl::mathfunc::min {*}$sram_values] [tcl::mathfunc::max {*}$sram_values]]
      set high [tcl::mathfunc::max $high {*}$sram_values]
    }
    puts $line
    puts $summary $line
    if {$high > $latency_limit && $corner in [list $setup_corner $hold_corner]} { set latency_fault 1 }
    if {[get_full_name $clock] eq "clk"} { dict set clock_means $corner $mean }
  }
  set offsets {}
  dict for {name cell} $port_registers {
    lappend offsets [expr {[rise_arrival [register_clock_pin $cell] $corner] - [dict get $clock_means $corner]}]
  }
  set line [format "%-14s %d port registers from %+.3f to %+.3f ns of the clk mean" $corner \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  puts $line
  puts $summary $line
}

# SRAM ports against their partners
foreach corner [list $setup_corner $hold_corner] {
  dict for {port entry} $macro_ports {
    lassign $entry clock_pin partners
    set values {}
    foreach cell $partners {
      lappend values [rise_arrival [register_clock_pin $cell] $corner]
    }
    set own [rise_arrival $clock_pin $corner]
    if {[llength $values]} {
      lassign [stats $values] low mean high
      set line [format "%-14s %-32s %.3f ns, partners %.3f to %.3f (mean %.3f)" $corner $port $own $low $high $mean]
    } else {
      set line [format "%-14s %-32s %.3f ns, no partner registers" $corner $port $own]
    }
    puts $line
    puts $summary $line
  }
}

# gated branches against the core mean
foreach cell [get_cells *] {
  if {![get_property $cell is_clock_gate]} continue
  set values {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach pin [get_fanout -from $output -flat] {
      if {[get_property $pin is_register_clock]} { lappend values [rise_arrival $pin $setup_corner] }
    }
  }
  if {![llength $values]} continue
  lassign [stats $values] low mean high
  set line [format "%-14s gate %-40s %4d registers, mean %+.3f ns from the core mean" \
    $setup_corner [get_full_name $cell] [llength $values] [expr {$mean - [dict get $clock_means $setup_corner]}]]
  puts $line
  puts $summary $line
}
close $summary

report_cts -out_file $stage_reports/cts.rpt
foreach corner $corners {
  report_clock_skew -scenes $corner > $stage_reports/skew_$corner.rpt
}
if {$latency_fault} {
  error "insertion delay over $latency_limit ns, see $stage_reports/clock_tree.rpt"
}

# TIMING REPAIR
# Setup first at the slow corner, then hold with a margin, which binds at the
# fast corner. Shift paths are repaired too because the scan enable is free.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose
estimate_parasitics -placement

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

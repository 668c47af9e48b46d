source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set layout_dir $::env(HANDOFF_LAYOUT)
set modes {func shift}
# Largest difference allowed between a model's arc and the timer's figure, as
# an absolute part and a share of the figure.
set tolerance {0.005 0.005}  ;# ns, share

set faults 0
proc fault {message} {
  global faults
  incr faults
  puts "handoff check: FAIL $message"
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc numbers {text} {
  set values {}
  foreach word [split [string map {\" ""} $text] ", "] {
    if {$word eq ""} continue
    if {![string is double -strict $word]} {
      error "not a number: $word"
    }
    lappend values $word
  }
  return $values
}

# LIBERTY
# A group is a dict of its type, its argument, its attributes and its groups.
# Only the one-statement-per-line layout of the model writer is read, and any
# other line is an error.
proc parse_liberty {path} {
  set stack [list [dict create type file name "" attributes {} groups {}]]
  set number 0
  set logical ""
  set comment 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    if {$comment} {
      set end [string first "*/" $line]
      if {$end < 0} continue
      set line [string range $line $end+2 end]
      set comment 0
    }
    regsub -all {/\*.*?\*/} $line "" line
    if {[set start [string first "/*" $line]] >= 0} {
      set line [string range $line 0 $start-1]
      set comment 1
    }
    set line [string trim $line]
    if {[string index $line end] eq "\\"} {
      append logical [string range $line 0 end-1]
      continue
    }
    set line [string trim "$logical$line"]
    set logical ""
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(([^()]*)\)\s*\{$} $line -> type name]} {
      lappend stack [dict create type $type name [string trim $name " \""] attributes {} groups {}]
    } elseif {$line eq "\}"} {
      if {[llength $stack] < 2} {
        error "$path:$number: closing brace without a group"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      dict lappend parent groups $group
      lset stack end $parent
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> key value]} {
      set parent [lindex $stack end]
      dict set parent attributes $key [string trim $value "\""]
      lset stack end $parent
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      set parent [lindex $stack end]
      dict set parent attributes $key $value
      lset stack end $parent
    } else {
      error "$path:$number: cannot parse: [string range $line 0 79]"
    }
  }
  if {[llength $stack] != 1 || $logical ne "" || $comment} {
    error "$path: ends inside a group or a statement"
  }
  return [lindex [dict get [lindex $stack 0] groups] 0]
}

proc groups_of {group type} {
  set found {}
  foreach child [dict get $group groups] {
    if {[dict get $child type] eq $type} {
      lappend found $child
    }
  }
  return $found
}

# Bits of a bus stand in pin groups inside the bus group.
proc cell_pins {cell} {
  set pins [groups_of $cell pin]
  foreach bus [groups_of $cell bus] {
    lappend pins {*}[groups_of $bus pin]
  }
  return $pins
}

proc attribute {group key} {
  set attributes [dict get $group attributes]
  if {![dict exists $attributes $key]} {
    return ""
  }
  return [dict get $attributes $key]
}

# A table is looked up at named values of its variables, with linear
# interpolation between entries and extrapolation past the ends, as a timer does.
proc interpolate {axis values x} {
  set count [llength $axis]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $count - 2 && $x > [lindex $axis $i+1]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc lookup {table templates point} {
  set template [dict get $table name]
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} [attribute $table values]] {
    lappend rows [numbers $row]
  }
  if {![llength $rows]} {
    error "table without values"
  }
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  if {![dict exists $templates $template]} {
    error "unknown template $template"
  }
  set axes {}
  set variables {}
  foreach index {1 2} {
    set variable [dict get $templates $template variable_$index]
    if {$variable eq ""} break
    if {![dict exists $point $variable]} {
      error "no value for $variable"
    }
    set axis [attribute $table index_$index]
    if {$axis eq ""} {
      set axis [dict get $templates $template index_$index]
    }
    lappend axes [numbers $axis]
    lappend variables [dict get $point $variable]
  }
  if {[llength $axes] == 1} {
    return [interpolate [lindex $axes 0] [concat {*}$rows] [lindex $variables 0]]
  }
  set column {}
  foreach row $rows {
    lappend column [interpolate [lindex $axes 1] $row [lindex $variables 1]]
  }
  return [interpolate [lindex $axes 0] $column [lindex $variables 0]]
}

# The model's arcs, keyed by pin, clock, check and edge. Clock-to-output arcs
# give the latest and the earliest of their groups, as a timer takes them.
proc model_arcs {library point} {
  set templates [dict create]
  foreach template [groups_of $library lu_table_template] {
    foreach key {variable_1 variable_2 index_1 index_2} {
      dict set templates [dict get $template name] $key [attribute $template $key]
    }
  }
  set arcs [dict create]
  foreach pin [cell_pins [lindex [groups_of $library cell] 0]] {
    set name [dict get $pin name]
    foreach timing [groups_of $pin timing] {
      set clock [attribute $timing related_pin]
      set type [attribute $timing timing_type]
      switch $type {
        setup_rising { set checks {setup rise_constraint rise setup fall_constraint fall} }
        hold_rising { set checks {hold rise_constraint rise hold fall_constraint fall} }
        rising_edge { set checks {late cell_rise rise late cell_fall fall early cell_rise rise early cell_fall fall} }
        min_clock_tree_path { set checks {tree_early cell_rise rise tree_early cell_fall fall} }
        max_clock_tree_path { set checks {tree_late cell_rise rise tree_late cell_fall fall} }
        min_pulse_width - minimum_period { continue }
        default { error "pin $name: arc type $type is not compared" }
      }
      if {$clock eq ""} {
        set clock $name
      }
      set capacitance [attribute $pin capacitance]
      foreach {check table_type edge} $checks {
        set tables [groups_of $timing $table_type]
        if {![llength $tables]} continue
        if {[llength $tables] > 1} {
          error "pin $name: $type arc with several $table_type tables"
        }
        set own [attribute $pin ${edge}_capacitance]
        if {$own eq ""} {
          set own $capacitance
        }
        if {$own eq ""} {
          set own 0.0
        }
        set at [dict replace $point total_output_net_capacitance \
          [expr {[dict get $point total_output_net_capacitance] + $own}]]
        set value [lookup [lindex $tables 0] $templates $at]
        set key [list $name $clock $check $edge]
        if {[dict exists $arcs $key]} {
          set other [dict get $arcs $key]
          set value [expr {$check eq "early" ? min($value, $other) : max($value, $other)}]
        }
        dict set arcs $key $value
      }
    }
  }
  return $arcs
}

# Corner names carry temperature and voltage, as in ss_100C_1v60.
proc corner_conditions {corner} {
  if {![regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> sign degrees volts hundredths]} {
    error "corner name $corner"
  }
  set temperature [expr {[scan $degrees %d] * ($sign eq "n" ? -1 : 1)}]
  return [list $temperature $volts.$hundredths]
}

proc check_library {library mode corner ports} {
  if {[dict get $library type] ne "library" || [dict get $library name] ne "cfeb_${mode}_$corner"} {
    fault "[dict get $library name]: library should be cfeb_${mode}_$corner"
  }
  lassign [corner_conditions $corner] temperature voltage
  if {[attribute $library nom_temperature] eq "" ||
      abs([attribute $library nom_temperature] - $temperature) > 0.01 ||
      [attribute $library nom_voltage] eq "" ||
      abs([attribute $library nom_voltage] - $voltage) > 0.001} {
    fault "cfeb_${mode}_$corner: nominal [attribute $library nom_temperature] C [attribute $library nom_voltage] V, not $corner"
  }
  set cells [groups_of $library cell]
  if {[llength $cells] != 1 || [dict get [lindex $cells 0] name] ne "cfeb"} {
    fault "cfeb_${mode}_$corner: should hold the one cell cfeb"
    return
  }
  if {[llength [groups_of [lindex $cells 0] bundle]]} {
    fault "cfeb_${mode}_$corner: bundle groups are not read"
  }
  set pins [dict create]
  foreach pin [cell_pins [lindex $cells 0]] {
    dict set pins [dict get $pin name] [attribute $pin direction]
  }
  foreach {name direction} $ports {
    if {![dict exists $pins $name]} {
      fault "cfeb_${mode}_$corner: no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fault "cfeb_${mode}_$corner: pin $name is [dict get $pins $name], the netlist has $direction"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      fault "cfeb_${mode}_$corner: pin $name is not a port of the netlist"
    }
  }
}

# TIMING OF ONE CORNER AND MODE
# The block is timed from the hand-off netlist, parasitics and constraints as
# the models were written: no driving cell, no clock uncertainty and each port
# against one clock at a time with a delay of 0. The setup arc of an input is
# the data arrival plus the setup time less the capture clock latency. On a
# path under set_max_delay that differs from the bound, which no model can hold.
if {[info exists ::env(HANDOFF_CHECK_CORNER)]} {
  set corner $::env(HANDOFF_CHECK_CORNER)
  set mode $::env(HANDOFF_CHECK_MODE)
  set session "$corner $mode"
  set_thread_count 1
  # The chip reads the constraints without the flow's switches.
  unset -nocomplain ::scan_free ::clock_tree_built

  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_verilog $handoff_dir/cfeb.v
  link_design cfeb

  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  if {[catch {parse_liberty $handoff_dir/cfeb_${mode}_$corner.lib} library]} {
    fault "$session: $library"
    exit 1
  }
  check_library $library $mode $corner $ports

  set constraints [file tempfile constraints_file cfeb_$mode.sdc]
  foreach line [split [read_text $handoff_dir/cfeb_$mode.sdc] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_input_transition|set_input_delay|set_output_delay|set_load)\s} $line]} {
      puts $constraints $line
    }
  }
  close $constraints
  read_sdc $constraints_file
  file delete $constraints_file
  set_clock_uncertainty 0 [all_clocks]
  set clock_groups {}
  foreach clock [all_clocks] {
    lappend clock_groups -group $clock
  }
  if {[llength [all_clocks]] > 1} {
    set_clock_groups -asynchronous {*}$clock_groups
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # A port that connects to nothing, or is held by case analysis, has no path
  # but can still get a slack from the timer, so it is set aside.
  set data_inputs {}
  set unconnected {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    if {[llength [get_fanout -from $port -flat -levels 1]] < 2} {
      lappend unconnected [get_full_name $port]
    } else {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {[llength [get_fanin -to $port -flat -levels 1]] < 2} {
      lappend unconnected [get_full_name $port]
    } else {
      lappend data_outputs $port
    }
  }

  # Arcs on a path through an SRAM rest on its typical view alone.
  set sram_ports {}
  foreach port [concat $data_inputs $data_outputs] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[string first / [get_full_name $pin]] >= 0 && [get_property [get_cells -of_objects $pin] is_memory]} {
        lappend sram_ports [get_full_name $port]
        break
      }
    }
  }

  # The first point lies on the first entries of the models' tables. The second
  # lies between entries, at the constraints' output load, so that the
  # interpolation is checked too.
  set points {{0.0 0.0} {0.1 0.020}}
  set compared 0
  set worst 0.0
  set worst_arc ""
  set bounded {}
  set unclocked {}
  foreach point $points {
    lassign $point slew load
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    # A load set after the parasitics is timed wrongly until they are read again.
    read_spef $handoff_dir/cfeb_$corner.spef

    set figures [dict create]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set period [get_property $clock period]
      set_input_delay 0 -clock $clock $data_inputs
      set_output_delay 0 -clock $clock [all_outputs]

      foreach port $data_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          if {[get_property $port slack_max_$edge] ne "INF"} {
            set arc ""
            foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
              if {[$end target_clk] in {"" NULL}} continue
              set value [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$end target_clk_delay]] + [sta::time_sta_ui [$end margin]]}]
              if {$arc eq "" || $value > $arc} {
                set arc $value
              }
              if {[$end is_path_delay] && $name ni $bounded} {
                lappend bounded $name
              }
            }
            if {$arc eq ""} {
              if {$name ni $unclocked} {
                lappend unclocked $name
              }
              continue
            }
            dict set figures [list $name $clock_name setup $edge] $arc
          }
          set slack [get_property $port slack_min_$edge]
          if {$slack ne "INF"} {
            dict set figures [list $name $clock_name hold $edge] [expr {-$slack}]
          }
        }
      }

      foreach port $data_outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set slack [get_property $port slack_max_$edge]
          if {$slack ne "INF"} {
            dict set figures [list $name $clock_name late $edge] [expr {$period - $slack}]
          }
          set slack [get_property $port slack_min_$edge]
          if {$slack ne "INF"} {
            dict set figures [list $name $clock_name early $edge] $slack
          }
        }
      }

      # Early and late clock arrivals differ by the constraints' derates, which
      # are symmetric, so their mean is the arrival without them.
      lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] edge_time(rise) edge_time(fall)
      foreach edge {rise fall} {
        set arrivals {}
        foreach pin [get_fanout -from [get_property $clock sources] -flat] {
          if {[string first / [get_full_name $pin]] < 0 || ![get_property $pin is_clock]} continue
          set cell [get_cells -of_objects $pin]
          if {[get_property $cell is_clock_gate]} continue
          set late [get_property $pin arrival_max_$edge]
          set early [get_property $pin arrival_min_$edge]
          if {[string is double -strict $late] && [string is double -strict $early]} {
            set sink [get_full_name $pin]
            if {[get_property $cell is_memory]} {
              append sink " (SRAM)"
            }
            lappend arrivals [list [expr {($late + $early) / 2.0 - $edge_time($edge)}] $sink]
          }
        }
        if {[llength $arrivals]} {
          set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
          lassign [lsort -real -index 0 $arrivals] earliest
          lassign [lsort -real -decreasing -index 0 $arrivals] latest
          dict set figures [list $clock_port $clock_port tree_early $edge] [lindex $earliest 0]
          dict set figures [list $clock_port $clock_port tree_late $edge] [lindex $latest 0]
          if {$edge eq "rise" && $point eq [lindex $points 0]} {
            puts [format "NOTE %s: %s insertion delay %.3f ns at %s to %.3f ns at %s" $session \
              $clock_name [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
          }
        }
      }
    }

    if {[catch {model_arcs $library [dict create related_pin_transition $slew \
        constrained_pin_transition $slew input_net_transition $slew \
        total_output_net_capacitance $load]} arcs]} {
      fault "$session: cfeb_${mode}_$corner.lib: $arcs"
      exit 1
    }
    dict for {key figure} $figures {
      lassign $key name clock check edge
      if {![dict exists $arcs $key]} {
        fault "$session: $name has no $check $edge arc against $clock in the model, the timer gives [format %.4f $figure] ns"
        continue
      }
      set difference [expr {[dict get $arcs $key] - $figure}]
      incr compared
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc "$name $check $edge against $clock at slew $slew ns and load $load pF"
      }
      if {abs($difference) > [lindex $tolerance 0] + [lindex $tolerance 1] * abs($figure)} {
        fault [format "%s: %s %s %s against %s at slew %s ns, load %s pF: model %.4f ns, timer %.4f ns" \
          $session $name $check $edge $clock $slew $load [dict get $arcs $key] $figure]
      }
    }
    dict for {key value} $arcs {
      if {![dict exists $figures $key]} {
        lassign $key name clock check edge
        fault "$session: the model has a $check $edge arc of $name against $clock that the timer does not find"
      }
    }
  }
  if {[llength $unconnected]} {
    puts "NOTE $session: [join $unconnected {, }] are held constant or connect to nothing, and have no arcs"
  }
  if {[llength $unclocked]} {
    puts "NOTE $session: the paths from [join $unclocked {, }] end at no register"
  }
  if {[llength $bounded]} {
    puts "NOTE $session: set_max_delay bounds [join $bounded {, }]; their setup arcs are compared as checks against the clock pin"
  }
  if {[llength $sram_ports]} {
    puts "NOTE $session: the paths of [join $sram_ports {, }] reach an SRAM"
  } else {
    puts "NOTE $session: no port path reaches an SRAM"
  }
  puts [list RESULT $corner $mode $compared $worst $worst_arc $faults]
  exit [expr {$faults > 0}]
}

# VIEWS
set views [list cfeb.gds cfeb.lef cfeb.v cfeb_pg.v cfeb_pins.txt]
foreach corner $corners {
  lappend views cfeb_$corner.spef
}
foreach mode $modes {
  lappend views cfeb_$mode.sdc
  foreach corner $corners {
    lappend views cfeb_${mode}_$corner.lib
  }
}
foreach view [concat $views cfeb.sha256] {
  if {![file isfile $handoff_dir/$view] || [file size $handoff_dir/$view] == 0} {
    fault "$handoff_dir/$view is missing or empty"
  }
}
if {$faults} {
  puts "handoff check: FAIL, $faults faults"
  exit 1
}

# Each view begins as its format does.
proc head {path} {
  set channel [open $path rb]
  set text [read $channel 65536]
  close $channel
  return $text
}
set formats [list cfeb.gds {^\x00\x06\x00\x02} cfeb.v {(^|\n)module cfeb\s*\(} cfeb_pg.v {(^|\n)module cfeb\s*\(}]
foreach corner $corners {
  lappend formats cfeb_$corner.spef {^\*SPEF .*\n\*DESIGN "cfeb"}
}
foreach {view pattern} $formats {
  if {![regexp $pattern [head $handoff_dir/$view]]} {
    fault "$view does not begin as its format does"
  }
}

# The checksum list must name every view, and each must still match it.
set listed [dict create]
foreach line [split [string trim [read_text $handoff_dir/cfeb.sha256]] "\n"] {
  if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum name]} {
    fault "cfeb.sha256: cannot parse: $line"
    continue
  }
  dict set listed $name $sum
}
set actual [dict create]
foreach {sum name} [exec sha256sum {*}[lmap view $views { string cat $handoff_dir/$view }]] {
  dict set actual [file tail $name] $sum
}
foreach view $views {
  if {![dict exists $listed $view]} {
    fault "cfeb.sha256 does not list $view"
  } elseif {[dict get $listed $view] ne [dict get $actual $view]} {
    fault "$view does not match its checksum"
  }
}
foreach name [dict keys $listed] {
  if {$name ni $views} {
    fault "cfeb.sha256 lists $name, which is no view"
  }
}
if {[lindex [exec sha256sum $layout_dir/cfeb.gds] 0] ne [dict get $actual cfeb.gds]} {
  fault "cfeb.gds differs from the layout's $layout_dir/cfeb.gds"
}

# The constraints are read by the chip's own scripts, so they must stand alone.
foreach mode $modes {
  set text [join [lsearch -all -inline -not -regexp [split [read_text $handoff_dir/cfeb_$mode.sdc] "\n"] {^\s*#}] "\n"]
  foreach {pattern meaning} {
    {(^|\n)\s*source\s} "sources another file"
    {at_mean_arrival} "calls the sign-off helper"
    {::\w+} "reads a flow variable"
    {(^|\n)\s*if\s} "holds a condition"
  } {
    if {[regexp $pattern $text]} {
      fault "cfeb_$mode.sdc $meaning"
    }
  }
  foreach clock {clk reg_clk} {
    if {![regexp "create_clock -name $clock " $text]} {
      fault "cfeb_$mode.sdc creates no clock $clock"
    }
  }
  if {![regexp {(^|\n)set_propagated_clock } $text]} {
    fault "cfeb_$mode.sdc does not propagate the clocks"
  }
}

# LAYOUT PINS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout_dir/6_final.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]

proc union {rectangles} {
  odb::orSets [lmap rectangle $rectangles { odb::newSetFromRect {*}$rectangle }]
}

proc edge_of {rectangle} {
  global die_width die_height
  lassign $rectangle x0 y0 x1 y1
  if {$x0 <= 0} { return west }
  if {$x1 >= $die_width} { return east }
  if {$y0 <= 0} { return south }
  if {$y1 >= $die_height} { return north }
  return ""
}

proc box_list {shape} {
  lmap rectangle [odb::getRectangles $shape] {
    list [$rectangle xMin] [$rectangle yMin] [$rectangle xMax] [$rectangle yMax]
  }
}

# Pins and shapes are keyed by name, and shapes by name and layer, in
# database units from the lower left corner of the die.
set layout_pins [dict create]
set layout_shapes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set layout_pins $name [list direction [$bterm getIoType] use [$bterm getSigType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend layout_shapes [list $name [[$box getTechLayer] getName]] \
        [list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
          [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
}

# ABSTRACT
proc to_dbu {values} {
  global dbu
  lmap value $values { expr {round($value * $dbu)} }
}

set lef_pins [dict create]
set lef_shapes [dict create]
set obstructions [dict create]
set size ""
set macro ""
set section ""
set layer ""
set number 0
foreach line [split [read_text $handoff_dir/cfeb.lef] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  switch -regexp -matchvar match -- [join $words " "] {
    {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|CLASS|SYMMETRY|SITE|PROPERTY|SHAPE|ANTENNA\w*) .* ;$} {}
    {^(UNITS|END UNITS|END LIBRARY|PORT)$} {}
    {^MACRO (\S+)$} { set macro [lindex $match 1] }
    {^ORIGIN (\S+) (\S+) ;$} {
      if {[lindex $match 1] != 0 || [lindex $match 2] != 0} {
        fault "cfeb.lef:$number: origin is not at the lower left corner"
      }
    }
    {^SIZE (\S+) BY (\S+) ;$} { set size [to_dbu [lrange $match 1 2]] }
    {^PIN (\S+)$} {
      set section [lindex $match 1]
      dict set lef_pins $section {direction "" use ""}
    }
    {^DIRECTION (\S+) ;$} { dict set lef_pins $section direction [lindex $match 1] }
    {^USE (\S+) ;$} { dict set lef_pins $section use [lindex $match 1] }
    {^OBS$} { set section OBS }
    {^LAYER (\S+) ;$} { set layer [lindex $match 1] }
    {^RECT (\S+) (\S+) (\S+) (\S+) ;$} {
      if {[catch {to_dbu [lrange $match 1 4]} rectangle]} {
        fault "cfeb.lef:$number: cannot parse: $line"
      } elseif {$section eq "OBS"} {
        dict lappend obstructions $layer $rectangle
      } elseif {$section ne ""} {
        dict lappend lef_shapes [list $section $layer] $rectangle
      } else {
        fault "cfeb.lef:$number: shape outside a pin or obstruction"
      }
    }
    {^END (\S+)$} {
      if {[lindex $match 1] eq $section} {
        set section ""
      } elseif {[lindex $match 1] eq $macro} {
        set macro "done"
      }
    }
    {^END$} {
      if {$section eq "OBS"} {
        set section ""
      }
    }
    default { fault "cfeb.lef:$number: cannot parse: [string trim $line]" }
  }
}
if {$macro ne "done"} {
  fault "cfeb.lef holds no complete macro"
}
if {$size ne [list $die_width $die_height]} {
  fault "cfeb.lef: size [join $size { by }] dbu, the die is $die_width by $die_height"
}
if {![dict size $obstructions]} {
  fault "cfeb.lef has no obstructions"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $obstructions [$layer getName]]} {
    fault "cfeb.lef does not close [$layer getName]"
  }
}

dict for {name pin} $layout_pins {
  if {![dict exists $lef_pins $name]} {
    fault "cfeb.lef has no pin $name"
    continue
  }
  foreach key {direction use} {
    if {[dict get $lef_pins $name $key] ne [dict get $pin $key]} {
      fault "cfeb.lef: $name $key [dict get $lef_pins $name $key], the layout has [dict get $pin $key]"
    }
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $layout_pins $name]} {
    fault "cfeb.lef has a pin $name that the layout lacks"
  }
}

set edge_counts [dict create]
foreach key [lsort -unique [concat [dict keys $layout_shapes] [dict keys $lef_shapes]]] {
  lassign $key name layer
  if {![dict exists $lef_shapes $key]} {
    fault "cfeb.lef: $name has no shape on $layer"
    continue
  }
  if {![dict exists $layout_shapes $key]} {
    fault "cfeb.lef: $name has shapes on $layer, the layout has none"
    continue
  }
  set layout_shape [union [dict get $layout_shapes $key]]
  set lef_shape [union [dict get $lef_shapes $key]]
  set extra [box_list [odb::subtractSet $lef_shape $layout_shape]]
  set missing [box_list [odb::subtractSet $layout_shape $lef_shape]]
  if {[llength $extra] || [llength $missing]} {
    fault "cfeb.lef: $name on $layer differs from the layout (abstract only [lrange $extra 0 1], layout only [lrange $missing 0 1], dbu)"
  }
  foreach rectangle [box_list $lef_shape] {
    set edge [edge_of $rectangle]
    if {$edge eq ""} {
      fault "cfeb.lef: $name has a shape on $layer off the edges"
    }
    dict incr edge_counts "$layer $edge"
  }
  if {[dict exists $obstructions $layer] &&
      [llength [box_list [odb::andSet [union [dict get $obstructions $layer]] $lef_shape]]]} {
    fault "cfeb.lef: the obstruction on $layer covers pin $name"
  }
}
puts "abstract: [dict size $lef_pins] pins, [dict size $layout_pins] in the layout; shapes by layer and edge: [dict get $edge_counts]"

# PIN ORDER
set expected {}
dict for {key rectangles} $layout_shapes {
  lassign $key name layer
  foreach rectangle [box_list [union $rectangles]] {
    lassign $rectangle x0 y0 x1 y1
    lappend expected [list $name [edge_of $rectangle] $layer \
      [format %.3f [expr {($x0 + $x1) / 2.0 / $dbu}]] [format %.3f [expr {($y0 + $y1) / 2.0 / $dbu}]]]
  }
}
set lines [split [string trim [read_text $handoff_dir/cfeb_pins.txt]] "\n"]
if {[regexp -all -inline {\S+} [lindex $lines 0]] ne {pin edge order layer x_um y_um}} {
  fault "cfeb_pins.txt: the first line is not the column names"
}
set listed {}
set orders [dict create]
set edges {}
foreach line [lrange $lines 1 end] {
  set words [regexp -all -inline {\S+} $line]
  lassign $words name edge order layer x y
  if {[llength $words] != 6 || ![string is integer -strict $order] ||
      ![string is double -strict $x] || ![string is double -strict $y]} {
    fault "cfeb_pins.txt: cannot parse: $line"
    continue
  }
  lappend listed [list $name $edge $layer [format %.3f $x] [format %.3f $y]]
  dict lappend orders $edge [list $order [expr {$edge in {south north} ? $x : $y}]]
  if {[lindex $edges end] ne $edge} {
    lappend edges $edge
  }
}
foreach entry $expected {
  if {[set index [lsearch -exact $listed $entry]] < 0} {
    fault "cfeb_pins.txt lacks [join $entry { }]"
  } else {
    set listed [lreplace $listed $index $index]
  }
}
foreach entry $listed {
  fault "cfeb_pins.txt has [join $entry { }], which the layout lacks"
}
set edge_order [lmap edge {south east north west} {
  if {![dict exists $orders $edge]} continue
  set edge
}]
if {$edges ne $edge_order} {
  fault "cfeb_pins.txt lists the edges as [join $edges {, }]"
}
dict for {edge entries} $orders {
  set numbers [lmap entry $entries { lindex $entry 0 }]
  set by_place [lmap entry [lsort -real -index 1 $entries] { lindex $entry 0 }]
  if {$numbers ne [lsort -integer $numbers] || $by_place ne $numbers ||
      [lindex [lsort -integer $numbers] 0] != 1 || [lindex [lsort -integer $numbers] end] != [llength $numbers]} {
    fault "cfeb_pins.txt: the $edge edge is not numbered along the edge from 1"
  }
}
puts "pin order: [llength $expected] lines expected from the layout"

# TIMING MODELS
# Each corner and mode is timed in a session of its own. The sessions of one
# mode run side by side.
set timing {}
foreach mode $modes {
  set sessions {}
  foreach corner $corners {
    set ::env(HANDOFF_CHECK_CORNER) $corner
    set ::env(HANDOFF_CHECK_MODE) $mode
    lappend sessions $corner [open "|[list [info nameofexecutable] -no_init -exit [info script]] 2>@1" r]
  }
  unset ::env(HANDOFF_CHECK_CORNER) ::env(HANDOFF_CHECK_MODE)
  foreach {corner channel} $sessions {
    set output [read $channel]
    set status [catch {close $channel}]
    set result ""
    foreach line [split $output "\n"] {
      switch -glob -- $line {
        "handoff check: FAIL *" { incr faults; puts $line }
        "NOTE *" { puts $line }
        "RESULT *" { set result [lrange $line 1 end] }
      }
    }
    if {$result eq ""} {
      if {![string match "*handoff check: FAIL*" $output]} {
        puts [join [lrange [split [string trim $output] "\n"] end-15 end] "\n"]
      }
      fault "the $corner $mode timing session ended without a result"
      continue
    }
    if {$status && ![lindex $result end]} {
      fault "the $corner $mode timing session failed"
    }
    lappend timing $result
  }
}

puts ""
puts [format "%-14s %-6s %6s %10s  %s" corner mode arcs "worst (ns)" "worst arc"]
foreach result $timing {
  lassign $result corner mode compared worst worst_arc
  puts [format "%-14s %-6s %6d %10.4f  %s" $corner $mode $compared $worst $worst_arc]
}
puts [format "tolerance %.0f ps plus %.1f%% of the timer's figure" [expr {[lindex $tolerance 0] * 1000}] [expr {[lindex $tolerance 1] * 100}]]
if {$faults} {
  puts "handoff check: FAIL, $faults faults"
  exit 1
}
puts "handoff check: pass"

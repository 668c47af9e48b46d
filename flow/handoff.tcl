source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(HANDOFF_CORNER)]} {
  # TIMING MODEL
  # Each corner is written in a session of its own. With several corners
  # loaded, the fast model takes the slow corner's clock-to-output.
  set corner $::env(HANDOFF_CORNER)
  set mode $::env(HANDOFF_MODE)
  read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_spef $handoff_dir/cfeb_$corner.spef

  # The model is timed from a copy of the hand-off constraints without the
  # driving cells, because the model would add their delay to every arc.
  set channel [open $handoff_dir/cfeb_$mode.sdc]
  set constraints [read $channel]
  close $channel
  set model_channel [file tempfile model_sdc cfeb_$mode.sdc]
  foreach line [split $constraints "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $model_channel $line
    }
  }
  close $model_channel
  read_sdc $model_sdc
  file delete $model_sdc
  # The router's timer settings that the sign-off's timer does not share.
  source tools/timing_model.tcl
  set model_file $handoff_dir/cfeb_${mode}_$corner.lib
  write_timing_model -library_name cfeb_${mode}_$corner -cell_name cfeb $model_file

  # OUTPUT DERATES
  # The model writer keeps the timing derates in the input checks but leaves
  # them out of the clock-to-output arcs, which come out the same with and
  # without them. Those arcs are scaled here by the design-wide derates of the
  # constraints, the early groups (the ones with an sdf_cond) by the early
  # derate and the others by the late one. Transitions and the clock tree arcs
  # stay as written, since the insertion delay is counted without derates.
  foreach kind {early late} {
    if {[llength [regexp -all -inline -line "^set_timing_derate -$kind (\\S+)\$" $constraints]] != 2} {
      error "cfeb_$mode.sdc should set one design-wide $kind derate"
    }
    regexp -line "^set_timing_derate -$kind (\\S+)\$" $constraints -> derate($kind)
  }
  set channel [open $model_file]
  set model [split [read -nonewline $channel] "\n"]
  close $channel
  set timing_type ""
  set kind late
  set factor ""
  set scaled 0
  set channel [open $model_file w]
  foreach line $model {
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_type ""
      set kind late
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set kind early
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line] && ![string match *clock_tree_path $timing_type]} {
      set factor $derate($kind)
      incr scaled
    } elseif {$factor ne "" && [regexp {^\s*\}} $line]} {
      set factor ""
    } elseif {$factor ne "" && ![regexp {^\s*index_} $line]} {
      set parts [split $line "\""]
      for {set i 1} {$i < [llength $parts]} {incr i 2} {
        lset parts $i [join [lmap value [split [lindex $parts $i] ,] { format %.5f [expr {$value * $factor}] }] ,]
      }
      set line [join $parts "\""]
    }
    puts $channel $line
  }
  close $channel
  puts "cfeb_${mode}_$corner.lib: $scaled delay tables scaled by the derates $derate(early) and $derate(late)"
} else {
  # NETLISTS
  # Fill and tap cells have no timing view, so the timing netlist leaves them
  # out. The netlist with supplies keeps every cell for LVS.
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff_dir/cfeb.v
  write_verilog -include_pwr_gnd $handoff_dir/cfeb_pg.v

  # PARASITICS
  foreach corner $corners {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $handoff_dir/cfeb_$corner.spef
  }

  # PIN SHAPES
  # Overlapping shapes of one port on one layer are merged into one pin.
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] \
          [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict for {layer_name sets} $shapes {
      foreach box [odb::getRectangles [odb::orSets $sets]] {
        if {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } else {
          error "pin [$bterm getName] is not on an edge"
        }
        lappend pins [list [$bterm getName] $edge [$tech findLayer $layer_name] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # ABSTRACT
  # Every layer in use is closed over the whole die. The abstract writer lets
  # that obstruction cover the pins as well, so each pin is cut out of it, with
  # the layer's spacing at its sides but no deeper into the die than the pin
  # itself, to avoid opening the strap or wire behind it.
  set lef_file $handoff_dir/cfeb.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set openings [dict create]
  foreach pin $pins {
    lassign $pin name edge layer x0 y0 x1 y1
    set space [$layer getSpacing]
    set bounds [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    switch $edge {
      west  { lset bounds 2 $x1 }
      east  { lset bounds 0 $x0 }
      south { lset bounds 3 $y1 }
      north { lset bounds 1 $y0 }
    }
    dict lappend openings [$layer getName] [odb::newSetFromRect {*}$bounds]
  }

  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "$lef_file has no obstruction section"
  }
  set obstruction "\n  OBS\n"
  foreach {match layer_name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]] {
    append obstruction "    LAYER $layer_name ;\n"
    set shape [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict exists $openings $layer_name]} {
      set shape [odb::subtractSet $shape [odb::orSets [dict get $openings $layer_name]]]
    }
    foreach rect [odb::getRectangles $shape] {
      append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
        [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
    }
  }
  append obstruction "  END\n"
  set channel [open $lef_file w]
  puts -nonewline $channel [string replace $text {*}$section $obstruction]
  close $channel

  # PIN ORDER
  # South and north pins count from the west, east and west pins from the south,
  # by the centre of the shape. A supply pin can start below a signal pin whose
  # centre lies lower.
  set table [open $handoff_dir/cfeb_pins.txt w]
  puts $table [format "%-16s %-6s %5s %-6s %10s %10s" pin edge order layer x_um y_um]
  foreach edge {south east north west} {
    set centres {}
    foreach pin [lsearch -all -inline -index 1 $pins $edge] {
      lassign $pin name edge layer x0 y0 x1 y1
      set centre [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      lappend centres [list [lindex $centre [expr {$edge in {south north} ? 0 : 1}]] $name [$layer getName] {*}$centre]
    }
    set order 0
    foreach entry [lsort -real -index 0 $centres] {
      lassign $entry along name layer x y
      puts $table [format "%-16s %-6s %5d %-6s %10.3f %10.3f" $name $edge [incr order] $layer $x $y]
    }
  }
  close $table
}

set build_dir build/cfeb
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func constraints/cfeb_func.sdc shift constraints/cfeb_shift.sdc}
set clocks {clk reg_clk}
set rc_rules [dict create \
  ss_100C_1v60 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Tcl takes Inf and NaN as doubles, and an unreached pin reads as -INF.
proc is_number {value} {
  regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value
}

proc all_numbers {values} {
  foreach value $values {
    if {![is_number $value]} { return 0 }
  }
  return 1
}

# ONE CORNER AND MODE
# Each corner and mode is timed in a session of its own, with that corner's
# libraries and parasitics alone, and prints result lines for the session
# that runs them all.
if {[info exists ::env(CLOCK_CHECK_CORNER)]} {
  set corner $::env(CLOCK_CHECK_CORNER)
  set mode $::env(CLOCK_CHECK_MODE)
  set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob $build_dir/views/*.lef]] {
    read_lef $lef
  }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob $build_dir/views/*.lib]] {
    read_liberty $lib
  }
  read_def $build_dir/6_final.def

  # The clock-path slew limit is taken from the SDC as it is read.
  set slew_limit ""
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    global slew_limit
    if {"-clock_path" in $args} {
      foreach word $args {
        if {[string is double -strict $word]} {
          set slew_limit [expr {$slew_limit eq "" ? $word : min($slew_limit, $word)}]
        }
      }
    }
    sdc_set_max_transition {*}$args
  }
  set ::clock_tree_built 1
  read_sdc [dict get $modes $mode]
  # PARASITICS
  # The layout is extracted here by OpenROAD with the corner's rules, as the
  # sign-off and the leaf trim extract it. The router's own extraction of the
  # same layout finds 15 to 18% less capacitance on the band feeds and reads
  # their slew up to 0.075 ns lower at ss.
  set extracted $build_dir/clock_check/$corner.spef
  file mkdir [file dirname $extracted]
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $extracted
  read_spef $extracted

  # STAGES FROM THE CLOCK PORT
  # A clock gate whose GATE input is tied high is the matched delay of an
  # ungated branch. It counts as a stage but not as a gate.
  proc is_gate {cell} {
    if {![get_property $cell is_clock_gate]} { return 0 }
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    if {![llength $enable] || ![llength [get_nets -of_objects $enable]]} { return 1 }
    foreach driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"] {
      if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]
          && [get_property $driver lib_pin_name] eq "HI"} {
        return 0
      }
    }
    return 1
  }

  # Stage count and gating of a clock net, -1 where the path back does not
  # reach a clock port.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stage_memo {}
  proc clock_stages {net} {
    global stage_memo clock_ports
    set name [get_full_name $net]
    if {[dict exists $stage_memo $name]} { return [dict get $stage_memo $name] }
    set result {-1 0}
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      foreach port [get_ports -of_objects $net] {
        if {[get_full_name $port] in $clock_ports} { set result {0 0} }
      }
    } else {
      set cell [get_cells -of_objects [lindex $drivers 0]]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] > 1} {
        set inputs [lmap pin $inputs { expr {[get_property $pin is_clock] ? $pin : [continue]} }]
      }
      if {[llength $inputs] == 1 && [llength [get_nets -of_objects $inputs]]} {
        lassign [clock_stages [get_nets -of_objects $inputs]] count gated
        if {$count >= 0} {
          set result [list [expr {$count + 1}] [expr {$gated || [is_gate $cell]}]]
        }
      }
    }
    dict set stage_memo $name $result
    return $result
  }

  # SINKS AND TREE SLEW
  set clock_arrivals {}
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set registers {}
    set macros {}
    set register_stages {}
    set macro_stages {}
    set worst_slew 0.0
    set worst_pin ""
    set register_slew 0.0
    set register_slew_pin ""
    set latest 0.0
    set latest_pin ""
    set slew_faults 0
    set unreadable 0
    foreach pin [get_fanout -from [get_property $clock sources] -flat] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} continue
      set cell [get_cells -of_objects $pin]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        if {[incr slew_faults] <= 5} { puts "slew $corner $mode $name [format %.3f $slew] ns" }
      }
      if {![get_property $pin is_clock] || [get_property $cell is_clock_gate]} continue

      # The insertion delay is taken midway between the early and the late
      # arrival, so without the timing derates.
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![is_number $late] || ![is_number $early]} {
        if {[incr unreadable] <= 5} { puts "unreadable $corner $mode $name $early $late" }
        continue
      }
      set arrival [expr {($early + $late) / 2}]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
      }
      set stages [lindex [clock_stages [get_nets -of_objects $pin]] 0]
      if {[get_property $cell is_memory]} {
        lappend macros $arrival
        dict incr macro_stages $stages
        continue
      }
      lappend registers $arrival
      dict set clock_arrivals $clock_name [get_full_name $cell] $arrival
      dict incr register_stages $stages
      if {$slew > $register_slew} {
        set register_slew $slew
        set register_slew_pin $name
      }
    }
    if {![llength $registers]} {
      puts [list RESULT $corner $mode $clock_name 0]
      continue
    }
    set sum 0.0
    foreach value $registers { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [llength $registers]}]
    set earliest [tcl::mathfunc::min {*}$registers]
    set last [tcl::mathfunc::max {*}$registers]
    set macro_last [expr {[llength $macros] ? [tcl::mathfunc::max {*}$macros] : "-"}]
    dict set clock_means $clock_name $mean
    puts [list RESULT $corner $mode $clock_name [llength $registers] [llength $macros] \
      $earliest $mean $last [expr {$last - $earliest}] $macro_last \
      $worst_slew $register_slew $slew_limit $slew_faults $unreadable \
      $latest_pin $worst_pin $register_slew_pin]
    puts [list STAGES $clock_name [lsort -integer -stride 2 $register_stages] [lsort -integer -stride 2 $macro_stages]]
  }

  # PORT REGISTERS
  # Antenna diodes on the port nets are endpoints too, so only registers are
  # kept.
  set register_cells {}
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} { dict set register_cells [get_full_name $cell] 1 }
  }
  set port_registers {}
  foreach pin [concat \
      [get_fanout -from [get_ports {adc_* fc_* ro_ready}] -endpoints_only -flat] \
      [get_fanin -to [get_ports {tp_* ro_data* ro_valid ro_last}] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_cells $name]} { dict set port_registers $name 1 }
  }
  set offsets {}
  set unclocked 0
  foreach name [dict keys $port_registers] {
    if {[dict exists $clock_arrivals clk $name]} {
      lappend offsets [expr {[dict get $clock_arrivals clk $name] - [dict get $clock_means clk]}]
    } else {
      incr unclocked
    }
  }
  if {[llength $offsets]} {
    puts [list PORTS [dict size $port_registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $unclocked]
  } else {
    puts [list PORTS [dict size $port_registers] - - $unclocked]
  }

  # SPARE FLOPS
  set spares [get_cells -quiet spare_*_flop]
  set gated_spares {}
  foreach cell $spares {
    set gated 1
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && [llength [get_nets -of_objects $pin]]} {
        lassign [clock_stages [get_nets -of_objects $pin]] count gated
        if {$count < 0} { set gated 1 }
      }
    }
    if {$gated} { lappend gated_spares [get_full_name $cell] }
  }
  puts [list SPARES [llength $spares] $gated_spares]
  puts [list DONE $corner $mode]
  exit 0
}

# ALL CORNERS AND MODES
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set results {}
set ports {}
set stages {}
set spares {}
set faults {}
foreach corner $corners {
  foreach mode [dict keys $modes] {
    set ::env(CLOCK_CHECK_CORNER) $corner
    set ::env(CLOCK_CHECK_MODE) $mode
    if {[catch {exec [info nameofexecutable] -no_init -threads $threads -exit [info script] 2>@1} output]} {
      puts [join [lrange [split $output "\n"] end-19 end] "\n"]
      lappend faults "$corner $mode: the session failed"
      continue
    }
    set done 0
    set seen {}
    foreach line [split $output "\n"] {
      if {[catch {lindex $line 0} key]} continue
      switch -- $key {
        RESULT {
          lassign $line - - - clock registers
          lappend seen $clock
          if {$registers eq "0"} {
            lappend faults "$corner $mode $clock: no register clock pins"
          } elseif {[llength $line] != 19
              || ![all_numbers [concat [lrange $line 4 9] [lrange $line 11 12] [lrange $line 14 15]]]
              || ([lindex $line 10] ne "-" && ![is_number [lindex $line 10]])
              || ([lindex $line 13] ne "" && ![is_number [lindex $line 13]])} {
            lappend faults "$corner $mode: result line not understood: [string range $line 0 120]"
          } else {
            lappend results [lrange $line 1 end]
          }
        }
        STAGES {
          lassign $line - clock registers macros
          if {[llength $line] != 4 || [llength $registers] % 2 || [llength $macros] % 2
              || ![all_numbers [concat $registers $macros]]} {
            lappend faults "$corner $mode: stage line not understood: [string range $line 0 120]"
          } elseif {[dict exists $stages $clock] && [dict get $stages $clock] ne [lrange $line 2 3]} {
            lappend faults "$corner $mode $clock: stage counts differ from another session"
          } else {
            dict set stages $clock [lrange $line 2 3]
          }
        }
        PORTS {
          lassign $line - count low high unclocked
          if {[llength $line] != 5 || ![is_number $count] || ![is_number $unclocked]
              || ($count > 0 && (![is_number $low] || ![is_number $high]))} {
            lappend faults "$corner $mode: port register line not understood: [string range $line 0 120]"
          } else {
            dict set ports "$corner $mode" [lrange $line 1 end]
          }
        }
        SPARES {
          if {[llength $line] != 3 || ![is_number [lindex $line 1]]} {
            lappend faults "$corner $mode: spare flop line not understood: [string range $line 0 120]"
          } else {
            set spares [lrange $line 1 end]
          }
        }
        DONE { set done 1 }
        slew - unreadable { puts $line }
      }
    }
    if {!$done} { lappend faults "$corner $mode: the session ended early" }
    if {![dict exists $ports "$corner $mode"]} { lappend faults "$corner $mode: no port register result" }
    foreach clock $clocks {
      if {$clock ni $seen} { lappend faults "$corner $mode $clock: no result for the clock" }
    }
  }
}

# TIMES AND SLEWS
set latency_limit 3.5           ;# ns at the slow and fast corners, both clocks
set limited_corners {ss_100C_1v60 ff_n40C_1v95}
set latency_aim 3.3             ;# ns, clk at ss
set skew_limit 0.30             ;# ns over the clk register clock pins at ss
set slow_corner ss_100C_1v60
set register_slew_limit 0.150   ;# ns at the register clock pins at tt
set typical_corner tt_025C_1v80
set port_window 0.05            ;# ns of the port registers from the clk mean
set port_register_count 221
if {[info exists ::env(CLOCK_CHECK_PORT_REGISTERS)]} {
  set port_register_count $::env(CLOCK_CHECK_PORT_REGISTERS)
}

puts "Clock arrival at the register clock pins, midway between early and late, and"
puts "at the latest SRAM clock pin (ns). Skew is over the registers alone. Slew is the"
puts "worst at any pin of the tree and at the register clock pins (ns). The port window"
puts "is that of the port registers about the clk mean (ns)."
puts [format "%-14s %-6s %-8s %5s %5s %6s %6s %6s %6s %6s %6s %6s %5s %7s %7s" \
  corner mode clock regs srams first mean last skew sram slew "at reg" limit "port" "window"]
set notes {}
foreach result $results {
  lassign $result corner mode clock registers macros earliest mean last skew macro_last \
    slew register_slew limit slew_faults unreadable latest_pin worst_pin register_slew_pin
  set port_text [format "%7s %7s" - -]
  if {$clock eq "clk" && [dict exists $ports "$corner $mode"]} {
    lassign [dict get $ports "$corner $mode"] count low high unclocked
    if {$count > 0} { set port_text [format "%+7.3f %+7.3f" $low $high] }
  }
  puts [format "%-14s %-6s %-8s %5d %5d %6.3f %6.3f %6.3f %6.3f %6s %6.3f %6.3f %5s %s" \
    $corner $mode $clock $registers $macros $earliest $mean $last $skew \
    [expr {$macro_last eq "-" ? "-" : [format %.3f $macro_last]}] $slew $register_slew \
    [expr {$limit eq "" ? "none" : $limit}] $port_text]
  lappend notes "$corner $mode $clock: latest at $latest_pin, slowest slew at $worst_pin"

  set latest [expr {$macro_last eq "-" ? $last : max($last, $macro_last)}]
  set where "$corner $mode $clock"
  if {$latest > $latency_limit && $corner in $limited_corners} {
    lappend faults [format "%s: latest sink %.3f ns, over the %.1f ns limit" $where $latest $latency_limit]
  }
  if {$clock eq "clk" && $corner eq $slow_corner && $latest > $latency_aim} {
    lappend faults [format "%s: latest sink %.3f ns, over the %.1f ns aim" $where $latest $latency_aim]
  }
  if {$clock eq "clk" && $corner eq $slow_corner && $skew > $skew_limit} {
    lappend faults [format "%s: register skew %.3f ns, over %.2f ns" $where $skew $skew_limit]
  }
  if {$limit eq ""} {
    lappend faults "$where: no clock-path slew limit in the SDC"
  } elseif {$slew_faults > 0} {
    lappend faults "$where: $slew_faults tree pins over the $limit ns slew limit, worst [format %.3f $slew] ns at $worst_pin"
  }
  if {$corner eq $typical_corner && $register_slew > $register_slew_limit} {
    lappend faults [format "%s: register clock pin slew %.3f ns at %s, over %.3f ns" \
      $where $register_slew $register_slew_pin $register_slew_limit]
  }
  if {$unreadable > 0} {
    lappend faults "$where: no arrival at $unreadable clock pins"
  }
}

# PORT REGISTERS
set found {}
dict for {key entry} $ports {
  lassign $entry count low high unclocked
  dict set found [list $count $unclocked] 1
  if {$count > 0 && ($low < -$port_window || $high > $port_window)} {
    lappend faults [format "%s: port registers from %+.3f to %+.3f ns of the clk mean, outside %.2f ns" \
      $key $low $high $port_window]
  }
}
foreach pair [dict keys $found] {
  lassign $pair count unclocked
  puts ""
  puts "$count port registers found by query, $port_register_count expected, $unclocked not clocked by clk"
  if {$count != $port_register_count} {
    lappend faults "$count port registers found, $port_register_count expected"
  }
  if {$unclocked > 0} {
    lappend faults "$unclocked port registers not clocked by clk"
  }
}

# STAGES
puts ""
puts "Cells from the clock port to each clock pin (buffers, inverters and gates):"
dict for {clock entry} $stages {
  lassign $entry registers macros
  foreach kind {registers "SRAM pins"} histogram [list $registers $macros] {
    if {![dict size $histogram]} continue
    set text {}
    dict for {count pins} $histogram {
      lappend text "[expr {$count < 0 ? "not traced" : $count}]: $pins"
    }
    puts [format "%-8s %-10s %s" $clock $kind [join $text ", "]]
    if {[dict exists $histogram -1]} {
      lappend faults "$clock: [dict get $histogram -1] $kind not traced back to a clock port"
    }
  }
  if {$clock eq "clk" && [dict size $registers] > 1} {
    lappend faults "clk: registers at [join [dict keys $registers] {, }] stages, not one count"
  }
}

# SPARE FLOPS
lassign $spares spare_count gated_spares
if {$spares eq ""} {
  lappend faults "no spare flop result"
} elseif {$spare_count == 0} {
  lappend faults "no spare flops (spare_*_flop) found"
} else {
  puts "$spare_count spare flops, [llength $gated_spares] with a clock gate in their clock path"
  if {[llength $gated_spares]} {
    lappend faults "spare flops behind a clock gate: [join [lrange $gated_spares 0 4] {, }][expr {[llength $gated_spares] > 5 ? " ..." : ""}]"
  }
}

puts ""
puts [join $notes "\n"]
puts ""
# PENDING MISSES
# A miss of one of our own targets may stand in signoff/pending under a key
# without a colon, as the sign-off command's own misses do under theirs. Such
# a miss is still printed, and the verdict is then OPEN. A row under which
# nothing misses fails, so that a stale row can't hide a later miss.
set pending_keys {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} { lappend pending_keys $key }
  }
  close $channel
}
proc pending_key {fault} {
  if {[string match "*latest sink*over the*aim*" $fault]} { return clock_latency_aim }
  if {[string match "*register skew*" $fault]} { return clock_skew }
  if {[string match "*port registers from*outside*" $fault]} { return clock_port_window }
  return ""
}
set open_faults {}
set hard_faults {}
foreach fault $faults {
  if {[pending_key $fault] in $pending_keys && [pending_key $fault] ne ""} {
    lappend open_faults $fault
  } else {
    lappend hard_faults $fault
  }
}
foreach key $pending_keys {
  if {$key ni {clock_latency_aim clock_skew clock_port_window}} continue
  if {![llength [lmap fault $faults { expr {[pending_key $fault] eq $key ? $fault : [continue]} }]]} {
    lappend hard_faults "signoff/pending lists $key, under which nothing misses"
  }
}
foreach fault $open_faults {
  puts "miss (pending): $fault"
}
foreach fault $hard_faults {
  puts "miss: $fault"
}
if {[llength $hard_faults]} {
  puts "clock check: FAIL, [llength $hard_faults] misses"
  exit 1
}
if {[llength $open_faults]} {
  puts "clock check: OPEN, [llength $open_faults] misses on the pending list"
  exit 0
}
puts "clock check: pass"

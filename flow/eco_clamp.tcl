# NETLIST QUERIES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Flops, latches, clock gates and macros end the cone. Delay cells do not.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {__(s?e?df|s?dlclkp|dl[xr])} [$master getName]]}
}

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_signal {iterm} {
  expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"}
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Buffers pass a strip bit on unchanged and inverters complement it.
proc polarity_change {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $name]} {
    return 1
  }
  if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $name]} {
    return 0
  }
  return ""
}

# WINDOW START REGISTER AND STRIP REGISTER
set start_flops {}
set strip_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_capture\.u_copy\.window_start\\?\[(\d)\\?\]} $name]} {
    lappend start_flops $inst
  } elseif {[regexp {^u_trigger\.u_pretrigger\.pt_strip\\?\[(\d)\\?\]} $name -> bit]} {
    set strip_q($bit) [[$inst findITerm Q] getNet]
    dict set strip_nets $strip_q($bit) [list $bit 0]
  }
}
if {[llength $start_flops] != 4 || [dict size $strip_nets] != 3} {
  error "expected 4 window start flops and 3 strip flops, found [llength $start_flops] and [dict size $strip_nets]"
}
set load_pins [dict create]
foreach flop $start_flops {
  dict set load_pins [pin_key [$flop findITerm D]] 1
}

# INPUT CONE
# Gates between the data pins of the window start flops and any register or port.
set cone [dict create]
set pending [lmap flop $start_flops { [$flop findITerm D] getNet }]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [dict exists $cone [$inst getName]]} {
    continue
  }
  dict set cone [$inst getName] $inst
  lappend pending {*}[input_nets $inst]
}

# Gates of the cone whose every load lies in the cone or on a window start data pin.
set own [dict create {*}$cone]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $own {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set shared [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $own [[$load getInst] getName]] && ![dict exists $load_pins [pin_key $load]]} {
          set shared 1
        }
      }
      if {$shared} {
        dict unset own $name
        set changed 1
      }
    }
  }
}

# Strip bits through buffers and inverters, and the gates that depend on a strip bit.
set strip_dependent [dict create]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $cone {
    if {[dict exists $strip_dependent $name]} {
      continue
    }
    set inputs [input_nets $inst]
    set dependent 0
    foreach net $inputs {
      set driver [net_driver $net]
      if {[dict exists $strip_nets $net] || ($driver ne "NULL" && [dict exists $strip_dependent [[$driver getInst] getName]])} {
        set dependent 1
      }
    }
    if {!$dependent} {
      continue
    }
    dict set strip_dependent $name $inst
    set changed 1
    set inversion [polarity_change $inst]
    if {$inversion ne "" && [llength $inputs] == 1 && [dict exists $strip_nets [lindex $inputs 0]]} {
      lassign [dict get $strip_nets [lindex $inputs 0]] bit polarity
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set strip_nets [$iterm getNet] [list $bit [expr {$polarity ^ $inversion}]]
        }
      }
    }
  }
}
puts [format "window start cone: %d gates, %d of them only in the cone, %d reading the key strip" \
  [dict size $cone] [dict size $own] [dict size $strip_dependent]]

# CLAMP
# Clamping the key strip to 2..5 in front of the existing start arithmetic
# gives a start of 0..3, with the register's enable and hold path untouched.
# The clamped strip is {s2, ~s2, majority(s0, s1, s2)}. The script that sources
# this file defines clamp_cell, which returns a cell of the given function with
# its signal pins free: a new cell for the all-layer revision, a spare for the
# metal-only one.

# A copy's pins are found through clamp_pin, which the sourcing script may
# define as well: the metal-only revision makes a function that no spare has
# from several spares, whose outer pins lie on different cells.
if {[info procs clamp_pin] eq ""} {
  proc clamp_pin {cell pin} {
    $cell findITerm $pin
  }
}

# The clamp reads each strip bit from the copy nearest to the cone, so that
# the strip flops, whose buffered nets already reach the cone, get no new long
# branch. Copies driven inside the cone's own gates are left out, because
# those gates will carry the clamped bits.
proc strip_source {bit} {
  global strip_nets own cone_x cone_y
  set best ""
  dict for {net label} $strip_nets {
    set driver [[net_driver $net] getInst]
    if {$label ne [list $bit 0] || [dict exists $own [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $cone_x) + abs($y - $cone_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A clamped bit and its complement are made only when a pin needs them. Bit 2
# is the strip bit itself.
proc clamped_net {bit polarity} {
  global block strip_q clamped
  if {[info exists clamped($bit,$polarity)]} {
    return $clamped($bit,$polarity)
  }
  set anchor [[net_driver $strip_q(0)] getInst]
  switch $bit,$polarity {
    0,0 {
      set net [odb::dbNet_create $block eco_clamped_strip_0]
      set cell [clamp_cell sky130_fd_sc_hd__maj3_1 eco_clamp_majority $anchor]
      foreach pin {A B C} strip_bit {0 1 2} {
        [$cell findITerm $pin] connect [strip_source $strip_bit]
      }
      [$cell findITerm X] connect $net
    }
    0,1 {
      set net [odb::dbNet_create $block eco_clamped_strip_0_n]
      set cell [clamp_cell sky130_fd_sc_hd__inv_1 eco_clamp_inverter_0 $anchor]
      [$cell findITerm A] connect [clamped_net 0 0]
      [$cell findITerm Y] connect $net
    }
    1,0 {
      set net [odb::dbNet_create $block eco_clamped_strip_1]
      set cell [clamp_cell sky130_fd_sc_hd__inv_1 eco_clamp_inverter_1 $anchor]
      [$cell findITerm A] connect [strip_source 2]
      [$cell findITerm Y] connect $net
    }
    1,1 {
      set net [strip_source 2]
    }
  }
  set clamped($bit,$polarity) $net
  return $net
}

# Pins of the cone that read a strip bit from outside its own gates. A shared
# gate in between is copied, so that the original keeps serving its other loads.
set boundary {}
dict for {name inst} $own {
  if {![dict exists $strip_dependent $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm] || ![$iterm isInputSignal]} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [dict exists $own [[$driver getInst] getName]]} {
      continue
    }
    if {[dict exists $strip_nets [$iterm getNet]] || [dict exists $strip_dependent [[$driver getInst] getName]]} {
      lappend boundary $iterm
    }
  }
}

# A window start flop whose data pin a shared gate drives reads the strip
# from outside the own gates too. On the gated base synthesis shared 10 of
# the 22 gates that read the key strip, some of them at the data pins.
foreach flop $start_flops {
  set iterm [$flop findITerm D]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || [dict exists $own [[$driver getInst] getName]]} {
    continue
  }
  if {[dict exists $strip_nets [$iterm getNet]] || [dict exists $strip_dependent [[$driver getInst] getName]]} {
    lappend boundary $iterm
  }
}

set cone_x 0
set cone_y 0
foreach iterm $boundary {
  lassign [[$iterm getInst] getLocation] x y
  incr cone_x $x
  incr cone_y $y
}
set cone_x [expr {$cone_x / max(1, [llength $boundary])}]
set cone_y [expr {$cone_y / max(1, [llength $boundary])}]

set cone_report [open $eco_reports/cone.rpt w]
dict for {name inst} $own {
  puts $cone_report "own [expr {[dict exists $strip_dependent $name] ? {strip} : {-}}] $name [[$inst getMaster] getName]"
}
set touched [dict create]
set rewired 0
set copies 0
while {[llength $boundary]} {
  set boundary [lassign $boundary iterm]
  set net [$iterm getNet]
  dict set touched [$net getName] 1
  if {[dict exists $strip_nets $net]} {
    lassign [dict get $strip_nets $net] bit polarity
    if {$bit == 2} {
      continue
    }
    set target [clamped_net $bit $polarity]
    puts $cone_report "rewired [pin_key $iterm] [$net getName] -> [$target getName]"
    $iterm disconnect
    $iterm connect $target
    dict set touched [$target getName] 1
    incr rewired
    continue
  }
  set original [[net_driver $net] getInst]
  incr copies
  puts $cone_report "copied [$original getName] [[$original getMaster] getName] for [pin_key $iterm]"
  set copy [clamp_cell [[$original getMaster] getName] eco_clamp_copy_$copies $original]
  foreach pin [$original getITerms] {
    if {![is_signal $pin]} {
      continue
    }
    set pin_net [$pin getNet]
    set copy_pin [clamp_pin $copy [[$pin getMTerm] getName]]
    if {[$pin isOutputSignal]} {
      if {$pin_net eq $net} {
        set copy_net [odb::dbNet_create $block eco_clamp_copy_${copies}_out]
        $iterm disconnect
        $iterm connect $copy_net
        $copy_pin connect $copy_net
        dict set touched [$copy_net getName] 1
      }
      continue
    }
    $copy_pin connect $pin_net
    dict set touched [$pin_net getName] 1
    set driver [net_driver $pin_net]
    if {[dict exists $strip_nets $pin_net] || ($driver ne "NULL" && [dict exists $strip_dependent [[$driver getInst] getName]])} {
      lappend boundary $copy_pin
    }
  }
}
puts "clamp: $rewired pins moved to the clamped strip, $copies shared gates copied"

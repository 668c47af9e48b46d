# SCAN STITCHING BY LOCATION
# Chains 0 to 6 hold the core clock domain and chain 7 the register port
# domain. Each domain's flops are ordered along a serpentine over the die and
# cut into chains of equal length. scan_in[i] feeds the head of chain i, and its
# tail drives the A input of the scan_out[i] gate in u_scan_port.
set core_chains 7
set band_height 40.0

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s?e?sdf} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# Follows a net back through repeaters and clock gates to its driving instance,
# or to a port.
proc source_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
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
      return [list inst $inst]
    }
  }
  return ""
}

proc clock_domain {inst} {
  set root [source_of [$inst findITerm CLK]]
  if {[lindex $root 0] ne "port"} {
    return ""
  }
  return [lindex $root 1]
}

# A synchronizer's first stage samples a flop of the other domain, or a constant
# under an asynchronous reset (reset synchronizer).
proc first_stage {inst domain} {
  set root [source_of [$inst findITerm D]]
  if {[lindex $root 0] eq "inst"} {
    set driver [lindex $root 1]
    if {[is_scan_flop $driver]} {
      return [expr {[clock_domain $driver] ne $domain}]
    }
    if {[string match *conb* [[$driver getMaster] getName]]} {
      foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          return 1
        }
      }
    }
  }
  return 0
}

# DOMAINS
set flops [dict create clk {} reg_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![dict exists $flops $domain]} {
    error "flop [$inst getName] is clocked from '$domain', which has no chain"
  }
  dict lappend flops $domain $inst
  if {[first_stage $inst $domain]} {
    lappend first_stages $inst
  }
}
puts "scan: [llength [dict get $flops clk]] core flops, [llength [dict get $flops reg_clk]] register port flops, [llength $first_stages] synchronizer first stages"

# ORDER
proc serpentine {insts} {
  global band_height dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc split_even {insts count} {
  set total [llength $insts]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $insts $first $last]
  }
  return $chains
}

# A chain never ends on a synchronizer's first stage: such a tail moves up the
# chain past the first ordinary flop.
proc safe_tail {chain} {
  global first_stages
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [lindex $chain $position] in $first_stages} {
    incr position -1
  }
  if {$position == [llength $chain] - 1} {
    return $chain
  }
  set tail [lindex $chain $position]
  return [concat [lreplace $chain $position $position] [list $tail]]
}

set chains [split_even [serpentine [dict get $flops clk]] $core_chains]
lappend chains [serpentine [dict get $flops reg_clk]]
set chains [lmap chain $chains { safe_tail $chain }]

# STITCH
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set report [open $report_dir/place/scan_chains.rpt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set gate [[$scan_out getFirstOutput] getInst]
  set tail_input [$gate findITerm A]
  set old_net [$tail_input getNet]
  $tail_input disconnect
  $tail_input connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used && [string match *conb* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }

  set domain [expr {$index < $core_chains ? "clk" : "reg_clk"}]
  set line [format "chain %d  %-7s %5d flops  head %s  tail %s" $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $line
  puts $report $line
}
close $report

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# met5 straps run from the west to the east edge of the die, over the macros,
# because the chip's met5 grid joins the block only at their ends.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Each met4 strap and its via stacks to the rails take vertical tracks from
# the gcells that it crosses, and every logic column edge that ran a track over
# at global route lay under one. With a strap every 27.14 um instead of every
# 13.57 um the router has 8% more met2 and 11% more met4, and the static drop
# stays far inside its limit.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The macros' rings and straps are on met4 (vccd1, vssd1), and the met5 straps
# above them join them.
define_pdn_grid -name sram -macro -cells [list $history_macro $buffer_macro] -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# One pin at each end of every met5 strap, on the west and east edges only.
set die [$block getDieArea]
set met5 [$tech findLayer met5]
set pin_length [dbu 3.2]
set feed_points [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
        continue
      }
      foreach end {west east} {
        if {$end eq "west" && [$wire xMin] == [$die xMin]} {
          set x0 [$wire xMin]
          set x1 [expr {$x0 + $pin_length}]
        } elseif {$end eq "east" && [$wire xMax] == [$die xMax]} {
          set x1 [$wire xMax]
          set x0 [expr {$x1 - $pin_length}]
        } else {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        dict lappend feed_points $net_name [list [um [expr {($x0 + $x1) / 2}]] [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
      }
    }
  }
}

# Feed points for the static IR analysis, one for each supply pin.
file mkdir $report_dir/floorplan
set sources [open $report_dir/floorplan/power_sources.toml w]
dict for {net_name points} $feed_points {
  set entries [lmap point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    format {["met5", %.3f, %.3f]} {*}$point
  }]
  puts $sources "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
  puts "$net_name: [llength $points] supply pins on met5"
}
close $sources

check_power_grid -net VDD
check_power_grid -net VSS

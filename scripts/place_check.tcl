source flow/settings.tcl

read_db $::env(DATABASE)
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# CONSTRAINTS
# The mode is read as sign-off reads it, with the test controls held, and every
# query that matches nothing is counted.
set ::scan_free 0
set sdc $::env(SDC)
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::plain_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

set ::unmatched {}
read_sdc $sdc
foreach query $::unmatched {
    fail "$sdc: $query matches nothing"
}

foreach query $queries {
    rename $query {}
    rename ::plain_$query $query
}

with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
        fail "$sdc: $line"
    }
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        if {[[[$first getBBox] getBox] overlaps [[$second getBBox] getBox]]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "[llength $macros] macros checked"

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_pins > 20} {
    fail "[expr {$open_pins - 20}] more supply pins are not connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            fail "supply [$net getName]: $message"
        }
    }
}

puts "place check: $failures failures"
if {$failures} {
    exit 1
}

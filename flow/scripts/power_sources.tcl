# ============================================================================
# power_sources.tcl             M9 feed points on a 50 um pitch
# ============================================================================

# A bump array over the block feeds each rail at 50 um pitch. For every grid
# point, the nearest M9 strap of the rail is taken and the point is put on
# its centre line. The list is written in the form of sign-off's [power]
# sources: sources.NET = [["M9", x, y], ...] in um.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch 50.0

set die    [$block getDieArea]
set size_x [expr {double([$die xMax]) / $dbu}]
set size_y [expr {double([$die yMax]) / $dbu}]

set lines {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $straps]} {
        utl::error FLW 941 "power_sources.tcl: $net_name has no M9 strap"
    }

    # Points start half a pitch in from the die's corner.
    set points {}
    for {set x [expr {$pitch / 2}]} {$x < $size_x} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$pitch / 2}]} {$y < $size_y} {set y [expr {$y + $pitch}]} {
            set best ""
            foreach strap $straps {
                lassign $strap strap_x low high
                if {$y < $low || $y > $high} continue
                set distance [expr {abs($strap_x - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $strap_x]
                }
            }
            if {$best eq "" || [lindex $best 0] > $pitch / 4} continue
            lappend points [format {["M9", %.3f, %.3f]} [lindex $best 1] $y]
        }
    }
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
    puts "Power sources: $net_name fed at [llength $points] M9 points"
}

set handle [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $handle "\[power\]"
puts $handle [join $lines "\n"]
close $handle

# ============================================================================
# notch.tcl                     Die size and the notch's inner corner
# ============================================================================

# The inner corner of the notch is the one vertex of the die polygon that
# lies strictly inside its bounding box.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

set notch_x ""
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {double($x) / $dbu}]
        set notch_y [expr {double($y) / $dbu}]
    }
}
if {$notch_x eq ""} {
    utl::error FLW 901 "notch.tcl: the die has no notch"
}

# ============================================================================
# outline.tcl                   L-shaped die and core from synthesized area
# ============================================================================

# The outline is sized so that standard cells, the scan swap's growth and the
# macros fill PRC_UTILIZATION of the L-shaped core. The L is a square of side
# S less the notch (0.40 S by 0.45 S) at the northeast corner, so
#   core area = 0.82 S^2 = (cells + scan growth + macros) / utilization.
# At about 50,000 cells (7,500 um2 with scan), 3,060 um2 of macros and 50%
# this gives S of about 150 um and a core of about 18,500 um2.
#
# This OpenROAD takes a polygon die. initialize_floorplan then makes rows only
# inside the L and covers the notch with a hard placement blockage and a
# routing obstruction on every layer, and pdngen keeps its straps out of it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
        set scan_area [expr {$scan_area + double([$scan_master getWidth] - [$master getWidth]) \
                                          * [$master getHeight] / $dbu / $dbu}]
    }
}

set utilization $::env(PRC_UTILIZATION)
set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
# L outline
# ----------------------------------------------------------------------------

# Die sides are snapped to 2.16 um (8 rows, 40 sites) and the core is inset by
# 1.08 um, so rows and the M1/M2 rails start on the die's grid.
set notch_width  0.40
set notch_height 0.45
set grid         2.16
set margin       1.08

set side [expr {sqrt($core_area / (1.0 - $notch_width * $notch_height))}]
set side [expr {$grid * ceil($side / $grid)}]

set notch_x [expr {$grid * round((1.0 - $notch_width) * $side / $grid)}]
set notch_y [expr {$grid * round((1.0 - $notch_height) * $side / $grid)}]

set die_polygon [list \
    0 0  $side 0  $side $notch_y  $notch_x $notch_y  $notch_x $side  0 $side]

set low  $margin
set high [expr {$side - $margin}]
set core_polygon [list \
    $low $low  $high $low  $high [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] $high  $low $high]

set die_polygon  [lmap value $die_polygon  {format %.3f $value}]
set core_polygon [lmap value $core_polygon {format %.3f $value}]

set ::env(DIE_AREA)  $die_polygon
set ::env(CORE_AREA) $core_polygon

puts [format "Outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" \
    $cell_area $scan_area $macro_area]
puts [format "Outline: core %.0f um2 at %.0f%%, side %.2f um, notch corner (%.2f, %.2f)" \
    $core_area [expr {100 * $utilization}] $side $notch_x $notch_y]
puts "Outline: die $die_polygon"
puts "Outline: core $core_polygon"

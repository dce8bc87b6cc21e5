# ============================================================================
# macros.tcl                    Macro placement along the data flow
# ============================================================================

source $::env(PRC_SCRIPTS)/notch.tcl

set core    [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set margin  [expr {double([$core xMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by master and index
# ----------------------------------------------------------------------------

proc find_macros {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {$pattern eq ""} {
            dict set found 0 $inst
        } elseif {[regexp "${pattern}\\D*(\\d+)" [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] != $count} {
        utl::error FLW 911 "macros.tcl: $count $master_name macros expected, [dict size $found] found"
    }
    return $found
}

set page      [find_macros fakeregfile_64x64 g_segment 8]
set candidate [find_macros fakeram7_128x64   ""        1]
set cost      [find_macros fakeram7_64x28    g_cost    8]
set slot_map  [find_macros fakeram7_64x21    g_bank    2]

# Every macro has its pins on M4 along its west edge: R0 faces them west and
# MY east. Positions snap to the site (0.054 um) and row (0.27 um) grid.
proc put_macro {inst x y orientation} {
    set x [expr {0.054 * round($x / 0.054)}]
    set y [expr {0.27 * round($y / 0.27)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "Macro %-48s %-18s %8.3f %8.3f %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $orientation]
}

# Sizes rounded up to the site and row grid, so that neighbours never overlap.
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {0.054 * ceil(double([$master getWidth]) / $dbu / 0.054 - 1e-6)}]
    set height [expr {0.27 * ceil(double([$master getHeight]) / $dbu / 0.27 - 1e-6)}]
    return [list $width $height]
}

# ----------------------------------------------------------------------------
# Page buffer: two 2 x 2 blocks at the inner corner
# ----------------------------------------------------------------------------

# Each block is two columns back to back, the west column (R0) facing the
# lanes and the east column (MY) facing the host-write input register. The
# column pairs abut, so no short rows are left between them.
lassign [macro_size [dict get $page 0]] page_w page_h

# Segments 0 to 3 sit in the north leg, 15 um from the notch's west edge,
# with the bottom row just above the inner corner.
set host_channel 15.12
set east_x [expr {$notch_x - $margin - $host_channel - 2 * $page_w}]
set base_y [expr {$notch_y + 2.16}]
if {$base_y + 2 * $page_h > $die_y - $margin} {
    utl::error FLW 912 "macros.tcl: the north leg ([format %.2f [expr {$die_y - $notch_y}]] um) is too short for two page macros"
}
foreach {segment column row} {0 0 0  1 1 0  2 0 1  3 1 1} {
    set orientation [expr {$column == 0 ? "R0" : "MY"}]
    put_macro [dict get $page $segment] [expr {$east_x + $column * $page_w}] \
        [expr {$base_y + $row * $page_h}] $orientation
}

# Segments 4 to 7 in the east leg, under an 8.6 um host-write channel along
# the notch's south edge and 6.5 um east of the body.
set leg_x [expr {$notch_x + 6.48}]
set top_y [expr {$notch_y - $margin - 8.64}]
foreach {segment column row} {4 0 0  5 1 0  6 0 1  7 1 1} {
    set orientation [expr {$column == 0 ? "R0" : "MY"}]
    put_macro [dict get $page $segment] [expr {$leg_x + $column * $page_w}] \
        [expr {$top_y - ($row + 1) * $page_h}] $orientation
}

# ----------------------------------------------------------------------------
# Candidate store: between the ingress and the lanes
# ----------------------------------------------------------------------------

# Pins face west, to the candidate unit between the store and the ingress.
lassign [macro_size [dict get $candidate 0]] candidate_w candidate_h
put_macro [dict get $candidate 0] [expr {0.15 * $die_x}] \
    [expr {0.45 * $die_y - $candidate_h / 2}] R0

# ----------------------------------------------------------------------------
# Cost store: two columns of 4 south of the inner corner
# ----------------------------------------------------------------------------

# Each macro has one pin edge for its writes and reads. The 192-bit row read
# by the selection unit is the wide and critical side, so both columns face
# east (MY), toward the east leg, across a 6.5 um channel between them and a
# 15 um channel to the page macros. The lane codes come in from the west.
# The block stands above the south band that holds the encoder and egress.
lassign [macro_size [dict get $cost 0]] cost_w cost_h
set cost_gap 6.48
set cost_x [expr {$notch_x - 8.64 - 2 * $cost_w - $cost_gap}]
set cost_y [expr {0.12 * $die_y}]
for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index / 4}]
    set row    [expr {$index % 4}]
    put_macro [dict get $cost $index] [expr {$cost_x + $column * ($cost_w + $cost_gap)}] \
        [expr {$cost_y + $row * $cost_h}] MY
}

# ----------------------------------------------------------------------------
# Slot map: south band, along the egress pins
# ----------------------------------------------------------------------------

# The two banks stand back to back on the core's south edge, each facing its
# half of the encoder and egress logic.
lassign [macro_size [dict get $slot_map 0]] slot_w slot_h
set slot_x [expr {0.25 * $die_x}]
put_macro [dict get $slot_map 0] $slot_x $core_y0 R0
put_macro [dict get $slot_map 1] [expr {$slot_x + $slot_w}] $core_y0 MY

# ----------------------------------------------------------------------------
# Fix
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

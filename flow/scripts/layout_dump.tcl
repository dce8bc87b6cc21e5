# ============================================================================
# layout_dump.tcl               Outline, macros, cells and pins as text
# ============================================================================

# One shape a line, in um: KIND x0 y0 x1 y1, or OUTLINE x y x y ... for the
# die polygon. Standard cells are named by their unit.
read_db $::env(PRC_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set handle [open $::env(PRC_DUMP) w]

proc box_line {kind box} {
    upvar dbu dbu
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set points [[$block getDieAreaPolygon] getPoints]
set outline OUTLINE
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    append outline [format " %.3f %.3f" [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
}
puts $handle $outline

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        puts $handle [box_line MACRO [$inst getBBox]]
        set box [$inst getBBox]
        set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] - 400 : [$box xMin]}]
        puts $handle [format "MACRO_PINS %.3f %.3f %.3f %.3f" [expr {double($edge) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double($edge + 400) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    switch -regexp -- $name {
        {^g_lane}         { set kind LANES }
        {^u_select/}      { set kind SELECT }
        {^u_page_buffer/} { set kind PAGE }
        {^u_host_write/}  { set kind HOST }
        {^u_encoder/}     { set kind ENCODER }
        {^u_egress/}      { set kind EGRESS }
        {^u_candidate/}   { set kind CANDIDATE }
        {^u_ingress/}     { set kind INGRESS }
        default           { set kind OTHER }
    }
    puts $handle [box_line $kind [$inst getBBox]]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { puts $handle [box_line PIN $box] }
    }
}
close $handle

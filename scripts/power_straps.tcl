# ============================================================================
# power_straps.tcl              M9 supply straps and notch of a database
# ============================================================================

# Reads STRAPS_ODB and writes STRAPS_OUT, one shape a line in um:
#   die   x0 y0 x1 y1
#   notch x0 y0 x1 y1        M9 obstruction at the die's northeast corner
#   strap NET x0 y0 x1 y1
foreach name {STRAPS_ODB STRAPS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: power-straps: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(STRAPS_ODB)]} {
    puts "FAIL: power-straps: no database at $::env(STRAPS_ODB)"
    exit 1
}
read_db $::env(STRAPS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.4f [expr {double($value) / $dbu}] }
}

set lines {}
set die [$block getDieArea]
lappend lines "die [microns $die]"

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M9"} continue
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        lappend lines "notch [microns $box]"
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend lines "strap [$net getName] [microns $box]"
        }
    }
}

file mkdir [file dirname $::env(STRAPS_OUT)]
set handle [open $::env(STRAPS_OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "power-straps: [expr {[llength $lines] - 1}] shapes written to $::env(STRAPS_OUT)"

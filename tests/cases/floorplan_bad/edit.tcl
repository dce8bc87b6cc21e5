# ============================================================================
# edit.tcl                      Placed database edits that break the floorplan
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Page macro turned R180, so its pins face east upside down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

# A cell moved into the notch
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$block getDieArea]
        $inst setLocation [expr {[$box xMax] - 5 * $dbu}] [expr {[$box yMax] - 5 * $dbu}]
        break
    }
}

# An egress pin moved from the south edge to the west edge
set bterm [$block findBTerm {egr_data[0]}]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $bterm]
set y [expr {round(60.0 * $dbu)}]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M4] \
    0 $y [expr {round(0.24 * $dbu)}] [expr {$y + round(0.024 * $dbu)}]
$pin setPlacementStatus FIRM

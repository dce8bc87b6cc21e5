# ============================================================================
# final_obstructions.tcl        Keep the die polygon's obstructions
# ============================================================================

# The final report deletes every routing obstruction before it writes the
# DEF, and stops (ODB-1111) on those that OpenROAD made for the polygon die
# outside the L. Those are skipped, and the rest are deleted as before.
if {[info commands ::odb::prc_obstruction_destroy] eq ""} {
    rename ::odb::dbObstruction_destroy ::odb::prc_obstruction_destroy
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {[$obstruction isSystemReserved]} return
        ::odb::prc_obstruction_destroy $obstruction
    }
}

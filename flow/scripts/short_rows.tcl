# ============================================================================
# short_rows.tcl                Rows without a tap removed
# ============================================================================

# tapcell leaves row pieces shorter than about 14 um beside macros without a
# tap. Cells there would be out of the tap distance, so those pieces go.
set block [ord::get_db_block]

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend taps [$inst getBBox]
    }
}

set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    foreach tap $taps {
        if {[$tap yMin] >= [$box yMin] && [$tap yMax] <= [$box yMax] \
                && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
            set tapped 1
            break
        }
    }
    if {!$tapped} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Short rows: $removed rows without a tap removed"

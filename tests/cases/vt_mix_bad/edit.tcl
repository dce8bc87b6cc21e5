# ============================================================================
# edit.tcl                      Cells swapped to SLVT past the share limit
# ============================================================================

# Reads VT_EDIT_IN and writes the edited copy to VT_EDIT_OUT, which must lie
# under build/own-checks so that a flow result is never overwritten.
foreach name {VT_EDIT_IN VT_EDIT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: vt-mix-bad: $name is not set"
        exit 1
    }
}
set source_odb $::env(VT_EDIT_IN)
set target_odb $::env(VT_EDIT_OUT)
if {![string match */build/own-checks/* [file normalize $target_odb]]
    || [file normalize $source_odb] eq [file normalize $target_odb]} {
    puts "FAIL: vt-mix-bad: the copy must be written under build/own-checks"
    exit 1
}
if {![file isfile $source_odb]} {
    puts "FAIL: vt-mix-bad: no database at $source_odb"
    exit 1
}
read_db $source_odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Current mix
set logic {}
set slvt  0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base suffix]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    lappend logic [list $inst $base $suffix]
    if {$suffix eq "SL"} { incr slvt }
}

# Swap LVT and RVT cells to their SLVT twins until 40% of the cells are SLVT
set goal    [expr {int(ceil(0.40 * [llength $logic]))}]
set swapped 0
foreach entry $logic {
    if {$slvt >= $goal} break
    lassign $entry inst base suffix
    if {$suffix eq "SL"} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    if {[$inst swapMaster $twin]} {
        incr slvt
        incr swapped
    }
}
puts "vt-mix-bad: $swapped cells swapped to SLVT, $slvt of [llength $logic] now SLVT"
if {$slvt < $goal} {
    puts "FAIL: vt-mix-bad: only $slvt SLVT cells after the swap, $goal needed"
    exit 1
}

file mkdir [file dirname $target_odb]
write_db $target_odb

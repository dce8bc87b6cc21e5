# ============================================================================
# edit.tcl                      One page macro's write gate made weak
# ============================================================================

# The write gate of page macro 5 is swapped for an ICGx1, which drives the
# wclk pin late. Its read gate and the shared buffer are left as they are.
set block [ord::get_db_block]
set macro [$block findInst {u_page_buffer/g_segment\[5\].u_ram/u_macro}]
if {$macro eq "NULL"} {
    puts "FAIL: no page macro 5 to edit"
    exit 1
}

set net [[$macro findITerm wclk] getNet]
set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    puts "FAIL: wclk of page macro 5 is not driven by a clock gate"
    exit 1
}

set gate [$driver getInst]
puts "Edit: [$gate getName] [[$gate getMaster] getName] -> ICGx1_ASAP7_75t_L"
$gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]

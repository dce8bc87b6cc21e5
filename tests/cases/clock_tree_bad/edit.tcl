# ============================================================================
# edit.tcl                      One tap buffer made weak
# ============================================================================

# The first tap buffer is swapped for a BUFx2, which cannot drive its branch
# buffers within the clock slew limit. The check must refuse the tree.
set block [ord::get_db_block]
set tap   [$block findInst clock_tap_0_0]
if {$tap eq "NULL"} {
    puts "FAIL: no tap buffer clock_tap_0_0 to weaken"
    exit 1
}
$tap swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

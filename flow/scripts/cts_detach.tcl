# ============================================================================
# cts_detach.tcl                Macro clock pins taken off before CTS
# ============================================================================

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on the
# register tree by cts_repair.tcl, from the list kept in ::prc_macro_clocks.
set block [ord::get_db_block]
set ::prc_macro_clocks {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::prc_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins detached: [llength $::prc_macro_clocks]"

# Clock wire estimate
# The platform's clock estimate (51 ohm/um) is far above the upper layers'.
# It applies only to clock nets without a register pin, which global route
# keeps on M6 and M7 (grt_layers.tcl), so the tree is sized for M6. Leaf nets
# take the signal estimate.
set_wire_rc -clock -layer $::env(PRC_CTS_CLOCK_LAYER)

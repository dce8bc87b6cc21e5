# ============================================================================
# cts_slew_read.tcl             Worst load slew of each clock net
# ============================================================================

# Run by cts_slew_split.tcl in a session of its own on the database that it
# has just written. Writes one Tcl list a net to PRC_SPLIT_OUT: net name,
# worst slew over its loads and both corners (ps), driver cell. The
# estimate is the clock-tree report's, with the clock wire on the clock
# layer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PRC_SPLIT_ODB) 3_place.sdc
source $::env(PRC_SCRIPTS)/clock_trunk_nets.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(PRC_CTS_CLOCK_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(PRC_SPLIT_OUT) w]
foreach net [concat {*}[prc_clock_nets $block clk]] {
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
            continue
        }
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $out [list [$net getName] $worst $driver]
}
close $out

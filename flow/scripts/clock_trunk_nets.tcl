# ============================================================================
# clock_trunk_nets.tcl          Trunk and leaf nets of a clock port
# ============================================================================

# Sourced by clock_trunk_report.tcl and grt_repair.tcl, so that global route
# and the report take the same nets as trunk nets.
#
# A net is a trunk net when every load is a buffer, an inverter or a clock
# gate's CLK pin. A net with any register, macro or other load is a leaf
# net, and its driver is a leaf buffer. Returns {trunk_nets leaf_nets} in the
# order met from the port, or an empty list when the port has no net.

proc prc_passes_clock {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} $master_name]
}

proc prc_clock_nets {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return {}
    }
    set trunk_nets {}
    set leaf_nets  {}
    set pending    [list [$port getNet]]
    set seen       [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![prc_passes_clock [$master getName]]} {
                set is_leaf 1
                continue
            }
            # A clock gate passes the clock from CLK only.
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                set is_leaf 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$is_leaf} { lappend leaf_nets $net } else { lappend trunk_nets $net }
    }
    return [list $trunk_nets $leaf_nets]
}

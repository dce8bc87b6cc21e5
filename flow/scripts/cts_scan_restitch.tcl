# ============================================================================
# cts_scan_restitch.tcl         Scan chains restitched along the clock tree
# ============================================================================

# Chains stitched after global placement cross branches of the tree, and
# every such step is a hold check against the skew between two branches.
# Once the tree is built, the flops are taken in the tree's order (tap,
# branch, leaf driver) and cut into chains of equal length, so that nearly
# every step stays on one leaf net. The chain ports are kept.
set block  [ord::get_db_block]
set chains $::env(PRC_SCAN_CHAINS)

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_data_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc loads {net} {
    return [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL") + [llength [$net getBTerms]]}]
}

# ----------------------------------------------------------------------------
# Flops in tree order
# ----------------------------------------------------------------------------

proc flops_below {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    return $flops
}

proc leaf_driver_net {iterm} {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        return [[$inst findITerm GCLK] getNet]
    }
    if {[string match BUF* $name] && [string match clock_leaf_* [$inst getName]]} {
        return [[$inst findITerm Y] getNet]
    }
    return "NULL"
}

# Within a leaf net the flops run in rows, alternately west and east.
proc snake {flops} {
    set ordered {}
    set rows [dict create]
    foreach flop $flops { dict lappend rows [lindex $flop 1] $flop }
    set forward 1
    foreach y [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $y]]
        if {!$forward} { set row [lreverse $row] }
        lappend ordered {*}$row
        set forward [expr {!$forward}]
    }
    return $ordered
}

set order {}
for {set tap 0} {[set tap_inst [$block findInst clock_tap_${tap}_0]] ne "NULL"} {incr tap} {
    foreach branch_iterm [[[$tap_inst findITerm Y] getNet] getITerms] {
        if {![$branch_iterm isInputSignal]} continue
        set branch_net [[[$branch_iterm getInst] findITerm Y] getNet]
        foreach leaf_iterm [$branch_net getITerms] {
            if {![$leaf_iterm isInputSignal]} continue
            set leaf_net [leaf_driver_net $leaf_iterm]
            if {$leaf_net eq "NULL"} continue
            foreach flop [snake [flops_below $leaf_net]] { lappend order [lindex $flop 2] }
        }
    }
}

set total 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr total }
}
if {[llength $order] != $total} {
    utl::error FLW 941 "cts_scan_restitch.tcl: [llength $order] flops found below the taps, $total in the design"
}

# ----------------------------------------------------------------------------
# Old stitching removed
# ----------------------------------------------------------------------------

# Repair may have buffered a scan step. Buffers left driving nothing are
# removed with their nets, and so are scan-only QN nets. Port buffers stay.
foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
}

set output_sinks {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net   [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_data_buffer [$driver getInst]]} {
        # Output buffer at the port
        set sink [[$driver getInst] findITerm A]
    } else {
        set sink $bterm
    }
    $sink disconnect
    lappend output_sinks $sink
}

set removed 1
set removed_buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_data_buffer $inst]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && [llength [$input getBTerms]]} continue
        if {[loads $net] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            incr removed_buffers
        }
    }
}
foreach net [$block getNets] {
    if {[string match *_scan_qn [$net getName]] && [loads $net] == 0} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# New chains
# ----------------------------------------------------------------------------

# Scan input net, after the port buffer if there is one
proc scan_input_net {block port} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_data_buffer [$iterm getInst]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

proc qn_net {block inst} {
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    return [$qn getNet]
}

# A flop whose D comes straight from a port is a first stage at the pins,
# so no chain ends on one.
proc port_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_data_buffer [$driver getInst]]} { return 0 }
    set input [[[$driver getInst] findITerm A] getNet]
    return [expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}]
}

# The scan ports are on the north edge, and scan_out is timed in the
# functional mode too. Each piece of the order therefore ends at its
# northern end, and the pieces go to the chains in the west-to-east order
# of their ends and of the scan_out pins.
set pieces {}
set start  0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set flops [lrange $order $start [expr {$start + $count - 1}]]
    incr start $count
    if {[lindex [[lindex $flops 0] getLocation] 1] > [lindex [[lindex $flops end] getLocation] 1]} {
        set flops [lreverse $flops]
    }
    if {[port_stage [lindex $flops end]]} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    lappend pieces [list [lindex [[lindex $flops end] getLocation] 0] $flops]
}

set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    lappend ports [list [$box xMin] $chain]
}

set lengths {}
foreach piece [lsort -integer -index 0 $pieces] port [lsort -integer -index 0 $ports] {
    set chain [lindex $port 1]
    set flops [lindex $piece 1]
    set previous [scan_input_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [qn_net $block $inst]
    }
    [lindex $output_sinks $chain] connect $previous
    lappend lengths [llength $flops]
}

puts "Scan restitch: $total flops in $chains chains of [lsort -integer -unique $lengths] flops, $removed_buffers scan buffers removed"

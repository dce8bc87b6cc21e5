# ============================================================================
# scan_stitch.tcl               Scan chains stitched by placement
# ============================================================================

# Chains are cut from the globally placed flops in strips of equal count from
# west to east. Each chain runs south along the west half of its strip and
# back north along the east half, so it starts and ends near its scan pins
# on the north edge. Chain lengths differ by one flop at most. Every SDFH has
# QN only, so the data inverts at each stage.
set block  [ord::get_db_block]
set chains $::env(PRC_SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Port nets, through the port buffers if there are any
# ----------------------------------------------------------------------------

proc input_net {block port} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        [$block findBTerm $port] connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} { return [$output getNet] }
        }
    }
    return $net
}

# The scan outputs are tied low in the RTL. The tie cell is cut off and the
# chain's last QN drives the port, or its output buffer.
proc attach_output {block port qn_net} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set sink ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set sink [[$iterm getInst] findITerm A]
        }
    }
    if {$sink ne ""} {
        set tie_net [$sink getNet]
        $sink disconnect
        $sink connect $qn_net
    } else {
        set tie_net $net
        $bterm disconnect
        $bterm connect $qn_net
    }
    if {$tie_net eq "NULL"} return
    foreach iterm [$tie_net getITerms] {
        if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
            break
        }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        utl::error FLW 931 "scan_stitch.tcl: [$inst getName] is already stitched"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 932 "scan_stitch.tcl: $total scan flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $count - 1}]]
    incr start $count

    set half [expr {$count / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up   [lsort -integer -increasing -index 1 [lrange $strip $half end]]

    set previous [input_net $block "scan_in\[$chain\]"]
    foreach entry [concat $down $up] {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $net
        }
        set previous [$qn getNet]
    }
    attach_output $block "scan_out\[$chain\]" $previous
    lappend lengths $count
}

puts "Scan stitch: $total flops in $chains chains of [lsort -integer -unique $lengths] flops"

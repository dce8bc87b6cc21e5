# ============================================================================
# clock_trunk_report.tcl        Clock trunk wire length by layer
# ============================================================================

read_db $::env(TRUNK_ODB)
if {[info exists ::env(TRUNK_EDIT)] && $::env(TRUNK_EDIT) ne ""} {
    source $::env(TRUNK_EDIT)
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set port_name  [expr {[info exists ::env(TRUNK_CLOCK_PORT)] ? $::env(TRUNK_CLOCK_PORT) : "clk"}]
set layers     {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set trunk_layers {M6 M7}

# ----------------------------------------------------------------------------
# Clock network from the port
# ----------------------------------------------------------------------------

# A net is a trunk net when every load is a buffer, an inverter or a clock
# gate. A net with any register, macro or other load is a leaf net, and its
# driver is a leaf buffer.
proc passes_clock {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} $master_name]
}

set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: no clock port $port_name"
    exit 1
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
        if {[$master isBlock] || ![passes_clock [$master getName]]} {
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

# ----------------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------------

# A segment's centre line is its long side less its width.
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set dx [$box getDX]
            set dy [$box getDY]
            set length [expr {max($dx, $dy) - min($dx, $dy)}]
            dict incr lengths [[$box getTechLayer] getName] $length
        }
    }
    return $lengths
}

proc print_row {name values} {
    puts [format "%-44s %s" $name [join [lmap value $values {format %9s $value}] ""]]
}

set totals   [dict create]
set offenders {}
puts "Clock trunk nets of $port_name, wire length in um"
print_row net [concat $layers {total M6/M7%}]
foreach net $trunk_nets {
    set lengths [layer_lengths $net]
    set row {}
    set total 0
    set upper 0
    foreach layer $layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
        dict incr totals $layer $length
        lappend row [format %.2f [expr {double($length) / $dbu}]]
        incr total $length
        if {$layer in $trunk_layers} {
            incr upper $length
        } elseif {$length > 0} {
            lappend offenders [format "%s: %.2f um on %s" [$net getName] [expr {double($length) / $dbu}] $layer]
        }
    }
    set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
    print_row [$net getName] [concat $row [format %.2f [expr {double($total) / $dbu}]] [format %.1f $share]]
}

set row {}
set total 0
set upper 0
foreach layer $layers {
    set length [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0}]
    lappend row [format %.2f [expr {double($length) / $dbu}]]
    incr total $length
    if {$layer in $trunk_layers} { incr upper $length }
}
set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
print_row "all trunk nets" [concat $row [format %.2f [expr {double($total) / $dbu}]] [format %.1f $share]]

# Leaf nets for comparison
set leaf_totals [dict create]
foreach net $leaf_nets {
    dict for {layer length} [layer_lengths $net] { dict incr leaf_totals $layer $length }
}
set row {}
set leaf_total 0
foreach layer $layers {
    set length [expr {[dict exists $leaf_totals $layer] ? [dict get $leaf_totals $layer] : 0}]
    lappend row [format %.2f [expr {double($length) / $dbu}]]
    incr leaf_total $length
}
print_row "all leaf nets" [concat $row [format %.2f [expr {double($leaf_total) / $dbu}]] -]

puts ""
puts "Trunk nets: [llength $trunk_nets], leaf nets: [llength $leaf_nets]"
puts [format "Trunk wire on M6/M7: %.1f%% of %.2f um" $share [expr {double($total) / $dbu}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
if {![llength $trunk_nets] || ![llength $leaf_nets]} {
    puts "FAIL: no clock trunk or leaf nets found below $port_name"
    set failed 1
}
if {$total == 0} {
    puts "FAIL: the clock trunk nets have no routed wire"
    set failed 1
}
foreach offender $offenders {
    puts "FAIL: trunk wire off M6/M7: $offender"
    set failed 1
}
if {$failed} {
    puts "Clock trunk check: FAIL ([llength $offenders] trunk wires off M6/M7)"
    exit 1
}
puts "Clock trunk check: PASS"

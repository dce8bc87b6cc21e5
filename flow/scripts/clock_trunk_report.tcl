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

source [file join [file dirname [info script]] clock_trunk_nets.tcl]
set clock_nets [prc_clock_nets $block $port_name]
if {$clock_nets eq {}} {
    puts "FAIL: no clock port $port_name"
    exit 1
}
lassign $clock_nets trunk_nets leaf_nets

# ----------------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------------

# Wire below M6 that lies within 0.5 um of a pin of the net is the via
# stack down to that pin, and is listed apart from the runs. Any other wire
# below M6 is a run off the trunk layers.
set stack_halo [expr {int(0.5 * $dbu)}]

proc pin_boxes {net halo} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

proc inside_any {box boxes} {
    foreach pin $boxes {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

# A segment's centre line is its long side less its width. Returns run and
# stack lengths by layer.
proc layer_lengths {net trunk_layers halo} {
    set runs  [dict create]
    set stack [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $runs $stack] }
    set pins  [pin_boxes $net $halo]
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
            set layer [[$box getTechLayer] getName]
            if {$layer ni $trunk_layers && [inside_any $box $pins]} {
                dict incr stack $layer $length
            } else {
                dict incr runs $layer $length
            }
        }
    }
    return [list $runs $stack]
}

proc print_row {name values} {
    puts [format "%-44s %s" $name [join [lmap value $values {format %9s $value}] ""]]
}

proc layer_row {lengths layers dbu} {
    set row {}
    foreach layer $layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
        lappend row [format %.2f [expr {double($length) / $dbu}]]
    }
    return $row
}

set totals       [dict create]
set stack_totals [dict create]
set offenders    {}
puts "Clock trunk nets of $port_name, routed wire length in um (via stacks apart)"
print_row net [concat $layers {total M6/M7%}]
foreach net $trunk_nets {
    lassign [layer_lengths $net $trunk_layers $stack_halo] runs stack
    set total 0
    set upper 0
    dict for {layer length} $runs {
        dict incr totals $layer $length
        incr total $length
        if {$layer in $trunk_layers} {
            incr upper $length
        } elseif {$length > 0} {
            lappend offenders [format "%s: %.2f um on %s" [$net getName] [expr {double($length) / $dbu}] $layer]
        }
    }
    dict for {layer length} $stack { dict incr stack_totals $layer $length }
    set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
    print_row [$net getName] [concat [layer_row $runs $layers $dbu] \
        [format %.2f [expr {double($total) / $dbu}]] [format %.1f $share]]
}

set total 0
set upper 0
dict for {layer length} $totals {
    incr total $length
    if {$layer in $trunk_layers} { incr upper $length }
}
set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
print_row "all trunk nets, runs" [concat [layer_row $totals $layers $dbu] \
    [format %.2f [expr {double($total) / $dbu}]] [format %.1f $share]]

set stack_total 0
dict for {layer length} $stack_totals { incr stack_total $length }
print_row "all trunk nets, via stacks to pins" [concat [layer_row $stack_totals $layers $dbu] \
    [format %.2f [expr {double($stack_total) / $dbu}]] -]

# Leaf nets for comparison
set leaf_totals [dict create]
foreach net $leaf_nets {
    lassign [layer_lengths $net {M1 M2 M3 M4 M5 M6 M7 M8 M9} 0] runs stack
    dict for {layer length} $runs { dict incr leaf_totals $layer $length }
}
set leaf_total 0
dict for {layer length} $leaf_totals { incr leaf_total $length }
print_row "all leaf nets" [concat [layer_row $leaf_totals $layers $dbu] \
    [format %.2f [expr {double($leaf_total) / $dbu}]] -]

puts ""
puts "Trunk nets: [llength $trunk_nets], leaf nets: [llength $leaf_nets]"
puts [format "Trunk runs on M6/M7: %.1f%% of %.2f um" $share [expr {double($total) / $dbu}]]
puts [format "Via stacks below M6 within 0.5 um of a pin: %.2f um" [expr {double($stack_total) / $dbu}]]

# ----------------------------------------------------------------------------
# Runs below M6 against the guides and the power straps
# ----------------------------------------------------------------------------

# For the record of the cause, not for the verdict. A run that no guide of
# its net on its own layer covers (a wire guide, or the guide of a via stack
# at a pin, which is one gcell) was laid by the detailed router off the
# global route's guides. Each run is also given to the nearest pin
# of its net, and that pin is counted under a strap when a VDD or VSS M5, M6
# or M7 strap (within 0.1 um) lies over its centre, where a via stack up to
# M6 can't stand.
proc off_guide_runs {net trunk_layers halo} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set pins   [pin_boxes $net $halo]
    set guides {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        lappend guides [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set result {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $trunk_layers || [inside_any $box $pins]} continue
            set covered 0
            foreach guide $guides {
                lassign $guide guide_layer x0 y0 x1 y1
                if {$guide_layer eq $layer && [$box xMin] >= $x0 && [$box yMin] >= $y0 \
                        && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set covered 1
                    break
                }
            }
            set dx [$box getDX]
            set dy [$box getDY]
            lappend result [list [expr {max($dx, $dy) - min($dx, $dy)}] $covered \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return [list $result [llength $guides]]
}

set straps {}
foreach supply {VDD VSS} {
    set supply_net [$block findNet $supply]
    if {$supply_net eq "NULL"} continue
    foreach swire [$supply_net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M5 M6 M7}} continue
            lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set strap_margin [expr {int(0.1 * $dbu)}]
proc under_strap {x y straps margin} {
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 1
        }
    }
    return 0
}

set low_total   0
set off_guide   0
set nets_with_guides 0
# pin counts: {under_strap with_run} -> count
set pin_table [dict create 0,0 0 0,1 0 1,0 0 1,1 0]
foreach net $trunk_nets {
    lassign [off_guide_runs $net $trunk_layers $stack_halo] runs guide_count
    if {$guide_count > 0} { incr nets_with_guides }
    set centres {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend centres [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set with_run [dict create]
    foreach run $runs {
        lassign $run length covered x y
        incr low_total $length
        if {!$covered} { incr off_guide $length }
        set nearest ""
        set best -1
        foreach centre $centres {
            lassign $centre iterm cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best < 0 || $distance < $best} { set best $distance; set nearest $iterm }
        }
        if {$nearest ne ""} { dict set with_run $nearest 1 }
    }
    foreach centre $centres {
        lassign $centre iterm cx cy
        set key "[under_strap $cx $cy $straps $strap_margin],[dict exists $with_run $iterm]"
        dict incr pin_table $key
    }
}
puts ""
puts "Runs below M6 against the guides and the power straps (for the record, not judged)"
puts "Trunk nets with guides in the database: $nets_with_guides of [llength $trunk_nets]"
puts [format "Runs below M6 outside every guide of their net on their layer: %.2f of %.2f um" \
    [expr {double($off_guide) / $dbu}] [expr {double($low_total) / $dbu}]]
foreach {label under} {"under an M5-M7 strap" 1 "under no strap" 0} {
    set with    [dict get $pin_table $under,1]
    set without [dict get $pin_table $under,0]
    set pins    [expr {$with + $without}]
    puts [format "Trunk net pins %-20s %5d, nearest to a run below M6 %4d (%.1f%%)" $label $pins $with \
        [expr {$pins > 0 ? 100.0 * $with / $pins : 0.0}]]
}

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

# ============================================================================
# cts_macro_clocks.tcl          Macro clock pins onto the register tree
# ============================================================================

# Macro clock pins on the clock net itself are detached before the tree is
# built (cts_detach.tcl). Each such macro now gets a buffer of its own beside
# its pins, fed from the net above the nearest leaf driver (leaf buffer or
# clock gate), so that it is clocked at the registers' depth. Hanging the
# pins on a leaf net itself gave slews of 180 ps there. A macro pin behind
# its own clock gate stays on the gate, and the gate is hung on the tree one
# level lower, behind a macro buffer fed from a tap net.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set ::prc_clock_buffer [[ord::get_db] findMaster $::env(PRC_CTS_MACRO_CELL)]
set ::prc_macro_buffers 0

# ----------------------------------------------------------------------------
# Clock network procedures
# ----------------------------------------------------------------------------

proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_iterm {inst} {
    if {[is_clock_gate $inst]} { return [$inst findITerm CLK] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return "NULL"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro behind a macro clock gate
proc gated_macro {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return [[$iterm getInst] getName] }
    }
    return ""
}

# Leaf nets of the register tree, driven by a buffer or a clock gate
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend pending $next }
            } elseif {![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
                set has_register 1
            }
        }
        set driver [net_driver $net]
        if {$has_register && $driver ne "NULL" && ([is_clock_buffer $driver] || [is_clock_gate $driver])} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A clock buffer placed at a point, between an input net and a new net.
proc new_clock_buffer {input_net point} {
    set block [ord::get_db_block]
    incr ::prc_macro_buffers
    set name "clkmacro_$::prc_macro_buffers"
    set inst [odb::dbInst_create $block $::prc_clock_buffer $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

set macro_pins [dict create]
foreach entry $::prc_macro_clocks {
    lassign $entry inst_name pin_name net_name
    dict lappend macro_pins [list $inst_name $net_name] $pin_name
}

dict for {key pins} $macro_pins {
    lassign $key inst_name net_name
    set inst  [$block findInst $inst_name]
    set root  [$block findNet $net_name]
    set iterm [$inst findITerm [lindex $pins 0]]
    lassign [center [$iterm getBBox]] pin_x pin_y

    set best ""
    set best_distance ""
    foreach leaf [leaf_nets $root] {
        lassign [center [[net_driver $leaf] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    if {$best eq ""} {
        foreach pin $pins { [$inst findITerm $pin] connect $root }
        puts "Macro clock $inst_name: on $net_name, no leaf buffer found"
        continue
    }
    set parent [[input_iterm [net_driver $best]] getNet]
    set macro_box [$inst getBBox]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 2 * $dbu : [$macro_box xMax] + $dbu}]
    set net [new_clock_buffer $parent [list $x $pin_y]]
    foreach pin $pins { [$inst findITerm $pin] connect $net }
    puts [format "Macro clock %-44s %-9s from %s" $inst_name [join $pins ,] [$parent getName]]
}
puts "Macro clock buffers added: $::prc_macro_buffers"

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# The gates of each macro get a macro buffer beside them, so the macro pin
# sits at the registers' depth (trunk, macro tap, buffer, gate, pin against
# trunk, tap, branch, leaf, register). Hanging the gates on branch nets
# slowed those nets by 11 fF a page macro and made the host-write port
# registers on them late, which cost thousands of hold buffers at the ports.
# Hanging the macro buffers on the tap nets (run R15) loaded tap 14 with
# four of them and their wire: 80 ps of slew at SS at its branch buffers,
# and 62.9 ps at TT at registers below it. The macro buffers of a tap now
# hang on a macro tap of their own, a buffer of the tap's cell beside the
# tap, fed from the trunk net that feeds the tap.
# Both gates of a page macro share the buffer, since a read and a write of
# one line at one edge must see the two clocks together.
set ::prc_macro_taps [dict create]
proc macro_tap_net {tap_net} {
    if {[dict exists $::prc_macro_taps [$tap_net getName]]} {
        return [dict get $::prc_macro_taps [$tap_net getName]]
    }
    set block [ord::get_db_block]
    set tap   [net_driver $tap_net]
    set trunk_net [[input_iterm $tap] getNet]
    set index [expr {[dict size $::prc_macro_taps] + 1}]
    set name  "clkmacro_tap_$index"
    set inst  [odb::dbInst_create $block [$tap getMaster] $name]
    set net   [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    lassign [$tap getLocation] x y
    $inst setLocation [expr {$x + [[$tap getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $trunk_net
    [$inst findITerm Y] connect $net
    dict set ::prc_macro_taps [$tap_net getName] $net
    puts [format "Macro tap %-16s beside %-16s from %s" $name [$tap getName] [$trunk_net getName]]
    return $net
}

set macro_gates [dict create]
foreach entry $::prc_macro_gates {
    lassign $entry gate_name net_name
    set gate [$block findInst $gate_name]
    dict lappend macro_gates [list [gated_macro $gate] $net_name] $gate
}

dict for {key gates} $macro_gates {
    lassign $key macro net_name
    set root [$block findNet $net_name]
    set xs [lmap gate $gates {lindex [center [$gate getBBox]] 0}]
    set ys [lmap gate $gates {lindex [center [$gate getBBox]] 1}]
    set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

    set best ""
    set best_distance ""
    foreach leaf [leaf_nets $root] {
        lassign [center [[net_driver $leaf] getBBox]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        foreach gate $gates { [$gate findITerm CLK] connect $root }
        puts "Macro clock gates of $macro: on $net_name, no leaf driver found"
        continue
    }
    set branch_net [[input_iterm [net_driver $best]] getNet]
    set tap_net    [[input_iterm [net_driver $branch_net]] getNet]
    set net [new_clock_buffer [macro_tap_net $tap_net] $point]
    foreach gate $gates { [$gate findITerm CLK] connect $net }
    puts [format "Macro clock gates of %-40s %d, buffer on the macro tap of %s" $macro [llength $gates] [$tap_net getName]]
}
puts "Macro clock buffers in all: $::prc_macro_buffers, macro taps: [dict size $::prc_macro_taps]"

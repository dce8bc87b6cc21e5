# ============================================================================
# eco_common.tcl                Procedures shared by the post-route ECO stages
# ============================================================================

# Sourced by route_net_eco.tcl and route_vt_eco.tcl once the design, the SDC
# and the extraction are loaded.

proc eco_figures {label} {
    set figures [list \
        setup [sta::worst_slack_cmd max] \
        hold  [sta::worst_slack_cmd min] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold_endpoints  [sta::endpoint_violation_count min] \
        slew  [sta::max_slew_violation_count] \
        cap   [sta::max_capacitance_violation_count]]
    puts [format "ECO %-12s setup %8.2f ps (%d endpoints)  hold %8.2f ps (%d endpoints)  slew misses %d  cap misses %d" \
        $label [expr {[dict get $figures setup] * 1e12}] [dict get $figures setup_endpoints] \
        [expr {[dict get $figures hold] * 1e12}] [dict get $figures hold_endpoints] \
        [dict get $figures slew] [dict get $figures cap]]
    return $figures
}

# Clock buffers and gates: every BUF, INV or ICG cell reached from the clk
# port through such cells. Returns a dict of their names.
proc eco_clock_cells {} {
    set block [ord::get_db_block]
    set clock_cells [dict create]
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $clock_cells [$inst getName]]} continue
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            dict set clock_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $clock_cells
}

# Pins over a limit, from report_check_types, whose lines read
# "pin limit value slack (VIOLATED)". Returns {pin limit} pairs; a line of
# the report that names a violation but does not parse stops the stage.
proc eco_violators {kind {tag ""}} {
    set file $::env(REPORTS_DIR)/5_eco${tag}_$kind.rpt
    report_check_types -max_$kind -violators -no_line_splits > $file
    set handle [open $file]
    set pins [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin limit]} {
            dict set pins $pin $limit
        } elseif {[string match "*VIOLATED*" $line]} {
            puts "FAIL: ECO: unparsed line in $file: $line"
            exit 1
        }
    }
    close $handle
    set result {}
    foreach pin [lsort [dict keys $pins]] { lappend result [list $pin [dict get $pins $pin]] }
    return $result
}

# Database instance of a timing cell. The database keeps the escapes of
# bracketed hierarchy names (g_segment\[2\]) that the timing names drop,
# so a lookup by name missed every cell below a generate loop. A cell that
# does not map stops the stage.
proc eco_db_inst {cell} {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
        puts "FAIL: ECO: no database instance for [get_full_name $cell]"
        exit 1
    }
    return $inst
}

# The cell that drives a pin's net, or the pin's own cell for an output
proc eco_driver {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
        if {$pin eq ""} { return "" }
    } elseif {[get_property $pin direction] eq "output"} {
        return [get_cells -of_objects $pin]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return [get_cells -of_objects $driver]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stops of the ECO stages
# ----------------------------------------------------------------------------

# Each returns an empty message when its stop does not apply, so that
# check-eco-stops-bad can feed it a bad database or report.

# Cell names are BASE_ASAP7_75t_FLAVOUR
proc eco_base {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

# Against the masters taken before the flavour swaps (name -> master name):
# no cell added or removed, and every changed cell a flavour of its old one.
# Returns {message changed}, changed being the cells whose flavour changed.
proc eco_swap_check {before} {
    set changed {}
    set seen 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} { return [list "added $name" {}] }
        incr seen
        set old [dict get $before $name]
        set new [[$inst getMaster] getName]
        if {$old ne $new} {
            if {[lindex [eco_base $old] 0] ne [lindex [eco_base $new] 0] || [eco_base $old] eq {}} {
                return [list "changed $name from $old to $new, not a Vt swap" {}]
            }
            lappend changed $name
        }
    }
    if {$seen != [dict size $before]} {
        return [list "removed [expr {[dict size $before] - $seen}] cells" {}]
    }
    return [list "" $changed]
}

# Instance locations and masters, taken before any change
proc eco_locations {} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $locations
}

# Cells added, removed, or moved without leave, against eco_locations.
# Returns {message moved}, moved being the cells with leave that moved.
proc eco_placement_check {locations allowed} {
    set moved [dict create]
    set seen 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $locations $name]} {
            return [list "cell $name was added" {}]
        }
        incr seen
        if {[lindex [dict get $locations $name] 0] ne [$inst getLocation]} {
            if {![dict exists $allowed $name]} {
                return [list "cell $name moved but was neither resized nor shifted" {}]
            }
            dict set moved $name 1
        }
    }
    if {$seen != [dict size $locations]} {
        return [list "[expr {[dict size $locations] - $seen}] cells were removed" {}]
    }
    return [list "" $moved]
}

# A clock net may be routed again only where a shifted cell is on it
proc eco_reroute_check {reroute marker_nets} {
    dict for {name net} $reroute {
        if {[$net getSigType] eq "CLOCK" && ![dict exists $marker_nets $name]} {
            return "clock net $name would be routed again"
        }
    }
    return ""
}

proc eco_routed_check {} {
    if {![design_is_routed]} { return "nets left unrouted" }
    return ""
}

# Markers in the detailed router's report, which the router writes empty
# when it ends clean. A missing report stops the stage like a marker.
proc eco_router_check {report} {
    if {![file isfile $report]} { return "no router report at $report" }
    set count 0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $handle
    puts "ECO router markers: $count"
    if {$count > 0} { return "the router left $count markers ($report)" }
    return ""
}

# Pin named by the detailed router's stop for a pin without access point
# (DRT-1231) in its log, or empty
proc eco_access_pin {router_log} {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin_name]} {
        return $pin_name
    }
    return ""
}

# Nets listed one a line for a new route after a DRT-1231 stop. Returns
# {message nets}, the message naming a listed net that is not in the block.
proc eco_access_nets {file} {
    set nets [dict create]
    if {![file isfile $file]} { return [list "" $nets] }
    set handle [open $file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $names {
        if {$name eq ""} continue
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { return [list "net $name of $file not found" {}] }
        dict set nets $name $net
    }
    return [list "" $nets]
}

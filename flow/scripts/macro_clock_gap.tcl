# ============================================================================
# macro_clock_gap.tcl           Clock arrival gap between a macro's clock pins
# ============================================================================

# One corner is loaded per session, as in clock_tree_report.tcl.
set corner $::env(GAP_CORNER)
if {$corner ni {slow fast}} {
    puts "FAIL: corner '$corner' is not slow or fast"
    exit 1
}
set bound $::env(GAP_BOUND)

# The gap is a routed figure, so there is no fallback to an estimate.
set spef [expr {[info exists ::env(GAP_SPEF)] ? $::env(GAP_SPEF) : ""}]
if {$spef eq "" || ![file isfile $spef] || [file size $spef] == 0} {
    puts "FAIL: macro clock gap: no extraction '$spef'"
    exit 1
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(GAP_ODB)
if {[info exists ::env(GAP_EDIT)] && $::env(GAP_EDIT) ne ""} {
    source $::env(GAP_EDIT)
}

set ::env(PRC_SDC_ROLE) $corner
set ::clock_tree_built 1
source $::env(PRC_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Clock pins of the macros
# ----------------------------------------------------------------------------

# A clock pin is one that the macro's Liberty marks as a clock. The Liberty
# pins are asked, not the instance pins, because get_property on a macro's
# power pin crashes OpenROAD.
set block  [ord::get_db_block]
set macros {}
set liberty_clocks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $liberty_clocks $master]} {
        set names {}
        foreach lib_pin [get_lib_pins -quiet */$master/*] {
            if {[get_property $lib_pin is_clock]} { lappend names [get_name $lib_pin] }
        }
        dict set liberty_clocks $master $names
    }
    set clock_pins {}
    foreach name [dict get $liberty_clocks $master] {
        lappend clock_pins [get_pins "[$inst getName]/$name"]
    }
    if {[llength $clock_pins] > 1} {
        lappend macros [list [get_full_name [get_cells [$inst getName]]] $clock_pins]
    }
}

# ----------------------------------------------------------------------------
# Arrivals and gaps
# ----------------------------------------------------------------------------

# Rising arrivals at the late and the early derates. The gap of a macro is
# the larger of its two spreads.
set failures {}
set rows     {}
set worst_gap   -1.0
set worst_macro ""
foreach entry $macros {
    lassign $entry macro clock_pins
    set lates  {}
    set earlies {}
    foreach pin $clock_pins {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
            lappend failures "macro clock gap: no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend lates $late
        lappend earlies $early
        lappend rows [list $macro [regsub {.*/} [get_full_name $pin] ""] $late $early]
    }
    if {[llength $lates] != [llength $clock_pins]} continue

    set late_gap  [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    set early_gap [expr {[tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies]}]
    set gap [expr {max($late_gap, $early_gap)}]
    lappend rows [list $macro gap $late_gap $early_gap]
    if {$gap > $worst_gap} {
        set worst_gap   $gap
        set worst_macro $macro
    }
    if {$gap > $bound} {
        lappend failures [format "macro clock gap %.1f ps at %s, bound %s ps" $gap $macro $bound]
    }
}
if {![llength $macros]} {
    lappend failures "macro clock gap: no macro with more than one clock pin"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts "Macro clock arrivals at the $corner corner, rising, in ps"
puts "Database:   $::env(GAP_ODB)"
puts "Extraction: $spef"
puts [format "%-44s %-6s %8s %8s" macro pin late early]
set previous ""
foreach row $rows {
    lassign $row macro pin late early
    set shown [expr {$macro eq $previous ? "" : $macro}]
    puts [format "%-44s %-6s %8.1f %8.1f" $shown $pin $late $early]
    set previous $macro
}
puts ""

foreach failure $failures {
    puts "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {$worst_macro eq ""} {
    puts "Macro clock gap ($corner): no gap measured, bound $bound ps: $verdict"
} else {
    puts [format "Macro clock gap (%s): worst %.1f ps at %s over %d macros, bound %s ps: %s" \
              $corner $worst_gap $worst_macro [llength $macros] $bound $verdict]
}
if {[llength $failures]} {
    exit 1
}

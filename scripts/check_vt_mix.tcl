# ============================================================================
# check_vt_mix.tcl              Threshold flavour shares of placed cells
# ============================================================================

# The database is named by VT_MIX_ODB. Run with openroad -no_init -exit.
set slvt_limit 0.35

proc stop {text} {
    puts "FAIL: vt-mix: $text"
    exit 1
}

if {![info exists ::env(VT_MIX_ODB)] || $::env(VT_MIX_ODB) eq ""} {
    stop "VT_MIX_ODB is not set"
}
set odb $::env(VT_MIX_ODB)
if {![file isfile $odb]} {
    stop "no database at $odb"
}
if {[catch {read_db $odb} message]} {
    stop "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$odb holds no block"
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

array set flavour_name {SL SLVT L LVT R RVT}
array set count {SLVT 0 LVT 0 RVT 0}
array set physical {}
set macros 0
set unknown {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }

    # Fill, tap and decap cells carry no logic and are listed on their own.
    set type [$master getType]
    if {[string match FILLER* $name] || $type eq "CORE_SPACER"} {
        set kind fill
    } elseif {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match DECAP* $name]} {
        set kind decap
    } else {
        set kind ""
    }
    if {$kind ne ""} {
        if {![info exists physical($kind,$name)]} { set physical($kind,$name) 0 }
        incr physical($kind,$name)
        continue
    }

    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        lappend unknown $name
        continue
    }
    incr count($flavour_name($suffix))
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {[llength $unknown]} {
    set names [lsort -unique $unknown]
    stop "[llength $unknown] instances of [llength $names] masters with no flavour suffix: [lrange $names 0 9]"
}

set total [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
if {$total == 0} {
    stop "no standard cells counted in $odb"
}

puts "Database: $odb"
puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {SLVT LVT RVT} {
    puts [format "%-8s %8d %7.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "Not counted: $macros macros"
foreach kind {fill tap decap} {
    set cells 0
    set masters {}
    foreach key [lsort [array names physical $kind,*]] {
        incr cells $physical($key)
        lappend masters "[lindex [split $key ,] 1] $physical($key)"
    }
    puts [format "Not counted: %d %s cells%s" $cells $kind \
        [expr {[llength $masters] ? " ([join $masters {, }])" : ""}]]
}

set share [expr {double($count(SLVT)) / $total}]
if {$share > $slvt_limit} {
    stop [format "SLVT is %.2f%% of %d cells (%d), above %.0f%%" \
        [expr {100.0 * $share}] $total $count(SLVT) [expr {100.0 * $slvt_limit}]]
}
puts [format "ok:   vt-mix: SLVT is %.2f%% of %d cells, within %.0f%%" \
    [expr {100.0 * $share}] $total [expr {100.0 * $slvt_limit}]]

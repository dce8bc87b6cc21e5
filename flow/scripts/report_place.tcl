# ============================================================================
# report_place.tcl              Placed timing, cells by unit and scan
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_prc_place.rpt

proc line {text} {
    upvar handle handle
    puts $handle $text
    puts $text
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

# The SDC read here carries the slow corner's derates (aging included), the
# uncertainty and scan_en held low. Clocks are ideal before the tree, so hold
# is not judged here.
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_prc_setup_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $::env(REPORTS_DIR)/3_prc_setup_ends.rpt
report_check_types -scenes slow -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/3_prc_electrical.rpt
check_setup -verbose > $::env(REPORTS_DIR)/3_prc_check_setup.rpt
set handle [open $report a]

# ----------------------------------------------------------------------------
# Cells by unit and by flavour
# ----------------------------------------------------------------------------

set units {}
set flavours {}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    if {[string first "/" $name] < 0} {
        set unit "(top)"
    } else {
        set unit [lindex [split $name "/"] 0]
        regexp {^(\w+)\\?\[\d+\\?\]} $unit -> unit
    }
    dict incr units $unit
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr logic
}
line "Standard cells: $logic"
foreach unit [lsort [dict keys $units]] {
    line [format "  %-24s %7d" $unit [dict get $units $unit]]
}
foreach flavour [lsort [dict keys $flavours]] {
    line [format "  flavour %-6s %7d  %5.1f%%" $flavour [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / $logic}]]
}

# ----------------------------------------------------------------------------
# Scan and clock gates
# ----------------------------------------------------------------------------

set gates [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^ICG}]]
line "Clock gates: $gates"

set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan }
    if {[string match DFF* $master]} { incr plain }
}
line "Scan flops: $scan, other flops: $plain"

# The next flop of a chain is found through any buffers on the QN net.
proc next_scan_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend buffered [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $buffered
    }
    return NULL
}

set lengths {}
for {set chain 0} {$chain < $::env(PRC_SCAN_CHAINS)} {incr chain} {
    set length 0
    set flop [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne "NULL" && $length < 100000} {
        incr length
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    lappend lengths $length
}
line "Scan chains: [llength $lengths], lengths [lsort -integer -unique $lengths]"

close $handle

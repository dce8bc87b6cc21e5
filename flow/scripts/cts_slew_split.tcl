# ============================================================================
# cts_slew_split.tcl            Tree nets split where their slew is high
# ============================================================================

# Sourced by cts_repair.tcl once the macro clocks hang on the tree. A clock
# net driven by a buffer or a clock gate whose worst load reads over
# PRC_CTS_SPLIT_SLEW at either corner is cut in two by location, and its
# driver gets a twin of the same cell on the same input nets, so every sink
# keeps its depth. The twin loads the net above, which is read again in the
# next pass.
#
# The slews are read in a session of their own (cts_slew_read.tcl). Read in
# this session after the edits, the tree pins kept the slews of the first
# reading, even with the delays invalidated and the annotations removed
# (run R26's tree, trial T1: 57.3 ps at clock_tap_9_0/A with its driver
# beside it).
set block       [ord::get_db_block]
set split_slew  $::env(PRC_CTS_SPLIT_SLEW)
set split_total 0
set split_work  $::env(RESULTS_DIR)/4_1_split
file mkdir $split_work

proc read_tree_slews {label} {
    set work $::env(RESULTS_DIR)/4_1_split
    write_db $::env(RESULTS_DIR)/4_1_split.odb
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set log $::env(LOG_DIR)/4_1_split_$label.log
    file delete -force $work/slews_$label.txt
    set status [catch {
        exec env PRC_SPLIT_ODB=4_1_split.odb PRC_SPLIT_OUT=$work/slews_$label.txt \
            $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
            $::env(PRC_SCRIPTS)/cts_slew_read.tcl > $log 2>@1
    } message]
    file delete -force $::env(RESULTS_DIR)/4_1_split.odb
    if {$status != 0 || ![file isfile $work/slews_$label.txt]} {
        puts "FAIL: tree split: the slew reading stopped ($log): $message"
        exit 1
    }
    set slews {}
    set handle [open $work/slews_$label.txt]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
            close $handle
            puts "FAIL: tree split: unparsed line in $work/slews_$label.txt: $line"
            exit 1
        }
        lappend slews $line
    }
    close $handle
    if {![llength $slews]} {
        puts "FAIL: tree split: no clock net read"
        exit 1
    }
    return [lsort -real -decreasing -index 1 $slews]
}

proc tree_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [concat [iterm_point $iterm] $iterm] }
    }
    return $loads
}

for {set pass 1} {$pass <= $::env(PRC_CTS_SPLIT_PASSES)} {incr pass} {
    set over {}
    foreach entry [read_tree_slews pass_$pass] {
        lassign $entry name slew driver_cell
        if {$slew > $split_slew} { lappend over [list [$block findNet $name] $slew] }
    }
    puts [format "Tree split pass %d: %d clock nets over %.1f ps" $pass [llength $over] $split_slew]
    if {![llength $over]} break

    foreach entry $over {
        lassign $entry net slew
        set loads [tree_net_loads $net]
        if {[llength $loads] < 2} {
            puts [format "Tree split %-28s %5.1f ps, one load, left" [$net getName] $slew]
            continue
        }
        set driver [net_driver $net]
        set master [$driver getMaster]
        lassign [split_by_location $loads 2] first second

        # Twin on the driver's input nets (a clock gate's enables too), the
        # second group on its output
        set name  "[$driver getName]_split_$pass"
        set twin  [odb::dbInst_create $block $master $name]
        $twin setSourceType TIMING
        set twin_net [odb::dbNet_create $block "${name}_net"]
        $twin_net setSigType CLOCK
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $twin_net
            } else {
                [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        foreach load $second {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $twin_net
        }

        place_centred $driver [clear_of_macros [box_middle $first] $first $master]
        place_centred $twin   [clear_of_macros [box_middle $second] $second $master]
        incr split_total
        puts [format "Tree split %-28s %5.1f ps, %d loads kept, %d to %s" \
            [$net getName] $slew [llength $first] [llength $second] $name]
    }
    detailed_placement
}

lassign [lindex [read_tree_slews end] 0] worst_net worst
puts [format "Tree split: %d twins, worst clock net load %.1f ps on %s" $split_total $worst $worst_net]

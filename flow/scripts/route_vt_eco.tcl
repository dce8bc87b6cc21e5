# ============================================================================
# route_vt_eco.tcl              Post-route ECO by threshold-voltage swaps
# ============================================================================

# The routed database is repaired on its own extraction without moving a
# cell or a wire. The kit's L, R and SL cells of one function and size have
# the same outline and the same pin shapes (their LEFs differ only in the
# implant layers of their obstructions), so a swap between them needs no
# legalisation and no routing. What this stage cannot reach, a buffer or a
# larger cell, is left for the repair before routing (grt_repair.tcl).
#
# 1  slew and capacitance: the driver of each pin over its limit goes to the
#    fastest flavour of its size, in rounds, until no swap is left to make;
# 2  setup at the slow corner: the cells on each path under
#    PRC_ECO_SETUP_MARGIN go to the fastest flavour, in rounds;
# 3  hold at the fast corner is read after the swaps; a swap on a path that
#    then misses hold is undone.
#
# Clock buffers and gates keep their flavour. Every change is checked to be
# a swap within one function and size; any other change stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_net.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(PRC_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flow's extraction of the database after the net ECO
# (route_net_eco.tcl), from a session of its own (route_extract.tcl), read
# once for each corner
set spef $::env(RESULTS_DIR)/5_2_net.spef
if {![file isfile $spef] || [file size $spef] == 0} {
    puts "FAIL: ECO: no extraction at $spef"
    exit 1
}
read_spef -corner slow $spef
read_spef -corner fast $spef

source $::env(PRC_SCRIPTS)/eco_common.tcl

set start [eco_figures "start"]

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

# Cell names end in _ASAP7_75t_L, _R or _SL; SL is the fastest.
proc eco_fastest {inst} {
    set split [eco_base [[$inst getMaster] getName]]
    if {$split eq {} || [lindex $split 1] eq "SL"} { return "" }
    set name "[lindex $split 0]_ASAP7_75t_SL"
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { return "" }
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq "" || [get_property $lib_cell dont_use]} { return "" }
    return $master
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set swapped [dict create]

proc eco_swap {inst master reason} {
    set name [$inst getName]
    if {![dict exists $::swapped $name]} {
        dict set ::swapped $name [list [[$inst getMaster] getName] $reason]
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
}

# Clock buffers and gates are left alone: a faster one moves every register
# below it, and the tree is the tree stage's.
set clock_cells [eco_clock_cells]
puts "ECO: [dict size $clock_cells] clock buffers and gates left out of the swaps"

# ----------------------------------------------------------------------------
# 1  Slew and capacitance
# ----------------------------------------------------------------------------

# Pins over a limit: eco_violators in eco_common.tcl
for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach kind {slew capacitance} {
        foreach violator [eco_violators $kind] {
            set pin  [lindex $violator 0]
            set cell [eco_driver $pin]
            if {$cell eq ""} continue
            set inst [eco_db_inst $cell]
            if {[dict exists $clock_cells [$inst getName]]} continue
            set master [eco_fastest $inst]
            if {$master eq ""} continue
            eco_swap $inst $master $kind
            incr count
        }
    }
    puts "ECO slew round $round: $count drivers swapped"
    if {$count == 0} break
}
eco_figures "slew"

# ----------------------------------------------------------------------------
# 2  Setup
# ----------------------------------------------------------------------------

# The paths under the margin, worst first: every cell on them that has a
# faster flavour takes it, and timing is read again. repair_timing with the
# Vt swap as its only move stopped with a segmentation fault on this
# database, so the swaps are made here.
# find_timing_paths takes its slack in the Liberty's unit (ps); the figures
# above are in seconds.
set margin $::env(PRC_ECO_SETUP_MARGIN)
for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} break
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [eco_db_inst [get_cells -of_objects $pin]]
            if {[dict exists $clock_cells [$inst getName]]} continue
            set master [eco_fastest $inst]
            if {$master eq ""} continue
            eco_swap $inst $master setup
            incr count
        }
    }
    puts "ECO setup round $round: [llength $paths] endpoints under the margin, $count cells swapped"
    if {$count == 0} break
}

lassign [eco_swap_check $before] message changed
if {$message ne ""} {
    puts "FAIL: ECO: the setup repair $message"
    exit 1
}
foreach name $changed {
    if {![dict exists $swapped $name]} {
        dict set swapped $name [list [dict get $before $name] setup]
    }
}
eco_figures "setup"

# ----------------------------------------------------------------------------
# 3  Hold at the fast corner
# ----------------------------------------------------------------------------

# A swapped cell on a path that misses hold goes back to its old flavour.
set undone 0
if {[dict get [eco_figures "hold check"] hold_endpoints] > 0} {
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [[eco_db_inst [get_cells -of_objects $pin]] getName]
            if {[dict exists $swapped $name]} {
                lassign [dict get $swapped $name] old reason
                replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
                dict unset swapped $name
                incr undone
            }
        }
    }
}
puts "ECO hold: $undone swaps undone"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set changes [dict create setup 0 slew 0 capacitance 0]
dict for {name entry} $swapped {
    lassign $entry old reason
    set new [[[$block findInst $name] getMaster] getName]
    if {$old eq $new} continue
    dict incr changes $reason
    puts "ECO swap $name $old -> $new ($reason)"
}
puts "ECO swaps: [dict get $changes setup] for setup, [dict get $changes slew] for slew, [dict get $changes capacitance] for capacitance"
eco_figures "end"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

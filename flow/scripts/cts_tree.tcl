# ============================================================================
# cts_tree.tcl                  Clock tree built from root to leaves
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Placement regions released
# ----------------------------------------------------------------------------

# The selection and encoder regions have done their work once global
# placement has gathered their units. Kept, they shut the repair and hold
# buffers of those units out of their boxes, and 443 cells found no legal
# site after the tree stage's hold repair (DPL-0036).
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "Placement regions released: [llength [$block getRegions]] left"

source $::env(PRC_SCRIPTS)/cts_detach.tcl
source $::env(PRC_SCRIPTS)/cts_gate_clones.tcl

# ----------------------------------------------------------------------------
# Buffer levels
# ----------------------------------------------------------------------------

# Each group of loads gets a buffer at its centre and is moved onto the
# buffer's output. The buffers' inputs are returned as the next level's
# loads. Trunk and tap buffers stand at the middle of their loads' bounding
# box, which evens out their longest wires.
proc drive_groups {groups master prefix {centre centroid} {clear 0}} {
    set block [ord::get_db_block]
    set inputs {}
    set index 0
    foreach group $groups {
        set name "${prefix}_$index"
        set inst [odb::dbInst_create $block $master $name]
        $inst setSourceType TIMING
        set net  [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        set point [$centre $group]
        if {$clear} {
            set point [clear_of_macros $point $group $master]
        }
        place_centred $inst $point
        lappend inputs [concat $point [$inst findITerm A]]
        incr index
    }
    return $inputs
}

proc box_middle {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

# ----------------------------------------------------------------------------
# Taps clear of macros
# ----------------------------------------------------------------------------

# A tap buffer stands at the middle of its branch buffers. Where that middle
# falls on a macro, legalisation put it at the nearest macro edge, and its
# net then went round the macro to the loads on the far side: in run R17 tap
# 14 stood at page macro 4's west edge, its net reached the four branch
# buffers on the east side round the macro's north end (about 64 um for 34
# um in a straight line), and they read 60 to 68 ps of slew at SS against 36
# to 43 ps on the tap's side. Such a tap now goes to the edge of the macro
# block (macros closer than two halos as one box) from which its ways to the
# loads, each counted round the block, are shortest in sum, as a measure of
# the net's wire, and then at the farthest load. Ranked by the farthest load
# alone (trial E7), tap 4 went to the north end of the candidate macro with
# 30% more wire, and its branch buffers read 53.9 ps at the tree stage; the
# trunk and half levels are left to legalisation, since their input net,
# which the ranking cannot see, would go round the block instead.
set ::prc_macro_halo [expr {2 * [$block getDbUnitsPerMicron]}]
set ::prc_macro_blocks {}
proc boxes_touch {a b gap} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 + $gap && $bx0 <= $ax1 + $gap && $ay0 <= $by1 + $gap && $by0 <= $ay1 + $gap}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::prc_macro_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Macros closer than two halos are joined into their bounding box, until no
# two boxes touch.
set merged 1
while {$merged} {
    set merged 0
    set count [llength $::prc_macro_blocks]
    for {set i 0} {$i < $count && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
            set a [lindex $::prc_macro_blocks $i]
            set b [lindex $::prc_macro_blocks $j]
            if {[boxes_touch $a $b [expr {2 * $::prc_macro_halo}]]} {
                set joined [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
                                 [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
                set ::prc_macro_blocks [lreplace [lreplace $::prc_macro_blocks $j $j] $i $i $joined]
                set merged 1
            }
        }
    }
}
puts "Macro blocks for the tree: [llength $::prc_macro_blocks]"

# Manhattan length from p to q round one box: where p and q lie on opposite
# sides of the box and both within its span across, the way goes round the
# nearer end.
proc way_round {p q box} {
    lassign $p px py
    lassign $q qx qy
    lassign $box x0 y0 x1 y1
    set length [expr {abs($px - $qx) + abs($py - $qy)}]
    if {min($px, $qx) <= $x0 && max($px, $qx) >= $x1 && $py > $y0 && $py < $y1 && $qy > $y0 && $qy < $y1} {
        set length [expr {abs($px - $qx) + min(2 * $y1 - $py - $qy, $py + $qy - 2 * $y0)}]
    } elseif {min($py, $qy) <= $y0 && max($py, $qy) >= $y1 && $px > $x0 && $px < $x1 && $qx > $x0 && $qx < $x1} {
        set length [expr {abs($py - $qy) + min(2 * $x1 - $px - $qx, $px + $qx - 2 * $x0)}]
    }
    return $length
}

proc in_box {point box margin} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}]
}

# A point on a placement row and off every macro block
proc placeable {point margin half} {
    foreach box $::prc_macro_blocks {
        if {[in_box $point $box $margin]} { return 0 }
    }
    lassign $point x y
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] + $half && $x <= [$box xMax] - $half && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc clear_of_macros {point loads master} {
    set block_box ""
    foreach box $::prc_macro_blocks {
        if {[in_box $point $box $::prc_macro_halo]} { set block_box $box }
    }
    if {$block_box eq ""} { return $point }
    lassign $point x y
    lassign $block_box x0 y0 x1 y1
    set margin [expr {$::prc_macro_halo + max([$master getWidth], [$master getHeight]) / 2 + 1}]
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    set best ""
    foreach {side candidate} [list west [list [expr {$x0 - $margin}] $cy] east [list [expr {$x1 + $margin}] $cy] \
                                   south [list $cx [expr {$y0 - $margin}]] north [list $cx [expr {$y1 + $margin}]]] {
        if {![placeable $candidate $::prc_macro_halo [expr {[$master getWidth] / 2}]]} continue
        set far 0
        set sum 0
        foreach load $loads {
            set length [way_round $candidate [lrange $load 0 1] $block_box]
            set far [expr {max($far, $length)}]
            set sum [expr {$sum + $length}]
        }
        if {$best eq "" || $sum < [lindex $best 2] || ($sum == [lindex $best 2] && $far < [lindex $best 1])} {
            set best [list $candidate $far $sum $side]
        }
    }
    if {$best eq ""} {
        puts "Tap at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) on a macro block, no edge free; left to legalisation"
        return $point
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $best candidate far sum side
    puts [format "Tap off a macro block: (%.1f, %.1f) to its %s edge (%.1f, %.1f), ways to the loads %.1f um, farthest %.1f um" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $side \
        [expr {double([lindex $candidate 0]) / $dbu}] [expr {double([lindex $candidate 1]) / $dbu}] \
        [expr {double($sum) / $dbu}] [expr {double($far) / $dbu}]]
    return $candidate
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set port     [$block findBTerm clk]
set port_net [$port getNet]

set registers {}
set gate_pins {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [concat [iterm_point $iterm] $iterm]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $load
    } else {
        lappend registers $load
    }
}

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------

# Clock gates are leaf drivers themselves, so gated and free registers sit
# at the same depth.
set leaf_master  [$db findMaster $::env(PRC_CTS_LEAF_CELL)]
set leaf_inputs  [drive_groups [split_by_limit $registers $::env(PRC_CTS_LEAF_CLUSTER)] $leaf_master clock_leaf]
set leaf_drivers [concat $leaf_inputs $gate_pins]

# ----------------------------------------------------------------------------
# Taps and branches
# ----------------------------------------------------------------------------

# A branch buffer at the centre of a lone leaf driver stood beside it, and
# its net, inside one routing cell, was routed on M3 (11 nets in run R9).
# Such a buffer is set back toward the middle of its tap's region, so that
# global route puts the net on the clock layers.
proc set_back {groups inputs toward reach} {
    set moved {}
    foreach group $groups input $inputs {
        lassign $input x y iterm
        set far 0
        foreach load $group {
            if {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y) >= $reach} { set far 1 }
        }
        if {!$far} {
            set dx [expr {[lindex $toward 0] - $x}]
            set dy [expr {[lindex $toward 1] - $y}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $reach} {
                set dx $reach
                set dy 0
                set distance $reach
            }
            set x [expr {int($x + $reach * $dx / $distance)}]
            set y [expr {int($y + $reach * $dy / $distance)}]
            place_centred [$iterm getInst] [list $x $y]
        }
        lappend moved [list $x $y $iterm]
    }
    return $moved
}

set branch_master [$db findMaster $::env(PRC_CTS_BRANCH_CELL)]
set tap_master    [$db findMaster $::env(PRC_CTS_TAP_CELL)]
set tap_inputs    {}
set branches      0
set tap_index     0
set branch_reach  [expr {int($::env(PRC_CTS_BRANCH_REACH) * [$block getDbUnitsPerMicron])}]
foreach region [split_by_location $leaf_drivers $::env(PRC_CTS_TAPS)] {
    set groups [split_by_limit $region $::env(PRC_CTS_BRANCH_FANOUT)]
    set branch_inputs [drive_groups $groups $branch_master clock_branch_$tap_index]
    set branch_inputs [set_back $groups $branch_inputs [box_middle $region] $branch_reach]
    lappend tap_inputs {*}[drive_groups [list $branch_inputs] $tap_master clock_tap_$tap_index box_middle 1]
    incr branches [llength $groups]
    incr tap_index
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk_master  [$db findMaster $::env(PRC_CTS_TRUNK_CELL)]
set trunk_inputs  [drive_groups [split_by_location $tap_inputs $::env(PRC_CTS_TRUNKS)] $trunk_master clock_trunk box_middle]
set half_inputs   [drive_groups [split_by_location $trunk_inputs 2] $trunk_master clock_half box_middle]
set centre_inputs [drive_groups [list $half_inputs] $trunk_master clock_centre box_middle]

# Root buffer inside the core at the pin
set root [odb::dbInst_create $block [$db findMaster $::env(PRC_CTS_ROOT_CELL)] clock_root]
$root setSourceType TIMING
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net
set centre_input [lindex $centre_inputs 0 2]
$centre_input disconnect
$centre_input connect $root_net
[$root findITerm A] connect $port_net

set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set pin_box [$port getBBox]
set root_x  [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
set root_y  [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 2 * $dbu, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
place_centred $root [list $root_x $root_y]

puts [format "Clock tree: root, centre, %d half, %d trunk, %d tap, %d branch, %d leaf buffers, %d clock gates" \
    [llength $half_inputs] [llength $trunk_inputs] [llength $tap_inputs] $branches \
    [llength $leaf_inputs] [llength $gate_pins]]

source $::env(PRC_SCRIPTS)/cts_scan_restitch.tcl

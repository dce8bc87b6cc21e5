# ============================================================================
# grt_trunk_guides.tcl          Trunk nets' guides from the clock nets routed alone
# ============================================================================

# Run by grt_repair.tcl in a session of its own, on the database that it
# has just written after its new route; nothing is written back but the
# guides. The clock nets are routed alone, on M6 and M7: every other signal
# net is typed as ground here so that the global router leaves it out (it
# types the timer's clock nets as clock again), and the signal layers are
# set to M6 and M7, with the flow's other settings (grt_layers.tcl,
# GLOBAL_ROUTE_ARGS). The guides of the nets listed in
# PRC_TRUNK_GUIDES_NETS are written to PRC_TRUNK_GUIDES_OUT, one Tcl list a
# guide: net, layer, via layer, box in database units, whether it is
# connected to a pin, whether it is a jumper. A listed net that the router
# did not route stops the session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PRC_TRUNK_GUIDES_ODB) 4_cts.sdc
source $::env(PRC_SCRIPTS)/grt_layers.tcl

set block [ord::get_db_block]
set names {}
set handle [open $::env(PRC_TRUNK_GUIDES_NETS)]
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} { lappend names $line }
}
close $handle

set left 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        $net setSigType GROUND
        incr left
    }
}
puts "grt-trunk-guides: $left signal nets left out"

# The database keeps the guides of the stage's route, and the router leaves
# a net that it does not route as it was: the listed nets' guides are taken
# off first, so that a listed net left unrouted has none.
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL: grt-trunk-guides: no net $name"
        exit 1
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
set_routing_layers -signal M6-M7
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

set out [open $::env(PRC_TRUNK_GUIDES_OUT) w]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL: grt-trunk-guides: no net $name"
        exit 1
    }
    set count 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $out [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isConnectedToTerm] [$guide isJumper]]
        incr count
    }
    if {$count == 0} {
        puts "FAIL: grt-trunk-guides: net $name has no guide"
        exit 1
    }
}
close $out
puts "grt-trunk-guides: guides of [llength $names] nets written to $::env(PRC_TRUNK_GUIDES_OUT)"

# ============================================================================
# eco_stops_bad.tcl             The ECO stages' stops, each fed a bad input
# ============================================================================

# check-eco-stops-bad: on the ECO's own output database (5_2_route.odb), each
# stop of eco_common.tcl that the two ECO stages use must pass the database
# as it is, and must refuse it once it is made bad: a cell moved by a site,
# a cell added, a cell removed, a clock net among the nets to route again,
# a net's wire taken off, a router report with a marker, no router report,
# a router stop that is not at a pin without access point, an unknown net
# listed for a new route, and a cell changed to another function. Nothing
# is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

source $::env(PRC_SCRIPTS)/eco_common.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set misses 0

proc expect {case message pattern} {
    if {$pattern eq ""} {
        if {$message ne ""} {
            puts "FAIL: eco-stops: $case: refused the unchanged database: $message"
            incr ::misses
        } else {
            puts "eco-stops: $case: passed as expected"
        }
    } elseif {![string match $pattern $message]} {
        puts "FAIL: eco-stops: $case: expected a refusal like '$pattern', got '$message'"
        incr ::misses
    } else {
        puts "eco-stops: $case: refused as expected: $message"
    }
}

# A placed data buffer with a routed output net (a buffer, so that an
# inverter has its pins for the case of a changed function), and a clock net
set victim ""
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set victim $inst
    break
}
if {$victim eq ""} {
    puts "FAIL: eco-stops: no placed data buffer with a routed output net found"
    exit 1
}
set clock_net [[[$block findInst clock_root] findITerm Y] getNet]
puts "eco-stops: cell [$victim getName] ([[$victim getMaster] getName]), clock net [$clock_net getName]"

# Placement check
set locations [eco_locations]
expect "placement, unchanged" [lindex [eco_placement_check $locations {}] 0] ""
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + 54}] $y
expect "cell moved by a site" [lindex [eco_placement_check $locations {}] 0] "cell [$victim getName] moved but*"
expect "cell moved by a site, with leave" \
    [lindex [eco_placement_check $locations [dict create [$victim getName] 1]] 0] ""
$victim setLocation $x $y
set extra [odb::dbInst_create $block [$victim getMaster] eco_stops_extra]
expect "cell added" [lindex [eco_placement_check $locations {}] 0] "cell eco_stops_extra was added"
odb::dbInst_destroy $extra
expect "cell removed" [lindex [eco_placement_check [dict merge $locations [dict create eco_stops_gone {{0 0} X}]] {}] 0] \
    "1 cells were removed"

# Nets to route again
expect "data net to route again" [eco_reroute_check [dict create [$net getName] $net] {}] ""
expect "clock net to route again" [eco_reroute_check [dict create [$clock_net getName] $clock_net] {}] \
    "clock net [$clock_net getName] would be routed again"
expect "clock net at a marker" \
    [eco_reroute_check [dict create [$clock_net getName] $clock_net] [dict create [$clock_net getName] $clock_net]] ""

# Router reports
set work [file join $::env(REPORTS_DIR) eco_stops_bad]
file mkdir $work
set clean [file join $work clean.rpt]
set marked [file join $work marked.rpt]
close [open $clean w]
set handle [open $marked w]
puts $handle "violation type: Short"
puts $handle "\tsrcs: net_a net_b"
puts $handle "\tbbox = ( 1, 1 ) - ( 1.1, 1.1 ) on Layer M2"
close $handle
expect "router report, empty" [eco_router_check $clean] ""
expect "router report with a marker" [eco_router_check $marked] "the router left 1 markers*"
expect "no router report" [eco_router_check [file join $work missing.rpt]] "no router report at*"

# Router stops at a pin without access point, and the nets listed for a
# new route
set stop "\[ERROR DRT-1231\] Pin u_encoder/data\\\[199\\\]\$_DFF_P_/SI does not have access point"
if {[eco_access_pin "   Completing 30% with 60 violations.\n$stop\n"] ne {u_encoder/data\[199\]$_DFF_P_/SI}} {
    puts "FAIL: eco-stops: router stop at a pin: pin not read from '$stop'"
    incr misses
} else {
    puts "eco-stops: router stop at a pin: pin read as expected"
}
expect "router stopped otherwise" [eco_access_pin "\[ERROR DRT-0305\] Net x of type CLOCK has no guides"] ""
set listed [file join $work access.txt]
set handle [open $listed w]
puts $handle [$net getName]
close $handle
lassign [eco_access_nets $listed] message nets
expect "access nets, listed" $message ""
if {[dict keys $nets] ne [list [$net getName]]} {
    puts "FAIL: eco-stops: access nets, listed: read '[dict keys $nets]'"
    incr misses
}
set handle [open $listed a]
puts $handle "eco_stops_no_such_net"
close $handle
expect "access nets, one unknown" [lindex [eco_access_nets $listed] 0] "net eco_stops_no_such_net of * not found"

# Routing: the database as written, then one net's wire taken off
expect "routing, unchanged" [eco_routed_check] ""
odb::dbWire_destroy [$net getWire]
expect "wire taken off" [eco_routed_check] "nets left unrouted"

# Flavour swaps
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
expect "flavours, unchanged" [lindex [eco_swap_check $before] 0] ""
lassign [eco_base [[$victim getMaster] getName]] base flavour
set other [dict get {L R R SL SL L} $flavour]
set swap [$db findMaster "${base}_ASAP7_75t_$other"]
set wrong ""
foreach candidate {INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R} {
    set master [$db findMaster $candidate]
    if {$master ne "NULL" && [lindex [eco_base $candidate] 0] ne $base} {
        set wrong $master
        break
    }
}
if {$swap eq "NULL" || $wrong eq ""} {
    puts "FAIL: eco-stops: no flavour twin or other cell for [[$victim getMaster] getName]"
    exit 1
}
set master [$victim getMaster]
if {![$victim swapMaster $swap]} {
    puts "FAIL: eco-stops: [$victim getName] did not take [$swap getName]"
    exit 1
}
lassign [eco_swap_check $before] message changed
expect "flavour swapped" $message ""
if {$changed ne [list [$victim getName]]} {
    puts "FAIL: eco-stops: flavour swapped: changed cells '$changed', expected [$victim getName]"
    incr misses
}
if {![$victim swapMaster $wrong]} {
    puts "FAIL: eco-stops: [$victim getName] did not take [$wrong getName]"
    exit 1
}
expect "function changed" [lindex [eco_swap_check $before] 0] "changed [$victim getName] from *, not a Vt swap"
$victim swapMaster $master

if {$misses > 0} {
    puts "FAIL: eco-stops: $misses cases did not behave as expected"
    exit 1
}
puts "eco-stops: every stop refused its bad input and passed the database as written"

# ============================================================================
# pins.tcl                      Port pins on the die and notch edges
# ============================================================================

source $::env(PRC_SCRIPTS)/notch.tcl
set tech [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# Pins sit on their layer's routing tracks. Vertical edges take M4 and M6,
# horizontal edges M5 and M7, alternating so that neighbours on one layer are
# two places apart.
set pin_depth 0.240
array set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
array set track_pitch  {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

proc place_port {name side edge position layer} {
    upvar block block tech tech dbu dbu pin_depth pin_depth
    upvar track_offset track_offset track_pitch track_pitch
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 902 "pins.tcl: port $name not found"
    }
    set routing [$tech findLayer $layer]
    set half [expr {[$routing getWidth] / 2}]
    set depth [expr {round($pin_depth * $dbu)}]
    set track [expr {$track_offset($layer) + $track_pitch($layer) \
                     * round(($position - $track_offset($layer)) / $track_pitch($layer))}]
    set along [expr {round($track * $dbu)}]
    set at [expr {round($edge * $dbu)}]
    switch $side {
        west  { set box [list $at [expr {$along - $half}] [expr {$at + $depth}] [expr {$along + $half}]] }
        east  { set box [list [expr {$at - $depth}] [expr {$along - $half}] $at [expr {$along + $half}]] }
        south { set box [list [expr {$along - $half}] $at [expr {$along + $half}] [expr {$at + $depth}]] }
        north { set box [list [expr {$along - $half}] [expr {$at - $depth}] [expr {$along + $half}] $at] }
    }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $routing {*}$box
    $pin setPlacementStatus FIRM
}

# Ports in the given order, spread evenly from start to end along one edge.
proc place_row {names side edge start end layers} {
    upvar block block tech tech dbu dbu pin_depth pin_depth
    upvar track_offset track_offset track_pitch track_pitch
    set count [llength $names]
    set step [expr {($end - $start) / double($count)}]
    set index 0
    foreach name $names {
        set position [expr {$start + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_port $name $side $edge $position $layer
        incr index
    }
}

proc bus {name width {first 0}} {
    set bits {}
    for {set bit $first} {$bit < $first + $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# ----------------------------------------------------------------------------
# West edge: clock, reset and ingress
# ----------------------------------------------------------------------------

# The clock and reset sit mid-edge, between the two halves of the data bus.
set west [concat [bus ing_data 128] ing_valid ing_cfg ing_ready clk rst_n [bus ing_data 128 128]]
place_row $west west 0 [expr {0.1 * $die_y}] [expr {0.9 * $die_y}] {M4 M6}

# ----------------------------------------------------------------------------
# South edge: egress
# ----------------------------------------------------------------------------

set south [concat [bus egr_data 128] egr_valid egr_ready egr_last [bus egr_data 128 128]]
place_row $south south 0 [expr {0.1 * $die_x}] [expr {0.9 * $die_x}] {M5 M7}

# ----------------------------------------------------------------------------
# North edge: scan
# ----------------------------------------------------------------------------

set north {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 8} { lappend north scan_en }
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $north north $die_y [expr {0.1 * $notch_x}] [expr {0.9 * $notch_x}] {M5 M7}

# ----------------------------------------------------------------------------
# Notch edges: host write, in the buffer's pin order
# ----------------------------------------------------------------------------

# The order file walks the notch from the north end of its west edge to the
# inner corner and on to the east end of its south edge. Bytes 0 to 31 go on
# the west edge, bytes 32 to 63 on the south edge, and the control pins are
# split at the inner corner.
set order {}
set handle [open $::env(PRC_PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend order $line
}
close $handle

set controls {}
foreach name $order {
    if {![regexp {^hw_(data|be)\[} $name]} { lappend controls $name }
}
set west_controls [lrange $controls 0 [expr {[llength $controls] / 2 - 1}]]

set notch_west {}
set notch_south {}
foreach name $order {
    if {[regexp {^hw_data\[(\d+)\]$} $name -> bit]} {
        set byte [expr {$bit / 8}]
    } elseif {[regexp {^hw_be\[(\d+)\]$} $name -> byte]} {
    } else {
        set byte [expr {$name in $west_controls ? 0 : 32}]
    }
    if {$byte < 32} { lappend notch_west $name } else { lappend notch_south $name }
}

set ports [llength [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^hw_}]]
if {[llength $order] != $ports} {
    utl::error FLW 903 "pins.tcl: the pin order lists [llength $order] host-write pins, the design has $ports"
}

# Pins keep 1 um from the inner corner and from the die edge.
set corner_gap 1.0
place_row $notch_west east $notch_x [expr {$die_y - $corner_gap}] [expr {$notch_y + $corner_gap}] {M4 M6}
place_row $notch_south north $notch_y [expr {$notch_x + $corner_gap}] [expr {$die_x - $corner_gap}] {M5 M7}

puts "Pins: [llength $west] west, [llength $south] south, [llength $north] north,\
      [llength $notch_west] on the notch's west edge, [llength $notch_south] on its south edge"

# ============================================================================
# eco_cut_corners_bad.tcl       The V1 corner finder on probes
# ============================================================================

# make check-v1-corners-bad: builds an empty block of the ASAP7 technology
# (the platform's LEFs, read where they lie), puts in the vias and cells of
# PRC_V1_PROBES and runs eco_cut_corners.tcl's finder at 23 nm. The pairs
# that it lists must be exactly the expected ones, at their distances.
# Prints "v1-corners: ..." and FAIL lines.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
source [file dirname [info script]]/eco_cut_corners.tcl

set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip probes]
set dbu   [$block getDbUnitsPerMicron]
set via12 [$tech findVia VIA12]
set m1    [$tech findLayer M1]

set expected [dict create]
set handle [open $::env(PRC_V1_PROBES)]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        via {
            set x [expr {int(round([lindex $fields 2] * $dbu))}]
            set y [expr {int(round([lindex $fields 3] * $dbu))}]
            set net [odb::dbNet_create $block [lindex $fields 1]]
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath $m1 ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via12
            $encoder end
        }
        cell {
            lassign $fields - name master_name x_um y_um orient
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation [expr {int(round($x_um * $dbu))}] [expr {int(round($y_um * $dbu))}]
            $inst setPlacementStatus PLACED
        }
        expect {
            lassign $fields - a b nm
            dict set expected [join [lsort [list $a $b]]] $nm
        }
        default {
            puts "FAIL: v1-corners: unparsed probe line '$line'"
            exit 1
        }
    }
}
close $handle

set cuts [eco_v1_cuts]
set pairs [eco_v1_corner_pairs $cuts [expr {int(round(0.023 * $dbu))}]]
puts "v1-corners: [llength $cuts] cuts, [llength $pairs] pairs under 23 nm"
set found [dict create]
foreach pair $pairs {
    puts "v1-corners: pair [eco_v1_pair_text $pair $dbu]"
    lassign $pair distance a b
    dict set found [join [lsort [list [lindex $a 5] [lindex $b 5]]]] [format %.1f [expr {$distance * 1000.0 / $dbu}]]
}
set failed 0
dict for {key nm} $expected {
    if {![dict exists $found $key]} {
        puts "FAIL: v1-corners: expected pair $key at $nm nm not listed"
        set failed 1
    } elseif {[dict get $found $key] ne $nm} {
        puts "FAIL: v1-corners: pair $key listed at [dict get $found $key] nm, expected $nm"
        set failed 1
    }
}
dict for {key nm} $found {
    if {![dict exists $expected $key]} {
        puts "FAIL: v1-corners: pair $key at $nm nm listed, not expected"
        set failed 1
    }
}
if {$failed} { exit 1 }
puts "v1-corners: the [dict size $expected] expected pairs listed, and no other"

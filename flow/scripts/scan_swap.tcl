# ============================================================================
# scan_swap.tcl                 Plain flops swapped for scan flops
# ============================================================================

# Each DFFHQNx<n> becomes the SDFHx<n> of the same flavour under the same name.
# The kit's scan flop has only QN, like DFFHQN, so the function is unchanged
# with SE low. SE goes to scan_en here, and SI is left for the stitching after
# global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_net [[$block findBTerm scan_en] getNet]
if {$scan_net eq "NULL"} {
    utl::error FLW 921 "scan_swap.tcl: scan_en drives nothing"
}

set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend other_flops "[$inst getName] ($name)" }
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_net
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
}

if {[llength $other_flops]} {
    utl::error FLW 922 "scan_swap.tcl: storage cells without a scan twin: [lrange $other_flops 0 9]"
}
puts "Scan swap: $swapped flops now SDFH"

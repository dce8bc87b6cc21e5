# ============================================================================
# edit.tcl                      Clock root wire moved down to M3
# ============================================================================

# The root net from the clock port is a trunk net on every tree. Its wire is
# replaced by one M3 segment, which the check must refuse.
set block [ord::get_db_block]
set net   [[$block findBTerm clk] getNet]
set wire  [$net getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
set wire  [odb::dbWire_create $net]

set box [[lindex [$net getITerms] 0] getBBox]
set x   [$box xMin]
set y   [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10000}]
$encoder end

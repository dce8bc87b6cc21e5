# ============================================================================
# placed_netlist.tcl            Verilog netlist from a placed database
# ============================================================================

foreach name {NETLIST_ODB NETLIST_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL: netlist: $name is not set"
        exit 1
    }
}
if {![file exists $::env(NETLIST_ODB)]} {
    puts "FAIL: netlist: no database $::env(NETLIST_ODB)"
    exit 1
}

read_db $::env(NETLIST_ODB)
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) written"

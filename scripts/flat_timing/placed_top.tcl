# Netlist and estimated parasitics of the placed top, for trial runs before it is routed

foreach name {FLAT_TOP_ODB FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "placed_top: FAIL, $name is not set"
        exit 1
    }
}

read_db $::env(FLAT_TOP_ODB)
write_verilog $::env(FLAT_TOP_NETLIST)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)

# The chip's netlist linked against the kit's cells, every lane defined

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

set leaves 0
set unknown {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unknown "[get_full_name $instance] ([get_name [$instance cell]])"
    }
}
$iterator finish

set lanes 0
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $::env(HANDOFF_LANE)} {
        incr lanes
    }
}

puts "link_netlist: $leaves leaf cells, $lanes instances of $::env(HANDOFF_LANE)"
if {[llength $unknown]} {
    puts "link_netlist: FAIL, [llength $unknown] cells without a model: [lrange $unknown 0 4]"
    exit 1
}
if {$lanes != $::env(HANDOFF_LANES)} {
    puts "link_netlist: FAIL, $lanes instances of $::env(HANDOFF_LANE), $::env(HANDOFF_LANES) expected"
    exit 1
}
puts "link_netlist: pass"

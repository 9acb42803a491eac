# Timing repair on the built tree, with the port delays taken against it

set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# The tree builder moves each clock gate to the middle of its branch, up to
# 800 um from the logic of its enable. The repair leaves that wire alone, so
# a strong buffer at the driver carries the enable to the gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GATE] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    lassign [$inst getLocation] gate_x gate_y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}]
    puts [format "%s: enable driver %.0f um away" [$inst getName] $distance]
    if {$distance < 200} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -buffer_name enable_buffer \
        -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
}
# Now and then the tree builder leaves a register on a branch net among the
# leaf buffers, at the far end of several hundred microns of wire
# (276.63 ps of clock slew at typical in closure_outline). Such a register
# gets a leaf buffer of its own, of the leaf buffers' size.
set sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set branch 0
    set net_sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            set branch 1
        } elseif {[[$inst getMaster] isSequential]} {
            lappend net_sinks $iterm
        }
    }
    if {$branch} {
        lappend sinks {*}$net_sinks
    }
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] sink_x sink_y
    puts [format "%s: clock sink on branch net %s" [$inst getName] [[$iterm getNet] getName]]
    insert_buffer -buffer_cell sg13g2_buf_16 -buffer_name sink_buffer \
        -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}]]
}
puts "[llength $sinks] clock sinks moved off branch nets"

detailed_placement
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_tns
foreach scene [sta::get_scenes] {
    puts "Corner $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}

# Global-route layers and capacity, as the placed lane was judged with, and
# diodes at the SRAMs' far-driven inputs

source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] .. sram_diodes.tcl]

# An upright SRAM meets each TopMetal1 strap above it with a column of vias
# from its Metal4 supply pins, and every such column cuts all the Metal5
# tracks across the macro. A net that takes Metal5 onto an upright macro
# therefore cannot leave on its far side, but the router sees capacity up to
# the column and can stall there. The upright macros get no Metal5 capacity,
# so that crossing nets go round the north end of the columns from the start.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        continue
    }
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]] -layer Metal5 -adjustment 1.0
}

# Top power grid: strip rails and straps, TopMetal2 over the lanes, SRAM straps

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strip and top straps. TopMetal2 carries only power, runs across the whole
# die and holds the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 30.0

# Pairs of TopMetal1 straps in the channels between lanes join the strip's
# network to the lanes' one. Without them the two meet only in the package.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trig_lane"} {
    lappend lane_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]
set lane_pitch [expr {([lindex $lane_boxes 1 0] - [lindex $lane_boxes 0 0]) / double($dbu)}]
set channel_west [expr {([lindex $lane_boxes 0 1] - [[$block getCoreArea] xMin]) / double($dbu)}]
set channel [expr {([lindex $lane_boxes 1 0] - [lindex $lane_boxes 0 1]) / double($dbu)}]
set pair [expr {2 * 2.2 + 4.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $lane_pitch \
  -offset [expr {$channel_west + ($channel - $pair) / 2.0}]

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# The lanes bring their own grid up to TopMetal1 pins, which the top's
# TopMetal2 straps join where they cross.
define_pdn_grid -name lanes -macro -cells trig_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# The SRAM's supply pins run upright on Metal4 and need Metal5 straps across
# them, which meet the strip's TopMetal1 straps above the macro.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lane supply grid: Metal1 rails, TopMetal1 straps and pins, SRAM pins joined to the straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. The rails' vias rise straight to TopMetal1, so Metal5 stays
# free for signals. The strap pitch is half the usual one so that a strap of
# each supply crosses every part of a turned SRAM, whose position the macro
# step derives from the same pitch and offset.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch $::env(LANE_STRAP_PITCH) \
    -offset $::env(LANE_STRAP_OFFSET) -spacing 7.20
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs. A flat one has its Metal4 supply pins running north to south, so
# Metal5 straps over it cross them and join the TopMetal1 straps. An upright
# one has them running east to west under the TopMetal1 straps, which reach
# them through stacked vias.
set flat {}
set upright {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lappend upright [$inst getName]
    } else {
        lappend flat [$inst getName]
    }
}
if {[llength $flat]} {
    define_pdn_grid -name sram_flat -macro -instances $flat -voltage_domains CORE -halo {1.0 1.0}
    add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.00 -pitch 12.00 -offset 2.00 -spacing 4.00
    add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}
}
if {[llength $upright]} {
    define_pdn_grid -name sram_upright -macro -instances $upright -voltage_domains CORE -halo {1.0 1.0}
    add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
}

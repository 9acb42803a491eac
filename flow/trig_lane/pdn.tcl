# Lane supply grid: Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. The rails' vias rise straight to TopMetal1, so Metal5 stays
# free for signals outside the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 7.20
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run north to south on Metal4, VDD! and VDDARRAY! at
# one end each, so the Metal5 straps cover the whole height of the macro.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend sram_masters [$master getName]
        }
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.00 -offset 2.00 -spacing 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

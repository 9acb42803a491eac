# Macro pins back from their stand-ins, then scan chains stitched by location

lane_standins_out

set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
execute_dft_plan

# The RTL ties scan_out low. execute_dft_plan moves each scan_out port onto
# its chain's last flop and leaves the tie cell on the old net, which keeps the
# port's name. In a written netlist that net and the port become one wire with
# two drivers, so the dangling tie cells and their nets are removed.
set block [ord::get_db_block]
set dangling {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lappend dangling $inst $net
        }
    }
}
foreach {inst net} $dangling {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "dangling tie cells removed: [expr {[llength $dangling] / 2}]"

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

# Buffers at the scan ports
# buffer_ports ran before the chains existed, so each scan port gets its own
# buffer here. Both sit at their port, inside the core, so that the top
# drives one buffer's input and not the wire across the lane, and the output
# buffer drives only the top's wire. Placed on their flops, up to 1.9 mm from
# the ports, the input left its pin 0.34 pF, which no top driver brings within
# the lane's input transition limit (slew_contract, RSZ-0090 in the top's
# second ECO round), and the output reached the top at 1.59 ns of transition,
# which put u_lane2/scan_out[2] 0.063 ns over the top's share. Repair
# buffers the wires behind them. The output's buffer is a strong one, since
# the lane's constraints load it with 20 fF and the top's wire is longer.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set output_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set core [$block getCoreArea]
proc inside_core {core x y margin} {
    list [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
        [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
}
set core_margin [expr {10 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set outer [$scan_in getNet]
    set loads [$outer getITerms]
    if {[llength $loads] == 0} {
        utl::error FLW 511 "scan_in\[$chain\] reaches no flop"
    }
    set inner [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    set cell [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$cell findITerm A] connect $outer
    [$cell findITerm X] connect $inner
    set port_box [$scan_in getBBox]
    $cell setLocation {*}[inside_core $core [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
        [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $core_margin]
    $cell setPlacementStatus PLACED

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set inner [$scan_out getNet]
    set drivers {}
    foreach iterm [$inner getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 512 "scan_out\[$chain\] has [llength $drivers] drivers"
    }
    $scan_out disconnect
    set outer [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $scan_out connect $outer
    set cell [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
    [$cell findITerm A] connect $inner
    [$cell findITerm X] connect $outer
    set port_box [$scan_out getBBox]
    $cell setLocation {*}[inside_core $core [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
        [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $core_margin]
    $cell setPlacementStatus PLACED
}

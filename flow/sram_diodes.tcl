# Antenna diodes at SRAM inputs with far drivers, ahead of global routing

# The strict antenna deck counts a layer's metal only while no diode is joined
# to the net at that layer. An SRAM input whose driver lies far off often
# meets it only over the upper metals, so the gate inside the macro carries
# the lower metals alone (register_writes, a lane's u_data_ram0 A_ADDR[5]
# from a buffer 300 um away: ratio 233.9 against 220). check_antennas judges
# such a net by the macro's pin values and passes it. A diode beside each
# such pin joins the net at the lowest metal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_diode_reach [expr {100 * $dbu}]
set sram_diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set sram_diodes 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 611 "[$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
    }

    set sources {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend sources [lrange [$other getAvgXY] 1 2]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend sources [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set far 0
    foreach source $sources {
      lassign $source source_x source_y
      if {abs($source_x - $x) + abs($source_y - $y) > $sram_diode_reach} {
        set far 1
      }
    }
    if {!$far} continue

    set diode [odb::dbInst_create $block $sram_diode_master "sram_diode_$sram_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr sram_diodes
  }
}
utl::info FLW 612 "$sram_diodes antenna diodes at SRAM inputs with far drivers"

global_connect
detailed_placement
check_placement -verbose

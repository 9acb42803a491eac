# Antenna diodes at the lanes' pins, ahead of global routing

# The lane's abstract has no antenna values, so a top net into a lane pin, or
# from a lane output into a top gate, can break the antenna rule in the GDS
# while check_antennas passes. A diode goes beside each lane input pin and
# beside each gate that a lane output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "trig_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 601 "[$lane getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      add_diode $block $diode $net $x $y "lane_diode_$count"
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} continue
        lassign [$cell getLocation] x y
        add_diode $block $diode $net $x $y "lane_diode_$count"
        incr count
      }
    }
  }
}
utl::info FLW 602 "$count antenna diodes at the lanes' pins"

global_connect
detailed_placement
check_placement -verbose

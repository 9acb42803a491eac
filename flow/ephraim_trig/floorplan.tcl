# Lanes in a row along the south edge, descriptor SRAM in the strip above lanes 2 and 3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trig_lane"} continue
  if {![regexp {u_lane([0-9])$} [$inst getName] -> number]} {
    utl::error FLW 201 "trig_lane instance [$inst getName] has no lane number"
  }
  lappend lanes [list $number $inst]
}
if {[llength $lanes] != 4} {
  utl::error FLW 202 "expected four trig_lane instances, found [llength $lanes]"
}

set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel $::env(LANE_CHANNEL)
set row_width [expr {4 * $lane_width + 3 * $channel}]
if {$row_width > $core_x1 - $core_x0 + 0.001} {
  utl::error FLW 203 "lane row of $row_width um is wider than the core"
}

# Lanes 1 and 3 are flipped about the vertical axis. Their control pins then
# face those of lanes 0 and 2 across the channels between them.
foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry number inst
  set x [expr {$core_x0 + 0.48 * round($number * ($lane_width + $channel) / 0.48)}]
  set orient [expr {$number % 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 204 "[$inst getName] at $x $core_y0 $orient"
}

# descriptor SRAM
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  utl::error FLW 205 "expected one SRAM at the top, found [llength $srams]"
}
set sram [lindex $srams 0]
if {![string match *u_desc_ram* [$sram getName]]} {
  utl::error FLW 206 "the top's SRAM [$sram getName] is not u_desc_ram"
}

# The macro stands over the channel between lanes 2 and 3, where the two
# lanes' control pins face each other. Only the ends of their data pins lie
# under it, and its pins face south to the descriptor queue, which feeds
# those control pins. The rows above it hold pin registers.
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set sram_north_band 49.14
set lane2 [[lindex [lsort -integer -index 0 $lanes] 2 1] getBBox]
set lane3 [[lindex [lsort -integer -index 0 $lanes] 3 1] getBBox]
set channel_centre [expr {([$lane2 xMax] + [$lane3 xMin]) / 2.0 / $dbu}]
set x [expr {$core_x0 + 0.48 * round(($channel_centre - $sram_width / 2 - $core_x0) / 0.48)}]
set y [expr {$core_y1 - $sram_north_band - $sram_height}]
set y [expr {$core_y0 + 3.78 * round(($y - $core_y0) / 3.78)}]
if {$y < $core_y0 + $lane_height + 100.0} {
  utl::error FLW 207 "no room for the SRAM above the lanes"
}
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
$sram setPlacementStatus FIRM
utl::info FLW 208 "[$sram getName] at $x $y R0"

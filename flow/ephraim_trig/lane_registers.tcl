# Lane input registers over their lanes, in the bottom rows of the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A register whose output net reaches the pins of one lane and nothing else
# stands above that lane, as the partition budget assumes. A register that
# feeds several lanes, such as the configuration bus, is left to the placer.
set registers {}
set lane_top 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "trig_lane"} continue
  set lane_top [expr {max($lane_top, [[$lane getBBox] yMax])}]
  foreach iterm [$lane getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set other 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      } elseif {[$load getInst] ne $lane} {
        incr other
      }
    }
    if {$driver eq "" || $other || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    if {[$inst findITerm SCD] eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
    set box [$iterm getBBox]
    dict set registers [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
}
if {![dict size $registers]} {
  utl::error FLW 611 "no lane input registers found"
}

# Rows from the lanes' top edge up, each filled from west to east. A register
# takes the row and place nearest its lane pin, each row higher counting like
# its height to the side.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $lane_top} continue
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box xMin]]
}
set rows [lsort -integer -increasing -index 0 $rows]
set bottom [lindex $rows 0 0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set placed 0
foreach entry [lsort -integer -index 0 [dict values $registers]] {
  lassign $entry pin_x inst
  set width [widest_variant [$inst getMaster]]
  set wanted [expr {$pin_x - $width / 2}]
  set best ""
  set index 0
  foreach row $rows {
    lassign $row y row_x0 row_x1 orient free
    set x [expr {max($wanted, $free)}]
    set x [expr {$row_x0 + $site * (($x - $row_x0 + $site - 1) / $site)}]
    if {$x + $width <= $row_x1} {
      set cost [expr {abs($x - $wanted) + ($y - $bottom)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $x]
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 612 "no room for lane input register [$inst getName]"
  }
  lassign $best cost index x
  lassign [lindex $rows $index] y row_x0 row_x1 orient free
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lset rows $index 4 [expr {$x + $width}]
  incr placed
}
utl::info FLW 613 "$placed lane input registers over their lanes"

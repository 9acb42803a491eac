# Pin registers under their pins, in the top rows of the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every register whose data input is an input port, and every register that
# drives an output port directly. Clock, reset and test ports have none.
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "D" && [$bterm getIoType] eq "INPUT") || ($pin eq "Q" && [$bterm getIoType] eq "OUTPUT")} {
      lappend registers [list $pin_x $inst]
    }
  }
}
if {![llength $registers]} {
  utl::error FLW 601 "no pin registers found"
}

# Rows from the north edge down, each filled from west to east. A register
# takes the row and place nearest its pin, a row lower counting like 1 um to
# the side.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box xMin]]
}
set rows [lsort -integer -decreasing -index 0 $rows]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set placed 0
foreach entry [lsort -integer -index 0 $registers] {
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
      set cost [expr {abs($x - $wanted) + ($y == [lindex $rows 0 0] ? 0 : ([lindex $rows 0 0] - $y))}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $x]
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 602 "no room for pin register [$inst getName]"
  }
  lassign $best cost index x
  lassign [lindex $rows $index] y row_x0 row_x1 orient free
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lset rows $index 4 [expr {$x + $width}]
  incr placed
}
utl::info FLW 603 "$placed pin registers under their pins"

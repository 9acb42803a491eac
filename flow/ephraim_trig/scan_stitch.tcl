# Chains 16 to 19 through the top's scan flops, stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_chain 16
set chains 4
set stripe [expr {60 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 501 "[$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
if {[llength $flops] < $chains} {
  utl::error FLW 502 "only [llength $flops] scan flops"
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Equal chains from west to east. Each runs down and up stripes of 60 um,
# so that a link is seldom longer than a stripe.
set flops [lsort -integer -index 0 $flops]
set size [expr {([llength $flops] + $chains - 1) / $chains}]
set buffer [$db findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  set x0 [lindex $members 0 0]
  set ordered {}
  foreach member $members {
    lassign $member x y inst
    set column [expr {($x - $x0) / $stripe}]
    set key [expr {$column % 2 ? $y : -$y}]
    lappend ordered [list $column $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set port [expr {$first_chain + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 503 "no ports for chain $port"
  }

  # scan_in
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }

  # A buffer takes scan_in too, placed on the chain's first flop
  set input_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$port"]
  [$input_buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffered_$port"]
  [$input_buffer findITerm X] connect $net
  $input_buffer setLocation {*}[[lindex $ordered 0 2] getLocation]
  $input_buffer setPlacementStatus PLACED

  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SCD] connect $net
    set net [output_net $block [$inst findITerm Q] "scan_link_[$inst getId]"]
  }

  # A buffer drives scan_out, so that no port shares a net with the logic.
  # The tie that held the port low goes.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set last [lindex $ordered end 2]
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$port"]
  [$driver findITerm A] connect $net
  set out [odb::dbNet_create $block "scan_out_$port"]
  [$driver findITerm X] connect $out
  $scan_out connect $out
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED
  utl::info FLW 504 "chain $port: [llength $ordered] flops"
}

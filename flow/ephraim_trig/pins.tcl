# North-edge pins in the front end's order, each lane's data channels over that lane

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set pin_layer Metal4
set track 0.48
set gap 4.8
set edge_space 20.16

proc bit_names {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# x span of one lane's data pins, as placed
proc data_span {block lane} {
  set dbu [$block getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach iterm [[$block findInst $lane] getITerms] {
    if {![string match {smp_data_i*} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend low [expr {[$box xMin] / double($dbu)}]
    lappend high [expr {[$box xMax] / double($dbu)}]
  }
  if {![llength $low]} {
    utl::error FLW 301 "$lane has no smp_data_i pins"
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# lanes by number
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trig_lane" && [regexp {u_lane([0-9])$} [$inst getName] -> number]} {
    lappend lanes [list $number [$inst getName]]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4} {
  utl::error FLW 302 "expected four lanes, found [llength $lanes]"
}

# Runs of pins from west to east. A run with a target is centred over it if
# the runs on either side leave room; the others are packed against the run
# before them.
set runs {}
lappend runs [dict create names {fe_valid_i fe_cfg_i} pitch 1.92]
lappend runs [dict create names [bit_names fe_ana_i 512] pitch 0.96]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [data_span $block [lindex $lanes $lane]] low high
  set names [lrange [bit_names fe_dig_i 768] [expr {144 * $lane}] [expr {144 * $lane + 143}]]
  set pitch [expr {min(2.88, max(0.96, $track * floor(($high - $low) / 143.0 / $track)))}]
  lappend runs [dict create names $names pitch $pitch centre [expr {($low + $high) / 2.0}]]

  # The lane's four chains, and the top chain that runs through the strip
  # above this lane
  set scan {}
  for {set chain [expr {4 * $lane}]} {$chain < 4 * $lane + 4} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set chain [expr {16 + $lane}]
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend runs [dict create names $scan pitch 1.92]

  # The clock and the test controls reach every register, so they enter at
  # the middle of the die, between lanes 1 and 2.
  if {$lane == 1} {
    lappend runs [dict create names {rst_n scan_en clk test_mode} pitch 3.84 \
      centre [expr {($die_x0 + $die_x1) / 2.0}]]
  }
}
lappend runs [dict create names [lrange [bit_names fe_dig_i 768] 576 767] pitch 0.96]
lappend runs [dict create names [concat trig_o [bit_names trig_time_o 32] rec_valid_o \
  [bit_names rec_data_o 64] rec_link_o] pitch 0.96]
lappend runs [dict create names {rec_credit_i rec_ready_i} pitch 1.92]

# forward: targets, pushed east by the runs before them
set west [expr {$die_x0 + $edge_space}]
set east [expr {$die_x1 - $edge_space}]
set starts {}
set end [expr {$west - $gap}]
foreach run $runs {
  set width [expr {([llength [dict get $run names]] - 1) * [dict get $run pitch]}]
  set start [expr {$end + $gap}]
  if {[dict exists $run centre]} {
    set start [expr {max($start, [dict get $run centre] - $width / 2.0)}]
  }
  lappend starts $start
  set end [expr {$start + $width}]
}

# backward: pulled west where the runs after them need the room
set limit [expr {$east + $gap}]
for {set index [expr {[llength $runs] - 1}]} {$index >= 0} {incr index -1} {
  set run [lindex $runs $index]
  set width [expr {([llength [dict get $run names]] - 1) * [dict get $run pitch]}]
  set start [expr {min([lindex $starts $index], $limit - $gap - $width)}]
  lset starts $index $start
  set limit $start
}
if {[lindex $starts 0] < $west - 0.001} {
  utl::error FLW 303 "the north edge is too short for the pins"
}

foreach run $runs start $starts {
  set x $start
  foreach name [dict get $run names] {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 304 "no port $name"
    }
    set x_track [expr {$track * round($x / $track)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x_track $die_y1] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + [dict get $run pitch]}]
  }
}

# every port placed
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    utl::error FLW 305 "port [$bterm getName] is not placed"
  }
  incr placed
}
utl::info FLW 306 "$placed ports on the north edge"

# Lanes' scan outputs padded to the budget's window on the top's own wires

# Budget version 2 times the top's wires from a lane's scan_out pin to its
# port from the budget's edge, not from the lane's real output. At slow they
# may take about 1.1 ns (bit 0 of each lane) to 1.4 ns, and at fast they must
# take at least 0.10 ns (bits 1 to 3), figures of top_clocks' port report. The
# flow's repair sees only the real output, and its hold cell alone takes
# 0.8 ns at slow, so these 16 wires are padded here instead, with the
# smallest delay cell next to the port buffer.
set ::scan_out_fast_min 0.20
set ::scan_out_slow_max 1.00
set ::scan_out_delay_cell sg13g2_dlygate4sd1_1

# Delay from a lane pin to a port along the worst path of one edge
proc wire_share {lane_pin port delay edge} {
  set ends [find_timing_paths -${edge}_through [get_pins $lane_pin] -to [get_ports $port] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 420 "no $delay path from $lane_pin to $port"
  }
  set from ""
  set to ""
  foreach point [get_property [lindex $ends 0] points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $lane_pin} {
      set from [get_property $point arrival]
    }
    set to [get_property $point arrival]
  }
  if {$from eq ""} {
    utl::error FLW 421 "$lane_pin is not on the $delay path to $port"
  }
  expr {$to - $from}
}

proc wire_shares {lane_pin port} {
  set fast [expr {min([wire_share $lane_pin $port min rise], [wire_share $lane_pin $port min fall])}]
  set slow [expr {max([wire_share $lane_pin $port max rise], [wire_share $lane_pin $port max fall])}]
  list $fast $slow
}

# A delay cell ahead of the buffer that drives a port
proc pad_port {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 422 "no buffer drives $port"
  }
  set input [$buffer findITerm A]
  regsub -all {[^0-9]} $port "" index
  set number 0
  while {[$block findInst scan_out_delay_${index}_$number] ne "NULL"} {
    incr number
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_delay_cell] \
    scan_out_delay_${index}_$number]
  set wire [odb::dbNet_create $block scan_out_delay_net_${index}_$number]
  $cell setLocation {*}[$buffer getLocation]
  $cell setPlacementStatus PLACED
  set from [$input getNet]
  $input disconnect
  [$cell findITerm A] connect $from
  [$cell findITerm X] connect $wire
  $input connect $wire
}

proc scan_out_report {title} {
  upvar scan_out_paths paths
  utl::info FLW 423 "$title"
  foreach {lane_pin port} $paths {
    lassign [wire_shares $lane_pin $port] fast slow
    utl::info FLW 424 [format "%-20s %-14s fast %.3f ns  slow %.3f ns" $lane_pin $port $fast $slow]
  }
}

# Port 4 * lane + bit carries bit of lane's chain, as scan_stitch.tcl wires it
set scan_out_paths {}
foreach lane {0 1 2 3} {
  foreach bit {0 1 2 3} {
    lappend scan_out_paths "u_lane$lane/scan_out\[$bit\]" "scan_out\[[expr {4 * $lane + $bit}]\]"
  }
}

scan_out_report "Lane scan_out wires before padding"

# One cell a round on each wire still short, as a cell's delay depends on
# where the placer puts it
set padded 0
for {set round 0} {$round < 4} {incr round} {
  set short 0
  foreach {lane_pin port} $scan_out_paths {
    lassign [wire_shares $lane_pin $port] fast slow
    if {$fast >= $::scan_out_fast_min} continue
    pad_port $port
    incr short
  }
  if {!$short} break
  incr padded $short
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 425 "$padded delay cells on the lanes' scan_out wires"

scan_out_report "Lane scan_out wires after padding"
foreach {lane_pin port} $scan_out_paths {
  lassign [wire_shares $lane_pin $port] fast slow
  if {$fast < $::scan_out_fast_min || $slow > $::scan_out_slow_max} {
    utl::warn FLW 426 [format "%s: %.3f ns at fast, %.3f ns at slow, outside %.2f to %.2f ns" \
      $port $fast $slow $::scan_out_fast_min $::scan_out_slow_max]
  }
}

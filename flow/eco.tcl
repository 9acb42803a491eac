# Post-route repair of a routed database on sign-off's extracted wires

# Run through ORFS's run target of an ECO variant, so that the platform's
# corners and libraries load as in every other stage. The routed database,
# the constraints and the parasitics of the base variant come in by name.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]

foreach corner [sta::get_scenes] {
  set spef $::env(ECO_PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
  if {![file exists $spef]} {
    utl::error FLW 701 "no parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ECO_CONSTRAINTS_TCL)]} {
  source $::env(ECO_CONSTRAINTS_TCL)
}

proc report_state {title} {
  puts "$title"
  foreach scene [sta::get_scenes] {
    puts "Corner $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
  }
  report_check_types -max_slew -max_capacitance -violators
}

report_state "Before the ECO"

# Every signal net's pins and their places, to find the nets that the
# repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# SRAM pins far from their logic
# An SRAM drives at most 64 fF and wants 0.6 ns of slew at its inputs. An
# upright macro's read data go round its end to the logic, and repair put the
# buffer at the far end (lane_eco: A_DOUT 78 fF). A buffer on the pin's own
# side takes the wire, and a weak driver far from an input is sized up.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_SRAM_REACH) * $dbu}]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_4]
set buffered 0
set resized 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [[$other getInst] getLocation] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) > $reach} {
        set far 1
      }
    }
    if {!$far} continue
    if {[$iterm isOutputSignal]} {
      set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
      set step [expr {4 * $dbu}]
      switch $side {
        west  { set x [expr {[$box xMin] - $step}] }
        east  { set x [expr {[$box xMax] + $step}] }
        south { set y [expr {[$box yMin] - $step}] }
        north { set y [expr {[$box yMax] + $step}] }
      }
      # insert_buffer crashes on this hierarchical database, so the buffer
      # goes in by hand
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads $other
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "sram_pin_buffer_$buffered"]
      set far_net [odb::dbNet_create $block "sram_pin_net_$buffered"]
      foreach other $loads {
        $other disconnect
        $other connect $far_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $far_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffered
    } else {
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        set name [[$driver getMaster] getName]
        if {![regexp {^(sg13g2_[a-z0-9]+)_1$} $name -> family]} continue
        set stronger [$db findMaster ${family}_4]
        if {$stronger eq "NULL"} {
          set stronger [$db findMaster ${family}_2]
        }
        if {$stronger ne "NULL"} {
          $driver swapMaster $stronger
          incr resized
        }
      }
    }
  }
}
utl::info FLW 703 "SRAM pins: $buffered outputs buffered at the pin, $resized input drivers sized up"

# Antenna diodes out of the fanout count
# The resizer counts the router's antenna diodes as loads in its fanout
# check, while sign-off counts them as capacitance only. On a net at
# Liberty's limit of 8 loads, one diode made repair_design put a
# sg13g2_buf_1 into the top's worst path in each round (top_lane_budget,
# -0.41 ns at u_desc_queue.lane_desc[1]). With ECO_DIODES_NO_FANOUT set,
# such diodes leave their nets while repair_design runs. Both levels set it
# (on the lane, a sg13g2_buf_1 split such a net of cfg_data_i[7] and missed
# setup by 0.30 ns in run register_writes).
set diode_pins {}
if {[info exists ::env(ECO_DIODES_NO_FANOUT)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $iterm
      }
    }
    if {[llength $diodes] && $loads > 8 && $loads - [llength $diodes] <= 8} {
      foreach iterm $diodes {
        lappend diode_pins $iterm $net
        $iterm disconnect
      }
    }
  }
  utl::info FLW 706 "[expr {[llength $diode_pins] / 2}] antenna diodes out of the fanout count"
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

foreach {iterm net} $diode_pins {
  $iterm connect $net
}

# Weak drivers of long wires
# On routed nets repair_timing cannot rebuffer. Its buffer move finds no tree
# for a net (RSZ-0075, lane_enable_rebuild) or stops the run (RSZ-0074 at the
# top), and its unbuffer move crashed in the slew estimate after removal on
# the lane of closure_sinks (signal 11 in Resizer::stitchTrees). Setup repair
# below therefore only sizes, swaps, clones and splits loads. A
# combinational cell on a path short of the margin that takes more than
# ECO_WEAK_DELAY to drive loads over ECO_WEAK_REACH away gets a strong buffer
# beside it, which takes the wire. So does an input port with such loads,
# since the port's driver is a small cell of the constraints.
proc far_loads {net x y driver reach} {
  foreach other [$net getITerms] {
    if {$other eq $driver} continue
    lassign [[$other getInst] getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $reach} {
      return 1
    }
  }
  return 0
}

set weak_delay $::env(ECO_WEAK_DELAY)
set weak_reach [expr {$::env(ECO_WEAK_REACH) * $dbu}]
set strong_master [$db findMaster sg13g2_buf_8]
set weak_drivers [dict create]
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]
foreach path_end $path_ends {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[dict exists $weak_drivers $name]} {
      set previous $arrival
      continue
    }
    set bterm [$block findBTerm $name]
    if {$previous eq "" && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set net [$bterm getNet]
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [far_loads $net $x $y "" $weak_reach]} {
        dict set weak_drivers $name [list $net $x $y port]
      }
    } elseif {$previous ne "" && [get_property $pin direction] eq "output" \
        && $arrival - $previous > $weak_delay} {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        set driver [$iterm getInst]
        set master [$driver getMaster]
        set net [$iterm getNet]
        lassign [$driver getLocation] x y
        if {![$master isBlock] && ![regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]] \
            && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]] \
            && [far_loads $net $x $y $iterm $weak_reach]} {
          dict set weak_drivers $name [list $net $x $y [format "%.3f ns" [expr {$arrival - $previous}]]]
        }
      }
    }
    set previous $arrival
  }
}

# Names go on from those of an earlier round on the same database
set weak_buffered 0
set weak_number 0
set weak_buffers {}
dict for {name driver} $weak_drivers {
  while {[$block findInst weak_driver_buffer_$weak_number] ne "NULL" \
      || [$block findNet weak_driver_net_$weak_number] ne "NULL"} {
    incr weak_number
  }
  lassign $driver net x y delay
  set loads {}
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      lappend loads $other
    }
  }
  set buffer [odb::dbInst_create $block $strong_master "weak_driver_buffer_$weak_number"]
  set far_net [odb::dbNet_create $block "weak_driver_net_$weak_number"]
  foreach other $loads {
    $other disconnect
    $other connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 705 "weak driver $name ($delay): buffer weak_driver_buffer_$weak_number"
  lappend weak_buffers $weak_number
  incr weak_buffered
}
utl::info FLW 704 "weak drivers: $weak_buffered buffered on [llength $path_ends] paths"

# Sign-off's parasitics know nothing of the nets that the steps above made or
# changed: a new net has no wire at all, and a weak driver still gets its
# whole old wire. Every such net is estimated afresh from placement, and
# repair goes on from global routes.
est::set_parasitics_src placement
set estimated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set timing_net [get_nets -quiet $name]
  if {[llength $timing_net] != 1} {
    utl::error FLW 708 "net $name changed by the ECO is not found by the timer"
  }
  est::estimate_parasitic_net $timing_net
  incr estimated
}
est::set_parasitics_src global_routing
utl::info FLW 707 "$estimated nets made or changed before repair, estimated from placement"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
  -sequence sizeup,swap,clone,split
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move in legalization. With every cell free,
# about 30 new and resized cells moved others, 288 nets were routed again,
# and hold at the top's link buffer read 0.05 ns in the ECO and 0.003 ns at
# sign-off (register_writes, second round).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of touched nets go, so that the detailed router builds them anew
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 702 "$touched nets changed by the ECO"

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Figures after the ECO come from the next sign-off run. Estimates here
# would mix estimated and extracted wires.

write_db $::env(RESULTS_DIR)/6_1_fill.odb

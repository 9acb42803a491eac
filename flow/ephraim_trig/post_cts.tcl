# Clock gates and the SRAM onto the register tree, then timing repair on the
# built tree, with the port delays taken against it

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Arrivals, which the path iterator reads
sta::worst_slack -max

# Late arrival of the rising clock edge at a pin, in ns
proc latency {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} continue
    lappend found [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}

proc mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register clock pins below a clock net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_below [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# Clock nets over the fanout limit or spread too wide get one more level,
# ahead of the clock gates' move, so that each gate's branch delay counts it.
# The tree builder gave the link's gated roots 16 leaf buffers each and let
# one leaf of the configuration parser's branch span 811 um, whose clock pins
# then missed the slew limit at typical (top_signoff_first). Loads are split
# in halves across the longer side until each group has at most 8 loads
# and, on a leaf net, lies within a box of 400 um. Each group gets a buffer at
# its centre.
set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

proc load_box {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc split_loads {loads limit} {
  lassign [load_box $loads] x0 y0 x1 y1
  if {[llength $loads] <= 8 && ($x1 - $x0) + ($y1 - $y0) <= $limit} {
    return [list $loads]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set keyed [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  concat [split_loads $first $limit] [split_loads $second $limit]
}

# The macro tree to the lanes and the SRAM is balanced by the tree builder
# against the lanes' own insertion delay and stays as it is. Only leaf nets
# are split for their spread, since the trunk's nets are long by design, and
# a net that has been split once is split again only for its fanout. The
# tree builder's dummy loads, inverters with no output, don't make a net a
# trunk.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
set work [lmap net $clock_nets {list $net [expr {400 * $dbu}]}]
while {[llength $work]} {
  lassign [lindex $work 0] net limit
  set work [lrange $work 1 end]
  set loads {}
  set blocks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr blocks
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]
              && [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet] ne "NULL"} {
      incr buffers
    }
  }
  if {[llength $loads] < 2 || $blocks} continue
  if {$buffers} {
    set limit 1e12
  }
  set groups [split_loads $loads $limit]
  if {[llength $groups] < 2} continue
  set added 0
  foreach group $groups {
    if {[llength $group] < 2 && [llength $groups] <= 8} continue
    lassign [load_box $group] x0 y0 x1 y1
    set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split_count]
    set branch [odb::dbNet_create $block clknet_split_$split_count]
    $branch setSigType CLOCK
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    incr split_count
    incr added
  }
  if {$added} {
    utl::info FLW 408 "[$net getName]: [llength $loads] loads in [llength $groups] groups"
    lappend work [list $net 1e12]
  }
}
utl::info FLW 409 "$split_count clock buffers added for fanout and spread"

# A group of one load stays on its parent net beside the new buffers, and
# the tree builder too leaves a register among its branch buffers now and
# then. One such register, u_cfg_parser.read_delay[3], had 143.69 ps of
# clock slew at typical against the limit of 150 (release_1_1_first). As in
# the lane, each register on a net that also drives clock buffers gets a
# buffer of its own, of its neighbours' size.
set sinks {}
foreach net $clock_nets {
  set branch_master ""
  set net_sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkbuf_* [$inst getName]]} {
      set branch_master [$master getName]
    } elseif {[$master isSequential] && ![$master isBlock]
              && ![string match sg13g2_slgcp_* [$master getName]]} {
      lappend net_sinks $iterm
    }
  }
  if {$branch_master ne ""} {
    foreach iterm $net_sinks {
      lappend sinks $iterm $branch_master
    }
  }
}
set sink_count 0
foreach {iterm master} $sinks {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  utl::info FLW 412 "[$inst getName]: clock sink on branch net [$net getName]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_sink_$sink_count]
  set branch [odb::dbNet_create $block clknet_sink_$sink_count]
  $branch setSigType CLOCK
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $iterm disconnect
  $iterm connect $branch
  incr sink_count
}
utl::info FLW 413 "$sink_count clock sinks moved off branch nets"
global_connect
estimate_parasitics -placement
sta::worst_slack -max

# The tree builder puts the lanes, the SRAM and the clock gates on one macro
# tree and delays the register tree by the lanes' own insertion delay of
# about 2.4 ns. The gated registers and the SRAM were then clocked about
# 2.5 ns before the others, which took 3,872 hold buffers (top_cts_second).
# A clock gate or the SRAM whose registers arrive more than 0.20 ns from the
# register tree's mean moves to the register tree net whose arrival best
# matches that mean less the gate's own branch, among the nets driven within
# reach. The tree builder now balances the gated branches itself, to within
# 0.16 ns, and moving them anyway hung the link's data gate 0.59 ns late
# (top_closure).
set leaf_pins {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_regs [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne "NULL" \
          && [[[$iterm getInst] getMaster] isSequential]} {
        lappend leaf_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $leaf_pins] < 1000} {
  utl::error FLW 401 "only [llength $leaf_pins] registers on the register tree's leaves"
}
set register_mean [mean [lmap pin $leaf_pins {latency $pin}]]
if {$register_mean eq ""} {
  utl::error FLW 407 "no clock arrival at the register tree's leaves"
}
utl::info FLW 402 [format "register tree: %d registers, mean arrival %.3f ns" [llength $leaf_pins] $register_mean]

set taps {}
foreach net [$block getNets] {
  if {![string match clknet_*_clk_regs [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [[$driver getInst] getLocation] x y
  lappend taps [list $net [latency $pin] $x $y]
}

# Loads on each register tree net, so that no net takes more than Liberty's
# fanout limit of 8
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set reach [expr {600 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    set clock_pin [$inst findITerm CLK]
    set branch_pins [registers_below [[$inst findITerm GCLK] getNet]]
    set branch_mean [mean [lmap pin $branch_pins {latency $pin}]]
    set gate_arrival [latency [$inst getName]/CLK]
    if {$branch_mean eq "" || $gate_arrival eq ""} {
      utl::error FLW 406 "no clock arrival below or at [$inst getName]"
    }
    set branch [expr {$branch_mean - $gate_arrival}]
  } elseif {[string match RM_IHPSG13_* $master]} {
    set clock_pin [$inst findITerm A_CLK]
    set branch 0.0
  } else {
    continue
  }
  set arrival_now [latency "[$inst getName]/[[$clock_pin getMTerm] getName]"]
  if {$arrival_now eq ""} {
    utl::error FLW 410 "no clock arrival at [$inst getName]"
  }
  set offset [expr {$arrival_now + $branch - $register_mean}]
  if {abs($offset) <= 0.20} {
    utl::info FLW 411 [format "%s: stays, registers %+.3f ns from the mean" [$inst getName] $offset]
    continue
  }
  set target [expr {$register_mean - $branch}]
  lassign [$inst getLocation] x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$arrival eq "" || [load_count $net] >= 8} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set cost [expr {abs($arrival - $target) + ($distance > $reach ? 10.0 : 0.0) + $distance / double($dbu) * 0.0002}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    utl::error FLW 403 "no register tree net for [$inst getName]"
  }
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  incr moved
  utl::info FLW 404 [format "%s: branch %.3f ns, target %.3f ns, onto %s at %.3f ns, %.0f um away" \
    [$inst getName] $branch $target [[lindex $best 0] getName] [lindex $best 1] \
    [expr {(abs([lindex $best 2] - $x) + abs([lindex $best 3] - $y)) / double($dbu)}]]
}
utl::info FLW 405 "$moved clock gates and SRAMs moved onto the register tree"

# Buffers of the macro tree that now drive nothing go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# SRAM tie cells under their pins
# Global placement left 103 of the 206 tie cells of the descriptor SRAM's
# unused BIST and mask inputs above the macro, among the pin registers,
# while every pin lies on its south edge. Their wires crossed the macro's
# supply straps, and 324 routing violations around the macro stayed after
# ten iterations of detailed route (run catch_up). Each tie cell that drives
# one SRAM pin alone goes a row under that pin, and legalization below
# finds it a site.
set tie_moved 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
    set driver ""
    foreach other [$net getITerms] {
      if {$other ne $iterm && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set row_height [[$driver getMaster] getHeight]
    $driver setLocation [expr {$pin_x - [[$driver getMaster] getWidth] / 2}] \
      [expr {[$macro_box yMin] - 2 * $row_height}]
    incr tie_moved
  }
}
utl::info FLW 414 "$tie_moved SRAM tie cells under their pins"

detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] lane_budget.tcl]

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_out_wires.tcl]
check_placement -verbose

puts "After repair"
report_tns
foreach scene [sta::get_scenes] {
  puts "Corner $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}

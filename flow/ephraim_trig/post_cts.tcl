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

# The tree builder puts the lanes, the SRAM and the clock gates on one macro
# tree and delays the register tree by the lanes' own insertion delay of
# about 2.4 ns. The gated registers and the SRAM were then clocked about
# 2.5 ns before the others, which took 3,872 hold buffers (top_cts_second).
# Each clock gate and the SRAM move to the net of the register tree whose
# arrival best matches the register tree's mean less the gate's own branch,
# among the nets driven within reach.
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

set reach [expr {300 * $dbu}]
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
  set target [expr {$register_mean - $branch}]
  lassign [$inst getLocation] x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$arrival eq ""} continue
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
detailed_placement
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_tns
foreach scene [sta::get_scenes] {
  puts "Corner $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}

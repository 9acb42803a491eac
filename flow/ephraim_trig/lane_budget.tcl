# Lane pins held to the partition budget in the flow

# The lane's views give the top a setup check at each lane input and the
# lane's real clock-to-output delay at each output, which leave the top's
# wires all the time that the lane does not use. Budget version 2 gives the
# top only its share. A wire into a lane that took more was over budget in
# flat timing while the flow saw 0.58 ns of slack (release_1_1_first,
# u_lane2/scan_in[0]), and a fast wire out of a lane missed the budget's hold
# edge by 0.004 ns (top_lane_budget, u_lane2/vio_edges_o[1]).
#
# Each lane input edge gets a set_max_delay whose required time at slow is
# the budget's maximum edge less a margin. A path delay to a check endpoint
# keeps the capture clock's arrival, its uncertainty and the check's own
# setup time, so the value is taken from the check's required time. Each
# lane output edge gets a set_min_delay through the pin that asks the top's
# wire after it for the hold margin that it would need if the lane's output
# changed at the budget's minimum edge at fast. Sign-off and flat timing read
# none of this.
set lane_budget_margin 0.10
set lane_budget_period 7.27
set lane_budget_hold_uncertainty 0.05

set budget_file [open $::env(TOP_LANE_BUDGET)]
set lane_budget_rows [split [read $budget_file] "\n"]
close $budget_file

# The lane's mean clock arrival at its registers, from its clock pin
foreach corner {slow fast} {
  set arrival_file [open $::env(TOP_LANE_MEAN_ARRIVALS)/trig_lane_$corner.mean_arrival]
  set lane_mean_arrival($corner) [string trim [read $arrival_file]]
  close $arrival_file
  if {![string is double -strict $lane_mean_arrival($corner)]} {
    utl::error FLW 430 "no lane mean clock arrival at $corner in $::env(TOP_LANE_MEAN_ARRIVALS)"
  }
}

# Arrival of the rising clock edge at a lane's clock pin, the latest for
# max and the earliest for min
proc lane_clock_arrival {pin delay} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $delay]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock prop\)} [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    utl::error FLW 431 "no clock arrival at $pin"
  }
  tcl::mathfunc::$delay {*}$found
}

# Scan enable and test mode stand still in function and are not budgeted
# like data. The lanes' reset pins are left to the reset's own bound, since
# in the flow test_mode is free and the port rst_n reaches them too, timed
# without clock latency, which a bound counted from the clock tree
# misstates. The scan outputs are padded to their window in the clock tree
# hook.
set lane_inputs {}
set lane_outputs {}
foreach row $lane_budget_rows {
  lassign [split $row "\t"] port direction v1_max v1_min v2_max v2_min
  if {$port in {scan_en test_mode rst_n scan_out}} continue
  if {$direction eq "input"} {
    lappend lane_inputs $port $v2_max
  } elseif {$direction eq "output"} {
    lappend lane_outputs $port $v2_min
  }
}
if {[llength $lane_inputs] < 20 || [llength $lane_outputs] < 2} {
  utl::error FLW 432 "too few lane ports in $::env(TOP_LANE_BUDGET)"
}

# Bounds are found first and set afterwards, since each new exception
# clears the arrivals that the next search would read.
sta::worst_slack -max
sta::worst_slack -min
set max_bounds {}
set min_bounds {}
set looser 0
set untimed 0
# Tie cells of constant lane inputs are named after the lane, so the lanes
# are found by their master.
foreach lane [get_cells -filter "ref_name == trig_lane" u_lane*] {
  set lane_name [get_full_name $lane]

  set edge_base [expr {[lane_clock_arrival $lane_name/clk max] + $lane_mean_arrival(slow) - $lane_budget_margin}]
  foreach {port v2_max} $lane_inputs {
    foreach pin [get_pins -quiet $lane_name/$port] {
      set timed 0
      foreach to {-rise_to -fall_to} {
        set ends [find_timing_paths $to $pin -path_delay max -scenes slow \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        incr timed
        set path_end [lindex $ends 0]
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        set required [expr {$arrival + [get_property $path_end slack]}]
        set value [expr {$edge_base + $v2_max - $required + $lane_budget_period}]
        if {$value < $lane_budget_period} {
          lappend max_bounds [get_full_name $pin] $to [format %.3f $value]
        } else {
          incr looser
        }
      }
      if {!$timed} {
        incr untimed
      }
    }
  }

  # The lane holds an output until the hold uncertainty less the budget's
  # minimum after its mean clock arrival, and the top's wire may count on
  # no more.
  set edge_base [expr {[lane_clock_arrival $lane_name/clk min] + $lane_mean_arrival(fast) + $lane_budget_hold_uncertainty}]
  foreach {port v2_min} $lane_outputs {
    foreach pin [get_pins -quiet $lane_name/$port] {
      set timed 0
      foreach through {-rise_through -fall_through} {
        set ends [find_timing_paths $through $pin -path_delay min -scenes fast \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set arrival ""
        foreach point [get_property [lindex $ends 0] points] {
          if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set arrival [get_property $point arrival]
          }
        }
        if {$arrival eq ""} continue
        incr timed
        set value [expr {$arrival - $edge_base + $v2_min}]
        if {$value > 0} {
          lappend min_bounds [get_full_name $pin] $through [format %.3f $value]
        } else {
          incr looser
        }
      }
      if {!$timed} {
        incr untimed
      }
    }
  }
}
foreach {pin to value} $max_bounds {
  set_max_delay $value $to [get_pins $pin]
}
foreach {pin through value} $min_bounds {
  set_min_delay $value $through [get_pins $pin]
}
utl::info FLW 433 [format "lane pins: %d input edges and %d output edges bounded to the budget, %d edges held by their own check, %d pins untimed" \
  [expr {[llength $max_bounds] / 3}] [expr {[llength $min_bounds] / 3}] $looser $untimed]

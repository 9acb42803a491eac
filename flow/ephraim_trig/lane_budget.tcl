# Lane inputs held to the partition budget in the flow

# The lane's views give the top a setup check at each lane input, which
# leaves the top's wires all the time that the lane does not use. Budget
# version 2 gives the top only up to its maximum after the lane's mean clock
# arrival, and a top wire that took more was over budget in flat timing while
# the flow saw 0.58 ns of slack (release_1_1_first, u_lane2/scan_in[0]).
# Each lane input whose budget is tighter than its check gets a set_max_delay
# whose required time is the budget's edge less a margin. A path delay to a
# check endpoint keeps the capture clock's arrival, its uncertainty and the
# check's own setup time, so the value is taken from the check's required
# time at the slow corner. Sign-off and flat timing read none of this.
set lane_budget_margin 0.10
set lane_budget_period 7.27

set budget_file [open $::env(TOP_LANE_BUDGET)]
set lane_budget_rows [split [read $budget_file] "\n"]
close $budget_file

set arrival_file [open $::env(TOP_LANE_MEAN_ARRIVAL)]
set lane_mean_arrival [string trim [read $arrival_file]]
close $arrival_file
if {![string is double -strict $lane_mean_arrival]} {
  utl::error FLW 430 "no lane mean clock arrival in $::env(TOP_LANE_MEAN_ARRIVAL)"
}

# Late arrival of the rising clock edge at a lane's clock pin
proc lane_clock_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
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
  tcl::mathfunc::max {*}$found
}

# Scan enable and test mode stand still in function and are not budgeted
# like data. The lanes' reset pins are left to the reset's own bound, since
# in the flow test_mode is free and the port rst_n reaches them too, timed
# without clock latency, which a bound counted from the clock tree
# misstates.
set lane_budget_ports {}
foreach row $lane_budget_rows {
  lassign [split $row "\t"] port direction v1_max v1_min v2_max
  if {$direction ne "input" || $port in {scan_en test_mode rst_n}} continue
  lappend lane_budget_ports $port $v2_max
}
if {[llength $lane_budget_ports] < 20} {
  utl::error FLW 432 "only [expr {[llength $lane_budget_ports] / 2}] lane inputs in $::env(TOP_LANE_BUDGET)"
}

# Bounds are found first and set afterwards, since each new exception
# clears the arrivals that the next search would read.
sta::worst_slack -max
set lane_bounds {}
set looser 0
set unconstrained 0
foreach lane [get_cells u_lane*] {
  set lane_name [get_full_name $lane]
  set lane_clock [lane_clock_arrival $lane_name/clk]
  foreach {port v2_max} $lane_budget_ports {
    set edge [expr {$lane_clock + $lane_mean_arrival + $v2_max - $lane_budget_margin}]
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
        set value [expr {$edge - $required + $lane_budget_period}]
        if {$value < $lane_budget_period} {
          lappend lane_bounds [get_full_name $pin] $to [format %.3f $value]
        } else {
          incr looser
        }
      }
      if {!$timed} {
        incr unconstrained
      }
    }
  }
}
foreach {pin to value} $lane_bounds {
  set_max_delay $value $to [get_pins $pin]
}
set bounded [expr {[llength $lane_bounds] / 3}]
utl::info FLW 433 "lane input edges: $bounded bounded to the budget, $looser held by their own check; $unconstrained pins untimed"

# Cell count of the top's own logic after synthesis

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set counts [dict create all 0 macros 0 buffers 0 ties 0 flops 0 logic 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[$master isSequential]} {
      dict incr counts flops
    }
  }
}

set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach key {all macros buffers ties logic flops} {
  puts $report [format "%-8s %7d" $key [dict get $counts $key]]
}
puts $report [format "%-8s %9.0f um2, standard cells" area $area]
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_cells.txt]

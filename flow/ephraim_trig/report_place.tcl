# Timing, design rules and congestion of the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup paths come from the slow corner. Hold paths come from both, since
# the SRAM's hold time is longest at the slow one.
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/place_timing.txt
report_tns -max -digits 3 >> $reports/place_timing.txt
report_worst_slack -min -digits 3 >> $reports/place_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/place_paths_slow.txt
report_checks -path_delay min -group_path_count 5 \
  -fields {fanout capacitance slew} -digits 3 > $reports/place_paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

# area: cells over the rows of the strip, and everything over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1.0e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set area [open $reports/place_area.txt w]
puts $area [format "standard cells %d, %.0f um2, %.1f%% of the rows" $cells $cell_area [expr {100 * $cell_area / $row_area}]]
puts $area [format "macros %.0f um2, core %.0f um2, %.1f%% of the core in use" $macro_area $core_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $area

# layout picture
save_image -resolution 4.0 $reports/place.png

# congestion after a global route
global_route -congestion_report_file $reports/place_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
puts [exec cat $reports/place_timing.txt $reports/place_area.txt]

# Views of the placed lane for the top: timing at one corner, and the LEF

foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name trig_lane_$::env(LANE_CORNER) \
    $::env(LANE_VIEWS_DIR)/trig_lane_$::env(LANE_CORNER).lib
if {$::env(LANE_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS_DIR)/trig_lane.lef
}

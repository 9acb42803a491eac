# Views of the lane for the top: timing at one corner, and the LEF

foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)

# A routed lane is timed on its extracted wires and built tree, a placed one
# on estimates with ideal clocks.
if {[info exists ::env(LANE_SPEF)]} {
    read_spef $::env(LANE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(LANE_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(LANE_SDC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# The lane's mean clock arrival at its registers, from which the partition
# budget counts, for the top's flow
if {[info exists ::env(LANE_SPEF)]} {
    set arrival_file [open $::env(LANE_VIEWS_DIR)/trig_lane_$::env(LANE_CORNER).mean_arrival w]
    puts $arrival_file [format %.4f [mean_clock_arrival clk]]
    close $arrival_file
}

set lib_path $::env(LANE_VIEWS_DIR)/trig_lane_$::env(LANE_CORNER).lib
write_timing_model -library_name trig_lane_$::env(LANE_CORNER) $lib_path

# The lane's input transition limit goes on each input pin of the view, so
# that the top's repair and sign-off hold its nets to it. write_timing_model
# writes no limits.
if {![info exists ::lane_input_transition]} {
    error "abstract.tcl: the lane's constraints set no lane_input_transition"
}
set lib_file [open $lib_path]
set lib_text [read $lib_file]
close $lib_file
set limited [regsub -all {(\n(\s*)pin\("(?!clk")[^"]*"\) \{\n\s*direction : input;)} $lib_text \
    "\\1\n\\2  max_transition : [format %.4f $::lane_input_transition];" lib_text]
if {$limited == 0} {
    error "abstract.tcl: no input pin in $lib_path"
}
set lib_file [open $lib_path w]
puts -nonewline $lib_file $lib_text
close $lib_file
if {$::env(LANE_CORNER) eq "slow"} {
    set lef_path $::env(LANE_VIEWS_DIR)/trig_lane.lef
    write_abstract_lef -bloat_occupied_layers $lef_path

    # The top flips lanes 1 and 3 about the vertical axis, which the abstract
    # must allow, and write_abstract_lef writes no symmetry.
    set lef_file [open $lef_path]
    set lef_text [read $lef_file]
    close $lef_file
    if {![regsub {(\n\s*SIZE [^\n]*\n)} $lef_text "\\1  SYMMETRY X Y ;\n" lef_text]} {
        error "abstract.tcl: no SIZE statement in $lef_path"
    }
    set lef_file [open $lef_path w]
    puts -nonewline $lef_file $lef_text
    close $lef_file
}

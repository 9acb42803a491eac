# trig_lane constraints for modes func and shift, partition budget version 2

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
set periods {func 7.27 shift 40.0}
if {![dict exists $periods $mode]} {
    error "trig_lane.sdc: unknown mode $mode"
}

# Clock clk
create_clock -name clk -period [dict get $periods $mode] [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Liberty's default fanout limit
set_max_fanout 8 [current_design]

# Test control
# Sign-off holds scan_en low in func and high in shift. The flow leaves it free
# so that shift paths get hold repair. test_mode reaches no cell of the lane.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Port groups
set sample_data_inputs [get_ports {smp_data_i[*] smp_time_i[*]}]
set sample_strobe_inputs [get_ports {smp_strobe_i[*]}]
set sample_valid_input [get_ports smp_valid_i]
set descriptor_inputs [get_ports {dsc_desc_i[*]}]
set descriptor_time_inputs [get_ports {dsc_time_i[*]}]
set blank_input [get_ports dsc_blank_i]
set config_address_inputs [get_ports {cfg_address_i[*]}]
set config_data_inputs [get_ports {cfg_data_i[*]}]
set config_write_input [get_ports cfg_write_i]
set violation_outputs [get_ports {vio_*}]
set reset_input [get_ports rst_n]
set test_inputs [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads of the top above the lane
# The top delivers every input within the lane's input transition limit,
# which the lane's views carry as each input pin's max_transition. The flow
# and the views time setup at that limit, and the flow times hold at a strong
# driver's edge. Sign-off asks for driving cells on both edges. The views are
# written without drivers, since write_timing_model would count the clock's
# driver into every arc of the view.
set lane_input_transition 0.30
set_load 0.020 $violation_outputs
set_load 0.020 $scan_outputs
if {[info exists ::SIGNOFF_MODE]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_input_transition -max $lane_input_transition [all_inputs -no_clocks]
    if {![info exists ::env(LANE_VIEWS)]} {
        set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
        set_driving_cell -min -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
    }
}

set outside [at_mean_arrival clk]

# Inputs from the top's transport registers above the lane. The analog
# strobes of the far lanes cross most of the top's strip, and the descriptors
# come from one broadcast register for all four lanes.
set_input_delay {*}$outside -max 4.00 $sample_data_inputs
set_input_delay {*}$outside -min 0.10 $sample_data_inputs
set_input_delay {*}$outside -max 4.80 $sample_strobe_inputs
set_input_delay {*}$outside -min 0.10 $sample_strobe_inputs
set_input_delay {*}$outside -max 4.15 $sample_valid_input
set_input_delay {*}$outside -min 0.10 $sample_valid_input
set_input_delay {*}$outside -max 4.35 $descriptor_inputs
set_input_delay {*}$outside -min 0.10 $descriptor_inputs
set_input_delay {*}$outside -max 4.00 $descriptor_time_inputs
set_input_delay {*}$outside -min 0.10 $descriptor_time_inputs
set_input_delay {*}$outside -max 3.50 $blank_input
set_input_delay {*}$outside -min 0.10 $blank_input

# Configuration from the top's register write stage
set_input_delay {*}$outside -max 3.75 $config_address_inputs
set_input_delay {*}$outside -min 0.10 $config_address_inputs
set_input_delay {*}$outside -max 3.95 $config_data_inputs
set_input_delay {*}$outside -min 0.10 $config_data_inputs
set_input_delay {*}$outside -max 3.75 $config_write_input
set_input_delay {*}$outside -min 0.10 $config_write_input

# Reset from the top's synchronizer
set_input_delay {*}$outside -max 3.00 $reset_input
set_input_delay {*}$outside -min 0.10 $reset_input

# Test inputs stand still in func and change at the tester's pace in shift.
# They get a short outside delay so that the lane's scan enable tree, which
# reaches every flop, keeps most of the cycle where the flow times it in func.
set_input_delay {*}$outside -max 1.00 $test_inputs
set_input_delay {*}$outside -min 0.10 $test_inputs

# Scan chains
set_input_delay {*}$outside -max 5.60 $scan_inputs
set_input_delay {*}$outside -min 0.15 $scan_inputs
set_output_delay {*}$outside -max 4.30 $scan_outputs
set_output_delay {*}$outside -min 0.00 $scan_outputs

# Outputs to the top's lane output registers. The top clocks those registers
# up to about 0.2 ns after the lane's mean register clock, so the lane holds
# its outputs 0.25 ns past its own edge.
set_output_delay {*}$outside -max 3.50 $violation_outputs
set_output_delay {*}$outside -min -0.25 $violation_outputs

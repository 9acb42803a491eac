# ephraim_trig constraints, modes func and shift

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clk
switch -- $mode {
  func    { set period 7.27 }
  shift   { set period 40.0 }
  default { error "ephraim_trig.sdc: unknown mode $mode" }
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test control is held only where a mode is named. The flow leaves scan_en
# and test_mode free, so that shift paths also get hold repair.
set test_control [get_ports {scan_en test_mode}]
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "func" ? 0 : 1}] $test_control
} else {
  # scan_en and test_mode change only between cycles of the 40 ns shift
  # clock, never at the functional rate. In the flow their paths get five
  # functional periods, which is still less than one shift period.
  set_multicycle_path -setup 5 -from $test_control
  set_multicycle_path -hold 4 -from $test_control
}

# Clock gate enables
# Each gate hangs on the register tree earlier than its registers by its
# gated branch, about 1 ns at the link's slot gates, and their enables come
# through the round robin. The post-route ECO's new wires took 0.1 ns of such a
# path (top_signoff_first). The flow holds the 27 gates' enables to 0.15 ns
# more than sign-off does.
if {!([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
  set_clock_uncertainty -setup 0.37 [get_pins *u_cell/CLK]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# front end
set front_end [get_ports {fe_ana_i[*] fe_dig_i[*] fe_valid_i fe_cfg_i}]
set_input_delay {*}$outside -max 2.9 $front_end
set_input_delay {*}$outside -min 0.0 $front_end

# trigger
set trigger [get_ports {trig_o trig_time_o[*]}]
set_output_delay {*}$outside -max 3.6 $trigger
set_output_delay {*}$outside -min 0.0 $trigger

# credit link
set link_out [get_ports {rec_valid_o rec_data_o[*] rec_link_o}]
set link_in [get_ports {rec_credit_i rec_ready_i}]
set_output_delay {*}$outside -max 3.3 $link_out
set_output_delay {*}$outside -min 0.0 $link_out
set_input_delay {*}$outside -max 3.3 $link_in
set_input_delay {*}$outside -min 0.0 $link_in

# test ports, from the tester at the same edge
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 2.9 $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max 3.6 $test_out
set_output_delay {*}$outside -min 0.0 $test_out

# The lanes' chains end at scan_out through the top's wires alone. Budget
# version 2 bounds those wires from the lane pin, which a port delay cannot
# express, so the clock tree stage pads them to the budget's window
# (scan_out_wires.tcl) and the ports keep the tester's figures here.

# rst_n is asynchronous to clk and is taken in by the reset synchronizer, or
# by every reset pin in test_mode. Its input delay only marks it as an input
# of this clock: a bound of one period replaces the budget, and it has no
# hold check. With test_mode free, the flow also sees the bypass to every
# reset pin at the functional rate, where only mode shift uses it. It gets
# the test control's five functional periods there, since a bound of one
# period spent the post-route repair on about 7,000 reset pins
# (queue_timing).
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set reset_bound $period
} else {
  set reset_bound [expr {5 * $period}]
}
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Constraints of the top's post-route ECO rounds

source [file join [file dirname [info script]] lane_budget.tcl]

# The lane's inputs allow 0.30 ns of transition. After both ECO rounds of run
# queue_timing, u_lane0/dsc_time_i[5] had 0.385 ns at slow, driven by an
# sg13g2_inv_1 90 um away, so repair here aims at 0.22 ns and leaves the
# detailed router's changes room under the lane's limit.
set_max_transition 0.22 [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]

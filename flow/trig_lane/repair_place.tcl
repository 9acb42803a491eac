# Setup repair of the placed lane, then supplies for every cell added since the grid

# Placement repair only fixes slew, load and fanout, and leaves the buffer
# trees of repair_design at their smallest size. One setup pass sizes them;
# hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect

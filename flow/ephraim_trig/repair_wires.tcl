# Long nets buffered at placement

# The transport nets to the lanes run 1.7 to 1.9 mm, mostly on Metal5 and
# Metal3, and extracted at 0.209 fF and 0.74 ohm per um against the platform's
# estimate of 0.173 fF and 2.07 ohm (top_signoff_first). Repair sees them at
# their extracted values here. A segment of 800 um then loads a buffer with
# about 170 fF and its pins, well inside the 300 fF limit less the margin.
set_wire_rc -signal -resistance 7.4e-4 -capacitance 2.09e-4
estimate_parasitics -placement
repair_design -max_wire_length 800 -cap_margin 25 -slew_margin 25 -match_cell_footprint -verbose

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

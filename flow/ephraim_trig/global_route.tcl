# Global route of the top: diodes at the lanes' pins and at the SRAM's
# far-driven inputs, then a little more
# vertical capacity than placement was judged with

source [file join [file dirname [info script]] lane_diodes.tcl]
source [file join [file dirname [info script]] .. sram_diodes.tcl]

# With the floorplan's reserves, 17 gcells under the analog pins stayed one
# vertical track short after the clock tree (top_cts_second).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal4 0.05

# In run catch_up three gcells at the north edge (y 1728 to 1771 um, x 2362
# and 3096 um) kept one horizontal track too few after 30 iterations.
set_global_routing_layer_adjustment Metal3 0.35


# Wire capacitance per layer as sign-off extracts it at the slow corner,
# fitted over the 3,463 nets longer than 200 um of the routed top in run
# queue_timing. The platform gives Metal5 0.086 fF/um against 0.236, so
# repair here saw the long Metal5 nets at well under half their load, and
# the routed top missed setup by 1.42 ns at sign-off after -0.45 ns here.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.74E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.04E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.62E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.36E-04

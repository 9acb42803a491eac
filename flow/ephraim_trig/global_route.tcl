# Global route of the top: diodes at the lanes' pins and at the SRAM's
# far-driven inputs, then a little more
# vertical capacity than placement was judged with

source [file join [file dirname [info script]] lane_diodes.tcl]
source [file join [file dirname [info script]] .. sram_diodes.tcl]

# With the floorplan's reserves, 17 gcells under the analog pins stayed one
# vertical track short after the clock tree (top_cts_second).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal4 0.05

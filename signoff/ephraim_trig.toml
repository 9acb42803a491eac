# ephraim_trig sign-off configuration, following the implementation
include = "signoff/ephraim_trig.limits.toml"
design = "designs/ephraim_trig.json"
patience = 8

# The layout is the second post-route ECO round's (variant eco2). The first
# round reads the parasitics of a run with -D variant=base, the second those
# of a run with -D variant=eco.
[vars]
variant = "eco2"

[files]
synth = "build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/base/1_2_yosys.v"
odb = "build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/$variant/6_final.odb"
gds = "build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/$variant/6_final.gds"

[[macro]]
name = "trig_lane"
lef = "build/views/trig_lane.lef"
gds = "build/flow/trig_lane/results/ihp-sg13g2/trig_lane/eco/6_final.gds"
lib = { slow = "build/views/trig_lane_slow.lib", typical = "build/views/trig_lane_typ.lib", fast = "build/views/trig_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ephraim_trig.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ephraim_trig.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Drivers, loads and the budgets of the ports that the specification leaves
# open: test ports, and every port in mode shift
[[timing.port]]
name = "*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The reset enters through the two-stage synchronizer. In test mode the
# bypass takes rst_n straight to every reset pin, which the shift mode holds.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through u_reset_sync, two flops on clk"

# Ports that the design leaves constant or unread
[[allow]]
what = "constant_output"
names = ["trig_time_o[0]", "trig_time_o[1]", "trig_time_o[2]"]
reason = "the trigger time is a transition's offset, 16 * j - 8 fine units from a clock, so its three low bits are always zero"

[[allow]]
what = "unread_input"
names = ["fe_dig_i[688]", "fe_dig_i[689]", "fe_dig_i[690]", "fe_dig_i[691]", "fe_dig_i[692]", "fe_dig_i[693]", "fe_dig_i[694]", "fe_dig_i[695]", "fe_dig_i[696]", "fe_dig_i[697]", "fe_dig_i[698]", "fe_dig_i[699]", "fe_dig_i[700]", "fe_dig_i[701]", "fe_dig_i[702]", "fe_dig_i[703]", "fe_dig_i[704]", "fe_dig_i[705]", "fe_dig_i[706]", "fe_dig_i[707]", "fe_dig_i[708]", "fe_dig_i[709]", "fe_dig_i[710]", "fe_dig_i[711]", "fe_dig_i[712]", "fe_dig_i[713]", "fe_dig_i[714]", "fe_dig_i[715]", "fe_dig_i[716]", "fe_dig_i[717]", "fe_dig_i[718]", "fe_dig_i[719]", "fe_dig_i[720]", "fe_dig_i[721]", "fe_dig_i[722]", "fe_dig_i[723]", "fe_dig_i[724]", "fe_dig_i[725]", "fe_dig_i[726]", "fe_dig_i[727]", "fe_dig_i[728]", "fe_dig_i[729]", "fe_dig_i[730]", "fe_dig_i[731]", "fe_dig_i[732]", "fe_dig_i[733]", "fe_dig_i[734]", "fe_dig_i[735]", "fe_dig_i[736]", "fe_dig_i[737]", "fe_dig_i[738]", "fe_dig_i[739]", "fe_dig_i[740]", "fe_dig_i[741]", "fe_dig_i[742]", "fe_dig_i[743]", "fe_dig_i[744]", "fe_dig_i[745]", "fe_dig_i[746]", "fe_dig_i[747]", "fe_dig_i[748]", "fe_dig_i[749]", "fe_dig_i[750]", "fe_dig_i[751]", "fe_dig_i[752]", "fe_dig_i[753]", "fe_dig_i[754]", "fe_dig_i[755]", "fe_dig_i[756]", "fe_dig_i[757]", "fe_dig_i[758]", "fe_dig_i[759]", "fe_dig_i[760]", "fe_dig_i[761]", "fe_dig_i[762]", "fe_dig_i[763]", "fe_dig_i[764]", "fe_dig_i[765]", "fe_dig_i[766]", "fe_dig_i[767]"]
reason = "channels 43 to 47 (BA0 to BA2, A10, ODT) are probed but do not change a command's windows; the decoder reads CK, CKE, CS0_n, CS1_n, RAS_n, CAS_n and WE_n"

# The project's own floorplan, placement and outline checks, each seen to
# fail on one planted fault
# check_floorplan_top.tcl: the placed top's die one site wider than 2:1
[[fault]]
name = "top_die_one_site_wider"
needs = ["build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/base/3_place.odb"]
build = "FAULT_ODB=build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/base/3_place.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/die_one_site_wider.tcl"
command = "make check-top TOP_THREADS=4 -o build/flow/ephraim_trig/stamps/place.done"
says = "not twice as wide as tall"

# check_place.tcl on the top: the descriptor SRAM 1 nm off the grid
[[fault]]
name = "top_sram_off_grid"
needs = ["build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/base/3_place.odb"]
build = "FAULT_ODB=build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/base/3_place.odb FAULT_INST=u_desc_queue.u_desc_ram.u_macro openroad -no_init -no_splash -exit -threads 1 tests/faults/macro_off_grid.tcl"
command = "make check-top TOP_THREADS=4 -o build/flow/ephraim_trig/stamps/place.done"
says = "FAIL: macro u_desc_queue.u_desc_ram.u_macro is off the manufacturing grid"

# die-outline: the floorplan's die one site wider than the computed outline
[[fault]]
name = "die_outline_one_site_wider"
needs = ["build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/base/2_floorplan.odb"]
build = "FAULT_ODB=build/flow/ephraim_trig/results/ihp-sg13g2/ephraim_trig/base/2_floorplan.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/die_one_site_wider.tcl"
command = "make die-outline TOP_THREADS=4 -o build/flow/ephraim_trig/stamps/floorplan.done"
says = "die_outline: the top's floorplan is"

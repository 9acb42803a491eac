# trig_lane sign-off configuration, following the implementation
include = "signoff/trig_lane.limits.toml"
design = "designs/trig_lane.json"
patience = 4

# The layout is the post-route ECO's (variant eco). The ECO reads the
# parasitics of a run with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/flow/trig_lane/results/ihp-sg13g2/trig_lane/base/1_2_yosys.v"
odb = "build/flow/trig_lane/results/ihp-sg13g2/trig_lane/$variant/6_final.odb"
gds = "build/flow/trig_lane/results/ihp-sg13g2/trig_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trig_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_lane.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Partition budget, version 2 (see the partition budget document). The clock
# comes from a leaf of the top's tree, so its entry stands ahead of the rest.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [0.15, 1.0]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.1, 3.0]

[[timing.port]]
name = "smp_data_i*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "smp_time_i*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "smp_strobe_i*"
input_ns = [0.1, 4.8]

[[timing.port]]
name = "smp_valid_i"
input_ns = [0.1, 4.15]

[[timing.port]]
name = "dsc_desc_i*"
input_ns = [0.1, 4.35]

[[timing.port]]
name = "dsc_time_i*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "dsc_blank_i"
input_ns = [0.1, 3.5]

[[timing.port]]
name = "cfg_address_i*"
input_ns = [0.1, 3.75]

[[timing.port]]
name = "cfg_data_i*"
input_ns = [0.1, 3.95]

[[timing.port]]
name = "cfg_write_i"
input_ns = [0.1, 3.75]

[[timing.port]]
name = "scan_in*"
input_ns = [0.15, 5.6]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.3]

[[timing.port]]
name = "vio_*"
output_ns = [-0.25, 3.5]

# Ports that the design leaves constant or unread
[[allow]]
what = "constant_output"
names = ["vio_offset_o[0]", "vio_offset_o[1]", "vio_offset_o[2]"]
reason = "a transition lies half a sample before a sample, at 16 * j - 8 fine units, so the three low offset bits are always zero; the top drops them"

[[allow]]
what = "unread_input"
names = ["cfg_data_i[16]", "cfg_data_i[17]", "cfg_data_i[18]", "cfg_data_i[19]", "cfg_data_i[20]", "cfg_data_i[21]", "cfg_data_i[22]", "cfg_data_i[23]"]
reason = "the register bus is 24 bits wide and no lane register is wider than 16"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no synchronizer or reset bypass, so scan needs only scan_en; the port keeps the lane's test interface the same as the top's"

[[allow]]
what = "unread_input"
names = ["dsc_desc_i[18]"]
reason = "the top sends no chip select to the lanes, since it does not change the windows; bit 2, the first descriptor's chip-select place, carries the mark of a new command alignment and bit 18 is always zero"

# The project's own floorplan and placement checks, each seen to fail on one
# planted fault
# check_floorplan_lane.tcl: a lane output one track below the north edge
[[fault]]
name = "lane_pin_off_edge"
needs = ["build/flow/trig_lane/results/ihp-sg13g2/trig_lane/base/3_place.odb"]
build = "FAULT_ODB=build/flow/trig_lane/results/ihp-sg13g2/trig_lane/base/3_place.odb FAULT_PIN=vio_record_o openroad -no_init -no_splash -exit -threads 1 tests/faults/pin_off_edge.tcl"
command = "make check-lane LANE_CORES=4 -o build/flow/trig_lane/stamps/base/place.done"
says = "FAIL: pin vio_record_o is not on the north edge"

# check_place.tcl: a data SRAM 1 nm off the 5 nm manufacturing grid
[[fault]]
name = "lane_macro_off_grid"
needs = ["build/flow/trig_lane/results/ihp-sg13g2/trig_lane/base/3_place.odb"]
build = "FAULT_ODB=build/flow/trig_lane/results/ihp-sg13g2/trig_lane/base/3_place.odb FAULT_INST=u_data_ram0/u_macro openroad -no_init -no_splash -exit -threads 1 tests/faults/macro_off_grid.tcl"
command = "make check-lane LANE_CORES=4 -o build/flow/trig_lane/stamps/base/place.done"
says = "FAIL: macro u_data_ram0/u_macro is off the manufacturing grid"

# The lane's own testbench, for the blanking rules of the lane timing contract.
# The coverage and mutant checks run it, the bench check does not.
[[extra_bench]]
top = "trig_lane_tb"
files = ["tb/trig_lane_tb.sv"]
plusargs = ["+scenario=stopped_clock,long_range"]

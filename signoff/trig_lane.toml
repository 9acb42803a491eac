# trig_lane sign-off configuration, following the implementation
include = "signoff/trig_lane.limits.toml"
design = "designs/trig_lane.json"
patience = 4

[files]
synth = "build/flow/trig_lane/results/ihp-sg13g2/trig_lane/base/1_2_yosys.v"
odb = "build/flow/trig_lane/results/ihp-sg13g2/trig_lane/base/6_final.odb"
gds = "build/flow/trig_lane/results/ihp-sg13g2/trig_lane/base/6_final.gds"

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

# Partition budget, version 1 (see the partition budget document). The clock
# comes from a leaf of the top's tree, so its entry stands ahead of the rest.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [0.1, 1.0]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.1, 3.0]

[[timing.port]]
name = "smp_*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "dsc_*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.1, 4.0]

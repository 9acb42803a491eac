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

# ephraim_trig sign-off configuration, following the implementation
include = "signoff/ephraim_trig.limits.toml"
design = "designs/ephraim_trig.json"
patience = 8

# The layout is the post-route ECO's (variant eco). The ECO reads the
# parasitics of a run with -D variant=base.
[vars]
variant = "eco"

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

# ephraim_trig: the top, with four trig_lane partitions

kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rec_*_o"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rec_*_i"
modes = ["func"]
input_ns = [0.0, 3.3]

[[goal]]
figure = "bench_records_per_clock"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

# Outline: four lanes in a row, channels of at most 30 um, twice as wide as tall (3640.32 x 1820.16 um)
[[goal]]
figure = "die_area_um2"
max = 6626000

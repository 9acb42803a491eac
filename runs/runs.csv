run,level,stage,setup_wns_ns,setup_tns_ns,hold_ns,overflow,drc,area_um2,inputs
lane_stub,trig_lane,detailed_place,0.970,0.000,-0.658,3700,n/a,374479,stand-in netlist not in the repository
lane_ram0_north,trig_lane,detailed_place,-0.921,-286.738,-0.434,8060,n/a,697313,lane RTL before ddef608 (working tree)
lane_strobe_north,trig_lane,detailed_place,-0.825,-2.787,-0.482,4127,n/a,687891,lane RTL between ddef608 and d0e6923 (working tree)
lane_band_return,trig_lane,detailed_place,-23.107,-6242.413,-0.504,297743,n/a,683936,lane RTL between ddef608 and d0e6923 (working tree)
lane_wide_channels,trig_lane,detailed_place,-0.671,-1.413,-0.486,3599,n/a,682665,lane RTL of a778e23
lane_setup_repair,trig_lane,global_place,-0.290,-1.000,n/a,n/a,n/a,n/a,lane RTL of a778e23
lane_setup_repair,trig_lane,detailed_place,0.015,0.000,-0.488,3556,n/a,682382,lane RTL of a778e23
top_sram_views,ephraim_trig,global_place,n/a,n/a,n/a,n/a,n/a,n/a,top RTL before ddef608 (working tree) and an early lane abstract
top_scan_enable,ephraim_trig,detailed_place,-1.631,-510.166,-0.612,90,n/a,n/a,top RTL before ddef608 (working tree) and an early lane abstract
top_sram_band,ephraim_trig,detailed_place,-0.244,-7.982,-0.640,482,n/a,n/a,top RTL between ddef608 and a778e23 (working tree) and an early lane abstract
top_supply_islands,ephraim_trig,detailed_place,-0.040,-0.314,-0.626,50,n/a,n/a,top RTL and lane abstract of a778e23
top_place,ephraim_trig,global_place,0.464,0.000,n/a,n/a,n/a,n/a,top RTL and lane abstract of 6dd3f7b
top_place,ephraim_trig,detailed_place,0.417,0.000,-0.631,141,n/a,553248,top RTL and lane abstract of 6dd3f7b
lane_upright_columns,trig_lane,detailed_place,-0.017,-0.038,-0.427,3580,n/a,n/a,lane RTL of a778e23
lane_upright_columns,trig_lane,detailed_place,0.015,0.000,-0.458,704,n/a,693064,lane RTL of a778e23 (stand-in pins)
lane_port_band,trig_lane,detailed_place,0.000,0.000,-0.455,150,n/a,685289,lane RTL of a778e23
lane_flat_data_ram0,trig_lane,detailed_place,0.025,0.000,-0.456,0,n/a,683313,lane RTL of a778e23
top_pin_registers,ephraim_trig,detailed_place,0.228,0.000,-0.619,304,n/a,556522,top RTL and lane abstract of 6dd3f7b with the pin registers fixed
top_place,ephraim_trig,global_place,0.304,0.000,n/a,n/a,n/a,n/a,top RTL and lane abstract of 6dd3f7b with the pin registers fixed and the SRAM over lanes 2 and 3
top_place,ephraim_trig,detailed_place,0.242,0.000,-0.629,26,n/a,557398,top RTL and lane abstract of 6dd3f7b with the pin registers fixed and the SRAM over lanes 2 and 3
top_place_columns,ephraim_trig,detailed_place,0.242,0.000,-0.629,26,n/a,506909,top RTL of fb958b7 and the lane abstract of 46f70fb
lane_cts_route,trig_lane,cts,-0.148,-0.148,0.099,n/a,n/a,733727,lane RTL of a778e23 and the placed lane of lane_flat_data_ram0
lane_cts_route,trig_lane,global_route,-0.119,-0.119,0.099,0,n/a,736891,lane RTL of a778e23 and the placed lane of lane_flat_data_ram0
lane_cts_route,trig_lane,final,0.054,0.000,-0.001,0,0,736984,lane RTL of a778e23 and the placed lane of lane_flat_data_ram0
lane_stitch_ties,trig_lane,detailed_place,0.025,0.000,-0.456,0,n/a,683313,lane RTL of a778e23 with the stitch step of ffffa4f
lane_signoff_first,trig_lane,signoff,-0.007,-0.007,-0.039,0,0,736984,routed lane of lane_cts_route (stitch before ffffa4f); equiv failed on the scan_out tie cells
lane_eco,trig_lane,cts,-0.140,-0.140,0.200,n/a,n/a,n/a,lane RTL of fb958b7 and the lane flow of 344e9ac
lane_eco,trig_lane,global_route,-0.110,-0.536,0.091,0,n/a,n/a,lane RTL of fb958b7 and the lane flow of 344e9ac
lane_eco,trig_lane,final,0.070,0.000,0.091,0,0,739843,lane RTL of fb958b7 and the lane flow of 344e9ac; own clock script on extracted wires
lane_eco,trig_lane,signoff,0.007,0.000,0.042,0,0,741681,post-route ECO of the routed lane above; SIGNOFF PASS
top_clock_gates,ephraim_trig,cts,0.040,-3.260,0.190,n/a,n/a,n/a,top RTL of fb958b7 and the lane views of lane_eco; tree stage after the clock gates moved
top_clock_gates,ephraim_trig,global_route,0.059,0.000,0.007,0,n/a,5768092,top RTL of fb958b7 and the lane views of lane_eco; ORFS metrics
top_signoff_first,ephraim_trig,signoff,-0.061,-0.061,-0.021,0,0,610464,routed top after the post-route ECO; cell area without the lanes and SRAM
flat_timing_first,ephraim_trig,flat,-0.061,-0.100,-0.038,n/a,n/a,n/a,lane of lane_eco and top of top_signoff_first in sta
lane_eco_hold_margin,trig_lane,global_route,n/a,n/a,n/a,8,n/a,n/a,lane flow of 344e9ac with a hold margin of 0.20 ns at the tree stage (1723 hold buffers); stopped at GRT-0116
lane_eco_first,trig_lane,signoff,n/a,n/a,n/a,0,0,n/a,first post-route ECO without the SRAM pin buffers; electrical failed (u_strobe_ram A_DOUT[1] 78.0 fF of 64)
top_cts_first,ephraim_trig,cts,0.040,-9.270,0.190,n/a,n/a,n/a,top RTL of fb958b7 and the lane views of lane_eco; clock gates on the macro tree
top_cts_first,ephraim_trig,global_route,n/a,n/a,n/a,1150,n/a,n/a,top RTL of fb958b7; stopped at GRT-0116 under the analog pin registers
top_pins_144,ephraim_trig,detailed_place,n/a,n/a,n/a,n/a,n/a,n/a,analog pins at 1.44 um; check-top failed (fe_dig_i[70] of lane 0 not over u_lane0); reverted
top_cts_second,ephraim_trig,detailed_place,0.138,0.000,-0.711,24,n/a,504886,lower global-route reserves (0.50 0.40 0.10)
top_cts_second,ephraim_trig,global_route,-0.938,-0.974,0.132,0,n/a,5768092,overflow 17 before the global-route stage's extra capacity; 7301 hold buffers
top_eco_wires,ephraim_trig,eco,n/a,n/a,n/a,n/a,n/a,n/a,"ECO splitting wires over 500 um and clock nets over fanout 8 (2304 buffers, 7931 nets); stopped unfinished, not committed"
flat_timing_reference,ephraim_trig,flat,-0.061,-0.061,-0.038,n/a,n/a,n/a,lane of lane_eco and top of top_signoff_first in sta; the top's port delays from the top's own registers
lane_report_gap,trig_lane,final,-0.155,-0.664,-0.008,n/a,n/a,n/a,ORFS final report of the base variant of lane_eco repeated in openroad (written SDC; one SPEF for both corners)
lane_report_gap,trig_lane,eco,-0.188,-0.514,-0.012,n/a,n/a,n/a,ORFS final report of the eco variant of lane_eco repeated in openroad; worst path scan_en to the lane clock gate
lane_report_gap,trig_lane,eco,0.007,0.000,0.042,n/a,n/a,n/a,eco variant of lane_eco timed in openroad as sign-off times it (SDC sourced on sign-off's SPEF; one corner a session); equals sign-off
top_antenna_strict,ephraim_trig,antenna,n/a,n/a,n/a,n/a,n/a,n/a,GDS of top_signoff_first (eco variant); strict antenna deck 14 nets at 200 or more and worst 255.2 on the lane net to u_strobe_ram A_ADDR[4]; 1 over 220; kit deck 9 nets and worst 204.5
lane_budget_v2,trig_lane,global_route,0.078,n/a,0.134,0,n/a,n/a,lane RTL of fb958b7 and the lane flow of 344e9ac with budget version 2 (d3d61ac and a3bec5d); ORFS figures after repair
lane_budget_v2,trig_lane,signoff,0.037,0.000,0.047,0,0,542794,post-route ECO of the lane above; SIGNOFF PASS with 30 checks
top_closure,ephraim_trig,detailed_place,-0.343,-9.144,-0.682,0,n/a,550950,top RTL of a67f378 and the top flow of 63da67f on the lane of lane_budget_v2; ideal clocks and the written reference
top_closure,ephraim_trig,cts,0.010,n/a,0.050,n/a,n/a,608408,tree stage after the hook's repair (clk group at slow; 2223 hold buffers; 33 clock buffers from the split)
top_closure,ephraim_trig,global_route,0.004,0.000,0.080,0,n/a,666484,ORFS metrics after repair; 1584 lane diodes
top_closure,ephraim_trig,eco,-0.068,-0.362,-0.002,n/a,n/a,n/a,first ECO round's layout on sign-off's wires (signoff --only parasitics slack electrical clocks); electrical passes
flat_timing_second,ephraim_trig,flat,0.037,0.000,0.002,n/a,n/a,n/a,lane of lane_budget_v2 and top of top_closure (variant eco2) in sta; 3 scan_out bits over budget version 2
top_clock_split_try,ephraim_trig,global_route,0.044,n/a,0.081,0,n/a,n/a,"clock hook splitting before the gates move, with a reach of 600 um and dummy loads ignored, from the tree stage of top_closure; data gate still 0.63 ns late; stopped in detailed route; not committed"
top_antenna_strict,ephraim_trig,antenna,n/a,n/a,n/a,n/a,n/a,n/a,GDS of top_closure (variant eco2); strict deck 9 nets at 200 or more and worst 205.0 on top input ports; none over 220; PASS
top_closure,ephraim_trig,signoff,0.198,0.000,0.002,0,0,668585,"second ECO round (eco2); whole run 28 passed, clocks open, slack failed only on a stale pending row and passes alone"
lane_budget_v2_first,trig_lane,eco,n/a,n/a,n/a,n/a,n/a,n/a,"lane on the first draft of budget version 2 (scan_in 5.10 / 0.05 ns); global route -0.204 ns; stopped in its ECO when flat_timing_reference showed the scan_in budget could not work"
top_closure_place_firm,ephraim_trig,detailed_place,n/a,n/a,n/a,n/a,n/a,n/a,"fixed pin and lane registers sized up in place by timing-driven placement; 122 overlaps, DPL-0033; stopped"
top_closure_place_dont_touch,ephraim_trig,global_place,n/a,n/a,n/a,n/a,n/a,n/a,"fixed registers marked dont_touch; RSZ-3006, no buffer before a dont_touch load; stopped"
top_closure_place_keep,ephraim_trig,detailed_place,n/a,n/a,n/a,n/a,n/a,n/a,"timing-driven resizes kept virtual; the resize step still sized fixed registers up; 167 overlaps, DPL-0033; replaced by reserving the widest cell of each family"
top_closure_split_all,ephraim_trig,cts,n/a,n/a,n/a,n/a,n/a,n/a,"clock split of every clock net with two or more loads, from a missing check (1305 buffers); rerun"
top_closure_split_250,ephraim_trig,cts,n/a,n/a,n/a,n/a,n/a,n/a,"clock split with a leaf spread of 250 um (99 buffers); rerun at 400 um (33 buffers)"
top_clocks,ephraim_trig,cts,n/a,n/a,n/a,n/a,n/a,n/a,"probe of the tree stage before the clock hook (CTS_SNAPSHOTS): every gated branch within 0.18 ns of the mean of 6,095 clock pins; the hook now moves a gate only beyond 0.20 ns (1 of 27 moved)"
top_clocks,ephraim_trig,global_route,-0.023,n/a,n/a,0,n/a,n/a,"top RTL of a67f378 on the lane of lane_budget_v2; clock hook of this run and a flow-only minimum output delay of -0.45 ns at scan_out; ORFS metrics after repair"
top_clocks,ephraim_trig,eco,-0.440,n/a,n/a,n/a,n/a,n/a,"first ECO round on sign-off's wires, before repair (98 endpoints); second round before repair -0.130 ns"
top_clocks,ephraim_trig,signoff,0.110,0.000,0.001,0,0,673843,"second ECO round (eco2); SIGNOFF PASS with 31 checks; clock slew 87.60 ps, port skew 0.200 ns"
top_clocks,ephraim_trig,flat,0.037,0.000,0.001,n/a,n/a,n/a,"lane of lane_budget_v2 and top of top_clocks in sta; 13 scan_out bits over budget version 2 on the top's setup side (-0.888 ns)"
top_scan_out,ephraim_trig,global_route,-0.008,n/a,n/a,0,n/a,n/a,"as top_clocks with a flow-only set_min_delay 0.25 ns from the lanes' scan_out pins instead of -0.45 ns; copy of the checkout with its own build folder; not landed"
top_scan_out,ephraim_trig,signoff,0.084,0.000,-0.001,0,0,677200,"SIGNOFF FAIL, 29 passed: slack fails on one hold endpoint by 0.6 ps (a scan input of the link), faults fail since check-top finds the scan_out ports unconstrained in the flow; not landed"
top_scan_out,ephraim_trig,flat,0.037,0.000,-0.001,n/a,n/a,n/a,"7 scan_out bits over budget version 2 on the top's setup side (-0.428 ns); hold side met on every bit; not landed"
lane_enable_preview,trig_lane,global_route,-0.050,n/a,n/a,0,n/a,n/a,"candidate fix of the disabled-lane miss (descriptor intake on the free-running clock), four threads, copy of the checkout; worst path cfg_data_i to strobe_deskew; not committed"
top_antenna_strict,ephraim_trig,antenna,n/a,n/a,n/a,n/a,n/a,n/a,GDS of top_clocks (variant eco2); strict deck 7 nets at 200 or more and worst 205.0 on top input ports; none over 220; PASS
top_scan_out_max,ephraim_trig,global_route,0.013,n/a,n/a,0,n/a,n/a,"as top_scan_out with a flow-only set_max_delay 4.9 ns beside the minimum; every scan_out wire within the maximum but 0.02 to 0.15 ns short of the minimum; stopped at global route; not landed"
top_scan_out_pad,ephraim_trig,global_route,0.03,0.000,n/a,0,n/a,n/a,"placed top of top_clocks; no flow-only hold at scan_out, the clock tree hook pads the 16 lane scan_out wires to 0.20 ns at fast with dlygate4sd1_1 (8 cells); 6 threads; copy of the checkout; not landed"
top_scan_out_pad,ephraim_trig,signoff,0.033,n/a,0.001,n/a,n/a,n/a,"--only slack on the second ECO round's layout (route and ECO on 4 threads); the other checks not run; not landed"
top_scan_out_pad,ephraim_trig,flat,0.033,0.000,0.001,n/a,n/a,n/a,"make flat-timing PASS: 0 of 1,528 lane bits over budget version 2, scan_out top setup +0.348 ns and top hold +0.100 ns at worst; lane of lane_budget_v2; not landed"
release_1_0,trig_lane,signoff,0.037,0.000,0.047,0,0,542794,"make signoff on a clean clone of 45549b8 with an empty build folder; SIGNOFF PASS with 31 checks, --release PASS; final database bit for bit that of lane_budget_v2"
release_1_0,ephraim_trig,signoff,0.110,0.000,0.001,0,0,673843,"same run; SIGNOFF PASS with 32 checks, --release PASS; clock slew 87.60 ps, port skew 0.200 ns; final database bit for bit that of top_clocks"
release_1_0,ephraim_trig,flat,0.037,0.000,0.001,n/a,n/a,n/a,"same run; make flat-timing FAIL on 13 scan_out bits over budget version 2 (-0.888 ns), report equal to top_clocks"
release_1_0,ephraim_trig,antenna,n/a,n/a,n/a,n/a,n/a,n/a,"strict deck on the run's GDS; 7 nets at 200 or more, worst 205.0, none over 220; PASS"
lane_enable_rebuild,trig_lane,global_route,-0.05,-0.13,n/a,0,n/a,n/a,"b8aab4b with the disabled-lane fix and the scan_out padding, neither landed; make signoff in a copy of the checkout at the Makefile's threads"
lane_enable_rebuild,trig_lane,signoff,-0.094,-0.144,0.050,n/a,n/a,n/a,"--only slack on the lane's ECO layout; FAIL on 4 endpoints, present_even to u_matcher/record_violating[120]; ECO rebuffering failed (RSZ-0075); not landed"
lane_enable_rebuild,ephraim_trig,global_route,0.03,0.000,n/a,0,n/a,n/a,"same run on the new lane's views; scan_out hook 7 delay cells, one wire 1.040 ns at slow; not landed"
lane_enable_rebuild,ephraim_trig,eco,-0.995,n/a,n/a,n/a,n/a,n/a,"first ECO round before repair (173 endpoints), -0.090 ns after; second round crashed in repair_timing with RSZ-0074; run stopped; not landed"
lane_eco_weak_drivers,trig_lane,signoff,-0.427,n/a,n/a,n/a,n/a,n/a,"try 1, parasitics from placement for touched nets: ECO's own figure after repair, stopped before sign-off; lane of lane_enable_rebuild"
lane_eco_weak_drivers,trig_lane,signoff,-0.030,n/a,0.050,n/a,n/a,n/a,"try 2, buf_8 beside 4 weak drivers, no buffer move: --only slack"
lane_eco_weak_drivers,trig_lane,signoff,-1.438,n/a,0.052,n/a,n/a,n/a,"try 3, try 2 with repair_design -max_wire_length 800 (buf_1 repeaters): --only slack"
lane_eco_weak_drivers,trig_lane,signoff,0.022,n/a,0.050,n/a,0,n/a,"try 4, weak drivers and input ports buffered, halves estimated afresh (flow/eco.tcl of 9515c01): --only slack,electrical,routing,antenna pass"
closure_clean,trig_lane,signoff,0.022,0.000,0.050,n/a,0,1258101,"make signoff in a clean clone of 9515c01; SIGNOFF FAIL, 30 passed, goals: die_area_um2 1.2581e+06 over 1.2548e+06 (outline one row taller)"
closure_clean,ephraim_trig,signoff,0.194,0.000,0.007,n/a,0,6625965,"same run; SIGNOFF FAIL, 31 passed, levels on the lane's verdict; make flat-timing PASS (0 of 1,528 bits over budget v2)"
closure_outline,trig_lane,signoff,0.047,0.000,0.043,n/a,n/a,1254734,"make signoff in a clean clone of a470da2, lane run ahead into trig_lane.ahead; SIGNOFF FAIL, 30 passed, clocks: one pin's slew 276.63 ps at typical; make signoff stopped in the top's second ECO round (ODB-0440, weak-driver names reused; fixed in a829bb9)"
closure_preview,ephraim_trig,signoff,0.194,0.000,0.007,n/a,n/a,n/a,"9515c01 in a copy of the checkout from the lane's views on, top at 6 threads; final databases bit for bit closure_clean's; --only slack,electrical,clocks PASS, make flat-timing PASS, make antenna-strict PASS (203.4); record in runs/closure_clean.rst"
closure_sinks,trig_lane,signoff,0.072,0.000,0.049,n/a,0,1254734,"make signoff in a clean clone of e987542, stopped in the lane's ECO (signal 11 in the unbuffer move), resumed in the same clone on 1036fd7 and ec5ebd6; SIGNOFF PASS, 31 passed; --release PASS; worst clock-pin slew 34.42 ps"
closure_sinks,ephraim_trig,signoff,0.085,0.000,0.006,n/a,0,6625965,"same run; SIGNOFF PASS, 32 passed; --release PASS; make flat-timing PASS (1,528 of 1,528 bits within budget v2); make antenna-strict PASS (204.5)"
closure_sinks_lane,trig_lane,eco,0.077,0.000,0.051,n/a,n/a,1254734,"make lane-place check-lane lane-final in a clean clone of 996a813; 4_cts.odb, 6_final.odb, the ECO's 6_final.odb and 6_final.v bit for bit closure_sinks'; SPEF differs only in *DATE; slacks are the ECO's own repair figures"
closure_outline_eco2,ephraim_trig,eco,n/a,n/a,0.050,n/a,n/a,n/a,"rerun of only the top's second ECO round on closure_outline's databases with a829bb9's eco.tcl; ended normally, 1 weak driver buffered as weak_driver_buffer_57, 1 hold buffer; record in runs/closure_sinks.rst"
closure_sinks_eco_variants,trig_lane,eco,0.077,n/a,0.051,n/a,n/a,n/a,"two copies of eco.tcl on closure_sinks' routed lane, stopped after timing repair: dont_touch on the weak-driver buffers crashed again (signal 11, UnbufferMove); without the unbuffer move WNS -0.102 to +0.077 ns by 3 resizes, 16 hold buffers; this became 1036fd7"
lane_views_per_corner,trig_lane,views,n/a,n/a,n/a,n/a,n/a,n/a,"make lane-abstract of 22056df in a trial folder on closure_sinks' ECO database: typical view byte for byte as before, 1,901 and 1,899 of 1,939 values changed at slow and fast; closure_sinks' top timed with the new views by signoff --only parasitics,slack kept setup +0.08519 and hold +0.005667 ns; record in runs/release_1_1_first.rst"
lane_mutants_sram_check,trig_lane,mutants,n/a,n/a,n/a,n/a,n/a,n/a,"3df6813 with an SVA checker bound to the SRAM macro type (no SRAM write in reset): lane 30 of 30 / 18 of 20, mutant 7 caught, 108 and 109 survive; top 30 of 30 / 20 of 20; gatesim 24 of 24 at both levels; signoff's design check fails on bench/inside, so the checker is not in the testbench; test plan's mutants section"
release_1_1_first,trig_lane,signoff,0.072,0.000,0.049,n/a,0,1254734,"make signoff in a clean clone of 5751a8d, run once to the end in 193 min; SIGNOFF PASS, 31 passed; --release PASS; lane databases bit for bit closure_sinks'"
release_1_1_first,ephraim_trig,signoff,0.082,0.000,0.040,n/a,0,6625965,"same run; SIGNOFF PASS, 32 passed; --release PASS; make flat-timing FAIL on u_lane2/scan_in[0], 0.069 ns over budget v2 on the top's side, every flat path meets (+0.082 / +0.017 ns); make antenna-strict PASS (203.8); make handoff 27 files; not a release"
top_scan_in_drivers,ephraim_trig,eco,0.037,0.000,0.008,n/a,n/a,6625965,"copy of release_1_1_first's build, top rerun from its clock tree with every buffer on the 16 lane scan_in wires made sg13g2_buf_8 (not committed); signoff --only parasitics,slack,clocks,electrical FAIL on clock slew 152.31 ps at u_cfg_parser.read_delay[3]; make flat-timing FAIL, scan_in +0.973 ns but u_lane3/dsc_blank_i 0.016 ns over budget v2"
make_n_signoff,both,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"make -n signoff in the main checkout's older build folder ran the recipe's lines that call make and so started the lane and top sign-off runs there; stopped in the top's DRC, no figure used"
top_lane_budget,ephraim_trig,eco,-0.411,-3.886,0.003,n/a,n/a,6625965,"copy of release_1_1_first's build, top rerun from its clock tree on 3662d31 (lane inputs bounded to budget v2 in the flow, registers on clock branch nets buffered); signoff --only parasitics,slack,clocks,electrical FAIL on setup at u_desc_queue.lane_desc[1] behind two ECO fanout buffers; clock slew 52.52 ps; make flat-timing FAIL, every lane input met, u_lane2/vio_edges_o[1] 0.004 ns over on the top's hold side"
release_1_1_second,both,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"make signoff in a clean clone of 3662d31, stopped in the top's detailed route once top_lane_budget had failed on the same commit; lane views bit for bit release_1_1_first's, top clock tree database bit for bit the trial's, global route database not; no figure used"
top_lane_budget_second,ephraim_trig,eco,0.133,0.000,0.009,n/a,n/a,6625965,"same copy, top rerun from its clock tree on dcbef00 (lane outputs also bounded, antenna diodes out of the ECO's fanout count); signoff --only parasitics,slack,clocks,electrical PASS, clock slew 52.09 ps, port skew 0.237 ns; make flat-timing PASS, 1,528 of 1,528 lane bits within budget v2, flat +0.089 / +0.009 ns"
release_1_1,trig_lane,signoff,0.072,0.000,0.049,n/a,0,1254734,"release 1.1: make signoff in a clean clone of dcbef00, run once to the end in 197 min; SIGNOFF PASS, 31 passed; --release PASS; lane databases and views bit for bit release_1_1_first's"
release_1_1,ephraim_trig,signoff,0.133,0.000,0.009,n/a,0,6625965,"same run; SIGNOFF PASS, 32 passed; --release PASS; make flat-timing PASS, 1,528 of 1,528 lane bits within budget v2, flat +0.089 / +0.009 ns; scan shift, reset check, floorplan checks, die outline pass; make antenna-strict PASS (202.3); make handoff 27 files; final database bit for bit top_lane_budget_second's"
lane_budget_probe,ephraim_trig,eco,n/a,n/a,n/a,n/a,n/a,n/a,"openroad sessions on the final top databases of release_1_1_first and top_lane_budget with sign-off's SPEF, no layout change: set_max_delay to a lane input keeps the capture clock, uncertainty and the view's setup time (so bounds are taken from the check's required time), set_min_delay through a lane output adds its value to the hold requirement, and the output bound must count from mean + hold uncertainty - budget minimum as flat timing does; decided lane_budget.tcl, recorded in the budget document's section on the top's flow"
register_writes_lane_grt,trig_lane,global_route,n/a,n/a,n/a,10,n/a,n/a,"clean clone of 73d795d (lane RTL of b87af8d and 73d795d); GRT-0116, overflow 10 on Metal5 in the via column x 158.4-165.6 um over u_strobe_ram; fixed by c3ca687"
register_writes_lane_range,trig_lane,global_route,-0.220,n/a,n/a,0,n/a,n/a,"same clone on c3ca687: no overflow; -0.22 ns on u_matcher/range_last from smp_time_i (propagated clocks, slow, own sta session on 5_1_grt.odb); stopped in detailed route; fixed by 33230c3"
register_writes_lane_area,trig_lane,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,"same clone on 33230c3: check_floorplan_lane FAIL, starting utilization 53.05% (459,446 um2 of cells) against 52% +/- 1; fixed by c960bcc (457,428 um2, 52.9%)"
register_writes_lane_eco,trig_lane,signoff,-0.296,n/a,0.055,0,n/a,1254734,"same clone on d047a0f and c960bcc: --record run of the ECO layout failed slack, cfg_data_i[7] to read_window[7] through a sg13g2_buf_1 of the ECO's fanout repair (189 fF); whole run also failed structure (two stale allowances); fixed by f097eb6, e842495, 6315a7d"
register_writes,trig_lane,signoff,0.054,0.000,0.055,0,0,1254734,"clean clone, lane from synthesis on 6315a7d's inputs (RTL of c960bcc, flow fixes c3ca687, f097eb6, e842495); SIGNOFF PASS, 31 passed; --record wrote the lane's rows of signoff.csv; clock slew 33.98 ps, port skew 0.207 ns, IR 0.098%, DRC 943 s; make antenna-strict FAIL, one net of 233.9 by u_data_ram0's pins"
register_writes,ephraim_trig,signoff,0.068,0.000,0.003,0,0,6625965,"same clone on 6315a7d, top from synthesis on the lane's new views; SIGNOFF PASS, 32 checks; --record wrote the top's rows of signoff.csv; make flat-timing FAIL on the --record run's netlist and SPEF: hold -0.010 ns on 8 top scan-data endpoints at fast, 11 lane pin bits over budget v2 in func (lane side of cfg_data_i, cfg_write_i, scan_in), setup +0.054 ns, insertion 4.429 ns, lane skew 0.269 ns, output clear +3.684 / +0.569 ns; scan shift, reset check, floorplan checks and die outline pass"
ci_a663d0c,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of a663d0c with an empty HOME: rc=0 in 14 min (also 535800c in 13 min and 762c84d in 12 min)"
ci_173f58b,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of 173f58b with an empty HOME: rc=0 in 13 min; on 2aa3a43 it failed sign-off's sdc check in the early lane run (344 inputs without a max-edge driving cell), mended by 173f58b"
slew_contract,trig_lane,signoff,0.065,0.000,0.052,0,0,1254734,"clean clone of 173f58b, lane from synthesis (input transition limit 0.30 ns, SRAM diodes, ECO placement); global route +0.003 ns, 105 SRAM diodes; ECO from -0.128 ns; SIGNOFF PASS, 31 passed; clock slew 37.14 ps, port skew 0.213 ns, IR 0.0965%, DRC 1188 s"
slew_contract,ephraim_trig,eco,0.103,n/a,0.021,0,n/a,6625965,"same clone, top from synthesis on the new views; global route -0.29 ns on flow-only rst_n paths, -0.18 ns real; second ECO round stopped with RSZ-0090 at the lanes' scan_in pins (0.344 pF, best 0.554 ns against 0.30 ns); figures are sign-off's slack checks on the first round's layout, electrical FAIL (u_lane2/scan_in[0] 0.3001 ns); flat timing on it FAIL: setup +0.073, hold +0.024 ns, 2 lane scan_out bits over budget v2 on the top's side"
scan_port_lane_grt,trig_lane,grt,0.041,n/a,n/a,0,n/a,n/a,"clone of e5552e5, lane from placement on slew_contract's synthesis and floorplan: scan_in buffers at the ports; global route slack +0.041 ns with the flow's margin"
ci_274f29c,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of 274f29c with an empty HOME: rc=0 in 13 min, the lane placed with e5552e5's scan port buffers and check_floorplan_lane PASS"
ci_c2417fd,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of c2417fd with an empty HOME: rc=0 in 14 min, the lane placed with the sg13g2_buf_8 scan_out port buffers"
scan_ports,trig_lane,signoff,0.021,0.000,0.050,0,0,1254734,"fresh checkout of c2417fd with an empty build folder, lane from synthesis (scan port buffers at the ports); global route +0.009 ns; ECO from -0.26 ns at data_deskew[0], 12 weak drivers, 6 sized, 18 hold buffers; SIGNOFF PASS, 31 passed; clock slew 35.84 ps, port skew 0.215 ns, IR 0.096%, DRC 1499 s"
scan_ports,ephraim_trig,signoff,0.056,0.000,0.020,0,0,6625965,"same checkout, top from synthesis on the new views; global route -0.18 ns at u_link_tx.credits[6]; first ECO round from -0.62 ns, 96 weak drivers, 16 sized, 30 hold buffers; second round 3 weak drivers, 3 hold buffers; SIGNOFF PASS, 32 passed; lane scan_in slew 0.27 ns; DRC 7283 s"
scan_ports,both,flat,0.056,0.000,0.009,n/a,n/a,n/a,"make flat-timing on both whole sign-off runs: PASS, 1536 of 1536 lane bits within budget v2 in func and shift, insertion 4.238 ns, lane skew 0.304 ns, output clear +3.388/+0.611 ns; antenna-strict PASS 205.0; check-scan and check-reset PASS on the final netlists"
ci_9973d38,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of 9973d38 with an empty HOME: rc=0 in 14 min, with signoff/pending empty and runs/signoff.csv from run scan_ports"
scan_ports_flat_early,both,flat,0.056,0.000,0.009,n/a,n/a,n/a,"make flat-timing on the lane's whole run and the top's --record run (--only bench,size,layout,timing) before the top's DRC ended: PASS, figures equal to the scan_ports flat row but for run times"
scan_ports_release,trig_lane,signoff,0.021,0.000,0.050,0,0,1254734,"signoff run --release on the lane of scan_ports: SIGNOFF PASS, 31 passed; its DRC left out the kit's extra rules for a release of over 10,000 cells; the top's --release run did not run"
scan_ports_handoff,both,handoff,n/a,n/a,n/a,n/a,n/a,n/a,"make handoff once in the run's checkout after both whole runs and flat timing: check_gds pass, link_netlist pass, 27 files in the manifest; make chip-picture drew runs/ephraim_trig/chip_scan_ports.png; no clean-clone comparison"
ci_dad98dc,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of dad98dc with an empty HOME: rc=0 in 15 min"
deskew_traffic_lane_ring,trig_lane,detailed_place,-0.090,-0.117,-0.447,n/a,n/a,1254734,"lane RTL with a 16-record descriptor ring in each lane (working tree before eacd7ad): check_floorplan_lane FAIL, starting utilization 57.8% against 52% +/- 1; design dropped"
deskew_traffic_lane_port,trig_lane,floorplan,n/a,n/a,n/a,n/a,n/a,1254734,"lane RTL with a second 32-bit descriptor record port and its clock (working tree before eacd7ad): floorplan stopped with FLW-0912, pins need 892.8 um of the lane's 851.52 um; starting utilization 53.0%; design dropped"
deskew_traffic,trig_lane,signoff,0.039,0.000,0.052,0,0,1254734,"lane RTL of eacd7ad (unchanged through 6cf1e2b) from synthesis; starting utilization 52.5%; global route -0.057 ns with the flow's margin; ECO from -0.128 ns at u_strobe_queue/read_word[33], 3 weak drivers, 3 sized, 16 hold buffers; SIGNOFF PASS, 31 passed; clock slew 37.36 ps, port skew 0.262 ns, IR 0.088%, 85.8 mW"
deskew_traffic_top_place_1,ephraim_trig,detailed_place,-10.131,-375.298,-0.690,1,n/a,n/a,"top RTL of eacd7ad on the lane of deskew_traffic: range_last to sent_record through a 17-adder chain in the descriptor queue's skip count; flow stopped at the tree stage"
deskew_traffic_top_place_2,ephraim_trig,detailed_place,-5.457,-216.273,-0.690,n/a,n/a,n/a,"top RTL of 764b571: pin_time to next_clock through the descriptor time, the count and the advance, and a 4 ns buffer tree on the ring's select bits"
deskew_traffic_top_place_3,ephraim_trig,detailed_place,-1.742,-219.932,-0.690,n/a,n/a,n/a,"top RTL of 5e822d7: 340 endpoints of u_link_tx entry records on spread wires; descriptor queue worst -1.156 ns at the relabelled start"
deskew_traffic_top_place_4,ephraim_trig,detailed_place,-1.266,-315.305,-0.690,n/a,n/a,n/a,"top RTL of 6cf1e2b: 557 endpoints, 463 of them u_link_tx entry records at up to -1.27 ns, the descriptor queue's skip counts at -1.21 ns and its sent starts at -0.98 ns"
deskew_traffic_top_grt,ephraim_trig,global_route,-1.077,-590.700,n/a,0,n/a,n/a,"top RTL of 6cf1e2b with b40eff8: tree stage repair from -4.42 ns (TNS -10642.9 ns) to -1.45 ns in clk and -1.00 ns in the lane budget's path delays; global route repair stopped at -0.969 ns, TNS -590.7 ns, 2331 endpoints, most u_link_tx entry records; stopped before detailed routing"
ci_6892fba,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of 6892fba with an empty HOME and SIGNOFF_CORES=4, beside the top's flow: rc=0 in 20 min"
ci_eacd7ad,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of eacd7ad with an empty HOME and SIGNOFF_CORES=4, beside the lane's flow: rc=0 in 21 min"
deskew_traffic_top_place_old,ephraim_trig,detailed_place,0.012,0.000,-0.690,n/a,n/a,n/a,"top RTL of c2417fd with the lane views of deskew_traffic and the flow of b40eff8, in a scratch build folder: 23122 cells, 562555 um2, 43.9% of the rows, against 30351 cells and 655552 um2 for 6cf1e2b"
deskew_traffic_lane_sdc,trig_lane,synthesis,n/a,n/a,n/a,n/a,n/a,n/a,"lane flow on a working tree whose constraints named a removed port dsc_lateness_i: synth_odb stopped with 'Error: 1_2_yosys.sdc, 40 stoi'; constraints put back before the next run"
deskew_traffic_top_cts_stop,ephraim_trig,cts,n/a,n/a,n/a,n/a,n/a,n/a,"top RTL of 6cf1e2b: the tree stage stopped in the lane budget hook with STA-0363 'pin u_lane0_149/clk not found' and 'Error: cts.tcl, 90 Empty command name', since the tie cells of each lane's dsc_desc_i[18] are named after the lane; mended in b40eff8"
deskew_traffic_function,both,function,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only design,bench,coverage,mutants on 6cf1e2b: top 15 of 15 bench items, lines 99.73%, branches 98.76%, mutants 29 of 30 and 19 of 20 (survivors 8, 91); lane 15 of 15, lines 99.76%, branches 99.14%, mutants 29 of 30 and 18 of 20 (survivors 7, 110, 111); make lane-bench PASS"
deskew_traffic_function_first,both,function,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only design,bench,coverage,mutants on the RTL of eacd7ad before the stress cases: top mutants pass (survivors 8, 91), lane 28 of 30 and 17 of 20 with survivor 29, which ahead_descriptors (85ff877) then caught"
ci_aa68361,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of aa68361 with an empty HOME: rc=0 in 16 min"
queue_timing_top_place_1,ephraim_trig,detailed_place,-2.295,-166.752,-0.687,n/a,n/a,661273,"top RTL of a working tree before 26bc4f2, one count tree with the range decoded from range_last - next_clock: 30851 cells; plenty_held -2.30 ns through the decode and a 16-way pick per slot, next_clock to next_slot -2.25 ns; the link's entry records -0.65 ns on 176 endpoints"
queue_timing_top_place_2,ephraim_trig,detailed_place,-1.321,-27.066,-0.690,n/a,n/a,662964,"top RTL of a working tree before 26bc4f2, per-slot compare with range_last and registered seen_room and due_room: 30782 cells; plenty_held -1.32 ns from descriptor_time[0] through the arrival's half select; the link's entry records -0.59 ns on 135 endpoints"
queue_timing_top_place_3,ephraim_trig,detailed_place,-1.665,-58.099,-0.690,n/a,n/a,658894,"top RTL of 26bc4f2: 30578 cells; plenty_held -1.66 ns, due_room -1.34 ns, seen_room -1.11 ns, next_clock -0.98 ns; the link's entry records -0.26 ns on 40 endpoints"
queue_timing_top_grt_stop,ephraim_trig,global_route,n/a,n/a,n/a,n/a,n/a,n/a,"top RTL of 26bc4f2: tree stage repair ended at -1.013 ns; stopped in the global route repair at -1.051 ns on u_desc_queue.plenty_held, to start again on 17aa02b"
queue_timing_top_place_4,ephraim_trig,detailed_place,-0.244,-1.733,-0.690,n/a,n/a,657608,"top RTL of 17aa02b, eight threads, and the same figures in a scratch build folder with four: 30317 cells, 657608 um2, 51.3% of the rows; all short endpoints are the link's entry records"
queue_timing_function,ephraim_trig,function,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only design,bench,coverage,mutants on 17aa02b: 15 of 15 bench items, lines 99.73%, branches 98.77%, mutants 29 of 30 and 19 of 20 (survivors 8, 91); make queue-lockstep: 12 of 12 entries with 0 differing cycles, and 1 differing cycle with the skip held off in record clock 5"
queue_timing_lane_signoff,trig_lane,signoff,0.039,n/a,0.052,n/a,0,n/a,"signoff run signoff/trig_lane.toml on the lane layout of deskew_traffic with the top RTL of 17aa02b in its bench: SIGNOFF PASS, 31 checks; lines 99.76%, branches 99.14%, mutants 29 of 30 and 18 of 20 (survivors 7, 110, 111)"
ci_c546ada,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of c546ada with an empty HOME and SIGNOFF_CORES=4, beside the top's flow: rc=0 in 15 min"
queue_timing_top_grt_1,ephraim_trig,global_route,-0.450,-66.030,n/a,0,n/a,n/a,"top RTL of 17aa02b: tree stage repair ended at -0.529 ns; global route repair at -0.378 ns, then the flow's report -0.45 ns on u_desc_queue.plenty_held, TNS -66.0 ns, overflow 0"
queue_timing_top_route_1,ephraim_trig,detailed_route,-1.040,-136.820,n/a,n/a,n/a,n/a,"top RTL of 17aa02b: ORFS finish report -1.04 ns at u_lane2/cfg_data_i[5] through sg13g2_buf_1 drivers of 0.20 pF; sign-off's extraction before the ECO -1.42 ns on the same pin, 3,452 endpoints short"
queue_timing_top_eco_1,ephraim_trig,eco,n/a,n/a,n/a,n/a,n/a,n/a,"top RTL of 17aa02b: the ECO buffered 213 weak drivers on 1,297 paths and sized 599 cells, changing 1,595 nets; its incremental global route stopped with GRT-0116 (congestion)"
queue_timing_top_eco_try,ephraim_trig,eco,n/a,n/a,n/a,1,n/a,n/a,"trial of the same ECO with global_route -end_incremental -allow_congestion, not committed: overflow 1 on Metal2, setup repair ended at -0.486 ns with 1,821 endpoints short, detailed route 0 violations, then 20 antenna nets and the second detailed route stopped with DRT-0352 (congested guides)"
queue_timing_rc_fit,ephraim_trig,analysis,n/a,n/a,n/a,n/a,n/a,n/a,"wire capacitance of the 3,463 routed nets over 200 um in sign-off's slow extraction of the first route, fitted per layer: Metal2 0.174, Metal3 0.204, Metal4 0.162, Metal5 0.236, TopMetal1 0.117 fF/um; the platform's estimate gives Metal5 0.086, and the nets extract at a median 1.83 times its estimate"
queue_timing_top_grt_2,ephraim_trig,global_route,-0.790,-1934.860,n/a,0,n/a,n/a,"top RTL of 17aa02b with ec7b1c9 (fitted wire capacitance in global route): repair found 6,461 endpoints short and ended at -0.788 ns, TNS -1,886.6 ns, most of it rst_n's one-period bound through the test_mode bypass to about 7,000 reset pins, which the flow times with test_mode free"
queue_timing_top_route_2,ephraim_trig,detailed_route,-0.350,-319.120,n/a,n/a,n/a,n/a,"same: ORFS finish report -0.35 ns; sign-off's extraction before the ECO -0.53 ns in clk at u_lane3/cfg_data_i[4]; the ECO buffered 121 weak drivers on 1,081 paths and sized 1,039 cells, most for the reset bypass's bound, changing 1,684 nets, and stopped again with GRT-0116"
queue_timing_top_place_5,ephraim_trig,detailed_place,-1.004,-14.764,-0.690,n/a,n/a,661909,"top RTL of 17aa02b with aa0564c: 30566 cells; plenty_held -1.00 ns from range_last, seen_room -0.58 ns"
queue_timing_top_speed_place,ephraim_trig,detailed_place,-0.708,-28.488,-0.690,n/a,n/a,655316,"the same with ABC_AREA=0 in a scratch build folder with four threads, not kept: 20918 synthesized cells against 23516, 26940 placed; the sending loop due_room -0.71 ns, sent_start -0.50 ns, plenty_held -0.36 ns, link -0.40 ns"
queue_timing_top_grt_3,ephraim_trig,global_route,-0.880,-6.960,n/a,0,n/a,n/a,"top RTL of 17aa02b with aa0564c: tree stage repair ended at -0.095 ns on 2 endpoints; global route repair on sign-off's wire capacitance from 748 endpoints short to -0.825 ns on u_desc_queue.plenty_held[3], 39 endpoints, and the flow's report -0.88 ns, TNS -6.96 ns"
queue_timing_top_route_3,ephraim_trig,detailed_route,-0.180,-0.430,n/a,n/a,n/a,n/a,"same: ORFS finish report -0.18 ns, TNS -0.43 ns; sign-off's extraction before the ECO -0.44 ns at a link slot gate and -0.41 ns at plenty_held[3]; the ECO buffered 4 weak drivers on 6 paths, sized 14 cells and added 36 hold buffers, changing 278 nets"
queue_timing_top_eco2,ephraim_trig,eco,-0.140,-0.170,n/a,n/a,n/a,n/a,"top RTL of 17aa02b with aa0564c, second ECO round: sign-off's extraction of the first round read -0.39 ns at u_desc_queue.plenty_held[3] with 4 endpoints short in clk; the round sized 19 cells and swapped 85 pins, changing 213 nets; ORFS finish report -0.14 ns, TNS -0.17 ns"
queue_timing_top_record,ephraim_trig,signoff,-0.313,-0.627,n/a,n/a,n/a,n/a,"signoff run --record --only bench,size,layout,timing on the second ECO round of aa0564c, read while its DRC and LVS ran: slack FAIL (setup -0.31253 ns at u_desc_queue.plenty_held[3], 4 of 15117 endpoints, hold met), electrical FAIL (slew at 3 SRAM A_DIN pins, worst 0.8427 ns against 0.5952, driven by sg13g2_dlygate4sd3_1 hold cells about 95 um away); bench, size, placement, grid, routing, antenna, parasitics, corners, macros, power, ir PASS"
queue_timing_checks,both,checks,n/a,n/a,n/a,n/a,n/a,n/a,"make check-scan check-reset CHECK_STAGE=6_final on aa0564c's final netlists: scan shift PASS (lane 4 chains, 1549 cycles; top 20 chains, 2216 cycles), reset_four_state PASS (19 control outputs, 0 unknown samples in 96 cycles)"
queue_timing_antenna,ephraim_trig,checks,n/a,n/a,n/a,n/a,n/a,n/a,"make antenna-strict on the final GDS of aa0564c's second ECO round: 0 nets over the limits, worst ratio 204.2 on 10 nets reported (summary read; the run's exit status was lost when its parent script was stopped)"
queue_timing_top_place_6,ephraim_trig,detailed_place,-0.708,-28.488,-0.690,n/a,n/a,655316,"top RTL of 17aa02b with 6587b48 (ABC_AREA = 0), eight threads: the same figures as the scratch placement with four; 20918 synthesized cells"
queue_timing_speed_grt,ephraim_trig,global_route,-0.930,-30.690,n/a,0,n/a,n/a,"top RTL of 17aa02b with 6587b48 (ABC_AREA = 0): tree stage repair ended at -0.176 ns on 7 endpoints; global route repair from 637 endpoints short to -0.906 ns on u_desc_queue.seen_room[7], 81 endpoints; the flow's report -0.93 ns, TNS -30.69 ns"
queue_timing_speed_route,ephraim_trig,detailed_route,-0.550,-4.630,n/a,n/a,n/a,n/a,"same: ORFS finish report -0.55 ns, TNS -4.63 ns; sign-off's extraction before the first ECO round -0.76 ns at seen_room[7]; the round buffered 6 weak drivers on 64 paths and sized 13 cells, changing 324 nets; before the second round -0.36 ns, which sized 7 cells, changing 92 nets; ORFS finish report after it -0.17 ns, TNS -0.51 ns"
queue_timing_speed_timing,ephraim_trig,signoff,-0.352,-1.427,0.020,n/a,n/a,n/a,"signoff run --only timing on the second ECO round of 6587b48: slack FAIL (setup -0.35247 ns, u_desc_queue.next_clock[2] to due_room[7], 7 of 15117 endpoints, hold +0.020 ns), electrical FAIL (slew at u_lane0/dsc_time_i[5] 0.3852 ns against 0.3 at slow); parasitics, corners, exceptions, clocks, constrained, sdc PASS"
queue_timing_speed_checks,both,checks,n/a,n/a,n/a,n/a,n/a,n/a,"make check-scan check-reset CHECK_STAGE=6_final on 6587b48's final netlists: scan shift PASS (lane 4 chains, 1549 cycles; top 20 chains, 2216 cycles), reset_four_state PASS (19 control outputs, 0 unknown samples in 96 cycles)"
ci_aa0564c,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of aa0564c with an empty HOME and SIGNOFF_CORES=4, beside the top's flow: rc=0 in 12 min"
ci_b6bb5d2,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of b6bb5d2 with an empty HOME: rc=0 in 10 min"
queue_timing_speed_antenna,ephraim_trig,checks,n/a,n/a,n/a,n/a,n/a,n/a,"make antenna-strict on the final GDS of 6587b48's second ECO round: PASS, 0 nets over the limits, worst ratio 204.5 on 12 nets reported"
queue_timing_top_restart,ephraim_trig,synthesis,n/a,n/a,n/a,n/a,n/a,n/a,"top flow started on a working tree just before 26bc4f2 and stopped in its floorplan a minute later, since the RTL was still being edited; restarted on 26bc4f2"
queue_timing_function_26bc4f2,ephraim_trig,function,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only design,bench,coverage,mutants on 26bc4f2: 15 of 15 bench items, mutants 29 of 30 and 19 of 20 (survivors 8, 91); the lockstep comparison with a bench build not yet committed: 12 of 12 entries, 0 differing cycles"
queue_timing_top_full_aa0564c,ephraim_trig,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"whole sign-off run and the --record run on the area-mapped layout of aa0564c: stopped by hand during their DRC and LVS when the delay-mapped flow started; the record run's figures before that are in queue_timing_top_record"
queue_timing_speed_flat_stop,both,checks,n/a,n/a,n/a,n/a,n/a,n/a,"make flat-timing started by the run script on an incomplete whole sign-off run of 6587b48 (that run had been stopped to free the cores for CI); stopped by hand, no result"
queue_timing_speed_full,ephraim_trig,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run signoff/ephraim_trig.toml -j 12 on the layout of 6587b48, then make flat-timing: started after CI; both ended with the session, the sign-off run after its grid check and flat timing in its first corner, with no verdict; lock, design, size, placement, bench, structure, crossings, antenna and grid had passed"
catch_up_case,ephraim_trig,function,n/a,n/a,n/a,n/a,n/a,n/a,"bench case catch_up (six falls of L from 12 to 0 at CK 176 with a WRITE at every CK edge) on the RTL of 3eba516: CASE FAIL, 22 errors, records P + 34 and P + 35 after four of the six falls; passes on e3d7bdf"
catch_up_sweep,ephraim_trig,function,n/a,n/a,n/a,n/a,n/a,n/a,"make descriptor-sweep SWEEP_SEEDS=1-1000: 1000 of 1000 pass on e3d7bdf and again on c2882a8 (181 s at 4 jobs); 973 of 1000 on 3eba516, every failure in the first one to three records after a fall of L"
catch_up_function_e3d7bdf,ephraim_trig,function,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only lock,design,bench,coverage,mutants on e3d7bdf before kept_records: 15 of 15 bench items, mutants 26 of 30 and 20 of 20 (survivors 19, 20, 25, 31); kept_records then caught 19 and 25 on the mutated bench"
catch_up_top_place_1,ephraim_trig,detailed_place,-0.414,-7.521,-0.690,n/a,n/a,n/a,"top RTL of e3d7bdf: the descriptor queue no longer limits placement"
catch_up_top_grt_1,ephraim_trig,global_route,-1.511,-9.620,n/a,0,n/a,n/a,"top RTL of e3d7bdf: tree stage repair ended at -0.73 ns; global route repair on sign-off's wire capacitance ended at -1.511 ns at u_cfg_parser.target_lateness[0] through 42 sg13g2_buf_1 and buf_2 in series (rebuffer cells of the buffer move, 5.2 ns within 40 um), then the lateness paths into the queue (near_due -1.09 ns, due_room -1.06 ns) and displaced_held -0.58 ns; stopped by hand in detailed route"
catch_up_grt_no_buffer,ephraim_trig,global_route,-0.970,-10.790,n/a,0,n/a,n/a,"scratch build folder, not kept: the placement of e3d7bdf with clock tree and global route repair without the buffer move; tree stage TNS -0.23 ns against -0.73 ns; global route ended at -0.97 ns at displaced_held[35] (20 endpoints), due_room -0.77 ns and near_due -0.75 ns from the deskew lateness max"
catch_up_function_c2882a8,ephraim_trig,function,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only lock,design,bench,coverage,mutants on c2882a8 before kept_boundary: 15 of 15 bench items, mutants 27 of 30 and 20 of 20 (survivors 24, 25, 31); kept_boundary then caught 24 and 25 on the mutated bench; a Yosys equivalence proof of u_cfg_parser against 2e82e1d, 411 of 411 cells"
catch_up_top_place_2,ephraim_trig,detailed_place,-0.334,-7.745,-0.690,n/a,n/a,692923,"top RTL of c2882a8: 28898 cells, 54.1% of the rows; worst the link's entry records"
catch_up_top_grt_2,ephraim_trig,global_route,n/a,n/a,n/a,3,n/a,n/a,"top RTL of c2882a8: tree stage repair without the buffer move ended at -0.06 ns in clk; global route stopped with GRT-0116, 3 horizontal overflows at the north edge after 30 iterations"
catch_up_top_grt_3,ephraim_trig,global_route,-0.830,-11.000,n/a,0,n/a,n/a,"the same with 8c74d37 (Metal3 reserve 0.35, 60 iterations): overflow 0; repair on sign-off's wire capacitance ended at -0.83 ns at u_combiner.lane_status (an sg13g2_nand3_1 into 0.136 pF), the link's entry records -0.52 ns (22 endpoints), u_cfg_parser.read_delay -0.67 ns; the descriptor queue is not among them"
catch_up_grt_buffer,ephraim_trig,global_route,-0.830,-11.000,n/a,0,n/a,n/a,"scratch build folder, not kept: the same clock tree database with the buffer move back in the global route repair; the same endpoints and figures, so the committed sequence stays"
catch_up_lane_signoff,trig_lane,signoff,0.039,n/a,0.052,n/a,0,n/a,"signoff run signoff/trig_lane.toml -j 4 on the lane layout of deskew_traffic with the top RTL of c2882a8 and the bench of 4da0c48 (30 cases): SIGNOFF PASS, 31 checks; lines 100%, branches 99.57%, mutants 29 of 30 and 18 of 20 (survivors 7, 110, 111, as before)"
catch_up_top_route_1,ephraim_trig,detailed_route,n/a,n/a,n/a,0,324,n/a,"top RTL of c2882a8 with 8c74d37: detailed route kept 324 violations after ten iterations (Metal4 and TopMetal1 shorts and spacing around the descriptor SRAM, on the nets of its tie cells placed above it), falling by three or four an iteration; stopped by hand"
catch_up_top_grt_4,ephraim_trig,global_route,-0.680,-8.580,n/a,0,n/a,n/a,"top RTL of c2882a8 with 8c049df (the SRAM tie cells moved under their pins, 206 of 206): tree stage repair ended at -0.06 ns in clk; global route repair on sign-off's wire capacitance ended at -0.68 ns, TNS -8.58 ns, on the link's entry and lane slot records and u_cfg_parser.read_delay and write_delay; overflow 0"
catch_up_top_route_2,ephraim_trig,detailed_route,-0.370,-1.000,n/a,n/a,0,n/a,"same: detailed route converged to 0 violations; ORFS finish report -0.37 ns, TNS -1.00 ns"
catch_up_top_eco_stop,ephraim_trig,eco,n/a,n/a,n/a,n/a,n/a,n/a,"first ECO round with 61dc0f1 (a 0.22 ns transition limit at the lanes' inputs): stopped at once with STA-0100, since set_max_transition takes no pins; reverted in 20fc607"
catch_up_top_eco,ephraim_trig,eco,-0.020,-0.020,n/a,n/a,n/a,n/a,"top of 20fc607, first ECO round: sign-off's extraction before it read -0.71 ns at a link slot gate and hold -0.02 ns; it buffered 19 weak drivers on 40 paths, swapped pins on 2 cells and added 4 hold buffers, changing 368 nets; the second round read -0.02 ns at u_cfg_parser.read_delay[8], added 2 hold buffers and changed 8 nets"
catch_up_top_timing,ephraim_trig,signoff,0.112,n/a,0.020,n/a,n/a,n/a,"signoff run --only timing on the second ECO round of 20fc607: parasitics, electrical, slack, corners, exceptions, constrained, clocks and sdc pass; setup +0.11151 ns, hold +0.020421 ns over 45,892 endpoints; no pin over its slew limit"
catch_up_ci,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of 20fc607 with an empty HOME: passes in 11 min 42 s; the top's mutants 29 of 30 (survivor 31) with kept_boundary in the bench"
catch_up_checks,both,checks,n/a,n/a,n/a,n/a,n/a,n/a,"make check-scan check-reset CHECK_STAGE=6_final on the lane of deskew_traffic and the top of 20fc607: scan shift PASS (lane 4 chains in 1,549 cycles, top 20 chains in 2,299 cycles at 40 ns); reset_four_state PASS, 19 control outputs, 0 unknown samples over 96 cycles"
catch_up_antenna,ephraim_trig,checks,n/a,n/a,n/a,n/a,n/a,n/a,"make antenna-strict on the top's GDS of 20fc607 (second ECO round): PASS, worst ratio 204.5 against 220"

run,level,stage,setup_wns_ns,setup_tns_ns,hold_ns,overflow,drc,area_um2,inputs
lane_stub,trig_lane,detailed_place,0.970,0.000,-0.658,3700,n/a,374479,stand-in netlist not in the repository
lane_ram0_north,trig_lane,detailed_place,-0.921,-286.738,-0.434,8060,n/a,697313,lane RTL before ddef608 (working tree)
lane_strobe_north,trig_lane,detailed_place,-0.825,-2.787,-0.482,4127,n/a,687891,lane RTL between ddef608 and d0e6923 (working tree)
lane_band_return,trig_lane,detailed_place,-23.107,-6242.413,-0.504,297743,n/a,683936,lane RTL between ddef608 and d0e6923 (working tree)
lane_wide_channels,trig_lane,detailed_place,-0.671,-1.413,-0.486,3599,n/a,682665,lane RTL of a778e23
lane_setup_repair,trig_lane,global_place,-0.290,-1.000,n/a,n/a,n/a,n/a,lane RTL of a778e23
lane_setup_repair,trig_lane,detailed_place,0.015,0.000,-0.488,3556,n/a,682382,lane RTL of a778e23

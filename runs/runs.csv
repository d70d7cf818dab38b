run,stage,mode,corner,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first_placement,synth,func,slow,,,,,,319672
first_placement,place,func,slow,-1.575,-21.148,-0.401,0.099,,397787
first_placement,place,func,fast,1.993,0.000,-0.169,0.099,,397787
first_placement,place,shift,slow,-4.382,-1863.216,-0.401,0.099,,397787
first_placement,place,shift,fast,2.515,0.000,-0.169,0.099,,397787
test_pins_free,place,func,slow,-2.236,-25.973,-0.407,0.099,,398629
test_pins_free,place,func,fast,1.687,0.000,-0.169,0.099,,398629
test_pins_free,place,shift,slow,-1.112,-1.423,-0.407,0.099,,398629
test_pins_free,place,shift,fast,3.111,0.000,-0.169,0.099,,398629
column_outputs,synth,func,slow,,,,,,333748
column_outputs,place,func,slow,0.339,0.000,-0.398,0.098,,415649
column_outputs,place,func,fast,2.549,0.000,-0.168,0.098,,415649
column_outputs,place,shift,slow,0.339,0.000,-0.398,0.098,,415649
column_outputs,place,shift,fast,4.177,0.000,-0.168,0.098,,415649
route_trial,cts,func,slow,0.355,0.000,-0.214,,,
route_trial,cts,func,fast,,,-0.148,,,
route_trial,global_route,func,slow,-0.470,-1.270,,0,,
route_trial,detail_route,func,slow,-0.330,-0.600,-0.260,,0,
route_trial,signoff,func,slow,0.074,0.000,-0.041,0,0,498000
route_trial,signoff,func,fast,,,-0.066,0,0,498000
route_trial,signoff,shift,slow,-5.503,,-4.289,0,0,498000
routed_flow,cts,func,slow,-4.430,-1624.640,,,,
routed_flow,global_route,func,slow,-0.300,-1.900,-0.581,0,,
routed_flow,detail_route,func,slow,-0.110,-0.110,,,0,
release_flop,cts,func,slow,-0.432,-0.900,,,,
release_flop,global_route,func,slow,-0.720,-5.470,,0,,
release_flop,detail_route,func,slow,-0.680,-0.890,,,0,
release_flop,signoff,func,slow,-0.019,-0.019,-0.061,0,,514560
release_flop,signoff,func,fast,,,-0.064,0,,514560
release_flop,signoff,shift,slow,,,-2.770,0,,514560
always_on_delay,global_route,func,slow,-0.130,-0.340,,0,,
always_on_delay,detail_route,func,slow,0.000,0.000,,,0,
always_on_delay,eco_extraction,func,slow,0.484,0.000,-0.120,,,
always_on_delay,eco_extraction,func,fast,3.079,0.000,-0.104,,,
always_on_delay,eco_extraction,shift,slow,3.128,0.000,-3.871,,,
first_signoff,signoff,func,slow,0.673,0.000,0.118,0,0,519688
first_signoff,signoff,func,typical,2.463,0.000,0.094,0,0,519688
first_signoff,signoff,func,fast,3.077,0.000,0.033,0,0,519688
first_signoff,signoff,shift,slow,1.190,0.000,0.118,0,0,519688
first_signoff,signoff,shift,fast,5.199,0.000,0.033,0,0,519688
clean_checkout,global_route,func,slow,-0.295,-0.984,,0,,
clean_checkout,detail_route,func,slow,-0.330,-0.330,,,0,
clean_checkout,eco_extraction,func,slow,0.259,0.000,-0.201,,,
clean_checkout,eco_extraction,func,fast,3.099,0.000,-0.028,,,
clean_checkout,eco_extraction,shift,slow,3.178,0.000,-2.448,,,
eco_patches,signoff,func,slow,0.298,0.000,0.112,0,,508968
eco_patches,signoff,func,typical,2.562,0.000,0.067,0,,508968
eco_patches,signoff,func,fast,3.116,0.000,0.006,0,,508968
eco_patches,signoff,shift,slow,1.254,0.000,0.112,0,,508968
eco_patches,signoff,shift,fast,5.219,0.000,0.006,0,,508968
clean_checkout,signoff,func,slow,0.298,0.000,0.112,0,24711,508968
clean_checkout,signoff,func,fast,3.116,0.000,0.006,0,24711,508968
clean_checkout,signoff,shift,slow,1.254,0.000,0.112,0,24711,508968
run_c995acb,signoff,func,slow,0.303,0.000,0.119,0,0,509679
run_c995acb,signoff,func,fast,2.804,0.000,0.032,0,0,509679
run_c995acb,signoff,shift,slow,1.254,0.000,0.119,0,0,509679
run_c995acb,signoff,shift,fast,5.219,0.000,0.032,0,0,509679
run_75284c6,signoff,func,slow,0.305,0.000,,0,0,511010
run_75284c6,signoff,shift,fast,,,0.028,0,0,511010
run_723ac9a,signoff,func,slow,0.305,0.000,,0,0,511006
run_723ac9a,signoff,shift,fast,,,0.028,0,0,511006
run_7657b17,signoff,func,slow,0.612,0.000,,0,0,512677
run_7657b17,signoff,shift,fast,,,0.013,0,0,512677
run_93aa798,signoff,func,slow,0.612,0.000,,0,,512677
run_93aa798,signoff,shift,fast,,,0.013,0,,512677
run_71e2453,signoff,func,slow,0.612,0.000,,0,0,512677
run_71e2453,signoff,shift,fast,,,0.013,0,0,512677
run_5a0803f,signoff,func,slow,0.647,0.000,,0,0,532673
run_5a0803f,signoff,shift,fast,,,0.002,0,0,532673
run_3d4ec6a,signoff,func,slow,0.647,0.000,,0,0,532673
run_3d4ec6a,signoff,shift,fast,,,0.002,0,0,532673
eco1_trial,signoff,func,slow,0.617,0.000,,0,,532673
eco1_trial,signoff,shift,fast,,,0.004,0,,532673
run_d3a771f,signoff,func,slow,0.647,0.000,,0,0,532673
run_d3a771f,signoff,shift,fast,,,0.002,0,0,532673
run_d3a771f_eco1,signoff,func,slow,0.617,0.000,,0,0,532673
run_d3a771f_eco1,signoff,shift,fast,,,0.004,0,0,532673
rebuild_d646b80,eco1,,,,,,,,532673
tree_t0,cts,func,slow,2.262,0.000,0.070,,,
tree_t5,cts,func,slow,2.232,0.000,0.059,,,
run_ea75859,signoff,func,slow,0.187,0.000,,0,0,502745
run_ea75859,signoff,shift,fast,,,0.044,0,0,502745
run_e6cd15a,signoff,func,slow,0.379,0.000,,0,0,513149
run_e6cd15a,signoff,shift,fast,,,0.028,0,0,513149
trial_3f04d9d,signoff,func132,slow,-0.763,,,0,0,491561
trial_e96dd0b,signoff,func132,slow,0.727,0.000,,0,0,492379
trial_e96dd0b,signoff,func,fast,,,0.031,0,0,492379
run_6813a1c,signoff,func,slow,0.249,0.000,,0,0,500060
run_6813a1c,signoff,shift,fast,,,0.046,0,0,500060
run_b079035,signoff,func132,slow,0.727,0.000,,0,0,492379
run_b079035,signoff,func,slow,1.180,0.000,,0,0,492379
run_b079035,signoff,shift,slow,1.546,0.000,,0,0,492379
run_b079035,signoff,func132,fast,,,0.031,0,0,492379
rebuild_e36d74b,eco,,,,,,,,500060
rebuild_23fbf75,signoff,func132,slow,0.727,0.000,,0,0,492379
rebuild_23fbf75,clear_paths,func132,slow,-1.653,,,,,492379
rebuild_23fbf75,clear_paths,func,slow,-0.896,,,,,492379
eco_test1_eecd4a0,eco,func132,slow,-0.188,,0.032,,,
eco_test2_eecd4a0,eco,func132,slow,0.459,,0.032,,,492557
run_eecd4a0,signoff,func132,slow,0.733,0.000,,0,0,492557
run_eecd4a0,signoff,func,slow,1.180,0.000,,0,0,492557
run_eecd4a0,signoff,shift,slow,1.546,0.000,,0,0,492557
run_eecd4a0,signoff,func132,fast,,,0.032,0,0,492557
run_eecd4a0,clear_paths,func132,slow,0.459,,,,,492557
run_eecd4a0,clear_paths,func132,fast,,,0.214,,,492557

run,date,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2
place_c4,2026-12-22,place,0.766,0.00,,0,,
cts_unbalanced,2026-12-22,cts,0.007,0.00,0.023,,,
route_heavy_adjustment,2026-12-22,route,-0.216,-1.57,0.038,883,0,
final_first,2026-12-22,final,0.149,0.00,-0.245,0,0,
final_port_hold,2026-12-22,final,0.355,0.00,0.124,0,2,
final_npc_padding,2026-12-22,final,0.163,0.00,0.139,0,0,
place_c5,2026-12-22,place,1.152,0.00,,3,,363368
signoff_c5,2026-12-23,signoff,0.282,0.00,0.127,0,0,403201
closure_c1,2026-12-23,signoff,-0.050,-0.10,0.047,0,0,399533
closure_rel1,2026-12-23,signoff,0.386,0.00,0.110,0,0,399533
closure_rel2,2026-12-23,signoff,0.407,0.00,0.137,0,0,402363
release_1_0,2026-12-23,signoff,0.499,0.00,0.137,0,0,405536
eco1_patch_bare,2026-12-23,eco1_patch,-1.357,-4.47,0.139,,0,
eco1_patch_place,2026-12-23,eco1_patch,0.148,0.00,0.139,,0,
eco1_patch_margin,2026-12-23,eco1_patch,0.056,0.00,0.139,,0,
eco1_repair,2026-12-23,eco1_repair,0.221,0.00,0.139,,0,
eco1_signoff_2,2026-12-23,signoff,0.481,0.00,0.137,0,0,406128
release_1_1,2026-12-23,signoff,0.481,0.00,0.137,0,0,406128
compact_flush,2026-12-23,place,,,,,,
compact_strips,2026-12-23,final,0.099,0.00,0.142,,0,
compact_eco_netlist,2026-12-23,final,0.101,0.00,0.087,,,
compact_balance_02,2026-12-23,final,0.102,0.00,0.109,,,
compact_margin,2026-12-23,final,0.261,0.00,0.125,0,0,
compact_padding,2026-12-23,final,0.302,0.00,0.115,,,
compact_tracks,2026-12-23,final,0.251,0.00,0.132,0,0,
compact_step_025,2026-12-23,final,0.302,0.00,0.134,0,0,
compact_eco_slew,2026-12-23,final,0.302,0.00,0.134,0,0,
release_1_2_a,2026-12-23,signoff,0.511,0.00,0.127,0,0,402754
release_1_2,2026-12-23,signoff,0.512,0.00,0.127,0,0,402773
lp_gate1,2026-12-23,signoff,0.358,0.00,0.109,,,
lp_c,2026-12-23,signoff,0.618,0.00,0.123,,,
lp_d,2026-12-23,signoff,0.318,0.00,0.110,,,
lp_e,2026-12-23,signoff,0.503,0.00,0.123,,,
lp_g,2026-12-23,signoff,0.443,0.00,0.117,,,
lp_m3,2026-12-24,signoff,0.472,0.00,0.125,,,
lp_n3,2026-12-24,signoff,0.474,0.00,0.130,0,0,404335
lp_q2,2026-12-24,signoff,0.474,0.00,0.129,0,0,404338
release_1_3,2026-12-24,signoff,0.474,0.00,0.129,0,0,404338
to_a,2026-12-24,place,,,,2,,
to_b,2026-12-24,final,0.312,0.00,0.138,0,0,
to_e,2026-12-24,final,0.274,0.00,0.125,0,0,
to_f,2026-12-24,signoff,0.497,0.00,0.121,0,0,407197
trial_a,2026-12-24,signoff,0.497,0.00,0.121,0,0,407197
trial_b,2026-12-24,signoff,0.496,0.00,0.121,0,0,407197
release_1_4,2026-12-24,signoff,0.497,0.00,0.121,0,0,407197
fast_trial,2026-12-25,place,-0.230,-2.96,,,,
fast_run1,2026-12-25,final,-0.357,-23.89,0.100,,,
fast_run2,2026-12-25,final,-0.420,,0.133,,,
fast_b,2026-12-25,final,0.109,0.00,0.108,,,
fast_run3,2026-12-25,signoff,0.232,0.00,0.104,,,415024
fast_run4,2026-12-25,signoff,0.232,0.00,0.104,,,415024
fast_run5,2026-12-25,signoff,0.233,0.00,0.104,,,415032
fast_run7,2026-12-25,signoff,0.224,0.00,0.101,,,421547
repair_run1,2026-12-25,eco,0.079,0.00,0.131,,0,
repair_run2,2026-12-25,eco,0.079,0.00,0.131,,0,
repair_run3,2026-12-25,final,0.079,0.00,0.131,,0,
repair_signoff,2026-12-25,signoff,0.113,0.00,0.118,,0,418350
repair2_run1,2026-12-25,eco,0.261,0.00,0.101,,0,
repair2_run2,2026-12-25,final,0.270,0.00,0.101,,0,
repair2_signoff,2026-12-25,signoff,0.340,0.00,0.101,,0,418874
repair2_run3,2026-12-25,final,0.250,0.00,0.109,,0,
repair2_run4,2026-12-25,final,0.263,0.00,0.108,,0,
repair2_signoff4,2026-12-25,signoff,0.285,0.00,0.101,,0,420251

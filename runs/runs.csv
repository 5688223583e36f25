run,record,mac_lanes,stage,clk_wns_ns,axi_clk_wns_ns,smp_clk_wns_ns,tns_ns,hold_ns,overflow,drc,logic_cells,placed_utilization_pct,note
place_l2_a,place_base.rst,2,4_place,-0.402,6.395,11.730,-1.107,0.151,,,67010,,first placement; RTL still being edited
place_l2_b,place_base.rst,2,4_place,-3.305,5.746,11.281,-7.792,0.150,,,65685,,no enable flops; preamble reworked
place_l1_a,place_base.rst,1,4_place,-6.829,6.691,11.053,-104.499,0.151,,,59541,49.14,kept placer repairs; max transition 0.75 ns
place_l1_b,place_base.rst,1,4_place,-6.419,5.980,11.616,-2720.427,0.151,,,59541,46.20,placer repairs dropped; max transition 1.5 ns
place_l1_c,place_base.rst,1,4_place,-5.300,5.277,11.692,-327.778,0.151,,,59541,45.43,kept placer repairs; max transition 1.5 ns
place_l1_d,place_base.rst,1,4_place,-0.605,6.383,11.691,-42.312,0.152,,,65017,45.66,Kogge-Stone carry chains
place_l1_e,place_base.rst,1,4_place,-0.086,5.997,11.691,-0.247,0.151,,,67482,44.97,detector and Jacobi stages shortened; commit f7d554f
route_l1_a,route_trial.rst,1,5_cts/6_route,-0.000,4.809,4.721,-0.000,0.025,20437,,,,global route overflow in the west half; no detailed route
cts_l1_a,cts_base.rst,1,5_cts,-0.038,4.585,4.274,-0.080,-0.144,,,67482,,clock tree on place_l1_e; hold at ff misses on clk; commit 2466a83
bench_a,mutants.rst,1,bench,,,,,,,,,,bench with coverage and mutants: 12 runs pass; window_cycles 18580; mutants 30/30 and 18/20; lines 99.4% branches 98.6%; commit 2466a83
place_l1_f,route_congestion.rst,1,4_place,-0.603,5.812,11.737,-34.246,0.155,5383,,67482,44.99,target density 0.68 and west column cap; overflow from a global-route probe of the placement
place_l1_g,route_congestion.rst,1,4_place,-1.776,5.145,11.714,-13.286,0.152,,,67482,,as place_l1_f at density 0.64; not routed
place_l1_h,route_congestion.rst,1,4_place,-0.265,5.337,11.762,-1.816,0.152,112,,67482,44.87,channel minimum 140 um (142.36 um); probe overflow at the channel mouths
place_l1_i,route_congestion.rst,1,4_place,-0.031,5.921,11.763,-0.031,0.155,,,67482,44.93,soft blockages at the channel mouths; commit 12e85b9
cts_l1_b,cts_tree.rst,1,5_cts,0.072,5.900,7.606,0.000,0.029,,,67482,,hub tree without SRAM and west sinks; branches and matching; commit 12e85b9
route_l1_b,route_congestion.rst,1,6_route,,,,,,78,,67482,,global route of cts_l1_b at met3/met4 0.10 (73 at 0.05)
place_l1_j,route_congestion.rst,1,4_place,0.033,5.341,11.721,0.000,0.313,,,67482,46.18,port buffers; scan_en buffered; register block moved west
cts_l1_c,cts_tree.rst,1,5_cts,0.029,4.071,7.856,0.000,0.035,,,67482,,tree on place_l1_j
route_l1_c,route_congestion.rst,1,6_route,,,,,,27687,,67482,,global route of cts_l1_c; west column overflowed; move dropped
place_l1_k,route_congestion.rst,1,4_place,0.033,6.973,11.721,0.000,0.313,,,67482,45.72,port buffers without the register move; commit 118c5c9
cts_l1_d,cts_tree.rst,1,5_cts,0.021,6.145,8.018,0.000,0.031,,,67482,,tree on place_l1_k; commit 118c5c9
route_l1_d,route_congestion.rst,1,6_route,,,,,,12,,67482,,global route of cts_l1_d at met3/met4 0.05; 12 one-unit overflows at bank 0 macro pins
route_l1_e,route_congestion.rst,1,6_route,-3.372,5.778,6.384,-28.432,0.029,193,,67482,,global route and repair of cts_l1_d on global-route parasitics; commit a6acad2
place_l1_l,route_congestion.rst,1,4_place,-0.201,5.258,11.740,-5.977,0.309,368,,67482,46.11,as place_l1_k at target density 0.60; after the tree clk +0.006 hold +0.028; global route 222 before repair and 368 after (over the limit)
route_l1_f,route_congestion.rst,1,6_route,-4.390,5.824,5.742,-1253.244,-0.171,12,,67482,,global route of cts_l1_d without repair; antenna repair on the guides stopped after 14 min in incremental route
route_l1_g,route_signoff.rst,1,6_route,,,,,,12,0,67482,,detailed route of route_l1_f's guides to 0 markers; stopped at check_placement after antenna repair (DPL-0033); commit 83b829d
route_l1_h,route_signoff.rst,1,6_route,,,,,,12,0,67482,,same route saved before antenna repair; the re-route after 5837 diodes stopped at 45093 markers; commit 26d0096
signoff_l1_a,route_signoff.rst,1,signoff,-5.532,,,,-0.173,,0,67488,,whole sign-off of route_l1_h's saved route finished by hand; SIGNOFF FAIL; commit d3e5738
signoff_l1_b,route_signoff.rst,1,signoff,-5.532,,,,-0.173,,0,67488,,same layout with the structure and crossing entries; SIGNOFF OPEN; commit 9557a5c
route_l1_i,route_antenna.rst,1,6_route,-3.153,5.210,8.035,-1296.683,-0.980,19,0,67482,,1177 diodes and 47 clock repeaters at global route; 0 markers after 22 iterations; 716 antenna nets; commit 7072254
signoff_l1_c,route_antenna.rst,1,signoff,-3.259,,,,-0.732,,0,,,whole sign-off of route_l1_i finished by hand; antenna 716 nets; removal miss unlisted; commit d12e329
eco_l1_b,route_antenna.rst,1,7_eco,,,,,,,,,,ECO probe on route_l1_h's layout; DR stopped on DRT-1231; not judged
eco_l1_c,route_antenna.rst,1,7_eco,,,,,,,,,,ECO round on route_l1_i with signoff_l1_c parasitics; +0.007 ns setup on its estimate; detailed route not finished; commit d12e329
eco_l1_c2,route_antenna.rst,1,7_eco,,,,,,,,,,second ECO attempt on route_l1_i; DR stopped on DRT-1231 (history[254]/RESET_B) in its third iteration; retry restarted at 97412 markers; not judged; commit d12e329
signoff_l1_e,route_antenna.rst,1,signoff,-3.259,,,,-0.732,,0,,,whole sign-off of route_l1_i again with the removal row; SIGNOFF OPEN; commit 55cb7cf
eco_l1_d,route_antenna.rst,1,7_eco,,,,,,12537,,,,ECO edits with the stage's routing layers and reserved capacity; whole global route of the edited database 12537 overflow (6_final 19); DR stopped after iteration 1 at 59444 markers; commit 6dff305
gr_unwired,route_antenna.rst,1,6_1_global,,,,,,10799,,,,probe: whole global route of route_l1_i's 6_final with the ECO's 7880 rerouted nets' wires destroyed and no other edit; uncommitted probe script on flow/route_lib.tcl of a6c1b9a
gr_changed,route_antenna.rst,1,6_1_global,,,,,,2963,,,,probe: whole global route of route_l1_i's 6_final with only the 2501 nets of the ECO's changed cells unwired; uncommitted probe script on flow/route_lib.tcl of a6c1b9a
gr_edge_a,route_repair.rst,1,6_1_global,,,,,,2,,,,probe: whole global route of the rebuilt placement (commit 72917ee); lower macros' pin edge 0.8 um above a gcell line; uncommitted probe script
gr_edge_b,route_repair.rst,1,6_1_global,,,,,,28,,,,probe: placement with the lower macros' pin edge 1.74 um above a gcell line; uncommitted probe script
gr_edge_c,route_repair.rst,1,6_1_global,,,,,,0,,,,probe: as gr_edge_a with the lower macros moved to 0.1 um above a line; uncommitted probe script
gr_edge_d,route_repair.rst,1,6_1_global,,,,,,0,,,,probe: as gr_edge_a with the lower macros' pin edge on a line; uncommitted probe script
gr_edge_e,route_repair.rst,1,6_1_global,,,,,,0,,,,probe: as gr_edge_a with the pin edge 0.1 um below a line; uncommitted probe script
gr_edge_f,route_repair.rst,1,6_1_global,,,,,,0,,,,probe: as gr_edge_a with the pin edge 0.4 um below a line; uncommitted probe script
route_l1_j,route_repair.rst,1,6_1_global,,,,,,16,,,,global route stage on the new placement (commit 68b4fa0; clk +0.082 after the tree); stopped at the overflow limit 0
gr_adjust_a,route_repair.rst,1,6_1_global,,,,,,4,,,,probe: route_l1_j's tree database with -congestion_iterations 150; uncommitted probe script
gr_adjust_b,route_repair.rst,1,6_1_global,,,,,,0,,,,probe: route_l1_j's tree database with met1 0.40 and met2 0.30 reserved; uncommitted probe script
gr_adjust_c,route_repair.rst,1,6_1_global,,,,,,0,,,,probe: route_l1_j's tree database with met2 0.30 reserved; uncommitted probe script
gr_adjust_d,route_repair.rst,1,6_1_global,,,,,,5,,,,probe: route_l1_j's tree database with signals on met5 too; uncommitted probe script
route_l1_k,route_repair.rst,1,6_1_global,,,,,,2,,,,global route stage with met2 0.30 reserved; 2 horizontal overflows in bank 0's channel; stopped
route_l1_l,route_repair.rst,1,6_1_global,,,,,,41,,,,global route stage with met1 0.40 and met2 0.30: 0 before the diodes; 41 after 1129 diodes and the clock repeaters legalized with all cells and a whole second route; stopped
route_l1_m,route_repair.rst,1,6_1_global,,,,,,46,,,,as route_l1_l with the diodes and clock repeaters legalized alone and routed incrementally: 0 before them and 46 after; stopped
route_l1_n,route_repair.rst,1,6_1_global,0.066,,,,-0.982,46,,,,as route_l1_m with the limit raised to 60 by hand: setup repair on the guides -2.534 to +0.066 ns (its own estimate); hold repair stalled; stopped
route_l1_o,route_repair.rst,1,6_1_global,,,,,,26,,,,mouth soft blockage extended 40 um beyond the channel (clk +0.132 after the tree); 26 before the diodes; dropped
route_l1_p,route_repair.rst,1,6_1_global,-1.950,3.174,7.123,-7.801,-0.424,1,,,,global route stage with both repair rounds on the guides (commit cec2c73; limit 60 by hand): overflow 0 first; 46 after the diodes; 6 and 1 after the repair rounds
route_l1_p,route_repair.rst,1,6_route,-1.950,3.174,7.262,-7.801,-0.424,1,0,,,detailed route of route_l1_p guides: 0 markers after 32 iterations in 1 h 48 min; 521 antenna nets; finish and GDS; commit cec2c73 scripts
signoff_l1_f,route_repair.rst,1,signoff,-1.666,,,,-0.640,,0,,,whole sign-off of route_l1_p layout; SIGNOFF FAIL on a stale removal pending row only; antenna 521 nets; commit f6d0478
route_l1_q,route_eco.rst,1,6_1_global,,,,,,44,,,,no diodes; two repair rounds: 0 first; 0 after clock repeaters; 2 and 2 after the rounds; 44 at a whole route of the repaired placement; stopped
gr_incr,route_eco.rst,1,6_1_global,,,,,,44,,,,probe: four incremental routes with no edit on route_l1_q's last database; 44 each
gr_adj_c,route_eco.rst,1,6_1_global,,,,,,44,,,,probe: whole route of route_l1_q's repaired placement with met1 0.35 and met2 0.25 reserved
gr_adj_d,route_eco.rst,1,6_1_global,,,,,,44,,,,probe: as gr_adj_c with met1 0.30
route_l1_r,route_eco.rst,1,6_1_global,-5.050,4.938,7.353,-2223.442,-0.568,0,,,,no diodes and no repair rounds (commit af3d606); 0 first; 0 after clock repeaters; 0 at the end
eco_l1_p,route_eco.rst,1,7_eco,0.011,,,,,,,,,ECO round on route_l1_p with signoff_l1_f parasitics: 940 changed; 810 added; detailed route reroutes every net (43553 violations at 80% of its first iteration); stopped
route_l1_r,route_eco.rst,1,6_route,,,,,,0,0,,,detailed route of route_l1_r guides: 0 markers after 18 iterations in 2 h 17 min; 1082 antenna nets; finish and GDS; commit af3d606
route_timing_l1_r,route_eco.rst,1,signoff_timing,-5.918,,,,-0.823,,,,,signoff run --only timing on route_l1_r's finished database before the ECO round; 1050 setup endpoints miss at ss
eco_l1_r,route_eco.rst,1,7_eco,0.003,,,,,12453,,,,ECO round on route_l1_r with route_timing_l1_r parasitics: 1851 changed; 1443 added (1043 diodes; 336 hold buffers); overflow after the edits; detailed route stopped on DRT-1231 then ODB-0269
eco_l1_r2,route_eco.rst,1,7_eco,,,,,,12453,3403,,,ECO round with every wire removed and the incremental guides kept (commit 23648fa); 3403 violations after 12 iterations in 1 h 35 min; stopped
eco_l1_r3,route_eco.rst,1,7_eco,-4.742,0.387,3.983,-1753.488,-0.240,54,0,,,ECO round routed whole (commit dc34f1b): whole global route overflow 54; detailed route 0 violations after 33 iterations in 1 h 45 min; 690 antenna nets; timing on the guides after the route
signoff_l1_r,route_eco.rst,1,signoff,-5.918,,,,-0.823,,0,,,whole sign-off of route_l1_r before the ECO round; SIGNOFF FAIL on removal (no pending row); antenna 1082 nets; commit af3d606
signoff_l1_r3,route_eco.rst,1,signoff,-4.510,,,,-0.393,,0,,,whole sign-off of eco_l1_r3 by make signoff; SIGNOFF OPEN; antenna 690 nets; own checks: floorplan check fails on keepouts; commit fe04051
gr_probe_base,route_detour.rst,1,6_1_global,-4.732,,,-1990.668,-0.995,0,,,,probe: whole global route of cts_l1_d's tree with the stage's layers and reserved capacity (met1 0.40; met2 0.30); 87 nets detoured in the guides; 3 threads
gr_probe_crit10,route_detour.rst,1,6_1_global,-4.732,,,-1990.668,-0.995,0,,,,probe: as gr_probe_base with -critical_nets_percentage 10; the same route
gr_probe_crit30,route_detour.rst,1,6_1_global,-4.570,,,-1942.645,0.019,0,,,,probe: as gr_probe_base with -critical_nets_percentage 30; 90 nets detoured
gr_probe_cugr,route_detour.rst,1,6_1_global,-6.295,,,-3892.714,-0.409,75963,,,,probe: as gr_probe_base with -use_cugr; 178 nets detoured
gr_probe_adj_a,route_detour.rst,1,6_1_global,-1.736,,,-228.905,0.013,0,,,,probe: as gr_probe_base with met1 0.30 and met2 0.20 reserved; 29 nets detoured; 67 s
gr_probe_adj_b,route_detour.rst,1,6_1_global,-1.675,,,-197.248,0.002,0,,,,probe: as gr_probe_base with met1 0.25; met2 0.15; met3 and met4 0; 26 nets detoured; 43 s
route_l1_s,route_detour.rst,1,6_1_global,0.015,3.781,7.397,0.000,0.054,0,,,,global route stage on cts_l1_d's tree with met1 0.30 and met2 0.20 reserved and two repair rounds (commit dc84c5e's scripts); overflow 0 at every route; 5 threads
eco_l1_r4,route_eco.rst,1,7_eco,0.041,,,0.000,0.050,,383,,,ECO round on route_l1_r with signoff_l1_r parasitics (commit ff4f499): 714 changed; 274 added; incremental guides ended congested; slack after repair on sign-off's extraction; detailed route 383 violations after 17 iterations in 4 h 10 min at 8 threads; not finished
route_l1_s,route_eco.rst,1,6_route,,,,,,0,1253,,,detailed route of route_l1_s's guides at 6 threads: 1253 violations after 13 iterations; not finished
place_l1_m,cts_study.rst,1,4_place,-0.313,6.603,11.690,-2.703,0.311,,,,45.71,make place at a90087a's place stage (8 threads): scan ports buffered after stitching; timing equals place_l1_k
cts_l1_e,cts_study.rst,1,5_cts,0.034,5.784,7.927,0.000,0.034,,,,,make cts at 83d15cd on place_l1_m (4 threads): clk mean latency 3.681 ns and skew 1.497 ns at slow on placement estimates
route_l1_t,route_antenna.rst,1,6_1_global,0.017,,,0.000,0.010,0,,,,route_l1_s's stage with the test pins free and 12025 diodes after the repair rounds (-0.765 ns) then a repair session; 27 nets over the antenna ratio on the guides; detailed route stopped after 2 iterations (70825 violations)
route_l1_u,route_antenna.rst,1,6_1_global,0.049,1.382,4.870,0.000,0.016,0,,,,a2e998f's global route on cts_l1_e (4 threads): overflow 1 after the repair rounds and 11803 diodes; the repair session (by hand with limit 1) ended at 0; 28 nets over the antenna ratio on the guides
place_n_a,narrow.rst,1,4_place,-0.704,6.258,10.580,-1.994,0.313,,,,53.42,make narrow_place at a2e998f (8 threads) from place_l1_m's 4_scan.v; placed utilization over the check's ceiling of 0.52; west column holds 29814 um2 against the base's 8646
cts_n_a,narrow.rst,1,5_cts,-0.055,5.183,6.980,-0.110,0.034,,,,,make narrow_cts (4 threads)
route_n_a,narrow.rst,1,6_0_global,,,,,,13170,,,,make narrow_global_route (4 threads): first whole route overflowed by 13170 (10649 horizontal) over bank 0 and the west column; stage stopped
place_n_b,narrow.rst,1,4_place,0.042,6.964,11.348,0.000,0.322,,,,52.55,as place_n_a with PLACE_DENSITY=0.80 (3 threads); west column 5364 um2
cts_n_b,narrow.rst,1,5_cts,-0.020,6.911,7.956,-0.020,0.033,,,,,tree on place_n_b (3 threads)
route_n_b,narrow.rst,1,6_0_global,,,,,,89,,,,first whole route on cts_n_b (3 threads): overflow 89 in the hub's east end; stage stopped on its limit
route_l1_u,route_antenna.rst,1,6_route,,,,,,0,3309,,,detailed route of route_l1_u's guides at 12 threads: 88433 violations after the first iteration and 3309 after the twelfth (3 h 30 min); stopped at the end of the session
place_l1_r,register_region.rst,1,4_place,,,,,,,,,42.23,probe: place_l1_m's grid with an inclusive region holding u_regs u_axi and u_rst_axi in the west column (8 threads); all of u_regs placed there; repair_design after stitching not through its first 6800 nets in 55 minutes; stopped
route_n_c,narrow.rst,1,6_0_global,,,,,,91,,,,route_n_b's stage again with ROUTE_OVERFLOW_LIMIT=100 (3 threads): 91 after the clock repeaters; the first repair round stopped on GRT-0232 and GRT-0228 (edge usage 65535) after about an hour
place_n_e,narrow.rst,1,4_place,-0.938,6.005,11.415,-3.995,0.319,,,,52.57,as place_n_b with the base placement's 3494 repair buffers removed from the start netlist first (3 threads); not kept
place_n_f,narrow.rst,1,4_place,-4.030,6.108,11.537,-364.768,0.317,,,,53.38,as place_n_b with global_placement -routability_driven (placer's own estimate; 3 threads); not kept
place_n_g,narrow.rst,1,4_place,,,,,,,,,,as place_n_b with global_placement -routability_driven -routability_use_grt and the routing stage's layer settings (3 threads): inflation 47% in its first round exceeded the density limit and was reverted; the session then stopped with signal 8 in dpl::Opendp::pointOffMacro during the placer's second timing-driven repair; not kept
route_n_d,narrow.rst,1,6_0_global,-2.756,,,,,3,,,,cts_n_b through the global route stage with met1 reserved at 0.25 (uncommitted override; 3 threads): first route 0 overflow; 3 after the clock repeaters; the first repair round stopped on DPL-0036 (wire11603) then GRT-0229 (edge usage 65535 at gcell (304 80))
place_l1_s,route_antenna.rst,1,4_place,-0.336,4.798,11.730,-0.366,0.309,,,,,probe: place_l1_m's stage with a 50% density cap over the detailed-route marker square x 2140-2260 y 590-770 um during global placement only (uncommitted copy; 8 threads); square's area 0.571 -> 0.289
cts_l1_f,route_antenna.rst,1,5_cts,0.011,4.240,8.023,,0.046,,,,,tree on place_l1_s (committed scripts; 8 threads)
route_l1_w,route_antenna.rst,1,6_0_global,,,,,,37,,,,first route on cts_l1_f (8 threads): overflow 37 over bank 0's and bank 1's middle channels; stage stopped on its limit; probe not kept
route_l1_v,route_antenna.rst,1,6_route,,,,,,,2694,,,route_l1_u's guides (6_1_global.odb) detailed-routed again at 12 threads with markers after every iteration: the same counts through the twelfth (3309); 2694 after the thirteenth (61 min); stopped in the fourteenth after 4 h 45 min; 43% of the markers in one 100 um square at x 2150 y 650
route_l1_x,route_antenna.rst,1,6_0_global,,,,,,39,,,,cts_l1_f with the first-route limit at 40 (8 threads): 39 after the clock repeaters; the first repair round stopped on GRT-0232
place_l1_t,route_antenna.rst,1,4_place,-4.598,5.044,11.577,-248.902,0.308,,,,46.71,probe: place_l1_m's stage with global_placement -pad_left 0 -pad_right 1 (uncommitted copy; 6 threads); fullest 50 um bin 0.304 pins/um2 against 0.399; over the check's ceiling of 0.46
cts_l1_g,route_antenna.rst,1,5_cts,-0.311,4.650,7.591,-0.808,0.034,,,,,tree on place_l1_t (committed scripts; 6 threads)
route_l1_y,route_antenna.rst,1,6_0_global,,,,,,0,,,,global route stage on cts_l1_g (6 threads): overflow 0 at the first route and after the clock repeaters; the first repair round stopped on DPL-0036 (u_bank0/wire17819 to wire17821 without a legal site)
route_l1_z,route_antenna.rst,1,6_1_global,0.099,1.627,5.093,0.000,0.047,0,,,,global route stage and repair session on cts_l1_e with no antenna step (committed scripts of 28a517a with ROUTE_ANTENNA_ITERATIONS=0; 4 threads; build folder ant0): overflow 0 at the first route and after the clock repeaters; 1 after each repair round; 0 after the repair session; 14 minutes
route_l1_z2,route_antenna.rst,1,6_0_global,,,,,,32,,,,probe: as route_l1_z with met1 and met2 reserved at 0.40 and 0.30 (uncommitted switch): first route overflow 32 at the mouth of bank 0's middle channel; stopped on its limit
route_l1_z3,route_antenna.rst,1,6_0_global,,,,,,98,,,,probe: as route_l1_z with a region adjustment of 0.30 on met1 and 0.20 on met2 over x 2050-2350 y 450-800 um (uncommitted switch): first route overflow 98 in and beside the region; stopped on its limit
route_l1_z,route_antenna.rst,1,6_route,,,,,,0,783,,,detailed route of route_l1_z's guides at 14 threads: 72941 violations after the first iteration; 3287 after the tenth; 783 after the sixteenth (3 h 53 min); stopped
route_l1_zc,route_antenna.rst,1,6_route,0.099,4.015,7.099,0.000,0.047,0,1877,,,the same guides routed again at 10 threads bounded at eleven iterations (ROUTE_END_ITER=10): the same counts; 1877 markers left; 1042 nets over the antenna ratio; finish and GDS; timing on the guides' parasitics
signoff_l1_zc,route_antenna.rst,1,signoff,-0.561,,,-13.560,0.021,,1877,,,whole sign-off of route_l1_zc by hand (make signoff ECO_ROUND=0 commands; -j 10 --record; commit fd6db38): SIGNOFF OPEN; routing drc and lvs open on the bounded route's markers (123 LVS shorts; 478 DRC results); antenna 1042 nets; own checks: clock report fails on bank 0 SRAMs -0.588 ns; floorplan keepouts 2.3
place_l1_u,route_reserve.rst,1,4_place,-3.971,5.158,11.729,-983.463,0.309,,,,,place stage with PLACE_KEEP_RESIZE=0 on place_l1_m's grid (7 threads; 14 min): overflow 0.0993 without a divergence (place_l1_m reverted at 0.231); deep lambda path left to the tree stage
place_l1_v,route_reserve.rst,1,4_place,-3.831,4.636,11.681,-1237.359,0.306,,,,,as place_l1_u with PLACE_ROUTABILITY=1 (7 threads): 9.57% inflation; marker squares 0.44 to 0.51 of cell area; register-block cells pushed into bank 0's channels
place_l1_w,route_reserve.rst,1,4_place,,,,,,,,,,probe: inclusive region for the register block in the west column (uncommitted copy of the place stage): GPL-0304 then a region density of -0.30 (GPL-0302); stopped; not kept
cts_l1_h,route_reserve.rst,1,5_cts,-0.037,4.732,7.609,-0.076,0.035,,,,,tree stage on place_l1_u (7 threads; 4 min)
cts_l1_i,route_reserve.rst,1,5_cts,-0.569,4.013,6.770,-2.384,0.021,,,,,tree stage on place_l1_v (7 threads; 4 min): 13 endpoints over; 709 hold buffers
route_l1_aa,route_reserve.rst,1,6_1_global,-0.087,0.729,3.466,-0.087,0.025,0,,,,global route stage and repair session on cts_l1_h (7 threads; 24 min): overflow 0 first; 2 and 20 after the repair rounds; 0 at the end
route_l1_aa,route_reserve.rst,1,6_route,,,,,,0,23943,,,detailed route of route_l1_aa's guides (11 threads): 77106 55340 53196 23943 after the first four iterations (route_l1_z: 72941 55327 51513 23541); stopped
route_l1_ab,route_reserve.rst,1,6_0_global,,,,,,35,,,,global route stage on cts_l1_i: first route overflow 35 where bank 0's inner and middle channels meet; 34 after the clock repeaters; stopped in the first repair round
route_l1_ac,route_reserve.rst,1,6_0_global,,,,,,72,,,,probe: cts_l1_h with met1 and met2 reserved at 0.40 and 0.30 (ROUTE_MET1_ADJUST ROUTE_MET2_ADJUST; 4 threads): 43 first at bank 0's mouth; 72 after the clock repeaters; repair_design on the congested guides stopped by hand after 25 min
route_l1_ad,route_reserve.rst,1,6_0_global,,,,,,76,,,,probe: cts_l1_h with ROUTE_HUB_ADJUST over x 1590-2515 y 20-980 (met1 +0.15 met2 +0.12; 7 threads): 46 first; 76 after the clock repeaters; stopped as route_l1_ac
route_l1_ae,route_reserve.rst,1,6_0_global,,,,,,12,,,,probe: cts_l1_h with ROUTE_HUB_ADJUST over x 1750-2450 y 100-900 (met1 +0.12 met2 +0.10; 7 threads): 0 first and after the clock repeaters; 48 and 12 after the repair rounds; the repair session stopped on GRT-0228
route_l1_af,route_reserve.rst,1,6_0_global,,,,,,2,,,,probe: cts_l1_h with ROUTE_HUB_ADJUST over x 1800-2350 y 450-850 (met1 +0.20 met2 +0.15; 7 threads): 0 first; 2 after the clock repeaters; first repair round not ended after 35 min; stopped
route_l1_ag,route_reserve.rst,1,6_1_global,-5.650,,,,-1.470,20,,,,probe: route_l1_aa's repaired database routed again whole with route_l1_ae's box and no repair (uncommitted probe script; 4 threads): overflow 20; worst slack on the guides
route_l1_ah,route_reserve.rst,1,6_1_global,-2.119,,,,-0.609,12,,,,probe: the repair session without the box on route_l1_ae's stage database (4 threads): stopped on GRT-0228 at gcell (9 73); slack read at its start
route_l1_ae,route_reserve.rst,1,6_route,-2.119,2.775,4.020,-136.243,-0.609,12,0,,,detailed route of route_l1_ae's stage database (14 threads; iterations bounded at 64): 56426 after the first iteration; 152 after the twelfth (52 min); 8 from the 29th; 1 from the 48th; 0 after the 53rd (2 h 23 min); 829 antenna nets on the wires; finish and GDS; timing on the guides' parasitics
signoff_l1_ae,route_reserve.rst,1,signoff,-2.835,,,-320.600,-1.239,,0,,,whole sign-off of route_l1_ae by hand (-j 14; not recorded; checkout of af8cb51): SIGNOFF FAIL; routing drc and lvs clean (their pending rows now fail); setup hold recovery slew capacitance clock and antenna misses of unrepaired guides
route_l1_ai,route_reserve.rst,1,6_0_global,,,,,,1,,,,probe: cts_l1_h with ROUTE_HUB_ADJUST over x 1750-2450 y 100-900 (met1 +0.08 met2 +0.06; 8 threads): 0 first; 1 after the clock repeaters; first repair round not ended after 38 min; stopped with the session
eco_l1_ae,eco_incremental.rst,1,7_eco_routed,-1.138,,,-56.5,0.051,,10736,,,ECO round on route_l1_ae's final database with signoff_l1_ae's parasitics (14 threads): 984 cells changed (389 added); slack on the round's estimate; its route of the 2507 changed nets on the incremental global route's guides stood at 10736 markers after 29 iterations (shorts with fixed kept wires); restarted with the markers' nets (6011): 2558 after 11; stopped
eco_l1_ae2,eco_incremental.rst,1,7_eco_routed,,,,,,28,3930,,,eco_l1_ae's edits on guides from a whole global route without wires (overflow 28; 14 threads): attempt 1 35943 to 3930 markers in 6 iterations; attempt 2 (the 1670 nets its markers named) 35222 / 15533 / 13928 / 10092; stopped; attempt 1 database at sign-off timing (--only): setup -4.045 hold -3.375 (2500 endpoints)
eco_l1_ae3,eco_incremental.rst,1,7_eco_edited,-1.138,,,-56.2,0.051,,,,,edits of flow/eco.tcl of 171425b with the clock balance on the same database (2 threads; 25 min): SRAM delay cells out (banks -0.894 and -0.822 ns to +0.058 and +0.133 ns); 3 clk and 31 axi_clk port registers moved; 974 cells changed (375 added); not routed
route_n_e,narrow.rst,1,6_route,,,,,,3,104004,,,narrowed outline: cts_n_b through the global route stage with met1 at 0.25 and no repair rounds (7 threads): overflow 0 first and 3 at the end; detailed route 121876 after the first iteration and 104004 after the second (base route_l1_ae 56426 and 31835); stopped
signoff_l1_ae2,eco_incremental.rst,1,signoff,-2.835,,,-320.600,-1.239,,0,,,whole sign-off of route_l1_ae by hand (-j 12; --record; checkout of aa8baae with the new pending rows): SIGNOFF OPEN; 25 checks passed (routing drc lvs among them); antenna slack clocks electrical open with their rows; IR drop 0.156% at 100.1 mW
place_l1_x,route_rtl_c5547e1.rst,1,4_place,-4.860,6.795,11.747,-617.815,0.309,,,68474,,RTL of c5547e1 and SDC of b93a6ef (PLACE_KEEP_RESIZE=0; 7 threads); synthesis 68474 cells; converged
cts_l1_j,route_rtl_c5547e1.rst,1,5_cts,-0.126,6.064,7.719,-0.404,0.037,,,,,tree stage on place_l1_x (7 threads)
route_l1_aj,route_rtl_c5547e1.rst,1,6_0_global,,,,,,58,,,,global route stage on cts_l1_j (7 threads): first try stopped on GRT-0232 in repair round 1; with -allow_congestion on the rounds' incremental start (34a1581): 0 first; 1 after the clock repeaters; 30 and 58 after the rounds; over the limit 40; database taken on by hand
route_l1_aj,route_rtl_c5547e1.rst,1,6_route,-0.948,3.631,6.673,-20.778,-0.408,,0,,,detailed route of route_l1_aj's stage database (14 threads): 52210 after the first iteration; 126 after the twelfth; 2 from the 31st to the 42nd; 0 after the 43rd (2 h 26 min); 782 antenna nets; finish and GDS; timing on the guides' parasitics
signoff_l1_aj1,route_rtl_c5547e1.rst,1,signoff,-1.492,,,-72.980,-0.285,,0,67758,,whole sign-off of route_l1_aj by hand (-j 11; not recorded; route_l1_ae's pending rows): SIGNOFF FAIL on a pending row that covered nothing (pulse width) and on the record check against route_l1_ae's figures
signoff_l1_aj,route_rtl_c5547e1.rst,1,signoff,-1.492,,,-72.980,-0.285,,0,67758,,whole sign-off of route_l1_aj by hand (-j 11; --record; checkout of 8e678a1): SIGNOFF OPEN; 25 checks passed (routing drc lvs among them); antenna slack clocks electrical open with one row per failing item; IR drop 0.156% at 99.4 mW
place_l1_y,route_rtl_dae09b0.rst,1,4_place,-3.715,7.945,10.764,-923.988,0.309,,,68802,,RTL of dae09b0 (PLACE_KEEP_RESIZE=0; 7 threads); synthesis 68802 cells; converged at 57.3% utilization
cts_l1_k,route_rtl_dae09b0.rst,1,5_cts,-0.004,6.770,6.472,-0.004,0.037,,,,,tree stage on place_l1_y (7 threads)
route_l1_ak,route_rtl_dae09b0.rst,1,6_0_global,,,,,,157,,,,global route stage on cts_l1_k (7 threads; ROUTE_OVERFLOW_LIMIT=80): 0 first; 0 after the clock repeaters; 95 and 157 after the rounds (guides -3.046 ns on reset recovery after round 2); over the limit; the stage database went to the detailed route by hand
route_l1_ak,route_rtl_dae09b0.rst,1,6_route,-3.013,3.617,2.156,-226.530,-0.273,,0,,,detailed route of route_l1_ak's stage database (14 threads): 42916 after the first iteration; 118 after the fifteenth; 0 after the 31st (2 h 20 min); finish and GDS; timing on the guides' parasitics
signoff_l1_ak,route_rtl_dae09b0.rst,1,signoff,-6.647,,,,-0.354,,1,68086,,whole sign-off of route_l1_ak by hand (-j 11; --record; checkout of d65947a with its pending rows): SIGNOFF FAIL on one drc marker (npc.2 at 1720.48 741.46); 24 checks passed (routing lvs among them); antenna slack clocks electrical open; setup func -3.920; recovery shift -6.647; IR 0.155%; 99.35 mW
place_l1_z,route_rtl_b33672b.rst,1,4_place,-4.961,6.691,11.748,-1247.785,0.310,,,71714,,RTL of b33672b with and2_0 kept out (scripts of a7ea473; PLACE_KEEP_RESIZE=0; 7 threads); synthesis 71714 cells; converged at 59.4% utilization
cts_l1_l,route_rtl_b33672b.rst,1,5_cts,-0.236,6.296,7.512,-1.000,0.038,,,,,tree stage on place_l1_z (7 threads)
route_l1_al0,route_rtl_b33672b.rst,1,6_0_global,,,,,,,,,,global route stage on cts_l1_l with two repair rounds (7 threads): 0 first; 1 after the clock repeaters; 27 after round 1; round 2's setup repair stopped on GRT-0229 (edge usage 65535)
route_l1_al,route_rtl_b33672b.rst,1,6_0_global,-7.964,0.525,5.025,-1118.820,-0.094,27,,,,global route stage on cts_l1_l with one repair round (14 threads): 0 first; 1 after the clock repeaters; 27 after round 1 (1159 hold buffers); timing on the guides after the round's incremental route
route_l1_al1,route_rtl_b33672b.rst,1,6_0_global,-7.205,0.036,4.729,-9993.247,-1.005,1,,,,global route stage on cts_l1_l without repair rounds (14 threads), to compare; its detailed route was stopped after two minutes and route_l1_al's guides went on
route_l1_al,route_rtl_b33672b.rst,1,6_route,-7.964,3.852,6.126,-1062.287,-0.447,,0,,,detailed route of route_l1_al's stage database (14 threads): 52464 after the first iteration; 3 after the fourteenth; 0 after the 30th (1 h 15 min); finish and GDS; timing on the guides' parasitics
signoff_l1_al,route_rtl_b33672b.rst,1,signoff,-7.909,,,,-0.303,,0,70998,,whole sign-off of route_l1_al by hand (-j 12; --record; checkout of 5b34702 with its pending rows): SIGNOFF OPEN; 25 checks passed (drc lvs routing among them); antenna slack clocks electrical open; shift recovery -0.416; IR 0.156%; 101.1 mW
route_l1_am1,route_make_signoff.rst,1,6_0_global,-4.472,0.504,5.002,-261.092,-0.405,71,,,,global route stage at PLACE_KEEP_RESIZE=1.0 (default of caa9b0b) from an empty build folder at the scripts of 71d7c61 (14 threads): 51 first (limit 0); 56 after the clock repeaters; 71 after round 1 (limit 12); its detailed route had 43 markers after 29 iterations (2 h 23 min) and was stopped
route_l1_am,route_make_signoff.rst,1,6_0_global,-7.964,0.525,5.025,-1118.820,-0.094,27,,,,global route stage at the defaults of d9c7db4 (PLACE_KEEP_RESIZE=0; one repair round; 14 threads) from an empty build folder: 0 first; 1 after the clock repeaters; 27 after round 1 (limit 12: a miss of route_limits); equal to route_l1_al
route_l1_am,route_make_signoff.rst,1,6_route,-7.964,3.852,6.126,-1062.287,-0.447,,0,,,detailed route (14 threads): the marker count of route_l1_al after each of its 30 iterations; 0 after the 30th (41 min beside route_l1_am1's route); finish and GDS
signoff_l1_am,route_make_signoff.rst,1,signoff,-7.909,,,,-0.303,,0,70998,,make signoff with no variable set at the checkout of d9c7db4 from an empty build folder (-j 8): SIGNOFF OPEN; 26 checks passed (drc lvs routing record among them); antenna slack clocks electrical open; own checks route_limits clock_report check_final listed misses; exit 0 in 35 min after the GDS
place_l1_an,route_rtl_866be8c.rst,1,4_place,-4.008,5.690,11.667,-1477.953,0.309,,,73450,60.404,placement of the RTL of 866be8c from an empty build folder in make signoff (7 threads; PLACE_KEEP_RESIZE=0); make check fails on utilization 0.4660 (ceiling 0.46)
cts_l1_an,route_rtl_866be8c.rst,1,5_cts,-0.125,4.544,7.030,-0.326,0.039,,,,,tree stage of place_l1_an (14 threads)
route_l1_an,route_rtl_866be8c.rst,1,6_0_global,-1.803,-0.238,3.742,-236.308,-0.106,unread,,,,global route stage: 0 at the first route and after the clock repeaters; repair round 1 changed 2665 cells (1784 added); its incremental route warned GRT-0115 and wrote no report; the stage stopped at 866be8c and records 'unread' from 464c8bd (a miss of route_limits)
route_l1_an,route_rtl_866be8c.rst,1,6_route,-1.803,2.396,5.054,-231.349,-0.136,,0,,,detailed route (14 threads): 0 markers after 17 iterations in 31 min; finish (77% of the core) and GDS
signoff_l1_an1,route_rtl_866be8c.rst,1,signoff,-1.984,,,,-0.192,,0,72734,,make signoff at 464c8bd with the pending rows of route_l1_am (-j 8): SIGNOFF FAIL; a new shift setup miss (-0.594 ns) without a row; two port-skew rows with nothing failing; the record check 2% off
signoff_l1_an,route_rtl_866be8c.rst,1,signoff,-1.984,,,,-0.192,,0,72734,,make signoff SIGNOFF_RECORD=--record at 464c8bd with the rewritten pending rows (-j 8): SIGNOFF OPEN; 25 checks passed (drc lvs routing equiv gatesim mutants among them); antenna slack clocks electrical open; shift setup -0.594 and recovery -0.617; IR 0.156%; 100.9 mW; own checks route_limits clock_report check_final listed misses

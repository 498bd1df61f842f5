run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lfb2_synth,0948e0e,synth,,,,,,534274
lfb3_synth,0948e0e,synth,,,,,,562858
place_plain,b00cce6*,repair before legalization,-1.235,-1559.93,,,,
place_timing_driven,b00cce6*,detailed placement,0.006,0.00,,,,
place_first,b00cce6*,detailed placement,-0.006,-0.01,,,,767786
ci_first,b00cce6*,detailed placement,-0.006,-0.01,,,,767786
place_second,ecf3e77*,detailed placement,0.00,0.00,,,,767548
place_timing_rtl,2d8e25e,detailed placement,0.00,0.00,,,,759895
place_scan_enable,360e4cb,detailed placement,0.00,0.00,,,,767209
cts_first,0d1f36e,clock tree and repair,-0.442,-155.15,0.028,,,
groute_first,0d1f36e,global route (stopped),,,,29064,,
cts_timing_rtl,2d8e25e,clock tree and repair,-0.480,-2.18,0.029,,,
cts_gates_moved,2d8e25e,clock tree and repair,-0.540,-1.64,0.027,,,
cts_queue_gates,47a8104,clock tree and repair,-0.169,-13.13,0.014,,,
place_grid_fanout,91935b1*,detailed placement,-0.04,-0.27,,,,
groute_grid_fanout,91935b1*,global route (placement),-9.19,-4590.32,,28900,,
place_spine_cap,91935b1*,detailed placement (failed DPL-0036),,,,,,
place_routability,91935b1*,detailed placement,-0.29,-1.50,,,,
groute_routability,91935b1*,global route (placement),-8.34,-1391.53,,25797,,
groute_iterations_100,91935b1*,global route (placement),,,,22886,,
groute_adjust_low,91935b1*,global route (placement),,,,20106,,
place_mouths,2168ee1,detailed placement,0.00,0.00,,,,
groute_mouths,2168ee1,global route (placement),-5.10,-3580.06,,22257,,
cts_first_pass,540e78f,clock tree and repair,-0.134,-0.24,0.030,,,
groute_first_pass,540e78f,global route,-8.486,-3419.94,-1.126,16678,,
route_first_pass,540e78f,detailed route (1 iteration) and sign-off,-6.365,-3606,-1.296,,51237,
place_columns_trial,2168ee1*,detailed placement,-1.80,-105.12,,,,
groute_columns_trial,2168ee1*,global route (placement),,,,47983,,
place_bank_fences_trial,b6bd911*,detailed placement,-0.58,-15.72,,,,1869628
groute_bank_fences_trial,b6bd911*,global route (placement),,,,1225,,
place_channel_moves_trial,b6bd911*,detailed placement,-1.78,-40.95,,,,1863456
groute_channel_moves_trial,b6bd911*,global route (placement),,,,974,,
place_no_routability,bc0cabd,detailed placement,0.000,0.00,,,,1816762
groute_no_routability_trial,bc0cabd,global route (placement),,,,0,,
cts_channel_mouths,bc0cabd,clock tree and repair (estimate),-0.467,-4.02,0.028,,,
groute_metal1,bc0cabd,global route (Metal1 to Metal5),-1.507,-148.67,-0.241,0,,
droute_metal1,bc0cabd,detailed route stopped after 3 iterations,,,,,32932,
groute_reserve_trial,bc0cabd*,global route (adjustments 0.65 0.5 0.15 0.15),-8.488,-5323.68,-5.410,8197,,
groute_metal2,29d300d,global route (Metal2 to Metal5),-1.591,-159.64,-0.285,0,,
droute_metal2,29d300d,detailed route (11 iterations),,,,,424,
signoff_subset_route_metal2,29d300d,sign-off subset on the routed database,-1.936,-576.1,-0.148,0,424,
repair_routed_trial,29d300d*,repair on the routed database (draft stage; stopped in detailed route),-0.816,-188.92,0.107,,25517,
route_grt_repair,51c21f6,detailed route after repair on the global routes (11 iterations),,,,0,266,
signoff_route_grt_repair,51c21f6,whole sign-off run,-1.1344,-332.7,0.004921,,266,869889
repair_routed_trial2,51c21f6*,repair on the routed database (draft stage; stopped after four detailed iterations),-0.771,-157.217,0.030,,20134,
outline_place_bins128,dd48c69,global placement on the new core (stopped: GPL-0307),,,,,,
place_trial_density058,dd48c69*,global placement at density 0.58 (stopped: GPL-0307),,,,,,
place_trial_phi103,dd48c69*,global placement with max_phi_coef 1.03 (stopped: GPL-0307),,,,,,
place_trial_norevert,dd48c69*,global placement with disable_revert_if_diverge (stopped: GPL-0307),,,,,,
place_trial_penalty,dd48c69*,global placement with init_density_penalty 2e-4 and 5e-4 (stopped: GPL-0307),,,,,,
place_trial_spread_pins,dd48c69*,global placement with the pins spread as before (stopped: GPL-0307),,,,,,
place_trial_channels100,dd48c69*,global placement with channels of 100 um (stopped: GPL-0307),,,,,,
place_trial_bins256,dd48c69*,placement with 256 x 256 bins (stopped in legalizing: DPL-0004 on 120 mouth buffers),,,,,,
route_new_core_place,5aa3dba,placement (ideal clocks; calibrated estimates),-1.068,,,,,
route_new_core_cts,5aa3dba,clock tree and repair (estimate),-1.419,-204.870,0.089,,,
route_new_core_grt_try1,5aa3dba,global route (stopped in repair: GRT-0229),-1.232,-295.675,-0.225,0,,
cts_leaf_balance_trial,92a30a7*,clock tree with leaf balance on the placement of route_new_core (estimate),-1.402,-193.244,0.163,,,
handoff_route_grt_repair,c2513b4,hand-off views of the final database of route_grt_repair (stopped at the pin order check: 0 of 1011 ports),,,,,,
route_new_core,5aa3dba*,route stage of 415cda9: slack from the global routes after repair; detailed route to zero markers in 13 iterations and two antenna rounds,-1.531,-303.563,-0.098,0,0,
views_route_new_core,5aa3dba*,views: extracted with the pattern rules (slow),-1.183,-263.142,-0.072,,,
signoff_route_new_core,5aa3dba*,whole sign-off run (lock judged from the checkout),-1.1155,-149.5,-0.0907,,0,905003
handoff_route_new_core,c6556cb,hand-off views of the final database of route_new_core (every view and the pin order check pass: 1011 of 1011 ports),,,,,,
eco_route_new_core,e40a096*,ECO round on the final database of route_new_core (60 ps hold uncertainty and 0.6 ns transition; flow extraction),-1.572,-522.942,0.017,,,
signoff_eco_route_new_core,e40a096*,"whole sign-off run of dcu_eco (ended SIGNOFF FAIL: slack, electrical, antenna, clocks, record)",-1.42,-397.9,,,0,928129
repair_round_reserve,e40a096*,repair round on the routed database of route_grt_repair (route stage's global-route reserve; detoured guides),-6.577,-3923.329,-0.798,70,0,
repair_round_short_guides,e40a096*,repair round on the routed database (no reserve and 5 congestion iterations; stopped in detailed route),,,,682,490,
repair_round_all_guides,e40a096*,repair round on the routed database (guides of every net; stopped after seven detailed iterations),,,,,1672,
repair_round,e40a096*,repair round on the routed database (no reserve and 15 congestion iterations; three antenna rounds),-4.795,-1318.950,-1.563,70,0,
eco_route_grt_repair,2f03fbe,ECO round on route_grt_repair with registers barred (flow extraction after three antenna rounds),-2.582,-558.256,-0.967,,24,
rtl_store_miss,8cc3c7b*,clock tree and repair (estimate; RTL of a21c9e3),-1.358,-223.055,0.022,,,
eco_held_route_new_core,2848f48,ECO round on route_new_core with the clock wires held (output ended without a message in detailed iteration 2 of the first attempt; no database),,,,,6467,
route_sized_place,b0104e3,placement (ideal clocks; calibrated estimates),-1.26,-131.09,,,,
route_sized_cts,b0104e3,clock tree and repair (estimate),-1.560,-431.781,0.089,,,
route_sized,b0104e3,"route stage: slack from the global routes after repair and sizing; detailed route to 1 marker in 14 iterations and three antenna rounds",-2.702,-404.812,-0.324,0,1,
signoff_route_sized,b0104e3,"whole sign-off run from a clean checkout (lock judged; ended SIGNOFF FAIL: gatesim, stale clocks row; open: slack, electrical)",-3.315,-405.1,-0.2135,,0,923007
chains_removed_twice,a21c9e3*,"clock tree database of rtl_store_miss: rebuffer chains removed, setup repaired, chains removed again, hold repair and legalization (estimate; script not committed)",-0.979,-199.504,0.078,,,
chains_removed_once,a21c9e3*,"clock tree database of rtl_store_miss: rebuffer chains removed, setup repaired, hold repair and legalization (estimate; script not committed)",-1.601,-154.158,0.078,,,
tree_spans_firm,602281e*,"tree stage on the placement of a21c9e3: level-2 span 600 um, tree cells FIRM (estimate)",-0.885,-180.356,0.027,,,
tree_spans_firm_nobuf,602281e*,"as tree_spans_firm, setup repair without buffering (estimate)",-0.813,-42.685,0.028,,,
tree_buf16_firm_nobuf,0a7ff8e,"tree stage on the placement of a21c9e3: buf_16 above 600 um spans, tree cells FIRM, setup repair without buffering (estimate)",-0.779,-46.936,0.030,,,
grt_route_b0104e3_on_firm_tree,602281e*,"route stage of b0104e3 to the sizing rounds on tree_spans_firm_nobuf (global routes)",-0.995,-51.629,-0.023,,,
grt_nobuf_on_firm_tree,5008a06*,"route stage without buffering in its setup repair, to the sizing rounds, on tree_spans_firm_nobuf (global routes)",-0.668,-28.473,-0.012,,,
grt_buffered,bf3c0dc*,"grt_nobuf_on_firm_tree then repair_design on the global routes, legalized and routed globally again",-0.695,-33.000,-0.067,,,
grt_buffered_hold,bf3c0dc*,"grt_nobuf_on_firm_tree then repair_design and hold repair on the global routes, legalized and routed globally again",-0.703,-39.180,0.007,,,
eco_held_route_sized,602281e,"ECO round on the final database of route_sized with the clock wires held: second route attempt 0 markers, antenna rounds 79, 17, 1, 0 (flow extraction; 60 min 43 s at 4 threads)",-2.925,-712.676,-0.022,,0,
route_firm_tree_cts,0a7ff8e,clock tree and repair (estimate; same lines as tree_buf16_firm_nobuf),-0.779,-46.936,0.030,,,
route_firm_tree_bf3c0dc,bf3c0dc,"route stage, first start: stopped with EST-0104 at the buffering on the global routes (no database)",,,,,,
route_firm_tree,d8fe71d,"route stage: slack from the global routes after buffering; detailed route to 4 markers in 14 iterations, 17 after three antenna rounds (104, 7, 1 nets)",-0.882,-27.690,-0.002,0,17,
views_route_firm_tree,d8fe71d,views (flow extraction),-1.546,-52.006,-0.074,,,
eco_route_firm_tree,d8fe71d,"ECO round on the final database of route_firm_tree (60 ps hold uncertainty and 0.6 ns transition; flow extraction; 907 cells added, 633 resized, 0.74% moved)",-2.542,-144.835,0.025,,0,
signoff_route_firm_tree_first,1b3c004,"whole sign-off run from a clean checkout (lock judged; ended SIGNOFF FAIL: a pending row for LVS matched nothing; open: routing, antenna, drc, slack, electrical)",-1.4369,-19.28,-0.0433,,1,927356
signoff_route_firm_tree,c74dc62,"whole sign-off run from a clean checkout with --record (lock judged; ended SIGNOFF OPEN: routing, antenna, drc, slack, electrical open); make signoff-own passed every script",-1.43691,-19.28,-0.043329,,1,927356
signoff_eco_route_firm_tree,d8d6da4,"whole sign-off run of dcu_eco with --record (ended SIGNOFF OPEN: slack, electrical open; frozen passes at 0.73% moved)",-2.37069,-77.66,0.047225,,0,942031
handoff_route_firm_tree,d8d6da4*,"make handoff: every view of dcu and dcu_eco built and checked, pins on the pin order file (manifests read d8d6da4-dirty: runs/signoff.csv written by the sign-off runs)",,,,,,
repair_firm_tree,0c84c11,"make repair (slew, setup and hold) on a copy of route_firm_tree's routed database, clock wires held (flow extraction; 287 cells added, 181 resized, 1,250 nets routed again)",-2.661,-567.432,-0.004,,0,
repair_hold_firm_tree_first,0c84c11*,"hold-only round on a copy of route_firm_tree's routed database; stopped in its antenna round, since one Metal2 short at a row-end via stack outlived three route attempts (no database kept)",,,,,1,
repair_hold_firm_tree,dffb1de,"hold-only repair round between route and final on route_firm_tree's routed database (18 hold cells; nets at markers routed again; flow extraction)",-1.546,-52.254,0.037,,0,
signoff_repair_hold_firm_tree,8a44f2f,"whole sign-off run from a clean checkout with --record (lock judged; ended SIGNOFF OPEN: slack (setup) and electrical open; routing, antenna, drc and hold pass)",-1.437284,-19.28,0.062504,,0,927500
signoff_own_repair_hold_firm_tree,8a44f2f,"make signoff-own on the sign-off run's database: every script passed (clock-net slew 0.546 ns at slow, insertion delay 2.717 ns worst, hold buffers 2.28%, utilization 54.4%)",,,,,,
eco_repair_hold_firm_tree,dffb1de,"ECO round on the final database of repair_hold_firm_tree (60 ps hold uncertainty and 0.6 ns transition; flow extraction; 888 cells added, 642 resized, 0.74% moved)",-2.268,-150.634,0.026,,0,
signoff_eco_repair_hold_firm_tree,ed7b786,"whole sign-off run of dcu_eco with --record (lock judged; ended SIGNOFF OPEN: slack, electrical open; frozen, hold at 60 ps, routing, antenna, drc pass); make signoff-own-eco passed every script",-2.158507,-81.55,0.052302,,0,942261
handoff_repair_hold_firm_tree,c7ea18e,"make handoff in the clean checkout: every view of dcu and dcu_eco built and checked, pins on the pin order file (manifests name c7ea18e)",,,,,,
release_1_0_dcu,c7ea18e,"signoff run --release of dcu from the clean checkout (lock judged): SIGNOFF FAIL, 28 passed, failed slack and electrical, the two pending classes",-1.437284,-19.28,0.062504,,0,927500
release_1_0_dcu_eco,c7ea18e,"signoff run --release of dcu_eco from the clean checkout (lock judged): SIGNOFF FAIL, 29 passed, failed slack and electrical, the two pending classes",-2.158507,-81.55,0.052302,,0,942261
eco_saved_guides,0c84c11*,"trial: the ECO round of route_firm_tree from its legalized database, with the torn nets on guides from a global route without the kept wires (scratch scripts; flow extraction; detailed route 149 min, 0 markers after the antenna rounds)",-1.217,-58.956,,,0,
place_without_rebuffer,10382e8,placement (ideal clocks; setup repair without the rebuffering move),-0.48,-3.73,,,,1857568
cts_without_rebuffer,10382e8,clock tree and repair (estimate; tree script unchanged),-0.846,-40.126,0.029,,,
tree_skew_base,cdb6adb,tree stage on the placement of b55ffca (estimate; same lines as b55ffca),-0.779,-46.936,0.030,,,
tree_shared_pads,274e770,tree stage on the placement of b55ffca (estimate),-0.661,-24.946,0.029,,,
tree_useful_skew,2900ed2,tree stage on the placement of b55ffca (estimate),-0.673,-12.632,0.029,,,
tree_late_group,ed900f5,tree stage on the placement of b55ffca (estimate; head 986fa9e printed the same lines),-0.633,-9.959,0.030,,,
wire_fit,ddba14f,"fit of the placement and global-route wire estimates to the slow extraction of the clean build of b55ffca (300 worst endpoints: placement mean error 0.155 to 0.000 ns, p95 0.525 to 0.364 ns)",,,,,,
cone_audit_first,602cf30,"cone audit: global placement of b55ffca after repair_design only, slow, ideal clocks (1,865 endpoints in 87 cones under 1.0 ns)",-2.294,-676.5,,,,
cone_audit_fitted,7db196a,"cone audit on the placement with the fitted wire values (2,908 endpoints in 141 cones under the 1.5 ns audit margin)",-3.028,,,,,
fanout_trees_audit,6b8bb8c,"cone audit of the fan-out tree step on the head's global placement (scratch session, same steps; 2,833 endpoints in 133 cones under 1.5 ns)",-2.790,-1168.6,,,,
fanout_trees_place,6b8bb8c,placement (estimate),-1.56,-42.96,,,,1890839
fanout_trees_cts,6b8bb8c,clock tree and repair (estimate; tree script unchanged),-1.598,-126.952,0.028,,,
base_fitted,21dbd7d,"placement and tree of the RTL of b55ffca with the fitted wire values and the previous tree script (estimate)",-1.710,-254.299,0.029,,,1873890
int_rtl,178d860,"placement and tree of the fourth RTL change with the new tree script (estimate; placed -3.71 ns, TNS -304.9 ns; audit 1,620 endpoints in 107 cones under 1.5 ns)",-3.989,-367.999,0.027,,,
int_macro_nets,87b2f72,"as int_rtl with the macro nets planned, the channel exits and the 33% slew margin: placed -3.31 ns, TNS -373.0 ns; the tree stage stopped at check_placement (DPL-0033, a mouth buffer sized into a firm tree buffer)",-3.31,-372.95,,,,
int_trees,3bc5b1c,"as int_macro_nets with the fan-out trees and the tree stage's firm buffers unsized (estimate; placed -3.35 ns, TNS -377.7 ns; audit 1,578 endpoints in 111 cones under 1.5 ns, worst -2.705 ns, TNS -213.2 ns)",-3.393,-388.060,0.028,,,1884871
eco_saved_guides_detoured,0c84c11*,"trial: the ECO round of route_firm_tree with saved guides only for the 561 detoured nets (scratch scripts; flow extraction; 334 slew pins; detailed route 138 min at 6 threads)",-1.856,-69.1,,,,
eco_held_saved_guides,dd763c2,"ECO round of the clean build with the changed nets on saved guides and every untouched signal net held: global-route estimate -0.934 ns; the detailed route was stopped in its third attempt at 687 markers, not converging (no database)",,,,,687,
int_channels,92236ac,"as int_trees with the cells over the macro rows moved into their bank's nearest channel before the placement repair (estimate; placed -0.73 ns, TNS -18.0 ns; audit 1,577 endpoints in 110 cones under 1.5 ns)",-0.894,-36.825,0.029,,,1885430
grt_layers_m2_03,3549b84,"trial: global route of the sized database with Metal2 reserve 0.3 (0 overflow, 7.119 m; fast hold -0.326 ns)",-0.809,-50.1,-0.326,0,,
grt_layers_m2_04,3549b84,"trial: global route of the sized database with Metal2 reserve 0.4 (0 overflow, 7.146 m; fast hold -0.477 ns)",-0.794,-45.0,-0.477,0,,
grt_layers_04_04_01_01,3549b84,"trial: global route of the sized database with reserves 0.4, 0.4, 0.1, 0.1 on Metal2 to Metal5 (0 overflow, 7.478 m; fast hold -0.635 ns)",-3.014,-917.7,-0.635,0,,
grt_layers_065_05_015,3549b84,"trial: global route of the sized database with reserves 0.65, 0.5, 0.15, 0.15: still overflowing after 19 of 30 congestion iterations, stopped",,,,,,
route_antenna_stop,0d5166d,"trial: route_detail.tcl on the base's route_global.odb at 4 threads; first route 2 h 34 min, 4 markers and 104 antenna nets as in the base; the rule stopped the antenna rounds after round 1 at 12 markers and 7 antenna nets; 3 h 58 min 44 s in all",,,,,12,
int_channels_route,92236ac,"route stage on int_channels: global route without overflow (8.10 m), slow setup -7.239 ns and fast hold -0.476 ns on the unrepaired global routes; the design repair then stopped on a clock gate left dont_touch by the tree stage (RSZ-3006)",-7.239,-770.340,-0.476,0,,
int_released,ef76465,"as int_channels with the placement's mouth and pin buffers released from firm after its repair and no dont_touch in the tree stage (estimate; placed -0.73 ns, TNS -18.0 ns)",-0.364,-12.588,0.029,,,
int_released_route,ef76465,"global part of the route stage on int_released: no overflow, 8.10 m; slow setup -8.543 ns and fast hold -0.544 ns on the unrepaired global routes, -9.214 ns after the repair on the placement estimate, from detours of the overflow passes at bank 1's west edge (not taken further)",-9.214,-1321.092,-0.836,0,,
tree_repair,723c3d3,"tree stage on int_released's placement with a design repair after the setup repair, 3 threads (estimate; 0 pins over 0.9 ns and 34 over 0.6 ns at slow, against 91 and 461)",-0.364,-4.612,0.029,,,
tree_setup2,148a8c4,"tree stage on int_released's placement with the second setup repair every time (3 threads, estimate; 27 failing endpoints; 0 pins over 0.9 ns, 34 over 0.6 ns; 4:24)",-0.355,-3.459,0.029,,,1912141
gate_stay,148a8c4*,"trial: as tree_setup2 with every clock gate left where the placer put it (3 threads, estimate; least enable slack 0.704 ns; registers' mean arrival 2.511 against 2.358 ns; 380 hold buffers; 63 pins over 0.6 ns); not kept",-0.222,-2.224,0.029,,,1915609
gate_slack,22c230d,"tree stage on int_released's placement with each clock gate moved toward its registers only as far as its enable's placed slack allows (3 threads, estimate; 27 failing endpoints; least enable slack 0.640 ns; 0 pins over 0.9 ns, 36 over 0.6 ns; 5:44, 4:38 on the commit)",-0.354,-3.271,0.028,,,1911802
bank_mouths,b0fe0ef,"placement with the odd bank's memory-test channel buffers inside their channels, exits within their channel's height and cells over macro rows placed by net length before the exits, to the tree stage (4 threads, estimate; placed -0.60 ns, TNS -17.8 ns)",-0.776,-40.4,0.029,,,
bank_mouths_route,b0fe0ef,"global route of bank_mouths on the route stage's settings (unrepaired): 228 nets over three times their half-perimeter against 409, fast hold -0.347 ns; the route stage's repair was not run",-2.378,-286,-0.347,,,
int5_diverged,86517db,"fifth RTL change (rtl5a and rtl5b merged) on the integration flow without the spine-mouth placement: global placement diverged (GPL-0305) after about 2,600 iterations, the bank fences' regions stalled at overflow 0.115 to 0.125; failed",,,,,,
int5_old_mouths,86517db*,"as int5_diverged with global placement stopped at overflow 0.15 (finished at iteration 418), to the tree stage (4 threads, estimate; the tree's repair opened at -0.30 ns)",-0.038,-0.063,0.024,,,
int5_old_mouths_route,86517db*,"global part of the route stage on int5_old_mouths: slow setup -1.600 ns and fast hold -0.303 ns unrepaired, -1.635 ns and -0.486 ns after the stage's repair",-1.635,-28.983,-0.486,,,
int5_overflow,40fe0b9*,"fifth RTL change on the integration flow with the spine-mouth placement, the tree's design repair and gate placement, and global placement stopped at overflow 0.15 (finished at iteration 421), to the tree stage (4 threads, estimate; the tree's repair opened at -0.304 ns over 104 endpoints)",0.050,0.000,0.027,,,
int5_overflow_route,40fe0b9*,"global part of the route stage on int5_overflow: detour check passed at 156 nets over three times their half-perimeter, first-pass overflow 10,890 mostly at the banks' spine edges; slow setup -1.568 ns and fast hold -0.734 ns unrepaired, -1.576 ns and -0.790 ns after the stage's repair",-1.576,-16.893,-0.790,0,,
int5_tree_margin,40fe0b9*,"trial: int5_overflow's tree stage with both setup repairs at a margin of 1.15 ns instead of 0.05 (3 threads, estimate): slow WNS +0.315 ns after the second setup repair, +0.099 ns at the end of the stage after hold repair and legalization; not kept",0.099,0.000,0.022,,,
keepout,659fff1,"placement with the spine's first 40 um beside each bank's macro rows kept free of cells in place of the 45% strips, to the tree stage (4 threads, estimate; tree repair opened at -0.717 ns, 128 endpoints; 0 pins over 0.9 ns, 38 over 0.6 ns)",0.037,0.000,0.028,,,1935877
keepout_route,659fff1,"first global route of keepout on the route stage's settings (unrepaired): 7.77 m, 112 nets over three times their half-perimeter, 7 over five times and 1.5 mm, 60 mm beyond; detour check FAIL; first-pass overflow 7,799",-0.677,-8.991,-0.236,0,,
roots,b393bc0,"as keepout with the odd bank's memory-test channel buffers in the spine beside their channel, to the tree stage (4 threads, estimate; tree repair opened at -0.249 ns, 78 endpoints; 0 pins over 0.9 ns, 51 over 0.6 ns)",0.047,0.000,0.029,,,1939459
roots_route,b393bc0,"first global route of roots on the route stage's settings (unrepaired): 7.84 m, 100 nets over three times, 1 over five times and 1.5 mm (net26929, 3,017 um for 522 um), 20 mm beyond; detour check FAIL; first-pass overflow 5,875",-0.264,-1.472,-0.354,0,,
int5_overflow_check,140fd58,"detour check with the long-net and region rules on int5_overflow's tree: FAIL, 17 nets over five times and 1.5 mm, bank 0 channels 58 mm and spine beside bank 0 55 mm beyond",-1.568,-27.414,-0.734,0,,
int_released_check,140fd58,"detour check with the long-net and region rules on int_released's tree: FAIL on all three rules (409 nets, 73 long nets, five regions 50 to 131 mm)",-8.543,-1103.214,-0.544,0,,
rtl5a,4fd5dc6,"cone audit of the fifth change's first part alone (SEL path, ALN flags, memory-test word) on its own global placement, 2 threads: 1,388 endpoints in 107 cones under 1.5 ns, worst +0.060 ns; synthesized 38,506 cells",0.060,,,,,
rtl5b,3b405cb,"cone audit of the fifth change's second part alone (store queue, eviction port, line-fill buffer allocation) on its own global placement, 2 threads: 2,026 endpoints in 152 cones under 1.5 ns, worst -2.611 ns; synthesized 38,201 cells",-2.611,,,,,
rtl5c_base,86517db*,"cone audit of the first two parts merged, on a scratch placement with the overflow target at 0.125 (the flow's own diverged), 3 threads: 1,485 endpoints in 143 cones, worst -3.750 ns, TNS -510.6 ns",-3.750,-510.6,,,,
rtl5c_final,bfce7be*,"as rtl5c_base with the third part: 752 endpoints in 106 cones, worst -0.473 ns, TNS -3.1 ns; synthesized 38,810 cells",-0.473,-3.1,,,,
int5_final,86c823c,"all three parts of the fifth change with the spine keep-out, from an empty build to the tree stage on 6 threads (estimate; audit 853 endpoints in 98 cones, worst -0.631 ns, TNS -9.7 ns; the tree's repair opened at -0.295 ns over 76 endpoints; 0 pins over 0.9 ns, 30 over 0.6 ns)",0.050,0.000,0.025,,,
int5_final_route,86c823c,"global part of the route stage on int5_final: detour check passed (97 nets over three times their half-perimeter, none over five times and 1.5 mm, no region over 40 mm); slow setup -0.279 ns and fast hold -0.674 ns unrepaired, -0.247 ns (TNS -0.608 ns) and -0.462 ns after the stage's repair",-0.247,-0.608,-0.462,0,,
eco_trial_committed,dd763c2,"trial: the committed ECO round (saved guides, clock nets held) up to its guide step on the base of eco_repair_hold_firm_tree, changed nets timed on the wire-free global routes, 4 threads: 855 cells added, 2,811 nets torn, 124 slew pins, 0.72% moved",-1.363,-30.3,,,,
eco_trial_sizing,500360b*,"trial: as eco_trial_committed with a sizing-first setup pass: 3,171 nets torn, 153 slew pins, 0.91% moved; not kept",-1.023,-30.9,,,,
eco_trial_old_routes,500360b,"trial: as eco_trial_committed with every new buffer moved onto its net's old wire, unbounded: 135 slew pins, 0.71% moved; not kept",-1.449,-29.0,,,,
eco_trial_old_routes_20,fb90318,"trial: as eco_trial_old_routes with the move bounded at 20 um (657 of 849 buffers moved): 124 slew pins, 0.71% moved",-1.363,-31.9,,,,
eco_trial_sizing_old_routes,500360b*,"trial: sizing first and the unbounded buffer move: 164 slew pins, 0.90% moved; not kept",-1.085,-31.3,,,,
eco_trial_sizing_old_routes_20,500360b*,"trial: sizing first and the buffer move bounded at 20 um: 153 slew pins, 0.90% moved; not kept",-1.085,-33.4,,,,
eco_old_routes,fb90318,"ECO round from the flow (make eco, then final) on the base of eco_repair_hold_firm_tree: saved guides, clock nets held, new buffers on old wires within 20 um; flow extraction; 855 cells added, 601 resized, 0.71% moved (largest 136.8 um); 361 pins over 0.6 ns at slow; route step 154 min at 4 threads, clean; 0 antenna nets; equivalence not run (older RTL)",-1.689,-61.048,0.020,,0,
rtl6_first,46e2d62,"synthesis and global placement with the cone audit: sixth RTL change (changes A to H, parity count in its former form) on its own global placement, 2 threads: 974 endpoints in 135 cones under 1.5 ns, worst -0.151 ns; synthesized 39,598 cells",-0.151,,,,,
rtl6_final,4a4f46b,"synthesis and global placement with the cone audit: sixth RTL change as frozen, on its own global placement, 2 threads: 790 endpoints in 104 cones under 1.5 ns, worst -0.275 ns, TNS -0.3 ns; synthesized 39,671 cells, 604,843 um2 of standard cells",-0.275,-0.3,,,,
rtl6_tree,83de4b4,"tree stage on rtl6_final's placement, then the route stage's global part (4 threads, estimate; repair opened at -0.194 ns over 9 endpoints; 0 pins over 0.9 ns and 57 over 0.6 ns); detour check FAIL on 5 nets (168 over 3 times, 90.5 mm beyond half-perimeter, 32.6 mm of it in bank 0's channels), stage stopped",0.056,0.000,0.028,,,1950964
cts18_tree,a4e0cb1,"tree stage of int5_final's placement with the wide gate trees grouped by region (3 threads, estimate; repair opened at -0.306 ns over 57 endpoints; registers' mean 2.396 ns, 1,562 leaf pads)",0.054,0.000,0.023,,,1956603
cts18_route_plain,a4e0cb1,"global part of the route stage on cts18_tree with the plain global route (3 threads): detour check FAIL, 1 net over five times and 1.5 mm (_18978_, 1,512 um for 257 um); unrepaired slow setup -0.498 ns (44 endpoints) and fast hold -0.203 ns (146), 4 clock nets over their estimate by more than 0.1 ns (channel T branch 2,189 um, 0.329 ns against 0.090 ns); -0.153 ns (TNS -0.178 ns) and +0.017 ns after the stage's repair",-0.153,-0.178,0.017,0,,
cts18_route_clocks_all,8606a97*,"trial: all 2,758 clock nets routed globally before the signal nets on cts18_tree, unrepaired: clock nets within 0.04 ns of their estimate, signal nets through channel T detoured by up to 1.7 mm; not kept",-0.751,-8.380,-0.036,0,,
cts18_route_clocks_first,8606a97,"global part of the route stage on cts18_tree with the 1,934 clock nets above the leaves routed first (4 threads): detour check passed (91 nets over three times, none over five times and 1.5 mm); unrepaired slow setup -0.021 ns (1 endpoint) and fast hold -0.036 ns (5), no clock net over its estimate by 0.1 ns; +0.001 ns and +0.010 ns after the stage's repair; 48 pins over a limit after sizing against 36",0.001,0.000,0.010,0,,
cts18_detail_global_plain,a4e0cb1,"global part of route_detail.tcl (scratch copy, no detailed route) on cts18_route_plain: sized -0.437 ns and fast hold -0.308 ns (87 endpoints); buffered +0.006 ns and -0.085 ns (TNS -1.431 ns); 5 clock nets over their estimate (branch 2,822 um, 0.593 ns, once sized); 23 pins over a limit",0.006,0.000,-0.085,0,,
cts18_detail_global_clocks_first,7c2b2bb,"global part of route_detail.tcl (scratch copy, no detailed route) on cts18_route_clocks_first: sized -0.018 ns and +0.008 ns; buffered +0.075 ns and +0.058 ns; no clock net over its estimate; channel T branch on one Metal5 row through the mouth in the last guides; 41 pins over a limit (worst 1.53 ns)",0.075,0.000,0.058,0,,
rtl6_clock_routes,e31d9a6,"rtl6_final's placement through the tree and the route stage's global part with the gate trees by region and the clock nets routed first (3 threads, estimate; repair opened at -0.194 ns over 4 endpoints); detour check FAIL on 5 nets from bank 0's capture flops (158 over 3 times, 79.6 mm beyond half-perimeter, 35.1 mm of it in bank 0's channels), stage stopped",0.079,0.000,0.030,,,
rtl6b_final,7029918,"synthesis and global placement with the cone audit: second round of the sixth RTL change (store request as without a grant, control decodes, capture select copies) as frozen, on its own global placement, 2 threads: 1,036 endpoints in 93 cones under 1.5 ns, worst -0.097 ns, TNS -0.3 ns; synthesized 39,716 cells, 606,091 um2 of standard cells",-0.097,-0.3,,,,
place18_fence,83de4b4*,"trial: view cells and selects of both lookups in an exclusive region of 554 x 79 um at the north band's foot; the placer took the region's free area as its box less every blockage (target density -0.09, overflow held at 1.17) and the timing-driven repair stopped with RSZ-2008; not kept",,,,,,
place18_median,83de4b4*,"trial: view cells moved after global placement to the median of all their nets in the north band; audit 800 endpoints in 106 cones, worst -1.230 ns (u_lookup0.copy_enabled <- lru_hit_set), ld0_rsp_data -0.424 ns; not kept",-1.230,-7.3,,,,
place18_aligner,83de4b4*,"trial: each bit's view cells beside the aligner inputs they feed, selects at the median of their nets; audit 791 endpoints in 114 cones, ld0_rsp_data -0.056 ns, ld1_rsp_data 0.721 ns; half-perimeter 6.21 m against 5.53 m; not kept",-0.275,-0.4,,,,
place18_trees,9a45f40,"global placement and cone audit on 2 threads: as place18_aligner with one buf_4 per 8 loads on each select net; audit 726 endpoints in 104 cones, ld0_rsp_data 0.281 ns, ld1_rsp_data 0.730 ns; reverted",-0.275,-0.3,,,,
place18_selects,9a45f40*,"trial: select trees and select moves only, views where global placement puts them; audit 786 endpoints in 103 cones, ld0_rsp_data 0.242 ns, ld1_rsp_data 0.324 ns; not kept",-0.275,-0.3,,,,
place18_trees_place,9a45f40,"make place of place18_trees on 2 threads: worst ld0_rsp_data 0.117 ns and ld1_rsp_data 0.353 ns after repair (rtl6_tree: 0.200 and 0.272 ns), 130 nets crossing a macro row against 39, 52 of the worst 100 paths with 4 or more buffers in series against 17; reverted",0.000,0.000,,,,1942077
int5_route,25953b2,"detailed route of int5_final's tree and global route (route_detail.tcl, 8 threads), started as a measurement against the margin rule: buffered on global routes -0.076 ns and fast hold -0.135 ns; markers 66,657 after iteration 0, 5,102 after 7, 3,325 after 9 (route_firm_tree: 53,963, 974, 306), mostly Metal2 shorts and spacing; stopped at 90% of iteration 10 with 2,315; not extracted",-0.076,-0.202,-0.135,,2315,
int5_clock_routes,7c2b2bb,"detailed route of cts18_route_clocks_first (route_detail.tcl, 5 threads): buffered on global routes +0.075 ns and fast hold +0.058 ns; 68,026 markers after iteration 0; stopped at 80% of iteration 1 with 53,588; not extracted",0.075,0.000,0.058,,53588,
int5_markers,25953b2,"int5_route's detailed route again (route_detail.tcl, 6 threads) with a marker report after each iteration, stopped after iteration 1: 66,657 and 48,017 markers; the report after iteration 1 lists 20,022, two thirds in the spine, most beside the even bank's ECC row and channel T",-0.076,-0.202,-0.135,,48017,
spine_metal2,25953b2*,"trial: int5_markers with Metal2 held at 0.5 in the spine: first global route 9.60 m, 177 overflows, sized on global routes -4.332 ns and hold -3.662 ns; stopped",-4.332,-967.6,-3.662,177,,
density_45,cbb76b3*,"trial: global placement density 0.45 on the frozen RTL: GPL-0305 (diverged)",,,,,,
rtl6b_tree,cbb76b3,"frozen RTL (7029918), CI's placement, make cts and route.tcl at 3 threads: tree +0.065 ns, fast hold 0.030 ns; detour check fails (3 nets over 5 times); first global route 7.83 m, -0.543 ns unrepaired, -0.266 ns and fast hold 0.020 ns after the stage's repair; route_detail.tcl stopped after iteration 1: 75,000 and 57,641 markers",-0.266,-0.645,0.020,4277,57641,
padding_1,cbb76b3*,"trial: one site of padding each side in global and detailed placement: placed wire 6.68 m against 5.75 m, tree +0.049 ns, first global route 9.00 m, first-pass overflow 9,328, -0.787 ns after the stage's repair; not kept",-0.787,-5.476,0.031,9328,,
padding_2,cbb76b3*,"trial: two sites of padding each side in global placement: placed wire 6.95 m, tree +0.031 ns; stopped",0.031,0.000,0.030,,,
det19_base,cbb76b3,"make cts on rtl6b_final's synthesis, floorplan and grid with main's flow (1 thread), then scripts/route_detours.tcl (estimate; tree repair opened at -0.223 ns over 17 endpoints; 0 pins over 0.9 ns, 38 over 0.6 ns); detour check FAIL on 3 nets (129 over 3 times, 38.0 mm beyond half-perimeter, 2.9 mm of it in bank 0's channels), first-pass overflow 4,277, unrepaired global routes -0.543 ns and fast hold -0.031 ns",0.065,0.000,0.030,,,1952857
det19_a,16a5f2e,"as det19_base with cells over the macros placed by their routed box, loads joined back into their channel and the move off the macro rows after each repair (2 threads; 0 nets across a macro row placed, 142 exits); detour check FAIL on 1 net, u_lookup0.way_check[8] (118 over 3 times, 21.3 mm beyond, 0.05 mm in bank 0's channels), first-pass overflow 3,998, unrepaired global routes +0.081 ns and fast hold -0.031 ns",0.077,0.000,0.030,,,1953238
det19_a_route,16a5f2e,"route stage's session on det19_a from a copy of flow/route.tcl without the detour check (5 threads): global-route wire 7.75 m then 7.79 m, Metal2 25.3% of the demand, no overflow; after the stage's repair slow setup -0.083 ns (TNS -0.101 ns) and fast hold +0.020 ns; 42 pins over a limit after sizing",-0.083,-0.101,0.020,0,,
det19_b,16a5f2e*,"trial: as det19_a with 210 cells whose nets cross bank 0 moved from a channel's height to the edge of the next macro row (3 threads); detour check FAIL on 7 nets (138 over 3 times, 68.6 mm beyond), unrepaired global routes -1.357 ns; not kept",0.077,0.000,0.030,,,1953499
det19_c,16a5f2e*,"trial: as det19_b, 166 cells spread over the row's height, west column and the spine's first 105 um only (5 threads); detour check FAIL on 5 nets (139 over 3 times, 69.0 mm beyond), unrepaired global routes -0.701 ns; not kept",0.073,0.000,0.030,,,1953626
det19_d,16a5f2e*,"trial: as det19_c with the 166 cells moved to the edge of the nearer band (4 threads); east-west overflow at bank 0's channel T spine mouth 303 to 15, bank 0 spine edge 914 to 265; detour check FAIL on 2 nets of the odd bank's side (141 over 3 times, 62.0 mm beyond), unrepaired global routes -0.698 ns; not kept",0.077,0.000,0.030,,,1957665
det19_e,16a5f2e*,"trial: as det19_d for the 147 cells at channel T's height only (5 threads), then flow/route.tcl, which stopped at the detour check: FAIL on 2 nets (u_lookup1.way_check[8], u_lookup0.way_check[8]; 136 over 3 times, 64.5 mm beyond), unrepaired global routes -0.365 ns, first-pass overflow 3,523; not kept",0.077,0.000,0.030,,,1957454
det19_a_markers,16a5f2e,"det19_a's global route with route_detail.tcl of cbb76b3 (6 threads), stopped in iteration 2: buffered on global routes -0.013 ns and fast hold +0.052 ns; 73,337 and 55,129 markers after iterations 0 and 1",-0.013,-0.013,0.052,,55129,
eco_own_routes,b0d54d8,"ECO round on the base of eco_old_routes (route step only, same legalized repair and saved guides, 3 threads): untouched nets freed at markers or to diodes routed on guides from their own wires; markers 860, 415, 0 after attempts 1 to 3, detailed route 206 min, 5 antenna rounds to none left (a first start was stopped in its first antenna round); flow extraction: slow -1.190 ns TNS -42.5 ns, fast hold +0.025 ns, 289 / 24 / 7 pins over 0.6 ns, 114 untouched nets grown by over 50 um (23.6 mm)",-1.190,-42.475,0.025,,0,
density_50,c4a56d4*,"trial: global placement density 0.50 (4 threads); GPL-0323 divergence, reverted to iteration 408 at overflow 0.193; stopped in placement, not kept",,,,,,
routability_grt,c4a56d4*,"trial: routability-driven global placement on the global router's congestion at densities 0.55 and 0.50 (4 and 3 threads); openroad crashed (signal 8 in dpl::Opendp::pointOffMacro from the timing-driven repair in global placement); not kept",,,,,,
routability_rudy,c4a56d4*,"trial: routability-driven global placement on its own wire estimate, density 0.55 (4 threads); placed 6.06 m against 5.78 m, stopped after the tree; not kept",0.052,0.000,0.028,,,1988892
strap_151,c4a56d4*,"trial: TopMetal1 straps at 151.2 um (half the via stacks) on det19_a's placement (4 threads); global route 7.67 m, detour check PASS, first-pass overflow 3,633, +0.165 ns / fast hold +0.020 ns after the stage's repair, 71,127 markers after iteration 0 (det19_a 73,337); stopped there, not kept",0.166,0.000,0.052,,71127,
east_flush,0dadd27,"odd bank at the core's east edge, spine 614.72 um (4 threads to the global route); detour check PASS (119 over 3 times, 8.8 mm beyond), first-pass overflow 2,409, first global route 7.36 m, +0.032 ns / fast hold +0.044 ns after the stage's repair; route_detail.tcl on 8 threads: buffered -0.049 / +0.045 ns, markers 65,038, 46,673, 45,127, 15,822, 11,304, 9,369, 8,669, 8,004, 7,327 after iterations 0 to 8 (76% in the spine at channel T's height), stopped there",-0.049,-0.049,0.045,,7327,1936583
east_flush_exits,32c7084,"as east_flush with odd-bank channel nets led out by the spine in placement's routed box and no strips at the odd bank's east ends (4 threads); placed +0.335 ns, tree +0.082 / +0.029 ns, detour check PASS (116), first-pass overflow 2,252, +0.140 ns / fast hold +0.062 ns after the stage's repair, buffered +0.138 / +0.064 ns, 64,394 markers after iteration 0, stopped there",0.138,0.000,0.064,,64394,1937817
band_40,32c7084*,"trial: partial blockage of 40% maximum density over the spine at channel T's height during global placement (4 threads); the band fell from 51% to 20% cell area and the global placer's wire rose 11%; stopped after global placement, not kept",,,,,,
band_80,32c7084*,"trial: partial blockage of 80% maximum density over the spine at channel T's height during global placement (4 threads to the global route); band 41% after global placement and 47% after the tree (56% without), placed 5.66 m and +0.037 ns, tree +0.074 / +0.027 ns, detour check PASS (106), first-pass overflow 1,466, +0.189 ns / fast hold +0.054 ns after the stage's repair; route_detail.tcl on 8 threads: buffered +0.155 / +0.054 ns, markers 62,759, 43,059, 42,777, 11,286, 5,665 after iterations 0 to 4, stopped there",0.155,0.000,0.054,,5665,1944505
band_flow,7098599,"the spine band in the flow (make cts and flow/route.tcl on 4 threads, byte for byte band_80's placement, tree and global route); route_detail.tcl with a report after each iteration on 8 threads: buffered +0.155 / +0.054 ns, markers 62,759, 43,059, 42,777, 11,286, 5,665, 4,027, 3,111, 2,767, 2,330, 1,700, 964, 885, 637, 553, 523 after iterations 0 to 14 (382 of the last in two 50 um tiles at the spine's centre), then 160 nets over the antenna ratio and 598 diodes in round 1, whose route was still running at landing",0.155,0.000,0.054,,523,1944505
audit21_base,ff1e0f5,"global placement with the cone audit of the frozen RTL on the flow with the spine band (synthesized netlist of 7029918), 2 threads: 725 endpoints in 108 cones under 1.5 ns, worst -0.153 ns (ld0_rsp_data from u_lookup1.view_way), TNS -0.4 ns",-0.153,-0.4,,,,606091
audit21_aligner,ff1e0f5*,"trial, RTL not kept: the load pipes register one-hot rotation selects and per-byte bank selects with the size mask at SEL, so the aligner decodes no offset at ALN; bench 16 of 16, coverage 7 of 7, mutants 30 of 30 and 20 of 20, aligner proved equal by a yosys miter on a scratch copy; 2 threads: 760 endpoints in 90 cones under 1.5 ns, worst +0.351 ns, ld0 / ld1_rsp_data +0.380 / +0.491 ns, 128 / 127 of their bits still listed; 38,408 cells",0.351,0.0,,,,605137
audit21_aligner_lines,ff1e0f5*,"trial, RTL not kept: audit21_aligner with the line-fill buffer line and the merge stage's line registered at SEL in place of way 1 and way 0; bench 16 of 16 (coverage and mutants not run); 2 threads: 1,457 endpoints in 133 cones under 1.5 ns, worst +0.054 ns, a new SEL path through the buffer data's store-merge select; 39,280 cells",0.054,0.0,,,,611076
centre_reserve,1586e70*,"band_flow's tree database (frozen RTL of 7029918) through flow/route.tcl with the reserve of Metal3 0.45 and Metal5 0.35 over the spine's centre at channel T (4 threads): detour check PASS (104 nets, 8,900 um beyond), first-pass overflow 2,248, +0.101 ns / fast hold +0.054 ns after the stage's repair; route_detail.tcl with a report after each iteration on 8 threads: buffered +0.034 / +0.054 ns, markers 62,579, 42,693, 41,817, 8,264, 3,724, 2,054, 1,289, 1,103 after iterations 0 to 7, stopped there to free the cores (a first form reserving Metal2 and Metal3 at 0.5 failed the detour check: 6 nets over 5 times, 48,999 um beyond in the spine middle)",0.034,0.000,0.054,,1103,1944505
audit22_mend,1586e70,"global placement with the cone audit of the mended RTL (0d0df8f), CI's clone on 8 threads: 751 endpoints in 100 cones under 1.5 ns, worst +0.141 ns (u_arbiter.taken_before_load0 from u_lookup0.aln_way), load error flags +1.274 to +1.385 ns",0.141,0.0,,,,606403
mend_flow,1586e70,"the mended RTL (0d0df8f) with the reserve over the spine's centre: make cts and flow/route.tcl on 4 threads, detour check PASS (91 nets), first-pass overflow 2,119, +0.231 ns / fast hold +0.042 ns after the stage's repair; route_detail.tcl on 8 threads: buffered +0.164 / +0.049 ns, markers 61,130, 42,425, 41,392, 7,629, 2,831, 1,657, 1,218, 731, 532, 502, 202, 96, 48, 33, 27 after iterations 0 to 14; then 168 nets over the antenna ratio and 255 diodes in round 1, whose route left 10,128, 3,141, 2,664, 1,655, 1,481, 1,352 after its iterations 0 to 5 and was still running at landing",0.164,0.000,0.049,,27,1940025
mend_route,ffe957e,"mend_flow's build folder (tree and global route of the mended RTL 0d0df8f): route_detail.tcl of cde59a6 on 8 threads repeats the first route (61,130 ... 27 markers after iterations 0 to 14) into route_first.odb; flow/route_antenna.tcl (ffe957e, 8 threads): 168 nets over the antenna ratio, 255 diodes, all 168 nets routed again on guides from their own wires, markers 6,033, 371, 244, 83 after iterations 0 to 3, 4 nets left over the ratio; the repair round's extraction of the routed database (flow extraction) reads slow setup +0.109 ns, fast hold -0.047 ns, 20 slew and 16 fanout violations",0.109,0.000,-0.047,,83,
mend_route_repair,b7eec60,"mend_route's repair round (flow/repair.tcl, hold only, 8 threads, 84 min): 120 cells added, 226 nets routed again, 41 then 0 markers, one antenna round of 6 diodes; flow extraction slow setup +0.111 ns, fast hold -0.010 ns (TNS -0.030 ns), 25 slew and 16 fan-out violations at slow; then final and views",0.111,0.000,-0.010,,0,
mend_route_signoff23,b7eec60,"whole sign-off of mend_route's final database (signoff run signoff/dcu.toml -j 6 --record, the locked ir bar then 3%): SIGNOFF FAIL on slack only for the pending row dcu:slack with nothing under it, electrical OPEN with 19 pins over 0.9 ns at slow (worst _51536_/A1 1.464 ns) and 6 at typical, every other class passes; setup +0.325 ns, hold +0.040 ns, IR 0.248% VDD and 0.166% VSS, 95.863 mW; its runs/signoff.csv rows were lost with the working tree",0.325,,0.040,,0,958220
mend_route_eco,b7eec60,"ECO round (flow/eco.tcl, 8 threads, 113 min) on mend_route's final database: 441 cells added, 188 resized, 91 moved (0.14%), 1,303 nets routed again, 251, 117, 0 markers, antenna rounds of 41 and 1 diodes; flow extraction slow setup -0.089 ns, fast hold -0.026 ns (TNS -0.307 ns), 75 / 18 / 7 slew violations at slow / typ / fast; whole sign-off (-j 10 --record): SIGNOFF FAIL on slack only for the pending row dcu_eco:slack, electrical OPEN with 72 / 17 / 7 pins over 0.6 ns (worst place28447/A 1.101 ns), every other class passes including equiv, rtl and frozen; setup +0.011 ns, hold +0.027 ns, IR 0.235% VDD, 96.048 mW",0.011,,0.027,,0,965550
eco_slew_try,bc6445c*,"trial second ECO round (flow/eco.tcl with ECO_ROUND=slew, before split_slow_nets, 6 threads, 65 min) on a copy of mend_route_eco's database and extraction: 48 cells added, 14 resized, 128 nets routed again, 10 markers then 0; flow extraction slow setup +0.087 ns, fast hold -0.023 ns (TNS -0.194 ns), slew violations 42 / 16 / 5 at slow / typ / fast against 75 / 18 / 7; not kept",0.087,0.000,-0.023,,0,
mend_slew,bc6445c,"slew round of the base revision (flow/slew.tcl, 8 threads, 77 min) on mend_route's repaired database: 48 cells added (3 nets split), 116 nets routed again on saved guides, 240, 86, 0 markers, three antenna rounds of 32 diodes; flow extraction slow setup -1.702 ns (TNS -15.161 ns), fast hold -0.010 ns, 28 slew violations at slow up to 2.47 ns from detoured routes in the spine; taken out (502ff3e)",-1.702,-15.161,-0.010,,0,
mend_route_signoff,502ff3e,"whole sign-off of mend_route's final database (made again from its repair round's database) and of its ECO revision, side by side (-j 6 and -j 7, --record), with the locked 1% IR bar: dcu SIGNOFF OPEN, 28 passed, electrical open (19 / 6 pins over 0.9 ns at slow / typ), setup +0.325 ns, hold +0.040 ns, IR 0.248% VDD; dcu_eco SIGNOFF OPEN, 29 passed, electrical open (72 / 17 / 7 pins over 0.6 ns), setup +0.011 ns, hold +0.027 ns, IR 0.235% VDD, 0.14% of cells moved; own scripts: clock-net slew fails at slow in both (5 pins, worst 0.691 / 0.693 ns), the rest pass",0.325,,0.040,,0,958220
handoff_mend_route,502ff3e,"make handoff (2 threads) on mend_route's final databases: every view of dcu and dcu_eco written, 1,011 of 1,011 ports where the pin order file puts them; views at slow: clk flops mean 1.992 ns, macros mean 1.379 ns",,,,,,
tree_gates,c99587d,"tree stage of the mended RTL (0d0df8f) on mend_route's placement with the clock gates grouped above and below the spine's middle (8 threads, then again on 12): worst clock pin 0.433 ns at slow on the estimate against 0.617 ns, register arrivals 2.224 to 2.433 ns, slow setup +0.060 ns, fast hold +0.031 ns",0.060,0.000,0.031,,,1935170
long_trial,464d301*,"trial: long-route rounds on mend_route's sized database (route_global.odb, 3 and 4 threads, global routes only): buffer half-way between the pins and a route from scratch 18 then 16 other nets over the limit; only the changed nets routed again 18 then 17; buffer half-way along the guides 18, 1, 1, none after the third round, slow setup +0.164 ns",0.164,0.000,0.049,,,
long_route,464d301,"tree_gates' tree, route stage with the long-route rounds at the 0.9 ns limit (12 threads): 21 nets split, then 1, no pin over a limit on the last global route; first route left 3 markers; partial sign-off of route_first.odb: 13 pins over 0.9 ns at slow (worst ANTENNA_32/A 1.534 ns on u_lookup0.entry[34]), 2 at typical, setup +0.140 ns, hold +0.075 ns; antenna round 190 nets, 87 markers; stopped in its repair round",0.140,,0.075,,87,
long_route_06,2d0a688,"as long_route with the long-route bar at 0.6 ns (12 threads): 130 nets split, then 3 and 2; first route 76 min, 35 markers after iteration 14; partial sign-off of route_first.odb: 1 pin over 0.9 ns at slow (place31213/A 0.933 ns), none at typical, setup +0.239 ns, hold +0.078 ns; own clock-net check worst 0.414 ns at slow, 0.276 ns at typical; antenna round 173 nets, 261 diodes, 88 markers; repair round's extraction slow setup +0.081 ns, fast hold +0.065 ns, 1 slew violation, no cell added; its route of the marker nets was running at landing",0.239,,0.078,,88,

run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
synth_first,synthesis,,,,,,,20367a2,"47,689 cells, 10,616 registers; first full RTL"
synth_lane_cut,synthesis,,,,,,,c4324fb,"38,019 cells, 10,247 registers; lane pointers behind clock gates"
place_first,6_resize,-1.156,-2.29,,,,,fb9bde7,"only the two lockup links fail; functional worst +0.90 ns"
place_lockup,6_resize,1.01,0.00,,,,,1f9c0e9,"lockup latches at the flops they feed; shift worst +19.1 ns"
cts_first,7_cts,0.975,0.00,0.100,,,,b82a2b5,"estimated wires, all four scenes; SRAM clock lead 0.64 to 0.83 ns; 755 hold buffers, 0.58% of cell area"
grt_margins_40,8_grt,-1.778,-56.55,-0.084,1312,,,b82a2b5,"40 um outer margins, 30% kept back on every layer; overflow beside the accumulator row"
grt_first,8_grt,0.785,0.00,0.100,61,,1548757,b82a2b5,"60 um outer margins; central channel 20.5% Metal2, 30.1% Metal4, 2 tracks over"
route_first,9_route,0.872,0.00,0.053,,0,1548790,3f2a795,"extracted, all four scenes; 65% utilization"
cts_port_buffers,7_cts,0.981,0.00,0.100,,,,9549d66,"buffer on every port; 855 hold buffers, 0.64% of cell area"
grt_port_buffers,8_grt,0.807,0.00,0.100,67,,1547596,9549d66,"central channel 0 tracks over"
route_port_buffers,9_route,0.784,0.00,0.027,,0,1547601,9549d66,"sign-off slack, electrical and clocks pass: setup +0.571 ns, hold +0.092 ns; 1,145 hold buffers, 0.86% of cell area"
eco_first,eco,0.412,0.00,0.071,,0,1563532,18348e9,"updated kit; 2,856 withdrawn cells replaced, 99.86% of kept cells unmoved; sign-off setup +0.034 ns, hold +0.073 ns"
eco_margin,eco,0.717,0.00,0.070,,0,1564720,c4a0cb8,"setup repaired to a 0.4 ns margin; 99.54% unmoved; sign-off slack, electrical and frozen pass: setup +0.439 ns, hold +0.072 ns"
signoff_first,9_route,0.571,0.00,0.047,,0,1014153,25f244b,"whole sign-off: 29 checks pass, record has no row yet; IR 0.036%, power 40.9 mW"
signoff_second,9_route,0.571,0.00,0.047,,0,1014153,25f244b,"whole sign-off: 29 checks pass; record lacked wire_length_um, then recorded"
synth_review,synthesis,,,,,,,b9fbd41,"38,847 cells; crossing resets through reset_cross, idle-DS1 stuffing in the M12"
grt_review,8_grt,0.386,0.00,0.179,442,,,b9fbd41,"lane control placed in the outer margins beside the accumulator row, 316 tracks over there"
grt_margin_blockage,8_grt,0.561,0.00,0.134,78,,,6196331,"outer margins beside the macros kept free of cells"
route_margin_blockage,9_route,0.538,0.00,0.014,,0,,6196331,"flow extraction; same database from a second build"
signoff_third,9_route,0.431,0.00,0.082,,0,1031390,9b2028b,"whole sign-off with --record: SIGNOFF PASS, 29 checks; IR 0.034%, power 42.1 mW"
eco_review,eco,0.561,0.00,0.090,,0,,9b2028b,"flow extraction on the updated kit; 2,888 withdrawn cells replaced, 99.00% of kept cells unmoved"
signoff_eco_third,eco,0.278,0.00,0.084,,0,1049800,9b2028b,"whole ECO sign-off with --record: SIGNOFF PASS, 30 checks; frozen passes"
signoff_fourth,9_route,0.431,0.00,0.082,,0,1031390,cae1ff8,"whole sign-off, figures compared with the record: SIGNOFF PASS, 30 checks; mutants 28/30 and 17/20"
signoff_eco_fourth,eco,0.278,0.00,0.084,,0,1049800,cae1ff8,"whole ECO sign-off, figures compared with the record: SIGNOFF PASS, 31 checks"
synth_depth8,synthesis,,,,,,,32fc0a6,"37,063 cells, 9,718 registers at BITBUF_DEPTH 8 (nibble refill); 39,470 at 16 and 41,361 at 24"
grt_depth8,8_grt,0.788,0.00,0.099,186,,,32fc0a6,"186 tracks over the adjusted capacity, all with free tracks, 154 in the outer margins"
signoff_fifth,9_route,0.767,0.00,0.091,186,0,978319,a708629,"whole sign-off with --record: SIGNOFF PASS, 29 checks; mutants 27/30 and 19/20; power 42.6 mW"
signoff_eco_fifth,eco,0.722,0.00,0.095,,0,1000620,a708629,"whole ECO sign-off with --record: SIGNOFF PASS, 30 checks; 3,015 withdrawn cells replaced, 469 of 46,018 kept cells moved"
release_clean,9_route,0.767,0.00,0.091,186,0,978319,cd4e750,"make signoff from a clean checkout, 79 min: SIGNOFF PASS for both layouts, record 18 of 18 each, routed DEFs identical to a708629"
release_bars,eco,0.722,0.00,0.095,,0,1000620,cd4e750,"signoff run --release: SIGNOFF PASS m13_slice (30) and m13_slice_eco (31)"
power_trial,9_route,0.235,0.00,0.086,489,0,,,"trial layout of the gated RTL before its last two gates (uncommitted, ahead of d6fde04) with the rebuilt tree, 60 um margins: power 16.3 mW (signoff --only power); global route 489 tracks over, limit lifted for the trial"
first_1_1_frozen,9_route,0.223,0.00,0.096,4,0,980502,299040f,"make signoff --record from a clean checkout: SIGNOFF PASS, 29 checks; power 16.0 mW; north pins found 30 um off their release 1.0 places, so rerun at f34b1eb"
first_1_1_eco,eco,0.704,0.00,0.078,,0,1002710,299040f,"make signoff --record from a clean checkout: SIGNOFF PASS, 30 checks; power 16.5 mW; 3,231 withdrawn cells replaced, 614 of 44,076 kept cells moved"
release_1_1_frozen,9_route,0.155,0.00,0.079,8,0,964882,f34b1eb,"make signoff --record from a clean checkout, 106 min: SIGNOFF PASS, 29 checks; power 15.5 mW; mutants 26/30 and 19/20; timing model check fails (-0.204 ns against 0.147)"
release_1_1_eco,eco,0.212,0.00,0.065,,0,989686,f34b1eb,"make signoff --record from a clean checkout: SIGNOFF PASS, 30 checks; power 16.0 mW; 3,231 withdrawn cells replaced, 614 of 43,382 kept cells moved"
release_1_1_bars,eco,0.212,0.00,0.065,,0,989686,fdb7418,"signoff run --release on the databases of f34b1eb: SIGNOFF PASS m13_slice (30) and m13_slice_eco (31), record 18 of 18 each"
clones_first,9_route,0.274,0.00,0.085,,,,b5876d6,"sign-off slack only, 8 threads, working state before this commit: every clock gate cloned to at most 8 registers, no other change; gating checks still worst"
clones_scaled,9_route,0.383,0.00,0.091,,,,b5876d6,"sign-off slack only, working state before this commit: clones within 200 um, estimates scaled per corner, repair margins 0.3 / 0.6 ns; ECO +0.515 ns"
clones_rounds,9_route,0.618,0.00,0.084,2,0,1039842,b5876d6,"whole sign-off: repair repeated on the global route; ECO +0.457 ns; power 21.0 mW; crossings failed on the scan stitch (5 of 6)"
clones_selective,9_route,0.416,0.00,0.104,,,1013956,b5876d6,"sign-off slack and power only: only the 39 gates with under 2.0 ns before the tree cloned; 1,703 hold buffers; power 15.4 mW"
release_1_2_frozen,9_route,0.748,0.00,0.093,2,0,1035034,542e6f2,"make signoff SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 30 checks, record 18/18; power 21.7 mW; mutants 29/30 and 20/20; 2,331 spares; stopped at the scan chain description, mended at 8670d71"
release_1_2_eco,eco,0.486,0.00,0.084,,0,1054518,542e6f2,"make signoff SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 31 checks, record 18/18; power 22.3 mW; 3,231 withdrawn cells replaced, 193 of 47,449 kept cells moved, 2,331 spares kept"
patch_lane_pick_frozen,patch,-1.911,,0.042,,,,a9b1cb1,"patch stage timing: the lane's pick of the reading flag as the shared term, 13 spare gates; pick arrives at 6.5 to 7.0 ns"
patch_lane_pick_buffered_frozen,patch,-0.738,,0.042,,,,a9b1cb1,"patch stage timing: the same with spare buffers on the pick and 17 weak drivers on its paths"
patch_1_3_frozen,patch,0.351,0.00,0.093,,,1035034,06223c1,"sign-off whole run on the main checkout: 144 spare cells, 388 nets routed again; frozen, equiv, lvs, antenna, slack pass; electrical fails (two nets at 306 and 311 fF); power 21.79 mW recorded"
patch_1_3_eco,patch,-0.292,-0.73,0.085,,,,06223c1,"sign-off whole run on the main checkout: 154 spare cells, 394 nets routed again; frozen, equiv, lvs, antenna pass; slack and electrical fail"
patch_eco_buffer_pairs,patch,-0.841,-5.01,0.160,,,,804b9be,"working state before this commit, patch stage timing, ECO set: spare inverter pairs driving every load of three weak NAND2 nets of lane 1; 5 pins over the slew limit, 3 over 300 fF"
patch_eco_macro_rule,patch,-0.414,-2.31,0.160,,,,804b9be,"working state before this commit, patch stage timing, ECO set: an SRAM between a spare and its loads, source or reading flag counted as distance; worst path through lane 1's reading flag 18 net (0.207 pF)"
patch_eco_split_2,patch,-0.152,-0.19,0.162,,,,804b9be,"working state before this commit, patch stage timing, ECO set: reading flag 18 and its inverted copy read through spare copies; 7 slew and 1 capacitance pins over the limit, gates of weak NAND2 nets across lane 1's accumulator store"
patch_1_3_frozen_b,patch,0.174,0.00,0.042,,,,804b9be,"patch stage timing, frozen set: 143 spares, 398 nets routed again, three reading flags read inverted; no pin over a slew, capacitance or fanout limit"
patch_1_3_eco_b,patch,0.186,0.00,0.162,,,,804b9be,"patch stage timing, ECO set: macro rule and five reading-flag nets of lane 1 read through spare copies; 158 spares, 415 nets routed again; no pin over a limit"
signoff_1_3_frozen_main,9_route,0.399,0.00,0.093,,0,1035034,804b9be,"whole sign-off on the main checkout: 31 checks pass; electrical failed only on its stale pending row (removed after); power 21.79 mW; record 18/18"
release_1_3_frozen,patch,0.399,0.00,0.093,,0,1035034,83e0cd4,"make signoff SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 32 checks; power 21.8 mW; 143 spares used, 398 nets routed again, Metal1 to Metal5 changed; mutants 30/30"
release_1_3_eco,patch,0.228,0.00,0.081,,0,1054518,83e0cd4,"make signoff SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 31 checks; power 22.4 mW; 158 spares used, 415 nets routed again, Metal1 to Metal5 changed; no withdrawn cell"
synth_1_4,synthesis,,,,,,,d7d4a7b,"35,399 cells at sign-off's count, 9,753 registers; M23 settings copied once per field (27 flops)"
layout_1_4_grt,8_grt,,,,26,,,1840c7c,"working state before this commit: global route of the new netlist, 19 tracks at the east margin's mouth; detailed route 0 violations, routed wns 0.866 ns"
layout_1_4_m23_regions,4_place,,,,,,,1840c7c,"working state before this commit: an inclusive region per M23 under its DS3 pins; the placer took them as fences and raised its target density to 0.61; stopped at placement, not kept"
eco_1_4_no_post_route,eco,-0.181,-0.32,0.078,,0,,1840c7c,"working state before this commit, sign-off --only slack,electrical: a replaced NAND4's NAND2_1 on a 191 fF wire in lane 2's fetch decode; flow's extracted wns 0.130 ns"
eco_1_4,eco,0.172,0.00,0.078,,0,1067600,1840c7c,"sign-off --only slack,electrical after the post-route repair round (1 resize, 3 nets); flow's extracted wns 0.505 ns"
release_1_4_frozen,9_route,0.820,0.00,0.085,26,0,1050500,f2c4734,"--record runs and the whole run on the main checkout, the whole run unfinished at landing with every finished check passing; power 21.44 mW; 1,417 hold buffers"
release_1_4_eco,eco,0.172,0.00,0.078,,0,1067600,f2c4734,"--record runs and the whole run on the main checkout, unfinished at landing; power 21.98 mW; 302 of 48,392 kept cells moved, 3,143 withdrawn cells replaced"
release_1_4_frozen_release,9_route,0.820,0.00,0.085,26,0,1050500,2813d7b,"make signoff SIGNOFF_FLAGS=--release on a clean checkout, databases rebuilt (design of f2c4734): SIGNOFF PASS m13_slice, 31 passed, record 18 of 18, faults 3 of 3; power 21.44 mW; IR 0.40 mV; 6,112 s for the whole make signoff"
release_1_4_eco_release,eco,0.172,0.00,0.078,,0,1067600,2813d7b,"same run: SIGNOFF PASS m13_slice_eco, 31 passed, record 18 of 18; power 21.98 mW; IR 0.42 mV; 302 of 48,392 kept cells moved"
release_1_5_frozen_release,9_route,0.570,0.00,0.084,1,0,1043510,327189f,"make signoff SIGNOFF_FLAGS=--release on a clean checkout: SIGNOFF PASS m13_slice, 31 passed, record 18 of 18, faults 5 of 5; power 21.90 mW; IR 0.62 mV; 1,302 hold buffers; 7,886 s for the whole make signoff"
release_1_5_eco_release,eco,0.422,0.00,0.077,,0,1061530,327189f,"same run: SIGNOFF PASS m13_slice_eco, 31 passed, record 18 of 18; power 22.47 mW; IR 0.66 mV; 3,281 withdrawn cells replaced, 192 of 48,047 kept cells moved"
eco_1_5_case_held,eco,0.437,0.00,0.073,,0,,af5e14f,"working state before b6c1bc8, sign-off --only slack,electrical: electrical failed, 7 pins of a scan_en buffer tree at 2.837 ns against 2.507"
release_1_6_frozen_release,9_route,0.675,0.00,0.083,3,0,1048770,c253201,"make signoff SIGNOFF_FLAGS=--release on a clean checkout: SIGNOFF PASS m13_slice, 31 passed, record 18 of 18, faults 6 of 6; power 22.51 mW; IR 0.55 mV; 1,109 hold buffers; the run was stopped during the ECO configuration's gatesim and mutants"
release_1_6_eco_release,eco,0.507,0.00,0.071,,0,1067390,c253201,"same run, not finished: 26 checks passed (drc, lvs, slack, power, bench and coverage among them), gatesim and mutants still running when stopped; power 23.13 mW; IR 0.60 mV (main-checkout run); 3,174 withdrawn cells replaced, 153 of 48,301 kept cells moved"

run,commit,digit_bits,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
01_first_synthesis,b7c1851,4,synthesis,87278,23788,,7,,,,,quick synthesis of the first full top at 1000 ps (RVT only)
01_first_synthesis,919b308,4,synthesis,84961,,,18,,,,,after registering the adder operands
02_first_placement,b907f18,2,detail_place,72288,10050.65,55.8,-90.3,-178.8,0.8,,,flow synthesis; worst paths rst_n to pt_ready and bk_valid through the reset bypass
04_first_route,eb60027,2,final,85379,12100.4,56.8,34.0,0,12.0,3,0,flow synthesis 73021 cells; slack from the sign-off slack check; overflow in gcell edges over the layer reserve; DRC from the sign-off check
05_whole_signoff,2e8e6e2,2,signoff,85379,12100.4,56.8,34.0,0,12.0,3,0,whole sign-off FAIL on crossings only; crossings listed and passed alone
05_whole_signoff,39c5c3f,2,signoff,85379,12100.4,56.8,34.0,0,12.0,3,0,whole sign-off PASS (29 checks); own checks pass
05_whole_signoff,992aa09,2,signoff,85379,12100.4,56.8,34.0,0,12.0,3,0,make signoff from a fresh clone: PASS (28 checks; lock not applicable there); own checks pass
06_mutant_tests,deac55a,2,rtl,,,,,,,,,bench coverage and mutants on RTL: 27 of 30 and 18 of 20 with the delivery strobe caught; the other five fail the ring unit bench or the bank read check or the inverter unit bench or four-state runs
07_reset_tests,64b5e27,2,simulation,,,,,,,,,reset testbench: 20 of 20 runs pass with two-or-three-cycle reset windows; test-resets-bad fails on the short reset and on windows shifted either way
08_handoff_checks,7fd9f44,2,handoff,,,,,,,,,hand-off views checked on the final database: Liberty within 0.91 ps (SS) and 0.51 ps (FF) of flat timing; LEF; netlist proof and scan shift; SDC at both corners and modes; bad cases fail
09_hold_and_clock_tree,590d350,2,final,84544,12032.2,56.6,30.7,0,6.0,6,0,hold buffers 796 against 3488 (scan-in 82 against 2895) after clock root at the centre and stitch by clock gate with a 5 ps margin; flow's extracted timing
10_path_classes,590d350,2,final,84544,12032.2,56.6,30.7,0,6.0,,,worst path by class: stall +262.6/+98.5 and broadcasts +140.1/+45.9 ps setup SS/hold FF; internal sequencer path limits setup
11_eco_stage,345e682,2,eco,,,,,,,,,ECO stage on copies: clean layout copied through; made misses -82.7/-2.5 ps repaired to +4.0/+11.4 ps with no router violation; on 590d350 in make it changed nothing
12_congestion,590d350,2,global_route,84544,,,,,,6,0,overflow in one bundle of point write data beside the bank write-data logic; density band kept; reserve 0.25 on every layer
13_closure_signoff,b437dfd,2,signoff,84544,12032.2,56.6,37.8,0,5.9,6,0,whole sign-off PASS (28 checks) on the layout of 590d350 with the die area goal; figures recorded
14_release,f43ad1c,2,release,84544,12032.2,56.6,37.8,0,5.9,6,0,fresh clone: make signoff PASS (29 checks with record) and own checks pass; --release PASS; CI passed in a fresh clone in 10.5 min
15_eco1_layout,d71cb9b,2,eco1,84549,12033.1,56.6,30.7,0,6.0,,0,release 1.1 ECO on the routed 1.0 database: 7 cells added and 2 removed; 1 rewired; none moved; 11 nets rerouted and 5 new; no repair; chain 0 at 1815 flops
16_eco1_signoff,d71cb9b,2,signoff,84549,12033.1,56.6,37.8,0,5.9,6,0,whole sign-off of bucket_engine_eco1 PASS (29 checks) with frozen and goals; figures recorded; own checks of the ECO layout pass
17_release_1_1,61ba4dd,2,release,84549,12033.1,56.6,37.8,0,5.9,6,0,fresh clone: every stage rebuilt with equal netlists; --release PASS (30 checks) on the ECO; make signoff PASS on both levels with the own checks after the sign-off runs were put one after the other; CI passed in 9.4 min
18_release_1_2_layout,f7353ca,2,layout,84117,12074.7,56.4,37.7,0,7.2,0,0,release 1.2 from synthesis: pins from the 1.1 abstract; scan enable setup cut in the flow; clock gates copied by the tree builder (617); mean clk arrival 239.6 ps by the flow's estimate; seven trials
19_release_1_2_signoff,4efa640,2,signoff,84117,12074.7,56.7,42.3,0,7.1,0,0,whole sign-off of release 1.2 PASS (30 checks) with rebuilt; goals on drop 0.86% / power 74.0 mW / clk arrival 244.3 ps; faults 6 of 6; figures recorded
20_release_1_2,3ab6484,2,release,84117,12074.7,56.7,42.3,0,7.1,0,0,fresh clone: every stage rebuilt with equal netlists and DEF; make signoff PASS (31 checks with record) and own checks pass; --release PASS; CI passed in 9.1 min
21_sram_inputs_and_activity,9f76157,2,measure,84117,12074.7,56.7,,,,,,release 1.2 layout: every SRAM ce_in has at least +295.6 ps setup at SS so the gate enables stay combinational; enable shares 1.07 to 1.69% on the workload predict 50.10 mW
22_release_1_3_layout,86b1df1,2,layout,84216,12101.6,56.4,25.9,0,5.8,0,0,SRAM clock gates in place of the SRAM clock buffers; flow figures; second build at place density 0.605 for run-to-run noise (setup +19.5 ps); hold buffers 1288
23_release_1_3_signoff,342ba65,2,signoff,84216,12101.6,56.8,32.2,0,5.7,0,0,whole sign-off of release 1.3 PASS (30 checks) with rebuilt; goals on drop 0.82% / power 50.33 mW (goal 51.1) / clk arrival 245.1 ps; faults 9 of 9; figures recorded
24_release_1_3,6ec3bda,2,release,84216,12101.6,56.8,32.2,0,5.7,0,0,fresh clone: every stage rebuilt with equal netlists and DEF; make signoff PASS (31 checks with record) and own checks pass; --release PASS; CI passed in 9.5 min
25_release_1_4_measure,8e7979a,2,measure,86522,,,-141.1,,5.8,,,release 1.3 layout timed at 833 ps with the 1.2 GHz constraints: nine classes miss (window compare -141.1 ps; 2685 failing endpoints); the unchanged RTL built at 833 ps meets every class at +16.8 ps with 15.9% SLVT; its power 60.93 mW and drop 0.734% predict the grade
26_release_1_4_layout,3322a74,2,layout,82176,11911.8,56.0,23.9,0,8.1,0,0,1.0 GHz grade from synthesis of the 1.4 RTL; flow figures; second build at place density 0.605 (+29.5 ps); hold buffers 1887
26_release_1_4_layout,3322a74,2,layout,86805,,57.0,21.4,0,5.7,0,0,1.2 GHz grade from synthesis of the 1.4 RTL; flow figures; SLVT 11.2%; second build at place density 0.605 (+18.3 ps); hold buffers 1499
27_release_1_4_signoff_1000,d45e371,2,signoff,82176,11911.8,56.3,33.7,0,7.4,0,0,whole sign-off of the 1.0 GHz grade PASS (30 checks) with rebuilt; goals on drop 0.69% / power 49.49 mW (goal 51.1) / clk arrival 254.9 ps; faults 13 of 13; figures recorded
28_release_1_4_signoff_1200,2750596,2,signoff,86805,12360.4,57.4,27.5,0,5.7,0,0,first whole sign-off of the 1.2 GHz grade FAIL: clk arrival 266.2 ps over its band (root buffer copied by the tree builder); locked runs limits and infinity fail their sweep summary at 12:1 and stop coverage and mutants; sdc refuses the locked port limits; infinity faults uncatchable; power 60.69 mW; drop 0.73%
29_release_1_4_signoff_1200,b9028ae,2,signoff,86542,12198.0,57.0,21.2,0,5.8,0,0,1.2 GHz grade built without gate copies: clk arrival 257.6 ps; faults 13 of 13 on the scaled infinity run; drop 0.776% over its 0.75% goal (pending); bench coverage mutants gatesim sdc open; power 61.07 mW; second build 261.5 ps by the own measure
30_release_1_4,b9028ae,2,release,82176,11911.8,56.3,33.7,0,7.4,0,0,fresh clones: 1.0 GHz grade rebuilt to the same netlists and DEF; make signoff GRADES=1000 PASS (31 checks with record) and own checks pass; --release PASS (31 checks) after a first attempt lost six faults to a full disk; CI passed at 2c35ef2 in about 12 min
31_release_1_4_grid_1200,8257dc4,2,signoff,86264,12170.1,56.9,22.4,0,6.4,0,0,1.2 GHz grade with M6 straps at 2.7 um: drop 0.672% (goal 0.75%) / power 61.23 mW / clk arrival 253.6 ps; SIGNOFF OPEN on the locked items alone (goals pass); second build at density 0.605: drop 0.740% / arrival 260.7 ps; 1.0 GHz grade rebuilt to the same DEF; FF Liberty miss of pt_ready (4.4 ps)
32_release_1_4_fresh_clones,062fe4c,2,release,86264,12170.1,56.9,22.4,0,6.4,0,0,fresh clones: both grades rebuilt to the same netlists and DEFs; make signoff GRADES=1000 passed (SIGNOFF PASS 31 checks with record); GRADES=1200 at 904d317 SIGNOFF OPEN (26 passed incl. goals and record) on the locked items with the FF Liberty miss; first 1200 attempt killed for memory beside the 1000 run; make signoff now requires the SIGNOFF PASS line
33_liberty_check_and_tool_rows,3ed5b6e,2,handoff,,,,,,,,,Liberty check picks paths by arrival with reconvergence credit off: the FF miss of pt_ready (4.42 ps) was the worst-slack path (281.05 ps) against the latest arrival (285.11 ps) that the model gives; both grades pass at SS and FF (0.37 ps on that arc); sdc --only of the 1.2 GHz grade still refused by signoff 1.6d; its rows now marked tool:
34_fresh_clone_both_grades,3dcdd17,2,release,86264,12170.1,56.9,22.4,0,6.4,0,0,one fresh clone: both grades rebuilt to the DEFs of runs 31/32; make signoff GRADES="1200 1000": 1.0 GHz SIGNOFF PASS (31) with own checks; 1.2 GHz SIGNOFF OPEN (26 passed) on the locked rows alone with every own check passing (Liberty SS and FF); 1.0 GHz --release PASS (31); CI passed at 3dcdd17 in 14.9 min
35_clock_cell_padding_trial,9c67f7f,2,trial,86201,,,21.3,0,5.5,0,0,trial not adopted: one site of padding around clock buffers and gates in the 1.2 GHz grade; drop 0.651% / 0.738% at densities 0.60 / 0.605 (run 31: 0.672% / 0.740%) and arrival 253.9 / 260.7 ps; noise not reduced; worst spots are BUFx12f leaf buffers, one beside a clock gate in the next row
35_clock_cell_padding_trial,9c67f7f,2,trial,87088,,,22.1,0,5.5,0,0,second trial not adopted: clock tree without BUFx12f (BUFx8 and BUFx4f) in the 1.2 GHz grade; drop 0.941% / 0.655% at densities 0.60 / 0.605; arrival 254.5 / 279.1 ps (out of band); skew 41.2 / 49.4 ps; power 61.96 / 61.84 mW
36_grid_and_tree_1200,3261bcc,2,trial,86564,,,17.5,0,7.1,0,0,trial: 1.2 GHz grade with M5 straps at 2.7 um: drop 0.549% / 0.492% at densities 0.60 / 0.605 but mean clk arrival 267.5 / 288.3 ps (out of band); the tree's depth below spread clock gates flips with the placement; gate copies took the latency spread over three placements from 40 to 8 ps at the tree stage
36_grid_and_tree_1200,854eefd,2,signoff,87363,12366.8,57.1,33.6,0,5.9,0,0,adopted for the 1.2 GHz grade: M5 straps at 2.7 um and clock gate copies; whole sign-off SIGNOFF OPEN (25 passed) on the locked rows alone with goals: drop 0.527% arrival 246.8 ps power 60.84 mW; second build at 0.605: 0.511% and 251.1 ps; every own check passes; sdc --only again refused by signoff 1.6d
36_grid_and_tree_1200,6a28812,2,release,87363,12366.8,57.1,33.6,0,5.9,0,0,fresh clone: make signoff GRADES=1200 rebuilt the same DEF; SIGNOFF OPEN (26 passed with record 18/18) on the locked rows alone and every own check passed; the 1.0 GHz grade rebuilt to the DEF of release 1.4 in a second clone; CI passed at 6e5e252 in 28 min
37_release_1_5,8a12d16,2,trial,87466,,,24.7,0,5.6,0,0,trial: 1.2 GHz grade with the first LIMIT wait: worst setup path from pt_valid to u_filter.limit_q and 19.2% SLVT cells; the wait was rebuilt from registers (27c14d7)
37_release_1_5,27c14d7,2,signoff,82463,11931.2,56.4,25.8,0,6.9,0,0,1.0 GHz grade: LIMIT in mid-record and scan_en and reset pins timed in shift; whole sign-off SIGNOFF PASS (30 passed) drop 0.60% power 49.54 mW arrival 241.6 ps; faults 16 of 16 with the two new survivors as faults
37_release_1_5,27c14d7,2,signoff,87619,12344.4,57.3,15.8,0,5.1,0,0,1.2 GHz grade: first SIGNOFF PASS (30 passed) with the locked bench passing at 0.833 ns and sdc judging every port; drop 0.48% power 60.55 mW arrival 260.0 ps; faults 16 of 16
37_release_1_5,f49c923,2,release,87619,12344.4,57.3,15.8,0,5.1,0,0,fresh clone with an empty build: both grades rebuilt to the same netlists and DEFs (fa99434a and 1a1ec618); release bars not run

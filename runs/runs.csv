run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
corr_part_floorplan_01,before fe00181,placement (failed check),,,,,,
corr_part_place_01,before cb9a946,placement,-30.5,-103.5,-9.3,not routed,not routed,5690.7
corr_part_place_02,cb9a946 with flow before fe00181,placement,+7.7,0.0,-9.2,not routed,not routed,5708.3
corr_part_place_03,fe00181,placement,+15.9,0.0,-9.2,not routed,not routed,5702.2
corr_part_place_04,587aed5,placement,+15.8,0.0,-9.4,not routed,not routed,5701.8
dd_tracker_place_01,32ebb9e,placement,+55.2,0.0,+19.4,not routed,not routed,47672
corr_part_place_05,7d475af,placement,+15.8,0.0,-9.4,not routed,not routed,5701.8
dd_tracker_place_02,a75e503 on routed partition views,placement,+72.4,0.0,+19.1,not routed,not routed,47677
dd_tracker_route_01,7d475af,routing (func only),+69.4,0.0,+7.4,0,2 (M7 shorts at the tap risers),47945
dd_tracker_route_02,a75e503,routing,+30.1,0.0,+11.1,0,0,47927
corr_part_route_01,9208495,routing (sign-off FAIL: 7 checks),+22.7,0.0,+5.3,0,0,5841
corr_part_route_02,2bac7b0,routing (sign-off FAIL: gatesim and electrical),+13.8,0.0,+10.3,0,0,5874
corr_part_route_03,cbdaa9f,routing (partial sign-off),+12.4,0.0,+7.8,0,0,5867
dd_tracker_route_03,9ece938 on the partition routed at 16:29,routing,+22.9 (sign-off),0.0,+6.4 (sign-off),0,438 deck markers in 2 rules (router 0),47851
corr_part_signoff_02,0e2b111 on the layout of cbdaa9f,sign-off (FAIL only on a stale pending row),+18.3,0.0,+7.1,0,0,4444
corr_part_grid_01,1e2813d,routing (partial sign-off: 10 checks pass; M4.W.3 0 on the whole die),+18.3,0.0,+7.1,0,0,4444
dd_tracker_grid_01,421cc72,routing (partial sign-off: grid routing drc lvs ir power slack pass),+20.4 (sign-off),0.0,+10.2 (sign-off),0,0 (router 0),47863
corr_part_signoff_03,02b1b14,sign-off PASS,+18.3,0.0,+7.1,0,0,4444
corr_part_scan_01,58d6086,routing,+28.0,0.0,+10.3,0,0,5890
corr_part_signoff_04,3770365,sign-off PASS,+34.2 (sign-off),0.0,+10.2 (sign-off),0,0,4467
dd_tracker_route_04,3770365,routing (H-tree wire match 4.11% failed),+14.8,0.0,+9.8,0,0,47865
dd_tracker_route_05,f0508b5 with one row of cuts in every top stack,routing,+75.8,0.0,+10.9,0,0,47857
dd_tracker_route_06,4ad3459,routing,+29.4,0.0,+9.4,0,0,47846
dd_tracker_signoff_02,4ad3459,sign-off FAIL on two closed pending rows,+35.8 (sign-off),0.0,+8.7 (sign-off),0,0,47846
signoff_clean_01,8093c90,make signoff PASS at both levels,+35.8 (top sign-off),0.0,+8.7 (top sign-off),0,0,47846
dd_tracker_route_07,a06b7e2,routing,+61.1,0.0,+8.6,0,0,47854
signoff_clean_02,a06b7e2,make signoff PASS at both levels,+70.3 (top sign-off),0.0,+7.6 (top sign-off),0,0,47854
dd_tracker_route_08,a06b7e2 with two rows of cuts over the SRAMs (not kept),routing,+20.6,0.0,+11.1,0,0,
signoff_clean_03,b33921b,make signoff PASS at both levels,+70.3 (top sign-off),0.0,+7.6 (top sign-off),0,0,47854
dd_tracker_eco1_01,5d6bc6e,ECO on the routed top of a06b7e2; sign-off PASS (dd_tracker_eco1),+70.3 (sign-off),0.0,+7.6 (sign-off),0,0,47856
signoff_clean_04,719cac9,make signoff PASS on corr_part dd_tracker and dd_tracker_eco1,+70.3 (top sign-off),0.0,+7.6 (top sign-off),0,0,47856
dd_tracker_ir_03,524c730 with the sample ring on the middle line,routing and IR (top's own VSS 0.67%),+26.5,0.0,+10.4,0,0,
handoff_sdc_02,524c730 with the stand-alone shift constraints changed,stand-alone constraints (OpenSTA times every port),,,,,,
corr_part_spares_01,0ee7d39,sign-off PASS with 24 spare clusters and decap fill,+33.1 (sign-off),0.0,+10.8 (sign-off),0,0,4482
dd_tracker_spares_01,0ee7d39,sign-off FAIL (equiv undecided on an AXI spare flop; record),+33.4 (sign-off),0.0,+9.0 (sign-off),0,0,47977
signoff_clean_05,27c2e91,make signoff PASS at both levels,+47.1 (top sign-off),0.0,+9.1 (top sign-off),0,0,47953
signoff_clean_06,73bd109,make signoff PASS at both levels; release bars PASS (release_03),+47.1 (top sign-off),0.0,+9.1 (top sign-off),0,0,47953
dd_tracker_eco2_01,dae92ba,metal-only change on the routed 2.0 top; sign-off FAIL (levels: partition GDS of another date in the build; record),+30.0 (sign-off),0.0,+9.1 (sign-off),0,0,47953
dd_tracker_eco2_02,f5910de,metal-only change on the routed 2.0 top; sign-off PASS (dd_tracker_eco2) with --record,+30.0 (sign-off),0.0,+9.1 (sign-off),0,0,47953
signoff_clean_07,040f91a,make signoff PASS on corr_part dd_tracker and dd_tracker_eco2; release bars PASS (release_04),+30.0 (2.1 top sign-off),0.0,+9.1 (2.1 top sign-off),0,0,47953
corr_part_trial_01 (800 ps netlist),9a6be56 with the grade's constraints,placement,+8.5,0.0,+9.0,,,4481
corr_part_trial_01 (941 ps netlist),9a6be56 with the grade's constraints,placement,-38.1,-2674.3,+7.3,,,
corr_part_layout_1250_01 v1,39c7168 with the placer's repairs kept and the first Vt stage,routing,+9.6,0.0,+9.7,0,0,4508
corr_part_layout_1250_01 v2,39c7168,routing (sign-off corr_part_1250 PASS but record),+13.2 (sign-off),0.0,+9.2 (sign-off),0,0,4457
corr_part_layout_1250_01 v3,39c7168 with the placer's second pass kept,routing,+8.8,0.0,+6.5,0,0,4485
corr_part_layout_1250_01 p2,55f76ef with setup repair of every path,routing,+7.8,0.0,+8.0,0,0,4495
corr_part_layout_1250_01 p3,55f76ef,routing,+4.1,0.0,+10.0,0,0,4409
signoff_dev_01,449e598,sign-off PASS on corr_part_1250 corr_part dd_tracker_1250 dd_tracker,+11.5 (corr_part_1250) and +18.9 (dd_tracker_1250),0.0,+7.0 (top) and +9.8 (partition),0,0,4438
dd_tracker_pins_01,d9f8741,routing (flat timing PASS in both grades),+58.7,0.0,+7.6,0,0,
signoff_clean_08,d9f8741,make signoff PASS on corr_part_1250 corr_part dd_tracker_1250 dd_tracker,+11.5 (corr_part_1250) and +63.5 (dd_tracker_1250),0.0,+7.8 (top) and +9.8 (partition),0,0,4438
release_05,3ad5846 (build of d9f8741),release bars PASS on corr_part_1250 corr_part dd_tracker_1250 dd_tracker; make handoff 122 files,+11.5 (corr_part_1250) and +63.5 (dd_tracker_1250),0.0,+7.8 (top) and +9.8 (partition),0,0,4438
ci_scan_01,b3044fb,CI failed at the scan shift check (partition verilated twice at once); check rebuilt serially and passes,,,,,,
dd_tracker_ir_04,d9f8741,power and IR of dd_tracker_1250 with the partitions at 0.001 mW: top own drop 0.87% VDD and 0.73% VSS (plan 0.5%),,,,,,
signoff_clean_09,4d5ceec,make signoff PASS on corr_part_1250 corr_part dd_tracker_1250 dd_tracker (layouts as signoff_clean_08),+11.5 (corr_part_1250) and +63.5 (dd_tracker_1250),0.0,+7.8 (top) and +9.8 (partition),0,0,4438
release_06,4d5ceec,release bars PASS on corr_part_1250 corr_part dd_tracker_1250 dd_tracker; make handoff 122 files,+11.5 (corr_part_1250) and +63.5 (dd_tracker_1250),0.0,+7.8 (top) and +9.8 (partition),0,0,4438
ci_time_01,e13da93,CI 20 of 20 in 12.6 minutes alone with the sign-off runs in the background (23.6 before),,,,,,
flat_extraction_01,dec7100,flat timing of both grades on the sign-off's extraction: setup +10.8 (1.25 GHz) against +4.1 on the router's; router's net capacitance about 10% higher,+10.8 (1.25 GHz flat),0.0,+7.4 (flat FF),,,
power_baseline_01,4d5ceec,power of release 3.0 over the steady window: tracker 248.01 mW (1.25 GHz) and 216.37 mW; top's standard cells 6.86 and 5.84 mW,,,,,,
gating_trial_01,before 3e9004f,route of both levels with the clock gates: partition 37.79 mW (cells 16.24) and tracker 160.3 mW at 1.25 GHz; partition design area 5956 um2 (about 57.2%); partition SE slew fails,+4.2 (router) +13.2 (sign-off),0.0,+9.7 (partition sign-off),0,,5956 (design area)
gating_area_01,48b676c,partition routed with chains by gate and roots sized by load: design area 5897 um2 (56.7%) against 5956; top without gates behind gates: skew 61.3 ps (100.7 before) and H-tree 1.50% (2.30 before),-2.3 (partition router) +26.6 (top router),-3.2,+9.8 (partition) +9.9 (top),0,,5897 (design area)
mutants_02,4f2d2bd,top's mutants with the gate closure check as an extra bench: 26 of 30 and 19 of 20 in both grades (23 of 30 with the locked bench alone),,,,,,
ci_gating_01,4f2d2bd,CI 22 of 22 in a clean clone with an empty home folder in 24.8 minutes beside make signoff,,,,,,
signoff_clean_10,4f2d2bd,make signoff PASS: SIGNOFF PASS on corr_part_1250 corr_part dd_tracker_1250 dd_tracker and every project check in 98 minutes; partition 37.83 mW and tracker 160.52 mW at 1.25 GHz,+14.5 (corr_part_1250) and +14.8 (dd_tracker_1250),0.0,+9.9 (partition) and +11.2 (top),0,0,4471 (partition cells)
release_07,4f2d2bd,release bars of corr_part_1250 on the build of signoff_clean_10: SIGNOFF PASS (29 passed); the other three configurations not run,+14.5,0.0,+9.9,0,0,
handoff_sdc_03,bedd639,stand-alone constraints of the gated design on the layouts of signoff_clean_10: the writer reads the AXI gate lookup by instance and keeps scan_en at 1 in shift with the gates' test pins at 0; handoff-sdc-check 0.00 ps in all three sets and handoff-sdc-paths PASS,,,,,,
ci_release40_01,bedd639,CI 22 of 22 in a clean clone with an empty home folder in 17 minutes beside make signoff,,,,,,
signoff_clean_11,bedd639,make signoff PASS at the release commit of 4.0: SIGNOFF PASS on corr_part_1250 corr_part dd_tracker_1250 dd_tracker and every project check in 81 minutes; layouts equal to signoff_clean_10's; make handoff built 126 files from the clean tree,+14.5 (corr_part_1250) and +14.8 (dd_tracker_1250),0.0,+9.9 (partition) and +11.2 (top),0,0,4471 (partition cells)
release_08,bedd639,release bars on the build of signoff_clean_11: PASS on corr_part_1250 and corr_part; FAIL on dd_tracker_1250 and dd_tracker on the mutant bar alone (23 of 30 against 26); a first run of dd_tracker_1250 also failed faults on a full disk,+14.5 (partition) and +14.8 (top),0.0,+9.9 and +11.2,0,0,
hold_buffers_01,bedd639,trace of the top's 2732 hold buffers (8.2%): 1655 after global routing in front of 1068 endpoint pins; largest groups partition return and neighbour outputs into peak merge and neighbour relay,,,,,,
hold_trial_01,bedd639 with the trial's two lines,trials of the top's hold repair in scratch copies of the signoff_clean_11 build (tree and route steps): HB1xp67 to HB4xp67 freed for hold repair 2566 hold cells and 161.2 um2 against 2732 and 229.1; margin 5 ps 2720 and 227.9; not signed off and not in the release,+26.9 (A) and +7.4 (B) router func SS,0.0,+10.7 (A) and +11.3 (B) router func FF,0,0 (router),161.2 and 227.9 (hold cells)
ci_release40_02,b633cf5,CI 22 of 22 in a clean clone with an empty home folder in 14 minutes alone on the machine,,,,,,
doc_figures_01,1e87d6e,19 port statements of the interface manual and specification checked against the RTL by reading and two probe simulations; all as given except the AXI readies after rst_n (handshakes seen at the fifth clk edge so the manual gives the sixth),,,,,,
por_reset_01,1e87d6e,power-on bench of 256 random start states of the whole top: 0 of 256 pass on the 4.0 divider (31 with AXI outputs high in the reset or at the first edges after it) and 256 of 256 on the divider that runs through por_n; por_n to the AXI gate's enable +53.9 ps setup SS at 1.25 GHz,+22.0 (top timing group),0.0,+8.8,,,
htree_route_01,25cfc80,root net of the H-tree routed in its planned corridors: root-to-tap wire match 0.59% against 2.21% (trunks 158.78 and 158.50 um against 163.46 and 159.59); router setup +15.4 and hold +8.9 on the working build,+15.4 (router func SS),0.0,+8.9 (router func FF),0,0,
ci_release41_01,9c0cd6f,CI 22 of 22 in a clean clone with an empty home folder in 16.5 minutes beside make signoff,,,,,,
signoff_clean_12,9c0cd6f,make signoff PASS of release 4.1: SIGNOFF PASS on corr_part_1250 corr_part dd_tracker_1250 dd_tracker and every project check in 71 minutes; partition layout equal to 4.0's; top 160.47 mW at 1.25 GHz; H-tree wire match 0.59%,+14.5 (corr_part_1250) and +17.9 (dd_tracker_1250),0.0,+9.9 (partition) and +7.9 (top),0,0,2891 (top cells)
release_09,5a0d4d7,release bars on the build of signoff_clean_12: PASS on corr_part_1250 and corr_part; FAIL on dd_tracker_1250 and dd_tracker on the mutant bar alone (23 of 30 against 26) as at release 4.0; make handoff built 126 files from the clean tree,+14.5 (partition) and +17.9 (top),0.0,+9.9 and +7.9,0,0,
ci_release41_02,52b2545,CI 22 of 22 in a clean clone with an empty home folder in 14 minutes alone on the machine,,,,,,
doc_figures_02,fb34f48,code store window and nco_valid latency of the interface manual checked against the RTL by reading and probe simulations (1868 blocks; 37328 dwells with one map read; three runs of random map reads); lone accesses as given with three cases of a pair that wait and the reads behind a waiting write added; nco_valid at 2953 or 2954 and never later,,,,,,
ci_doc_figures_01,4630523,CI 22 of 22 in a clean clone with an empty home folder in 15.5 minutes alone on the machine,,,,,,
doc_figures_03,84c9053,code store window of the interface manual checked against the RTL by reading reg_file and a probe simulation (1260 blocks): a code store read accepted at 571 waits behind a write to any address outside the code store in its AXI cycle; no other write or read outside the code store changes the sentence's figures,,,,,,
ci_doc_figures_02,41705bd,CI 22 of 22 in a clean clone with an empty home folder in 14 minutes alone on the machine,,,,,,
map_read_01,e2dba9e,unit bench of map reads outside a hold at the top ports: 80 reads in every part of the broadcast in both axi_aclk phases answered OKAY within the block schedule bound and equal to their cells under a hold; the issue fault caught (faults 27 of 27); probe with blocks 2625 cycles apart: a read waited 2322 cycles through the next block's header and samples (interface manual corrected after run map_read_02),,,,,,
ci_map_read_01,0b55f4c,CI 22 of 22 in a clean clone with an empty home folder in 16.7 minutes alone on the machine; unit benches with map_read pass and the top faults 27 of 27,,,,,,
map_read_02,a4dceeb,probe of map reads outside a hold with blocks 2625 cycles apart (11730 reads in 52 runs): longest wait 2330 cycles (accepts 580 and 581 in both axi_aclk phases) and 2332 with a write outside the code store or 2338 with a waiting code store write in the read AXI cycle; interface manual AXI transfers corrected,,,,,,
ci_map_read_02,e288f64,CI 22 of 22 in a clean clone with an empty home folder in 18.3 minutes alone on the machine; documents of the map read wait,,,,,,

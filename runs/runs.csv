run,stage,outline_um,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record,note
1,global route estimate,2086.56x1391.04,-2.919,-342.621,-0.267,1743,,983193,58.1,place_01_first.rst,"east region 160 um, side halos 20 um; WNS -12.209 at global route"
2,global placement failed,2086.56x1391.04,,,,,,,,place_02_output_fence.rst,"output scaling in an exclusive fence; GPL-0305"
3,global route estimate,2086.56x1391.04,-3.375,-364.345,-0.255,0,,980589,58.0,place_03_channel_bands.rst,"east region 360 um, side halos 40 um, channel bands; WNS -4.146 at global route"
4,global route estimate,2064.00x1375.92,-1.608,-163.318,-0.259,0,,1025727,60.8,place_04_outline.rst,"outline from 828,400 um2; output multiply split in the RTL; WNS -2.141 at global route"
5,global route estimate,2103.84x1402.38,-0.110,-0.143,-0.264,0,,962575,56.4,place_04_outline.rst,"outline from 887,600 um2; carry-save gain multiply; WNS -0.507 at global route"
6,global route estimate,2103.84x1402.38,0.091,0.000,-0.242,0,,974619,56.8,place_04_outline.rst,"written bit copied per adder; WNS -0.663 at global route"
7,global route estimate,2103.84x1402.38,-0.334,-1.105,-0.279,0,,974295,56.8,place_04_outline.rst,"clock pins moved to the east end of the west region; WNS -0.553 at global route"
8,clock tree and repair,2103.84x1402.38,0.076,0.000,0.050,,,,,cts_01_first_tree.rst,"clusters of 8, buffers every 100 um; 1,051 hold buffers, mostly on the table SRAM inputs; placement parasitics"
9,routed trial (no global-route repair),2103.84x1402.38,-1.771,-116.100,-0.281,0,0,,60.9,route_01_trial.rst,"clock-tree database of run 8, scan not stitched; sign-off timing on the routed block: 105 slew and 79 capacitance violations, 71 clock pins over 150 ps at typical"
10,routed with global-route repair,2103.84x1402.38,-1.897,-58.481,-0.083,0,0,,61.1,route_01_trial.rst,"eight stitched chains; global-route repair buffered 33 nets and added 155 hold buffers; sign-off: 37 slew and 28 capacitance violations, 41 clock pins over 150 ps"
11,clock tree: stock,2103.84x1402.38,0.040,0.000,0.050,,,,61.1,cts_02_clock_split.rst,"1,358 hold buffers; clk_core skew 0.436 ns; 32 clock pins over 150 ps at typical (placement wires)"
12,clock tree: -no_insertion_delay,2103.84x1402.38,0.030,0.000,0.050,,,,60.6,cts_02_clock_split.rst,"606 hold buffers; skew 0.989 ns; 53 clock pins over 150 ps"
13,clock tree: -no_insertion_delay with 60 um buffers and 50 um clusters,2103.84x1402.38,0.030,0.000,0.050,,,,61.0,cts_02_clock_split.rst,"624 hold buffers; skew 0.991 ns; 53 clock pins over 150 ps"
14,clock tree: repair_clock_nets 150 um,2103.84x1402.38,-0.030,,-1.700,,,,,cts_02_clock_split.rst,"broke the tree's balance; dropped"
15,clock tree: far sinks split at 100 um,2103.84x1402.38,0.020,0.000,0.050,,,,61.6,cts_02_clock_split.rst,"1,446 hold buffers; skew 0.627 ns; no clock pin over 120 ps; chosen"
16,clock tree: far sinks split at 70 um,2103.84x1402.38,0.030,0.000,0.050,,,,61.9,cts_02_clock_split.rst,"1,500 hold buffers; skew 0.627 ns; no clock pin over 120 ps"
17,clock tree: -no_insertion_delay and split at 100 um,2103.84x1402.38,0.020,0.000,0.050,,,,61.0,cts_02_clock_split.rst,"524 hold buffers; skew 1.257 ns; no clock pin over 120 ps"
18,whole sign-off (run 10 after a whole-route ECO),2103.84x1402.38,-1.260,-132.194,-0.015,0,0,1113726,61.5,signoff_00_stitched.rst,"work tree, 6 threads; 8 checks passed, 15 more passed every item but a stale pending row; drc clean; 54 clock pins over 150 ps"
19,whole sign-off (make signoff in a clean clone),2092.32x1394.82,-1.486,-84.073,-0.140,0,7,1123092,62.5,signoff_01_first.rst,"frozen RTL, outline at 54%; one ECO round without register copies; 24 checks passed; open: slack, electrical, drc (7 via collisions at the bank column's edge), mutants"
20,second ECO round with register copies,2092.32x1394.82,-3.937,-948.700,-0.005,0,2,1126815,62.7,signoff_02_copies.rst,"56 copies of 4 registers; copies kept their register's leaf clock (1,027 ps slew) and weak fanout buffers drove long wires; duplication turned off"
21,supply-via clean-up on run 19,2092.32x1394.82,,,,0,0,1123092,62.5,drc_01_supply_vias.rst,"19 supply shapes removed; drc, grid, lvs, antenna, routing and macros pass"
22,clock tree: run 19 settings again,2092.32x1394.82,0.050,,0.050,,,1113886,62.2,cts_03_skew.rst,"placed database of run 19; same tree (466 split, 1,422 hold buffers); clk_core skew 0.830 slow / 0.642 typ, insertion mean 3.173 ns (placement wires); 0.853 on global-route wires"
23,clock tree: macro clusters of 8 within 100 um,2092.32x1394.82,0.000,,0.050,,,,,cts_03_skew.rst,"1,303 hold buffers; skew 0.728 / 0.619; insertion mean 3.021"
24,clock tree: as 23 with -balance_levels,2092.32x1394.82,0.000,,0.050,,,,,cts_03_skew.rst,"tree identical to run 23"
25,clock tree: as 23 with buffers every 200 um,2092.32x1394.82,0.000,,0.050,,,,,cts_03_skew.rst,"1,123 hold buffers; skew 0.780 / 0.659; insertion mean 2.623"
26,clock tree: as 23 with clock-gate copies at 400 um,2092.32x1394.82,0.030,,0.050,,,,,cts_03_skew.rst,"161 copies; 1,091 hold buffers; skew 0.741 / 0.574; insertion mean 2.636"
27,clock tree: as 26 with branch alignment,2092.32x1394.82,0.000,,0.050,,,,,cts_03_skew.rst,"702 alignment buffers; 1,149 hold buffers; skew 0.378 / 0.313; insertion mean 2.956"
28,clock tree: as 27 with register-tree leaves,2092.32x1394.82,0.010,,0.050,,,,,cts_03_skew.rst,"walk missed split buffers under inner buffers; skew 0.713 / 0.555"
29,clock tree: as 28 with split buffers included,2092.32x1394.82,0.000,,0.050,,,,,cts_03_skew.rst,"963 alignment buffers; 1,149 hold buffers; skew 0.281 / 0.293; insertion mean 2.955"
30,clock tree: as 29 with buffers every 200 um,2092.32x1394.82,0.010,,0.050,,,,,cts_03_skew.rst,"871 alignment buffers; 1,098 hold buffers; skew 0.295 / 0.296; insertion mean 2.683; 0.739 on global-route wires"
31,clock tree: as 30 with shared alignment buffers,2092.32x1394.82,-0.010,,0.050,,,,,cts_03_skew.rst,"190 alignment buffers; 1,210 hold buffers; skew 0.303 / 0.258; insertion mean 2.790; 0.989 on global-route wires (gate copy across an SRAM)"
32,clock tree: as 31 without alignment,2092.32x1394.82,0.020,,0.050,,,,,cts_03_skew.rst,"1,146 hold buffers; skew 0.728 / 0.561; insertion mean 2.421; 1.398 on global-route wires"
33,clock tree: as 31 with no gate group across an SRAM,2092.32x1394.82,0.000,,0.050,,,1108858,62.0,cts_03_skew.rst,"238 copies, 226 alignment buffers; 1,113 hold buffers; skew 0.264 / 0.270; insertion mean 2.592; 0.451 on global-route wires"
34,clock tree: as 33 with buffers every 100 um,2092.32x1394.82,0.010,,0.050,,,,,cts_03_skew.rst,"175 alignment buffers; 1,218 hold buffers; skew 0.248 / 0.237; insertion mean 2.822; 0.448 on global-route wires"
35,clock tree: as 33 through the edited flow scripts,2092.32x1394.82,0.000,,0.050,,,1108823,62.0,cts_03_skew.rst,"clk_cfg aligned too (skew 0.213 to 0.164); 1,102 hold buffers; clk_core skew 0.264 / 0.270 / 0.249 fast; chosen"
36,routed with two ECO rounds on sign-off parasitics,2092.32x1394.82,-2.171,-42.290,0.022,0,,,,closure_01_stages.rst,"RTL of 96f6981 (register copies), 20% slew and capacitance margins, platform RC, run 19's tree; global route -1.348 to +0.002; routed -2.479 (46 endpoints), after round 1 -2.015, after round 2 -2.171 with 21 slew and 16 capacitance misses"
37,global route with the fitted layer RC,2092.32x1394.82,-0.009,-0.000,-0.029,0,,,,closure_01_stages.rst,"RTL of a04f2c8; tree stage -0.663 to -0.182, 1,739 hold buffers; global route -1.145 (26 endpoints) to -0.009"
38,global route with the new tree,2092.32x1394.82,-0.008,-0.000,0.050,0,,1129945,62.8,closure_01_stages.rst,"as 37 with gate copies, macro clusters, 200 um buffers and branch alignment; tree stage +0.002, 1,372 hold buffers, skew 0.359 slow (placement wires); global route -0.839 (42 endpoints) to -0.008"
39,whole sign-off (make signoff in a clean clone),2092.32x1394.82,-0.141,-0.276,0.051,0,0,1138730,63.1,signoff_03_closure.rst,"commit b753954, second ECO round run again with c358cbc after RSZ-0074; SIGNOFF OPEN, 26 checks passed; open: slack (3 endpoints), electrical (5 slew, 5 capacitance), mutants (25 of 30); drc clean"
40,trial: anchors on run 39's netlist (regions dropped),2092.32x1394.82,-1.366,,,143,,,,closure_04_anchors.rst,"placement report on the global-route estimate, ideal clocks; regions diverged (GPL-0305); one linear lane map, chains stitched before anchoring (605 mm)"
41,whole run of b7e6ba4 stopped in global routing,2092.32x1394.82,0.097,,0.050,55,,,,closure_04_anchors.rst,"tree stage figures; 143 gate copies, 1,394 hold buffers, 188 rebuffer cells removed; GRT-0116 with 55 overflowing edges at the bank channels' ends"
42,global route trials on run 41's tree,2092.32x1394.82,-0.198,,,0,,,,closure_04_anchors.rst,"Metal3 0.4 and Metal5 0.1: no overflow, -1.656 before repair; clock nets on Metal2 to Metal5 still overflowing"
43,whole run of 9f2bdf8 stopped in global routing,2092.32x1394.82,-1.271,,,0,,,,closure_04_anchors.rst,"kept bank adders, control logic anchored; tree stage +0.02 setup, 1,555 hold buffers, 159 gate copies, no rebuffer run; GRT-0183 in the reroute after hold repair; Metal3 at 0.3 on the same tree: +0.165 setup, +0.051 hold, no overflow"
44,whole sign-off (make signoff in a clean clone),2092.32x1394.82,-3.070,-32.97,0.052,0,0,1139708,63.1,closure_04_anchors.rst,"commit 391b22e; SIGNOFF OPEN, 27 checks passed; open: slack (38 endpoints), electrical (3 slew, 4 capacitance); mutants pass (26 of 30); 3.81 m of wire; routed -3.372 before the ECO"
45,whole run of bc99e79 stopped in the second ECO round,2092.32x1394.82,-0.249,-0.978,0.049,0,0,,,closure_05_free_sums.rst,"capture, port and control anchored; sum registers and lanes free; 3.233 m routed; -0.862 before the ECO; the machine was replaced during the second round, no verdict"
46,whole run of bc99e79 with no anchors stopped in the second ECO round,2092.32x1394.82,-0.471,-2.01,0.050,0,0,,,closure_05_free_sums.rst,"PMR_ANCHORS = none, adjustments 0.65 0.5 0.15 0.15; 3.160 m routed; -0.506 before the ECO; the machine was replaced during the second round, no verdict"
47,whole run of 3da02b3 stopped before scripts/signoff.sh,2092.32x1394.82,-0.249,-0.978,0.049,0,0,,,closure_05_free_sums.rst,"run 45's flow, ECO setup margin 0.05; identical to run 45 through the first round; second round -0.550, first round's block restored; stopped by hand since run 48 had closed setup"
48,whole sign-off (make signoff in a clean clone),2092.32x1394.82,0.143,0,0.046,0,0,1133621,62.9,closure_05_free_sums.rst,"commit 0e2e12d (ECO setup margin 0.35); make eco stopped at eco_keep after the second round and was finished by hand at d96a557; SIGNOFF OPEN, 28 checks passed; open: electrical (2 slew, 2 capacitance); 3.25 m of wire; 67.7 mW"
49,third ECO round on a copy of run 48's block,2092.32x1394.82,0.084,0,0.041,0,,,,closure_05_free_sums.rst,"commit ecd2e7b, limit fixes after the full repair; repair_design's wire buffers gave 5 slew and 1 capacitance misses; stopped before sign-off"
50,limits stage on a copy of run 48's block then sign-off,2092.32x1394.82,0.145,0,0.045,0,0,1133768,62.9,closure_05_free_sums.rst,"scripts/eco_limits.sh at e9e610a (9 drivers sized up, 5 buffers by SRAM pins, 40 nets rerouted), scripts/signoff.sh at c6cb473; SIGNOFF PASS, 29 checks passed; no electrical miss; 3.25 m of wire; 67.7 mW"
51,whole sign-off for release 1.1 (make signoff in a clean clone),2092.32x1394.82,0.145,0,0.045,0,0,1133768,62.9,signoff_04_release.rst,"commit cafdd88; make eco stopped at the first eco_keep save on the routed block's failing slack run and went on in the same clone at 19da3a7; every stage as runs 48 and 50, final database equal to run 50's; signoff run --release: SIGNOFF PASS, 30 checks passed; 3.25 m of wire; 67.7 mW"
52,whole run of 19da3a7 in a clean clone,2092.32x1394.82,,,,,,,,signoff_04_release.rst,"started beside run 51 at the same thread count; make eco ran without a stop, -0.862, -0.121 and +0.143 ns as run 51; in the limits stage when this was written, no verdict recorded"
53,whole run of release 1.1's commit aa33bd4 in a clean clone,2092.32x1394.82,0.145,0,0.045,0,0,1133768,62.9,signoff_04_release.rst,"make signoff NUM_CORES=7, uninterrupted, 4 h 32 min; ECO -0.862, -0.121, +0.143 ns and limits stage as run 51; 6_final.odb equal to run 51's; scripts/signoff.sh 8 passed, 0 failed; SIGNOFF PASS, 29 checks passed"
54,tree and global route trial: leaves sized,2092.32x1394.82,0.212,,,0,,,,cts_05_power_tree.rst,"run 51's 3_place.odb; leaves sized for 150 ps at the slow corner, no dummy loads, delay chains kept, alignment with buf_4; clock 17.40 mW and block 55.21 mW at global route (stock 29.44 and 67.34)"
55,tree and global route trial: leaves sized without delay chains,2092.32x1394.82,0.215,,,0,,,,cts_05_power_tree.rst,"as run 54 with the delay chains taken out and the alignment on buf_2; clock 13.64 mW, block 51.44 mW, 1,534 hold buffers at global route; the flow's tree since 360341a"
56,tree trial: gate copies folded,2092.32x1394.82,0.21,,,,,,,cts_05_power_tree.rst,"as run 55 with PMR_CLOCK_GATE_SPAN 800 and PMR_CLOCK_GATE_MIN 8: 67 copies, clock 12.64 mW after the tree, wider spread (0.380 ns from 1% to 99%); not taken"
55,power tree (run 55) taken on through detailed route and the ECO rounds,2092.32x1394.82,-1.033,,0.050,0,0,,,eco_03_estimate.rst,"in its trial folder from global route; sign-off before the ECO -1.082 ns; round 1 -0.291, round 2 (resize only) -1.033 ns with hold +0.050; clock-pin slew fails on 13 pins (worst 204.7 ps at typical); stopped in the limits stage"
57,power tree with the clock buffers sized up after the repair,2092.32x1394.82,-1.137,,-0.011,0,0,,,cts_05_power_tree.rst,"run 55's set-up with pmr_raise_clock_buffers at the end of the tree stage; routed without ECO; sign-off clocks pass (clock-pin slew 104.0 ps at typical, port skew 0.385 ns); clock networks 14.00 mW and block 51.90 mW on sign-off's typical extraction with run 51's activity"
58,first ECO round of run 55 with PMR_ECO_ESTIMATE=changed,2092.32x1394.82,-0.010,,-0.037,,,,,eco_03_estimate.rst,"copy of run 55's folder at the start of its first round; estimate before routing +0.229 ns (run 55: +0.177); sign-off after the reroute -0.010 ns on 1 endpoint, hold -0.037 ns (run 55: -0.291, -0.033)"
60,second ECO round of run 58 with flow/eco.tcl of 43a42f4,2092.32x1394.82,-0.911,,0.050,,,,,eco_04_new_nets.rst,"copy of run 58's folder; round's estimate +0.355 ns with the repair's new nets unestimated; sign-off after the reroute -0.911 ns behind new sg13g2_buf_1 repair buffers (fanout24765 531 fF)"
61,second ECO round of run 58 with new nets estimated,2092.32x1394.82,0.255,,0.050,,,,,eco_04_new_nets.rst,"as run 60 with a placement estimate on every net and sign-off's SPEF read back before the repair; 18 cells resized against 10; one capacitance miss left (fanout24765 515 fF) for the limits stage"
59,whole run (make signoff) of 43a42f4; ECO rounds at 89253e6,2092.32x1394.82,-0.586,,0.047,0,0,1066203,,eco_04_new_nets.rst,"first whole run of the power tree; routed -0.676 ns hold -0.022; stopped at make eco and went on in the same clone at 89253e6 (new nets estimated); round 1 +0.002 hold -0.028, round 2 -0.586 hold +0.047 (kept); SIGNOFF FAIL on slack alone, 28 checks pass; power 52.05 mW, clock-pin slew 104.3 ps; 1,669 hold buffers"
62,whole run (make signoff) of 7638348,2092.32x1394.82,-0.676,,-0.022,,,,,eco_04_new_nets.rst,"same flow as run 59 up to the ECO; routed to the same -0.676 ns; stopped in its first round once run 59's second round had failed"
64,second ECO round of run 58 with resizing and pin swaps only,2092.32x1394.82,0.234,,0.050,,,,,eco_04_new_nets.rst,"as runs 60 and 61 with flow/eco.tcl of ddff46f: no repair_design, no buffering in the setup repair; 17 cells changed; estimate +0.322 ns"
65,tree and global route trial: SRAM clocks not aligned,2092.32x1394.82,0.200,,,0,,,,cts_06_sram_clocks.rst,"run 59's 3_place.odb with PMR_CLOCK_ALIGN_SRAMS=0 (four threads); 401 alignment buffers (463); 667 hold buffers at the tree and 77 at global route (1,534 and 114); global-route repair met its 0.2 ns margin; wire 4.221 m"
66,tree and global route trial: control of run 65,2092.32x1394.82,0.145,,,0,,,,cts_06_sram_clocks.rst,"run 59's 3_place.odb with the flow of ddff46f (four threads); equals run 59's tree stage (1,534 hold buffers) and global route (114; repair stopped at 0.145 ns); wire 4.266 m"
63,whole run (make signoff) of ddff46f; release 1.2,2092.32x1394.82,0.177,0,0.049,0,0,1066065,60.6,signoff_05_release.rst,"clean clone, uninterrupted, 2 h 27 min on 7 threads; routed -0.676 ns as run 59; round 1 +0.002 hold -0.028, round 2 +0.177 hold +0.049 (kept), limits stage unchanged; SIGNOFF PASS pmr: 29 passed; scripts/signoff.sh 9 passed; power 52.05 mW, clock networks 14.14 mW; 1,669 hold buffers"
67,whole run (make signoff) of 082469b; release 1.2,2092.32x1394.82,0.198,0,0.051,0,0,1051341,60.1,signoff_06_release.rst,"SRAM clocks left out of the alignment; clean clone, uninterrupted, 2 h 13 min on 7 threads; routed -0.779 ns hold -0.053; round 1 +0.192 hold -0.018, round 2 +0.198 hold +0.051 (kept); SIGNOFF PASS pmr: 29 passed, scripts/signoff.sh 9 passed; signoff run --release PASS (30) at 8620e45; 51.62 mW, clock networks 13.80 mW; 787 hold buffers"
68,rebuild of release 1.2 (make eco-limits) from 6651b03,2092.32x1394.82,0.198,0,0.051,0,0,1051341,60.1,eco_05_saturation.rst,"clean clone, 7 threads, 1 h 48 min; 6_final.def and 6_final.v byte for byte those of run 67, so make rebuilds release 1.2 exactly; start of the saturation ECO"
69,saturation ECO trials 1 to 9 on run 67's database,2092.32x1394.82,,,,,,,,eco_05_saturation.rst,"eco/sat_eco.tcl from the start each time, 4 to 8 threads; placement pulled by the tie net, clock leaves 1.3 mm away, 24,366 router violations from global-route wires left by the antenna repair, DRT-1231, 291 new nets without guides, antenna violations that the repair's diodes missed; each fixed in the script"
70,saturation ECO trials 10 to 13 on run 67's database,2092.32x1394.82,0.189,,-0.029,0,0,,,eco_05_saturation.rst,"routed to the end; trial 10 FAIL (fanout 9 on six pins, setup -0.114, hold -0.341 on the counter's scan inputs), trial 12 hold -0.086, trial 13 setup +0.189 hold -0.029 (one scan input); fixes in eco/sat_eco_build.tcl"
71,saturation ECO trial 14 on run 67's database,2092.32x1394.82,0.189,0,0.016,0,0,,,eco_05_saturation.rst,"SIGNOFF PASS pmr-sat: 30 passed (not the release run); 304 cells added, 0 moved, removed or resized, 1,055 nets rerouted; 51.80 mW, clock networks 13.87 mW; chains 838 to 865; scan shift, reset_x and clock power pass"
72,whole run (make signoff) of 44f8fd2; release 1.3,2092.32x1394.82,0.189,0,0.016,0,0,1056984,60.3,signoff_07_release.rst,"clean clone, uninterrupted, 2 h 40 min on 7 threads; release 1.2 rebuilt byte for byte (6_final.def, 6_final.v of run 67) and signed off again (SIGNOFF PASS pmr: 29 passed, 9 steps passed; --release PASS 30); ECO 6_final.def and 6_final.v byte for byte run 71's; SIGNOFF PASS pmr-sat: 30 passed, scripts/signoff.sh 9 passed; signoff run signoff/pmr_sat.toml --release PASS (31); 304 cells added, 0 moved, removed or resized, 1,055 nets rerouted; 51.80 mW, clock networks 13.87 mW"
73,saturation ECO half of make signoff (make signoff-sat) of 44f8fd2 on run 68's release 1.2 block,2092.32x1394.82,0.189,0,0.016,0,0,1056984,60.3,signoff_07_release.rst,"clean clone, 7 threads, ahead of run 72's ECO; 6_final.def and 6_final.v byte for byte run 71's; SIGNOFF PASS pmr-sat: 30 passed, scripts/signoff.sh 9 passed; signoff run signoff/pmr_sat.toml --release PASS (31)"
74,"detailed route (stopped)",2092.32x1394.82,0.202,,0.050,0,,,,signoff_08_release.rst,"release 1.3's RTL from synthesis without spares or SRAM pin buffers, 4 threads; 56,555 logic cells; global-route repair met its 0.2 ns margin; stopped in detailed routing to free the machine"
75,"floorplan (stopped)",2092.32x1394.82,,,,,,,,signoff_08_release.rst,"first spare stage with the SRAM pin buffers; stopped before placement when the reviewed stage replaced it (run 76)"
76,"limits stage (working copy of 0287424 with 3ffcbca's ECO fix)",2092.32x1394.82,0.093,0,0.033,0,0,1077300,61.0,spares_01_clusters.rst,"52 spare clusters, 1,011 cells; 405 + 16 SRAM pin buffers; ECO round 1 stopped with GRT-0013 (unbuffer move), fixed and resumed; ECO states -0.997/-0.059, +0.014/-0.156, +0.096/+0.046; limits +0.093/+0.033, 0 electrical misses; tie nets named as tie cells (structure); spare supply pins on no net (grid)"
77,"detailed route (stopped)",2092.32x1394.82,,,,0,,,,signoff_08_release.rst,"clean clone of 10bef50; stopped once run 76 showed the ECO's GRT-0013, which it would have met"
78,"whole run (make signoff) of 3ffcbca",2092.32x1394.82,0.093,0,0.033,0,0,1077300,61.0,signoff_08_release.rst,"clean clone, 7 threads; every stage equal to run 76's but the tie-net names; limits +0.093/+0.033, 0 electrical misses, worst SRAM pin 82% of its slew limit; SIGNOFF FAIL pmr: 26 passed; failed: grid, ir (1,806 spare supply pins on no net, fixed in 6f62b17), clocks (port_valid CLK 217.3 ps at typical); other 8 steps of signoff.sh pass; 52.68 mW, clock networks 14.19 mW, skew 0.887 ns"
79,"final report (stopped)",2092.32x1394.82,,,,0,,,,signoff_08_release.rst,"clean clone of 6f62b17, 8 threads; stopped at 09:33, since it could not end in the session and would repeat run 78's clock-pin slew miss"
80,"clock tree (stopped by its own stage)",2092.32x1394.82,,,,,,,,signoff_08_release.rst,"clean clone of 4b574b8, 14 threads; spares fixed after detailed placement, and the clock-gate placement moved a spare clock gate (ODB-0359); the placed database passes the floorplan check, 0 of 49,899 row positions uncovered; fixed in 201270f"
81,"whole run (make signoff) of 201270f, sign-off step stopped",2092.32x1394.82,0.089,0,0.051,0,,,,signoff_08_release.rst,"clean clone, 14 threads, started 14:43; routed clean at 15:33; sign-off on the routed block -0.995/-0.023; ECO round 1 split no clock net, -0.044/+0.045; round 2 kept +0.089/+0.051; limits stage unchanged; its sign-off run had passed 28 checks (grid, ir, clocks, electrical, slack, lvs among them) when the session ended it in drc at 16:46; scripts/signoff.sh rerun on its finished build from 17:12 (7 threads)"
82,"whole run (make signoff) of 201270f, stopped",2092.32x1394.82,,,,,,,,signoff_08_release.rst,"clean clone, 8 threads, started 17:12; stopped in global placement at 17:14, since run 81's final block showed bank 5 A_ADDR[6] at 95.3% of its slew limit, which this run would repeat"
83,"whole run (make signoff) of e63d8e5",2092.32x1394.82,0.089,0,0.051,0,0,1077625,61.0,signoff_08_release.rst,"clean clone, 8 threads, 3 h 4 min without a stop; every stage to the ECO rounds equal to run 81; limits stage: 3 buffers at SRAM address pins, worst SRAM slew 83.4%, load 45.3%; SIGNOFF PASS pmr: 29 passed, all 9 steps of signoff.sh pass; 52.74 mW, clock networks 14.27 mW, skew 0.770 ns; its folder was written during its sign-off by a second make (same content), so run 84 is the release run"
84,"whole run (make signoff) of e63d8e5",2092.32x1394.82,0.089,0,0.051,0,0,1077625,61.0,signoff_08_release.rst,"the release run: clean clone, 14 threads, 2 h 12 min without a stop, nothing else run in its folder; databases equal to run 83's; limits stage kept (3 buffers, worst SRAM slew 95.3% to 83.4%); SIGNOFF PASS pmr: 29 passed, all 9 steps of signoff.sh pass; signoff run --release on its block (clean clone of 7ddb5bf, pending empty): SIGNOFF PASS pmr: 30 passed"
85,"flow (make eco-limits) of f3554fc, release 1.4.1, then ECO trials",2092.32x1394.82,0.018,0,0.051,0,,,,signoff_09_release.rst,"clean clone, 8 threads; routed -0.841/-0.064; ECO rounds -0.428/+0.035 and -0.059/+0.050 (bank 5 A_MEN); limits stage at 10% -0.111, thrown away; third round +0.017/+0.051; limits at 10% -0.167, thrown away; limits at 5% kept +0.018/+0.051, no electrical miss, no SRAM pin over 95%"
86,"flow (make eco-limits) of e63d8e5, release 1.4 rebuilt",2092.32x1394.82,0.089,0,0.051,0,,,,signoff_08_release.rst,"clean clone, 6 threads; routed -0.995/-0.023, rounds -0.044/+0.045 and +0.089/+0.051, limits stage kept at +0.089/+0.051 as in run 84; runs/clock_gate_copies_86.tsv from its final block"
87,"whole run (make signoff) of 952dd30, stopped",2092.32x1394.82,,,,,,,,signoff_09_release.rst,"clean clone, 7 threads; stopped in detailed routing when run 85's second round ended at -0.059 ns, which this run would repeat"
88,"whole run (make signoff) of 1818597, stopped",2092.32x1394.82,,,,,,,,signoff_09_release.rst,"clean clone, 10 threads, three ECO rounds; stopped in detailed routing when run 85's limits stage at 10% after the third round was thrown away with bank 1 A_ADDR[3] over its slew limit, which this run would repeat"
89,"whole run (make signoff) of 8d05312, stopped",2092.32x1394.82,,,,,,,,signoff_09_release.rst,"clean clone, 10 threads, three ECO rounds and the limits stage at 5%; routed clean at -0.841/-0.064 as run 85; stopped at 22:05 in its first ECO round so that CI could run before landing"
90,"whole run (make signoff) of 289c8fa, continued at 8b30a88",2092.32x1394.82,0.017,0,0.051,0,0,1081941,61.1,signoff_09_release.rst,"clean clone, 10 threads; every stage through the limits stage equal to run 85 (5_route.odb md5 9f9ff663); make stopped at the wire stage, whose reader refused the parasitics check's status open; the wire stage and scripts/signoff.sh then ran in its folder at 8b30a88 (same flow inputs, 7 threads): SIGNOFF PASS pmr: 28 passed, 9 of 9 steps; release 1.4.1's block"
91,"whole run (make signoff) of 8b30a88",2092.32x1394.82,0.017,0,0.051,0,,1081941,61.1,signoff_09_release.rst,"clean clone, 8 threads, beside run 90's sign-off; uninterrupted through the wire stage; 3_place, 4_cts, 5_route, 6_final.odb, .def and .v equal run 90's by md5; its scripts/signoff.sh had not ended at landing (no verdict)"

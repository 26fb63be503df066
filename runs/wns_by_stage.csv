run,stage,source,corner,wns_ns,tns_ns,note
19,placement,estimate_parasitics -placement with the platform's setRC.tcl,slow,-0.576,-3.134,3_place.odb and 3_place.sdc; rc_01_layer_calibration.rst
19,placement,estimate_parasitics -placement with flow/layer_rc.tcl,slow,-0.662,-4.668,3_place.odb and 3_place.sdc; rc_01_layer_calibration.rst
19,global route,estimate_parasitics -global_routing with the platform's setRC.tcl,slow,-0.674,-16.766,final netlist routed again by global_route after its detailed wires were removed; rc_01_layer_calibration.rst
19,global route,estimate_parasitics -global_routing with the measured layer RC uncorrected,slow,-2.348,-225.952,same global routes; layer figures not divided by the global-route length ratios
19,global route,estimate_parasitics -global_routing with flow/layer_rc.tcl,slow,-1.503,-61.008,same global routes; rc_01_layer_calibration.rst
19,final,flow's OpenRCX extraction (6_final.spef),slow,-0.931,-26.550,same file at both corners; C_UNIT 1 pF
19,final,sign-off extraction (slow_1p08V_125C.spef and fast_1p32V_m40C.spef),slow,-1.486,-84.073,timed in OpenROAD with 6_final.sdc; matches sign-off
19,sign-off,signoff timing func slow_1p08V_125C,slow,-1.486,-84.073,signoff_01_first.rst
36,placement,estimate_parasitics -placement with the platform's setRC.tcl (ideal clocks),slow,-0.090,-0.090,RTL of 96f6981; closure_01_stages.rst
36,clock tree,flow's repair report after the tree (platform RC),slow,-0.145,,closure_01_stages.rst
36,global route,flow's repair before / after (platform RC),slow,-1.348,-60.8,after repair +0.002
36,routed,sign-off (signoff run --only slack),slow,-2.479,-35.541,before any ECO round
36,eco 2,sign-off (signoff run --only slack),slow,-2.171,-42.290,after two rounds on sign-off parasitics alone
37,clock tree,flow's repair report after the tree (fitted RC),slow,-0.182,,before repair -0.663
37,global route,flow's repair before / after (fitted RC),slow,-1.145,-9.7,after repair -0.009
38,clock tree,flow's repair report after the tree (fitted RC),slow,0.002,0.000,new tree
38,global route,flow's repair before / after (fitted RC),slow,-0.839,-10.0,after repair -0.008
39,clock tree,flow's repair report after the tree (fitted RC),slow,0.002,0.000,same database as run 38's tree stage with the enable repair
39,global route,flow's repair before / after (fitted RC),slow,-0.730,-7.1,after repair -0.133 on 2 endpoints
39,routed,sign-off (signoff run --only slack),slow,-1.207,-17.162,before any ECO round; 56 endpoints
39,eco 1,sign-off (signoff run --only slack),slow,-0.250,-2.404,16 endpoints; the round's own view read +0.050
39,eco 2,sign-off (signoff run --record),slow,-0.141,-0.276,3 endpoints; the round's own view read -0.025
44,clock tree,flow's repair report after the tree (fitted RC),slow,0.020,,"margin 0.2 ns; no rebuffer run of 4 or more; 1,555 hold buffers"
44,global route,flow's repair before / after (fitted RC),slow,-0.659,-7.2,"after repair +0.165 on 1 endpoint under the margin; the routed block then read 3.5 ns worse"
44,routed,sign-off (signoff run --only slack),slow,-3.372,-195.1,"before any ECO round, 218 endpoints; bank 4 sum[27] into lane 2 through a 547 fF net"
44,eco 1,sign-off (signoff run --only slack),slow,-0.987,-14.92,"after the first round, 47 endpoints; lane 0 select_high into its product sums"
45,global route,flow's repair before / after (fitted RC),slow,-0.192,,after repair +0.201; 215 hold buffers
45,routed,sign-off (signoff run --only slack),slow,-0.862,-11.34,"before any ECO round, 45 endpoints; bank 6 sum[4] into lane 5's product sums"
45,eco 1,sign-off (signoff run --only slack),slow,-0.249,-0.978,"after the first round; the repair's own estimate was +0.111"
46,global route,flow's repair before / after (fitted RC),slow,0.058,,after repair +0.176
46,routed,sign-off (signoff run --only slack),slow,-0.506,-8.25,before any ECO round
46,eco 1,sign-off (signoff run --only slack),slow,-0.471,-2.01,"after the first round; the repair's own estimate was +0.074"
48,global route,flow's repair before / after (fitted RC),slow,-0.192,,"after repair +0.201; 215 hold buffers (as run 45)"
48,routed,sign-off (signoff run --only slack),slow,-0.862,-11.34,before any ECO round (as run 45)
48,eco 1,sign-off (signoff run --only slack),slow,-0.121,-0.176,"after the first round, 2 endpoints; the repair's own estimate was +0.343"
48,eco 2,sign-off (signoff run --only slack),slow,0.143,0,"after the second round; the repair's own estimate was +0.211"
48,sign-off,signoff run --record,slow,0.143,0,"hold +0.046 (fast); typical +1.376, fast +1.702"
47,eco 2,sign-off (signoff run --only slack),slow,-0.550,,"margin 0.05: the repair's own estimate was +0.056; the first round's block (-0.249) restored"
49,eco 3,sign-off (signoff run --only slack),slow,0.084,0,"third round with limit fixes on run 48's block; hold +0.041"
50,limits stage,sign-off (signoff run --only slack electrical),slow,0.145,0,"on run 48's block; hold +0.045; electrical misses 8 to 0 (both modes)"
50,sign-off,signoff run --record,slow,0.145,0,"SIGNOFF PASS; hold +0.045 (fast); typical +1.377, fast +1.703"
51,global route,flow's repair before / after (fitted RC),slow,-0.192,,"after repair +0.201; 215 hold buffers; stage databases equal to run 48's"
51,routed,sign-off (signoff run --only slack),slow,-0.862,-11.34,before any ECO round (as run 48)
51,eco 1,sign-off (signoff run --only slack),slow,-0.121,-0.176,"after the first round; the repair's own estimate was +0.343 (as run 48)"
51,eco 2,sign-off (signoff run --only slack),slow,0.143,0,"after the second round; the repair's own estimate was +0.211 (as run 48)"
51,limits stage,sign-off (signoff run --only slack electrical),slow,0.145,0,"hold +0.045; electrical misses 8 to 0 (both modes); final database equal to run 50's"
55,global route,global-route estimate after the repair,slow,0.215,,power tree; 105 hold buffers added at global route
55,routed,sign-off (signoff run --only slack),slow,-1.082,,"before the ECO rounds; hold -0.030"
55,eco 1,sign-off (signoff run --only slack),slow,-0.291,,"the round's own estimate before routing +0.177; hold -0.033"
55,eco 2,sign-off (signoff run --only slack),slow,-1.033,,"resize-only round; its estimate before routing +0.352; hold +0.050"
57,global route,global-route estimate after the repair,slow,0.089,,"clock buffers sized up after the tree's repair; 103 hold buffers added at global route"
57,routed,sign-off (signoff run --only clocks slack electrical),slow,-1.137,,"before any ECO round; hold -0.011; clocks pass"
58,eco 1,sign-off (signoff run --only slack),slow,-0.010,,"PMR_ECO_ESTIMATE=changed; the round's own estimate before routing +0.229; hold -0.037"
63,global route,global-route estimate after the repair,slow,0.145,,"repair stopped short of its 0.2 ns margin on one endpoint; 1,534 hold buffers after the tree and 114 at global route"
63,routed,sign-off (signoff run --only slack),slow,-0.676,-7.024,"before any ECO round; hold -0.022; equal to run 59"
63,eco 1,sign-off (signoff run --only slack),slow,0.002,,"the round's own estimate before routing +0.320; hold -0.028"
63,eco 2,sign-off (signoff run --only slack),slow,0.177,,"resizing and pin swaps only; the round's estimate +0.351; hold +0.049; kept"
63,final,sign-off (signoff run --record),slow,0.177,,"SIGNOFF PASS; typical +1.381, fast +1.717; hold +0.049"
67,global route,global-route estimate after the repair,slow,0.200,,"repair met its 0.2 ns margin; 667 hold buffers after the tree and 77 at global route"
67,routed,sign-off (signoff run --only slack),slow,-0.779,-6.196,"before any ECO round; hold -0.053"
67,eco 1,sign-off (signoff run --only slack),slow,0.192,,"the round's own estimate before routing +0.205; hold -0.018"
67,eco 2,sign-off (signoff run --only slack),slow,0.198,,"resizing and pin swaps only; the round's estimate +0.351; hold +0.051; kept"
67,final,sign-off (signoff run --release),slow,0.198,,"SIGNOFF PASS; typical +1.381, fast +1.717; hold +0.051"
71,eco repair (saturation ECO),estimate_parasitics -placement with run 67's sign-off SPEF on the nets of release 1.2,slow,0.20,,"eco/sat_eco_build.tcl after repair; hold +0.05 on the same estimate"
71,final (saturation ECO),sign-off (signoff run signoff/pmr_sat.toml),slow,0.189,0,"SIGNOFF PASS pmr-sat; typical +1.379, fast +1.716; hold +0.016 at the fast corner"
72,"final (release 1.2, rebuilt)",sign-off (scripts/signoff.sh and signoff run --release),slow,0.198,,"SIGNOFF PASS; typical +1.381, fast +1.717; hold +0.051; byte for byte run 67's block"
72,"final (saturation ECO, release 1.3)",sign-off (scripts/signoff.sh with signoff/pmr_sat.toml),slow,0.189,0,"SIGNOFF PASS pmr-sat; typical +1.379, fast +1.716; hold +0.016 at the fast corner"
78,after the tree (repair),repair_timing on placement estimates,slow,0.071,,"4_1_cts.log; run 76 the same; run 74 without spares +0.181"
78,global route (repair),repair_timing on global-route estimates,slow,0.202,,"5_1_grt.log; run 76 the same"
78,routed,sign-off (signoff run --only slack),slow,-0.997,-8.761,"signoff-eco-1; hold -0.059; run 76 the same"
78,ECO round 1,sign-off (signoff run --only slack),slow,0.014,,"signoff-eco-2; hold -0.156 (bank 2 port registers)"
78,ECO round 2,sign-off (signoff run --only slack),slow,0.096,0,"signoff-eco-3; hold +0.046; kept"
78,limits stage,sign-off (signoff run --only slack),slow,0.093,0,"signoff-limits-2; typical +1.300, fast +1.662; hold +0.033; 0 electrical misses"
81,routed block,sign-off (signoff run --only slack),slow,-0.995,-10.060,"signoff-eco-1; hold -0.023 (bank 6 A_DIN[6])"
81,ECO round 1,sign-off (signoff run --only slack),slow,-0.044,-0.044,"signoff-eco-2; hold +0.045; no clock net split"
81,ECO round 2,sign-off (signoff run --only slack),slow,0.089,0,"signoff-eco-3; hold +0.051; kept; the limits stage left it unchanged"
81,limits stage of e63d8e5 (copy of the block),sign-off (signoff run --only slack),slow,0.089,0,"signoff-limits-2 of the copy; hold +0.051; 3 buffers at SRAM address pins, worst SRAM slew 95.3% to 83.4%; kept"
83,routed block,sign-off (signoff run --only slack),slow,-0.995,-10.060,"signoff-eco-1 (replaced later, figures in the run log); run 81 the same"
83,ECO round 2,sign-off (signoff run --only slack),slow,0.089,0,"hold +0.051; kept; round 1 -0.044/+0.045 as in run 81"
83,limits stage,sign-off (signoff run --only slack),slow,0.089,0,"signoff-limits-2; hold +0.051; 3 buffers at SRAM address pins, worst SRAM slew 95.3% to 83.4%"
83,final,sign-off (scripts/signoff.sh),slow,0.089,0,"SIGNOFF PASS pmr: 29 passed; typical +1.312, fast +1.670; hold +0.051"
84,routed block,sign-off (signoff run --only slack),slow,-0.995,-10.060,"signoff-eco-1; equal to run 83"
84,ECO round 1,sign-off (signoff run --only slack),slow,-0.044,-0.044,"signoff-eco-2; hold +0.045"
84,ECO round 2,sign-off (signoff run --only slack),slow,0.089,0,"signoff-eco-3; hold +0.051; kept"
84,limits stage,sign-off (signoff run --only slack),slow,0.089,0,"signoff-limits-2; hold +0.051; 3 buffers at SRAM address pins, worst SRAM slew 95.3% to 83.4%; kept"
84,final,sign-off (scripts/signoff.sh),slow,0.089,0,"SIGNOFF PASS pmr: 29 passed, all 9 steps; typical +1.312, fast +1.670; hold +0.051; the release run"
85,routed,sign-off (signoff run --only slack),slow,-0.841,,"signoff-eco-1; hold -0.064; 23 endpoints"
85,ECO round 1,sign-off (signoff run --only slack),slow,-0.428,,"signoff-eco-2; hold +0.035; 3 endpoints, bank enables"
85,ECO round 2,sign-off (signoff run --only slack),slow,-0.059,-0.059,"signoff-eco-3; hold +0.050; fire_column[1] to bank 5 A_MEN"
85,ECO round 3,sign-off (signoff run --only slack),slow,0.017,0,"signoff-eco-4; hold +0.051; from round 2's block"
85,limits stage (5%),sign-off (signoff run --only slack),slow,0.018,0,"signoff-limits-2; hold +0.051; 2 SRAM address buffers, 1 resize; kept"
85,final,sign-off (scripts/signoff.sh),slow,0.018,0,"SIGNOFF FAIL pmr: 27 passed; failed: parasitics; typical +1.326, fast +1.695; hold +0.051"
90,routed block,sign-off (signoff run --only slack),slow,-0.841,-4.006,"signoff-eco-1; hold -0.064; as run 85"
90,limits stage (5%),sign-off (signoff run --only slack),slow,0.018,0,"signoff-limits-2; hold +0.051; kept, as run 85"
90,final,sign-off (scripts/signoff.sh),slow,0.017,0,"after the wire stage (spare_35_tielo_2_net routed again); SIGNOFF PASS pmr: 28 passed; typical +1.326, fast +1.695; hold +0.051"

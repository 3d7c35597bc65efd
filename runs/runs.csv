run,record,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first_synthesis,first_synthesis.rst,synthesis,-12.669,-730.280,,,,2628426,TAGS 16; worst path EXTEST select to the eMMC pads
synthesis_flat_names,constraints_real_netlist.rst,synthesis,-11.210,-360.078,,,,2631971,case analysis on flat names; worst path utmi_suspend_n against utmi_clk
synthesis_bounds,constraints_real_netlist.rst,synthesis,-3.617,-41.323,,,,2630262,worst path eMMC pads against the ideal forwarded clock; core_clk -1.39
place_no_repair,placement_repair.rst,detailed placement,-10.518,-570.635,-0.599,,,1644536,core 1760; worst path scan input pad to a chain head; core_clk -2.328
place_repair,placement_repair.rst,detailed placement,-4.605,-45.220,-0.629,,,1655870,core 1760; core_clk +0.333; shift -11.085 (a chain ends on a TCK synchronizer)
place_repair_tck_out,placement_repair.rst,detailed placement,-4.970,-46.228,-0.619,,,1652552,core 1760; core_clk +0.190; shift core_clk +15.4; utilization 53.9%
place_core_1840,outline_1840.rst,detailed placement,-5.565,-52.280,-0.650,0,,1661088,core 1840; core_clk -0.709 (BIST compare); utilization 49.5%; overflow from a global route of the placement
place_scan_tree_last,outline_1840.rst,detailed placement,-5.565,-52.059,-0.647,,,1660631,core 1840; core_clk -0.498 (BIST compare); next functional path +0.455
place_density_050,placement_density.rst,detailed placement,-4.412,-43.766,-0.628,0,,1663115,core 1840; core_clk -0.048 (BIST compare); next functional path +0.807; utilization 49.6%
clock_one_call,clock_tree.rst,clock tree,0.011,0.000,-0.987,,,,RTL 51c4177; gated branches built with the root tree; core_clk skew 2.44 ns slow; shift hold -3.935
clock_gates_first,clock_tree.rst,clock tree,-0.275,-0.492,-1.104,,,,RTL 163a58b; gated branches first; core_clk insertion 2.354 ns skew 0.290 ns slow; scan clock branch
tree_repair,tree_repair.rst,timing repair,-0.018,-0.025,-1.280,,,1789219,RTL 163a58b; four modes at slow and fast; hold is shift slow (eMMC inputs); func hold +0.042 fast; utilization 53.3%
grt_status_sram_983,global_route.rst,global route,-0.009,-0.009,-1.594,6108,,1808265,RTL 51c4177; status SRAM at the USB side's south edge; adjustments 0.65/0.5/0.15/0.15
grt_status_sram_620,global_route.rst,global route,0.056,0.000,-1.347,6,,1804602,RTL 163a58b; status SRAM against the west edge; adjustments 0.4/0.3/0.1/0.1
routed,routed.rst,detailed route,0.007,0.000,-1.297,6,0,1813870,RTL 163a58b; extracted; hold is shift slow (eMMC inputs); func hold +0.009 fast; core_clk insertion 2.362 ns skew 0.432 ns; utilization 53.7%
routed_1880,routed_1880.rst,detailed route,-0.455,-1.711,0.057,14,0,1818682,RTL ee6ec1d; core 1880; WNS and TNS from sign-off (slow setup); hold from the flow's timer; utilization 51.61%; core_clk insertion 2.448 ns skew 0.556 ns
routed_slew,routed_1880.rst,detailed route,-0.161,-0.332,0.056,20,0,1819832,RTL 0336659; slews to 1.0 ns and loads to half the limits; WNS sign-off recovery; TNS sum of sign-off's setup and recovery misses; utilization 51.64%; insertion 2.139 ns skew 0.326 ns
routed_eco,signoff.rst,sign-off,0.072,0.000,0.041,20,fill only,1821418,RTL 0336659; ECO on sign-off's parasitics; whole sign-off FAIL on fill DRC and routing top_layer (listed as a fault of the check); figures from sign-off; utilization 51.68%; insertion 2.140 ns skew 0.326 ns; IR 0.139%; current density 34.8% of the 60% limit
power_window,power_integrity.rst,sign-off (power and IR),,,,,,,RTL 0336659; layout routed_eco; power and IR checks alone over the workload window with each SRAM's counted access power added (macro_mw); 40.0 mW with 19.6 mW in the pads; IR 0.146% VDD and 0.113% VSS
power_integrity,power_integrity.rst,power integrity,,,,,,,make power-integrity on power_window; SRAMs 0.56 mW by counted accesses; IR at 1.25x 0.182% VDD and 0.140% VSS; current density 34.8% of the 60% limit (Metal1); at most 1.4% over a bank and 2.0% over a context SRAM
kit_fill,fill_drc.rst,fill,,,,,density fails,,routed_eco layout; the kit's KLayout fill generator from the PDK path; 62 min at 20.8 GB; 800 um windows under 25% on Metal2 (9; worst 16.90%) to Metal5 (9; 18.40%); not used
drc_fill3,fill_drc.rst,sign-off (drc),,,,,0,,routed_eco layout with the fill of be6e6aa; main; extra and density rules clean; only the stale pending row failed; Metal2 worst window 26.14% and Metal3 27.13% by the project's own window sums
closure,signoff.rst,sign-off,0.072,0.000,0.041,,0,1821418,make signoff from a clean checkout at 04dd252 (RTL 0336659); SIGNOFF PASS 30 passed; DRC clean with extra rules and density; 7_eco identical to routed_eco; power 39.8 mW; IR 0.145% VDD; at 1.25x 0.180% VDD and 0.139% VSS; current density 34.7% of the 60% limit; every own check passes
release_1.0,signoff.rst,sign-off (release),0.072,0.000,0.041,,0,1821418,signoff run --release on the closure build; SIGNOFF PASS 31 passed; extra DRC rules left out as for any release over 10;000 cells
eco_1_1,eco_release_1_1.rst,functional ECO,0.109,0.000,0.041,,0,1004167,release 1.1 from release 1.0's 7_eco at 14f3d6d; 75 changed points; 488 cells added; 339 removed; 3 resized; 0 moved; 1177 nets rerouted; equivalent to the patched RTL; shift 1.1195 as in release 1.0
closure_1_1,signoff.rst,sign-off,0.109,0.000,0.041,,0,1004167,make signoff from a clean checkout at 67762b0; release 1.0 rebuilt to its checksums; SIGNOFF PASS kourou_udc_eco1 31 passed; frozen 7 of 7; DRC clean with extra rules and density; power 39.5 mW; IR 0.145% VDD; at 1.25x 0.180% VDD and 0.139% VSS; current density 34.7%; every own check passes
ci_1_1,signoff.rst,CI,,,,,,,.ci/run on a clean clone of 67762b0 with an empty HOME; passed in 22 minutes (1322 s) at a load of about 25; mutants 19 minutes; 29 of 30 and 19 of 20
release_1.1,signoff.rst,sign-off (release),0.109,0.000,0.041,,0,1004167,signoff run --release on the closure_1_1 build at 67762b0; SIGNOFF PASS kourou_udc_eco1 32 passed; extra DRC rules left out as for any release over 10;000 cells; record 21 of 21
ci_c6e0c89,signoff.rst,CI,,,,,,,.ci/run on a clean clone of c6e0c89 with an empty HOME on an otherwise idle machine; passed in 12 minutes (734 s); mutants 641 s; bench runs 267 s together
release_2_0_try1,release_2_0.rst,timing ECO,-0.036,-0.036,0.070,,0,1000493,release 2.0's first whole flow with 30 islands; ECO as in release 1.0; sign-off slack and electrical on 7_eco; output emmc_dat[0] missed; tap +0.039; shift +0.468; routed utilization 51.61%
release_2_0_try2,release_2_0.rst,timing ECO,0.165,0.000,0.070,,0,,pad drivers on c2p nets sized up to buf_4 and a second setup round at 0.1 ns; tap +0.084; shift +0.763; electrical failed on 6 SRAM outputs over 64 fF; routed utilization 51.84%
release_2_0_try3,release_2_0.rst,timing ECO,-0.022,-0.022,0.070,,0,,pad drivers and one setup round; SRAM read path of bank 5 missed; electrical failed on 7 SRAM outputs
release_2_0_try4,release_2_0.rst,timing ECO,-0.195,-0.934,0.070,,0,,237 SRAM output loads moved beside their pins; 17 SRAM outputs over 64 fF up to 148.6 fF; dropped
release_2_0_try5,release_2_0.rst,timing ECO,0.154,0.000,0.070,,0,,as try 2 with the SRAM output nets held through the setup repair; tap +0.088; shift +0.768; 5 SRAM outputs over 64 fF
release_2_0_try6,release_2_0.rst,timing ECO,0.092,0.000,0.070,,0,1007480,as try 2 with the SRAM output nets and their loads held; func +0.153; tap +0.092; shift +0.618; electrical passed; routed utilization 51.81%
ci_2_0,signoff.rst,CI,,,,,,,.ci/run on a clean clone of b17068c with an empty HOME beside the whole run closure_2_0; passed in 13 minutes (777 s); mutants 623 s; bench runs 202 s together
closure_2_0a,release_2_0.rst,sign-off,0.092,0.000,0.070,,0,1007480,make signoff from a clean checkout at b17068c; 7_eco as try 6; every own check passes; SIGNOFF FAIL 28 passed; rtl failed on 34 task-table registers that the equivalence check proves; faults failed on ignore_switch_error because design.json lacked release 1.1's refused-switch runs
closure_2_0,release_2_0.rst,sign-off,0.092,0.000,0.070,,0,1007480,make signoff from a clean checkout at eb2651f in 99 minutes; SIGNOFF PASS kourou_udc 30 passed; func +0.153; tap +0.092; shift +0.618; hold +0.070; DRC clean with extra rules and density; LVS 26 of 26; power 39.4 mW; IR at 1.25x 0.184% VDD and 0.141% VSS; current density 20.6%; utilization 51.81%; 30 islands; every own check passes
release_2_0_first,release_2_0.rst,sign-off (release),0.092,0.000,0.070,,0,1007480,signoff run --release at eb2651f on the closure_2_0a build (same DEF and netlist as closure_2_0); SIGNOFF FAIL 30 passed; only record failed against release 1.0's figures in runs/signoff.csv; to be run again
ci_eb2651f,signoff.rst,CI,,,,,,,.ci/run on a clean clone of eb2651f with an empty HOME on an otherwise idle machine; passed in 9 minutes (555 s); mutants 444 s; with release 1.1's four refused-switch runs back in the bench
shift_probe,release_2_0.rst,timing ECO,0.075,0.000,0.070,,,,probe on a copy of closure_2_0's 6_final: 15 boundary samples moved ahead of the hold delay of their pad chains before the ECO as in try 6; sign-off parasitics and timing only; func +0.075; tap +0.103; shift +0.919; the moved samples took 3.85 ns of their own for TAP-mode hold; not taken
release_2_0,release_2_0.rst,sign-off (release),0.092,0.000,0.070,,0,1007480,signoff run --release -j 8 on the closure_2_0 build in a checkout of d0d802a (records and documents changed after eb2651f) in 68 minutes; SIGNOFF PASS kourou_udc 31 passed; record found the 21 figures of closure_2_0; DRC without the extra rules as for any release over 10000 cells
views_2_0,release_2_0.rst,views,,,,,,,make views on the closure_2_0 build: GDS; LEF; netlist; Liberty and SPEF at three corners each written in a session of its own; every read-back check passes; the SPEF check counts 394 open outputs of spare and unused revision cells
rebuild_1_1,signoff.rst,sign-off,0.109,0.000,0.041,,0,1004167,make signoff SIGNOFF_ARGS=-j 8 in a clean clone of 67762b0 in 95 minutes; release 1.0 rebuilt to its checksums; release 1.1 made by the functional ECO; every own check passes; SIGNOFF FAIL kourou_udc_eco1 31 passed; only record failed as the clone has no kourou_udc_eco1 row; its 19 figures equal the committed record
rebuild_1_1_release,signoff.rst,sign-off (release),0.109,0.000,0.041,,0,1004167,signoff run --release -j 8 on the rebuild_1_1 build with runs/signoff.csv from 8f234cf in 67 minutes; SIGNOFF PASS kourou_udc_eco1 32 passed
rebuild_2_0,release_2_1.rst,flow,,,,,,,make build/flow/7_eco.gds in a clean clone of main at 8929f16 (release 2.0's frozen sources and flow) in 15 minutes; 7_eco database DEF netlist and constraints equal to the closure_2_0 build's checksums
eco_2_1,release_2_1.rst,metal-only fix,0.153,0.000,0.070,,0,1007480,stages 8_1_spares to 8_eco on the rebuilt release 2.0 in about 10 s; spare_02_mux2 used; 6 nets changed; 958 um of branches on Metal2 to Metal4; no other net moved; router check and antennas clean; sign-off timing equal to release 2.0's
ci_2_1,signoff.rst,CI,,,,,,,.ci/run on a clean clone of b9b58d8 with an empty HOME beside a rebuild of release 2.0's flow; passed in 9 minutes 42 s; mutants 475 s; bench runs 148 s together; on release 2.1's patched sources
closure_2_1,release_2_1.rst,sign-off,0.092,0.000,0.070,,0,1007480,make signoff from a clean checkout at c1622ae in 126 minutes; SIGNOFF FAIL kourou_udc_eco2 30 passed; only faults failed: the mask_change_activ fault's command read a GDS that only its build made; release 2.0 rebuilt to its checksums and 56 GDS layers; every own check passes; 10 mask layers changed within Metal1 to Metal4 and Via1 to Via3
closure_2_1b,release_2_1.rst,sign-off,0.092,0.000,0.070,,0,1007480,make signoff SIGNOFF_ARGS=--record -j 14 from a clean clone of 91987f8 in 97 minutes; SIGNOFF PASS kourou_udc_eco2 31 passed; release 2.0 rebuilt to its checksums and 56 GDS layers; every own check passes on release 2.1's layout; 10 mask layers changed within Metal1 to Metal4 and Via1 to Via3; frozen 0 cells changed and 6 nets rerouted
release_2_1,release_2_1.rst,sign-off (release),0.092,0.000,0.070,,0,1007480,make release (signoff run --release -j 14) on the closure_2_1b build in a checkout of 125c492 in 61 minutes; SIGNOFF PASS kourou_udc_eco2 32 passed; record 21 of 21
ci_3_0a,,CI,,,,,,,.ci/run on a clean clone of 954d444 with an empty HOME; passed in 15 minutes 15 s beside two other runs; bench 17 of 17 and coverage and mutants passed (survivors 23 and 95); synthesis 34253 cells at 8.695 ns; placed core proven equal to its RTL; early sign-off lock and constraints passed
bounds_3_0a,bounds_3_0.rst,placement,-4.506,,,,,,make detail at 8.695 ns from 1226b35 then make constraints with the restated bounds; constraints complete in all four modes; worst is the eMMC outputs against the ideal forwarded clock; early sign-off lock sdc constrained exceptions passed
bounds_3_0b,bounds_3_0.rst,placement,-5.583,,,,,,make SPEED=125 constraints at 1226b35 on an 8.0 ns placement made with the old bounds; constraints complete in all four modes
speed_3_0,speed_survey_3_0.rst,placement,-0.931,-7.428,,,,1703237,make SPEED=125 detail speed-survey in a clean clone of c531e8a; core_clk 8.0 ns; only eMMC outputs (-0.931) and inputs (-0.463) miss; SRAM reads +0.134; eMMC input window 15.873 to 17.664 ns
speed_3_0_tree,speed_survey_3_0.rst,clock tree,-1.090,-9.182,0.043,,,1805046,make SPEED=125 tree-repair speed-survey SURVEY_STAGE=4_2_repair on the speed_3_0 build; only eMMC inputs (-1.090) and outputs (-0.366) miss; tap +0.032; eMMC input window 16.716 to 17.760 ns; utmi_data[4] shift sample +62.215 ns behind 3.52 ns of hold delay
bench_3_0a,bench_period.rst,bench,,,,,,,signoff --only design bench mutants coverage at 8.695 ns on 1e15a6f; 12 of 12 runs pass; mutants 29 of 30 and 19 of 20 (survivors 23 and 95); coverage 95.7% lines and 92.7% branches
period_8_0,bench_period.rst,bench,,,,,,,make bench-period PERIOD_NS=8.0 on the 8.695 ns RTL at 1e15a6f; all 12 runs fail on the identification clock period (2304.0 ns against 2512.0); enum also on the lost-ACK timeout's reset value (e09c against f424); the same runs pass at 8.695 ns
ci_3_0b,,CI,,,,,,,.ci/run on a clean clone of 883c9fb with an empty HOME on a quiet machine; passed in 11 minutes 38 s; bench 17 of 17 (runs 216 s together); mutants 577 s with survivors 23 and 95; constraints complete in all four modes; placed core proven equal to its RTL with 390 unused spares left out; early sign-off 4 passed; floorplan and scan targets met with revision bits 4h
bounds_3_0c,bounds_3_0.rst,placement,-5.010,,,,,,make SPEED=125 constraints at c531e8a on the speed_3_0 placement made with the restated bounds; constraints complete in all four modes; shift +14.712; tap +0.134
period_8_0b,,bench,,,,,,,signoff --only lock design bench at 14775f8 (core clock 8.0 ns everywhere); 11 of 12 runs pass; resets fails on the frozen testbench's owed-discard check with a CMD44 that began before the Mass Storage Reset was requested
grt_3_0a,freeze_3_0.rst,global route,-2.036,-15.027,,24 edges over adjusted capacity with free tracks,,1816247,make global-route speed-survey at 14775f8 at 8.0 ns; sources unchanged for speed; eMMC inputs -2.036 and outputs -0.366 miss; 512x32 reads +0.067 with 359 near
grt_3_0b,freeze_3_0.rst,global route,-1.033,-6.676,,18 edges over adjusted capacity with free tracks,,1782925,SRAM read registers and reset stages and splits with the flow of 4a8d068; 512x32 reads +0.280; only the old eMMC ports miss; two tries that held every read register at its pin made the BIST fan-out -0.343 and the reset tree -1.43 and were dropped
bench_3_0b,,bench,,,,,,,signoff --only design bench mutants coverage at e07ddf8 with the resets run left out of design.json in a scratch copy; 11 of 11 pass; coverage 95.3% of lines and 92.5% of branches; mutants 29 of 30 and 18 of 20 with survivors 23 95 99
grt_3_0c,freeze_3_0.rst,global route,-3.802,-15.087,,52 edges over adjusted capacity with free tracks,,,first run with the eMMC change at 4a8d068; falling-edge launch inverter left on the core clock pad net (7.0 ns latency; 2.9 ns slew); half-cycle scan paths behind the falling-edge flops; eMMC outputs in shift -5.918
grt_3_0d,freeze_3_0.rst,global route,-1.842,-12.637,,13 edges over adjusted capacity with free tracks,,1779082,199b183; func and mbist +0.089 (512x32 read) and +0.171 (overlapped-tag check); eMMC ports met at both corners; TAP -1.842 on falling-edge captures into the eMMC host under EXTEST
bench_3_0c,,bench,,,,,,,signoff --only lock design bench mutants coverage at 7e3bd3b; 11 of 12 runs pass; resets open on the listed race; coverage and mutants open behind it; SIGNOFF PARTIAL
flow_3_0e,freeze_3_0.rst,detailed route,0.221,0.000,0.056,0,0,1794042,make THREADS=8 gds at 2933b77; router's own extraction; global route -0.056 on one 512x32 read and +0.190 on the eMMC outputs; eMMC ports met at both corners; 51% utilization of the 1880 um core
ci_3_0c,,CI,,,,,,,.ci/run on a clean clone of fcf8a5c with an empty HOME; passed in 4 minutes 24 s; bench 16 of 17 with resets open; coverage and mutants open behind it; constraints complete in all four modes; placed core proven equal to its RTL; early sign-off lock exceptions constrained sdc passed; floorplan and scan targets met
flow_3_0f,freeze_3_0.rst,detailed route,0.005,0.000,0.057,14 edges over adjusted capacity with free tracks,0,1786278,flow of d532a86 from the clock step; global route -0.186 on bank 3's read pin 15 and -0.142 on two eMMC outputs; routed by the router's extraction +0.005 and hold +0.057; clock insertion 2.246 ns and skew 0.505 ns; the two skew tries before it gave 0.72 and 0.70 ns and stopped make signoff at the clock check
closure_3_0,closure_3_0.rst,sign-off,0.158,0.000,0.068,,0,972308,make signoff SIGNOFF_ARGS=--record -j 12 in a clean clone of d532a86 with the scan check corrected at 4ba21dd on the same build; SIGNOFF FAIL kourou_udc_125 24 passed; crossings and clocks failed on configuration entries; bench coverage mutants gatesim open on the resets race; DRC 0; LVS 26 of 26; power 43.6 mW; IR at 1.25x 0.216% VDD and 0.159% VSS; current density 32.4%; utilization 50.81%; 30 islands; every own check passes
closure_3_0_fix,closure_3_0.rst,sign-off,,,,,,,signoff run --only crossings clocks at a837224 on the closure_3_0 build; crossings 23 of 23 and clocks 29 of 29 with the eMMC capture crossings and the clocked-apart registers listed
views_3_0,closure_3_0.rst,views,,,,,,,make -k views on the closure_3_0 build; GDS LEF netlist SPEF at three corners and constraints written and read back; Liberty not written: the router's timing-model command stopped with an internal error at the first corner
ci_3_0d,,CI,,,,,,,.ci/run on a clean clone of 3cd065d with an empty HOME; passed in 3 minutes 37 s; bench 16 of 17 with resets open; coverage and mutants open behind it; constraints complete in all four modes; placed core proven equal to its RTL; early sign-off passed; floorplan and scan targets met
bench_faults_base,faults_3_0.rst,simulation,,,,,,,twelve runs with the fault cases on the RTL of aea93e6; bot uas errors resets longread emmcerr fail
bench_faults,faults_3_0.rst,simulation,,,,,,,twelve runs with the fault cases on the mended RTL at e0cdb07; 12 of 12 pass
vbench_faults,faults_3_0.rst,sign-off,,,,,,,signoff --only design bench on a4b0b88; bench 17 of 17; runs 492 s in all
closure_faults,faults_3_0.rst,sign-off,,,,,0,974785,make signoff --record -j 14 in a clean clone of a4b0b88; unfinished when read; every finished check passed incl. slack 84 of 84 bench coverage gatesim LVS DRC mutants 28 of 30 and 19 of 20; clock 2.578 ns and 0.433 ns; utilization 50.88%; 30 islands
closure_3_0c,faults_3_0.rst,sign-off,0.109,0.000,0.073,,0,974785,make signoff SIGNOFF_ARGS=--record -j 14 in a clean clone of 19e0f44 in 2 h 54 min with the flow; SIGNOFF PASS kourou_udc_125 30 passed; bench 17 of 17 (480 s of runs); mutants 28 of 30 and 19 of 20 (survivors 10 24 95); coverage 96.1% lines 93.2% branches; power 43.92 mW; IR 0.165%; current density 27.4% of its limit; clock 2.578 ns and 0.433 ns; utilization 50.88%; 30 islands at 292.9 um; same DEF and netlist checksums as closure_faults
ci_552bc6d,mutant_survivors.rst,CI,,,,,,,.ci/run on a clean clone of 552bc6d with an empty HOME beside closure_3_0c's DRC; design failed on the clock gate probe's bind (bench/inside); bench 17 of 17 with 1926 s of runs; stopped
ci_ebbe730,,CI,,,,,,,.ci/run on a clean clone of ebbe730 with an empty HOME beside closure_3_0c's DRC and current-density steps; passed in 22 minutes 56 s; bench 17 of 17 (370 s of runs); coverage; mutants 1190 s; constraints in all four modes; placed core proven equal to its RTL; floorplan and scan targets met
views_3_0c,,views,,,,,,,make -k views THREADS=4 on the closure_3_0c build at 0ea946d; GDS LEF SPEF (three corners) and Liberty (three corners 275 arc sets each) all read back with PASS
returned_clock_3_0c,,report,,,,,,,make returned-clock THREADS=4 on the closure_3_0c build at 0ea946d; emmc_clk falling edge 2.25 to 2.26 ns slow and 1.03 ns fast; falling-capture hold slack 2.026 ns slow and 0.886 ns fast
release_3_0,faults_3_0.rst,sign-off (release),0.109,0.000,0.073,,0,974785,signoff run --release -j 14 on the closure_3_0c build in a checkout of 0ea946d in 76 minutes; SIGNOFF PASS kourou_udc_125 31 passed; record 21 of 21; bench 17 of 17; gatesim 24 of 24; mutants 28 of 30 and 19 of 20 (survivors 10 24 95); faults 16 of 16
ci_041a0c6,,CI,,,,,,,".ci/run on a clean clone of 041a0c6 with an empty HOME on an otherwise quiet machine; passed in 24 minutes 2 s; bench 17 of 17, coverage and mutants done 234 s, 306 s and 1249 s into the run; constraints in all four modes; placed core proven equal to its RTL; early sign-off; floorplan and scan targets met"
bench_3_0d,faults_3_0b.rst,bench,,,,,,,signoff run --only lock design bench coverage mutants -j 6 on e07f87c (the two cases merged); bench 17 of 17 with 628 s of runs; coverage passed; mutants stopped before their verdict
mutants_3_0d,faults_3_0b.rst,mutants,,,,,,,signoff run --only mutants -j 6 on the RTL and testbench of 6bb72d5 beside other runs; 2 of 2 items in 3369 s; survivors 10 (now rtl/task_table.sv:887) 24 95
closure_3_0d,faults_3_0b.rst,sign-off,,,,,,,make signoff SIGNOFF_ARGS=--record -j 14 in a clean clone of 6bb72d5; stopped after clocks failed 26 of 29: port_skew shift 1.6959 ns slow (at most 1.2) at scan_lockup_1_2/GATE_N 4.22 ns against the mean 2.524; a trial with the latch beside the flop before it read 4.116 ns and was dropped
clocks_3_0e,faults_3_0b.rst,sign-off (clocks),,,,,,,signoff run --only parasitics clocks -j 4 on the closure_3_0e build (478c886) ahead of its whole run; clocks 29 of 29 with each lock-up latch's reset tied high
returned_clock_3_0e,,report,,,,,,,make returned-clock THREADS=2 on the closure_3_0e build with the extraction of clocks_3_0e; emmc_clk falling edge 2.25 to 2.26 ns slow and 1.03 ns fast; falling-capture hold slack 0.992 ns slow and 0.418 ns fast
views_3_0e,,views,,,,,,,make -k views THREADS=3 on the closure_3_0e build with the extraction of clocks_3_0e; GDS LEF SPEF (three corners) and Liberty (three corners 275 arc sets each) all read back with PASS
closure_3_0e,faults_3_0b.rst,sign-off,0.225,0.000,0.058,,0,978432,make signoff SIGNOFF_ARGS=--record -j 14 in a clean clone of 478c886; SIGNOFF PASS kourou_udc_125 30 passed; bench 17 of 17 (708 s of runs); mutants 28 of 30 and 19 of 20 (survivors 10 24 95); coverage 96.1% lines 93.3% branches; gatesim 24 of 24; faults 16 of 16; power 43.78 mW; IR 0.178% and 0.127%; current density 30.6% of its limit; clock 2.511 ns and 0.504 ns; utilization 50.99%; 30 islands at 290.3 um
returned_clock_3_0f_before,returned_edge_3_0f.rst,report,,,-0.590,,,,make returned-clock SIGNOFF_OUT=build/so_clocks THREADS=4 on the closure_3_0e build (478c886 layout) with the constraints of 949e680; pad slew at the pin 3.185/3.011 ns slow 2.080/1.924 typ 1.473/1.373 fast (rise/fall); falling-capture hold -0.590 slow -0.441 typ -0.324 fast; RETURNED CLOCK MISS at every corner
slack_3_0e_edge,returned_edge_3_0f.rst,sign-off (slack),0.225,,-0.601,,,,signoff run --only parasitics slack -j 6 -D layout=7_eco on the closure_3_0e build with the new constraints; slack 78 of 84; hold/func and hold/mbist fail at every corner at emmc_dat[7] to falling_capture_dat[7] (-0.601 slow -0.447 typ -0.327 fast)
eco_edge_probe,returned_edge_3_0f.rst,ECO,0.213,0.000,0.058,,0,,flow/eco.tcl of 4984104 on the 6_final of closure_3_0e in its own folder; func_slow hold -0.590 and func_fast -0.345 before the repair; 291 hold buffers; router 0 violations; 7_eco.def byte-identical to that of closure_3_0f
slack_3_0f_eco,returned_edge_3_0f.rst,sign-off (timing),0.225,,0.058,,,,signoff run --only parasitics slack clocks electrical sdc constrained exceptions -j 8 on eco_edge_probe; 7 of 7 checks passed; clock_transition of emmc_clk_return 3.19/3.02 slow 2.08/1.93 typ 1.48/1.38 fast in the effective constraints
closure_3_0f,returned_edge_3_0f.rst,sign-off,0.225,0.000,0.058,,0,979079,make signoff SIGNOFF_ARGS=--record -j 14 in a clean clone of 949e680; SIGNOFF PASS kourou_udc_125 30 passed; synthesis and 6_final byte-identical to closure_3_0e; bench 17 of 17 (684 s of runs); mutants 28 of 30 and 19 of 20 (survivors 10 24 95); coverage 96.1% lines 93.3% branches; gatesim 24 of 24; faults 16 of 16; power 43.79 mW; IR 0.178% and 0.127%; current density 30.6% of its limit; clock 2.511 ns and 0.504 ns; utilization 51.01%; 30 islands at 290.3 um
returned_clock_3_0f,returned_edge_3_0f.rst,report,,,0.669,,,,make returned-clock in make signoff of closure_3_0f on its extraction; PASS at slow typ fast; falling-capture hold +1.919 +1.087 +0.669 and setup +1.266 +3.115 +4.203; rising-capture hold +0.384 +0.228 +0.128 and setup +0.499 +2.590 +3.819; return path to the falling captures 3.747 ns slow
views_3_0f,,views,,,,,,,make -k views THREADS=3 on eco_edge_probe (byte-identical to the 7_eco.def of closure_3_0f) with the extraction of slack_3_0f_eco and the GDS of closure_3_0f; GDS LEF SPEF (three corners) and Liberty (three corners 275 arc sets each) all read back with PASS; slow return latency sums rise 8.53 to 9.52 ns fall 10.41 to 11.56 ns
release_3_0f,returned_edge_3_0f.rst,release,,,,,,,make release RELEASE_ARGS=-j 14 on the build of closure_3_0f in its clone at 039f14d; SIGNOFF PASS kourou_udc_125 31 passed (record compared); faults 16 of 16; mutants 2 of 2
pin_faults_before,pin_checks_3_0g.rst,bench,,,,,,,make bench-period PERIOD_NS=8.0 on RTL copies of 36e622b with its testbench; CMD48 discard with bit 21 set: emmcerr errors uas PASS; GET_STATUS of the device answered with STALL: enum PASS
pin_faults_after,pin_checks_3_0g.rst,bench,,,,,,,make bench-period PERIOD_NS=8.0 on the same RTL copies with the testbench of 796338e; CMD48 bit 21: emmcerr FAIL (9 errors; CMD48 argument 00210002) errors and uas PASS; GET_STATUS STALL: enum FAIL (result 2 and 0 bytes)
argument_plants,pin_checks_3_0g.rst,bench,,,,,,,make bench-period PERIOD_NS=8.0 on six RTL copies of 796338e each with one bad queue-command argument; CMD44 bit 31 CMD44 count 9 CMD47 bit 0 and CMD13 bit 1 fail workload; CMD12 bit 2 fails errors and emmcerr and passes resets and longread; whole-queue CMD48 of task 1 fails resets
bench_3_0g_simulator,pin_checks_3_0g.rst,bench,,,,,,,make bench-period PERIOD_NS=8.0 on 796338e; 12 of 12 runs PASS
ci_36e622b,,CI,,,,,,,.ci/run on a clean checkout of 36e622b as the CI service ran it; passed in 2264 s
closure_3_0g,pin_checks_3_0g.rst,sign-off,0.225,0.000,0.058,,0,979079,make signoff SIGNOFF_ARGS=--record -j 14 in a clean clone of 95938b5; SIGNOFF PASS kourou_udc_125 30 passed; the 19 recorded figures equal those of closure_3_0f; bench 17 of 17 (452 s of runs); mutants 28 of 30 and 19 of 20 (survivors 10 24 95); coverage 96.3% lines 93.4% branches; gatesim 24 of 24; faults 18 of 18 (discard_argument_bit caught by emmcerr with 9 errors; device_status_stall caught by enum with 1 error); power 43.79 mW; IR 0.178% and 0.127%; current density 30.6% of its limit; clock 2.511 ns and 0.504 ns; utilization 51.01%; 30 islands at 290.3 um
returned_clock_3_0g,pin_checks_3_0g.rst,report,,,0.669,,,,make returned-clock in make signoff of closure_3_0g on its extraction; PASS at slow typ fast with the figures of returned_clock_3_0f (falling-capture hold +1.919 +1.087 +0.669; rising-capture setup +0.499 +2.590 +3.819)
release_3_0g,pin_checks_3_0g.rst,release,,,,,,,make release RELEASE_ARGS=-j 14 on the build of closure_3_0g in its clone at 95938b5; SIGNOFF PASS kourou_udc_125 31 passed; record 21 of 21 compared; faults 18 of 18; mutants 2 of 2 (survivors 10 24 95); bench 17 of 17
ci_c949146,,CI,,,,,,,.ci/run on a clean checkout of c949146 as the CI service ran it; passed in 928 s
entry_reuse_before,faults_3_0c.rst,bench,,,,,,,make bench-period PERIOD_NS=8.0 BENCH_RUNS=emmcerr on a copy of e7ba732 with the RTL of c949146; FAIL with 6 errors (failed_entry_reuse rounds 1 to 4: no READ READY in 250 us and a sector on EP3 before READ READY); round 5 (write) passes
bench_3_0h_simulator,faults_3_0c.rst,bench,,,,,,,make bench-period PERIOD_NS=8.0 on e7ba732; 12 of 12 runs PASS; emmcerr 33.5 s wall
layout_3_0h_first,faults_3_0c.rst,layout,,,,,0,,make build/flow/7_eco.gds and the own checks in a clone of d970d8f; clock check FAIL core_clk insertion 2.564 ns skew 0.649 ns (ctx_prog SRAM at 1.915 ns and the parser's gated branch at 2.564 ns); scan x-check netlist bench BSDL pinout utilization 51.19% signal layers and islands (30 and 290.4 um) PASS
slack_3_0h_first,faults_3_0c.rst,sign-off (slack),0.152,,0.064,,,,signoff run --only parasitics slack -j 6 on layout_3_0h_first; slack 84 of 84
eco_sram_clock,faults_3_0c.rst,ECO,0.055,0.000,0.065,,0,,flow/eco.tcl of f747084 on the 6_final of layout_3_0h_first; six SRAM clock buffers (ctx_prog dlygate4sd1_1 and five buf_2); clock check insertion 2.563 ns skew 0.490 ns; 7_eco.def byte-identical to that of closure_3_0h_stopped
closure_3_0h_stopped,faults_3_0c.rst,sign-off,0.152,,0.064,,,,make signoff SIGNOFF_ARGS=--record -j 14 in a clean clone of f747084; electrical FAIL 33 of 37 (slew at bank 1 A_BIST_DIN[12] and [13] 0.620 ns against 0.595 ns at the slow corner in every mode); bench 17 of 17; stopped before drc lvs mutants and faults ended
eco_slew,faults_3_0c.rst,ECO,0.055,0.000,0.065,,0,,flow/eco.tcl of 48c7996 on the same 6_final; repair_design at 10% margin resized 36 cells and buffered 37 nets; router 0 violations; clock check insertion 2.563 ns skew 0.490 ns
slack_3_0h,faults_3_0c.rst,sign-off (slack),0.066,,0.064,,,,signoff run --only parasitics electrical slack -j 4 on eco_slew; electrical 37 of 37; slack 84 of 84; worst setup task table 0.066 ns and bank 0 read 0.095 ns
views_3_0h,,views,,,,,,,make -k views THREADS=3 on eco_slew with the extraction of slack_3_0h; GDS LEF SPEF (three corners) and Liberty (three corners 275 arc sets each) all read back with PASS; slow return latency sums rise 8.69 to 9.67 ns fall 10.52 to 11.68 ns
mutant_99_planted,mutant_survivors.rst,bench,,,,,,,make bench-period PERIOD_NS=8.0 on a copy of e7ba732 with mutant 99 of closure_3_0h planted by hand (ready_entry loaded on !abort && !our_ack && source == SOURCE_IU && is_read_ready); uas emmcerr workload longread errors resets cmdq16 PASS
closure_3_0h,faults_3_0c.rst,sign-off,0.066,0.000,0.064,,0,988995,make signoff SIGNOFF_ARGS=--record -j 14 in a clean clone of 48c7996; SIGNOFF PASS kourou_udc_125 30 passed; own clock check insertion 2.563 ns skew 0.490 ns; utilization 51.29%; islands 30 and 290.4 um; bench 17 of 17 (272 s of runs); mutants 28 of 30 and 18 of 20 (survivors 10 24 95 99); coverage 96.3% lines 93.4% branches; gatesim 24 of 24; faults 18 of 18; power 43.59 mW (21.45 mW in pads); IR 0.179% and 0.145%; current density 31.8% of its limit; 7_eco.def byte-identical to that of eco_slew; record 887f327
returned_clock_3_0h,faults_3_0c.rst,report,,,0.641,,,,make returned-clock in make signoff of closure_3_0h on its extraction; PASS at slow typ fast; falling-capture hold +1.739 +1.007 +0.641 and setup +1.159 +3.072 +4.216; rising-capture hold +0.383 +0.226 +0.128 and setup +0.274 +2.469 +3.776
release_3_0h_stopped,faults_3_0c.rst,release,,,,,,,make release RELEASE_ARGS=-j 14 on the build of closure_3_0h in its clone at 887f327; every check up to mutants (2 of 2 with survivors 10 24 95 99) and goals passed; killed by the machine's memory limit while a CI run shared the machine, before its faults record and release checks; not run again

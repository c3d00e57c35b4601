run,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area,note
place-dev-1,455d3d7+worktree,detailed placement,-3.591,-549.886,-0.268,,,,"script bring-up on a working-tree RTL; reserve bands emptied by the detailed placer, fixed by lifting them around it (reserve_bands.rst)"
synth-1,cf09a1c,synthesis,,,,,,882661,"two lanes; 67007 cells, 63974 logic cells (no ABC buffers, no ties); NUM_LANES stays 2 (num_lanes.rst)"
place-east-1,cf09a1c,detailed placement,-3.588,-550.403,-0.270,0,,967529,"accumulator R270 on the east edge; trial global route 0 overflow, 21.02% usage; kept for comparison (accumulator.rst)"
place-south-1,cf09a1c,detailed placement,-3.234,-227.719,-0.264,0,,968026,"accumulator R0 below the keep-out, chosen; 55 open VSS pins above the keep-out; trial global route 0 overflow, 21.05% usage (accumulator.rst, placement_timing.rst)"
place-south-2,cf09a1c,detailed placement,-3.125,-301.253,-0.268,0,,966623,"rows cut one row beyond the keep-out after open VSS pins above it; supply check passes; trial global route 0 overflow, 20.56% usage (placement_timing.rst)"
route-1,0f06386+worktree,GDS,-1.302,-17.865,-0.165,0,0,1021705,"first run to GDS; hold is the slow corner's (fast -0.027); RTL sha256 fe08c7db24eeb789 (the RTL of ae4790d); placed -0.061 after setup repair; scan unstitched; clk skew 0.59 ns; 2 flops resized to sdfrbpq_2 (route_1.rst)"
route-2,6450d59,global route (stopped after repair),-1.701,-200.0,0.097,"0 at the first route, not 0 after repair (count not printed)",,,"scan stitched; RTL sha256 fe08c7db24eeb789 (as route-1); hold is the fast corner's after the tree; setup from the repair at global route; incremental route after repair stopped on congestion (GRT-0116), no detailed route; clk spread 0.717 after the tree; 1,027 hold buffers (1.61%) after the tree (route_2.rst)"
signoff-route1,e2ecdf8 (configuration) on the route-1 database,sign-off,-1.915,-39.85,-0.128,0,0,1021705,"full signoff run: SIGNOFF OPEN, 21 checks pass (drc and lvs clean, ir 0.23%, 165.9 mW), open: gatesim, equiv, rtl, structure, constrained (no scan chains in route-1), slack, clocks, electrical, record (signoff_route1.rst)"
route-3,c86a799,GDS,0.049,0.000,0.062,0,0,1052455,"first routed layout with scan chains; repair on a first full global route, then a full route (0 overflow); FLL error as a carry-save tree; WNS and hold from the flow's own extraction (slow setup, fast hold); global route -0.536 before extraction (route_3.rst)"
signoff-route3,c86a799 (configuration of that commit) on the route-3 database,sign-off,-0.151,-0.151,-1.417,0,0,1052455,"full signoff run: 21 checks pass (gatesim, equiv, rtl, structure, constrained and clocks for the first time; drc and lvs clean; ir 0.176%; 137.2 mW); open: slack (one twiddle path with a rebuffer chain; shift hold from scan_in against the early aclk tree), electrical (29 slews at slow, most on scan_mode), record (route_3.rst)"
route-4,f561429 (flow) on route-3's placement,GDS,0.229,0.000,0.065,0,0,,"clock balance (aclk 1.975 ns behind before, 0.011 ns after; clk spread 0.746 to 0.612 ns after the tree); setup repair at global route without the rebuffer move (removing chains after it crashed the global router); WNS and hold from the flow's own extraction (route_4.rst)"
release-1,b0ef3d3,sign-off,-0.109,-0.389,0.030,0,0,1040675,"make signoff --record on a clean checkout: flow, ECO (20 buffers, 1 hold buffer), own checks, full signoff: 27 checks pass, record passes once its pending row is gone, open: slack (7 synchronous reset paths at slow), electrical (9 slews at slow); clock report: clk skew 0.369 ns, offset -0.030 ns, SRAM leads 0.333 to 0.442 ns; hold 1.29% (release_1.rst)"
place-reset,5fc116e (GPL_TIMING_DRIVEN 0),global route,-0.953,-8.169,0.018,0,,,"reset tree of 806 buffers in place of repair's buf_1 chain; worst synchronous reset path +1.41 ns at global route; worst path a lane 0 twiddle cone with a late launch clock (place_driven.rst)"
place-driven,5fc116e (GPL_TIMING_DRIVEN 1),global route,-0.136,-1.181,0.061,0,,,"timing-driven placement on the same netlist: global-route setup -0.953 to -0.136 ns, wire length 5% lower; kept (place_driven.rst)"
clock-skew,cb42744 (tree step on release-1's placement),global route,-0.470,,0.026,0,,,"early subtrees padded and trimmed, tree nets re-hung round the SRAMs: clk skew 0.279 to 0.162 ns at the tree step and 0.697 to 0.369 ns on global-route estimates (clock_skew.rst)"
release-2,b0e49c6,sign-off,0.567,0.000,0.010,0,0,1015137,"make signoff --record on a clean checkout, both revisions: base SIGNOFF PASS (28 checks), ECO check equal to sign-off to the ps; own clock report: clk skew 0.296 ns at slow and one SRAM lead 0.504 ns missed; hold 1.37% (release_2.rst)"
flight-2,b0e49c6 (flight ECO on release-2's base layout),sign-off,0.072,0.000,0.054,0,0,1016939,"flight revision of release-2: 3 hold and 81 slew or setup buffers, 34 resized, 14 cells moved (0.020%); SIGNOFF FAIL on electrical only (two SRAM data inputs 0.601 ns against their 0.595 ns limit at slow); frozen passes (flight_eco.rst)"
flight-fix,928b158 (flight ECO on release-2's base layout),ECO check,0.071,0.000,0.054,0,0,,"SRAM inputs buffered at the driver above 80% of their own 0.5952 ns limit: worst slew at slow 0.601 to 0.487 ns; ECO check of each mode alone at each corner passes (flight_eco.rst)"
clock-routed,f19567c (two rounds on release-2's routed flow layout),final report,,,,0,0,,"clk balanced on the routed extraction: skew at slow 0.298 to 0.203 (round 1) and 0.150 ns (round 2), SRAM leads 0.363-0.460 ns, offset +0.009 ns (clock_skew.rst)"
eco-modes,50e8b0a (base ECO on a clock balance trial layout),ECO check,0.568,0.000,0.051,0,0,,"further modes timed alone in the ECO: read over func (36a79f7, on the first trial layout) the ECO left shift hold at fast at -0.008 ns on rst_n; timed alone it saw -0.01 ns, added 1 hold buffer and every mode passed at every corner, shift fast hold +0.061 ns (floorplan.rst, ECO)"
release-3,cda76ee (flow built at 4c9e5b6; pending list 0087e37 for the flight sign-off),sign-off,0.614,0.000,0.056,0,0,1016363,"make signoff --record on a clean checkout, both revisions: base SIGNOFF PASS (28 checks); three clock balance rounds took clk skew at slow from 0.299 to 0.148 ns, own clock report 0.149 ns with SRAM leads 0.358-0.465 ns and offset +0.037 ns; every own check passes; hold 1.38% (release_3.rst)"
flight-3,0087e37 (flight ECO of release-3 on its base layout),sign-off,0.624,0.000,0.051,0,0,1018163,"flight revision of release-3: 12 hold and 76 slew or setup buffers, 30 resized, 16 cells moved (0.023%); worst slew 0.467 ns at slow; SIGNOFF PASS (29 checks) once release-2's pending row was removed; frozen passes; clock report 0.152 ns (flight_eco.rst, release_3.rst)"
repeat-1,39241ca (resize step on release-3's global placement),placement resize,,,,,,,"reset tree destroys its old nets in name order: database sha1 a9b419d1f90c, the same as repeat-2; release-2 and release-3 differed from this step on (repeatability.rst)"
repeat-2,39241ca (resize step on release-3's global placement),placement resize,,,,,,,"second run of repeat-1, same database (repeatability.rst)"
tree-q3,ae37f8f with the Q3 tree settings (tree builder only on release-3's placement),tree step,,,,,,,"buf_2 leaves, buf_4/buf_8 branches, buf_8 root, repeater every 200 um: clk spread 0.420 ns before balancing, power estimate 111.1 mW with 14.6 mW in the clock network against 130.0 and 32.6 for release-3's tree step (clock_power.rst)"
tree-t1,ae37f8f with e9f94f3's tree settings (tree step on release-3's placement),tree step,0.118,0.000,0.094,,,,"buf_4 leaves under buf_16/buf_8 branches, stock topology: 107 balance pads, clk spread 0.159 ns after them; quick clock-group figure 27.1 against 36.7 mW (clock_power.rst)"
tree-t3,Q3 tree with release-1.0 steps (release-3's placement),tree step,,,,,,,"attempt 1 at the Q3 tree: moving tree cells off nets round an SRAM made registers up to 0.45 ns late, 605 pads left 0.427 ns of spread; stopped (clock_power.rst)"
tree-t4,Q3 tree without the across-SRAM move (release-3's placement),tree step,,,,,,,"attempt 2: 421 pads left 0.375 ns of spread against 0.104 for release-3; stopped before timing repair (clock_power.rst)"
tree-q17,Q3 tree with every leaf buffer made buf_2 and sized by slew,tree step,,,,,,,"attempt 3 (quick): early end 2.466 to 2.544 ns but late end 2.886 to 2.988 ns, spread 0.444 ns (clock_power.rst)"
tree-t6,ae37f8f with buf_8 branches (tree step and global route on release-3's placement),global route,-0.102,-0.336,0.060,,,,"attempt 4: buf_4 leaves under buf_8 branches and a buf_16 root: 396 pads, clk spread 0.168 ns at the tree step, insertion 0.35 ns later than T1; power estimate 119.9 mW against 121.3 for T1 (clock_power.rst)"
rebuild-2,e9f94f3 (second clean clone beside release-4),final report,,,,,0,,"every database from global placement to the final report equals release-4's byte for byte (repeatability.rst)"
release-4,e9f94f3,sign-off,0.434,0.000,0.058,0,0,998760,"release 1.1 run of record: one make signoff --record on a clean checkout, both revisions: base SIGNOFF PASS (29 checks); buf_4 leaves under buf_16/buf_8 branches; power 122.6 mW against 131.1 (clock network 24.7 against 33.0); three clock balance rounds took clk spread from 0.253 to 0.155 ns, own clock report 0.147 ns; every own check passes; hold 1.31% (release_4.rst)"
flight-4,e9f94f3 (flight ECO of release-4 on its base layout),sign-off,0.423,0.000,0.051,0,0,1000266,"flight revision of release-4, inside the same make signoff: 7 hold and 67 slew or setup buffers, 29 resized, 16 cells moved (0.023%); SIGNOFF PASS (30 checks), frozen passes; power 122.7 mW; clock report 0.145 ns (flight_eco.rst, release_4.rst)"
views-corner,e9f94f3 layouts with the views scripts of e65831f,hand-off views,,,,,,,"views of release-4's two layouts with one SDC for each mode and corner: every port slack within 0.04 ps of the project's at slow, typ and fast on both revisions, where the slow-only SDC was 1.13 ns off at typ and 1.75 ns at fast; views-fault catches all 8 cases (integration notes)"
spares-1,be2214d and uncommitted spare and SRAM-driver scripts,base ECO,0.579,0.000,-0.013,0,,,"first trial with spare cells: spare flop clock pins left open (LEF clock pins), flight ECO stopped on them; SRAM leads 0.353 to 0.461 ns after three rounds (spares.rst)"
spares-2,58aaf50 with scripts of 581c02e 6148766 eb232b0,sign-off,0.653,0.000,0.064,0,0,1011702,"spares tied, SRAM clock drivers, setup-drop fixes: base 28 checks pass, only record fails (setup moved up from 0.434); power 121.5 mW; own checks pass; worst transition 0.912 ns on a diode-held scan net; lane 1 SRAM lead 0.497 ns in the clock report (spares.rst)"
flight-spares-2,flight ECO of spares-2,sign-off,0.603,0.000,0.052,0,0,1013491,"flight revision on spares-2: 29 checks pass, only record fails; 18 cells moved; power 121.6 mW; worst transition 0.622 ns (spares.rst)"
spares-2r4,06738f1 round script on spares-2's third round,clock round 4,,,,,,,"one more clock round with delay cells in the SRAM driver list: lane 1 SRAM lead 0.485 to 0.360 ns, every lead 0.359 to 0.437 ns in the flow report (spares.rst)"
flight-b-trial,stage of 90d8f34 before its free-spare test was shared; on flight-spares-2,metal-only ECO,,,0.052,,,,"revision B from spares: 43 gates and 4 flops plus 2 delay cells, no cell added, removed, resized or moved; frozen, equiv and structure pass; check fails at slow with 5 pins over 0.75 ns (worst 0.808 ns)"
flight-b-trial-2,routed rounds with extraction in the stage's session; on flight-spares-2,metal-only ECO,,,,,,,"routed round 1: 3 new nets over 0.6 ns (worst 0.808), buffered from spares, round 2 clean; extraction reordered the whole layout's wires (flight_b.rst)"
flight-b-trial-3,reset and scan enable split with spares and antenna round; on flight-spares-2,metal-only ECO,0.603,0.000,0.052,,,,"own check passes, worst transition 0.650 ns; sign-off antenna and electrical pass; 49,205 untouched nets re-encoded without patches by the in-stage extraction; sign-off stopped (flight_b.rst)"
release-5,d49d152 clean clone,sign-off,0.592,0.000,0.058,0,0,1011033,"release 1.2 run of record, base: SIGNOFF PASS 29 checks, every own check passes; power 121.6 mW; SRAM leads 0.387 to 0.443 ns; clk skew 0.162 ns; worst transition 0.945 ns on a diode-held net (release_5.rst)"
release-5-flight,flight ECO of release-5,sign-off,0.596,0.000,0.053,0,0,1012624,"release 1.2 run of record, flight: SIGNOFF PASS 30 checks, every own check passes; 17 cells moved; power 121.7 mW; SRAM leads 0.388 to 0.443 ns (release_5.rst)"
rebuild-3,d49d152 second clean clone beside release-5,revision B layout,,,,,,,"every stage database, the three clock rounds, base ECO, flight ECO and revision B identical to release-5 by sha1 (34 files), GDS by strmcmp (release_5.rst)"
mutants-seed2,0f92902 (revision B's patched copy),mutant check,,,,,,,"signoff --only mutants --seed 2 on revision B's configuration: 28 of 30 caught (1 proved equivalent), control 20 of 20 (2 proved equivalent); survivors 9 (lane 1 stage 2 difference, bit 10 that the W128 multiplier never reads) and 19 (window hold register bit 6, right again when the register file takes it), neither visible at a port in specified operation (README, mutant survivors)"
shared-code,52e9e86 on release-5's inputs,revision B layout,0.596,0.000,0.188,,0,,"factored ECO, record and picture code rerun from release-5's clone: base ECO, flight ECO and revision B databases, netlists, chain map and GDS the same as release-5's, both layout checks' summaries the same, patch plan, both records and both pictures the same (shared_code.rst)"
rebuild-1.1,4cc6fa8 (clean clone; revision B limits file copied in for the lock),sign-off,0.434,0.000,0.058,0,0,998760,"release 1.1 rebuilt with signoff 1.6d: SIGNOFF PASS base (30 checks) and flight (31 checks); all 31 databases, netlists and chain maps the same as release-4's by sha1, both GDS the same by strmcmp; 3 h 3 min at 8 threads (old_releases.rst)"
rebuild-1.0,ae37f8f (clean clone; revision B limits file copied in for the lock),sign-off,0.499,0.000,0.058,0,0,1016126,"release 1.0 rebuilt with signoff 1.6d: base SIGNOFF PASS (30 checks), another layout than release-3's (its flow does not repeat); flight SIGNOFF FAIL, 29 checks pass, slack -0.016 ns at slow on ho_release to u_seq/ho_freq[19] and record (old_releases.rst)"
place-trial-6,c4155ed working tree before commit (scratch copy),placement,0.151,0.000,-0.247,,,,"mended RTL through placement: 63088 cells, utilization 53.13% at floorplan (release_6.rst)"
release-6,c4155ed clean clone,clock round 1,-0.730,-5.622,0.076,0,,,"release 1.3 run, first start: flow to GDS in 1 h 8 min (placement +0.132 ns, global route -0.777 ns in lane 1's W32 multiplier); stopped in clock round 1's final report, write_verilog on two SRAM clock driver pins hung on a net that the round had destroyed; fixed in 752471e (release_6.rst)"
eco-trial-6,base ECO script on release-6's flow final (scratch copy),ECO before reroute,0.117,0.000,0.065,,,,"base ECO by hand at 4 threads: -0.730 ns before, +0.117 ns on estimates; routed, then stopped for a file missing from the copy (release_6.rst)"
release-6r,752471e in release-6's clone (make started again),base sign-off,-0.826,-4.991,0.041,0,0,,"release 1.3 run resumed at the clock rounds: clk spread 0.366/0.300/0.188 ns before rounds 1-3; base ECO -0.767 to +0.102 ns on estimates, -0.826 ns routed; base SIGNOFF FAIL on setup (lane 1 W32 multiplier across u_capture/u_buffer_0), slew 1.04 ns and capacitance 65.09 fF (release_6.rst)"
release-6r-flight,flight ECO of release-6r,flight ECO check,0.056,0.000,0.049,0,,,"flight ECO on release-6r's base layout: 13 nets buffered at the driver, 24 of 72375 instances moved; check passes at every corner of both modes, worst slew 0.493 ns; sign-off passed slack (42 of 42) and failed electrical on u_capture/u_buffer_0 A_DOUT[49] 65.08 fF (limit 64), DRC clean, SIGNOFF FAIL with 29 checks passed (release_6.rst)"
eco-twice-6,base ECO script on release-6r's base ECO result (scratch copy),ECO routed,-0.074,-0.159,0.057,,,,"a second base ECO pass on the routed extraction: -0.826 to +0.096 ns on estimates, -0.074 ns routed (release_6.rst)"
eco-rounds-6,1aeba9a in release-6r's clone (clock rounds kept),base ECO round 3,-0.010,-0.010,0.057,,,,"base ECO in rounds on release-6r's clock round 3: round 1 +0.102 ns estimated and -0.816 ns routed (5 SRAM outputs over 51.2 fF buffered at the driver), round 2 +0.091 and -0.001 ns, round 3 -0.143 and -0.010 ns; every round's check failed on setup at slow (release_7.rst)"
eco-margin-6,round 2 at a 0.2 ns setup margin on eco-rounds-6's round 1 (scratch),base ECO check,0.012,0.000,0.057,,,,"+0.159 ns estimated, +0.012 ns routed, check passes at every corner of both modes; the flight ECO on it +0.068 ns, check passes; revision B's stage stopped on the top-level net core_config[0], and with 786b703 its check passed (release_7.rst)"
release-7,1aeba9a clean clone,clock round 2,,,,0,,,"release 1.3 run of record, first start: the flow repeated release-6 (placement +0.132 ns, global route -0.777 ns); stopped by hand at 05:18 in clock round 2 once eco-rounds-6 showed round 3 at -0.010 ns (release_7.rst)"
release-7r,7650f61 in release-7's clone (786b703 before revision B's stage),sign-off,0.012,0.000,0.057,0,0,1032005,"release 1.3 run of record, base: ECO round 2 passed its check; SIGNOFF PASS 29 checks; power 125.9 mW (clock network 28.1 mW); worst SRAM output load 51.45 fF; own checks pass but the clock report (aclk skew 0.215 ns, accumulator port A lead 0.530 ns) (release_7.rst)"
release-7r-flight,flight ECO of release-7r,sign-off,0.068,0.000,0.049,0,0,1033892,"release 1.3 run of record, flight: 19 of 72388 instances moved; SIGNOFF PASS 30 checks; power 126.0 mW; own checks pass but the clock report (aclk skew 0.214 ns, accumulator port A lead 0.530 ns) (release_7.rst)"
release-7r-flight-b,revision B stage of release-7r (786b703),sign-off,0.068,0.000,0.049,0,0,,"release 1.3 run of record, revision B: 42 gates, 4 flops, 3 pin moves; 53 spares used, no cell added, removed, resized or moved; ECO check passes; SIGNOFF PASS 30 checks; own checks pass; clock report not run at the stop (release_7.rst)"
trace-12,d49d152 clean clone,tree step,0.138,0.000,-0.246,,,,"release 1.2's flow to the tree step for the clock-power trace: placement repeated release-5 (+0.138 ns); flow estimate at 4_cts: clock group 23.12 mW, balance pads 208 cells 1.35 mW (release_8.rst)"
trace-13,6ba1ffb clean clone,tree step,0.132,0.000,-0.248,,,,"release 1.3's flow to the tree step: placement repeated release-7 (+0.132 ns); flow estimate at 4_cts: clock group 27.97 mW, balance pads 541 cells 5.35 mW, 164 of them buf_16 (3.24 mW); capture-buffer drivers on clkpad_361_net; aclk 0.210 ns at the tree step (release_8.rst)"
clock-fix-1,005610d on trace-13's placement,clock round 1,-1.594,-12.118,0.188,0,,,"tree step: clock group 23.33 mW estimated, 442 pads 1.51 mW; aclk 0.038 ns, clk 0.121 ns; flow final: capture-buffer leads 0.189 ns, clock round 1 best 0.267 ns within 250 um (release_8.rst)"
clock-fix-2,005610d with a 400 um SRAM-driver reach on clock-fix-1's flow,clock round 3,,,,,,,"leads 0.328 to 0.475 ns after round 1; aclk padded at a level-2 cell for a 2 ps shortfall, 0.182 ns after round 1 and 0.170 ns after round 3 (release_8.rst)"
release-8,005610d clean clone,clock round 1,,,,,,,"run of record started 16:35, tree step the same as clock-fix-1; stopped at 18:10 in clock round 1 once clock-fix-1 showed its capture leads could not reach the window (release_8.rst)"
clock-fix-3,1e907a0 on clock-fix-1's flow layout,base ECO round 3,-0.052,,0.051,,,,"aclk plan padded nothing; base ECO rounds -0.176/-0.037/-0.052 ns (W32 multiplier); signoff --only parasitics,slack,power,electrical,clocks,ir: power 120.89 mW (clock group 23.15 mW), slack failed; own clock report: clk skew 0.208 ns (missed), aclk 0.049 ns, SRAM leads 0.381 to 0.463 ns (release_8.rst)"
grt-buffer,clock-fix-1's tree step with the rebuffer move at global route (buf_4 up),flow final,-0.980,-6.018,0.204,0,,,"global-route repair -0.541 ns (-0.834 without the move); global route -0.708 ns, routed -0.980 ns at slow, W32 multiplier (release_9.rst)"
channel,1e907a0 with the capture channel's middle rows at 10% in global placement (4 threads),global route,-0.339,-1.643,0.202,0,,,"lane 1's W32 multiplier: 108 cells in the channel (1,417 on clock-fix-1); synthesis the same netlist by sha1; floorplan check passes (release_9.rst)"
channel-buffer,channel's tree step with the rebuffer move at global route; clock rounds and ECO of 68eed2f,base ECO round 1,0.415,0.000,0.032,0,,,"global route -0.280 ns, flow final +0.374 ns; clock rounds' input spreads 0.288/0.234/0.193 ns; base ECO passed in round 1; signoff --only parasitics,slack,power,electrical,clocks,ir all pass: power 122.16 mW (clock group 24.61 mW); own clock report PASS: clk skew 0.163 ns, aclk 0.048 ns, SRAM leads 0.319 to 0.429 ns (release_9.rst)"
clock-window,1e907a0 with window 0.12 ns and four rounds on clock-fix-1's flow layout,clock round 4,,,,,,,"spreads before rounds 1 to 4: 0.341/0.290/0.231/0.210 ns; lows 0.05 to 0.13 ns under the plan (pads taken out against the first floor); stopped (release_9.rst)"
clock-window-2,window 0.14 ns and pads taken out against the settled floor,clock round 1,,,,,,,"round 1 came out 2.992 to 3.405 ns: a capture-buffer driver's 250 um wire on a buf_4 tree net made its siblings 0.15 to 0.39 ns late; stopped (release_9.rst)"
clock-window-3,clock-window-2 with drivers moved beside their new net,clock round 3,,,,,,,"clock report on the flow's extraction after rounds 1 to 3: clk skew 0.256/0.206/0.194 ns; a last-round driver move as dlygate4sd1_1 planned 0.402 ns and gave 0.508 ns; SRAM clock pins up to 0.563 ns transition (release_9.rst)"
recover-power,channel-buffer's clock rounds with recover_power in the base ECO,base ECO round 2,0.298,,0.117,0,,,"1,148 and 505 cells downsized; checks failed on transition at slow (8 pins to 1.461 ns, 7 to 1.256 ns); sign-off power on round 2: 121.91 mW; stopped in round 3, not taken (release_9.rst)"
dummy-loads,channel-buffer's build with the tree step of bb5ae8f,tree step,0.094,0.000,0.183,,,,"149 buffer dummy loads replaced by inverters of the same input capacitance; pads placed 261 and 83 (342 and 171 before); flow estimate at the tree step: clock group 22.74 mW (24.15), block 119.36 mW (120.74) (release_10.rst)"
release-10,bb5ae8f clean clone,sign-off,0.373,0.000,0.057,0,0,1022707,"release 1.3 run of record, base: ECO round 1 passed its check; SIGNOFF PASS 29 checks; power 120.7 mW (clock group 23.2 mW); own checks pass but the clock report (capture buffer 0 lead 0.514 ns at slow; clk skew 0.158 ns, aclk 0.051 ns) (release_10.rst)"
release-10-flight,flight ECO of release-10,sign-off,0.377,0.000,0.052,0,0,1024142,"release 1.3 run of record, flight: 13 of 72689 instances moved; SIGNOFF PASS 30 checks; power 120.8 mW; own checks pass but the clock report (capture buffer 0 lead 0.513 ns) (release_10.rst)"
release-10-flight-b,revision B stage of release-10,sign-off,0.376,0.000,0.053,0,0,1024142,"release 1.3 run of record, revision B: 42 gates, 4 flops, 3 pin moves; 57 spares used, no cell added, removed, resized or moved; SIGNOFF PASS 30 checks; own checks pass but the clock report (capture buffer 0 lead 0.513 ns) (release_10.rst)"
release-10b,bb5ae8f second clean clone beside release-10,revision B layout,,,,,,,"make eco-flight-b-layout; make compare-builds: 35 databases, netlists and chain maps the same by sha1, three GDS the same layout by strmcmp (release_10.rst)"
release-11,429dbf4 clean clone,sign-off,0.374,0.000,0.057,0,0,1022697,"release 1.3 run of record, base: round 2 put a buf_2 pad ahead of capture buffer 0's clock driver; ECO round 1 passed its check; SIGNOFF PASS 28 checks (--release 29); power 120.7 mW (clock group 23.1 mW); every own check passes: clk skew 0.158 ns, aclk 0.051 ns, SRAM leads 0.307 to 0.415 ns (release_11.rst)"
release-11-flight,flight ECO of release-11,sign-off,0.379,0.000,0.052,0,0,1024133,"release 1.3 run of record, flight: 13 of 72689 instances moved; SIGNOFF PASS 29 checks (--release 30); power 120.8 mW; every own check passes (release_11.rst)"
release-11-flight-b,revision B stage of release-11,sign-off,0.378,0.000,0.053,0,0,1024133,"release 1.3 run of record, revision B: 42 gates, 4 flops, 3 pin moves; 56 spares used, no cell added, removed, resized or moved; SIGNOFF PASS 29 checks (--release 30); every own check passes (release_11.rst)"
release-11b,429dbf4 second clean clone beside release-11,revision B layout,,,,,,,"make eco-flight-b-layout; make compare-builds: 35 databases, netlists and chain maps the same by sha1, three GDS the same layout by strmcmp (release_11.rst)"

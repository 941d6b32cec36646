run,stage,clk_core_wns_ps,clk_core_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
r0_first_synthesis,place,-72.5,-1092,,,,13236,66196,first full netlist; ideal clocks; statistics adder on the input path
r1_place,place,0.0,0.0,,,,14376,68358,statistics events registered; counts read from the working bank; ideal clocks
r2_clock_tree,cts,0.0,0.0,0.0,,,14749,70688,placement estimates; setup slack 94 ps; register file lead 83.9 ps at SS and 53.6 ps at FF; skew 18.2 ps
r3_route,route,0.0,0.0,0.0,6,0,14840,71800,extracted; 18 gcell edges over the adjusted capacity before repair and 6 after; the first route left 1424 violations at register file pins
r4_clock_skew,route,0.0,0.0,0.0,6,0,14844,,timing-driven tree on the 61912-cell netlist; routed skew 31.9 ps at SS failed the clock report
r5_signoff,final,0.0,0.0,-0.2,6,0,14840,71800,whole sign-off; setup slack 103 ps; slew on the scan control nets and static drop failed
r5_signoff_slack,final,0.0,0.0,0.0,8,0,14750,70888,slack and electrical only after the scan control repair; setup slack 113 ps and hold 8.9 ps
r6_grid_macro,place,,,,,,,,drop on the placed DEF 1.27% VDD and 1.39% VSS at 73.1 mW (1.73% and 1.95% before); four M5 and two M7 pairs over each register file
r6_grid_top,place,,,,,,,,M8 and M9 at 0.5 um spacing read 2.28% and 2.49% at 132 mW but break the 1.0 um spacing rule; not kept
r6_grid_feed,place,,,,,,,,eight source points a strap under each pad; 1.25% VDD and 1.38% VSS at 73.1 mW
r6_final,final,0.0,0.0,0.0,13,0,14749,70792,whole sign-off on the rebuilt layout; setup slack 120 ps and hold 9.0 ps; drop 1.86% VDD and 1.74% VSS at 82.3 mW; only the stale ir pending row failed
r6_record,final,0.0,0.0,0.0,13,0,14749,70792,whole sign-off with --record on the r6_final layout; SIGNOFF PASS
r7_clean,final,0.0,0.0,0.0,13,0,14749,70792,make signoff from a clean clone of ae7ebc8 in 27 minutes; the same netlist and DEFs as r6_final; SIGNOFF PASS and every own check passed
r8_mutants,bench,,,,,,,,bench coverage and mutants only; side barrier bound and AHB reset exit run; mutants 30 of 30 and 18 of 20 (29 and 17 before)
r9_clean,final,0.0,0.0,0.0,13,0,14749,70792,make signoff from a clean clone of 777fb77; same layout; SIGNOFF FAIL on design (13 bench runs where 12 are allowed)
r10_clean,final,0.0,0.0,0.0,13,0,14749,70792,make signoff from a clean clone of b32de3c in 31 minutes; same layout; SIGNOFF PASS with the twelve-run bench; every own check and the hand-off views passed
r11_outline,final,0.0,0.0,0.0,24,0,14957,72822,fixed outline 357.966 x 71.28 um with centred bump rows; flow setup 113.7 ps; routed skew 38.5 ps failed the clock report; VSS drop 2.41% over the 2.4% bound
r12_skew_grid,final,0.0,0.0,0.0,29,0,14814,71585,tree cells at most 110 um apart and M6 and M7 pairs at 8.64 um; clean rebuild of 12e5661; skew 23.1 ps; drop 1.90% VDD and 1.82% VSS; setup 101 ps and hold 1.1 ps at sign-off; only the record failed
r13_mutant_proof,rtl,,,,,,,,stager mutants 93 and 94 proved equivalent by k-induction; dispatcher queue bound enabled from the first reset
r14_closure,final,0.0,0.0,0.0,29,0,14871,72012,clean rebuild of a5c8f3b with the flow's port hold margin; setup 86.8 ps and hold 9.2 ps at sign-off; skew 24.4 ps; drop 2.01% VDD and 1.82% VSS at 83.6 mW; only the record failed
r14_record,final,0.0,0.0,0.0,29,0,14871,72012,whole sign-off with --record on the r14_closure layout at 9b05c75 in 25.5 minutes; SIGNOFF PASS with five faults caught
r15_release,final,0.0,0.0,0.0,29,0,14871,72012,release 1.0 at cb1c6d6: signoff --release in the working copy SIGNOFF PASS (30 passed; faults 8 of 8) in 35 minutes; make signoff on a clean clone SIGNOFF PASS (29 passed) and every own check passed in 39 minutes
r16_clear,eco,0.0,0.0,0.0,,0,14880,72116,CTRL.CLEAR ECO on the r14_closure database: 104 cells added, 0 removed or moved, 214 nets rerouted; --record run SIGNOFF PASS (30 passed; faults 5 of 5); setup 86.8 ps and hold 9.2 ps; 83.6 mW partition and 62.9 mW set pass; drop 2.01% VDD and 1.82% VSS
r17_release,eco,0.0,0.0,0.0,,0,14880,72116,release 1.1 at 0c3e3f7: signoff --release on sie_clear SIGNOFF PASS (31 passed; faults 8 of 8) after a fault fix; make signoff on a clean clone rebuilt release 1.0 bit for bit and the ECO identically, SIGNOFF PASS for both, every own check passed, in 61 minutes; CI 17 of 17
r18_power_split,measure,,,,,,,,release 1.1's power split by unit and class: 83.61 mW partition pass and 62.86 mW set pass; stager flip-flops 13.10 mW of clocking; group queue entries load in 6.2% of the partition pass's cycles
r19_layout,final,0.0,0.0,0.0,50,0,13642,53657,release 2.0 layout on 337.014 x 67.5 um: 482 new clock gates; tree estimated from extraction rules and gates at the flip-flop nearest their group's centre; skew 29.6 ps SS and 24.9 ps FF; flow extraction setup 50.8 ps and hold 5.0 ps
r20_release,final,0.0,0.0,0.0,50,0,13642,53657,release 2.0 at 9a39dd0: signoff --release SIGNOFF PASS (31 passed; faults 9 of 9; goals 9 of 9); make signoff on a clean clone SIGNOFF PASS (30 passed) with the same DEF and every own check in 55 minutes; 70.5 mW partition and 61.9 mW set pass; setup 59.4 ps and hold 9.4 ps; CI 17 of 17
r21_period_probe,measure,-59.2,,9.4,,,,53657,release 2.0's final layout rebuilt at 9a39dd0 and timed at 833 ps by path class (flow extraction): 169 setup ends fail; 164 on the fan-out of in_tvalid and spill_tready; hold passes; predicted 73.5 mW partition pass at 1.2 GHz
r22_layout,final,0.0,0.0,0.0,34,0,13619,54305,release 3.0 layout at 833 ps: input skid and spill output slice behind clock gates; every clock net on M5 to M7; leaf clusters of 24 sinks within 30 um on BUFx6f; skew 25.2 ps SS and 19.4 ps FF (estimate 22.2 and 16.6); flow extraction setup 8.3 ps and hold 9.6 ps; 11 layouts
r23_release,final,0.0,0.0,0.0,34,0,13619,54305,release 3.0 at d0d28a6: signoff --release SIGNOFF PASS (31 passed; faults 9 of 9; goals 10 of 10); make signoff on a clean clone SIGNOFF PASS (30 passed) with the same DEF and every own check in 48 minutes; 73.9 mW partition and 63.7 mW set pass; setup 13.7 ps and hold 9.3 ps at 833 ps
r24_tree,final,,,,,,,,release 3.1 clock tree: layouts changing one input against layout k (exact pins 26.5 ps routed; scan budget 190 ps 28.0 ps); group balance after the tree; double spacing on clock nets (not kept); routed threshold-voltage balance: 29.8 ps on one layout and 18.5 ps on the release inputs
r25_release,final,0.0,0.0,0.0,,0,10217,54632,release 3.1 at 3dde921: 41 spare islands (1107 spares and 82 ties) and release 2.0's exact pins; routed skew 19.9 ps SS and 19.3 ps FF; sign-off setup 20.4 ps and hold 8.5 ps; 73.75 mW partition and 63.8 mW set pass; signoff --record SIGNOFF PASS (30 passed)
r26_done,eco,0.0,0.0,0.0,,0,10217,54632,release 3.2 ECO on release 3.1's routed database: 8 spares (AOI21 OR2 4xNOR2 AO32 SDFH) of islands 11 and 15; 23 nets routed alone with every other net held; masks V1-V4 and M2-M5; signoff --record SIGNOFF PASS (30 passed); setup 20.1 ps and hold 8.5 ps; skew 19.9 and 19.3 ps as release 3.1
r27_release,eco,0.0,0.0,0.0,,0,10217,54632,release 3.2 at e95a401: signoff --release SIGNOFF PASS for sie_done (31 passed; faults 12 of 12; goals 15 of 15) and for sie (31 passed); make signoff on a clean clone SIGNOFF PASS for both (30 passed each) with release 3.1's final DEF and the change's in 94 minutes; CI 21 of 21
r28_test,test,,,,,,10217,54632,stuck-at patterns of release 3.2 at 798e81b and 554fd3f: 482576 faults (380160 collapsed); chain test and 8877 captures; test coverage 91.74% (target 93.2% missed) and not detected 0.565% (target 0.5% missed); 8878 patterns in the simulator with no mismatch; 418 of 418 planted faults; 1000 of 1000 undetectable faults proved; 548 s on 8 threads
r29_release,test,,,,,,10217,54632,release 3.3 at d19c78f: signoff --release SIGNOFF PASS sie_done at 554fd3f (31 passed; faults 17 of 17); clean clone of 554fd3f make -k signoff in 130 min: SIGNOFF PASS sie (30 passed) and the same DEF and test outputs; sie_done planted-fault commands fixed twice; SIGNOFF PASS sie_done (30 passed) on the clone at d19c78f; check-coverage fails (91.74% against 93.2%); CI 22 of 22
r30_loop,cts,15.8,0.0,10.0,,,14789,,release 3.1's loop slack by endpoint (+49.0 ps worst) and release 4.0's trial: -72.7 ps at placement from a weak test multiplexer; +40.7 ps worst loop endpoint with the tree built and repaired against +25.5 ps for release 3.1
r31_layout,final,0.0,0.0,0.0,52,0,11441,63379,release 4.0 layout on 348.678 x 69.93 um at 833 ps: 42 spare islands (10 on hclk); stager register files in two clock branches; sign-off setup +32.8 ps and hold +8.5 ps; skew 22.6 and 20.1 ps; 75.47 mW partition (goal 75.0 missed) and 64.99 mW set pass; clock network 7.05 mW (goal 7.0 missed); drop 1.95% at the measured power
r33_bist,bench,,,,,,,,memory test: 26902 cycles of BUSY; 75 planted memory faults found at their file address and bit on the RTL; clean and stuck-cell runs on the final netlist; the first schedule missed neighbour coupling
r32_test,test,,,,,,11441,63379,stuck-at patterns of release 4.0 at 6de0752: 555572 faults (434711 collapsed); run A ports unknown 95.99% test coverage (target 95.5%) and 0.167% not detected; run B ports controlled 97.51% (target 97.0%) and 0.164%; chain test and 13694 captures 155.1 ms; 13695 patterns in the simulator with no mismatch; 450 of 450 planted faults; 1000 of 1000 undetectable faults proved; 1300 s on 8 threads and a second run identical
r34_release,final,0.0,0.0,0.0,52,0,11441,63379,release 4.0 at da06d4b: signoff --release SIGNOFF FAIL (30 passed; faults 16 of 16) on the two open power goals alone (75.47 mW partition and 7.05 mW clock); the run at f4a1664 also failed a planted fault's expected message; CI 20 of 20 on a clean clone; make signoff on a clean clone not run

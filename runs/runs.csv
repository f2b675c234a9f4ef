run,commit,stage,lanes,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
r01,f34e545,synthesis,8,42904,-47.8,-674.6,,,,15484,,r01_first_synthesis.rst
r02,44c45e4,placement (3_4 repaired),8,45526,71.7,0.0,-17.2,,,16808,46.65,r02_first_placement.rst
r03,75638f7 (before the r04 fixes),routed and whole sign-off,8,55407,78.6,0.0,1.4,4,148,37550,48.96,r03_first_route_and_signoff.rst
r04,75638f7,routed and sign-off by groups,8,55407,42.3,0.0,2.4,3,0,37550,48.97,r04_grid_and_macro_fixes.rst
r06,d53cd53,routed; function checks (bench gatesim goals),8,55407,,,,,,37550,,r06_function_on_routed.rst
r07,4bcd779,routed; whole make signoff from a clean checkout,8,55407,42.3,0.0,2.4,3,0,37550,48.97,r07_whole_signoff.rst
r08,402a197,routed; whole make signoff with the steering test,8,55407,42.3,0.0,2.4,3,0,37550,48.97,r08_whole_signoff_steering.rst
r09,cc36e1e,routed with ECO; whole make signoff with --record,8,49793,56.0,0.0,11.9,0,0,37550,47.73,r09_hold_eco_global_route.rst
r10,cf1cb16,release run: make signoff --release from a clean checkout,8,49793,56.0,0.0,11.9,0,0,37550,47.73,r10_release_1_0.rst
r12,b0bb659,routed with ECO; run E of the recovery (macro and slot clock gates; HB cells); partial sign-off,8,45901,48.7,0.0,9.5,5,,37550,45.38,r12_recovery.rst
r13,adb0bfd,routed with ECO; whole make signoff with --record,8,45901,48.7,0.0,9.5,5,0,37550,45.38,r13_whole_signoff_1_1.rst
r14,f0a6b52,release run: make signoff --release from a clean checkout,8,45901,48.7,0.0,9.5,5,0,37550,45.38,r14_release_1_1.rst
r15a,9631201,release 1.1 layout (r14) timed at 870 ps; sign-off timing groups only,8,45901,-24.3,-255.8,9.5,5,,37550,45.38,r15_baseline_870.rst
r15b,9631201,release 1.1 RTL routed with ECO at 870 ps; sign-off timing groups only,8,46670,28.2,0.0,11.6,5,,37550,,r15_baseline_870.rst
r16,380683d,routed with ECO at 870 ps; whole make signoff with --record,8,46936,52.5,0.0,11.8,1,0,37550,45.75,r16_whole_signoff_1_2.rst
r17,932fe91,release run: make signoff --release from a clean checkout,8,46936,52.5,0.0,11.8,1,0,37550,45.75,r17_release_1_2.rst
r19,7522843,functional ECO on the release 1.2 layout (final patch: hold of 4 and seen pin in the enable); sign-off groups slack electrical frozen equiv rtl routing placement,8,46956,52.5,0.0,11.9,,0,37550,,r19_functional_eco.rst
r20a,537e611,release 1.2 configuration re-recorded: signoff --record on the rebuilt release 1.2 layout,8,46936,52.5,0.0,11.8,1,0,37550,45.75,r20_whole_signoff_1_3.rst
r20b,eade7b8,functional ECO of release 1.3 on the release 1.2 layout; signoff --record of its configuration,8,46956,52.5,0.0,11.9,,0,37550,45.75,r20_whole_signoff_1_3.rst
r21,a9f1c6b,release run of release 1.3: make signoff --release from a clean checkout (both configurations),8,46956,52.5,0.0,11.9,,0,37550,45.75,r21_release_1_3.rst
r23a,1d3b93d,flow-final and ECO stage without spares (ECO stage failed on setup),8,47511,-2.74,-303.5,13.03,,0,37550,45.77,r23_spare_cells.rst
r23b,a2c30ee,flow-final and ECO stage with 35 spare clusters,8,47971,16.88,0.0,13.04,,0,37550,46.01,r23_spare_cells.rst
r24a,1d3b93d with the enable hold of seven cycles (uncommitted),routed with ECO at 870 ps; flow reports only,8,47280,18.07,0.0,13.04,1,0,37550,45.69,r24_output_buffer_route.rst
r24b,e767012 with the same RTL,routed with ECO at 870 ps; sign-off groups slack and electrical,8,47046,51.2,0.0,9.0,1,0,37550,45.69,r24_output_buffer_route.rst
r24c,e767012 with the same RTL; placement seed 7 as a test,routed with ECO at 870 ps; flow reports only,8,47188,0.26,,13.07,0,0,37550,,r24_output_buffer_route.rst
r24d,e767012 with 5a3d329 merged in a scratch clone; same RTL,routed with ECO at 870 ps; flow reports only,8,47894,30.89,0.0,13.06,1,0,37550,,r24_output_buffer_route.rst
r25a,ab5e5c3,routed with ECO at 870 ps; flow reports only,8,47436,27.06,,13.06,2,0,37550,45.98,r25_route_overflow.rst
r25b,ab5e5c3 with two core cut columns and one SRAM cut row (uncommitted),routed with ECO at 870 ps; sign-off groups slack and electrical,8,47475,37.7,,9.8,0,0,37550,45.98,r25_route_overflow.rst
r25c,0d3ed4e,routed with ECO at 870 ps; flow reports only,8,47363,20.91,,13.05,0,0,37550,45.98,r25_route_overflow.rst
r25d,0d3ed4e,routed with ECO at 870 ps; sign-off groups slack and electrical,8,47363,28.7,,12.0,0,0,37550,45.98,r25_route_overflow.rst
r26a,b1f7bcf,routed with ECO at 870 ps; flow reports only; spare check failed on the final layout (repair moved spare flops),8,,29.09,0.0,13.05,0,0,37550,46.01,r26_whole_signoff_1_4.rst
r26b,9ba04e4,routed with ECO at 870 ps; sign-off groups slack and electrical (setup 24.0 ps below the goal),8,,24.0,0.0,10.8,0,0,37550,46.01,r26_whole_signoff_1_4.rst
r26c,7467a04,release layout with the ECO stage's setup aim; whole sign-off with --record: SIGNOFF PASS,8,47629,28.2,0.0,10.8,0,0,37550,46.01,r26_whole_signoff_1_4.rst
r27a,c06ce96,release run of release 1.4: make signoff --release from a clean checkout; SIGNOFF PASS,8,47629,28.2,0.0,10.8,0,0,37550,46.01,r27_release_1_4.rst
r27b,60029d2,release run of release 1.4: make signoff --release from a clean checkout; SIGNOFF PASS,8,47629,28.2,0.0,10.8,0,0,37550,46.01,r27_release_1_4.rst
r28,352027a,metal-only ECO of the plan-state read enable on release 1.4's layout; sign-off of castro_cce_eco2 without a recorded row: SIGNOFF FAIL on record alone,8,47629,28.2,0.0,10.6,0,0,37550,46.01,r28_read_enable_eco.rst
r29,39b2750,whole sign-off of both configurations with --record: SIGNOFF PASS castro_cce and castro_cce_eco2,8,47629,28.2,0.0,10.6,0,0,37550,46.01,r29_whole_signoff_1_5.rst
r30,0126e1a,release run of release 1.5: make signoff --release from a clean checkout; SIGNOFF PASS castro_cce and castro_cce_eco2,8,47629,28.2,0.0,10.6,0,0,37550,46.01,r30_release_1_5.rst
r31,6257dc3,trace on the layouts of releases 1.4 and 1.5 without a build: timing model shift traced to neighbour nets and the ECO stage's shift-mode hold readings against sign-off,8,,,,,,,,,r31_eco2_traces.rst
r32,c3151e6,first layout of castro_cce_ns through the ECO stage and its first sign-off: SIGNOFF FAIL on rebuilt and record alone,8,48704,42.8,0.0,11.7,0,0,37550,46.08,r32_derivative_layout.rst
r33,75c01ec,whole sign-off of the three configurations with --record: SIGNOFF PASS castro_cce and castro_cce_eco2 and castro_cce_ns,8,48704,42.8,0.0,11.7,0,0,37550,46.08,r33_whole_signoff_1_6.rst
r34,13cc466,release run of release 1.6: make signoff --release from a clean checkout; SIGNOFF PASS castro_cce and castro_cce_eco2 and castro_cce_ns,8,48704,42.8,0.0,11.7,0,0,37550,46.08,r34_release_1_6.rst
r35,82fc60d,first layout of castro_cce_wb through the ECO stage and its first sign-off: SIGNOFF FAIL on electrical (a port without its buffer) and record; fixed by keeping port buffers through the repairs after the tree,8,47313,73.3,0.0,12.1,0,0,37550,45.81,r35_wb_first_layout.rst
r36,94fcb48,trace of castro_cce_ns's scan-hop hold buffers on the layouts of releases 1.4 and 1.6 without a build,4,,,,,,,,,r36_ns_scan_hops.rst
r37,82fc60d,whole sign-off of the four configurations with --record: SIGNOFF PASS castro_cce and castro_cce_eco2 and castro_cce_ns and castro_cce_wb,8,47313,73.3,0.0,12.1,0,0,37550,45.81,r37_whole_signoff_1_7.rst
r38,86a7c62,release run of release 1.7: make signoff --release from a clean checkout; SIGNOFF PASS castro_cce and castro_cce_eco2 and castro_cce_ns and castro_cce_wb,8,47313,73.3,0.0,12.1,0,0,37550,45.81,r38_release_1_7.rst

run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,commit
quad_standin_keepout,fsb_quad stand-in,3_5 detailed placement failed: fixed cells under a blockage,,,,0.099,,,,worktree
quad_standin_place,fsb_quad stand-in,3_5 detailed placement,,,7.8,,,4686,,worktree
quad_rtl1_synth,fsb_quad,synthesis,,,,,,2943,5898,worktree
quad_rtl1_place,fsb_quad,3_5 detailed placement,188.9,0.0,8.0,,,3233,,worktree
quad_rtl2_synth,fsb_quad,synthesis,,,,,,3072,6652,worktree
quad_rtl2_place,fsb_quad,3_5 detailed placement,220.0,0.0,10.6,0.099,,3387,8530,worktree
link_standin_floorplan,fsb_link stand-in,2_1 floorplan failed: last quad outside the core,,,,,,,,worktree
link_standin_place,fsb_link stand-in,3_5 detailed placement,95.1,0.0,18.3,0.099,,52088,24170,worktree
check_floorplan_bad_input,fsb_quad,check (failed as intended),,,,,,,,worktree
flow_checks_bad_input,fsb_quad,check (failed as intended),,,,,,,,worktree
quad_rtl2_cts,fsb_quad,4_1 clock tree (trial),201.2,0.0,10.5,,,,,worktree
link_standin_place2,fsb_link stand-in,3_5 detailed placement,103.3,0.0,18.5,,,,,worktree
quad_rtl2_cts_bound40,fsb_quad,4_1 clock tree (two corners; skew 46.9 ps),213.1,0.0,10.3,,,,,worktree
quad_rtl2_final_gates_moved_back,fsb_quad,6 final (gates among their registers),222.8,0.0,6.2,0,0,3554,9455,worktree
quad_rtl2_final,fsb_quad,6 final (gates under the clock pin),182.1,0.0,6.6,0,0,3564,9573,worktree
quad_rtl2_signoff,fsb_quad,sign-off (bench waits for the top),201.1,0.0,6.7,0,0,3564,9569,worktree
link_rtl1_synth,fsb_link,synthesis,,,,,,40844,68992,worktree
link_rtl1_place_port_buffers,fsb_link,3_5 detailed placement (PHY port buffers and cells in the channels),53.6,0.0,18.3,0.098,,66550,100616,worktree
link_rtl2_synth,fsb_link,synthesis (APB and launch fixes),,,,,,40847,68839,worktree
link_rtl2_place_channel_blockage,fsb_link,3_5 detailed placement failed: end caps under the channel blockages,,,,0.099,,,,worktree
link_rtl2_place,fsb_link,3_5 detailed placement,78.6,0.0,18.3,0.099,,64958,81503,worktree
link_rtl2_place_band45_trial,fsb_link,3_5 detailed placement (trial: band at 45%; trial route 98 tracks over),32.2,0.0,1.3,0.098,,,,worktree
link_rtl2_place_rc90_trial,fsb_link,3_5 detailed placement (trial: routability at 90% on four threads; trial route 52 tracks over),47.1,0.0,1.8,0.099,,,,worktree
link_rtl2_place_rc90,fsb_link,3_5 detailed placement (two corners; routability at 90%; trial route 72 tracks over),84.3,0.0,1.3,0.0998,,,,worktree
link_rtl2_cts,fsb_link,4_1 clock tree (16377 hold buffers; 512 PHY inputs miss hold),28.6,0.0,-80.6,,,,,worktree
link_rtl2_final,fsb_link,6 final (first run),34.1,0.0,-80.2,114,0,18540,115154,worktree
link_rtl2_signoff,fsb_link,sign-off (first run; stopped in the timing audit; drc fails in the grid's via stacks),34.1,0.0,-80.2,114,0,18540,115154,worktree
link_rtl2_final_case_free,fsb_link,6 final (scan enable repaired; no timing repair after),-105.1,-1987.9,-80.2,105,0,,117279,worktree
link_rtl2_final_fixed,fsb_link,6 final (scan enable repaired then timing),40.5,0.0,-80.2,92,0,18815,117884,worktree
link_rtl2_signoff_fix1,fsb_link,sign-off --only (third layout; electrical and slack fail on the PHY ports),40.5,0.0,-80.2,92,0,18815,117884,worktree
quad_aspect_violations,fsb_quad,5_2 detailed routing failed: 342 violations beside the east receive macro's pins,,,,0,342,,,534ed6f
quad_aspect_final,fsb_quad,6 final (2:1 die; PHY receive hold from the pin),88.3,0.0,6.3,0,0,3628,10203,76df9fa
quad_fifo_gating_final,fsb_quad,6 final (FIFO entries gated lane by lane),104.4,0.0,7.2,0,0,3635,10127,d4f948c
link_root_gates_final,fsb_link,6 final (root clock gates; quads with FIFO entries gated by lane),36.9,0.0,6.1,47,0,81536,122655,cb0fdd7
quad_idle_power_final,fsb_quad,6 final (branch gates at the root; quiet lanes gated; word lags on the training clock),75.3,0.0,6.2,0,0,3612,9931,worktree
link_buffering_first,fsb_link,6 final (scan chains by clock-tree leaf; router's crosstalk cures off from global route; hold margin 4 ps; M8 and M9 straps every 5.4 um),58.0,0.0,3.0,44,0,16892,95551,worktree
quad_restitch_final,fsb_quad,6 final (scan chains by clock-tree leaf),111.4,0.0,7.0,0,0,3571,9580,worktree
link_buffering,fsb_link,6 final (as link_buffering_first with the cures off from placement repair; hold margin 6 ps; quads of quad_restitch_final; kept buffer on link_rst_n),27.6,0.0,6.7,41,0,17227,100280,worktree
link_buffering_margin4,fsb_link,6 final (trial: link_buffering's placement repaired with a hold margin of 4 ps; one end misses hold),55.6,0.0,-0.4,41,0,17275,100597,worktree
link_buffering_signoff,fsb_link,sign-off --only slack electrical ir (drop 0.71% on VDD and 0.70% on VSS; the pending row of the old VSS drop fails as empty),31.9,0.0,6.3,41,0,17227,100280,worktree
quad_lane_structure_final,fsb_quad,6 final (trial not taken: deskew windows in the elastic FIFO; one lane gate a lane),22.6,0.0,3.8,0,0,3685,10532,worktree
link_drc_audit,fsb_link,sign-off --only drc antenna clocks sdc on the layout of 638a64a (DRC 187 of 931 windows clean; clocks 16 and SDC 29 items pass),86.5,0.0,7.1,0,0,,,244d666
main_bench_monitors,fsb_link and fsb_quad,sign-off design fails: the main bench binds monitors inside the design (bench/inside); reverted,,,,,,,,aac6095
fsb_quad_full_dd5a1c7,fsb_quad,whole sign-off at a release on the layout of 638a64a: 29 checks pass; mutants 24 of 30 (26 needed) fail,97.6,0.0,7.9,0,0,6307.9,6847,dd5a1c7
release_1_0_quad,fsb_quad,whole sign-off at a release from a clean checkout (make signoff): 29 checks pass; mutants 24 of 30 (26 needed) fail,97.6,0.0,7.9,0,0,6307.9,6847,f3b334b
release_1_0_link,fsb_link,whole sign-off at a release from a clean checkout (make signoff): 29 checks pass; mutants 24 of 30 and levels (quad failed) fail,92.5,0.0,6.9,0,0,88833.0,74382,f3b334b
fsb_quad_c119a0d,fsb_quad,whole sign-off at a release with the full_stripe run in the bench: 29 checks pass; mutants 24 of 30 (26 needed) fail,97.6,0.0,7.9,0,0,6307.9,6847,c119a0d
link_gatesim_c119a0d,fsb_link,sign-off --only design bench gatesim with the full_stripe run in the bench: all pass (ten runs 65 s; gatesim 20 of 20),,,,,,,,c119a0d
fsb_quad_2a14db9,fsb_quad,whole sign-off at a release with the idle_after_traffic run in the bench: 29 checks pass; mutants 24 of 30 (26 needed) fail,97.6,0.0,7.9,0,0,6307.9,6847,2a14db9
signoff_e291eaf_quad,fsb_quad,whole sign-off at a release from an empty build folder (make signoff): 29 checks pass; mutants 24 of 30 (26 needed) fail,97.6,0.0,7.9,0,0,6307.9,6847,e291eaf
signoff_e291eaf_link,fsb_link,whole sign-off at a release from an empty build folder (make signoff): 29 checks pass; mutants 24 of 30 and levels (quad failed) fail,92.5,0.0,6.9,0,0,88833.0,74382,e291eaf
quad_input_gating_a,fsb_quad,6 final (trial not taken: input register gated on a changed word; 19.4%),31.5,0.0,8.8,0,0,3629.2,10938,branch of e291eaf
quad_input_gating_b,fsb_quad,6 final (trial not taken: input register gated on non-zero words with lag and select masks; 19.0%),27.3,0.0,7.9,0,0,,,branch of e291eaf
quad_input_gating_a1,fsb_quad,6 final (trial not taken: input register gated on non-zero words; 19.3%),28.8,0.0,5.3,0,0,3633.6,10964,branch of e291eaf
signoff_5b4bade_quad,fsb_quad,whole sign-off at a release with the receive clocks' shared phases (make signoff on the e291eaf layouts): 29 checks pass; mutants 24 of 30 (26 needed) fail,97.6,0.0,7.9,0,0,6307.9,6847,5b4bade
signoff_5b4bade_link,fsb_link,whole sign-off at a release with the receive clocks' shared phases (make signoff on the e291eaf layouts): 29 checks pass; mutants 24 of 30 and levels (quad failed) fail,92.5,0.0,6.9,0,0,88833.0,74382,5b4bade
combined_idle_power_quad,fsb_quad,whole sign-off outside a release on the combined idle power change (input register gates and CRC beat copies): 27 checks pass; mutants 24 of 30 and record fail,76.4,0.0,8.0,0,0,6307.9,7079,23d8145
combined_idle_power_link,fsb_link,6 final on the combined idle power change (flow figures; make metrics-power 17.8%),78.6,0.0,4.2,0,0,88833.0,73829,23d8145
release_1_1_quad,fsb_quad,whole sign-off at a release from a clean checkout of release 1.1 (make signoff): 28 checks pass (lock not applicable in the clone); mutants 24 of 30 (26 needed) fail,76.4,0.0,8.0,0,0,6307.9,7079,331ab93
release_1_1_link,fsb_link,whole sign-off at a release from a clean checkout of release 1.1 (make signoff): 28 checks pass (lock not applicable in the clone); mutants 24 of 30 and levels (quad failed) fail; make metrics 7 passed 0 failed (17.8%),79.1,0.0,3.4,0,0,88833.0,73821,331ab93
port_mends_link_record,fsb_link,sign-off record of the top laid out for the mends at the ports (signoff run --record --only size placement routing slack power),58.2,0.0,8.5,0,,88833.0,74199,7fac5d8
release_1_2_quad,fsb_quad,whole sign-off at a release from a clean checkout of release 1.2 (make signoff): 28 checks pass (lock not applicable in the clone); mutants 24 of 30 (26 needed) fail; layout of release 1.1,76.4,0.0,8.0,0,0,6307.9,7079,7fac5d8
release_1_2_link,fsb_link,whole sign-off at a release from a clean checkout of release 1.2 (make signoff): 28 checks pass (lock not applicable in the clone); mutants 24 of 30 and levels (quad failed) fail; make metrics 6 passed 1 failed (power ratio 18.1%),58.2,0.0,8.5,0,0,88833.0,74199,7fac5d8
release_1_1_rebuild_link,fsb_link,top of release 1.1 rebuilt to its final views for the power split by part (make final-link and metrics-power): 3.318 mW idle and 31.931 mW load as in its release; 123 link_clk buffers above the gates,,,4.2,0,,88833.0,73821,331ab93
new_session_link_skew30,fsb_link,top of the mended receive credits laid out with the tree's skew limit at 30 ps (make final-link): make metrics-power 18.2% (top 3.526 mW idle and 31.391 mW load); 189 link_clk buffers above the gates,63.7,0.0,7.9,0,,88833.0,75588,6212f59
new_session_link_skew50,fsb_link,the same with the skew limit at 50 ps (and 70 ps to the same tree) in a scratch checkout (make final-link): make metrics-power 17.9%; 101 link_clk buffers above the gates; final DEF identical to the release's,35.4,0.0,8.0,0,,88833.0,75588,e855781
new_session_link_record,fsb_link,sign-off record of the top laid out with the skew limit at 50 ps (signoff run --record --only size placement routing slack power),53.0,0.0,8.1,0,,88833.0,75588,3d05899
release_1_3_quad,fsb_quad,whole sign-off at a release from a clean checkout of release 1.3 (make signoff): 28 checks pass (lock not applicable in the clone); mutants 24 of 30 (26 needed) fail; layout of release 1.1,76.4,0.0,8.0,0,0,6307.9,7079,3d05899
release_1_3_link,fsb_link,whole sign-off at a release from a clean checkout of release 1.3 (make signoff): 28 checks pass (lock not applicable in the clone); mutants 24 of 30 and levels (quad failed) fail; make metrics 7 passed 0 failed (power ratio 17.9%),53.0,0.0,8.1,0,0,88833.0,75588,3d05899

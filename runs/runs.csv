run,commit,stage,lt_modes,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,slvt_pct
synth_lt3,3c83c30+,synthesis,3,-67.1,-4226.1,n/a,n/a,n/a,10993.4,22023,n/a,4.6
synth_lt2,3c83c30+,synthesis,2,-68.5,-8835.8,n/a,n/a,n/a,10553.4,19029,n/a,n/a
place_lt3,3c83c30+,placement,3,59.2,0.0,-9.3,0.099,n/a,11754,22844,48.0,1.5
place_lt2,3c83c30+,placement,2,57.9,0.0,-8.6,0.099,n/a,11250,19854,46.0,1.5
route_plan_outline,db45ae8+,route,3,28.9,0.0,-39.1,0,0,11929,24642,48.7,3.6
route_freeze,db45ae8+,route,3,44.3,0.0,4.2,0,0,11952,25548,54.4,4.2
signoff_freeze_grid,db45ae8+,signoff,3,40.7,0.0,5.0,0,0,11952,25539,54.4,3.9
final_signoff,9f1ee9c,signoff,3,31.8,0.0,7.0,0,0,11944,25542,54.4,4.4
make_signoff_head,69cc1fd,signoff,3,31.8,0.0,7.0,0,0,11944,25542,54.4,4.4
make_signoff_final,a0d934a,signoff,3,27.9,0.0,6.0,0,0,11946,25488,54.4,4.3
closure_first,5255176,signoff,3,56.0,0.0,7.7,0,0,11946,26586,54.9,n/a
closure_d8bc64a,d8bc64a,signoff,3,50.0,0.0,8.7,0,0,11825,25280,54.3,n/a
closure_final,06c2473,signoff,3,48.9,0.0,6.6,0,0,11796,24777,54.2,3.5
grade_first_place,35f69aa,placement,3,41.9,0.0,-9.4,n/a,n/a,11805,23630,n/a,5.9
grade_first_route,35f69aa,signoff_timing,3,12.1,0.0,4.2,0,0,11946,25153,n/a,6.4
grade_shift_hold_fix,6fb2086,signoff_timing,3,23.0,0.0,4.6,0,0,11922,n/a,n/a,5.9
grade_pins_of_1v0,c0b79e5,signoff,3,23.4,0.0,4.9,0,0,11922,n/a,n/a,5.8
grade_tree_wires,888576e,signoff,3,22.6,0.0,4.6,0,0,11926,24891,54.28,6.2
grade_final,d677654,signoff,3,25.1,0.0,8.0,0,0,11962,25534,n/a,6.0
lp_first_route,3f1e653,signoff,3,42.9,0.0,4.5,0,0,11935,25091,n/a,n/a
lp_gates_at_mouths,33b1a64,signoff,3,57.0,0.0,4.4,0,0,11920,n/a,54.25,4.51
lp_route_hold_5ps,8add6d6,signoff,3,57.4,0.0,6.2,0,0,11946,25348,54.37,4.43
lp_release,8a09854,signoff_release,3,57.4,0.0,6.2,0,0,11946,25348,54.37,4.43
eco2_records,9f2899c,eco_records,3,57.7,n/a,6.2,n/a,0,n/a,n/a,n/a,4.43
eco2_frozen_m1_held,c872c5a,eco_frozen,3,n/a,n/a,n/a,n/a,n/a,n/a,25348,n/a,n/a
eco2_signoff_record,b45889c,signoff,3,57.7,0.0,6.2,0,0,11946,25348,54.37,4.43
eco2_release,6e36ef2,signoff_release,3,57.7,0.0,6.2,0,0,11946,25348,54.37,4.43
eco2_release2,867b35f,signoff_release,3,57.7,0.0,6.2,0,0,11946,25348,54.37,4.43
tall_synth,0fbd438,synthesis,3,0.0,n/a,n/a,n/a,n/a,10972.1,22042,n/a,n/a
tall_first_place,0fbd438,placement,3,57.2,0.0,-8.4,n/a,n/a,11821,24054,53.8,3.1
tall_first_route,0fbd438,signoff_timing,3,32.3,0.0,4.0,0,0,n/a,n/a,54.72,4.65
tall_final_place,2e7ddd6,placement,3,51.5,0.0,-10.2,n/a,n/a,11774,24090,53.6,1.4
tall_no_route_margin,2e7ddd6+,signoff_timing,3,40.1,0.0,5.7,0,0,n/a,n/a,n/a,n/a
tall_signoff_5ps_margin,2e7ddd6,signoff,3,38.2,0.0,8.8,0,0,11907,26386,54.51,3.42
tall_5ps_missed_only,2e7ddd6+,signoff_timing,3,40.1,0.0,5.7,0,0,n/a,n/a,n/a,n/a
tall_signoff_release_bars,a4d262c,signoff_release,3,37.0,0.0,7.4,0,0,11855,25488,54.28,3.54
tall_signoff_record,a4d262c,signoff,3,37.0,0.0,7.4,0,0,11855,25488,54.28,3.54
tall_release,d85449b,signoff_release,3,37.0,0.0,7.4,0,0,11855,25488,54.28,3.54
hd_first_place,baf0972,placement,3,49.3,0.0,-10.7,n/a,n/a,7974,23419,51,3.6
hd_first_route,baf0972,signoff_timing,3,33.9,0.0,5.5,0,0,n/a,n/a,n/a,n/a
hd_frozen_outline,412a513,route,3,36.3,0.0,4.7,0,0,8095,n/a,54,n/a
hd_final_place,29216c5,placement,3,44.6,0.0,-10.8,n/a,n/a,7972,23711,53,1.2
hd_trunk_by_root,29216c5+,signoff_timing,3,41.5,0.0,-9.6,0,0,n/a,n/a,n/a,n/a
hd_signoff_record,29216c5,signoff,3,40.6,0.0,4.1,0,0,8052,24885,53.87,3.84
hd_release,16a2991,signoff_release,3,40.6,0.0,4.1,0,0,8052,24885,53.87,3.84
hd_unfixed_route,8e0c7cd,route,3,35.7,0.0,-6.7,0,0,8103,n/a,54,n/a
hd_unfixed_signoff,8e0c7cd,signoff_timing,3,41.5,0.0,-9.6,0,0,n/a,n/a,n/a,n/a
hd17_route,8e0c7cd,route,3,35.6,0.0,8.4,0,0,8103,n/a,54,n/a
hd17_signoff_record,a9fb58a,signoff,3,41.6,0.0,0.5,0,0,8103,24819,53.84,3.77
hd17_release,95fb1f8,signoff_release,3,41.6,0.0,0.5,0,0,8103,24819,53.84,3.77

run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record
tile-1,grk_tile,6_dplace,-25.1,-282.0,8.6,not run,not run,32957,4108.1,66.3,tile-1.rst
tile-2,grk_tile,6_dplace,136.1,0.0,8.7,0,not run,24571,3414.7,61.1,tile-2.rst
top-1,grk_top,6_dplace,-136.0,-40576.3,13.1,stopped,not run,94195,14705.5,71.2,top-1.rst
top-2,grk_top,6_dplace,-280.6,-108221.8,8.9,3426,not run,97673,15370.0,71.2,top-2.rst
tile-3,grk_tile,6_dplace,113.9,0.0,8.7,0,not run,24907,3441.8,60.8,
top-3,grk_top,6_dplace,-44.4,-60.5,12.0,3487,not run,99132,15641.8,71.1,top-3.rst
tile-4,grk_tile,final,93.3,0.0,-6.1,0,0,26247,3540.8,63.1,tile-4.rst
tile-5,grk_tile,final,89.6,0.0,4.0,0,0,27501,3632.0,64.7,tile-5.rst
tile-6,grk_tile,final,89.6,0.0,4.0,0,0,27501,3632.0,64.7,tile-6.rst
top-4,grk_top,8_groute,-166.8,-410.3,-143.5,2424,not run,120236,17764.7,72.6,top-4.rst
tile-7,grk_tile,final,82.4,0.0,3.4,0,0,27610,3633.9,65.1,tile-7.rst
top-5,grk_top,9_droute (stopped),-166.8,-410.3,-143.5,2424,36463 (router),120236,17764.7,72.6,top-5.rst
top-6,grk_top,6_dplace,-9.1,-12.1,14.8,999,not run,98663,15588.2,69.6,top-6.rst
top-6,grk_top,8_groute,-57.2,-201.5,-147.3,651,not run,120304,17673.2,71.1,top-6.rst
top-7,grk_top,6_dplace,-68.9,-1581.2,8.6,146,not run,98991,15576.5,69.6,top-7.rst
top-7,grk_top,7_cts,-120.9,-487.1,-59.4,not run,not run,114425,17174.4,70.8,top-7.rst
top-7,grk_top,8_groute,-207.8,-7582.6,-70.7,0,not run,114579,17212.0,70.8,top-7.rst
top-7,grk_top,9_droute (stopped),-207.8,-7582.6,-70.7,0,38372 (router; first iteration),114579,17212.0,70.8,top-7.rst
top-8,grk_top,5_gplace,-504.6,-24102.3,10.8,not run,not run,98556,15582.1,66.0,top-8.rst
top-9,grk_top,5_gplace,-462.6,-19868.3,8.6,not run,not run,99218,15671.2,66.0,top-9.rst
top-10,grk_top,5_gplace,-386.8,-13554.6,9.0,not run,not run,99026,15633.9,64.7,top-10.rst
top-10,grk_top,6_dplace,-132.6,-2922.1,9.4,328,not run,99165,15660.7,64.8,top-10.rst
top-11,grk_top,5_gplace,-193.5,-5785.2,8.8,not run,not run,99020,15689.6,64.8,top-11.rst
top-11,grk_top,6_dplace,-15.2,-22.3,9.2,389,not run,99047,15697.3,64.8,top-11.rst
top-11,grk_top,7_cts,-81.8,-2760.7,-8.9,not run,not run,115949,17421.8,66.0,top-11.rst
top-11,grk_top,8_groute (stopped in timing repair),-202.6,-50522.7,-136.6,0,not run,not reported,not reported,66.0,top-11.rst
top-11,grk_top,8_groute,-164.3,-7251.3,-60.3,0,not run,122060,17929.6,66.3,top-11.rst
top-11,grk_top,9_droute (stopped after round 1),not reported,not reported,not reported,not run,47177 router violations,not reported,not reported,not reported,top-11.rst
top-12,grk_top,6_dplace,-263.0,-966.9,9.1,306,not run,98616,15557.3,64.5,top-12.rst
top-12,grk_top,7_cts,-166.0,-6825.4,-96.9,not run,not run,114768,17215.1,65.7,top-12.rst
top-13,grk_top,5_gplace,-49.1,-147.8,8.8,not run,not run,97976,15562.7,64.5,top-13.rst
top-13,grk_top,6_dplace,1.5,0.0,9.0,466,not run,97976,15562.7,64.5,top-13.rst
top-13,grk_top,7_cts,-27.9,-333.0,-10.5,not run,not run,110512,16999.7,65.5,top-13.rst
top-13,grk_top,8_groute,-10.6,-66.9,6.6,0,not run,113288,17287.3,65.7,top-13.rst
top-13,grk_top,9_droute (stopped in round 2),not reported,not reported,not reported,not run,38281 router violations,not reported,not reported,not reported,top-13.rst
top-13,grk_top,9_droute_first (rounds 0 to 2),not reported,not reported,not reported,not run,4131 router violations,not reported,not reported,not reported,top-13.rst
top-13,grk_top,9_droute (two steps from 9_droute_first),not reported,not reported,not reported,not run,348 router violations,not reported,not reported,not reported,top-13.rst
top-13,grk_top,final (flow's extraction; area and utilization with fill),-23.6,-279.9,-15.8,not run,348 router violations,113288,52450.9,89.7,top-13.rst
top-13,grk_top,sign-off (SS and FF),-258.9 (shift; -23.6 func),not reported,-15.8,not run,32 DRC markers and 29 LVS shorts,113288,16672.3,65.7,top-13.rst
top-14,grk_top,5_gplace,-101.6,-753.5,8.6,not run,not run,98726,15689.5,64.6,top-14.rst
top-14,grk_top,6_dplace,-20.1,-20.1,8.8,698,not run,98724,15689.9,64.6,top-14.rst
top-14,grk_top,7_cts (BUFx4 small nets; detailed placement failed),not reported,not reported,not reported,not run,not run,not reported,not reported,not reported,top-14.rst
top-14,grk_top,7_cts (second tree; detailed placement failed),not reported,not reported,not reported,not run,not run,not reported,not reported,not reported,top-14.rst
top-14,grk_top,7_cts,-12.3,-47.3,-37.3,not run,not run,110623,17066.2,65.6,top-14.rst
tile-8,grk_tile,final (worktree pass),76.9,0.0,3.4,0,not run (0 router violations),27654,3637.3,65.2,tile-8.rst
top-14,grk_top,8_groute (stopped in legalisation after design repair),-379.1 before repair,not reported,-126.4 before repair,0,not run,not reported,not reported,not reported,top-14.rst
top-14,grk_top,8_groute (stopped in hold repair),-19.6,not reported,-128.7 before hold repair,0,not run,not reported,not reported,not reported,top-14.rst
tile-8,grk_tile,final (main flow; SIGNOFF PASS),76.9,0.0,3.4,0,0,27654,3637.3,65.2,tile-8.rst
top-15,grk_top,1_synth,not run,not run,not run,not run,not run,93468,13132.5,not reported,top-15.rst
top-15,grk_top,5_gplace (scan pins under the east column),-325.0,-15964.7,9.1,not run,not run,100773,16109.9,64.9,top-15.rst
top-15,grk_top,6_dplace (scan pins under the east column; legalisation failed),not reported,not reported,not reported,not run,not run,not reported,not reported,not reported,top-15.rst
top-15,grk_top,5_gplace (scan pins under the tiles),-224.2,-14585.5,9.0,not run,not run,100954,16152.9,64.9,top-15.rst
top-15,grk_top,6_dplace (placement check failed on widened port buffers),-159.3 in repair,not reported,not reported,not run,not run,not reported,not reported,not reported,top-15.rst
top-16,grk_top,1_synth,not run,not run,not run,not run,not run,93235,13114.7,not reported,top-16.rst
top-16,grk_top,5_gplace,-167.2,-14213.1,9.7,not run,not run,100646,16081.3,64.9,top-16.rst
top-17,grk_top,1_synth,not run,not run,not run,not run,not run,93644,13163.4,not reported,top-17.rst
top-17,grk_top,5_gplace,-132.5,-252.8,8.9,not run,not run,99112,15673.3,64.6,top-17.rst
top-17,grk_top,6_dplace,-108.8,-190.9,8.9,not run,not run,99112,15673.3,64.6,top-17.rst
top-17,grk_top,7_cts,-128.9,-303.8,-17.1,not run,not run,114573,17298.4,65.7,top-17.rst
top-17,grk_top,8_groute (scan outputs at 100 ps in func),-1.2,-2.2,-18.9,0,not run,117803,17726.5,66.0,top-17.rst
top-17,grk_top,9_droute (router: no violation in 7 rounds; 51.6 min; 20.1 GB),not reported,not reported,not reported,0,not run,not reported,not reported,not reported,top-17.rst
top-17,grk_top,10_repair (failed: RSZ-3017 at output port greek3_data[107]),-44.5 before; +0.3 after setup repair,not reported,-31.2 before,not run,not run,not reported,not reported,not reported,top-17.rst
top-17,grk_top,10_repair second attempt (hold at port buffers; route: no violation; 55.7 min on 6 threads),-44.5 before; +0.3 after repair,not reported,-31.2 before; +5.0 after repair (before its route),0,0 (router),not reported,not reported,not reported,top-17.rst
top-18,grk_top,1_synth,not run,not run,not run,not run,not run,93644,13163.4,not reported,top-18.rst
top-18,grk_top,5_gplace,-56.4,-232.0,8.7,not run,not run,100984,16157.8,65.0,top-18.rst
top-18,grk_top,6_dplace,-23.8,-23.8,8.7,not run,not run,100979,16157.4,65.0,top-18.rst
top-18,grk_top,7_cts (stock tree),-112.3,-157.3,-12.7,not run,not run,117685,17880.1,66.1,top-18.rst
top-18,grk_top,8_groute (stock tree; failed: 46 overflow on M6),not reported,not reported,not reported,46,not run,not reported,not reported,not reported,top-18.rst
top-18,grk_top,7_cts (leaves at their loads),-157.7,-205.1,-27.6,not run,not run,115235,17711.7,66.0,top-18.rst
top-18,grk_top,8_groute (leaves at their loads),-156.8,-173.4,-1.2,0,not run,118637,18143.3,66.3,top-18.rst
top-18,grk_top,9_droute (stopped by hand in round 7 at 51 violations; 1 h 42 min; 21.2 GB),not reported,not reported,not reported,0,51 (router),not reported,not reported,not reported,top-18.rst
top-19,grk_top,1_synth,not run,not run,not run,not run,not run,93644,13163.4,not reported,top-19.rst
top-19,grk_top,5_gplace,-12.9,-139.5,8.6,not run,not run,100889,16133.3,64.9,top-19.rst
top-19,grk_top,6_dplace,4.8,0.0,8.8,not run,not run,100889,16133.3,64.9,top-19.rst
top-19,grk_top,7_cts,-1.0,-2.8,-18.2,not run,not run,115345,17711.4,66.0,top-19.rst
top-19,grk_top,8_groute (stopped: 5 overflow on M6),not reported,not reported,not reported,5,not run,not reported,not reported,not reported,top-19.rst
top-20,grk_top,1_synth,not run,not run,not run,not run,not run,95818,13457.6,not reported,top-20.rst
top-20 (placement trial of 09a3173),grk_top,5_gplace,-202.2,-2254.2,8.6,not run,not run,103058,16414.7,65.1,top-20.rst
top-20 (placement trial of 09a3173),grk_top,6_dplace,11.1,0.0,9.2,not run,not run,103062,16415.8,65.1,top-20.rst
top-20,grk_top,5_gplace,-372.7,-4520.0,21.6,not run,not run,103120,16512.1,65.2,top-20.rst
top-20,grk_top,6_dplace,5.6,0.0,21.4,not run,not run,103128,16513.7,65.2,top-20.rst
top-20,grk_top,7_cts,-143.6,-758.2,-49.2,not run,not run,120538,not reported,66.4,top-20.rst
top-20,grk_top,8_groute,-112.4,-608.4,-42.3,0,not run,124619,18782.8,66.7,top-20.rst
top-20,grk_top,9_droute (router: no violation in 8 rounds; 75 min on 14 threads; 20.9 GB),-113.8 (extracted),not reported,-47.2 (extracted),0,0 (router),124619,18782.8,66.7,top-20.rst
top-20,grk_top,10_repair (870 hold buffers; route of 1417 nets: no violation; 32 min on 14 threads),0.0 before its route,0.0 before its route,+5.0 before its route,0,0 (router),125509,18849.2,66.8,top-20.rst
top-20,grk_top,final (flow's extraction at SS),-53.4,-233.3,-15.4,0,0 (router),125509,18849.2,66.8,top-20.rst
top-20,grk_top,sign-off (SIGNOFF FAIL: routing DRC LVS and RTL clean; slack clocks electrical ir open),-186.0 shift SS; -53.4 func SS,-233.3 func SS,-15.4 SS,0,0,125509,18234 (sign-off),not reported,top-20.rst

run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_gcells,drc_markers,cell_area_um2,cells,utilisation_pct,slvt_pct
r01,vrf_bank_group,4_place,-972.0,-925954.1,1.7,,,1998.4,11059,54.3,0.0
r01,vrf_bank_group,4_place (scan_en at 0),84.4,0.0,1.8,,,1998.4,11059,54.3,0.0
r02,vrf_bank_group,1_synth,,,,,,1581.3,10818,,
r02,vrf_bank_group,4_place,109.3,0.0,1.7,,,1952.3,10839,53.7,0.0
r02,vrf_bank_group,5_grt,106.9,0.0,2.0,0,,1952.3,10839,53.7,0.0
r03,vrf_compress,1_synth,,,,,,2370.5,16216,,
r03,vrf_compress,4_place (stopped),,,,,,,17983,,
r04,vrf_bank_group,4_place,109.3,0.0,1.7,,,2000.9,10992,54.3,0.0
r04,vrf_bank_group,5_grt,107.0,0.0,2.0,0,,2000.9,10992,54.3,0.0
r04,vrf_compress,1_synth,,,,,,2370.5,16216,,
r04,vrf_compress,4_place,15.4,0.0,0.9,,,2877.7,18156,54.9,0.0
r05,vrf_compress,1_synth,,,,,,2351.3,16089,,
r05,vrf_compress,4_place,-8.6,-17.1,2.0,,,2840.4,17789,54.2,0.0
r11,vrf_bank_group,1_synth,,,,,,2228.7,14559,,
r11,vrf_bank_group,4_place,59.9,0.0,0.0,,,2760.2,14750,53.0,0.0
r11,vrf_bank_group,5_grt,57.9,0.0,1.9,0,,2760.2,14750,53.0,0.0
r11,vrf_compress,1_synth,,,,,,2371.7,16074,,
r12,vrf_compress,4_place (output registers as placed),-139.6,-139.6,1.8,,,2884.7,17987,50.0,0.0
r12,vrf_compress,4_place (register moved alone),-430.9,-2364.9,1.8,,,2891.1,18030,50.1,0.0
r11,vrf_compress,4_place,40.1,0.0,1.8,,,2888.5,18013,50.0,0.0
r13,vrf_compress,5_grt,-283.2,-4734.3,1.8,2239,,2888.5,18013,50.0,0.0
r13,vrf_compress,4_place (42% scratch build),20.1,0.0,2.2,,,2882.2,17974,42.1,0.0
r13,vrf_compress,5_grt (42% scratch build),-11.3,-27.5,2.5,96,,2882.2,17974,42.1,0.0
r14,palisade_vrf,1_synth,,,,,,1808.2,12670,,
r14,palisade_vrf,4_place (AXI region only),-47.7,-444.5,2.2,,,2405.1,13674,86.8,0.0
r14,palisade_vrf,5_grt (AXI region only; M7 blocked over partitions),-2740.3,-378984.0,2.6,9048,,2405.1,13674,86.8,0.0
r14,palisade_vrf,4_place (completion region),-214.7,-13308.3,2.3,,,2427.5,13889,86.8,0.0
r14,palisade_vrf,5_grt (completion region; M7 blocked over partitions),-6441.7,-811796.2,2.7,19978,,2427.5,13889,86.8,0.0
r14,palisade_vrf,5_grt (completion region; M7 open),-1085.0,-127052.2,2.7,10,,2427.5,13889,86.8,0.0
r14,palisade_vrf,4_place (command region at the centre of the middle channel),-261.3,-10470.7,2.2,,,2436.4,13853,86.8,0.0
r14,palisade_vrf,4_place,65.2,0.0,2.2,,,2421.4,13856,86.8,0.0
r14,palisade_vrf,5_grt,-791.7,-18531.4,2.5,870,,2421.4,13856,86.8,0.0
r06,vrf_bank_group,6_cts,21.5,0.0,6.2,,,3347.3,21347,58.6,0.0
r06,vrf_bank_group,7_grt,24.8,0.0,9.7,0,,3356.1,21466,58.7,0.0
r07,vrf_bank_group,6_cts (hold margin 0),21.5,0.0,-4.6,,,3079.5,17674,56.1,0.0
r07,vrf_bank_group,7_grt (hold margin 0),24.7,0.0,0.0,0,,3099.2,17942,56.3,0.0
r16,palisade_vrf,4_place (before),48.1,0.0,2.2,,,2365.6,13187,86.7,0.0
r16,palisade_vrf,5_grt (before),-319.2,-5082.9,2.5,795,,2365.6,13187,86.7,0.0
r16,palisade_vrf,4_place (reset distribution registers),65.8,0.0,2.2,,,2367.6,13196,86.7,0.0
r16,palisade_vrf,5_grt (reset distribution registers),-273.8,-22588.5,2.5,584,,2367.6,13196,86.7,0.0
r16,palisade_vrf,4_place,47.3,0.0,2.2,,,2379.9,13343,86.7,0.0
r16,palisade_vrf,5_grt,-209.2,-6269.8,2.6,1104,,2379.9,13343,86.7,0.0
r18,vrf_compress,5_grt (layer reserves 0.3/0.2/0.1/0.2/0.05; scratch),,,,27 tracks,,2888.5,18013,50.0,0.0
r18,vrf_compress,5_grt,-15.6,-54.1,1.8,0,,2888.5,18013,50.0,0.0
r19,vrf_bank_group,6_cts (chains by location),21.5,0.0,-4.6,,,3079.5,17674,56.1,0.0
r19,vrf_bank_group,6_cts (chains by clock leaf),19.9,0.0,-1.2,,,3011.7,16744,55.4,0.0
r19,vrf_compress,6_cts (chains by location),15.3,0.0,-2.0,,,3158.8,21277,54.7,0.0
r19,vrf_compress,6_cts (chains by clock leaf),14.8,0.0,-2.1,,,3094.7,20394,53.6,0.0
r17,palisade_vrf,4_place (before),47.3,0.0,2.2,,,2379.9,13343,86.7,0.0
r17,palisade_vrf,5_grt (before),-209.2,-6269.8,2.6,1104,,2379.9,13343,86.7,0.0
r17,palisade_vrf,4_place (reached flags),-49.3,-135.1,2.2,,,2518.9,15230,87.0,0.0
r17,palisade_vrf,5_grt (reached flags),-763.0,-34993.0,2.6,402,,2518.9,15230,87.0,0.0
r17,palisade_vrf,4_place (reached and retired flags),-95.4,-95.4,2.2,,,2558.9,15524,87.0,0.0
r17,palisade_vrf,5_grt (reached and retired flags),-543.5,-3144.4,2.5,14,,2558.9,15524,87.0,0.0
r17,palisade_vrf,4_place (inputs select last),128.5,0.0,2.2,,,2532.6,15280,87.0,0.0
r17,palisade_vrf,5_grt (inputs select last),-56.5,-83.2,2.4,0,,2532.6,15280,87.0,0.0
r20,vrf_compress,6_cts (inputs with a 30 ps hold budget),14.8,0.0,-2.1,,,2989.8,18954,51.8,0.0
r21,vrf_bank_group,7_grt,27.2,0.0,5.0,0,,3023.1,16896,55.5,0.0
r21,vrf_bank_group,final (extracted; area includes fill),29.2,0.0,-6.0,0,0,7228.6,16896,95.6,0.0
r21,vrf_bank_group,signoff whole run,32.3,0.0,-6.0,0,0,2949.2,16896,,0.0
r20,vrf_compress,7_grt (overflow carried),3.0,0.0,5.0,378 tracks,,,20060,,0.0
r20,vrf_compress,7_route pass 0,,,,,33348,,20060,,0.0
r20,vrf_compress,7_route pass 1,,,,,20238,,20060,,0.0
r20,vrf_compress,7_route pass 2,,,,,20267,,20060,,0.0
r22,vrf_compress,5_grt (chained crossbar),25.7,0.0,13.0,0,,2881.4,18660,49.2,0.0
r22,vrf_compress,6_cts,25.3,0.0,-0.6,,,2968.5,19424,50.6,0.0
r22,vrf_compress,7_grt,10.2,0.0,5.0,0,,3008.4,19933,51.3,0.0
r22,vrf_compress,7_route pass 0,,,,,15268,,19933,,0.0
r22,vrf_compress,7_route pass 1,,,,,4924,,19933,,0.0
r22,vrf_compress,7_route pass 2,,,,,4669,,19933,,0.0
r23,vrf_bank_group,final (ECO by Vt swaps),29.2,0.0,3.6,0,0,2949.2,16896,,0.0
r23,vrf_bank_group,signoff whole run,32.3,0.0,3.6,0,0,2949.2,16896,,0.0
r24,palisade_vrf,5_grt (compress view from its global route),-94.9,-681.8,-38.1,0,,2535.6,15322,87.0,0.0
r24,palisade_vrf,6_cts,1.9,0.0,-20.8,,,2955.2,19823,87.7,0.0
r22,vrf_compress,7_route pass 8,,,,,27,,19933,,0.0
r22,vrf_compress,7_route pass 9,,,,,0,,19933,,0.0
r25,vrf_compress,final (Vt swaps only),13.6,0.0,0.5,,0,,19933,,0.2
r25,vrf_compress,sign-off,6.1,,-7.8,,0,2991.7,,,0.2
r26,palisade_vrf,6_cts,16.9,0.0,-15.8,,,2782.9,17355,87.4,0.0
r26,palisade_vrf,7_grt,-17.4,-83.8,-6.9,0,,2984.1,20050,87.8,0.0
r26,palisade_vrf,8_finish,-46.0,-274.0,-24.7,,0,,20050,,0.0
r27,palisade_vrf,final,8.1,0.0,-12.7,,0,7674.3,20050,95.6,0.2
r27,palisade_vrf,sign-off,-7.1,,-12.7,,,2873.3,,,0.2
r28,vrf_compress,6_cts,27.8,0.0,-6.0,,,3012.1,19921,51.4,0.0
r28,vrf_compress,7_grt,9.2,0.0,3.6,0,0,3043.8,20335,51.9,0.0
r28,vrf_compress,8_finish,-23.9,-125.1,-16.2,,0,,20335,,0.0
r28,vrf_compress,final,8.0,0.0,-15.8,,0,,20335,,0.3
r28,vrf_compress,sign-off,-1.3,,-18.3,,,,,,0.3
r31,vrf_compress,6_cts,29.7,0.0,-0.8,,,3022.4,20052,51.6,0.0
r31,vrf_compress,7_grt,23.1,0.0,4.6,0,0,3061.6,20573,52.2,0.0
r31,vrf_compress,8_finish,-52.2,-124.1,-1.0,,0,,20573,,0.0
r31,vrf_compress,final,6.9,0.0,5.0,,0,,20573,,0.3
r31,vrf_compress,sign-off,5.4,,-0.04,,,3044.9,,,0.3
r32,vrf_compress,final,6.9,0.0,5.0,,0,,20573,,0.4
r32,vrf_compress,sign-off,5.4,,2.7,,,3044.9,,,0.4
r33,palisade_vrf,6_cts,17.8,0.0,-13.1,,,2764.3,17108,87.4,0.0
r33,palisade_vrf,7_grt,-9.8,-27.9,4.2,0,0,2890.9,18814,87.6,0.0
r33,palisade_vrf,8_finish,3.6,0.0,-11.4,,0,,18814,,0.0
r33,palisade_vrf,final,8.9,0.0,-3.9,,0,7674.3,18814,95.6,0.1
r33,palisade_vrf,sign-off,8.9,,-54.9,,,2780.0,,,0.1
r34,palisade_vrf,6_cts,32.7,0.0,-15.8,,,2866.2,18480,87.6,0.0
r34,palisade_vrf,7_grt,11.9,0.0,-2.8,0,0,2972.6,19904,87.7,0.0
r34,palisade_vrf,8_finish,-7.0,-11.4,-6.1,,0,7674.3,19904,95.6,0.0
r34,palisade_vrf,final,6.3,0.0,-2.1,,0,7674.3,19904,95.6,0.2
r34,palisade_vrf,sign-off,6.3,,-3.5,,,2861.8,,,0.2
r34,vrf_bank_group,sign-off,32.3,,3.6,,,2949.2,,,0.0
r34,vrf_compress,sign-off,5.4,,2.7,,,3044.9,,,0.4
r35,palisade_vrf,7_grt,24.2,0.0,2.9,0,,2946.4,19535,87.7,0.0
r35,palisade_vrf,final,5.4,0.0,1.6,,0,7674.3,19535,95.6,0.1
r35,palisade_vrf,sign-off,5.4,,1.6,,,2835.5,,,
r35,vrf_bank_group,sign-off,32.3,,3.6,,,2949.2,,,0.0
r35,vrf_compress,sign-off,5.4,,2.7,,,3044.9,,,0.4
r36,palisade_vrf_b,final,52.2,0.0,2.5,,0,,19953,,0.1
r36,palisade_vrf_b,sign-off,52.7,,1.5,,,,,,0.1
r37,palisade_vrf,sign-off,5.4,,1.6,,,2835.5,,,
r37,vrf_bank_group,sign-off,32.3,,3.6,,,2949.2,,,0.0
r37,vrf_compress,sign-off,5.4,,2.7,,,3044.9,,,0.4
r38,palisade_vrf_b,7_grt (tree of f9abccc; route stage at 10% slew margin),7.7,0.0,1.4,0,1,3063.4,21065,87.9,0.0
r38,palisade_vrf_b,8_finish (same build),-17.2,-27.0,-16.3,,1,,21065,,0.0
r38,palisade_vrf_b,7_grt (flow of f9abccc),6.5,0.0,1.4,0,,3071.9,21079,87.9,0.0
r38,palisade_vrf_b,final (flow of f9abccc),5.8,0.0,-0.5,,1,,21079,,0.8
r39,palisade_vrf,7_grt (flow of e1b4b86),15.0,0.0,-7.2,0,,3142.4,20888,88.0,0.0
r39,palisade_vrf,8_finish (flow of e1b4b86),-3.4,-3.4,-8.1,,0,,20888,,0.0
r39,palisade_vrf,final (flow of e1b4b86),12.9,0.0,-4.0,,0,,20888,,0.0
r39,palisade_vrf_b,7_grt (flow of e1b4b86),6.5,0.0,1.8,0,,3196.4,21562,88.1,0.0
r39,palisade_vrf_b,8_finish (flow of e1b4b86),-30.1,-53.5,-14.4,,0,,21562,,0.0
r39,palisade_vrf_b,final (flow of e1b4b86),20.2,0.0,-4.6,,0,,21562,,0.1
r40,palisade_vrf,final with the strap step (flow of 4d917b9),13.1,0.0,-4.6,,0,,20888,,0.4
r40,palisade_vrf_b,final with the strap step (flow of 4d917b9),14.3,0.0,-14.3,,0,,21562,,0.4
r40,palisade_vrf,final (flow of 021564f),12.9,0.0,-4.6,,0,,20888,,0.4
r40,palisade_vrf_b,final (flow of 021564f),20.2,0.0,-4.6,,0,,21562,,0.5
r41,palisade_vrf,7_grt (flow of d75cf25; hold with the flow-only margins),-1.4,-1.4,-20.3,0,,3210.2,21822,88.1,0.0
r41,palisade_vrf_b,7_grt (flow of d75cf25; hold with the flow-only margins),8.8,0.0,-5.3,0,,3218.4,21877,88.1,0.0
r41,palisade_vrf,8_finish (flow of d75cf25),-21.9,-37.5,-12.0,,0,,21822,,0.0
r41,palisade_vrf_b,8_finish (flow of d75cf25),-35.5,-63.6,-15.0,,0,,21877,,0.0
r41,palisade_vrf,final (flow of d75cf25),12.3,0.0,-3.4,,0,,21822,,0.5
r41,palisade_vrf_b,final (flow of d75cf25),16.8,0.0,-4.1,,0,,21877,,0.5
r41,palisade_vrf,final (flow of 490e4c5),12.3,0.0,0.1,,0,,21822,,0.5
r41,palisade_vrf_b,final (flow of 490e4c5),16.8,0.0,-4.1,,0,,21877,,0.5
r42,palisade_vrf,8_finish (flow of f6a5947 with 16 ps partition input margin),0.8,0.0,-7.0,,1,,21505,,0.0
r42,palisade_vrf,final (ECO marker round with the untouched nets' guides cleared),124.6,0.0,-57.4,,18,,21505,,0.5
r42,palisade_vrf,final (ECO marker round with every guide kept),3.7,0.0,-22.3,,3,,21505,,0.5
r42,palisade_vrf_b,8_finish (flow of f6a5947 with 16 ps partition input margin),-13.0,-19.0,-13.7,,0,,21907,,0.0
r42,palisade_vrf_b,final (flow of f6a5947 with 16 ps partition input margin),30.7,0.0,-7.7,,0,,21907,,0.5
r43,palisade_vrf,8_finish (flow of 8581e02),-55.2,-425.3,-13.4,,1,,21811,,0.0
r43,palisade_vrf,final (flow of 8581e02; marker round),15.4,0.0,-17.3,,1,,21811,,0.5
r43,palisade_vrf,final (flow of 3744156; 137 hold buffers),15.4,0.0,3.4,,0,,21948,,0.5
r43,palisade_vrf_b,8_finish (flow of 8581e02),-22.1,-38.4,-15.4,,0,,22011,,0.0
r43,palisade_vrf_b,final (flow of 8581e02 and of 3744156),12.4,0.0,-0.5,,0,,22011,,0.5
r44,palisade_vrf_b,8_finish (first pass; flow of 29f327a),9.6,0.0,-6.3,,0,,20398,95.6,0.0
r44,palisade_vrf_b,final (first pass; sign-off fails hold -9.0 ps, 7272 M2 min-area violations, clock slew 81.8 ps),32.5,0.0,-19.0,,0,,20398,95.6,0.1
r44,palisade_vrf,8_finish (tree stage of 0d9fb29),-13.5,-19.9,-46.5,,0,,20156,95.6,0.0
r44,palisade_vrf,final (408 ECO hold buffers),3.7,0.0,-0.7,,0,,20592,95.6,0.1
r44,palisade_vrf,sign-off (fails data slew on 3 clock-buffer inputs and setup),-0.04,,0.7,,0,3050.2,20592,,0.1
r44,palisade_vrf_b,final (tree stage of 0d9fb29),5.8,0.0,-8.3,,0,,20290,95.6,0.0
r44,palisade_vrf_b,sign-off (fails data slew on 1 clock-buffer input and record),5.8,,4.7,,0,3017.9,20290,,0.0
r45,palisade_vrf,7_grt (second pass; clock leaf across a bank group),-482.4,-3353.2,-39.0,2,,3123.8,20126,88.0,0.0
r45,palisade_vrf,7_grt (flow of 054cb5e),5.5,0.0,2.3,0,,3099.5,19792,87.9,0.0
r45,palisade_vrf_b,7_grt (flow of 054cb5e),10.5,0.0,-23.7,0,,3113.2,20076,88.0,0.0
r45,palisade_vrf,8_finish (flow of 054cb5e),-2.7,-3.4,-21.6,,0,,19792,95.6,0.0
r45,palisade_vrf_b,8_finish (flow of 054cb5e),-26.2,-27.9,-60.3,,0,,20076,95.6,0.0
r45,palisade_vrf,final (flow of 054cb5e; 398 ECO hold buffers),16.1,0.0,-17.4,,0,,20498,95.6,0.2
r45,palisade_vrf_b,final (flow of 054cb5e; 398 ECO hold buffers),7.0,0.0,-10.7,,0,,20499,95.6,0.3
r45,palisade_vrf,sign-off (make signoff; fails hold),17.0,,-17.4,,0,3040.1,20498,,0.2
r45,palisade_vrf_b,sign-off (make signoff; fails hold and port skew),18.8,,-8.7,,0,3033.1,20499,,0.3
r46,palisade_vrf,final (first pass; 398 and 99 ECO hold buffers),13.8,0.0,1.2,,0,,20597,95.6,0.2
r46,palisade_vrf_b,final (first pass; 404 and 74 ECO hold buffers),0.9,0.0,3.5,,0,,20581,95.6,0.3
r46,palisade_vrf,final (flow of 7414b1f; 398 and 94 ECO hold buffers),10.6,0.0,0.7,,0,,20592,95.6,0.2
r46,palisade_vrf_b,final (flow of 7414b1f; 404 and 74 ECO hold buffers),4.4,0.0,4.7,,0,,20581,95.6,0.3
r46,palisade_vrf,sign-off (make signoff; SIGNOFF PASS),19.3,,2.8,,0,3047.0,20592,,0.2
r46,palisade_vrf_b,sign-off (make signoff; SIGNOFF PASS),21.6,,4.1,,0,3039.1,20581,,0.3
r47,palisade_vrf,final (trial not kept: hold margin behind partition outputs; 398 and 97 ECO hold buffers),14.4,0.0,1.0,,0,,20595,95.6,0.2
r47,palisade_vrf_b,final (trial not kept: hold margin behind partition outputs; 404 and 76 ECO hold buffers),-0.2,-0.2,1.7,,0,,20583,95.6,0.3
r47,palisade_vrf,sign-off (trial not kept; fails routing and DRC on one M4 spacing),18.0,,1.1,,0,,20595,,0.2
r47,palisade_vrf_b,sign-off (trial not kept; SIGNOFF PASS),18.1,,1.7,,0,,20583,,0.3

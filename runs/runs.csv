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

run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
place_01,place,44.1,0.0,-6.4,,,,
place_02,place,62.6,0.0,-6.4,,,25241,
place_03,place,64.5,0.0,-6.4,,,25265,
place_04,place,65.5,0.0,-6.3,,,25896,
cts_01,cts,33.2,0.0,15.0,,,26156,
route_01,route,68.2,0.0,13.2,8,0,26244,
cts_02,cts,33.8,0.0,15.0,,,25538,
route_02,route,50.6,0.0,13.1,0,0,25615,
scan_01,place,76.5,0.0,-6.3,,,24937,
route_03,route,77.3,0.0,14.0,1,0,25255,
place_05,place,76.5,0.0,-6.3,,,24965,
signoff_01,signoff,171.4,0.0,-54.6,,0,24965,
test_01,views,,,,,,,d8ade38
test_01,bist,,,,,,,d8ade38
test_01,scan_shift,,,,,,,d8ade38
views_01,views,86.2,0.0,12.0,,0,25268,d8ade38
mutants_02,mutants,,,,,,,5e211a7
cts_03,cts,17.2,0.0,15.0,,,,working tree on d8ade38
route_04a,route,86.2,0.0,12.0,3,0,,d8ade38
route_04b,route,63.3,0.0,13.0,3,0,,working tree on d8ade38
route_04c,route,30.1,,15.0,6,,,working tree on d8ade38
route_04d,route,-1.1,,10.6,0,18,,working tree on 0d704d7
route_04e,route,40.4,,14.9,2,,,working tree on 0d704d7
route_04f,route,30.7,,15.0,2,,,working tree on f1142f3
route_04g,route,79.7,,12.8,0,0,,working tree on 5e211a7
scan_skew_01,scan_skew,,,17.1,,,,47ca17f
synth_02,synth,-110.1,-22698.9,,,,,f1142f3
place_06,place,58.5,0.0,,,,,47ca17f
release_1_0,signoff,88.5,0.0,13.3,0,0,13155,47ca17f
eco_01,eco,88.5,0.0,13.7,0,0,13159,1689f6d
views_02,views,,,,,,,ca3b337
views_03,views,,,,,,,08d8c70
decode_01,model,,,,,,,b7ab4dc
signoff_02,signoff,88.5,0.0,13.7,0,0,13159,08d8c70
release_1_0_1,signoff,88.5,0.0,13.7,0,0,13159,6cf23e1
release_1_1,signoff,107.8,0.0,13.4,0,0,13270,981dfd9
release_1_2,signoff,107.8,0.0,13.4,0,0,13270,df25798
power_01,finish,78.6,0.0,13.1,,0,,675bedc
power_02,finish,68.3,0.0,9.7,,0,,fb42141
release_1_3,signoff,82.4,0.0,9.3,0,0,12234,fb42141
mutants_05,mutants,,,,,,,30baca5
release_1_3b,signoff,60.8,0.0,10.7,0,0,13011,898ab02
power_05,finish,40.9,0.0,11.8,0,0,,8702117
release_1_3c,signoff,51.0,0.0,11.5,0,0,12943,8702117

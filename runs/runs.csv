run,level,stage,setup_slack_ps,tns_ps,hold_slack_ps,overflow_edges,drc,core_area_um2,utilization_pct,placed_cells,record
slice-place-1,obe_slice,global placement with scan,-10.1,-10.1,22.0,not run,not run,13554,56.2,30603,runs/slice_place_1.rst
slice-place-2,obe_slice,global placement with scan,62.8,0.0,20.4,not run,not run,13485,56.2,29682,runs/slice_place_2.rst
slice-place-3,obe_slice,global placement with scan,39.3,0.0,20.3,not run,not run,13480,56.0,28587,runs/slice_place_2.rst
slice-place-4,obe_slice,global placement with scan,14.1,0.0,20.6,108,not run,13145,56.0,26342,runs/slice_place_3.rst
top-place-1,aboyne_obe,global placement with scan,-58.9,-105.1,-7.3,not run,not run,118234,61.2,12462,runs/top_place_1.rst
top-place-2,aboyne_obe,global placement with scan,-108.4,-130.7,-7.2,not run,not run,118234,61.2,12135,runs/top_place_2.rst
top-place-3,aboyne_obe,global placement with scan,-100.7,-100.7,-7.2,not run,not run,118234,not kept,not kept,runs/top_place_2.rst
top-place-4,aboyne_obe,global placement with scan,47.2,0.0,-7.3,not run,not run,118234,not kept,not kept,runs/top_place_2.rst
top-place-5,aboyne_obe,global placement with scan,82.3,0.0,-8.3,7,not run,100896,70.2,12017,runs/top_place_3.rst
slice-place-5,obe_slice,global placement with scan,38.9,0.0,21.0,36,not run,13207,55.9,26242,runs/slice_place_3.rst
top-place-6,aboyne_obe,global placement with scan,53.8,0.0,-8.0,19,not run,101181,70.3,12016,runs/top_place_3.rst
slice-cts-1,obe_slice,clock tree and hold repair,3.9,0.0,3.7,not run,not run,13207,61.3,33195,runs/slice_cts_1.rst
slice-cts-2,obe_slice,clock tree and hold repair,6.9,0.0,6.0,not run,not run,13207,60.2,32176,runs/slice_cts_1.rst
slice-route-1,obe_slice,global route,12.9,0.0,7.1,256,no pin access,13207,60.7,32917,runs/slice_route_1.rst
slice-route-2,obe_slice,detailed route,12.7,0.0,6.7,735,183,13207,60.8,33108,runs/slice_route_1.rst
slice-route-3,obe_slice,detailed route,10.2,0.0,6.9,749,0,13207,60.8,33028,runs/slice_route_1.rst
slice-route-4,obe_slice,detailed route,11.8,0.0,6.0,691,0,13207,60.9,33250,runs/slice_route_1.rst
slice-signoff-1,obe_slice,whole sign-off,23.97,not given,-14.97,not run,183,13207,60.8,33108,runs/slice_signoff_1.rst
slice-signoff-2,obe_slice,whole sign-off,22.73,not given,5.08,not run,0,13207,60.9,33250,runs/slice_signoff_1.rst
top-route-1,aboyne_obe,detailed route,78.6,0.0,6.3,0,no pin access,101181,71.0,20852,runs/top_route_1.rst
top-route-2,aboyne_obe,detailed route,26.7,0.0,6.1,0,0,101181,70.9,19927,runs/top_route_1.rst
top-signoff-1,aboyne_obe,whole sign-off,50.87,not given,-43.10,not run,0,101181,70.9,19927,runs/top_signoff_1.rst
top-route-3,aboyne_obe,detailed route,55.8,0.0,6.5,0,0,101181,70.9,19933,runs/top_route_1.rst
top-signoff-2,aboyne_obe,whole sign-off,84.03,not given,6.50,not run,0,101181,70.9,19933,runs/top_signoff_1.rst
slice-route-3,obe_slice,detailed route,17.3,0.0,8.1,681,0,13207,61.7,34448,runs/signoff_3.rst
slice-signoff-3,obe_slice,whole sign-off,21.30,not given,1.46,not run,0,13207,61.7,34448,runs/signoff_3.rst
top-route-4,aboyne_obe,detailed route,37.5,0.0,6.4,0,0,101181,not given,19686,runs/signoff_3.rst
top-signoff-3,aboyne_obe,whole sign-off,49.71,not given,6.54,not run,0,101181,not given,19686,runs/signoff_3.rst
slice-scan-by-location,obe_slice,detailed route (chains by location),26.8,0.0,7.3,712,0,13207,61.0,34227,runs/scan_hold.rst
top-scan-by-location,aboyne_obe,detailed route (chains by location),37.7,0.0,5.9,0,0,101181,71.1,22438,runs/scan_hold.rst
top-no-m6-keepout,aboyne_obe,detailed route (no M6 keep-out over the slices),56.3,0.0,5.6,0,0,101181,70.8,19187,runs/coupling.rst
slice-route-5,obe_slice,detailed route,8.6,0.0,9.1,725,0,13207,57.4,28045,runs/signoff_5.rst
slice-signoff-5,obe_slice,whole sign-off,23.00,not given,9.00,not run,0,13207,57.4,28045,runs/signoff_5.rst
top-route-5,aboyne_obe,detailed route,74.3,0.0,13.7,1,0,101181,70.9,20605,runs/signoff_5.rst
top-signoff-5,aboyne_obe,whole sign-off,99.00,not given,14.00,not run,0,101181,70.9,20605,runs/signoff_5.rst
eco-5-start,obe_slice_eco,ECO stage on the fifth base (flow timing after final),-14.6,-19.0,9.3,not run,0,13207,not given,not given,runs/eco_closure.rst
eco-twins-2,obe_slice_eco,ECO stage with SLVT twins (flow timing after final),-0.2,-0.2,9.3,not run,0,13207,not given,not given,runs/eco_closure.rst
eco-centre,obe_slice_eco,ECO stage with one pull a net (flow timing after final),2.6,0.0,9.4,not run,0,13207,not given,not given,runs/eco_closure.rst
eco-pin-2,obe_slice_eco,ECO stage with pin registers at their pins (flow timing after final),2.1,0.0,9.5,not run,0,13207,not given,not given,runs/eco_closure.rst
slice-clock-trial,obe_slice,detailed route with timed register file feeds (scratch),10.9,0.0,2.0,not given,0,13207,not given,not given,runs/flat_clock.rst
slice-route-6,obe_slice,detailed route,12.4,0.0,12.8,713,0,13207,57.4,27999,runs/signoff_6.rst
slice-signoff-6,obe_slice,whole sign-off,25.75,not given,12.60,not run,0,13207,57.4,27999,runs/signoff_6.rst
top-route-6,aboyne_obe,detailed route,30.3,0.0,14.9,1,0,101181,70.8,19571,runs/signoff_6.rst
top-signoff-6,aboyne_obe,whole sign-off,40.41,not given,14.93,not run,0,101181,70.8,19571,runs/signoff_6.rst
eco-slice-route-6,obe_slice_eco,ECO stage (flow timing after final),10.1,0.0,11.3,not run,0,13207,not given,not given,runs/signoff_6.rst
eco-slice-signoff-6,obe_slice_eco,whole sign-off,25.74,not given,11.16,not run,0,13207,not given,not given,runs/signoff_6.rst
eco-top-signoff-6,aboyne_obe_eco,whole sign-off (open: frozen tool row),40.41,not given,14.93,not run,0,101181,70.8,19571,runs/signoff_6.rst
slice-signoff-7,obe_slice,whole sign-off,25.75,not given,12.60,not run,0,13207,57.4,27999,runs/signoff_7.rst
top-signoff-7,aboyne_obe,whole sign-off,40.41,not given,14.93,not run,0,101181,70.8,19571,runs/signoff_7.rst
eco-slice-signoff-7,obe_slice_eco,whole sign-off,25.74,not given,11.16,not run,0,13207,not given,not given,runs/signoff_7.rst
eco-top-signoff-7,aboyne_obe_eco,whole sign-off,40.41,not given,14.93,not run,0,101181,70.8,19571,runs/signoff_7.rst
slice-signoff-8,obe_slice,whole sign-off,35.78,not given,2.03,not run,0,13207,57.0,27507,runs/recovery_1.rst
top-signoff-8,aboyne_obe,whole sign-off,18.14,not given,3.93,not run,0,101181,70.3,12697,runs/recovery_1.rst
eco-slice-signoff-8,obe_slice_eco,whole sign-off,27.29,not given,2.65,not run,0,13207,57.1,27630,runs/recovery_1.rst
eco-top-signoff-8,aboyne_obe_eco,whole sign-off,18.14,not given,3.93,not run,0,101181,70.3,12697,runs/recovery_1.rst
slice-signoff-9,obe_slice,whole sign-off (release 1.2),36.85,not given,3.30,not run,0,13207,57.3,27615,runs/release_1_2_1.rst
top-signoff-9,aboyne_obe,whole sign-off (release 1.2),33.08,not given,9.12,not run,0,101181,70.3,12853,runs/release_1_2_1.rst
eco-slice-signoff-9,obe_slice_eco,whole sign-off (release 1.2),18.00,not given,2.79,not run,0,13207,not given,27740,runs/release_1_2_1.rst
eco-top-signoff-9,aboyne_obe_eco,whole sign-off (release 1.2),33.08,not given,9.12,not run,0,101181,70.3,12853,runs/release_1_2_1.rst
eco2-slice-signoff-9,obe_slice_eco2,whole sign-off (release 1.2),18.06,not given,2.85,not run,0,13207,not given,27740,runs/release_1_2_1.rst
eco2-top-signoff-9,aboyne_obe_eco2,whole sign-off (release 1.2),33.08,not given,9.12,not run,0,101181,70.3,12853,runs/release_1_2_1.rst
flat-1.2.1-a,aboyne_obe,flat timing (chain ends and top margin; SLVT recovery at 15 ps),14.6,not given,4.7,not run,not run,101181,not given,not given,runs/release_1_2_1.rst
flat-1.2.1-b,aboyne_obe_eco2,flat timing (slice scan budget 550 ps; tree-stage margin),-2.5,not given,2.2,not run,not run,101181,not given,not given,runs/release_1_2_1.rst
flat-1.2.1-c,aboyne_obe_eco2,flat timing (first ECO's placed round at 25 ps),-2.6,not given,4.0,not run,not run,101181,not given,not given,runs/release_1_2_1.rst
flat-1.2.1-d,aboyne_obe_eco2,flat timing (SLVT recovery at 25 ps),1.1,not given,2.7,not run,not run,101181,not given,not given,runs/release_1_2_1.rst
slice-signoff-10,obe_slice,whole sign-off (release 1.2.1),29.27,not given,3.85,not run,0,13207,57.3,27668,runs/release_1_2_1.rst
top-signoff-10,aboyne_obe,whole sign-off (release 1.2.1),44.04,not given,4.84,not run,0,101181,70.3,12881,runs/release_1_2_1.rst
eco-slice-signoff-10,obe_slice_eco,whole sign-off (release 1.2.1),17.85,not given,3.10,not run,0,13207,57.4,27794,runs/release_1_2_1.rst
eco-top-signoff-10,aboyne_obe_eco,whole sign-off (release 1.2.1),44.04,not given,4.84,not run,0,101181,70.3,12881,runs/release_1_2_1.rst
eco2-slice-signoff-10,obe_slice_eco2,whole sign-off (release 1.2.1),16.62,not given,3.01,not run,0,13207,57.4,27794,runs/release_1_2_1.rst
eco2-top-signoff-10,aboyne_obe_eco2,whole sign-off (release 1.2.1),44.04,not given,4.84,not run,0,101181,70.3,12881,runs/release_1_2_1.rst
flat-1.2.1,aboyne_obe_eco2,flat timing of the release (base 18.7/4.6; ECO 10.3/3.1),1.1,not given,2.7,not run,not run,101181,not given,not given,runs/release_1_2_1.rst
fast-slice-trial-control,obe_slice_fast,global route trial: base floorplan (west share 0.5),-7.1,-7.1,6.2,1116,not run,13206,57.7,27194,runs/fast_congestion.rst
fast-slice-trial-west_0.0,obe_slice_fast,global route trial: west share 0.0,14.3,0.0,6.2,83,not run,13206,57.4,26770,runs/fast_congestion.rst
fast-slice-trial-west_0.75,obe_slice_fast,global route trial: west share 0.75,-103.9,-285.2,6.2,206,not run,13206,57.5,27047,runs/fast_congestion.rst
fast-slice-trial-west_0.9,obe_slice_fast,global route trial: west share 0.9,-38.0,-362.3,6.2,48,not run,13206,57.6,27191,runs/fast_congestion.rst
fast-slice-trial-west_1.0,obe_slice_fast,global route trial: west share 1.0,15.4,0.0,6.5,19,not run,13206,57.3,26917,runs/fast_congestion.rst
fast-slice-trial-w10_d58,obe_slice_fast,global route trial: west share 1.0; density 0.58,19.1,0.0,6.2,47,not run,13206,57.4,26909,runs/fast_congestion.rst
fast-slice-trial-w10_p2268,obe_slice_fast,global route trial: west share 1.0; pitch 22.68 um,20.4,0.0,6.2,49,not run,13206,57.2,26742,runs/fast_congestion.rst
fast-slice-trial-w10_a0.20,obe_slice_fast,global route trial: west share 1.0; M2/M4 reserve 20%,13.8,0.0,6.1,10,not run,13206,57.4,26885,runs/fast_congestion.rst
fast-slice-trial-w10_a0.15,obe_slice_fast,global route trial: west share 1.0; M2/M4 reserve 15%,22.4,0.0,6.7,6,not run,13206,57.4,26898,runs/fast_congestion.rst
fast-slice-trial-w10_a3,obe_slice_fast,global route trial: west share 1.0; M2/M3/M4 reserve 15%,22.0,0.0,6.3,6,not run,13206,57.4,26899,runs/fast_congestion.rst
fast-slice-trial-w10_a10,obe_slice_fast,global route trial: west share 1.0; M2/M4 reserve 10%,21.7,0.0,6.4,5,not run,13206,57.4,26903,runs/fast_congestion.rst
fast-slice-trial-w10_m25,obe_slice_fast,global route trial: west share 1.0; channel mouth blockage,10.9,0.0,6.3,101,not run,13206,57.1,26774,runs/fast_congestion.rst
fast-slice-trial-w10_m,obe_slice_fast,global route trial: west share 1.0; channel mouth blockage; M2/M4 15%,13.1,0.0,6.3,7,not run,13206,57.1,26772,runs/fast_congestion.rst
fast-slice-trial-w10_p22.68,obe_slice_fast,global route trial: west share 1.0; pitch 22.68 um; M2/M4 15%,14.1,0.0,6.2,11,not run,13206,57.2,26722,runs/fast_congestion.rst
fast-slice-trial-w10_p23.76,obe_slice_fast,global route trial: west share 1.0; pitch 23.76 um; M2/M4 15%,-21.5,-138.2,6.3,2,not run,13206,57.3,27233,runs/fast_congestion.rst
fast-slice-route-1,obe_slice_fast,final stage; columns flush east; setup margin 16 ps (groute +29.8; overflow 11),24.5,0.0,5.1,11,0,13207,57.4,26992,runs/release_1_3.rst
fast-top-route-1,aboyne_obe_fast,final stage; first grade top,28.1,0.0,4.4,5,0,101181,70.3,12847,runs/release_1_3.rst
fast-flat-1,aboyne_obe_fast,flat timing of the first grade layouts (feed_tready -2.1; rst_n removal in shift -7.1),-2.1,not given,-7.1,not run,not run,101181,not given,not given,runs/release_1_3.rst
fast-top-route-2,aboyne_obe_fast,final stage; outputs +40 ps and rst_n hold +15 ps in the layout steps,0.1,0.0,4.4,29,0,101181,70.3,12943,runs/release_1_3.rst
fast-flat-2,aboyne_obe_fast,flat timing of the second grade layouts,24.5,not given,4.4,not run,not run,101181,not given,not given,runs/release_1_3.rst
fast-slice-signoff-1,obe_slice_fast,whole sign-off of fast-slice-route-1 (FAIL: no record row yet),25.4,not given,4.1,not run,0,13207,57.4,26992,runs/release_1_3.rst
fast-top-signoff-1,aboyne_obe_fast,whole sign-off of fast-top-route-2 (FAIL: the slice report and no record row),10.3,not given,3.5,not run,0,101181,70.3,12943,runs/release_1_3.rst
fast-slice-route-2,obe_slice_fast,final stage as released; base repair targets (groute +22.4; overflow 6),23.7,0.0,6.4,6,0,13207,57.4,26898,runs/release_1_3.rst
fast-top-route-3,aboyne_obe_fast,final stage as released,43.6,0.0,4.9,5,0,101181,70.3,12459,runs/release_1_3.rst
fast-flat-3,aboyne_obe_fast,flat timing as released (setup func SS; hold func FF),23.7,not given,5.0,not run,not run,101181,not given,not given,runs/release_1_3.rst
record-3117faa,all eight levels,record run of 3117faa: SIGNOFF PASS at all eight levels; stopped in the own checks after the second ECO's flat timing read -23.7 ps on a faulty extraction,29.8,not given,3.6,not run,0,13207,57.4,26898,runs/release_1_3.rst
fast-slice-signoff-2,obe_slice_fast,whole sign-off (release 1.3 record of 94bae90; passed again with the release bars),29.80,not given,3.55,not run,0,13207,57.4,26898,runs/release_1_3.rst
fast-top-signoff-2,aboyne_obe_fast,whole sign-off (release 1.3 record of 94bae90; passed again with the release bars),50.86,not given,5.05,not run,0,101181,70.3,12459,runs/release_1_3.rst
flat-1.3,aboyne_obe_fast,flat timing of the release (base 18.7/4.6; ECO 10.3/3.1; second ECO 10.0/3.0; grade),23.7,not given,5.0,not run,not run,101181,not given,not given,runs/release_1_3.rst
top-reset-1,aboyne_obe,final stage; reset bounds timed through the clear arcs (worst rst_n to feed_tready; trig_valid -14.4),-26.7,-41.1,4.2,not given,not given,101181,not given,not given,runs/release_1_3_1.rst
fast-top-reset-1,aboyne_obe_fast,final stage; reset bounds timed through the clear arcs (worst rst_n to trig_valid; feed_tready -73.6),-78.4,-152.0,4.8,not given,not given,101181,not given,not given,runs/release_1_3_1.rst
top-reset-2,aboyne_obe,final stage; no removal repair at the core reset synchronizer (rst_n to trig_valid +112.4),58.0,0.0,4.3,338,0,101181,not given,not given,runs/release_1_3_1.rst
fast-top-reset-2,aboyne_obe_fast,final stage; no removal repair at the core reset synchronizer (rst_n to trig_valid +113.6),9.9,0.0,4.3,16,0,101181,not given,not given,runs/release_1_3_1.rst
top-merge-fence,aboyne_obe,global route (trial: merge buffer entries fenced into the east strip; GRT-0116),not given,not given,not given,failed,not run,101181,not given,not given,runs/release_1_3_1.rst
record-5cc6d15,all eight levels,record run of 5cc6d15: SIGNOFF PASS at all eight levels; flat clock skew of the base block 101.8 ps over 100 (signoff: 59 passed; 5 failed),72.8,not given,1.6,not run,0,101181,70.9,15096,runs/release_1_3_1.rst
top-signoff-11,aboyne_obe,whole sign-off (release 1.3.1 record of a19c1ef; ECO tops equal),74.79,not given,3.21,370,0,101181,70.9,15065,runs/release_1_3_1.rst
fast-top-signoff-3,aboyne_obe_fast,whole sign-off (release 1.3.1 record of a19c1ef),6.43,not given,2.77,16,0,101181,70.8,14364,runs/release_1_3_1.rst
flat-1.3.1,aboyne_obe,flat timing of the release (base 18.7/4.4; ECO 10.3/3.1; second ECO 10.0/3.0; grade 19.9/4.3),18.7,not given,4.4,not run,not run,101181,not given,not given,runs/release_1_3_1.rst
fast-top-signoff-4,aboyne_obe_fast,whole sign-off of the grade's first release 1.3.2 top (routed hold repair at 4 ps; hold at FF -0.07 fs; stopped after its slack check),not given,not given,-0.0001,not given,not run,101181,not given,not given,runs/release_1_3_2.rst
record-4394c8b,all eight levels,record run of 4394c8b: SIGNOFF PASS at all eight levels; grade flat setup -6.0 ps at trig_data[17] (signoff: 67 passed; 2 failed),59.6,not given,2.5,not run,0,101181,70.9,15304,runs/release_1_3_2.rst
top-signoff-12,aboyne_obe,whole sign-off (release 1.3.2 record of 4394c8b; ECO tops equal),59.62,not given,2.55,757,0,101181,70.9,15304,runs/release_1_3_2.rst
fast-top-signoff-5,aboyne_obe_fast,whole sign-off (release 1.3.2 record of a14b63c; slice clock pins buffered),26.13,not given,4.39,616,0,101181,70.9,15467,runs/release_1_3_2.rst
flat-1.3.2,aboyne_obe,flat timing of the release (base 18.7/4.2; ECO 10.3/3.1; second ECO 10.0/3.0; grade 23.7/6.4),18.7,not given,4.2,not run,not run,101181,not given,not given,runs/release_1_3_2.rst

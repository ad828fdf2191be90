run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
vpc_tile_trial_p2,synthesis,,,,,,3231.8,24617,POSITIONS=2 with scan flops counted
vpc_tile_trial_p3,synthesis,,,,,,4094.7,31385,POSITIONS=3 with scan flops counted
vpc_tile_place_35eb7dd,detailed placement,89.3,0.0,-1.3,0.195,,3188.2,24183,slow setup; fast hold before the tree; SLVT 30.0%
vpc_tile_place_465ebc4,detailed placement,115.9,0.0,-0.7,0.194,,3207.6,24110,slow setup; fast hold before the tree; SLVT 28.4%
catbird_vpc_place_gpview,detailed placement,-43.0,-263.2,-2.1,,,,,tile abstract of its global placement; scan_en timed at 903.5 ps; estimate
catbird_vpc_place_routedview,detailed placement,76.2,0.0,-31.3,0.193,,957.7,6725,slow setup; fast hold before the tree; tile's routed views; SLVT 18.4%; estimate
vpc_tile_cts_3f32e67,clock tree,98.4,0.0,14.9,,,3417.5,26438,slow setup; fast hold after 1827 hold buffers; M5 clock wires
vpc_tile_route_3f32e67,routed,86.6,0.0,10.1,0.0,0,3419.9,26473,sign-off slack; ir 0.79% over the 0.4% limit with M5 straps at 5.4 um
vpc_tile_route_ac3384c,routed,87.1,0.0,9.9,0.0,0,3420.9,26488,sign-off slack; ir 0.25% with M5 straps at 1.8 um; only gatesim fails
catbird_vpc_cts_leafsram,clock tree,-83.0,-99.6,14.5,,,,,stock tree; SRAMs straight on a register leaf; 4074 hold buffers; estimate
catbird_vpc_cts_stock,clock tree,-83.0,-83.0,14.9,,,,,stock tree; SRAMs on own buffers; 3342 hold buffers; in_valid to the far F0 gate; estimate
catbird_vpc_cts_hung,clock tree,-38.6,-86.4,-10.4,,,,,tiles and SRAMs hung on the built register tree; tile pins 306 to 465 ps; 6050 hold buffers; dropped
catbird_vpc_grt_plain,global route,-244.5,,,0,,,,stock tree; wrap to tile 0 on the lower layers; stopped in repair
catbird_vpc_grt,global route,-61.2,-61.2,,0,,,,resistance-aware layers; 472 more hold buffers; in_valid to the far F0 gate
catbird_vpc_route,final,-168.2,-803.0,-29.0,0,0,1333.1,11013,slow setup and fast hold from 6_final.spef per corner; sign-off equal; wire 326685 um; VSS drop 24.4%
catbird_vpc_place_regions,detailed placement,45.3,0.0,-33.6,0.192,,981.5,6834,slow setup; fast hold before the tree; placement regions for the broadcast and W; rows 1.35 um from the tiles; SLVT 18.1%; estimate
catbird_vpc_cts_balance,clock tree,-34.9,-65.9,14.8,,,,,port balance worst 29.6 ps slow and 25.3 ps fast by estimate; 1984 hold buffers; flow constraints time scan inputs at 903.5 ps; estimate
catbird_vpc_route_regions,final,19.0,0.0,-6.5,0,0,1313.6,10662,sign-off slack (setup SS; hold FF on in_samples to F0); VDD 0.91% VSS 1.18%; 147 slew misses up to 404 ps; port skew 51.9 ps on out_valid
catbird_vpc_route_margin,final,18.4,0.0,-17.3,0,0,1402.5,11386,flow's final report; clock leaves mended on 15 nets (42 buffers); port balance worst 18.9 and 19.4 ps by estimate; SLEW_MARGIN 30; 3332 hold buffers
catbird_vpc_eco_dontuse,final,-100.5,-252.9,-1.4,0,0,1451.1,11880,flow's final report after the repair round; repair took HB1xp67 delay cells as repeaters since the round set no dont_use list; dropped
catbird_vpc_eco,final,-11.9,-11.9,-1.7,0,0,1450.7,12028,sign-off (whole run): setup SS on in_valid to F0 gate 7; hold FF on a scan hop; port skew 29.0 ps; clock slew 31.6 ps TT; VDD 0.96% VSS 1.18%; 0 slew misses
catbird_vpc_eco2,final,-32.1,-32.1,3.3,0,0,1453.4,12061,sign-off (whole run; SIGNOFF OPEN): setup SS on in_valid to F0 gate 7; port skew 27.5 ps; clock slew 32.2 ps TT; VDD 0.94% VSS 1.18%; 112.7 mW; 0 DRC
catbird_vpc_trunk_cts_stock,cts,0.1,0.0,13.1,,,,,tree stage with lane gates and the stock tree; 2802 hold buffers; port balance worst 19.9 ps SS
catbird_vpc_trunk_cts,cts,-1.0,-3.8,14.6,,,,,tree stage with lane gates and the designed trunk; 889 hold buffers; port balance worst 13.2 ps SS 15.5 ps FF
catbird_vpc_trunk_base,final,16.4,0.0,9.6,0,0,1266.3,9699,flow's final report; sign-off timing group +46.2 ps SS hold -3.3 ps FF; parasitics failed on 74 trunk nets named as their buffers
catbird_vpc_trunk_eco,final,9.6,0.0,-3.0,0,0,1277.7,9850,sign-off timing group: hold FF on one O scan hop; flat setup -6.2 ps feed_valid into tile 7; clock spread 51.0 ps SS
catbird_vpc_trunk_eco2,final,32.6,0.0,3.4,0,0,1299.6,10151,sign-off whole run SIGNOFF PASS; port skew 45.0 ps SS of 45.2; clock slew 24.8 ps TT; VDD 0.77% VSS 1.18%; 111.6 mW; flat setup +14.8 hold +7.9; clock spread 63.1 ps SS fails the 30 ps aim
catbird_vpc_trunk2_cts,cts,-0.1,-0.2,14.8,,,,,attempt two (95a234f): trunk at twice width and spacing; west feed; tile views hold inputs to 320 ps; 2049 hold buffers; port balance worst 14.2 ps SS 12.8 ps FF
catbird_vpc_trunk2_route,detailed route,,,,0,195,,,attempt two stopped after 53 iterations (1 h 54 min): every violation on a trunk net; 186 Rect Only on M5
catbird_vpc_trunk3_cts,cts,1.8,0.0,13.9,,,,,attempt three (aeaee2d) on attempt two's placement: trunk at twice the spacing; balance may take back its pads; 2577 hold buffers; port balance worst 23.3 ps SS 18.7 ps FF
catbird_vpc_trunk3_route,final,14.7,0.0,1.2,0,0,1363.2,10990,attempt three routed without repair rounds: 0 router violations; trunk taps within 4.5 ps SS; clock spread 71.7 ps SS 30.0 ps FF (tile 7 pad +38 ps; O early; F0 late)
catbird_vpc_trunk4_eco,final,13.8,0.0,8.1,0,0,1385.2,11270,attempt four (8f0fbbe): one repair round on attempt three that takes back the tree stage's pads; clock spread 30.8 ps SS (aim 30) 21.0 ps FF; not signed off
catbird_vpc_signoff_eco2,final,17.6,0.0,14.2,0,0,1391.5,11356,whole sign-off run (1943a17 to 05db0d8): round eco2 with measured pads and a Vt trim of three pads; sign-off failed electrical on u_tile[0]/xchg_in[4] at 330.3 ps SS (views limit 320)
catbird_vpc_signoff_eco3,signoff,9.3,0.0,14.2,0,0,1391.8,11356,whole sign-off run at 05db0d8: round eco3 swapped that pin's driver to SLVT (311.3 ps); SIGNOFF PASS 29 checks; port skew 17.4 ps SS
catbird_vpc_six_cts,cts,-6.8,-32.2,14.4,,,,,attempt six (9c3ca26): H's gate balanced with leaf buffers and lifts onto the tree builder's roots; H +4.0 ps SS +2.6 ps FF from the mean; 2138 hold buffers; spread 26.7 ps SS 40.4 ps FF by estimate
catbird_vpc_six_base,final,17.3,0.0,2.0,0,,,,attempt six base route: global route 0 overflow
catbird_vpc_six_eco3,signoff,19.4,0.0,14.4,0,0,1349.6,10823,whole sign-off run at ab69ff9: round eco3 slew margin (6 cells on H's bit 114 into tile 0) and clock trim (15 cells); SIGNOFF PASS 29 checks; port skew 15.2 ps SS; check-clock 27.7 ps SS 20.0 ps FF; flat timing passes (+3.6 ps SS)
catbird_vpc_c7_replay,cts,-6.8,-32.2,,,,,,tree stage of release 1.2 replayed on its placement up to the hold repair (2 threads): 1315 hold endpoints and 2138 buffers; sample inputs took 1029 and scan hops inside one gate 474
catbird_vpc_c7_delay_cells,cts,,,,,,,,same replay with HB1xp67 to HB4xp67 freed for the repair alone: 1176 cells for the 1315 endpoints (120.0 um2 against 155.9); not routed
catbird_vpc_clean_4762e65,signoff,19.4,0.0,14.4,0,0,1349.6,10829,one-piece make signoff from an empty build folder at 4762e65 (3 h 58 min): SIGNOFF PASS at both levels; every project check passes; databases and figures equal to the pieced run of ab69ff9
catbird_vpc_seven_cts,cts,-6.9,-32.7,14.8,,,,,attempt seven (branch hold-cells): leaf buffers capped at 32 registers and hold delay cells freed for the tree stage's repair; 1175 hold buffers; H's fullest leaf 30 registers
catbird_vpc_seven_eco3,signoff,3.9,0.0,14.9,0,0,1291.2,9550,attempt seven whole top run: sign-off passes all but record (changed figures); clock slew 30.8 ps TT; check-clock 28.5 ps SS; flat setup fails -9.9 ps SS (in_valid to F0 slice 0) and -5.4 ps into tile 0; not merged
vpc_tile_r13_flow,final,26.7,0.0,7.9,0,0,3413.5,26367,release 1.3 tile at 1d4fc42 (180/10 ps set_input_transition at the data pins); flow's own report; not signed off (sdc needs drivers)
catbird_vpc_r13_clean1,signoff,,,,,,,,first one-piece run at 1d4fc42: tile sign-off failed sdc (no set_driving_cell on 241 data inputs) after 1 h 12 min
vpc_tile_r13_clean2,signoff,18.1,0.0,9.6,0,0,3415.0,,second one-piece run at f6a7352: tile SIGNOFF PASS 27; worst setup feed_valid to the window's column gate with the BUFx4 through 46 fF counted
catbird_vpc_r13_cts,cts,35.1,0.0,14.8,,,,9405,pieced top at a270035 on the 1d4fc42 tile: 1118 hold buffers; tile data pins worst 124.8 ps; in_valid to feed_valid +211.4 ps SS
catbird_vpc_r13_eco3,signoff,87.3,0.0,13.2,0,0,1411.2,10051,pieced top round eco3: sign-off 28 passed and failed levels (no tile run in that folder) and record; clock slew 32.5 ps TT; check-clock 26.6/22.3 ps; flat setup +26.7 ps SS (+94.7 into tiles); flat hold +4.0 ps FF; cells and area over the aims
catbird_vpc_r13_clean2,signoff,76.8,0.0,14.9,0,0,1412.9,,second one-piece run at f6a7352 round eco3: SIGNOFF PASS 29; clock slew 29.3 ps TT; power 114.3 mW (aim 111.7); checks not yet read
catbird_vpc_r13_clean2_checks,checks,19.8,0.0,1.5,,,,,second one-piece run at f6a7352 ended 21:05 UTC after 4 h 22 min with exit 2: check-targets-tile failed (window target before 90209e2); flat setup +19.8 ps SS and +101.0 ps into tiles; flat hold +1.5 ps FF (aim 10); check-clock 28.1/18.5 ps; scan and check-lef and reset_x pass
catbird_vpc_r13_buffered_cts,cts,19.8,0.0,15.0,,,1312.8,9421,trial on the f6a7352 tile with derated views and port buffers (8 threads): 1082 hold cells
catbird_vpc_r13_inbuf_cts,cts,18.4,0.0,14.8,,,1262.4,8889,trial as above with input port buffers only (3 threads): 1083 hold cells
catbird_vpc_r13_ports_cts,cts,6.7,0.0,13.8,,,1261.9,8562,trial as above without port buffers (4 threads): 1150 hold cells; equals the release run's tree stage
catbird_vpc_r13_ports_grt,grt,,,,0,,1343.9,8991,trial without port buffers at global route: 318 repair buffers and 111 hold buffers
catbird_vpc_r13_gplkeep0_place,place,,,,,,1502.9,8029,trial without port buffers and GPL_KEEP_OVERFLOW 0: placement repair inserted 3558 buffers; rejected
catbird_vpc_r13_margin15_cts,cts,7.5,0.0,13.8,,,1237.6,8431,trial without port buffers at SLEW_MARGIN 15; global route stopped with GRT-0183 (also at 20)
catbird_vpc_r13_margin15_30_grt,grt,,,,0,,1349.3,8984,trial at SLEW_MARGIN 15 to the tree and 30 at global route: 452 repair buffers; no gain
catbird_vpc_r13_release,signoff,42.2,0.0,14.5,0,0,1384.8,9523,release 1.3 run at ca6578a then ca32592 in one build folder round eco3: SIGNOFF FAIL electrical (5 ports meet logic without buffer; one slew 324.6 ps SS); 28 passed; clock slew 31.1 ps TT; power 114.2 mW; tile SIGNOFF PASS and --release PASS
catbird_vpc_r13_release_flat,checks,19.8,0.0,11.8,,,,,release 1.3 run flat timing by hand (func): setup +19.8 ps SS and +72.6 ps into tiles; hold +11.8 ps FF and +18.4 ps into tiles; other checks not run
catbird_vpc_r13_views,signoff,42.2,0.0,14.5,0,0,1384.8,9523,release 1.3 views run (flow at bf03c5b then make signoff at 5b6f4df in one clone from an empty build folder) round eco3: SIGNOFF OPEN with electrical pending (5 ports meet logic without buffer; one slew 324.6 ps SS); 28 passed; top views at stated input slews; tile SIGNOFF PASS and --release PASS
catbird_vpc_r13_views_checks,checks,19.8,0.0,11.8,,,,,release 1.3 views run project checks: flat setup +19.8 ps SS and +72.6 ps into tiles; hold +11.8 ps FF and +18.4 ps into tiles; check-clock 25.7 ps SS and 17.1 ps FF; scan shift targets check-lef and reset simulation pass
catbird_vpc_r13_ports_base,route,6.6,0.0,7.1,,0,1362.1,9262,release 1.3 sign-off run base variant at 3ccc0cb (flow's final report): 444 port buffers placed after global placement; tree stage setup +5.9 ps SS and 1089 hold buffers
catbird_vpc_r13_ports,signoff,88.8,0.0,15.0,0,0,1397.3,9729,release 1.3 sign-off run (flow at 3ccc0cb then make signoff at 3dd920b; tile stages kept by their stamps) round eco3: SIGNOFF PASS 29 passed; --release PASS 30; clock slew 29.4 ps TT; power 114.3 mW; tile SIGNOFF PASS and --release PASS 28
catbird_vpc_r13_ports_checks,checks,19.8,0.0,11.8,,,,,release 1.3 sign-off run project checks: flat setup +19.8 ps SS and +125.3 ps into tiles; hold +11.8 ps FF and +18.7 ps into tiles; check-clock 24.7 ps SS and 16.4 ps FF; scan shift targets check-lef and reset simulation pass
catbird_vpc_r13_clean3,signoff,,,,,,,,third one-piece run at 3dd920b (v1.3) from 20:50 UTC: stopped during the top's base run because its clone lay where signoff found no locked limits (tile SIGNOFF PASS with 26 checks and lock not applicable)
vpc_tile_r13_clean4,signoff,18.1,0.0,9.6,0,0,,26392,fourth one-piece run at 3dd920b (v1.3) from an empty build folder: tile SIGNOFF PASS 27; --release PASS 28; databases and views equal to the release 1.3 sign-off run's
catbird_vpc_r13_clean4,signoff,88.8,0.0,15.0,0,0,1397.3,9729,fourth one-piece run at 3dd920b (v1.3) from an empty build folder 22:23 to 01:55 UTC (3 h 32 min) exit 0: SIGNOFF PASS 29; --release PASS 30; every project check passes (flat setup +19.8 ps SS and +125.3 ps into tiles; hold +11.8 ps FF; check-clock 24.7/16.4 ps); databases and figures equal to the release 1.3 sign-off run's
catbird_vpc_first_blocks_fn,checks,,,,,,,,signoff --only lock;design;bench;coverage;mutants at 55b92cd with the extra bench catbird_first_blocks_tb: all five pass; mutants 30 of 30 and 17 of 20 (survivors 99 100 104); both extra runs pass
catbird_vpc_first_blocks_fault,checks,,,,,,,,the same on a clone of 55b92cd with W reset to all ones (rtl/vpc_output.sv line 44): bench passes; coverage and mutants fail on the extra bench's run seed=1 (y[0] 100 where 101 is due)

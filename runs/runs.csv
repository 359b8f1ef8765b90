run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),commit
port-01,rmg_port,5_place,+121.0,0,not timed,not routed,not routed,3584,263a0bb with RTL in work
port-02,rmg_port,5_place,+76.7,0,not timed,not routed,not routed,4255,263a0bb with RTL in work
port-03,rmg_port,5_place,+69.0,0,not timed,not routed,not routed,4256,263a0bb with RTL in work
port-04,rmg_port,5_place,+90.5,0,not timed,not routed,not routed,4257,263a0bb with RTL in work
port-05,rmg_port,5_place,+40.5,0,not timed,not routed,not routed,4259,263a0bb with RTL in work
port-06,rmg_port,5_place,+90.5,0,not timed,not routed,not routed,4308,263a0bb with RTL in work
top-01,rmg_top,5_place,-593.7 (clk_core -1.9),-57246.8,not timed,not routed,not routed,78963,263a0bb with RTL in work
port-07,rmg_port,5_place,+89.9,0,not timed,not routed,not routed,4308,263a0bb with RTL in work
top-02,rmg_top,5_place,-3.3,-6.7,not timed,not routed,not routed,78442,263a0bb with RTL in work
top-03,rmg_top,5_place,-31.9,-163.7,not timed,not routed,not routed,78481,263a0bb with RTL in work
backend-01,rmg_port,9_groute,+25.8 (clk_lnk +121.5),0,+3.2 (FF),0,not routed,4754,90fc007 with RTL and flow in work
backend-02,rmg_port,final (routed),+33.1 (clk_lnk +130.0),0,+4.3 (FF),0,0,4754,90fc007 with RTL and flow in work
signoff-port-01,rmg_port,final (signed off),+33.1,0,+4.2,0,0,4727,09a6522
backend-03,rmg_port,final (routed; ECO of 11 SLVT swaps),+14.1,0,+2.6 (FF),0,0,4735,b684a3d to 62b6246 with the flow in work
signoff-port-02,rmg_port,final (signed off),+14.1,0,+3.6,0,0,4735,62b6246 with the ECO's extraction fix in work
top-04,rmg_top,5_place,-94.8,-604.1,not timed,not routed,not routed,78448,b684a3d with the flow in work
top-05,rmg_top,7_cts,-2029.8 (before repair),-193962.0,-740.7,not routed,not routed,79107,d6e27c8
top-06,rmg_top,8_repair,-100.9,-7885.4,+4.7 (FF),not routed,not routed,79543,d6e27c8
top-07,rmg_top,9_groute (no repair on its parasitics),-368.8,-60121.6,-69.3 (FF),"11,098 (M5 9,129)",not routed,79543,62b6246
top-08,rmg_top,9_groute (rerun of top-05 to top-07 with the added clock nets renamed),-368.8 at 9_groute; -100.9 at 8_repair,-60128.9,-69.3 (FF),"11,102 (M5 9,129 in top-07)",not routed,79543,faa8445
top-09,rmg_top,5_place (scan pins at the channel mouths; SRAM pins on tracks),-18.3,-28.4,not timed,not routed,not routed,78442,42cbdd5
top-09,rmg_top,8_repair,-168.6,-1703.5,+4.7 (FF),not routed,not routed,79496,42cbdd5
top-09,rmg_top,9_groute (no repair on its parasitics),-300.5,-26774.4,-63.0 (FF),0,"1,026 after six detailed-route passes, unfinished",79496,42cbdd5 with its global-route settings as in the next commit
top-10,rmg_top,final (top-09's global route; fill after routing; six router passes; 27 SLVT swaps),-108.9 (own extraction; sign-off setup -108.9 and output -135.3),-17667.5,-61.4 (FF; sign-off -66.9),0,"800 after six passes, all in one 40 by 40 um spot",79496,4c6d587
top-11,rmg_top,8_repair (tree after gated-root change; hold margin 5 ps after a 25 ps try stopped at RSZ-0060),-171.9,-2047.9,+4.5 (FF),not routed,not routed,79572,d9838ea
top-11,rmg_top,9_groute (no repair on its parasitics),-239.3,-11499.9,-18.6 (FF),0,not routed,79572,d9838ea
top-11,rmg_top,final (six router passes; fill after routing; 3 SLVT swaps),-108.0 (own extraction; sign-off setup -108.0 and output -97.9),-8027.0,-80.0 (FF; sign-off -81.8),0,"158 after six passes, 156 in the window table's clock-gate spot",79572,d9838ea
top-12,rmg_top,8_repair (clock gates and their roots in lattice slots after the tree),-171.9,-1891.1,+4.0 (FF),not routed,not routed,79578,75aa4db
top-12,rmg_top,9_groute (no repair on its parasitics),-239.8,-14711.1,-35.3 (FF),0,not routed when this row was written,79578,75aa4db
top-12,rmg_top,10_route (top-12's global route; six router passes; fill after routing),not timed,not timed,not timed,0,"6 after six passes (36,076 / 7,551 / 6,091 / 377 / 48 / 6): three M2 shorts at one window-table gated clock net, three M3 spacings to VSS",79578,75aa4db
top-12,rmg_top,final (ECO of 3 SLVT swaps; GDS; whole sign-off run signoff-top-03),-105.8 (own extraction; sign-off setup -86.0 and output -98.2),-9604.2,-86.6 (FF; sign-off -84.6),0,"6 after six passes; sign-off: 5 rule markers, 2 shorts",79578,75aa4db
top-13,rmg_top,5_place (kept per-port reset registers; bump groups on M9 over a fine M8 mesh),-9.6,-36.6,not timed,not routed,not routed,78447,2d6ef81
top-13,rmg_top,8_repair (repeated trunk; split clock leaves; 30 ps hold uncertainty at the partitions' pins; 25% slew margin),-273.2,-9671.9,+4.4 (FF),not routed,not routed,79735,2d6ef81
top-13,rmg_top,9_groute (no repair on its parasitics),-387.0,-43929.3,-28.2 (FF),0,not routed,79735,2d6ef81
top-13,rmg_top,final (nine router passes; 8 SLVT and 247 RVT swaps; GDS; whole sign-off run signoff-top-04),-239.7 (own extraction; sign-off setup -239.8 and output -190.5),-34314.7,-22.5 (FF; sign-off -24.5),0,"23 after nine passes; sign-off: 19 rule markers, 3 shorts",79735,2d6ef81
top-14,rmg_top,5_place (read queues write their free word; scan chains in west bands; port buffers kept after repair),-8.6,-192.0,not timed,not routed,not routed,78456,27822bf
top-14,rmg_top,8_repair (hold repair allowed 15% of instances; the run at 10% stopped with RSZ-0060),-56.4,-4028.8,+4.7 (FF),not routed,not routed,79995,93f9759
top-14,rmg_top,9_groute (no repair on its parasitics),-227.4,-47833.4,-29.5 (FF),0,not routed,79995,93f9759
top-14,rmg_top,final (nine router passes to no violation; 88 SLVT and 567 RVT swaps; GDS; whole sign-off runs signoff-top-05 and signoff-top-06),-84.3 (own extraction; sign-off -84.3),-19080.5,-33.7 (FF; sign-off -34.8),0,"0 after nine passes; sign-off routing, drc and lvs pass",79995,93f9759
tree-11,rmg_top,8_repair (redesigned clock distribution on top-14's placement; scratch run of the stage scripts with the earlier port views),-42.7,-714.9,+3.9 (SS; 2928 hold buffers),not routed,not routed,79647,6555341 with the tree of tree-11
tree-11,rmg_top,9_groute (no repair on its parasitics),-193.2,-12259.0,-13.8 (FF),0,not routed,79647,6555341 with the tree of tree-11
tree-14,rmg_top,7_cts (tree stage only; SS insertion 397.0 to 601.8 ps),not repaired,not repaired,not repaired,not routed,not routed,79151,e9b54e3
eco-repair-01,rmg_top,10_eco on a copy of top-14's routed database (hold and slew repair on extracted parasitics; detailed route stopped in its second pass),-77.2 (estimate after repair),not read,+5.0 (estimate after repair),0,"5,622 after the first pass",not read,637f5c3
tree-14,rmg_top,8_repair (scratch run on 4 threads with the earlier port views),-34.1,-13441.7,+5.0 (6176 hold buffers),not routed,not routed,79712,e9b54e3
tree-14,rmg_top,9_groute (no repair on its parasitics),-174.2,-16593.0,-17.1 (FF),0,not routed,79712,e9b54e3
backend-04,rmg_port,final (rebuilt from synthesis for the SYNC_ACK fix; 20257 cells at synthesis; routed to no violation after the sixth pass; backend checks fail on clk_lnk skew 115.3 ps and clk_core clock-pin slew 80.3 ps at SS),+23.4,0,+2.1 (FF),0,0,4772,67944a9 to route; 00fab89 for the ECO stage onward
backend-05,rmg_port,final (clk_core tree by hand; link gates on a grid; clock nets without the double-spacing rule; link scan ports timed from the pin; routed to no violation after the sixth pass in 28 min on 8 threads; backend checks pass but its clock figures are wrong: 105 hand-built nets shared their cells' names and had no parasitics),+6.7,0,+4.1 (FF),0,0,4716,b385a20
backend-06,rmg_port,final (backend-05 with the hand-built nets named apart from their cells and the link scan ports on the mean clock arrival again; routed to no violation after the sixth pass in 27 min on 8 threads; backend checks and own checks pass; signoff-port-06 SIGNOFF PASS),+30.6,0,+0.6 (FF),0,0,4713,eb4f4f1
tree-15,rmg_top,9_groute (rebuilt from the floorplan on backend-06's views; SS insertion 370.2 to 563.1 ps at the tree stage and 347.2 to 573.3 ps at global route; 1342 M6 overflow),-172.7,-16685.8 (692 endpoints),-28.0 (SS),1346,not routed,79751,70fd479
tree-16,rmg_top,8_repair (insertion 387.0 to 561.6 ps at the tree stage; setup after repair -21.7 ps over 3 endpoints; 5474 hold buffers),-21.7,-32.9,+4.0 (FF),not routed,not routed,79737,dcc3d89
tree-16,rmg_top,9_groute (insertion 364.6 to 571.3 ps; double-width rule on trunk; branch and column nets; 1335 M6 overflow),-312.2,-41862.4 (1129 endpoints),-14.6 (SS),1349,not routed,79737,dcc3d89
tree-17,rmg_top,9_groute (tree-16 with the double-width rule on the 7 trunk nets only; insertion 361.7 to 578.2 ps; no overflow),-253.3,-28112.1 (1141 endpoints),-11.6 (SS),0,not routed,79737,2737c6c
tree-18,rmg_top,9_groute (tree-17 with no non-default rule on any clock net; insertion 405.3 to 592.0 ps; no overflow),-133.3,-10092.6 (473 endpoints),-12.0 (SS; -11.8 FF over 104),0,routed as top-15,79737,0246d83 with GROUTE_CLOCK_NDR = 0
top-15,rmg_top,10_route (tree-18's global route; 12 threads; 44.7 min; violations 34283 / 7435 / 6002 / 540 / 91 / 6 / 3 / 3 / 0 after iterations 0 to 8),-93.2 (own extraction at the ECO's start),not read,not read,0,0,79737,60ae6eb
top-15,rmg_top,final (ECO: 977 SLVT and 296 RVT swaps; 108 slew buffers and 822 hold cells; every net routed again from its guides on 12 threads in 35.8 min; clk_core 374.6 to 547.0 ps at SS),-7.4 (own extraction; 8 endpoints),-18.5,+0.2 (FF; +2.6 SS),0,0 after iteration 6,79818,973b8f5
top-16,rmg_top,final (top-15's detailed route with the ECO of af0f645: 87 ps setup uncertainty on the partitions' clock pins; scan inputs of the link chains held to -30 ps; 976 SLVT and 296 RVT swaps; 942 cells added; every net routed again in 48.7 min on 12 threads on 9 cores; 45 SLVT swaps on the final wires),-13.9 (own extraction; 1 endpoint),-13.9,+0.3 (FF; +4.5 SS),0,0 after iteration 8,not read,af0f645
top-17,rmg_top,final (top-16's stage with useful skew before hold repair: 37 delay buffers on 36 capture registers; 984 cells added; every net routed again in 39.5 min on 12 threads; 14 SLVT swaps on the final wires; signoff-top-09 SIGNOFF OPEN: setup +5.6 ps at SS; hold -0.23 ps at SS on one endpoint),+5.6 (sign-off; own extraction the same),0,-0.23 (SS; +0.76 FF),0,0 after iteration 8,79823,901bdb1
top-18,rmg_top,10_eco (top-17's stage with a hold margin of 10 ps: 3652 cells added; ended by the machine's memory in the second pass of its detailed route beside the release's port route),not read,not read,not read,0,not routed,not read,901bdb1 with ECO_HOLD_MARGIN = 10
release-1a,rmg_port,final and views (make release-part1 from an empty build folder on cores 0 to 5; port to GDS and views in 37.4 min; DEF and views identical to backend-06's; sign-off never started because build/signoff did not exist),+30.6,0,+0.6 (FF),0,0,4713,901bdb1
top-19,rmg_top,final (top-17's stage with the ECO hold margin of 8 ps and the link chains' scan inputs at -40 ps: 2204 cells added; every net routed again in 37.6 min; 2 shorts left after iteration 8 (M3 and M4 on net _16835_); sign-off --only slack passes every item but the stale pending row: setup +6.2 ps and hold +1.1 ps),+6.2 (sign-off),0,+1.1 (sign-off; worst of every corner and mode),0,2 shorts after iteration 8,79912,1d98992
top-20,rmg_top,final (top-19's stage with up to twelve route iterations: 0 violations after iteration 9; 47.6 min; signoff-top-10 SIGNOFF FAIL: setup and hold met at every corner and mode; one slew pin 0.5 ps over at FF; port_buffers a 'tool:' row),+6.1 (sign-off),0,+1.1 (sign-off; FF),0,0 after iteration 9,79912,358020e
release-1,rmg_port,final and views (make release-part1 try 6 in a clean clone at 116ea3a with an empty build folder on cores 0 to 5; 56.5 min with the port's sign-off and own checks; DEF and views identical to backend-06's; SIGNOFF PASS with 28 passed; CHECKS rmg_port PASS),+30.6 (sign-off),0,+0.57 (sign-off; FF),0,0,4713,116ea3a
top-21,rmg_top,final (release part 2: make release-part2 in a clean clone at 90e9048 on part 1's build folder; placement and tree stage byte for byte those of top-15 to top-20 and tree-17; repair with the partitions' pin setup margin; detailed route 46.1 min; ECO 44.1 min with every net routed again; signoff-top-11 SIGNOFF FAIL: setup and hold met at every corner and mode; two slew pins at FF on one scan-enable net; port_buffers a 'tool:' row),+6.05 (sign-off),0,+1.17 (sign-off; FF),0,0 after iteration 12,79905,90e9048
top-22,rmg_top,final (release part 2b: top-21's ECO database with the new slew stage; 83 clock gates on that net to RVT; worst setup and hold unchanged; no slew violation; run in a copy of part 2's build folder at c174f1a),+6.05 (flow),0,+1.17 (flow; FF),0,0,79905,c174f1a
backend-07,rmg_port,final and views (working tree from an empty build at 0e300f9 with the later flow edits; 50 min; SIGNOFF PASS with 27 passed; CHECKS rmg_port PASS; run record Release 1.1 preparation),+30.6 (sign-off),0,+0.57 (sign-off; FF),0,0,4713,0e300f9
top-23,rmg_top,10_route (new RTL with the AW queue's registered head; banks' read clocks at the mean; link-clock hold margin; no ECO skew step; detailed route started with the overflow and ended with 0 violations in 52.7 min; run record Release 1.1 preparation),-64.9 (global route; +5.6 after repair),-9201,-15.3 (global route; FF),2132,0,79740,0fe58ce
backend-08,rmg_port,final and views (working tree from an empty build at 889d4fd; 64 min; SIGNOFF PASS with 27 passed at 3b90cd0 with the fence_wrap testbench; CHECKS rmg_port PASS; run record Release 1.1 preparation),+30.6 (sign-off),0,+0.57 (sign-off; FF),0,0,4713,889d4fd
top-24,rmg_top,10_eco rerouting (fourth RTL change: read fence flags; ECO sizing step; no global-route overflow; detailed route 71.7 min to 0 violations; ECO swaps to -3.7 ps and sizing to +5.2 ps on its own estimate before the reroute; run record Release 1.1 preparation),-86.4 (global route; +3.8 after repair),-5289,-19.2 (global route; FF),0,0,79796,889d4fd
backend-09,rmg_port,final and views (empty build on a new machine at 1eae1b3; 36 min; the figures of backend-08; SIGNOFF PASS with 27 passed; CHECKS rmg_port PASS; run record Release 1.1 preparation),+30.6 (sign-off),0,+0.57 (sign-off; FF),0,0,4713,1eae1b3
top-25,rmg_top,final (fourth RTL change from an empty build at 1eae1b3; first ECO round as top-24 then 0 violations after iteration 6; second round 10_fix twice and flavour trim 10_trim at 348396f to d1068d5; final not the committed flow's; signoff-top-14 SIGNOFF FAIL on one SS hold endpoint; run record Release 1.1 preparation),+0.9 (flow; met at sign-off),0,-1.6 (sign-off; SS; flow +3.6 SS and 0.0 FF),0,0 after the second round's route,11825 (standard cells without macros; own check),d1068d5
backend-10,rmg_port,final and views (empty build at c8a190f; DEF GDS LEF and Liberty byte for byte as backend-09; signoff-port-10 SIGNOFF PASS with 27 passed; CHECKS rmg_port PASS; run record Release 1.1 preparation),+30.6 (sign-off),0,+0.57 (sign-off; FF),0,0,4713,c8a190f
top-26,rmg_top,final (fifth RTL change from an empty build at c8a190f in one pass; global route -208.6 ps over 1075 endpoints; second round's route left 1885 router violations; signoff-top-15 SIGNOFF FAIL on setup alone with hold +1.87 ps and drc passing; run record Release 1.1 preparation),-135.4 (sign-off and flow),-6038 (sign-off),+1.87 (sign-off; flow -19.1 SS),0,0 at sign-off (1885 in the router),11824 (standard cells without macros; flow),c8a190f
backend-11,rmg_port,final and views (empty build at 9ff92e3 on a machine about 2.5 times slower; figures of backend-10; signoff-port-11 passed 25 items and failed drc and lvs for want of the GDS that the top's GDS stage streams; signoff-port-12 passed drc and lvs on it; run record Release 1.1 preparation),+30.6 (sign-off),0,+0.57 (sign-off; FF),0,0,4713,9ff92e3
top-27,rmg_top,10_route (sixth RTL change frozen at b59e9c7; empty build; machine about 2.5 times slower; detailed route 112 min to 0 violations; first ECO round at -47.4 ps on its own estimate after sizing and in its full route at the session's end; no final database or sign-off; run record Release 1.1 preparation),-79.7 (global route; -33.7 after repair),-10236 (global route),-14.3 (global route; FF),0,0,not measured,91dc94b
backend-12,rmg_port,final and views (empty build at 94fff7f with the seventh change's RTL; figures of backend-10; signoff-port-13 SIGNOFF PASS with 27 passed in one run; CHECKS rmg_port PASS; run record Release 1.1 preparation),+30.6 (sign-off),0,+0.57 (sign-off; FF),0,0,4713,8f7f8c1
top-28,rmg_top,10_route (seventh RTL change frozen at 8f7f8c1; empty build; detailed route 96 min to 0 violations; first ECO round at -2.0 ps on its own estimate after sizing and in its full route at the session's end; no final database or sign-off; run record Release 1.1 preparation),-86.2 (global route; +7.1 after repair),-6404 (global route),-12.5 (global route; FF),0,0,not measured,8f7f8c1
backend-13,rmg_port,final and views (empty build at 0e20ed6 with the frozen RTL; figures of backend-12; signoff-port-14 SIGNOFF PASS with 27 passed; trial of the closing rounds on its final database in scratch; run record Release 1.1 preparation),+30.6 (sign-off),0,+0.57 (sign-off; FF),0,0,4713,8f7f8c1
top-29,rmg_top,final and sign-off (frozen RTL 8f7f8c1; empty build carried on by make; closing stage of 77d8949: signoff-top-16 failed setup/func/SS alone at -4.69 ps; stopped during drc; closing stage of d845989 run again on the trimmed database: 93 split buffers; signoff-top-17 SIGNOFF OPEN with 28 passed and slack 36 of 36; open only on the port_buffers tool row; own checks not ended when recorded; run record Release 1.1 preparation),+11.3 (sign-off; SS),0,+4.955 (sign-off),0,0 (sign-off drc),11978 (cell area at sign-off),d845989

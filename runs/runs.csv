run,commit,stage,bin_engines,cells,wns_core_ns,tns_core_ns,wns_cfg_ns,wns_rx_ns,hold_ns,overflow,drc,core_area_um2,utilization_pct
r1,c95b261,detailed placement,1,49498,-4.730,-285.048,4.781,0.589,not timed,not routed,not routed,5172180,45.97
r2,195adeb,detailed placement (global route stopped),1,43057,0.530,0.000,4.802,2.214,0.116,did not converge (1236 after 5 rounds),not routed,5098240,45.91
c1,670b3d7 with the tree scripts,clock tree synthesis (trial),1,49498,-3.150,not measured,not measured,not measured,0.071,not routed,not routed,5172180,not measured
c2,37a0911 with the tree changes,clock tree synthesis (trial),1,not measured,not measured,not measured,not measured,not measured,0.070,not routed,not routed,5172180,not measured
r3,5e743ec with the routed mends,GDS and whole sign-off run,1,42951,-1.186,-43.960,4.924,3.437,-0.137 (shift),0,0,5098240,49.97
r4,0295bb0 from a clean checkout,make signoff: GDS and whole sign-off run (sign-off figures),1,42951,-0.240,-5.888,4.594,27.075,-0.408 (shift),0,0,5098240,49.97
r5,f78b61b on the build of r4,ECO round and whole sign-off run (sign-off figures),1,42951,-0.167,-3.285,4.569,26.927,+0.044,0,0,5098240,50.00
r6,23286c1 on the build of r4,two functional ECO rounds and whole sign-off run (sign-off figures),1,42951,+0.031,0.000,4.543,26.924,+0.053,0,0,5098240,50.00
r7,23286c1 from a clean checkout,make signoff: GDS with two functional ECO rounds and whole sign-off run (sign-off figures),1,42951,+0.031,0.000,4.543,26.924,+0.053,0,0,5098240,50.00
r8,324c2df trials in the main build,placement and global route trials (placement estimates),1,not measured,+0.297 (placed),0.000,4.294,1.838,0.166,0 (met1 0.4; 71 at 0.45),not routed,5098240,49
r9,324c2df from a clean checkout,make signoff: stopped in global route (EST-0104 in the repair after antennas),1,not measured,not measured,not measured,not measured,not measured,not measured,0 (usage 21.52%),not routed,5098240,not measured
r10,6a37d22 (route) and 89f3bed (ECO) on the build of r9,make signoff: routed base signed off (the functional ECO round failed),1,54651,-0.196,-2.307,5.005 (flow report),2.996 (flow report),-0.436 (shift),0 (usage 21.52%),0,5098240,50.42
r11,a93bd99 (trees) and bef9595 (ECO) on the build of r9,make signoff: SIGNOFF OPEN (slew on one net open; sign-off figures),1,53788,+0.080,0.000,not measured,not measured,+0.068,0 (usage 21.49%),0,5098240,50.26
r12,2a1fe41 (clean checkout),make signoff: SIGNOFF PASS (release 1.0; sign-off figures),1,53788,+0.078,0.000,not measured,not measured,+0.068,0 (usage 21.49%),0,5098240,50.26
r13,e9070f8 (rotation ECO) on the build of r12,make rotate-eco: edit round routed (no violations before the antenna rounds); antenna rounds left 60 shorts; stopped unfinished; release 1.0 signed off again,1,53788 + 811 added,+0.078 (estimate),0.000 (estimate),not measured,not measured,+0.025 (estimate),80 on the 790 changed nets (allowed),60 shorts,5098240,not measured
r14,fee4275 and 87a9fa1 (rotation ECO) on the build of r12,make rotate-eco and the rotate sign-off: SIGNOFF OPEN (release 1.1; electrical open on one patch net; sign-off figures),1,53788 + 671 added,+0.074,0.000,not measured,not measured,+0.064,0 (allowed congestion cleared by the router),0,5098240,not measured
r15,c717887 (stopped in the second closing round on GRT-0183) then a9eb625 (rotation ECO) on the build of r12,make rotate-eco and the rotate sign-off: SIGNOFF PASS (release 1.1; sign-off figures),1,53788 + 669 added (and 117 antenna diodes),+0.079,0.000,not measured,not measured,+0.068,0 (allowed congestion cleared by the router),0,5098240,50.45
r16,25623f6 (clean checkout),"make signoff: SIGNOFF PASS on both configurations, release 1.0 then release 1.1 (sign-off figures; release 1.0; release 1.1)",1,53788; 53788 + 669 added (and 117 antenna diodes),+0.078; +0.079,0.000; 0.000,not measured,not measured,+0.068; +0.068,0 (usage 21.49%); 0,0; 0,5098240,50.26; 50.45
r17,5c00ab5 then a2a133d (power ECO) on the build of r16,"make power-eco and the power sign-off: SIGNOFF FAIL (release 1.2; clock pin slew 150.49 ps at tt and the power goal, 120.02 mW; sign-off figures)",1,54457 + 7 added and 1685 resized (and 224 antenna diodes),+0.087,0.000,not measured,not measured,+0.072,0 (allowed congestion cleared by the router),0,5098240,not measured
r18,22e4d69 (power ECO) on the build of r16 and r17,"make power-eco and make power-signoff: SIGNOFF FAIL (release 1.2; the power goal, 120.09 mW, and the setup goal, +0.028 ns; clocks only on a stale pending row; sign-off figures)",1,54457 + 7 added and 1464 resized (and 272 antenna diodes),+0.028,0.000,not measured,not measured,+0.071,0 (allowed congestion cleared by the router),0,5098240,not measured
r19,8f34405 (power ECO) on the build of r16 to r18,"make power-eco and make power-signoff: SIGNOFF FAIL (release 1.2; the power goal, 120.10 mW, and the stale setup row; setup goal met at +0.117 ns; sign-off figures)",1,54457 + 7 added and 1440 resized (and 272 antenna diodes),+0.117,0.000,not measured,not measured,+0.071,0 (allowed congestion cleared by the router),0,5098240,not measured
r20,"f560200 (clean checkout; in two parts, one build folder)","make signoff: SIGNOFF PASS on releases 1.0 and 1.1 and SIGNOFF OPEN on release 1.2 (its power goal, 120.10 mW), each with the figures and databases of runs r16 and r19; about 6 h 40 min of steps (sign-off figures; release 1.0; release 1.1; release 1.2)",1,53788; 53788 + 669 added (and 117 antenna diodes); 54457 + 7 added and 1440 resized (and 272 antenna diodes),+0.078; +0.079; +0.117,0.000; 0.000; 0.000,not measured,not measured,+0.068; +0.068; +0.071,0 (usage 21.49%); 0; 0 (allowed congestion cleared by the router),0; 0; 0,5098240,50.26; 50.45; 50.39
r21,f560200 on copies of the build of r20,"thread-count trials of detailed routing and the ECO stages (14, 2, 10 and 3 threads): databases and lines equal to r20's, stage by stage, as far as each trial ran; no sign-off run",1,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured
r22,"01429de (clean checkout; stopped in release 1.2's antenna round)","make signoff at 14 routing threads: SIGNOFF PASS on releases 1.0 and 1.1 with the figures and databases of run r20; release 1.2's stages up to the stop equal to run r20's, not signed off in this run; unbroken for 5 h 33 min, about 6 h 44 min in all with run r20's times for the rest (sign-off figures; release 1.0; release 1.1)",1,53788; 53788 + 669 added (and 117 antenna diodes),+0.078; +0.079,0.000; 0.000,not measured,not measured,+0.068; +0.068,0 (usage 21.49%); 0,0; 0,5098240,50.26; 50.45
r23,c070bf8 to 985f570 in the main build,"release 1.3: three layouts to global or detailed routing, each stopped; global route of the third after its repair (0.3 and 0.25 on met1 and met2; placement estimates)",1,43796,-0.083,-0.096,+4.515 (global route),+1.165 (global route),+0.097,"0 after 40 rounds (19.73%); 29 after 60 rounds at 0.4 and 0.35",not judged,5098240,not measured
r24,"a71c58b (clean checkout, started at aef2faf and 4994a8a; stopped in the ECO stage's second repair round)","release 1.3: make signoff to the ECO stage's first repair round, then the sign-off command on that database without the GDS, netlist and bench checks: SIGNOFF FAIL (electrical: test_mode slew 1.349 ns at ss; clocks: register clock pin slew 207.61 ps at tt; sign-off figures)",1,43796,+0.072,0.000,not measured,not measured,+0.050,0 (usage 19.12%),0 (router; DRC deck not run),5098240,49.31
r25,"30838f2 (clean checkout; sign-off run again at cc57b27)","release 1.3: make signoff: SIGNOFF PASS, 29 checks, after the first sign-off run failed only on two stale pending rows; about 3 h 09 min (sign-off figures)",1,43788,+0.126,0.000,not measured,not measured,+0.053,0 (usage 19.24%),0,5098240,50.29

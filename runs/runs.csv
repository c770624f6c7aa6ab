run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place1,ca5d613,repair,0.043,0.000,,,,458000
place2,ca5d613,legal,0.106,0.000,0.047,217339,,368500
route1,a222642,global route trial,-1.942,-20.219,,105036,,346870
route2,a222642,clock tree,-4.236,-105.592,0.000,96403,,375210
route3,a222642,global route,0.036,-3.135,0.000,111078,,369900
place4,9041db8,global route trial (fences),-30.383,,0.000,131609,,
route4,e3f46e8,global route (repair stopped),-0.491,,0.000,99713,,370298
route5,04f3468,GDS and whole sign-off (detailed route stopped),-6.702,-444.212,-5.766,100286,84643,358810
place6,7ed80ba,global route (density 0.6 on the new outline),,,,1911,,
route6,6736894,global route and repair,-0.161,-0.161,-0.900,106,,
route6,6736894,GDS and whole sign-off (detailed route stopped),-2.147,-66.140,-2.954,106,1790,379868
route7,9f0f855,global route and repair (cell padding),0.056,0.000,-0.965,33,,
route7,4ccbaf5,repair on routed wires and second route,-1.453,-15.602,0.095,33,0,
route7-eco,d60ffcb,late kit ECO (route of the whole block; 12 router violations),-8.901,-1044.943,-0.134,,,
route8,334dd60,global route with antennas repaired on the guides,-1.013,-1.208,-0.819,33,,
route8,6f0de28,repair with incremental global route and keep-wires route; ANTENNA_ROUNDS=0 by hand (141 detoured nets),-10.513,-77.240,0.051,,0,
route8,uncommitted,repair and global route of the whole block over standing wires (trial of runs/route8.rst; 264 detoured nets),-14.262,-1075.029,0.028,,0,
route8,a6d474c,repair and route of the whole block without wires; final extraction,-1.234,-11.685,-0.823,,0,
route9a,cd4cfa9,repair on the routed wires with every wire lifted for the incremental global route and only the changed nets routed; final extraction,-0.758,-1.292,0.046,,0,
route9a,cd4cfa9,signoff run (ss; 8 endpoints miss setup),-1.038,,0.090,,0,466549
route9b,ee82cc7,repair with port-register clock chains (detailed route stopped at 1369 violations),-0.474,-0.474,0.100,,,
route9c,7d8fe65,repair with diodes at the antenna check's pins (detailed route stopped at 4334 violations),-0.471,-0.471,0.100,,,
route9d,76c222a,repair with diodes and the long-net repair (detailed route stopped at 10820 violations),-0.471,-0.471,0.100,,,
route9a-eco,434623b,late kit ECO with kept wires (router stopped at 161967 violations in its first iteration),0.003,0.000,0.050,,161967,
route9a-eco,662fb34,late kit ECO with long-net repair and a route of the whole block (router stopped at 39583 violations in its fifth iteration),0.003,0.000,0.050,,39583,
route9a-eco,76b5ca2,late kit ECO without long-net repair (router at 16676 violations in its ninth iteration when the session ended),0.022,0.000,0.050,,16676,
route9a-eco,925387a,late kit ECO with a global route of the whole block (router stopped at 6 violations in its 58th iteration),0.022,0.000,0.050,1,6,
route9a-eco,adef103,late kit ECO with a global route of the whole block and the route capped at 36 iterations (eco_routed),0.022,0.000,0.050,1,13,
route9a-eco-trial,adef103,trial final session and GDS on the capped route without the repair on the routed wires (signoff FAIL: 23 pass),-4.228,-433.905,-2.812,1,13,
route9a-eco,7dad81a,late kit ECO with shift-mode hold before the route and the clock nets' wires kept (router at 175 violations in its 14th iteration at commit),0.022,0.000,0.050,2,175,
route9a-eco,7dad81a,late kit ECO sixth build (make eco): route of the whole block 7 violations; repair route 17; final extraction with the corrected deck,-0.582,-0.701,0.070,2,17,
route9a-eco,7dad81a,signoff run (ss; recorded at commit ec61a40),-0.671,-3.149,-0.297,2,16,493562
route10,5f7b7eb,repair with detoured buffer chains taken out and port-register clock chains; final extraction,-0.143,-0.143,0.051,,0,
route10,5f7b7eb,signoff run (ss; not recorded; 6 endpoints miss setup),-0.342,-1.049,-0.023,,0,
route10,6394d2f,timing ECO on the kit's maximum and minimum extraction (9_eco); signoff run (ss; superseded),0.012,,-0.031,,0,462868
route10,4594645,9_eco with the SDC read again after the parasitics; final extraction,0.139,0.000,0.095,,0,
route10,4594645,signoff run (ss; recorded),0.011,,0.100,,0,462878
route10-eco,9d0fa08,late kit ECO on route10 (make eco): route of the whole block 2 violations; repair route 0; final extraction with the corrected deck,-0.146,-2.953,0.095,1,0,
route10-eco,9d0fa08,signoff run (ss; recorded; no timing stage),-0.723,-3.905,0.059,1,0,489895
route10-eco,05ccd8d,timing stage eco_timing in one round; final extraction with the corrected deck,0.064,0.000,0.057,1,0,
route10-eco,05ccd8d,signoff run (ss; not recorded; recovery passes),-0.869,-2.236,,1,0,
route10-eco,f9d8c54,eco_timing in three rounds; final extraction with the corrected deck,0.150,0.000,0.058,1,0,
route10-eco,f9d8c54,signoff run (ss; not recorded; 3 endpoints miss setup),-0.527,-0.920,,1,0,
route10-eco,11a7526,eco_timing with guides over the pins' box for detoured nets (trial folder; adopted); final extraction with the corrected deck,0.144,0.000,0.057,1,0,
route10-eco,18cc9e9,release 1.0: signoff run (ss; recorded; SIGNOFF OPEN 27 pass),0.070,,0.103,1,0,490056
route10,18cc9e9,release 1.0: signoff run (ss; recorded; SIGNOFF OPEN 26 pass),0.011,,0.100,,0,462878
route11,6e6dd66,scan chains by bands of rows; global route after repair (no overflow; 3.43 m of first-route wire),0.123,0.000,-0.112,0,,
route11,6e6dd66,detailed route (36527 to 0 violations in 9 iterations; 2.760 m),,,,0,0,
route11,6e6dd66,final extraction (no antenna round; 97 nets over an antenna rule),0.461,0.000,0.100,0,0,
route11,6e6dd66,signoff run (ss; not recorded; clocks: one clock pin 206.2 ps at tt; 284 slew pins),,,,0,0,347950
route11,d6138c9,two antenna rounds (91 to 5 to 2 nets); timing stage with design repair; final extraction,0.431,0.000,0.097,0,0,
route11-eco,d6138c9,first ECO build (antenna rounds after the timing stage); final extraction with the corrected deck,-0.004,-0.004,0.067,0,0,
route11-eco,d6138c9,signoff run (ss; not recorded; 2 endpoints miss setup),-0.053,-0.104,,0,0,
route11-eco,c2c1c8c,antenna rounds before the timing stage; final extraction with the corrected deck,0.191,0.000,0.065,0,0,
route11-eco,e861204,route11 run: signoff run (ss; recorded; SIGNOFF OPEN 28 pass),0.116,,0.077,0,0,370348
route11,e861204,route11 run: signoff run (recorded; SIGNOFF OPEN 27 pass; hold at ff),0.095,,0.007,0,0,350574
route12,faf8dc7,port buffers fixed at their pins; scan-enable nets free in function-mode repair; global route after repair (no overflow),0.005,0.000,-0.017,0,,
route12,faf8dc7,repair stage with the untouched wires kept (stopped: DRT-1231 at u_regs.doppler_first[6]_reg/RESET_B),0.296,0.000,0.100,0,,
route12,0641726,repair and timing stages route the whole block; three antenna rounds (112 to 14 to 2 to 2); final extraction,0.196,0.000,0.070,0,0,
route12,0641726,signoff run (not recorded; 27 slew and 4 capacitance pins at ss; antenna 2 nets),0.202,,0.091,0,0,358008
route12,7cc1e57,timing stage with 20% design-repair margins; antenna rounds 122 to 13 to 4 to 2; final extraction,0.184,0.000,0.061,0,0,
route12,7cc1e57,make signoff from an empty build folder: signoff run (recorded; SIGNOFF OPEN 28 pass; electrical passes; antenna 2 nets),0.153,,0.093,0,0,359302
route13a,e2f9797,port registers aimed at 0.6 of the bound; antenna rounds with pin buffers (126 to 12 to 0 to 0); final extraction,0.139,0.000,0.086,0,0,
route13a,4c924fc,signoff run of the block (SIGNOFF FAIL: electrical 1 slew pin at ss; antenna and clocks pass),0.047,,0.057,0,0,359524
route13b,d645dbb,timing stage in three rounds (307 then 1 then 0 slew pins at ss); antenna rounds 135 to 11 to 1 to 1,0.211,0.000,0.096,0,0,
route13c,5aec6c4,five antenna rounds (135 to 11 to 1 to 1 to 0); final extraction; signoff --only electrical: 8 slew and 1 capacitance pins at ss,0.257,0.000,0.089,0,0,
route13,6d57b8e,late timing stage (8 slew and 1 capacitance pins to 4 to 0); with 9569748: late antenna rounds (48 to 3 to 0); final extraction,0.392,0.000,0.094,0,0,
route13,9569748,make signoff: signoff run (recorded; SIGNOFF PASS 29),0.240,,0.061,0,0,361363
route13-eco,9569748,ECO: swaps; antenna rounds 233 to 27 to 5 to 1; timing stage (1 capacitance pin left); late antenna 1 to 0; final extraction (corrected),0.337,0.000,0.097,0,0,
route13-eco,9569748,make signoff: signoff run (recorded; SIGNOFF FAIL 28: clocks clk_ahb 0.607 ns at ss; electrical 1 capacitance pin),0.128,,0.078,0,0,379655
route14a-eco,0fd72f8,ECO on route13's block database: timing stage (3 port-register chains trimmed; dout1[0] routed within its box; round 1 clean); late antenna 1 to 0; final extraction (corrected),0.337,0.000,0.097,0,0,
route14a-eco,b146f13,make signoff-level-eco: signoff run (recorded; SIGNOFF PASS 30),0.128,,0.078,0,0,379637
route14,b146f13,make signoff from an empty build folder: block to GDS (0 overflow; 0 router violations); final extraction (nominal),0.392,0.000,0.094,0,0,
route14,b146f13,make signoff: signoff run (recorded; SIGNOFF PASS 29),0.240,,0.061,0,0,361363
route14-eco,b146f13,ECO in the same make: swaps; antenna 233 to 27 to 5 to 1; timing stage (3 port-register chains trimmed; dout1[0] routed within its box; round 1 clean); late antenna 1 to 0; final extraction (corrected),0.337,0.000,0.097,0,0,
route14-eco,b146f13,make signoff: signoff run (recorded; SIGNOFF PASS 30),0.128,,0.078,0,0,379637
route15,5672b13,make signoff from an empty build folder: synthesis to global route (0 overflow; fixed outline at 46.0%),0.005,0.000,,0,,
route15,5672b13,block to GDS (shift-session balance counted the reset ports' paths: 859 buffers or moves; 336 slew misses at the timing stage's start); final extraction (nominal),0.120,0.000,0.063,0,0,
route15,5672b13,make signoff: signoff run on the block (SIGNOFF FAIL: 27 passed; slack failed: shift hold -0.251 ns at tt),-0.087,,-0.251,0,0,362370
route16,4cc4a1d,make signoff: route15's stages to the detailed route by their keys; shift session (101 buffers ahead of port registers); block to GDS; final extraction (nominal),0.335,0.000,0.085,0,0,
route16,f4cd4b1,make signoff: signoff run on the block (recorded; SIGNOFF PASS 28; lock not applicable in the clone's folder),0.162,,0.052,0,0,361165
route16-eco,f4cd4b1,ECO in the same make: swaps; antenna 248 to 26 to 3 to 0; timing stage (the same 3 port-register chains trimmed); final extraction (corrected),0.217,0.000,0.091,0,0,
route16-eco,f4cd4b1,make signoff: signoff run on the ECO level (recorded; SIGNOFF PASS 29; lock not applicable in the clone's folder),0.132,,0.044,0,0,379693

run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
flow-stub-1,27d7228,global placement (stub netlist),-245.9,-17499.6,-4.9,not run,not run,1822
flow-rtl-1,27d7228,global placement,-1928.7,-3577077.5,-2.1,not run,not run,not recorded
flow-rtl-2,975e10f,global placement and repair_design,-895.9,-1378768.8,-2.1,not run,not run,13902
backend-1,0cca5c1,clock tree (placed netlist of 22ff548),-932.6,-1704977.3,-85.1,not run,not run,14763
flow-rtl-3,07b441e,global placement and repair_design (48 guests),-765.1,-2246936.5,23.0,not run,not run,11254
backend-3,07b441e,clock tree (placed netlist of flow-rtl-3),-826.1,-2559740.1,-63.4,not run,not run,11916
closure-1,61642c6,global placement and repair_design (64 guests),-590.4,-950249.9,21.2,not run,not run,13127
closure-2,7942da7 with cfe_guest.sv uncommitted,global placement and repair_design (48 guests),-434.6,-374328.3,22.9,not run,not run,11370
closure-3,working copy before 65719a8,global placement and repair_design (48 guests),-353.3,-165504.8,21.9,not run,not run,11395
closure-4,working copy before 65719a8,global placement and repair_design (48 guests),-158.3,-17120.4,20.9,not run,not run,11492
closure-5,9f98c5e with cfe_guest.sv uncommitted,global placement and repair_design (48 guests),-170.4,-10177.7,21.8,not run,not run,11449
closure-6,65719a8,global placement and repair_design (48 guests),-1.3,-2.2,23.1,not run,not run,11465
closure-7,a47cb58,global placement and repair_design (48 guests),-0.2,-0.3,22.9,not run,not run,11527
trial-1,a47cb58,global placement with setup repair (clean clone of main; CI run),-0.2,-0.3,22.9,not run,not run,11527
backend-4,20b2838,global route (placed netlist of cf6bf4a),0.8,0.0,11.6,0,not run,13009
backend-5,b96ded3,global route (whole flow rebuilt from synthesis by make final),0.9,0.0,12.1,0,not run,not recorded
backend-6,b96ded3,detailed route iteration 0 (stopped after 65 min; 45346 violations at 90% of the first pass),not run,not run,not run,0,not run,not recorded
closure-8,8fcb839,global placement and repair_design (48 guests; one-hot guest selects),-1.3,-1.3,23.2,not run,not run,11605
backend-7,1a83c76,detailed route stopped after 3 passes (24556 violations); figures at global route (frozen RTL rebuilt from synthesis; derived outline),-1.2,-1.2,8.5,0,24556 (router; not converged),not recorded (database not kept)
backend-8,5c81a3e,global route (frozen RTL placed at density 0.45; databases before placement from backend-7),2.1,0.0,14.6,0,not run,not recorded (database not kept)
backend-9,3c5c8c8,detailed route at 117 violations after 8 passes and not converged (figures at global route; HB delay cells for hold; M2 and M3 held back),0.0,0.0,9.2,0,117 (router; not converged),not recorded (database not kept)
backend-10,ad6b60c,final (routed with 1 router violation; GDS; gated clock nets without the double-spacing rule),-95.8,-6699.1,0.6,0,1 (router),13021 (standard cells; macros 13786)
backend-11,e30f2c3,final after the timing ECO and a full second route (grid rebuilt; database saved without the router patches),-98.9,-3291.0,-4.1,0,1 (router),13171 (standard cells; macros 13786)
backend-12,3074bae,final (status select in two stages; fixed outline and macro gap; grid in flow/pdn.tcl; fitted wire values; balanced tree; routed with 0 violations; ECO of 3 swaps and 7 slew buffers with 40 nets routed again),8.2,0.0,5.5,0,0 (router),13352 (standard cells; macros 13786)
backend-12 ECO 2,0b49de1,final after a second ECO round on the same route (constant outputs' buffer and tie cell at their pins; 123 nets routed again); signed off by S6,8.5,0.0,5.5,0,0 (router),13352 (standard cells; macros 13786)
fast-1,90953da,final of linen_cfe_fast after four ECO rounds on backend-12's final database (283 cells touched; 102 nets routed again in round 2); signed off by F2,14.3,0.0,5.4,0,0 (router),13352 (standard cells; macros 13786)
release-1 base,d646ccf,final of linen_cfe rebuilt from a clean checkout (every database byte for byte as backend-12 ECO 2); signed off by R1 (WNS and hold from sign-off at SS and FF),8.5,0.0,5.5,0,0 (router),13352 (standard cells; macros 13786)
release-1 fast,d646ccf,final of linen_cfe_fast rebuilt from a clean checkout (every database byte for byte as fast-1); signed off by R1 (WNS and hold from sign-off at SS and FF),1.6,0.0,5.4,0,0 (router),13352 (standard cells; macros 13786)
g64-1 place,a2d2990,global placement of linen_cfe_g64 (64 guests; ideal clocks; placement estimate),-17.6,-242.5,22.7,not run,not run,12681 (cells at synthesis with flops at scan area; macros 13786)
g64-1 groute,ecb9250,global route of linen_cfe_g64 after its repair on the routes' estimate (hold at FF),-109.1,-19108.2,-43.1,0,not run,not recorded
g64-1 final,ecb9250,final of linen_cfe_g64 straight from the detailed route (no ECO stages); sign-off G1 at 8fc0545 (WNS and hold from sign-off at SS and FF): SIGNOFF FAIL on rtl slack clocks electrical,-92.2,-15500,-21.2,0,0 (router),15747 (standard cells; macros 13786)
g64-2 A,724c43c,global route of linen_cfe_g64 with the cmd_ registers held beside their pins; stopped after 27 rip-up rounds and 80 minutes without an end,not recorded,not recorded,not recorded,not cleared,not run,not recorded
g64-2 C,259da53,global route of linen_cfe_g64 with the clock branches balanced on the routes (spread 41.3 ps on the estimate); figures after the balance before any repair; the repair then stopped on EST-0104,-189.4,-38350.0,-15.9,left by the balance's incremental routes,not run,not recorded
g64-2 D,a76a5cb,global route of linen_cfe_g64 routed again as a whole after the balance (spread 116.3 ps); figures before any repair; the repair then stopped on EST-0104,-196.4,-39066.2,-41.6,0,not run,not recorded
g64-2 F,a76a5cb (stage in the first pass's order in a scratch copy),global route of linen_cfe_g64 after setup and hold repair on the routes' estimate; the incremental route then stopped on overflow,-54.0,-477.9,-32.8,on the incremental route,not run,not recorded
g64-2 G,5ad2805,global route of linen_cfe_g64 with incremental routes that may keep overflow; figures after the second repair and its incremental route; stopped in the slew repair after it,-529.4,-149937.4,-48.8,left by the incremental routes,not run,not recorded
g64-3 H,c9b230f (stage changed in a scratch copy),global route of linen_cfe_g64: hold repair without a bound; whole route after it; slew repair at 20% and a branch balance at the end (spread 32.1 ps on the estimate),-122.5,-4135.2,0.0,0,not run,not recorded
g64-3 I,c9b230f (stage changed in a scratch copy),global route of linen_cfe_g64 with the branch balance before every repair; stopped in its hold repair after 25 minutes at -15.9 ps; figures after the setup repair,-67.1,-1311.4,-28.1,0,not run,not recorded
g64-3 J,4b4d051,global route of linen_cfe_g64: hold repair without a bound; whole route after it; branch balance on that route (spread 37.5 ps); second repair and one incremental route (spread 58.5 ps),-163.4,-24559.7,-3.2,0,not run,not recorded
g64-3 final,7e19ed3,final of linen_cfe_g64 after the detailed route and the ECO stages (119 threshold swaps; 42 slew buffers; 267 nets routed again); sign-off G2 at 7e19ed3 (WNS and hold from sign-off at SS and FF): SIGNOFF FAIL on slack grid ir (clocks and electrical only on stale pending rows),-110.4,-14100,7.6,0,0 (router),15908 (standard cells; macros 13786)
g64-4 K,77133ce (stage changed in a scratch copy),global route of linen_cfe_g64 with the output queue's storage held at the east edge through placement; stopped in the first route's rip-up round 19 after 34 minutes; figures from the repair stage (setup after its setup repair; hold after its hold repair),6.6,0.0,-8.4,not reached,not run,not recorded
g64-4 L,8fe6dc5,global route of linen_cfe_g64 with every route resistance aware (from the repaired database of J); figures after the second repair and its incremental route,-0.0,0.0,12.4,0,not run,not recorded
release-2 g64 swaps,8fe6dc5,linen_cfe_g64 in the release 1.1 run (in progress): detailed route at 6 threads (86 minutes; peak 46.0 GB) and 70 threshold swaps; figures from the swap stage's extraction (hold at FF),3.8,0.0,3.8,0,0 (router),not recorded
mend-1 place,d80fa2b,placement of linen_cfe from the mended RTL of 780026c (estimate at 925.9 ps; 69250 cells synthesized),-1.7,-3.2,21.9,not run,not run,not recorded
mend-1 groute,d80fa2b,global route stage of linen_cfe (mended RTL): slew; setup and hold repair; incremental route (hold at FF),-9.4,-15.1,1.4,0,not run,not recorded
mend-1 route,d80fa2b,detailed route of linen_cfe (mended RTL) at 8 threads (2 h 32 min; peak 39.5 GB); figures from the ECO stage's extraction before its swaps (hold at SS; FF +3.9),1.6,0.0,3.0,0,0 (router),not recorded
mend-1 eco route,62a817d,ECO route of linen_cfe (mended RTL): every net routed again from its guide; 44 violations left at clock trunk pins with the double-spacing rule (hold at SS; FF +6.3),3.9,0.0,-1.4,0,44 (router),not recorded
mend-1 fix route,62a817d,fix round of linen_cfe: rule taken off 33 clock nets; 36 nets routed again; one hold delay cell; route ended with 0 violations in its third pass (hold at SS; FF +4.4),3.3,0.0,9.7,0,0 (router),not recorded
mend-1 S7,62a817d,final of linen_cfe (mended RTL); sign-off S7 (WNS and hold from sign-off at SS and FF): SIGNOFF PASS,3.3,0.0,4.4,0,0 (router),13471 (standard cells)
mend-1 fast 1,761c22b,linen_cfe_fast round 1: 125 threshold swaps on the base's final database (888.9 ps; base's extraction; hold at FF),-32.8,-59.1,4.4,not run,0 (no wire changed),not recorded
mend-1 fast 2,761c22b,linen_cfe_fast round 2: 94 cells sized or added and 242 nets routed again (ECO route 1 h 16 min; 0 violations); figures from the routed extraction (hold at FF),-4.8,-4.8,6.1,0,0 (router),not recorded
mend-1 fast 3,761c22b,linen_cfe_fast round 3: 50 threshold swaps for 30 ps of margin on round 2's wires (hold at FF),-4.9,-4.9,6.1,0,0 (no wire changed),not recorded
mend-1 F3,761c22b,linen_cfe_fast round 4 (8 flop swaps) and final views; sign-off F3 (WNS and hold from sign-off at SS and FF): SIGNOFF FAIL on ir (VSS 2.0041% against 2%),12.0,0.0,6.1,0,0 (router),13478 (standard cells)
grid-3,969a857,clock tree of the mended base: static IR estimates of five grids on copies of 7_cts.odb (runs/grid-3.rst),not recorded,not recorded,not recorded,not run,not run,not recorded
grid-3 base,5945d54,global route of the base with the 1 um macro halo (estimate at SS; hold at FF),-24.8,-180.9,3.3,0,not run,not recorded
grid-4 base,734fb99,final views of the base with the new grid: detailed route 0 violations; ECO stage (28 swaps; 5 hold and 2 slew buffers); fix round 1 hold buffer (figures from the routed extraction; hold at FF),9.4,0,5.1,0,0 (router),not recorded
grid-4 S8,734fb99,linen_cfe sign-off S8 on the base routed with the new grid (WNS and hold from sign-off at SS and FF): SIGNOFF PASS,17.5,0.0,4.5,0,0 (router),13424.5 (standard cells)
grid-4 fast 2,d7c92c6,linen_cfe_fast round 2: two sizing passes (127 cells sized or added) and two ECO routes (0 violations); figures from the second route's extraction (hold at FF),-3.0,-3.6,5.1,0,0 (router),not recorded
grid-4 fast 4,d7c92c6,linen_cfe_fast rounds 3 (34 swaps) and 4 (2 flop swaps) and final views (flow's view; hold at FF),6.5,0,5.1,0,0 (router),not recorded
grid-4 F4,d7c92c6,linen_cfe_fast sign-off F4 (WNS and hold from sign-off at SS and FF): SIGNOFF FAIL only on the stale pending row of the IR drop (VSS 1.81%),11.4,0.0,5.0,0,0 (router),not recorded
rebuild-1 base,6a60f36,final views of linen_cfe rebuilt from a clean checkout in 5 h 15 min at 8 threads: netlist and placed DEF as recorded and every slack and count of run grid-4 (flow view; hold at FF); no sign-off run,9.4,0,5.1,0,0 (router),not recorded
g64-5,4711636,linen_cfe_g64 (mended RTL) global route stage from an empty build folder (last estimate; hold at FF); detailed route not ended (6798 violations after its second pass),-13.7,-34.4,2.1,0,not run,not recorded
g64-6,65822a9,linen_cfe_g64 (mended RTL) ECO stage on a scratch two-pass detailed route (mixed extraction and estimate; hold at FF): placement check passes with the mend; build route not ended,-26.5,-61.9,5.2,0,not run,not recorded

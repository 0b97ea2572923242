run,date,rtl_commit,flow_commit,stage,clk_core_wns_ps,clk_core_tns_ps,clk_noc_wns_ps,clk_noc_tns_ps,hold_slow_ps,overflow,drc,cell_area_um2,utilization_pct,cells,slvt_pct,record
place-1,2026-12-20,7c438e5,c2b10f6,detailed placement,-34.5,-439.7,315.5,0.0,12.6,,,11181.7,54.08,77632,22.71,place-1.rst
place-2,2026-12-20,131059d,c2b10f6,detailed placement,-46.9,-613.0,322.5,0.0,12.7,,,11197.5,54.18,77647,23.85,place-2.rst
place-3,2026-12-20,d06126d,e8883a1,detailed placement,-88.8,-9854.8,328.3,0.0,8.8,,,12067.0,55.26,85383,17.95,place-3.rst
place-4,2026-12-20,6d6eb18,e8883a1,detailed placement,-14.1,-49.8,337.1,0.0,12.4,,,11314.9,54.26,78717,23.72,place-4.rst
ci-1,2026-12-20,6d6eb18,3a8cd95,detailed placement (CI),-,-,-,-,-,,,11314.9,54.26,78717,23.72,ci-1.rst
backend-1,2026-12-20,7c438e5,uncommitted back end,final (GDS),12.6,0.0,266.1,0.0,-23.7 (fast),0,0,,,,,backend-1.rst
route-1,2026-12-21,6d6eb18,41850d0,detailed route and fill (clock tree of 7e0a0ed),3.2,0.0,218.2,0.0,-2.2 (fast),0,0,,56.61,87623,22.00,route-1.rst
signoff-dry-1,2026-12-21,7c438e5,4ae8618,sign-off groups on backend-1's database,12.6,0.0,,,-23.7 (fast),,0 beyond stock,12398,56.41,87878,,signoff-dry-1.rst
eco-1,2026-12-21,6d6eb18,16fa3f9,hold ECO on route-1 (two VT swaps),3.2,0.0,,,-0.0 (fast; port path reads +7.0 at sign-off),0,0,,56.61,87623,22.00,eco-1.rst
signoff-1,2026-12-21,6d6eb18,16fa3f9,whole sign-off run on route-1 after eco-1,3.2 (all clocks),0.0,,,+3.7 (fast),0,0,12546,56.61,87623,22.00,signoff-1.rst
route-2,2026-12-21,6d6eb18,a705818,detailed route and fill (die 328.320 wide),,,,,,0,0,,,86730,22.02,route-2.rst
signoff-2,2026-12-21,6d6eb18,a705818,sign-off groups on route-2 before its ECO (no drc or gate-level simulation),23.3 (all clocks),0.0,,,-0.2 (fast),0,,12501,56.38,86730,22.02,signoff-2.rst
ci-3,2026-12-21,6d6eb18,a705818,global placement (CI),-,-,-,-,-,,,,54.0,78596,23.74,ci-3.rst
ci-4,2026-12-21,6d6eb18,61dc33d,global placement (CI),-,-,-,-,-,,,,54.1,79153,23.57,ci-4.rst
cts-2,2026-12-21,6d6eb18,27157ea,clock tree stage on signoff-3's placement (estimates),0.6,,,,9.3 (slow),,,,,,,cts-2.rst
signoff-3,2026-12-21,6d6eb18,d55c93d,make signoff from a clean build and its whole sign-off run (config a72e8d7),14.0 (all clocks),0.0,,,+4.4 (fast),0,0,12758,57.02,89058,21.50,signoff-3.rst
ci-5,2026-12-21,6d6eb18,55c96c7,global placement (CI),-,-,-,-,-,,,,54.1,79153,23.57,ci-5.rst
cts-2 (global route),2026-12-21,6d6eb18,27157ea,global route with the tree's span limits,0.3 (after repair; -54.8 before),,,,-24.2 before repair (slow),0,,,,,,cts-2.rst
route-3,2026-12-21,6d6eb18,27157ea,detailed route and hold ECO of cts-2's folder (4 and 14 threads),15.2 (flow's view),,,,+4.1 (fast; flow's view),0,0,,,,,route-3.rst
ci-6,2026-12-21,6d6eb18,939cf78,global placement (CI),-,-,-,-,-,,,,54.1,79153,23.57,ci-6.rst
cts-3,2026-12-21,6d6eb18,uncommitted (tap groups),clock tree stage only; dropped,-,-,-,-,-,,,,,,,cts-3.rst
cts-4,2026-12-21,6d6eb18,uncommitted (SRAM pins from split-level points),clock tree stage only; stopped on the lead window,-,-,-,-,-,,,,,,,cts-4.rst
whatif-1,2026-12-21,6d6eb18,91d8463,route-3's database timed with the update's extraction (STA only),-2.5 (update; +15.2 kit),-11.1,,,+3.4 (fast; update),,,,,,,whatif-1.rst
ci-7,2026-12-21,6d6eb18,40adacb,global placement (CI),-,-,-,-,-,,,,54.1,79153,23.57,ci-7.rst
signoff-4,2026-12-21,6d6eb18,a875a2f,make signoff from an empty build folder and its whole sign-off run (SIGNOFF PASS),15.2 (all clocks),0.0,,,+4.1 (fast),0,0,12784,57.07,89177,21.52,signoff-4.rst
eco-1,2026-12-21,6d6eb18,df8a9f7,kit-update ECO on route-3's database (flavour swaps; 2 threads),+10.7 (update),0.0,,,+6.0 (fast; update),,,,57.07,89177,21.58,eco-1.rst
whatif-2,2026-12-21,6d6eb18,4ff18f0,signoff-4's database timed with the update's extraction (STA only),-2.5 (update; +15.2 kit),-11.1,,,+3.4 (fast; update),,,,,,,whatif-2.rst
eco-2,2026-12-21,6d6eb18,df8a9f7,kit-update ECO on signoff-4's database and its sign-off run (SIGNOFF OPEN: electrical),+10.7 (update),0.0,,,+6.0 (fast; update),,0,12784,57.07,89177,21.58,eco-2.rst
ci-8,2026-12-21,6d6eb18,fc4caab,global placement (CI; idle machine),-,-,-,-,-,,,,54.1,79153,23.57,ci-8.rst
ci-9,2026-12-22,6d6eb18,3aaa4e3,global placement (CI; beside a flow run),-,-,-,-,-,,,,54.1,79153,23.57,ci-9.rst
release-1,2026-12-22,6d6eb18,3aaa4e3,make signoff from a clean clone (frozen SIGNOFF PASS; ECO SIGNOFF FAIL: rtl under load and electrical open),+15.2,0.0,,,+4.1 (fast),,0,12784,57.07,89177,21.52,release-1.rst
rel1-eco-rtl,2026-12-22,6d6eb18,3aaa4e3,signoff --only rtl on release-1's ECO database run alone (passes),,,,,,,,,,,,release-1.rst
eco-3,2026-12-22,6d6eb18,6722c27,kit-update ECO with the slew net split and the block routed again (sign-off stopped after 22 checks: lvs gds/wires failed),+10.9 (update; ECO session),,,,+5.2 (fast; update; ECO session),,0,,,89178,21.57,eco-3.rst
eco-4,2026-12-22,6d6eb18,b09a197,eco-3 with short path ends removed and its sign-off (SIGNOFF FAIL: routing 38092 LEF-rule breaks and drc; slew mended),+10.9 (update),0.0,,,+5.2 (fast; update),,0,,,89178,21.57,eco-4.rst
eco-4r,2026-12-22,6d6eb18,b09a197,the whole split ECO from the frozen database (6_final.def equal to eco-4's),,,,,,,0,,,89178,21.57,eco-4.rst
ci-10,2026-12-22,6d6eb18,dd999d9,global placement (CI; beside a router run),-,-,-,-,-,,,,54.1,79153,23.57,ci-10.rst
drt-1,2026-12-22,6d6eb18,b09a197,probe: the split database routed in a session of its own (146612 patch rectangles; 0 router violations; not carried on),,,,,,,,,,,,eco-4.rst
rel1-eco-final,2026-12-22,6d6eb18,dd999d9,ECO sign-off of release-1's ECO database with the final configuration (SIGNOFF OPEN: electrical pending; 28 pass),+10.7 (update),0.0,,,+6.0 (fast; update),,0,12784,57.07,89177,21.58,release-1.rst
rcx-1,2026-12-22,6d6eb18,b09a197,probe: drt-1's routed database extracted and written again in one session (patch rectangles 146612 -> 0),,,,,,,,,,,,eco-4.rst
eco-5,2026-12-22,6d6eb18,193b29c with eco_route.tcl uncommitted,split ECO with the route in its own session still writing after extraction (0 patch rectangles; stopped after the route),,,,,,,0,,,,,eco-4.rst
ci-11,2026-12-22,6d6eb18,27595f4,global placement (CI; beside a router run),-,-,-,-,-,,,,54.1,79153,23.57,ci-11.rst
eco-6,2026-12-22,6d6eb18,b92bea6 with KIT_ECO_SPLIT=1 and wire_ends.py uncommitted,split ECO with the route in its own session written before extraction (146612 patch rectangles; 0 router violations; 0 pins over 310 ps; fill and GDS pass; sign-off not run),,,,,,,0,,,,,eco-6.rst
ci-12,2026-12-22,6d6eb18,c548d78,CI from a clean clone with pyenv on PATH (passed; 9 min 29 s),-,-,-,-,-,,,,,,,ci-12.rst
ci-13,2026-12-22,6d6eb18,8710578,CI from a clean clone with the system Python (pytest from apt; passed; 596 s),-,-,-,-,-,,,,,,,ci-13.rst
release-2,2026-12-22,6d6eb18,fc7415a,make signoff from a clean clone: frozen database (SIGNOFF PASS; 27 pass),+15.2,0.0,,,+4.1 (fast),,0,12784,57.07,89177,21.52,release-2.rst
release-2-eco,2026-12-22,6d6eb18,fc7415a,make signoff from a clean clone: kit-update ECO database with the split (SIGNOFF PASS; 28 pass),+10.9 (update),0.0,,,+5.2 (fast; update),,0,12784,57.07,89178,21.57,release-2.rst
ci-14,2026-12-22,6d6eb18,eb15bee,CI from a clean clone after release-2 (passed; 578 s),-,-,-,-,-,,,,,,,ci-14.rst
facts-1,2026-12-22,6d6eb18,fc7415a,implementation facts of release-2's frozen and ECO databases (make impl-facts),-,-,-,-,-,,,12784,,89177,,facts-1.rst
respin-1,2026-12-22,6d6eb18,b6842ca+d5c1c25,tree and global route of release 1.1 on release-2's placement; routed at 4 threads,+16.3,0.0,,,+6.4 (fast),0,0,12388,,85291,,respin-1.rst
ci-15,2026-12-23,6d6eb18,b6de9bc,CI from a clean clone of the release 1.1 flow (passed; 670 s),-,-,-,-,-,,,,,,,ci-15.rst
release-3,2026-12-23,6d6eb18,b6de9bc,make signoff from a clean clone: frozen database (SIGNOFF FAIL; clocks: clock-pin slew 99.9 ps at TT on one gate-clone net),+16.3,0.0,,,+6.4 (fast),0,0,12388,56.31,85291,22.51,release-3.rst
release-3-eco,2026-12-23,6d6eb18,b6de9bc,make signoff from a clean clone: kit-update ECO database by flavour swaps only (SIGNOFF FAIL; clocks: 106.7 ps; nets rerouted 0),+10.5 (update),0.0,,,+6.7 (fast; update),,0,12388,56.31,85291,22.54,release-3.rst
respin-2,2026-12-23,6d6eb18,b6de9bc without the tap-net rule (not committed),tree and global route without the tap-net rule; routed at 4 threads; stopped in the hold ECO; gate-clone nets still detoured,+0.22 (global route),,,,+6.24 (global route),0,0,,,,,respin-2.rst
respin-3,2026-12-23,6d6eb18,e897592,tree to finish with detoured leaf clock nets split at global route (3 split; none left routed); sign-off clocks item PASS (43.1 ps at TT),-2.29 (global route),,,,+9.85 (global route),0,0,,,,,respin-3.rst
whatif-4,2026-12-23,6d6eb18,e897592,kit-update what-if on respin-3's finished database (worst FF slew 260.4 ps; 262.8 ps under the update),+9.9 (flow extraction; -13.8 under the update),,,,+6.1 (fast),,,,,,,respin-3.rst
ci-16,2026-12-23,6d6eb18,ce4dec9,CI from a clean clone of the release 1.1 flow with the clock-detour split (passed; 841 s),-,-,-,-,-,,,,,,,ci-16.rst
release-4,2026-12-23,6d6eb18,cc9eac8,make signoff from a clean clone (release 1.1): frozen database (SIGNOFF PASS; 28 passed),+9.9,0.0,,,+6.1 (fast),0,0,12386,56.31,85265,22.52,release-4.rst
release-4-eco,2026-12-23,6d6eb18,cc9eac8,make signoff from a clean clone (release 1.1): kit-update ECO database by 36 flavour swaps (SIGNOFF PASS; 29 passed; nets rerouted 0),+12.0 (update),0.0,,,+6.4 (fast; update),,0,12386,56.31,85265,22.55,release-4.rst
meco-1,2026-12-23,6d6eb18,60bafc4,metal-only ECO edits derived applied and proved (no route; placed database with spares and a routed copy with fake spares): 41 spare cells and 139 nets with changed pins,,,,,,,,,,,,meco-1.rst
meco-route-1,2026-12-23,6d6eb18,008650b,metal-only ECO route of scratch edits on release-4's kit-update database (8 and 12 changed nets; no other net rerouted),,,,,,,0,,,,,meco-route-1.rst
spare-1,2026-12-23,6d6eb18,cbebbcf,spare-cell base on the dev build: placed (129 groups; 2322 spare cells) and routed (0 violations); stopped after the hold ECO with two scan-input hold misses,+17.4,0.0,,,-5.3 (fast; after ECO),0,0,,,,,spare-1.rst
meco-bench-1,2026-12-23,6d6eb18+patch,7ef909b,gaze clamp bench on the patched copy: 12 of 12 runs pass (28.5 s); coverage and mutants pass; 3 runs fail on the released RTL,,,,,,,,,,,,meco-bench-1.rst
spare-2,2026-12-23,6d6eb18,c14ef02,spare-cell base on the dev build with one scan-in delay cell: routed (0 violations) and finished; one scan-input hold miss left,+15.8,0.0,,,-0.6 (fast; after ECO; -5.1 by hand),0,0,,,,,spare-2.rst
spare-3,2026-12-23,6d6eb18,ca87b6b,spare-cell base on the dev build with two scan-in delay cells: routed (0 violations) and signed off (SIGNOFF PASS; 27 passed); hold +0.2 ps at FF under the +6.1 ps kept from 1.1,+15.8,0.0,,,+0.2 (fast),0,0,12675,56.86,87929,21.90,spare-3.rst
spare-3-eco,2026-12-23,6d6eb18,ca87b6b,kit-update ECO on spare-3 by 23 flavour swaps: sign-off FAILS electrical (one pin at 0.3301 ns at SS),+12.5 (flow; update),,,,,,,,,87929,21.92,spare-3.rst
spare-3-meco,2026-12-23,6d6eb18+patch,fb3f8e5,metal-only ECO on spare-3's kit-update database: derived and proved (41 spares; 139 nets); window route stopped in the router (memory; vector allocation),,,,,,,,,,,,spare-3.rst
ci-20,2026-12-23,6d6eb18,5b32caa,CI from a clean clone of the spare-3 flow (passed; 821 s),-,-,-,-,-,,,,,,,ci-20.rst
spare-4,2026-12-23,6d6eb18,d0dcc6d,spare-cell base on a new machine with input paths repaired to 15 ps more hold and the hold ECO at 7 ps in passes: routed (0 violations) and signed off (SIGNOFF PASS; 27 passed),+15.4,0.0,,,+7.0 (fast),0,0,12685,56.88,88027,,spare-4.rst
spare-4-eco,2026-12-23,6d6eb18,d0dcc6d,kit-update ECO on spare-4 by 29 flavour swaps; one slow-corner pin at 330.1 ps behind a flip-flop that no swap mends (not signed off),+10.7 (flow; update; a scan head timed from scan_in),,,,+7.3 (fast; flow),,,,,,,spare-4.rst
spare-4-meco,2026-12-23,6d6eb18+patch,27ae624,metal-only route trial on spare-4's frozen database with tiled guides: two M2 shorts left at spare outputs under unchanged nets; the router's pass 17 broke six unchanged nets,,,,,,,2,,,,,spare-4.rst
spare-5,2026-12-23,6d6eb18,f6598c0,spare-cell base with register output nets buffered at global route: routed (0 violations); sign-off FAILS electrical (slew 0.3286 ns at SS and 0.3299 ns at FF on long repair-buffered nets),+17.9,0.0,,,+7.0 (fast),0,0,12683,56.88,87868,,spare-5.rst
spare-5-eco,2026-12-23,6d6eb18,f6598c0,kit-update ECO on spare-5 by 20 flavour swaps: sign-off FAILS electrical at every corner (0.3484 ns at SS),+12.8 (flow; update),,,,+7.1 (fast; flow),,,,,,,spare-5.rst
spare-5-meco,2026-12-23,6d6eb18+patch,42e258e,metal-only route on spare-5's kit-update database: one M2 short left from pass 3 to 16; stopped in pass 17,,,,,,,1,,,,,spare-5.rst
ci-21,2026-12-23,6d6eb18,27ae624,CI from a clean clone of the spare-4 flow (passed; 690 s),-,-,-,-,-,,,,,,,ci-21.rst
ci-22,2026-12-23,6d6eb18,f6598c0,CI from a clean clone of the spare-5 flow (passed; 696 s),-,-,-,-,-,,,,,,,ci-21.rst
ci-23,2026-12-24,6d6eb18,18d17b3,CI from a clean clone with the run records of spare-4 and spare-5 (passed; 619 s),-,-,-,-,-,,,,,,,ci-21.rst
slew-probe-1,2026-12-24,6d6eb18,f6598c0,slew of spare-5's pins over 150 ps with placement and global-route estimates against routed: the long nets that failed routed at 300 to 330 ps read under 195 ps at global route,,,,,,,,,,,,spare-6.rst
spare-6,2026-12-24,6d6eb18,4cba4c4,spare-cell base with nets over 100 um buffered at global route: routed (0 violations); SIGNOFF PASS (27 items; dev build),+14.9,0.0,,,+7.05 (fast),0,0,12748,57.00,88371,21.79,spare-6.rst
spare-6-eco,2026-12-24,6d6eb18,4cba4c4,kit-update ECO on spare-6 by 25 flavour swaps: SIGNOFF PASS (28 items; dev build),+12.4,0.0,,,+7.19 (fast),,0,12748,,88371,21.81,spare-6.rst
spare-6-meco-trial,2026-12-24,6d6eb18+patch,4cba4c4,metal-only ECO on spare-5's kit-update database: route clean on the second try; sign-off FAILS electrical only (the change's fan-out: 627 ps at SS; 24.8 fF); goals and frozen pass,+12.2,,,,+6.5 (fast),,0,12683,,,,spare-6.rst
skew-1,2026-12-24,6d6eb18,(not kept),branch balance trial stopped at global route: early branches gain the nearest number of steps (clk_core means 285.5 to 338.7 ps),,,,,,,,,,,,spare-6.rst
skew-2,2026-12-24,6d6eb18,(not kept),branch balance trial stopped at global route: trimmed branches gain again from 1.5 steps early (clk_core 291.9 to 328.0 ps),,,,,,,,,,,,spare-6.rst
skew-3,2026-12-24,6d6eb18,(not kept),branch balance trial: trimmed branches gain again from one step early (clk_core 300.0 to 329.6 ps); global route stopped on five SRAM clock pins outside their bounds,,,,,,,,,,,,spare-6.rst
skew-4,2026-12-24,6d6eb18,(not kept),branch balance trial stopped at global route: skew-3 with flavour swaps of the delay cells (clk_core 292.7 to 330.4 ps; clk_noc 181.2 to 215.6 ps),,,,,,,,,,,,spare-6.rst
ci-24,2026-12-24,6d6eb18,6731d72,CI from a clean clone of the spare-6 flow and the metal-only fan-out trees (passed; 798 s),-,-,-,-,-,,,,,,,ci-24.rst
spare-6-meco,2026-12-24,6d6eb18+patch,6731d72,metal-only ECO on spare-6's kit-update database with spare fan-out trees (223 spares; 350 nets; clean on the third try): sign-off FAILS routing only (4 M6 spacing violations at the clock tap's non-default rule); electrical and goals pass,+10.2,0.0,,,+6.23 (fast),,0,12748,,88371,21.81,spare-6.rst
ci-25,2026-12-24,6d6eb18,76663a6,CI from a clean clone with the metal-only route below M6 and the run spare-6 records (passed; 796 s),-,-,-,-,-,,,,,,,ci-24.rst
spare-6-meco-m5,2026-12-24,6d6eb18+patch,76663a6,metal-only route of spare-6's derivation with guides on M2 to M5: 0 violations; partial sign-off (routing/frozen/goals) passes routing and frozen; whole sign-off not run,,,,,,,0,,,,,spare-6.rst
ci-26,2026-12-24,6d6eb18,7a1292a,CI from a clean clone with the M2-to-M5 metal-only route records (passed; 693 s),-,-,-,-,-,,,,,,,ci-24.rst
layers3-1,2026-12-24,f275f73,f275f73,three-layer run with assertions (passes; fails on 402a422's RTL) and synthesis of f275f73 against 402a422 (identical but for src attributes),-,-,-,-,-,,,,,,,layers3-1.rst
docs-1,2026-12-24,f275f73,-,document corrections checked against the RTL; axi_rready reset sweep (21100 Verilator runs): 4 edges after rst_noc_n rises and never held low by a handshake,-,-,-,-,-,,,,,,,docs-1.rst
ci-27,2026-12-24,f275f73,da625d7,CI from a clean clone with the three-layer run and the patch check (passed; 788 s),-,-,-,-,-,,,,,,,ci-27.rst
release-5,2026-12-24,f275f73,f275f73,make signoff from a clean clone (release 1.2): SIGNOFF PASS frozen 28 / kit-update ECO 29 / metal-only ECO 29; 5 h 16 min,14.9,0.0,,0.0,,0,0,12747.6,57.00,88371,21.79,release-5.rst
layers3-2,2026-12-24,363e5df,363e5df,LAYERS = 3 elaborates with 3 lanes / 9 SRAMs (fails on 4f35477's RTL); four-layer synthesis identical to release-5's but for src attributes; signoff rtl item passes on the three release-5 databases,-,-,-,-,-,,,,,,,layers3-2.rst
ci-28,2026-12-24,363e5df,c70e5f0,CI from a clean clone with the front-end elaboration and the lane-name check (passed; 644 s); its global placement equals release-5's as DEF,-,-,-,-,-,,,,,,,ci-28.rst
docs-2,2026-12-25,8ae2b3b,8ae2b3b,"address-channel limit: four layers, 400 ns first beat; lines on time with axi_arready up to 27 clk_noc cycles after presentation, late at 28; 16 holds over the whole frame and with random pix_ready",-,-,-,-,-,,,,,,,docs-2.rst
ci-29,2026-12-25,78f450b,78f450b,CI from a clean clone after the address-channel limit in the documents (passed; 745 s),-,-,-,-,-,,,,,,,ci-29.rst

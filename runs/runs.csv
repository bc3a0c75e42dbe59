run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells
slice-synth-1,rtu_slice,synthesis,23,,,,,10867,56.0,44955
slice-place-1,rtu_slice,placement,71.0,0.0,,,,12124,62,
slice-place-2,rtu_slice,placement,-54.2,-77205.8,,,,12204,62,
slice-place-3,rtu_slice,placement,74.2,0.0,,0,,12105,62,47159
slice-place-4,rtu_slice,placement,49.0,0.0,,0,,12144,62,46655
top-synth-1,rtu,synthesis,5,,,,,5045,,35181
slice-place-5,rtu_slice,placement,45.3,0.0,,0,,12144,62,46655
slice-place-6,rtu_slice,placement,78.1,0.0,,0,,12180,62,46628
slice-place-7,rtu_slice,placement,42.0,0.0,,0,,12007,61,46778
slice-stitch-1,rtu_slice,scan stitching,19.5,0.0,,,,12009,61,46811
slice-cts-1,rtu_slice,clock tree,27.1,0.0,6.3,,,12315,63,49364
slice-route-1,rtu_slice,detailed route,37.7,0.0,7.6,0,7,12383,63,50165
slice-route-2,rtu_slice,detailed route,19.5,0.0,5.8,0,0,12422,63,50067
slice-route-3,rtu_slice,detailed route,20.5,0.0,11.9,0,0,12522,64,51311
top-place-1,rtu,global route,-347.1,-30226.9,37.0,382413,,6141,,45937
top-place-2,rtu,global route,85.3,0.0,3.8,0,,5848,,42568
top-place-3,rtu,global route,-466.3,-48611.4,18.9,448592,,6208,,46661
top-place-4,rtu,global route,-323.4,-28821.6,3.9,17,,6094,,45063
top-place-5,rtu,global route,-112.0,-555.2,-3.7,0,,5902,,
top-place-6,rtu,global route,74.3,0.0,2.4,0,,5875,,
top-place-7,rtu,global route,75.0,0.0,3.8,0,,5924,,43213
slice-signoff-1,rtu_slice,sign-off,28.1,0.0,5.4,0,127520,19636,63.3,50067
slice-decks-1,rtu_slice,sign-off drc and lvs,,,,,0,19636,63.3,50067
top-place-8,rtu,global route,59.5,0.0,3.8,0,,5919,,43132
top-signoff-1,rtu,sign-off,64.7,0.0,9.7,0,0,203170,81.4,54996
slice-signoff-2,rtu_slice,sign-off,28.1,0.0,5.4,0,0,19636,63.3,50067
slice-signoff-3,rtu_slice,sign-off,28.1,0.0,5.4,0,0,19636,63.3,50067
top-place-9,rtu,placement,70.7,0.0,18.6,,,6528,,43025
top-stitch-1,rtu,scan stitching,67.7,0.0,18.6,,,6566,,43260
top-cts-1,rtu,clock tree,31.2,0.0,7.4,,,7070,,48293
top-route-1,rtu,detailed route,70.9,0.0,6.0,0,0,7573,,54252
top-signoff-2,rtu,sign-off slack electrical clocks placement routing grid,81.7,0.0,4.7,0,0,203170,81.3,54252
slice-signoff-4,rtu_slice,sign-off,28.1,0.0,5.4,0,0,19636,63.3,50067
top-signoff-3,rtu,sign-off (cut off in drc),,,,0,,203170,81.3,54252
top-ir-1,rtu,sign-off ir only,,,,,,,,54252
slice-route-4,rtu_slice,detailed route,19.5,0.0,5.8,0,0,12422,63,50067
top-route-2,rtu,detailed route,70.9,0.0,6.0,0,0,7573,,54252
slice-signoff-5,rtu_slice,sign-off,28.1,0.0,5.4,0,0,19636,63.3,50067
top-signoff-4,rtu,sign-off,81.7,0.0,4.7,0,0,203170,81.3,54252
mutants-1,rtu_slice,sign-off mutants,,,,,,,,
mutants-1,rtu,sign-off mutants,,,,,,,,
signoff-make-1,rtu_slice,sign-off by make signoff,28.1,0.0,5.4,0,0,19636,63.3,50067
signoff-make-1,rtu,sign-off by make signoff,81.7,0.0,4.7,0,0,203170,81.3,54252
slice-signoff-6,rtu_slice,sign-off,19.8,0.0,5.4,0,0,19636,63.1,49743
mutants-2,rtu_slice,sign-off mutants,,,,,,,,
mutants-2,rtu,sign-off mutants,,,,,,,,
top-signoff-5,rtu,sign-off,56.3,0.0,9.7,0,0,203170,81.2,51289
eco-layout-1,rtu_slice,ECO layout,10.9,0.0,8.1,,0,19636,63.8,51102
eco-layout-1,rtu,ECO layout,14.5,0.0,10.0,,0,203170,81.3,53412
slice-eco-signoff-1,rtu_slice,ECO sign-off (failed size equiv gatesim record),18.2,0.0,8.0,0,0,19636,63.8,51102
slice-eco-signoff-2,rtu_slice,ECO sign-off,18.2,0.0,8.0,0,0,19636,63.8,51102
top-eco-signoff-1,rtu,ECO sign-off (stopped before its verdict),,,,,,,,
top-eco-signoff-2,rtu,ECO sign-off,23.7,0.0,9.9,0,0,203170,81.3,53412
signoff-make-2,rtu_slice,sign-off by make signoff,19.8,0.0,5.4,0,0,19636,63.1,49743
signoff-make-2,rtu,sign-off by make signoff,56.3,0.0,9.7,0,0,203170,81.2,51289
signoff-make-2,rtu_slice_eco,ECO sign-off by make signoff,18.2,0.0,8.0,0,0,19636,63.8,51102
signoff-make-2,rtu_eco,ECO sign-off by make signoff,23.7,0.0,9.9,0,0,203170,81.3,53412
slice-scan-order-1,rtu_slice,detailed route,6.0,0.0,8.9,0,0,12309,63,48752
top-cts-2,rtu,clock tree,44.8,0.0,7.3,,,7001,,53063
top-route-3,rtu,detailed route,35.9,0.0,10.0,0,0,7185,,55317
top-timing-1,rtu,sign-off timing only,51.3,0.0,9.4,,,,,
clock-gating-1,rtu_slice,synthesis,-52.1,,,,,10446,,39722
clock-gating-1,rtu,synthesis,-126.0,,,,,4876,,33665
top-cts-3,rtu,clock tree,37.6,0.0,3.6,,,6826,,51282
top-route-4,rtu,detailed route,37.3,0.0,5.5,0,0,6936,,52548
slice-signoff-7,rtu_slice,sign-off (failed record),29.0,0.0,4.6,0,0,19636,60.9,43944
slice-input-delay-2,rtu_slice,detailed route and power recovery,16.6,0.0,5.8,0,0,,,43216
slice-input-delay-2,rtu,detailed route and power recovery,47.6,0.0,6.3,0,0,,,47009
recover-1,rtu_slice,power recovery,15.0,0.0,5.8,,0,19636,62.7,49743
recover-1,rtu,power recovery,15.0,0.0,7.0,,0,203170,81.1,51289
slice-signoff-8,rtu_slice,sign-off (stopped after timing),22.0,0.0,3.6,,,,,
top-signoff-6,rtu,sign-off (killed by the machine),,,,,,,,
slice-eco-signoff-3,rtu_slice,ECO sign-off (stopped after timing),16.1,0.0,3.8,,,,,
top-eco-signoff-3,rtu,ECO sign-off (killed by the machine after timing),,,-5.4,,,,,
slice-record-1,rtu_slice,sign-off record checks,20.1,0.0,5.1,0,0,19636,,43233
slice-eco-record-1,rtu_slice,ECO sign-off record checks,16.1,0.0,5.5,0,0,19636,,43975
top-record-1,rtu,sign-off record checks (failed electrical),,,,,,,,
top-record-2,rtu,sign-off record checks,43.8,0.0,13.2,0,0,203170,,47255
top-eco-record-1,rtu,ECO sign-off record checks (failed electrical),,,,,,,,
top-eco-record-2,rtu,ECO sign-off record checks (failed electrical),13.0,0.0,10.0,0,0,203170,,48359
top-eco-check-1,rtu,ECO sign-off electrical and slack,22.7,0.0,12.1,,,,,
top-record-3,rtu,sign-off record checks,23.2,0.0,13.3,0,0,203170,,47636
top-eco-record-3,rtu,ECO sign-off record checks (failed electrical and slack),-0.3,,,,,,,
top-eco-record-4,rtu,ECO sign-off record checks (failed electrical),0.1,0.0,12.7,0,0,203170,,48679
signoff-make-3,rtu_slice,sign-off by make signoff,20.1,0.0,5.1,0,0,19636,,43233
signoff-make-3,rtu,sign-off by make signoff (failed record),23.2,0.0,13.3,0,0,203170,,47636
signoff-make-3,rtu_slice_eco,ECO sign-off by make signoff,16.1,0.0,5.5,0,0,19636,,43975
signoff-make-3,rtu_eco,ECO sign-off by make signoff (failed record; electrical open),0.1,0.0,12.7,0,0,203170,,48679
top-signoff-7,rtu,sign-off after the renewed record,23.2,0.0,13.3,0,0,203170,,47636
top-eco-signoff-5,rtu,ECO sign-off after the renewed record (electrical open),0.1,0.0,12.7,0,0,203170,,48679
eco-diag-1,rtu,ECO top of 233b0f4 timed on the flow's extraction and on sign-off's parasitics,32.5,,,,,,,
eco-round-1,rtu,second ECO round tried on the ECO top of 233b0f4 (sign-off parasitics slack electrical),43.9,0.0,15.6,,,,,
top-pins-1,rtu,top rebuilt with exact pin boxes (flow's reading after power recovery),47.6,0.0,13.1,0,0,,,
eco-3,rtu,ECO of the rebuilt top: first round then the second on sign-off's parasitics (round's reading),19.1,0.0,12.7,,0,,,
top-record-4,rtu,record run of the rebuilt top,3.0,0.0,10.1,0,0,203170,81.0,47270
top-eco-record-5,rtu,record run of the top ECO with its second round,18.7,0.0,6.8,0,0,203170,81.1,48309
signoff-make-4,rtu_slice,sign-off by make signoff of 2f6a4ec,20.1,0.0,5.1,0,0,19636,,43233
signoff-make-4,rtu,sign-off by make signoff of 2f6a4ec (flat timing then failed -2.8 ps; run stopped),3.0,0.0,10.1,0,0,203170,,47270
top-recover-2,rtu,top recovery with margin 50.4 ps (stopped by its hold guard at 13.074 against 13.079 ps),,,,,,,,
top-recover-3,rtu,top recovery with margin 50.4 ps (flow's reading),55.0,0.0,13.1,0,0,,,47270
top-quick-1,rtu,sign-off parasitics and slack of top-recover-3 (flat +23.0 setup +5.1 hold),32.4,0.0,10.3,,,,,
eco-4,rtu,ECO second round by sizing alone (round's reading before routing),14.6,0.0,15.6,,0,,,
top-eco-record-6,rtu,record run of eco-4 (stopped),,,,,,,,
eco-5,rtu,ECO second round with buffering (round's reading before routing),48.5,0.0,15.6,,0,,,
top-record-5,rtu,whole record run of the top of 24ab78c (SIGNOFF PASS),32.4,0.0,10.3,0,0,203170,81.0,47270
top-eco-record-7,rtu,whole record run of the top ECO of 6756b39 (SIGNOFF PASS),51.2,0.0,6.2,0,0,203170,81.1,48337
measure-5,rtu_slice,outline figures (new global route of the final layout),,,,0,,19636,60.3,43233
measure-5,rtu,outline figures (new global route of the final layout),,,,0,,203170,81.0,47270
measure-5,rtu_slice_eco,outline figures (new global route of the ECO's final layout),,,,0,,19636,60.6,43975
measure-5,rtu_eco,outline figures (new global route of the ECO's final layout),,,,0,,203170,81.1,48337
top-recover-4,rtu,top recovery with margin 32.6 ps on release 1.1's routed top (flow's reading),47.6,0.0,13.1,0,0,,,47270
top-quick-2,rtu,sign-off parasitics slack and electrical of top-recover-4 (flat -2.8 setup +5.1 hold),3.0,0.0,10.1,,,,,
top-round-1,rtu,round on sign-off's parasitics of top-recover-4 (round's reading before routing),45.5,0.0,16.7,,0,,,47320
top-quick-3,rtu,sign-off parasitics slack and electrical of top-round-1 (flat +23.0 setup +5.1 hold),45.2,0.0,9.9,,,,,
top-make-1,rtu,make backend-top with the round (same final layout as top-round-1; flow's reading),46.4,0.0,16.9,0,0,,,47320
eco-clock-1,rtu,ECO clock trim and second round (sign-off parasitics and slack),51.2,0.0,6.3,,0,,,
outline-1,rtu_slice,release 1.2 slice placed on the 56% core (flow's reading),61.9,0.0,,,,18887,61.8,42304
outline-1,rtu,try 1: 46.17 um spine and ports in interface order (placement's global route at 75%),66.3,0.0,,14,,,,
outline-1,rtu,try 2: 46.17 um spine and density 0.45 and rows kept 2.16 um off the pin edges (placement's global route at 75%),63.5,0.0,,16,,,,
outline-1,rtu,try 3: 48.06 um spine and ports in interface order (placement's global route at 75%),34.5,0.0,,7,,,,
outline-1,rtu,try 4: 50.22 um spine and ports in interface order (placement's global route at 75%),74.6,0.0,,12,,,,
outline-1,rtu,try 5: 46.17 um spine and interfaces spread (placement's global route at 75%),70.1,0.0,,2,,,,
outline-1,rtu,try 6: 48.06 um spine and interfaces spread (placement's global route at 75%),46.0,0.0,,2,,,,
outline-1,rtu,try 7: 50.22 um spine and interfaces spread (placement's global route at 75%),59.7,0.0,,0,,,,
outline-1,rtu,try 6 routing step after the clock tree (1 M2 edge a track over; stopped),,,,1,,,,
outline-1,rtu,try 7 routed with 70% of M2 for the global router (flow's reading),48.6,0.0,16.7,0,0,,,46385
slice-signoff-9,rtu_slice,whole sign-off of the release 1.2 slice (FAIL on record alone; recorded after),20.3,0.0,5.3,0,0,18961,62.8,43237
top-signoff-8,rtu,whole sign-off of the release 1.2 top (FAIL on ir and rebuilt with the old bump list and levels on slice-signoff-9),55.4,0.0,11.6,0,0,196103,81.7,46386
slice-eco-signoff-4,rtu_slice_eco,whole sign-off of the release 1.2 slice ECO (SIGNOFF PASS),22.4,0.0,5.4,0,0,18961,63.1,44001
top-ir-1,rtu,ir and rebuilt checks on top-signoff-8's layout with the committed new bump list (PASS; IR drop 1.51%),,,,,,,,
signoff-make-5,rtu_slice,make signoff of d0c9ca5 (SIGNOFF PASS),20.3,0.0,5.3,0,0,18961,62.8,43237
signoff-make-5,rtu,make signoff of d0c9ca5 (SIGNOFF PASS; flat +23.6 setup +5.4 hold),55.4,0.0,11.6,0,0,196103,81.7,46386
signoff-make-5,rtu_slice_eco,make signoff of d0c9ca5 (SIGNOFF PASS),22.4,0.0,5.4,0,0,18961,63.1,44001
signoff-make-5,rtu_eco,make signoff of d0c9ca5 (SIGNOFF PASS; flat +24.7 setup +5.5 hold),32.5,0.0,9.1,0,0,196103,,47551
handoff-3,rtu,make handoff on signoff-make-5's build (both sets written; unit view 7.45 and 7.94 ps off flat at csr_ack),,,,,,,,
measure-6,rtu,unit cell power 65.56 and 66.04 mW; clock arrivals frozen +7.9/+7.6 ps and ECO +3.4/+3.7 ps,,,,,,,,
spares-1,rtu_slice,spare cells through recovery (sign-off timing and logic groups passed; setup under the 15 ps floor),13.8,0.0,5.4,0,0,18961,62.8,43540
spares-1,rtu,spare cells through the round on sign-off's parasitics (flow figures; sign-off logic group passed; timing not run),47.6,0.0,16.9,0,0,196103,81.7,47492
spares-1,rtu_slice_eco,ECO with spares (sign-off timing and logic groups passed; spares unchanged),15.6,0.0,6.5,0,0,18961,,44280
spares-1,rtu_eco,ECO with spares (flow figures; sign-off not run; spares unchanged),31.7,0.0,13.7,0,0,196103,,48537
top-trim-timing-1,rtu,sign-off timing groups of the frozen top with the clock trim in its round (PASS),55.4,0.0,12.2,,,,,46400
flat-trim-1,rtu,flat timing of the unit with top-trim-timing-1 and the slice's sign-off parasitics (PASS),23.6,0.0,5.4,,,,,
eco-trim-timing-1,rtu_eco,sign-off parasitics slack electrical and corners of the ECO rerun on the trimmed frozen top (PASS),34.7,0.0,11.0,,,,,
flat-trim-eco-1,rtu_eco,flat timing of the ECO unit with eco-trim-timing-1 and the ECO slice's sign-off parasitics (PASS),24.7,0.0,5.5,,,,,
frozen-trim-1,rtu,clock arrivals after the frozen trim: frozen SS -4.1 to +0.5 ps and FF -3.7 to +2.9 ps; ECO SS -4.4 to +0.4 ps and FF -2.7 to -0.7 ps (PASS),,,,,,,,
unit-view-1a,rtu,trace of csr_ack on release 1.2's sets (view less flat -7.45/+6.13 ps frozen and -7.94/+6.50 ps ECO; reg_clk root 141 um from its pin),,,,,,,,
unit-view-1b,rtu,top from the clock tree with reg_clk's root at its port; frozen hand-off and unit view check PASS (csr_ack -0.11/-0.10 ps; csr_req -3.52/+3.34 ps),44.3,0.0,13.8,0,0,196103,,47313
unit-view-1c,rtu,register port buffers moved after global placement; stopped at global route (1 overflowing gcell in the spine),,,,1,,196103,,
unit-view-1d,rtu,top to power recovery with reg_clk's root and the register port buffers at their pins; unit view within 1.74 ps frozen and 1.72 ps on the ECO's first round (csr_ack -0.37/+0.10 ps; csr_req +0.09/-0.26 ps),47.7,0.0,9.9,0,0,196103,,47605
power-trace-1,rtu_slice,routed slice with clock sink clusters capped at 32 (sign-off power and slack; cell power 6.985 mW at TT),25.2,0.0,5.7,0,,18961,62.6,43227
power-trace-1,rtu_slice_eco,ECO of that slice at hold margin 8.2 ps (sign-off power and slack; cell power 7.034 mW; hold 0.1 ps under the floor),24.4,0.0,4.9,,,18961,,
metal-trial-1,rtu_slice_trial,metal-only trial on the release 1.2 slice ECO with two gate inputs swapped (frozen equiv timing routing drc and lvs PASS),22.4,0.0,5.4,,0,18961,,44001
metal-trial-1,rtu_trial,metal-only trial on the release 1.2 top ECO with two gate inputs swapped (frozen equiv timing routing drc and lvs PASS),32.5,0.0,9.1,,0,196103,,47551
integration-1,rtu_slice,slice with spares and capped clusters at hold margin 7.2 (sign-off slack; hold under the floor),20.2,0.0,4.3,0,,18961,,
integration-1,rtu_slice,slice at hold margin 8.4 with routed repair 0.3 ps above it (sign-off slack and electrical PASS),21.9,0.0,5.7,0,,18961,,43341
integration-1,rtu_slice_eco,ECO of that slice (sign-off slack and electrical PASS),25.0,0.0,5.1,0,,18961,,44077
integration-1,rtu,top with front end spares (flow figures after the round),47.7,0.0,16.8,0,,196103,,46963
metal-trial-2,rtu_slice,metal-only rebuffer through two spare inverters and a spare OR2 on the ECO slice (frozen base_layers pins outline; equiv timing routing drc lvs PASS),25.0,0.0,5.1,0,0,18961,,
metal-trial-2,rtu,metal-only rebuffer through two spare inverters and a spare AND2 on the top ECO (frozen base_layers pins outline; equiv timing routing drc lvs PASS),44.6,0.0,11.9,0,0,196103,,
signoff-make-6,rtu_slice,make signoff of e6e5fe0 (SIGNOFF PASS),21.9,0.0,5.7,2,0,18961,63.1,43341
signoff-make-6,rtu,make signoff of e6e5fe0 (SIGNOFF PASS; flat +22.6 setup +5.7 hold),52.7,0.0,12.8,0,0,196103,81.8,46963
signoff-make-6,rtu_slice_eco,make signoff of e6e5fe0 (SIGNOFF PASS; hold +7.4 at FF and +5.1 at SS),25.0,0.0,5.1,,0,18961,63.5,44077
signoff-make-6,rtu_eco,make signoff of e6e5fe0 (SIGNOFF PASS; flat +25.0 setup +7.4 hold),44.6,0.0,11.9,,0,196103,,48523
handoff-4,rtu,make handoff and make check-unit-liberty on signoff-make-6's build (both sets PASS; every arc within 1.52 ps),,,,,,,,
measure-7,rtu,unit cell power 64.45 and 64.91 mW; clock arrivals frozen -3.0/+3.0 ps and ECO -3.5/+3.7 ps,,,,,,,,
base-identity-1,rtu,base layouts of signoff-make-6 recorded (8 DEF and GDS; GDS dates all zero; check passes on the kept and integration builds),,,,,,,,
fix-config-1,rtu,ECO design configuration and hand-off set on metal-trial-2's top (frozen 5 of 5 with 0 changes; unit view within 1.52 ps),44.6,0.0,11.9,,,,,
mutants-3,rtu_slice,sign-off mutants (26 of 30; control 16 of 20; bench 24.5 s),,,,,,,,
mutants-3,rtu,sign-off mutants (26 of 30; control 20 of 20; bench 21.3 s),,,,,,,,
eco-fix-function-1,rtu_eco_fix,synthesis of the patched top (equivalent to the patched RTL); patched bench fails 4 of 12 runs on release 1.3's RTL and passes all 12 on the patched RTL,-72.8,,,,,4868,,33437
eco-fix-1,rtu_eco_fix,metal-only fix of the ECO top (10 spares; 33 nets rerouted; 0 cells changed; 0 router markers),40.5,0.0,11.9,,0,196103,,48533
signoff-make-7,rtu_slice,make signoff of 0c5f844 (SIGNOFF PASS; layouts equal to release 1.3's),21.9,0.0,5.7,2,0,18961,63.1,43341
signoff-make-7,rtu,make signoff of 0c5f844 (SIGNOFF PASS; flat +22.6 setup +5.7 hold),52.7,0.0,12.8,0,0,196103,81.8,46963
signoff-make-7,rtu_slice_eco,make signoff of 0c5f844 (SIGNOFF PASS; hold +7.4 at FF and +5.1 at SS),25.0,0.0,5.1,,0,18961,63.5,44077
signoff-make-7,rtu_eco,make signoff of 0c5f844 (SIGNOFF PASS; flat +25.0 setup +7.4 hold),44.6,0.0,11.9,0,0,196103,,48523
signoff-make-7,rtu_eco_fix,make signoff of 0c5f844 (FAIL on record power_mw alone; SIGNOFF PASS in a second whole run on the same build; flat +25.0 setup +7.4 hold),40.5,0.0,11.9,0,0,196103,,48533
handover-1,rtu_slice,bench (reader depth 8 tried: scan chains of 352; word-buffer rule kept: internal-children spans 259 -> 257 cycles),,,,,,,,
crossing-1,rtu,bench (register cut sweep at 10/13.1/40 ns fails before the mend and passes after),,,,,,,,
signoff-make-8,rtu_slice,make signoff of 52677bd (SIGNOFF PASS; flat +23.4 setup +7.1 hold),24.1,0.0,4.6,2,0,18961,63.1,43173
signoff-make-8,rtu,make signoff of 52677bd (FAIL on record excepted_endpoints alone; flat +23.4 setup +7.1 hold),47.2,0.0,12.8,0,0,196103,81.8,47777
signoff-make-8,rtu_slice_eco,make signoff of 52677bd (SIGNOFF PASS; hold +3.2 at SS and +6.1 at FF),26.6,0.0,3.2,,0,18961,,44025
signoff-make-8,rtu_eco,make signoff of 52677bd (SIGNOFF PASS; flat +23.9 setup +6.9 hold),45.2,0.0,12.2,0,0,196103,,48925
signoff-make-8,rtu,whole sign-off again on signoff-make-8's build with the renewed record (SIGNOFF PASS),47.2,0.0,12.8,0,0,196103,81.8,47777
handover-2,rtu_slice,bench (reader fetches when the front word is used up; leaf queue one entry a ray with two pair registers: every shallow span c + 1),,,,,,,,
signoff-make-9,rtu_slice,make signoff of c3ff4ae (SIGNOFF PASS),21.2,0.0,7.0,1,0,18961,62.9,43591
signoff-make-9,rtu,make signoff of c3ff4ae (SIGNOFF PASS; clock arrivals miss 6.5 ps at SS),54.2,0.0,9.0,14,0,196103,81.8,51386
signoff-make-9,rtu_slice_eco,make signoff of c3ff4ae (FAIL on electrical alone: one slew 320.2 ps; run stopped in the top ECO),15.6,0.0,8.4,,0,18961,,44358
frozen-trim-2,rtu,clock trim probes on signoff-make-9's top (own changes; added buffers; column nodes): no slice set within 5 ps,,,,,,,,
signoff-make-10,rtu_slice,make signoff of a31fda0 (SIGNOFF PASS; flat +22.0 setup +7.0 hold),21.2,0.0,7.0,1,0,18961,62.9,43591
signoff-make-10,rtu,make signoff of a31fda0 (SIGNOFF PASS; clock arrivals miss 6.5 ps at SS),54.2,0.0,9.0,14,0,196103,81.8,51386
signoff-make-10,rtu_slice_eco,make signoff of a31fda0 (SIGNOFF PASS; hold +10.9 at SS and +8.4 at FF),17.7,0.0,8.4,,0,18961,63.2,44358
signoff-make-10,rtu_eco,make signoff of a31fda0 (SIGNOFF PASS; flat +22.0 setup +8.4 hold; clock arrivals miss 7.0 ps at FF),40.1,0.0,10.4,,0,196103,81.9,52527
handoff-3,rtu,make handoff and check-unit-liberty on signoff-make-10's build (unit views within 2.71 and 2.96 ps),,,,,,,,
frozen-trim-3,rtu,clock trim with the trunk cells in measured rounds on signoff-make-10's recovered top: 13.5 to 2.2 ps predicted and measured; routed top on sign-off parasitics SS -3.3 to +0.4 ps and FF +0.3 to +2.9 ps (PASS),,,,,,,,
signoff-make-11,rtu_slice,make signoff of 1373e27 (SIGNOFF PASS; flat +22.0 setup +4.8 hold),21.2,0.0,7.0,1,0,18961,62.9,43591
signoff-make-11,rtu,make signoff of 1373e27 (SIGNOFF PASS; clock arrivals -3.3 to +2.9 ps),55.3,0.0,4.7,14,0,196103,81.8,51386
signoff-make-11,rtu_slice_eco,make signoff of 1373e27 (SIGNOFF PASS; hold +10.9 at SS and +8.4 at FF),17.7,0.0,8.4,,0,18961,63.2,44358
signoff-make-11,rtu_eco,make signoff of 1373e27 (SIGNOFF PASS; flat +22.0 setup +8.4 hold; clock arrivals -3.5 to +2.7 ps),40.8,0.0,10.7,,0,196103,81.9,52521
handoff-4,rtu,make handoff and check-unit-liberty on signoff-make-11's build (unit views within 2.88 and 2.92 ps),,,,,,,,
leaf-share-1,rtu,sign-off function checks of 4e23431 (lock design bench mutants and coverage passed; leaf_share fails on the planted merge fault),,,,,,,,

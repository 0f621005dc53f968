run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells_added,cells_removed,cells_resized,note
place-1,2026-12-21,b846f6d,place,-22.6,-67.4,-12.4,176,,9125,,,,Trial netlist at tracker depth 32 on the designed floorplan; failure-history drain pick misses
place-2,2026-12-21,f34c5dd,place,4.8,0.0,,,,,,,,"Staged drain, D1 line sums, host registers on the root clock, tracker depth 16"
layout-1,2026-12-21,b846f6d,cts,20.1,0.0,5.7,,,,,,,"Tree builder skew limit 50 ps: skew spent on setup, registers 88.2 ps apart derated; 35 ps gave 75.4"
layout-2,2026-12-21,a168e91,grt,21.1,0.0,5.0,34,,12929,,,,"Own 2W/2S trunk rule given after the tree: skew on global routes 71.9 ps (118.5 derated), insertion 341 ps at SS"
layout-3,2026-12-21,a168e91,gds,19.2,0.0,6.7,11,0,12817,,,,"First routed GDS. Tool's rule on the root only, horizontal adjustment 0.1: extracted skew 40.0 ps (86.1 derated), insertion 305.8 ps"
layout-4,2026-12-21,a168e91,gds,40.2,0.0,6.5,3,0,12802,,,,"Estimates from the extraction rules: extracted skew 36.1 ps (80.8 derated), insertion 301.8 ps"
layout-5,2026-12-21,a168e91,gds,35.6,0.0,1.6,3,0,12788,,,,"Layout-4 plus the routed tree evened out again: skew 36.8 ps (81.0 derated), fast hold down to 1.6 ps; step dropped"
layout-6,2026-12-21,a168e91,gds,16.9,0.0,6.4,2,0,12710,,,,"SLVT clock buffers: extracted skew 36.1 ps (73.5 derated), insertion 270.4 ps (289.1 derated); 10250 hold buffers, 6.9% of cell area"
layout-7,2026-12-21,a168e91,gds,12.9,0.0,6.8,3,0,12796,,,,"Scan-out port buffers and scan_en tree repaired with its case lifted; new placement: skew 45.6 ps (84.3 derated), insertion 264.6 ps"
layout-8,2026-12-21,a168e91,gds,28.1,0.0,5.5,6,0,13325,,,,"Trial: tree builder may copy clock gates, all ICG sizes and Vt free: skew 35.1 ps (76.5 derated); RVT and x1 gates appeared"
layout-9,2026-12-21,a168e91,gds,12.3,0.0,5.2,3,0,13245,,,,"Gate copies with ICGs kept LVT/SLVT and x2 or larger: skew 38.9 ps (75.1 derated), insertion 244.1 ps (263.1 derated); 9508 hold buffers, 6.1%"
layout-10,2026-12-21,f34c5dd,gds,14.9,0.0,5.4,21,0,13201,,,,"Current RTL (58,216 cells, tracker depth 16) and committed constraints: skew 31.2 ps (70.8 derated), insertion 254.3 ps"
layout-11,2026-12-21,f34c5dd,gds,6.8,0.0,5.3,23,0,13188,,,,"scan_en tree repaired with a 20% slew margin: skew 28.7 ps (68.6 derated), insertion 251.3 ps (272.6 derated); 8878 hold buffers, 5.7%"
layout-12,2026-12-21,fe5ea13,gds,10.6,0.0,4.2,11,0,13047,,,,"Frozen RTL; flow final report: skew 38.4 ps (77.2 derated), insertion 265.4 ps at SS"
signoff-1,2026-12-21,a13b83c,signoff,20.0,0.0,1.6,,0,13047,,,,"Whole sign-off of layout-12: OPEN on scan_en slew (17 pins), gatesim, mutant baseline, record"
layout-13,2026-12-21,a13b83c,gds,38.7,0.0,-0.3,,0,,,,,scan_en repair after the timing repair with a 40% margin: the same 17 slew misses (0.3597 ns) and a 0.3 ps hold miss at FF; reverted
signoff-2,2026-12-21,9b173ef,signoff,20.0,0.0,1.6,,0,13047,,,,"make signoff from a clean clone, recorded: all checks pass but the 17 scan_en slew pins; gatesim and record failed only on stale pending rows"
layout-14,2026-12-21,59153ca,gds,21.9,0.0,2.3,17,0,13005,,,,"Layout from constraints with scan_en free: sign-off slack and electrical pass, worst slew 0.217 ns (was 0.343); skew 31.6 ps, insertion 266.1 ps at SS; 9713 hold buffers, 6.33%"
signoff-3,2026-12-21,59153ca,signoff,21.9,0.0,2.3,,0,12826,,,,"make signoff from a clean clone of layout-14, not recorded: every check passes but the constraint audit (clocks, sdc, constrained, exceptions), which timed out at 60 minutes on a loaded machine; record then lacked its figures; power 123.9 mW"
signoff-4,2026-12-21,a5b105f,signoff,21.9,0.0,2.3,,0,12826,,,,"make signoff from a clean clone, recorded: SIGNOFF PASS, 28 checks passed; skew 33.3 ps, latency 245.3 ps, port skew 17.8 ps, IR 2.07%/1.19%, power 123.9 mW; 82 minutes"
release-1,2026-12-21,a5b105f,signoff,21.9,0.0,2.3,,0,12826,,,,"signoff run --release on the signoff-4 checkout and layout: SIGNOFF PASS gostyn_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults"
signoff-5,2026-12-21,c9525eb,signoff,21.9,0.0,2.3,,0,12826,,,,"Whole sign-off of 1.0 on layout-14 rebuilt from this tree (DEF and netlist byte-identical): SIGNOFF PASS, 29 passed, record within bounds; own checks all pass; 72 minutes"
eco-1,2026-12-21,367fe28,gds,13.3,0.0,5.7,,0,12827,4,0,0,"ECO with one match AND beside the match gates (uncommitted script): the engine gate enable falls from +46.4 to +13.3 ps at SS, the AND driving 63 um back to the engine gate OR"
eco-2,2026-12-21,c7851bb,gds,16.3,0.0,5.7,,0,12827,4,0,0,"A copy of the match AND beside the engine gate OR: enable +36.3 ps; sign-off slack and electrical pass, setup +21.9 ps SS, hold +1.7 ps FF"
eco-3,2026-12-21,2e09ede,gds,16.3,0.0,5.7,,0,12827,4,0,0,"eco-2 with the enables also reported on the start extraction; same cells and places, nine nets routed a little differently; the layout of release 1.1; idle ratio 3.77%"
signoff-6,2026-12-21,03a0c0c,signoff,21.9,0.0,2.4,,0,12827,4,0,0,"Whole sign-off of the ECO configuration on eco-3, recorded: SIGNOFF PASS, 29 passed; frozen placement, clock tree, pins and outline unchanged, 9 nets rerouted; skew 33.3 ps, IR 2.07%/1.19%, power 123.8 mW; 64 minutes; own checks pass, idle 3.77%"
release-2,2026-12-21,0bd9e1d,signoff,21.9,0.0,2.4,,0,12827,4,0,0,"signoff run --release on the ECO configuration after signoff-6, on eco-3: SIGNOFF PASS gostyn_ecc-eco: 30 passed, record 22 of 22 within bounds; not applicable: antenna, rebuilt, levels, faults; 57 minutes"
grade-synth-1,2026-12-22,22ba5af,synth,-48,,,,,14328,,,,"1.1's RTL synthesized at 800 ps: 57,671 cells, 18,349 registers; the estimate misses by 48 ps"
grade-1,2026-12-22,22ba5af,gds,12.5,0.0,4.7,6,,12990,,,,"1.0's settings at 800 ps: placement -131.8 ps before repair (215 endpoints), global route -7.4 ps, routed met; sign-off slack (so-slack-1) setup +12.5 ps, hold +4.7 ps; hold buffers 6.16%, SLVT 10.56%; mean arrival 11 ps (SS) and 6 ps (FF) under 1.1's"
grade-2,2026-12-22,22ba5af,gds,-6.9,,,,,,,,,"One BUFx2 SLVT ahead of the clock root: mean arrival 245.7/187.8/156.7 ps at SS/TT/FF against 1.1's 244.7/186.8/155.6; skew 36.8 ps; own session one endpoint at -6.9 ps (decoder syndrome sums)"
grade-3,2026-12-22,22ba5af,gds,-14.1,,,,,13461,,,,"720 spare cells in 40 islands: flow -42.0 ps on global routes and -33.7 ps routed on scan_en into a ring-domain clock gate (layout constraints only), -14.1 ps on a syndrome path; hold buffers 6.28%, SLVT 13.43%"
grade-4,2026-12-22,22ba5af,gds,-17.0,,,,,,,,,"Layout constraints time scan_en into the ring flops on ring_clk: global route -2.1 ps; routed -17.0 ps on a syndrome path (launch branch 61 ps later than capture)"
grade-5,2026-12-22,3b4483c,gds,20.3,0.0,2.6,,,13162,,,,"Repair aims 20 ps above the clock: sign-off slack (so-slack-5) setup +20.3 ps, hold +2.6 ps, pins and outline frozen; mean arrival 250.4 ps at SS, 5.7 ps over 1.1's; hold buffers 6.62%, SLVT 9.65%"
grade-6,2026-12-22,3b4483c,gds,1.6,0.0,-8.4,,,,,,,"Root delay and root size picked after the tree from the estimated mean: mean 246.3/188.2/157.0 ps, but sign-off (so-slack-6) setup +1.6 ps and hold -8.4 ps on 15 DFI inputs; rejected, its settings never committed"
grade-7,2026-12-22,3b4483c,gds,20.3,0.0,2.6,,,13162,,,,"grade-5's settings rebuilt: DEF byte-identical to grade-5"
grade-8,2026-12-22,523d09d,gds,20.9,0.0,2.7,,0,13162,,,1,"Root-size stage on grade-7's routed database: root BUFx8 to BUFx16f, two nets routed again, 0 violations; mean arrival 249.3/190.2/158.5 ps; sign-off (so-slack-7) setup +20.9 ps, hold +2.7 ps, routing, electrical and frozen pass; skew 34.1 ps, insertion 276.2 ps"
signoff-7,2026-12-22,287fbfa,signoff,21.9,0.0,2.3,,0,12826,,,,"make signoff in a clean clone of 287fbfa, 1.0 part: SIGNOFF PASS gostyn_ecc, 28 passed (lock not applicable without the locked copies beside the clone); power 123.88 mW; every own check passes, idle 5.90%"
signoff-8,2026-12-22,287fbfa,signoff,21.9,0.0,2.4,,0,12827,4,0,0,"make signoff in the same clone, ECO part: SIGNOFF PASS gostyn_ecc-eco, 29 passed; power 123.78 mW"
paths-5,2026-12-22,58dbcbc,paths,19.1,,5.2,,,,,,,"make worst-paths on grade-8 at 800 ps: setup func +19.1 ps (D1 line sums, 54 ps lost to the tree), shift +465.9 ps (reset bound), hold +5.2 ps (DFI input); shift times every func endpoint but the 20 it holds"
signoff-9,2026-12-22,58dbcbc,signoff,20.9,0.0,2.7,,0,13162,,,,"Recording run of the grade's configuration on grade-8: SIGNOFF PASS gostyn_ecc-grade, 29 passed; period 0.800 ns, 80 GB/s each way, skew 36.8 ps, IR 2.26%/1.18%, power 133.61 mW; 79 minutes"
release-4,2026-12-22,89ce739,signoff,20.9,0.0,2.7,,0,13162,,,,"signoff run --release on the grade's configuration, from a clean clone of 89ce739 (make signoff GRADE_SIGNOFF_ARGS=--release, layouts rebuilt): SIGNOFF PASS gostyn_ecc-grade, 30 passed, lock 2/2, frozen 2/2, goals 7/7, record 22/22 against signoff-9; own checks of all three releases pass; release 1.2; 58 minutes"
signoff-10,2026-12-22,4df0691,signoff,21.9,0.0,2.3,,0,12826,,,,"make signoff in a fresh clone of 4df0691, 1.0 part (layout rebuilt, netlist sha256 8ad168a0): SIGNOFF PASS gostyn_ecc, 29 passed, lock 3/3, record 22/22; power 123.88 mW; own checks pass; 32 minutes"
signoff-11,2026-12-22,4df0691,signoff,21.9,0.0,2.4,,0,12827,4,0,0,"make signoff in the same clone, ECO part: SIGNOFF PASS gostyn_ecc-eco, 30 passed, lock 2/2, frozen 4/4, record 22/22; power 123.78 mW; own checks pass, idle 3.77%; 35 minutes"
signoff-12,2026-12-22,4df0691,signoff,20.9,0.0,2.7,,0,13162,,,,"make signoff in the same clone, grade part: SIGNOFF PASS gostyn_ecc-grade, 30 passed, lock 2/2, frozen 2/2, goals 7/7, record 22/22; power 133.61 mW; own checks pass; 30 minutes; the make exited 0 after 2 h 4 min"
spare-1,2026-12-22,15ed5a5,gds,20.9,0.0,2.7,,0,13162,0,0,0,"Spare-cell trial on grade-8: the ring node island's two RVT inverters in series into u_ring_node.in_packet[43]'s QN net, ties released, 3 nets routed again, no cell added, moved or resized; function kept; DEF byte-identical on a second run; slack figures are so-spare-1's"
so-spare-1,2026-12-22,15ed5a5,signoff,20.9,0.0,2.7,,0,13162,0,0,0,"signoff run --only logic,timing,layout,decks on spare-1 against the routed grade: SIGNOFF PARTIAL, 22 passed, none failed; frozen 5/5 (base layers, clock tree, pins, outline, logic unchanged), equiv, lvs, drc, slack pass; cells_removed reads 2 (the released ties, still placed); 28 minutes"
so-spare-2,2026-12-22,15ed5a5,signoff,,,,,,,,,,"signoff run --only frozen on spare-1 against the routed grade, 4 jobs, 2 minutes: frozen 5/5, cells_removed 2 and nets_rerouted 6 as in so-spare-1; the check's final netlist writes spare_ring_node_0_tie_0 and tie_1 with no connection, so these are the 2 removed cells; the 6 nets are the 3 touched nets, the 2 removed tie nets and _016453_ (a pin access moved 0.07 um)"
tree-0,2026-12-22,11d8673,cts,-45.3,-8244,,,,,,,,"The grade's tree stage from its placement, 4 threads: mean 254.1 ps at SS (estimate), skew 23.6 ps, 8,982 hold buffers (macro 2,490, port 3,700, scan 1,657, other 1,135; 764.9 um2); port class is input data alone"
tree-1,2026-12-22,11d8673,cts,-85.0,-35131,,,,,,,,"Settings in the work tree: pin latencies built as skew by the tree builder (inputs -20, outputs +10, macros -25 ps): mean 278.3 ps (+24.2), registers with nothing asked up to 42 ps apart, 7,491 hold buffers; dropped"
tree-2,2026-12-22,11d8673,cts,-55.7,-4657,,,,,,,,"Settings in the work tree: builder's skew on the input registers, -12 ps: inputs -10.9 ps from the mean, mean 272.9 ps (+18.8), skew 61.0 ps, 7,764 hold buffers; dropped"
tree-3,2026-12-22,11d8673,cts,-53.0,-6726,,,,,,,,"Settings in the work tree: builder's skew on the input registers, -20 ps: inputs -18.4 ps, mean 280.5 ps (+26.4), skew 75.1 ps, 7,386 hold buffers; dropped"
tree-4,2026-12-22,11d8673,cts,-82.5,-61362,,,,,,,,"Settings in the work tree: input leaf drivers one level up (33 on copies), outputs one buffer later, macro gates one level up: inputs -2.4 ps, mean 259.1 ps, skew 88.6 ps, 8,008 hold buffers (macro 1,306, port 3,696, scan 2,145, other 861); dropped"
tree-5,2026-12-22,11d8673,cts,-55.6,-43296,,,,,,,,"Settings in the work tree: input leaf drivers two levels up: inputs +7.2 ps (-53.8 to +70.6), skew 172.6 ps; dropped"
tree-6,2026-12-22,11d8673,cts,-51.0,-12248,,,,,,,,"Settings in the work tree: macro clock gates one level up alone: macros -25.0 ps (SS) and -17.9 ps (FF) from the mean, mean 256.4 ps, skew 63.4 ps, 8,086 hold buffers (macro 1,323, port 3,578, scan 1,787, other 1,398; 667.4 um2)"
tree-7,2026-12-22,11d8673,cts,-48.2,-9644,,,,,,,,"Settings in the work tree: tree-6 with the RVT delay cells HB1xp67 to HB4xp67 free for hold repair: 4,796 hold buffers (macro 1,050, port 1,396, scan 1,611, other 739; 351.9 um2)"
tree-8,2026-12-22,11d8673,cts,,,,,,,,,,"Settings in the work tree: first scan re-order; stopped on FLW-0103, scan_in ports left without a load by a fault of the stage, since mended"
tree-9,2026-12-22,11d8673,cts,-41.8,-7588,,,,,,,,"Settings in the work tree: tree-7 with the scan re-order and 5 ps more hold on the inputs: 4,879 hold buffers (macro 1,043, port 1,564, scan 1,560, other 712; 362.3 um2)"
recovery-1,2026-12-22,11d8673,gds,2.1,0.0,6.5,,0,12756.6,,,,"Settings in the work tree: tree-9 through routing with the grade's root delay buffer; flow report (layout constraints); 6,707 hold buffers, 468.8 um2 (1,828 added at global routing); mean 251.4 ps SS, 160.1 ps FF, 6.7 ps over 1.1's: missed"
recovery-2,2026-12-22,11d8673,gds,-51.2,-1668,-0.1,,,12962.6,,,,"Settings in the work tree, 4 threads: macro gates two levels up, BUFx8 delay buffer: mean 262.9 ps SS, 171.1 ps FF; 457.8 um2 of hold buffers; setup into the macros broken; dropped"
recovery-3,2026-12-22,11d8673,gds,1.7,0.0,6.0,,,13218.5,,,,"Settings in the work tree, 4 threads: scan links judged from 10 ps early, window 8, 15 um, BUFx8 delay buffer: 477.6 um2 of hold buffers, mean 250.9 ps SS; dropped"
recovery-4,2026-12-22,11d8673,gds,11.8,0.0,5.2,,,12615.3,,,,"Settings in the work tree, 4 threads: no delay buffer ahead of the root, no hold repair at the tree stage: 4,570 hold buffers, 323.9 um2; mean 240.6 ps SS, 152.5 ps FF (root BUFx8); DEF sha256 44601de7"
recovery-5,2026-12-22,11d8673,gds,-8.6,-32.5,6.3,,,13197.2,,,,"Settings in the work tree, 4 threads: no delay buffer, tree-stage hold margin 0 ps: 454.0 um2 of hold buffers; dropped"
recovery-6,2026-12-22,11d8673,gds,7.7,0.0,6.7,,,12757.5,,,,"Settings in the work tree, 4 threads: no delay buffer, tree-stage hold margin 5 ps: 463.6 um2 of hold buffers; dropped"
recovery-7,2026-12-22,26e7d36,gds,11.8,0.0,5.2,,0,12615.3,,,,"make recovery-final, 8 threads: recovery-4's settings, DEF byte-identical to recovery-4's (sha256 44601de7); the 1.3 layout; own report: input hold host +12.4, DFI +8.2, ring +11.3, scan +15.7 ps"
recovery-8,2026-12-22,26e7d36,gds,-14.7,-71.8,3.6,,,12724.2,,,,"Settings in the work tree on 26e7d36: DFI inputs' minimum delay 9 ps lower in the layout constraints: DFI input hold +12.4 ps, 343.8 um2 of hold buffers; sign-off slack (so-recovery-8): setup -1.7 ps on the D1 line sums (d0_data to out_check_sum1), hold +2.0 ps; dropped"
recovery-9,2026-12-22,26e7d36,gds,-22.5,-138.5,4.4,,,13066.6,,,,"Settings in the work tree on 26e7d36: DFI inputs 7 ps lower: DFI input hold +8.6 ps, 338.7 um2 of hold buffers; dropped"
signoff-13,2026-12-22,26e7d36,signoff,21.0,0.0,5.2,,0,12615,,,,"signoff run signoff/gostyn_ecc_recovery.toml -j 8 on recovery-7: SIGNOFF FAIL, 29 passed, failed: record (no row yet); setup +21.0 ps SS, hold +5.2 ps FF, 131.65 mW, skew 39.1 ps, goals 9/9"
signoff-14,2026-12-23,06fec25,signoff,21.0,0.0,5.2,,0,12615,,,,"signoff run signoff/gostyn_ecc_recovery.toml --record -j 8 on recovery-7: SIGNOFF PASS, 29 passed, 20 figures recorded; setup +21.0 ps SS, hold +5.2 ps FF, 131.65 mW, IR 2.23% VSS, skew 39.1 ps, port skew 21.5 ps, goals 9/9, frozen pins and outline; 29 minutes"
so-recovery-8,2026-12-23,26e7d36,signoff,-1.7,-3.9,2.0,,,,,,,"signoff run --only slack,electrical on recovery-8 (a trial configuration naming its DEF and GDS): SIGNOFF FAIL, setup -1.692 ps at SS on d0_data[177] to out_check_sum1[3], 3 endpoints; hold +2.0 ps (dfi_egress.output_line[404] to dfi_ingress.d0_data[383])"
recovery-10,2026-12-23,0b7da35,gds,14.2,0.0,4.7,,,12631.6,,,,"Settings in the work tree on 0b7da35, 4 threads: recovery-8's DFI inputs 9 ps lower, and the 123 leaf drivers that clock only input-port registers sized to ICGx5 or BUFx12f SLVT: DFI input hold +11.1 ps (host +14.4, ring +11.6), 4,799 hold buffers, 342.4 um2; mean within 3.0 ps of 1.1's"
so-recovery-10,2026-12-23,0b7da35,signoff,18.1,0.0,3.8,,,,,,,"signoff run --only slack on recovery-10 (a trial configuration naming its DEF and GDS): SIGNOFF PARTIAL, slack passes, setup +18.1 ps at SS, hold +3.8 ps at FF"
signoff-15,2026-12-23,944fe10,signoff,18.1,0.0,3.8,,0,12632,,,,"signoff run signoff/gostyn_ecc_recovery.toml --record -j 8 on recovery-10: SIGNOFF PASS, 29 passed, 20 figures recorded (replacing signoff-14's); setup +18.1 ps SS, hold +3.8 ps FF, 131.62 mW, IR 2.23% VSS and 1.38% VDD, skew 43.4 ps, port skew 24.6 ps, goals 9/9; every own check passes; 31 minutes"
release-5,2026-12-23,1d60ea2,signoff,18.1,0.0,3.8,,0,12632,,,,"signoff run signoff/gostyn_ecc_recovery.toml --release -j 8 on recovery-10 (views of 944fe10): SIGNOFF PASS gostyn_ecc-recovery, 30 passed, record 22 of 22 within signoff-15, nothing open; 30 minutes; release 1.3"
signoff-16,2026-12-23,53e303f,signoff,21.9,0.0,2.3,,0,12826,,,,"make signoff in a fresh clone of 53e303f, 1.0 part (layout rebuilt, netlist sha256 8ad168a0, DEF 5d233038): SIGNOFF PASS gostyn_ecc, 29 passed, lock 3/3, record 22/22; power 123.88 mW; own checks pass; 38 minutes"
signoff-17,2026-12-23,53e303f,signoff,21.9,0.0,2.4,,0,12827,4,0,0,"make signoff in the same clone, ECO part (DEF c189dc10): SIGNOFF PASS gostyn_ecc-eco, 30 passed, lock 2/2, frozen 4/4, record 22/22; power 123.78 mW; own checks pass, idle 3.77%; 34 minutes"
signoff-18,2026-12-23,53e303f,signoff,20.9,0.0,2.7,,0,13162,,,,"make signoff in the same clone, grade part (DEF 8251b9b6): SIGNOFF PASS gostyn_ecc-grade, 30 passed, lock 2/2, frozen 2/2, goals 7/7, record 22/22; power 133.61 mW; own checks pass; 37 minutes"
signoff-19,2026-12-23,53e303f,signoff,18.1,0.0,3.8,,0,12632,,,,"make signoff in the same clone, 1.3 part (DEF 11147892, recovery-10): SIGNOFF PASS gostyn_ecc-recovery, 30 passed, lock 2/2, frozen 2/2, goals 9/9, record 22/22; power 131.62 mW; own checks pass (hold buffers 342.4 um2, inputs at FF 11.1 ps or more); 31 minutes; the make exited 0 after 3 h 12 min"
history-1,2026-12-23,821cdb7,gds,-28.5,,,,0,12631.6,0,0,0,"1.4 stage on recovery-10: CONTROL.history_hold through spare_csr_block_1 (flop, OAI22, AND2, inverter, AO32) and spare_failure_history_2's AND2; 15 ties freed, 14 nets routed again; the read-back through spare_csr_block_1's AO32 missed setup by 28.5 ps at SS (own timing with the hand-off SPEF; -43.4 ps in the flow's final report); DEF dd71fedf"
history-2,2026-12-23,821cdb7,gds,14.2,0.0,,,0,12631.6,0,0,0,"history-1 with the read-back's inverter and AO32 from spare_csr_block_0, beside the AO332 that drives csr_rsp_data[1]: the read-back keeps +53.2 ps, every touched path over 20 ps at SS and 71 ps of hold at FF; every own check passes; DEF 256f0487"
so-history-1,2026-12-23,821cdb7,signoff,18.1,0.0,3.4,,0,12632,0,15,0,"signoff run --only logic,timing,layout,decks on history-2: SIGNOFF PARTIAL, 22 passed, none failed; frozen 3/3 (base layers, pins, outline), equiv, rtl, lvs, drc pass; hold at FF +3.4 ps on dfi_rd_data[572], 0.4 ps under 1.3's because sign-off's port reference moved to a register 0.4 ps earlier at FF; 33 minutes at 6 jobs"
history-3,2026-12-23,821cdb7,gds,14.2,0.0,,,0,12631.6,0,0,0,"history-2 with spare_dfi_ingress_0's buffer between input3209 and u_dfi_ingress.d0_data[572]: 16 ties freed, 16 nets routed again and 8 more moved by the router; layout of release 1.4 (DEF 62eae953, netlist d40ee326); stage as committed in 377eede"
so-history-2,2026-12-23,821cdb7,signoff,18.1,0.0,4.6,,0,12632,0,16,0,"signoff run --only slack,frozen on history-3: SIGNOFF PARTIAL, 2 passed; setup +18.1 ps SS, hold +4.6 ps FF (worst now region_shift[4] to the mode table's read_enable_q, 1.3's second worst); 0 cells added, moved or resized, 16 removed, 40 nets rerouted"
signoff-20,2026-12-23,377eede,signoff,18.1,0.0,4.6,,0,12632,0,16,0,"signoff run signoff/gostyn_ecc_history_hold.toml --record -j 8 on history-3: SIGNOFF PASS gostyn_ecc-history-hold, 29 passed, 20 figures recorded; setup +18.1 ps SS, hold +4.6 ps FF, 131.62 mW, frozen 3/3, goals 7/7, bench 16/16, gatesim 24/24, mutants and coverage pass; 32 minutes, peak 20.2 GB in its process tree"
signoff-21,2026-12-23,90e933c,signoff,21.9,0.0,2.3,,0,,,,,"make signoff SIGNOFF_LANES=2 SIGNOFF_LANE_JOBS=6 HOLD_SIGNOFF_ARGS=--release in a fresh clone, 1.0 part (netlist 8ad168a0, DEF 5d233038): SIGNOFF PASS gostyn_ecc, 29 passed, lock 3/3, record 22/22; 123.88 mW; own checks pass; 31 minutes at 6 jobs beside the ECO's run"
signoff-22,2026-12-23,90e933c,signoff,21.9,0.0,2.4,,0,,,,,"Same make, 1.1 part (DEF c189dc10): SIGNOFF PASS gostyn_ecc-eco, 30 passed, frozen 4/4, record 22/22; 123.78 mW; own checks pass; 31 minutes"
signoff-23,2026-12-23,90e933c,signoff,20.9,0.0,2.7,,0,,,,,"Same make, 1.2 part (DEF 8251b9b6): SIGNOFF PASS gostyn_ecc-grade, 30 passed, frozen 2/2, goals 7/7, record 22/22; 133.61 mW; own checks pass; 27 minutes"
signoff-24,2026-12-23,90e933c,signoff,18.1,0.0,3.8,,0,12632,,,,"Same make, 1.3 part (DEF 11147892): SIGNOFF PASS gostyn_ecc-recovery, 30 passed, frozen 2/2, goals 9/9, record 22/22; 131.62 mW; own checks pass; 32 minutes"
release-6,2026-12-23,90e933c,signoff,18.1,0.0,4.6,,0,12632,0,16,0,"Same make, 1.4 part with --release (DEF 62eae953, history-3): SIGNOFF PASS gostyn_ecc-history-hold, 30 passed, lock 2/2, frozen 3/3, goals 7/7, record 22/22 within signoff-20, nothing open; 131.62 mW; own checks pass; 28 minutes; release 1.4; the make exited 0 after 2 h 40 min"
mend-1,2026-12-23,3b18fba,gds,25.4,0.0,,,,,,,,"Work tree on 3b18fba with the four RTL mends and the read buffer as in 1.4: the release flow end to end (synthesis 57,334 cells, estimate -126 ps) in about five minutes; flow report setup +25.4 ps; superseded by the wrapper registers"
mend-2,2026-12-23,5a36673,floorplan,,,,,,,,,,"Wrapper registers with the forward hit on the gated array write: the floorplan repair buffered scan_en through inverters and the scan swap stopped (FLW-0132, clock gate SE not on scan_en)"
mend-3,2026-12-23,5a36673,gds,-12.9,-12.9,,,0,,,,,"Forward hit on the registered write enable (61,208 cells, 19,567 registers): flow report -12.9 ps on scan_en into a unit gate SE, a path that no sign-off mode times; sign-off slack (so-mend-3) setup +15.8 ps, hold -0.8 ps on dfi_rd_data[168] at FF"
mend-4,2026-12-23,3123d55,gds,16.4,0.0,,,0,,,,,"DFI inputs aimed 13 ps above the budget for hold: sign-off slack (so-mend-4) setup +26.1 ps, hold +4.7 ps, frozen 2/2 against 1.4; own input hold host 14.9, DFI 19.8, ring 10.0 ps (under 10)"
mend-5,2026-12-23,7d293d1,gds,15.8,0.0,,,0,13754.3,,,,"Ring inputs aimed 8 ps: sign-off slack (so-mend-5) setup +24.1 ps, hold +6.3 ps; own input hold host 20.1, DFI 23.8, ring 12.7 ps; skew 71.7 ps, insertion 275.2 ps, mean 242.5 ps (SS); hold buffers 3.54%, SLVT 14.46%; DEF be436df0; the layout of 1.5"
so-mend-3,2026-12-23,5a36673,signoff,15.8,,-0.8,,,,,,,"signoff run --only slack,electrical on mend-3: hold/func/FF -0.76 ps on dfi_rd_data[168] (1 of 42,799 endpoints), electrical pass"
so-mend-4,2026-12-23,3123d55,signoff,26.1,,4.7,,,,,,,"signoff run --only slack,electrical,frozen on mend-4 (frozen first failed on a start DEF of pins alone: it needs cells, so the start became 1.4's whole routed DEF rebuilt by make reference)"
so-mend-5,2026-12-23,7d293d1,signoff,24.1,,6.3,,,,,,,"signoff run --only slack,electrical on mend-5: both pass"
signoff-25,2026-12-23,3bab7c4,signoff,24.1,0.0,6.3,,0,13754,,,,"Recording run on mend-5: SIGNOFF PASS gostyn_ecc-1.5, 29 passed; frozen 2/2 against 1.4; 134.32 mW; mutants 28/30 and 19/20 with a new survivor 92 (last_taken_read stuck at 0), which the next bench catches"
signoff-26,2026-12-24,f967915,signoff,24.1,0.0,6.3,,0,13754,,,,"Recording run on mend-5 with the in-flight check in the convert run: SIGNOFF PASS gostyn_ecc-1.5, 29 passed; mutants 28/30 and 20/20 (survivors 19, 25); coverage 99.19/98.91%; about 40 minutes at 8 jobs"
equiv-mend-5,2026-12-23,7d293d1,equivalence,,,,,,,,,,"make recovery-equivalence: the project's own equivalence job proves mend-5's routed netlist equal to the RTL (EQUIVALENT, exit 0)"
signoff-27,2026-12-24,eadd3dc,signoff,24.1,0.0,6.3,,0,13754,,,,"make signoff in a fresh clone of eadd3dc, not recording: layout rebuilt with DEF be436df0 (the same as mend-5), SIGNOFF PASS gostyn_ecc-1.5 with 29 passed (lock not applicable away from the locked copies), record 47 of 47 against signoff-26; all 11 own checks PASS (skew 72.9 ps, insertion 276.2 ps, mean 242.5 ps at SS, scan input hold 17.1 ps); make exited 0 after 2 h 14 min; make recovery-clock-report-doc RUN=signoff-27 wrote the clock report"
equiv-signoff-27,2026-12-24,eadd3dc,equivalence,,,,,,,,,,"make recovery-equivalence in the clone of signoff-27, after make signoff: the routed netlist proved equal to the RTL (EQUIVALENT, exit 0)"
release-7,2026-12-24,4933f20,signoff,24.1,0.0,6.3,,0,13754,,,,"make signoff RECOVERY_SIGNOFF_ARGS=--release in a fresh clone of 4933f20 beside the locked copies: layout rebuilt with DEF be436df0, SIGNOFF PASS gostyn_ecc-1.5 with 30 passed (lock 1 of 1, record 47 of 47 against signoff-26), the release run of 1.5; all 11 own checks PASS with the figures of signoff-27; make exited 0 after 1 h 59 min"
release-8,2026-12-25,80afc63,signoff,24.1,0.0,6.3,,0,13754,,,,"make signoff RECOVERY_SIGNOFF_ARGS=--release in a fresh clone of 80afc63 beside the locked copies, the bench with the ring lookups part and the RTL unchanged: layout rebuilt with DEF be436df0, SIGNOFF PASS gostyn_ecc-1.5 with 30 passed (lock 1 of 1, record 47 of 47, coverage 99.19% and 98.91%, mutants 28 of 30 and 20 of 20, gate-level 24 of 24); all 11 own checks PASS with the figures of signoff-27; make exited 0 after 1 h 55 min"

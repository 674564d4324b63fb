run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,util_pct,note
rel_slice_place,2026-12-25,1b8ec49,partition,5_2_detail_place,107,0,,0,,4112,52,ideal clock; flow SDC at SS; hold not timed
rel_slice_first_route_1,2026-12-25,c8768a0+,partition,6_final,35,0,-0.6,0,0,4990,55.7,sign-off; 157 ports without buffer; 15 clock pins at 138 ps at TT
rel_slice_first_route_2,2026-12-25,d0470e4+,partition,6_final,13,0,-5.7,0,0,4833,55.0,sign-off; port buffers and delay cells for hold; 15 macro inputs miss hold at FF
rel_slice_first_route_3,2026-12-25,404fbf8+,partition,6_final,26,0,2.6,0,0,4805,54.9,sign-off; macro clock buffer beside the leaf buffer; one far flop at 73 ps clock slew at TT
rel_slice_first_route_4,2026-12-25,a4923a2+,partition,6_final,26,0,0.7,0,0,4799,54.8,sign-off; clock pins over 80 ps at SS buffered; all but record pass; mutants open
rel_top_place,2026-12-25,39d65af,top,4_global_place,-2.4,,,,,927,,"ideal clock; func,  shift and bist clean,  capture misses by 2.4 ps on rst_n to relack_valid; 14, 651 cells with port buffers"
rel_top_first_route_1,2026-12-25,36cb76d+,top,6_final,-26.5,-26.5,-122.5,0,43242,1975,86.4,sign-off FAIL (20 checks pass); hold misses at ports and in shift; V6 spacing in grid via stacks; 82 unconnected supply pins; lockup slews; gatesim assertion before reset
rel_top_route_2,2026-12-25,013b24b+,top,6_final,10.8,0,-19.1,0,0,1857,86,flow report on extracted parasitics with the flow SDC (no sign-off); scan ports fixed; hold misses at TT and FF on slice-edge ports; 8 nets over 320 ps slew at SS; partition views of the previous slice layout
rel_slice_rebuild_2,2026-12-25,fdc8740,partition,6_final,17.3,0,3.2,0,0,4754,54.6,sign-off OPEN: only ir (VSS 0.603% over the walks with M5 0.312 um every 5.4 um); record written
rel_top_route_3,2026-12-25,1297850+,top,6_final,-9.2,-9.2,-5.9,0,0,2259,86.5,sign-off FAIL (26 checks pass): ir 2.94% VDD and 2.81% VSS against 1.8%; hold -5.9 ps at SS from u_slice6; capture output setup -9.2 ps rst_n to relack_valid; DRC and clocks pass; on rel_slice_rebuild_2
rel_slice_rebuild_4,2026-12-25,61c6984,partition,6_final,-10.2,-10.2,5.2,0,0,4692,54.3,sign-off FAIL: drop 0.30% with M5 every 2.7 um; one endpoint rst_n to the walk gate ENA at -10.2 ps in func and capture at SS
rel_slice_eco_1,2026-12-25,627f3c8,partition,6_final,26.7,0,6.5,0,9428,4692,54.3,sign-off FAIL: the ECO wrote its database after extraction; 10 M2 patches missing from the GDS and 9428 spacing and enclosure markers; timing passes
rel_slice_eco_2,2026-12-25,e0aa6b6,partition,6_final,26.7,0,6.5,0,0,4692,54.3,SIGNOFF PASS: 28 checks pass; drop 0.300% VSS and 0.286% VDD; clock-pin slew 37.2 ps at TT; figures recorded in runs/signoff.csv
rel_top_route_4,2026-12-25,647756c,top,6_2_global_route,15.4,0,25.0,0,,,,stopped in detailed routing: dense M7 over the partitions only; global route 23 s (948 s with dense M7 everywhere); views from the flow's own extraction
rel_top_route_5,2026-12-25,c64a0b9,top,6_1_cts,-18.3,-707.1,14.2,,,,,stopped after the tree: views from sign-off's parasitics; top registers balanced to the view's longest clock path left the slice inputs 18 ps short at SS
rel_top_route_6,2026-12-25,ac9881e,top,6_final,-3.0,-3.0,2.7,0,1559,,86.4,sign-off FAIL: capture output setup -3.0 ps rst_n to rel_ready; slew 327 ps on one pin; one M3 router marker; DRC 1201 M7.W.2 (1.088 um M7 straps) and 358 M4.W.3 (partition macro vias); drop 1.51% VDD and 1.33% VSS passes
rel_top_eco_1,2026-12-25,36cfd70,top,6_4_eco,0.0,0,2.6,0,1559,2063,86.4,sign-off FAIL on DRC only once stale pending rows are set aside: slack slew and routing pass; setup 0.0 ps is the lockup latches' borrowing; clock-pin slew 52.5 ps at TT; drop 1.51% VDD and 1.33% VSS; 17797 placed cells
rel_top_route_7,2026-12-25,a159855,top,6_final,0.0,0,1.8,0,366,2052,86.4,SIGNOFF OPEN: 28 checks pass; open only drc rule M4.W.3 (366 markers on the partitions' macro supply pins; tool row with own check); setup 0.0 ps is the lockup latches' borrowing and +13.6 ps at the slice inputs; drop 1.54% VDD and 1.47% VSS; clock-pin slew 56.5 ps at TT; figures recorded in runs/signoff.csv
rel_top_route_8,2026-12-25,d510df4+,top,6_2_global_route,0.0,0,,,,,87,stopped: wide-M6 trunk of 220 um segments with a 25 ps register lead; a spacing rule on the wide M6 stopped global routing (GRT-0229); with width alone the partition pins came to 419 ps at SS (526 before) but the register groups were 94 ps apart at FF on the placement-estimate balance and hold repair ran away (3516 endpoints at -170 ps)
rel_top_route_9,2026-12-25,8538645*,top,6_final,0.0,0,8.5,0,366,2635.6,86.7,flow of commit 8538645 in a work tree with the same settings (comments differ); sign-off: all timing passes; DRC M4.W.3 366 (tool row); record failed on cell area 2635.6 um2 (hold buffers); flat timing passes every mode and corner (hold 4.2 ps at FF); slice inputs +25.8 ps setup at SS and +8.5 ps hold at FF through the derated views
rel_top_route_10,2026-12-26,8538645,top,6_final,0.0,0,8.6,0,366,2635.6,86.7,SIGNOFF OPEN: 28 checks pass; open only DRC M4.W.3 (366 markers; tool row with own check); setup 0.0 ps is the lockup latches' borrowing and +25.6 ps at the slice inputs; hold 8.6 ps at FF; drop 1.54% VDD and 1.47% VSS; clock-pin slew 38.7 ps at TT; 25847 placed cells; figures recorded in runs/signoff.csv
rel_slice_eco_2 (bench 2c14c64),2026-12-25,8538645,partition,6_final,26.7,0,6.5,0,0,4691.8,54.3,"SIGNOFF PASS again on the same layout with the bench of commit 2c14c64 (report acceptance with bank conflicts,  walk branch stop,  R12 worst case); mutants 28 of 30 and 20 of 20; figures recorded in runs/signoff.csv"
rel_slice_release_1_0,2026-12-26,1c5a831,partition,6_final,26.7,0,6.5,0,0,4691.8,54.3,"release run of release 1.0 (make signoff RECORD=1 from a clean clone): SIGNOFF PASS; layout and figures equal rel_slice_eco_2; figures recorded in runs/signoff.csv"
rel_top_release_1_0,2026-12-26,1c5a831,top,6_final,0.0,0,7.7,0,366,2631.5,86.7,"release run of release 1.0: SIGNOFF OPEN, 28 checks pass; open only DRC M4.W.3 (366 markers; tool row with own check); setup 0.0 ps is the lockup latches' borrowing and +16.5 ps at the slice inputs; hold +9.2 ps at the slice inputs; flat hold 5.1 ps at FF; clock-pin slew 57.8 ps at TT; 25848 placed cells; figures recorded in runs/signoff.csv"
rel_slice_budget_1,2026-12-26,389a830,partition,6_final,38.3,0,7.2,0,0,4745.7,54.6,"trial on branch budget beside the release run: slice-edge inputs keep 60 ps more (input delay 560); SIGNOFF PASS (29 checks); tagr_scope slack against the old budget 29.6 -> 304.8 ps; 4359 HB hold cells against 3834"
rel_top_budget_1,2026-12-26,389a830,top,6_final,0.0,0,6.4,0,366,2443.3,86.6,"trial on branch budget, no register lead, on rel_slice_budget_1: sign-off timing passes in every mode and corner; FAIL on record only (figures moved, nothing recorded) and DRC M4.W.3 (tool row); 6791 hold buffers inserted against 9542; 23070 placed cells; slice inputs +18.8 ps setup (rpt_valid) and +6.4 ps hold"
rel_slice_clock_1,2026-12-26,04a0a55,partition,6_final,13.7,0,9.7,0,0,4629.5,54.1,"make signoff from the commit (not a release run): SLVT clock cells, slice-edge inputs 525/-15 ps; SIGNOFF PASS (29 checks); insertion 276.2 ps and skew 77.5 ps at SS (1.0: 411, 92); 30680 placed cells; 3276 HB hold cells; clock-pin slew 52.3 ps at TT; 0 router markers after detailed route and ECO"
rel_top_clock_1,2026-12-26,04a0a55,top,6_final,9.6,0,13.0,0,374,2023.6,86.4,"make signoff from the commit (not a release run) on rel_slice_clock_1: SLVT trunk and trees, no register lead; SIGNOFF FAIL on record alone (cell area 2023.6 against the recorded 2631.5) besides the M4.W.3 tool row (374 markers); partitions' clock pins 328.8 ps at SS; insertion 635 ps, skew 287 ps; 17590 placed cells; 1288 hold buffers; clock-pin slew 42.5 ps at TT; flat hold 10.4 ps at FF; power 394.7 mW; 0 router markers after detailed route and ECO"
rel_top_pdn_trial,2026-12-26,86443b7,top,6_4_eco,11.3,0,62.1,0,,,,"trial of two cuts a rail stack on six threads, on rel_slice_clock_1's views, to the ECO stage: detailed route 2313 markers in the first pass and none in the fifth (3094 and the eighth in rel_top_clock_1); ECO re-route 2244 to none in five passes; no sign-off"
rel_slice_release_1_1,2026-12-26,15c0bb3,partition,6_final,13.7,0,9.7,0,0,4629.5,54.1,"first release run of release 1.1 (make signoff RECORD=1 from a fresh clone): SIGNOFF PASS (28 checks, lock included); every stage's database byte for byte that of rel_slice_clock_1; figures not recorded, since the top failed"
rel_top_release_1_1,2026-12-26,15c0bb3,top,6_final,9.1,0,5.6,0,374,2034.2,86.4,"first release run of release 1.1: SIGNOFF FAIL on clocks (clock-pin slew 62.3 ps at TT at exact_request[0]_reg/CLK, 3 pins over 60: a clk_reg leaf 70.7 um from its registers) besides the M4.W.3 tool row (374); 0 router markers after detailed route and ECO; 17744 placed cells; 1435 hold buffers; power 394.7 mW; own checks on sign-off not run; see runs/release_1_1_run_1.rst"
rel_slice_leaf_1,2026-12-26,8d915de,partition,6_final,19.7,0,7.8,0,0,4636.8,54.1,"trial on branch leaf_rvt from rel_slice_clock_1's detailed route: leaf clock buffers in RVT in the ECO, hold endpoints under 12 ps mended before repair; SIGNOFF FAIL on clocks (one clock pin 61.8 ps at TT); power 47.9 mW (48.6), clock power 3.09 mW (3.81); insertion 288.3 ps; hold 7.8 ps at a writeback macro input"
rel_top_leaf_1,2026-12-26,89f5b90,top,6_final,0.0,0,6.6,0,366,2010.6,86.4,"trial on branch leaf_rvt on rel_slice_leaf_1, registers balanced to the views' mean register: SIGNOFF FAIL on clocks (74.4 ps at exact_request[0]_reg/CLK, 5 pins over) and levels besides the M4.W.3 tool row; power 389.2 mW; setup 0.0 ps is lockup latch borrowing; 0 router markers after detailed route and ECO"
rel_slice_leaf_2,2026-12-27,389515b,partition,6_final,14.1,0,12.4,0,0,4656.3,54.2,"trial 2 on branch leaf_rvt from rel_slice_clock_1's detailed route: RVT leaves except one kept SLVT for slew, ECO hold margin 15 ps; SIGNOFF FAIL on electrical alone (a mended delay cell at a macro's corner, 347 ps slew at SS); hold 12.4 ps; clock-pin slew 50.4 ps; power 47.9 mW; skew 94.0 ps"
rel_top_leafpos_1,2026-12-27,a7beb06,top,6_final,2.2,0,-8.8,0,,,,"trial of the leaf move on the release run's placed top: sign-off slack FAILS hold at FF (-8.8 ps, 217 endpoints; the rest of the run not read); setup from the flow's final report: the clk_reg leaf moved to its registers; 0 router markers after detailed route and ECO; register groups at SS 562.6 to 640.4 ps against 601.2 to 637.1 in the release run from the same tree-stage estimate; hold -3.7 ps at FF (core1 group into a shift-group scan input)"
rel_top_ecohold_1,2026-12-27,529b2f1,top,6_final,-18.3,-86.1,16.3,0,,2197.4,,"trial on rel_top_leafpos_1's detailed route: hold repaired on the detailed route's extraction ahead of the ECO (20 ps at FF), no rebalance; flow's final extraction: setup -18.3 ps at SS (rst_reg_n to s_axil_arready through nine hold buffers that the ECO timed with no wire), hold +16.3 ps at FF; 2044 hold cells for shift at FF; 19976 placed cells; 0 router markers; not signed off; see runs/top_routed_balance.rst"
rel_top_rebalance_1,2026-12-27,01184d8,top,6_final,8.2,0,10.4,0,366,2108.3,86.4,"trial on rel_top_leafpos_1's detailed route with the ECO stage's rebalance and hold sessions on the extraction: sign-off slack and clocks pass (setup +8.2 ps at SS, hold +10.4 ps at FF); FAIL on levels (no partition run in that folder) and record, M4.W.3 tool row open (366); groups 583.7 to 584.8 ps at SS; 18759 placed cells; 0 router markers"
rel_slice_leaf_3,2026-12-27,b363b4c,partition,6_final,22.9,0,9.4,0,0,4656.3,54.2,"RVT-leaf trial 3 from rel_slice_clock_1's detailed route: SIGNOFF PASS; hold +9.4 ps at FF in bist at u_bank1.u_macro/addr_in[1] behind an RVT leaf; skew 94.2 ps; 47.9 mW"
rel_slice_leaf_4,2026-12-27,557bef0,partition,6_final,17.3,0,12.9,0,0,4645.5,54.1,"RVT-leaf trial 4, memories' leaves in SLVT, from rel_slice_clock_1's detailed route: SIGNOFF PASS; insertion 287.7 ps, skew 94.0 ps at SS (one leaf kept SLVT for slew); clock-pin slew 51.0 ps; 47.9 mW; 30923 placed cells"
rel_top_leaf_3,2026-12-27,6b925a7+01184d8,top,6_final,0.0,0,14.8,0,366,2002.7,86.4,"top from synthesis on rel_slice_leaf_3's views with the ECO stage's rebalance and hold sessions, balanced to the views' midpoint: sign-off FAIL on record alone (cell area against 1.0's recorded figure) besides the M4.W.3 tool row; setup 0.0 ps is latch borrowing; power 389.0 mW; 17372 placed cells; clock-pin slew 24.0 ps; 0 router markers after detailed route and ECO"
rel_top_leaf_4,2026-12-27,b15d4e8,top,6_final,-2.9,-2.9,,0,,2070.4,86.4,"top from the tree stage on rel_slice_leaf_4's views, balanced to the mean register that the views carry: sign-off slack FAILS setup by 2.9 ps at SS in func, capture and bist (east partition's lockup latch to u_release.entry_scope[0][2]_reg/SI through ten RVT repeaters); flow's final report hold +18.4 ps at FF; 18021 placed cells; 0 router markers after detailed route and ECO"
rel_top_leaf_4_vt,2026-12-27,a6e705f,top,6_final,0.0,0,14.8,0,392,2070.4,86.4,"rel_top_leaf_4's ECO database through the ECO stage's last Vt swap (ten repeaters of the failing scan stitch to SLVT) and the final stage: sign-off FAIL on record alone (trial cell area against 1.0's recorded figure) besides the M4.W.3 tool row (392); setup 0.0 ps is latch borrowing; power 389.2 mW; clock-pin slew 21.3 ps; 18021 placed cells"
rel_slice_release_1_1_2,2026-12-27,b5ce510,partition,6_final,17.3,0,12.9,0,0,4645.5,54.1,"release 1.1's release run (make signoff RECORD=1 from a fresh clone): SIGNOFF PASS, 28 checks, lock included; every database byte for byte as rel_slice_leaf_4 up to the final DEF; insertion 287.7 ps, skew 94.0 ps at SS (92 in 1.0: missed); clock-pin slew 51.0 ps at TT; 47.9 mW, clock 3.13 mW; 30923 placed cells; 0 router markers after detailed route and ECO"
rel_top_release_1_1_2,2026-12-27,b5ce510,top,6_final,0.0,0,14.8,0,392,2070.4,86.4,"release 1.1's release run on the partitions above: SIGNOFF OPEN on the M4.W.3 tool row alone (392 markers, all on macro pins by make own-nested-macro-pins), 28 checks passing; databases byte for byte as rel_top_leaf_4 and rel_top_leaf_4_vt; partition clock pins 326.4 ps at SS; insertion 634.4 ps, skew 291.5 ps; clock-pin slew 21.3 ps; 18021 placed cells, 1602 hold buffers; 389.2 mW (388.9 in 1.0: missed); flat hold +12.9 ps at FF; every own check passed"
rel_slice_skew_1,2026-12-27,b5ce510+,partition,6_4_eco,,,,,,,,"trial on rel_slice_leaf_4's detailed route: the leaf kept in SLVT for slew sized up in RVT; its clock pins read 78.2 ps at SS as BUFx12f, 89.8 as BUFx16f and 83.0 as BUFx24 (bound 65), so it went back to SLVT; stopped once printed, four threads, not committed"
rel_slice_rebuild_1_0_power,2026-12-27,1c5a831,partition,6_final,,,,0,,4690.5,,"release 1.0's partition flow rebuilt on this machine beside the release run, for its clock power (sign-off power check alone): 47.825 mW, clock 2.986 mW; 31244 placed cells, as the rebuild on another machine and not release 1.0's 31256"
rel_slice_drc_seed1,2026-12-27,b5ce510,partition,6_final,,,,,0,,,"sign-off DRC alone (--only drc --seed 1) on release 1.1's GDS: 49 of 242 windows, no judged marker; runs/handoff_1_2.rst"
rel_slice_drc_seed2,2026-12-27,b5ce510,partition,6_final,,,,,0,,,"sign-off DRC alone (--only drc --seed 2) on release 1.1's GDS: 49 of 242 windows, no judged marker; runs/handoff_1_2.rst"
rel_slice_drc_seed3,2026-12-27,b5ce510,partition,6_final,,,,,0,,,"sign-off DRC alone (--only drc --seed 3) on release 1.1's GDS: 49 of 242 windows, no judged marker; runs/handoff_1_2.rst"
rel_slice_drc_seed4,2026-12-27,b5ce510,partition,6_final,,,,,0,,,"sign-off DRC alone (--only drc --seed 4) on release 1.1's GDS: 49 of 242 windows, no judged marker; runs/handoff_1_2.rst"
rel_top_drc_seed1,2026-12-27,b5ce510,top,6_final,,,,,406,,,"sign-off DRC alone (--only drc --seed 1) on release 1.1's GDS: 448 of 2236 windows, 406 M4.W.3 markers (the tool: row), all on macro supply pins by make own-nested-macro-pins, no other rule; runs/handoff_1_2.rst"
rel_top_drc_seed2,2026-12-27,b5ce510,top,6_final,,,,,600,,,"sign-off DRC alone (--only drc --seed 2) on release 1.1's GDS: 448 of 2236 windows, 600 M4.W.3 markers (the tool: row), all on macro supply pins by make own-nested-macro-pins, no other rule; runs/handoff_1_2.rst"
rel_top_drc_seed3,2026-12-27,b5ce510,top,6_final,,,,,510,,,"sign-off DRC alone (--only drc --seed 3) on release 1.1's GDS: 448 of 2236 windows, 510 M4.W.3 markers (the tool: row), all on macro supply pins by make own-nested-macro-pins, no other rule; runs/handoff_1_2.rst"
rel_top_drc_seed4,2026-12-27,b5ce510,top,6_final,,,,,426,,,"sign-off DRC alone (--only drc --seed 4) on release 1.1's GDS: 448 of 2236 windows, 426 M4.W.3 markers (the tool: row), all on macro supply pins by make own-nested-macro-pins, no other rule; runs/handoff_1_2.rst"
rel_slice_drc_seed5,2026-12-27,b5ce510,partition,6_final,,,,,0,,,"sign-off DRC alone (--only drc --seed 5) on release 1.1's GDS: 49 of 242 windows, no judged marker; runs/handoff_1_2.rst"
rel_slice_drc_seed6,2026-12-27,b5ce510,partition,6_final,,,,,0,,,"sign-off DRC alone (--only drc --seed 6) on release 1.1's GDS: 49 of 242 windows, no judged marker; runs/handoff_1_2.rst"
rel_slice_drc_seed7,2026-12-27,b5ce510,partition,6_final,,,,,0,,,"sign-off DRC alone (--only drc --seed 7) on release 1.1's GDS: 49 of 242 windows, no judged marker; runs/handoff_1_2.rst"
rel_slice_drc_seed8,2026-12-27,b5ce510,partition,6_final,,,,,0,,,"sign-off DRC alone (--only drc --seed 8) on release 1.1's GDS: 49 of 242 windows, no judged marker; runs/handoff_1_2.rst"
rel_top_drc_seed5,2026-12-27,b5ce510,top,6_final,,,,,558,,,"sign-off DRC alone (--only drc --seed 5) on release 1.1's GDS: 448 of 2236 windows, 558 M4.W.3 markers (the tool: row), all on macro supply pins by make own-nested-macro-pins, no other rule; runs/handoff_1_2.rst"
rel_top_drc_seed6,2026-12-27,b5ce510,top,6_final,,,,,570,,,"sign-off DRC alone (--only drc --seed 6) on release 1.1's GDS: 448 of 2236 windows, 570 M4.W.3 markers (the tool: row), all on macro supply pins by make own-nested-macro-pins, no other rule; runs/handoff_1_2.rst"
rel_top_drc_seed7,2026-12-27,b5ce510,top,6_final,,,,,658,,,"sign-off DRC alone (--only drc --seed 7) on release 1.1's GDS: 448 of 2236 windows, 658 M4.W.3 markers (the tool: row), all on macro supply pins by make own-nested-macro-pins, no other rule; runs/handoff_1_2.rst"
rel_top_drc_seed8,2026-12-27,b5ce510,top,6_final,,,,,426,,,"sign-off DRC alone (--only drc --seed 8) on release 1.1's GDS: 448 of 2236 windows, 426 M4.W.3 markers (the tool: row), all on macro supply pins by make own-nested-macro-pins, no other rule; runs/handoff_1_2.rst"
rel_slice_release_1_2,2026-12-28,6c79137,partition,6_final,17.3,0,12.9,0,0,4645.5,54.1,"release 1.2's release run (make signoff RECORD=1 from a fresh clone, 2026-12-27 21:29 to 2026-12-28): SIGNOFF PASS, 28 checks, lock included; every stage output byte for byte as rel_slice_release_1_1_2 (SPEF without its date line); recorded figures unchanged; 0 router markers after detailed route and ECO"
rel_top_release_1_2,2026-12-28,6c79137,top,6_final,0.0,0,14.8,0,392,2070.4,86.4,"release 1.2's release run on the partitions above: SIGNOFF OPEN on the M4.W.3 tool row alone (392 markers, tried again with sign-off 1.6d; all on macro pins by make own-nested-macro-pins), 28 checks passing; every stage output byte for byte as rel_top_release_1_1_2 (SPEF without its date line); recorded figures unchanged; every own check passed"
rel_slice_spares_1,2026-12-28,51e96a0,partition,6_4_eco,31.9,0,-3.3,0,1,,,"release 1.2's databases to detailed placement, then 19 spare groups (646 spares, 81.4 um2): tree split no upper net, ECO swapped 568 leaves to RVT with none kept in SLVT; ECO full re-route left 1 M3 spacing marker (VSS and net3270 below the channel of banks 0 and 1), routing the net again (6573c12) left it; slack at the ECO's extraction before repair; runs/spares_1_3.rst"
rel_slice_spares_2,2026-12-28,0c69f6b,partition,6_3_detail_route,21.3,0,14.1,0,1,,,"22 spare groups (748 spares, 94.3 um2), the lower halves of the pairs' channels kept out: detailed route left 1 M3 spacing marker (VSS and net3293 at 140.5 45.3 in the crossbar band); slack of the global route's repair; runs/spares_1_3.rst"
rel_top_spares_trial_1,2026-12-28,6573c12,top,6_final,0.0,0,19.1,0,366,2145.8,86.5,"trial on release 1.2's partition views and GDS, 55 spare groups, far spare flops on chains from group to group: sign-off 26 checks passed (constrained, clocks, lvs, equiv and gatesim among them), levels and record failed as the trial holds no partition run, DRC open on 366 M4.W.3 markers; clock skew 1.44 ns from the chains' flops; runs/spares_1_3.rst"
rel_top_spares_trial_2,2026-12-28,2335096,top,6_final,0.0,0,17.0,0,0,,,"trial on release 1.2's partition views and GDS, 56 spare groups, far spare flops on spines of clock buffers: 0 router markers after detailed route and ECO; latest spare flop 1176.4 ps at SS against a mean of 606.1 (1772.1 on the chains of trial 1); sign-off not run; runs/spares_1_3.rst"
rel_slice_release_1_2_1,2026-12-28,59d2c14,partition,6_final,30.5,0,14.3,0,0,4683.4,54.2,"release run: SIGNOFF PASS; skew 90.5 ps at SS; runs/release_1_2_1_run.rst"
rel_top_release_1_2_1,2026-12-29,a0d39c5,top,6_final,0.0,0,13.5,0,357,2145.5,,"release run, second invocation after the grid points: SIGNOFF FAIL on die_area_um2 (221,190 against 221,000), open on M4.W.3; own checks and hand-off passed; runs/release_1_2_1_run.rst"
rel_slice_release_1_2_1_run_2,2026-12-29,c9645c2,partition,6_final,31.7,0,13.0,0,0,4705.7,54.4,"second release run, outline fixed at release 1.2's: SIGNOFF PASS; skew 58.5 ps at SS; runs/release_1_2_1_run_2.rst"
rel_top_release_1_2_1_run_2,2026-12-29,cd05ce3,top,6_final,0.0,0,1.1,0,374,2157.2,86.5,"second release run, second invocation after the north strip was fixed: die 220,750 um2; sign-off failed only on the stale die-area pending row, then SIGNOFF OPEN (29 passed) with the row taken out, open on M4.W.3; own view check failed on s_axil_rdata at SS (1.25 ps against 1 ps); runs/release_1_2_1_run_2.rst"

run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
r01,synthesis,,,,,,14099,73407,r01_clock_gating.rst
r02,detailed placement,-64.5,-2448.5,6.8,18 tracks over 115%,not run,15796,78383,r02_first_placement.rst
r03,detailed placement,-399.7,-39772.0,11.7,57 tracks over 115%,not run,15485,73301,r03_synthesis_effort.rst
r04,detailed placement,-62.2,-2950.6,6.8,54 tracks over 115%,not run,15827,78815,r04_repair_price.rst
r05,detailed placement,-336.7,-16282.7,11.4,5 tracks over 115%,not run,15572,75529,r05_synthesis_derate.rst
r06,synthesis,,,,,,12777,59810,r06_radix.rst
r07,detailed placement,-369.8,-96726.4,11.4,5 tracks over 115%,not run,15599,75956,r07_physical_synthesis.rst
r08,detailed placement,-459.9,-23164.7,3.0,86 tracks over 115%,not run,15556,75069,r08_early_signoff.rst
r09,detailed placement,-364.4,-17809.4,12.9,61 tracks over 115%,not run,15571,75239,r09_reachable_ends.rst
r10,detailed placement,-316.9,-14643.3,15.1,20 tracks over 115%,not run,15579,75291,r10_reset_port_delay.rst
r11,detailed placement,-327.1,-3363.9,4.6,13 tracks over 115%,not run,15705,77408,r11_rebuild_operators.rst
r12,detailed placement,-24.8,-113.4,15.0,0 tracks over 115%,not run,16403,80577,r12_target_met.rst
r13,detailed placement,-8.3,-23.3,13.3,0 tracks over 115%,not run,16247,77710,r13_floorplan_order.rst
r14,detailed placement,6.6,0.0,8.6,0 tracks over 115%,not run,14393,64285,r14_final_synthesis_effort.rst
r15,clock tree,1.9,0.0,10.0,not run,not run,15311,72656,r15_first_clock_tree.rst
r16,global route,23.5,0.0,8.3,no overflow message (the log names none),not run,15449,,r15_first_clock_tree.rst
r17,sign-off,8.7,0.0,8.7,none (0 router markers),0 (62 of 308 windows),,,r17_first_signoff.rst
r18,sign-off,10.4,0.0,9.9,none (0 router markers),0 (sampled windows),,59903,r18_second_signoff.rst
r19,sign-off,12.0,0.0,10.2,none (0 router markers),0 (62 of 308 windows),,59903,r19_signoff_open.rst
r20,sign-off (clean checkout),12.0,0.0,10.2,none (0 router markers),0 (62 of 308 windows),,59903,r20_clean_checkout.rst
r21,sign-off,22.9,0.0,8.5,none (0 router markers),0 (sampled windows),,59905,r21_modes_synchronizers.rst
r22,sign-off,15.5,0.0,4.1,none (0 router markers),0 (62 of 308 windows),,59905,r22_signoff_pass.rst
r23,sign-off,15.0,0.0,9.5,none (0 router markers),0 (62 of 308 windows),,59905,r23_signoff_pass.rst
r24,release (clean checkout),15.0,0.0,9.5,none (0 router markers),0 (62 of 308 windows),,59905,r24_release.rst
r21-trial,sign-off trial (--only timing groups; scan_en free in shift),23.4,0.0,9.5,not run,not run,,59905,r21_modes_synchronizers.rst
r22-trial,sign-off trial (--only grid routing drc ir; full V5 arrays),,,,none,16 (M7.W.2),,59905,r22_signoff_pass.rst
r25,sign-off (views by mode),15.0,0.0,9.5,none (0 router markers),0 (62 of 308 windows),,59905,r25_handoff_views.rst
r26,release 1.0.1 (clean checkout),15.0,0.0,9.5,none (0 router markers),0 (62 of 308 windows),,59905,r26_release.rst
r27,DRC draws (--only drc --seed 2 to 15),,,,,0 (235 of 308 windows over 15 draws),,59905,r27_drc_draws.rst
r28,power breakdown (release 1.0.1 layout),,,,,,,59905,r28_power_breakdown.rst
r29-trials,clock tree trials (stage power check),,,,,,,59905,r29_clock_gate_merge.rst
r29,sign-off (gates merged through buffers),27.8,0.0,10.9,none (0 router markers),0 (62 of 308 windows),,59905,r29_clock_gate_merge.rst
r30,sign-off (gates merged through inverter pairs),36.9,0.0,11.6,none (0 router markers),0 (62 of 308 windows),,59905,r29_clock_gate_merge.rst
r31,sign-off (SRAM clocks on the nearest net),25.8,0.0,6.9,none (0 router markers),0 (62 of 308 windows),,59905,r29_clock_gate_merge.rst
r32,sign-off (ECO hold margin 15 ps),25.8,0.0,10.6,none (0 router markers),0 (62 of 308 windows),,59905,r29_clock_gate_merge.rst
r33,release 1.1 (clean checkout),25.8,0.0,10.6,none (0 router markers),0 (62 of 308 windows),,59905,r33_release.rst
r34,sign-off timing at 833 ps of the release 1.1 layout,-50.2,-8856.0,10.6,,,,59905,r34_grade_timing.rst
r35,sign-off timing at 833 ps (layout built at 833 ps),22.8,0.0,13.2,none (0 router markers),not run,,60555,r35_grade_layout.rst
r36,sign-off at 909 ps (ports kept; check-views failed),97.6,0.0,13.0,none (0 router markers),0 (62 of 308 windows),,60555,r35_grade_layout.rst
r37,sign-off at 909 and 833 ps (SRAM clocks at the flops' mean),20.7,0.0,13.4,none (0 router markers),0 (213 of 308 windows in nine draws),,60555,r35_grade_layout.rst
r38,release 1.2 (clean checkout) at 909 and 833 ps,20.7,0.0,13.4,none (0 router markers),0 (62 of 308 windows),,60555,r38_release.rst
r39,DRC on 23 more draws of the release 1.2 layout,,,,,0 (252 of 308 windows in 24 draws),,60555,r39_drc_draws.rst
r40,release 1.2 rebuilt with hold reports (layout unchanged),18.8,0.0,14.9,none (0 router markers),not run,,60555,r40_hold_repair.rst
r41,route (RTL change; chains in tree order; SRAM advance; ECO hold margin 7 ps),9.8,0.0,10.0,none (0 router markers),not run,,60673,r41_hold_fixes.rst
r42,route (hold repair of missed ends only before routing),17.7,0.0,9.5,none (0 router markers),not run,,60673,r41_hold_fixes.rst
r43,route (two hold cells behind each west data input; ECO mends missed ends only),16.3,0.0,9.4,none (0 router markers),not run,,60673,r41_hold_fixes.rst
r44,sign-off at 833 ps (failed electrical on scan_en's tree; rebuilt; record),20.8,0.0,9.4,none (0 router markers),0 (62 of 308 windows),10399,60666,r41_hold_fixes.rst
r45,sign-off at 909 and 833 ps with --record (ECO repairs the test enables' trees),20.8,0.0,9.4,none (0 router markers),0 (62 of 308 windows),10400,60666,r41_hold_fixes.rst
r46,release 1.3 (clean checkout) at 909 and 833 ps,20.8,0.0,9.4,none (0 router markers),0 (62 of 308 windows),10400,60666,r46_release.rst
r47,DRC on 14 more draws of the release 1.3 layout,,,,,0 (231 of 308 windows in 15 draws),,60666,r47_drc_draws.rst
r48,release 1.3 (clean checkout of 9d343ff) at 909 and 833 ps,20.8,0.0,9.4,none (0 router markers),0 (62 of 308 windows),10400,60666,r48_release.rst
r49,release 1.4 base layers with spare cells and revision ties (development build at 833 ps),22.6,0.0,8.2,none,,10551,60554,r49_spares.rst
r50,release 1.4 (clean checkout of 051fe4a) at 909 and 833 ps,32.7,0.0,7.8,none (0 router markers),0 (sign-off's draw),10551,60554,r50_release.rst
r51,metal-only revision on run r49's layout (patch on two spares; M1 to M3 rerouted),22.6,0.0,8.2,none (0 router markers),,10551,60554,r51_revision.rst
r52,release 1.4.1 (clean checkout of 7458ed6 and a4eea5a) at 909 and 833 ps,32.7,0.0,7.8,none (0 router markers),0 (181 of 308 windows in 6 draws),10551,60542,r52_release.rst
r53,spare-cell figures traced: r48 rebuilt against r49 (power by gate and hold-repair record at 909 ps),,,,,,,,r53_spare_figures.rst
r54,DRC on further draws of the release 1.4.1 layout (seeds 8 and 13; seeds 7 and 9 to 12 screened),,,,,0 (203 of 308 windows in 8 draws),,60542,r54_drc_draws.rst
r55,compact derivative floorplan A (all SRAMs north) to global route at 833 ps,5.3,,2.6,2510 edges over adjusted capacity (none over capacity),,,,r55_compact_floorplans.rst
r56,compact derivative floorplan B (child SRAMs in a row) to global route at 833 ps,14.5,,8.2,3256 edges over adjusted capacity (none over capacity),,,,r55_compact_floorplans.rst
r57,compact derivative floorplan C (histogram pair south) routed at 833 ps,12.4,0.0,7.7,1410 edges over adjusted capacity (none over capacity),0 router markers,,,r55_compact_floorplans.rst
r58,compact derivative development build (floorplan C) signed off at 909 ps with its own checks; 833 ps probe,89.4,0.0,6.8,none (1410 edges over adjusted capacity),0 (sign-off's draw),10609,60426,r58_compact_signoff.rst
r59,release 1.5 compact derivative (clean checkout of 85f8946) at 909 ps; release 1.4.1 signed off again; base rebuilt check failed on views,89.4,0.0,6.8,none (0 router markers),0 (111 of 264 windows in 3 draws),10609,60426,r59_release.rst
r60,release 1.4 base layers signed off again (clean checkout of d685a1f; all three final DEFs byte-equal),108.7,0.0,7.8,none (0 router markers),0 (sign-off's draw),10551,60554,r59_release.rst
r61,west inputs' hold traced before the tree and global route repairs of the base and release 1.5; release 1.5's placement to the routing ECO with route_port_budgets and west_clock_buffer and sign-off's slack at 909 ps,94.7,0.0,6.9,,,,,r61_west_hold.rst
r62,register-file derivative floorplans R1 to R5 to global route at 833 ps (R1 and R4 routed with 314 and 330 violations; R5 routed clean),12.1,,3.5,2533 edges over adjusted capacity for R5 (none over capacity; C 1410),0 router markers (R5),,,r62_rf_floorplans.rst
r63,register-file derivative (5d45ee2) signed off at 909 ps in the development tree: SIGNOFF OPEN with power and ir and the power goal pending on the locked limit,99.7,0.0,5.6,none (5865 edges over adjusted capacity),0 (sign-off's draw),10620,60571,r63_compact_rf_signoff.rst
r65,register-file derivative unit power traced against release 1.5 at 909 ps: 6f2391d rebuilt (u_encode 0.091 and u_tree 0.067 mW); its placement seed 2 (0.070 and 0.048); 311bd5b (0.056 and 0.032); timing of 311bd5b at 833 ps by the layout tool,15.5,0.0,7.3,,,,,r65_unit_power.rst
r64,release 1.6 (clean checkout of 5d45ee2 then 4ebc857): every configuration with the release bars by make signoff-release; RELEASE FAIL 5 of 6 (register-file derivative fails only its pending power and ir and power goal),99.7,0.0,5.6,none (0 router markers),0 (113 of 264 windows in 3 draws),10620,60571,r64_release.rst
r66,release 1.7's repairs laid out in the development tree (base layers 6969565; revision and derivatives from d6bf24e): the floorplan stop of the first form of the tree repair; lock design bench mutants coverage of the base; power and ir of the register-file derivative on its own limits; own checks of the base at 909 ps,18.6,0.0,7.8,none,0 router markers,10631,60677,r66_repairs.rst
r67,release 1.7 from a clean checkout (d6bf24e then 069dc2e): the first release attempt refused (record in a release) and the figures of every configuration recorded by partial runs,102.6,0.0,5.1,none,,10631,60605,r67_record.rst
r68,release 1.7 (clean checkout of 66ec334) with the release bars: make signoff-release stopped after the base layers' two configurations (SIGNOFF PASS); the full-size block's metal revision at 909 and 833 ps by its own targets (both SIGNOFF PASS, 31 passed); the derivatives not judged; own checks and faults on byte-equal layouts (compact derivative's u_tree a miss),102.6,0.0,5.1,none,0 (62 of 308 windows),10631,60605,r68_release.rst
r69,release 1.7 (clean checkout of 95d7a5b) with the release bars: make signoff-release RELEASE PASS with all six configurations SIGNOFF PASS; sign-off drc alone at other seeds on the same DEFs (windows 134 of 308 on each full-size layout; 90 and 88 of 264 on the derivatives); CI at cb4cf05,102.6,0.0,5.1,none,0 (134 of 308 windows in 3 draws),10631,60605,r69_release.rst

run,date,revision,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,utilization_pct,cells,note
r01,2026-12-23,base,2eb5ba5,place,0.892,0.00,0.061,908,,1082000,43.44,126386,"outline 2857.5 x 1905 from the 05:13 netlist; planned regions; hot spot at the mouth of gap 2/3 north"
r02,2026-12-23,base,2eb5ba5,place,0.611,0.00,-0.015,20054,,1101361,44.22,128781,"decoder register files in a slab along the band (05:25 netlist); rejected"
r03,2026-12-23,base,2eb5ba5,place,0.928,0.00,0.100,0,,1099701,44.15,128565,"planned regions on the 05:25 netlist; channels 90/120/200/200/134.5 um"
r04,2026-12-23,base,2eb5ba5,place,0.741,0.00,0.051,914,,1098933,44.12,128383,"channels 70/90/240/240/105 um; gap 1/2 south mouth overfills; rejected"
r05,2026-12-23,base,2eb5ba5,place,0.658,0.00,-0.023,0,,1100624,44.19,128660,"r03 with routability-driven placement; tracks over 115% 30907 to 21754"
r06,2026-12-23,base,2eb5ba5,place,0.336,0.00,0.043,3097,,1099957,44.16,128716,"channels 70/120/225/225/105 um; output units in the east margin overfill it"
r07,2026-12-23,base,2eb5ba5,place,0.457,0.00,-0.057,674,,1100572,44.18,128592,"channels 80/120/220/220/105 um; east margin free; chains stitched; 1462 short without routability-driven placement"
r08,2026-12-23,base,2eb5ba5,place,-0.765,-27.92,-0.047,29580,,1101075,44.20,128602,"decoder register files in a box of the band at gap 2/3; rejected"
r09,2026-12-23,base,2eb5ba5,place,0.517,0.00,-0.014,0,,1099681,44.15,128528,"channels 90/120/200/200/134.5 um; east margin free; routability-driven; chains stitched; chosen"
r10,2026-12-23,base,2eb5ba5,place,-0.090,-0.09,0.076,1058,,1083500,43.50,125375,"first ci-flow on the 05:58 RTL; core reset buffered as a 30-buffer chain"
r10a,2026-12-23,base,2eb5ba5,place,-3.903,-111.39,0.076,1823,,1085383,43.57,126859,"r10 netlist with set_max_fanout 24 for repair; rejected"
r10b,2026-12-23,base,2eb5ba5,place,-1.971,-94.22,0.076,1027,,1090926,43.80,125419,"r10 netlist with repair_timing before legalization; rejected"
r10c,2026-12-23,base,2eb5ba5,place,0.277,0.00,0.076,943,,1083662,43.51,125370,"r10 netlist with one reset buffer per unit; kept"
r11,2026-12-23,base,2eb5ba5,place,-0.607,-0.61,0.045,775,,1083066,43.48,125316,"06:08 RTL; axil_rst_n pin to its synchronizer 0.61 ns over 5 ns; one RTL-to-placed equivalence proof ran out of 900 s"
r12,2026-12-23,base,2eb5ba5,place,-7.980,-673.83,-0.118,0,,1082387,43.45,125209,"06:15 RTL; synchronizers by the reset pins; rst_n timed through the test bypass merged into an a222oi"
r13,2026-12-23,base,2eb5ba5,place,-1.159,-28.74,-0.121,2310,,1085297,43.57,125273,"06:24 RTL; reset_sync kept apart; reset release tree across the die; equivalence in two proofs passes"
r14,2026-12-23,base,2eb5ba5,place,0.811,0.00,-0.121,1393,,1084618,43.54,125291,"r13 netlist with timing repair after legalization; gap 4/5 south mouth overfills (BCH solver)"
r15,2026-12-23,base,2eb5ba5,place,0.182,0.00,-0.122,4772,,1087991,43.68,125597,"r14 with the output units kept out of gap 4/5; overflow moves to column 3 and grows; rejected"
r16,2026-12-23,base,2eb5ba5,place,1.198,0.00,-0.122,3080,,1085743,43.59,125478,"make ci-flow from an empty folder on the 06:32 RTL; both equivalence proofs pass; 7 min 16 s"
r17,2026-12-23,final,2eb5ba5,place,1.009,0.00,-0.122,5196,,1116012,44.80,128105,"final revision through placement and the floorplan check; all checks pass"
r18,2026-12-23,base,2eb5ba5,place,1.170,0.00,-0.120,122,,1085366,43.57,125318,"r16 netlist with the output units out of gap 4/5 south; adopted"
r19,2026-12-23,final,2eb5ba5,place,0.787,0.00,-0.122,1860,,1119095,44.93,128025,"r17 netlist with the r18 regions; overflow left in the decoder's band at column 3"
r20,2026-12-23,base,2eb5ba5,place,1.166,0.00,-0.122,1607,,1088709,43.71,125379,"r13 netlist with the r18 regions; overflow left in the decoder's band at column 3"
r21,2026-12-23,base,2eb5ba5,place,1.226,0.00,-0.122,1007,,1085708,43.59,125090,"make ci-flow from an empty folder on the 06:56 RTL with the r18 regions; 4 min 49 s; both equivalence proofs pass"
r22,2026-12-23,base,2eb5ba5,place,1.344,0.00,-0.122,74,,1088619,43.70,125233,"make ci-flow on the 07:01 RTL (88,694 cells); 5 min 34 s; both equivalence proofs pass; floorplan check all passed"
c01,2026-12-23,base,2eb5ba5,cts,,,,,,,,,"tree trials on the 05:57 placement, no repair; gates at their registers' centre, no skew bound, clkbuf_16 read leaves: ss 3.19 ns insertion, 0.30 ns skew (estimate)"
c02,2026-12-23,base,2eb5ba5,route,0.113,0.00,0.100,2190,121451,1117288,44.86,128668,"05:57 placement; new cells join the region they stand in; tree held back 617 ps for hold: ss 3.969 ns, fails the cap; DR stopped after 6 iterations"
c03,2026-12-23,base,2eb5ba5,route,0.405,0.00,0.100,6884,,,,,"06:11 placement; ss 3.531 ns / 0.323 ns; repair after GR took short edges 3794 to 6884; DR stopped in its first pass"
c04,2026-12-23,base,2eb5ba5,route,0.144,0.00,0.100,4056,,1116083,44.81,128295,"root buffer at each clock port; write-clock leaves 1 mm off: ss 3.563 ns / 0.500 ns; DR stopped in its first pass"
c05,2026-12-23,base,2eb5ba5,route,0.364,0.00,0.100,6191,288889,1110224,44.57,127230,"port net left alone, write-clock leaves moved: ss 3.164 ns / 0.335 ns; DR stopped after its first pass"
c06,2026-12-23,base,2eb5ba5,route,0.925,0.00,0.100,637,40231,1115170,44.77,127750,"r18 placement; ss 3.017 ns / 0.190 ns, tt 1.754, ff 1.218; GR slack +0.045 / -0.110; DR gave up at 40231 (band centre, more nets than tracks); 1233 antenna nets"
r23,2026-12-23,base,30fcf28,place,1.344,0.00,-0.122,74,,1088619,43.70,125233,"make ci on a clean clone of 30fcf28 with an empty HOME: source sign-off with mutants, flow to placement, equivalence and early sign-off pass; 22 min 51 s"
f01,2026-12-23,base,30fcf28,place,1.344,0.00,-0.122,74,,1088619,43.70,125233,"make place on 30fcf28 (r22 again); 1791 nets cross column 3 in 538.8 um of band and margins; decoder cells 42/15/42% west/in front/east of column 3; 492 short under the derated route of f07"
f02,2026-12-23,base,30fcf28,place,1.062,0.00,-0.122,1011,,1085201,43.57,125123,"layer derating 0.6/0.45/0.2/0.15 read by the placer; 1011 short against 492 for the f01 placement under the same derated route (f07); rejected"
f03,2026-12-23,base,30fcf28,place,1.243,0.00,-0.122,527,,1087009,43.64,125288,"band in front of column 3 held to 45% in global placement; cells into the gap mouths, wires over u_ldpc_llr3; rejected"
f04,2026-12-23,base,30fcf28,place,1.117,0.00,-0.122,31025,,1089226,43.73,125926,"group-0 register file and hold in a region east of column 3; slot stores moved west; wires over u_ldpc_llr1 and llr3; rejected"
f05,2026-12-23,base,30fcf28,route,0.859,0.00,0.100,604,113138,,,,"f01 placement, committed tree; global route derated 0.6/0.45/0.2/0.15 (setup -1.438 ns on its wires); detailed route stopped after 2 iterations: 206977 then 125467 (c06 217553, 198740); 63% left in the band at column 3"
f06,2026-12-23,base,30fcf28,place,1.014,0.00,-0.119,2196,,1088798,43.71,125503,"channels 90/120/120/280/134.5 um: column 3 80 um west, decoder 32/15/53% west/in front/east; nets across column 3 only 1791 to 1662; gap 2/3 south mouth and wires over u_ldpc_llr1; rejected"
f07,2026-12-23,base,30fcf28,place,1.344,0.00,-0.122,492,,1088619,43.70,125233,"make place and check with floorplan.patch: f01 placement to the cell, report route derated 0.6/0.45/0.2/0.15; unlikely to close; 90 checks pass; record in f01"
r24,2026-12-23,base,3eec5f0,place,1.344,0.00,-0.122,492,,1088619,43.70,125233,"make ci on a clean clone of 3eec5f0 with the derated report route: source sign-off with mutants and coverage, flow to placement, equivalence and early sign-off pass; 19 min 13 s"
f08a,2026-12-23,base,d34db23,place,0.977,0.00,-0.122,,,,43.58,125423,"column 3 flat, channels 40/100/130/130/70; decoder also in the band in front of columns 2 and 4; no crowding warning at the derated report route"
f08b,2026-12-23,base,d34db23,place,0.919,0.00,-0.132,11422,,,43.62,125081,"columns 3 and 4 flat, channels 40/60/50/36/30; every gap overfilled; rejected"
f08c,2026-12-23,base,d34db23,place,0.867,0.00,-0.124,133,,,43.63,125541,"column 3 flat, channels 20/80/161/161/50, decoder in the flat column's middle and its gaps (63.9%); west pins in the band, AXI on the east edge; adopted (71b1d02)"
c07a,2026-12-23,base,d34db23,route,-4.098,-1522.28,-0.149,0,0,,,,"f08a through the committed tree and a derated route: 0 router and 0 antenna violations in 6 min 17 s; extracted timing"
c07c,2026-12-23,base,d34db23,route,-5.520,-2523.80,-0.225,1,0,,,,"f08c through the committed tree and a derated route: 0 router and 0 antenna violations in 7 min 38 s; clock 4.70 ns insertion, 0.744 ns skew at ss on extracted wires"
e01,2026-12-23,base,3ca0e34,eco,,,,,28,,,,"ECO round on c07c's route repairing setup, hold and 9,372 slew misses: 11,772 cells new or resized, 7,573 nets routed again, 45 min of detailed routing, 28 shorts left, extraction refused; the round now mends hold only (c34aec3)"
r25,2026-12-23,base,5821e3e,final,-5.542,-2525.07,0.030,1,0,,43.63,,"make final: f08c placement, tree, route (0 router and 0 antenna violations), hold-only ECO (188 cells, 12 nets), GDS; clock 4.70 ns and 0.744 ns skew at ss extracted, typical and fast pass"
r26,2026-12-23,final,4bbeae1,final,-5.495,-4772.35,0.028,1,0,1109684,44.55,127561,"make final of the final revision (RTL before 4bf8a35): 90,380 synthesized cells, placed WNS +0.632, 0 router and 0 antenna violations; 98 of 286 pins placed up to 2.7 um from the base's, so pins are now copied (72aaa48)"
s01,2026-12-23,base,5821e3e,signoff,-5.54,,,,,,,,"first whole sign-off of r25 (47 min): 9 pass, 11 fail only on pending rows to remove, open rtl (tool), structure, frozen, antenna, drc (3 npc.2), lvs (SRAM merged as LEF abstract), slack, clocks, electrical, record"
s02,2026-12-23,base,b86c1d4,signoff,-5.557,,-0.148,,0,1068918,,,"whole sign-off with --record of r25 with the SRAM's layout merged (59 min): 23 pass; open rtl (tool), antenna 153, drc 3 npc.2, slack, clocks slew, electrical; power 143.8 mW, IR drop 0.24%"
r27,2026-12-23,final,6663c8a,route,,,,176,1,,44.66,127425,"final revision with pins copied from the base: 176 gcell edges short after the tree at (2332, 1200) um under u_ldpc_llr2; detailed routing stopped at 1 violation after 44 minutes; a trial with the band in front of column 4 left to wires stood at 1,237 when the session ended"
r27t,2026-12-23,final,6663c8a,route,,,,1965,1237,,,,"trial, not committed: the final revision's output units out of the band in front of column 4; 250% at (2332.2, 1200.6) um and 1,965 gcell edges short after the tree; detailed routing stood at 1,237 violations when stopped"
r28,2026-12-23,base,36b6c2e,cts,-12.569,-1162.74,-0.095,,,1135139,45.57,131861,"branch forecast: estimates from the kit's extraction rules from placement on; repair chained the core reset through about 60 buffers (-12.57 ns recovery at placement, clk group -1.93 ns); the tree builder made a 5.08 to 5.81 ns tree; stopped on a cell without a fast-corner view under a skew bound"
r29,2026-12-23,base,058025d,cts,,,,,,,,,"branch forecast: rules only after the tree; the tree (2.80 to 3.19 ns estimated) stopped again the same way: the skew bound times the fast corner before its libraries are read"
r30,2026-12-23,base,77c4e27,cts,-19.246,-3487.73,0.074,,,,,,"branch forecast: rules after the tree, no skew bound: before repair -4.35 ns, after it -19.25 ns, the resets chained again (5,991 buffers); stopped"
p01,2026-12-23,base,5821e3e,probe,-2.594,-945.94,,,,,,,"repair of r25's placed tree in a scratch session: with 0.23 fF/um on met1 to met4, repair_design added 2,860 buffers and left 10 slew or load misses and setup at -2.59 ns (estimate); with the kit's extraction rules as the estimate it reached -56 ns"
r31,2026-12-23,final,921de6e,final,-4.038,-1178.69,0.025,0,0,1109265,44.53,127402,"gap of columns 4/5 free, pins copied from the base: placed WNS +0.931, 0 gcell edges short, routed clean in 12.6 min (0 router, 0 antenna violations), hold-only ECO; 9,513 slew or load misses; clock 5.50 ns and 1.088 ns skew at ss, fast passes; check_scan passes; 4 threads"
s03,2026-12-23,final,921de6e,signoff,-5.104,,-0.171,,0,1106040,,,"whole sign-off of r31 with --record (about 65 min): 24 pass; open rtl (tool), antenna 149 nets, slack (func setup -3.99 ns, scan_shift -5.10 ns from rst_n, output hold -0.171 ns at ff), clocks (port skew 0.547 ns), electrical (9,796 slew, 1,598 capacitance at ss); DRC clean, so the drc row is stale for this revision"
r32,2026-12-23,base,b7a2d73,route,-0.697,-5.03,-0.059,261,0,1087398,43.66,125228,"branch forecast: 0.23 fF/um for the repairs after the tree: tree then -4.20 ns, repaired to -0.161 ns (2,741 + 6,715 buffers); routed clean in 9.7 min; extracted setup -0.697 ns, 200 slew or load misses; the ECO's full round (995 cells, 880 nets) left 297 shorts after 21 min and stopped extraction"
r33,2026-12-23,final,73944f0,route,,,,1526,528,1109265,44.53,127402,"branch forecast, final revision: after the tree -4.87 ns from a 62-buffer reset chain to the decoder; 395% near (27.6, 662.4) um and 1,526 gcell edges short; detailed routing at 528 violations after 20 iterations (65 min)"
r34,2026-12-23,base,e7b2618,cts,-3.074,-808.61,0.077,,,1087538,43.66,125545,"branch forecast: reset trunks of buf_12 every 400 um (18 repeaters), held from repair: after the tree -3.07 ns, recovery -1.28 ns at u_sig through a new chain of about 60 buffers on the synchronizer's own net; not taken"
r35,2026-12-23,base,921de6e,final,-3.924,-2358.78,0.028,1,0,1087398,43.66,125228,"base revision on the committed flow with the gap of columns 4/5 free: placed WNS +1.143, 1 gcell edge short (146% at (1890.6, 427.8) um), routed clean in 5.8 min, hold-only ECO; 8,764 slew or load misses; clock 4.953 ns and 0.773 ns skew at ss; check_scan passes; 6 threads"
s04,2026-12-23,base,921de6e,signoff,-7.890,,-0.206,,3,1078000,,,"whole sign-off of r35 with --record (about 69 min): SIGNOFF OPEN, 24 pass; open rtl (tool), antenna 153 nets, slack (func setup -4.04 ns, scan_shift -7.89 ns from axil_rst_n, output hold -0.206 ns at ff), clocks (slew 195 ps at tt), electrical (8,612 slew, 1,444 capacitance at ss), drc (3 npc.2); power 144.6 mW, IR drop 0.24%"
q01,2026-12-23,both,921de6e,check_revisions,,,,,,,,,"make check_revisions on r35 and r31: outline, 286 pins and their order on every edge, 10 macros and 117,562 grid lines identical; fails only the clock caps at ss (base 4.953 ns and 0.773 ns, final 5.499 ns and 1.088 ns)"
r36,2026-12-23,base,9306e78,final,-4.050,-2416.65,0.030,,0,1087398,43.66,125228,"cell LEF without the diode's gate area: the same placement as r35 with 3 threads; antenna repair used 50 diodes, 5 repeaters and 21 gates with an open output before routing; routed clean in 11.6 min, 0 antenna violations by the router's check"
r37,2026-12-23,final,9306e78,final,-3.924,-1211.17,0.022,,0,1109265,44.53,127402,"final revision as r36: the same placement as r31; routed clean in 14.5 min, 0 antenna violations by the router's check"
a01,2026-12-23,base,9306e78,signoff,,,,,,,,,"signoff --only antenna on r36: 7 nets, all into pins of u_peq_cells0 (ratio up to 2,644 against 400), against 153 on r35 (run s04)"
a02,2026-12-23,final,9306e78,signoff,,,,,,,,,"signoff --only antenna on r37: 2 nets into pins of u_peq_cells0 (ratio up to 2,606 against 400), against 149 on r31 (run s03)"
r38,2026-12-23,base,8f05908,final,-4.050,-2416.65,0.030,1,0,1087398,43.66,125228,"make final on a new machine from an empty build: the same figures as r36 (runs repeat); whole flow in 10 min with 6 threads (place 83 s, tree 35 s, route 225 s)"
t01,2026-12-23,base,8f05908,signoff,-4.04,,-0.205,,,,,,"signoff --only slack,electrical,clocks on r38 (5 min with 4 cores): func setup -4.04 ns, the core reset 9 ns through a chain of repair buffers to the last clear, inverters of size 1 and 2 driving 190 to 230 fF"
e02,2026-12-23,base,8f05908,eco,-4.088,-2600.30,0.008,,0,,,,"trial: repair_routed_timing on r38's route: 4 rounds in about 10 min, setup stays at -4.09 ns and 8,700 pins over their limits; stopped"
c08a,2026-12-23,base,8f05908,cts,-3.962,,-1.062,,,,,,"trial: tree on estimates from the kit's extraction rules, slew aim 0.35 ns, no skew bound: 3.32 to 5.42 ns, 2.1 ns of skew spent on timing"
c08b,2026-12-23,base,8f05908,cts,-3.544,,-0.813,,,,,,"trial: as c08a with a 0.45 ns skew bound, slew aim 0.30 ns, half of the levels on the wide rule: 4.23 to 4.84 ns, 0.61 ns skew (estimates)"
c08c,2026-12-23,base,8f05908,cts,-3.527,,-0.761,,,,,,"trial: as c08b with the wide rule on every level: the same tree"
r39,2026-12-23,base,8f05908,final,-2.743,-38.13,0.028,,0,,45.65,132345,"estimates from the extraction rules, core reset tree (129 buffers, 3 levels), tree bound to 0.45 ns skew and 0.30 ns slew: placed -0.58 ns, after the tree -1.01 ns, routed clean in 138 s, 369 slew or load misses (9,078 in r38); hold-only ECO"
t02,2026-12-23,base,8f05908,signoff,-22.888,,-0.219,,,,,,"signoff --only slack,electrical,clocks on r39: func setup -3.04 ns on 73 endpoints (TNS -42), recovery -0.95 ns from the AXI4-Lite reset through about 50 single buffers (scan_shift -22.9 ns from axil_rst_n), output hold at ff -0.219 ns on 29 axil outputs; 663 slew misses at ss (worst 5.7 ns at clock gates' SCE), 75 capacitance; clock slew at tt 255 ps on 1,959 pins, port skew 0.82 ns at ss"
e03,2026-12-23,base,8f05908,eco,-1.650,-26.65,0.008,,0,,,,"trial: repair_routed_timing on r39's route: 17 rounds in 10 min (6 kept), setup -2.74 to -1.65 ns, pins over their limits 369 to about 180, router clean"
r40,2026-12-23,base,8f05908,final,-3.108,-158.60,0.032,,0,,45.64,132326,"as r39 with trunks of repeaters on every reset net (4 on the AXI4-Lite reset): reset paths met; worst now u_ldpc_llr0 read data to u_load through inv_4 pairs on 340 fF (-3.11 ns); 565 slew or load misses; 4 threads"
r41,2026-12-23,base,8f05908,final,-1.207,-14.44,0.051,,0,,45.63,132309,"trunks of repeaters on every reset net, repair rounds on extracted wires in the ECO stage (about 9 min), slew aim 0.20 ns, scan enable buffered, a scan-shift hold pass: routed -1.64 ns, after the rounds -1.21 ns and 104 slew or load misses; the misses left are the scan_out ports (chains ending in the band); 8 threads"
t03,2026-12-23,base,8f05908,signoff,-13.50,,-0.234,,,,,,"signoff --only slack,electrical,clocks on r41: func setup -0.54 ns on 31 endpoints, scan_out -0.98 ns, output hold at ff -0.234 ns on 31 axil outputs (the flow read the window as slack), scan_shift -13.5 ns from axil_rst_n (the trunk's repeaters pulled into the register file's region); 197 slew and 18 capacitance misses at ss"
r42,2026-12-23,final,8f05908,route,,,,2933,750,,46.58,134621,"final revision on the flow of r41 with global placement on the extraction estimates: short of 2,933 gcell edges at placement, 250% near (414.0, 1283.4) um, between columns 1 and 2; detailed routing stopped at 750 violations after 18 min"
r43,2026-12-23,base,8f05908,final,0.121,0.00,0.015,98,0,,45.63,132309,"r41 with each chain ending at the register nearest its scan_out port, the trunk's cells joining the region they stand in, and the outputs' hold held to the latency window: routed -2.94 ns, after the repair rounds +0.121 ns, TNS 0, hold +0.015 ns, 39 slew or load misses; routed clean"
t04,2026-12-23,base,8f05908,signoff,-0.348,,0.035,,,,,,"signoff --only slack,electrical,clocks,antenna on r43: slack 44 of 45 items pass, only scan_shift setup from rst_n -0.348 ns on 3 endpoints; 43 slew and 6 capacitance misses at ss; 58 ports without a buffer (the repair rounds took them out); clock slew at tt 525 ps on 345 pins (a 14-register leaf along the south edge); port skew passes; antenna 5 nets into u_peq_cells0"
r44,2026-12-23,final,8f05908,route,,,,839,626,,46.12,130144,"final revision with global placement back on the layer values (7 gcell edges short at placement), wide rule on the root nets only: after the tree and its repairs 839 edges short, 338% near (414.0, 662.4) um at the south mouth of the channel between columns 1 and 2; 626 router violations after 17 min"
c09a,2026-12-23,final,8f05908,cts,,,,55,,,,,"trial on r44's placement: slew aim 0.30 ns, leaves of at most 100 um, no scan-shift passes: tree 4.44 to 4.95 ns, 0.51 ns skew (estimates); global route short of 55 gcell edges, 142% at most"
c09b,2026-12-23,final,8f05908,cts,,,,217,,,,,"trial: as c09a with slew aim 0.20 ns and scan-shift setup and hold passes: tree 4.97 to 6.10 ns, 1.14 ns skew; 217 edges short"
c09c,2026-12-23,final,8f05908,cts,,,,498,,,,,"trial: as c09a with the scan-shift setup and hold passes: 498 edges short, 250% at (414.0, 662.4) um; the passes are left out"
c09d,2026-12-23,final,8f05908,cts,,,,25,,,,,"trial: as c09a with no setup margin in the repairs after the tree: 25 edges short"
r48,2026-12-23,base,0bc9319,place,,,,11,,,43.48,,"make check on the working tree of f1d9c67: utilization 43.48% and decoder region 63.8% at the first global placement, 45.46% and 66.5% after the repairs"
r49,2026-12-23,base,f1d9c67,final,-0.240,-0.36,0.028,149,0,,45.46,,"release run from an empty build: routed clean in 330 s, repair rounds 527 s, 14 slew or load misses; clock at ss 5.694 ns, 1.013 ns skew; check_scan and xprop pass"
r50,2026-12-23,final,f1d9c67,final,-0.384,-1.02,0.026,59,0,,,,"final revision on the same commit: routed clean in 402 s (59 gcell edges short after the tree, 554 on 0bc9319 with port buffers held at placement, run r47); check_scan and xprop pass"
s05,2026-12-23,base,f1d9c67,signoff,-0.503,,-0.225,,,,,,"whole sign-off of r49 (35 min, no --record): SIGNOFF FAIL, 24 pass; open rtl, antenna 5, drc, slack, clocks, electrical; record fails on stale pending rows; power 147.9 mW"
r47,2026-12-23,final,0bc9319,route,,,,554,,,46.27,132371,"final revision with port buffers held from placement on: 292 gcell edges short at placement and 554 after the tree at the south mouth of the channel between columns 1 and 2; stopped, fixed in 23f83bc"
f10,2026-12-24,base,720f1a3,place,0.358,,,20000,,,,,"layout of 720f1a3 on this machine with the floorplan check set back to the specification's edges: 187 pins off their edges, 136 on the east edge; the placement's route gives the report's cap of 20,000 gcell edges over the derated capacity"
f10a,2026-12-24,base,b673127,place,-0.199,-2.78,-0.130,16062,,,44.73,130500,"46% die, AXI pins north and FFT pins south over gap 1/2 (120 um), interface units under the AXI pins, BCH east of the decoder: BCH to frame control -0.11 ns, west channel 87% of its tracks; working tree"
f10b,2026-12-24,base,b673127,place,0.300,0.00,-0.135,11077,,,44.76,128273,"f10a with the BCH decoder in the band of column 2; working tree"
f10c,2026-12-24,base,b673127,place,0.391,0.00,-0.124,10268,,,44.72,127798,"west channel 34 um, gap 1/2 126 um, gaps 2/3 and 3/4 120 um: every floorplan check passes; reviewed; working tree"
r51,2026-12-24,base,b673127,final,0.075,0.00,0.023,,0,,,,"f10c with the tree builder's clock: routed clean in 237 s, -0.240 ns on the route, repair rounds 581 s; clock at ss 5.174 ns, 0.951 ns skew, typical 2.820 ns and fast 1.818 ns pass; working tree"
r52,2026-12-24,final,b673127,route,,,,,278,,,,"final revision of f10c: 278 router violations at met2 pins of the north and south edges, copied from the base 1 nm off and past the die edge; working tree"
f11,2026-12-24,base,b673127,place,-1.388,-1.39,-0.134,11839,,,,128439,"decoder also in the band of column 5 (52%), FFT capture region, pins copied in database units, 20 um band straps: the decoder's reduction into u_ldpc.dirty misses by 1.39 ns; withdrawn; working tree"
f12,2026-12-24,base,b673127,place,0.321,0.00,-0.131,10347,,,44.72,128204,"f11 without the band of column 5: every floorplan check passes; decoder 61.9%"
f12f,2026-12-24,final,b673127,place,0.249,0.00,-0.122,11783,,,45.38,129981,"final revision of f12: every floorplan check passes; decoder 63.0%; revision check finds the pins identical"
r53,2026-12-24,base,b673127,final,0.147,0.00,0.019,,0,,,,"f12 with the tree builder's clock: routed clean, +0.155 ns on the route; sign-off --only slack,electrical,clocks,antenna,ir: antenna 1 net at u_ldpc_llr1 addr1[8], 63 slew and 10 load misses at ss, 55 ports without a buffer, hold -6 ps on 2 endpoints, scan_shift -4.51 ns from rst_n into data pins"
c10,2026-12-24,base,b673127,cts,0.265,0.00,0.100,,,,,,"tree builder on f10c: clock at ss 4.867 ns, 0.655 ns skew on estimated wires"
c11a,2026-12-24,base,b673127,cts,,,,,,,,,"own distribution, zones, trunk with pads: 9.901 ns, 6.545 ns skew; repair buffered the trunk and the legalizer moved its cells; working tree"
c11b,2026-12-24,base,b673127,cts,,,,,,,,,"squares of 300 um, clones driving leaves, spine of four stages, cells held and joined to their regions: 4.983 ns, 1.725 ns skew; working tree"
c11c,2026-12-24,base,b673127,cts,0.474,0.00,0.100,,,,,,"clones drive at most 12 registers, spine of three stages: 4.250 ns, 0.946 ns skew at ss; typical 2.615 ns, 0.658 ns; working tree"
c11d,2026-12-24,base,b673127,cts,0.237,0.00,0.100,,,,,,"c11c with clkbuf_16 leaves, middles of 6, a pad ahead of gated branches: 4.467 ns, 0.899 ns skew; working tree"
c11e,2026-12-24,base,b673127,cts,0.270,0.00,0.100,,,,,,"c11c with middles of 6 within 200 um: 4.137 ns, 0.962 ns skew at ss; typical 2.505 ns, 0.639 ns; fast 1.811 ns, 0.518 ns; adopted"
c11f,2026-12-24,base,b673127,cts,0.190,0.00,0.100,,,,,,"c11e without middles: 4.309 ns, 0.932 ns skew; typical skew 0.706 ns; working tree"
r55,2026-12-24,base,b673127,final,0.068,0.00,0.010,,0,,,,"f12 with the designed distribution c11e (working tree): routed clean; clock on extracted wires at ss 3.945 ns, 1.044 ns skew, typical 2.179 ns and 0.589 ns, fast 1.443 ns and 0.400 ns"
r57,2026-12-24,base,89893ea,final,0.103,0.00,0.029,,0,,,,"first release run from a clean clone: routed clean; its sign-off found clones whose nets shared their names (netlist readers failed), one antenna net at u_ldpc_llr1 addr1[8], tt clock slew 256 ps on 5,942 pins, hold -85 ps on 47 endpoints at ff; stopped and fixed in 652a285 to b1a15f7"
c11g,2026-12-24,base,b1a15f7,cts,0.196,0.00,0.100,,,,,,"c11e with clones of 6 registers within 100 um and a pad ahead of gated branches: 4.341 ns, 0.945 ns skew at ss; 12,758 sink pins over 150 ps at tt on estimated wires (17,526 for c11e); working tree"
c11h,2026-12-24,base,b1a15f7,cts,-0.046,-0.05,0.100,,,,,,"c11g with a buffer at each gated branch's square in place of the pad and leaves of 20: 4.248 ns, 0.923 ns skew at ss; 1,883 sink pins over 150 ps at tt on estimated wires; not yet in a release run; working tree"
r59,2026-12-24,base,8a57038,final,0.552,0.00,0.098,,0,,44.72,,"release run from an empty build of a clean clone: routed clean, -0.843 ns on the route; clock at ss 4.089 ns and 1.053 ns skew, typical 2.263 and 0.600, fast 1.494 and 0.406; check_scan and xprop pass"
r60,2026-12-24,final,8a57038,final,0.159,0.00,0.066,,0,,45.38,,"release run of the final revision, same clone: routed clean; clock at ss 4.640 ns and 1.620 ns skew, typical 2.577 and 0.923, fast 1.690 and 0.606; check_scan and xprop pass; revision check identical, fails the clock caps only"
s06,2026-12-24,base,8a57038,signoff,0.451,,0.132,,,,,,"whole sign-off of r59 with --record (make signoff, 75 min): SIGNOFF FAIL, 25 pass; antenna and slack fail only on stale pending rows (nothing fails under them), open drc (4 npc.2), clocks (tt slew 322 ps on 10,929 pins), electrical (89 slew, 7 load); rtl passes; IR 1.68% VDD; power 155.3 mW"
s07,2026-12-24,final,fa53752,signoff,-0.011,,0.080,,,,,,"whole sign-off of r60 with --record (63 min; clone of fa53752, which differs from 8a57038 only in signoff/pending): SIGNOFF FAIL, 26 pass; failed drc (3 npc.2) and slack (setup -0.011 ns on 2 endpoints from scan_in[8]); open clocks (tt slew 512 ps on 12,106 pins) and electrical (74 slew); rtl passes; IR 1.69% VDD; power 156.7 mW"
c12a,2026-12-24,base,c98b1b3,cts,,,,,,,,,"tree stage on the f12 placement, working tree: leaves clkbuf_8 of 16 within 70 um, clones of 6 within 100 um, read leaves split in 12s; 276 sink pins over 150 ps at tt on global-route estimates (release r59: 16,539); ss 4.362 ns, 0.915 ns skew (estimate)"
c12b,2026-12-24,base,c98b1b3,cts,,,,,,,,,"c12a with clkbuf_16 leaves and clones of 5 within 70 um: 18 sink pins over (the legalizer had moved macro clock leaves 300 to 480 um); ss 4.451 ns, 0.910 ns"
c12c,2026-12-24,base,c98b1b3,cts,,,,,,,,,"c12a with leaves of 12 within 60 um and clones of 4 within 60 um: 38 sink pins over"
c12d,2026-12-24,base,c98b1b3,cts,,,,,,,,,"c12b with a clk1 leaf beside each pin and macro leaves just outside the macro: 0 sink pins over; ss 4.346 ns, 0.836 ns; read leaves under different middles (clock check rule fails on 330)"
c12p,2026-12-24,base,c98b1b3,place,0.441,0.00,-0.133,,,,47.24,128052,"placement with the scan enable tree (21,188 pins, 1,138 placement buffers and inverters taken off), chain heads by their ports, and and2_0 padding; reset spans still 900 um"
c12e,2026-12-24,base,c98b1b3,cts,0.454,0.00,0.100,,,,,,"c12d with one middle buffer for each macro's read leaves, on the c12p placement: 0 sink pins over; ss 4.809 ns, 1.247 ns; read-capture rule passes and fails on a copy with one register moved"
r61,2026-12-24,base,ac428bc,final,0.251,0.00,0.129,,0,,44.67,128007,"release run from an empty build of a clean clone: routed clean, -1.174 ns at global route; 16 slew or load misses left by the ECO (64 in r59); clock at ss 4.521 ns and 1.212 ns skew, typical 2.505 and 0.686, fast 1.646 and 0.458; check_scan, xprop, floorplan check pass"
r62,2026-12-24,final,ac428bc,final,0.148,0.00,0.114,,0,,45.38,129980,"release run of the final revision, same clone: routed clean; 3 slew or load misses left by the ECO; clock at ss 4.500 ns and 1.158 ns skew, typical 2.518 and 0.671, fast 1.644 and 0.436; check_scan, xprop, floorplan check pass"
s08,2026-12-24,base,ac428bc,signoff,0.225,,0.125,,,,,,"whole sign-off of r61 with --record (make signoff): SIGNOFF FAIL, 27 pass; clocks and drc fail only on stale pending rows (no clock pin over 150 ps at tt, no DRC marker); open electrical (29 slew at ss, 2 load); rtl, lvs, ir, gatesim pass; power 188.3 mW"
s09,2026-12-24,final,ac428bc,signoff,0.351,,0.104,,,,,,"whole sign-off of r62 with --record (sign-off command after the own checks; its DRC overlapped a CI rehearsal): SIGNOFF FAIL, 25 pass; clocks, drc and slack fail only on stale pending rows (worst clock slew 134 ps); gatesim fails: test=parity gave no verdict within 20 minutes (7 to 10.5 us/s against 22 to 25 in s07); open electrical (14 slew at ss); rtl passes; IR 1.86% VDD; power 190.3 mW"
s09g,2026-12-24,final,ac428bc,signoff,,,,,,,,,"gate-level check alone on r62 (signoff run --only gatesim, 4 jobs, no other load): PASS 22 of 22; test=parity passes in 929 to 1,058 s of its 20 minutes (7.7 to 8.7 us/s)"
r63,2026-12-24,base,c936c3d,final,0.175,0.00,0.059,,0,,,127859,"trial d8a from placement, before the last three changes of c936c3d: tree tops in pairs within 600 um, test_mode tree; no tree pin over 1.5 ns in the slew probe; the routed repair left 14 misses on repair buffers pushed off the macros and fences (runs/r63_tree_tops.rst)"
r64,2026-12-24,final,c936c3d,final,0.450,0.00,0.108,,0,,,,"trial d8a of the final revision: 1 miss left, wmask0[3] of u_ldpc_llr1 at 1.51 ns behind a macro input buffer 1,083 um round its macro"
e04,2026-12-24,base,c936c3d,eco,0.529,0.00,0.081,,0,,,,"ECO on r63's route with the regions released before the routed repair: 0 slew or load misses, 258 s against 842 s"
c13a,2026-12-24,base,d814fb5,cts,,,,,,,,,"inverter-pair spine, hubs and branches, pads rounded to the nearest step, on r61's placement: ss 3.589 / 0.521 ns, tt 2.152 / 0.355, ff 1.536 / 0.262 (estimates); 0 sinks over 150 ps at tt"
c13b,2026-12-24,base,d814fb5,cts,,,,,,,,,"c13a with clones driving clkbuf_16 leaves: 1,411 clones, 155,698 um2, ss 3.955 / 0.581 ns before repair; dropped"
c13c,2026-12-24,base,d814fb5,cts,0.338,0.00,0.100,,,,,,"c13a with a pad only for a lead of 0.8 step: ss 3.536 / 0.562 ns, tt 2.127 / 0.381, ff 1.523 / 0.285 (estimates); 5,123 cells, 122,329 um2; kept and reviewed (doc/design_review.rst section 5)"
d9,2026-12-24,final,cdb4c6b,bench,,,,,,,,,"parity run cut from 607,512 to 563,534 clk cycles with every check kept: RTL 21.0 to 18.2 s, gate level 1,134 to 1,055 s on r62's netlist; fails on the three faults"
r65,2026-12-24,base,d814fb5,final,0.297,0.00,0.145,,0,,,127859,"first build of the inverting distribution from a clean clone; sign-off could not read its netlist (an inverter and its net of one name), rebuilt as r67: 0 router and antenna violations, 0 slew or load misses after the ECO; clock at ss 3.691 / 0.606 ns, tt 2.102 / 0.381, ff 1.418 / 0.259"
r66,2026-12-24,final,d814fb5,final,0.303,0.00,0.104,,0,,,129838,"first build of the final revision, same clone; rebuilt as r68: 0 router and antenna violations, 0 slew or load misses; clock at ss 3.559 / 0.598 ns, tt 2.015 / 0.366, ff 1.365 / 0.247, all caps met"
r67,2026-12-24,base,c920c42,final,0.297,0.00,0.145,,0,,,127859,"release 1.1 layout from an empty build of a clean clone: 0 router and antenna violations, 0 slew or load misses after the ECO; clock at ss 3.691 / 0.606 ns, tt 2.102 / 0.381, ff 1.418 / 0.259"
r68,2026-12-24,final,c920c42,final,0.303,0.00,0.104,,0,,,129838,"release 1.1 layout of the final revision, same clone: 0 router and antenna violations, 0 slew or load misses; clock at ss 3.559 / 0.598 ns, tt 2.015 / 0.366, ff 1.365 / 0.247, all caps met"
e05,2026-12-25,base,c920c42,eco,0.242,0.00,0.145,,0,,,,"ECO on r67's route with the reset and scan enable trees released for the routed repair (not committed): 0 misses by the flow's count, reset_tree_28901/A from 1.439 to 1.416 ns in the flow's extraction; too little margin to adopt"
s10,2026-12-24,base,c920c42,signoff,0.279,,0.120,,,,,,"whole sign-off of r67 with --record (make signoff): 26 of 34 pass, electrical fails on reset_tree_28901/A at 1.512 ns; killed by the out-of-memory handler before rtl, drc, goals and record reported (s11 started beside it); no verdict, no record"
s11,2026-12-25,final,c920c42,signoff,0.098,,0.117,,0,,,,"whole sign-off of r68 with --record (sign-off command after the own checks): SIGNOFF PASS, 30 passed; power 188.0 mW, drop 1.85% / 1.65%, gate-level parity runs 864 to 1,038 s"
r69,2026-12-25,base,988f845,final,0.248,0.00,0.135,,0,,,128281,"tree clusters kept out of the channels' mouths, from r67's scan database (runs/r69_tree_channels.rst): no tree net detours, 0 slew or load misses; sign-off's electrical check alone passes, worst 1.488 ns on a scan data input; clock at ss 3.640 / 0.605 ns"
r70,2026-12-25,final,988f845,final,0.189,0.00,0.152,,0,,,130249,"the same change on r68's scan database: no tree net detours, 0 slew or load misses; sign-off's electrical check alone passes, worst 1.408 ns; clock at ss 3.666 / 0.665 ns (the latest sink is behind a branch pad)"
c14a,2026-12-25,final,988f845,final,0.291,0.00,0.109,,0,,,,"branch pads timed on global-route estimates in place of placement estimates (not committed): clock at ss 3.628 / 0.695 ns; the latest sink's branch was still padded, since a lead of 0.224 ns got a pad of 0.355 ns (0.8 pad steps of 0.28)"
c14b,2026-12-25,base,988f845,final,0.287,0.00,0.055,,0,,,,"branch pads on global-route estimates, a pad step of 0.36 ns and whole steps only (not committed, runs/c14_branch_pads.rst): 80 pads, clock at ss 3.578 / 0.697 ns, tt 2.034 / 0.428, ff 1.373 / 0.289, all caps met with 3 ps of skew margin"
c14b,2026-12-25,final,988f845,final,0.220,0.00,0.108,,0,,,,"the same trial on the final revision: 76 pads, clock at ss 3.563 / 0.662 ns, tt 2.030 / 0.412, ff 1.371 / 0.278, all caps met"
r71,2026-12-25,base,4d1cf35,final,0.248,0.00,0.135,,0,,,128281,"release layout of commit 4d1cf35 from an empty build of a clean clone: equal to r69; own checks pass but for the clock check at ss (3.640 ns insertion); sign-off stopped after 37 minutes (s12)"
r72,2026-12-25,final,4d1cf35,final,0.189,0.00,0.152,,0,,,130249,"release layout of the final revision, same clone: equal to r70; own checks pass but for the clock check at ss (3.666 ns insertion); no sign-off run"
s12,2026-12-25,base,4d1cf35,signoff,,,,,,,,,"whole sign-off of r71 with --record, stopped after 37 minutes with 20 passed: slack fails recovery in scan_shift at ss by 0.411 ns (54 endpoints, released tree buffers sized down by the routed repair), antenna fails on u_ldpc_llr1 din0[11] and din0[12] (684, 675 against 400); no verdict, no record"
r73,2026-12-25,base,1c1b4c2,eco,0.193,0.00,0.092,,0,,,,"ECO on r71's route with the trees held (runs/r73_strip_antenna.rst): sign-off's slack passes, antenna fails on din0[11] and din0[12] (979, 659), electrical fails on two ECO buffers (1.544 ns, 84.3 fF)"
r74,2026-12-25,final,1c1b4c2,eco,0.197,0.00,0.152,,0,,,,"ECO on r72's route with the trees held: sign-off's slack and electrical pass, antenna fails on din0[11] (536)"
r75,2026-12-25,base,1c1b4c2,eco,,,,,6,,,,"met4 obstructions over the strips of u_ldpc_llr1 and u_ldpc_llr3 and 30 x 35 um corners, from r71's clock database (working tree): stopped by 6 shorts of the obstructions with met4 straps in the ECO's router check"
r76,2026-12-25,final,1c1b4c2,eco,,,,,6,,,,"the same on r72's clock database: stopped by the same 6 shorts"
r77,2026-12-25,base,1c1b4c2,final,0.162,0.00,0.075,,0,,,,"the obstructions split round the straps: sign-off's antenna check passes"
r78,2026-12-25,final,1c1b4c2,final,0.161,0.00,0.067,,0,,,,"the same: antenna fails on din0[31] (560), a 19 um climb on met4 38 um west of the macro"
r79,2026-12-25,base,1c1b4c2,final,0.392,0.00,0.109,,0,,,,"corners of 60 x 60 um: antenna fails on din0[11] (454), a 13 um climb in the 1.5 um lane left along the macro"
r80,2026-12-25,final,1c1b4c2,final,0.183,0.00,0.140,,0,,,,"corners of 60 x 60 um: antenna passes"
r81,2026-12-25,base,0eb4efc,final,0.261,0.00,0.086,,0,,,,"corners up to the macro and the strip from 1.5 um beyond the pins (the files of commit 0eb4efc): sign-off's antenna, electrical, slack and routing pass; worst slew 1.491 ns, setup +0.350, hold +0.081"
r82,2026-12-25,final,0eb4efc,final,0.268,0.00,0.098,,0,,,,"the same on the final revision: antenna, electrical, slack and routing pass; worst slew 1.475 ns, setup +0.369, hold +0.105"
r83,2026-12-25,base,0eb4efc,final,0.261,0.00,0.086,,0,,,128281,"release 1.2 layout from an empty build of a clean clone: DEF and netlist identical to r81; floorplan check 95 of 95; clock at ss 3.674 / 0.633 ns, tt 2.066 / 0.359, ff 1.395 / 0.241"
r84,2026-12-25,final,0eb4efc,final,0.268,0.00,0.098,,0,,,130249,"release 1.2 layout of the final revision, same clone: DEF and netlist identical to r82; floorplan check 95 of 95; clock at ss 3.630 / 0.667 ns, tt 2.049 / 0.396, ff 1.383 / 0.267"
s13,2026-12-25,base,0eb4efc,signoff,0.350,,0.081,,0,,,,"whole sign-off of r83 with --record, machine to itself: SIGNOFF PASS, 30 passed; worst slew 1.491 ns, power 186.8 mW, drop 1.83% / 1.64%, gate-level check 20 of 20 in 1,950 s"
s14,2026-12-25,final,0eb4efc,signoff,,,,,,,,,"whole sign-off of r84 with --record, started after s13 and stopped after 7 minutes so that the session could end between runs: 10 passed, none failed; no verdict, no record"
s15,2026-12-25,final,0eb4efc,signoff,0.369,,0.105,,0,,,,"whole sign-off of r84 with --record, from the clone of s13, machine to itself: SIGNOFF PASS, 30 passed; worst slew 1.475 ns, power 188.7 mW, drop 1.85% / 1.66%, gate-level check 22 of 22 in 2,927 s (parity 759 to 914 s)"
g01,2026-12-25,final,0eb4efc,gatesim,,,,,,,,,"sampling profile of s15's routed gate-level model, +test=parity, first 150 s: 57% in the active region (3,146 gate clones give 101 words of triggers against 3 for the synthesized netlist), 39% in the registers"
g02,2026-12-25,final,0eb4efc,gatesim,,,,,,,,,"probe with the kit's functional cell models, +test=parity for 60,000 cycles: r84's routed netlist 5.80 us/s, the same with clones merged by enable net (308 gates) 9.33 us/s, synthesized netlist 16.03 us/s"
m02,2026-12-25,final,641f37c,mutants,,,,,,,,,"make mutant-ldpc_ap_request and mutant-ldpc_ap_abort (MUTANT_JOBS=2): ldpc_ap_tb passes 60 checks on the RTL; fails 2 of 60 on the request copy and on the queue assertion at 2,370,125 ns on the abort copy"
s16,2026-12-25,base,0eb4efc,signoff,0.350,,0.081,,0,,,,"--release run of r83 from the clone of s13, machine to itself: SIGNOFF PASS, 31 passed; goals 8 of 8, record 19 of 19 with every figure equal to s13's; 4,686 s"
s17,2026-12-25,final,0eb4efc,signoff,0.369,,0.105,,0,,,,"--release run of r84 from the same clone: SIGNOFF PASS, 31 passed; goals 8 of 8, record 19 of 19 with every figure equal to s15's; parity runs 777 to 897 s; 5,127 s"
g03,2026-12-25,final,0eb4efc,gatesim,,,,,,,,,"sign-off's own gate-level model of r84 (its flattened netlist and simulator command), +test=parity for 150,000 cycles on a core of its own: 9.78 us/s as built with 3,146 clock-gate latches, 106.8 us/s with every latch whose clock and enables repeat an earlier one's merged into it (42 left); same checks and stop in both (runs/c15_clone_leaves.rst)"
c15a,2026-12-25,final,5437c11,cts,0.226,0.00,0.100,,,,,,"clones ahead of clkbuf_16 leaves, 3 leaves within 120 um, on r84's placement: 1,397 clones; ss 3.803 / 0.650 ns on estimated wires; no sink over 150 ps at tt; working tree"
c15b,2026-12-25,final,5437c11,cts,0.274,0.00,0.100,,,,,,"the same with 4 leaves within 150 um: 1,018 clones; ss 3.915 / 0.654 ns; leaf inputs behind clones up to 0.27 ns at tt"
c15c,2026-12-25,final,5437c11,cts,,,,,,,,,"the same with 4 leaves within 120 um: 1,317 clones, latest branch 4.052 ns at the pads; stopped"
c15d,2026-12-25,final,5437c11,cts,0.275,0.00,0.100,,,,,,"the same with 3 leaves within 150 um: 1,220 clones; ss 3.870 / 0.563 ns, tt 0 sinks over 150 ps; kept"
c15e,2026-12-25,final,5437c11,cts,0.398,0.00,0.100,,,,,,"the same with 3 leaves within 180 um: 1,130 clones; ss 3.918 / 0.619 ns; leaf inputs behind clones up to 0.30 ns at tt"
r85,2026-12-25,base,9579d1d,final,0.129,0.00,0.106,,0,,,,"c15d on release 1.2's placement: 1,232 clones; clock at ss 4.013 / 0.646 ns, tt 2.247 / 0.375, ff 1.498 / 0.242; sign-off preview (slack, clocks, electrical): recovery in scan_shift at ss -1.003 ns from rst_n (825 endpoints) through about 20 repair buffers at one spot between the reset mux and the tree trunk; clocks and electrical pass"
r86,2026-12-25,final,9579d1d,final,0.185,0.00,0.092,,0,,,,"the same for the final revision: 1,220 clones; clock at ss 3.920 / 0.613 ns, tt 2.205 / 0.354, ff 1.484 / 0.244; preview stopped for r88"
r87,2026-12-25,base,4947c82,final,0.194,0.00,0.108,,0,,,,"r85 with the reset feeds held after placement (9 nets): clock at ss 3.992 / 0.654 ns, tt 2.244 / 0.388, ff 1.502 / 0.257"
r88,2026-12-25,final,4947c82,final,0.157,0.00,0.098,,0,,,,"r86 with the reset feeds held after placement (7 nets): clock at ss 3.992 / 0.633 ns, tt 2.246 / 0.382, ff 1.505 / 0.253"
r89,2026-12-25,base,c875a5b,final,0.194,0.00,0.108,,0,,,,"r87 with a held repeater for the detoured tree net reset_tree_39443 (2,354 um for a box of 685 um); clock at ss 3.992 / 0.654 ns as r87; sign-off preview: slack (setup +0.138 ns at ss, scan shift recovery +2.604), parasitics and electrical pass; c875a5b's ECO script on r88's routed database gave r88's DEF again"
s18,2026-12-25,final,c875a5b,signoff,0.507,,0.093,,0,,,,"whole sign-off of r88 with --record (3,724 s): SIGNOFF PASS, 30 passed; gate-level check 22 of 22 in 1,447 s, parity runs 297 to 368 s; worst slew 1.366 ns, clock pin slew 107 ps at tt, power 181.1 mW (56.0 clock), drop 1.80% / 1.56%; a first start was killed by the out-of-memory handler after 14 minutes"
s19,2026-12-25,base,c875a5b,signoff,0.138,,0.101,,0,,,,"whole sign-off of r89 with --record (4,019 s), after s18: SIGNOFF PASS, 30 passed; gate-level check 20 of 20 in 1,482 s; worst slew 1.468 ns, clock pin slew 114 ps at tt, power 179.4 mW (55.3 clock), drop 1.78% / 1.55%; worst setup path cell_valid to u_peq.magnitude_stage[7]"
b01,2026-12-26,both,3384c22,bench,,,,,,,,,"repair runs on the RTL after the eleven port repairs: the seven runs of the second bench, registers and workload pass in both revisions and each failed on the RTL of c875a5b; final workload prints iteration_cycles 1380 (full store at 3/15, mode 2)"
r90,2026-12-26,base,3384c22,place,0.261,0.00,-0.138,15962,,1139877,47.26,134870,"make ci-flow on the repaired RTL (synthesis 950,200 um2 of standard cells, +53,700): floorplan check fails utilization (43.7 to 46.7%) and decoder region density 66.7% against 65%"
r91,2026-12-26,base,3384c22,place,0.316,0.00,-0.135,15267,,1138912,47.22,135012,"r90 with the decoder region taking the east 150 um of the band in front of column 2 and the final revision expected at 48%: decoder 63.1%, bch 51.7%, floorplan check passes"
r92,2026-12-26,base,e478bf4,place,0.228,0.00,-0.131,11163,,1114060,46.19,132683,"make ci-flow on the repairs as merged (the load of c875a5b kept; synthesis 928,500 um2 of standard cells, +32,000) with r91's regions: decoder 61.3%, bch 51.6%, floorplan check passes"
r93,2026-12-26,base,bde2531,place,0.645,0.00,-0.102,15535,,1144710,47.46,135337,"make ci-flow on the repairs with the two-cursor load and the clamped mode index (synthesis 957,100 um2 of standard cells, +60,600): decoder 63.5%, bch 51.9%, floorplan check passes, both equivalence proofs equivalent in 45 s"
r94,2026-12-26,base,38ee257,final,-0.026,-0.04,0.100,,0,,,,"make final from a clean clone, six flow threads, 12 minutes: placement as r93 (+0.645 ns); tree stage reports +0.305 ns, route -0.319 ns (fifo_head to minima_bank in the decoder core, capture clock 0.22 ns early), ECO stage -0.026 ns with round 6 undone; the tree database read afresh gives -0.551 ns on that path (runs/r94_fresh_estimate.rst)"
r95,2026-12-26,final,38ee257,final,0.132,0.00,0.085,,0,,,,"make final from the same clone beside r94: tree +0.300 ns, route +0.124 ns, ECO stage +0.132 ns"
r96,2026-12-26,base,38ee257,final,0.148,0.00,0.075,,0,,,,"trial: r94's tree database routed by route.tcl with setup and hold repaired first on a fresh placement estimate (margins 0.10 ns): -0.551 to +0.143 ns on the placement, +0.064 ns routed, 0 router violations, ECO stage +0.148 ns"
r97,2026-12-26,final,38ee257,final,0.186,0.00,0.098,,0,,,,"the same on r95's tree: -0.272 to +0.244 ns on the placement, +0.186 ns routed and after the ECO stage"
r98,2026-12-26,base,7a549a3,final,0.323,0.00,0.136,,0,,,,"make final from a clean clone: route stage -0.551 to +0.364 ns on the placement, +0.370 ns routed, ECO stage +0.323 ns; clock check at ss 3.989 ns insertion and 0.807 ns skew (u_group0 leaves 0.7 to 0.8 ns early), typical and fast pass; sign-off preview (slack, electrical) pass, setup +0.484 ns, hold +0.126 ns; scan shift and four-state checks pass"
r99,2026-12-26,final,7a549a3,final,0.409,0.00,0.091,,0,,,,"the same for the final revision: +0.426 ns routed, ECO stage +0.409 ns; clock check at ss 3.890 ns and 0.725 ns skew; scan shift and four-state checks pass"
r100,2026-12-26,base,7a549a3,final,0.426,0.00,0.107,,0,,,,"trial: tree, route and ECO stages on r98's placement with leaf pads at a lead of 0.50 ns (75 leaves): clock check at ss 4.021 ns and 0.668 ns skew"
r101,2026-12-26,final,7a549a3,final,0.286,0.00,0.134,,0,,,,"the same on r99's placement (42 leaves): 4.034 ns and 0.732 ns skew at ss; latest sink behind clone clock_gate_clone_377 (0.72 ns step after a 1,005 um branch)"
r102,2026-12-26,base,7a549a3,final,0.496,0.00,0.096,,0,,,,"trial: leaf pads at a lead of 0.40 ns (416 leaves): clock check at ss 3.971 ns and 0.603 ns skew, tt 2.224 / 0.353, ff 1.497 / 0.240"
r103,2026-12-26,final,7a549a3,final,0.231,0.00,0.152,,0,,,,"the same (348 leaves): 4.026 ns and 0.655 ns at ss, tt 2.269 / 0.395, ff 1.513 / 0.256"
r104,2026-12-26,base,e1c5fb4,final,0.496,0.00,0.096,,0,,47.46,135337,"make final from a clean clone, six flow threads, 679 s from synthesis to GDS: as trial r102 figure for figure (416 leaf pads; route stage +0.027 to +0.540 ns on the placement, +0.508 ns routed); clock check at ss 3.971 ns and 0.603 ns skew, tt 2.224 / 0.353, ff 1.497 / 0.240; floorplan, scan shift (966 s) and four-state checks pass, views built"
r105,2026-12-26,final,e1c5fb4,final,0.231,0.00,0.152,,0,,48.11,137032,"the same for the final revision, 1,416 s beside r104 and the base's own checks (ECO stage 725 s): as trial r103 (348 leaf pads; route stage -0.311 to +0.387 ns on the placement, +0.356 ns routed); clock check at ss 4.026 ns and 0.655 ns skew, tt 2.269 / 0.395, ff 1.513 / 0.256; floorplan, scan shift and four-state checks pass, views built"

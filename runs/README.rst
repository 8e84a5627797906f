Runs
====

Every run that decided something, newest last. Timing is at ss_100C_1v60 with
5% derates, 0.36 ns setup uncertainty and placement parasitics from the
slow-corner extraction rules, scan flops and clock gates in. Hold is not
judged before the clock tree. Overflow and DRC count are not measured before
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - Cells (synthesis)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Record
   * - P1
     - RTL before 6aa0835, GRANT_DEPTH 32
     - detailed placement
     - 66,467
     - 45.07%
     - -9.90
     - -25,884
     - not run
     - not run
     - not run
     - p1_first_placement.rst
   * - P2
     - RTL 42a87be, GRANT_DEPTH 16
     - detailed placement
     - 60,607
     - 45.13%
     - -0.30
     - -2.66
     - not run
     - not run
     - not run
     - p3_depth16_placement.rst
   * - P3
     - RTL 42a87be, flow of commit ce744e6
     - detailed placement
     - 60,607
     - 45.13%
     - -0.54
     - -1.21
     - not run
     - not run
     - not run
     - p3_depth16_placement.rst

   * - R1
     - RTL 7d34636, flow 288e170
     - clock tree and repair
     - 56,755
     - 46%
     - +0.014
     - 0
     - +0.021 (ff)
     - not run
     - not run
     - r1_clock_tree.rst

   * - R2
     - RTL 1740785, flow 3cb1624
     - GDS and full sign-off
     - 56,851
     - 45.7%
     - -2.198
     - -53.87
     - -0.934
     - 0
     - 0 (router and KLayout deck)
     - r2_first_full_pass.rst

   * - R3
     - RTL 1740785 (R2's netlist), flow 77e32e4
     - clock tree and repair; global route did not converge
     - 56,851
     - 46%
     - -0.422
     - -0.912
     - +0.021 (ff)
     - 68,666 after 3 rounds
     - not run
     - r3_burst_column.rst

   * - R4
     - RTL 48ba8f7, flow of the commit that records it
     - clock tree and repair; global route of three rounds
     - 63,837
     - 46%
     - -0.337
     - -16.16
     - +0.020 (ff)
     - 29,589 after 3 rounds
     - not run
     - r4_chained_rtl.rst

   * - E1
     - ECO script of 9344600 on R2's final database
     - repair and detailed route; stopped at the antenna round
     - 68,267 (base cells)
     -
     - -0.52 (estimate)
     -
     - +0.02 (estimate)
     - not measured
     - 0 after detailed route
     - e1_eco_trial.rst

   * - R5
     - RTL 48ba8f7, flow 598205e
     - clock tree and repair; global route stopped
     - 63,837
     - 45.95%
     - -1.145
     - -485.2
     - +0.020 (ff)
     - 86,683 (3 rounds, without the clock)
     - not run
     - r5_interface_strip.rst

   * - R6
     - RTL 48ba8f7, flow e7f3f04
     - clock tree and repair; routing stage stopped after its global route
     - 64,066
     - 46.03%
     - -0.634
     - -132.2
     - +0.021 (ff)
     - 15,817 (3 rounds); 31,674 (20 rounds)
     - not run
     - r6_pin_registers.rst

   * - R7
     - RTL 48ba8f7, flow c05afaf (routing e89c1c2, no repair at global routing)
     - detailed routing, stopped after 8 passes
     - 64,066
     - 46.03%
     - -0.516
     - -61.0
     - +0.026 (ff)
     - 2,330 (20 rounds)
     - 5,635 (router, pass 7)
     - r7_strip_at_column.rst
   * - R8
     - RTL 48ba8f7, flow 8fc941e (met1 adjustment 0.45)
     - detailed routing, stopped after 14 passes
     - 64,066
     - 46.03%
     - -0.516
     - -61.0
     - +0.026 (ff)
     - 8,449 (20 rounds)
     - 3,243 (router, pass 13)
     - r8_met1_adjustment.rst
   * - R9
     - RTL 48ba8f7, flow c25fc5c to 97a0a24 (cache at the west edge, seven
       detailed-routing passes, final stage from the detailed route)
     - sign-off of the detailed route without the repair stage
       (``SIGNOFF FAIL``)
     - 64,066
     - 46.1%
     - -0.413 after the tree; -9.312 at sign-off (no repair)
     - -18.2; -6,882
     - +0.020 (ff) after the tree; -0.256 (ss) at sign-off
     - 216 (20 rounds)
     - 4,724 (router, pass 6); sign-off 3,639 and 981 shorts
     - r9_cache_west.rst
   * - R10
     - RTL 48ba8f7, flow eef66e9 (cells padded in global placement; the
       repair stage routes the whole design again)
     - final stage after the repair stage; sign-off in runs/signoff.csv
     - 64,066
     - 46.1%
     - -0.836 after the tree; -1.34 after repair (estimates for changed nets)
     - -117.2; -10.8
     - hold met at ss, tt and ff after repair
     - 88 (20 rounds, probe r26)
     - 7 (first route); 400 after the repair stage's route and antenna round
     - r10_full_reroute.rst
   * - R11
     - RTL 48ba8f7, flow 00499eb (inverter clock trunk; diodes at 30% in
       five iterations); final stage after the repair stage
       (``FINAL_START=5_3_repair.odb``, build r28b)
     - final stage and sign-off
     - 64,066
     - 46.1%
     - -0.690 after the tree; -1.979 at sign-off
     - -91; -1,348
     - -0.111 (ss) at sign-off
     - 70 (20 rounds)
     - 71 (first route); 899 after the repair stage; sign-off 493 rules, DRC 47
     - r11_r12_trunk_polish.rst
   * - R12
     - as R11, through the second repair stage (flow default, build r28)
     - final stage and sign-off; runs/signoff.csv
     - 64,066
     - 46.1%
     - -3.793 at sign-off
     - -2,220
     - met at ss, tt and ff at sign-off
     - 70 (20 rounds)
     - 9,425 after the second repair; sign-off 3,579 rules, DRC 595
     - r11_r12_trunk_polish.rst
   * - R13
     - RTL 48ba8f7, R11's placement, trunk of 5f4e40e, route and repair stage of flow 7c835f3 (build r29b)
     - repair stage (changed nets routed alone), final stage and sign-off
     - 64,066
     - 46.1%
     - -4.919 at sign-off
     - -827
     - -0.369 ns at ss at sign-off
     - 95 (20 rounds)
     - 1,366 after the repair stage; sign-off 205 rules, DRC 38
     - r13_r14_incremental_repair.rst
   * - R14
     - as R13, through the second repair stage at flow 5a6be35 (flow default, build r29)
     - final stage and sign-off; runs/signoff.csv
     - 64,066
     - 46.1%
     - -3.483 at sign-off
     - -399
     - met at ss, tt and ff at sign-off
     - 95 (20 rounds)
     - 1,693 after the second repair; sign-off 191 rules, DRC 20
     - r13_r14_incremental_repair.rst
   * - E2
     - ECO script of b783fde on R14's final database (build r29)
     - repair, detailed route and three antenna rounds; not signed off
     - 74,935 (base cells)
     -
     - -2.17 (estimate)
     -
     - met with 60 ps before the ECO
     - not measured
     - 1,604 after the third antenna round
     - e2_eco_trial_r14.rst
   * - R15
     - RTL 48ba8f7, R14's placement and tree, route and repair stage of flow 05c0fcc (main repair on
       the global route; build r31b)
     - repair stage, final stage and sign-off
     - 64,066
     - 46.1%
     - -2.07 on the repaired global route; -2.445 at sign-off
     - -56.6; -151.9
     - met at ss, tt and ff at sign-off
     - 89 (20 rounds)
     - 74 (first route); 306 after the repair stage; sign-off 122 rules, DRC 12
     - r15_r16_repair_on_global_route.rst
   * - R16
     - as R15, through the second repair stage (flow default, build r31)
     - final stage and sign-off; runs/signoff.csv
     - 64,066
     - 46.1%
     - -1.069 at sign-off
     - -36.9
     - met at ss, tt and ff at sign-off
     - 89 (20 rounds)
     - 471 after the second repair; sign-off 118 rules, DRC 2
     - r15_r16_repair_on_global_route.rst
   * - R17
     - RTL 48ba8f7, R14's placement, tree of 442af2f, route stage of 05c0fcc, repair stages with the
       driver buffers of 665a3d9 and the tie change of 48fab56 to flow/eco.tcl (branch r32fix, 73c41cc; build r32)
     - final stage and sign-off
     - 64,066
     - 49.9% (sign-off's figure)
     - -0.89 on the repaired global route; -1.971 at sign-off
     - -17.9; -48.6
     - met at ss, tt and ff at sign-off
     - 37 (20 rounds)
     - 90 (first route); 149 after the second repair; sign-off 41 rules, LVS 5, DRC 3
     - r17_r18_routing_passage.rst
   * - R18
     - as R17 from the floorplan of 1251425 (output registers with the logic, routing passage at
       the strip) and the tie padding of 48fab56 (build r33)
     - final stage and sign-off; runs/signoff.csv
     - 64,066
     - 49.8% (sign-off's figure)
     - -0.99 on the repaired global route; -2.064 at sign-off
     - -66.8; -91.4
     - met at ss, tt and ff at sign-off
     - 120 (20 rounds)
     - 46 (first route); 0 after the second repair; sign-off 0 rules, LVS 0
     - r17_r18_routing_passage.rst
   * - E3
     - ECO script of 73c41cc (as 48fab56) on R17's final database (build r32), sign-off parasitics of R17
     - ECO reroute, stopped after three antenna rounds; not signed off
     - 76,200 (base cells)
     -
     - not read
     - -6.23 (estimate)
     - met with 60 ps before the ECO
     - not measured
     - 871 after the third antenna round
     - r17_r18_routing_passage.rst
   * - R19
     - R18's database to the first detailed route, repair stages of fec9fe7 and 47df796 (branch
       commit d03dcb8; changed nets routed at no layer adjustment, clock trim), 8 threads (build r34)
     - final stage and sign-off
     - 64,066
     - 49.8% (R18's placement)
     - -1.41 on the first route; -1.160 at sign-off
     - -47.3; -110.3
     - met at ss, tt and ff at sign-off
     - R18's
     - 192 after the second repair, at the strip's east end; sign-off routing fails, 4 LVS shorts
     - r19_r20_cache_read_port.rst
   * - R20
     - RTL 48ba8f7, floorplan of 5a95cd3 (descriptor cache read port with the logic), repair
       stages of 47df796, 14 threads (build r35)
     - final stage and sign-off; runs/signoff.csv
     - 64,066 (build r33's synthesis, unchanged)
     - 49.8% (sign-off's figure)
     - -1.15 on the repaired global route; -1.05 on the first route; -0.825 at sign-off
     - -124; -76.1; -12.0
     - met at ss, tt and ff at sign-off
     - 93 (20 rounds)
     - 94 (first route); 133 after the second repair; sign-off 0 rules, LVS 0, DRC 0
     - r19_r20_cache_read_port.rst
   * - E4
     - ECO script of d03dcb8 (changed nets routed at no layer adjustment) on R19's final database
       (build r34), sign-off parasitics of R19
     - ECO database, GDS; not signed off
     - 75,887 (base cells)
     -
     - -1.16 before; -1.01 after (estimate)
     - -110.3; -89.7 (estimate)
     - met with 60 ps before the ECO; no hold buffer added
     - not measured
     - 33 after the ECO route and after two antenna rounds
     - r19_r20_cache_read_port.rst
   * - R21
     - R20's netlist, floorplan and grid, global placement with timing-driven net weights at
       three overflows, every later stage of cdc7b0d, 14 threads (build r36)
     - final stage and sign-off; runs/signoff.csv
     - 64,066 (build r33's synthesis, unchanged)
     - sign-off's figure in runs/signoff.csv
     - -0.552 after the tree's repair; -1.30 on the repaired global route; -1.64 on the first route;
       -1.491 at sign-off
     - -55; -39; not read; -15.75
     - met at ss, tt and ff at sign-off
     - not read
     - 85 (first route); 6 after the second repair; sign-off 0 rules, LVS 0
     - r21_timing_driven_placement.rst
   * - E5
     - ECO script of cdc7b0d's parent (``repair_design`` alone) on R20's final database (build r35),
       sign-off parasitics of R20, 6 threads
     - stopped before the ECO route
     - 76,023 (base cells)
     -
     - -0.83 before (estimate)
     - not read
     - not read
     - not measured
     - not routed
     - r21_timing_driven_placement.rst
   * - E6
     - the same with a ``buf_8`` at the driver of each net over 1.0 ns first (probe copy of the
       script, as landed in cdc7b0d), 6 threads
     - ECO database; not signed off
     - 76,023 (base cells)
     -
     - -0.83 before; -0.58 after (estimate)
     - not read
     - met with 60 ps after the ECO (estimate)
     - not measured
     - 5 after the ECO route and three antenna rounds
     - r21_timing_driven_placement.rst
   * - r40
     - R20's commit (495dc15) on a replaced machine, to the first global route (build r40)
     - first global route; stopped
     - 64,066
     - 46.0%
     - -0.620 after the tree's repair; -3.05 on the first global route (both as R20)
     - -214.86; -5,194.74
     - +0.02 (ff, repair stage)
     - not read
     - not routed
     - r22_mended_rtl.rst
   * - P41
     - R20's netlist with the descriptor cache SRAM at the middle of the west edge (build p41)
     - global route; stopped
     - 64,066
     - 46.0%
     - -0.73 after the tree's repair; -3.26 on the first global route
     - -194; -5,372
     - +0.02 (ff, repair stage)
     - not read
     - not routed
     - r22_mended_rtl.rst
   * - P42
     - R20's netlist with the pin drivers placed first (build p42)
     - detailed placement
     - 64,066
     - 46.0%
     - SRAM pins 44 to 46 ps (inv_16 after buf_8), 39 to 46 ps with clkinv_16 after buf_16
     -
     - not run
     - not run
     - not run
     - r22_mended_rtl.rst
   * - R41
     - RTL with the cache, bridge and register mends and the new pin drivers (main after 4d43c71),
       to the tree (build r41)
     - clock tree and repair
     - 64,087
     - 46.2%
     - -0.54
     - -14.4
     - +0.02 (ff)
     - not run
     - not run
     - r22_mended_rtl.rst
   * - R22
     - RTL of 6ca4a96 (every mend but the small-SDU rate), flow of 2857ef6 from the tree's repair
       (build r42)
     - final stage and sign-off; runs/signoff.csv
     - 65,994
     - 46.6% (placed, scripts/check_floorplan.tcl)
     - -0.03 after the tree's repair; -0.72 on the repaired global route; -0.70 after the first
       repair stage; -0.544 at sign-off
     - -0.30; -7.41; -3.97; -2.19
     - met at ss, tt and ff at sign-off (+0.277, +0.112, +0.051)
     - 0
     - 3 (first route); 37 after the first repair stage, 0 after the second; sign-off 0 rules, LVS 0,
       DRC 0, 1 antenna net
     - r22_mended_rtl.rst

   * - E7
     - ECO script of 2857ef6 on R22's final database (build r42), sign-off parasitics of R22,
       8 threads (build eco_r42)
     - ECO database and GDS; not signed off
     - R22's
     -
     - -0.54 before; -0.19 after (estimate)
     - not read
     - met with 60 ps after the ECO (estimate)
     - not measured
     - 2 after the ECO route, 5 antenna nets after three rounds
     - r22_mended_rtl.rst
   * - r43
     - RTL of 86e4814 (lookahead window, one-hot fill pick), R22's flow
     - detailed placement
     - 68,075
     - not measured
     - -6.88 (R22's r42: -6.63)
     - -17,022 (r42: -12,470)
     - not judged
     - not run
     - not run
     - r23_lookahead_window.rst
   * - r44
     - r43's RTL, ``bufbuf_16`` pre-drivers and a 700 um wire limit in repair (flow of 1dd7c61);
       stopped in the global route's repair
     - clock tree and repair
     - 68,075
     - not measured
     - -0.527 after the tree's repair
     - -128.6
     - met (estimate)
     - not run
     - not run
     - r23_lookahead_window.rst
   * - R23
     - RTL of 86e4814, flow of bac57b3 from the electrical repair (r44's synthesis to global
       placement) (build r45)
     - final stage and sign-off; runs/signoff.csv
     - 68,075
     - not measured
     - -0.407 after the tree's repair; -0.62 on the repaired global route; -0.98 extracted before
       the first repair stage, -0.34 after it; -0.801 at sign-off
     - -18.7; -25.6; -20.4; -7.05; -3.43
     - met at ss, tt and ff at sign-off (+0.160, +0.085, +0.050)
     - 0
     - 20 (first route); sign-off 0 rules, LVS 0, DRC 0, 2 antenna nets
     - r23_lookahead_window.rst
   * - r46
     - R23's route; first closing repair (flow of b5e9157)
     - final stage
     - 68,075
     - not measured
     - -0.146 extracted (flow/extract.tcl)
     - -0.31
     - met at ss and ff (+0.16, +0.05)
     - 0
     - 0 router violations, 3 antenna nets
     - r24_closing_repairs.rst
   * - r47
     - as r46 with a 0.2 ns setup margin in the first closing repair
     - final stage
     - 68,075
     - not measured
     - -0.322 extracted
     - -5.43
     - met at ss and ff
     - 0
     - 0 router violations, no antenna net
     - r24_closing_repairs.rst
   * - r48
     - r46's route; second closing repair as ``repair_timing`` again
     - final stage
     - 68,075
     - not measured
     - -0.206 extracted
     - -2.28
     - met at ss and ff
     - 0
     - 0 router violations, no antenna net
     - r24_closing_repairs.rst
   * - R24
     - RTL of 86e4814; r46's route and the second closing repair of cdbaaca (build r50)
     - final stage and sign-off; runs/signoff.csv
     - 68,075
     - not measured
     - +0.000265 at sign-off
     - 0
     - met at ss, tt and ff at sign-off (+0.160, +0.085, +0.051)
     - 0
     - 0 router violations; sign-off 0 rules, LVS 0, DRC 0, no antenna net
     - r24_closing_repairs.rst
   * - R25
     - RTL with the loader mend (88ed23a), flow of d9e01d1 (build r49)
     - final stage and sign-off (``SIGNOFF FAIL`` on setup)
     - 67,907
     - not measured
     - -0.310 at sign-off (103 endpoints); -0.37 after the tree's repair, -0.72 on the repaired global route
     - -8.79 at sign-off
     - met at ss, tt and ff at sign-off (+0.261, +0.093, +0.050)
     - 0
     - 96 router violations after the first detailed route, 0 at the end; sign-off LVS 0, DRC 0, no antenna net
     - r25_loader_mend.rst
   * - p51
     - RTL of b877338 (R25's with the two late enables on flops); the tree's repair with one pass, then with two (e346bfc)
     - tree's repair
     - 67,736 instances in the synthesized netlist (R25: 67,898)
     - 48% after placement
     - -0.342 with one pass; -0.068 with two
     - -113.5; -0.27
     - met (estimate)
     - not run
     - not run
     - r25_loader_mend.rst
   * - p52
     - RTL of e8ebadd: p51's with the burst unit's give-up of a late burst (a20bc85)
     - tree's repair
     - 67,588 instances
     - 46.8% at global placement
     - -1.016
     - -1,381
     - met (estimate)
     - not run
     - not run
     - r51_window_fills.rst
   * - p53
     - RTL of 876f14f: p52's with the 32-entry window and 32 outstanding reads
     - global placement; stopped
     - 85,524 instances
     - 48.6%, rejected by the floorplan check (45 +- 3 points)
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - README.md (Status)
   * - p54
     - p53's RTL with a 16-entry window
     - global placement; stopped
     - 78,547 instances
     - 47.9%
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - README.md (Status)
   * - r51
     - RTL of c62368e: the give-up, the 16-entry window with window fills, 32 outstanding reads; flow of e346bfc
     - tree's repair; stopped
     - 78,188 instances
     - 47.8% at global placement
     - -2.865 after the tree's repair (-10.31 at placement)
     - -7,289
     - met (estimate)
     - not run
     - not run
     - r51_window_fills.rst

The cell counts are those of the synthesized netlist (ABC's delay script,
``SYNTH_ARGS = -noabc``, no adder map), before scan, taps and repair. The
stock script gave 47,330 cells on the RTL of P1.

Runs past placement were made once with flow scripts that did not land; their
figures are in exploratory_cts_route.rst and s1_first_signoff.rst and are not
in the table. From R1 on, WNS, TNS and hold after the clock tree are the
repair stage's own figures with both corners loaded and placement
parasitics; R2's are sign-off's, on extracted parasitics at ss_100C_1v60.
R3's are the tree's repair with ss, tt and ff loaded; its overflow is from a
global route of three congestion rounds (r3_burst_column.rst).

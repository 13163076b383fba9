Runs
====

Each row is one run of the flow or of sign-off that decided something. Timing is at the slow corner (slow_1p08V_125C) with placement parasitics, 5% derates and the specification's uncertainty, in mode ``func``, with ideal clocks up to detailed placement and propagated clocks from the clock trees on. Hold is the same analysis at the fast view loaded in the same session, before hold repair up to detailed placement and after it from the clock trees on. Overflow is the global router's total. Area is the OpenROAD design area, standard cells and SRAMs together.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS (ns)
     - Core TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, 9, 18 and 27 units
     - 7e58e9b
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.97e6 at 9 units
     - r01_first_synthesis.rst
   * - P1, placement without repair
     - ff63ed8
     - detailed placement
     - -8.57
     - -5,555.6
     - -0.10
     - not run
     - not run
     - not read
     - r02_placement.rst
   * - P2, repair tried on the P1 database
     - ff63ed8
     - detailed placement
     - -1.19
     - -92.5
     - not read
     - not run
     - not run
     - 2,061,516
     - r02_placement.rst
   * - P3, repair in the flow, capture busy registered
     - between ff63ed8 and a24bab5
     - detailed placement
     - -0.37
     - -6.21
     - -0.42
     - not run
     - not run
     - 2,058,790
     - r02_placement.rst
   * - P4, strip reader and estimator paths
     - a24bab5
     - detailed placement
     - -0.37
     - -19.34
     - -0.34
     - not run
     - not run
     - 2,060,385
     - r02_placement.rst
   * - P5, normalizer adder selects from flops
     - e2db1bb
     - detailed placement
     - -0.98
     - -65.34
     - -0.25
     - not run
     - not run
     - 2,061,358
     - r02_placement.rst
   * - P6, normalizer selects as AND-OR
     - 34c2dbf
     - detailed placement
     - -1.13
     - -185.07
     - -0.10
     - not run
     - not run
     - 2,059,990
     - r02_placement.rst
   * - P7, this commit's RTL (that of P4) again
     - c8c1ff1
     - detailed placement
     - -0.37
     - -19.34
     - -0.34
     - not run
     - not run
     - 2,060,385
     - r02_placement.rst, r03_checks.rst
   * - P8, group gates on the free clock
     - fbb4cf7
     - detailed placement
     - -0.64
     - -5.27
     - -0.32
     - not run
     - not run
     - 2,062,855
     - r04_clock_trees.rst
   * - C3, clock trees, balancing, repair and chain removal on P8
     - fbb4cf7
     - clock trees
     - -0.28
     - -3.22
     - 0.04
     - not run
     - not run
     - 2,152,101
     - r04_clock_trees.rst
   * - P9, rows clear of the SRAM pin edges
     - 1e83432
     - detailed placement
     - -0.57
     - -6.25
     - -0.34
     - not run
     - not run
     - 2,062,412
     - r04_clock_trees.rst
   * - C4, clock trees on P9, scan enable buffered
     - 1e83432
     - clock trees
     - -0.40
     - -4.00
     - 0.04
     - not run
     - not run
     - 2,158,762
     - r04_clock_trees.rst
   * - G3, global routing of C4 without rip-up
     - 1e83432
     - global routing
     - 
     - 
     - 
     - 67,272
     - not run
     - 
     - r05_routing.rst
   * - E0 to S1, global routing of placement variants
     - scratch
     - global routing
     - 
     - 
     - 
     - 15,767 to 33,743
     - not run
     - 
     - r05_routing.rst
   * - D1, first detailed routing of C4, one iteration
     - fbc03cb
     - detailed routing, stopped at 80% of iteration 0
     - -1.91 (global route)
     - -191.41 (global route)
     - -0.52 (global route)
     - 65,145
     - 147,255 at 80%
     - 
     - r05_routing.rst
   * - a1 to b1, channel placement and the outline
     - scratch
     - global routing
     - 
     - 
     - 
     - 27,264 down to 54
     - not run
     - 
     - r06_channels.rst
   * - R1, channel placement at density 0.70, deflection copy registered
     - 8bbcd31 with density 0.70
     - global routing
     - -1.25 after the trees; -5.13 at global route
     - -73.58; -675.64
     - -0.00; -1.24
     - 3,846
     - not run
     - 2,169,574
     - r06_channels.rst
   * - D2, the same at density 0.65 (6 threads)
     - this commit's flow
     - global routing
     - -0.34 placed; -0.87 after the trees; -1.75 at global route
     - -9.17; -28.49; -393.44
     - -0.39 placed; -0.10; -0.79
     - 648
     - see D2 routing
     - 2,169,694
     - r06_channels.rst
   * - D2 routing, the router's 64 iterations and antenna repair (6 threads)
     - this commit's flow
     - detailed routing; the second routing after antenna repair did not end in the session
     - 
     - 
     - 
     - 648
     - 6 after iteration 59 (router's count)
     - 
     - r06_channels.rst
   * - F1, four detailed-routing iterations of D2's global routes, no antenna repair (8 threads), final, GDS and sign-off
     - this commit's flow with DETAIL_ROUTE_ITERATIONS=4 DETAIL_ROUTE_ANTENNA_REPAIR=0
     - GDS and sign-off
     - -3.67 (sign-off, extracted)
     - -958.1 (sign-off, 1,150 endpoints)
     - -0.50 at the fast corner, -0.75 at the slow (sign-off)
     - 648
     - 1,861 (router); 146 shorts and 429 rule markers (sign-off's routing check); 102 DRC markers in 6 rules
     - 
     - r07_first_signoff.rst
   * - P12, this commit's flow at the committed 8 threads
     - this commit
     - clock trees; design, floorplan and early checks passed
     - -0.43 placed; -0.74 after the trees
     - -10.44; -20.03
     - -0.42 placed; +0.02
     - not run
     - not run
     - 2,074,329
     - r07_first_signoff.rst
   * - G1, tie cells, clock splits, fabric-root delay, hold in both modes
     - this commit's flow plus antenna repair at global route
     - global route (stopped)
     - -0.65 (repaired at global route)
     - -40.9
     - -0.56
     - 979
     - not run
     - 2,193,355 after the trees
     - r08_hold_and_eco.rst
   * - G2, G1's flow without antenna repair at global route
     - 91acc50
     - global route, repaired and routed again
     - -0.65 repaired; -10.83 after the incremental route; -5.03 after a full route
     - -40.9; -692.2; -1,315.9
     - -0.56; -0.88; -2.41
     - 979 before repair; 5,215 incremental; 4,260 full
     - not run
     - 2,272,073
     - r09_global_route_repair.rst
   * - T1 to T4, P13, P14, prefix adders and a second sizing pass
     - b036603 with the changes of each row; P14 is this commit
     - detailed placement
     - -0.24 (P14); -0.45 (P13)
     - -6.29 (P14); -3.07 (P13)
     - -0.25 (P14), before hold repair
     - not run
     - not run
     - 2,087,902 (P14)
     - r10_placed_timing.rst
   * - G3, one global route without repair
     - b036603
     - GDS and sign-off
     - -2.08 (global route); -5.09 (sign-off)
     - -405.74 (global route); -731.4 (sign-off)
     - -0.85 (global route); -0.70 (sign-off, both modes)
     - 979
     - 268 (router, after antenna repair); 146 rule markers, 35 shorts (sign-off's routing check)
     - 2,214,148
     - r09_global_route_repair.rst, r11_g3_signoff.rst
   * - P14 routed globally
     - efb05a5
     - global route
     - -0.60 after the trees; -3.90 at global route
     - -30.21; -1,195.72
     - -0.02; -1.06
     - 1,818
     - not run
     - 2,198,896 after the trees
     - r09_global_route_repair.rst
   * - G4, south pins clear of the grid's via stacks; whole sign-off with --record
     - d7d027c (signed off at 1b56bdb, same flow)
     - GDS and sign-off
     - +0.002 placed; -0.65 after the trees; -2.05 at global route; -2.86 final; -3.63 (sign-off)
     - 0.00; -16.48; -277.98; -398.75; -688 (sign-off)
     - -0.29 after the trees; -1.53 at global route; -0.48 (sign-off, both modes)
     - 679
     - 113 (router, after antenna repair); 41 rule markers and 11 shorts (sign-off's routing check); 6 (DRC)
     - 2,213,638 at global route
     - r12_g4_full_pass.rst
   * - X, Y1 to Y4, G5: taller channels and clock-wire repeaters, judged at global route
     - d7d027c with the change of each row; G5 is 9647003, reverted by 1b56bdb
     - global route
     - -7.83 (X); -1.94 (Y2); -1.37 (Y3); -2.57 (G5); -1.70 (Y4)
     - -727.44; -198.16; -225.19; -880.88; -234.86
     - -2.74; -1.00; -0.84; -1.07; -1.26
     - 2,594; 696; 1,186; 1,011; 1,764
     - not run
     - not read
     - r12_g4_full_pass.rst
   * - H0a to H0g: units placed into their planned regions, judged at detailed placement
     - 9ab8ebd and the trial flows of r13 (H0a to H0f before the register-file change)
     - detailed placement
     - GPL-0307 (H0a); GPL-0305 (H0b); -6.52 (H0c); -3.09 (H0d); placer diverged (H0e); -1.71 (H0f); -0.73 (H0g)
     - -443.53 (H0c); -219.03 (H0d); -146.05 (H0f); -42.71 (H0g)
     - -0.24 to -0.26 (before hold repair)
     - not run
     - not run
     - 2,149,155 (H0f)
     - r13_unit_regions.rst
   * - H2, regions, clock trunk, reset tree, channel feeds
     - the flow of r13 with UNIT_REGIONS set
     - global route, stopped in its repair
     - -0.52 placed; -2.74 after the trees; -7.15 at global route
     - -31.38; -289.99; not read
     - +0.05 after the trees
     - 263,038
     - not run
     - 2,270,634 after the trees
     - r13_unit_regions.rst
   * - H3, trunk, reset tree, channel feeds, repair on the global routes (incremental)
     - 66ece8e without the Metal5 change and with the incremental repair
     - global route, stopped in its repair's incremental routing
     - -0.10 placed; -0.67 after the trees; -1.95 at global route
     - -0.91; -3.84; not read
     - +0.04 after the trees; -1.11 at global route
     - 773
     - not run
     - 2,210,848 after the trees
     - r13_unit_regions.rst
   * - H4, as H3 with the SRAM grid's Metal5 straps off the channels (6 threads)
     - 66ece8e
     - global route, stopped in its repair's incremental routing
     - -0.64 after the trees; -1.71 at global route
     - -4.14; not read
     - +0.05 after the trees
     - 365
     - not run
     - 2,209,817 after the trees
     - r13_unit_regions.rst
   * - H5, H4's trees, repair on the global routes, routed again as a whole (6 threads)
     - e3b3876
     - global route
     - -1.71 at global route; -0.56 after setup repair (its own estimate); -4.01 after routing again
     - -12.8 after setup repair; -269.63 after routing again
     - -0.995 before hold repair; -0.38 after routing again
     - 365 before repair; 1,501 after
     - not run
     - 2,294,075
     - r13_unit_regions.rst
   * - J1, H4's trees, one global routing without repair, to the GDS and whole sign-off
     - ceb444c (stages to the trees as H4; sign-off on the testbench of b4ea61c)
     - GDS and sign-off
     - -1.71 at global route; -2.24 final (flow's extraction); -2.96 (sign-off)
     - -275.10; -360.77; -677.6 (sign-off)
     - -0.98 at global route; -0.76 slow, -0.62 fast (sign-off)
     - 365
     - 43 (router, after antenna repair); 15 rule markers with 7 shorts (sign-off's routing check); 2 (DRC)
     - 2,209,817 after the trees; cell area 970,945 at sign-off
     - r14_j1_routed.rst
   * - ECO trials on G4's and J1's routed databases, and supply stacks on J1's
     - dec67fa (make eco, scripts/supply_vias.py)
     - ECO stopped in its routing; stacks to the drop analysis
     - J1's ECO: -2.96 before, -0.839 by the repair's own estimate
     - 
     - +0.05 by the repair's own estimate (1,275 hold buffers)
     - 8,045 in the ECO's routing of 8,925 touched nets
     - 66,321 in the ECO router's first iteration (J1); 1,175 at the twelfth (G4)
     - 
     - r14_j1_routed.rst
   * - J2, the channel stacks of every fourth stripe (8 threads from synthesis)
     - 52e8d59
     - detailed routing, not ended at this record
     - -0.67 after the trees; -3.23 at global route
     - -3.54; -596.06
     - +0.05 after the trees; -1.02 at global route
     - 496
     - 30 (router, first 21 iterations)
     - 
     - r14_j1_routed.rst
   * - J3, the channel stacks of every eighth stripe (6 threads from synthesis)
     - 52e8d59 with CHANNEL_FEED_STRIDE 8
     - global route
     - -0.56 after the trees; -2.44 at global route
     - -3.06; -356.16
     - +0.05 after the trees; -2.57 at global route
     - 425
     - not run
     - 
     - r14_j1_routed.rst
   * - J3 detailed routing (8 threads), stopped in its first iteration once J4 showed the trunk's wire delay
     - 48b8070
     - detailed routing, stopped
     - 
     - 
     - 
     - 425
     - not run
     - 
     - r15_trunk_repeaters.rst
   * - J4, J3's placement with repeaters on the clock trunk (6 threads)
     - 6f93321 without the sized SRAM drivers, the pin locations and the balancing skip
     - global route; detailed routing stopped for J7
     - -0.52 after the trees; -1.33 at global route
     - -2.87; -193.40
     - +0.05 after the trees; -1.32 at global route
     - 365
     - not run
     - 
     - r15_trunk_repeaters.rst
   * - J5b to J5d, global-route trials on J4's trees (4 threads): region adjustment over the channels, CUGR, critical nets
     - scratch
     - global route
     - -2.07; -1.87; -2.10
     - -198.09; -101.06; -190.61
     - -1.69; -0.10; -1.56
     - 6,627; 19,064; 411
     - not run
     - 
     - r15_trunk_repeaters.rst
   * - J6, J4 with the sized SRAM drivers and the SRAM clock buffers beside their pins (8 threads)
     - 6f93321 without the balancing skip
     - GDS and sign-off
     - -0.52 after the trees; -1.59 at global route; -1.81 final; -2.39 (sign-off)
     - -2.87; -170.30; -208.40; -443.0 (sign-off)
     - +0.03 after the trees; -0.75 at global route; -0.54 slow, -0.45 fast (sign-off)
     - 344
     - 15 (router, after antenna repair); 7 rule markers, all shorts, 6 of them distinct (routing check); 0 (DRC)
     - cell area 971,862 at sign-off
     - r15_trunk_repeaters.rst
   * - J7, J6 with the SRAM clock pins out of the balancing (6 threads); release 1.0
     - 6f93321
     - GDS and sign-off
     - -0.52 after the trees; -1.40 at global route; -1.58 final; -2.06 (sign-off)
     - -2.87; -211.62; -251.17; -523.9 (sign-off)
     - +0.05 after the trees; -0.45 at global route; -0.69 slow, -0.53 fast (sign-off)
     - 318
     - 12 (router, after antenna repair); 6 rule markers, all shorts, 4 of them distinct (routing check); 0 (DRC)
     - cell area 967,184 at sign-off
     - r15_trunk_repeaters.rst
   * - J8, J7's trees with the repair's 3,138 smallest fanout buffers sized up at global route (6 threads)
     - scratch
     - global route
     - -1.76 at global route
     - -198.21
     - -0.64 at global route
     - 348
     - not run
     - 
     - r15_trunk_repeaters.rst
   * - J9, the scan enable as a tree of clusters, at global route (6 threads; placement also differs by the channel order)
     - scratch, on 1f1f486
     - global route
     - -0.52 after the trees; -3.97 at global route
     - -3.02; -386.21
     - +0.05 after the trees; -0.54 at global route
     - 486
     - not run
     - 
     - r15_trunk_repeaters.rst
   * - C2, ``make NUM_CORES=6 signoff`` from a clean checkout of b24a52f
     - b24a52f
     - GDS, sign-off and every own check
     - -1.40 at global route; -3.18 (sign-off)
     - -238.98; -646.1 (sign-off)
     - -0.62 at global route; -0.46 slow, -0.31 fast (sign-off)
     - 389
     - 32 (router, after 20 iterations); 9 rule markers, all shorts (routing check); 0 (DRC)
     - cell area 973,260 at sign-off
     - r15_trunk_repeaters.rst
   * - K1, routing repair on C2's routed database, changed nets routed from the stored guides (6 threads)
     - scratch, on c5f97db
     - detailed routing of the repair, stopped after 9 iterations
     - -3.18 before; -0.81 after the repair (its own estimate)
     - -646.06; -4.66
     - -0.46 slow, -0.31 fast before; +0.21, +0.05 after (estimate)
     - 
     - 61,219 in the first iteration; 1,898 at the ninth
     - 
     - r16_routed_eco.rst
   * - K2, K1 with the clock drivers of slow clock pins sized up
     - scratch, on c5f97db
     - detailed routing, stopped in its fourth iteration
     - -0.81 (estimate)
     - 
     - +0.21, +0.05 (estimate)
     - 
     - 26,753 at the third iteration
     - 
     - r16_routed_eco.rst
   * - K3, K2 with the whole block routed globally again
     - 48c3799
     - second detailed routing, stopped by the router (DRT-0352)
     - -0.81 (estimate)
     - -4.66
     - +0.21, +0.05 (estimate)
     - 598 (repair's global route)
     - 45 after the first 20 iterations
     - 
     - r16_routed_eco.rst
   * - K4, slew repaired to the kit's limits
     - ff43484, then 7bc6fe0 (make signoff)
     - GDS, sign-off and every own check
     - -0.84 (estimate); -3.10 final (flow's extraction); -3.68 (sign-off)
     - -4.89; -239.82 final; -518.8 (sign-off)
     - +0.21, +0.05 (estimate); -0.38 final; -0.44 slow, -0.34 fast (sign-off)
     - 389 (routing stage); 568 (repair's global route)
     - 18 after the first 20 iterations; 36 after the second, 2 antenna nets; 18 rule markers (routing check); 1 (DRC)
     - 
     - r16_routed_eco.rst
   * - K5, ``make eco`` in a fresh clone of 7bc6fe0 from C2's stages
     - 7bc6fe0
     - the repair and its global route
     - 
     - 
     - 
     - 568
     - 
     - 
     - r16_routed_eco.rst
   * - K6, a second round of the routing repair on K4's final database
     - scratch, on 8a93cc0
     - final database (routing at 14 threads, by hand)
     - -3.68 before; -0.83 after the repair (its own estimate); -2.80 final (flow's extraction)
     - -518.80; -4.61; -42.70 final
     - -0.44 slow, -0.34 fast before; +0.21, +0.05 after (estimate); -0.30 final
     - 570 (repair's global route)
     - 64 (router, after antenna repair)
     - 
     - r16_routed_eco.rst
   * - L1, second round of the routing repair on K4's routes, touched nets routed around the kept wires, 30 congestion iterations
     - scratch, on ff7678b
     - final database (by hand, 6 threads)
     - -3.68 before; -1.40 after the repair (its figure on sign-off's extraction); -6.73 final (flow's extraction)
     - -518.80; -43.55; -1,387.75 final
     - -0.44 slow, -0.34 fast before; +0.15, +0.05 after; +0.01 final
     - 62 (touched nets' global route)
     - 13 after 20 iterations; 27 after the antenna repair's pass, 1 antenna net
     - 
     - r17_second_repair_round.rst
   * - L2, L1's repair with 0 congestion iterations
     - scratch, on ff7678b
     - detailed routing, stopped after 7 iterations
     - 
     - 
     - 
     - 1,476
     - 475 at the seventh iteration
     - 
     - r17_second_repair_round.rst
   * - L3, L1's repair with 3 congestion iterations
     - scratch, on ff7678b
     - final database, sign-off's timing, electrical, clock and antenna checks
     - -1.48 final (flow's extraction); -2.04 (sign-off)
     - -71.47 final; -206.8 (sign-off)
     - +0.02 final; +0.14 slow, +0.04 fast (sign-off)
     - 471
     - 16 after 20 iterations; 29 after the second pass, no antenna net
     - 
     - r17_second_repair_round.rst
   * - L4, ``make NUM_CORES=6 signoff`` in a clean checkout from K4's stages (release 1.0)
     - 69bf5f5
     - GDS, sign-off and every own check
     - -1.45 final (flow's extraction); -2.01 (sign-off, 525 endpoints)
     - -71.84 final; -211.3 (sign-off)
     - +0.138 slow, +0.091 typical, +0.042 fast, both modes (sign-off)
     - 389 (routing stage); 568 (first round); 466 (second round)
     - 17 after 20 iterations; 30 after the second pass, 1 antenna net; 14 rule markers (routing check); DRC clean
     - 
     - r17_second_repair_round.rst
   * - L5, a third round of the routing repair on L3's routes
     - scratch, on 69bf5f5
     - final database, sign-off's timing, electrical, clock and antenna checks
     - -2.04 before; -1.72 after the repair (its figure); -1.53 final (flow's extraction); -2.09 (sign-off)
     - -207.08; -54.35; -59.17 final; -138.3 (sign-off)
     - +0.02 final; +0.041 fast (sign-off)
     - 205 (touched nets' global route)
     - 12 after 20 iterations; 24 after the second pass, no antenna net
     - 
     - r17_second_repair_round.rst
   * - L6, a third round on L4's routes with the SRAM clock drivers as delay cells
     - scratch, on e5d76df
     - final database, sign-off's timing, electrical, clock and antenna checks
     - -2.01 before; -1.42 after the repair (its figure); -1.31 final (flow's extraction); -1.46 (sign-off)
     - -211.61; -39.82; -29.92 final; -91.7 (sign-off)
     - +0.02 final; +0.155 slow, +0.042 fast (sign-off)
     - 317 (touched nets' global route)
     - 13 after 20 iterations; 26 after the second pass, no antenna net
     - 
     - r17_second_repair_round.rst
   * - M1, ``make NUM_CORES=6 signoff`` from L4's stages, SRAM clock buffers made delay cells in the second repair round
     - e8d5587
     - GDS, sign-off and every own check
     - -1.38 (its figure); -1.27 final (flow's extraction); -1.47 (sign-off, 434 endpoints)
     - -33.22; -38.12 final; -137.7 (sign-off)
     - +0.143 slow, +0.090 typical, +0.040 fast, both modes (sign-off)
     - 389 (routing stage); 568 (first round); 576 (second round)
     - 18 after 20 iterations; 35 after the second pass, no antenna net; 18 rule markers (routing check); DRC clean
     - 
     - r18_repair_on_extraction.rst
   * - M4, as M1 with the nets over a slew or capacitance limit on the extraction split, far clock sinks buffered, a port buffer moved and the marker nets routed again
     - a385c52
     - GDS, sign-off and every own check
     - -1.38 (its figure); -1.25 final; -1.40 (sign-off, 304 endpoints)
     - -24.09; -24.67 final; -82.6 (sign-off)
     - +0.112 slow, +0.089 typical, +0.008 fast, both modes (sign-off)
     - 389; 568; 726 (second round)
     - 80 after 20 iterations; 146 after the second pass, 1 antenna net; 77 rule markers; 6 DRC markers
     - 
     - r18_repair_on_extraction.rst
   * - M5, ``make NUM_CORES=6 signoff`` from L4's stages, as M4 without the clock splits beyond an SRAM and without routing the marker nets again (release 1.1)
     - bf0aca4
     - GDS, sign-off and every own check
     - -1.38 (its figure); -1.26 final; -1.41 (sign-off, 293 endpoints)
     - -24.09; -24.39 final; -79.3 (sign-off)
     - +0.065 slow, +0.059 typical, +0.041 fast, both modes (sign-off)
     - 389; 568; 686 (second round)
     - 18 after 20 iterations; 35 after the second pass, no antenna net; 18 rule markers (routing check); DRC clean
     - 
     - r18_repair_on_extraction.rst
   * - N1, ``make NUM_CORES=6 signoff`` from M5's stages with a third repair round that takes gates off their detours
     - 6e435aa
     - GDS, sign-off and every own check
     - -0.66 (its figure); -3.31 final; -3.74 (sign-off, 239 endpoints: 36 chained rebuffer cells on one path)
     - -16.80; -77.43 final; -127.6 (sign-off)
     - +0.065 slow, +0.060 typical, +0.042 fast (sign-off)
     - 389; 568; 686; 328 (third round)
     - 17 after 20 iterations; 32 after the second pass, 2 antenna nets; 16 rule markers; DRC clean
     - 
     - r19_third_repair_round.rst
   * - N2, as N1 with the clock buffers of the rows beside an SRAM moved into the channels
     - d3f6de2
     - GDS, sign-off and every own check
     - -0.66 (its figure); -3.39 final; -3.83 (sign-off, 222 endpoints, the same chain)
     - -21.39; -80.10 final; -129.8 (sign-off)
     - +0.053 slow, +0.006 fast, both modes (sign-off)
     - 389; 568; 686; 349
     - 16 after 20 iterations; 32 after the second pass, 1 antenna net; 17 rule markers; DRC clean
     - 
     - r19_third_repair_round.rst
   * - N3, as N2 with chained rebuffer cells removed, hold repaired again on the legal places and far inputs of moved gates buffered (release 1.2)
     - 66c203e
     - GDS, sign-off and every own check
     - -0.64 (its figure); -0.97 on the legal places; -1.03 final; -1.36 (sign-off, 227 endpoints)
     - -21.51; -46.32; -21.67 final; -66.1 (sign-off)
     - +0.062 slow, +0.067 typical, +0.006 fast, both modes (sign-off)
     - 389; 568; 686; 360
     - 18 after 20 iterations; 33 after the second pass, no antenna net; 17 rule markers; DRC clean; LVS 2 shorts
     - 
     - r19_third_repair_round.rst
   * - T1, timing-driven global placement
     - scratch, on 6e435aa
     - global route of the routing stage
     - +0.26 placed; +0.03 after the trees; -1.49 global route
     - 0.00; 0.00; -125.18
     - 
     - 410
     - not run
     - 
     - r19_third_repair_round.rst
   * - R2, clock gates copied to their clusters, on T1's placement
     - scratch, on 27243dd
     - global route of the routing stage
     - -0.02 after the trees; -1.52 global route
     - -0.06; -168.36
     - -0.99
     - 706
     - not run
     - 2,256,527
     - r20_gate_copies.rst
   * - R3, R2 with one delay chain per tap
     - scratch, on 27243dd
     - global route of the routing stage
     - +0.06 after the trees; -1.34 global route
     - 0.00; -148.05
     - -0.78
     - 252
     - not run
     - 2,210,365
     - r20_gate_copies.rst
   * - R5, R3 with the fabric segment's end fixed and Metal4 obstructions over the SRAMs
     - scratch; stages as 59518cd, comments aside
     - global route of the routing stage
     - +0.06 after the trees; -1.10 global route
     - 0.00; -144.22
     - -1.14
     - 233
     - not run
     - 2,210,382
     - r20_gate_copies.rst
   * - R7, R5 with clock nets on Metal4 and Metal5
     - scratch; stages as ac6f02c, comments aside
     - global route of the routing stage
     - -0.90 global route
     - -125.30
     - -0.38
     - 253
     - not run
     - 2,210,382
     - r20_gate_copies.rst
   * - R6, ``make signoff`` from an empty build folder, stopped in the first repair round
     - ac6f02c, repair rounds as 74b22d2
     - first repair round, before its global route
     - -0.90 global route; -1.67 on sign-off's extraction of the routed block; +0.01 after the round's repair
     - -125.30; -146.82; 0.00
     - -0.38; -0.55; +0.05
     - 253
     - 18 router markers on two nets across an SRAM
     - 2,210,382
     - r20_gate_copies.rst
   * - R8, R6 with clock sinks joined to taps that they reach clear of the SRAMs
     - 98a01b7
     - first repair round's routing, running when recorded
     - +0.05 after the trees; -2.92 global route; -2.00 on sign-off's extraction of the routed block; +0.03 after the round's repair
     - 0.00; -147.32; -164.79; 0.00
     - +0.04; -0.27; -0.41; +0.05
     - 242
     - 12 router markers on one net across an SRAM edge
     - not read
     - r20_gate_copies.rst
   * - O4, the RTL before the mend, 4 threads
     - 5096b60
     - global route of the routing stage
     - -2.92 global route
     - -147.32
     - -0.27
     - 242
     - not run
     - 2,234,174
     - r21_rtl_mends.rst
   * - S1, ``make signoff`` on the mended RTL, stopped in detailed routing
     - 2fe95f3
     - detailed routing, second iteration
     - -2.74 global route
     - -144.97
     - -0.38
     - 712
     - 13,493 router markers after two iterations
     - 2,251,683
     - r21_rtl_mends.rst
   * - C4, S1 with the gate buffers sg13g2_buf_2, 4 threads
     - 34b1df5 (cts.tcl comment aside)
     - global route of the routing stage
     - -1.38 global route
     - -105.05
     - -0.41
     - 605
     - not run
     - 2,234,530
     - r21_rtl_mends.rst
   * - E1, C4 with Metal5 obstructions over the SRAMs
     - scratch
     - global route of the routing stage
     - -1.38 global route
     - -105.05
     - -0.41
     - 605
     - not run
     - 2,234,530
     - r21_rtl_mends.rst
   * - S2, ``make signoff`` from an empty build folder
     - 34b1df5
     - second repair round's routing, stopped in its second pass for run W
     - -1.38 global route; -2.30 on sign-off's extraction of the routed block; +0.03 after the round's repair; -3.47 on sign-off's extraction of the first round's routing, -0.41 after the second round's repair
     - -105.05; -303.09; 0.00
     - -0.41; -0.69 (slow); +0.05 (fast) after the round's repair
     - 605; 861 at the round's global route
     - 180 router markers after the routing stage's antenna pass; 110 after the round's 20 iterations
     - 2,234,530
     - r21_rtl_mends.rst
   * - Q1, C4 with the signal layers up to TopMetal1 at zero capacity
     - scratch
     - global route of the routing stage
     - -3.29 global route
     - -235.89
     - -0.36
     - 186
     - not run
     - 2,234,530
     - r22_reroute.rst
   * - Q2, Q1 with the die's edge strips beside the stacks closed
     - scratch
     - global route of the routing stage
     - not read
     - not read
     - not read
     - 640
     - not run
     - 2,234,530
     - r22_reroute.rst
   * - V1, the reroute stage on S2's routing stage
     - ca7dc83
     - reroute_route on S2's detail_route
     - -2.2977 on sign-off's extraction (unrepaired)
     - not read
     - not read
     - 0 (7 nets)
     - 0 router markers, 0 antenna nets (from 180 markers)
     - not read
     - r22_reroute.rst
   * - V2, the reroute stage on S2's first repair round's routing
     - 024717a
     - reroute_route on S2's eco_route
     - not read
     - not read
     - not read
     - 7 (14 nets)
     - 0 router markers, 0 antenna nets (from 195 markers)
     - not read
     - r22_reroute.rst
   * - V3, sign-off of V2's database (S2's first round's routing after the reroute stage)
     - 3a1dbd9
     - final database, GDS and signoff run (rounds two and three not run)
     - -3.395 at sign-off
     - not read
     - -0.81 slow, -0.73 fast at sign-off
     - not read
     - 0 router markers, DRC 0, LVS clean, antenna pass; SIGNOFF FAIL on slack, electrical, port skew and stale pending rows
     - cell area 987,776
     - r22_reroute.rst
   * - W, ``make signoff`` on the flow with the three reroute stages, S2's stages up to the first round's routing
     - 84b1ef2 (continued on 275b3e5, whose flow files are the same)
     - second round's detailed routing, in its antenna pass's twentieth iteration when recorded
     - -3.40 on sign-off's extraction of reroute1's block; -0.41 after the second round's repair
     - -16.75 after that repair (S2)
     - met after that repair
     - 1,166 at the second round's global route
     - 0 after reroute1 (from 195); 206 after the second round's 20 iterations (176 after the eleventh), 45 antenna nets, 400 in the antenna pass's nineteenth iteration
     - not read
     - r22_reroute.rst, r23_trunk_detours.rst
   * - A1, chain ends on flops without a clock gate, from W's placement
     - d154df1 with ``flow/stitch.tcl`` changed (not committed)
     - routing stage's global route
     - -1.47
     - -298.67
     - -0.34
     - 816 (W: 605)
     - 
     - 
     - r23_trunk_detours.rst
   * - Z, W's stages up to the second round, the rounds' routing at 10 iterations
     - d154df1, ``DETAIL_ROUTE_ITERATIONS=10`` on make's command line
     - reroute2's detailed routing, in its antenna pass when recorded
     - 
     - 
     - 
     - 1,166 at the second round's global route (W's)
     - 387 after the second round's routing (92 min), on 117 nets; 174 after reroute2's tenth iteration, 7 antenna nets
     - 
     - r23_trunk_detours.rst
   * - B1, the core clock trunk routed alone before the other nets, on W's clock trees
     - 275b3e5 (W's checkout) with a scratch copy of ``flow/global_route.tcl``
     - routing stage's global route
     - -1.24
     - -113.06
     - -0.05
     - 616 (W: 605)
     - 
     - 
     - r23_trunk_detours.rst
   * - B, ``make signoff`` with the trunk routed first (``flow/trunk.tcl``), W's stages up to the clock trees
     - 0fafec5
     - first repair round's detailed routing, running when recorded
     - -1.24 at the global route; -3.36 on sign-off's extraction of the routing stage, +0.01 after the first round's repair
     - -113.06 at the global route
     - -0.05 at the global route; 0.00 on the extraction
     - 616
     - 109 after the routing stage (W: 180)
     - 
     - r23_trunk_detours.rst
   * - U, ``make signoff`` on the RTL of 6c006d5 (the set's copy mended) with 54bc583's flow, from an empty build folder
     - 6c006d5 (RTL), 54bc583 (flow); the files of 25af297
     - sign-off and own checks (SIGNOFF FAIL)
     - -0.67 at sign-off (97 endpoints); -3.73 at the global route, -3.74 on the extraction of the routing stage
     - -26.32 at sign-off; -198.76 at the global route
     - +0.036 at sign-off (fast corner)
     - 323 at the routing stage; 524, 117 and 82 at the three rounds' global routes
     - 40 router markers at sign-off (one net across an SRAM), DRC clean, 1 LVS short
     - 2,222,208 at the global route (flow's design area)
     - r24_set_copy_and_run_u.rst
   * - I1, ``global_route -critical_nets_percentage 10`` on U's clock trees
     - 11c1f3e with a scratch copy of ``flow/global_route.tcl``
     - routing stage's global route
     - -3.73
     - -198.76
     - -0.08
     - 323 (identical to U)
     - 
     - 
     - r24_set_copy_and_run_u.rst
   * - I2, ``global_route -use_cugr`` on U's clock trees
     - 11c1f3e with a scratch copy of ``flow/global_route.tcl``
     - routing stage's global route, stopped (GRT-0076 on a trunk net without guides)
     - 
     - 
     - 
     - 631
     - 
     - 
     - r24_set_copy_and_run_u.rst
   * - I3, ``global_route -congestion_iterations 0`` on U's clock trees
     - 25af297 with a scratch copy of ``flow/global_route.tcl``
     - routing stage's global route
     - -0.66
     - -46.53
     - +0.04
     - 9,932
     - 
     - 
     - r24_set_copy_and_run_u.rst
   * - I4, ``global_route -congestion_iterations 10`` on U's clock trees
     - 25af297 with a scratch copy of ``flow/global_route.tcl``
     - routing stage's global route
     - -1.39
     - -80.33
     - +0.04
     - 395
     - 
     - 
     - r24_set_copy_and_run_u.rst
   * - AN1, ``make signoff`` with diodes at every SRAM input and every cell input on an SRAM output, from an empty build folder
     - 6124f36
     - routing stage's detailed routing, its second pass after the antenna repair, running when recorded
     - -0.98 at the global route
     - -84.80 at the global route
     - +0.05 at the global route
     - 450
     - 105 after the first routing pass (20 iterations)
     - 2,220,749 at the global route (flow's design area)
     - r25_sram_antennas.rst
   * - TA, AN1's routing stage cut at three router iterations, no antenna repair, then the strict antenna check
     - 6124f36 with a scratch script
     - strict antenna check: 170 nets over 200, two on SRAM gates (1004 and 234 on Metal3)
     - 
     - 
     - 
     - 
     - 1,117 router markers
     - 
     - r25_sram_antennas.rst
   * - AN2, ``make signoff`` on AN1's stages to the clock trees, routing stage stopped after iteration 16; stopped in the first round's routing
     - d70c9d4, moved to 805d626 while running
     - first repair round's detailed routing, second pass, stopped
     - -0.98 at the global route
     - -84.80 at the global route
     - +0.05 at the global route
     - 450
     - 46 after the routing stage (4,681 s); 103 after the first round's eighteenth iteration
     - 2,220,749 at the global route (flow's design area)
     - r26_antenna_stage.rst
   * - AN3, ``make signoff`` on AN2's stages to the first repair round, the rounds' routing stopped after iteration 16
     - da9217f
     - first reroute stage's detailed routing, running when recorded
     - 
     - 
     - 
     - 450 at the routing stage
     - 98 on 10 nets after the first round's routing (6,533 s); 10 nets over the router's antenna checker
     - 
     - r26_antenna_stage.rst

First routed database and sign-off
==================================

Run F1 took the global routes of run D2 (runs/r06_channels.rst) through four detailed-routing iterations without antenna repair (``make detail_route DETAIL_ROUTE_ITERATIONS=4 DETAIL_ROUTE_ANTENNA_REPAIR=0``, 8 threads), then ``flow/final.tcl`` and ``flow/gds.sh``. It is a first pass that had to end in time: D2's own detailed routing, with the router's 64 iterations, reached 6 violations but its second routing after antenna repair could not end in this session (runs/r06_channels.rst). F1's global routes come from the stage before the repair at global route was added, so its timing is that of D2 without that repair.

Sign-off ran on F1's database and GDS as four partial runs in parallel, which together cover every group:

.. code-block:: text

   signoff run signoff/bpt.toml --only timing --out build/signoff/timing
   signoff run signoff/bpt.toml --only layout,decks --out build/signoff/layout
   signoff run signoff/bpt.toml --only logic,function,project --out build/signoff/rest
   signoff run signoff/bpt.toml --only lock,design,bench,gatesim --out build/signoff/gatesim   (after a bench fix)

Detailed routing
----------------

Four iterations took 35 minutes and left 1,861 violations (Metal2 shorts and spacing above all, where the column is dense): 44,777, 15,094, 14,485 and 1,861 after iterations 0 to 3, the same counts as D2's first four iterations at 6 threads. check_antennas found 160 nets over the ratio.

Sign-off's lines
----------------

Function and logic (build/signoff/rest and build/signoff/gatesim):

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, bench, coverage, rtl, mutants
   FAIL  gatesim      2 of 20 items passed
   OPEN  goals        fail bench_pair_cycles: 9363 (at most 5400) [open: ...]
   ERROR record       runs/signoff.csv has no row for bpt: run once with --record, and commit it

The first gatesim run failed every item at 10.950 ns from the all-ones start, ``dfl_valid fell or dfl_data changed while stalled``: the bench judged the stream rules before the first core reset, while the block's state is still undefined. The bench now judges them from the first core reset on. The second run fails from the all-ones start on the synthesized netlist (``restoring set: 3 unexpected correction words before the set`` at 39,185 ns in six runs; in the ahb run a set from beam-table words that were never loaded), and, in the first run, from seed 1 and the all-ones start on the final netlist (9 unexpected words). The RTL bench passes, and the final netlist is proved equal to the synthesized one (equiv) and to the RTL (rtl). The cause is not found yet: the specification leaves both tables undefined after a reset, and these runs may rest on table contents that a start state leaves behind.

Timing (build/signoff/timing):

.. code-block:: text

   PASS  parasitics, corners, exceptions, sdc
   FAIL  slack        28 of 36 items passed
         fail setup/func/slow_1p08V_125C: -3.6658 ns, u_estimator.state[3] to u_estimator.dividend[50]; 1150 of 17463 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.7517 ns, u_cdc_bridge.core_req_wdata[7] to u_offset_table.u_ram.u_macro/A_DIN[39]; 257 of 17455 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.60742 ns; 456 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.50469 ns; 863 endpoints miss
         fail hold/scan_shift/slow_1p08V_125C: -2.5445 ns, u_ahb_slave.req_wdata[24] to u_cdc_bridge.core_req_wdata[24]; 303 endpoints miss
         fail hold/scan_shift/typ_1p20V_25C: -1.5215 ns; fast_1p32V_m40C: -1.0036 ns
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 657.99 ps (at most 150), 64 of 6809 pins over
   FAIL  electrical   slew 1510 pins over at slow (worst the SRAMs' tied A_DLY, 11.51 ns), capacitance 22 pins, fanout 3 pins (clock root buffers with 16)
   FAIL  constrained  scan_in[7:0] have no set_input_delay and scan_out[7:0] no set_output_delay in mode func

Setup slack is +0.79 ns at the typical corner and +1.71 ns at the fast corner in mode func. Clock latency 3.98 ns, skew 1.16 ns, port skew 0.48 ns.

Layout (build/signoff/layout):

.. code-block:: text

   PASS  placement, grid, macros
   PASS  power        note: activity is counted from 274464 to 276517 ns of the run's 893908
   PASS  ir           note: static, with ideal supplies: VSS over its 5 pin shapes on TopMetal2; VDD over its 5 pin shapes on TopMetal2
   FAIL  antenna      160 nets break an antenna rule

The virus power is 71.0 mW (the sum of power/instances.tsv). The static drop is 0.48% on VDD (5.79 mV worst) and 0.52% on VSS (6.20 mV worst) against the 1.6% limit.

.. code-block:: text

   FAIL  routing      4 of 14 items passed
         rules: Cut_Short Via2 1, Metal_Spacing Metal2 119, Metal3 6, Metal4 17, Metal5 10, Short Metal2 193, Metal3 36, Metal4 39, Metal5 8
         fail shorts: 146 shorts
   FAIL  lvs          10 of 11 items passed
         fail shorts: 27 shorts, one of them VDD with VSS at a clock buffer in the lag array
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   FAIL  drc          3 of 9 items passed
         fail rule/M2.a: 6, rule/M2.b: 69, rule/M3.b: 4, rule/M4.b: 14, rule/M5.b: 8, rule/V2.a: 1
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
         note: density was not checked

The rule markers and shorts lie where the column is densest, in the south of the column around the estimator and the register file (x 700 to 1,200 um, y 200 to 400 um), and over the SRAM pin rows. Opens, ports and devices pass in LVS. All of them are what four router iterations leave; D2's full routing reached 6 markers by the router's count.

Own IR script
-------------

``make ir-drop VIRUS_POWER=build/signoff/layout/power/instances.tsv`` on F1: the virus power of 71.01 mW, analysed at 1.25 times (88.76 mW), gives a worst drop of 7.09 mV (0.59%) on VDD at a clock buffer in the south of the column and 9.00 mV (0.75%) on VSS at the north end of the column, against 2% (24 mV). The maps are doc/ir_VDD.png and doc/ir_VSS.png, before any hot-spot fix.

The committed thread count
--------------------------

Run P12 is this commit's flow at the committed 8 threads, through the parts of CI that need a layout: detailed placement ends at WNS -0.43 ns and TNS -10.44 ns, where D2 at 6 threads ended at -0.34 ns and -9.17 ns, so global placement and repair differ with the thread count. After the clock trees it is at -0.74 ns, TNS -20.03 ns and hold +0.02 ns (D2: -0.87, -28.49, -0.10). The design checks pass in both modes, the floorplan check passes on the clock-tree database (utilization 53.5%, eight chains of 851), and ``signoff run --early`` on the placed database gives SIGNOFF PARTIAL.

Placement and the long paths
============================

These runs took the synthesized netlist at 9 lag units through the floorplan, the scan flop swap, the power grid and placement, and read timing at the slow corner with placement parasitics and ideal clocks. The bound for this stage is placed WNS within 5% of each period, so no worse than -0.365 ns on the core clock and -0.667 ns on the fabric clock. No fabric path failed in any run.

P1, no repair
-------------

The first placement ran only ``repair_design``. The kit's own slew limit is above 2 ns, so long nets kept buf_1 fanout trees with 1 ns edges.

::

    worst slack max -8.57
    tns max -5555.60
    u_strip_capture.wr_addr[2] -> ... -> u_deflection_out.s22[16]   slack -8.572

Every failing endpoint started at the capture unit's write address. The path ran through the combinational ``capture_busy`` into the register file's command checks and on to the load enables of the applied matrix. Behind it sat the normalizer (-5.1 ns), the strip reader (-4.7 ns) and the lag array (-4.6 ns), all with slow buffer trees.

P2, repair tried by hand
------------------------

A 0.6 ns transition limit, ``repair_design`` and ``repair_timing -setup`` on the P1 database gave -1.19 ns. The worst path was 2.7 ns of normalizer logic followed by 34 ``rebuffer`` cells in a row, each with one load, which only added delay.

P3 and P4, repair in the flow
-----------------------------

The placement stage now repairs slew and setup, removes every chain of single-fanout ``rebuffer`` cells, repairs again without buffering and legalizes. With the capture busy flag registered (it only feeds status and the MBIST start check, which can take it a cycle late), P3 reached -0.37 ns and removed 76 chained buffers.

P4 added two RTL changes for the classes that P3 left: the strip reader now selects the shadow pixel a cycle before squaring it, and the estimator forms ``t11 + t22`` and ``t21 - t12`` a cycle before a figure needs them. WNS stayed at -0.37 ns, and the last class moved to the normalizer, where the step counter is decoded into the selects of its 70-bit adder.

::

    72   -0.366 u_correlator.u_normalizer -> u_correlator.u_normalizer
    14   -0.204 u_deflection_out.coordinate_y -> u_deflection_out.correction_x

P5 and P6, normalizer selects
-----------------------------

P5 decoded the adder selects a cycle ahead into flops, and P6 turned the select chain into an AND-OR of one-hot selects. Both passed the normalizer's unit bench bit-exactly at the same 31-cycle pace, but placement came out worse: -0.98 ns and -1.13 ns. In P6 the worst paths were spread over the register file's command path (``core_req_addr`` to the MBIST controller, -1.13 ns), the estimator's divider load (-0.94 ns) and the normalizer (-0.91 ns). The same flow gives results that move by more than half a nanosecond between small RTL changes, so the repair does not converge on this design yet. The normalizer was returned to its P4 form.

Result and what limits it
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Core WNS (ns)
     - Core TNS (ns)
     - Utilization (free area)
   * - P1
     - -8.57
     - -5,555.6
     - 49.6%
   * - P4
     - -0.37
     - -19.34
     - not read
   * - P6
     - -1.13
     - -185.07
     - 52.9%

The best placed core WNS is -0.37 ns (P3 and P4), 5 ps short of the -0.365 ns bound. Three different attempts were made: repair at placement with the buffer chains removed, RTL changes on three path classes, and two forms of the normalizer's adder selects. The bound stays open. What limits it is the spread of the repair's results, and the paths that are deep by design: the normalizer's 70-bit adder behind its step decode, the lag unit's 26-bit accumulate, and the register file's command decode, which drives unit load enables in the cycle of the request. Global placement does not run timing-driven yet, and that and registering the register file's outputs are the next steps.

The region densities at the first placement (P1) were 64.1% for the lag-array column, 41.6% for the west stack, 21.1% for the east stack, 55.7% for the south-west and 46.5% for the south-east. The column stays under the 70% at which the arrangement would be redesigned. Hold was not repaired in any run, because it needs the clock trees.

Not run: clock trees, hold repair, routing and every sign-off check past ``--early``.

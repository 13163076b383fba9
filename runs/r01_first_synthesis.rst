First synthesis and the lag-unit count
======================================

The whole RTL of commit 7e58e9b was synthesized by the flow's ORFS step (``flow/config.mk``, ``ABC_AREA = 1``, slow corner) once for each lag-unit count that the requirements accept, with ``VERILOG_TOP_PARAMS="LAG_UNITS N"``. Logic cells are the mapped cells less buffers and tie cells, as sign-off counts them.

.. list-table::
   :header-rows: 1

   * - ``LAG_UNITS``
     - Cells
     - Buffers and ties
     - Logic cells
     - Flops
     - Area with SRAMs (um2)
     - Cycles a pair
   * - 9
     - 46,945
     - 10,022
     - 36,923
     - 6,723
     - 1.97e6
     - 9,360
   * - 18
     - 99,455
     - 52,344
     - 47,111
     - 8,993
     - 2.57e6
     - 5,200
   * - 27
     - 121,468
     - 63,524
     - 57,944
     - 11,255
     - 2.91e6
     - 3,120

The sizing rule takes the count whose logic-cell count comes nearest the planned 32,000 instances, so ``LAG_UNITS`` is 9. A lag unit costs about 1,000 logic cells. The rest of the design is larger than the plan assumed, mainly the estimator (about 8,700 cells, from its exact 57-bit gains and 89-bit products) and the deflection unit (about 4,100).

The throughput goal of the limits, 5,400 cycles a pair, was stated for 18 units. At 9 units a pair takes 9,360 cycles, so the goal is missed by design and stands in the pending list until it is stated for the chosen count. The cycle counts come from the correlator's unit bench at each count, not from the top-level bench.

The buffer counts are ABC's own buffers, which the placement's repair step replaces. They differ widely between the counts (10,022 at 9 units, 52,344 at 18) and were not investigated further.

The normalizer was restructured after this run (commit f17b8b7), which added 86 cells. The counts were not repeated for that change.

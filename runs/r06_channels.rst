Channel placement and the recomputed outline
============================================

Runs r05 left routing blocked: global routing overflowed by 29,000 to 67,000, nine tenths of it vertical over the SRAM stacks, because the placer filled the channels with unrelated logic and wires ran from channel to channel across the SRAMs. This record covers the runs that removed that overflow. All are scratch runs of global placement and global routing on the grid database of this commit's floorplan, except where a row names a flow stage. Overflow is the router's total; "no rip-up" is ``-congestion_iterations 0``, "30 rip-up" is ``-congestion_iterations 30``, both with the layer adjustments of ``flow/global_route.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global placement
     - Overflow
   * - a1 to a3
     - The wrapper cells of each channel fixed where their connections pull them, overlapping, with and without a soft blockage over each channel, density 0.7 and 0.8
     - did not converge: overflow held at 11 to 14% for 1,800 iterations
     - not run
   * - a4
     - The same cells packed into the channel rows without overlap, at most half dense, soft blockage over each channel, density 0.75
     - converged
     - 19,874 (no rip-up)
   * - a5
     - a4 without the channel blockages, density 0.7
     - converged
     - 27,264 (no rip-up)
   * - a6
     - a4 with a buffer just outside the mouth, in the column, on every net that crosses a channel's boundary (1,514 buffers)
     - converged
     - 18,036 (no rip-up): stacks 8,365, column 9,033
   * - a7
     - a6 with the buffers of one signal at the same x at the three mouths of a stack, the signals spread over a 200 um band
     - converged
     - 18,209 (no rip-up)
   * - a8
     - a7 on the outline of 2,167.2 x 1,443.96 um at density 0.7
     - converged
     - 9,667 (no rip-up), 3,111 (30 rip-up)
   * - p10
     - the flow's detailed placement of a8
     - 
     - 2,130 (30 rip-up), all over the lowest pair of the west stack
   * - b1
     - a8 with the drivers of the stack trunks moved to the column's edge, then legalized
     - converged
     - 54 (30 rip-up)

What each step showed
---------------------

The global placer counts fixed cells against its target density in each bin. Wrapper cells fixed on top of each other fill some bins beyond any target, so its overflow could not fall below about 11% (a1 to a3). Packed without overlap and at most half dense, the same cells let it converge (a4).

Keeping other logic out of the channels helped (a4 against a5), but the overflow stayed over the stacks until every net that crosses a channel's boundary had a buffer of its own just outside the mouth (a6). The trunks between the mouths then crowded into the first columns of sites beside each stack, which a band of 200 um with one x for each signal spread out (a7). The outline from the formula, 3% larger in each direction, halved what was left (a8), and the router's rip-up then cleared most of it.

What remained (p10) lay over the lowest west pair: the capture unit's write register sits by the pixel pins under the west stack, so the 64 write-data trunks and their repair buffers climbed over the lowest SRAMs to reach the mouths. Moving each trunk's driver sideways to the column's edge, where the trunk rises between the stacks, left 54 (b1).

These steps are in ``flow/channels.tcl`` and ``flow/global_place.tcl``. The outline is set in ``flow/settings.mk``.

The flow with the channel placement
-----------------------------------

Runs R1 and D2 ran the whole flow of this change, with the deflection unit's copy registered (see the specification's RTL freeze section). R1 placed at density 0.70 (8 threads) and D2 at 0.65 (6 threads). Before them, the same flow on the RTL without that change reached -0.97 ns at detailed placement, where the start decision of the deflection unit was the worst path class. Figures are at the slow corner in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Stage
     - R1 (density 0.70)
     - D2 (density 0.65)
   * - Detailed placement, WNS / TNS
     - -0.38 / -7.59 ns
     - -0.34 / -9.17 ns
   * - Clock trees and repair, WNS / TNS / hold
     - -1.25 / -73.58 / -0.00 ns
     - -0.87 / -28.49 / -0.10 ns
   * - Global routing overflow
     - 3,846
     - 648
   * - Global route parasitics, WNS / TNS / hold
     - -5.13 / -675.64 / -1.24 ns
     - -1.75 / -393.44 / -0.79 ns

At the clock-tree stage, repair reached -0.33 ns (R1) and -0.40 ns (D2) before the last legalization. Legalizing the repair and hold buffers then moved cells by up to 113 um (R1) and 86 um (D2) where the column is dense (74% after the trees, against 18 to 58% in the stacks and south regions), and the worst paths (the estimator's divider step and the normalizer's partial products) lost up to 0.9 ns. A repair by sizing after legalization, added to the stage, recovers little. A first try of that repair with buffering left a chain of 30 single-fanout buffers on one estimator path (-2.09 ns), so it repairs by sizing alone.

Global routing first restarted its 30 rip-up iterations once for each clock net whose spacing rule it dropped, and had not ended after 40 minutes; with the tree builder's non-default rules taken off the clock nets it ends in 12 to 14 minutes.

Detailed routing of D2 (6 threads) went from 44,777 violations after iteration 0 (14 minutes) to 15,094, 14,485, 1,861, 445, 160 and 103 after iteration 6, 59 after iteration 11, 14 after iteration 13 and 6 from iteration 16 on. The last six did not move in iterations 16 to 59, each stubborn-tile iteration taking about five minutes.

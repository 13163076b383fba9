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

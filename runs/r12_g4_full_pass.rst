Full pass G4: south pins clear of the grid, and the clock-root trials
======================================================================

Run G4 is ``make gds`` at 8 threads on commit d7d027c, from synthesis (the synthesized netlist of
commit efb05a5, which is unchanged), through every stage to the GDS. The whole sign-off that
follows it is in the second part of this record.

Cause of the change
-------------------

Sign-off's routing check of run G3 found 34 south-edge ports shorted to VSS on Metal2 at
y 0.048 um, and DRC found 4 M2.a markers there (runs/r11_g3_signoff.rst). The grid reaches each
Metal1 rail from the TopMetal1 stripes through via stacks, and the rail of the lowest row lies on
the die edge, so each stack there has a Metal2 pad at y -0.22 to 0.22 um, where the pins are. In
G3 the pin of ``scan_in[0]`` (x 806.3 to 806.5 um) lay under the VSS stripe at x 802.14 to
807.14 um. The floorplan now keeps the south pins 1 um clear of every planned stripe, the stripe
plan is shared by the floorplan and the grid (``topmetal1_plan`` in flow/load.tcl), and the grid
stage stops if pdngen draws a stripe outside it. ``scripts/check_floorplan.py`` gained the check
``pins clear of supply``, which failed on G3's and P14's clock-tree databases (36 pins touching
VSS on Metal2) and passes on G4's (0).

Stages of G4
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Other
   * - Detailed placement
     - +0.002 (core; the last repair row), reported 0.00
     - 0.00
     - -0.40 (before hold repair)
     - area 2,087,275 um2
   * - Scan stitching
     - -0.03
     - -0.13
     -
     - 8 chains of 851, one lock-up latch
   * - Clock trees and repair
     - -0.65
     - -16.48
     - -0.29
     - area 2,192,846 um2
   * - Global routing
     - -2.05
     - -277.98
     - -1.53
     - overflow 679 (Metal2 82, Metal3 199, Metal4 154, Metal5 244), 13 minutes
   * - Detailed routing
     -
     -
     -
     - 20 iterations, 73 markers; 152 antenna nets, 224 diodes, then 3 diodes and 1 jumper;
       second routing 20 iterations, 113 markers; 8 antenna nets left; 2 h 32 min in all
   * - Final (own extraction, OpenROAD)
     - -2.86
     - -398.75
     - -0.49
     -

Timing is OpenROAD's in mode func at the slow corner (hold at the fast corner loaded in the same
session), with the estimate of each stage. Overflow fell from P14's 1,818 to 679 with no change
but the pins; the global router's result moves that much with small changes of the placement, so
single runs are compared only where the difference is large.

Region densities on G4's clock-tree database (cells over row area, from
``scripts/check_floorplan.py``): lag-array column 74.5%, west stack 28.7%, east stack 19.4%,
south-west 60.7%, south-east 49.8%; utilization by the specification's definition 54.7%. On P14's
placed database, before the trees and hold repair: column 66.6%, west stack 24.7%, east stack
17.1%, south-west 52.6%, south-east 44.7%.

Where the setup goes at global routing
--------------------------------------

The worst path of G4 at global routing (-2.05 ns) runs from the strip reader's ``pf_p[0]`` to the
register file's ``resp_error``. Its launch clock arrives at 4.39 ns and its capture clock at
3.00 ns, although the balancing at the clock-tree stage brought every register within 50 ps of
the latest leaf with placement parasitics. Over all 6,800 core clock pins, the arrival at global
routing spreads from 3.31 ns (1%) to 4.76 ns (99%). Two wires cause most of it:

- The core_clk pin (x 810 um on the south edge) drives the tree's root buffer at (1168, 675) um
  unbuffered: 0.45 pF, 0.945 ns at the root against 0.223 ns at the pin's other load.
- A trunk buffer that ``split_clock_nets`` leaves driving parts far apart: 0.70 pF, 1.6 ns to its
  farthest load.

Trials judged at global routing
-------------------------------

Each trial starts from G4's stitched database, except X, which starts from the floorplan.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Threads
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - G4
     - none
     - 8
     - -2.05
     - -277.98
     - -1.53
     - 679
   * - X
     - channels 100 um high in place of 80
     - 6
     - -7.83
     - -727.44
     - -2.74
     - 2,594
   * - Y1
     - ``clock_tree_synthesis -repair_clock_nets``
     - 4
     - (no buffer added; stopped)
     -
     -
     -
   * - Y2
     - a buffer at each clock pin; repeaters every 200 um on the pin's wire
     - 4
     - -1.94
     - -198.16
     - -1.00
     - 696
   * - Y3
     - Y2, and repeaters on every clock wire over 200 um (350 cells on 132 nets)
     - 4
     - -1.37
     - -225.19
     - -0.84
     - 1,186
   * - G5
     - Y3 as a commit (9647003), ``make gds``
     - 8
     - -2.57
     - -880.88
     - -1.07
     - 1,011
   * - Y4
     - G5, with each repeater chain taking an L that keeps off the SRAMs and their halos, or else
       the column's nearer edge (310 cells on 72 nets, 4 at the core_clk pin)
     - 8
     - -1.70
     - -234.86
     - -1.26
     - 1,764

X moves the overflow from the stacks to the south regions (west below y 450 um: 901, column: 782,
east: 598), which the taller stacks crowd. Y1 added nothing: the option does not buffer a wire
that a port drives. Y3 narrowed the clock spread (3.62 to 4.83 ns, 1% to 99%), and its worst path
became a logic path into a clock-gate enable. In G5 one repeater, placed upright from a trunk
buffer at x 686 um, west of the column, carried the normalizer's gate branch over the west stack,
where only gaps in Metal4 cross the SRAMs; that wire took 1.1 ns, the normalizer launched 1.2 ns
late, and its 67-bit accumulator's endpoints made most of the TNS. G5 was stopped at the start of
detailed routing and the change reverted (commit 1b56bdb). Repeaters have to follow paths that
keep off the stacks (up the column's edge, then across into a channel) before they go back in.

Y4 tried that: repeater chains follow an L that misses every SRAM and its halo, or else run up the
column's nearer edge. Setup (-1.70 ns), TNS (-234.9 ns) and hold (-1.26 ns) at global routing
are better than G4's, but the overflow rose to 1,764, and the change was not committed, since
the overflow decides the detailed routing. The added overflow lies at the west stack's mouths and
in its channels (x 600 to 800 um, y 400 to 1,400 um: 600 against 204 in G4) and at the east
stack's mouths, where the chains enter the channels beside the mouth buffers. Y4 is the starting point for the next attempt, with
the repeaters' area made up in the column's placement.

Sign-off of G4
--------------

One whole run, on G4's final database, GDS and netlist, with the checkout at commit 1b56bdb (the
flow of d7d027c; the repeaters' commit and its revert change nothing that sign-off reads):

.. code-block:: text

   signoff run signoff/bpt.toml --record -j 14        (24 minutes, most of it DRC)
   SIGNOFF FAIL bpt (not signed off): 21 passed; failed: record; open: routing, antenna, drc, lvs,
     slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults

``record`` failed only because its pending row was still listed; the run wrote
``runs/signoff.csv`` (16 figures), and the row is removed. The tool's own lines, shortened:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.6251 ns, u_strip_buffer.g_half[1].g_slot[2].u_ref.bist_fail
        to u_reg_file.resp_rdata[4]; 902 of 17471 endpoints miss, by 688 ns in all
   pass setup/func/typ: +0.604 ns        pass setup/func/fast: +1.615 ns
   pass setup/scan_shift: +18.79 ns slow, +19.04 typical, +19.22 fast
   fail recovery/func/slow: -2.1763 ns, u_core_reset_sync.stage2 to u_mbist.bist_addr[7]/RESET_B;
        103 of 6808 endpoints miss
   fail hold/func and hold/scan_shift: -0.478 ns slow, -0.431 typical, -0.390 fast,
        u_cdc_bridge.core_req_addr[0] to u_offset_table.u_ram.u_macro/A_BM[31]; 146, 225 and 391 endpoints
   fail clocks slew/typ: 156.08 ps (at most 150), u_strip_capture.tag_error_pulse/CLK; 1 of 6809 pins
   pass clocks port skew: 0.439 ns (0.560 ns in G3)
   fail electrical slew/slow: 1274 pins, worst fanout7878/A 4.49 ns (at most 2.507)
   fail electrical capacitance/slow: 20 pins, worst u_reg_file.forget[9]/Q 403.3 fF (at most 300)
   fail electrical slew/typ 217 pins and fast 178 pins (SRAM A_BIST_EN 2.16 ns, at most 1);
        capacitance/fast: an SRAM A_DOUT[1] at 67.97 fF (at most 64)
   fail antenna nets: 8, worst _17543_ on Metal3, ratio 234.20 (at most 200)
   fail routing: Metal4 spacing 6, Metal5 spacing 4, shorts Metal2 6, Metal3 2, Metal4 21, Metal5 2
        (41 markers), and 11 shorts: VSS and VDD to signal nets on Metal2 and Metal3 at x 841 to 851,
        y 310 to 330 um and at (998.9, 162.5), two signal nets to each other, and signal wires to the
        SRAM supplies at the channels (channel_net_461 at x 1713.7 over the east stack,
        channel_net_1478 at x 440.6 over the west stack)
   fail drc: M4.b 3 and M4.e 1 at (1713.71, 649.7 to 656.5), M5.b 2 at (614.85, 548.35) and
        (1716.00, 689.79); density not checked
   fail lvs shorts: VDD with VSS and clknet_4_4_0_..reader_clk at hold9021, and _21930_ with _22249_
   pass power: 74.45 mW on test=virus, mode func, typical corner (clock 25.9 mW, macros 14.7 mW)
   pass ir: VSS 0.535% (6.42 mV), VDD 0.502% (6.02 mV), at most 1.6%
   pass design, size, placement, structure, grid, bench, crossings, equiv, macros, parasitics,
        corners, coverage (lines 98.7%, branches 97.1%), constrained, exceptions, sdc, gatesim
        (20 of 20), mutants (28 of 30 and 19 of 20), rtl
   open goals: bench_pair_cycles 9363 (at most 5400)

Against G3, the south-edge port shorts and their M2.a markers are gone, the router's markers fell
from 146 to 41 and DRC from 18 to 6, setup at the slow corner from -5.09 to -3.63 ns, recovery
from -3.89 to -2.18 ns, hold from -0.70 to -0.48 ns, and port skew now passes. The figures are
from one run each, and global routing's overflow (979 in G3, 679 in G4) decides most of them.

Own checks on G4's databases:

.. code-block:: text

   make scan-sim      SCAN PASS: 8 chains shift 2601 cycles (stitched database of G4)
   make xcheck        XCHECK PASS: no control output unknown in 600 core and 329 fabric cycles (RTL and netlist)
   make gated-share   95.4% of 6,808 flops behind a clock gate (6,494)
   make throughput    THROUGHPUT PASS: 2,248,967 cycles for 240 pairs, 9,371 a pair (RTL)
   make ir-drop       IR DROP PASS at 1.25 times the virus power (93.06 mW):
                      VDD 7.64 mV (0.637%) at (1268.2, 790.0), VSS 13.26 mV (1.105%) at
                      clkbuf_balance_1362_1 (1360.2, 287.7), against 2% (24.0 mV)

The drop maps in ``doc/`` stay those of run F1, the first maps, from before any hot-spot fix. G4's
worst VSS point lies at the column's east edge beside the east stack's lowest SRAM; it was not
looked into further.

ECO trial on G4
---------------

``flow/eco.tcl`` on G4's routed database with sign-off's SPEF for the slow and fast corners, at
6 threads, in a scratch checkout of commit 6534097 (the stage run by ``flow/stage.sh`` directly):

.. code-block:: text

   repair_design: 1532 slew, 345 fanout and 31 capacitance violations; 771 cells resized, 1054 buffers
   repair_timing -setup: WNS -1.495 ns, 640 endpoints (after repair_design) -> -0.780 ns, 82 endpoints
   hold, both modes: -0.884 ns, 837 endpoints -> +0.050 ns (43 buffers)
   legalization: 2,021 cells added, 1,062 resized, max displacement 130.3 um
   global route of the 6,088 touched nets (4,067 had their wires destroyed): overflow 5,027
   detailed route, markers by iteration: 41,336 (first pass), 9,433, 8,586, 2,251, 1,739, 1,523,
   1,485, 1,391, 1,327, 1,277

The run was stopped in its tenth iteration, 68 minutes into detailed routing, to land the session.
The repair's own figures come from its estimate on the SPEF of the unrepaired wires. The stage stays
out of the chain to the GDS. The markers fall too slowly, because the repaired nets' new routes
have to find room where global routing already overflows.

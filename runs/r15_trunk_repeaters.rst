Runs J3 to J7: trunk repeaters, early SRAM clocks and the drivers of the SRAM inputs
====================================================================================

These runs start from run J3's placement (flow of commit 48b8070, channel stacks at every eighth
stripe, stages up to scan stitching at 6 threads from the synthesis of commit 9ab8ebd). Only the
clock-tree stage and the stages after it change. Each stage's stamps were renewed for the thread
count of the run without running the stage again, and the thread count of every stage is given.
Timing is at the slow corner in mode ``func``, with the placement estimate after the trees and the
global routes' estimate at global route.

Run J3 to detailed routing, stopped
-----------------------------------

J3's global route (6 threads) read setup -2.44 ns and hold -2.57 ns. Its detailed routing started at
8 threads and was stopped in its first iteration, once J4 had shown at global route what the
hold came from. Read with the global routes' estimate, J3's ``core_clk`` latency spread from 2.19 to
5.12 ns (2.93 ns skew). The wire from the root buffer to the high spine buffer took 1.95 ns, to the
low one 1.59 ns, against about 0.5 ns in the placement estimate by which the branches had been
balanced::

   0.154    0.184 ^ clkbuf_root/X (sg13g2_buf_16)
   1.946    2.130 ^ clkbuf_spine_high/X (sg13g2_buf_16)

In J1's routed database the root net had 3,270 um of wire for 1,123 um of distance: from the root
it ran east on Metal5 to x 1,650 um and back, round the dense column.

Run J4: repeaters on the trunk (CTS and global route at 6 threads)
------------------------------------------------------------------

``flow/trees.tcl`` gives every branch of the root and the spine buffers longer than
``CLOCK_REPEATER_PITCH`` (300 um) a chain of ``sg13g2_buf_16`` repeaters at even steps along an
L-shaped path, 16 in all::

    Branch clkbuf_root to clkbuf_spine_high: 1126 um, 3 repeaters
    Branch clkbuf_root to clkbuf_spine_low: 557 um, 1 repeaters
    Branch clkbuf_spine_south to clkbuf_tap_south_west: 683 um, 2 repeaters

The SRAM clock buffers no longer hang on another SRAM's buffer: in J3 two SRAMs of the east stack
sat behind a neighbour's clock buffer and a split buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - After the trees: setup, TNS, hold (ns)
     - Global route: overflow (M2/M3/M4/M5)
     - Global route: setup, TNS, hold (ns)
     - ``core_clk`` latency at global route (ns)
   * - J3
     - -0.56, -3.06, +0.05
     - 425 (68/166/77/114)
     - -2.44, -356.16, -2.57
     - 2.19 to 5.12
   * - J4
     - -0.52, -2.87, +0.05
     - 365 (79/105/67/114)
     - -1.33, -193.40, -1.32
     - 2.23 to 3.61

The root now reaches the high spine in 0.84 ns through three repeaters. J4's worst hold (-1.32 ns)
was at an SRAM BIST address pin: the SRAM's clock was balanced up to the latest leaf (3.61 ns),
1.2 ns after the MBIST's registers, with a library hold time of 1.28 ns, and the balancing chain
stood at the SRAM's origin, 400 um from its clock pins (``sink_centroid`` took a macro pin's
location from its instance), so that its last buffer drove 225 fF and the pin saw 678 ps of slew.
J4's detailed routing was started at 6 threads and stopped for J7.

Slew at the SRAM inputs
-----------------------

Read at J3's global route, 1,985 pins were over their slew limit, 1,976 of them SRAM inputs
(limit 0.595 ns). 1,779 of those hung on a fanout buffer of the repair (``sg13g2_buf_1``) that
drives eight SRAM pins and, since the global-route stage, their eight diodes. Sized as
``sg13g2_buf_2`` in the same session, 197 SRAM pins were left, most behind the channel buffers
(``sg13g2_buf_4``), whose channel routes the router takes round congested mouths (one ran from the
column east to the die edge and back into its channel's far end). Sizing all 1,500 channel buffers
to ``sg13g2_buf_8`` took only 20 pins off. The global-route stage now sizes every ``sg13g2_buf_1``
or ``sg13g2_buf_2`` that drives an SRAM input to ``sg13g2_buf_4`` before legalization (388 cells).

Global-route trials on J4's trees (4 threads each)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Setup, TNS, hold (ns)
     - Judgement
   * - J5c, ``global_route -use_cugr``
     - 19,064 (wire overflow, in 9 s)
     - -1.87, -101.06, -0.10
     - not usable: overflow
   * - J5d, ``-critical_nets_percentage 10`` and the sized SRAM drivers
     - 411 (90/107/84/130)
     - -2.10, -190.61, -1.56
     - worse than J4 on overflow and setup
   * - J5b, ``set_global_routing_region_adjustment`` of 0.05 on Metal3 and Metal5 over each channel, and the sized SRAM drivers
     - 6,627 (1,803/1,769/2,576/479)
     - -2.07, -198.09, -1.69
     - tool: the router then reported 14.6 M resource on Metal3 and 15.0 M on Metal5, against 0.42 M and 0.39 M without it; not used

Run J6: sized SRAM drivers and SRAM clock buffers beside their pins (8 threads)
------------------------------------------------------------------------------

``pin_location`` in ``flow/trees.tcl`` takes a macro pin's own location, so that the SRAM's
balancing chain and the split of clock nets by extent see where the pins are. The balancing was
meant to leave the SRAM clock pins out, but the timer counts ``A_CLK`` among the register clock
pins, so ``A_CLK`` was still balanced, now beside its pin, while ``A_BIST_CLK`` stayed on the
earlier buffer. Its trees gave J4's figures again (-0.52, -2.87, +0.03).

.. list-table::
   :header-rows: 1

   * - Run
     - Global route: overflow (M2/M3/M4/M5)
     - Global route: setup, TNS, hold (ns)
     - ``core_clk`` latency at global route (ns)
   * - J6
     - 344 (71/88/50/135)
     - -1.59, -170.30, -0.75
     - 2.18 to 3.73

J6's worst hold is an SRAM write-data pin whose ``A_CLK`` arrives at 3.18 ns through the balancing
chain, against 2.28 ns at the launching register. J6 went on to detailed routing and sign-off at
8 threads.

Run J7: SRAM clock pins out of the balancing (6 threads)
--------------------------------------------------------

The balancing skips every pin of a macro, so both SRAM clock pins keep the latency of their tap's
tree.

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
Its trees gave the same figures as J4's (-0.52, -2.87, +0.05). At global route::

    Metal2          192307        113463           59.00%             0 /  2 / 61
    Metal3          423903        279890           66.03%             2 /  1 / 107
    Metal4          336635        118254           35.13%             0 /  2 / 46
    Metal5          387079        168634           43.57%             3 /  0 / 104
    Total          1339924        680241           50.77%             5 /  5 / 318
    worst slack max -1.40
    worst slack min -0.45
    tns max -211.62

This is the lowest overflow and the best hold of the runs so far at global route. Setup stays
1.1 ns short of the issue's bar of about -0.3 ns for starting detailed routing, and overflow is not
zero; J6 and J7 were routed anyway, since each routed run so far has left only tens of markers
after the router's iterations, and the remaining time of the session allowed one routed run of
each.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers after 20 iterations
     - Antenna nets, diodes and jumpers
     - Markers and antenna nets after the second pass
     - Time
     - Final stage (flow's extraction): setup, TNS, hold (ns)
   * - J6 (8 threads)
     - 8
     - 169; 240 diodes, 3 jumpers
     - 15; 9
     - 7,048 s
     - -1.81, -208.40, -0.56
   * - J7 (6 threads)
     - 6
     - 139; 220 diodes, 3 jumpers
     - 12; 11
     - 5,336 s
     - -1.58, -251.17, -0.60

Sign-off
--------

One whole ``signoff run signoff/bpt.toml`` of each; J1 from runs/r14_j1_routed.rst for comparison.

.. list-table::
   :header-rows: 1

   * - Item
     - J1
     - J6
     - J7
   * - Setup, func, slow (ns)
     - -2.96 (913 endpoints, TNS -677.6)
     - -2.39 (857, -443.0)
     - -2.06 (878, -523.9)
   * - Hold, slow / typical / fast (ns)
     - -0.76 / -0.69 / -0.62
     - -0.54 / -0.48 / -0.45
     - -0.69 / -0.61 / -0.53
   * - Worst hold path
     - scan neighbours ``forget[11]`` to ``pitch[11]``; SRAM BIST address
     - capture write data to an SRAM ``A_DIN`` (its ``A_CLK`` balanced late)
     - scan path from a lag unit's ``search_delay`` to the strip reader's ``ref_window``
   * - Slew / capacitance pins, slow
     - 1,006 / 23
     - 225 / 16
     - 219 / 20
   * - Clock-pin slew, typical
     - 257 ps on 8 pins
     - 156 ps on 1 pin
     - 160 ps on 5 pins
   * - Routing check
     - 15 markers, 7 shorts
     - 7 markers, all shorts (6 distinct)
     - 6 markers, all shorts (4 distinct)
   * - Antenna nets
     - 10 (worst 217)
     - 9 (worst 310)
     - 11 (worst 327)
   * - DRC
     - 2 (M2.b, M5.b)
     - 0
     - 0
   * - LVS
     - 4 shorts
     - 2 shorts
     - 2 shorts
   * - Power, typical (mW)
     - 73.78
     - 74.40
     - 73.65
   * - Sign-off's IR at the virus power
     - 0.94%
     - 0.55%
     - 0.55%
   * - ``make ir-drop`` at 1.25 times, VDD / VSS (mV, limit 24)
     - 73.76 / 71.46, fail
     - 18.12 / 19.26, pass
     - 17.81 / 19.30, pass
   * - ``make clock-budget``, core_clk insertion and skew
     - 4.48 ns, 1,258 ps
     - 3.63 ns, 929 ps
     - 3.83 ns, 1,578 ps (an early SRAM clock pin)
   * - ``make clock-budget``, fab_clk insertion
     - 2.56 ns
     - 2.70 ns
     - 2.72 ns

The DRC deck now passes (0 markers in both runs), so the pending row for DRC is gone. The worst
setup path of both runs is the register file's read decode from the bridge's address register:
its fanout buffer drives 528 fF and an inverter 244 fF of routed wire, with 1.5 to 1.7 ns of slew,
which no stage repairs once the wires exist. The slew misses at the slow corner lead with the scan
enable's fanout tree (a ``sg13g2_buf_1`` driving 3,787 um), which the repair after the trees does
not see, since mode ``func`` holds the scan enable by case analysis; the same tree carries the
worst antenna ratios. The routing check's shorts are signal wires against the supplies: Metal2 in
the estimator's logic at x 876 to 878 um in both runs, and Metal4 beside the west stack.

J7's early SRAM clocks took the SRAM inputs out of the hold misses (J6's worst was an SRAM write
data pin), but J7's scan paths between lag units and the strip reader now miss by more, and the
clock-budget script counts the SRAM's clock, 1.58 ns before the strip reader's registers, as
skew. Keeping the SRAM clocks early is a deliberate skew that the budget as written does not allow.

The IR drop at 1.25 times the virus power passes on both runs with the channel stacks of every
eighth stripe: 17.81 mV on VDD and 19.30 mV on VSS in J7, against 73.76 and 71.46 mV in J1 with
the channels fed from their far end alone. The hot spots are now the channels' read-register rows
(VSS 19.30 mV at x 1,502 um in the east stack's middle channel).

Own checks of J7
----------------

Each was run by hand on J7's final database, in J7's checkout, since a ``make congestion-picture``
at 1 thread in the same build folder had run the stages up to global routing again at 1 thread
while detailed routing ran (detailed routing had already read J7's global routes; the final
database, the GDS and sign-off are J7's own). The ``make signoff`` target's sub-make then found the
synthesis stamp changed and started the stages again; it was stopped in placement before it
reached the routed stages.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Four-state check
     - ``python3 scripts/xcheck.py rtl netlist`` (from the sub-make)
     - pass, RTL and netlist
   * - Scan shift
     - ``scripts/scan_shift.sh --chains`` J3's chain report ``build/final/bpt.odb``
     - SCAN PASS, 8 chains, 2,604 cycles
   * - Gated share
     - ``python3 scripts/gated_share.py build/synth/bpt.v``
     - pass (reported only)
   * - Throughput
     - ``scripts/throughput.sh``
     - pass
   * - IR drop
     - ``scripts/ir_drop.tcl`` on ``build/final/bpt.odb`` with sign-off's power table
     - IR DROP PASS, VDD 17.81 mV, VSS 19.30 mV
   * - Clock budget
     - ``scripts/clock_budget.tcl`` with sign-off's slow SPEF
     - CLOCK BUDGET FAIL, core_clk 3.83 ns and 1,578 ps, fab_clk 2.72 ns and 12 ps
   * - Global-route overflow
     - ``scripts/check_overflow.sh`` on J7's global-route log, cut from the run's make log
     - FAIL, 318
   * - Views
     - ``flow/views.sh``, sign-off's parasitics, ``scripts/check_views.py``
     - VIEWS CHECK PASS; func slow -1.578 ns setup, -0.595 ns hold on the nominal extraction

What limits J7, and what comes next
-----------------------------------

- Setup: the misses are broadcasts whose drivers meet long routed wires (register-file read
  decode, strip-reader window select through chains of ``sg13g2_buf_1`` fanout buffers). The
  placement estimate saw them as short; the global routes already show them (worst -1.40 ns).
  3,182 of the repair's fanout buffers are ``sg13g2_buf_1``. A repair on the global routes or on
  the routed database is needed, small enough to route: earlier attempts changed thousands of
  cells (runs H3 to H5, the ECO on J1).
- Slew and antennas: the scan enable's fanout tree is repaired in no mode, since mode ``func`` holds
  the scan enable constant. It needs a tree of its own, built like the reset tree.
- Hold: the scan paths between lag units and the strip reader cross clock branches; the SRAM
  clocks' choice (early, J7, or balanced, J6) moves the worst hold between scan paths and SRAM
  inputs.
- Clock budget: balancing brings every leaf to the deepest gated leaf (about 2.4 ns by the
  placement estimate), and some 2,000 delay buffers of the tree serve only that.

Trial J8: the repair's fanout buffers one size up (global route, 6 threads)
---------------------------------------------------------------------------

On J7's trees (the repeat above), the global-route stage also sized all 3,138 ``fanout*``
``sg13g2_buf_1`` cells to ``sg13g2_buf_2`` before legalization, since chains of them lead J7's
worst paths at global route::

    Total          1339924        680903           50.82%             4 /  3 / 348
    worst slack max -1.76
    worst slack min -0.64
    tns max -198.21

Against J7's 318, -1.40, -0.45 and -211.62 it lost on overflow, worst setup and hold and gained
13 ns of TNS, so it stays out of the flow.

Trial J9: the scan enable as a tree of clusters (global route, 6 threads)
-------------------------------------------------------------------------

From J7's grid database, the global-placement stage also built the scan enable as a tree of
clusters like the core reset (1,600 buffers in five levels, the 6 channel mouth buffers taken
off). At global route::

    Total          1339924        683290           50.99%             5 /  5 / 486
    worst slack max -3.97
    worst slack min -0.54
    tns max -386.21

It ran on commit 1f1f486, before the channel order was fixed, so its placement differs from J7's
by that order as well as by the tree, and the loss (486 against 318, -3.97 against -1.40 ns)
cannot be laid on the tree alone. Read at J7's global route, the estimate shows 189 slew misses in
mode ``func``, 182 of them at SRAM pins and 5 on the fanout trees, so the scan enable's slews of
up to 5.2 ns at sign-off come from the detailed routes. Not adopted; to be judged again on the
ordered flow.

The congestion picture
----------------------

J7's global-route database was overwritten by the 1-thread run named above, so its congestion map
was drawn from a repeat: J3's stitched database, J7's flow (commit 6f93321), the clock trees and
global routing at 6 threads, then ``make NUM_CORES=6 congestion-picture``. The repeat gave J7's
router totals and slacks to the digit (overflow 61/107/46/104 = 318, setup -1.40 ns, TNS
-211.62 ns, hold -0.45 ns), so the picture in the README is J7's. 291 gcells overflow on some
layer.

Repeatability of the placement
------------------------------

A clean checkout of 1f1f486, run with ``make NUM_CORES=6 signoff`` to repeat J7, gave the same
synthesis, floorplan, scan and grid databases byte for byte, but its global placement started
from 399 um more HPWL than J3's at the first conjugate-gradient step, with the same residual, and
its stitched chains differed. The cause is ``place_channels``: it took each channel's members from
a Tcl array keyed by database handles, whose order changes from run to run, and its relaxation and
packing depend on that order. Commit b24a52f sorts the members by instance name; two global
placements of J7's grid database at 1 thread then gave byte-identical databases. The clean run
was stopped and started again on b24a52f. J7's placement, like every earlier run's, came from an
order that cannot be repeated, so ``make`` no longer gives J7's database. The repeat of J7's trees
and global route from J3's stitched database (above) was exact, so the stages from the clock trees
on repeat at a fixed thread count.

Run C2: ``make signoff`` from a clean checkout of b24a52f
--------------------------------------------------------

Started on a fresh clone with ``make NUM_CORES=6 signoff``. With the channel members in name order
its placement is new. At global route::

    Total          1339924        683628           51.02%             6 /  3 / 389
    worst slack max -1.40
    worst slack min -0.62
    tns max -238.98

Its detailed routing's first iteration left 44,555 markers, against about 14,000 in J7's; it
ended at 32 markers after its 20 iterations with 9 antenna nets, in 4,660 s.
The whole chain of ``make signoff`` then ran to its end on the clean checkout: one whole sign-off
and every own check.

.. list-table::
   :header-rows: 1

   * - Item
     - J7 (release figures)
     - C2 (clean checkout of b24a52f)
   * - Setup, func, slow (ns)
     - -2.06 (878 endpoints, TNS -523.9)
     - -3.18 (893, -646.1), worst in the estimator's operand registers
   * - Hold, slow / typical / fast (ns)
     - -0.69 / -0.61 / -0.53
     - -0.46 / -0.37 / -0.31; output hold -0.06 typical, -0.09 fast at ``dfl_data``
   * - Slew / capacitance pins, slow
     - 219 / 20
     - 234 / 19
   * - Clock-pin slew, typical
     - 160 ps on 5 pins
     - 289 ps on 18 pins
   * - Routing check, antenna, DRC, LVS
     - 6 markers; 11 nets; clean; 2 shorts
     - 9 markers, all shorts (5 distinct); 9 nets; clean; 2 shorts
   * - Power, typical (mW)
     - 73.65
     - 73.72
   * - IR drop at 1.25 times, VDD / VSS (mV)
     - 17.81 / 19.30, pass
     - 15.28 / 23.56, pass
   * - Clock budget, core_clk
     - 3.83 ns, 1,578 ps
     - 3.96 ns, 1,818 ps
   * - Global-route overflow
     - 318
     - 389
   * - Scan shift, four-state, gated share, throughput, views check, virus activity
     - pass
     - pass (views: func slow -2.465 ns setup, -0.378 ns hold on the nominal extraction); ``make signoff`` ended with its failure status, as it does while any check fails

Sign-off's record check fails on C2, since its setup and hold lie outside 2% of J7's recorded
figures. J7 stays the release's source of figures; C2 shows that the chain runs from a clean
checkout and how far one placement lies from another.

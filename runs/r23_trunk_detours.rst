Run W continued, the core clock trunk's detours, and trials A1 and Z
====================================================================

Run W (``runs/r22_reroute.rst``) had reached the second repair round's detailed routing when its
session ended. This record gives its continuation, the cause of the port skew that trial V3
failed, one stitch trial judged at the routing stage's global route (A1) and one trial of the
chain with fewer detailed-routing iterations in the repair rounds (Z). Figures are the flow's own
reports unless they name sign-off; "extraction" is sign-off's slow-corner extraction that the
repair rounds read (``build/eco_input``, ``build/eco2_input``).

W: the second round's detailed routing
--------------------------------------

W was continued with ``make NUM_CORES=8 signoff`` in the same build folder, its checkout switched to 275b3e5,
whose flow files equal those of 84b1ef2; make found every stage up to
``eco2`` up to date by content and ran ``eco2_route`` again from its start. Router markers after
each iteration of its first pass (DRT-0199):

.. code-block:: text

   iteration   0      1     2     3    4    5    6    7    8    9   10   11   12
   markers   23,213 6,018 5,706 1,621 900  709  617  548  477  417  238  176  173
   iteration  13   14   15   16   17   18   19   20
   markers   169  169  137  109  426  215  210  206

The pass took 3 h 12 min (5 h 27 min of CPU at 8 threads): after the eleventh iteration nearly
all of it ran on one thread in the west stack, where the round's global route of its touched
nets around the kept wires had overflowed (1,166). The antenna check then found 45 nets, the
repair inserted 63 diodes, and the second pass began at 3,855 markers. The same pass on S2's
identical inputs ended at 232 markers (``runs/r22_reroute.rst``); W's first pass, from the same
database with the same thread count, ended at 206. The second pass went from 3,855 markers to
323 by its tenth iteration, held 314 to 323 through the sixteenth and read 400 after the
nineteenth (about 2 h 15 min). W was in its twentieth iteration when this record was written; the
later stages (``reroute2`` to sign-off) had not run.

The port skew of trial V3
-------------------------

V3 failed the core clock's port skew in mode func: 1.057 ns against 0.5 ns at the slow corner,
on 2 of 151 port registers. They are the head of chain 6,
``u_correlator.u_strip_reader.g_row[0].shadow[44]``, whose scan input comes from ``scan_in[6]``,
and the tail of chain 5, ``u_correlator.u_strip_reader.g_row[0].channel[57]``, which drives
``scan_out[5]``. The scan ports are timed in mode func, since ``scan_in`` still reaches the chain
heads and the tails still drive ``scan_out``. Both registers sit behind a clock-gate copy of the
strip reader's first row, on the trunk branch that ends at ``clkbuf_tap_mouth_0_1``. The clock
arrival at ``shadow[44]``, slow corner, with propagated clocks (scratch scripts, not committed):

.. code-block:: text

   W's routing stage's global route, placement estimate          1.57 ns
   W's routing stage (detail_route), extraction                  3.14 ns
   W's first round after reroute1 (reroute1_route), extraction   3.50 ns
   V3's final database, extraction (sign-off: 3.68 ns)           3.67 ns

At the global route the 16 chain ends were not late (1.57 to 1.94 ns). The delay appears with the routed wires of the trunk. On W's routing stage,
the buffer ``clkbuf_repeat_clkbuf_spine_high_1_0`` reads 0.884 ns with its input wire, against
0.103 ns in the estimate, and the net of ``clkbuf_spine_high`` carries 0.607 pF, against 0.040 pF.
The routed lengths (odb, W's routing stage):

.. code-block:: text

   net                                       pins                                   routed (um)
   clkbuf_repeat_clkbuf_root_0_2_net         (1089.6, 869.4) to (1084.8, 1164.2)           825
   clkbuf_spine_high_net                     4 loads, x 987 to 1,523, y 937 to 1,300     2,870
   clkbuf_repeat_clkbuf_spine_high_1_0_net   (1080.5, 937.4) to (612.0, 941.2)             574

The global router's guides for these nets (W's global route) run far off their pins: those of
the first, a vertical link of 295 um at x 1,090 um, span x 1,080 to 1,368 um on Metal4; those of
the spine's net reach the die's east edge (x 2,167.2 um) on Metal4 and Metal5. Clock nets route on
Metal4 and Metal5 only (``flow/global_route.tcl``), which run R7 set after run R5 had guided the
same spine net 3,946 um on all layers. The trunk also runs up the column to the high spine at
y 1,164 um and back down 227 um to the repeater of the west tap at y 937 um.

So the cause of the port skew is the routed trunk, which the flow's timing before routing does
not see, together with the 0.6 ns that a row's gate copy, its buffer and its balance buffer add.
N3 met the same check with its own trunk wires. The stitch stage chooses chain ends by position,
and nothing in the flow balances port registers against the routed trunk.

A1: chain ends on flops without a clock gate
--------------------------------------------

A1 changed ``flow/stitch.tcl`` (not committed) so that each core segment begins and ends on the
flop without a clock gate that lies nearest its first or last flop (and not on a synchronizer's
first stage), and ran ``make NUM_CORES=8`` from ``stitch`` on W's placed database, on cores 8 to
14 beside W. Every one of the 16 ends moved; since 95% of the flops are gated, the new links to
the old ends were up to 1,607 um long (chain 2's head). The scan shift simulation of the
stitched database passed (8 chains, 2,610 cycles). At the routing stage's global route:

.. code-block:: text

              overflow    setup / TNS (ns)     hold (ns)
   W (= S2)   605         -1.38 / -105.05      -0.41
   A1         816         -1.47 / -298.67      -0.34

A1 was stopped at the start of detailed routing. Its long links cost overflow and TNS, and the
ends that it replaced were not late at this stage, so it does not address the cause above.

Z: the repair rounds' routing at 10 iterations
----------------------------------------------

In W's second round the markers fell to 176 by the eleventh iteration and ended at 206 after the
twentieth, two hours later; the reroute stage that follows each round's routing takes the nets of
the markers out and routes them again (195 markers to 0 in 26 min in W's ``reroute1``). Z is a
copy of W's build folder up to ``eco2`` in a clean checkout of this commit's flow, run with
``make NUM_CORES=8 DETAIL_ROUTE_ITERATIONS=10 signoff`` on cores 8 to 14 beside W. The variable
is given on make's command line; ``flow/stage.sh`` does not hash it, so Z's stamps read as W's
and its build folder must not be mixed with a run at the default.

Z's ``eco2_route`` took 92 min, against W's 3 h 12 min for its first pass alone. Its first pass
ended at 238 markers after the tenth iteration, as W's did at that iteration; the antenna check
found 44 nets (63 diodes), and the second pass went from 4,014 to 387 markers in 10 iterations.
``reroute2`` took out the wires of the 117 signal nets that those markers name and routed them
globally again; their detailed routing read 3,391 markers at its first iteration and 174 after
its tenth, with 7 antenna nets, where ``reroute1`` had taken 195 markers to 0 on the first
round's block. Z was in that stage's pass after the antenna repair when this record was written,
so the second round's block will reach the third round with markers left.

B1: the trunk routed first
--------------------------

B1 runs the routing stage's script (``flow/global_route.tcl``) on W's clock-tree database with
one change before its global route, at 4 threads (a scratch copy of the script). The 39 trunk
nets (the clock port's net and the nets of the root, spine, repeater and tap balancing buffers
of ``flow/trees.tcl``) are routed alone: every other signal net is made special, so that both
routers skip it, the trunk is routed globally (7,430 um, no overflow) and in detail (30 markers
after the first iteration, 0 after the second), and the other nets are then released and routed
globally around the trunk's wires as the stage does. At the end of the stage (global-route
parasitics for the nets without wires):

.. code-block:: text

              overflow    setup / TNS (ns)     hold (ns)   trunk routed (um)
   W (= S2)   605         -1.38 / -105.05      -0.41       11,937 (at W's detailed routing)
   B1         616         -1.24 / -113.06      -0.05        6,948

The longest trunk nets of W against B1: the high spine's net 2,870 against 1,015 um, the
repeater ``clkbuf_repeat_clkbuf_spine_high_0_0``'s net 2,299 against 422 um, the column link
``clkbuf_repeat_clkbuf_root_0_2``'s net 825 against 299 um; the low spine's nets, which W did not
detour, keep their lengths within 20%. Overflow rose by 11.

``flow/trunk.tcl`` (2c99875) makes this the flow's step at the routing stage. The first repair
round, which takes out every other signal wire and routes the block again, keeps the trunk's
wires (it first routed the trunk again, which stopped its detailed router's access-point writer
on the routed block, a segmentation fault; the round then kept the wires instead). The second and
third rounds and the reroute stages keep every wire that they do not touch, so the trunk's wires
stay. Run B, ``make NUM_CORES=8 signoff`` on 0fafec5 (the same flow with its report mended) with W's stages up to the
clock trees, read the same figures as B1 at its global route (at 8 threads: overflow 616, setup
-1.24 ns, TNS -113.06 ns, hold -0.05 ns; 422 s).

B's detailed routing (3,176 s) kept the trunk's wires (6,949 um) and left 55 markers after its 20
iterations and 109 after the pass that follows the antenna repair (S2 and W: 180). On sign-off's
extraction of that routing stage, slow corner, against W's:

.. code-block:: text

                                                  W          B
   clkbuf_spine_high's net                      0.607 pF   0.261 pF
   clock at clkbuf_tap_mouth_0_1's output       2.126 ns   1.191 ns
   clock at shadow[44] (head of chain 6)        3.136 ns   2.292 ns
   clock at channel[57] (tail of chain 5)       3.444 ns   2.520 ns
   the 16 chain ends' clocks                    2.14 to 3.44 ns   2.14 to 2.55 ns
   setup / hold / recovery before the first round (the round's timer)
                                                -2.30 / -0.69 / -0.39 ns   -3.36 / 0.00 / -0.08 ns

The 16 chain ends, which include both port registers that V3 failed, now lie within 0.41 ns of
each other, where W's spread over 1.31 ns; the port skew check itself counts all 151 port
registers against their mean and runs only at sign-off. The first repair round took B's setup
from -3.36 to +0.01 ns (W: -2.30 to +0.03 ns). Its trunk step then stopped the stage: after the
trunk's detailed routing on the routed block, first with an out-of-memory error and, with the step
moved ahead of the repair, with a segmentation fault in the router's access-point writer
(``drt::io::Writer::updateDbAccessPoints``). The round now keeps the routing stage's trunk wires and
takes out only the other nets' wires and guides (the guides too, since the trunk's routing read
the stale guides of nets whose pins the repair had moved: DRT-0218). B ran the round again on that
flow (583 s): setup +0.01 ns after the repair, as before, and its global route of the other nets
around the trunk's wires overflowed by 855 (W's first round: 861). B was in the round's detailed routing when this record
was written; its later stages had not run.

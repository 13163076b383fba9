Runs Q1, Q2, V1 and V2: Metal5 over the SRAMs, and routing the markers' nets again
==================================================================================

Run S2's routing left shorts on Metal4 over the west stack (``runs/r21_rtl_mends.rst``). This
record gives two trials at the global route of the routing stage, on C4's clock-tree database
(the same as S2's), and one trial of a stage that routes again the nets that the router's
markers name, on S2's routed database. Figures are the flow's own reports unless they name
sign-off.

Why the global router sees no Metal5 over an SRAM
-------------------------------------------------

Trial E1 had found that a Metal5 obstruction over the SRAMs took nothing from the global router's
Metal5 resource. Resource tables (GRT-0053, Metal5 original resource, at the start of
``global_route`` on C4's clock-tree database, without routing):

.. code-block:: text

   as the flow runs it                                   473,164
   Metal4 obstructions of the flow left out               473,164
   every Metal5 supply wire taken out                     553,697
   every SRAM instance taken out                          808,069
   every SRAM instance and every Metal5 supply wire out 1,023,960
   signal layers Metal2 to TopMetal1, TopMetal1 at 0      671,921

The SRAMs' abstracts obstruct Metal1 to Metal4 and nothing above, so the loss comes from the
router: its source (``extendObstructions`` and ``layerIsBlocked`` in OpenROAD's global router, read
in a public copy that may be older than the installed build) blocks the top routing layer over a
macro wherever the macro obstructs the layer below it. With Metal5 as the top layer, every SRAM
takes its Metal5 away from the global router, while the detailed router, which reads the shapes,
may still use it. A region adjustment does not give it back: with one over each SRAM on Metal5
the derated Metal5 resource read 1,486,095,075, so that command was not used further.

Q1: signal layers to TopMetal1, at zero capacity
------------------------------------------------

Q1 routes with ``set_routing_layers -signal Metal2-TopMetal1`` and a TopMetal1 adjustment of 1.0,
so that Metal5 is no longer the top layer, at 4 threads.

.. code-block:: text

              overflow (Metal2, 3, 4, 5)    setup / TNS (ns)      hold (ns)   wire (um)
   C4         605 (93, 244, 64, 204)        -1.38 / -105.05       -0.41       6,249,232
   Q1         186 (5, 16, 107, 58)          -3.29 / -235.89       -0.36       6,215,378

TopMetal1 took no demand. The overflow fell to a third, but setup fell by 1.9 ns: nets whose
pins all lie at the column's west edge took Metal5 across the west SRAMs to the die's 10 um strip
west of the stack, Metal4 up that strip and back. ``_37175_`` (pins at x 809 to 844 um, y 527 to
807 um) had guides from x 0 to 1,303 um and a load of 353 fF, against 183 fF on C4; the worst path
ran through it and through ``net11441`` (579 fF) into an SRAM's ``A_MEN``.

Q2: Q1 with the edge strips closed
----------------------------------

Q2 adds routing obstructions on Metal2 to Metal5 over the die's strips beside the stacks (x 0 to
10.02 um from y 441 um up, and x 2,156.74 to 2,167.2 um from y 291 um up, clear of the ports).
Overflow rose to 640 (Metal2 23, Metal3 47, Metal4 473, Metal5 97), nearly all of it on vertical
edges of zero capacity over the SRAMs at x 400 to 700 um (west) and 1,600 to 1,800 um (east). The
nets there run along a channel, from a buffer at x 400 to 600 um to the column's mouth: with the
channel's horizontal tracks full, the router steps from the channel into an SRAM's row to reach
its Metal5, and each step is a vertical edge that the SRAM blocks. The demand that Q1 sent round
the die's edge is real, and neither trial goes into the flow.

Which nets cross an SRAM
------------------------

On C4's clock-tree database (the same as S2's), 18 signal nets have pins both above and below an
SRAM within its x span and no pin beside it, so that any route between them crosses the SRAM or
goes round it: 15 across the west stack's lowest search SRAM, 2 across the east stack's, and one
(``net16017``) across the west stack's lowest reference SRAM and the search SRAM above it. Most of them join buffers of the placement's wire repair, which stand on the straight line
between a net's pins, one on each side of the SRAM, such as ``net14489`` from ``wire14488`` at
(770, 565) um to ``wire14489`` at (601, 418) um, and ``net14556`` from ``wire14556`` at (750, 633)
um to ``_39891_`` at (502, 399) um. S2's markers lie on such nets.

V1: routing again the nets of the markers
-----------------------------------------

``flow/reroute.tcl`` reads the router's marker report of a routed stage, takes out the wires of
every signal net that a marker names, and routes those nets globally around the wires that stay,
as a repair round does with its touched nets; ``flow/round_route.tcl`` then routes them in detail,
repairs antennas and fills. V1 ran it at 4 threads on S2's routing stage (180 markers after its
antenna pass, 168 of them shorts):

.. code-block:: text

   nets named by the markers               7 (net15703, net15165, net14502, channel_net_1003,
                                              net15829, channel_net_1027, channel_net_1010)
   their global route                      4,010 um, overflow 0
   detailed routing                        0 markers
   antenna check                           4 nets, 4 diodes; 0 markers and 0 nets after the
                                           second routing
   time                                    16 minutes

Sign-off's timing group on V1's routed database (``signoff run --only timing -D
stage=reroute_route``, which also extracts it) read setup -2.2977 ns at the slow corner in mode
func (499 endpoints), where its extraction of S2's routing stage before the trial read -2.30 ns
(``runs/r21_rtl_mends.rst``): the seven longer nets did not move the worst path. That database
has had no repair round, so its other figures say nothing of the release.

V2 ran the stage at 4 threads on S2's first repair round's routing (``eco_route``, 195 markers
after its antenna pass):

.. code-block:: text

   nets named by the markers               14
   their global route                      overflow 7
   detailed routing                        0 markers
   antenna check                           6 nets repaired; 0 markers after the second routing

The stage runs three times in the chain (commits ca7dc83, 024717a, 4fd46a4 and 84b1ef2, whose
messages call V1 and V2 T1 and T2): as ``reroute1`` and ``reroute2`` on the first and second
rounds' routing, so that the next round reads and routes a block without shorts, and as
``reroute`` on the third round's routing, before the final database. Each rerouted net may be
longer than before; the second and third rounds repair on the result of the stage before them,
while no repair follows the last, whose timing is sign-off's.

V3: sign-off of the first round's routing after the reroute stage
------------------------------------------------------------------

V3 is ``flow/final.tcl``, ``flow/gds.sh`` and one whole ``signoff run signoff/bpt.toml`` in a clean
checkout of 3a1dbd9, on V2's routed database (S2's first repair round's routing, then the reroute
stage at 4 threads), with S2's synthesized netlist. It is the first sign-off of a layout of the
mended RTL. It is not the flow's chain: the second and third repair rounds did not run, and the
reroute stage ran outside make. Sign-off gives SIGNOFF FAIL:

.. code-block:: text

   pass     design, size, placement, structure, antenna, crossings, grid, bench, parasitics,
            corners, equiv, macros, coverage, constrained, exceptions, sdc, power, rtl, ir,
            mutants, gatesim (24 of 24), drc (0 violations), goals
   routing  0 router markers; fails only on the three pending rows that no longer match a miss
   lvs      fails only on the pending row of shorts, which no longer matches a miss
   clocks   port skew of core_clk 1.057 ns against 0.5 ns at the slow corner, 2 of 151 port
            registers (u_correlator.u_strip_reader.g_row[0].shadow[44] at 3.68 ns against a mean
            of 2.62 ns); worst clock-pin slew 99 ps, so the pending row of clock-pin slew no
            longer matches a miss
   slack    setup -3.395 ns at the slow corner, 524 endpoints (u_strip_capture.wr_addr[1] into
            an SRAM's A_DIN[32] behind a 3.1 ns slew); hold -0.81 ns slow, -0.73 ns fast;
            recovery -0.09 ns, removal -0.22 ns fast, output hold -0.088 ns fast
   electrical  192 pins over slew at the slow corner (SRAM data inputs up to 3.15 ns), 15 over
            capacitance (SRAM outputs up to 91.5 fF)
   record   the figures moved from N3's
   figures  power 82.99 mW, sign-off IR drop 0.61% (7.35 mV), 60,321 placed cells, cell area
            987,776 um2, wire 4,821,026 um

The timing and electrical misses are those that the second round reads on this block before its
repair (193 slew and 16 capacitance misses, setup -3.47 ns on the flow's timer, ``build/eco2``'s
log of S2) and that its repair removed there (-0.41 ns, no slew or capacitance miss). The routing
and LVS are clean, where release 1.2 (N3) had 17 router markers and 2 LVS shorts.

S2 and W: the chain with the reroute stages
-------------------------------------------

S2's second repair round read -3.47 ns setup on sign-off's extraction of the first round's routing
(shorts and all; hold -0.81 ns slow, -0.73 ns fast on the flow's timer) and repaired it to -0.41 ns,
TNS -16.75 ns, hold +0.21 ns slow and +0.05 ns fast, no slew or capacitance miss; its global route
of the 3,619 touched nets around the kept wires overflowed by 1,245. Its detailed routing ran 20
iterations with 232 markers left, most of its last hour on one thread, and was stopped in the
second pass after the antenna repair, for run W.

W is ``make NUM_CORES=8 signoff`` in a clean checkout of the flow with ``reroute1`` (84b1ef2), its
build folder begun with S2's stages up to the first round's routing, which make found up to date by
content. ``reroute1`` took the first round's 195 markers on 14 nets to 0 (6 antenna nets
repaired), the same as V2 at 4 threads. The second round then read -3.40 ns on sign-off's
extraction and repaired to -0.41 ns as in S2, and its global route of the touched nets overflowed
by 1,166. Its detailed routing was in its eighth iteration (477 markers) when this record was
written; the later stages had not run.

Runs K1 to K4: the routing repair in the chain
==============================================

These runs start from run C2's routed database: ``make NUM_CORES=6 signoff`` from a clean checkout
of commit b24a52f, whose stages up to detailed routing are also those of every later commit, since
no input of them has changed. Each run copied C2's build folder and ran the ECO stage
(``flow/eco.tcl``) at 6 threads on sign-off's extraction of C2's routed database
(``make eco_input``, sign-off's parasitics check alone, 69 s). Timing is at the slow corner in
mode ``func``; the hold figures are those of ``report_checks`` at the slow and the fast corner.

What the ECO reads
------------------

Read back with sign-off's slow and fast SPEF, C2's routed database gave the figures of sign-off
to the digit: setup -3.18 ns (TNS -646.06 ns), hold -0.46 ns slow and -0.31 ns fast, 234 slew
and 19 capacitance misses (mode func, the scan enable held at 0).

Run K1: repair, then the changed nets routed from the stored guides (stopped)
-----------------------------------------------------------------------------

The ECO took out the fillers and the wires of all 53,966 routed signal nets, kept each net's
guide from global routing, started the global router incrementally from those guides, and
repaired:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Setup, TNS (ns)
     - Hold slow, fast (ns)
   * - Before
     - 
     - -3.18, -646.06
     - -0.46, -0.31
   * - Slew, capacitance and fanout, scan enable free (1,390 slew, 347 fanout, 22 capacitance nets)
     - 1,041 buffers, 795 resized
     - -2.57, -249.36
     - -0.46, -0.31
   * - Setup (591 endpoints), chains of rebuffers removed
     - 513 buffers less 328, 508 resized
     - -0.81, -4.66
     - 
   * - Hold in both modes
     - 194 buffers
     - 
     - +0.21, +0.05

These are the repair's own figures, with the placement estimate on the nets that it changed.
Legalizing the 1,420 new and 1,210 resized cells moved cells by 0.5 um on average and 205 um at
most. The incremental global route rerouted 4,080 nets and reported no overflow, but at 6.28%
usage: it counted only the rerouted nets' demand, where the whole block's route stands at 51%.
The detailed router's first iteration then left 61,219 markers (C2's routing stage: 44,555), and
its iterations went 61,219, 29,194, 26,114, 7,999, 5,072, 3,897, 3,097, 2,129 and 1,898 at
7 to 18 minutes each (C2: 297 by its sixth). It was stopped after its ninth iteration as not
converging.

Fix: route the whole block globally again after the repair, as the routing stage does.

Run K2 (stopped)
----------------

K1's scheme with one addition, the clock drivers below. Its repair gave the same figures as K1's,
and its routing followed K1's (60,896, 28,509 and 26,753 markers after three iterations); it was
stopped in its fourth iteration once K1 had shown the cause, so that K3 could take its place.

Clock drivers. On C2, 18 register clock pins were over sign-off's 150 ps at the typical corner
(worst 289 ps at ``u_correlator.u_strip_reader.pair_meta[0]``), on four nets: two strip-reader
leaves of ``sg13g2_buf_8`` with 0.22 pF of wire to sinks up to 250 um away, and two balance nets
of ``sg13g2_buf_4`` whose sinks lie 100 um apart. Those pins read 0.27 to 0.37 ns at the slow
corner, and no pin under the limit at the typical corner read over 0.21 ns there. The ECO now sizes
each buffer that drives a register clock pin slower than 0.15 ns at the slow corner one size up:
16 drivers on C2 (two ``sg13g2_buf_8`` to ``sg13g2_buf_16``, 14 ``sg13g2_buf_4`` to
``sg13g2_buf_8``), before the timing repair, which sees the new latencies.

Run K3: the whole block routed globally again after the repair (stopped by the router)
-------------------------------------------------------------------------------------

Commit 48c3799. K2's script with the incremental global route replaced by the routing stage's
global route of the whole block (same layer adjustments and iterations). The repair gave the
same figures as K2's (1,422 cells added, 1,228 resized; setup -0.81 ns, hold +0.21 and +0.05 ns
by its own estimate). The global route overflowed by 598 (Metal2 108, Metal3 187, Metal4 121,
Metal5 182; C2: 389), and the detailed router then converged as in the routing stage: 45,236,
15,249, 13,783, 2,358, 846, 510 and on to 45 markers after 20 iterations (C2: 23), with 103 nets
over the antenna ratio. In the same session the antenna repair's second routing stopped at once::

   [ERROR DRT-0352] Input route guides are congested.

The global route of this session had overflowed, and the antenna repair saved the guides of the
nets that it changed as congested, which the detailed router refuses. The routing stage never met
this, since its global route runs in a session of its own. Nothing of the routing was saved.

Fix: the ECO saves its database after the global route, and a stage of its own,
``eco_route`` (``flow/eco_route.tcl``), routes it in detail, repairs antennas and fills, as the
routing stage does (commit 7bc6fe0).

Run K4: slew repaired to the kit's limits
-----------------------------------------

Commit ff43484, then 7bc6fe0. The stages before routing repair slew to 0.6 ns on every net, and
on the routed database that found 1,390 nets over and added 1,041 buffers. Sign-off checks the
kit's limits (2.5 ns at most cell inputs, 0.595 ns at the SRAM pins), and K4 repairs to those:

.. list-table::
   :header-rows: 1

   * - Step
     - K3
     - K4
   * - Electrical repair
     - 1,390 slew, 347 fanout, 22 capacitance nets; 1,041 buffers, 795 resized
     - 124 slew, 347 fanout, 28 capacitance nets; 694 buffers, 9 resized
   * - Setup repair
     - 591 endpoints; 513 buffers less 328 chained, 511 resized
     - 1,137 endpoints; 544 buffers less 335 chained, 615 resized
   * - Hold repair, both modes
     - 196 buffers
     - 196 buffers
   * - After the repair, its own estimate: setup, TNS; hold slow, fast (ns)
     - -0.81, -4.66; +0.21, +0.05
     - -0.84, -4.89; +0.21, +0.05
   * - Cells added, resized; largest move in legalization
     - 1,422, 1,228; 205 um
     - 1,099, 552; 166 um
   * - Global route overflow (Metal2/3/4/5)
     - 598 (108/187/121/182)
     - 568 (90/133/124/221)
   * - Detailed routing, first pass of 20 iterations
     - 45 markers, 103 antenna nets
     - 18 markers, 98 antenna nets

K4's first pass went 44,428, 14,818, 13,337, 2,006, 610, 402, 127 and on to 18 markers, and its
antenna repair's second routing stopped on DRT-0352 as K3's did. Its database after the global
route (written by the ECO before routing in detail) is the ``eco`` stage's output of commit
7bc6fe0: the script of 7bc6fe0 runs the same commands up to that point and saves the database
there. The stage's stamp was written with the stage runner's own hash of 7bc6fe0's inputs, and
``make eco_route`` then ran in a checkout of 7bc6fe0.

Run K5 checks that step: ``make NUM_CORES=6 eco`` in a fresh clone of 7bc6fe0, with C2's stages
and the ECO's input, ran the ECO in 744 s and wrote a database byte for byte equal to K4's
(md5 fecc74a4b096e134e22096241244b457), with the same stamp and the same congestion report.

Run K4: the routing repair's detailed routing and sign-off
----------------------------------------------------------

``make NUM_CORES=6 eco_route`` in the checkout of 7bc6fe0 (K4's build folder) routed the ECO's
database in a session of its own. Its first pass repeated K4's first routing to the marker
(44,428, 14,818, 13,337, 2,006, 610, 402, 127, 83 and on to 18 after 20 iterations), with 98
antenna nets; the antenna repair's second routing then ran without DRT-0352:
7,453, 1,143, 877, 223, 100, 74 and on to 36 markers after 20 iterations (C2's second routing:
36), with 161 diodes inserted and 2 antenna nets left (C2: 9). The stage ended at 03:00, 103
minutes after it started, at 6 threads.

The final stage's timing on the flow's own extraction (nominal capacitance at both corners; the
same script as C2's):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - C2
     - -2.46
     - -340.75
     - -0.38
   * - K4
     - -3.10
     - -239.82
     - -0.38

The repair lowered the total but not the worst path. K4's worst path ends in the estimator's
multiplier: an ``sg13g2_xor2_1`` (``_49385_``) drives 0.256 pF of routed wire to the buffer
``wire3311``, with a slew of 3.28 ns and 2.45 ns in the gate, where the repair had timed that net
on the placement estimate. Next come the strip SRAMs' ``A_MEN`` pins (-2.18 to -2.45 ns). Both
are long routed wires that the second routing made longer than the estimate by which the repair
judged them; only a repair on the new routes, a second round, can see them.

``make NUM_CORES=6 signoff`` started in the same checkout once the stage had ended (final
database in 97 s, GDS in 8 s). Sign-off's checks against run C2, from its log:

.. list-table::
   :header-rows: 1

   * - Check
     - C2
     - K4
   * - Setup, func, slow (ns)
     - -3.18 (893 endpoints, TNS -646.1)
     - -3.68 (882 endpoints, TNS -518.8), the estimator's multiplier path above
   * - Hold, slow, typical, fast (ns)
     - -0.46, -0.37, -0.31
     - -0.44, -0.38, -0.34 (scan paths into the strip reader's ``pair_meta``)
   * - Output hold at ``dfl_data``, fast (ns)
     - -0.09 (40 of 85)
     - -0.09 (39 of 85)
   * - Slew and capacitance, slow
     - 234 and 19 pins
     - 181 and 22 pins (worst an SRAM ``A_DIN`` at 1.93 ns)
   * - Clock-pin slew, typical
     - 289 ps on 18 pins
     - 220 ps on 11 pins
   * - Antenna
     - 9 nets
     - 2 nets
   * - Routing check
     - 9 markers, all shorts
     - 18 markers: 15 Metal4 shorts with the supplies at the channels, 1 Metal2 short, 2 Metal5 spacing
   * - LVS
     - 2 shorts
     - 1 short, which joins VDD, VSS and ``_20586_`` at the Metal2 short
   * - DRC
     - clean
     - 1 marker, M5.b at (653.67, 522.22) um, the Metal5 spacing of the routing check
   * - Power, IR, gate-level runs, equivalence
     - pass
     - pass
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL: drc and record fail; routing, antenna, LVS, slack, clocks and electrical open

The own checks of ``make signoff`` then ran on K4's final database (``make signoff`` ended with
exit status 2, since some of them fail):

.. list-table::
   :header-rows: 1

   * - Check
     - C2
     - K4
   * - Four-state check, scan shift (eight chains, 2,604 cycles), gated share, throughput
     - pass
     - pass
   * - IR drop at 1.25 times the virus power (limit 24 mV)
     - VDD 15.28, VSS 23.56 mV, pass
     - VDD 18.09 mV at (522.0, 563.7), VSS 24.37 mV at ``clkbuf_balance_1288_0`` (462.6, 567.4) um in the west stack's lowest channel; fail
   * - Clock budget, core_clk (limit 2.0 ns, 150 ps)
     - 3.96 ns, 1,818 ps; fail
     - 4.08 ns at the strip reader, skew 2,264 ps against an SRAM clock kept early; fail
   * - Clock budget, fab_clk
     - fail on insertion
     - 2.69 ns, skew 22 ps; fail on insertion
   * - Global-route overflow (routing stage)
     - 389; fail
     - 389; fail (the repair's own global route, 568, is not read by this check)
   * - Views and their read-back, virus window
     - pass
     - pass

The total power at 1.25 times the virus load was 92.9 mW (74.3 mW at the virus load; C2's and
J7's 73.7 mW), and the VSS drop rose by 0.81 mV over C2's, to 0.37 mV over the limit. Where
the added cells sit against that point was not read.

The repair lowered the setup total, the slews, the clock-pin slews and the antenna nets, and left
the worst setup path 0.5 ns worse, the routing check with more shorts, one DRC marker and the
VSS drop 0.37 mV over its limit. The release figures
stay run J7's. The next step is a second round of the repair on K4's own routes.

Run K6: a second round on K4's routes, to global route
------------------------------------------------------

Scratch, on 8a93cc0's scripts. ``flow/eco.tcl`` ran by hand (6 threads) on K4's final database,
with sign-off's slow and fast extraction of it from K4's sign-off as its input:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Setup, TNS (ns)
     - Hold slow, fast (ns)
   * - Before (equal to K4's sign-off)
     - 
     - -3.68, -518.80
     - -0.44, -0.34
   * - Slew, capacitance and fanout (107 slew nets)
     - 20 buffers
     - -3.55, -453.66
     - -0.44, -0.34
   * - Setup, then hold in both modes
     - 491 buffers less 356 chained, 6 hold buffers
     - -0.83, -4.61
     - +0.21, +0.05

In all it added 161 cells and resized 359, a quarter of the first round's changes, and its global
route of the whole block overflowed by 570 (Metal2 88, Metal3 201, Metal4 105, Metal5 176; K4's
first round: 568). Its detailed routing then ran by hand at 14 threads (``flow/eco_route.tcl``,
75 minutes; a scratch thread count, so not repeatable against the chain's 6): 43 markers after the
first pass, 64 after the antenna repair's second pass. ``flow/final.tcl`` on it, on the flow's own
extraction: setup -2.80 ns, TNS -42.70 ns, hold -0.30 ns (K4: -3.10, -239.82, -0.38; C2: -2.46,
-340.75, -0.38). The second round cut the total by five and the worst path by 0.3 ns, but the
worst path still misses by far more than the repair's estimate (-0.83 ns), and the routing has
more markers. Sign-off was not run on it.

Noticed and left alone
----------------------

- The clock-driver sizing changes the latency of the sized leaves by a few tens of picoseconds;
  the timing repair after it sees that, but the clock budget script reads it only at sign-off.
- During the repair the nets that it changes are timed on the placement estimate, which is shorter
  than the routed wire; the figures after the second routing are the ones that count.
- Restarting K4's stage once also ended K3's make and stage runner (not its OpenROAD process,
  which ran on until the router stopped it); K3's stage never wrote a database.

The correction set's copy, run U, and global-route trials I1 and I2
===================================================================

A correction set that started while the estimator wrote a pair's four terms copied a mix of old
and new terms into ``S`` (design review W7). The mend (6c006d5) changes the netlist, so the
layout of the mended design starts again from synthesis: run U, ``make NUM_CORES=8 signoff`` on
cores 0 to 7 from an empty build folder, in a checkout whose RTL equals 6c006d5's and whose flow
is that of 54bc583 (the trunk routed first, ``flow/trunk.tcl``). Figures are the flow's own
reports unless they name sign-off; "extraction" is sign-off's slow-corner extraction that the
repair rounds read.

The set's copy
--------------

Step 6 writes ``t11``, ``t12``, ``t21`` and ``t22`` in four operations, the last 45 cycles after
the first, and the deflection unit copied the terms in the cycle after each set start. The
estimator now drives ``terms_settling`` in each cycle after which its terms would be mixed, and the
deflection unit keeps a set that is asked for then active and starts it in the cycle after the
write of ``t22``. The bench's ``commands`` run goes on to a sweep of 54 sets asked for from four
cycles before the write of ``t11`` to after that of ``t22``, and ``test=update`` releases a held
set's last word between a re-run's writes so that the follow-up set after an overrun starts there.

.. code-block:: text

                                             before the mend      after
   sweep, sets with the terms before/after/mixed   4 / 5 / 45     4 / 50 / 0
   follow-up set after the overrun                 mixed          terms after the pair
   bench (signoff --only lock,design,bench)        15 of 16       16 of 16

``signoff run --only lock,design,bench,coverage,mutants`` on 51d4f33 passes: 99.2% of lines,
98.0% of branches, 28 of 30 and 19 of 20 mutants caught, the same three survivors. CI passed on
11c1f3e (``.ci/run`` with an empty HOME, 4 threads). The follow-up set's case runs only in
``test=update``, which ``scripts/throughput.sh`` runs at sign-off and CI does not.

Run U up to the first round's repair
------------------------------------

Stage times at 8 threads: clock trees 236 s, global route 406 s, detailed routing 3,082 s, the
first round's repair and global route 596 s.

.. code-block:: text

                                              B (0fafec5, RTL before)   U
   routing stage's global route
     overflow                                 616                       323
     setup / TNS (ns)                         -1.24 / -113.06           -3.73 / -198.76
     hold (ns)                                -0.05                     -0.08
   routing stage's detailed routing
     markers after the antenna pass           109                       33
   extraction of the routing stage
     setup before the first round (ns)        -3.36                     -3.74
     setup after its repair (ns)              +0.01                     +0.09
     its global route's overflow              855                       524
     the 16 chain ends' clocks (ns)           2.14 to 2.55              2.09 to 2.45

U's worst path at its global route ends at ``u_reg_file.resp_rdata[11]``: net ``_17768_``
joins two ``sg13g2_nand2_1`` 150 um apart (716.6, 321.3 and 865.4, 328.9 um), but its guides
span x 7 to 1,368 um and y 7 to 403 um, round the offset table's SRAM at the die's south-west
corner, and the net reads 0.564 pF and 3.32 ns. With placement parasitics the same database
reads -0.01 ns. Such detours are not new. Counting, for every net with guides, how far the
half-perimeter of its guides' box exceeds that of its pins:

.. code-block:: text

   excess over the pins' box      > 100 um   > 200 um   > 500 um   > 1,000 um
   B's routing stage                  553        350        129          23
   U's routing stage                  557        340        118          16

The first repair round takes every signal wire out but the trunk's and routes the block again,
and its repair took U from -3.74 to +0.09 ns with 1,045 buffers from the electrical repair, 116
from the setup repair, 255 resized cells and 61 hold buffers. How much of that the detours caused
was not measured.

On U's routed block with sign-off's extraction of that stage, ``make reset-bound`` (the fabric
reset's bound into the bridge's core side, design review F3) reads an arrival of 0.586 ns against
a required time of 3.550 ns, +2.964 ns, a pass; until now it had run only on placed blocks.

Trials I1 and I2: the global router's options
---------------------------------------------

Both ran the routing stage's script on U's clock-tree database at 4 threads in a scratch copy.

- I1, ``global_route -critical_nets_percentage 10``: the result was identical to U's in overflow
  (323), setup (-3.73 ns), TNS, hold and every net's guides. The option changed nothing here.
- I2, ``global_route -use_cugr``: overflow 631, and the stage then stopped with
  ``[ERROR GRT-0076] Net clkbuf_tap_mouth_0_0_net does not have route guides``, since the trunk's
  nets, routed first, carry wires and no guides from this router.

Neither is taken.

Trials I3 and I4: fewer extra iterations
----------------------------------------

The detours come from the global router's extra iterations, which clear overflow by routing nets
round congested gcells. I3 and I4 ran the same script with ``-congestion_iterations`` 0 and 10
in place of the flow's 30:

.. code-block:: text

                          overflow   demand     setup / TNS (ns)     hold (ns)   nets over 500 um
                                     (gcells)                                    beyond their box
   U (30 iterations)         323     656,021    -3.73 / -198.76      -0.08       118 (16 over 1,000)
   I4 (10 iterations)        395     620,840    -1.39 /  -80.33      +0.04        58 (4 over 1,000)
   I3 (none)               9,932     574,381    -0.66 /  -46.53      +0.04         0

The twenty iterations after the tenth took the overflow from 395 to 323 and cost 35,000 gcells
of wire and 2.3 ns of setup. Commit 34fc3b5 sets ``GLOBAL_ROUTE_ITERATIONS`` to 10, which the
routing stage and the first repair round read (the later rounds' global routes of their touched
nets use 3). Since ``flow/settings.mk`` is an input of every stage, run U2, ``make NUM_CORES=8
signoff`` on 34fc3b5 from an empty build folder on cores 8 to 14, lays the design out again beside
U; whether the detailed router clears the higher overflow as it cleared U's is judged at U2's
routing stage.

U to sign-off
-------------

U went on through every stage to the GDS, sign-off and the own checks. Stage times: first round's
routing 2,895 s, reroute1 620 s, second round 148 s and its routing 1,025 s, reroute2 673 s, third
round 235 s and its routing 546 s.

.. code-block:: text

   stage                       setup before / after repair (ns)   global-route overflow   markers left
   first round                 -3.74 / +0.09                      524                     104, then 0 after reroute1
   second round                -2.07 / -0.79 (recovery -1.20 before)  117 (touched nets)  50, then 77 after reroute2
   third round                 -0.78 / -0.61                      82 (touched nets)       34 before the last reroute

Sign-off (``signoff run signoff/bpt.toml`` in the chain): SIGNOFF FAIL. Setup -0.671 ns in mode
func at the slow corner, 97 of 18,711 endpoints, TNS -26.32 ns (worst
``u_correlator.u_normalizer.step[4]`` to ``quotient[0]``); hold +0.036 ns at the fast corner;
port skew 0.164 ns; 1 clock pin at 303 ps at the typical corner; 2 SRAM ``A_DIN[15]`` pins at
0.6051 ns against 0.5952 ns and 3 SRAM outputs over 64 fF (worst 67.99 fF); 40 Metal4 and Via4
shorts of ``net11561`` with the supplies across the west stack's lowest search SRAM, 2 traced
shorts and 1 LVS short on that net; DRC clean, IR 6.93 mV, power 80.59 mW; the record check fails
against N3's recorded figures. Own checks: the clock budget fails (core insertion 3.069 ns at an
SRAM clock pin, skew -892.7 ps, fab insertion 2.265 ns), the overflow check fails, and the virus
window shows no toggle in the normalizer and the peak finder on the final netlist, not traced.
Scan shift (8 chains of 853 and 854), the four-state check, the gated share, throughput, the IR
drop (VDD 19.57 mV, VSS 18.07 mV), the reset bound and the views pass.

Against release 1.2 (N3), U is better in setup (-0.67 against -1.36 ns, TNS -26.3 against
-66.1 ns), in LVS (1 short against 2) and in clock-pin slew (1 pin against 10), and worse in the
router's markers (40 against 17), in capacitance (3 pins against 1) and in SRAM input slew (2
pins against none).

Not run
-------

``signoff run signoff/bpt.toml --only slack,power,bench,size,placement,parasitics,design --record``
on U's build folder wrote ``runs/signoff.csv`` from U; a whole ``signoff run`` with that table
was not repeated, so the record check's pass against it is not shown. The layout picture and drop
maps of U were not drawn. U2 (34fc3b5) had not reached sign-off.

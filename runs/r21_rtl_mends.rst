Runs S1, S2, C4, O4 and E1: three RTL faults mended, the gate buffers, the overflow
==================================================================================

Three RTL faults and one loose reset bound were mended in one change of the design (commits
87bbeb2 and 2fe95f3; the specification's changes after the freeze give each fault and its
failing case). This record gives what the change did to the layout. Every figure is the flow's
own ``report_checks`` at the slow corner in mode ``func``, or the floorplan check
(``scripts/check_floorplan.py``) on the clock-tree database, unless it names sign-off.

The stages are deterministic across thread counts: O4, ``make NUM_CORES=4 global_route`` in a
clone of 5096b60 (the RTL before the change, the flow of 98a01b7), gives exactly run R8's global
route at 8 threads (-2.92 ns, TNS -147.32 ns, hold -0.27 ns, overflow 242). So runs at 4 threads
stand for the 8-thread chain up to the stage that they reach.

Utilization
-----------

The change adds 21 flip-flops (the slot of each pair in its tags, the estimator's fetch, the
hand-back of slots) and a 64-bit multiplexer in front of the strip SRAMs' write data, and moves
the 128 base-matrix flops from the estimator into capture. On the clock-tree database the
floorplan check failed:

.. code-block:: text

   O4 (RTL before the change)   PASS  utilization: 55.7% (949300 um2 of cells over 1703807 um2 free)
   S1, C4 (RTL after, buf_8)    FAIL  utilization: 56.7% (966678 um2 of cells over 1703807 um2 free)
   C4 (buf_2, 34b1df5)          PASS  utilization: 55.7% (949525 um2 of cells over 1703807 um2 free)

Of the 17,378 um2, flops and named logic account for about 2,000 um2 and the unnamed logic of
synthesis for 4,100 um2; the rest is repair and tree buffers (setup repair 5,100, wire repair
3,800, clock buffers 3,000), which follow the placement. Each clock-gate copy drove its cluster
of at most 8 registers within 80 um through an ``sg13g2_buf_8``; a cluster loads it with about
30 to 45 fF, where the typical corner's table gives an ``sg13g2_buf_2`` an edge of 0.07 to
0.09 ns against the 0.15 ns clock-pin limit. With ``sg13g2_buf_2`` (34b1df5) the check passes
again, with 0.3 points to spare, as before the change.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Setup, TNS (ns)
     - Hold (ns)
     - Overflow (Metal2, 3, 4, 5)
   * - O4
     - 5096b60 (old RTL), 4 threads
     - -2.92, -147.32
     - -0.27
     - 242 (46, 73, 32, 91)
   * - S1
     - 2fe95f3 (new RTL, gate buffers buf_8), 8 threads
     - -2.74, -144.97
     - -0.38
     - 712 (90, 235, 81, 306)
   * - C4
     - new RTL, gate buffers buf_2, 4 threads
     - -1.38, -105.05
     - -0.41
     - 605 (93, 244, 64, 204)

The overflow grew in the west stack. Of the congestion report's overflow, O4 has 74 on gcells of
zero capacity in the west stack and 90 on the others there; C4 has 299 and 183, and 55 in the
south of the column (the estimator) where O4 has 5. The zero-capacity gcells are rows inside the
west SRAMs, 10 to 50 um from the edge that faces a channel (y 511 to 533 um in the lowest search
SRAM, 670 to 677 um in the ref SRAM above it), crossed horizontally by nets from the channel
mouths to cells in the channels, such as ``channel_net_1111`` (the write data of slot 0) and
``net15837``. The new write-data multiplexer sits at the west channel mouths (``_75853_`` at x 811 um,
``_75731_`` at 887 um), where O4's write-data buffers sit too: in both, each bit runs from
capture's beat register at the west edge to the mouth of the column and back into its channel.
So the multiplexer adds no long wire. The west channels hold the same cells in O4 and C4 (within
a few percent by count and area, channel by channel), while the region south of the west stack
(y 129 to 441 um, capture, the peak finder and the offset table's logic) holds 1,525 repair
buffers against 1,015. The cause of the growth was not found.

Detailed routing of S2
----------------------

S2 is ``make NUM_CORES=8 signoff`` from an empty build folder on 34b1df5. Its global route equals
C4's. The router's markers by iteration::

   41,462  13,442  12,267  1,039  255  130  91  75  72  72  56  56 ... 47  105  90  90  90

so 90 after 20 iterations (R8: 6). 85 of them are Metal4 shorts, with the Metal4 obstruction over
the SRAMs (42) and with VSS and VDD; the nets are ``net15165`` (36), ``net15829`` (14),
``channel_net_1027`` (13), ``channel_net_1003`` (12), ``net14502`` (10) and a few more, and the
markers lie at x 600 to 750 um, y 480 to 560 um, over the top of the lowest west search SRAM
(441 to 560 um), where the global router took them through zero-capacity rows. After the
antenna repair the second routing ended at 180 markers, with 4 antenna nets left.

The first repair round (``flow/eco.tcl``) on sign-off's extraction of that routed block, slow
corner, then fast for hold:

.. code-block:: text

                    setup (ns)  recovery (ns)  hold slow (ns)  hold fast (ns)
   before            -2.30        -0.39          -0.69
   after repair      +0.03        +1.56          +0.19           +0.05

with 1,046 buffers on 601 nets for slew, capacitance and fanout and 56 hold buffers. R8's first
round reached +0.03 ns as well. Its global route of the whole block again overflows by 861.

The round's detailed routing (``make eco_route``) went::

   42,535  13,982  12,923  976  284  160  110  94  91  89  86  84  84  69  69  69  69  170  142  125  110

so 110 markers after 20 iterations: 91 Metal4 shorts, again with the obstruction and the supplies
over the west stack (36 at x 600 um, y 500 um over the lowest search SRAM; ``net14407``,
``channel_net_1003``, ``channel_net_1132``, ``net14502``), 10 Metal5 and 7 Metal4 spacing
markers. The antenna check found 123 nets; 206 diodes and 3 jumpers followed, and the second
routing was running when this record was written.

Metal5 over the SRAMs
---------------------

Trial E1 put a routing obstruction on Metal5 over each SRAM, 10 um inside its edges, on C4's
clock-tree stage, to keep the global router out of the SRAM rows. It took the Metal5 resource
from 387,079 to 387,031 and left the overflow at 605, layer by layer the same as C4: the global
router already counts no free Metal5 over the SRAMs' insides, and the overflow on zero-capacity
gcells is demand that the channels do not hold. The trial is not in the flow.

Fabric reset bound
------------------

``scripts/reset_bound.tcl`` on C4's placed block: fab_rst_n to
``u_cdc_bridge.u_fab_reset_sync.stage1$_DFF_PN1_/D`` arrives at 0.716 ns against a required
3.504 ns (slack +2.788 ns), PASS. With the constraints of 5096b60 the same block fails, since
their bound there is the fabric period (required 12.837 ns, more than the 5.299 ns allowed).

What was not run
----------------

S1 (``make NUM_CORES=8 signoff`` on 2fe95f3) was stopped in detailed routing (13,493 markers
after the second iteration) once the gate buffers changed, since its stages were no longer the
flow's. On S2's clock-tree database, ``signoff run --only equiv,structure,crossings,size`` and
``--only gatesim`` (24 of 24 items, the synthesized and the clock-tree netlists) pass with
``-D stage=cts``. S2's repair rounds, final database and sign-off had not run when this record
was written.

Timing repair on the global routes
==================================

Run G2 is the flow of commit 91acc50 (``make gds``, 8 threads) from G1's clock-tree database.
Its global-route stage routed the design, repaired setup and then hold in both modes on the
global-route parasitics, legalized the repair and routed the touched nets again incrementally.

.. code-block:: text

   first route      overflow   979   setup -1.942 ns (808 endpoints)  hold -0.854 ns
   after repair                       setup -0.652 ns (238 endpoints)  hold -0.561 ns (scan shift)
   [INFO RSZ-0040] Inserted 940 buffers.
   [INFO RSZ-0051] Resized 827 instances: 827 up, 0 up match, 0 down, 0 VT
   legalization     max displacement 146.0 u, delta HPWL 2 %
   [INFO GRT-0009] rerouting 14783 nets.
   Total          1309071        742658           56.73%            16 / 10 / 5215
   worst slack max -10.83
   worst slack min -0.88

Detailed routing was stopped as soon as it started on that database. The incremental route has
no rip-up iterations, so a second session routed every net of the repaired database again with
30 rip-up iterations (scratch, same settings):

.. code-block:: text

   Total          1309071        740156           56.54%            10 /  9 / 4260
   [INFO GRT-0018] Total wirelength: 7042125 um      (6471122 um before repair)
   worst slack max -5.03
   worst slack min -2.41

The worst paths show the cause. Nets detoured round the congestion that the repair added to the
column, such as a buffer into ``u_reg_file.pending`` at 0.695 pF and 3.43 ns, and clock nets
detoured too: a lag-array scan register sees 8.112 ns of clock latency against the 4.618 ns of
its neighbour, which gives -2.41 ns of hold.

Fix: the global-route stage now routes once and repairs nothing (commit b036603). Setup and hold
are left to the scripted repair on the routed database (``flow/eco.tcl``).

ECO on the routed database
--------------------------

``flow/eco.tcl`` ran once more on F1's routed database (scratch, 3 threads,
``DETAIL_ROUTE_ITERATIONS=6``), now on sign-off's parasitics of that database. Three faults of the
first trial were found:

- ``extract_parasitics`` rewrites every stored wire of the database (1,581,639 points and 97,632
  router patches before, 646,515 points and no patch after), and its result does not reach the
  timer: with no parasitics at all the slack is the same (setup +0.51 ns, hold -0.63 ns). The
  router then read the rewritten wires back, which gave the 1,072,531 markers of the trial's first
  iteration. The script now reads sign-off's SPEF for each corner and extracts nothing before
  routing. ``flow/final.tcl`` reported the same unextracted figures; it now writes the SPEF and
  reads it back.
- Started before the repair, the incremental global route kept the wires that the script later
  destroyed as blockages (overflow 21,373). Started once those wires are gone, it routes only the
  nets without wires (overflow 6,624).
- With the stored wires intact, the DRT-1010 refusals on SRAM and port nets do not occur, so those
  nets are no longer rerouted.

Figures of that run, mode func:

.. code-block:: text

   before   setup -3.67 ns slow, hold -0.75 ns slow, -0.50 ns fast (sign-off's own figures)
   repair_design          984 buffers in 1,389 nets, 684 resized (1,372 slew, 332 fanout, 23 cap)
   repair_timing -setup   539 buffers, 217 resized: -1.933 to -1.235 ns, 834 to 452 endpoints
   hold, func             1,044 buffers: -0.840 to +0.05 ns
   hold, scan_shift       235 buffers: -2.544 to +0.05 ns
   touched nets 7,066, wires destroyed on 4,128, global route 9 min 49 s
   router markers   59,478  12,093  10,955  4,129  2,784  2,411  2,202  (iterations 0 to 6, 1 h 34 min)
   antennas         143 nets, 222 diodes inserted

The run was stopped in the second routing after antenna repair, so it wrote no database and its
timing after routing is not measured. Of the 2,202 markers left, 1,551 are signal wires against the
SRAMs' Metal4 supply pins over the west stack; their cause is not found. The repair's own estimate
leaves setup at -1.2 ns, so an ECO cannot close the setup that routing loses; the placement and the
congestion of the column have to.

Run G3: one global route, no repair
-----------------------------------

Run G3 is the flow of commit b036603 (``make gds``, 8 threads) from the same clock-tree database.

.. code-block:: text

   Total          1309071        689985           52.71%             5 /  5 / 979
   [INFO ANT-0002] Found 150 net violations.
   worst slack max -2.08
   worst slack min -0.85
   tns max -405.74
   Design area 2214148 um^2 71% utilization.

Detailed routing, 21 iterations (0 to 20), 2 h 29 min, then antenna repair:

.. code-block:: text

   47395 15672 15420 2036 806 445 324 279 228 197 167 165 164 147 136 122 121 180 175 168 138
   [INFO ANT-0002] Found 146 net violations.
   [INFO GRT-0015] Inserted 241 diodes.
   [INFO GRT-0302] Inserted 3 jumpers for 3 nets.

The 138 markers left are 94 shorts, 41 metal spacing and 3 cut spacing markers, 115 of them
against VDD or VSS, almost all on Metal4 over the west SRAM stack (x 300 to 600 um, y 400 to
1,000 um). A few signal nets (``net6108``, ``channel_net_295``, ``channel_net_312``, ``_32722_``,
``_32750_``) hold most of them: their global routes cross the SRAMs' Metal4 supply pins, and the
router cannot move them off. The ECO trial on F1 left markers of the same kind in the same place.

The second routing after antenna repair went from 10,500 to 1,765 markers in its first two
iterations and then ran its 20 iterations at about a minute each, ending at 268 markers with 14
antenna nets. G3 then reached the final database and the GDS; its sign-off is in
runs/r11_g3_signoff.rst.

Global routing of the placement P14 (commit efb05a5, scratch) gave an overflow of 1,818 and
setup of -3.90 ns (TNS -1,195.7 ns), again through detoured nets such as a 0.386 pF net from
``u_correlator.u_normalizer.score_valid`` to ``u_reg_file.pending``. The placed timing does not
survive global routing until the congestion in and beside the column is removed.

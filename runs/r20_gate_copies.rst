Runs R1 to R8: clock gates copied to their clusters, timing-driven placement, clock layers
========================================================================================

Trials R1 to R5 and R7 are ``make NUM_CORES=6 global_route`` in fresh clones of 27243dd with the
changes named, whose build folders began as copies of run N3's stages (R1) or of trial T1's
(the others, timing-driven global placement). Each stops at the routing stage's global route,
where ideas are judged. R6 and R8 are ``make NUM_CORES=8 signoff``, the chains that the next
release is to come from (below). Timing is the flow's own ``report_checks`` at
the slow corner in mode ``func``: after the trees on the placement estimate, and at the global
route on the global router's parasitics, before any repair on routed wires.

What N3 left, read from its sign-off reports
--------------------------------------------

The seven clock-gate enables of the deflection unit failed by 1.21 to 1.36 ns. On the worst path
the launching register (``u_cdc_bridge.core_req_wdata[2]``) is clocked at 2.79 ns, after four
leaf levels and seven balancing cells (1.6 ns of them), while the gate is clocked at 1.89 ns: the
gate drove a tree of its own to its registers, and every other leaf had been delayed to the
deepest gated tree (the lag array's chain gate, 630 registers, 2.48 ns at the trees' estimate;
2,700 balancing cells). Register clocks at sign-off ran from 2.59 to 3.87 ns.

The changes
-----------

- Clock gates are copied so that each copy drives one cluster of at most 8 registers within 80 um
  through an ``sg13g2_buf_8`` beside it (122 gates became 1,560 on N3's placement and 1,377 on
  T1's). The trees below the taps take the copies as sinks, so every gate stands one buffer above
  its registers. ``signoff run --only equiv,structure,crossings -D stage=cts`` passes on the
  copies (R3 for equiv and structure, R5 for all three).
- Each tap first gets one delay chain at its input that brings its latest leaf to the latest
  tap's; the gates and leaves are trimmed after. Without it (R1, R2) the gate balancing put a
  chain in front of 1,553 of 1,560 gates.
- Timing-driven global placement (trial T1's change).
- The fabric segment of the scan chain no longer ends on a synchronizer's first stage. On T1's
  placement the fabric reset synchronizer's first stage came last in the segment and fed the
  lock-up latch beside its second stage, and sign-off's crossings check failed on R3's trees
  (``reset/core_rst_n``); it passes on R5.
- A routing obstruction on Metal4 over each SRAM. The global router's Metal4 capacity is the same
  with it (336,635 on R3 and R5), so it binds the detailed router and the later rounds. The
  router's region adjustment at a fifth of the capacity, tried first (R4), raised the Metal4
  capacity to 92,475,193 instead, so R4's timing is not comparable and the command is not used.
- Clock nets on Metal4 and Metal5 only (R7). On R5, with all four layers open to them, the
  router took clock nets round the column on Metal2 and Metal3 while it cleared overflow: the
  high spine's net had 3,946 um of guides for 895 um between its pins, and the latest register
  clock (3.20 ns on R7) was 4.63 ns, with 0.86 ns after one trunk repeater and 0.84 ns after one
  leaf buffer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - After the trees: setup, TNS (ns)
     - Balancing cells
     - Global route: setup, hold, TNS (ns)
     - Overflow
     - Wire (m)
     - Area (um2)
   * - N3's stages
     - none
     - -0.82, -4.78
     - 2,700
     - -1.40, -0.62, -239.0
     - 389
     - 6.40
     - 2,209,240
   * - T1
     - timing-driven placement
     - +0.03, 0.00
     - not read
     - -1.49, not read, -125.2
     - 410
     - 5.87
     - 2,175,794
   * - R1
     - copies, N3's placement
     - -4.57, -808.0
     - 6,698
     - stopped
     - 
     - 
     - 2,315,026
   * - R2
     - copies, T1's placement
     - -0.02, -0.06
     - 5,504
     - -1.52, -0.99, -168.4
     - 706
     - 6.44
     - 2,256,527
   * - R3
     - R2 and tap chains
     - +0.06, 0.00
     - 2,350
     - -1.34, -0.78, -148.1
     - 252
     - 6.03
     - 2,210,365
   * - R4
     - R3 and the region adjustment
     - as R3
     - as R3
     - not comparable
     - 307
     - 6.04
     - as R3
   * - R5
     - R3, stitch fix and the obstruction
     - +0.06, 0.00
     - 2,350
     - -1.10, -1.14, -144.2
     - 233
     - 6.04
     - 2,210,382
   * - R7
     - R5 and the clock layers
     - as R5
     - as R5
     - -0.90, -0.38, -125.3
     - 253
     - 6.04
     - as R5

Balancing cells count the gate, leaf and tap chains of the trees' stage and the fabric root's
chain. R1's legalization after the hold repair took its setup from -0.72 to -3.89 ns: with
6,698 balancing cells and 1,560 gate copies on N3's placement the dense column could not take
the repair's cells near their places. R1 was stopped in its global route.

On R7's global route (``estimate_parasitics -global_routing``), register clocks run from 2.19 to
3.20 ns (median 2.43 ns); the SRAM clocks arrive at 1.63 to 2.43 ns, the SRAM inputs' setup
slack is -0.32 to +3.25 ns, their hold slack -0.38 to +0.28 ns, and the read data has 1.45 to
1.75 ns of setup to spare. On R5's the registers ran from 2.28 to 4.63 ns and the SRAM inputs'
hold slack reached -0.78 ns.

Run R6, stopped after the first repair round's repair
-----------------------------------------------------

R6 is ``make NUM_CORES=8 signoff`` from an empty build folder on ac6f02c (its repair rounds' files
were brought to 74b22d2 before they ran, which changes no figure: on N3's databases the first
round's repair and the second and third rounds up to their global route print the same figures
with either). Its global route equals R7's (the same figures at 8 threads as at 6). Its detailed
routing went from 40,393 markers after the first iteration to 884 after the fourth and 18 after
the twentieth (N3's stages: 44,555, 1,931 and 23). All 18 lie on two nets across the lowest
search SRAM of the west stack at y 525 to 549 um, now also against the Metal4 obstruction:

- ``clknet_2_2_0_clkbuf_tap_south_west_net_regs``, a net of the south-west tap's tree from
  (443, 406) um below the SRAM to a split buffer at (405, 599) um in the channel above it: 17
  registers of the channel had joined the south-west tap by distance. Commit 98a01b7 joins each
  sink to the nearest tap that it reaches by an L-shaped path clear of the SRAMs.
- ``channel_net_1110``, a mouth buffer at (865, 599) um driving two SRAM data inputs at x 193 um
  in the same channel: the global router left it on gcells of no capacity over the SRAM. The
  congestion report has 165 overflowing gcells of no capacity, 109 of them with one net each;
  after detailed routing only these two nets were left as markers.

On sign-off's extraction of R6's routed block (``make eco_input``) the first repair round read
-1.67 ns setup at the slow corner (TNS -146.8 ns), -0.55 ns hold at the fast corner, 863 slew and
10 capacitance misses; after its electrical, setup and hold repair, on the same extraction with
changed nets on their placement estimate, +0.01 ns setup (TNS 0.00), +0.05 ns hold, 135 slew and
9 capacitance misses (N3's first round: -0.77 ns after its repair). R6 was stopped in that
round's global route, for R8.

Run R8
------

R8 is R6's chain on 98a01b7 (``make NUM_CORES=8 signoff``; its stages up to the grid are R6's,
found up to date, and global placement and detailed placement came out byte for byte equal to
R6's). After the trees: +0.05 ns setup, +0.04 ns hold, TNS 0.00. No SRAM was left without a tree
net that reaches its clock pins. Global route: setup -2.92 ns, hold -0.27 ns, TNS -147.3 ns,
overflow 242, 6.04 m of wire. The worst path there is one net of the normalizer, an
``sg13g2_a221oi_1`` into 0.17 pF of global route (2.55 ns), which the first repair round sizes or
buffers; the rest of the list is R7's.

Its detailed routing went from 39,402 markers after the first iteration to 976 after the fourth
and 6 after the twentieth, all on one net; the antenna repair's second routing (160 antenna nets
before it) left 12, on the same net. No clock net is among them. The net, ``net14319``, runs from
a slew repair buffer at (480.5, 603.0) um in the west stack's lowest channel to the channel's
mouth buffer at (989.8, 606.5) um, yet its wire reaches y 545 to 549 um at x 637.5 um, inside the
SRAM below the channel: the global router took it over the SRAM's top edge on Metal5, where the
vertical pieces that join Metal5 to the channel meet the SRAM's stripes and the obstruction. The
global route's overflow lies mostly in the west stack (164 of the 215 in its congestion report,
74 of them on gcells of no capacity), in the gcells along the SRAM edges of its channels.

On sign-off's extraction of R8's routed block the first repair round read -2.00 ns setup at the
slow corner (TNS -164.8 ns) and -0.41 ns hold; after its repair, with the changed nets on their
placement estimate, +0.03 ns setup (TNS 0.00), hold +0.21 ns at the slow and +0.05 ns at the fast
corner, 137 slew and 5 capacitance misses. R8 was in that round's routing and had not reached the
second and third rounds, the final database or sign-off when this record was written; its stages
are in its build folder, found up to date by content when ``make NUM_CORES=8 signoff`` runs again
on the same commit.

What is left
------------

- The insertion delay is about 2.2 ns at the trees' estimate (the latest tap's latest leaf
  2.16 ns) and 2.19 to 3.20 ns on R7's global route, over the 2.0 ns budget: the mouth taps are
  1.25 ns down the trunk on N3's extraction, and no change to the trunk was tried.
- The global route's setup misses are not repaired there (the repair rounds do that on routed
  wires). On R3 the worst were MBIST's ``count`` and ``element`` registers (-1.0 to -1.34 ns)
  through the same decode cone as N3's deflection gate enables, behind long wires on small
  drivers (an ``sg13g2_buf_4`` into 0.40 pF, an ``sg13g2_buf_2`` into 0.31 pF), and the
  normalizer (130 endpoints, -0.95 ns).
- R8 must still show that the routing and the three repair rounds keep the gain; its figures
  belong in the runs table once it is signed off.
- One net of R8 crosses an SRAM edge on Metal5 and shorts to its supply (12 markers). Closing
  Metal5 over the SRAMs' interiors as well would keep the global router in the channels; it
  changes the routing stage and was not tried.

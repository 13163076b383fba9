Runs L1 to L4: a second round of the routing repair that keeps the routed wires
================================================================================

These runs start from run K4's routed database (``make NUM_CORES=6 signoff`` in a clean checkout
of commit 7bc6fe0, runs/r16_routed_eco.rst), whose every stage up to the first round's detailed
routing (``eco_route``) is up to date for commit 69bf5f5 too. Timing is at the slow corner in
mode ``func``; "sign-off" figures are ``signoff run``'s own, the others ``report_checks`` in the
repair's session or ``flow/final.tcl`` on the flow's extraction.

What the first round's figures rested on
----------------------------------------

K4's repair log (``build/eco/eco.log``) shows its setup repair ending at -1.331 ns (TNS -28.0 ns)
on sign-off's extraction, with the nets it changed on the placement estimate. The removal of
chained rebuffer cells that follows (``remove_buffer_chains`` in ``flow/repair.tcl``) calls
``estimate_parasitics -placement``, which replaces the extraction of every net; its first line
then reads -0.766 ns with no cell changed since, and the round's closing figure (-0.84 ns) and
its hold repair rest on the placement estimate of the whole block. That is why K4's routed block
read -3.68 ns at sign-off against a figure of -0.84 ns: the figure was never an estimate of the
routed block. ``flow/repair.tcl`` is an input of the placement and clock-tree stages, so it was
left unchanged; the second round removes the chains without estimating again.

Run L1: the second round, touched nets routed around the kept wires with 30 iterations
--------------------------------------------------------------------------------------

Scratch, ``flow/eco2.tcl`` by hand at 6 threads on K4's ``eco_route`` database, with K4's
sign-off extraction as input (the same SPEF, but for its date line, as ``make eco2_input`` wrote
later in L4):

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
   * - Slew, capacitance and fanout, scan enable free (107 slew, 9 fanout, 29 capacitance nets)
     - 20 buffers, 4 resized
     - -3.68, -453.84
     - -0.44, -0.34
   * - Setup (821 endpoints)
     - 554 buffers, 443 resized
     - -1.355, -52.25
     - 
   * - 417 chained rebuffers removed, setup again without buffering
     - 18 resized
     - -1.405, -44.5
     - 
   * - Hold in both modes (583 endpoints)
     - 662 buffers
     - -1.40, -43.55
     - +0.15, +0.05

Legalizing the 819 new and 373 resized cells (58,607 locked) moved them 0.3 um on average and
109 um at most. 2,340 nets were touched; 1,521 of them had wires, which were taken out. With
the layer adjustments off and the routing stage's 30 congestion iterations the global router
left an overflow of 62 for 516,348 um of guides. The detailed router went 19,668, 3,121, 2,787,
228, 46 ... 13 markers in 20 iterations, the antenna repair put 12 diodes on 8 nets, and the
second pass ended at 27 markers with 1 antenna net (35 minutes for both). ``flow/final.tcl``:
setup -6.73 ns, TNS -1,387.75 ns, hold +0.01 ns.

Diagnosis. The worst paths run through nets that the round had touched: ``rebuffer8465``
(``sg13g2_buf_1``, new) drives 0.469 pF over pins 397 um apart, and ``_61526_``
(``sg13g2_nand2b_1``) 0.484 pF over 160 um. Their global guides reach x = 0: the router sent
them out of the column, across the west stack to the die's edge and back (guides of
``net8465`` 2,923 um long, of ``net10044`` 4,190 um for pins 37 um apart). Against the flow's
extraction of K4's final database, 85 nets rose over 100 fF to more than twice their load. The
kept wires block half of Metal3's tracks (237,434 left of the whole block's 423,857), nearly all
in the column, so the router's congestion iterations bought their low overflow with detours.

Fix: fewer congestion iterations, so that the detailed router, which may move kept wires from its
fourth iteration on, clears the overflow locally. The global route alone, on the same repaired
database: 0 iterations gave 280,699 um of guides and overflow 1,476; 3 iterations 320,047 um and
471, with ``net8465``'s guides 684 um long; 30 iterations 516,348 um and 62.

Runs L2 and L3: 0 and 3 congestion iterations
---------------------------------------------

Both from L1's repaired database (the global route in a session of its own, then
``flow/eco2_route.tcl``), side by side at 6 threads each. L2 (0 iterations): 12,716, 3,985,
3,835, 1,236, 717, 564 and 475 markers in the first seven iterations; stopped there, since L3
converged faster and the release run needed its cores. L3 (3 iterations): 13,390, 3,087 ...
46 markers by the thirteenth iteration and 16 after the twentieth (one iteration, the
fifteenth, took about 12 minutes, the others 1 to 5), 8 diodes on 6 antenna nets, then 29 markers after the second pass with no
antenna net left (about 100 minutes in all, the first 30 minutes beside L2).

L3 on the flow's extraction (``flow/final.tcl``): setup -1.48 ns, TNS -71.47 ns, hold +0.02 ns.
Sign-off's parasitics, slack, electrical, clocks and antenna checks on it
(``signoff run --only parasitics,slack,electrical,clocks,antenna``):

.. list-table::
   :header-rows: 1

   * - Check
     - K4 (first round only)
     - L3 (second round)
   * - Setup, func, slow (ns)
     - -3.68 (882 endpoints, TNS -518.8)
     - -2.04 (533 endpoints, TNS -206.8)
   * - Hold, slow, typical, fast (ns), both modes
     - -0.44, -0.38, -0.34
     - +0.14, +0.09, +0.04, met
   * - Slew and capacitance, slow
     - 181 and 22 pins
     - 155 and 18 pins
   * - Clock-pin slew, typical
     - 220 ps on 11 pins
     - 221 ps on 11 pins
   * - Antenna
     - 2 nets
     - none (the pending row then fails as unneeded)

L3's worst path runs from the strip reader's ``t[1]`` to an SRAM's ``A_MEN``; on it
``_78132_`` (``sg13g2_o21ai_1``) drives 193 fF and takes 2.18 ns, a load that the repair had
timed on its placement estimate. The worst slews are SRAM ``A_DIN`` pins (1.93 ns against
0.595 ns) and the worst capacitance an SRAM ``A_DOUT`` at 120.7 fF against 64 fF.

Commit 69bf5f5 puts the second round into the chain with 3 congestion iterations
(``make eco2_input``, ``make eco2``, ``make eco2_route``); the final stage opens its database.

Run L4: ``make NUM_CORES=6 signoff`` in a clean checkout of 69bf5f5
-------------------------------------------------------------------

A fresh clone of commit 69bf5f5 whose build folder began as a copy of run K4's. ``make`` found
every stage up to ``eco_route`` up to date by content and ran ``eco2_input`` (sign-off's
extraction of K4's routed block, 78 s; its SPEF equals the one L1 to L3 read but for the date
line), ``eco2`` (169 s), ``eco2_route`` (65 minutes), ``final`` (105 s), ``gds`` (7 s), one whole
``signoff run`` (23 minutes) and the own checks.

``eco2`` gave L1's repair to the cell (819 added, 373 resized, 2,340 nets touched) and a global
route of 320,378 um with overflow 466 (L3, in a session of its own: 320,047 um and 471). The
detailed router went 13,426, 3,031, 2,825, 526 ... 26 markers by the thirteenth iteration and 17
after the twentieth; the antenna repair put 10 diodes on 7 nets, and the second pass ended at 30
markers with 1 antenna net. ``flow/final.tcl``: setup -1.45 ns, TNS -71.84 ns, hold +0.02 ns.

.. list-table:: Sign-off and own checks
   :header-rows: 1

   * - Check
     - J7 (previous release figures)
     - K4 (first round only)
     - L4
   * - Setup, func, slow (ns)
     - -2.06 (878 endpoints, TNS -523.9)
     - -3.68 (882, TNS -518.8)
     - -2.01 (525, TNS -211.3), strip reader ``t[1]`` to an SRAM's ``A_MEN``
   * - Hold slow, typical, fast (ns), both modes
     - -0.69, -0.61, -0.53
     - -0.44, -0.38, -0.34
     - +0.138, +0.091, +0.042, met
   * - Output hold, fast (ns)
     - 
     - -0.09 at ``dfl_data``
     - +0.094 at ``pix_ready``, met
   * - Recovery, slow (ns)
     - +2.16
     - 
     - +1.97
   * - Slew and capacitance, slow
     - 219 and 20 pins
     - 181 and 22
     - 155 and 19 (worst SRAM ``A_DIN`` 1.93 ns; SRAM ``A_DOUT[44]`` of the offset table 120.3 fF)
   * - Clock-pin slew, typical
     - 160 ps on 5 pins
     - 220 ps on 11
     - 221 ps on 11 (``u_correlator.u_strip_reader.pair_meta[18]``)
   * - Antenna
     - 11 nets
     - 2
     - 1 (``net6152``, 329.4 on Metal4)
   * - Routing check
     - 6 markers
     - 18
     - 14, all shorts with the supplies: 13 on Metal4 at the west stack's channels, 1 on Metal2 at x 876 um (``_20586_``, since J7)
   * - LVS
     - 2 shorts
     - 1
     - 2 shorts (VDD with ``net4968``, VSS with ``_20586_`` and ``net5011``)
   * - DRC
     - clean
     - 1 marker
     - clean
   * - Power at the virus window, sign-off's IR
     - 73.65 mW, 0.55%
     - 74.3 mW, pass
     - 74.83 mW, 0.56% (6.73 mV), pass
   * - Gate-level runs (20, MBIST and resets among them), equivalence
     - pass
     - pass
     - pass
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF FAIL: record fails (hold and cell area against J7's recorded figures); routing, antenna, LVS, slack, clocks and electrical open; 22 checks pass
   * - IR drop at 1.25 times the virus power (24 mV)
     - VDD 17.81, VSS 19.30 mV
     - VDD 18.09, VSS 24.37 mV, fail
     - VDD 17.97 mV at (522.0, 563.7), VSS 19.88 mV at (509.2, 566.7) um, both on strip-reader clock buffers in the west stack's lowest channel; pass
   * - Clock budget (2.0 ns, 150 ps)
     - 3.83 ns, 1,578 ps
     - 4.08 ns, 2,264 ps
     - core_clk 4.09 ns, 2,272 ps (933 ps between registers alone), fab_clk 2.69 ns, 22 ps; fail
   * - Overflow (routing stage, first round, second round)
     - 318
     - 389, 568
     - 389, 568, 466; fail
   * - Scan shift, four-state, gated share, throughput
     - pass
     - pass
     - pass (eight chains, 2,604 cycles; 95.4% gated; 2,248,967 cycles an update)
   * - Views and read-back
     - pass
     - pass
     - pass (netlist, nominal SPEF and stand-alone SDC: -1.451 ns setup, +0.157 ns hold slow, +0.024 ns hold fast)

Why the VSS drop fell from K4's 24.37 mV to 19.88 mV was not read; the worst point moved from
``clkbuf_balance_1288_0`` (462.6, 567.4) to a strip-reader clock buffer 47 um east of it.

Sign-off's summary lines of L4 (``make signoff``'s log, the first parasitics line being its
``eco2_input`` stage)::

    OPEN  antenna      0 of 1 items passed, 66 s
    OPEN  electrical   7 of 19 items passed, 141 s
    OPEN  slack        35 of 36 items passed, 146 s
    OPEN  clocks       14 of 16 items passed, 283 s
    PASS  gatesim      20 of 20 items passed, 360 s
    PASS  power        4 of 4 items passed, 387 s
    PASS  ir           2 of 2 items passed, 524 s
    OPEN  routing      4 of 7 items passed, 627 s
    OPEN  lvs          10 of 11 items passed, 661 s
    PASS  drc          3 of 3 items passed, 1365 s
    FAIL  record       16 of 18 items passed, 0 s
    figures: ... power_mw=74.834 period_ns=7.299 setup_slack_ns=-2.0065 hold_slack_ns=0.042415 ...
    SIGNOFF FAIL bpt (not signed off): 22 passed; failed: record; open: routing, antenna, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The own checks' lines::

    XCHECK PASS
    SCAN PASS: 8 chains shift 2604 cycles
    GATED SHARE PASS
    THROUGHPUT PASS
    ir_drop: VDD worst drop 17.97 mV (1.497%) at clkbuf_4_2__f_u_correlator.u_strip_reader.reader_clk at (522.0, 563.7), limit 2.000% (24.0 mV), 129763 pins
    ir_drop: VSS worst drop 19.88 mV (1.657%) at clkbuf_2_0_0_u_correlator.u_strip_reader.reader_clk at (509.2, 566.7), limit 2.000% (24.0 mV), 129749 pins
    IR DROP PASS
    FAIL insertion func core_clk: max 4.093 ns (limit 2.000 ns) at u_correlator.u_strip_reader.t[1]$_DFFE_PN0P_/CLK
    FAIL skew func core_clk: -2271.7 ps (limit 150.0 ps) from u_correlator.u_strip_reader.t[1]$_DFFE_PN0P_/CLK to u_strip_buffer.g_half[1].g_slot[0].u_search.u_macro/A_CLK
    CLOCK BUDGET FAIL
    FAIL: global routing leaves an overflow of 389
    FAIL: global routing leaves an overflow of 568
    FAIL: global routing leaves an overflow of 466
    VIEWS CHECK PASS
    VIRUS PASS

``signoff run --only slack,power,bench,size,placement,parasitics,design --record`` on L4's
database then wrote L4's figures into runs/signoff.csv (11 figures). L4 is better than J7 in
setup, hold, slew, capacitance, antennas and TNS, equal in DRC and LVS, and worse in the
router's shorts and the clock-pin slew; it is the source of release 1.0's figures.

Run L5: a third round on L3's routes (scratch)
----------------------------------------------

``flow/eco2.tcl`` and ``flow/eco2_route.tcl`` of 69bf5f5 by hand at 6 threads, with L3's routed
database as their input and sign-off's extraction of it from L3's checks. The repair started at
-2.04 ns (TNS -207.08 ns), reached -1.58 ns in its setup repair and -1.72 ns (TNS -54.35 ns)
after the chain removal and hold (71 cells added, 164 resized, 488 nets touched, 96,127 um of
guides, overflow 205). Routing: 12 markers after 20 iterations, 24 after the antenna repair's
pass. ``flow/final.tcl``: -1.53 ns, TNS -59.17 ns, hold +0.02 ns. Sign-off's parasitics, slack,
electrical, clocks and antenna checks: setup -2.09 ns on 350 endpoints (TNS -138.3 ns), hold
+0.041 ns, 155 slew and 19 capacitance pins, no antenna net.

A third round lowers the total but not the worst path, which is again the strip reader's ``t[1]``
to an SRAM's ``A_MEN``. On that path the SRAM's clock arrives 2.1 ns before the launching
register's (9.31 against 4.10 ns after the edge), since the SRAM clocks keep their tap tree's
early latency for their inputs' hold while the strip reader's gated tree reaches 4.09 ns: the
repair cannot recover that by sizing and buffering. The repair rounds are the third attempt at
this class after the repair on global routes (H3 to H5) and the first round alone (K4); what
limits it is the clock tree (insertion 4.09 ns against the 2.0 ns budget), which a change to the
tree stage and a new routing would have to fix. The chain stays at two rounds.

What-if on L4's database: later SRAM clocks (timing only)
----------------------------------------------------------

Not a run of the flow: ``scripts/sram_clock_whatif.tcl``, one OpenROAD session on L4's final
database with sign-off's slow and fast extraction, in which the 14 buffers that drive the SRAM clock pins
(``clkbuf_sram_*``) were swapped in memory for ``sg13g2_dlygate4sd3_1`` and the SPEF read again,
with no legalization or routing; the figures are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - As routed
     - SRAM clock drivers as delay cells
   * - Setup, func, slow (ns)
     - -2.01 (TNS -211.6), SRAM ``A_MEN``
     - -1.47 (TNS -161.8), the deflection unit's clock-gate enable (``u_x_gate``); SRAM ``A_MEN`` -1.39
   * - SRAM read data to its registers, slow (ns)
     - +1.85
     - +1.29
   * - Hold at SRAM inputs, fast (ns)
     - +0.06 (``A_DIN``)
     - -0.17 (``A_DIN``)

About half a nanosecond of the SRAM clocks' early latency can go to the paths into their control
inputs for the cost of hold buffers at their data inputs (in the channels, which have room); the
next limit is then the deflection unit's clock-gate enables. This is the input to the next change
of the tree stage, not a change made here.

Run L6: a third round on L4's routes with the SRAM clock drivers as delay cells (scratch)
-----------------------------------------------------------------------------------------

The what-if above, routed. ``flow/eco2.tcl`` of e5d76df with one addition, by hand at 6 threads
on L4's final database and sign-off's extraction of it: after the first report the 14 buffers
that drive the SRAM clock pins become ``sg13g2_dlygate4sd3_1`` (counted as resized, so they are
legalized and their nets routed again), the extraction is read again, and the round's repair
runs as usual. Its own figures on the extraction: -2.01 ns (TNS -211.61) before, -1.47 ns (TNS
-161.78) and hold -0.17 ns after the swap, -1.34 ns after the setup repair, -1.42 ns (TNS -39.82)
and hold +0.05 ns after the chain removal and the hold repair (65 hold buffers); 105 cells added,
152 resized, 540 nets touched, 109,101 um of guides with overflow 317. Routing: 13 markers after
20 iterations, 5 diodes on 4 antenna nets, 26 markers after the second pass with no antenna net.
``flow/final.tcl``: -1.31 ns, TNS -29.92 ns, hold +0.02 ns. Sign-off's parasitics, slack,
electrical, clocks and antenna checks:

.. list-table::
   :header-rows: 1

   * - Check
     - L4
     - L6
   * - Setup, func, slow (ns)
     - -2.01 (525 endpoints, TNS -211.3), SRAM ``A_MEN``
     - -1.46 (297 endpoints, TNS -91.7), ``dfl_ready`` to the deflection unit's clock-gate enable (``u_x_gate``)
   * - Hold slow, typical, fast (ns)
     - +0.138, +0.091, +0.042
     - +0.155, +0.094, +0.042
   * - Slew and capacitance, slow
     - 155 and 19 pins
     - 155 and 19 pins
   * - Antenna
     - 1 net
     - none

Later SRAM clocks, with the 65 buffers of the round's hold repair (where they sit was not read), gain 0.55 ns of worst setup and
more than halve the total on the routed block. The rest of sign-off and the own checks were not
run on L6, and the change is not in the chain: it belongs in the tree stage, which places the
SRAM clock buffers, and needs a ``make signoff`` of its own.

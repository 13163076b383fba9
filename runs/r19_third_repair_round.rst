Runs N1 to N3: a third repair round on the second round's routed block; trial T1
==============================================================================

Runs N1, N2 and N3 are ``make NUM_CORES=6 signoff`` in a fresh clone of the commit named, whose
build folder began as a copy of run M5's (release 1.1). ``make`` found every stage up to
``eco2_route`` up to date by content and ran ``eco3_input`` (sign-off's extraction of the second
round's routed block), ``eco3``, ``eco3_route``, ``final``, ``gds``, one whole ``signoff run``
and the own checks. Timing is at the slow corner in mode ``func``; "sign-off" figures are
``signoff run``'s own, "its figure" the round's ``report_checks``.

What M5 left, read from its reports
-----------------------------------

Sign-off on M5 read -1.41 ns on 293 endpoints (TNS -79.3 ns), where the second round's own figure
had been -1.32 ns on 96 endpoints before its nets were routed. The failing paths, grouped by start
and end (sign-off's ``sta.tsv`` at the slow corner):

- ``dfl_ready`` into the seven clock-gate enables of the deflection unit (-1.13 to -1.41 ns). The
  input buffer stands at the east edge (x 2,155 um); the path runs west through four
  ``sg13g2_buf_16`` repeaters to an ``sg13g2_a22oi_1`` at x 814 um beside the estimator, whose
  other inputs come from the estimator, and back east through seven repeaters to the gates at
  x 2,092 um: 2.5 ns of the path's 3.3 ns is wire and repeaters.
- ``u_strip_capture.beat_tag`` into the bit-mask inputs of one search and one reference SRAM
  (39 endpoints, -0.94 ns): an ``sg13g2_nor2_2`` drives 225 fF with a 1.45 ns edge, then a chain
  of ``sg13g2_buf_1`` fanout buffers.
- The normalizer's ``step`` into ``acc_x`` (69 endpoints, -0.35 ns), the estimator's operand
  registers (-0.91 ns), ``u_cdc_bridge.core_req_addr`` into the register file's read data
  (-0.91 ns, through ``sg13g2_buf_1`` and ``_2`` fanout buffers of 0.46 to 0.87 ns), and the strip
  reader's ``pair_meta`` registers south of the west stack (-0.54 ns).

Repair can size and buffer a gate but cannot move it, so the first class stays whatever the
repair does.

``flow/eco3.tcl``
-----------------

The third round reads sign-off's extraction of ``eco2_route`` and, before it repairs:

- Moves each clock buffer in the two rows beside an SRAM edge four to seven rows into its channel
  (in turn along the edge), unless a sink of the buffer lies beyond an SRAM (commit d3f6de2). On
  M5's final database, legalized, with M5's power table, this took the drop at 1.25 times the
  virus power from 24.69 to 22.56 mV on VSS and from 18.51 to 16.04 mV on VDD
  (``scripts/ir_drop.tcl``, 126 buffers moved, 14 kept). Trials before the rule: moving only the
  two strip-reader leaves gave 16.87 mV on VSS; moving only ``clkbuf_balance_1287_0`` and
  ``clkbuf_3_0_0`` 16.75 mV; all 85 clock buffers of the first row moved six rows without
  legalization, 22.98 mV on VSS and 23.26 mV on VDD, in the row where they gathered. 258 supply
  stacks added where the wires left room (``scripts/supply_vias.py``) left both rails unchanged
  (18.51 and 24.69 mV).
- Takes a gate of a failing path off its detour: where a gate's distance to its logic neighbours
  on the path (repeaters not counted) exceeds their direct distance by more than 400 um, it moves
  onto the line between them and is wired to them directly; repeaters left without a load go.
  Where the gate also drives other loads, a copy of it at the new place drives the path instead.
  A move is taken only where the timer's arrivals, less 1 ps/um on the new lengths, gain at least
  0.2 ns and no other input or load ends worse than it is or below zero. On M5's routed block it
  took five gates off their detours (the ``sg13g2_a22oi_1`` of ``dfl_ready`` by a copy) and out
  15 repeaters, from 38 candidates on 293 failing paths.
- Nets whose pins it changed are left out of the SPEF that is read, so that they keep their
  placement estimate (the second round read them from the full extraction, with the timer's
  warnings that a pin is not on its net).

It then repairs slew, capacitance and fanout, setup and hold in both modes on that extraction,
legalizes only what it changed, takes out the wires of the nets that it touched and routes them
globally around the wires that stay, with three congestion iterations as the second round does;
``flow/eco3_route.tcl`` routes them in detail, repairs antennas and fills.

Run N1 (commit 6e435aa): the detours alone
------------------------------------------

Its figure after the moves -0.94 ns (TNS -66.0 ns), after the setup repair -0.66 ns (TNS
-16.8 ns, 237 buffers, 137 cells resized), 686 nets touched, overflow 328 at its global route.
The detailed routing ended at 17 markers after 20 iterations, 4 antenna nets, and 32 after the
antenna repair's second pass (6,022 s). Sign-off:

- Setup -3.74 ns on 239 endpoints (TNS -127.6 ns). The worst path, the normalizer's ``step`` to
  ``acc_y[0]``, runs through 36 ``sg13g2_buf_1`` rebuffer cells in a row, all within 50 um
  (``rebuffer9841`` to ``rebuffer9876``), which the setup repair had inserted at one point and
  legalization spread; on the repaired database with its placement estimate the path reads
  -2.09 ns. The second round removes such chains after its repair; the third did not.
- Slew: 6 pins up to 4.81 ns against 2.51 ns, all at the moved ``sg13g2_nand4_1`` ``_59977_``,
  573 um from the drivers of its other three inputs, which the placement estimate had kept under
  the limit.
- Capacitance 1 pin (``A_DOUT[43]``, 64.86 fF), clock-pin slew 10 pins at 220 ps, routing 16
  markers (13 Metal4, 3 Metal2, against 18 in M5), 2 antenna nets (ratio 208 against 200 on
  Metal3), LVS 2 shorts, DRC clean; hold (+0.065 slow, +0.042 ns fast), power and sign-off's IR
  pass. Own IR check at 1.25 times the virus power: VDD 18.49 mV, VSS 24.67 mV, fail, at the same
  balance buffer as M5 (this run had no clock-buffer move).

Fixes for the next run: the chain removal of the second round after the setup repair, a timer report on the legal places followed by a second hold
repair and legalization (commit a195a5f), and an ``sg13g2_buf_8`` beside the driver of a moved gate's input whose
wire now runs over 200 um (commit 66c203e). On M5's routed block in scratch: -0.64 ns after the
repair, -0.97 ns on the legal places (TNS -46.3 ns), fast hold +0.04 ns after the second hold
repair, 10 far inputs buffered.

Run N2 (commit d3f6de2): N1 with the clock buffers moved off the SRAM-edge rows
------------------------------------------------------------------------------

Its figure after the setup repair -0.66 ns (TNS -21.4 ns), 965 nets touched, overflow 349; the
detailed routing took 7,283 s. Sign-off shows the same chain (-3.83 ns on 222 endpoints, TNS
-129.8 ns) and the same six slew pins at ``_59977_`` (4.88 ns), 1 capacitance pin (65.06 fF), 10
clock pins at 224 ps, 17 routing markers, 1 antenna net, LVS 2 shorts, DRC clean. Hold is met
but the fast corner's margin fell to +0.006 ns (N1 +0.042 ns): the moved clock buffers shifted the
clocks after the hold repair had seen them, which is why the next run repairs hold again on the
legal places. The own IR check at 1.25 times the virus power passes: VDD 15.90 mV, VSS 22.25 mV
(M5 18.51 and 24.69 mV), the worst VSS point now a filler beside ``clkbuf_balance_1287_0``'s old
place (458.9, 567.0) um. Virus, scan shift, four-state, gated share, throughput and views pass;
clock budget (4.07 ns) and overflow fail.

Run N3 (commit 66c203e): release 1.2
------------------------------------

As N2, with the chained rebuffer cells removed after the setup repair (174), the timer read on
the legal places and hold repaired there once more, and 10 far inputs of the moved gates
buffered at their drivers. Its figure after the repair -0.64 ns (TNS -21.5 ns), on the legal
places -0.97 ns (TNS -46.3 ns) with fast hold +0.04 ns after the second hold repair; 804 nets
touched, overflow 360. The detailed routing ended at 18 markers after 20 iterations and 33 after
the antenna repair's second pass, no antenna net (6,845 s); the final stage read -1.03 ns (TNS
-21.67 ns) on the flow's extraction. Sign-off, SIGNOFF OPEN with no failing check outside the
pending rows:

.. list-table::
   :header-rows: 1

   * - Check
     - M5 (release 1.1)
     - N3 (release 1.2)
   * - Setup, slow corner, func
     - -1.41 ns, 293 endpoints, TNS -79.3 ns
     - -1.36 ns, 227 endpoints, TNS -66.1 ns
   * - Worst path
     - ``dfl_ready`` to ``u_x_gate`` (deflection unit)
     - ``u_cdc_bridge.core_req_wdata[2]`` to ``u_x_gate``
   * - Hold, slow / typical / fast
     - +0.065 / +0.059 / +0.041 ns
     - +0.062 / +0.067 / +0.006 ns
   * - Slew / capacitance pins
     - 0 / 1 (64.8 fF)
     - 0 / 1 (64.88 fF)
   * - Clock-pin slew, typical
     - 10 pins, 222 ps
     - 10 pins, 224 ps
   * - Routing markers, antennas, DRC, LVS
     - 18, 0, clean, 1 short
     - 17, 0, clean, 2 shorts
   * - Own IR at 1.25 times the virus power, VDD / VSS
     - 18.51 / 24.69 mV, fail
     - 15.90 / 22.25 mV, pass
   * - Clock budget, core_clk insertion / skew
     - 4.04 ns / 1,735 ps
     - 4.07 ns / 1,739 ps
   * - Virus power
     - 74.52 mW
     - 74.55 mW

The seven clock-gate enables of the deflection unit stay the worst endpoints (-1.21 to -1.36 ns),
now from the clock-domain bridge's write-data registers: the gates' clock arrives about 1.3 ns
before their launching registers', which no repair round can change. Next come
``u_strip_capture.beat_tag`` into the bit-mask inputs of a search SRAM (24 endpoints, -0.92 ns)
and the normalizer. The fast corner's hold margin fell from +0.041 to +0.006 ns; the views'
fast model on the nominal extraction reads -0.014 ns there. The second LVS short is the Metal4
short of ``channel_net_1027`` with VDD, which M5's router had left as a marker too. Gate-level runs
(20 of 20), equivalence, bench, mutants and coverage pass; scan shift, four-state, gated share,
throughput, IR and views pass; clock budget and overflow fail.

Trial T1: timing-driven global placement
----------------------------------------

``global_placement -timing_driven`` in ``flow/global_place.tcl`` (scratch clone of 6e435aa, the
stages from synthesis to the power grid unchanged), judged at the routing stage's global route
against M5's stages (C2's):

.. list-table::
   :header-rows: 1

   * - Stage
     - M5 (C2's stages)
     - T1
   * - Detailed placement, WNS / TNS
     - -0.01 / -0.01 ns
     - +0.26 / 0.00 ns
   * - Clock trees, WNS / TNS
     - -0.82 / -4.78 ns
     - +0.03 / 0.00 ns
   * - Global route, WNS / TNS
     - -1.40 / -238.98 ns
     - -1.49 / -125.18 ns
   * - Global route, wire
     - 6,396,825 um
     - 5,865,782 um
   * - Overflow (Metal2, 3, 4, 5)
     - 389 (73, 141, 52, 123)
     - 410 (39, 149, 70, 152)

Timing-driven placement halves the TNS at global routing and takes 8% of the wire, but the worst
slack and the overflow do not improve: it does not reach the issue's bar for detailed routing
(no overflow, setup within about 0.3 ns), and it was not routed. It changes every stage from
global placement on, a chain of about seven hours at six threads that this session could not
hold, so it stays a trial.

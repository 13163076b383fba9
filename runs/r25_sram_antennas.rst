Antennas at the SRAM pins: the strict check and run AN1
=======================================================

The kit's rule on a net's metal area over its gate area holds on the GDS, where the SRAMs' own
metal and gates stand, and a diode or driver protects a net only from the metal that joins it.
The router's antenna checker and the kit's antenna deck both pass nets on SRAM pins that break
the rule counted that way: a GDS of commit 40ec72a holds one such net,
``u_strip_buffer.g_half[0].g_slot[1].u_ref.u_macro/A_BIST_ADDR[1]`` (``channel_net_971``), at 233
on Metal3 against 200. No GDS of 40ec72a was made on this machine, so that figure was not
reproduced here.

The strict check
----------------

``scripts/antenna_strict.sh`` (``make antenna-strict``) makes a copy of the kit's antenna deck
in the build folder in which no net counts as having a diode for its limit, and a layer's area
counts for nothing only where a diode of at least 0.16 um2 joins the net through that layer and
those below it. Every net is thus held to 200 on metal, the technology LEF's cumulative limit.
``scripts/antenna_report.py`` groups the reported gates by net and names the instance under each.
The check fails on any reported item, on an error in KLayout's log, and on a log that does not
reach the last rule.

``make antenna-strict-test`` (part of ``make ci``) draws one gate on a 300 um Metal2 wire in
three ways:

.. code-block:: text

   case                                    report
   no diode                                925 on Metal2 against 200: ANTENNA FAIL
   a diode joined only through Metal3      925 on Metal2 against 200: ANTENNA FAIL
   a diode beside the gate, on Metal1      nothing: ANTENNA PASS

CI's first run of it, in a clean clone of 6124f36, failed all three cases: KLayout took the
relative report path from the input's folder and wrote no report, which the check caught as a
missing report. Since 2909f01 the check hands KLayout absolute paths and fails on any ERROR line
in its log; CI (``.ci/run`` with an empty HOME and 4 threads) passed on 2909f01.

On run AN1's routing-stage database before routing (no signal wires; streamed to a GDS outside
the flow with ``flow/gds.sh``), the check passes in 126 s on 6 threads: the SRAMs' and cells' own
layouts hold no net over the limit.

The diodes
----------

``flow/diodes.tcl`` (``protect_sram_pins``) gives each SRAM input a diode within 20 um of the
spot 12 um outside the SRAM edge at the pin, and each cell input that an SRAM output drives a
diode within 10 um of that pin, where one is missing. The routing stage calls it before its
legalization, in place of its own loop over the SRAM inputs, and each repair round calls it
before each legalization, so that a net that a repair splits keeps a diode at the SRAM. Before,
only the routing stage placed diodes, at the SRAM inputs, and a repair that split such a net
could leave the SRAM pin on a new net without one.

On AN1's clock-tree database the routing stage added 2,688 diodes at SRAM inputs and 864 at cell
inputs on SRAM outputs; a second call added none.

Run AN1
-------

``make NUM_CORES=8 signoff`` from an empty build folder on cores 0 to 7, on the files of 6124f36
(the routing stage read an earlier wording of the header comment of ``flow/diodes.tcl``; its
code is the same as 6124f36's). Stage times: synthesis 63 s, global placement 164 s,
detailed placement 191 s, clock trees 361 s, global route 237 s.

.. code-block:: text

                                      U (25af297, 30 iterations)   AN1 (6124f36, 10 iterations)
   routing stage's global route
     overflow                         323                          450
     setup / TNS (ns)                 -3.73 / -198.76              -0.98 / -84.80
     hold (ns)                        -0.08                        +0.05
     design area (um2)                2,222,208                    2,220,749
   routing stage's detailed routing   3,082 s, 33 markers          see below

AN1's detailed routing went from 37,829 markers after its first pass to 46 after its sixteenth
iteration; the seventeenth rose to 111 and the eighteenth left 105 (86 of them Metal4 shorts),
and from the seventeenth on the router worked on one thread, 42 minutes for the eighteenth. After
its twentieth iteration (105 markers, about three and a half hours after the stage began) the
router's checker found 151 nets over their antenna limits (the first of them, the one read, on a
standard-cell register); the antenna repair followed
and the second routing pass was in its tenth iteration with 179 markers when this record was
written. AN1 has not reached the repair rounds, the final database, the GDS, sign-off or the
strict check. Its routing stage took over three times U's, and the cause was not traced: the
markers that held it lie in the Metal4 shorts that U's routing also left, across the west stack
(design review F7), and the 864 new diodes stand in the channels where those nets run.

Trial TA: the strict check on a routed block
--------------------------------------------

To read the strict check on routed SRAM nets before AN1 could give a GDS, trial TA ran AN1's
routing-stage database through ``detailed_route -droute_end_iter 3`` (7 threads, cores 8 to 14,
outside the flow: no antenna repair, no fill), the router's antenna check, ``flow/gds.sh`` into a
scratch folder and ``scripts/antenna_strict.sh`` on 7 threads. The routing left 1,117 markers; the
router's checker found 149 nets over, and the strict check took 663 s and found 170 nets over
(1,754 items). 168 of them have their gates in standard cells, where the router's checker also
reads them and the flow's antenna repair, which TA left out, would follow. Two have their gates
inside SRAMs:

.. code-block:: text

   SRAM                                       strict check        nearest signal pin  router's check
   u_strip_buffer.g_half[1].g_slot[0].u_search 1004 on Metal3      A_DIN[47]           993.61, over
   u_beam_table.u_ram                          234 on Metal3       A_CLK               no net over there

The first is ``channel_net_1326``, whose diode ``sram_diode_2361`` stands 13.4 um from the pin.
The pin's Metal2 rises 2.9 um to a Metal3 wire that runs 188 um east along the channel, while
the diode's Metal1, Metal2 and Metal3 reach that wire only through a 13.4 um Metal4 jumper. So
the diode joins only from Metal4, and the Metal3 wire counts against the SRAM's gate alone. The
router's checker sees this net too (993.61 against 200), so the flow's antenna repair would act
on it. The second net was not traced: the nearest signal pin is a guess from the gate's place,
and of the four nets on the pins beside it, none has its wire run the way that reading needs.
The router's checker reports none of the four. A net like it is what the strict check exists to
catch after the flow's repair: 234 against 200, above the 220 up to which the sign-off command's
notes on this copy of the deck say a reading may stand.

What follows from TA, not yet tried in a run:

- A diode 12 um from the pin does not make it join below the wire that reaches the pin. A diode
  in the row at the SRAM edge, under its pin, would leave the router less room to join it late.
- A net whose SRAM gate the router's checker does not flag has to be found on the GDS, so the
  strict check on the final GDS stays the judge. A scripted repair stage after it (a diode beside
  each reported pin, then routing of those nets) is the step that would close what remains.

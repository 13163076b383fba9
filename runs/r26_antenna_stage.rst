The antenna stage at the SRAM inputs and run AN2
================================================

Why the router's checker passes the SRAM nets
---------------------------------------------

Trial TA's strict check (runs/r25_sram_antennas.rst) reported a net at 234 on Metal3 with its
gates inside ``u_beam_table.u_ram``, which the router's checker did not flag. A trace of TA's
GDS (KLayout's netlist extractor on a 400 um clip around the gate, scratch script) gives its
path: the gates sit 33 um inside the SRAM on the SRAM's own Metal2, which leaves the SRAM at
``A_ADDR[0]`` on its north edge; outside, a Metal3 wire of about 200 um runs west, and the
pin's diode, 8 um north of the pin, joins that wire only through a Metal4 jumper. The report's
nearest-pin guess for this net (``A_CLK``) was wrong; the trace found the pin.

``check_antennas -net net11231 -verbose`` on TA's database reads that pin at 188.35 on Metal3
(Metal2 0.74, Metal3 187.61), below 200. The strict check reads 233.9: the same 187.61 on
Metal3 plus 45.39 of Metal2 and 0.91 of Metal1 inside the SRAM. The SRAM abstract gives that
metal as the pin's ``ANTENNAMAXAREACAR`` (45.22 on Metal2 for this pin, up to 70.2 on the
larger SRAM) and its ``ANTENNAPARTIALMETALAREA``, and the router's checker leaves both out of
the cumulative ratio. Every net of this kind is a net whose diode or driver joins above the
SRAM's wire and whose outside wire reads between about 130 and 200 to the router's checker.

The antenna stage
-----------------

``flow/antenna_eco.tcl`` (``make antenna_eco``) opens the last reroute stage's routed block,
takes each SRAM input's cumulative ratio on each metal layer from ``check_antennas -net
-verbose``, adds the pin's own ratio from the abstract, and gives each pin over 95% of the
layer's limit an ``sg13g2_buf_2`` 12 um outside the SRAM edge at the pin, which drives that pin
alone. The pin's net is then a few microns of wire with a driver that joins it low; the old net
ends at the buffer's input, a standard-cell gate that the router's checker reads in full. The
changed nets are routed globally around the kept wires as a round's touched nets, and
``make antenna_eco_route`` routes them in detail with the router's antenna repair and fill
(``flow/round_route.tcl``). The final stage opens that database.

On TA's routed block (scratch folder, 4 threads) the stage's screen took 63 s for 3,820 SRAM
inputs and found two, exactly the two SRAM nets of TA's strict check:

.. code-block:: text

   u_beam_table.u_ram.u_macro/A_ADDR[0] on Metal3: 233.57 with the SRAM's own metal, against 200
   u_strip_buffer.g_half[1].g_slot[0].u_search.u_macro/A_DIN[47] on Metal3: 1003.45 with the SRAM's own metal, against 200

It added the two buffers, moved no other cell, and routed the 4 changed nets globally with no
overflow. The detailed routing of that trial was not run, since TA's block still held 1,117
router markers.

The routing stage's iterations
------------------------------

Run AN1's routing stage held 46 router markers after iteration 16 and then spent about 43 min
an iteration on one thread through iteration 20, ending with 105, before an antenna repair and
a second pass that ran over an hour more. Since the first repair round takes out every signal
wire, the routing stage now stops after iteration 16 and leaves antenna repair to the rounds
(``flow/detail_route.tcl``).

Runs AN2 and AN3
----------------

Run AN2 is ``make NUM_CORES=8 signoff`` on cores 0 to 7 in a clean checkout of d70c9d4, with
AN1's build folder up to the clock trees: make found those stages up to date by content and ran
the global route again (the header comment of ``flow/diodes.tcl`` had changed since AN1), with
the same figures as AN1 (overflow 450). Its routing stage stopped after iteration 16 with 46
markers in 4,681 s, and the router's checker found 151 nets over, which the stage now leaves to
the rounds. The first round's repair (``flow/eco.tcl``, 314 s) added 333 more diodes at SRAM
inputs and 138 at cell inputs on SRAM outputs, and ended with setup met on its own timing. The
checkout was moved to 805d626 (the antenna stage) while AN2 ran, so that its chain would reach
the GDS through that stage. The first round's routing held 54 markers from iteration 13 through
16, then 103 after iteration 18, at 10 to 25 min an iteration on two threads; AN2 was stopped in
the second pass of that routing, after the antenna repair, once run AN3 had overtaken it.

Run AN3 is ``make NUM_CORES=8 signoff`` on cores 8 to 14 in a clean checkout of da9217f (the
rounds' routing stops after iteration 16), with AN2's build folder up to the first round's
repair, which make found up to date. The first round's routing took 6,533 s: 54 markers after
its first pass, the router's checker 162 nets over, the antenna repair, and 98 markers on 10
nets and 10 nets over the router's checker after the second pass. The antenna stage's screen,
run on that routed block in a scratch folder, finds no SRAM input over 95% of a limit (3,820
checked).

AN3's reroute of those 10 nets took 20 s, and their detailed routing (``make reroute1_route``)
held one marker from its fifth iteration on, at 8 to 11 min for each iteration that sweeps the
whole block; it was in its thirteenth iteration when this record was written, about 2 h 45 min
after AN3 began. AN3 had not reached the second and third rounds, the antenna stage, the final
database, the GDS, sign-off or the strict check.

The strict check on AN3's first round
-------------------------------------

AN3's first round's routed block (``eco_route``, after its antenna repair) was streamed to a GDS
outside the flow (``write_def`` and ``flow/gds.sh`` into a scratch folder) and read by
``scripts/antenna_strict.sh`` on 7 threads (915 s): 12 nets over 200 (131 items), every one with
its gates in standard cells and none inside an SRAM:

.. code-block:: text

   on Metal3   213, 298, 323
   on Metal4   200, 201, 203, 219, 228, 246, 263, 296, 408

The router's checker finds 10 nets over on that block. Three of the report's instances are the
same as the router's (``channel_buffer_932``, ``place11632``, ``_74747_``), four are the cell
next to one that the router names (``channel_buffer_923`` against ``_924``, ``_1460`` against
``_1461``, ``_1298`` against ``_1299``, ``_857`` against ``_859``), and five are not among the
router's (``fanout15826`` at 213, ``_80340_`` at 298, ``u_correlator.u_strip_reader.ref_channel[3]``
at 201, ``channel_buffer_792`` at 200 and ``channel_buffer_1383`` at 203). Whether the report's
instance under a gate is off by one cell or the nets differ was not traced. This block is not
the final one: three rounds, four reroute stages and the antenna stage follow, each with the
router's antenna repair.

Not run
-------

- The strict check on a final GDS of this flow: no such GDS exists.
- The antenna stage in a chain: it ran only on TA's and AN3's routed blocks in scratch folders.
- The detailed routing of the antenna stage's changed nets.

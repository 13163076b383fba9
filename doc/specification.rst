Chautauqua-BPT specification
============================

Chautauqua-BPT tracks the pitch, rotation and magnification of the 91-beam array of a scanning electron microscope. Neighboring beamlet fields overlap at their hexagon edges. For each of the 240 neighbor pairs, the upstream detection processor sends the overlap strip of the reference beam and the strip of its neighbor. The block finds the offset between the two strips to a fraction of a pixel, fits the 2x2 placement matrix of the array by recursive least squares, and sends a correction for each beam to the deflection sequencer.

The block is one flat IHP SG13G2 macro, top module ``bpt``, with 14 single-port SRAMs. It runs on two clocks. The core clock ``core_clk`` (137 MHz) carries the whole pipeline. The fabric clock ``fab_clk`` (75 MHz, asynchronous) carries only the AHB-Lite slave and one half of its bridge. The ports and registers are given in the interface description, which you need alongside this page.

Data flow
---------

An update is 240 pairs. Each pair is two strips, the reference strip first and then the search strip. A strip is 72 x 24 pixels of 8 bits, sent row by row in 9 beats of 8 pixels, so a strip is 216 beats. Beat ``b`` of a strip holds row ``b / 9`` and pixels ``8 (b mod 9)`` to ``8 (b mod 9) + 7`` of that row, lowest x in ``pix_data[7:0]``.

.. list-table:: Pipeline units
   :header-rows: 1

   * - Unit
     - Work
   * - ``strip_capture``
     - Accepts beats, checks tags, writes each pair into a slot of the capture half of the strip buffer
   * - ``strip_buffer``
     - Twelve 256x64 SRAMs in two halves of three pair slots, a reference and a search SRAM in each slot
   * - ``strip_reader``
     - Reads one pair pass by pass, broadcasts the reference pixel, shifts the search windows, sums the reference
   * - ``lag_array``
     - ``LAG_UNITS`` lag units, each accumulating three sums for one offset, and the result hold chain
   * - ``normalizer``
     - Computes the correlation score of each offset
   * - ``peak_finder``
     - Finds the best score, fits a parabola on each axis and writes the pair's entry to the offset table
   * - ``estimator``
     - Fits the four terms of the placement matrix by recursive least squares with forgetting
   * - ``deflection_out``
     - Sends a correction set of 91 beams after each update
   * - ``ahb_slave``, ``cdc_bridge``, ``reg_file``
     - Configuration, status and both table windows
   * - ``mbist``
     - March C- test of all 14 SRAMs over their BIST ports

Strip capture and buffer
~~~~~~~~~~~~~~~~~~~~~~~~

A beat transfers on a rising edge of ``core_clk`` with ``pix_valid`` and ``pix_ready`` both high. Beat ``b`` of a strip is written at word address ``b`` (0 to 215) of its SRAM. The first strip of a pair goes to the reference SRAM of the slot and the second to the search SRAM.

Capture fills the three slots of one half, pair by pair, and then the other half. The halves are used in turn, starting with half 0 after reset. A half is full once the last beat of its third pair is written. Capture then moves to the other half, and ``pix_ready`` is low while that half is still full, that is, until the estimator has taken the entry of its third pair and, where that pair starts an update, read its base matrix. An update of 240 pairs is exactly 80 halves.

``pix_tag`` names the pair, not the beam that took the strip. Both strips of a pair carry the reference beam (bits 14:8, 0 to 90) and the reference edge (bits 7:5, 0 to 5). Bits 4:0 give the row (0 to 23). Bit 15 marks the first pair of an update and is set on every beat of both of its strips. Capture counts the pairs of an update from 0, and starts again from 0 at each pair that has bit 15 set. The pair index wraps from 239 to 0.

The first beat of a pair decides its beam, edge and bit 15, and so whether it starts an update. Capture records a tag error for the pair when a beat's row field differs from its row, when its beam, edge or bit 15 differs from the first beat of the pair or when a pair gets index 0 without bit 15. A pair with a tag error is still processed and written to the offset table with its tag error flag set, and it does not update the estimator. Each such pair sets ``STATUS.TAG_ERROR`` and adds one to ``TAG_ERRORS``.

Capture is in seek after a core reset and whenever ``CTRL.CAPTURE_EN`` rises. In seek it accepts and discards beats until a beat with bit 15 set and row 0 arrives, which starts pair 0 of a new update in the next free slot. While ``CAPTURE_EN`` is clear, capture is in seek and a partly captured pair is dropped. Complete pairs in a half that is not yet full stay in the buffer, and keep ``STATUS.BUSY`` set, until capture fills the half or the core is reset. So you can recover from lost beats by clearing and setting ``CAPTURE_EN``, and after a core reset the upstream must start a new update without waiting for the correction set of the interrupted one.

Correlation
~~~~~~~~~~~

The reference ``R`` is the central 64 x 16 pixels of the reference strip, strip pixels ``(4 + x, 4 + y)`` for ``x`` 0 to 63 and ``y`` 0 to 15. For each offset ``(dx, dy)``, both from -4 to 4, lag unit sums run over the 1,024 reference pixels with the search pixel ``S(4 + x + dx, 4 + y + dy)`` of the search strip:

.. list-table:: Sums
   :header-rows: 1

   * - Sum
     - Definition
     - Width
   * - ``C``
     - sum of R times S
     - 26 bits
   * - ``SS``
     - sum of S
     - 18 bits
   * - ``SQ``
     - sum of S squared
     - 26 bits
   * - ``SR``
     - sum of R, once per pair
     - 18 bits
   * - ``SRR``
     - sum of R squared, once per pair
     - 26 bits

One pass of the array covers ``LAG_UNITS / 9`` search rows of nine offsets. Pass ``p`` covers ``dy = -4 + p (LAG_UNITS / 9) + j`` for row ``j`` of the array. A row whose ``dy`` is above 4 does not exist. Its units are gated and their reads suppressed, so exactly 81 results are made for every pair. ``LAG_UNITS`` is 9, 18 or 27, which gives 9, 5 or 3 passes.

A pass reads the reference once, one pixel a cycle, row by row. Each search row has a 16-pixel window register that shifts one pixel a cycle, and a shadow window that is filled during the previous row, so a row change costs one cycle and a pass takes 16 x 65 = 1,040 cycles. Unit ``(dx, dy)`` takes window tap ``dx + 4``. The reader sums ``SR`` and ``SRR`` during the first pass and keeps both with the pair until its last score is made.

Every unit has a hold register for its three sums. When a pass ends, the units load their hold registers, and the hold registers drain as a shift chain into the normalizer, one result every 32 cycles, in the order of ``dy`` and then ``dx``, both ascending. The chain has its own clock gate, open while any result remains, so it drains while the next pass runs and after the last pass of a pair.

``LAG_UNITS`` is 9 in this design. It was set by the first synthesis, which gave 36,923 logic cells at 9 units, 47,111 at 18 and 57,944 at 27 (the sizing record in runs/), and 9 comes nearest the planned 32,000 instances. A pair then takes nine passes, so the steady-state interval between offset-table writes is 9,360 cycles, and a full update takes about 2.25 M cycles (16.4 ms at 137 MHz). At 18 units the same logic gives 5,200 cycles a pair, and at 27 units 3,120.

Score
~~~~~

With ``N = 1024``, the normalizer forms, exactly and in integers,

* ``num = N C - SR SS``
* ``vs = N SQ - SS SS``
* ``vr = N SRR - SR SR``

The score is 0 when ``num <= 0``, ``vs = 0`` or ``vr = 0``. Otherwise it is ``floor(65536 num^2 / (vr vs))``, saturated at 65,535. It is the square of the normalized correlation coefficient, as an unsigned fraction of 65,536. Because ``num^2 <= vr vs`` holds exactly, the saturation acts only at a perfect match. Each score carries a zero-variance bit, set when ``vs = 0`` or ``vr = 0``.

The normalizer is sequential and finishes one offset every 32 cycles or faster.

Peak and sub-pixel fit
~~~~~~~~~~~~~~~~~~~~~~

The scores arrive row by row. The best offset ``(bx, by)`` is the first one, in arrival order, whose score is strictly greater than every score before it. The peak finder keeps the previous and the current row of scores, so the four neighbors of the best score are at hand for the fit. For the x axis, with ``l``, ``c`` and ``r`` the scores at ``bx - 1``, ``bx`` and ``bx + 1`` in row ``by``:

* If ``bx`` is -4 or 4, the fraction ``fx`` is 0 and the pair is flagged as an edge peak.
* Otherwise, with ``d = 2c - l - r``, ``fx = 0`` when ``d = 0``, and else ``fx = trunc(128 (r - l) / d)``, rounded toward zero. ``|fx| <= 128``.

The y axis is the same with the scores at ``by - 1`` and ``by + 1`` in column ``bx``. The offset on each axis is ``256 b + f``, a signed 16-bit value in units of 1/256 pixel.

When every score is equal, as for a flat reference, the best offset is (-4, -4), so the pair has the edge flag. The pair is flagged low when the best score is below ``THRESHOLD``, and zero-variance when the best offset's zero-variance bit is set. The entry of the pair goes to the offset table at the pair's index, as the interface description gives it. A pair with any flag set does not update the estimator.

Estimator
~~~~~~~~~

The estimator fits ``T = A p``, where ``M = I + A`` is the placement matrix of the array and ``p`` is the nominal pitch in pixels (``PITCH``). For a pair on edge ``e``, the regressor is the unit vector ``u`` at 60e degrees, in signed Q2.14:

.. list-table:: Regressor
   :header-rows: 1

   * - Edge
     - ``u1``
     - ``u2``
   * - 0
     - 16384
     - 0
   * - 1
     - 8192
     - 14189
   * - 2
     - -8192
     - 14189
   * - 3
     - -16384
     - 0
   * - 4
     - -8192
     - -14189
   * - 5
     - 8192
     - -14189

The measured offset is what remains after the correction that was in force when the frames were taken. The estimator therefore adds that correction back. At the first beat of each update, capture latches the applied matrix ``S`` (the terms copied at the start of the last correction set) as the update's base matrix ``B``, which travels with the update and is kept with its offset table for re-runs. Capture writes it with the pair into words 1 and 2 of the reference strip's row 0, which correlation never reads, and the estimator reads it from there when it takes the pair, however long the pair has waited. A write of ``B11`` to ``B22`` between the pairs of an update is used by that update's later pairs.

The terms ``t11, t12, t21, t22`` and the base terms are signed 32-bit values in units of 2^-16 pixel. ``P`` is symmetric, held as ``p11, p12, p22``, signed 32-bit in units of 2^-24. ``FORGET`` is the forgetting factor ``lambda`` in unsigned Q1.15. All products are exact. ``>>`` is an arithmetic shift (toward minus infinity), and ``/`` divides magnitudes and applies the sign (toward zero). For a pair with offsets ``ox, oy``, in this order:

#. ``yx = (ox << 8) + ((b11 u1 + b12 u2) >> 14)`` and ``yy = (oy << 8) + ((b21 u1 + b22 u2) >> 14)``
#. ``g1 = (p11 u1 + p12 u2) >> 14`` and ``g2 = (p12 u1 + p22 u2) >> 14``
#. ``s = (lambda << 9) + ((u1 g1 + u2 g2) >> 14)``. If ``s <= 0`` the pair is skipped and ``STATUS.EST_FAULT`` is set.
#. ``k1 = (g1 << 24) / s`` and ``k2 = (g2 << 24) / s``
#. ``ex = yx - ((t11 u1 + t12 u2) >> 14)`` and ``ey = yy - ((t21 u1 + t22 u2) >> 14)``
#. ``t11 += (k1 ex) >> 24``, ``t12 += (k2 ex) >> 24``, ``t21 += (k1 ey) >> 24``, ``t22 += (k2 ey) >> 24``
#. ``p11 = ((p11 - ((k1 g1) >> 24)) << 15) / lambda``, ``p12 = ((p12 - ((k1 g2) >> 24)) << 15) / lambda``, ``p22 = ((p22 - ((k2 g2) >> 24)) << 15) / lambda``

The stored values (the terms, ``P``, ``MAG_DELTA`` and ``ROTATION``) are saturated to their signed 32-bit range, and ``PITCH_EST`` is clamped to 0 to 65,535. Intermediate values are exact. Step 7 uses the values of ``p11``, ``p12`` and ``p22`` from before the step.

When an update ends (its pair 239 has passed the estimator) and when a re-run ends, the estimator computes

* ``MAG_DELTA = ((t11 + t22) << 11) / PITCH``, so that magnification is ``1 + MAG_DELTA / 2^24``
* ``ROTATION = ((t21 - t12) << 11) / PITCH``, in units of 2^-24 radian
* ``PITCH_EST = PITCH + ((PITCH MAG_DELTA) >> 24)``, in the Q12.4 pixel format of ``PITCH``, with ``MAG_DELTA`` as stored, after saturation

The estimator is sequential, with one multiplier of at most 18 x 18 bits a cycle (wider products take several cycles) and one divider. It finishes a pair in fewer than 1,000 cycles.

``COMMAND.EST_CLEAR`` sets the terms to 0, ``p11`` and ``p22`` to ``P_INIT`` and ``p12`` to 0. ``COMMAND.RERUN`` runs the estimator, from its present state, over entries 0 to 239 of the offset table in order, with the base matrix of the update that wrote the table, skipping entries with any flag set. An entry whose edge field is 6 or 7, which only an AHB write can make, has no regressor and is skipped like a flagged one.

Correction set
~~~~~~~~~~~~~~

A correction set starts at the end of each update and on ``COMMAND.SEND_SET``. In the cycle after its start it copies the terms into the applied matrix ``S``, before its first beam is computed, so that one set of 91 beams uses one matrix. The estimator writes a pair's four terms one after another (in step 6 the write of ``t22`` comes 45 cycles after that of ``t11``). A set that is asked for in that time is active at once, but it starts only in the cycle after the write of ``t22``, so that ``S`` always holds the terms from before a pair or from after it. For beam ``b`` from 0 to 90 it reads beam-table words ``2b`` (nominal position ``nx`` in bits 15:0, ``ny`` in bits 31:16, signed Q4.12 in units of the pitch) and ``2b + 1`` (trim ``tx`` in bits 15:0, ``ty`` in bits 31:16, signed, in 1/256 pixel), and sends

* ``cx = ((s11 nx + s12 ny) >> 20) + tx``
* ``cy = ((s21 nx + s22 ny) >> 20) + ty``

each saturated to signed 16 bits, on ``dfl_data`` as the interface description gives. The sequencer moves each beam by minus its correction. If an update ends while a set is still being sent, ``STATUS.OVERRUN`` is set and a new set with the newest terms follows as soon as the first ends.

Memories
--------

.. list-table:: SRAMs
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - Strip buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 12
     - Halves 0 and 1, pair slots 0 to 2, a reference and a search SRAM in each slot
   * - Offset table
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - One 64-bit entry for each of the 240 pairs
   * - Beam table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - Nominal position and trim of each of the 91 beams

Every SRAM is behind a wrapper (``sram_256x64``, ``sram_256x32``) that ties ``A_DLY`` high and registers ``A_DOUT`` in a flop bank beside its pins. The read takes 5.3 ns from ``A_CLK`` at the slow corner, so no mux or long wire comes before that register. Read data is therefore available two cycles after the address.

The offset table and the beam table are shared between the pipeline and the AHB windows. The pipeline has priority, and an AHB access waits at most one pipeline access. Accesses to one table are serialized in that order, so a read after a write in the same or a later cycle sees the write. The outcomes of collisions on one entry are given in the interface description.

The contents of both tables are undefined after a core reset and after an MBIST run. You must load the beam table again before you enable capture or send a correction set.

MBIST runs a March C- over all 14 SRAMs in parallel through their BIST ports, with solid backgrounds of all zeros and all ones: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), down (r0). It takes about 2,600 cycles. ``A_MEN`` and ``A_BIST_MEN`` are low for one cycle before and after every change of ``A_BIST_EN``, as the SRAM datasheet requires. Each wrapper compares its read data and keeps its own fail bit. MBIST starts only when the pipeline is idle and capture is stopped (``CTRL.CAPTURE_EN`` clear and no pair in the buffer). Otherwise the start command ends with an ERROR response. While MBIST runs, ``pix_ready`` is low, and table accesses, writes that set ``CTRL.CAPTURE_EN``, and the commands RERUN, SEND_SET and MBIST_START end with an ERROR response.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 137 MHz (7.299 ns)
     - 25 MHz (40 ns)
     - 220 ps and 50 ps
   * - ``fab_clk``
     - 75 MHz (13.333 ns)
     - 25 MHz (40 ns)
     - 400 ps and 50 ps

The clocks are asynchronous. Each has an active-low reset, ``core_rst_n`` and ``fab_rst_n``, asserted asynchronously and released through a two-flop reset synchronizer in its own domain. In test mode (``test_mode`` high) the synchronizer is bypassed so that scan controls the reset.

Each reset must be held low for at least 8 cycles of ``fab_clk`` (107 ns) with both clocks running. That clears both reset synchronizers and lets the other domain see the reset through its own synchronizer. The resets may be asserted alone, together or in any order. Either clock may run below its functional frequency, at any ratio and phase, and each reset is then held for the longer of 8 ``fab_clk`` cycles and 14.6 ``core_clk`` cycles.

A core reset alone clears the whole pipeline, the registers and the estimator. ``pix_ready`` and ``dfl_valid`` are low while the core is in reset and after it until software acts. Capture then stays stopped until a correction set has been sent (``STATUS.RESTORE_NEEDED``), so that the deflection sequencer is never left with a correction that the block has forgotten. To resume, load the beam table, write the terms from your last readout, write ``SEND_SET``, which copies the terms into the applied matrix ``S``, wait for ``STATUS.SET_ACTIVE`` to clear, and set ``CAPTURE_EN``. An AHB transfer that is pending when the core enters reset ends with an ERROR response, and so does every transfer while the fabric side sees the core in reset. The fabric domain keeps working.

A fabric reset alone clears the AHB slave and the fabric half of the bridge. The core finishes or drops the request in flight without acting on a partial one, and the pipeline keeps working.

The only crossings are in the AHB bridge. The request bundle (word address, write data, direction) is held stable under a four-phase request and acknowledge, the response bundle (read data, error) is held under the acknowledge, and the interrupt is a level. Each control signal crosses through a ``sync_2ff`` synchronizer, and each bundle is captured into the receiving domain only after its synchronized control says that it is stable. The reset of one domain reaches the other only through a two-flop synchronizer in the other domain, for assertion as well as release, and no flop of one domain is cleared directly by the other domain's reset. The side that sees the other in reset abandons the handshake and waits for the other side's control to be low before it starts a new one.

Clock gating is used throughout. Coarse gates stop each lag unit, the strip reader, the normalizer, the estimator, the deflection unit and MBIST when idle, and every register group with a common enable has its own gate. A group gate takes the free clock and the coarse enable ANDed with its own, so that no gate stands behind another. The clock tree then has one level of gating, which keeps its skew and insertion delay low. Every gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en`` on its test enable so that every chain shifts.

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``scan_shift`` (both high, both clocks at 25 MHz).

Test
----

Every flop is a scan flop with reset. There are eight chains of equal length within one flop, stitched by location, from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the south edge. The fabric domain fills one chain segment, which is joined to the core segment of the same chain by one lock-up latch (``sg13g2_dllrq_1``). No chain ends on the first stage of a synchronizer, and neither does the fabric segment, whose last flop drives the lock-up latch's data input with no scan multiplexer between them (``flow/stitch.tcl``). In the RTL the scan outputs are tied low. The chains are added to the netlist after synthesis.

Floorplan
---------

The core is a 3:2 rectangle of 2,167.2 x 1,443.96 um (3,129,350 um2), with the die equal to the core. Utilization is the standard-cell area (no fill) over the core area less the SRAMs, a 10 um halo on each SRAM edge without pins and the 150 x 150 um keep-out. The channels between facing SRAMs count as free area. The outline is sized for 53% from the cell area after scan, clock trees and repair:

.. math::

   W \cdot H = \frac{A_\text{cells}}{0.53} + A_\text{SRAM} + A_\text{halo} + A_\text{keep-out}, \qquad W = 1.5\,H

``make outline`` applies this to a database. The outline comes from the cell area of the first full pass after clock trees and repair (897,927 um2, run C4 in runs/README.rst), with the height rounded up to whole rows of 3.78 um and the width to 2.4 um, so that W / 60, the TopMetal1 pitch, lies on the manufacturing grid. The first plan was 2,100 x 1,400 um for 0.8 mm2 of cells.

.. list-table::
   :header-rows: 1

   * - Region (um)
     - Contents
   * - West stack, x 10 to 794.5, y 441.3 to 1,434.0
     - Strip SRAMs of half 0 in three facing pairs (reference R0 above, search MX below), pins facing an 80 um channel, 20 um between pairs
   * - East stack, x 1,372.3 to 2,156.7, y 291.3 to 1,284.0
     - Half 1, the same, below the keep-out
   * - Center column, x 805 to 1,362.2
     - The lag array, the strip reader and the trunks between the channel mouths
   * - South edge
     - Offset table (west) and beam table (east), both MX with pins facing north
   * - North-east corner, 150 x 150 um
     - Keep-out for the chip's process and temperature monitor: no rows, placement blockage and routing obstruction on Metal1 to Metal5

Channel placement
~~~~~~~~~~~~~~~~~

Each channel holds only its own pair's logic: the wrapper cells of its two SRAMs (read registers, read clock gate, BIST compare and fail bit, address and enable logic), found by name and by connectivity (combinational cells whose every load is already in the channel). Every net that crosses a channel's boundary gets a buffer just outside the channel's mouth, in the column, so that each net runs either inside one channel or outside all of them. The buffers of one signal sit at the same x at the three mouths of a stack, and the signals spread over a 200 um band of the column, so that each trunk is one straight vertical wire. The drivers of trunks that the global placer puts beside a stack move to the column's edge. ``flow/channels.tcl`` does this before and after global placement, and the global placer sees each channel as a soft blockage. The global placer is timing-driven: it weights the nets of the worst paths (trial T1: total negative slack at the routing stage's global route -125 ns against -239 ns, and 5.87 m of wire against 6.40 m). Without it, wires from channel to channel and from the south-west to the channels crossed the SRAMs, where only part of Metal4 is free for vertical routing, and global routing overflowed by 29,000 to 67,000 (runs/r05_routing.rst).

Before global routing, every SRAM input gets an antenna diode (``sg13g2_antennanp``) 12 um into the channel at the pin's x, and every cell input that an SRAM output drives gets one beside that cell (``flow/diodes.tcl``). The router's antenna checker passes nets on SRAM pins that break the kit's rule once the SRAM's own metal and gates are counted: an SRAM's wire behind an input takes up to 41% of the metal limit, and an SRAM output's driver joins its net only through the SRAM's own metal. Each repair round adds the diodes that its new nets lack before its legalization, so a net that a repair splits keeps a diode on the SRAM's side. The router's checker reads an SRAM input's gate area from the SRAM abstract but not the SRAM's own metal behind the pin, which the abstract gives as the pin's cumulative ratio (``ANTENNAMAXAREACAR``), and a diode beside the pin protects it only where the router joins it below the long wire. So after the last reroute stage an antenna stage (``flow/antenna_eco.tcl``, ``make antenna_eco`` and ``make antenna_eco_route``) adds each SRAM input's own ratio to the router checker's cumulative ratio on every metal layer and gives each input over 95% of the layer's limit an ``sg13g2_buf_2`` beside it that drives that pin alone; the changed nets are routed again as a round's touched nets, with the router's antenna repair, and the final stage opens that database. A clock pin over the limit gets no buffer and is reported. The strict antenna check (``make antenna-strict``, ``scripts/antenna_strict.sh``) reads the GDS with the SRAMs' metal and gates, counts a diode or driver only from the metal that joins it, and holds every net to the limit without a diode (200 on metal). Every ``sg13g2_buf_1`` or ``sg13g2_buf_2`` that drives an SRAM input is sized to ``sg13g2_buf_4``. A routing obstruction on Metal4 covers each SRAM: between its Metal4 supply stripes an SRAM leaves a track or two in every 11.24 um, and every Metal4 short of run N3 lay on a wire across an SRAM of the west stack. The global router's Metal4 capacity at this stage is the same with the obstruction (runs R3 and R5), so it binds the detailed router and the repair rounds' routes; the SRAM pins are on Metal2 at the SRAM edges. The repair's fanout trees drive eight SRAM pins from the smallest buffer, which the placement estimate allows, but the diodes double those nets' loads and the channel routes run longer than estimated: at run J3's global route 1,779 of the 1,976 SRAM inputs over their 0.595 ns slew limit hung on such a buffer, and 197 were left with them sized (``flow/global_route.tcl``).

The routing stage's detailed routing stops after the router's sixteenth iteration and leaves antenna repair to the rounds, since the first round takes out every signal wire and the routing stage's wires serve only its extraction. After detailed routing, the ECO stage (``flow/eco.tcl``) repairs the routed block on sign-off's own extraction of it, slow and fast. It takes out the fillers and every signal wire; repairs slew, capacitance and fanout to the kit's limits, as sign-off reads them, with the scan enable free, since mode func holds it constant and its fanout tree would otherwise never be repaired (the earlier stages repair slew to 0.6 ns everywhere, which here added 1,041 buffers and, with the rest of the repair, raised the global route's overflow from 389 to 598 in run K3, against 568 in run K4); strengthens each clock buffer that gives a register clock pin an edge slower than 0.15 ns at the slow corner by one size; repairs setup at the slow corner, and hold in both modes, with the procedures used after the trees; and legalizes only the cells that it added or resized. The block is then routed again, globally and in detail, with the routing stages' settings, antenna repair and fill. During its electrical and first setup repair, nets that it changed are timed on the placement estimate and the others on sign-off's extraction; the removal of chained rebuffer cells that follows estimates the whole block again on placement (``remove_buffer_chains`` in ``flow/repair.tcl``, shared with the stages before routing), so the rest of this round's setup repair, its hold repair and its closing figure rest on the placement estimate of every net (run K4: -1.33 ns before the removal on the extraction, -0.77 ns after it on the estimate). Routed wires left in place would be blockages to the global router: on run J1's database they sent the changed nets round them (overflow 8,045, and 66,321 markers in the router's first iteration). Started from the stored guides, the global router routed only the changed nets and counted no other net's demand, and the detailed routing that followed did not converge (run K1).

A second round (``flow/eco2.tcl``, ``make eco2``) then repairs the first round's routed block on sign-off's extraction of it (``make eco2_input``) and keeps every wire that it need not change. It repairs slew, capacitance and fanout with the scan enable free, then setup, removes chained rebuffer cells without estimating the block again, and repairs hold in both modes; it legalizes only the cells that it added or resized, takes out the wires of every net whose pins changed or that touches a new, resized or moved cell, and routes those nets globally around the wires that stay. The router counts each stored wire as a blockage of its tracks, so the routing stage's layer adjustments, which stand in for wires not yet routed, are off here, and it runs three congestion iterations instead of 30: with 30 it took touched nets out of the full column to the die's west edge and back (run L1: 516,348 um of guides for 2,340 nets, 85 nets over 100 fF at double their earlier load, setup -6.73 ns on the routed block), and with 3 the guides are 320,047 um long and overflow by 471, which the detailed router clears locally by moving kept wires from its fourth iteration on (run L3). The detailed routing, antenna repair and fill of the touched nets run in a session of their own (``flow/round_route.tcl``, ``make eco2_route``).

Before its repair the second round makes three changes that the placement estimate cannot see (runs/r18_repair_on_extraction.rst). The 14 SRAM clock buffers become delay cells (``sg13g2_dlygate4sd3_1``), about half a nanosecond, so that the SRAM clocks come later against the strip reader's gated tree and the hold repair buffers the SRAM inputs that this makes too early (run L4 to M1: setup -2.01 to -1.47 ns at sign-off, hold met). Every net that sign-off's extraction finds over a slew or capacitance limit at the slow corner is split where its wire is: a net with an SRAM input over the limit, a channel net whose routed wire runs two to four times its placement length, gets an ``sg13g2_buf_4`` at the middle of its SRAM pins, which then drives those pins and their diodes; on any other net the driver moves to a new net into an ``sg13g2_buf_8`` beside it, which drives the net, so that the net keeps its extracted wire in the repair's timing; the one buffer of an input port over a limit moves beside its port and becomes an ``sg13g2_buf_8``. Register clock pins over 0.17 ns at the slow corner (about 0.138 ns at the typical, where sign-off reads them against 150 ps) move in groups to an ``sg13g2_buf_8`` of their own, unless the group lies beyond an SRAM from its driver: the global route of the touched nets then guides the new net across the SRAM, where no vertical wire passes, and the detailed router runs it into the SRAM's supply pins (run M4: 61 Metal4 shorts and 6 DRC markers).

A third round (``flow/eco3.tcl``, ``make eco3``) repairs the second round's routed block on sign-off's extraction of it (``make eco3_input``) in the same way, with four changes (runs/r19_third_repair_round.rst). Clock buffers in the two rows beside an SRAM edge, the worst fed rows of the rails, move four to seven rows into their channel, in turn along the edge, unless a sink lies beyond an SRAM. A gate of a failing path whose distance to its logic neighbours on the path exceeds their direct distance by more than 400 um moves onto the line between them, wired to them directly, or is copied there where it drives other loads too; repeaters left without a load go, and an input of the moved gate whose wire now runs over 200 um gets an ``sg13g2_buf_8`` beside its driver. A move is taken only where the timer's arrivals, less 1 ps/um on the new lengths, gain at least 0.2 ns and no other input or load ends worse than it is or below zero. Nets whose pins the round changed are left out of the SPEF that it reads, so that they keep their placement estimate. After the setup repair it removes chained rebuffer cells as the second round does, and after legalization it reads the timer on the legal places and repairs hold once more. Its touched nets are routed globally around the kept wires as in the second round, then in detail in a session of their own (``flow/round_route.tcl``, ``make eco3_route``).

After each round's detailed routing, a reroute stage (``flow/reroute.tcl``; ``make reroute1``, ``make reroute2`` and ``make reroute``) reads the router's marker report, takes out the wires of every signal net that a marker names, shorts and spacing alike, routes those nets globally around the wires that stay as a round routes its touched nets, and then in detail with antenna repair and fill (``flow/round_route.tcl``). The next round reads sign-off's extraction of that database, and the antenna stage reads the last one (``reroute_route``). The global router blocks Metal5 over each SRAM, since the SRAM obstructs the layer below it, and a net short of room in a channel then crosses an SRAM through gcells without capacity, where the detailed router can only short on Metal4; routed again around the kept wires, such nets go round (runs/r22_reroute.rst: 180 and 195 markers to 0).

Rows stop 2 um short of each SRAM pin edge, because a rail that touches the macro gets no via stacks from the grid. Pins sit on the edge nearest their logic: pixel inputs west, deflection outputs east, AHB, test, scan, clocks and resets south. The south pins keep 1 um clear of each TopMetal1 stripe, since the stripe's via stack reaches the Metal1 rail at the die edge and its Metal2 pad would short a pin there. Signals route on Metal2 to Metal5.

Power grid
----------

VDD and VSS have Metal1 followpin rails, vertical TopMetal1 stripes of 5 um at a 35 um pitch over the whole core (doubled over the lag array with 2.2 um stripes), horizontal Metal5 straps of 2 um at a 37.8 um pitch between the rows (halved over the lag array), and Metal5 straps at a 20 um pitch across the SRAMs' Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS). The supply pins are TopMetal2 taps, five per rail: three on the north edge centered at W/6, W/2 and 5W/6, and two on the south edge at W/4 and 3W/4, VDD west of VSS, each 50 um along the edge with 10 um between them. The TopMetal1 pitch divides W/12, so each tap covers two whole stripes of its own net. The static drop must stay within 2% per rail at 1.25 times the power-virus power, which is 1.6% at the virus power.

Inside the strip channels the grid is thinned to give the buses their tracks. The SRAM grid's Metal5 straps stop at the channels, since they need only cross the SRAMs' supply pins. Each TopMetal1 stripe reaches the channel's Metal1 rails through a via stack only within 60 um of the channel's far end and at every eighth stripe of its net, about 280 um apart. Fed from the far end alone, a channel rail of about 780 um dropped 71 mV at 1.25 times the virus power (run J1). The drop along a rail fed at both ends of a span grows with the square of the span, so spans of 280 um were expected to keep it near 3 mV. On the routed run J7 the whole block's worst drop at 1.25 times the virus power is 17.81 mV on VDD and 19.30 mV on VSS, against the 24 mV limit, with the worst cells on the channels' read-register rows. Every fourth stripe cost more overflow and setup at global route (runs J2 and J3).

Clock trees
-----------

The core clock enters on the south edge on the column's center line (x 1,083.8 um), where a root buffer (``sg13g2_buf_16``) drives a trunk of three spine buffers in the column, south, low and high. The spines drive a tap buffer at each of the six channel mouths, 60 um inside the column, and at the north part of the column and the three south regions; each register goes to its nearest tap, and each tap sits at the centroid of its registers (``flow/trees.tcl``). Every branch of the root and the spines that is longer than ``CLOCK_REPEATER_PITCH`` (300 um) gets a chain of ``sg13g2_buf_16`` repeaters at even steps along an L-shaped path to its load, on the side of the L that keeps more of them out of the SRAMs: 16 repeaters in all, three of them between the root and the high spine. Without them the router took the root net round the dense column (3,270 um of wire for 1,123 um of distance in run J1), and each spine buffer saw 1.28 to 1.35 ns at the slow corner against a placement estimate about a nanosecond shorter, by which the branches had been balanced. Below the taps the tool builds its trees with the kit's fanout limit of 8 on every net (clusters of 8 within 80 um, ``sg13g2_buf_4`` and ``sg13g2_buf_8``). The fabric clock is one tree from its pin. Before the trees are built, each clock gate's registers are cut into clusters of at most 8 within 80 um, and each cluster gets a copy of the gate at its middle (with the gate's enable and test inputs) driving an ``sg13g2_buf_8`` beside it, which drives the cluster; the trees below the taps take the copies as their sinks, so that every gate stands one buffer above its registers at the depth of the leaf buffers (122 gates became 1,377 on run R5's placement). With one gate per enable, a gate's registers hung on a tree of their own up to four levels deep below it, every other leaf was delayed to the deepest such tree, and the deflection unit's gates, clocked a whole gated tree before their launching registers, missed their enable checks by up to 1.36 ns (run N3). The SRAM clock pins hang on the free core tree through a buffer each, beside the clock pins, driven from the nearest net of the tool's trees (never from the trunk or from another SRAM's buffer). The synchronized core reset is distributed the same way, as a buffered tree of clusters (``sg13g2_buf_2`` leaves of about 60 um, ``sg13g2_buf_8`` above, each level doubling the extent) with the synchronizer at the centroid of its top. After the trees are built, one delay chain at each tap's input brings the tap's latest leaf to the latest tap's, and delay cells in front of early gates and early leaves then bring every register to within 50 ps of the latest leaf at the slow corner, so the registers of one clock see the same latency whether they are gated or not (run R5: 21 cells at 9 taps, 1,709 at gates and 611 at leaves, against 2,700 balancing cells in all on run N3; without the tap chains 4,119 went in front of the gates). The SRAM clock pins stay out of this balancing and keep the earlier latency of their tap's tree: an SRAM input needs 1.1 to 1.3 ns of hold at the slow corner and its read data arrives last at the read registers, so an early SRAM clock serves both (on run R7's global route the SRAM clocks arrive 0.5 to 0.8 ns before the median register clock, the read data has 1.45 ns of setup to spare and the SRAM inputs -0.32 ns at worst, before repair). Clock nets are routed on Metal4 and Metal5 only (``flow/global_route.tcl`` and every repair round's global route): with all four layers open, the global router took them round the column on Metal2 and Metal3 while it cleared overflow, and register clocks spread from 2.28 to 4.63 ns on run R5's global route against 2.19 to 3.20 ns on run R7's. The constraints are read again with propagated clocks before timing repair, so that the port budgets count from the mean arrival at the registers.

The block is flat. There is no hierarchy of hardened partitions, so no timing across a hierarchy is checked beyond the flat sign-off timing of the whole block.

RTL freeze
----------

The RTL is frozen at the state that gave runs P9 and C4: group gates on the free clock, with bench, mutants and coverage passing. From here on an RTL change needs a reason from a report, a review finding or a failing test, and the change and its reason are recorded with it.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checked by
   * - The deflection unit copies the terms into ``S`` in the cycle after a set starts, from a register of the start, instead of in the start cycle itself
     - Timing report of the clock-tree stage (runs/r06_channels.rst): the start decision, which depends on ``dfl_ready`` and on the command path, drove the gates and data selects of all 128 applied registers in the same cycle and was the worst path class (-0.54 ns)
     - ``signoff run --only lock,design,bench,coverage,mutants``: all runs pass, same three survivors
   * - The estimator's four adds of the figures (term sum and difference, the magnitude of the dividend and the signed quotient) and the divider's trial subtraction use a parallel-prefix adder, and the magnitude's clamp is decided from the post register
     - Timing report of the placed database (run G1, runs/r10_placed_timing.rst): synthesis maps these adds as ripple carries of 33 to 57 bits, which were the worst placed paths (-0.57 ns on the term sum, -0.50 ns on the term difference, -0.44 ns on the dividend, and the quotient's negation once those were fixed)
     - ``signoff run --only lock,design,bench,coverage,mutants``: all runs pass, same three survivors
   * - The register file registers the OR of the capture and correlator busy flags before its command checks and its status word, so ``pipeline_busy`` is one cycle old for those two units
     - Timing report of the placed database with each unit in its planned region (run H0, runs/r13_unit_regions.rst): the correlator's busy flag, which starts in the lag array's result chain, ran through the register file's command check into the set start of the deflection unit, the estimator's clear and rerun and the MBIST start, across the whole block (-1.71 ns, 250 endpoints)
     - ``signoff run --only lock,design,bench,coverage,mutants``: all runs pass, same three survivors
   * - The strip reader starts squaring a row's first word once the last search row's shadow word has landed: cycle 50 of the row period with three search rows, cycle 49 as before with one or two
     - Failing case at 27 lag units: row 2's shadow word landed a cycle after it was sampled, so the squares of tap 0 (dx = -4) came from the previous row and the offsets (-4, -2), (-4, 1) and (-4, 4) got a wrong sum of squares. At 9 lag units the netlist is unchanged.
     - ``make lag-units``: 81 pairs, one for each offset, at 18 and 27 lag units against the reference model, all equal; at 27 units the three offsets differed before the change
   * - A ``RERUN`` that meets a working estimator as the later bit of a ``COMMAND`` write is kept and runs when the pair is done. A ``SEND_SET`` behind another bit, and ``MBIST_START``, are refused when an update ends in the cycle of the check.
     - Failing case: ``EST_CLEAR`` and ``RERUN`` in one write, with a pair taken in the ``EST_CLEAR`` cycle, ended with OKAY and lost the re-run (design review, W1). The update's set that starts in the cycle of the check dropped a later ``SEND_SET`` (W2), and could start beside ``MBIST_START``.
     - Bench run ``test=commands`` (``EST_CLEAR`` with ``RERUN`` placed from two cycles before to two cycles after a take) and ``make update-commands`` (the first bit in the cycle an update ends); both failed before the change
   * - Capture writes each pair's base matrix into the pair's reference SRAM (row 0, words 1 and 2, which correlation never reads), the estimator reads it there when it takes an update's first pair, and a half is released when the estimator has taken its last pair instead of when the reader has finished it. The single pending base register is gone.
     - Failing case: a short update whose first pair waited in the buffer while a second update started (a ``CAPTURE_EN`` toggle with a set in between, or a set between two update starts) was fitted with the second update's base.
     - Bench run ``test=bases`` (a ``CAPTURE_EN`` toggle with a set in between, a set between two update starts, a dropped first pair); it failed before the change. ``signoff run --only coverage,mutants``: coverage passes and the same three mutants survive
   * - A correction set asked for while the estimator writes a pair's terms, after ``t11`` and before ``t22``, is active at once and starts in the cycle after the write of ``t22``
     - Failing case: a ``SEND_SET`` while pairs flow, or the follow-up set after an overrun, that started in the 45 cycles between the writes of ``t11`` and ``t22`` copied a matrix that the estimator never held (design review, W7)
     - Bench run ``test=commands`` (a set asked for in every cycle from before the write of ``t11`` to after that of ``t22``) and ``test=update`` (the follow-up set released between the writes); both failed before the change. ``signoff run --only coverage,mutants``: coverage passes and the same three mutants survive

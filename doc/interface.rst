Chautauqua-BPT interface
========================

This page gives what you see at the ports and registers of ``bpt``, and what happens wherever two requests meet on one address or resource. The function behind them is in the specification.

Ports
-----

Outputs take the value in the last column while their own domain is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
     - In reset
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Core clock, 137 MHz
     -
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
     -
   * - ``fab_clk``
     - in
     - 1
     -
     - south
     - Fabric clock, 75 MHz, asynchronous to ``core_clk``
     -
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - south
     - Fabric reset, active low
     -
   * - ``pix_valid``
     - in
     - 1
     - core
     - west
     - Beat valid
     -
   * - ``pix_ready``
     - out
     - 1
     - core
     - west
     - Beat accepted when high with ``pix_valid``
     - 0
   * - ``pix_data``
     - in
     - 64
     - core
     - west
     - Eight pixels, pixel i in bits 8i+7 to 8i, lowest x first
     -
   * - ``pix_tag``
     - in
     - 16
     - core
     - west
     - Bit 15 first pair of an update, bits 14:8 beam, bits 7:5 edge, bits 4:0 row
     -
   * - ``dfl_valid``
     - out
     - 1
     - core
     - east
     - Correction valid
     - 0
   * - ``dfl_ready``
     - in
     - 1
     - core
     - east
     - Correction accepted when high with ``dfl_valid``
     -
   * - ``dfl_data``
     - out
     - 40
     - core
     - east
     - Bits 39:33 beam, bit 32 last beam of the set, bits 31:16 ``cx``, bits 15:0 ``cy``, both signed in 1/256 pixel
     - 0
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - south
     - Slave select
     -
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - south
     - Byte address in the 4 KB window
     -
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - south
     - Transfer type, only bit 1 is decoded (SEQ is taken as NONSEQ)
     -
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - south
     - Write when high
     -
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - south
     - Transfer size, only 2 (word) is accepted
     -
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - south
     - Write data, sampled in the data phase
     -
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - south
     - Bus ready, an address phase is taken only while it is high
     -
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - south
     - Read data, zero except in the last cycle of a read
     - 0
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - south
     - Transfer done
     - 1
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - south
     - ERROR response when high
     - 0
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - south
     - Interrupt, active-high level
     - 0
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Test mode, bypasses both reset synchronizers. Low in functional operation.
     -
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - Scan shift enable, also opens every clock gate. Low in functional operation.
     -
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - Scan chain inputs, ``scan_in[0]`` starts in the fabric domain
     -
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - Scan chain outputs (tied low in the RTL, driven by the chain tails after stitching)
     -

``ahb_irq`` is cleared by a fabric reset at once and by a core reset two to three ``fab_clk`` cycles later, when the low level has passed its synchronizer.

Pixel and deflection streams
----------------------------

Both streams transfer on a rising edge of ``core_clk`` with valid and ready high. ``pix_ready`` and ``dfl_valid`` come from flops. ``pix_valid`` may change in any cycle, and a beat is taken only in a cycle with ``pix_ready`` high.

``pix_ready`` may fall without a transfer. It is low while ``CTRL.CAPTURE_EN`` is clear, while ``STATUS.RESTORE_NEEDED`` or ``STATUS.MBIST_ACTIVE`` is set, and while the half that capture fills is still full. It falls one beat early at the end of a half when the other half is full, because a beat may still be in the port register. It is high in seek, where beats are taken and discarded, unless the half that capture fills is still full.

Once ``dfl_valid`` is high it stays high, with ``dfl_data`` unchanged, until the transfer. Only a core reset takes it low without a transfer. A correction set is 91 words for beams 0 to 90 in order, and bit 32 is set on beam 90 only. The words of a set need not come in consecutive cycles.

AHB-Lite slave
--------------

The slave decodes a 4 KB window on ``ahb_haddr[11:0]``. It takes an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. It accepts only word transfers (``ahb_hsize`` = 2) at word-aligned addresses. Any other transfer ends at once with the two-cycle ERROR response, without reaching the core. IDLE and BUSY transfers get a zero-wait OKAY. HBURST, HPROT and HMASTLOCK are not used and are not ports.

Every accepted transfer crosses to the core domain, so it has wait states, typically nine ``fab_clk`` cycles for a register read and eleven for a register write at the functional clocks. A table access adds the cycles that it waits for the pipeline (see the collisions below). A refused access, for example a write of 0 to ``PITCH``, crosses in the same way and ends with the two-cycle ERROR response where an accepted one would end with OKAY. ``ahb_hrdata`` is zero except in the last cycle of a read.

A write is complete in the core before its OKAY is returned: the register holds the new value, the table word is written or the commands have been issued. A read that follows therefore sees the write. Before a response is released, the fabric side checks that the core has stayed out of reset since it took the request, and the core acts on a write only if it still sees the request two ``core_clk`` edges after capturing it. The fabric reset reaches the first stage of the core side's synchronizer within 4 ns, so a fabric reset that clears part of the request bundle before the core captures it is seen at the next core edge and the write is dropped. Both checks keep a reset from turning a transfer into a wrong one.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Content
   * - 0x000 to 0x3FF
     - Registers, of which 0x000 to 0x07C are decoded
   * - 0x400 to 0x7FF
     - Beam table, word ``w`` at ``0x400 + 4w`` (``w`` 0 to 255, of which 0 to 181 are used)
   * - 0x800 to 0xFFF
     - Offset table, entry ``n`` bits 31:0 at ``0x800 + 8n`` and bits 63:32 at ``0x804 + 8n`` (``n`` 0 to 255, of which 0 to 239 are used)

The unused table words can be written and read back like the others. Neither the pipeline nor a re-run reads them.

Registers
---------

Every register can be read at any time, MBIST included. Unlisted addresses below 0x400 (0x068, 0x06C and 0x080 to 0x3FC) read 0 and ignore writes with OKAY, and so do writes to read-only registers. Bits outside the listed fields read 0 and are ignored on a write. A register write either acts completely or, when it is refused, ends with ERROR and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42505431
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - See the table of ``CTRL``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x2400
     - See the table of ``STATUS``
   * - 0x00C
     - ``COMMAND``
     - WO
     -
     - See the table of ``COMMAND``, reads 0
   * - 0x010
     - ``PITCH``
     - RW
     - 0x3E80
     - Bits 15:0, nominal pitch in unsigned Q12.4 pixels (1,000 at reset)
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0x4000
     - Bits 15:0, least score of a usable peak
   * - 0x018
     - ``FORGET``
     - RW
     - 0x7EB8
     - Bits 15:0, forgetting factor in unsigned Q1.15 (0.99 at reset)
   * - 0x01C
     - ``P_INIT``
     - RW
     - 0x01000000
     - Bits 31:0, diagonal of ``P`` after ``EST_CLEAR``, signed, units of 2^-24
   * - 0x020, 0x024, 0x028, 0x02C
     - ``T11``, ``T12``, ``T21``, ``T22``
     - RW
     - 0
     - Bits 31:0, estimated terms, signed, units of 2^-16 pixel
   * - 0x030, 0x034, 0x038, 0x03C
     - ``S11``, ``S12``, ``S21``, ``S22``
     - RW
     - 0
     - Bits 31:0, applied matrix, the terms copied at the start of the last correction set
   * - 0x040
     - ``MAG_DELTA``
     - RO
     - 0
     - Bits 31:0, magnification minus one, signed, units of 2^-24
   * - 0x044
     - ``ROTATION``
     - RO
     - 0
     - Bits 31:0, rotation, signed, units of 2^-24 radian
   * - 0x048
     - ``PITCH_EST``
     - RO
     - 0
     - Bits 15:0, estimated pitch in unsigned Q12.4 pixels
   * - 0x04C
     - ``UPDATE_COUNT``
     - RO
     - 0
     - Bits 15:0, updates ended since the core reset, wrapping from 65,535 to 0
   * - 0x050
     - ``CAPTURE_INDEX``
     - RO
     - 0
     - Bits 7:0, index of the pair whose first beat was written last
   * - 0x054
     - ``TAG_ERRORS``
     - RO
     - 0
     - Bits 15:0, captured pairs with a tag error, saturating at 65,535
   * - 0x058
     - ``MBIST_RESULT``
     - RO
     - 0
     - Bits 13:0, fail bit of each SRAM: strip SRAM ``6 half + 2 slot + s`` (``s`` 0 reference, 1 search) in bits 11:0, offset table bit 12, beam table bit 13
   * - 0x05C, 0x060, 0x064
     - ``P11``, ``P12``, ``P22``
     - RW
     - 0x01000000, 0, 0x01000000
     - Bits 31:0, estimator ``P``, signed, units of 2^-24
   * - 0x070, 0x074, 0x078, 0x07C
     - ``B11``, ``B12``, ``B21``, ``B22``
     - RW
     - 0
     - Bits 31:0, base matrix of the update whose first pair the estimator took last, used by re-runs

The reset values of ``P11`` and ``P22`` are fixed and do not follow ``P_INIT``.

.. list-table:: ``CTRL``
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``CAPTURE_EN``
     - Capture runs. Clearing it drops a partly captured pair and puts capture in seek.
   * - 1
     - ``IRQ_UPDATE_EN``
     - Interrupt on ``UPDATE_DONE``
   * - 2
     - ``IRQ_ERROR_EN``
     - Interrupt on ``TAG_ERROR``, ``OVERRUN`` or ``EST_FAULT``
   * - 3
     - ``IRQ_MBIST_EN``
     - Interrupt on ``MBIST_DONE``

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Set by
   * - 0
     - ``UPDATE_DONE``
     - W1C
     - The end of an update, when its pair 239 has passed the estimator and the figures are written. A re-run does not set it.
   * - 1
     - ``TAG_ERROR``
     - W1C
     - The last beat of a captured pair with a tag error
   * - 2
     - ``OVERRUN``
     - W1C
     - An update ending while a correction set is active
   * - 3
     - ``MBIST_DONE``
     - W1C
     - The end of a March test, once every fail bit is final
   * - 4
     - ``MBIST_FAIL``
     - RO
     - OR of ``MBIST_RESULT``
   * - 5
     - ``EST_FAULT``
     - W1C
     - A pair skipped because ``s <= 0``, in an update or a re-run
   * - 7:6
     -
     -
     - Read 0
   * - 8
     - ``BUSY``
     - RO
     - A strip partly or wholly in capture or in the strip buffer, a pair in the strip reader, the lag array, the normalizer or the peak finder, or the estimator working on a pair, on the end of an update or on a re-run
   * - 9
     - ``MBIST_ACTIVE``
     - RO
     - A March test running
   * - 10
     - ``RESTORE_NEEDED``
     - RO
     - A core reset. Cleared when a correction set has sent its last word.
   * - 11
     - ``SET_ACTIVE``
     - RO
     - A correction set running, from the cycle after it is asked for to the transfer of its last word
   * - 12
     - ``RERUN_ACTIVE``
     - RO
     - A re-run running
   * - 13
     - ``CAPTURE_SEEK``
     - RO
     - Capture in seek, waiting for a beat with bit 15 set and row 0

A write to ``STATUS`` clears each W1C bit written as 1. If an event and the clearing write of the same bit fall in one cycle, the event wins. ``MBIST_ACTIVE`` clears one core cycle before ``MBIST_DONE`` is set, so wait for ``MBIST_DONE`` rather than for ``MBIST_ACTIVE`` to fall.

``ahb_irq`` is high while ``UPDATE_DONE`` and ``IRQ_UPDATE_EN``, or ``TAG_ERROR``, ``OVERRUN`` or ``EST_FAULT`` and ``IRQ_ERROR_EN``, or ``MBIST_DONE`` and ``IRQ_MBIST_EN``, are set. It reaches the port through the fabric's synchronizer, two to three ``fab_clk`` cycles after the core sets or clears it, so it is already low in the last cycle of the write that clears its cause.

.. list-table:: ``COMMAND``
   :header-rows: 1

   * - Bit
     - Name
     - Action
     - Refused while
   * - 0
     - ``RERUN``
     - Runs the estimator from its present state over offset-table entries 0 to 239 with ``B11`` to ``B22``, then writes the figures
     - The estimator works, or MBIST runs
   * - 1
     - ``SEND_SET``
     - Starts a correction set
     - ``SET_ACTIVE``, or MBIST runs, or ``EST_CLEAR`` or ``RERUN`` is in the same write and an update ends in the cycle of the check
   * - 2
     - ``EST_CLEAR``
     - Sets the terms to 0, ``P11`` and ``P22`` to ``P_INIT`` and ``P12`` to 0
     - The estimator works
   * - 3
     - ``MBIST_START``
     - Starts a March test of all 14 SRAMs
     - MBIST runs, ``BUSY``, ``CAPTURE_EN`` set, ``SET_ACTIVE``, an update ends in the cycle of the check, or ``RERUN`` or ``SEND_SET`` in the same write

"The estimator works" means that it is busy with a pair, with the figures at the end of an update or with a re-run, which ``STATUS.BUSY`` includes. Between the pairs of an update the estimator is idle. A write acts once for each bit set. A write of 0 does nothing and ends with OKAY. If any bit of a write is refused, the write ends with ERROR and no bit acts. Otherwise the bits act in the order ``EST_CLEAR``, ``RERUN``, ``SEND_SET``, ``MBIST_START``, one a core cycle, with the refusal checked once, in the cycle of the first.

Other writes that end with ERROR and change nothing:

* ``T11`` to ``T22``, ``P11`` to ``P22`` and ``B11`` to ``B22`` while the estimator works
* ``S11`` to ``S22`` while ``SET_ACTIVE``
* ``PITCH`` or ``FORGET`` with bits 15:0 zero, because both are divisors
* ``CTRL`` with ``CAPTURE_EN`` set while MBIST runs
* any table access while MBIST runs, read or write

``EST_CLEAR``, ``CTRL`` writes that leave ``CAPTURE_EN`` clear, and writes of ``PITCH``, ``THRESHOLD``, ``FORGET``, ``P_INIT``, the terms, ``P``, the base and the applied matrix are allowed while MBIST runs.

Offset table entry
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - x offset, signed, 1/256 pixel
   * - 31:16
     - y offset, signed, 1/256 pixel
   * - 47:32
     - Best score
   * - 54:48
     - Beam
   * - 57:55
     - Edge
   * - 58
     - Edge peak flag
   * - 59
     - Low score flag
   * - 60
     - Zero variance flag
   * - 61
     - Tag error flag
   * - 63:62
     - 0

A re-run skips an entry with any of bits 61:58 set or with an edge of 6 or 7.

Beam table words
----------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 15:0
     - Bits 31:16
   * - ``2b``
     - ``nx``, nominal x of beam ``b``, signed Q4.12 in units of the pitch
     - ``ny``, nominal y, the same format
   * - ``2b + 1``
     - ``tx``, x trim of beam ``b``, signed, 1/256 pixel
     - ``ty``, y trim, the same format

Both tables have undefined contents after a core reset, and every word reads 0 after a passing March test.

Collisions
----------

Tables
~~~~~~

The offset table serves, in this order of priority, the pipeline's write of a pair's entry, the estimator's reads during a re-run, and the AHB window. An AHB request that lost a cycle wins the next one over the estimator, and the pipeline never writes in two cycles in a row, so an AHB access waits at most one pipeline access. The beam table serves the deflection unit's reads first and the AHB window second, with the same rule. Each table takes one access a cycle, and a read returns what the table held after every access granted before it.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AHB write and the pipeline's write of the same entry in one cycle
     - The pipeline writes first, so the AHB half stays and the other half holds the pipeline's data. An AHB write granted before the pipeline's write is overwritten by it.
   * - AHB read and the pipeline's write of the same entry in one cycle
     - The read returns the pipeline's data
   * - AHB write of one half of an entry
     - Only that half changes
   * - AHB write of an entry during a re-run
     - The re-run sees the new value if it has not read that entry yet
   * - Pipeline write during a re-run
     - Cannot happen. The estimator takes no pair during a re-run, and the pipeline writes an entry only in the cycle the estimator takes its pair.
   * - AHB write of a beam-table word during a correction set
     - The set uses the new value if it has not read that word yet, so one beam can mix an old word with a new one
   * - Capture writing a strip SRAM that the strip reader reads
     - Cannot happen. The reader works only on a full half, and capture writes only the other half.
   * - Any table access while MBIST runs
     - ERROR, the table is not touched

Registers and commands
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - W1C write and the event of the same ``STATUS`` bit in one cycle
     - The event wins and the bit stays set
   * - ``SEND_SET`` and the end of an update in one cycle
     - One set is sent
   * - End of an update while a set is active
     - ``OVERRUN`` is set, and a set with the newest terms starts as soon as the active one has sent its last word
   * - A set asked for (by ``SEND_SET``, or by the end of an update or of the active set) while the estimator writes a pair's terms, after ``t11`` and before ``t22``
     - ``SET_ACTIVE`` is set at once, and the set starts in the cycle after the write of ``t22``, so it copies the pair's new terms
   * - ``RERUN`` in the cycle the estimator takes a pair
     - The pair goes first, and the re-run starts when that pair, or the end of the update that it closes, is done
   * - ``RERUN`` between the pairs of a running update
     - Accepted. The estimator takes no pair until the re-run ends, so the peak finder holds its result and the pipeline, and then ``pix_ready``, stall without losing a beat. The re-run reads the entries as they stand, and the update goes on from the terms and ``P`` that the re-run leaves.
   * - ``EST_CLEAR`` and ``RERUN`` in one write, with the estimator taking a pair in the ``EST_CLEAR`` cycle
     - The clear acts and the pair is processed from the cleared state. ``RERUN``, issued a cycle later, is kept, and the re-run starts when that pair, or the end of the update that it closes, is done. The write ends with OKAY.
   * - ``SEND_SET`` after ``EST_CLEAR`` or ``RERUN`` in one write, with an update ending in the cycle of the first bit
     - ERROR, and no bit acts. The update's own set is sent.
   * - ``MBIST_START`` in the cycle an update ends
     - ERROR, nothing starts. The update's set is sent.
   * - A term write or ``EST_CLEAR`` accepted in the cycle an update ends and its set starts
     - The set copies the terms a cycle after its start, so it sends the written or cleared terms instead of the update's
   * - ``RERUN`` and ``SEND_SET`` in one write
     - The set copies the terms from before the re-run has changed them
   * - Write of ``S11`` to ``S22`` in the cycle a set is asked for
     - Accepted, then replaced by the copy of the terms
   * - Write of ``T11`` to ``T22`` or ``P11`` to ``P22`` in the cycle the estimator takes a pair
     - The write lands first, and the pair uses it
   * - Write of ``B11`` to ``B22`` in the cycle the estimator takes the first pair of an update
     - Accepted, then replaced by the update's base matrix
   * - Write of ``B11`` to ``B22`` between the pairs of an update
     - The update's later pairs use the written value
   * - Write of ``THRESHOLD`` while a pair is in the peak finder
     - A pair is compared with the value held when its fit ends
   * - Write of ``FORGET`` or ``PITCH`` while the estimator works
     - Each step reads the register when it runs, so one pair, or the figures of one update, can use both values. Each division of step 7 reads ``FORGET`` when it runs. Write them with ``BUSY`` clear if that matters.
   * - Write of ``P_INIT``
     - Used by the next ``EST_CLEAR`` only
   * - ``CTRL.CAPTURE_EN`` cleared while a pair is captured
     - The partly captured pair is dropped, including a beat already in the port register. Complete pairs of a half that is not full stay in the buffer and keep ``BUSY`` set until capture fills the half or the core is reset.
   * - ``MBIST_START`` while capture runs or a pair is in the pipeline
     - ERROR, nothing starts

Capture in seek starts a pair on the first beat that carries bit 15 and row 0, whichever strip and column it belongs to. Set ``CAPTURE_EN`` while the upstream is between updates, or the first pairs are taken out of step and flagged with tag errors until you clear and set it again.

Bridge and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two AHB transfers back to back
     - The second waits until the first handshake has returned to idle on both sides, so the core sees them in order and one at a time
   * - A transfer pending when the core enters reset
     - ERROR, whichever phase of the handshake it is in, except that a response that the fabric captured before it could see the reset completes with OKAY and the data from before the reset, at most three ``fab_clk`` cycles after the reset. A write that the core completed before its reset stays done.
   * - A transfer while the fabric side sees the core in reset
     - ERROR. From one ``fab_clk`` cycle before ``core_rst_n`` rises until the core's reset ends, a transfer may end with ERROR or wait and be handled normally.
   * - A fabric reset during a transfer
     - The slave's outputs are cleared (``ahb_hreadyout`` high, ``ahb_hresp`` low) with the fabric half of the bridge, and the transfer has no valid response, even when the reset comes in the last cycle before the completing edge. The master must discard it. A read that the core had issued completes without effect. A write is acted on only if the core still saw the request two ``core_clk`` edges after capturing it, and is dropped otherwise. The core's acknowledge of either is dropped.
   * - A transfer while the fabric is in reset
     - The slave answers OKAY without acting, so the master must start no transfer before a fabric reset has ended
   * - A transfer in the first cycle after a reset ends
     - Handled normally, possibly with a few more wait states while the handshake settles
   * - A core reset during a correction set or a beat
     - ``dfl_valid`` and ``pix_ready`` go low at once. The beams already transferred stay with the sequencer, and the rest of the set is not sent.
   * - A core reset during a March test
     - The test stops, every fail bit clears and the SRAM contents are undefined

A reset ends on the second rising edge of its own clock after its pin rises, when its reset synchronizer releases. Hold each reset low for at least 8 ``fab_clk`` cycles (107 ns, or 14.6 ``core_clk`` cycles) with both clocks running, so that the other domain sees it through its own synchronizer and the handshake is cleared on both sides. The resets may be asserted alone, together or in any order.

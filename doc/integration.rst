Chautauqua-BPT integration notes
================================

Chautauqua-BPT is one flat IHP SG13G2 macro, top module ``bpt``, with 14 SRAMs, a 137 MHz core clock ``core_clk`` and a 75 MHz AHB-Lite fabric clock ``fab_clk``. The chip places one of them in its detection processor. The pixel stream enters on the west edge, the corrections leave on the east edge, and the AHB-Lite slave, test, clocks and resets sit on the south edge. A corner of the outline is left empty for the chip's process and temperature monitor.

The block is not signed off. The latest routed database is run M5, release 1.1 (record "Runs M1 to M5: later SRAM clocks and splits of long wires in the second repair round" in the run table), a ``make signoff`` of commit bf0aca4 with the same floorplan, pins, taps, chains and grid plan as runs J1, J7 and L4 (release 1.0, commit 69bf5f5). Figures that name M5, L4 or J7 come from those runs; the others come from run J1 (record "Run J1: the designed trees routed, and the trials on its database") and were not derived again: the macro placement, pin spans and taps are the same in all four, while the clock arrival ranges at the port registers are J1's. All were built from the synthesized netlist of commit 9ab8ebd, which holds the current RTL. The ports, registers and the outcome of every collision are given in the interface description, and the function in the specification.

Views
-----

``make views`` writes the hand-off views of the routed database into ``build/views``, and ``make views-check`` reads each of them back. Both ran on run J1, on run J7 (its steps one by one) and in the ``make signoff`` of runs L4 and M5, and the check passed on all four.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/views``
     - State
   * - Layout
     - ``bpt.gds``
     - Run M5. DRC is clean; LVS shows 1 short of signal wires with the supplies, which is open. Some shapes reach 0.63 um past the die in runs J1, L4 and M5 (see Outline).
   * - LEF abstract
     - ``bpt.lef``
     - Run M5. The outline is the die, and the ten TopMetal2 taps are its only supply pins.
   * - Netlist with scan chains
     - ``bpt.v``, and ``bpt_pg.v`` with supply pins
     - Run M5
   * - Parasitics
     - ``bpt_nominal.spef`` (the flow's extraction), and sign-off's extraction of each corner in ``bpt_slow_1p08V_125C.spef``, ``bpt_typ_1p20V_25C.spef`` and ``bpt_fast_1p32V_m40C.spef``
     - Run M5
   * - Timing models
     - ``bpt_slow_1p08V_125C.lib``, ``bpt_typ_1p20V_25C.lib`` and ``bpt_fast_1p32V_m40C.lib``
     - Run M5
   * - Constraints
     - ``bpt_func_<corner>.sdc`` and ``bpt_scan_shift_<corner>.sdc`` for each of the three corners
     - Run M5, standing alone

The constraints in ``constraints/`` count the port budgets from the mean clock arrival at the port registers, which procedures of the sign-off installation find on the routed tree. The stand-alone files carry that arrival, read with the nominal extraction, as plain numbers against the clock edge at the pin, so any timer can read them.

The check read the LEF in OpenROAD and KLayout (243 pins, the ten TopMetal2 taps among them as five USE POWER and five USE GROUND pins, and the outline equal to the die), the GDS in KLayout, each model in OpenSTA (243 pins), the netlist with supply pins in OpenROAD, and the netlist with the nominal SPEF and each stand-alone SDC in OpenSTA. In mode ``func`` at the slow corner this gives, on run M5, a worst setup slack of -1.234 ns and a worst hold slack of +0.073 ns, and +0.022 ns of hold at the fast corner (run L4: -1.451, +0.157 and +0.024 ns). Sign-off, on its own extraction, gives -1.41 ns of setup and +0.065 and +0.041 ns of hold on M5, so the stand-alone files are optimistic at the slow corner by about 0.18 ns of setup and 8 ps of hold, and pessimistic by 19 ps of hold at the fast corner.

The timing models cover mode ``func`` only, rest on the nominal extraction and carry no on-chip variation. For the chip's sign-off, time the block from its netlist with sign-off's SPEF of each corner and the stand-alone constraints, which hold the 5% derate.

Outline
-------

The die and the core are the same rectangle, 2,167.2 um wide (east to west) and 1,443.96 um high, 3,129,350 um2, with its origin at the south-west corner. Every figure on this page is in the block's own coordinates, with the block placed in R0. The block has no margin inside its outline, since the Metal1 followpin rails and the TopMetal1 stripes run to the edge, and some of its shapes reach past it. In the GDS of run J1 the TopMetal1 stripes end up to 0.63 um past the north and south edges, the Metal5 via pads 0.31 um and the Metal1 rails 0.22 um, and the n-well of the edge cells reaches 0.24 um past the west and east edges. The LEF outline is the die and does not show them, so keep the chip's own shapes clear of the die by these distances and the layer's spacing.

Signals route on Metal2 to Metal5 inside the block, and its power grid uses Metal1, Metal5 and TopMetal1. TopMetal2 carries only the ten supply taps, so the chip can run its supply feed over the block on TopMetal2, each net clear of the other net's taps.

.. list-table:: Macros in run J1 (um)
   :header-rows: 1

   * - SRAMs
     - x
     - y
     - Orientation
   * - Strip buffer half 0 (west stack), six 256x64
     - 10.0 to 794.5
     - 441.3 to 1,434.0
     - search MX, reference R0
   * - Strip buffer half 1 (east stack), six 256x64
     - 1,372.3 to 2,156.7
     - 291.3 to 1,284.0
     - search MX, reference R0
   * - Offset table, 256x64
     - 10.0 to 794.5
     - 10.0 to 128.8
     - MX
   * - Beam table, 256x32
     - 1,740.4 to 2,157.1
     - 10.0 to 128.8
     - MX

Pins
----

Signal pins sit on the die edge, on Metal3 for the west and east edges (0.72 x 0.2 um) and on Metal2 for the south edge (0.2 x 0.72 um), at least two tracks apart. The floorplan script (flow/floorplan.tcl) fixes the span of each edge, and the pin placer chooses each pin's place inside it, so the place of a single pin can move from run to run. Only ``core_clk`` is placed by the script itself. Take the exact places from the LEF abstract of the database that you integrate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Span allowed by the floorplan (um)
     - Span in run J1 (um)
   * - ``pix_valid``, ``pix_ready``, ``pix_data[63:0]``, ``pix_tag[15:0]``
     - West, Metal3
     - y 138 to 431
     - y 362.9 to 430.9
   * - ``dfl_valid``, ``dfl_ready``, ``dfl_data[39:0]``
     - East, Metal3
     - y 138 to 281
     - y 246.1 to 280.6
   * - ``ahb_*``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``
     - South, Metal2
     - x 804 to 1,730, 1 um clear of every TopMetal1 stripe
     - x 809.3 to 1,187.5
   * - ``core_clk``
     - South, Metal2
     - On the center line of the lag-array column, moved east off any TopMetal1 stripe
     - x 1,083.8, beside the root buffer of the designed clock trunk

Supply taps
-----------

The block is fed only through its TopMetal2 taps, five for each of VDD and VSS. There are no supply pins on the other layers. Each tap is 50 um along the edge and 12 um deep, and VDD lies west of VSS at every site with 10 um between them. The sites are centered at W/6, W/2 and 5W/6 on the north edge and at W/4 and 3W/4 on the south edge, with W = 2,167.2 um. The grid script (flow/grid.tcl) draws them, and the positions below are those of run J1.

.. list-table::
   :header-rows: 1

   * - Site
     - VDD, x (um)
     - VSS, x (um)
     - y (um)
   * - North, W/6
     - 306.2 to 356.2
     - 366.2 to 416.2
     - 1,431.96 to 1,443.96
   * - North, W/2
     - 1,028.6 to 1,078.6
     - 1,088.6 to 1,138.6
     - 1,431.96 to 1,443.96
   * - North, 5W/6
     - 1,751.0 to 1,801.0
     - 1,811.0 to 1,861.0
     - 1,431.96 to 1,443.96
   * - South, W/4
     - 486.8 to 536.8
     - 546.8 to 596.8
     - 0 to 12.0
   * - South, 3W/4
     - 1,570.4 to 1,620.4
     - 1,630.4 to 1,680.4
     - 0 to 12.0

Under the taps, vertical TopMetal1 stripes of 5 um at a pitch of 36.12 um (W/60) cover the whole block, and each tap sits on two whole stripes of its own net. Connect all ten taps. The supply is 1.2 V nominal, with timing signed at 1.08 V (slow) and 1.32 V (fast).

The power-virus run draws 74.52 mW at the typical corner (sign-off's power table of run M5, over the virus window of 271,797 to 276,517 ns; L4: 74.83 mW). At 1.25 times that power, the project's static analysis (``scripts/ir_drop.tcl``, ``make ir-drop``) gives a worst drop of 18.51 mV (1.54%) on VDD and 24.69 mV (2.06%) on VSS, against 2% (24 mV), so the block misses this target on VSS by 0.69 mV in run M5 (L4: 17.97 and 19.88 mV, pass). The VSS hot spot is a balance buffer beside the strip reader's two largest clock leaves in the bottom row of the west stack's lowest channel, whose power rose with their long wires to registers south of the stack (runs/r18_repair_on_extraction.rst). The worst drops sit on strip-reader clock buffers and the rows of the read registers in the lowest channel of the west stack, between the strip SRAMs, whose rails reach the TopMetal1 stripes through via stacks within 60 um of the channel's far end and at every eighth stripe. In run J1, with those rails fed from the far end alone, the same analysis gave 73.76 and 71.46 mV. Sign-off's own analysis at the virus power gives 0.58% (6.97 mV) on M5. The project's analysis holds every tap at its ideal voltage, so the chip's own drop up to the taps adds to these figures, and the chip and the block must share the limit between them.

Keep-out
--------

The north-east corner, x 2,017.2 to 2,167.2 um and y 1,293.96 to 1,443.96 um (150 x 150 um), is left to the chip's process and temperature monitor. It has no rows, a placement blockage, and a routing obstruction on Metal1 to Metal5, and in run J1 no cell and no signal wire lies in it. The block's nearest SRAM (half 1, slot 2, reference) ends 10 um below it. The monitor's own wires can leave the area through the north and east edges of the block.

The block's TopMetal1 grid does cross the keep-out. Four VDD stripes, 5 um wide from x 2,042.46, 2,078.58, 2,114.70 and 2,150.82 um, and four VSS stripes from x 2,030.22, 2,066.34, 2,102.46 and 2,138.58 um run over it from south to north. The monitor must accept them above it. The block's drop analysis includes no load there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty, setup and hold
     - Insertion delay, slow corner (run M5)
   * - ``core_clk``
     - 137 MHz (7.299 ns)
     - 25 MHz (40 ns)
     - 220 ps and 50 ps
     - 4.04 ns, against a budget of 2.0 ns (run L4: 4.09 ns)
   * - ``fab_clk``
     - 75 MHz (13.333 ns), asynchronous to ``core_clk``
     - 25 MHz (40 ns), the same source as ``core_clk``
     - 400 ps and 50 ps
     - 2.69 ns, against a budget of 2.0 ns (run L4: 2.69 ns)

The insertion delays are from the clock-budget script on run M5 with sign-off's slow extraction; the latest ``core_clk`` pin is a strip reader register, and the SRAM clock pins arrive earlier than the registers by design. Sign-off's mean clock arrival at the port registers on run M5 is 3.05 ns for ``core_clk`` and 2.54 ns for ``fab_clk`` at the slow corner, and 1.36 and 1.05 ns at the fast corner, with a port skew of 0.44 ns on ``core_clk``. The following port-register ranges are run J1's. Read from J1's database with sign-off's extraction of each corner, the 152 registers on ``core_clk`` port paths see the clock 3.07 to 3.98 ns after the ``core_clk`` pin, the 8 clock gates on those paths 2.13 to 2.54 ns, and the 83 registers on ``fab_clk`` port paths 2.55 ns after the ``fab_clk`` pin at the slow corner. At the fast corner the same are 1.33 to 1.79 ns, 0.97 to 1.16 ns and 0.95 ns. These are the latest arrivals at the slow corner and the earliest at the fast corner, with the 5% derate of the constraints. Run J1 is the first routed run of the designed clock trunk, whose spine buffers take 1.28 to 1.35 ns each over long wires at the slow corner. Treat all these figures as those of one database that will change.

Drive each clock pin like any other input, from a buffer no weaker than ``sg13g2_buf_4``. The two functional clocks are asynchronous. Every crossing between them is in the AHB bridge and is bounded by a maximum delay of one period of the destination clock.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's port registers, not from the clock pin. Your chip's clock tree must therefore deliver the clock to the registers outside that talk to the block at the same time as it reaches the block's port registers, which means balancing the block's insertion delay above. The registers on port paths lie within 0.44 ns of their mean in run J1 (sign-off's port skew, limit 0.5 ns).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode ``func``, input delay (min, max)
     - Mode ``func``, output delay (min, max)
     - Mode ``scan_shift``
   * - ``pix_valid``, ``pix_data``, ``pix_tag`` in, ``pix_ready`` out
     - ``core_clk``
     - 0.0, 2.9 ns
     - 0.0, 2.9 ns
     - 0.0, 16.0 ns both ways
   * - ``dfl_ready`` in, ``dfl_valid``, ``dfl_data`` out
     - ``core_clk``
     - 0.0, 3.65 ns
     - 0.0, 3.65 ns
     - 0.0, 16.0 ns both ways
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready`` in, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` out
     - ``fab_clk``
     - 0.0, 6.0 ns
     - 0.0, 6.0 ns
     - 0.0, 16.0 ns both ways
   * - ``scan_in`` in, ``scan_out`` out
     - ``core_clk``
     - 0.0, 2.9 ns
     - 0.0, 2.9 ns
     - 0.0, 16.0 ns both ways
   * - ``test_mode``, ``scan_en``
     - 
     - Held at 0
     - 
     - Held at 1
   * - ``core_rst_n``, ``fab_rst_n``
     - 
     - At most one period of their own clock (7.299 and 13.333 ns) to the reset synchronizers, and 4 ns from ``fab_rst_n`` to the first stage of the core side's copy of the fabric reset, no hold check
     - 
     - Held at 1

The input delay is the time that the chip may take outside the block, from the clock edge to the pin. The output delay is the time that the chip needs outside the block, from the pin to the edge that captures it. With the setup uncertainty this leaves 4.18 ns inside the block for a pixel port, 3.43 ns for a deflection port and 6.93 ns for an AHB port. The minimum of 0 means that the chip must hold an input until the clock edge and may capture an output with a hold time of zero. Both budgets are the same in the constraints and in sign-off's configuration (signoff/bpt.toml and its limits). In run J1 the deflection outputs missed that output hold by up to 0.10 ns at the fast corner (40 of the 85 outputs); in run L4 output hold is met at every corner (worst +0.094 ns at ``pix_ready``, fast corner).

Every input is timed as driven by an ``sg13g2_buf_4``, and every output as loaded with 10 fF (about two gate inputs and 100 um of wire). A weaker driver or a heavier load spends part of the budget. ``test_mode`` and ``scan_en`` are constants in each mode, so they must be static while the block works.

Resets
------

Each reset is active low and asynchronous. It clears its domain at once and is released through a two-flop synchronizer in its own domain, so the domain leaves reset on the second rising edge of its own clock after the pin rises (at most 14.6 ns later for ``core_clk`` and 26.7 ns for ``fab_clk`` at the functional clocks). With ``test_mode`` high the synchronizers are bypassed and the pins drive the flops' resets directly.

Hold each reset low for at least 8 ``fab_clk`` cycles (107 ns, or 14.6 ``core_clk`` cycles) with both clocks running. Either clock may run below its functional frequency, at any ratio and phase, and each reset is then held for the longer of 8 ``fab_clk`` cycles and 14.6 ``core_clk`` cycles. The table gives what that length must cover.

.. list-table::
   :header-rows: 1

   * - Reset
     - What must happen while it is low
     - Cycles it takes
   * - ``core_rst_n``
     - The core domain clears
     - None, it is asynchronous
   * - 
     - The fabric sees the core in reset through its own two-flop synchronizer
     - 2 ``fab_clk`` edges, 3 when the first stage goes metastable
   * - 
     - The fabric ends a pending transfer with ERROR and waits for the acknowledge to be low
     - 1 to 2 more ``fab_clk`` cycles
   * - ``fab_rst_n``
     - The fabric domain and the slave's outputs clear
     - None, it is asynchronous
   * - 
     - The core sees the request drop and the fabric in reset through its two-flop synchronizers
     - 2 to 3 ``core_clk`` edges
   * - 
     - The core finishes the access in flight (at most four command cycles, or one table access behind one pipeline access) and returns to idle
     - About 6 more ``core_clk`` cycles

The resets may be asserted alone, together and in any order. A core reset alone leaves the AHB slave working, and every transfer ends with ERROR while the fabric sees the core in reset. A fabric reset alone leaves the pipeline working. The AHB master must start no transfer before a fabric reset has ended, because the slave answers OKAY without acting while it is held in reset. A transfer in the first cycle after either reset ends is handled normally. From one fab_clk cycle before core_rst_n rises until the core's reset ends, a transfer may end with ERROR or wait and be handled normally.

Scan
----

Every flop is a scan flop with a reset, and the SRAMs are outside the chains. The chains are stitched after placement (``build/stitch/chains.txt`` lists their members in order).

.. list-table::
   :header-rows: 1

   * - Chain
     - Run J1
     - Contents
   * - 0
     - 852 flops and one lock-up latch
     - 130 fabric flops from ``scan_in[0]``, the ``sg13g2_dllrq_1`` lock-up latch, then 722 core flops to ``scan_out[0]``
   * - 1 to 7
     - 851 flops each
     - Core flops only, stitched by location

The latch passes the fabric segment's last bit while ``fab_clk`` is low and adds no shift cycle. Another stitching can move a flop between chains, so take the lengths from the chain report of the netlist that you test, not from this page.

To shift:

#. Drive ``test_mode`` and ``scan_en`` high. Every clock gate opens, and both reset pins act on the flops directly.
#. Drive ``core_clk`` and ``fab_clk`` in phase from one 25 MHz shift clock. The scan_shift constraints time the two clocks as one, and the lock-up latch relies on it.
#. Pulse both resets low if you want a known start, then hold them high for the whole load, since the constraints of the shift mode assume them released.
#. Change ``scan_in`` and strobe ``scan_out`` at the falling edge, half a cycle away from every capture. The ports have 16 ns on each side in the shift mode.
#. Shift 852 cycles to load or unload every chain (34.1 us at 40 ns). ``make scan-sim`` shifts a flush and a pseudo-random pattern through all eight chains of the latest database and compares each output with its input delayed by the chain length. On run J1 it passed on all eight.

The constraints hold the two modes ``func`` and ``scan_shift`` only. A capture cycle with ``test_mode`` high and ``scan_en`` low is not a mode of its own, so the reset bypass and a capture at the tester's clock are not timed.

Memory test
-----------

The March C- test runs on all 14 SRAMs in parallel through their BIST ports, at ``core_clk``, and is started and read over AHB. It is not reachable from the scan pins. It needs the pipeline idle and capture stopped.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expect
   * - Stop capture
     - Write ``CTRL`` with ``CAPTURE_EN`` clear, and ``IRQ_MBIST_EN`` set if you want the interrupt
     - OKAY
   * - Wait for the pipeline
     - Read ``STATUS`` until ``BUSY`` and ``SET_ACTIVE`` are clear
     - A half that capture left partly filled keeps ``BUSY`` set until capture fills it or the core is reset
   * - Start
     - Write ``COMMAND`` with ``MBIST_START`` alone (0x8)
     - OKAY, and ``MBIST_ACTIVE`` set. ERROR means that a condition above was not met.
   * - Wait
     - Read ``STATUS`` until ``MBIST_DONE`` is set, or wait for ``ahb_irq``
     - Table accesses, ``RERUN``, ``SEND_SET`` and setting ``CAPTURE_EN`` end with ERROR meanwhile
   * - Read the result
     - Read ``STATUS.MBIST_FAIL`` and ``MBIST_RESULT``
     - 0 when every SRAM passes, otherwise one bit per failing SRAM
   * - Clear the flag
     - Write ``STATUS`` with bit 3 set
     - ``ahb_irq`` low by the end of the write

From the cycle in which the command acts, the test takes 2,565 ``core_clk`` cycles to ``MBIST_DONE``, which is 18.7 us at 7.299 ns. This follows from the controller's sequence (2 cycles to enter, 2,560 operations of ten per word over 256 words, and 3 to leave), and the bench's ``mbist`` run accepts 2,560 to 2,700 cycles from the start of the command write. Add the AHB transfers around it. ``MBIST_ACTIVE`` clears one cycle before ``MBIST_DONE`` is set, so poll ``MBIST_DONE``. The fail bits stay until the next test starts or the core is reset.

After a core reset
------------------

A core reset clears everything in the core domain. In the RTL this is:

.. list-table::
   :header-rows: 1

   * - State
     - After the reset
   * - ``CTRL``
     - 0, so capture and all interrupts are off
   * - ``STATUS``
     - Sticky bits clear, ``RESTORE_NEEDED`` and ``CAPTURE_SEEK`` set
   * - ``PITCH``, ``THRESHOLD``, ``FORGET``, ``P_INIT``
     - Reset values
   * - Terms ``T11`` to ``T22``, applied matrix ``S11`` to ``S22``, base ``B11`` to ``B22``
     - 0
   * - ``P11``, ``P12``, ``P22``
     - 0x01000000, 0, 0x01000000
   * - ``MAG_DELTA``, ``ROTATION``, ``PITCH_EST``, ``UPDATE_COUNT``, ``TAG_ERRORS``, ``CAPTURE_INDEX``, ``MBIST_RESULT``
     - 0
   * - Pairs in capture, the strip buffer, the correlator and the estimator, a re-run, a correction set, a March test
     - Dropped
   * - Offset table and beam table
     - Not written by the reset, but a reset can cut an access short, so treat both as undefined

``pix_ready`` stays low until a correction set has been sent, so that the deflection sequencer is never left with a correction that the block has forgotten. To resume, with ``S`` and ``T`` from your last readout:

#. Write every beam-table word (182 words from 0x400), and ``PITCH``, ``THRESHOLD``, ``FORGET`` and ``P_INIT`` if you do not use their reset values.
#. Write ``T11`` to ``T22`` with the applied matrix ``S`` that the sequencer last received, then write ``COMMAND`` with ``SEND_SET``. The set copies the terms into ``S11`` to ``S22`` a cycle after it starts, so a value written into ``S11`` to ``S22`` beforehand is replaced.
#. Wait until ``SET_ACTIVE`` and ``RESTORE_NEEDED`` are clear.
#. Write ``T11`` to ``T22`` and ``P11`` to ``P22`` with the estimator's saved state, or write ``EST_CLEAR`` to start afresh. If you will use ``RERUN``, write the offset table and ``B11`` to ``B22`` too.
#. Write ``CTRL`` with ``CAPTURE_EN`` and the interrupt enables.

Capture then seeks the next beat with bit 15 set and row 0, so the upstream must start a new update without waiting for the correction set of the interrupted one.

After a March test
------------------

A March test writes every word of all 14 SRAMs and ends with each word at 0 when it passes. It changes no register besides ``STATUS`` and ``MBIST_RESULT``. Before capture runs again:

* Write every beam-table word again, before the next correction set is sent (at the end of the next update, or on ``SEND_SET``). Until then a set would send each beam's correction as 0.
* Leave ``RERUN`` alone until an update has written the offset table again, or write the table yourself. A zeroed entry has no flag and edge 0, so a re-run would fit it as a measured offset of 0.
* Write ``CTRL`` with ``CAPTURE_EN``. Capture seeks the first pair of an update, and the estimator, the applied matrix and ``RESTORE_NEEDED`` are as they were before the test.

After a fabric reset
--------------------

A fabric reset clears only the AHB slave and the fabric half of the bridge. The pipeline and every register keep running and keep their values. A transfer that was in flight has no valid response, and a write in it may or may not have been done (see the interface description), so read back what it was meant to change.

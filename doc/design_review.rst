Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it. Each row is a fault that they showed with a failing case, the fix taken into the specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs (``test=workload`` and so on). The second table holds the cases of a later review of the same plan.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In the fifth pass at 18 units nine units are gated while their hold registers still hold pass 4 results, and after a pair's last pass every unit is gated, so the last results never drain and the update never ends.
     - serious
     - The hold chain has its own clock gate, open while any result remains.
     - ``test=workload`` checks the last pair of the run in the offset table; ``test=update`` checks the set after a full update.
   * - R2
     - With one window register per search row a row change needs two fresh words, so a row takes 68 cycles and a pair 5,440, over the 5,400 goal.
     - serious
     - A shadow window per search row, filled during the previous row. ``pair_cycles`` is the steady-state interval between offset-table writes from the fourth pair on.
     - ``test=workload`` prints ``pair_cycles``, held to the goal by sign-off.
   * - R3
     - A virus that writes and reads every strip SRAM in every cycle cannot occur in function.
     - serious
     - The virus window is an interval in which capture streams a half at one beat a cycle while all units compute passes 1 to 4 and the estimator works.
     - ``test=virus``, with the SRAM accesses per cycle in its run record.
   * - R4
     - At 18 units a fifth pass of two rows would score ``dy = +5`` from row 24, which is never written, and that score could win.
     - minor
     - Only the first nine units work in the fifth pass, the others are gated and their reads suppressed, so 81 scores are made.
     - ``test=corr``, a pair with true offset ``dy = +4``.
   * - R5
     - No unit summed the reference, and one register would be overwritten by the next pair while the last pass drains.
     - minor
     - The reader sums the reference in the first pass and keeps the sums with the pair.
     - ``test=corr``, back-to-back pairs with different references.
   * - R6
     - The measured offsets are residuals after the corrections sent, so fitting them alone settles at half the drift or oscillates in closed loop.
     - serious
     - The estimator adds the correction back and fits ``M = I + A``.
     - ``test=closed`` and the model's closed-loop test.
   * - R7
     - A peak finder that keeps only the running best loses the upper neighbor of a later best.
     - serious
     - The previous and current rows of scores are kept, with results drained row by row.
     - ``test=corr``, a secondary peak earlier in raster order.
   * - R8
     - A set stalled by ``dfl_ready`` across an estimator update could mix two matrices, and the end of an update was not tied to its last pair.
     - serious
     - A set copies the terms at its start, an update that ends during a set sets ``OVERRUN`` and its set follows, and the update-start flag travels with its strips.
     - ``test=stalls``.
   * - R9
     - A reset of one domain cleared a bridge bundle while the other side still held the handshake, giving OKAY with zero data or a zeroed write.
     - serious
     - See the second table, case 1, which replaced this fix.
     - ``test=resets``, each reset in each cycle of a read and a write.
   * - R10
     - MBIST started while the pipeline ran would drop beats and break the SRAM rule of no access around an ``A_BIST_EN`` change.
     - serious
     - MBIST starts only when idle with capture stopped, and the enables are low around each change.
     - ``test=mbist`` and the wrappers' assertions.
   * - R11
     - Choosing ``LAG_UNITS`` nearest 32,000 cells could pick 9 units, which take 9,360 cycles a pair.
     - reported serious
     - No change. The requirements accept 9 to 27 units.
     - First synthesis run record.
   * - R12
     - The cell ceiling of 64,000 lets synthesis hold up to 96,000 cells.
     - reported serious
     - No change. The ceiling guards against a runaway netlist, and the size is held by the sizing rule.
     - First synthesis run record.
   * - R13
     - The lag array does not fit the center column at 70% with other units beside it.
     - serious
     - The column holds only the lag array and its windows, and the first placement reports each region's density.
     - First placement run record.
   * - R14
     - The first outline gives 48% utilization, not 53%.
     - serious
     - Utilization is defined precisely and the outline derived from it.
     - The floorplan check in CI.
   * - R15
     - VDD and VSS taps centered on the same points short, and a 50 um tap can miss every stripe of its net.
     - minor
     - The taps of a site lie side by side, and the TopMetal1 pitch puts two stripes of each net under each tap.
     - The floorplan check in CI and the IR run.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fabric reset just before a core edge cleared core-side bridge flops and the request bundle asynchronously, which could leave the core's handshake in a state with no exit or run a write at a wrong address.
     - serious
     - Each domain sees the other's reset only through its own two-flop synchronizer, for assertion and release. No flop is cleared by the other domain's reset, and bundles are captured locally after their control is stable.
     - ``test=resets`` and the crossing check of sign-off.
   * - 2
     - A core reset alone zeroes the stored matrix while the sequencer keeps its corrections, so the next set removes them and offsets can leave the search range.
     - serious
     - Terms, ``P`` and the applied matrix are readable and loadable. After a core reset capture stays stopped until a correction set has been sent.
     - ``test=resets``.
   * - 3
     - A re-run over an unchanged table added back the matrix of the set sent after the update, not the one in force when its frames were taken.
     - serious
     - The applied matrix is latched at each update's first beat and kept with that update's table as the base matrix (``B11`` to ``B22``).
     - ``test=replay`` and ``test=closed``.
   * - 4
     - A core reset during a beam-table read can corrupt an SRAM word, and software would keep the table.
     - serious
     - Both tables are undefined after a core reset, and software reloads the beam table before capture or a set.
     - Specification rule, exercised in ``test=resets``.
   * - 5
     - A core reset mid-update left a pair waiting in a half that never fills, or dropped the set that the upstream waits for.
     - serious
     - After a core reset capture discards beats until an update start, and the upstream starts a new update without waiting.
     - ``test=resets`` and ``test=tags``.
   * - 6
     - Nothing kept the pipeline and AHB off the SRAMs while MBIST ran, so capture enabled mid-test lost beats and table writes were lost with OKAY.
     - serious
     - While MBIST runs ``pix_ready`` is low, and table accesses, capture enable and the commands end with ERROR.
     - ``test=mbist``.

.. list-table:: Review of the first full pass (run G4), with the state after runs J7, L4 and M5
   :header-rows: 1
   :widths: 5 30 32 33

   * - Case
     - Finding
     - Action
     - Covered by, and state
   * - G1
     - The column is over the 70% bound after the clock trees, with the estimator and normalizer in it, while the stacks' channels are far below it.
     - The area of each unit by region is reported at placement and after the trees (flow/regions.tcl). Placement into the planned regions was tried in seven forms; the placer diverges with region groups, and the scripted form cost 50% more wire and an overflow of 263,038, so it is off.
     - Runs H0a to H0g and H2. Still open: the column is at 75.5% after the trees (H3, the trees of J1).
   * - G2
     - The clock tree is not designed: the pin sits at the column's corner, the root is driven unbuffered, insertion reaches 4.8 ns and balancing uses delay cells.
     - Pin on the column's centre line, root buffer at the pin, spine buffers, a tap at each mouth and unit region, the tool's trees below the taps (flow/trees.tcl). ``scripts/clock_budget.tcl`` measures insertion and skew for each clock and mode, and fails on G4.
     - ``make clock-budget`` (fails on G4: 4.71 ns, 1,292 ps; on J1: 4.48 ns, 1,258 ps; on J7: 3.83 ns, 1,578 ps; on L4: 4.09 ns, 2,272 ps, 933 ps between registers alone; on M5: 4.04 ns, 1,735 ps), runs H2 to H4, J1 and J4 to J7. Repeaters on every trunk branch over 300 um (J4) took the root-to-spine delay from 1.6 to 1.95 ns to 0.84 ns at global route. Still open: insertion 3.83 ns, since balancing brings every leaf to the deepest gated leaf; the skew figure of J7 is an SRAM clock kept early on purpose (G6), and J6, with the SRAM clocks balanced, gave 929 ps; the trunk's non-default rule comes off before global routing. Since 59518cd each clock gate is copied so that every copy drives one cluster of its registers through a buffer beside it, at the depth of the leaf buffers, and each tap gets one delay chain before the finer balancing (balancing cells 2,350 against N3's 2,700; latest leaf 2.16 ns at the trees' estimate against 2.48 ns); since ac6f02c clock nets route on Metal4 and Metal5 only (register clocks 2.19 to 3.20 ns at run R7's global route, against 2.28 to 4.63 ns with all layers, R5); since 98a01b7 a sink joins only a tap that it reaches without crossing an SRAM (runs/r20_gate_copies.rst). Still open: insertion about 2.2 ns at the trees' estimate, over the 2.0 ns budget, and not yet measured by ``make clock-budget`` on a routed block of this flow.
   * - G3
     - Recovery fails by 2.18 ns on the core reset tree.
     - A buffered tree of clusters with the synchronizer at its middle (flow/trees.tcl), without an RTL change.
     - Fixed: recovery +1.68 ns at sign-off in run J1, +2.16 ns in run J7. The resets runs are unchanged and pass, on RTL and on J1's netlists.
   * - G4
     - Nothing repairs timing or electrical rules after the clock trees.
     - Repair after the trees on placement parasitics. Repair on the global routes was tried incrementally (H3, H4) and with a whole second routing (H5), and lost to the routing both times, so it is off. The routing repair (``make eco``, ``make eco_route``) repairs on sign-off's extraction of the routed database, then routes the whole block again globally and in detail; it is in the chain to the GDS since commit 48c3799. Incremental detailed routing of the changed nets alone did not converge (G4, J1), nor did detailed routing on guides of the changed nets alone (K1). A second round (``make eco2``, ``make eco2_route``, since commit 69bf5f5) repairs on sign-off's extraction of the first round's routed block, keeps every wire it need not change, and routes only the nets it touched, globally around the kept wires with the layer adjustments off and three congestion iterations (with 30 the touched nets went round the column, run L1), then in detail. A third round (``make eco3``, ``make eco3_route``, since commit 6e435aa) repairs on sign-off's extraction of the second round's routed block the same way, after moving the clock buffers of the rows beside an SRAM into the channels and taking the gates of failing paths off their detours (runs N1 to N3, runs/r19_third_repair_round.rst).
     - Runs H3 to H5, the ECO trials on G4 and J1 (runs/r14_j1_routed.rst) and runs K1 to K5 (runs/r16_routed_eco.rst): on C2's routed database the repair reached setup -0.84 ns and hold +0.21/+0.05 ns by its own estimate; K4's routed figures are in its record. Runs L1 to L4 (runs/r17_second_repair_round.rst): the first round's closing figure had rested on the placement estimate of every net; with the second round, run L4 (release 1.0) reads setup -2.01 ns (TNS -211.3 ns) and hold met at every corner in both modes at sign-off. Runs M1 to M5 (runs/r18_repair_on_extraction.rst): the second round also makes the SRAM clock buffers delay cells and splits the nets whose extracted wire breaks a slew or capacitance limit; run M5 (release 1.1) reads setup -1.41 ns (TNS -79.3 ns) with hold met. Still open until the routed block meets setup.
   * - G5
     - Global routing overflows by 679 and runs with ``-allow_congestion``.
     - Routing budget of each channel and the column (``make routing-budget``). The channels' supply stacks and the SRAM grid's Metal5 straps came off the channels.
     - Runs H3, H4, J1 (overflow 365), J7 (318), L4 (389 at the routing stage, 568 and 466 at the two repair rounds' global routes, which ``make routing-overflow`` now reads too) and M5 (389, 568, 686). Region adjustments over the channels, CUGR and critical nets were tried at global route (J5b to J5d) and lost. Still open. ``make routing-overflow`` fails the sign-off target on any overflow; the chain goes on to the GDS so that the other checks are judged.
   * - G6
     - Hold fails by 0.48 ns at SRAM mask and address pins.
     - Hold repair after the trees in both modes, and in the ECO; the SRAM clock pins are left out of the balancing (flow/cts.tcl).
     - Both: the pins need 1.1 to 1.3 ns of hold at the slow corner, and the SRAM clocks arrived up to 1.2 ns after the launching registers, since they were balanced to the latest leaf (in J4 by a chain that stood 400 um from the pins). Instead of hold buffers, the SRAM clocks now keep their tap tree's earlier latency. In J7 no SRAM pin is among the hold misses. Run J7: -0.69 ns slow, -0.53 ns fast, on scan paths between the lag array and the strip reader (J6, SRAM clocks balanced beside their pins: -0.54 ns at an SRAM write-data pin). Fixed in run L4 by the second round of the routing repair, whose hold repair in both modes reads sign-off's extraction (662 hold buffers): hold +0.138 ns slow, +0.091 ns typical, +0.042 ns fast in both modes at sign-off, and output hold +0.094 ns at the fast corner. The early SRAM clocks now cost setup instead: L4's worst setup path ends at an SRAM's ``A_MEN``, whose clock arrives 2.1 ns before the launching strip-reader register's. Run L6 (scratch, not in the chain) made the 14 SRAM clock drivers delay cells in a third repair round on L4 and repaired hold again: setup -1.46 ns at sign-off with hold met. The second round does so since e8d5587 (run M1: setup -1.47 ns, hold met; run M5: hold +0.065, +0.059 and +0.041 ns).
   * - G7
     - 1,274 pins over slew, 20 over capacitance (``u_reg_file.forget[9]``), one SRAM output at 68 fF.
     - Slew and capacitance repair after the trees, and in the ECO.
     - The SRAM inputs' fanout buffers are sized up before global routing (1,779 of 1,976 SRAM pins over slew at J3's global route hung on an ``sg13g2_buf_1``). Run J7: 219 pins over slew (J1: 1,006), 20 over capacitance, one SRAM ``A_DOUT`` at 68.9 fF at the fast corner; the worst slews are on the scan enable's fanout tree, which mode func does not repair. The routing repair now repairs the scan enable's tree with the scan enable free, in both rounds. Run L4: 155 pins over slew (worst SRAM ``A_DIN`` at 1.93 ns against 0.595 ns), 19 over capacitance (worst the offset table's SRAM ``A_DOUT[44]`` at 120.3 fF against 64 fF). The SRAM inputs sat on channel nets routed two to four times their placement length, which ``repair_design`` cannot see; the second round now splits every net that sign-off's extraction finds over a limit (964ad29, 94dbbee). Run M5: no pin over slew, one over capacitance (``A_DOUT[43]`` at 64.8 fF against 64 fF), clock-pin slew 222 ps on 10 registers beyond an SRAM from their leaf. Still open.
   * - G8
     - Routing, DRC, LVS and antenna markers at the channels and in the column.
     - The channel's supply stacks and Metal5 straps came off (G5).
     - Run J7: DRC clean (J1: 2), 6 rule markers, all shorts of signal wires with the supplies (J1: 15 with 7 shorts), LVS 2 shorts at those shorts, 11 antenna nets. Run L4: DRC clean, 14 rule markers, all shorts with the supplies (13 on Metal4 at the west stack's channels, 1 on Metal2 at x 876 um in the estimator's logic, the same as J7's), LVS 2 shorts at those shorts, 1 antenna net. Run M5: DRC clean, 18 rule markers (14 Metal4, 4 Metal2), LVS 1 short, no antenna net. The Metal4 shorts lie on nets whose global route crosses an SRAM, where the SRAM's supply pins and bands leave no vertical track (runs/r18_repair_on_extraction.rst; run M4 showed it on new nets). DRC and antennas fixed; routing and LVS still open.
   * - G9
     - Three mutants survive.
     - Each is argued equivalent below; no test can kill them.
     - Bench monitor runs and two formal proofs, listed below.

Surviving mutants
-----------------

Three mutants of sign-off's draw survive every bench run. Each was simulated on a patched copy of the RTL through all ten bench runs with a monitor on every port, the strip reader's outputs and the estimator's terms. The mutated signal differed internally in each run that reached it, and no monitored value differed from the unchanged RTL. The arguments below show why no test written from the specification can kill them. The design is not changed for them.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Mutant
     - Why no output can differ in mode func
     - Shown by
   * - The estimator's divisor gate clocked on the inverted clock (``u_estimator.u_divisor_gate``)
     - With ``scan_en`` low the gate still gives one rising edge in each cycle whose enable is set, half a cycle early. The enable and the divisor's inputs come from rising-edge registers, so the divisor loads the same value. It loads only in the write of ``S`` and in DIV_LOAD, and in both of those cycles its only reader, the divide adder, feeds registers that take their load branch. A core reset clears the divisor in both versions. The difference is a half-cycle timing path for static timing, not a change of function.
     - Written argument and the bench monitor. A formal proof of the estimator did not finish in 20 minutes.
   * - ``square_shadow`` of search row 0 in the strip reader never reset
     - The shadow is read only when ``square`` loads, in the cycle after a window load. Every window load comes at the row change and follows, in the same row, the eight shifts that rewrite all eight entries, and the row counter starts below those shifts after any reset. So no entry left from before a reset is ever read.
     - Written argument, the bench monitor in ``test=resets``, and an unbounded proof (SymbiYosys with PDR) on a copy of the strip reader that at least eight fills follow the last reset before every load. The proof fails as expected when the property asks for nine fills.
   * - The reference read slot of the strip buffer loading on every cycle (``ref_rd_en`` stuck at 1 in ``ref_slot_stage1``)
     - Reference read data is used only two cycles after its read, while the reader is active, and in that cycle both versions load the slot of that read. A slot loaded in an idle cycle never reaches a consumer. With 9 lag units the reference and search reads coincide, so the SRAM accesses are unchanged. The estimator's reads of a pair's base matrix go through the same stage and are also used two cycles after their read, so the argument holds for them; the proof below was run before those reads were added and has not been repeated.
     - Written argument, the bench monitor, and a PDR proof that the second stage's slot equals the unchanged design's whenever read data is used. The proof fails as expected when it compares one stage too early.

The formal harnesses add probe outputs to a copy of the strip reader, so they are not kept beside the RTL. Sign-off still lists the three as survivors, since it reads no proof.

Weaknesses of the command and register interface
--------------------------------------------------

Completing the interface description against the RTL showed the cases below. W1, W2 and W7 are mended in the RTL (see the specification's changes after the freeze), and the runs named beside them failed before the change and pass after it. The others were found by reading the RTL and have not been simulated; each stays open until it has a failing bench run and a fix, or is accepted in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 55 15 25

   * - Case
     - Behaviour
     - Shown by
     - Status
   * - W1
     - A ``COMMAND`` write with ``EST_CLEAR`` and ``RERUN`` together lost the re-run, with an OKAY response, if the estimator took a pair in the ``EST_CLEAR`` cycle. The refusal is checked once, before the later bits issue, and the estimator ignored a re-run while it was busy. The estimator now keeps such a re-run and starts it when the pair is done.
     - bench run ``test=commands``, assertion ``a_rerun_kept``
     - mended
   * - W2
     - A ``SEND_SET`` sent as a later bit of the same write was dropped, with OKAY, if an update's correction set started in the cycle of the check, and an ``MBIST_START`` could start beside that set. Both are now refused then.
     - ``make update-commands``, assertions ``a_set_free`` and ``a_mbist_free``
     - mended
   * - W3
     - An ``EST_CLEAR`` or a term write accepted in the cycle in which an update ends goes into that update's correction set, since the set copies the terms one cycle after its start (a change after the RTL freeze, listed in the specification).
     - reading
     - open, listed
   * - W4
     - A ``RERUN`` between the pairs of a running update is accepted. It stalls the stream, and the update then continues from the re-run's state.
     - reading
     - open, listed
   * - W5
     - Seek locks onto any beat with tag bit 15 set and row 0, also in the middle of a row or in the search strip. Every later pair then carries a tag error until ``CAPTURE_EN`` is toggled. The specification allows this.
     - reading
     - accepted by the specification
   * - W6
     - An ``S`` write in the cycle in which a set is asked for, or a ``B`` write in the cycle in which the estimator takes the first pair of an update, is overwritten, with OKAY.
     - reading
     - open, listed
   * - W7
     - A correction set that started while the estimator wrote a pair's terms (45 cycles from ``t11`` to ``t22``) copied a mix of old and new terms into ``S``, from a ``SEND_SET`` while pairs flow or as the follow-up set after an overrun. Such a set now waits, active, until ``t22`` is written.
     - bench runs ``test=commands`` and ``test=update``
     - mended

Faults found after release 1.2
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 55 15 25

   * - Case
     - Behaviour
     - Shown by
     - Status
   * - F1
     - At 27 lag units the strip reader squared the first search word of row 2 one cycle before its shadow word had landed, so the offsets (-4, -2), (-4, 1) and (-4, 4) got a wrong sum of squares and a wrong score. The squares now start once the last row's shadow has landed.
     - ``make lag-units`` (18 and 27 units)
     - mended
   * - F2
     - A short update whose first pair waited in the strip buffer while a second update started was fitted with the second update's base matrix, since one pending base served every update. The base now stays with its pair in the buffer until the estimator has read it.
     - bench run ``test=bases``, assertion ``a_base_fetch``
     - mended
   * - F3
     - A fabric reset that clears part of the request bundle just before the core captures it was bounded only by the fabric period on its way to the core side's synchronizer, so the core could act on a partly cleared write. That path is now bounded at 4 ns, which leaves 3.3 ns of the core period before the edge at which the write check must see the reset.
     - ``make reset-bound-placed`` in CI (+2.79 ns at the slow corner on the placed block of run C4; the constraints before the change fail it) and ``make reset-bound`` on the routed block (+2.96 ns on run U's routing stage with sign-off's extraction)
     - mended in the constraints; met on run U's final database (``make reset-bound`` in U's ``make signoff``, with sign-off's extraction, a pass; that run's log is lost and its record gives no figure)

Weaknesses of the flow found in runs
------------------------------------

Found while reading the runs J3 to J9 (runs/r15_trunk_repeaters.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 55 15 25

   * - Case
     - Weakness
     - Shown by
     - Status
   * - F1
     - The channel placement took each channel's members in an order that changed from run to run, so no run's placement could be repeated.
     - a clean checkout placing differently from J3 on identical databases
     - fixed (members in name order); two placements then byte-identical
   * - F2
     - A make target run with another thread count in the same build folder runs every stage before it again and overwrites their databases.
     - J6 and J7's build folders
     - by design of the stamps; the README warns of it
   * - F3
     - Macro pins were located at the macro's origin, so an SRAM's clock balancing chain stood 400 um from its pins and the split of clock nets by extent cut the SRAM's own clock net.
     - J4's global route
     - fixed
   * - F4
     - An SRAM's clock buffer could hang on another SRAM's buffer, putting one SRAM behind the other.
     - J3's clock trees
     - fixed
   * - F5
     - The scan enable's fanout tree is repaired in no mode, since mode ``func`` holds the scan enable constant; at sign-off it holds the worst slews (5.2 ns) and antenna ratios.
     - J7's sign-off
     - open, listed
   * - F6
     - Every SRAM clock pin also gets an antenna diode at global routing.
     - reading ``flow/global_route.tcl``
     - open, listed
   * - F7
     - The global router blocks the top routing layer (Metal5) over every SRAM, since each SRAM obstructs the layer below it, although the SRAM leaves Metal5 free between the supply straps. Short of room in a channel, it then takes a few nets straight across an SRAM, through gcells without capacity, and the detailed router leaves Metal4 shorts there.
     - trials Q1 and Q2 at the routing stage's global route, S2's routing (runs/r22_reroute.rst)
     - open; a reroute stage after each repair round's routing routes the nets of its markers again (trials V1 and V2 and run W: 180, 195 and 195 markers to 0; trial V3 signs off routing, DRC and LVS clean)
   * - F8
     - The global router detours the core clock's trunk nets, which route on Metal4 and Metal5 only: on run W's routing stage the net of ``clkbuf_spine_high`` was guided to the die's east edge and routed 2,870 um for pins within a box of 536 by 363 um, and carried 0.607 pF on sign-off's extraction where the flow's estimate before routing gave it 0.040 pF. The west stack's tap then reaches its registers about 1.5 ns later than the flow's timing before routing shows, and the chain ends behind the strip reader's row gates on that branch break the port skew of the core clock (trial V3: 1.057 ns against 0.5 ns).
     - W's global route and sign-off's extraction of its routing stage, V3's final database (runs/r23_trunk_detours.rst)
     - the routing stage routes the trunk alone first and the first repair round keeps its wires (``flow/trunk.tcl``; trial B1 at the routing stage's global route: trunk 6,948 against 11,937 um, setup -1.24 against -1.38 ns, hold -0.05 against -0.41 ns, overflow 616 against 605; run B's routing stage on sign-off's extraction: chain ends clocked within 2.14 to 2.55 ns against W's 2.14 to 3.44 ns); not yet signed off. Trial A1 (chain ends on ungated flops) raised overflow and TNS and was not taken
   * - F9
     - Nets on SRAM pins break the kit's antenna rule on the GDS, where the SRAMs' own metal and gates stand and a diode or driver protects only from the metal that joins it, while the router's checker and sign-off's antenna group pass them: an SRAM's wire behind an input takes up to 41% of the limit, a diode 12 um from the pin can join only through a higher metal, and a repair that splits an SRAM input's net could leave the pin without a diode.
     - a GDS of 40ec72a made elsewhere (233 on Metal3 at an SRAM's ``A_BIST_ADDR[1]``), trial TA (runs/r25_sram_antennas.rst, runs/r26_antenna_stage.rst)
     - open, listed; the strict antenna check (``make antenna-strict``) reads the GDS that way; diodes stand beside every SRAM input and every cell input on an SRAM output in every stage that changes the netlist (``flow/diodes.tcl``); the router's checker leaves out the SRAM's own metal behind an input (trial TA: 188.35 against the strict check's 233.9 at the beam table's ``A_ADDR[0]``), so the antenna stage (``flow/antenna_eco.tcl``) adds it and buffers each SRAM input over 95% of a limit; no GDS of that flow yet

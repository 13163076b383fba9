# Chautauqua-BPT

Chautauqua-BPT is the beam pitch and rotation tracker of a 91-beam scanning electron microscope. It matches the overlap strips of all 240 neighbor pairs of the beam array, finds each pair's offset to 1/256 pixel, fits the 2x2 placement matrix of the array by recursive least squares, and sends a correction for every beam to the deflection sequencer. It is one flat IHP SG13G2 block, top module `bpt`, with 14 SRAMs, a 137 MHz core clock and a 75 MHz AHB-Lite fabric clock.

**The block is not signed off.** Run U, the first layout of the mended design through the flow's whole chain (`make NUM_CORES=8 signoff` from an empty build folder on the files of commit 25af297: the RTL of 6c006d5 and the flow of 54bc583), gives SIGNOFF FAIL: setup -0.67 ns on 97 endpoints (TNS -26.32 ns), 1 clock pin over its slew, 2 SRAM data inputs over slew and 3 SRAM outputs over capacitance, 40 router markers and 2 traced shorts on one net across the west stack's lowest search SRAM, 1 LVS short on the same net, fail or stay open, and the record check failed against N3's recorded figures (the record table now holds U's). Hold (+0.036 ns fast), recovery, the core clock's port skew (0.164 ns against 0.5 ns), DRC, antennas, power, IR, equivalence, the gate-level runs, bench, coverage and mutants pass. Of the own checks, scan shift, the four-state check, the gated share, throughput, the IR drop (VDD 19.57 mV, VSS 18.07 mV), the reset bound and the views pass; the clock budget (core insertion 3.07 ns), the global-route overflow and the virus window fail. `signoff/pending` lists U's misses. U's figures replace N3's only in this paragraph and in `signoff/pending`; the rest of this page still gives release 1.2's (runs/r24_set_copy_and_run_u.rst). Since commit 34fc3b5 the global router stops after 10 extra iterations, and run U2 of that flow was in its first repair round's routing when this page was written.

**Antennas at the SRAM pins are open.** Sign-off's antenna group and the router's checker pass nets on SRAM pins that break the kit's rule once the SRAMs' own metal and gates are counted and a diode or driver counts only from the metal that joins it: a GDS of 40ec72a, made elsewhere, holds one such net at 233 on Metal3 against 200. The strict antenna check (`make antenna-strict`, one of `make signoff`'s own checks) reads the GDS that way and holds every net to 200; its test on three small layouts runs in `make ci`. The router's checker reads an SRAM input's gate area from the SRAM abstract but leaves out the SRAM's own metal behind the pin, which the abstract gives as the pin's cumulative ratio (up to 70.2 against 200): on trial TA's routed block it reads the beam table's `A_ADDR[0]` at 188.35 on Metal3 where the strict check reads 233.9, the pin's diode joining only through Metal4. Every SRAM input gets a diode beside its pin and every cell input that an SRAM output drives gets one beside it, at the routing stage and again in each repair round (`flow/diodes.tcl`), and since commit 805d626 an antenna stage after the last reroute stage (`flow/antenna_eco.tcl`) adds each SRAM input's own ratio to the router checker's and gives each input over 95% of a limit a buffer beside it that drives that pin alone; on TA's block its screen finds exactly the two SRAM nets that the strict check finds there. No GDS of this flow exists, so the strict check has not run on one: run AN3, `make NUM_CORES=8 signoff` on da9217f, was in its first reroute stage's detailed routing when this page was written, about 2 h 45 min after it began, and on its first round's routed block the antenna stage's screen finds no SRAM input over the limit, and the strict check, on a GDS of that block streamed outside the flow, finds 12 nets over 200, all on standard-cell gates (worst 408 on Metal4), with three repair rounds, four reroute stages and the antenna stage still to follow (runs/r26_antenna_stage.rst). The routing stage and every round now stop the detailed router after its sixteenth iteration (commits d70c9d4 and da9217f). The item stands in `signoff/pending` as `antenna_strict`.

The latest release, 1.2, is commit 27243dd; its figures, which this page gives unless it says otherwise, come from run N3: `make NUM_CORES=6 signoff` in a clean checkout of commit 66c203e, the flow of this release (later commits change documents, records and pictures only, no input of a stage), whose build folder began as release 1.1's run M5. Every stage up to the second repair round's routing has the same inputs in 66c203e as in M5's commit bf0aca4, so make found them up to date by content and ran the rest: sign-off's extraction of the second round's routed block, the third repair round and its routing, the final database, the GDS, one whole `signoff run` and every own check. Sign-off gives SIGNOFF OPEN: slack (setup at the slow corner), clocks (clock-pin slew on 10 pins), electrical (one pin 0.88 fF over capacitance), routing (17 markers) and LVS (2 shorts) stay open; DRC, antennas, hold, recovery, power, sign-off's IR, the gate-level runs, equivalence and the record check pass. Of the own checks, scan shift, the four-state check, the gated share, throughput, the IR drop at 1.25 times the virus power, the views and the virus window pass, and the clock budget and the global-route overflow fail. Each miss is listed in `signoff/pending` with its figure and cause. Against release 1.1 (run M5, in the runs table) N3 is better in setup (-1.36 against -1.41 ns, TNS -66.1 against -79.3 ns, 227 against 293 endpoints), in the VSS drop (22.25 against 24.69 mV, now a pass) and in the router's markers (17 against 18), equal in DRC, antennas, capacitance (1 pin) and clock-pin slew (10 pins), and worse in LVS (2 shorts against 1) and in the fast corner's hold margin (+0.006 against +0.041 ns, met).

The RTL is frozen (see the specification; seven changes since, each with its reason) and passes its bench, mutants and coverage. The floorplan holds each SRAM pair's logic in its channel and runs every bus between the channels in the center column, on an outline fixed at 2,167.2 x 1,443.96 um. The core clock is a designed trunk from a pin on the column's center line, with repeaters on every branch longer than 300 um (flow/trees.tcl); the SRAM clocks stay at their tap tree's latency, ahead of the registers, until the second repair round delays them; the synchronized core reset is a buffered tree of clusters. After detailed routing, three rounds of repair on sign-off's extraction of the routed block run in the chain to the GDS: the first routes the whole block again, the second keeps every wire it need not change, makes the SRAM clock buffers delay cells, splits the nets whose extracted wire breaks a slew or capacitance limit, and routes only the nets it touched; the third, on the second's routed block, moves the clock buffers of the rows beside an SRAM into the channels, takes the gates of failing paths off their detours, repairs and routes only the nets it touched.

**Since release 1.2** the stages from global placement on have changed (commits 59518cd, ac6f02c, 74b22d2 and 98a01b7; runs/r20_gate_copies.rst): each clock gate is copied so that every copy drives one cluster of at most 8 registers, with one delay chain per tap ahead of the finer balancing; each clock sink joins the nearest tap that it reaches without crossing an SRAM; global placement is timing-driven; the fabric scan segment no longer ends on a synchronizer's first stage; a routing obstruction on Metal4 covers each SRAM; clock nets route on Metal4 and Metal5 only; and the repair rounds share their steps (`flow/round.tcl`, `flow/round_route.tcl`). Judged at the routing stage's global route against N3's stages, the first five took setup from -1.40 to -0.90 ns, TNS from -239 to -125 ns, hold from -0.62 to -0.38 ns and overflow from 389 to 253 (trials R1 to R7, before any repair on routed wires). Run R6, `make signoff` from an empty build folder at the default 8 threads, routed the block with 18 router markers (N3's stages: 23), all on two nets across an SRAM, one of them a clock net that the tap rule of 98a01b7 now keeps off it; its first repair round took sign-off's extraction of the routed block from -1.67 ns to +0.01 ns setup with hold met, before routing again (N3's first round: -0.77 ns). R6 was stopped there for run R8 on 98a01b7: its detailed routing left 12 markers, all on one signal net that the global router took over an SRAM's top edge, and its first repair round took sign-off's extraction of its routed block from -2.00 ns to +0.03 ns setup with hold met at both corners (+0.05 ns fast), before routing again. R8 had not reached the second and third repair rounds, the final database or sign-off when this page was written. Three RTL faults and a loose reset bound were then mended in one change of the design (commits 87bbeb2 and 2fe95f3; the specification's changes after the freeze and the design review's F1 to F3 and W1 and W2): the strip reader's squares at 27 lag units, a re-run lost beside `EST_CLEAR` and a later command bit meeting an update's end, the base matrix of a short update, and a 4 ns bound from `fab_rst_n` to the bridge's core-side synchronizer. Each clock-gate copy now drives its cluster through an `sg13g2_buf_2` (34b1df5), since the change had put the floorplan check's utilization at 56.7%, over its 56% (runs/r21_rtl_mends.rst). Release 1.2's netlist and layout predate this change and carry those faults. Run S2, `make signoff` on 34b1df5 from an empty build folder, reads -1.38 ns setup, TNS -105 ns, hold -0.41 ns and overflow 605 at the routing stage's global route, against R8's -2.92 ns, -147 ns, -0.27 ns and 242; its detailed routing left 180 router markers after the antenna pass, almost all Metal4 shorts of seven nets that the global router took across the lowest west search SRAM (R8: 12). Its first repair round took sign-off's extraction of the routed block from -2.30 ns to +0.03 ns setup with hold met at both corners, and its routing of the whole block left 195 markers after the antenna pass; the second round read -3.47 ns on sign-off's extraction of that block and repaired it to -0.41 ns (TNS -16.75 ns) with hold met, and its global route of the touched nets around the kept wires overflowed by 1,245. The global router blocks Metal5 over every SRAM, since the SRAM obstructs the layer below it (design review F7; trials Q1 and Q2), so that a net short of room in a channel crosses an SRAM. Since then the reroute stages (commits ca7dc83 to 84b1ef2, `flow/reroute.tcl`) take out the wires of every signal net that a router marker names and route those nets again, after each repair round's routing; on S2's routing stage and first round's routing they took 180 and 195 markers to 0 (trials V1 and V2). Trial V3 ran the final database, the GDS and one whole `signoff run` on V2's database, the first sign-off of a layout of the mended RTL, outside the flow's chain (the second and third rounds did not run): routing, DRC and LVS are clean, and antennas, IR, power, equivalence, the gate-level runs and 17 other groups pass; setup (-3.395 ns), hold (-0.81 ns), slew (192 SRAM data pins), capacitance (15 pins) and the core clock's port skew (1.057 ns against 0.5 ns on 2 port registers) fail. The second round's timer finds the same setup, hold, slew and capacitance misses on S2's block before its repair and none but -0.41 ns of setup after it; the port skew, which N3 met, is not a target of any round (runs/r22_reroute.rst). S2 was stopped in its second round's routing for run W, `make signoff` on the current flow with S2's stages up to the first round's routing: its first reroute stage took that routing's 195 markers to 0, and its second round repaired sign-off's extraction from -3.40 to -0.41 ns. The second round's detailed routing of its touched nets then took 3 h 12 min for its first pass, most of it on one thread in the west stack, and left 206 markers after 20 iterations (176 after the eleventh); its pass after the antenna repair read 400 markers in its nineteenth iteration, and W was still routing when this page was written. Trial Z runs the same chain with the rounds' routing at 10 iterations: its second round's routing took 92 min and left 387 markers on 117 nets, and its second reroute stage left 174 of them after 10 iterations where the first had left none, so that the third round will read a block with shorts (runs/r23_trunk_detours.rst). The core clock's port skew that V3 fails comes from the routed trunk: the global router detours the trunk nets (the high spine's net routed 2,870 um for pins within a box of 536 by 363 um, 0.607 pF on sign-off's extraction against 0.040 pF in the flow's estimate), so that the west stack's tap reaches the chain ends behind the strip reader's row gates about 1.5 ns later than the flow's timing before routing shows (design review F8). Since commit 2c99875 the routing stage routes the 39 trunk nets alone before the other nets (`flow/trunk.tcl`), and the first repair round, which routes every other net again, keeps the trunk's wires: on W's clock trees (trial B1) the trunk took 6,948 um against 11,937 um, and the stage's global route read setup -1.24 against -1.38 ns, hold -0.05 against -0.41 ns and overflow 616 against 605. Run B, `make signoff` on 0fafec5 (the same flow, its report mended) with W's stages up to the clock trees, read the same figures at its global route; its routing kept the trunk's wires and left 109 markers (W: 180), and on sign-off's extraction of it the 16 chain ends are clocked within 2.14 to 2.55 ns (W: 2.14 to 3.44 ns) and the head of chain 6 at 2.29 ns (W: 3.14 ns). Its first repair round took setup from -3.36 to +0.01 ns and, keeping the trunk's wires, routed the other nets globally with an overflow of 855 (W: 861); B was in that round's detailed routing when this page was written. A fourth RTL fault was then mended (commit 6c006d5; the specification's changes after the freeze and the design review's W7): a correction set that started while the estimator wrote a pair's four terms copied a mix of old and new terms, and such a set now waits until the last term is written. Its bench runs `test=commands` and `test=update` failed before the change. That change alters the netlist, so B no longer carries the whole design and run U lays the mended design out again from synthesis with B's flow: its routing stage's global route overflowed by 323 (B: 616) at -3.73 ns setup, its detailed routing left 33 markers (B: 109), and its first repair round took sign-off's extraction of that routing from -3.74 to +0.09 ns with hold met (runs/r24_set_copy_and_run_u.rst). U was in that round's detailed routing when this page was written. So `make signoff` on the current commit builds a design that differs from release 1.2's and has not been through sign-off as a whole; the release's figures stay N3's until a run of the new flow replaces them.

![Routed layout, run N3](doc/layout.png)

The layout above is run N3's final database; `doc/layout_V3.png` is trial V3's, the mended RTL after the first repair round's routing and the reroute stage, drawn by `flow/picture.py` from its DEF. The congestion map below is N3's global route at the routing stage (overflow 389; the stage is run C2's, found up to date by content). Red gcells overflow on some layer. The three repair rounds route globally again (overflow 568 for the whole block, then 686 and 360 for the second and third rounds' touched nets around the kept wires), and those maps were not drawn.

![Congestion at global routing](doc/congestion.png)

The drop maps at 1.25 times the virus power, before and after the hot-spot fixes, and on the three releases (blue none, red at the 24 mV limit, white over it):

| Rail | Before: run J1, channels fed from their far end | After: run J7, channel stacks at every eighth stripe | Release 1.0: run L4 | Release 1.1: run M5 | Release 1.2: run N3, clock buffers off the SRAM-edge rows |
|---|---|---|---|---|---|
| VDD | `doc/ir_VDD.png`, 73.76 mV, fail | `doc/ir_VDD_J7.png`, 17.81 mV, pass | `doc/ir_VDD_L4.png`, 17.97 mV, pass | `doc/ir_VDD_M5.png`, 18.51 mV, pass | `doc/ir_VDD_N3.png`, 15.90 mV, pass |
| VSS | `doc/ir_VSS.png`, 71.46 mV, fail | `doc/ir_VSS_J7.png`, 19.30 mV, pass | `doc/ir_VSS_L4.png`, 19.88 mV, pass | `doc/ir_VSS_M5.png`, 24.69 mV, fail | `doc/ir_VSS_N3.png`, 22.25 mV, pass |

M5's worst VSS point was `clkbuf_balance_1287_0` at (458.8, 567.4) um, in the bottom row of the west stack's lowest channel beside the strip reader's clock leaves: the two rows beside an SRAM edge are the worst fed of the rails. The third repair round moves the clock buffers of those rows four to seven rows into the channel unless a sink lies beyond an SRAM (126 moved, 14 kept); N3's worst VSS point is a filler at that place (458.9, 567.0) um, 22.25 mV, and its worst VDD point the strip reader's leaf `clkbuf_4_2__f` (522.0, 563.7) um, one that stays since it drives registers beyond an SRAM (runs/r19_third_repair_round.rst).

`doc/ir_VDD_stacks.png` and `doc/ir_VSS_stacks.png` are an earlier trial on J1's routed database that added 333 supply stacks where the wires left room (VDD 60.33 mV, VSS 71.44 mV); the grid's stacks replaced it.

## Targets and results

Figures are run N3's (commit 66c203e) unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 137 MHz (7.299 ns), 220 ps setup uncertainty | sign-off WNS -1.36 ns, 227 endpoints, TNS -66.1 ns (worst: the clock-domain bridge's write-data registers to the deflection unit's clock-gate enables); -1.03 ns on the flow's own extraction; open | N3 |
| Placed WNS within 5% of the period | no worse than -0.365 ns (core), -0.667 ns (fabric) | core -0.24 ns at commit efb05a5 (P14); -0.82 ns after the clock trees, -1.40 ns at global route | P14, N3 (C2's stages) |
| Fabric clock | 75 MHz (13.333 ns), 400 ps setup uncertainty | met at sign-off | N3 |
| Recovery | 0 | +2.06 ns, met | N3 |
| Hold | 50 ps uncertainty, 0 at every corner | +0.062 ns slow, +0.067 ns typical, +0.006 ns fast, both modes; output hold +0.093 ns at the fast corner; met | N3 |
| Instances | about 32,000 | 38,101 logic cells at 9 lag units (sign-off's size); 60,043 placed cells with buffers and clock trees, fillers and decaps aside | N3 |
| Lag units | 9 to 27, nearest 32,000 instances | 9 | runs/r01 |
| Cycles a pair | at most 9,700 at the 9 lag units chosen | 9,363 measured, 9,360 by design; met | bench `test=workload` |
| Full update | 240 pairs | 2,248,967 cycles, 9,371 a pair (`scripts/throughput.sh`, pass) | N3 |
| Outline | 3:2; die area 3,129,000 to 3,130,000 um2 | 2,167.2 x 1,443.96 um (3,129,350 um2) | N3 |
| Keep-out, layers, pins, taps | north-east 150 x 150 um, Metal1 to Metal5 signals, pins by edge, five TopMetal2 taps a rail | held by `scripts/check_floorplan.py` | CI |
| Scan | eight chains balanced within one flop, lock-up latch | 852 + 7 x 851, one latch; the scan shift simulation shifts all eight (2,604 cycles) | N3 |
| Clock budget | insertion at most 2.0 ns, skew at most 150 ps between registers that share paths, slow corner, routed | core_clk 4.07 ns and 1,739 ps (an SRAM clock pin against the strip reader's registers; the register-only figure was not derived, L4's was 933 ps), fab_clk 2.69 ns and 23 ps; fail | N3 |
| Clock-gated flops | (reported) | 95.4% of 6,809 flops | M5 (N3 keeps its flops and clock gates; GATED SHARE PASS on N3) |
| No unknown control output after reset | four-state simulation | 0 unknowns, RTL and netlist | N3 |
| Bench, mutants, coverage | every run, 26 of 30 and 14 of 20 caught, 90% of lines and branches | 14 of 14 bench items, 28 of 30 and 19 of 20 mutants, 98.7% of lines and 97.1% of branches; the three survivors are argued equivalent in the design review | N3 |
| Gate-level runs, MBIST on the final netlist | every bench run on the synthesized and final netlists | 20 of 20, `test=mbist` and `test=resets` among them, with the kit's SRAM models | N3 |
| Global routing | no overflow | 389 at the routing stage (Metal2 73, Metal3 141, Metal4 52, Metal5 123), 568, 686 and 360 at the three repair rounds; open | N3 |
| Routing, antennas | no violation | 17 rule markers, all shorts of signal wires with the supplies (13 on Metal4 at the west stack's channels, 4 on Metal2 in the estimator's logic at x 877 um); no antenna net; routing open | N3 |
| DRC, LVS | clean | DRC clean; LVS 2 shorts where the router left shorts, opens, ports and devices pass; LVS open | N3 |
| Slew, capacitance | the kit's limits | no pin over slew; 1 over capacitance (the offset table's SRAM `A_DOUT[43]` at 64.88 fF against 64 fF) at the slow corner; clock-pin slew 224 ps on 10 pins at the typical corner; open | N3 |
| Virus power | (reported) | 74.55 mW at the typical corner over the window 271,797 to 276,517 ns | N3 |
| Static IR drop | 1.6% at the virus power, 2% at 1.25 times | sign-off: 0.56%, pass; `scripts/ir_drop.tcl` at 1.25 times: VDD 15.90 mV, VSS 22.25 mV against 24 mV, pass | N3 |

## Deliverables of this release

| Deliverable | What was run | What was not |
|---|---|---|
| Routed database, GDS, sign-off | run N3, `make NUM_CORES=6 signoff` in a clean checkout of 66c203e (build folder begun from M5's, stages found up to date by content), then `signoff run --only slack,power,bench,size,placement,parasitics,design --record` for runs/signoff.csv | a `make signoff` from an empty build folder of this commit (the last one, run C2, was of b24a52f, before the repair rounds) |
| Virus window and its activity | `make virus-activity` simulates the final netlist with the kit's cell and SRAM models, dumps the window (271,797 to 276,517 ns) to `build/virus/virus.vcd` and writes each unit's toggle rate and each SRAM's reads and writes to `build/virus/toggle_rates.tsv`. On run N3's final netlist: VIRUS PASS, every lag unit 0.31 to 0.33 toggles per net per cycle, strip reader 0.27, capture 0.22, normalizer 0.068, peak finder 0.0039, estimator 0.024 and iterating (17 operation steps, 172 divider steps); 5 of the 12 strip SRAMs write or read in the window (strip writes 1.0 a cycle, reads 0.28), as much as function allows (design review R3); the deflection unit and the beam table are nearly idle and MBIST is idle by design | |
| IR drop per rail, maps before and after | `scripts/ir_drop.tcl` (`make ir-drop`) on J1 (before), J7 (after), L4 (release 1.0), M5 (release 1.1, VSS over its limit) and N3 (release 1.2, after the clock-buffer move), and on J1 and M5 with the supply-stack trial | |
| MBIST on the final netlist | sign-off's gate-level runs (`make gatesim`), `test=mbist` and `test=resets` among its 20, on N3's final netlist, pass | |
| Hand-off views | `make views` and `make views-check` in N3's `make signoff` (see below) | |
| Integration notes | `doc/integration.rst`: outline, pins, taps, chains and views as in J1 and M5, M5's clocks, power and drop, J1's port-register clock arrivals | the figures of N3 (release 1.2) in the integration notes; they stay M5's |

`make views` writes into `build/views/` the GDS, the LEF abstract, a Liberty model of mode func for each corner, the netlist with and without supply pins, sign-off's SPEF of each corner beside the flow's nominal one, and stand-alone SDC files for each mode and corner, whose port budgets hold the routed tree's clock arrival as numbers. `make views-check` reads each back: the LEF in OpenROAD and KLayout, the GDS in KLayout, each model in OpenSTA, the netlist with supplies in OpenROAD, and the netlist with the SPEF and each stand-alone SDC in OpenSTA. On run N3 the check passes: 243 pins with five USE POWER and five USE GROUND taps on TopMetal2, the outline equal to the die in the LEF and the GDS, three models of 243 pins, and timing from the netlist, the nominal SPEF and each stand-alone SDC of -1.031 ns setup and +0.070 ns hold at the slow corner and -0.014 ns hold at the fast corner in mode func (sign-off: -1.36, +0.062 and +0.006 ns); the fast model thus shows a hold miss of 14 ps that sign-off's extraction does not. The views' timing rests on the nominal extraction, not sign-off's, and the models have no on-chip variation.

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is installed on the machine, not in this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the strict antenna check's test (`make antenna-strict-test`), `make lag-units`, `make update-commands`, `make reset-bound-placed`, the flow to detailed placement with the design checks in both modes, scan stitching with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make gds` | Synthesis and the flow's own stages to a placed database, to the clock trees, and on through routing and the routing repair to `build/final/bpt.gds` |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run signoff/bpt.toml` and the own checks below |
| `make lag-units` | One pair for each of the 81 offsets at 18 and 27 lag units, checked against the reference model (the bench runs at the 9 units of the block and may not set parameters) |
| `make update-commands` | Three full updates, each with a `COMMAND` write whose first bit meets the update's end: `EST_CLEAR` with `SEND_SET`, `EST_CLEAR` with `MBIST_START` and `RERUN` with `SEND_SET`, each refused with only the update's own set sent |
| `make reset-bound`, `make reset-bound-placed` | The bound of `fab_rst_n` to the first stage of the bridge's core-side copy of the fabric reset, and its slack at the slow corner, on the routed block with sign-off's extraction or on the placed one (CI); fails when the constraints allow that path more than the core period less 2 ns |
| `make xcheck` | Four-state simulation in Icarus of the RTL and the netlist: no control output unknown after reset |
| `make scan-sim` | Shift simulation of a flush pattern through all eight chains |
| `make gated-share` | Share of flops behind a clock gate |
| `make throughput` | A full 240-pair update on RTL |
| `make ir-drop` | Static IR drop per rail at 1.25 times the virus power, with a drop map of each rail, from sign-off's power table (`IR_ODB` picks another database) |
| `make clock-budget` | Insertion delay and skew between registers that share paths, for each clock in each mode, on the routed database with sign-off's slow extraction |
| `make routing-overflow` | Fails on any overflow of the routing stage's global route or of any repair round's |
| `make virus-activity` | Activity of the virus window from the final netlist, and each unit's toggle rate |
| `make antenna-strict` | Antenna check of `build/final/bpt.gds` with the SRAMs' own metal and gates, in a copy of the kit's antenna deck made in the build folder, where a diode or driver counts only from the metal that joins it and every net is held to the limit without a diode (200 on metal); lists each net over its limit with its lowest failing layer and ratio and the instance under each gate (`scripts/antenna_strict.sh`; it takes tens of minutes) |
| `make antenna-strict-test` | That check on three small layouts of one gate on a 300 um Metal2 wire: with no diode and with a diode joined only through Metal3 it must report 925 on Metal2, with a diode beside the gate it must pass (`tests/antenna`) |
| `make gatesim` | Sign-off's gate-level runs of the bench alone |
| `make views`, `make views-check` | Hand-off views and their read-back |
| `make eco` | Repair of the routed database on sign-off's extraction of it (slew, capacitance and fanout to the kit's limits with the scan enable free, clock drivers of slow clock pins, setup, hold in both modes), then global and detailed routing of the whole block again around the core clock trunk's wires, which the routing stage routed first (`flow/trunk.tcl`); in the chain to the GDS |
| `make eco2` | A second round of that repair on sign-off's extraction of the first round's routed block: it makes the SRAM clock buffers delay cells, splits the nets whose extracted wire breaks a slew or capacitance limit, gives far clock pins a buffer of their own, repairs, keeps every wire it need not change and routes only the nets it touched (`make eco2_route` routes them in detail); in the chain to the GDS |
| `make eco3` | A third round on sign-off's extraction of the second round's routed block: it moves the clock buffers of the rows beside an SRAM into the channels, takes the gates of failing paths off their detours (moved onto the line between their path neighbours, or copied there), repairs, removes chained rebuffer cells, repairs hold again on the legal places, keeps every wire it need not change and routes only the nets it touched (`make eco3_route` routes them in detail); in the chain to the GDS |
| `make reroute1`, `make reroute2`, `make reroute` | Takes out the wires of every signal net that a router marker of the first, second or third round's routing names, and routes those nets again around the wires that stay, globally and then in detail (`make reroute1_route` and so on); in the chain to the GDS, before the second round, before the third and before the final database |
| `make antenna_eco`, `make antenna_eco_route` | On the last reroute stage's routed block, adds each SRAM input's own metal ratio from the SRAM abstract to the router checker's cumulative ratio on every metal layer, gives each input over 95% of the limit a buffer beside it that drives that pin alone, and routes the changed nets again; the final stage opens its database (`flow/antenna_eco.tcl`) |
| `make supply-vias` | Adds supply stacks to the final database's channels where the wires leave room, for a drop trial |
| `make routing-budget`, `make congestion-picture` | Nets across each channel mouth and the column against their tracks, and the global router's usage map |
| `make vectors` | Regenerates the bench's vectors in `tests/cases` from the reference model |
| `make picture`, `make layout-picture` | Draws `doc/placement.png` and `doc/layout.png` |

Stages rerun only when the content of their inputs changes. The stamps hold paths relative to the checkout, so that a checkout whose `build/` points elsewhere finds the same stamps. The thread count defaults to 8 (`NUM_CORES` in `flow/settings.mk`; the runs of releases 1.0 to 1.2 set 6, run R8 of the current flow uses the default), and it is part of every stage's stamp: a target run with another `NUM_CORES` in the same build folder runs every stage before it again at that count and overwrites their databases. Keep `build/` as a link to a folder outside the checkout if you want results to survive a fresh checkout.

## Open items

The open items with their figures are in `signoff/pending`. Each row names the items that it covers, so that any other failing item fails sign-off: setup in mode func at the slow corner (`slack:setup/func/slow*`), clock-pin slew at the typical corner (`clocks:slew/*/typ*`), capacitance at the slow corner (`electrical:capacitance/*slow*`), the router's short markers on Metal4 and Metal2 and the traced shorts (`routing:rules/Short/Metal4`, `routing:rules/Short/Metal2`, `routing:shorts`) and LVS shorts (`lvs:shorts`). Hold, recovery, removal, port skew, slew, fanout and every other item are not covered. The item names follow N3's printed report and sign-off's documentation. Trial V3, a sign-off of a layout of the mended RTL outside the flow's chain, read them: the setup and capacitance rows cover misses there, while the routing, LVS and clock-pin slew rows match no miss, which sign-off fails as a row to remove. They stay as N3's until a run of the chain replaces release 1.2. In short:

- Timing. In N3, setup misses by 1.36 ns on 227 endpoints (TNS -66.1 ns); hold, recovery and output hold are met, hold at the fast corner by only 6 ps. The worst paths run from the clock-domain bridge's write-data registers into the seven clock-gate enables of the deflection unit, whose clocks arrive about 1.3 ns before their launching registers', since the gates sit above their registers in a tree that reaches 4.07 ns of insertion; next come `u_strip_capture.beat_tag` into SRAM bit-mask inputs (-0.92 ns) and the normalizer. The third repair round's own figure was -0.64 ns after its repair and -0.97 ns on the legal places; the routed block reads -1.03 ns on the flow's extraction and -1.36 ns at sign-off. Its detour moves took the `dfl_ready` paths (-1.41 ns in M5) off the top of the list. Making the SRAM clock buffers delay cells took the worst path from -2.01 ns (L4) to -1.47 ns (M1), splitting the nets whose extracted wire breaks a limit to -1.41 ns (M5), and the third round to -1.36 ns with TNS from -79.3 to -66.1 ns (N3). The rest is the clock tree's insertion and the gates' early clocks, and the placement, which need the tree and placement stages and a full routing (runs/r17_second_repair_round.rst to runs/r19_third_repair_round.rst).
- Electrical and clock-pin slew. One SRAM output, the offset table's `A_DOUT[43]`, drives 64.88 fF against 64 fF. Ten clock pins see 224 ps against 150 ps at the typical corner: the same ten `pair_meta` registers, 300 to 400 um from their leaf buffer across an SRAM; the repair rounds leave clock pins beyond an SRAM unsplit, since in M4 their new nets were guided across the SRAM into its supply pins.
- Clock budget. Insertion 4.07 ns against 2.0 ns: every leaf is balanced to the deepest gated leaf. The skew figure (1,739 ps) is an SRAM clock pin against the strip reader's registers.
- Congestion and the column's density. Global routing overflows by 389 at the routing stage, and by 568, 686 and 360 at the three repair rounds' global routes. The placer of this OpenROAD release diverges with region groups, and a scripted placement into the planned regions gave 50% more wire (run H2), so the units stay where the placer puts them.
- Routing and LVS. The router leaves 17 markers, all shorts of signal wires with the supplies: 13 on Metal4 at the west stack's channels and 4 on Metal2 at x 877 um in the estimator's logic; LVS shows 2 shorts. The Metal4 shorts lie on nets whose global route crosses an SRAM of the west stack (`net3653` on Metal2 from y 425 to 569 um across the lowest search SRAM), where no vertical wire can pass: the SRAM's supply pins and bands close the gaps of its Metal4 obstructions, while the global router counts part of its Metal2 and Metal4 as free. Neither a region adjustment nor obstructions over the SRAMs changed the second round's guides (scratch), and the third round leaves those nets' wires in place. The global router blocks Metal5 over every SRAM, since the SRAM obstructs the layer below it, so a net short of room in a channel crosses an SRAM through gcells without capacity (design review F7; trials Q1 and Q2 in runs/r22_reroute.rst). Since release 1.2 the reroute stages route the nets of the router's markers again after each repair round's routing: on S2's routing stage and first round's routing they took 180 and 195 markers to 0 (trials V1 and V2).
- Run time of the repair rounds' routing. The second round's detailed routing of its touched nets took 3 h 12 min for its first pass in W, against about 40 min for a routing of the whole block (the routing stage and the first round), and ended with more markers after 20 iterations (206) than after 11 (176). The stage stamps do not hash a setting given on make's command line, as `DETAIL_ROUTE_ITERATIONS` was in trial Z; the router's iterations are now set in the stage scripts (16 in the routing stage and in every round).
- Release run. N3 is `make signoff` in a clean checkout whose build folder began as M5's, with every stage up to the second repair round's routing found up to date by content; the last run from an empty build folder is C2, of commit b24a52f, before the repair rounds (runs/r16_routed_eco.rst). Timing-driven global placement (trial T1) halves the TNS at the routing stage's global route but not its worst slack or overflow; it was not routed, since a chain from placement takes about seven hours at six threads.
- Port skew of the mended layout. Trial V3 reads the core clock's port skew in mode func at 1.057 ns against 0.5 ns at the slow corner, on 2 of 151 port registers: the head of chain 6, `u_correlator.u_strip_reader.g_row[0].shadow[44]` (from `scan_in[6]`), clocked at 3.68 ns, and the tail of chain 5, `u_correlator.u_strip_reader.g_row[0].channel[57]` (to `scan_out[5]`), at 3.66 ns, against a mean of 2.62 ns. The scan ports are timed in mode func, since `scan_in` still reaches the chain heads and the tails drive `scan_out`. Both registers sit behind a clock-gate copy of the strip reader's first row (gate, gate buffer and balance buffer add about 0.6 ns) on the trunk branch of `clkbuf_tap_mouth_0_1`. At W's global route they were clocked at 1.57 and 1.74 ns; on sign-off's extraction of W's routing stage `shadow[44]` is at 3.14 ns, since the global router detours the trunk nets, which route on Metal4 and Metal5 only (design review F8): the high spine's net runs 2,870 um and its guides reach the die's east edge. Trial A1, chain ends moved onto flops without a clock gate at stitching, raised the overflow from 605 to 816 and the TNS from -105 to -299 ns at the routing stage's global route and was not taken. The late tail also gives V3's setup miss at `scan_out[5]` (-0.58 ns); that at `scan_out[6]` (-0.56 ns) comes from 0.97 ns of wire between its port buffer and the port. N3 met the port skew. The trunk routed first (2c99875, trial B1, run B) removes the detours: on sign-off's extraction of B's routing stage the 16 chain ends lie within 2.14 to 2.55 ns. On U's routing stage, the mended design's layout with the trunk routed first, they lie within 2.09 to 2.45 ns. Whether that meets the port skew over all 151 port registers waits for U's sign-off (runs/r23_trunk_detours.rst, runs/r24_set_copy_and_run_u.rst).
- Interface weaknesses W3 to W6 in the design review, found by reading the RTL and not simulated. W1 (a re-run lost beside `EST_CLEAR`) and W2 (a later `SEND_SET` dropped, or `MBIST_START` beside a set, at an update's end) are mended, with bench run `test=commands` and `make update-commands`, and so is W7 (a set started while the estimator wrote a pair's terms), with `test=commands` and `test=update`. The follow-up set after an overrun is checked only in `test=update`, which `scripts/throughput.sh` runs at sign-off and CI does not.
- Three mutants survive. The design review argues each equivalent, and sign-off still counts them.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, resets, test, floorplan, power grid and clock trees
- `doc/interface.rst`: ports, registers, table layout and the outcome of every collision
- `doc/integration.rst`: placing the block in a chip, its clocks, resets, port budgets, scan and MBIST, and what software does after a reset or a March test
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

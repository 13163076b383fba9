# Chautauqua-BPT

Chautauqua-BPT is the beam pitch and rotation tracker of a 91-beam scanning electron microscope. It matches the overlap strips of all 240 neighbor pairs of the beam array, finds each pair's offset to 1/256 pixel, fits the 2x2 placement matrix of the array by recursive least squares, and sends a correction for every beam to the deflection sequencer. It is one flat IHP SG13G2 block, top module `bpt`, with 14 SRAMs, a 137 MHz core clock and a 75 MHz AHB-Lite fabric clock.

**Release 1.0. The block is not signed off.** Release 1.0 is the repository at the commit that carries this text. Its figures come from run J7, the flow of commit 6f93321 from run J3's placement: stages up to scan stitching at 6 threads from the synthesis of commit 9ab8ebd, then the clock trees, global routing, detailed routing, the GDS and one whole sign-off at 6 threads. The flow on main differs from J7's in two places since: the channel placement takes each channel's members in the order of their names (commit b24a52f), where it took them in an order that changed from run to run, so no run before it, J7 included, can be repeated exactly, and `make` from this checkout gives another placement; and the routing repair runs after detailed routing, in the chain to the GDS (commits 48c3799 to 7bc6fe0). J7 is not a `make signoff` from a clean checkout. Such a run of b24a52f (run C2, 6 threads, about 2.5 hours) ran the whole chain to its end, sign-off and every own check included, and gave setup -3.18 ns, hold -0.46 ns, DRC clean, IR drop 15.28 and 23.56 mV (pass) and overflow 389; its setup is worse than J7's, so J7 stays the source of this release's figures, and sign-off's record check fails on C2 against them. J7's own checks were run one by one on its final database (runs/r15_trunk_repeaters.rst says why and how). Sign-off gives SIGNOFF FAIL: slack, clocks, electrical, routing, antenna and LVS stay open; DRC now passes. Of the own checks, the IR drop at 1.25 times the virus power now passes, and the clock budget and the global-route overflow fail. Each miss is listed in `signoff/pending` with its figure and cause.

The RTL is frozen (see the specification; three changes since, each with its reason) and passes its bench, mutants and coverage. The floorplan holds each SRAM pair's logic in its channel and runs every bus between the channels in the center column, on an outline fixed at 2,167.2 x 1,443.96 um. The core clock is a designed trunk from a pin on the column's center line, with repeaters on every branch longer than 300 um (flow/trees.tcl); the SRAM clocks stay at their tap tree's latency, ahead of the registers; the synchronized core reset is a buffered tree of clusters.

![Routed layout, run J7](doc/layout.png)

The layout above is run J7's final database. The congestion map below is J7's global route (overflow 318), drawn from a repeat of J7's clock-tree and global-route stages at 6 threads that gave the same router totals. Red gcells overflow on some layer.

![Congestion at global routing](doc/congestion.png)

The drop maps at 1.25 times the virus power, before and after the hot-spot fix (blue none, red at the 24 mV limit, white over it):

| Rail | Before: run J1, channels fed from their far end | After: run J7, channel stacks at every eighth stripe |
|---|---|---|
| VDD | `doc/ir_VDD.png`, 73.76 mV, fail | `doc/ir_VDD_J7.png`, 17.81 mV, pass |
| VSS | `doc/ir_VSS.png`, 71.46 mV, fail | `doc/ir_VSS_J7.png`, 19.30 mV, pass |

`doc/ir_VDD_stacks.png` and `doc/ir_VSS_stacks.png` are an earlier trial on J1's routed database that added 333 supply stacks where the wires left room (VDD 60.33 mV, VSS 71.44 mV); the grid's stacks replaced it.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 137 MHz (7.299 ns), 220 ps setup uncertainty | sign-off WNS -2.06 ns, 878 endpoints, TNS -523.9 ns; -1.40 ns at global route; open | J7 |
| Placed WNS within 5% of the period | no worse than -0.365 ns (core), -0.667 ns (fabric) | core -0.24 ns at commit efb05a5 (P14); -0.52 ns after the clock trees in J7 | P14, J7 |
| Fabric clock | 75 MHz (13.333 ns), 400 ps setup uncertainty | met at sign-off (+4.08 ns) | J7 |
| Recovery | 0 | +2.16 ns, met | J7 |
| Hold | 50 ps uncertainty, 0 at every corner | -0.69 ns slow, -0.61 ns typical, -0.53 ns fast, both modes (scan paths between the lag array and the strip reader); open | J7 |
| Instances | about 32,000 | 38,101 logic cells at 9 lag units (sign-off's size); 57,295 placed cells with buffers and clock trees | J7 |
| Lag units | 9 to 27, nearest 32,000 instances | 9 | runs/r01 |
| Cycles a pair | at most 9,700 at the 9 lag units chosen | 9,363 measured, 9,360 by design; met | bench `test=workload` |
| Full update | 240 pairs | 2,248,967 cycles, 9,371 a pair (`scripts/throughput.sh`, pass) | J7 |
| Outline | 3:2; die area 3,129,000 to 3,130,000 um2 | 2,167.2 x 1,443.96 um (3,129,350 um2), sign-off's utilization 71.2% | J7 |
| Keep-out, layers, pins, taps | north-east 150 x 150 um, Metal1 to Metal5 signals, pins by edge, five TopMetal2 taps a rail | held by `scripts/check_floorplan.py` | CI |
| Scan | eight chains balanced within one flop, lock-up latch | 852 + 7 x 851, one latch; the scan shift simulation shifts all eight (2,604 cycles) | J7 |
| Clock budget | insertion at most 2.0 ns, skew at most 150 ps between registers that share paths, slow corner, routed | core_clk 3.83 ns and 1,578 ps (an SRAM clock pin kept early on purpose against the strip reader's registers), fab_clk 2.72 ns and 12 ps; fail | J7 |
| Clock-gated flops | (reported) | 95.4% of 6,809 flops | J7 |
| No unknown control output after reset | four-state simulation | 0 unknowns, RTL and netlist | J7 |
| Bench, mutants, coverage | every run, 26 of 30 and 14 of 20 caught, 90% of lines and branches | 14 of 14 bench items, 28 of 30 and 19 of 20 mutants, 98.7% of lines and 97.1% of branches; the three survivors are argued equivalent in the design review | J7 |
| Gate-level runs, MBIST on the final netlist | every bench run on the synthesized and final netlists | 20 of 20, `test=mbist` and `test=resets` among them, with the kit's SRAM models | J7 |
| Global routing | no overflow | 318 (Metal2 61, Metal3 107, Metal4 46, Metal5 104); open | J7 |
| Routing, antennas | no violation | 6 rule markers, all shorts against the supplies; 11 antenna nets (worst ratio 327); open | J7 |
| DRC, LVS | clean | DRC clean; LVS 2 shorts where the router left shorts, opens, ports and devices pass; LVS open | J7 |
| Slew, capacitance | the kit's limits | 219 pins over slew, 20 over capacitance at the slow corner; clock-pin slew 160 ps on 5 pins at the typical corner; open | J7 |
| Virus power | (reported) | 73.65 mW at the typical corner over the window 271,797 to 276,517 ns | J7 |
| Static IR drop | 1.6% at the virus power, 2% at 1.25 times | sign-off: 0.55%, pass; `scripts/ir_drop.tcl` at 1.25 times: VDD 17.81 mV, VSS 19.30 mV against 24 mV, pass | J7 |

## Deliverables of this release

| Deliverable | What was run | What was not |
|---|---|---|
| Routed database, GDS, sign-off | run J7, one whole `signoff run` (then `--only slack,power,bench,size,placement,parasitics,design --record` for runs/signoff.csv), and each own check by hand on its final database | a `make signoff` from a clean checkout |
| Virus window and its activity | `make virus-activity` simulates the final netlist with the kit's cell and SRAM models, dumps the window (271,797 to 276,517 ns) to `build/virus/virus.vcd` and writes each unit's toggle rate and each SRAM's reads and writes to `build/virus/toggle_rates.tsv`. On run J7's final netlist: VIRUS PASS, every lag unit 0.31 to 0.33 toggles per net per cycle, strip reader 0.26, capture 0.20, normalizer 0.068, peak finder 0.0039, estimator 0.024 and iterating (17 operation steps, 172 divider steps); 5 of the 12 strip SRAMs write or read in the window (strip writes 1.0 a cycle, reads 0.28), as much as function allows (design review R3); the deflection unit and the beam table are nearly idle and MBIST is idle by design | |
| IR drop per rail, maps before and after | `scripts/ir_drop.tcl` (`make ir-drop`) on J1 (before) and J7 (after), and on J1 with the supply-stack trial | |
| MBIST on the final netlist | sign-off's gate-level runs (`make gatesim`), `test=mbist` and `test=resets` among its 20, on J7's final netlist, pass | |
| Hand-off views | `flow/views.sh`, sign-off's parasitics and `scripts/check_views.py` on J7 (the steps of `make views` and `make views-check`; see below) | |
| Integration notes | `doc/integration.rst`: outline, pins, taps, chains and views as in J1 and J7, J7's clocks, power and drop, J1's port-register clock arrivals | the port-register arrivals of J7 |

`make views` writes into `build/views/` the GDS, the LEF abstract, a Liberty model of mode func for each corner, the netlist with and without supply pins, sign-off's SPEF of each corner beside the flow's nominal one, and stand-alone SDC files for each mode and corner, whose port budgets hold the routed tree's clock arrival as numbers. `make views-check` reads each back: the LEF in OpenROAD and KLayout, the GDS in KLayout, each model in OpenSTA, the netlist with supplies in OpenROAD, and the netlist with the SPEF and each stand-alone SDC in OpenSTA. On run J7 the check passes: 243 pins with five USE POWER and five USE GROUND taps on TopMetal2, the outline equal to the die in the LEF and the GDS, three models of 243 pins, and timing from the netlist, the nominal SPEF and each stand-alone SDC of -1.578 ns setup and -0.595 ns hold at the slow corner in mode func (sign-off: -2.06 and -0.69 ns). The views' timing rests on the nominal extraction, not sign-off's, and the models have no on-chip variation. Layout shapes reached 0.63 um past the die in run J1; J7 was not measured for this.

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is installed on the machine, not in this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to detailed placement with the design checks in both modes, scan stitching with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make gds` | Synthesis and the flow's own stages to a placed database, to the clock trees, and on through routing and the routing repair to `build/final/bpt.gds` |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run signoff/bpt.toml` and the own checks below |
| `make xcheck` | Four-state simulation in Icarus of the RTL and the netlist: no control output unknown after reset |
| `make scan-sim` | Shift simulation of a flush pattern through all eight chains |
| `make gated-share` | Share of flops behind a clock gate |
| `make throughput` | A full 240-pair update on RTL |
| `make ir-drop` | Static IR drop per rail at 1.25 times the virus power, with a drop map of each rail, from sign-off's power table (`IR_ODB` picks another database) |
| `make clock-budget` | Insertion delay and skew between registers that share paths, for each clock in each mode, on the routed database with sign-off's slow extraction |
| `make routing-overflow` | Fails on any global-route overflow |
| `make virus-activity` | Activity of the virus window from the final netlist, and each unit's toggle rate |
| `make gatesim` | Sign-off's gate-level runs of the bench alone |
| `make views`, `make views-check` | Hand-off views and their read-back |
| `make eco` | Repair of the routed database on sign-off's extraction of it (slew, capacitance and fanout to the kit's limits with the scan enable free, clock drivers of slow clock pins, setup, hold in both modes), then global and detailed routing of the whole block again; in the chain to the GDS |
| `make supply-vias` | Adds supply stacks to the final database's channels where the wires leave room, for a drop trial |
| `make routing-budget`, `make congestion-picture` | Nets across each channel mouth and the column against their tracks, and the global router's usage map |
| `make vectors` | Regenerates the bench's vectors in `tests/cases` from the reference model |
| `make picture`, `make layout-picture` | Draws `doc/placement.png` and `doc/layout.png` |

Stages rerun only when the content of their inputs changes. The stamps hold paths relative to the checkout, so that a checkout whose `build/` points elsewhere finds the same stamps. The thread count is fixed at 8 (`NUM_CORES`), and it is part of every stage's stamp: a target run with another `NUM_CORES` in the same build folder runs every stage before it again at that count and overwrites their databases. Keep `build/` as a link to a folder outside the checkout if you want results to survive a fresh checkout.

## Open items

The open items with their figures are in `signoff/pending`. In short:

- Timing. In J7, setup misses by 2.06 ns, led by the register file's read decode and other broadcasts whose drivers meet long routed wires (a fanout buffer driving 528 fF), and hold by 0.69 ns on scan paths between the lag array and the strip reader. Since commit 48c3799 the routing repair is in the chain to the GDS (`make eco`, `make eco_route`): on C2's routed database it took setup from -3.18 to -0.84 ns and hold to +0.21 and +0.05 ns by its own estimate, before the block is routed again (runs K1 to K5, runs/r16_routed_eco.rst). Its first whole run, K4, routed the repaired block to 36 markers and 2 antenna nets, and its final database reads setup -3.10 ns and TNS -239.82 ns on the flow's own extraction (C2: -2.46 and -340.75 ns): the total fell, but the worst paths are nets that the second routing made longer than the estimate the repair judged them by (an `sg13g2_xor2_1` in the estimator's multiplier now drives 0.256 pF), which only a second round of repair on the new routes can see. K4's sign-off gives setup -3.68 ns (TNS -518.8 ns; C2 -3.18 and -646.1), hold -0.44 ns, 181 slew and 22 capacitance pins (C2 234 and 19), clock-pin slew 220 ps on 11 pins (C2 289 ps on 18), 2 antenna nets (C2 9), 18 routing markers (C2 9), one LVS short and one DRC marker (M5.b; C2 and J7 clean); the release figures stay J7's.
- Electrical. In J7, 219 pins over slew and 20 over capacitance. The worst slews are on the scan enable's fanout tree of `sg13g2_buf_1` cells over up to 3.8 mm of wire, which no repair saw, since mode func holds the scan enable constant; the same tree carries the worst antenna ratios. The routing repair now repairs that tree with the scan enable free; in K4 181 slew and 22 capacitance pins are left, the worst at SRAM data inputs (1.93 ns against 0.595 ns) on routes that the second routing made long.
- Clock budget. Insertion 3.83 ns against 2.0 ns: every leaf is balanced to the deepest gated leaf. The skew figure (1,578 ps) is the SRAM clocks, kept early on purpose since their inputs need 1.1 to 1.3 ns of hold; with them balanced (run J6) the figure was 929 ps.
- Congestion and the column's density. Global routing overflows by 318. The placer of this OpenROAD release diverges with region groups, and a scripted placement into the planned regions gave 50% more wire (run H2), so the units stay where the placer puts them.
- Routing, antenna and LVS. The router leaves 6 markers, all shorts of signal wires with the supplies, which are also LVS's 2 shorts; 11 nets break the antenna ratio.
- Release run. J7's figures are not from a `make signoff` from a clean checkout; J7's own checks were run one by one (runs/r15_trunk_repeaters.rst). Run C2, such a run of b24a52f, ended with worse setup (-3.18 ns). Run K4, `make NUM_CORES=6 signoff` in a clean checkout of 7bc6fe0 from C2's stages, gave the figures above, worse than J7's in setup; of its own checks, IR drop (VSS 24.37 mV against 24), clock budget and overflow fail, and the rest pass (runs/r16_routed_eco.rst). A second round of the repair on K4's routes (run K6, routed by hand at 14 threads) reached -2.80 ns and TNS -42.70 ns on the flow's extraction (K4 -3.10 and -239.82), with 64 router markers; it was not signed off.
- Interface weaknesses W1 to W6 in the design review, one of them (a re-run lost beside `EST_CLEAR`) shown by simulation. The RTL is unchanged for them.
- Three mutants survive. The design review argues each equivalent, and sign-off still counts them.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, resets, test, floorplan, power grid and clock trees
- `doc/interface.rst`: ports, registers, table layout and the outcome of every collision
- `doc/integration.rst`: placing the block in a chip, its clocks, resets, port budgets, scan and MBIST, and what software does after a reset or a March test
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

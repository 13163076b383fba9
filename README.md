# Chautauqua-BPT

Chautauqua-BPT is the beam pitch and rotation tracker of a 91-beam scanning electron microscope. It matches the overlap strips of all 240 neighbor pairs of the beam array, finds each pair's offset to 1/256 pixel, fits the 2x2 placement matrix of the array by recursive least squares, and sends a correction for every beam to the deflection sequencer. It is one flat IHP SG13G2 block, top module `bpt`, with 14 SRAMs, a 137 MHz core clock and a 75 MHz AHB-Lite fabric clock.

**Release 1.0. The block is not signed off.** Release 1.0 is the repository at the commit that carries this text. Its figures come from run L4: `make NUM_CORES=6 signoff` in a clean checkout of commit 69bf5f5, whose build folder began as run K4's. Since then the second round of the routing repair has changed (`flow/eco2.tcl`, commits e8d5587 to bf0aca4: later SRAM clocks, and splits of the nets whose extracted wire breaks a slew or capacitance limit), so a `make signoff` of a later commit does not give these figures; runs M1 and M4 of those commits are in runs/r18_repair_on_extraction.rst and summarized under Open items, and run M5 of bf0aca4 was still running when this text was written. Every stage up to the first round of the routing repair has the same inputs in 69bf5f5 as in K4's commit 7bc6fe0 (and, up to detailed routing, as in run C2's b24a52f, a `make signoff` from an empty build folder), so make found them up to date by content and ran the rest: sign-off's extraction of the first round's routed block, the second round of the routing repair and its routing, the final database, the GDS, one whole `signoff run` and every own check. Sign-off gives SIGNOFF FAIL: slack (setup only), clocks, electrical, antenna, routing and LVS stay open, and the record check failed against the previous release's figures until `--record` wrote L4's into runs/signoff.csv; DRC, hold, recovery, power, sign-off's IR, the gate-level runs and equivalence pass. Of the own checks, the IR drop at 1.25 times the virus power, scan shift, the four-state check, the gated share, throughput, the views and the virus window pass, and the clock budget and the global-route overflow fail. Each miss is listed in `signoff/pending` with its figure and cause. The previous figures of this release, from run J7 (a flow run stage by stage from J3's placement, not a `make signoff`), are in the runs table; L4 is better in setup (-2.01 against -2.06 ns, TNS -211.3 against -523.9 ns), hold (met against -0.69 ns), slew, capacitance and antennas, and worse in the router's shorts (14 against 6 markers) and the clock-pin slew (221 against 160 ps).

The RTL is frozen (see the specification; three changes since, each with its reason) and passes its bench, mutants and coverage. The floorplan holds each SRAM pair's logic in its channel and runs every bus between the channels in the center column, on an outline fixed at 2,167.2 x 1,443.96 um. The core clock is a designed trunk from a pin on the column's center line, with repeaters on every branch longer than 300 um (flow/trees.tcl); the SRAM clocks stay at their tap tree's latency, ahead of the registers; the synchronized core reset is a buffered tree of clusters. After detailed routing, two rounds of repair on sign-off's extraction of the routed block run in the chain to the GDS: the first routes the whole block again, the second keeps every wire it need not change and routes only the nets it touched.

![Routed layout, run L4](doc/layout.png)

The layout above is run L4's final database. The congestion map below is L4's global route at the routing stage (overflow 389; the stage is run C2's, found up to date by content). Red gcells overflow on some layer. The two repair rounds route globally again (overflow 568 for the whole block, then 466 for the second round's touched nets around the kept wires), and those maps were not drawn.

![Congestion at global routing](doc/congestion.png)

The drop maps at 1.25 times the virus power, before and after the hot-spot fix, and on the release run (blue none, red at the 24 mV limit, white over it):

| Rail | Before: run J1, channels fed from their far end | After: run J7, channel stacks at every eighth stripe | Release: run L4 |
|---|---|---|---|
| VDD | `doc/ir_VDD.png`, 73.76 mV, fail | `doc/ir_VDD_J7.png`, 17.81 mV, pass | `doc/ir_VDD_L4.png`, 17.97 mV, pass |
| VSS | `doc/ir_VSS.png`, 71.46 mV, fail | `doc/ir_VSS_J7.png`, 19.30 mV, pass | `doc/ir_VSS_L4.png`, 19.88 mV, pass |

`doc/ir_VDD_stacks.png` and `doc/ir_VSS_stacks.png` are an earlier trial on J1's routed database that added 333 supply stacks where the wires left room (VDD 60.33 mV, VSS 71.44 mV); the grid's stacks replaced it.

## Targets and results

Figures are run L4's (commit 69bf5f5) unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 137 MHz (7.299 ns), 220 ps setup uncertainty | sign-off WNS -2.01 ns, 525 endpoints, TNS -211.3 ns (worst: strip reader to an SRAM's `A_MEN`); -1.45 ns on the flow's own extraction; open | L4 |
| Placed WNS within 5% of the period | no worse than -0.365 ns (core), -0.667 ns (fabric) | core -0.24 ns at commit efb05a5 (P14); -0.82 ns after the clock trees, -1.40 ns at global route | P14, L4 (C2's stages) |
| Fabric clock | 75 MHz (13.333 ns), 400 ps setup uncertainty | met at sign-off (+4.21 ns) | L4 |
| Recovery | 0 | +1.97 ns, met | L4 |
| Hold | 50 ps uncertainty, 0 at every corner | +0.138 ns slow, +0.091 ns typical, +0.042 ns fast, both modes; output hold +0.094 ns at the fast corner; met | L4 |
| Instances | about 32,000 | 38,101 logic cells at 9 lag units (sign-off's size); 59,795 placed cells with buffers and clock trees | L4 |
| Lag units | 9 to 27, nearest 32,000 instances | 9 | runs/r01 |
| Cycles a pair | at most 9,700 at the 9 lag units chosen | 9,363 measured, 9,360 by design; met | bench `test=workload` |
| Full update | 240 pairs | 2,248,967 cycles, 9,371 a pair (`scripts/throughput.sh`, pass) | L4 |
| Outline | 3:2; die area 3,129,000 to 3,130,000 um2 | 2,167.2 x 1,443.96 um (3,129,350 um2), sign-off's utilization 72.4% | L4 |
| Keep-out, layers, pins, taps | north-east 150 x 150 um, Metal1 to Metal5 signals, pins by edge, five TopMetal2 taps a rail | held by `scripts/check_floorplan.py` | CI |
| Scan | eight chains balanced within one flop, lock-up latch | 852 + 7 x 851, one latch; the scan shift simulation shifts all eight (2,604 cycles) | L4 |
| Clock budget | insertion at most 2.0 ns, skew at most 150 ps between registers that share paths, slow corner, routed | core_clk 4.09 ns and 2,272 ps (an SRAM clock pin, kept early on purpose, against the strip reader's registers; 933 ps between registers alone), fab_clk 2.69 ns and 22 ps; fail | L4 |
| Clock-gated flops | (reported) | 95.4% of 6,809 flops | L4 |
| No unknown control output after reset | four-state simulation | 0 unknowns, RTL and netlist | L4 |
| Bench, mutants, coverage | every run, 26 of 30 and 14 of 20 caught, 90% of lines and branches | 14 of 14 bench items, 28 of 30 and 19 of 20 mutants, 98.7% of lines and 97.1% of branches; the three survivors are argued equivalent in the design review | L4 |
| Gate-level runs, MBIST on the final netlist | every bench run on the synthesized and final netlists | 20 of 20, `test=mbist` and `test=resets` among them, with the kit's SRAM models | L4 |
| Global routing | no overflow | 389 at the routing stage (Metal2 73, Metal3 141, Metal4 52, Metal5 123), 568 and 466 at the two repair rounds; open | L4 |
| Routing, antennas | no violation | 14 rule markers, all shorts of signal wires with the supplies (13 on Metal4 at the west stack's channels, 1 on Metal2 in the estimator's logic); 1 antenna net (ratio 329); open | L4 |
| DRC, LVS | clean | DRC clean; LVS 2 shorts where the router left shorts, opens, ports and devices pass; LVS open | L4 |
| Slew, capacitance | the kit's limits | 155 pins over slew (worst SRAM `A_DIN` at 1.93 ns), 19 over capacitance (worst SRAM `A_DOUT` at 120 fF) at the slow corner; clock-pin slew 221 ps on 11 pins at the typical corner; open | L4 |
| Virus power | (reported) | 74.83 mW at the typical corner over the window 271,797 to 276,517 ns | L4 |
| Static IR drop | 1.6% at the virus power, 2% at 1.25 times | sign-off: 0.56%, pass; `scripts/ir_drop.tcl` at 1.25 times: VDD 17.97 mV, VSS 19.88 mV against 24 mV, pass | L4 |

## Deliverables of this release

| Deliverable | What was run | What was not |
|---|---|---|
| Routed database, GDS, sign-off | run L4, `make NUM_CORES=6 signoff` in a clean checkout of 69bf5f5 (build folder begun from K4's, stages found up to date by content), then `signoff run --only slack,power,bench,size,placement,parasitics,design --record` for runs/signoff.csv | a `make signoff` from an empty build folder of this commit (the last one, run C2, was of b24a52f, before the repair rounds) |
| Virus window and its activity | `make virus-activity` simulates the final netlist with the kit's cell and SRAM models, dumps the window (271,797 to 276,517 ns) to `build/virus/virus.vcd` and writes each unit's toggle rate and each SRAM's reads and writes to `build/virus/toggle_rates.tsv`. On run L4's final netlist: VIRUS PASS, every lag unit 0.31 to 0.33 toggles per net per cycle, strip reader 0.27, capture 0.20, normalizer 0.068, peak finder 0.0039, estimator 0.024 and iterating (17 operation steps, 172 divider steps); 5 of the 12 strip SRAMs write or read in the window (strip writes 1.0 a cycle, reads 0.28), as much as function allows (design review R3); the deflection unit and the beam table are nearly idle and MBIST is idle by design | |
| IR drop per rail, maps before and after | `scripts/ir_drop.tcl` (`make ir-drop`) on J1 (before), J7 (after) and L4 (release), and on J1 with the supply-stack trial | |
| MBIST on the final netlist | sign-off's gate-level runs (`make gatesim`), `test=mbist` and `test=resets` among its 20, on L4's final netlist, pass | |
| Hand-off views | `make views` and `make views-check` in L4's `make signoff` (see below) | |
| Integration notes | `doc/integration.rst`: outline, pins, taps, chains and views as in J1 and L4, L4's clocks, power and drop, J1's port-register clock arrivals | the port-register arrivals of L4 |

`make views` writes into `build/views/` the GDS, the LEF abstract, a Liberty model of mode func for each corner, the netlist with and without supply pins, sign-off's SPEF of each corner beside the flow's nominal one, and stand-alone SDC files for each mode and corner, whose port budgets hold the routed tree's clock arrival as numbers. `make views-check` reads each back: the LEF in OpenROAD and KLayout, the GDS in KLayout, each model in OpenSTA, the netlist with supplies in OpenROAD, and the netlist with the SPEF and each stand-alone SDC in OpenSTA. On run L4 the check passes: 243 pins with five USE POWER and five USE GROUND taps on TopMetal2, the outline equal to the die in the LEF and the GDS, whose shapes reach 0.63 um past it (as in run J1), three models of 243 pins, and timing from the netlist, the nominal SPEF and each stand-alone SDC of -1.451 ns setup and +0.157 ns hold at the slow corner and +0.024 ns hold at the fast corner in mode func (sign-off: -2.01, +0.138 and +0.042 ns). The views' timing rests on the nominal extraction, not sign-off's, and the models have no on-chip variation.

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
| `make routing-overflow` | Fails on any overflow of the routing stage's global route or of either repair round's |
| `make virus-activity` | Activity of the virus window from the final netlist, and each unit's toggle rate |
| `make gatesim` | Sign-off's gate-level runs of the bench alone |
| `make views`, `make views-check` | Hand-off views and their read-back |
| `make eco` | Repair of the routed database on sign-off's extraction of it (slew, capacitance and fanout to the kit's limits with the scan enable free, clock drivers of slow clock pins, setup, hold in both modes), then global and detailed routing of the whole block again; in the chain to the GDS |
| `make eco2` | A second round of that repair on sign-off's extraction of the first round's routed block, which keeps every wire it need not change and routes only the nets it touched (`make eco2_route` routes them in detail); in the chain to the GDS |
| `make supply-vias` | Adds supply stacks to the final database's channels where the wires leave room, for a drop trial |
| `make routing-budget`, `make congestion-picture` | Nets across each channel mouth and the column against their tracks, and the global router's usage map |
| `make vectors` | Regenerates the bench's vectors in `tests/cases` from the reference model |
| `make picture`, `make layout-picture` | Draws `doc/placement.png` and `doc/layout.png` |

Stages rerun only when the content of their inputs changes. The stamps hold paths relative to the checkout, so that a checkout whose `build/` points elsewhere finds the same stamps. The thread count defaults to 8 (`NUM_CORES` in `flow/settings.mk`; the release runs set 6), and it is part of every stage's stamp: a target run with another `NUM_CORES` in the same build folder runs every stage before it again at that count and overwrites their databases. Keep `build/` as a link to a folder outside the checkout if you want results to survive a fresh checkout.

## Open items

The open items with their figures are in `signoff/pending`. In short:

- Timing. In L4, setup misses by 2.01 ns on 525 endpoints (TNS -211.3 ns); hold, recovery and output hold are met. The worst paths run from the strip reader's registers, whose gated tree reaches 4.09 ns of insertion, into SRAM control inputs whose clocks are kept early by 2.1 ns for their inputs' hold, through nets that the second repair round touched and timed on the placement estimate (an `sg13g2_o21ai_1` now drives 193 fF). The second round's own figure on sign-off's extraction was -1.40 ns; L4's routed block reads -1.45 ns on the flow's extraction and -2.01 ns at sign-off. The first round's closing figure (-0.84 ns in K4) rested on the placement estimate of every net, since the removal of chained buffers in `flow/repair.tcl` estimates the whole block again; that procedure is shared with the stages before routing and was left unchanged (runs/r17_second_repair_round.rst). A third round on L3's routes (run L5, scratch) took TNS from -206.8 to -138.3 ns and left the worst path at -2.09 ns: on it the SRAM's clock arrives 2.1 ns before the launching strip-reader register's, which sizing and buffering cannot recover, so the chain stays at two rounds and the limit is the clock tree's insertion. Swapping the SRAM clock drivers for delay cells in a timing-only session on L4 (`scripts/sram_clock_whatif.tcl`; an estimate, no routing) gave -1.47 ns and TNS -161.8 ns, at the cost of -0.17 ns of hold at SRAM data inputs; routed as a third repair round on L4 (run L6, scratch), with the hold repaired, it gave -1.46 ns and TNS -91.7 ns at sign-off, the worst path then from `dfl_ready` to the deflection unit's clock-gate enable. That change is not in this release's chain (runs/r17_second_repair_round.rst).
- Runs after the release (runs/r18_repair_on_extraction.rst). M1 (e8d5587, the SRAM clock buffers made delay cells in the second round): setup -1.47 ns (434 endpoints, TNS -137.7 ns), hold met, antenna clean, DRC clean, 18 router markers, LVS 1 short, but the VSS drop at 1.25 times the virus power 24.70 mV against 24 mV (fail). M4 (a385c52, with the splits of long wires): setup -1.40 ns (304 endpoints, TNS -82.6 ns), hold met (+0.008 ns fast), 0 slew and 1 capacitance pin over (64.9 fF against 64 fF), clock-pin slew passes, IR passes (VSS 20.89 mV), but 77 router markers, 6 DRC markers and 1 antenna net, since the split strip-reader clock leaves and a rerouted net were guided across an SRAM of the west stack into its supply pins. bf0aca4 keeps those two changes out.
- Electrical. 155 pins over slew at the slow corner (worst SRAM `A_DIN` at 1.93 ns against 0.595 ns), 19 over capacitance (worst the offset table's SRAM `A_DOUT[44]` at 120 fF against 64 fF); 11 clock pins at 221 ps against 150 ps at the typical corner, strip-reader leaves whose sinks lie far from their buffer.
- Clock budget. Insertion 4.09 ns against 2.0 ns: every leaf is balanced to the deepest gated leaf. The skew figure (2,272 ps) is the SRAM clocks, kept early on purpose; between registers alone it is 933 ps.
- Congestion and the column's density. Global routing overflows by 389 at the routing stage, and by 568 and 466 at the two repair rounds' global routes. The placer of this OpenROAD release diverges with region groups, and a scripted placement into the planned regions gave 50% more wire (run H2), so the units stay where the placer puts them.
- Routing, antenna and LVS. The router leaves 14 markers, all shorts of signal wires with the supplies: 13 on Metal4 at the west stack's channels and one on Metal2 at x 876 um in the estimator's logic, present since J7; these are LVS's 2 shorts. One net breaks the antenna ratio (329 against 200).
- Release run. L4 is `make signoff` in a clean checkout whose build folder began as K4's, with every stage up to the first repair round found up to date by content; the last run from an empty build folder is C2, of commit b24a52f, before the repair rounds (runs/r16_routed_eco.rst).
- Interface weaknesses W1 to W6 in the design review, one of them (a re-run lost beside `EST_CLEAR`) shown by simulation. The RTL is unchanged for them.
- Three mutants survive. The design review argues each equivalent, and sign-off still counts them.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, resets, test, floorplan, power grid and clock trees
- `doc/interface.rst`: ports, registers, table layout and the outcome of every collision
- `doc/integration.rst`: placing the block in a chip, its clocks, resets, port budgets, scan and MBIST, and what software does after a reset or a March test
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

# Chautauqua-BPT

Chautauqua-BPT is the beam pitch and rotation tracker of a 91-beam scanning electron microscope. It matches the overlap strips of all 240 neighbor pairs of the beam array, finds each pair's offset to 1/256 pixel, fits the 2x2 placement matrix of the array by recursive least squares, and sends a correction for every beam to the deflection sequencer. It is one flat IHP SG13G2 block, top module `bpt`, with 14 SRAMs, a 137 MHz core clock and a 75 MHz AHB-Lite fabric clock.

The design is not signed off. The RTL is frozen (see the specification; two changes since, each with its reason) and passes its bench, mutants and coverage. The floorplan holds each SRAM pair's logic in its channel and runs every bus between the channels in the center column (runs/r06_channels.rst), and the outline is fixed from the formula at 2,167.2 x 1,443.96 um. Placement meets its timing bound (core -0.24 ns in P14, +0.002 ns in G4). Timing does not close after routing: global routing leaves an overflow of 679 in the channels and beside the column, and the detours of clock and signal wires spread the register clocks by about 1.4 ns and cost about 1.4 ns of setup between the clock trees and global routing. Repairing on the global routes made it worse (run G2, runs/r09_global_route_repair.rst) and is out of the flow. The scripted ECO on the routed database, flow/eco.tcl, repairs on sign-off's parasitics; it is not yet in the chain to the GDS, since its one trial did not end.

The latest routed database, GDS and whole sign-off are run G4, `make gds` at 8 threads on commit d7d027c, signed off with `--record` at commit 1b56bdb, whose flow is the same (runs/r12_g4_full_pass.rst; `runs/signoff.csv` holds its figures). The figures below come from the runs named in each row, recorded in runs/.

![Placement](doc/placement.png)

The routed layout of run G4 is in `doc/layout.png`, and the drop maps of both rails at 1.25 times the virus power from run F1, the first maps, before any hot-spot fix, in `doc/ir_VDD.png` and `doc/ir_VSS.png`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 137 MHz (7.299 ns), 220 ps setup uncertainty | after the clock trees (placement parasitics) WNS -0.65 ns, TNS -16.48 ns; -2.05 ns, TNS -278.0 ns at global route; -3.63 ns at sign-off; open | G4 |
| Placed WNS within 5% of the period | no worse than -0.365 ns (core), -0.667 ns (fabric) | core -0.24 ns, TNS -6.29 ns; fabric +3.94 ns; met at commit efb05a5 (P14); +0.002 ns in G4 | P14, G4 |
| Fabric clock | 75 MHz (13.333 ns), 400 ps setup uncertainty | no failing fabric path at placement | D2 |
| Hold at the fast corner | 50 ps uncertainty | -0.29 ns after the clock trees, -1.53 ns at global route (G4); open | G4 |
| Instances | about 32,000 | 38,377 logic cells at 9 lag units (sign-off's size, commit efb05a5); 36,923 before the prefix adders | runs/r01, runs/r10 |
| Lag units | 9 to 27, nearest 32,000 instances | 9 | runs/r01 |
| Cycles a pair | 5,400 at 18 units (limits) | 9,363 measured at 9 units, 9,360 by design, open | bench `test=workload` |
| Full update | 240 pairs | 2,248,967 cycles, 9,371 a pair | `make throughput` |
| Outline | 3:2, 53% utilization of the free area | 2,167.2 x 1,443.96 um (3,129,350 um2), 54.7% after the clock trees (53.3% in D2) | D2, G4 |
| Keep-out, layers, pins, taps | north-east 150 x 150 um, Metal1 to Metal5 signals, pins by edge, five TopMetal2 taps a rail | held by `scripts/check_floorplan.py`, which also keeps signal pins off supply shapes | CI, G4 |
| Scan | eight chains balanced within one flop, lock-up latch, no chain ending on a first stage | 851 x 8, one latch; `make scan-sim` shifts all eight | G4 |
| Clock-gated flops | (reported) | 95.4% of 6,808 flops (6,494 gated) | `make gated-share` |
| No unknown control output after reset | four-state simulation | 0 unknowns in 929 samples, RTL and netlist | `make xcheck` |
| Bench, mutants, coverage | every run passes, 26 of 30 and 14 of 20 caught, 90% of lines and branches | 10 of 10 runs, 28 of 30 and 19 of 20 (commit efb05a5) | CI, runs/r10 |
| Global routing | no overflow | 679 (G4); 979 (G3); 1,818 (P14); open | G4 |
| Detailed routing | no violation | 73 router markers after 20 iterations and 113 after the routing that follows antenna repair; sign-off: 41 rule markers (signal wires against the SRAM supplies at the channels, and against the rails on Metal2 and Metal3 in the column's south part) and 11 shorts | G4 |
| Sign-off in both modes | SIGNOFF PASS | not signed off: `SIGNOFF FAIL` from one whole run (record failed only on its stale pending row, now removed); open: slack, clocks, electrical, routing, antenna, drc, lvs, goals; passed: lock, design, size, placement, structure, grid, bench, crossings, equiv, macros, parasitics, corners, coverage, constrained, exceptions, sdc, gatesim, power, mutants, rtl, ir | G4 |
| Setup at sign-off | WNS 0 at every corner | func: -3.63 ns slow (902 endpoints), +0.60 ns typical, +1.62 ns fast; recovery -2.18 ns slow (reset tree, 103 endpoints); scan_shift met | G4 |
| Hold at sign-off | 0 | func and scan_shift: -0.48 ns slow, -0.43 ns typical, -0.39 ns fast (SRAM mask and address pins); open | G4 |
| Clocks at sign-off | port skew 0.5 ns, clock-pin slew 150 ps | port skew 0.44 ns; slew 156 ps on 1 of 6,809 pins at the typical corner; open | G4 |
| Virus power | (reported) | 74.45 mW (sign-off's power table, typical corner) | G4 |
| Static IR drop | 1.6% at the virus power (2% at 1.25 times) | sign-off: VDD 0.50%, VSS 0.53%; own script at 1.25 times (93.06 mW): VDD 0.64% (7.64 mV), VSS 1.11% (13.26 mV), against 2% | G4, `make ir-drop` |
| DRC, LVS | clean | DRC: 6 markers (M4.b 3, M4.e 1 over the east stack's channel, M5.b 2; density not checked); LVS: 2 shorts (VDD with VSS and a clock net at one hold buffer, and two signal nets), opens, ports and devices pass | G4 |

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is installed on the machine, not in this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to detailed placement with the design checks in both modes, scan stitching with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make gds` | Synthesis and the flow's own stages to a placed database, to the clock trees, and on through routing to `build/final/bpt.gds` |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run signoff/bpt.toml` and the own checks below |
| `make xcheck` | Four-state simulation in Icarus of the RTL and the netlist: no control output unknown after reset |
| `make scan-sim` | Shift simulation of a flush pattern through all eight chains of the latest database |
| `make gated-share` | Share of flops behind a clock gate |
| `make throughput` | A full 240-pair update on RTL, outside CI |
| `make ir-drop` | Static IR drop per rail at 1.25 times the virus power, with a drop map of each rail, from sign-off's power table |
| `make vectors` | Regenerates the bench's vectors in `tests/cases` from the reference model |
| `make picture` | Draws `doc/placement.png` from the placed database |
| `make layout-picture` | Draws `doc/layout.png` from the final DEF |

Stages rerun only when the content of their inputs changes; the stamps hold paths relative to the checkout, without resolving a link at `build/`, so that a checkout whose `build/` points elsewhere finds the same stamps. The thread count is fixed at 8 (`NUM_CORES`); runs D2 and F1 ran their stages through global routing at 6 threads and F1's detailed routing at 8, and detailed routing gave the same counts at 6 and 8 threads. Keep `build/` as a link to a folder outside the checkout if you want results to survive a fresh checkout.

## Open items

The open items with their figures are in `signoff/pending`. In short:

- Routing congestion: global routing leaves an overflow of 679 (G4) in the stacks' channels and beside the column. The overflow moves by a factor of two with small changes of the placement (1,818 in P14 against 679 in G4, whose only change was the south pins), so fixes are judged on large differences. Taller channels (100 um) moved the congestion to the south regions and overflowed by 2,594 (trial X).
- Clock skew after routing: registers balanced within 50 ps at placement spread from 3.31 to 4.76 ns at global routing, through the unbuffered wire from the core_clk pin to the tree's root and trunk wires of up to 0.70 pF. A buffer at the pin and repeaters every 200 um improved setup by 0.7 ns in one trial (Y3, 4 threads), but at 8 threads one repeater crossed the west stack and made it worse (G5), so the change was reverted. A version whose repeaters keep off the stacks (Y4, 8 threads) read -1.70 ns and hold -1.26 ns at global routing, against G4's -2.05 and -1.53 ns, but overflowed by 1,764, so it is not in the flow either.
- Routing: 113 router markers stay after the routing that follows antenna repair (G4); sign-off finds 41 rule markers and 11 shorts, 6 DRC markers, 2 LVS shorts and 8 antenna nets. The south-edge port shorts of G3 are fixed.
- Timing at sign-off: G4 fails setup by 3.63 ns at the slow corner, recovery by 2.18 ns on the reset tree and hold by 0.48 ns in both modes. The ECO stage (`make eco`, flow/eco.tcl) repairs on sign-off's parasitics. On G4 it took hold to +0.05 ns and setup to -0.78 ns by its own estimate, but its global routing overflowed by 5,027 and its detailed routing still had 1,277 markers when it was stopped in the tenth iteration (runs/r12); it is not in the chain to the GDS.
- Electrical and clocks: G4 has 1,274 pins over slew and 20 over capacitance at the slow corner, and one SRAM output 4 fF over its load at the fast corner, since nothing repairs the routed database yet; clock-pin slew is 156 ps on one pin.
- The throughput goal of 5,400 cycles a pair is stated for 18 lag units. The sizing rule selects 9 units, which take 9,360 cycles a pair, so the goal stands open until it is stated for 9 units.
- Three mutants survive without a proof that they are equivalent (a gate clock inverted where its registers are not read, a lost reset of an overwritten register, and one read-slot enable stuck at 1).

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, resets, test, floorplan, power grid and clock trees
- `doc/interface.rst`: ports, registers, table layout and the outcome of every collision
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

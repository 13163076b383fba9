# Chautauqua-BPT

Chautauqua-BPT is the beam pitch and rotation tracker of a 91-beam scanning electron microscope. It matches the overlap strips of all 240 neighbor pairs of the beam array, finds each pair's offset to 1/256 pixel, fits the 2x2 placement matrix of the array by recursive least squares, and sends a correction for every beam to the deflection sequencer. It is one flat IHP SG13G2 block, top module `bpt`, with 14 SRAMs, a 137 MHz core clock and a 75 MHz AHB-Lite fabric clock.

The design is not signed off. The RTL is frozen (see the specification; two changes since, each with its reason) and passes its bench, mutants and coverage. The floorplan holds each SRAM pair's logic in its channel and runs every bus between the channels in the center column (runs/r06_channels.rst), and the outline is fixed from the formula at 2,167.2 x 1,443.96 um. Placement now meets its timing bound (core -0.24 ns, run P14, runs/r10_placed_timing.rst). Timing does not close after routing: global routing leaves an overflow of 979 in and beside the column, and the detours cost about 1.5 ns of setup between the clock trees and global routing. Repairing on the global routes made it worse (run G2, runs/r09_global_route_repair.rst) and is out of the flow. The scripted ECO on the routed database, flow/eco.tcl, repairs on sign-off's parasitics; it is not yet in the chain to the GDS, since its one trial did not end.

The latest routed database, GDS and sign-off are run G3, from commit b036603 (runs/r11_g3_signoff.rst): the flow and RTL of that commit, before the estimator's prefix adders and the second sizing pass of placement (commit efb05a5), which are shown only to placement (P14) and global routing. Figures come from the runs named in each row, recorded in runs/.

![Placement](doc/placement.png)

The routed layout of run G3 is in `doc/layout.png`, and the drop maps of both rails at 1.25 times the virus power, before any hot-spot fix, in `doc/ir_VDD.png` and `doc/ir_VSS.png`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 137 MHz (7.299 ns), 220 ps setup uncertainty | after the clock trees (placement parasitics) WNS -0.57 ns, TNS -9.75 ns (G1); -2.08 ns, TNS -405.7 ns at global route (G3); -3.67 ns at sign-off (F1); open | G1, G3, F1 |
| Placed WNS within 5% of the period | no worse than -0.365 ns (core), -0.667 ns (fabric) | core -0.24 ns, TNS -6.29 ns; fabric +3.94 ns; met at commit efb05a5 | P14 |
| Fabric clock | 75 MHz (13.333 ns), 400 ps setup uncertainty | no failing fabric path at placement | D2 |
| Hold at the fast corner | 50 ps uncertainty | +0.04 ns after the clock trees (G1), -0.85 ns at global route (G3); open | G1, G3 |
| Instances | about 32,000 | 38,377 logic cells at 9 lag units (sign-off's size, commit efb05a5); 36,923 before the prefix adders | runs/r01, runs/r10 |
| Lag units | 9 to 27, nearest 32,000 instances | 9 | runs/r01 |
| Cycles a pair | 5,400 at 18 units (limits) | 9,363 measured at 9 units, 9,360 by design, open | bench `test=workload` |
| Full update | 240 pairs | 2,248,967 cycles, 9,371 a pair | `make throughput` |
| Outline | 3:2, 53% utilization of the free area | 2,167.2 x 1,443.96 um (3,129,350 um2), 53.3% after the clock trees | D2 |
| Keep-out, layers, pins, taps | north-east 150 x 150 um, Metal1 to Metal5 signals, pins by edge, five TopMetal2 taps a rail | held by `scripts/check_floorplan.py` | CI, D2 |
| Scan | eight chains balanced within one flop, lock-up latch, no chain ending on a first stage | 851 x 8, one latch | D2 |
| Clock-gated flops | (reported) | 95.4% of 6,808 flops (6,494 gated) | `make gated-share` |
| No unknown control output after reset | four-state simulation | 0 unknowns in 929 samples, RTL and netlist | `make xcheck` |
| Bench, mutants, coverage | every run passes, 26 of 30 and 14 of 20 caught, 90% of lines and branches | 10 of 10 runs, 28 of 30 and 19 of 20 (commit efb05a5) | CI, runs/r10 |
| Global routing | no overflow | 979 (G3); 1,818 with the placement of commit efb05a5 (P14); open | G3, P14 |
| Detailed routing | no violation | 138 router markers after 21 iterations and 268 after the routing that follows antenna repair, mostly signal wires against SRAM Metal4 supply pins over the west stack; sign-off: 146 rule markers and 35 shorts | G3 |
| Sign-off in both modes | SIGNOFF PASS | not signed off: every group ran on G3 in partial runs; open: slack, clocks, electrical, routing, antenna, lvs, goals, record; passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, macros, power, ir, corners, parasitics, constrained, exceptions, and sdc with this commit's scan port entries; DRC open | runs/r11 |
| Setup at sign-off | WNS 0 at every corner | func: -5.09 ns slow (965 endpoints), +0.06 ns typical, +1.52 ns fast; recovery -3.89 ns slow (reset tree); scan_shift met | G3 |
| Hold at sign-off | 0 | func and scan_shift: -0.70 ns slow, -0.47 ns typical, -0.49 ns fast (SRAM BIST address and read-register SCD pins); scan_shift was -2.54 ns in F1; open | G3 |
| Virus power | (reported) | 76.3 mW (sign-off's power table) | G3 |
| Static IR drop | 1.6% at the virus power (2% at 1.25 times) | sign-off: VDD 0.52%, VSS 0.56%; own script at 1.25 times (95.4 mW): VDD 0.66% (7.97 mV), VSS 0.72% (8.69 mV), against 2%; the maps in `doc/` are F1's | G3, `make ir-drop` |
| DRC, LVS | clean | DRC: 18 markers in 5 rules (Metal2 width at the south-edge ports, Metal4 and Metal5 spacing over the west stack; density not checked); LVS: 1 short at a lag-unit clock buffer, opens, ports and devices pass | G3 |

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

Stages rerun only when the content of their inputs changes; the stamps hold paths relative to the checkout. The thread count is fixed at 8 (`NUM_CORES`); runs D2 and F1 ran their stages through global routing at 6 threads and F1's detailed routing at 8, and detailed routing gave the same counts at 6 and 8 threads. Keep `build/` as a link to a folder outside the checkout if you want results to survive a fresh checkout.

## Open items

The open items with their figures are in `signoff/pending`. In short:

- Routing congestion: global routing leaves an overflow of 979 (G3) in and beside the center column and over the west stack, and its detours cost about 1.5 ns of setup and 0.9 ns of hold between the clock trees and global routing. The placement that meets its bound (P14) overflows by 1,818 and reads -3.90 ns at global routing. This is the first thing to fix, ahead of any timing repair.
- Routing: 268 router markers stay after the routing that follows antenna repair (G3), and sign-off finds 146 spacing and short markers of signal wires against the SRAMs' Metal4 and Metal5 supplies over the west stack, 34 shorts of south-edge ports to VSS at the die edge, one LVS short at a lag-unit clock buffer and 14 antenna nets. A routing blockage or guide rule over the stacks, and the port shapes at the south edge, are the next steps.
- Timing at sign-off: G3 fails setup by 5.09 ns at the slow corner, recovery by 3.89 ns on the reset tree and hold by 0.70 ns in both modes (scan_shift was -2.54 ns in F1). The ECO stage (`make eco`, flow/eco.tcl) repairs on sign-off's parasitics and took F1's hold to +0.05 ns and setup to -1.2 ns by its own estimate, but its routing did not end; it is not in the chain to the GDS.
- Electrical and clocks: G3 has 1,484 pins over slew and 9 SRAM outputs over their load at the slow corner, since nothing repairs the routed database yet; clock-pin slew is down to one pin at 171 ps (658 ps on 64 pins in F1), and two core port registers are 60 ps over the port-skew bound.
- The throughput goal of 5,400 cycles a pair is stated for 18 lag units. The sizing rule selects 9 units, which take 9,360 cycles a pair, so the goal stands open until it is stated for 9 units.
- Three mutants survive without a proof that they are equivalent (a gate clock inverted where its registers are not read, a lost reset of an overwritten register, and one read-slot enable stuck at 1).
- `runs/signoff.csv` does not exist yet: a whole run with `--record` on a routed database of the current flow will write it.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, resets, test, floorplan, power grid and clock trees
- `doc/interface.rst`: ports, registers, table layout and the outcome of every collision
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

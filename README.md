# Chautauqua-BPT

Chautauqua-BPT is the beam pitch and rotation tracker of a 91-beam scanning electron microscope. It matches the overlap strips of all 240 neighbor pairs of the beam array, finds each pair's offset to 1/256 pixel, fits the 2x2 placement matrix of the array by recursive least squares, and sends a correction for every beam to the deflection sequencer. It is one flat IHP SG13G2 block, top module `bpt`, with 14 SRAMs, a 137 MHz core clock and a 75 MHz AHB-Lite fabric clock.

The design is not signed off. The RTL is frozen (see the specification; one change since, with its reason) and passes its bench, mutants and coverage. The floorplan holds each SRAM pair's logic in its channel and runs every bus between the channels in the center column, which took global routing from 29,000 to 67,000 overflow down to 648 (runs/r06_channels.rst). The outline is now fixed from the formula at 2,167.2 x 1,443.96 um. Timing does not close: legalizing the repair in the dense column and the routed clock nets cost about a nanosecond between placement and global routing. Figures come from the runs named in each row, recorded in runs/. Runs D2 and F1 used this commit's flow except the timing repair at global route, which came later; D2's detailed routing ran with the defaults, F1's with `DETAIL_ROUTE_ITERATIONS=4 DETAIL_ROUTE_ANTENNA_REPAIR=0`. A whole sign-off ran on F1 in four partial runs; none of the design is signed off. Since then (run G1, runs/r08_hold_and_eco.rst, stopped in global routing): one tie cell per constant pin, split clock nets, the fabric clock delayed to the core tree's latency, hold repaired in both modes; setup after repair at global routing -0.65 ns, hold -0.56 ns. The ECO stage flow/eco.tcl is committed but not yet in the chain to the GDS.

![Placement](doc/placement.png)

The routed layout of run F1 is in `doc/layout.png`, and the drop maps of both rails at 1.25 times the virus power, before any hot-spot fix, in `doc/ir_VDD.png` and `doc/ir_VSS.png`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 137 MHz (7.299 ns), 220 ps setup uncertainty | after the clock trees (placement parasitics) WNS -0.74 ns, TNS -20.03 ns at 8 threads (P12), -0.87 ns at 6 (D2); -1.75 ns at global route (D2); -3.67 ns at sign-off (F1); open | P12, D2, F1 |
| Placed WNS within 5% of the period | no worse than -0.365 ns (core), -0.667 ns (fabric) | core -0.43 ns at the committed 8 threads (P12), open; -0.34 ns at 6 threads (D2); fabric met | P12, D2 |
| Fabric clock | 75 MHz (13.333 ns), 400 ps setup uncertainty | no failing fabric path at placement | D2 |
| Hold at the fast corner | 50 ps uncertainty | +0.02 ns after the clock trees (P12), -0.10 ns (D2), -0.79 ns at global route (D2); open | P12, D2 |
| Instances | about 32,000 | 36,923 logic cells at 9 lag units (synthesis) | runs/r01 |
| Lag units | 9 to 27, nearest 32,000 instances | 9 | runs/r01 |
| Cycles a pair | 5,400 at 18 units (limits) | 9,363 measured at 9 units, 9,360 by design, open | bench `test=workload` |
| Full update | 240 pairs | 2,248,967 cycles, 9,371 a pair | `make throughput` |
| Outline | 3:2, 53% utilization of the free area | 2,167.2 x 1,443.96 um (3,129,350 um2), 53.3% after the clock trees | D2 |
| Keep-out, layers, pins, taps | north-east 150 x 150 um, Metal1 to Metal5 signals, pins by edge, five TopMetal2 taps a rail | held by `scripts/check_floorplan.py` | CI, D2 |
| Scan | eight chains balanced within one flop, lock-up latch, no chain ending on a first stage | 851 x 8, one latch | D2 |
| Clock-gated flops | (reported) | 95.4% of 6,808 flops (6,494 gated) | `make gated-share` |
| No unknown control output after reset | four-state simulation | 0 unknowns in 929 samples, RTL and netlist | `make xcheck` |
| Bench, mutants, coverage | every run passes, 26 of 30 and 14 of 20 caught, 90% of lines and branches | 10 of 10 runs, 27 of 30 and 19 of 20 | CI |
| Global routing | no overflow | 648 | D2 |
| Detailed routing | no violation | 6 violations after the router's 64 iterations (D2, 1 h 30 min at 6 threads; its second routing after antenna repair did not end in the session); 1,861 after the 4 iterations of the signed-off pass | D2, F1 |
| Sign-off in both modes | SIGNOFF PASS | not signed off: every group ran on F1 in four partial runs; failed: slack, clocks, electrical, constrained, routing, antenna, drc, lvs, gatesim, record; passed: equiv, rtl, structure, crossings, bench, coverage, mutants, placement, grid, macros, power, ir, corners, parasitics, sdc, exceptions | runs/r07 |
| Setup at sign-off | WNS 0 at every corner | func: -3.67 ns slow (1,150 endpoints), +0.79 ns typical, +1.71 ns fast; scan_shift met | F1 |
| Hold at sign-off | 0 | func: -0.75 ns slow, -0.61 ns typical, -0.50 ns fast; scan_shift: -2.54 ns slow; open | F1 |
| Virus power | (reported) | 71.0 mW (sign-off's power table) | F1 |
| Static IR drop | 1.6% at the virus power (2% at 1.25 times) | sign-off: VDD 0.48%, VSS 0.52%; own script at 1.25 times (88.8 mW): VDD 0.59% (7.1 mV), VSS 0.75% (9.0 mV), against 2% | F1, `make ir-drop` |
| DRC, LVS | clean | DRC: 102 markers in 6 rules (Metal2 to Metal5 spacing, Metal2 width, Via2 width; density not checked); LVS: 27 shorts, opens, ports and devices pass | F1 |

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

- Timing: setup fails at the slow corner by 3.67 ns (estimator divider step, normalizer partial products, deflection and register-file control), and hold by 0.75 ns in mode func and 2.54 ns in mode scan_shift. Placement is near the -0.365 ns bound (-0.34 ns at 6 threads, -0.43 ns at the committed 8), but legalizing the repair buffers in the column, which is 74% dense after the clock trees, and the routed clock nets cost the rest. The repair at global route (in the flow since run D2, not yet in a routed run) and a less dense column (moving whole lag units into the channels near their mouths, as the architecture foresees when the array's region is too dense) are the next steps.
- Electrical: the SRAMs' tied A_DLY pins share one tie net across the die (11.5 ns slew), 22 nets over 300 fF, and three clock root buffers drive 16 sinks against the kit's 8. Clock-pin slew is 658 ps at the typical corner against 150 ps on 64 pins.
- Constraints: the scan ports have no port delays in mode func.
- Routing: the signed-off pass stopped after four detailed-routing iterations with 1,861 violations and 160 antenna nets; the full routing (D2) reached 6 violations, and its antenna repair and second routing have to be given the time to end.
- Gate-level simulation: from the all-ones start the netlists send correction words before the restoring set, and from seed 1 the final netlist does too; the RTL bench passes and both netlists are proved equal to the RTL. Not explained yet (runs/r07_first_signoff.rst).
- The throughput goal of 5,400 cycles a pair is stated for 18 lag units. The sizing rule selects 9 units, which take 9,360 cycles a pair, so the goal stands open until it is stated for 9 units.
- Three mutants survive without a proof that they are equivalent (a gate clock inverted where its registers are not read, a lost reset of an overwritten register, and one read-slot enable stuck at 1).
- `runs/signoff.csv` does not exist yet: a whole run with `--record` on a closed design will write it.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, resets, test, floorplan, power grid and clock trees
- `doc/interface.rst`: ports, registers, table layout and the outcome of every collision
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

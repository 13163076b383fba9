# Chautauqua-BPT

Chautauqua-BPT is the beam pitch and rotation tracker of a 91-beam scanning electron microscope. It matches the overlap strips of all 240 neighbor pairs of the beam array, finds each pair's offset to 1/256 pixel, fits the 2x2 placement matrix of the array by recursive least squares, and sends a correction for every beam to the deflection sequencer. It is one flat IHP SG13G2 block, top module `bpt`, with 14 SRAMs, a 137 MHz core clock and a 75 MHz AHB-Lite fabric clock.

The design is not signed off. It is placed, not yet routed: the clock trees, scan stitching, routing, GDS and the full sign-off run are still to come. The figures below come from the runs named in each row, recorded in runs/. The RTL of this commit is that of run P4 (commit a24bab5), whose placement gave the best timing.

![Placement](doc/placement.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 137 MHz (7.299 ns), 220 ps setup uncertainty | placed WNS -0.37 ns, TNS -19.34 ns, ideal clocks | P4, repeated as P7 |
| Placed WNS within 5% of the period | no worse than -0.365 ns (core), -0.667 ns (fabric) | core -0.37 ns, open; fabric met | P4 |
| Fabric clock | 75 MHz (13.333 ns), 400 ps setup uncertainty | no failing fabric path | P4 |
| Hold at the fast corner | 50 ps uncertainty | not repaired yet (needs the clock trees) | open |
| Instances | about 32,000 | 36,923 logic cells at 9 lag units (synthesis) | runs/r01 |
| Lag units | 9 to 27, nearest 32,000 instances | 9 | runs/r01 |
| Cycles a pair | 5,400 at 18 units (limits) | 9,363 measured at 9 units, 9,360 by design, open | bench `test=workload` |
| Outline | 3:2, 53% utilization of the free area | 2,100 x 1,400 um, 52.9% after placement repair | P7 |
| Keep-out, layers, pins, taps | north-east 150 x 150 um, Metal1 to Metal5 signals, pins by edge, five TopMetal2 taps a rail | held by `scripts/check_floorplan.py` | CI |
| Scan | eight chains balanced within one flop | flops swapped to scan flops, chains not stitched | open |
| Static IR drop | 1.6% at the virus power | not run | open |
| DRC, LVS | clean | not run | open |

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is installed on the machine, not in this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, the bench through `signoff run --only lock,design,bench`, the flow to detailed placement with the design checks in both modes, the floorplan check and `signoff run --early` on the placed database |
| `make place` | Synthesis and the flow's own stages to a placed database in `build/place/bpt.odb` |
| `make vectors` | Regenerates the bench's vectors in `tests/cases` from the reference model |
| `make picture` | Draws `doc/placement.png` from the placed database |

Stages rerun only when the content of their inputs changes. The thread count is fixed at 8 (`NUM_CORES`). Keep `build/` as a link to a folder outside the checkout if you want results to survive a fresh checkout.

## Open items

The open items with their figures are in `signoff/pending`. In short:

- The throughput goal of 5,400 cycles a pair is stated for 18 lag units. The sizing rule selects 9 units, which take 9,360 cycles a pair, so the goal stands open until it is stated for 9 units.
- The bench run `test=resets` fails three of its checks. The other nine runs pass on RTL. Mutants cannot run until every run passes, so they are not in CI yet, and coverage has not been run.
- The scan chains are not stitched, so the floorplan check's chain item is open.
- Placed core WNS is -0.37 ns at best against the -0.365 ns bound. The repair's results spread by more than half a nanosecond between small RTL changes (runs/r02_placement.rst).
- Clock trees, routing, GDS, the whole sign-off, the IR analysis at the virus load, mutants and coverage have not been run.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, resets and test
- `doc/interface.rst`: ports, registers, table layout and the outcome of every collision
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

Run G1: tie cells, clock-net splits, fabric-root delay, hold in both modes
=========================================================================

Flow of this commit at 8 threads (``make gds``), except that its global routing also ran
``repair_antennas`` on the global routes, which this commit takes out again (see below). The
run was stopped in global routing, so it has no routed database and no sign-off.

Changes tried, each from a miss of the first sign-off (run F1, runs/r07_first_signoff.rst):

- one tie cell per constant pin (``repair_tie_fanout`` after global placement): 42 tie-high and
  8 tie-low cells in place of one tie net across the die (F1: SRAM A_DLY at 11.5 ns slew);
- a buffer between each ``scan_in`` port and its chain (F1: ports meet logic with no buffer);
- port delays on ``scan_in`` and ``scan_out`` in mode func (F1: constrained);
- clock nets over the fanout of 8, and leaf nets whose sinks lie over 150 um apart, split with
  a buffer per part before balancing: 116 nets into 283 parts (F1: three roots at fanout 16, 64
  clock pins at 658 ps);
- delay at the fabric clock root up to the core tree's mean latency: 0.560 ns to 3.279 ns
  against 3.267 ns at the slow corner, 15 cells in four measured steps (F1: scan_shift hold
  -2.54 ns from the fabric into the core);
- hold repaired in mode func with scan_en free and then in mode scan_shift with the
  crossings' hold exceptions lifted, after the trees and at global routing.

Figures (OpenROAD at the slow corner, mode func):

========================  =========  ==========  ===========  ====================
Stage                     WNS (ns)   TNS (ns)    Hold (ns)    Other
========================  =========  ==========  ===========  ====================
detailed placement        -0.57      -4.82       -0.44        design area 2,074,425 um2
clock trees               -0.57      -9.75       +0.04        design area 2,193,355 um2
global route, before      -1.94      -302.8      -0.85        overflow 979
global route, repaired    -0.65      -40.9       -0.56        238 setup endpoints
========================  =========  ==========  ===========  ====================

The clock-tree database passes scripts/check_floorplan.py (8 chains of 851 flops, one lock-up
latch, no chain on a synchronizer) and ``make check`` passes in both modes.

At the clock trees the worst setup classes were the deflection unit's clock-gate enables
(-0.52 ns), the estimator's term_difference and k1/k2 (-0.51 to -0.25 ns) and the normalizer's
acc_x (-0.14 ns); at detailed placement the worst path was the estimator's 33-bit term_sum
add, mapped as a ripple carry (-0.57 ns). Hold left at global routing is on shift paths into
SCD pins inside the SRAM channels (-0.56 ns, 46 endpoints in mode scan_shift).

Antenna repair on the global routes put 124 diodes and 61 jumpers on 59 nets, then rerouted
1,108 nets, and had not ended three hours later; the run was stopped there. Antenna repair
stays after detailed routing, as before.

ECO trial (flow/eco.tcl, scratch, on F1's routed database, 6 threads, one router iteration):
the router refused the stored wires of nets on SRAM pins and ports as diagonal segments
(DRT-1010) until those nets' wires were destroyed too; repair then ran on wire-load estimates
(EST-0027), since the extracted parasitics did not reach the repairer, and one router iteration
left 1,049,924 markers. The stage is committed but not in the chain to the GDS.

Bench: gate-level simulation (sign-off's gatesim group, synthesized netlist of this run and F1's
final netlist) passes 21 of 21 items once the bench collects correction words only from the
first core reset.

Sign-off of run G3
==================

Run G3 (commit b036603, runs/r09_global_route_repair.rst) ended its second detailed routing after
antenna repair in 21 short iterations (10,500, 1,765, 1,404, 363, then 278 down to 235 and 289,
273, 268 markers), with 14 antenna nets left, and went on to the final database and the GDS.
Sign-off ran on them in three partial runs, from a checkout of b036603:

.. code-block:: text

   signoff run signoff/bpt.toml --only timing --out build/signoff/g3_timing
   signoff run signoff/bpt.toml --only layout,decks --out build/signoff/g3_layout
   signoff run signoff/bpt.toml --only function,logic,project --out build/signoff/g3_rest
   signoff run signoff/bpt.toml --only sdc --out build/signoff/g3_sdc    (with the scan port entries below)

Function and logic: design, size, structure, equiv, crossings, bench, coverage, gatesim (20 of 20),
rtl and mutants pass. Open: goals (bench_pair_cycles 9,363) and record (no runs/signoff.csv).

Timing:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.0916 ns, u_estimator.state[3] to u_estimator.dividend[54]; 965 of 17471 endpoints miss
   pass setup/func/typ_1p20V_25C: 0.057416 ns      pass setup/func/fast_1p32V_m40C: 1.5205 ns
   pass setup/scan_shift at every corner (18.9 ns and more)
   fail recovery/func/slow_1p08V_125C: -3.8886 ns, u_core_reset_sync.stage2 to u_strip_capture.wr_data[20]/RESET_B; 178 of 6808 miss
   fail hold/func: -0.698 ns slow (u_mbist.bist_addr[2] to an SRAM's A_BIST_ADDR[2]), -0.469 ns typical, -0.490 ns fast
   fail hold/scan_shift: -0.698 ns slow, -0.469 ns typical, -0.490 ns fast (SCD pins of the SRAM read registers)
   fail clocks port_skew/func/slow/core_clk: 0.5604 ns (at most 0.5), 2 of 152 port registers
   fail clocks slew/typ: 171.38 ps (at most 150) on 1 of 6809 pins
   fail electrical: 1,484 pins over slew at the slow corner (worst 5.30 ns at fanout7543/A), 9 SRAM A_DOUT pins over 64 fF
   fail sdc input_delay/func, output_delay/func: scan_in and scan_out have no [[timing.port]] with a budget
   pass constrained (the pending row is removed), exceptions, corners, parasitics

Against F1, the split clock nets took clock-pin slew from 658 ps on 64 pins to 171 ps on one, and
the fabric root's delay took hold in scan_shift from -2.54 ns to -0.70 ns. Setup at the slow
corner is worse (-5.09 against -3.67 ns): the routes detour round the overflow of global routing
and no timing repair ran after the clock trees. The sdc miss came from the scan port delays added
in mode func; ``signoff/bpt.toml`` now gives those ports 40% of the period outside the block, as in
shift mode, and ``--only sdc`` passes (21 of 21).

Layout:

.. code-block:: text

   pass placement, grid, macros, power, ir
   fail antenna: 14 nets, worst ratio 290.82 (net7030 on Metal3 at fanout7021/A)
   fail routing: 25 Metal4 and 10 Metal5 spacing, 107 Metal4 and 4 Metal5 shorts, all signal against VDD or VSS
        over the west stack (channel_net_295, channel_net_1006, _32722_, _32750_); 34 shorts of south-edge
        ports to VSS on Metal2 at y 0.048 um (scan_in[0], scan_out[6], ahb_haddr[3] and others)
   fail lvs: 1 short, VDD with VSS and core_clk at clkbuf_3_4_0_..._g_unit[5]...acc_clk

The south-edge port shorts are new against F1 and point at the pins' shapes at the die edge and
the VSS rail; their cause is not found.

DRC (the kit's deck, 23 minutes; the SRAMs are black boxes and density is not checked):

.. code-block:: text

   fail rule/M2.a: 4 at (1055.13, 0.07) and near, the south-edge port pins
   fail rule/M4.b: 6 at (365.59, 1038.24) and near       fail rule/M4.e: 2
   fail rule/M5.b: 5 at (313.89, 998.53) and near        fail rule/M5.e: 1

Every DRC marker lies where the routing check found its markers: the south-edge ports and the
signal wires over the west stack (102 markers in 6 rules in F1).

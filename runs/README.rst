Runs
====

Each row is one run of the flow or of sign-off that decided something. Timing is at the slow corner (slow_1p08V_125C) with placement parasitics, ideal clocks, 5% derates and the specification's uncertainty, in mode ``func``. Hold is the same analysis at the fast view loaded in the same session, before any hold repair. Overflow and DRC are not reached yet. Area is the OpenROAD design area, standard cells and SRAMs together.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS (ns)
     - Core TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, 9, 18 and 27 units
     - 7e58e9b
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.97e6 at 9 units
     - r01_first_synthesis.rst
   * - P1, placement without repair
     - ff63ed8
     - detailed placement
     - -8.57
     - -5,555.6
     - -0.10
     - not run
     - not run
     - not read
     - r02_placement.rst
   * - P2, repair tried on the P1 database
     - ff63ed8
     - detailed placement
     - -1.19
     - -92.5
     - not read
     - not run
     - not run
     - 2,061,516
     - r02_placement.rst
   * - P3, repair in the flow, capture busy registered
     - between ff63ed8 and a24bab5
     - detailed placement
     - -0.37
     - -6.21
     - -0.42
     - not run
     - not run
     - 2,058,790
     - r02_placement.rst
   * - P4, strip reader and estimator paths
     - a24bab5
     - detailed placement
     - -0.37
     - -19.34
     - -0.34
     - not run
     - not run
     - 2,060,385
     - r02_placement.rst
   * - P5, normalizer adder selects from flops
     - e2db1bb
     - detailed placement
     - -0.98
     - -65.34
     - -0.25
     - not run
     - not run
     - 2,061,358
     - r02_placement.rst
   * - P6, normalizer selects as AND-OR
     - 34c2dbf
     - detailed placement
     - -1.13
     - -185.07
     - -0.10
     - not run
     - not run
     - 2,059,990
     - r02_placement.rst
   * - P7, this commit's RTL (that of P4) again
     - c8c1ff1
     - detailed placement
     - -0.37
     - -19.34
     - -0.34
     - not run
     - not run
     - 2,060,385
     - r02_placement.rst, r03_checks.rst

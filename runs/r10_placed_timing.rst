Placed timing: prefix adders and a second sizing pass
=====================================================

Scratch runs of ``make place`` at 8 threads, from synthesis, each on the flow of commit b036603
with the changes named in its row. Timing is OpenROAD's at the slow corner with placement
parasitics, ideal clocks, 5% derates and the specification's uncertainty, in mode func. The bound
is a core WNS of -0.365 ns and a fabric WNS of -0.667 ns.

Cause
-----

The worst placed paths of run G1 were plain adds in the estimator, each mapped by synthesis as a
ripple carry:

.. code-block:: text

   u_estimator.term_sum[31]         -0.57   t22 to term_sum through 33 carry stages
   u_estimator.term_difference[31]  -0.50   t21 to term_difference, 33 stages
   u_estimator.dividend[46]         -0.44   post to dividend through the 46-bit negation and clamp
   u_estimator.remainder[27]        -0.22   the divider's 34-bit trial subtraction

The estimator now forms these adds, and the quotient's negation, in ``prefix_adder``. The clamp of
the dividend's magnitude is decided from the post register, so that only its low 33 bits are
negated.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core WNS (ns)
     - Core TNS (ns)
     - Worst path
   * - G1 (for reference)
     - none
     - -0.57
     - -4.82
     - term_sum, ripple carry
   * - T1
     - prefix adders (Kogge-Stone) for the term sum and difference, the magnitude and the trial subtraction
     - -0.55
     - -28.05
     - p12 from dividend through the 57-bit quotient negation
   * - T2
     - T1 and the quotient's negation in a prefix adder
     - -1.40
     - -47.64
     - k1 from quotient_negative through a chain of 40 gates: mapping folded the tree into a ripple chain
   * - T3
     - Sklansky tree with every level kept (``keep``), as in the normalizer
     - -0.58
     - -2.72
     - remainder[1]: the trial subtraction's carry out through the tree's fanout-16 node, driven by chains of buf_1
   * - T4
     - Kogge-Stone tree with every level kept (fanout two)
     - -0.91
     - -54.00
     - p22 through 20 minimum-size gates: repair had reached -0.13 ns, and the last legalization lost 0.78 ns
   * - P13
     - old RTL, a second sizing pass after legalization (flow/detail_place.tcl)
     - -0.45
     - -3.07 (36 endpoints)
     - term_sum and term_difference, ripple carry
   * - P14
     - T4 and the second sizing pass
     - -0.24
     - -6.29 (54 endpoints)
     - normalizer acc_x

The fabric clock has over 3.9 ns to spare in every run (P13 +4.22 ns, P14 +3.94 ns).

Mapping with the ABC area script folds an adder tree back into a ripple chain unless each level
of the tree is a kept net (T2). With the levels kept, the Sklansky tree's wide fanout nodes and the
Kogge-Stone tree's many small gates both placed well before legalization, but legalizing the
repaired cells in the dense column moved them far enough to lose most of the gain (T3, T4). A
second, sizing-only repair after the first legalization moves few cells when legalized again, and
with it the placed core WNS meets the bound (P14). Neither change alone does (T4, P13).

The prefix adders cost 1,454 logic cells (sign-off's ``size``: 38,377 against 36,923; 52,329
synthesized cells with buffers and ties) and 27,240 um2 of synthesized area (2,005,794 against
1,978,554 um2). Bench, coverage (lines 98.7%, branches 97.1%) and mutants (the same three
survivors) pass on the new RTL, as does ``scripts/xcheck.py rtl``.

P14 is the placement of this commit's flow. The routed run G3 (runs/r09_global_route_repair.rst)
still has the placement of commit b036603, without these changes.

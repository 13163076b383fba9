Checks on the placed database
=============================

Run P7 repeated P4 exactly at 8 threads (WNS -0.37 ns, TNS -19.34 ns, 110 chained buffers removed), which shows that the flow repeats at a fixed thread count. On its database:

- ``flow/check_design.tcl`` passed in both modes: every SDC query matches, ``check_setup`` is clean, the macros are legal and every supply pin is connected.
- ``scripts/check_floorplan.py`` passed every item but the scan chains, which are not stitched and stand in ``signoff/pending``. Utilization by the specification's definition is 52.9% (799,550 um2 of cells over 1,511,517 um2 of free area).
- ``signoff run --early`` gave SIGNOFF PARTIAL: lock, sdc (21 items), constrained (19) and exceptions (3) pass.

::

    PASS  utilization: 52.9% (799550 um2 of cells over 1511517 um2 free), target 53% within 3 points
    PASS  pin sides: 82 west, 42 east, 109 south; misplaced: []
    PASS  constrained  19 of 19 items passed, 56 s
    SIGNOFF PARTIAL bpt (not signed off): 4 passed

The floorplan check was seen failing once on a bad input: in a copy of the placed database, ``pix_data[0]`` was moved to the south edge at x = 1,000 um, and the check printed ``FAIL pin sides: ... misplaced: ['pix_data[0] at (1000.0, 0.0) on Metal2']`` and exited 1. Its other items and the design check have not yet been shown failing on a bad input.

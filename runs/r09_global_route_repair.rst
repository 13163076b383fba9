Timing repair on the global routes
==================================

Run G2 is the flow of commit 91acc50 (``make gds``, 8 threads) from G1's clock-tree database.
Its global-route stage routed the design, repaired setup and then hold in both modes on the
global-route parasitics, legalized the repair and routed the touched nets again incrementally.

.. code-block:: text

   first route      overflow   979   setup -1.942 ns (808 endpoints)  hold -0.854 ns
   after repair                       setup -0.652 ns (238 endpoints)  hold -0.561 ns (scan shift)
   [INFO RSZ-0040] Inserted 940 buffers.
   [INFO RSZ-0051] Resized 827 instances: 827 up, 0 up match, 0 down, 0 VT
   legalization     max displacement 146.0 u, delta HPWL 2 %
   [INFO GRT-0009] rerouting 14783 nets.
   Total          1309071        742658           56.73%            16 / 10 / 5215
   worst slack max -10.83
   worst slack min -0.88

Detailed routing was stopped as soon as it started on that database. The incremental route has
no rip-up iterations, so a second session routed every net of the repaired database again with
30 rip-up iterations (scratch, same settings):

.. code-block:: text

   Total          1309071        740156           56.54%            10 /  9 / 4260
   [INFO GRT-0018] Total wirelength: 7042125 um      (6471122 um before repair)
   worst slack max -5.03
   worst slack min -2.41

The worst paths show the cause. Nets detoured round the congestion that the repair added to the
column, such as a buffer into ``u_reg_file.pending`` at 0.695 pF and 3.43 ns, and clock nets
detoured too: a lag-array scan register sees 8.112 ns of clock latency against the 4.618 ns of
its neighbour, which gives -2.41 ns of hold.

Fix: the global-route stage now routes once and repairs nothing (commit b036603). Setup and hold
are left to the scripted repair on the routed database (``flow/eco.tcl``).

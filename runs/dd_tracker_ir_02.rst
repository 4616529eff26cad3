Top's own drop in the centre
============================

After run dd_tracker_ir_01 the top's drop was within its 2.0%, but the top's
own cells took 7.22 mV (1.15%) of it at the clock buffers west of the code
store, against the 0.5% that the plan gives them.

Cause
-----

The drop of the top's own cells was mapped in 5 by 6 um bins of the centre
region, from a run with the partitions at 0.001 mW. It peaked at 7.2 mV in
the strip at x = 270 to 280 um, where the top's clock buffers sit beside the
code store, and stayed at 2 to 3 mV elsewhere. With M8 pieces every 0.57 um
the path from M8 down is short, so the drop lay in the rails (18 nm wide on
M2) and the 0.12 um M5 straps, whose pairs were 5.4 um apart.

Fix
---

The top's M5 pairs now repeat every 2.7 um. The SRAMs' own M5 straps and
every M8 and M9 strap are unchanged, so the partition's feed points are the
same. The top was rebuilt and routed (run dd_tracker_route_07). The router
ended with no violation, setup improved to +61.1 ps in the flow's own
timing, and the H-tree's wires match within 0.83%.

Results
-------

Both runs are ``signoff run --only power,ir`` on the routed layout of commit
``a06b7e2``, one with each partition at the 49.835 mW of its own run
(corr_part_signoff_04) and one with the partitions at 0.001 mW. The figures are
estimates, since the SRAMs have typical-only views.

.. code-block:: text

   drop/VDD pass 1.2573 % (at most 2), 7.92 mV at u_corr3 (483.132, 57.24)
   drop/VSS pass 1.3541 % (at most 2), 8.53 mV at u_sample_ring.u_sram.u_macro (262.408, 84.528)

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 pairs every 5.4 um (dd_tracker_ir_01)
     - Every 2.7 um
   * - IR drop VDD, limit 2.0%
     - 1.61% (10.1 mV) in the centre
     - 1.26% (7.92 mV) at the centre of ``u_corr3``
   * - IR drop VSS
     - 1.54% (9.72 mV) at the centre's north edge
     - 1.35% (8.53 mV) at the sample ring SRAM
   * - top's own part, worst, VDD
     - 7.22 mV (1.15%)
     - 3.45 mV (0.55%) at the sample ring SRAM
   * - top's own part, worst, VSS
     - 6.78 mV (1.08%)
     - 5.67 mV (0.90%) at the sample ring SRAM
   * - partitions' part, worst
     - 7.90 mV (1.25%)
     - 7.88 mV (1.25%)
   * - worst in the centre region, VDD
     - 10.1 mV
     - 6.67 mV at ``clkbuf_leaf_0_clk_core`` (239.33, 5.13), own part 1.99 mV

Open
----

The top's own part is now within 0.55% on VDD, but 0.90% on VSS at the
sample ring SRAM, whose grid lands on M8 through stacks of one row of cuts
to keep the centre's signals routable. Both rails keep more than 0.6% of
margin to the top's 2.0%.

A second row of cuts in the SRAMs' stacks was tried on the same layout. The
own part on VSS fell only to 4.92 mV (0.78%) at the sample ring SRAM and on
VDD rose to 3.65 mV, while the flow's setup slack fell from +61.1 to
+20.6 ps, so the one-row stacks were kept.

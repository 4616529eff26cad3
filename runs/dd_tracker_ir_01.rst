Top grid from the bumps
=======================

The top's IR analysis was first fed over its 22 M9 supply pins and loaded
with the top's own 14.4 mW only, since no partition run had judged the final
GDS (run dd_tracker_grid_01). The top now carries the partitions' current
from the SoC's bumps, so the grid was re-planned for it and the analysis is
fed only at the bumps.

Cause
-----

The first grid had single 1.6 um M9 straps on a 25 um pitch and four M8
pieces (1.84 um of metal) every 19.44 um for each net. Loaded with the
partitions' 200 mW and fed at the bumps, the current from an outer partition
corner runs about 80 um to a bump of its net, much of it along a single M9
strap, and the heaviest bump carries about 35 mA. Cases P1 and P2 of the
*Design review* put that at 3.1% of drop. The top's own cells already dropped
8.25 mV at the north edge of the centre region, where VDD cells above the
last M8 strap were fed along 0.12 um M5 straps over 17 um (P3).

Fix
---

The specification, section *Top grid*, gives the new plan. Under every bump
column a VDD set of 42 M9 pieces lies to the west of its centre line and a
VSS set to the east. M8 sets of 8 pieces for each net run every 9.72 um
across the die, and each piece lands on the partitions' M5 supply pins. M8
and M9 are drawn in 0.46 um pieces, since no wire may exceed 2 um.
``scripts/bump_sources.py`` writes the bump points into the top's
configuration, and ``scripts/landing_points.py`` now reads the partition's feed points from the top's M8 as drawn, 4,000 for
VDD and 4,080 for VSS. The H-tree's corridors hold no supply stack, and the
stacks over the SRAMs have one row of cuts, so the centre's signals keep M6.

Stacks of one row of cuts over the whole centre were tried first. The router
was clean and the H-tree matched, but the top's own drop rose from 5.37 to
7.55 mV at the clock buffers west of the code store, so only the SRAMs' stacks
keep one row.

Results
-------

Figures from the whole top run of commit 4ad3459 (dd_tracker_signoff_02),
with every partition loaded with the 49.83 mW of its own run
(corr_part_signoff_04), and from a run of the same layout with the
partitions at 0.001 mW for the top's own part. All are estimates, because the
SRAMs have typical-only views and the assumed 1.5 mW each.

.. code-block:: text

   PASS  power        3 of 3 items passed, 348 s
           note: each corr_part counts with the 49.83 mW of its own run
   drop/VDD pass 1.607 % (at most 2), 10.1 mV at clkbuf_3_3__f_clk_core (275.724, 33.75)
   drop/VSS pass 1.5437 % (at most 2), 9.72 mV at clkbuf_memory_0 (268.272, 105.3)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (dd_tracker_grid_01)
     - After
   * - power at SS
     - 14.4 mW, the top's own
     - 213.7 mW
   * - fed at
     - 22 M9 pins
     - 1,232 points under 11 bumps of each net
   * - IR drop VDD, limit 2.0%
     - 1.31% (8.23 mV) at (268.27, 105.57)
     - 1.61% (10.1 mV) at (275.72, 33.75)
   * - IR drop VSS
     - 1.12% (7.05 mV) at (271.08, 1.62)
     - 1.54% (9.72 mV) at (268.27, 105.30)
   * - top's own part at the worst VDD point
     - 8.23 mV
     - 7.22 mV
   * - partitions' part at the worst VDD point
     - not loaded
     - 2.90 mV
   * - partitions' part, worst anywhere
     - not loaded
     - 7.90 mV (1.25%) at the centre node of ``u_corr3`` (VDD) and of
       ``u_corr0`` (VSS)

Both worst points lie in the centre region, west of the code store and at
its north edge, where the top's own cells set the drop. The partitions' part
is largest in the middle of each partition, where the solver lumps its
current. At the partitions' outer corners the top's cells beside the corner
read 6.24 mV (VDD) and 7.58 mV (VSS) at ``u_corr0``'s north-west corner, and
7.46 and 4.90 mV at ``u_corr3``'s north-east corner, against 3.1% (19.5 mV)
feared for the first grid.

The bumps carry unequal currents, read from the run's current tables by
``make bump-currents`` (``scripts/bump_currents.py``), whose sum equals the
run's 339.2 mA on each rail:

.. list-table:: Bump current (mA)
   :header-rows: 1

   * - Row
     - 22
     - 72
     - 122
     - 172
     - 222
     - 272
     - 322
     - 372
     - 422
     - 472
     - 522
   * - North, y = 79.4
     - 35.5 VSS
     - 30.1 VDD
     - 30.9 VSS
     - 31.6 VDD
     - 32.2 VSS
     - 25.6 VDD
     - 35.2 VSS
     - 30.1 VDD
     - 30.0 VSS
     - 33.6 VDD
     - 30.9 VSS
   * - South, y = 29.4
     - 30.0 VDD
     - 32.5 VSS
     - 28.9 VDD
     - 28.4 VSS
     - 33.8 VDD
     - 24.0 VSS
     - 31.7 VDD
     - 30.8 VSS
     - 29.2 VDD
     - 28.7 VSS
     - 34.5 VDD

The centre column carries the least (24.0 and 25.6 mA), because the top's
own 14 mW is a small load, and the bumps over the partitions up to 35.5 mA.

Open
----

The plan gave the top's own cells 0.5% of the 2.0% share. They take 7.22 mV
(1.15%) at the worst point, while the partitions add only 2.90 mV there, so
the sum holds 0.39% of margin but the split is not the planned one. The
drop is static only. No dynamic drop or electromigration was analysed, and
the IR run's current tables were read for the bumps only.

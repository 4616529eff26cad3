Partition layout at 800 ps against its utilization limit
========================================================

The partition was taken to routing at 800 ps from the 941 ps netlist (run
corr_part_trial_01) five times. Each run changed one thing that the run
before showed to cost area or slack. The figures are the router's at the
end of routing, at SS for setup and FF for hold, and the utilization is
the share check's (cells, spares, taps and macros over the core).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Utilization routed
     - Setup SS
     - Hold FF
     - SLVT
   * - v1
     - first Vt stage, placer's repairs kept, setup repair keeping footprints
     - 57.30%
     - +9.6 ps
     - +9.7 ps
     - 3.4%
   * - v2
     - placer's repairs virtual
     - 56.80%
     - +5.8 ps
     - +9.3 ps
     - 5.3%
   * - v3
     - placer's second repair pass kept
     - 57.08%
     - +8.8 ps
     - +6.5 ps
     - 4.6%
   * - p2
     - Vt stage after its reading (units, ranking, one scene)
     - 57.17%
     - +7.8 ps
     - +8.0 ps
     - 3.4%
   * - p3
     - setup repair after the tree and routes on failing paths alone
     - 56.35%
     - +4.1 ps
     - +10.0 ps
     - 10.3%

In v1 the timing-driven placer resized and buffered for 105 um2 (two
passes of 84 and 21 um2), and the partition routed 0.3 points over the
limit. With its repairs virtual (v2) the placed WNS before the Vt stage
fell from -38.1 to -145.2 ps, which the stage and the later repairs made
up. Keeping only the placer's second pass (v3) cost 0.28 points for no
gain.

The first Vt stage mixed seconds into each path's need, so it swapped
every candidate of every path under its target (run p2 repeats v2 with
the stage corrected). The corrected stage swapped 1,221 cells to LVT and
1,245 to SLVT in the first rounds of the placed partition, where the old
one had taken 1,948 to SLVT. Fewer swaps left more to setup repair after
the tree, which then sized 14,480 cells (10,263 of them to another Vt for
area and leakage), inserted 699 buffers and grew the cells by 1.8%, and
undid most SLVT swaps: the share fell from 10.9% to 3.6% within the
stage.

.. code-block:: text

   [INFO RSZ-0040] Inserted 699 buffers.
   [INFO RSZ-0051] Resized 14480 instances: 2575 up, 0 up match, 1642 down, 10263 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area,
   whichever ends fail: most of these are on paths that met. -few_cells changes cells of
   failing paths alone.

Fix (p3): setup repair after the tree and after global routing changes the
cells of failing paths alone. The routed utilization fell to 56.35%, and the
SLVT share stayed at 10.3%.

The sign-off of v2 at 800 ps (``corr_part_1250``, every check but the
record) read setup +13.2 ps and hold +9.2 ps, 7.4 ps more setup than the
router, and 57.9 mW at SS (an estimate, as the SRAMs have typical views
only). p3 is the layout that the release flow builds.

Not tried: a lower setup target for the Vt stage on the placement, and any
change of the tree's buffers.

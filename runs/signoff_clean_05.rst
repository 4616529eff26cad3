Clean make signoff of release 2.0
=================================

``make signoff`` ran in a fresh clone of commit ``27c2e91``, with nothing
built before and the locked files beside it for the lock check. It built both levels from
their sources to GDS in about 5 minutes, ran the sign-off command with
``--record`` on ``corr_part`` and on ``dd_tracker``, one after the other,
then the project's checks. It took 42 minutes in all and ended in
``signoff PASS``.

.. code-block:: text

   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat-timing PASS
   share-check PASS
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27347 flops, longest chain 499
   x-check PASS: control outputs known in all 1578 cycles after reset
   latency PASS: 14 headers, 2 NCO updates
   spare check corr_part: PASS with a listed reach miss up to 21.5 um
   spare check dd_tracker: PASS
   spare-check-faults: PASS, 13 bad copies failed as expected and the good one passed
   share-check-faults: PASS, the share check fails with fill counted as functional cells
   unit PASS
   signoff PASS

The sources check, the clock report and the bump currents passed as well.
The DEFs of both levels are the same, byte for byte, as those built in the
work tree. The record check wrote 16 figures a level to
``runs/signoff.csv``, which commit ``73bd109`` holds. Every figure came out
as derived in run spares_plan_01: 24 and 79 clusters, 312 and 1,027 spare
cells, chains of 494 and 495 flops in the partition and at most 499 at the
top, 25,213 and 13,637 cells in the sign-off's synthesized netlists.

Against release 1.1
-------------------

Release 1.1 is run signoff_clean_04, whose top is release 1.0's with the
ECO. Slacks are the sign-off's, worst over the level, in ps. Power, drop
and the SRAM paths rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Partition setup, func SS, FF
     - +34.2, +332.3
     - +33.1, +330.1
   * - Partition setup, shift SS, FF
     - +2,249.9, +2,361.3
     - +2,244.9, +2,359.1
   * - Partition hold, SS and FF, both modes
     - +25.6, +10.2
     - +26.4, +10.8
   * - Top setup, func SS, FF
     - +70.3, +269.2
     - +47.1, +264.8
   * - Top setup, shift SS, FF
     - +3,671.3, +3,827.9
     - +3,662.5, +3,820.9
   * - Top hold, func SS, FF
     - +31.8, +7.8
     - +29.7, +9.1
   * - Top hold, shift SS, FF
     - +32.0, +7.6
     - +29.7, +9.1
   * - Flat timing, setup and hold, both modes
     - +28.0, +3.2
     - +23.5 (func SS), +8.5 (FF)
   * - Cross-partition hold, FF
     - +20.1
     - +27.1, top to ``u_corr0``
   * - Hold buffers, share of cell area over the die
     - 2.2%
     - 2.0%
   * - Partition utilization, routed
     - 56.6%
     - 56.8%, spares counted, fill not
   * - IR drop of the partition, VDD and VSS
     - 0.19%, 0.33%
     - 0.19%, 0.33%
   * - IR drop of the top, VDD and VSS
     - 1.26%, 1.35%
     - 1.28% at ``clkbuf_4_11__f_clk_core``, 1.26% at ``u_corr0``
   * - Top's own share, VDD and VSS
     - 0.55%, 0.90%
     - 0.70%, 0.61% (run dd_tracker_ir_03)
   * - Power at SS, partition and tracker
     - 49.83 mW, 213.7 mW
     - 49.81 mW, 213.9 mW
   * - Wire length, partition and top
     - 141,431 um, 98,040 um
     - 140,440 um, 100,860 um
   * - Functional cells routed, partition and top
     - 27,720, 16,872
     - 27,589, 17,121
   * - Spare cells, partition and top
     - none
     - 312 (29.0 um2), 1,027 (95.6 um2)
   * - Fill cells, partition and top
     - fillers only
     - 47,064 (14,659 decap, 3,602 um2), 50,319 (28,627 decap, 8,364 um2)
   * - Clock report, tap spread SS, AXI insertion SS, skew SS
     - 1.9 ps, 305.5 ps, 48.0 ps
     - 0.6 ps, 316.4 ps, 48.7 ps
   * - Bench mutants, partition and top
     - 30 of 30 and 19 of 20, 26 of 30 and 17 of 20
     - the same

The top's setup fell by 23 ps, at the bin divider of the peak
interpolator, whose logic now stands beside the sample ring on the middle
line. Run dd_tracker_ir_03 saw the same loss on release 1.1's layout, and
the spare flops' chain sweep won part of it back. The partition's figures
moved by about 1 ps, since its spare clusters and fill take only free row
spots. Decap cells have no power view, so their leakage is not in the
power figures. The top's own share was measured with the partitions at
0.001 mW on the same layout.

Not checked
-----------

The spare check's margins (south of the partitions and at the ends of the
row) are reported and not judged: four repair buffers north of the
partitions are beyond 15 um of a cluster. The partition's reach stands as
a listed miss at 20.8 um. The DRC judges a sample of windows, and the IR
analysis is static.

Word length trial
=================

The partition was synthesized at three word lengths with the project's
synthesis script and constraints (SS corner, LVT and RVT, registers kept,
5% margin), at RTL commit 4881651. The top's own logic does not depend on
the word length and gave 12,783 cells in its first synthesis.

.. list-table::
   :header-rows: 1

   * - WORD_WIDTH
     - Partition cells
     - Partition registers
     - Total, four partitions and the top
   * - 12
     - 21,815
     - 5,388
     - 100,043
   * - 14
     - 24,906
     - 5,910
     - 112,407
   * - 16
     - 29,233
     - 6,432
     - 129,715

Placement adds buffers and tie cells: at 14 bits the placed partition holds
25,818 cells besides its 1,455 tap cells (run corr_part_place_03), which
gives about 117,000 cells in all with the top. 14 bits is nearest to the
planned 26,000 a partition and 118,000 in total, and is kept. The totals
count synthesized cells without taps, and the top's figure predates its
placement.

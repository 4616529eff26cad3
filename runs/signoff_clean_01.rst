make signoff from a clean checkout
==================================

``make signoff`` was run three times, each time in a fresh clone of the
repository with an empty build folder. It builds both levels from the RTL to
GDS, checks both levels' IR sources against the routed layouts, runs the
sign-off command on the partition and then the top with ``--record``, and
then the project's checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Duration
     - Result
   * - signoff_clean_01
     - 8093c90
     - 1,669 s
     - SIGNOFF PASS at both levels, every project check passed
   * - signoff_clean_02
     - a06b7e2, the top's M5 pitch of run dd_tracker_ir_02
     - 1,811 s
     - SIGNOFF PASS at both levels, every project check passed
   * - signoff_clean_03
     - b33921b, after the style pass over comments
     - 1,957 s
     - SIGNOFF PASS at both levels, every project check passed, the same
       DEF at both levels and the same recorded figures as signoff_clean_02

The second run's layouts are the final ones, and ``runs/signoff.csv``
holds its recorded figures. Its report lines were these:

.. code-block:: text

   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat worst cross-level hold +20.1 ps (top>u_corr0, func FF)
   share-check: partition utilization 56.6% (target 54 +- 3); ... total SLVT 0.0% of 127734 cells, hold buffers 2.2% of 20417 um2 (5263 cells)
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27171 flops, longest chain 493
   x-check PASS: control outputs known in all 1578 cycles after reset
   latency broadcast 3 cycles
   latency map_to_nco 29 cycles
   VSS total 339.3 mA, against 339.2 mA at 213.7 mW
   signoff PASS
   make signoff exit 0 after 1811 s

.. list-table:: Figures of run signoff_clean_02
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, sign-off, worst mode and corner (ps)
     - +34.2
     - +70.3
   * - hold, sign-off (ps)
     - +10.2
     - +7.6
   * - power at SS (mW)
     - 49.83
     - 213.73, partitions included
   * - IR drop VDD / VSS
     - 0.19% / 0.33%, limit 1.0%
     - 1.26% / 1.35%, limit 2.0%
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 26 of 30 / 17 of 20
   * - cells synthesized, buffers and ties aside
     - 24,901
     - 12,560
   * - die area goal (um2)
     - 10,849
     - 59,198

.. list-table:: Project checks of run signoff_clean_02
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing, func SS
     - setup +28.0 ps, hold +3.3 ps
   * - flat timing, func FF
     - setup +264.3 ps, hold +3.4 ps
   * - flat timing, shift SS and FF
     - setup +3,512.5 ps, hold +3.2 ps
   * - hold on cross-partition paths
     - +20.1 ps at the worst (top to ``u_corr0``, func FF)
   * - H-tree root-to-tap wire
     - 218.66 to 220.47 um, within 0.83%
   * - tap spread, SS and FF
     - 1.9 and 1.5 ps
   * - insertion to partition flops, SS and FF
     - 284.9 and 181.6 ps
   * - insertion to AXI flops, SS and FF
     - 305.5 and 169.1 ps
   * - skew over both clocks, SS and FF
     - 48.0 and 15.7 ps
   * - utilization, SLVT, hold buffers
     - 56.6% routed, 0%, 2.2% of cell area
   * - scan chains
     - 68 chains, 493 flops at most
   * - latency
     - broadcast 3 cycles, map to NCO words 29 cycles
   * - bump currents
     - 24.1 to 35.5 mA, 339.3 mA a rail

The flat hold of +3.3 ps is inside the partitions, where flat timing reads
hold a few picoseconds worse than the partition's own sign-off (+10.2 ps).
Power, IR drop and memory paths are estimates, because the SRAMs have
typical-only views. The sign-off DRC judged 36 of the partition's 120
windows and 121 of the top's 605. The mutant survivors are listed in run
mutants_01.

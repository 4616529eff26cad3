make signoff of release 1.1 from a clean checkout
=================================================

``make signoff`` was run in a fresh clone of commit ``719cac9`` with an
empty build folder, on four threads a tool. It rebuilt release 1.0 from the
RTL to GDS, applied the ECO (``make eco-src eco-synth eco-route eco-gds``),
checked the IR sources of both tops and of the partition against the routed
layouts, ran the sign-off command with ``--record`` on ``corr_part``,
``dd_tracker`` and ``dd_tracker_eco1``, and then the project's checks on
release 1.0's top and on the ECO's top. It took 3,027 s (50 min 27 s) and
ended in ``signoff PASS``.

The DEF of each level, release 1.0's top and the ECO's top are the same
byte for byte as those of the run in the working tree at commit ``5d6bc6e``
(run dd_tracker_eco1_01), and release 1.0's DEFs are those of run
signoff_clean_03. The recorded figures equal ``runs/signoff.csv``, so the
clone stayed clean and ``make handoff`` ran on a clean tree.

.. code-block:: text

   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dd_tracker_eco1: 31 passed; not applicable: antenna, rebuilt, record
   (ECO's top)
   flat worst cross-level hold +20.1 ps (top>u_corr0, func FF)
   share-check: partition utilization 56.6% (target 54 +- 3); top SLVT 0.0% of 16872 cells, hold buffers 1.8% of 2552 um2 (551 cells); ...
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27172 flops, longest chain 493
   x-check PASS: control outputs known in all 1578 cycles after reset
   latency broadcast 3 cycles
   latency map_to_nco 29 cycles
   VSS total 339.3 mA, against 339.3 mA at 213.7 mW
   eco-unit PASS
   signoff PASS

.. list-table:: Figures of run signoff_clean_04
   :header-rows: 1

   * - Figure
     - Partition
     - Top, release 1.0
     - Top, release 1.1
   * - setup, sign-off, worst mode and corner (ps)
     - +34.2
     - +70.3
     - +70.3
   * - hold, sign-off (ps)
     - +10.2
     - +7.6
     - +7.6
   * - power at SS (mW)
     - 49.83
     - 213.73
     - 213.73
   * - IR drop VDD / VSS
     - 0.19% / 0.33%
     - 1.26% / 1.35%
     - 1.26% / 1.35%
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - cells synthesized, buffers and ties aside
     - 24,901
     - 12,560
     - 12,592
   * - cells placed, taps included
     - 27,720
     - 16,854
     - 16,872

The power, IR drop and memory paths rest on the SRAMs' typical-only views
and are estimates. The sign-off DRC judged a sample of windows, as in every
earlier run.

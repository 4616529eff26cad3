Clean make signoff of release 3.0
=================================

``make signoff`` ran in a fresh clone of commit ``d9f8741``, with nothing
built before and the locked files beside it for the lock check. It built
the partition and the top once, each to GDS, signed off the partition and
then the top in both grades with ``--record``, and ran the project's
checks. It took 80.1 minutes and ended in ``signoff PASS``. The partition's
layout is that of run signoff_dev_01, byte for byte in its DEF; the top's
differs from it by the pins kept as released (run dd_tracker_pins_01).

.. code-block:: text

   SIGNOFF PASS corr_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS dd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat worst cross-level hold +19.7 ps (top>u_corr0, func FF)
   flat-timing PASS
   flat func SS: group register_read setup +121.1 ps over 174 endpoints (least 20.0 ps)
   flat func SS: group measurement_formation setup +96.0 ps over 828 endpoints (least 20.0 ps)
   share-check: partition utilization 56.3% (target 54 +- 3); top SLVT 0.0% of 17666 cells, ...
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27348 flops, longest chain 499
   x-check PASS: control outputs known in all 1578 cycles after reset
   latency PASS: 14 headers, 2 NCO updates
   dd_tracker_1250: VSS total 393.5 mA, against 393.5 mA at 247.9 mW
   dd_tracker: VSS total 343.3 mA, against 343.3 mA at 216.3 mW
   spare check corr_part: PASS with a listed reach miss up to 21.5 um
   spare check dd_tracker: PASS
   signoff PASS

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Power at SS
     - IR drop, VDD and VSS
   * - ``corr_part_1250``
     - +11.5 ps
     - +9.8 ps
     - 57.8 mW
     - 0.21% and 0.37%
   * - ``corr_part``
     - +152.5 ps
     - +9.8 ps
     - 50.4 mW
     - 0.19% and 0.33%
   * - ``dd_tracker_1250``
     - +63.5 ps
     - +7.8 ps
     - 247.9 mW
     - 1.46% and 1.46%
   * - ``dd_tracker``
     - +137.5 ps
     - +7.8 ps
     - 216.3 mW
     - 1.27% and 1.27%

Power and IR drop are estimates, as the SRAMs have typical views only. The
top's worst setup path at 1.25 GHz runs in the predictor
(``u_track_predict.measured_block[0]`` to ``history_count[1]``) and its worst
hold at FF into the scan input of ``u_nbr_relay.to_west_value[5]``. Flat
timing read setup +4.1 ps at 1.25 GHz and +135.4 ps at 1.0625 GHz, on the
partition's first twiddle multiplier in both, and hold +7.6 ps at FF. The
clock report gave H-tree lengths within 0.72%, a tap spread of 1.2 and
0.8 ps, partition insertion 280.5 ps and AXI insertion 299.9 ps at SS, and
skew of 43.6 and 24.6 ps.

The record check changed ``runs/signoff.csv`` in the rows of both tops,
whose pins moved since the figures of run signoff_dev_01 were recorded;
commit 3ad5846 adds those figures and nothing else, and is the release
commit. The partition's rows stayed as they were.

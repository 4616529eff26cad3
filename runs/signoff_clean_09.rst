Clean make signoff of release 3.0 at the scan check's fix
=========================================================

Commit ``3ad5846`` did not land: CI failed at the scan shift check (run
ci_scan_01). Commit ``4d5ceec`` changes only how that check builds its
simulation. ``make signoff`` ran again in a fresh clone of ``4d5ceec``,
with nothing built before and the locked files beside it for the lock
check. It took 77.7 minutes and ended in ``signoff PASS``.

Both levels' layouts are those of run signoff_clean_08, byte for byte in
their DEF (MD5 ``dd7ed0d0...`` for the partition, ``75502ae9...`` for the
top), and every figure that the run records equals that run's, so
``runs/signoff.csv`` is unchanged by ``--record`` and commit ``4d5ceec``
is the release commit as it stands.

.. code-block:: text

   SIGNOFF PASS corr_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS dd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat func SS: setup WNS +4.1 ps TNS 0.0 ps, hold WNS +11.0 ps TNS 0.0 ps, ... (GRADE=1250)
   flat func SS: group register_read setup +121.1 ps over 174 endpoints (least 20.0 ps)
   flat func SS: group measurement_formation setup +96.0 ps over 828 endpoints (least 20.0 ps)
   flat func SS: setup WNS +135.4 ps TNS 0.0 ps, ... (GRADE=1062)
   flat worst cross-level hold +19.7 ps (top>u_corr0, func FF)
   flat-timing PASS
   share-check: partition utilization 56.3% (target 54 +- 3); top SLVT 0.0% of 17666 cells, ...
   share-check PASS
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27348 flops, longest chain 499
   x-check PASS: control outputs known in all 1578 cycles after reset
   latency PASS: 14 headers, 2 NCO updates
   dd_tracker_1250: VSS total 393.5 mA, against 393.5 mA at 247.9 mW
   dd_tracker: VSS total 343.3 mA, against 343.3 mA at 216.3 mW
   spare check corr_part: PASS with a listed reach miss up to 21.5 um
   spare check dd_tracker: PASS
   share-check-faults: PASS, the share check fails with fill counted as functional cells
   unit PASS
   signoff PASS

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Power at SS (estimate)
     - IR drop, worst rail (estimate)
   * - ``corr_part_1250``
     - +11.5 ps
     - +9.8 ps
     - 57.8 mW
     - 0.37%
   * - ``corr_part``
     - +152.5 ps
     - +9.8 ps
     - 50.4 mW
     - 0.33%
   * - ``dd_tracker_1250``
     - +63.5 ps
     - +7.8 ps
     - 247.9 mW
     - 1.46%
   * - ``dd_tracker``
     - +137.5 ps
     - +7.8 ps
     - 216.3 mW
     - 1.27%

CI ran ``.ci/run`` in another clean clone of ``4d5ceec`` with an empty
home folder, beside this run and beside the power and IR run of
dd_tracker_ir_04, and passed 20 of 20 steps in 32.5 minutes, the scan
shift check among them.

Clean make signoff of release 4.1
=================================

``make signoff`` ran in a fresh clone of commit ``9c0cd6f``, with nothing
built before and the locked files beside it for the lock check. The commit
holds the divider of release 4.1 (commit ``1e87d6e``, run por_reset_01),
the route stage's guides for the H-tree's root net (commit ``25cfc80``, run
htree_route_01) and documents. CI (``.ci/run``) ran beside it in another
clean clone of the same commit.

.. code-block:: text

   SIGNOFF PASS corr_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS dd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat func SS: setup WNS +6.5 ps TNS 0.0 ps, hold WNS +19.0 ps TNS 0.0 ps, ... (GRADE=1250)
   flat func SS: group register_read setup +101.2 ps over 174 endpoints (least 20.0 ps)
   flat func SS: group measurement_formation setup +40.5 ps over 830 endpoints (least 20.0 ps)
   flat func FF: setup WNS +184.4 ps TNS 0.0 ps, hold WNS +8.9 ps TNS 0.0 ps, ...
   flat func SS: setup WNS +104.5 ps TNS 0.0 ps, ... (GRADE=1062)
   flat func SS: group register_read setup +242.2 ps over 174 endpoints (least 0.0 ps)
   flat worst cross-level hold +26.0 ps (top>u_corr0, shift FF)
   flat-timing PASS
   share-check: partition utilization 56.7% (target 54 +- 3); top SLVT 0.0% of 19567 cells, hold buffers 8.9% of 2796 um2 (3033 cells);
                partition SLVT 11.9% of 27178 cells, hold buffers 2.1% of 4441 um2 (1059 cells); total SLVT 10.1% of 128279 cells
   share-check PASS
   tap_spread SS 1.1 ps, FF 0.8 ps; partition_insertion SS 326.4 ps; axi_insertion SS 341.5 ps; skew SS 73.0 ps, FF 37.2 ps
   htree u_corr0 220.60 um, u_corr1 219.99 um, u_corr2 220.22 um, u_corr3 219.30 um; wire match 0.59 %; PASS
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27513 flops, longest chain 500
   x-check PASS: control outputs known in all 1578 cycles after reset
   latency broadcast 3 cycles, map_to_nco 29 cycles: latency PASS
   spare check corr_part: PASS with a listed reach miss up to 21.5 um
   spare check dd_tracker: PASS
   unit PASS
   gating-check PASS: 86 gates within their bounds
   gating-check-fault PASS: the check failed on u_code_store.u_sram.u_macro_clock_gate held open
   signoff PASS   (71 minutes)

From the sign-off reports of the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dd_tracker_1250``
     - ``dd_tracker``
   * - Setup at SS and hold at FF
     - +17.9 and +7.9 ps
     - +81.9 and +7.9 ps
   * - Power over the steady window (estimate)
     - 160.47 mW, the top's own cells 2.82 mW
     - 141.97 mW
   * - Static IR drop, VDD and VSS, fed at the bumps (estimate)
     - 0.99% and 0.95%
     - 0.87% and 0.84%
   * - ``por_n`` to the AXI divider's gate enable, setup at SS and hold at FF
     - +51.4 and +88.7 ps
     - +122.4 and +88.7 ps
   * - Mutants with the gate closure check as the extra bench
     - 26 of 30, control 19 of 20
     - 26 of 30, control 19 of 20
   * - Cells synthesized and wire
     - 13,776 and 105,511 um
     - as 1.25 GHz (one layout)

The partitions' figures, their DEF (md5 ``4f33cd51``) and their views are
release 4.0's: setup +14.5 and +122.4 ps, hold +9.9 ps, power 37.83 and
33.42 mW, IR drop 0.36% and 0.31% (estimates), mutants 28 of 30. The top's
routed DEF has md5 ``f8435ec2``. Every figure of the top above equals what
the working build of ``25cfc80`` gave (run htree_route_01), as the flow
repeats exactly at its pinned thread counts.

The run changed ``runs/signoff.csv`` in the top's rows alone, which commit
``5a0d4d7`` takes in with the picture of the routed top. Against release
4.0 the top synthesizes to 13,776 cells, 330 more than release 4.0's
13,446 for a divider change of a few cells; the cell area grows by 18 um2
routed. A synthesis of the top at ``bedd639`` in a scratch clone (``make
part-views top-synth``, on the placed partition's views) and this run's
synthesis report, compared by master, differ by 340 standard cells and
28.0 um2: 249 fewer ``AO32`` and 128 more ``OR2``, 89 more ``AND2`` and 81
more ``OAI22`` among them, so synthesis mapped the top's logic differently
round a change of a few cells. The cause was not traced further. Hold buffers take 8.9% of the
top's cell area against 8.2% in release 4.0.

CI passed 22 of 22 steps in a clean clone of ``9c0cd6f`` with an empty
home folder, in 16.5 minutes, while this run built the partition.

In the same clone, after the run, the tree was moved to ``5a0d4d7`` (which
changes no input of a build step), and ``make handoff`` and the release
bars ran from the clean tree (run release_09).

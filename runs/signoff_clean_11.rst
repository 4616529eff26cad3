Clean make signoff at the release commit of 4.0
===============================================

``make signoff`` ran in a fresh clone of commit ``bedd639``, with nothing
built before and the locked files beside it for the lock check. The commit
adds to ``4f2d2bd`` (run signoff_clean_10) the stand-alone constraint
writer's reading of the AXI gate lookup and its shift form (run
handoff_sdc_03), its faults and the integration notes, none of which the
layout reads. CI (``.ci/run``) ran beside it in another clean clone of the
same commit.

.. code-block:: text

   SIGNOFF PASS corr_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS dd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat func SS: setup WNS +6.5 ps TNS 0.0 ps, hold WNS +21.8 ps TNS 0.0 ps, ... (GRADE=1250)
   flat func SS: group register_read setup +100.3 ps over 174 endpoints (least 20.0 ps)
   flat func SS: group measurement_formation setup +50.2 ps over 830 endpoints (least 20.0 ps)
   flat func FF: setup WNS +195.7 ps TNS 0.0 ps, hold WNS +10.1 ps TNS 0.0 ps, ...
   flat func SS: setup WNS +114.2 ps TNS 0.0 ps, ... (GRADE=1062)
   flat worst cross-level hold +18.7 ps (top>u_corr0, shift FF)
   flat-timing PASS
   share-check: partition utilization 56.7% (target 54 +- 3); top SLVT 0.0% of 19170 cells, hold buffers 8.2% of 2778 um2 (2732 cells);
                partition SLVT 11.9% of 27178 cells, hold buffers 2.1% of 4441 um2 (1059 cells); total SLVT 10.1% of 127882 cells
   share-check PASS
   clock report: tap spread 0.3 / 0.1 ps, partition insertion 324.4 ps, AXI insertion 354.2 ps,
                 skew 78.5 / 35.1 ps at SS / FF, H-tree wire match 0.77 %: PASS
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27515 flops, longest chain 500
   x-check PASS: control outputs known in all 1578 cycles after reset
   latency broadcast 3 cycles, map_to_nco 29 cycles: latency PASS
   spare check corr_part: PASS with a listed reach miss up to 21.5 um
   spare check dd_tracker: PASS
   unit PASS
   gating-check PASS: 86 gates within their bounds
   gating-check-fault PASS: the check failed on u_code_store.u_sram.u_macro_clock_gate held open
   signoff PASS   (81 minutes)

The tops' mutants, with the gate closure check as their extra bench, read
26 of 30 over all modules and 19 of 20 in control logic in both grades, as
in run mutants_02.

Power at SS over the workload's steady window, from the sign-off reports
(estimates, since they rest on the SRAMs' typical-only views): partition
37.83 mW in the 1.25 GHz grade (macros 21.54 mW) and 33.42 mW in the
1.0625 GHz grade (macros 19.53 mW); tracker 160.52 mW and 142.02 mW.

Both levels' routed DEF and the top's netlist are byte for byte those of
run signoff_clean_10; the GDS files differ only in the time stamps that
streaming writes. Every figure above equals run signoff_clean_10's, and
``runs/signoff.csv`` was left unchanged by the run.

In the same clone, after the run and with the tree clean, ``make
handoff`` built the 4.0 set (126 files, 196.3 MB, manifest "tree clean",
commit ``bedd639``), with its stand-alone constraints written and checked
against the routed layouts (run handoff_sdc_03), and the release bars ran
after it (run release_08).

CI passed 22 of 22 steps in a clean clone of ``bedd639`` with an empty
home folder, in 17 minutes, while this run built the partition.

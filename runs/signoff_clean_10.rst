Clean make signoff of release 4.0
=================================

``make signoff`` ran in a fresh clone of commit ``4f2d2bd``, with nothing
built before and the locked files beside it for the lock check. It built
each level once, signed the layouts off in both grades, and ran flat timing
of both grades and the project's checks, the gating check among them.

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
   spare check corr_part: PASS with a listed reach miss up to 21.5 um (worst 20.84 um)
   gating-check PASS: 86 gates within their bounds
   gating-check-fault PASS: the check failed on u_code_store.u_sram.u_macro_clock_gate held open
   signoff PASS   (98.3 minutes)

Three runs before this one stopped early and were started again at a later
commit: at ``5bf24f1`` the top of the 1.25 GHz grade failed its minimum
period check on the partition's view (-2.3 ps at ``u_corr0/clk``), which
commit ``06e26c4`` answered with more Vt margin in the partition; at
``06b66c2`` and ``8ec9783`` the gate closure check was still bound into the
wrapper and then into the main bench (run mutants_02).

Power by group
--------------

Over the workload's steady window at SS, from the sign-off's figures and
``power/instances.tsv`` (``scripts/power_units.py``). The macros' figures
rest on their typical-only views and on the 1.5 mW added to each SRAM, so
every figure is an estimate. Release 3.0's come from runs signoff_clean_09
and power_baseline_01.

.. list-table:: Partition, mW
   :header-rows: 1

   * - Group
     - 4.0, 1.25 GHz
     - 3.0, 1.25 GHz
     - 4.0, 1.0625 GHz
     - 3.0, 1.0625 GHz
   * - SRAM macros
     - 21.54
     - 38.49
     - 19.53
     - 33.94
   * - Registers
     - 8.17
     - 10.25
     - 6.95
     - 8.71
   * - Clock tree
     - 2.75
     - 3.11
     - 2.34
     - 2.65
   * - Combinational
     - 5.37
     - 5.94
     - 4.60
     - 5.08
   * - Standard cells
     - 16.28
     - 19.30
     - 13.89
     - 16.44
   * - Of these, leakage
     - 0.92
     - 0.87
     - 0.92
     - 0.87
   * - Partition
     - 37.83 (goal 44.0)
     - 57.78
     - 33.42
     - 50.38

.. list-table:: The top's own power, mW
   :header-rows: 1

   * - Group
     - 4.0, 1.25 GHz
     - 3.0, 1.25 GHz
   * - SRAM macros
     - 6.35
     - 10.02
   * - Registers
     - 1.10
     - 4.31
   * - Clock tree
     - 1.22
     - 2.09
   * - Combinational
     - 0.55
     - 0.46
   * - Standard cells
     - 2.88 (goal 4.0)
     - 6.86
   * - Of these, leakage
     - 0.34
     - 0.33
   * - Tracker, with four partitions
     - 160.52 (goal 185)
     - 248.01

In the 1.0625 GHz grade the tracker reads 142.02 mW (216.37 in release 3.0)
and the top's own standard cells 2.46 mW (5.84). The top's hold buffers
rose from 2.0% to 8.2% of its cell area (limit 10%), beside the trees of its
48 gates and the partitions' later insertion (324.4 against 280.5 ps); which
paths took them was not traced.

Power by unit
-------------

.. list-table:: Partition's registers and macros by unit, 1.25 GHz grade, mW
   :header-rows: 1

   * - Unit
     - Gate
     - 4.0 registers
     - 3.0 registers
     - 4.0 macros
     - 3.0 macros
   * - ``u_fft256``, stage pair 0
     - pair gate
     - 1.16
     - 1.18
     - 9.95
     - 13.75
   * - ``u_fft256``, stage pair 1
     - pair gate
     - 3.07
     - 3.25
     -
     -
   * - ``u_fft256``, stage pair 2
     - pair gate
     - 1.31
     - 1.37
     -
     -
   * - ``u_fft256``, stage pair 3 and input
     - none
     - 0.35
     - 0.36
     -
     -
   * - ``u_code_mult``
     - product gate
     - 0.99
     - 1.16
     -
     -
   * - ``u_map_accum``
     - stage and read register gates, bank gates
     - 0.33
     - 0.72
     - 1.04
     - 13.72
   * - ``u_spectrum_buf``
     - macro gate
     - 0.16
     - 0.15
     - 3.05
     - 3.52
   * - ``u_quarter_mixer``
     - mixer gate
     - 0.06
     - 0.43
     -
     -
   * - ``u_peak_chain``, ``u_peak_track``, ``u_nbr_xchg``
     - chain, record and exchange gates, synthesis's gates
     - 0.20
     - 1.01
     -
     -

.. list-table:: Top's registers and macros by unit, 1.25 GHz grade, mW
   :header-rows: 1

   * - Unit
     - Gate
     - 4.0 registers
     - 3.0 registers
     - 4.0 macros
     - 3.0 macros
   * - ``u_peak_interp``, ``u_track_predict``, ``u_peak_merge``, ``u_meas_out``
     - unit gates
     - 0.02
     - 2.32
     -
     -
   * - ``u_reg_file``
     - access gate
     - 0.08
     - 0.21
     -
     -
   * - ``u_sample_intake``
     - intake gate
     - 0.22
     - 0.70
     -
     -
   * - ``u_bcast_seq``
     - block gate
     - 0.20
     - 0.49
     -
     -
   * - ``u_code_store``
     - macro gate
     - 0.31
     - 0.33
     - 2.75
     - 3.52
   * - ``u_sample_ring``
     - macro gate
     - 0.02
     - 0.02
     - 0.60
     - 3.49

The dwell-end units work once in a dwell, so their gates are shut nearly
always and their registers fell from 2.32 to 0.02 mW. Of the partition's
macros, the map banks fell most (13.72 to 1.04 mW), since each bank's read
and write clocks now run in 4 to 8% of the cycles. The first stage pair's
two delay-line SRAMs still take 9.95 mW: one reads and writes in every
cycle and stops only with the pair's gate, the other alternates.

After the run
-------------

The release bars passed on ``corr_part_1250`` on this build (run
release_07, ``signoff run signoff/corr_part_1250.toml --release``: SIGNOFF
PASS, 29 passed). The other three configurations' release bars were not
run. ``make handoff`` on this build stopped at the stand-alone constraints
of the top: the writer turns a cell lookup by type into fixed names, and
the top's constraints now find the AXI divider's gate by its instance in a
loop, which it refuses.

.. code-block:: text

   Error: handoff_sdc.tcl, 341 the stand-alone SDC still depends on the sign-off helper:
     foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {

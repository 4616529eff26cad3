Power of release 3.0 over the steady window
===========================================

Release 4.0 judges the power of both levels over the workload's steady
window. The partition's power has always been taken over that window
(``from_ns`` and ``to_ns`` of its ``[power]`` table name the bench's figures
``steady_from_ns`` and ``steady_to_ns``), while the top's was averaged over
the whole workload. This run restates the top's power of release 3.0 with
the same window, before any change of the RTL, as the baseline of the
power recovery.

Run
---

The top's power table gained the two window keys (``scripts/bump_sources.py``
writes them with the bump points). The power check alone ran on the build
of run signoff_clean_09 (release commit ``4d5ceec``), four threads, one
grade after the other, about 12 minutes each:

.. code-block:: text

   signoff run signoff/dd_tracker_1250.toml --only power -j 4
   note: activity is counted from 21850 to 52976 ns of the run's 124486
   note: each corr_part counts with the 57.78 mW of its own run
   figures: power_mw=248.01

   signoff run signoff/dd_tracker.toml --only power -j 4
   note: activity is counted from 25701 to 62313 ns of the run's 146427
   note: each corr_part counts with the 50.38 mW of its own run
   figures: power_mw=216.37

The partitions' figures are those of run signoff_clean_09. The groups come
from the sign-off's figures (the sequential, clock and combinational groups
each hold their share of leakage, which is also given alone); the units come
from ``power/instances.tsv`` by ``scripts/power_units.py``, which can name
registers and macros by unit but not the clock tree or the logic. SRAM
power rests on the macros' typical-only views and the 1.5 mW added to each
SRAM, so every figure here is an estimate.

Figures
-------

.. list-table:: Release 3.0 at SS over the steady window, mW
   :header-rows: 1

   * - Group
     - Partition, 1.25 GHz
     - Partition, 1.0625 GHz
     - Top's own, 1.25 GHz
     - Top's own, 1.0625 GHz
   * - SRAM macros
     - 38.49
     - 33.94
     - 10.02
     - 9.00
   * - Registers
     - 10.25
     - 8.71
     - 4.31
     - 3.67
   * - Clock tree
     - 3.11
     - 2.65
     - 2.09
     - 1.78
   * - Combinational
     - 5.94
     - 5.08
     - 0.46
     - 0.40
   * - Standard cells (power less macro power)
     - 19.30
     - 16.44
     - 6.86
     - 5.84
   * - Of these, leakage
     - 0.87
     - 0.87
     - 0.33
     - 0.33
   * - Level
     - 57.78
     - 50.38
     - 16.88
     - 14.85

The tracker reads 248.01 mW in the 1.25 GHz grade and 216.37 mW in the
1.0625 GHz grade over the window, against 247.88 and 216.25 mW over the
whole workload (run signoff_clean_09). The top's standard cells read
6.86 mW over the window against 6.73 mW over the whole run, so the window
changes the top's baseline by 2%.

.. list-table:: Registers and macros by unit, 1.25 GHz grade, mW
   :header-rows: 1

   * - Partition unit
     - Flops
     - Registers
     - Macros
   * - ``u_fft256``, stage pair 0
     - 609
     - 1.18
     - 13.75 (two 64 x 64)
   * - ``u_fft256``, stage pair 1
     - 1,726
     - 3.25
     -
   * - ``u_fft256``, stage pair 2
     - 712
     - 1.37
     -
   * - ``u_fft256``, stage pair 3 and input
     - 178
     - 0.36
     -
   * - ``u_map_accum``
     - 534
     - 0.72
     - 13.72 (two 128 x 64)
   * - ``u_code_mult``
     - 592
     - 1.16
     -
   * - ``u_peak_chain``, ``u_peak_track``, ``u_nbr_xchg``
     - 874
     - 1.01
     -
   * - ``u_quarter_mixer``
     - 260
     - 0.43
     -
   * - ``u_spectrum_buf``
     - 70
     - 0.15
     - 3.52 (256 x 32)
   * - Broadcast, decoder, frame tracker, reader, arbiter, level
     - 379
     - 0.53
     -

.. list-table::
   :header-rows: 1

   * - Top unit
     - Flops
     - Registers
     - Macros
   * - ``u_peak_interp``, ``u_track_predict``, ``u_peak_merge``, ``u_meas_out``, ``u_reg_file``
     - 2,132
     - 2.53
     -
   * - ``u_sample_intake``
     - 621
     - 0.70
     -
   * - ``u_bcast_seq``
     - 371
     - 0.49
     -
   * - ``u_code_store``
     - 210
     - 0.33
     - 3.52 (256 x 128)
   * - ``u_sample_ring``
     - 16
     - 0.02
     - 3.49 (256 x 32)
   * - AXI slave, relays, reset, divider, level
     - 262
     - 0.25
     -

Each macro clock pin draws 3.36 mW in the 1.25 GHz grade, since the views
charge every edge whatever the enables say: the partition's nine pins give
31.0 mW of its 38.5, and the 1.5 mW of each of its five SRAMs the rest.

Partition on the top's new grid
===============================

The partition was rebuilt with the scan chain ends of run corr_part_scan_01
and signed off whole with ``--record``, fed at the landing points of the
top's re-planned grid (run dd_tracker_ir_01). Every M8 piece of the top
crosses every M5 supply strap of the partition, which gives 4,000 VDD and
4,080 VSS feed points in place of 250 and 255.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 771 s
           note: static, with ideal supplies: VDD at the 4000 points of power.sources; VSS at the 4080 points of power.sources
   figures: ... power_mw=49.835 period_ns=0.941 setup_slack_ns=0.034164 hold_slack_ns=0.010236 ...
   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - corr_part_signoff_03
     - This run
   * - setup, SS (ps)
     - +18.3
     - +34.2
   * - hold (ps)
     - +7.1
     - +10.2
   * - IR drop VDD, limit 1.0%
     - 0.74% (at the former 1.5%)
     - 0.19% (1.17 mV)
   * - IR drop VSS, limit 1.0%
     - 0.62%
     - 0.33% (2.05 mV)
   * - power at SS (mW)
     - 49.73
     - 49.83
   * - cell area (um2)
     - 4,444
     - 4,467
   * - die area goal, 10,838 to 10,860 um2
     - not set
     - 10,849

Both worst drops are at the first delay-line register file of the FFT, at
(106.35, 82.03). Power, IR drop and memory paths are estimates, because the
memories have typical-only views. The deck judged 36 of the die's 120
windows.

The mutant check passed but left two survivors, a reset value in the first
FFT stage's delay line (``rtl/fft_delay_sram_paired.sv``, line 21) and the
reset value of ``reads_done`` in ``rtl/peak_track.sv`` (line 151). Both are
listed until the bench kills them.

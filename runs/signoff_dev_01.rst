First sign-off of the 3.0 layout in both grades
===============================================

The four configurations were signed off one after another with
``--record`` on the layouts that the flow of commit 449e598 builds: the
partition of run corr_part_layout_1250_01 (p3) and the top laid out on its
views. A clean clone of 449e598 rebuilt both levels and gave the same
final DEF of each level and the same partition SPEF, byte for byte. The
runs took 15.5, 16.0, 18.6 and 16.2 minutes, with CI running beside the
first three.

.. code-block:: text

   SIGNOFF PASS corr_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
   levels corr_part build/signoff/corr_part_1250/report.json says PASS
   SIGNOFF PASS dd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, record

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
     - +18.9 ps
     - +7.0 ps
     - 247.8 mW
     - 1.46% and 1.46%
   * - ``dd_tracker``
     - +124.6 ps
     - +7.0 ps
     - 216.2 mW
     - 1.27% and 1.27%

Power and IR drop are estimates, since the SRAMs have typical views only.
The worst setup path of the 1.25 GHz top runs in the interpolation's bin
divider (``u_peak_interp.bin_divisor[2]`` to
``u_bin_divider.remainder[1][17]``), and its worst hold at FF from
``scan_in[4]`` to a scan input of ``u_meas_out``. The top's drop at
1.25 GHz, 1.46%, is that which the plan expected once the top counts the
partition run of its own grade (about 1.47%), against 1.27% at 1.0625 GHz.

The project's checks passed on the same layouts: flat timing in both grades
(worst setup +4.1 ps at 1.25 GHz and +108.5 ps at 1.0625 GHz, worst hold
+0.8 ps at FF on the input ``scan_in[4]``, cross-partition hold +17.2 ps at
the worst), the register groups at 1.25 GHz (+97.9 ps on the read path,
+82.3 ps on the measurement formation, against 20 ps), the shares
(partition 56.3%, SLVT 10.3%, 0.0% and 8.8% over the die, hold buffers
2.0%), the clock report (H-tree match 0.75%, tap spread 1.9 ps at SS,
skew 45.7 ps at SS), scan shift of 68 chains, the four-state and latency
checks, the spare checks and their faults, the unit benches and the bump
currents (393.4 mA on VSS at 1.25 GHz, 343.2 mA at 1.0625 GHz).

The worst flat setup path at 1.25 GHz lies inside every partition, in the
first pair's twiddle multiplier (``rom.imag_part[1]`` to
``real_imag_low[12]``), at +4.1 ps, which is the router's figure for the
partition alone. The partition's own sign-off reads +11.5 ps for its
worst path; the two timers' difference on that path was not looked into.
The first flat run, before the top's output ports got a target of their own
in the Vt stage, missed by 10.5 ps on ``nco_carrier_freq[22]``, since flat
timing counts the output budgets from the mean arrival over every register
of ``clk``, the partitions' included.

First sign-off of the routed partition
======================================

The partition was taken from placement through the clock tree, routing, fill
and streaming, and the whole sign-off was run on its final DEF and GDS. The
tree is built on M4 and M5 with LVT BUFx8 and BUFx12f cells, and the memories'
clock pins get a buffer of their own from the input of the nearest leaf. Timing
is repaired at SS and FF after the tree and again on the global routes. Global
routing ended without overflow and detailed routing without violations in both
runs. The IR analysis is fed only at the top's M8 landing points, which
``scripts/landing_points.py`` writes into the configuration.

First run
---------

The first run, on the layout of ``9208495``, failed seven checks:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 85 s
           fail unlisted/func: 325 crossings with no [[crossing]] entry: part_id[1] (asynchronous) to u_quarter_mixer.phase[7] (clk).
   FAIL  electrical   12 of 13 items passed, 149 s
           fail port_buffers: 28 ports meet logic with no buffer or pad between: bc_in_data[37], bc_in_data[39], nxi_lag_in_valid, nxi_value_in_valid, nxo_lag_in_valid and 23 more
   FAIL  slack        33 of 36 items passed, 157 s
           fail setup/shift/SS: -1.4691 ns (at least 0), part_id[1] to u_nbr_xchg.lower_value[11]$_DFFE_PP_/D; 180 of 12252 endpoints miss, by 239.2 ns in all
   FAIL  sdc          18 of 20 items passed, 500 s
           fail driver/shift: bc_in_data[0], bc_in_data[10], bc_in_data[11] and 196 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
   FAIL  gatesim      0 of 24 items passed, 1119 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 3, script line 0: write response with no write in progress
   FAIL  ir           0 of 2 items passed, 1226 s
           fail drop/VDD: 6.0427 % (at most 1.5), 38.1 mV at u_fft256.pair[0].stage.first.line_paired.line.memory.regfile (106.348, 82.032)
           fail drop/VSS: 3.7511 % (at most 1.5), 23.6 mV at u_fft256.pair[0].stage.first.line_paired.line.memory.regfile (106.348, 82.032)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL corr_part (not signed off): 21 passed; failed: gatesim, crossings, ir, slack, electrical, sdc, record

Causes and fixes:

* ``part_id`` is tied at the top and is timed by a maximum delay alone, so
  the crossing check took it as asynchronous. It is now listed as a static
  crossing with its reason.
* The shift constraints kept the functional bound of 1882 ps on ``part_id``
  although its shift input delay alone is 2500 ps. The bound is now two shift
  periods (10,000 ps).
* Inputs went straight into logic. Placement now buffers every port before
  the electrical repair.
* The shift port entry of the configuration named no driver and no load. It
  now gives the functional mode's BUFx2 and 4 fF.
* The grid had 0.12 um M5 straps every 5.4 um, and each 8.36 um wide memory
  drew its current through one or two of them to landing points 19.4 um
  apart. Trials at placement with the extraction's own resistances gave the
  figures below, and straps of 0.408 um every 2.16 um were kept.
* The record needs a run with ``--record``, which the second run was.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD drop
     - VSS drop
     - Routed setup slack at SS
   * - 0.12 um every 5.4 um
     - 6.04%
     - 3.75%
     - +22.7 ps
   * - 0.408 um every 2.7 um
     - 1.19%
     - 1.37%
     - +26.6 ps
   * - 0.312 um every 2.16 um
     - 0.94%
     - 1.34%
     - +16.1 ps
   * - 0.408 um every 2.16 um
     - 0.74%
     - 1.14%
     - +13.8 ps

Second run
----------

The second run, on the layout of ``2bac7b0``, left two checks failing:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 133 s
   PASS  ir           2 of 2 items passed, 850 s
   FAIL  electrical   12 of 13 items passed, 129 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[1], scan_out[2] and 7 more
   FAIL  gatesim      0 of 24 items passed, 679 s
           fail synth/test=workload: fails from ones: %Error: track_predict.sv:81: Assertion failed in dd_tracker_tb.dut.u_track_predict.result_spacing: 'assert' failed.
   SIGNOFF FAIL corr_part (not signed off): 25 passed; failed: gatesim, electrical

Port buffering passes over a net that case analysis holds at 0, so the scan
outputs still met their AND gates. The scan stage now drives each scan output
through a buffer of its own (``cbdaa9f``), which a partial run on that layout
checks (see below).

The gate-level simulation fails on the synthesized netlist exactly as on the
final one, so the layout is not its cause. In the first run every start state
failed on AXI responses seen in cycle 3; by the second run the bench had
changed, and only the all-ones start fails, on the top's own assertion
``result_spacing`` at 1000 ns, before the reset has acted. This stays open
for the top's RTL and bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func SS
     - +22.7 ps (flow)
     - +23.4 ps
   * - Hold slack, func FF
     - +5.3 ps (flow)
     - +9.9 ps
   * - Setup slack, shift SS
     - -1469 ps
     - +2181 ps
   * - Static drop, VDD and VSS
     - 6.04% and 3.75%
     - 0.74% and 0.62%
   * - Ports without a buffer
     - 28
     - 12
   * - Clock latency at SS (mean) and skew
     - not recorded
     - 164 ps and 11.7 ps
   * - Cell area and utilization
     - 4417 um2
     - 4451 um2, 56.5%
   * - Router violations and DRC rules beyond stock
     - 0 and 0
     - 0 and 0

The DRC deck ran on 36 of the die's 120 windows. The stock markers it does
not judge rose from 10,946 to 100,660 with the wider straps, mostly in the
via arrays under them. The memories have no layout, so DRC and LVS took
them as their LEF pins, and their timing and power are typical-only
estimates.

Check of the scan output buffers
--------------------------------

A partial run on the layout of ``cbdaa9f`` (placement, grid, equiv,
electrical, slack, clocks, routing, lvs, drc, power and ir) passed all eleven
checks. ``port_buffers`` found no port left, setup slack at SS was +18.3 ps
and hold slack at FF +7.1 ps, the static drop 0.74% (VDD) and 0.62% (VSS),
and the mean clock latency at SS 167 ps with 14.1 ps of skew. The checks of
the RTL, bench, gate-level simulation, constraints and crossings were not
run again on this layout.

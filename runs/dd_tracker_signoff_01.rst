First sign-off of the top
=========================

The whole sign-off ran once on the routed top built by the flow of
``a75e503``, on views and GDS of the partition's routing then current, with
``signoff run signoff/dd_tracker.toml --out build/signoff_full/dd_tracker``. It took 21 minutes. The verdict was
``SIGNOFF FAIL``: 22 checks passed, 8 failed.

.. code-block:: text

   FAIL  structure    fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  slack        fail hold/func/FF: -0.000513 ns, scan_in[6] to u_meas_out.meas_data[98]$_DFFE_PP_/SI
                      fail hold/shift/FF: -0.000739 ns, the same path
   FAIL  equiv        fail registers: 2 of 3532 registers' next states differ from the synthesised netlist:
                      u_track_predict.measured_code[14], u_track_predict.measured_code[15]
   FAIL  lvs          fail gds/cells: u_corr0 (corr_part) is not at its place in the GDS, u_corr1 (corr_part) ...
   FAIL  gatesim      0 of 24 items passed: frame_tracker.sv:83: Assertion failed in
                      dd_tracker_tb.dut.u_u_corr3.u_frame_tracker.no_frame_lost
   FAIL  drc          2 of 41 items passed: gds/cells as in lvs, then ACTIVE, GATE and LIG rules near x = 117 um
   FAIL  levels       fail corr_part: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for dd_tracker

The run passed placement, macros, grid, routing (no router violation),
power (14.35 mW), IR (1.43% against the top's share of 1.5%), clocks (15 ps
of skew over the top's registers, 26.8 ps of clock slew at TT), electrical,
corners, parasitics, sdc, constrained, exceptions, crossings, rtl, bench,
coverage and mutants.

Causes and fixes
----------------

The KLayout stream placed both mirrored partitions one partition width to
the west of their DEF places, because their cell was empty when the DEF was
read. LVS stopped there, and every DRC rule on devices fired where the
misplaced copies overlapped the top's cells and the channel. The merge
script now puts each instance of a hardened block where the DEF places it:

.. code-block:: text

   u_corr0 moved by 111.618 0.000 um to its place in the DEF
   u_corr1 moved by 111.618 0.000 um to its place in the DEF

``build/dd_tracker/synth.v``, which sign-off compares the final netlist
with, was left from an earlier synthesis, since only ``top-place`` copied
it. Two bits of the code measurement had come out differently in the new
synthesis, so ``equiv`` failed though ``rtl`` proved the final netlist
equal to the RTL. The clock, route and GDS targets now refresh it.

Sign-off's extraction read one scan path 4 ps worse at FF than the flow's,
which had repaired hold with 5 ps of margin. The margin is now 10 ps.

A sign-off of ``slack``, ``equiv``, ``lvs``, ``drc``, ``structure``,
``clocks``, ``electrical`` and ``routing`` on the rebuilt top (``9ece938``)
then passed all but two:

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run
     - After the fixes
   * - slack
     - hold -0.7 ps at FF
     - setup +22.9 ps, hold +6.4 ps
   * - equiv
     - 2 registers differ
     - pass
   * - lvs
     - partitions misplaced
     - pass
   * - drc
     - 39 items, 28,377 markers
     - 2 rules, 438 markers
   * - structure
     - 4 unread inputs
     - 4 unread inputs

Open items
----------

The two DRC rules left lie in supply vias. M6.W.2 (386 markers) is the
1.6 um tall M6 pad of the top's M5-to-M8 via stacks under each M8 strap,
over the 640 nm maximum. M4.W.3 (52 markers) is in the partition's own
M4-to-M5 grid via ``VIA45_1_4_58_58``, whose M4 is four times the minimum
width, and shows only in windows that the partition's own run did not
sample. Both need a change in the grid scripts of their level.

The unread inputs are the AXI address bits 1 and 0, which the interface
ignores, and need an ``[[allow]]`` entry in the configuration. Gate-level
simulation fails at 2 ns from random and all-ones starts on assertions in
the partitions' RTL, before the reset acts, on the synthesized netlist as
on the final one, so the layout is not its cause. The levels check waits for
a passing whole run of the partition on its final GDS. Each of these stands
in ``signoff/pending``.

The flow's own timing of the rebuilt top reads -14.3 ps of setup at SS on
the partitions' scan outputs in func mode (the partition views' arc from
``clk`` to ``scan_out`` is 605 ps against a 470 ps output budget). Sign-off
does not report that path. No whole run has been made since the fixes, and
DRC judged 121 of the 605 windows.

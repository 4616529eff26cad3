Release 1.1 ECO on the routed top
=================================

The ECO stage (``make eco-route``, ``flow/dd_tracker/eco1.tcl``) took the
routed top of release 1.0, as make rebuilds it from commit ``a06b7e2``'s
scripts (the DEF is the same byte for byte as in run signoff_clean_03), and
added the 1.1 change: the saturating lost count, the ``MEAS_LOST`` flag
and its ``STATUS`` read. The figures below are from the ``make signoff``
run at commit ``5d6bc6e`` (with the ECO stage of that commit), whose
sign-off of ``dd_tracker_eco1`` passed, and were reproduced by the clean
run of the release (run signoff_clean_04).

Expected figures
----------------

The resynthesized patched top differs from release 1.0's netlist in the
next state of ``lost[15:0]``, ``read_result[3]`` and the new flag. Each
change was written as a patch on the released cone, which gives these
counts before any run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Derivation
   * - ``cells_added``
     - 18
     - 6 for the saturation (three OR5 over the counter's QN, NOR3, INV of
       bit 15, AO21), 4 for the flag (SDFHx1, INV of write data bit 3, AO21,
       AOI21), 8 for the read (three AND5 and a NOR2 for address ``0x14``,
       INV and AND3 for the read start, INV of the flag, AO31)
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - the change only adds gates, and every released cell is locked while
       the new ones are legalized; fillers are not counted as cells
   * - ``nets_rerouted``
     - 59 and a few neighbours
     - the 18 new nets, and the 41 released nets that gain or lose a pin:
       16 counter QN, ``losing``'s QN, the STATUS clear and the core reset,
       write data bit 3, 14 read address QN, the QN of ``read_pending``,
       ``write_pending`` and ``write_code_wait``, ``read_result[3]``'s old
       next state, the clock leaf, the scan enable and the scan link

Run
---

The first run put the saturation gate on every load of ``losing``'s QN
buffer. That buffer also drives the scan input of the next flop of top
chain 4, so in shift the chain passed through the gate and would shift a 1
wherever the count held all ones. ``make eco-scan-check`` failed on it::

   scan check: build/dd_tracker_eco1/final.v: scan path through AO21x1_ASAP7_75t_R eco1_lost_hold at net eco1_lost_count_hold

The stage now follows ``losing``'s buffers and moves only the count's four
loads, leaving the scan link where it was, and the scan check passes. A
first version also set the tap cells from locked to placed after
legalization (*Design review*, F2), which the frozen check did not show
because nothing moved. It now restores only the cells that it locked.

The stage's log on the final run::

   4 loads of losing in the count
   18 cells added
   clock of u_reg_file.status_meas_lost$_SDFF_PP0_ from clknet_leaf_51_clk_core, leaf of u_reg_file.status_block_overrun$_SDFF_PP0_, 0.432 um away
   top chains before the ECO: 488 488 488 488 488 488 486 117 flops
   u_reg_file.status_meas_lost$_SDFF_PP0_ in chain 4 between u_reg_file.status_block_overrun$_SDFF_PP0_ and u_reg_file.read_result\[28\]$_DFFE_PP_, 0.432 um away, 489 flops
   59 nets to route
   [INFO DRT-0199]   Number of violations = 0.

The new cells sit between x = 261.8 and 276.7 um and y = 15.1 and 23.2 um,
beside the status flops, the counter and the read registers, and
legalization moved them at most 1.6 um from the centre of their pins.

Sign-off
--------

``signoff run signoff/dd_tracker_eco1.toml`` gave SIGNOFF PASS, 31 checks
passed. The frozen check and the ECO's targets:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
         pass ports: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
         pass placement: 0 changes
   goal cells_moved 0 (at most 0)
   goal cells_removed 0 (at most 10)
   goal cells_added 18 (at most 60)
   goal nets_rerouted 66 (at most 200)

Equivalence (``equiv``) proved 3,533 registers' next states and 252
outputs of the ECO netlist equal to the resynthesized patched RTL, and
``rtl`` the same against the patched RTL, with ``scan_en`` at 0. The
faults check caught all nine faults planted in the changed lines. The
router rerouted 7 nets beyond the 59 whose wires were removed.

Timing, sign-off, before (``dd_tracker``, release 1.0) and after
(``dd_tracker_eco1``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, SS
     - +70.3
     - +70.3
     - +31.8
     - +31.8
   * - func, FF
     - +269.2
     - +269.2
     - +7.7
     - +7.8
   * - shift, SS
     - +3,590.9
     - +3,590.9
     - +32.0
     - +32.0
   * - shift, FF
     - +3,786.6
     - +3,786.6
     - +7.6
     - +7.6

The new paths have slack to spare: the worst setup through a new cell is
+91.6 ps at ``lost[15]`` at SS in the stage's own report, the worst hold
through one +34.2 ps at FF, and the two new scan links hold with +27.8 and
+28.5 ps at FF in shift. The stage's own summary reads -3.0 ps of shift hold at FF on
``scan_in[6]`` to ``meas_data[67]``, a released path that the sign-off
reads as +7.6 ps, as it did for release 1.0 (*Design review*, F3). No
repair was needed, so none ran.

Flat timing of both levels (``make eco-flat-timing``): setup +28.0 ps,
hold +3.2 ps, cross-level hold +20.1 ps at worst, the same as release 1.0
within 0.1 ps. The clock report (``make eco-clock-report``) is unchanged:
tap spread 1.9 and 1.5 ps, insertion 284.9 ps to partition flops and
305.5 ps to AXI flops at SS, skew 48.0 and 15.7 ps, wire match 0.83%. The
share check reads the top's hold buffers at 1.8% and SLVT at 0%.

Static IR drop with the partitions loaded, before and after: 1.26% on VDD
and 1.35% on VSS in both, 213.73 mW at SS in both. The ECO adds 0.001 mW.
These are estimates, as they rest on the SRAMs' typical-only views.

Not checked
-----------

The top-level testbench cannot reach 65,535 losses, so saturation is tested
only by the unit bench of ``meas_out`` and the model's tests. The exact
cycle of a loss against a clearing write is tested by the unit bench of the
flag. The sign-off's mutants drew no mutant in the changed lines at the
default seed. With seed 2 one drawn mutant (the saturation condition stuck
at 1) survived the top bench, and the fault of the same change is caught by
the unit bench.

Partition scan outputs in func
==============================

The flow's own timing of the routed top (run dd_tracker_grid_01) read
-18.1 ps of setup at SS in ``func`` on the partitions' scan outputs, while
sign-off passed the same top:

.. code-block:: text

   Startpoint: u_corr3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[49] (output port clocked by clk)
                 29.2    0.0  100.2 ^ u_corr3/clk (corr_part)
        1    1.4   12.2  604.8  705.0 v u_corr3/scan_out[5] (corr_part)
                      -470.0  710.2   output external delay
                              -18.1   slack (VIOLATED)

Cause
-----

The partition's scan stage ended each chain on the last flop of its
serpentine. Chain 5 ended on the partition's reset register
(``reset_n$_DFF_P_``), whose output has 65 functional loads. Timing repair
rebuffered that net in ``func``, where case analysis holds the scan output
gate (``scan_out_gate_5``) at 0, so no repair timed the gate's data input,
and the gate was left on a leaf of the reset tree 31 um away. The path in
the routed partition at SS, with the case analysis taken off, is made up as
follows.

.. list-table::
   :header-rows: 1

   * - Segment of clk to scan_out[5]
     - ps
   * - clock insertion to the last flop
     - 170.7
   * - clock to QN, 19.3 fF
     - 112.0
   * - four reset repeaters and wire, 92 ps slew at the last
     - 221.7
   * - scan output gate
     - 60.0
   * - output buffer and wire
     - 37.8
   * - total
     - 602.1

Which timer is right
--------------------

Both timers time this path at the top through the partition's timing view,
which is written with scan_en free so that one view serves both modes, and so
carries the clk to scan_out arc in ``func`` too. The earlier top sign-off
runs reported it and passed it (``output_setup/func/SS`` +23.0 ps on
``u_corr2/scan_out[5]``). The flow read -18.1 ps on the later layout because
its reference register for the mean clock arrival differed by 49 ps. Inside
the partition, sign-off holds every scan output constant in ``func`` (the
gate's other input is scan_en at 0) and times it only in ``shift``, where it
has 2,045 ps of slack. In operation the path never switches, so the
partition's own sign-off is right about ``func``, and the top's figure is
pessimism of the view. It still binds the top, so the path was mended in the
partition rather than excepted.

Fix
---

Each chain now ends on the flop nearest its end whose output has a single
load inside the partition and drives no port. The first stages of
synchronisers are still skipped, and the stage stops if a chain has no such
flop. Chains 0, 5 and 6 got new end flops. The stage was seen to stop on a
chain made to have none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - view arc clk to scan_out[5], SS / TT / FF (ps)
     - 576.4 / 407.8 / 312.1
     - 328.0 / 231.7 / 178.4
   * - worst view arc to a scan output, SS (ps)
     - 576.4
     - 345.9 (scan_out[8])
   * - partition setup after routing, SS / FF (ps)
     - +12.4 / +304.6
     - +28.0 / +300.1
   * - partition hold after routing, SS / FF (ps)
     - +21.3 / +7.8
     - +26.4 / +10.3
   * - cell area (um2)
     - 5,867
     - 5,890

Chain lengths stayed at 492 and 493 flops, and the placed netlist was proved
equal to the RTL with scan_en at 0. The top's routed figures on the new
views are in the top's grid record (run dd_tracker_ir_01).

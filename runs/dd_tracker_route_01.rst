Clock tree and routing of the top
=================================

The top was taken from placement through its clock tree, routing, fill and
GDS with ``make top-clock-report top-gds PART_STAGE=6_route``. The partition
views were written from the routed partition (``6_route``) on its own
extracted parasitics, one corner a session, so that they carry its built
tree: the SS view gives 143 to 180 ps from ``clk`` to the earliest flop and
177 to 230 ps to the latest, against 0 in the placed views. The top was
synthesized and placed again on these views (WNS +72.4 ps, hold +19.1 ps at
SS with ideal clocks).

H-tree
------

``htree.tcl`` finds ``clk``, the four partition clock pins and the die
centre in the floorplan, and reads the trunk and branch levels that the
reserve stage planned. It places a branch buffer in each channel with its
output midway between the pair's clock pins, then the root in the third row
above ``clk`` with its output midway between the branch inputs. The three
nets have twice the M6 and M7 spacing and are held to M6 and M7 as normal
nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Loads
   * - root
     - BUFx24_ASAP7_75t_L
     - two branch buffers, the core and AXI taps
   * - branch (two)
     - BUFx16f_ASAP7_75t_L
     - two partition clock pins each
   * - core and AXI taps
     - BUFx4_ASAP7_75t_L behind five BUFx2_ASAP7_75t_L
     - the top's own trees

.. list-table:: Root-to-tap wire
   :header-rows: 1

   * - Partition
     - Planned (um)
     - Routed (um)
   * - ``u_corr0``
     - 221.23
     - 219.71
   * - ``u_corr1``
     - 221.28
     - 218.94
   * - ``u_corr2``
     - 221.16
     - 218.43
   * - ``u_corr3``
     - 221.21
     - 217.51
   * - spread
     - 0.05%
     - 1.01%

Of the 561.56 um of routed H-tree wire, 1.34 um lies off horizontal M6 and
vertical M7, in the stubs at the pins.

Top trees
---------

Core registers and the two memories hang on one tap at the root, the AXI
clock gate on another. The tree builder built below the core tap (95
buffers, 3,414 registers) and below the gate (10 buffers, 117 registers),
and each memory got a BUFx12f at its pin fed from the nearest core leaf. The
stage then measured the mean arrivals at SS on placement estimates and
delayed each tap to the partitions' mean flop insertion: one BUFx2 measured
the step (15.6 and 16.3 ps), four more closed the gap.

.. code-block:: text

   before balancing at SS: partitions 291.2 ps, core 210.0 ps, AXI 210.2 ps
   clk_core_tap: 81.2 ps short, 15.6 ps a cell, 4 more
   clk_axi_tap: 80.9 ps short, 16.3 ps a cell, 4 more

Clock figures
-------------

``make top-clock-report`` on the routed top, with extracted parasitics.
Arrivals are midway between early and late. The partition flops are the
tap arrival plus the views' shortest and longest clock path, with the 5%
derates divided out.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - tap-to-tap spread
     - 1.7 ps
     - 1.4 ps
     - 15 ps
   * - insertion to partition flops
     - 252.5 to 271.2 ps
     - 161.5 to 174.7 ps
     - 595 ps
   * - insertion to core registers
     - 277.6 to 297.8 ps
     - 160.1 to 176.8 ps
     -
   * - insertion to AXI registers
     - 291.0 to 292.2 ps
     - 163.0 to 164.3 ps
     - 420 ps, and at least the partitions' mean less 80 ps
   * - skew over ``clk`` and ``axi_clk``
     - 45.3 ps
     - 16.7 ps
     - 100 ps

The balance was struck on the placement estimate of the H-tree, which put
the taps at 118 ps at SS. Extracted, they are at 95 ps, so the core
registers sit about 15 ps after the partitions' flops. One delay cell less
on each tap would even that out.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup SS
     - func setup FF
     - func hold SS
     - func hold FF
     - shift hold SS
     - shift hold FF
   * - placement (ideal clocks, SS only)
     - +72.4
     -
     - +19.1
     -
     -
     -
   * - clock tree
     - +52.9
     - +203.9
     - +28.2
     - +6.7
     - +23.5
     - +6.7
   * - global route
     - +57.6
     - +212.5
     - +19.3
     - -1.7
     - +14.1
     - -1.7
   * - routed, extracted
     - +30.1
     - +217.5
     - +35.5
     - +11.1
     - +34.7
     - +11.2

Slacks are in ps. TNS is 0 at every stage. Global routing ended without
overflow (the stage stops on any), and the router ended with no violation.
The design area is 47,927 um2 at 82.0% of the core. Hold repair added 505
buffers (332 BUFx2 and 173 BUFx4, about 47 um2).

Problems met
------------

The reserve stage's M7 risers to the taps end at the pins' centre, 19 nm
above the partitions' edge, so the first clock stage kept them. The router
then left two shorts against the supply via stacks, which it did not count:

.. code-block:: text

   violation type: Short
       srcs: net:VSS obstruction:
       bbox = (422.0240, 5.0800) - (422.0560, 6.6720) on Layer M7

The H-tree stage now clears every M6 and M7 obstruction up to 0.5 um above
the partitions' edge, and the check then found nothing.

A rebuild of the partition's placement during the run left its views older
than ``4_place.odb``, and make wrote them again from the placed partition.
The clock stage then read 4.5 ns at the taps and 0 ps inside the
partitions. The views are now written from ``6_route`` with
``PART_STAGE=6_route``, which also passes the partition's SPEF to them.

A sign-off run of ``slack``, ``clocks``, ``electrical`` and ``routing`` on
the first routed top failed two groups. The flow timed func alone, so the
scan chains and the AXI inputs, which shift counts from ``clk``'s mean
arrival in place of the forwarded clock, were never repaired for hold. The
scan enable tree had been repaired to the limit on placement estimates.

.. code-block:: text

   fail hold/shift/SS: -0.010183 ns (at least 0), axi_rst_n to u_reset_ctrl.axi_pin_stage$_DFF_P_/D
   fail slew/func/SS: 36 pins over; worst u_sample_intake.queue[5][31]$_DFFE_PP_/SE 0.3206 ns (at most 0.32)

The stages from the clock tree on now time shift in scenes of its own at
both corners, and the electrical repairs keep 5% of each slew limit in
hand. The same four groups then passed, with +34.8 ps of setup and +10.6 ps
of hold over both modes and all three corners.

Repair on the global routes buffered 2,639 nets into or over the
partitions for sharper edges (2,677 buffers, +0.5% area), which no limit
asks for. The top still routed without overflow, so this was left.

Checks seen to fail
-------------------

The clock report was run on a copy of the routed top with a BUFx2 put in
ahead of ``u_corr3/clk``. It failed and exited 1:

.. code-block:: text

   FAIL: tap_spread 30.0 ps at SS, at most 15.0; tap_spread 15.3 ps at FF, at most 15.0;
         htree_wire no routed wire reaches fault_tap_delay/A

The H-tree stage, run on a placed top with ``u_corr3`` raised by 5.4 um,
stopped on its length check:

.. code-block:: text

   Error: root to tap wire lengths differ by 2.46 %, over 2 %

Not covered
-----------

The top is timed by the partition's Liberty views, not flat with the
partition's netlist and parasitics, and the partition flops' insertion
rests on the views' clock paths. Paths through the memories rest on their
typical-only views and are estimates. The routing sign-off holds the
H-tree's nets to the LEF's spacing, not to their own rule.
